.. ===========================================================================
.. 2026-12-24-revision-1.3-first-signoff.rst : first sign-off of the change
.. ===========================================================================

=============================================
Run record: Revision 1.3 first sign-off
=============================================

1 Run
=====

Revision 1.3 adds CONTROL bit 2, ``reuse_off``, as a metal-only change of
release 1.2. The flow rebuilt the release 1.2 layout (setup SS +41.6 ps,
hold FF +8.5 ps in the flow's final report, 0 DRC). The change was then
made on it by ``make eco-final eco-gds eco-handoff``, and the whole sign-off
of ``signoff/trsv_tile_eco.toml`` ran once on that build (-j 4, 58 min),
without ``--record``.

2 Change
========

The first edit repeated the control net through a chain of INVx4 pairs from
lane to lane and missed setup at SS by 127.5 ps on 619 endpoints: the
seven stages took 458 ps from the register's clock to lane 1, where the
kept-word compare must have the value about 420 ps after the edge. The
register was then copied into a second spare flop that drives only the
OA22 of the test_mode term, the OA22 drives one INVx4, and that drives one
INVx4 in each lane. The flow's final report then read +41.6 ps, as on the
base, and the new paths +110.6 ps setup at SS and +48.6 ps hold at FF. The
47 spares taken, by use, are listed in the integration notes, section 12.5.

The router held every other net: the 91,379 untouched routed nets were
turned into special wires in a session of their own, and the 140 touched
nets routed with 0 violations in 7 s. The NETS entries of every untouched
net are equal in the DEF of both layouts. The GDS comparison of
``make check-eco-masks`` found only M2 to M7 and V1 to V6 changed.

3 Sign-off
==========

The report's verdict lines are given below.

::

   PASS  frozen       13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        8 of 8 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for trsv_tile-eco
   figures: bench_throughput_pct=87.21 bench_latency_cycles=21 power_mw=54.891
            setup_slack_ns=0.049461 hold_slack_ns=0.00798 nets_rerouted=141
            cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
   SIGNOFF FAIL trsv_tile-eco (not signed off): 30 passed; failed: record

All 30 other checks passed, including lock, bench and coverage on the
patched RTL, drc, lvs, ir and power. The layer M1 item counted the new V1
vias of the touched nets as M1 changes, so the 120 nets that hold a new or
removed V1 via are excepted (``signoff/trsv_tile_eco.touched.toml``,
written by ``make eco-except``, which fails on an untouched net).

4 Not done
==========

- The run with ``--record`` was started and stopped before it ended, so
  runs/signoff.csv has no row for the change yet.
- ``make signoff`` from a clean checkout, with both configurations and
  every project check on the changed layout, has not run.
- The stand-alone equivalence check (``make eco-equiv``) ended undecided in
  three attempts and is listed in signoff/pending.
- Strides phases 19 and 21 stay above their bound with the bit at 1 and
  are a listed miss (signoff/pending, ``eco-test``).
- The patched RTL synthesized from scratch gives 82,555 cells and 292 clock
  gates, against 76,696 and 436 for release 1.2. It serves only as the
  comparison netlist, and the cause was not looked into.
