.. ===========================================================================
.. 2026-12-23-signoff-timing.rst : sign-off timing on the first routed tile
.. ===========================================================================

========================================
Sign-off timing on the first routed tile
========================================

1 Run
=====

The slack, electrical and clock checks of sign-off were run on the first
routed tile (``route-pin-columns`` in the table of runs), with
``--only slack,electrical,clocks`` on 4 cores. The run took 21 minutes,
most of it in the clock checks.

2 Results
=========

The clock checks passed (16 of 16). The figures of sign-off are given next
to the flow's own, on the same database.

=========================  ==========  ==========
Figure                     Flow        Sign-off
=========================  ==========  ==========
func setup slack, SS       +32.5 ps    +45.9 ps
func hold slack, FF        +12.5 ps    +12.0 ps
clock latency (mean, SS)   not given   207.5 ps
clock skew                 not given   16.1 ps
clock slew (typical)       not given   42.2 ps
=========================  ==========  ==========

The flow's final setup slack lies 13.4 ps under sign-off's, within the
route stage margin of 15 ps. Hold agrees within 0.5 ps.

Two checks failed:

.. code-block:: text

   fail port_buffers: 159 ports meet logic with no buffer or pad between:
        hdr_data[0], hdr_data[10], hdr_data[115], hdr_data[11], hdr_data[124] and 154 more
   fail output_setup/shift/SS: -3.1793 ns (at least 0), core_rst_n to nz_ready;
        4 of 118 endpoints miss, by 12.58 ns in all

3 Diagnosis and fix
===================

3.1 Port buffers
----------------

No stage put a buffer on the ports. Repair had buffered some of them for
slew, and the rest met logic directly. The clock tree stage now begins with
``buffer_ports`` on inputs and outputs with BUFx2 (RVT), the cell that the
SDC takes as the neighbour's driver, and legalizes the 506 buffers before
the tree. The final figures with the buffers are given below, from the
flow.

==============  ===============  ===============
Figure          Before           After
==============  ===============  ===============
SS setup        +32.5 ps         +35.7 ps
FF hold         +12.5 ps         +11.0 ps
cell area       17,302 um2       17,319 um2
router DRC      0                0
clock skew      38.5 ps          38.3 ps
==============  ===============  ===============

3.2 Reset to ready outputs in shift mode
----------------------------------------

``core_rst_n`` reaches ``nz_ready``, ``hdr_ready``, ``miss_req_valid`` and
``miss_rsp_ready`` through logic alone, in 430 ps. The bound of 1,250 ps on
paths from the reset inputs also applies to these outputs, and in shift
mode their output budget is 4,000 ps, which no path can meet:

.. code-block:: text

      1.2500    1.2500   max_delay
     -4.0000   -2.7500   output external delay
               -0.4293   data arrival time
               -3.1793   slack (VIOLATED)

In functional mode the output budget is 500 ps and the paths pass. The
layout cannot mend this. The shift-mode constraints need a bound from the
reset inputs that allows for the output budget, or the ready outputs need a
register after the reset. This is left open for the constraints.

4 Not checked
=============

The run left out every group but slack, electrical and clocks. The port
buffers were checked by the flow's timing only; the next full sign-off run
judges them.

5 Shift-mode reset and scan outputs
===================================

The shift-mode constraints now hold both resets inactive by case analysis,
as the tester does while it shifts, and the reset bound was dropped from
that mode. The eight scan outputs got their buffers in a second step after
``buffer_ports``. On the same routed tile, ``--only
slack,electrical,sdc,constrained,exceptions`` then gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 259 s
   PASS  slack        39 of 39 items passed, 260 s

The other groups of the whole run were not repeated on this layout.
