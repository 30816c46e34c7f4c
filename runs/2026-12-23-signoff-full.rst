.. ===========================================================================
.. 2026-12-23-signoff-full.rst : first full sign-off of the routed tile
.. ===========================================================================

========================================
First full sign-off of the routed tile
========================================

1 Run
=====

The full sign-off of ``signoff/trsv_tile.toml`` ran on 4 cores on the
routed tile with the port buffers of ``buffer_ports`` (``port-buffers`` in
the table of runs). It was started by hand on the existing build, not from
a clean tree by ``make signoff``. The scan shift and reset simulations ran
on the same final netlist, and the clock tree check on its extraction.

2 Results
=========

The groups that passed are: lock, size, structure, placement, design,
grid, equivalence, LVS, DRC, coverage, bench, mutants, gate simulation,
parasitics, corners, macros, power, routing, constrained, clocks,
exceptions, sdc and goals. DRC ran the flow's deck on 69 of 345 windows and found
no marker beyond the rules that stock blocks break. Antennas are N/A,
as the kit has no antenna rules. The project's own scripts passed:

.. code-block:: text

   insertion delay     252.4 ps  limit 350
   skew                 38.3 ps  limit 80
   check_clock_tree: PASS
   scan_shift:     7  ring_clk     141  inverted       0
   SCAN SHIFT PASS
   RESET SIM PASS

The run took 39 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL trsv_tile (not signed off): 23 passed; failed: rtl, crossings,
   ir, slack, electrical, record

Sign-off's figures are given next to the flow's own below.

==========================  ==========  ==========
Figure                      Flow        Sign-off
==========================  ==========  ==========
func setup slack, SS        +35.7 ps    +45.7 ps
func hold slack, FF         +11.0 ps    +11.1 ps
clock latency (mean, SS)    not given   207.0 ps
clock skew                  38.3 ps     15.5 ps
clock slew (typical)        not given   42.1 ps
router violations           0           0
power                       not given   124.8 mW
==========================  ==========  ==========

The flow's skew is the spread over all sinks, and sign-off's the skew
between related registers.

The failing checks are listed below with their figures.

=============  ==========================================  ================
Check          Figure                                      Owner of the fix
=============  ==========================================  ================
electrical     8 scan outputs with no port buffer          clock tree stage
slack          shift mode, core_rst_n to four ready and    constraints
               valid outputs, -3.18 ns at SS
ir             VDD 3.87%, VSS 3.03% (limit 3%)             power grid
crossings      2,669 crossings with no [[crossing]] entry  sign-off
                                                           configuration
rtl            856 of 11,004 registers and 33 macro        synthesis and
               inputs differ from the RTL by register      repair
               comparison; equivalence passes
record         runs/signoff.csv has no row for trsv_tile   integration
               (a run with ``--record``)
=============  ==========================================  ================

3 Diagnosis and fix
===================

3.1 Scan output buffers
-----------------------

``buffer_ports`` passes by outputs that are constant in functional mode.
The scan outputs are held low there by ``test_mode``, but switch in shift
mode. The clock tree stage now inserts a buffer on every output that is
still driven by logic after ``buffer_ports``. A build from the current RTL
with that change (in a scratch folder, ``output-buffers`` in the table of
runs) gave the eight buffers, no router violation, +36.0 ps of setup slack
at SS and +11.3 ps of hold slack at FF. Sign-off has not run on it yet.

3.2 Other failures
------------------

The shift-mode failure is the reset bound described in Sign-off timing on
the first routed tile, section 3.2, and the layout does not change it. The IR drop is highest at the ROB
macros on the east edge (24.4 mV at ``u_rob.u_bd``) and at cache bank C1,
far from the M9 pins. It needs a denser grid or more supply pins there.
The register comparison finds no partner for 33 registers of
``u_rob.u_store``, whose names differ between the RTL and the netlist, and
the other mismatches begin in the ``u_fetch`` operand buffers. Equivalence
of the same netlist passed. Whether the logic cones that repair rebuilds
cause the mismatches was not checked.

4 Not checked
=============

``make signoff`` itself, from a clean tree, was not run in full. Power and
IR drop rest on the macros' stated power, and timing at the macro pins on
their typical-only views.
