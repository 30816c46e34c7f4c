.. ===========================================================================
.. 2026-12-22-early-signoff.rst : first early sign-off of the placed tile
.. ===========================================================================

========================================
First early sign-off of the placed tile
========================================

1 Run
=====

``signoff run --early`` read the placed DEF with both modes. Placement
passed only 1 of 2 items and the SDC 15 of 21:

.. code-block:: text

   FAIL  placement    1 of 2 items passed, 14 s
           fail tapped_rows: 9.37 % (at most 2), of the rows lie over 30 um from a
           tap, as a row at (11.61, 36.72)
   FAIL  sdc          15 of 21 items passed, 170 s
           fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no
           [[timing.port]] gives input_ns
           fail driver/func: core_clk, ring_clk: driven by BUFx4f_ASAP7_75t_R, and
           no [[timing.port]] gives its driver

2 Diagnosis
===========

The row at x = 11.61 um lies in the channel east of the lane FIFOs. Every
channel was a hard placement blockage, and the taps that tapcell had put
into its rows were removed so that the legalizer would accept them. The
rows stayed, without taps, and sign-off judges rows as well as cells.

The SDC sets a driver, a load and, in functional mode, delays on the scan
ports. The limits give none of these, so the project's configuration must
name them.

3 Fix
=====

The channels now carry a soft keep-out. Global placement stays out of them,
and the rows keep the taps that tapcell places at their ends. Every input,
the clocks included, is now driven by BUFx2_ASAP7_75t_R, and the
configuration gives that driver, the 4 fF load and the functional-mode
budgets of the scan ports (0.5 ns, and 4 ns for chain 7 on ``ring_clk``).

========================  ===============  ================
Check                     Before           After
========================  ===============  ================
rows beyond 30 um of tap  9.37%            passed
sdc items                 15 of 21         21 of 21
constrained, exceptions   passed           passed
verdict                   SIGNOFF FAIL     SIGNOFF PARTIAL
========================  ===============  ================

4 Not checked
=============

An early run leaves out slack, parasitics, legal placement and routing.
Its configuration was a draft in the build folder, since the project's own
is not written yet.
