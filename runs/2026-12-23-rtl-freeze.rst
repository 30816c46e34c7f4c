.. ===========================================================================
.. 2026-12-23-rtl-freeze.rst : whole sign-off from a clean tree, RTL freeze
.. ===========================================================================

========================================
Whole sign-off from a clean tree
========================================

1 Run
=====

``make signoff`` ran from a clean tree of the commit before this record
(ec1ce26 with the pending list of this record) on 4 cores: technology setup,
synthesis, floorplan to GDS, the macro views and bump feed points, the whole
sign-off with ``--record``, and the project's own scripts. It took 43
minutes and ended with every step passed and the verdict below.

.. code-block:: text

   SIGNOFF OPEN trsv_tile (not signed off): 27 passed; open: rtl; not
   applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: every step passed

The only open check is the register comparison with the RTL, a fault of
the command listed in signoff/pending (section 3.2). Both modes were judged
at SS, TT and FF. The excerpt below is from report.json.

.. code-block:: text

   setup/func/SS   0.050246 ns, u_rob.u_issue.lane_value[99] to
                   g_four_lanes.g_lane[0].u_lane.u_mul.top_q[15]/D
   hold/func/FF    0.006823 ns, hdr_data[27] to
                   u_ingress.u_header_buffer.spare_data[27]/D
   setup/shift/SS  1.0042 ns
   drop/VDD        1.8641 % (at most 3), 11.7 mV at macro_clock_buffer_1
   drop/VSS        1.566 % (at most 3), 9.87 mV at u_cache.g_bank[1]
   unlisted/func   0 crossings with no [[crossing]] entry
   lines           100 % (at least 90), 1337 of 1337 covered
   branches        99.667 % (at least 90), 598 of 600 covered
   all             90 % (at least 85), 27 of 30 caught
   control         85 % (at least 70), 17 of 20 caught
   deck            ran 258 rules; 0 markers outside the 16 rules that stock
                   blocks break
   figures: synth_cells=70001 die_area_um2=33639 core_area_um2=32043
   power_mw=53.835 setup_slack_ns=0.050246 hold_slack_ns=0.006823

The project's own scripts gave the lines below.

.. code-block:: text

   equivalence of the routed netlist: EQUIVALENT      (make equiv-final)
   insertion delay      246.1 ps  limit 350
   skew                  34.9 ps  limit 80
   R (kohm)       13668.14     13666.52     0.01%
   C (pF)            71.18        71.11     0.10%
   place        43.0       38.8       +4.3         60
   cts          33.6       38.8       -5.1         40
   grt          21.4       38.8      -17.4         45
   SLVT share 5.0%, limit 35%
   scan_shift: 8 chains, lengths 1557 1557 1557 1557 1557 1557 1554 141
   SCAN SHIFT PASS
   RESET SIM PASS

2 Changes since the first whole run
===================================

The first whole run (First full sign-off of the routed tile) failed on
crossings, IR drop, register comparison and record, and the figures moved as
given below.

==================  ======================  ======================
Figure              First run               This run
==================  ======================  ======================
unlisted crossings  2,669                   0
IR drop, VDD        3.87%                   1.86%
IR drop, VSS        3.03%                   1.57%
power               124.8 mW                53.8 mW
R estimate          +8.6% of extraction     +0.01%
C estimate          -3.5% of extraction     +0.10%
setup, func SS      +45.7 ps                +50.2 ps
hold, FF            +11.1 ps                +6.8 ps
==================  ======================  ======================

3 Diagnosis and fix
===================

3.1 Crossings
-------------

Every core register showed ``core_rst_n`` as an asynchronous crossing in
functional mode. Synthesis had mapped the test-mode bypass of
``reset_sync`` into an OA222 with a consensus term, (pin or stage2), that
keeps the raw pin live with ``test_mode`` held at 0. The bypass is now an
instantiated AO22 cell, held through synthesis. The crossing search then
found 51 crossings, all of them listed: the two resets into their
``reset_sync`` flops (functional mode only), the handshake request and
acknowledge, the core reset state into the ring's ``sync_2ff``, and the
held command and response words, qualified by the synchronized request and
acknowledge.

3.2 Register comparison
-----------------------

The RTL reader that the check uses names each two-dimensional unpacked
register array as one flat vector. A small read of the operand buffer alone
with the same reader gives ``return_valid[0]`` as a net of four bits for
``logic return_valid [2][2]``, where synthesis writes ``return_valid[1][0]``
and so on. The check then pairs ``return_valid[1][*]`` and
``return_half[0][*]`` with the wrong registers, and every register that
reads them differs (856 in all). The 60 bits of ``u_rob.u_store.group_word``
find no partner at all. The register-by-register proof of the same netlist
against the synthesized one passes, and the project's equivalence proof of
the routed netlist against the RTL is EQUIVALENT. The items are listed with
a 'tool:' reason, and ``make equiv-final`` stands in for them.

3.3 IR drop
-----------

Two errors of the first run's basis were found. The supply was fed over the
whole length of every M9 strap, which shows little of the grid, and the
macros counted at 2.2 to 4.3 mW each from the placeholder clock energies of
the kit's fake views on top of the specification's 3, 2 and 1 mW (105.6 mW
of macro power against 34 mW). The supply is now fed at 12 bumps a rail of
a tile-periodic 6 x 4 array, on 16 um pads (Hapuku-TRSV implementation flow, section
4.6), and sign-off reads macro views without their power groups. M8 and M9
straps went from 21.6 um to 10.8 um per rail, so that every pad covers a
strap of its rail. On the earlier pitch the feed point script stopped as it
should:

.. code-block:: text

   bumps: the VDD pad at (18.72, 18.63) covers no VDD strap

The worst VDD point is now a clock buffer at the north edge between the
cache banks, and the worst VSS point is cache bank C1.

3.4 Correlation
---------------

With every per-layer scale at 1.0 the estimated wire resistance was 8.6%
above extraction over the 7,827 nets longer than 20 um, mostly on M2. The
least-squares fit of ``make check-correlation`` gave the scales now in the
technology setup, whose M2 to M5 resistances agree with the extraction
rules. Every stage then comes within its margin of the routed slack on the
worst 200 endpoints.

4 RTL freeze
============

The RTL of this run is frozen. The outline that it sized is fixed in the
flow (``CORE_WIDTH`` and ``CORE_HEIGHT``), and a floorplan built with the
fixed figures is identical to the one of this run. The figures are given
below.

=============  ==================
Figure         Value
=============  ==================
die width      222.48 um
die height     151.20 um
die area       33,638.976 um2
core           218.16 x 146.88 um
=============  ==================

5 Not checked
=============

Power and IR drop rest on the macros' stated power and timing at the macro
pins on their typical-only views. The DRC deck ran on 74 of the die's 368
windows. The register comparison of sign-off is open as described in
section 3.2. The bump array is a planning assumption of the tile; the chip's
own bump plan has not been seen. Current density is not judged.
