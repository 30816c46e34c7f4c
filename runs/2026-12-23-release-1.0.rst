.. ===========================================================================
.. 2026-12-23-release-1.0.rst : whole sign-off and release run of 1.0
.. ===========================================================================

========================================
Release 1.0
========================================

1 Runs
======

Every run of this record started from a clean checkout of commit 2e1e4b9,
with an empty build folder, on 4 sign-off cores and the flow's 6 threads.
They are listed below in the order they ran. The release run was
``signoff run signoff/trsv_tile.toml --release -j 4 --out build/release``.

==========================================  ========  ===========================
Command                                     Time      Result
==========================================  ========  ===========================
``make signoff``                            43 min    every step passed
``signoff run ... --release``               35 min    SIGNOFF PASS, 29 passed
``make handoff``                            1 min     views equal to views/,
                                                      byte for byte
==========================================  ========  ===========================

``make signoff`` built the tile from the technology setup to the GDS, the
macro views, the bump feed points and the hand-off views, then ran the
whole sign-off with ``--record`` and the project's own scripts. Its verdict
and figures are below (report.json).

.. code-block:: text

   SIGNOFF PASS trsv_tile: 28 passed; not applicable: lock, frozen,
   antenna, levels, faults, record
   make signoff: every step passed

   setup/func/SS   0.046112 ns, u_rob.u_issue.lane_value[99] to
                   g_four_lanes.g_lane[0].u_lane.u_mul.top_q[26]/D
   hold/func/FF    0.005432 ns, scan_in[0] to
                   u_ingress.u_beat_buffer.spare_data[213]/SI
   setup/shift/SS  1.003382 ns
   drop/VDD        1.8173 % (at most 3), 11.4 mV at macro_clock_buffer_1
   drop/VSS        1.5594 % (at most 3), 9.82 mV at u_cache.g_bank[1]
   registers       10890 of 11088 registers' next states proved equal
   macros          2285 of 2332 macro inputs proved equal
   random          0 differences from the RTL in 64 random runs
   unlisted/func   0 crossings with no [[crossing]] entry
   lines           100 % (at least 90), 1347 of 1347 covered
   branches        99.669 % (at least 90), 602 of 604 covered
   all             90 % (at least 85), 27 of 30 caught
   control         85 % (at least 70), 17 of 20 caught
   rebuilt         5 of 5 items passed
   figures: synth_cells=69849 die_area_um2=33639 cell_area_um2=10724
   power_mw=53.625 setup_slack_ns=0.046112 hold_slack_ns=0.005432

The lock check is not applicable in a checkout that stands alone, and the
record check wrote runs/signoff.csv, which is committed with this record.
The release run on the same build admitted nothing open and compared the
figures with that file.

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS trsv_tile: 29 passed; not applicable: lock, frozen,
   antenna, levels, faults

CI (``make ci``) passed from a clean clone of the commit after the release
commit, which only adds GNU patch to the CI packages, in 11 minutes.
The project's own scripts gave the lines below.

.. code-block:: text

   equivalence of the routed netlist: EQUIVALENT      (make equiv-final)
   insertion delay      266.0 ps  limit 350
   skew                  36.9 ps  limit 80
   R (kohm)       13599.52     13597.89     0.01%
   C (pF)            71.23        70.93     0.42%
   place        61.5       36.3      +25.2         60
   cts          43.3       36.3       +6.9         40
   grt          20.5       36.3      -15.9         45
   SLVT share 4.3%, limit 35%
   check_views: SS PASS, every group within 5 ps
   check_views: FF PASS, every group within 5 ps
   scan_shift: 8 chains, lengths 1564 1564 1564 1564 1564 1564 1559 141
   SCAN SHIFT PASS
   RESET SIM PASS

2 Changes since the frozen RTL
==============================

The RTL changed three times after the freeze, each for a finding of the
Hapuku-TRSV design review named in its commit: the cache writes one cycle
after the result bus and holds a read of the word being written (T1), the
operand buffer reads only stored slots (T2), and its return arrays are
declared as packed words (T3). The figures moved as given below.

=========================  ======================  ======================
Figure                     Frozen RTL              Release 1.0
=========================  ======================  ======================
sign-off verdict           OPEN (rtl)              PASS
register comparison        856 registers paired    every register paired
                           wrongly
bench runs passing with    2 of 12                 12 of 12
undefined-word macros
synthesized cells          70,001                  69,849
placed cells               76,688                  76,371
setup, func SS             +50.2 ps                +46.1 ps
hold, FF                   +6.8 ps                 +5.4 ps
insertion delay, SS        246.1 ps                266.0 ps
skew, SS                   34.9 ps                 36.9 ps
IR drop, VDD and VSS       1.86%, 1.57%            1.82%, 1.56%
power                      53.8 mW                 53.6 mW
SLVT share                 5.0%                    4.3%
=========================  ======================  ======================

3 Closure by class
==================

The only check that failed on the way to this run was the comparison of the
committed hand-off views with the rebuilt ones. A full sign-off of the same
layout without ``--record``, run before the new views were committed, passed
every other check and failed ``rebuilt`` 0 of 5, because the views then
committed came from the frozen RTL's layout. The cause is the new layout, so the
fix is the new views, copied by ``make handoff-views`` and committed. The
clean run of this record built the same layout (the same DEF, byte for
byte) and passed ``rebuilt`` 5 of 5.

No other class needed a fix. Setup at SS, hold at FF, the electrical
limits, crossings, IR drop, DRC, both equivalence checks, the correlation
and the clock tree passed at the first clean build of the closure RTL. No
ECO stage was needed, so ``make signoff`` has none.

Hold inside the tile keeps the margin of the specification. Sign-off's
worst hold at FF is +5.4 ps, on an input path. In the full path list of
functional mode at FF, register-to-register paths keep +10.0 ps (at a scan
input of the header buffer), and data inputs of registers +17.8 ps.

The wire scales were not refitted. On the final database the estimate lies
0.01% (R) and 0.42% (C) from extraction, and the fit of this layout gives
the per-layer scales below against the flow's values. They are recorded
here and not applied, since applying them would change the layout of the
release and its totals are already within 1%.

.. code-block:: text

   M2 {0.999 0.965} M3 {1.000 0.974} M4 {1.000 1.012} M5 {1.000 1.069}
   M6 {1.001 1.001} M7 {0.998 0.935}

4 Not checked
=============

Macro timing and power rest on typical-only views, and the macros' GDS is
empty, so LVS and DRC take them as their LEF pins. The DRC deck ran on 74
of the die's 368 windows. Current density is not judged, and capture mode
is neither simulated nor timed. The worst-stride throughput of the bank map
(42.40% to 53.33% of peak) is a listed miss that no sign-off goal judges.
