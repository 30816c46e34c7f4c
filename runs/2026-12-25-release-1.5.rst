.. ===========================================================================
.. 2026-12-25-release-1.5.rst : repairs of four faults at release 1.5
.. ===========================================================================

========================================
Release 1.5
========================================

1 Change
========

Release 1.5 repairs four faults that simulation at the ports found in
release 1.4 (commit 87be9d1), each against the interface, the
specification or the requirements, and is laid out once, as a new layout
of every layer in the outline with the pins of release 1.2.

- Valid outputs in reset. ``sol_valid`` came straight from the East
  register's valid flop and ``ring_out_valid`` was a flop with a
  synchronous reset, so each stayed 1 after its reset was asserted until
  the next clock edge. Each is now gated with its synchronized reset,
  which asserts without an edge, as ``miss_req_valid`` was. The other
  ready and valid outputs were already gated.
- Ring release. The ring node counts frame bytes from its own reset, and
  the documents let the master send its first byte at the third edge after
  the release, so a tile whose release was taken one edge after the
  master's missed byte 0 and stayed out of frame until the next ring
  reset. The rule is now stated and budgeted instead: the master's first
  byte is taken no earlier than the fourth edge after the release at the
  master, and the release reaches every tile no later than 5 ns after the
  master (Hapuku-TRSV interface, section 6; integration notes, sections
  5.3 and 6). The RTL is unchanged.
- Throughput at stride 16. When the four words of each beat share one
  bank, a beat could enter a lane's operand buffer only as the beat six
  back left it, because a granted entry stays three cycles after its
  grant, which held such rows at 78 to 81% of peak whatever the arbiter
  offered. A cycle model of the lanes gave the same figures with two,
  three, four or all six entries offered, and 93 to 97% with eight
  entries. Each operand buffer now holds eight entries, and the arbiter
  keeps its two candidates a lane. The strides case's denied phases now
  avoid the words of the last 22 beats, the reach of the deeper buffer.
- Dependency hops. The replay sequencer read the next stored group only
  when the staged one issued and fetched its near operands after that, so
  each stored group after the first cost about six cycles. It now holds a
  queue of four groups of the row, reads a group from the store in every
  cycle with room, resolves every queued group from the cache, the result
  bus and the miss table, and issues one a cycle. A replay cache read
  returns its whole word, which also resolves the queued slots of that
  word. The fetch unit's replay value select, left without a load, was
  removed.

The stage correlation now compares all five stage margins, the
synthesized netlist's slack and the route stage's against sign-off's own
extraction among them, and the IR-drop limit is the tile's share of 2%
per rail. The documents gained the statements and gaps of the documents
review (header intake, NONZEROS, counter lags, the latency at two lanes
and fifteen smaller items).

2 Tests
=======

``make repair-test`` (tests/repair) holds one test for each fault, beside
the locked testbench. Each was run on the RTL of release 1.4 and on that
of this release, in the four-state simulator. The figures are given
below, throughput in percent of peak and hops in cycles.

=================================  ===================  ===================
Run and figure                     Release 1.4          Release 1.5
=================================  ===================  ===================
reset-4, outputs high in reset     sol_valid at 10 of   none
                                   10 checks,
                                   ring_out_valid at
                                   84 of 84
ring-4, releases answered          72 of 72 (fails 18   72 of 72
                                   with the first byte
                                   at the third edge)
stride16-4, rows of 16 and 32      79.25, 81.40         93.33, 96.44
strides-4, 46/16, 77/16, 108/16,   83.33, 86.78,        97.00, 99.29,
46/32                              86.42, 86.69         98.13, 99.76
chain-4, ascending G = 1 to 4      18, 18, 18, 27       18, 18, 18, 18
chain-4, descending G = 1 to 4     18, 24, 30, 36       18, 19, 20, 21
band-4, widths 12, 16, 24, 32, 48  38, 43, 57, 75, 82   18, 21, 24, 26, 18
chain-2, descending G = 1 to 4     19, 25, 31, 37       19, 21, 23, 25
band-2, widths 12, 16, 24          35, 42, 57           20, 20, 20
=================================  ===================  ===================

The ring test passes on both RTLs with the new rule, since the RTL did not
change; with the first byte at the third edge, as the old rule allowed, it
fails the 18 releases in which tile A is released after the master's
edge. Three attempts were made on the hop: the queue of four groups with
one store read a cycle, the whole-word return shared by the queued slots,
and holding the stream for a cycle when its group writes refuse a replay
read. Banded rows of width 29 to 32 still take 25 to 26 cycles at
``LANES`` = 4, because each row makes about ten replay cache reads at one
a cycle, shares the store's single port with the stream's writes, and
starts its replay only after the previous row's last group has issued.
That point, and descending rows of four groups at ``LANES`` = 2 (25
cycles, at the two-lane issue rate), are listed misses of ``make
repair-test``. A queue of three groups would save about 900 cells but
gave 25 cycles on descending rows of four groups at ``LANES`` = 4, and an
operand buffer of seven entries gave 86.2 to 90.3% on the stride 16 rows,
little margin, so neither was kept.

3 Runs
======

The layout was built and judged first in the working build: the flow to
GDS (about 10 minutes at 4 threads), sign-off's slack, electrical and
clocks items and its power item, each with its own output folder, and the
project's own scripts. That build's final DEF is the one that the release
run rebuilt. The release commit is 9698f50, and the runs are listed in
the next table, from clean checkouts with empty build folders, 4 sign-off
jobs and the flow's 4 threads.

==========================================  ========  ===========================
Command                                     Time      Result
==========================================  ========  ===========================
``make signoff``                            91 min    SIGNOFF OPEN, 27 passed,
                                                      open: goals (placed cells,
                                                      power); own scripts pass
                                                      but check-correlation
``signoff run ... --release``, in the same  63 min    SIGNOFF FAIL: goals alone,
checkout                                              28 passed, record 17 of 17
``make ci`` (``.ci/run``, empty HOME,       29 min    ci: 9 passed, 0 failed
clean clone of 9698f50)
==========================================  ========  ===========================

A CI run on 1f8e619, before the release commit, failed ``make
check-clock-gating-placed`` on the replay queue's ``slot_reading`` flags
(16 bits, each set and cleared under its own condition with a synchronous
reset), which had no reason in scripts/ungated_registers.txt. The reason
was added in 9698f50. The release run ended as follows.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   FAIL  goals        3 of 5 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL trsv_tile (not signed off): 28 passed; failed: goals; not
   applicable: lock, frozen, antenna, levels, faults

The verdict and figures of ``make signoff`` follow (report.json).

.. code-block:: text

   SIGNOFF OPEN trsv_tile (not signed off): 27 passed; open: goals; not
   applicable: lock, frozen, antenna, levels, faults, record
   fail placed_cells: 92084 (at most 80000) [open: ...]
   fail power_mw: 54.227 (at most 54) [open: ...]
   setup/func/SS   0.056283 ns, u_ingress.next_left[11] to
                   u_ingress.u_beat_buffer.out_data[84]/D
   hold/func/FF    0.008241 ns, u_rob.u_issue.lane_operand[16] to
                   u_rob.u_replay.slot_value[1][2][22]/SI
   drop/VDD        1.8246 % (at most 2), 11.5 mV at macro_clock_buffer_1
   drop/VSS        1.5584 % (at most 2), 9.82 mV at u_cache.g_bank[1]
   slew/func/TT    50.014 ps (at most 60), 0 of 15553 pins over
   lines           100 % (at least 90), 1462 of 1462 covered
   branches        99.685 % (at least 90), 632 of 634 covered
   all             93.333 % (at least 85), 28 of 30 caught
   control         80 % (at least 70), 16 of 20 caught
   rtl registers   14602 of 14913 registers' next states proved equal
   rtl macros      2295 of 2332 macro inputs proved equal
   rtl random      0 differences from the RTL in 64 random runs of 20000
                   cycles
   equiv           15425 of 15425 registers, 2332 of 2332 macro inputs
   rebuilt         5 of 5 items passed
   figures: bench_throughput_pct=94.44 bench_latency_cycles=21
   synth_cells=81327 placed_cells=92084 cell_area_um2=14452
   power_mw=54.227 setup_slack_ns=0.056283 hold_slack_ns=0.008241

The project's own scripts of the same run gave the lines below.

.. code-block:: text

   insertion delay      307.5 ps  limit 350
   skew                  55.9 ps  limit 80
   register-to-register hold at FF     8.6 ps  limit 6.0 ps
   registers 15425, gated 10487, share_pct 68.0   (make check-clock-gating)
   stage  against    worst_ps     ref_ps    diff_ps  margin_ps
   synth  route         -27.9       39.6      -67.6        150
   place  route          41.1       39.6       +1.5         60
   cts    route          46.2       39.6       +6.5         40
   grt    route          25.4       39.6      -14.2         45
   route  signoff        39.6       56.3      -16.6         15
   FAIL route worst slack differs from signoff by -16.6 ps, margin 15 ps
   SLVT share 6.2%, limit 35%
   check_views: SS PASS, every group within 5 ps (largest 1.5 ps)
   check_views: FF PASS, every group within 5 ps (largest 0.4 ps)
   check_pins: PASS; SCAN SHIFT PASS; short-chain fault seen; RESET SIM PASS

Sign-off's mutant draws changed with the RTL. Mutant 108 of the control
draw (the ``WAIT_RESULT`` test of the operand buffer's result-bus compare
inverted) is new and survives the sign-off testbench. The operand buffer
unit bench catches it (``operand_buffer_5.patch`` in ``make
unit-mutants``). The other survivors are those of release 1.4 under new
numbers (testbench notes, section 7).

4 Release 1.4 against release 1.5
=================================

The figures of both layouts are listed below. Those of release 1.4 come
from run record Release 1.4, second build, and those of release 1.5 from
the release run, with cells by class from ``make cell-classes`` and power
by class from ``make power-groups``.

==============================================  ====================  ====================
Figure                                          1.4, second build     1.5
==============================================  ====================  ====================
synthesized cells (sign-off synth_cells)        72,843                81,327
placed cells (sign-off placed_cells)            81,749                92,084
registers                                       13,714                15,425
clock gates                                     492                   596
clock tree buffers and inverters                922                   977
polarity inverters                              4,806                 5,948
enable multiplexers                             2,307                 1,990
repair, port and hold buffers                   8,316                 9,562
cell area (sign-off cell_area_um2)              12,925 um2            14,452 um2
wire length                                     767,618 um            796,430 um
workload throughput, lowest phase               87.21%                94.44%
latency run                                     21 cycles             21 cycles
power at the workload                           52.770 mW             54.227 mW
  clock (tree and gates)                        3.591 mW              3.797 mW
  sequential                                    6.176 mW              6.439 mW
  combinational                                 8.582 mW              9.573 mW
  macros                                        34.324 mW             34.323 mW
setup at SS                                     +64.9 ps              +56.3 ps
setup at SS, shift mode                         +1,014.7 ps           +1,000.0 ps
hold at FF                                      +10.1 ps              +8.2 ps
hold at FF between registers                    +9.9 ps               +8.6 ps
insertion delay, skew at SS                     315.3, 69.0 ps        307.5, 55.9 ps
clock slew at TT                                45.9 ps               50.0 ps
SLVT share                                      3.7%                  6.2%
IR drop VDD, VSS                                1.82%, 1.56%          1.82%, 1.56%
views against the tile, SS and FF               1.7, 2.3 ps           1.5, 0.4 ps
register bits behind a clock gate               65.0%                 68.0%
mutants caught, default and control draws       28/30, 17/20          28/30, 16/20
==============================================  ====================  ====================

The eight-entry buffers and the replay queue account for the 1,711 more
registers. The workload's stride 16 phase rises from 87.21% to 100%, and
its lowest phase is now the far rows of 17 nonzeros. Power at the
workload rises by 1.46 mW: the same rows run in fewer cycles, and more
registers are clocked. The SLVT share rose from 3.7% to 6.2%, inside its
35% limit, and which repair step chose the SLVT cells was not traced.

5 Open items
============

- The project goals of placed cells (92,084 against 80,000) and power at
  the workload (54.227 mW against 54.0 mW) are missed. Both are caused by
  the repairs, and no recovery was attempted in a release that carries
  only the repairs. They stand in signoff/pending, and ``--release`` fails
  on them.
- The route stage lies 16.6 ps under sign-off on sign-off's worst 200
  endpoints, against a margin of 15 ps (release 1.4: 8.7 ps, measured
  on a rebuild of its layout). The largest differences are on the West beat
  buffer's output registers and the replay read column. The cause is not
  isolated, and the item stands in signoff/pending.
- Banded rows of width 32 take hops of 26 cycles at ``LANES`` = 4, and
  descending rows of four stored groups 25 at ``LANES`` = 2 (section 2),
  listed in ``make repair-test`` and signoff/pending.
- With ``reuse_off`` at 1, strides phases 19 and 21 stay 6.08 and 16.45
  points above their bound (63.22% and 42.05% against 57.14% and
  25.60%), as before with new figures (``make reuse-off-test``).

6 Not done or not checked
=========================

- The ring-release repair changes the documents and not the RTL. The
  repair test releases two tiles in 72 relations in simulation, and no
  timing check covers the 5 ns release budget, which is the chip's.
- The latency table at two lanes of the specification, section 7.5, was
  measured again on the release RTL with a case built for the purpose,
  which is not kept, and gave the same figures.
- Sign-off's rtl item proved 14,602 of the 14,913 registers that it
  compares and 2,295 of 2,332 macro inputs; the other points rest on its
  random runs, which found no difference. ``make equiv-final`` and
  sign-off's equiv item proved every point.
- Capture mode is not simulated or timed, and macro timing and power rest
  on the kit's typical-only views, as before.
