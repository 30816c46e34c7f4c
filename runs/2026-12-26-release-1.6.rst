.. ===========================================================================
.. 2026-12-26-release-1.6.rst : dependency hop repair at release 1.6
.. ===========================================================================

========================================
Release 1.6
========================================

1 Change
========

Release 1.5 (commit 9698f50) took dependency hops of 25 to 28 cycles on
rows of five to eight stored groups whose first beat reads the producer,
and 25 cycles on banded rows of width 32 behind a held miss, with nothing
else in the tile, against the latency bound of 24 cycles (Hapuku-TRSV tile
specification, section 7.1). Rows of 20 to 32 nonzeros are ordinary rows
of the throughput requirement, and nothing orders the columns of a row.

There were two causes. The replay sequencer's queue held four groups, so
while the dependent's first group waited for the producer the queue was
full, and the fifth and later groups were read from the store only after
the first had issued, each then waiting three cycles for its near operand
from a replay cache read. And stored groups issued in stream order at one
a cycle, so a row whose first stored group waits issued all G groups after
the result, at least 18 + G - 1 cycles whatever the queue.

The repair has three parts, in rtl/trsv_replay.sv and rtl/trsv_finish.sv:

- The queue holds eight groups, the stored groups of a row of 32 nonzeros
  that starts in slot 0. Entries leave it in order, each once it and the
  older ones have issued.
- Each queued group carries its accumulator of the parked loop. The
  oldest group with its operands present issues unless an older group of
  its accumulator still waits, or one of its accumulator issued in the
  cycle before (the loop adder's two cycles). Each accumulator therefore
  takes its groups in stream order, and P equals that of stream-order
  issue (specification, section 2.2).
- The finish stage gives the tag of the next cycle's result one cycle
  ahead. A pending near slot with that producer is resolved at the edge
  before, and its group may issue in the result's cycle with the bus value
  muxed in. A hop then takes 17 cycles instead of 18.

With the issue rule alone a row of eight groups that all wait on the
producer still took 25 cycles (18 + 7), so the announcement was added to
bring every measured row of up to eight stored groups within 24 cycles.

2 Tests
=======

``make repair-test`` holds the new cases in its chain case: rows of one to
eight stored groups in ascending, descending and producer order (every
beat reading r - 1), banded rows behind a held miss (widths 16, 24, 32,
and 32 descending from slot 0 and from slot 2), and rows of one group with
the waiting column in each slot, whose every hop must equal the
specification's 17 cycles. Each case was run on the RTL of release 1.5 and
on that of this release, in the four-state simulator. Hops are in cycles.

=====================================  ===================  ===================
Run and figure                         Release 1.5          Release 1.6
=====================================  ===================  ===================
chain-4, ascending G = 1 to 8          18 (19 at G = 8)     17
chain-4, descending G = 1 to 8         18, 19, 20, 21,      17, 17, 19, 19,
                                       25, 26, 27, 28       21, 21, 23, 23
chain-4, producer G = 1 to 8           18 to 21, then 25    17 to 24
                                       to 28
chain-4, held band 16, 24, 32          18, 21, 25           17, 21, 24
chain-4, held band 32 descending,      30, 32               23, 25 (listed)
from slot 0 and from slot 2
chain-4, one group, slot 0 to 3        18 (exact check      17
                                       fails)
band-4, widths 16, 24, 32              21, 24, 26           21, 24, 23
chain-2, descending G = 1 to 8         19 to 33             18 to 24
chain-2, producer G = 1 to 8           19 to 33             18 to 32 (listed
                                                            from G = 5)
chain-2, held band 32, descending,     25, 34, 36           25, 28, 30 (listed)
from slot 2
=====================================  ===================  ===================

On release 1.5 chain-4 fails 15 checks and chain-2 17; on release 1.6
every run passes with its listed misses. The one miss at ``LANES`` = 4 is
the descending banded row that starts in slot 2: its 32 nonzeros span
nine stored groups, and the five of the waiting group's accumulator issue
after the result two cycles apart, 17 + 8 = 25 cycles. The order of that
accumulator's adds is fixed by section 2.2 of the specification, so no
issue order can shorten it. At ``LANES`` = 2 a beat issues every second
cycle, and the latency bound does not hold there (specification, section
7.5).

Sign-off's mutant draw on the new RTL left mutant 0 (the announcement lost
for slot 3 of queue entry 5) alive, since results stay exact. The slot
rows of the chain case catch it (``hop_slot_3_exact``), and ``make
repair-mutants``, now in CI, applies it as tests/repair/mutants/chain-4_1.patch.
That target was seen failing on a fault placed in an entry that does not
exist.

3 Runs
======

The layout was built and judged first in the working build: the flow to
GDS (about 8 minutes at 4 threads), sign-off's slack, electrical, clocks
and power items, each with its own output folder, the bench, coverage and
mutant items, and the project's own scripts. That build's final DEF is the
one that the release run rebuilt, byte for byte. The first own-script run
failed ``make check-clock-gating`` on two replay queue groups without a
reason (``entry_valid``, 8 bits, and ``return_entry``, 9 bits), and the
reasons were added in 6b0df5c. The release commit is 695fe42, and the runs
are listed in the next table, from clean checkouts with empty build
folders, 4 sign-off jobs and the flow's 4 threads.

==========================================  ========  ===========================
Command                                     Time      Result
==========================================  ========  ===========================
``make signoff``                            89 min    SIGNOFF OPEN, 27 passed,
                                                      open: goals (placed cells,
                                                      power); own scripts pass
                                                      but check-correlation
``signoff run ... --release``, in the same  71 min    SIGNOFF FAIL: goals alone,
checkout                                              28 passed, record 17 of 17
``make ci`` (``.ci/run``, empty HOME,       26 min    ci: 10 passed, 0 failed
clean clone of eed6dae)
==========================================  ========  ===========================

The release run ended as follows.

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
   fail placed_cells: 1.0673e+05 (at most 80000) [open: ...]
   fail power_mw: 55.384 (at most 54) [open: ...]
   setup/func/SS   0.071349 ns, u_rob.load_row[0] to u_rob.load_row[31]/D
   hold/func/FF    0.009134 ns, u_fetch.g_lane[0].u_fifo.out_entry[30] to
                   u_fetch.g_lane[0].u_buffer.slot_class[5][0]/SI
   drop/VDD        1.8806 % (at most 2), 11.8 mV at macro_clock_buffer_1
   drop/VSS        1.64 % (at most 2), 10.3 mV at clkbuf_leaf_95_core_clk
   slew/func/TT    48.467 ps (at most 60), 0 of 16869 pins over
   lines           100 % (at least 90), 1500 of 1500 covered
   branches        99.688 % (at least 90), 638 of 640 covered
   all             90 % (at least 85), 27 of 30 caught
   control         85 % (at least 70), 17 of 20 caught
   rtl registers   15944 of 16229 registers' next states proved equal

The project's own scripts of the same run gave the lines below.

.. code-block:: text

   insertion delay      321.5 ps  limit 350
   skew                  53.8 ps  limit 80
   register-to-register hold at FF     9.7 ps  limit 6.0 ps
   registers 16741, gated 11535, share_pct 68.9   (make check-clock-gating)
   R (kohm)  21260.96 estimate, 21255.09 extracted,  0.03%
   C (pF)      107.31 estimate,   112.38 extracted, -4.51%
   stage  against    worst_ps     ref_ps    diff_ps  margin_ps
   synth  route         -75.3       50.7     -126.0        150
   place  route          20.1       50.7      -30.7         60
   cts    route          62.6       50.7      +11.9         40
   grt    route          35.3       50.7      -15.4         45
   route  signoff        50.7       71.3      -20.6         15
   FAIL route worst slack differs from signoff by -20.6 ps, margin 15 ps
   SLVT share 7.0%, limit 35%
   check_views: SS PASS, every group within 5 ps (largest 1.1 ps)
   check_views: FF PASS, every group within 5 ps (largest 0.7 ps)
   check_pins: PASS; SCAN SHIFT PASS; short-chain fault seen; RESET SIM PASS

4 Release 1.5 against release 1.6
=================================

The figures of both layouts are listed below. Those of release 1.5 come
from run record Release 1.5, and those of release 1.6 from the release
run, with cells by class from ``make cell-classes`` and power by class from
``make power-groups``.

==============================================  ====================  ====================
Figure                                          1.5                   1.6
==============================================  ====================  ====================
synthesized cells (sign-off synth_cells)        81,327                92,201
placed cells (sign-off placed_cells)            92,084                106,732
registers                                       15,425                16,741
clock gates                                     596                   664
clock tree buffers and inverters                977                   1,014
polarity inverters                              5,948                 5,921
enable multiplexers                             1,990                 1,623
repair, port and hold buffers                   9,562                 17,748
cell area (sign-off cell_area_um2)              14,452 um2            16,248 um2
utilization at the floorplan                    58.3%                 66.5%
wire length                                     796,430 um            879,761 um
global route edges over reduced capacity        21                    126
workload throughput, lowest phase               94.44%                94.44%
latency run                                     21 cycles             21 cycles
hop of one stored group, LANES = 4              18 cycles             17 cycles
power at the workload                           54.227 mW             55.384 mW
  clock (tree and gates)                        3.797 mW              3.900 mW
  sequential                                    6.439 mW              6.583 mW
  combinational                                 9.573 mW              10.451 mW
  macros                                        34.323 mW             34.355 mW
setup at SS                                     +56.3 ps              +71.3 ps
setup at SS, shift mode                         +1,000.0 ps           +1,002.4 ps
hold at FF                                      +8.2 ps               +9.1 ps
hold at FF between registers                    +8.6 ps               +9.7 ps
insertion delay, skew at SS                     307.5, 55.9 ps        321.5, 53.8 ps
clock slew at TT                                50.0 ps               48.5 ps
SLVT share                                      6.2%                  7.0%
IR drop VDD, VSS                                1.82%, 1.56%          1.88%, 1.64%
wire C estimate against extraction              +0.46%                -4.51%
views against the tile, SS and FF               1.5, 0.4 ps           1.1, 0.7 ps
register bits behind a clock gate               68.0%                 68.9%
mutants caught, default and control draws       28/30, 16/20          27/30, 17/20
==============================================  ====================  ====================

The replay queue's four more entries add 1,316 registers, and the reorder
buffer's synthesized cells rise by 7,243. The fetch unit, whose RTL did not
change, came out of synthesis 2,803 cells larger. At placement the timing
repair started from a worst slack of -302 ps, took back its sizing step,
which on release 1.5 had resized 26,342 cells, and instead inserted 5,231
buffers and rebuilt 1,239 cones of logic, so the final netlist holds
7,302 remapped gates against 711 (``make diagnose``). The worst placement
endpoints were the lanes' operand buffer state registers, as the stage's
repair log shows. Which change of the netlist turned the repair's course
was not traced. The denser layout also raised the extracted wire
capacitance per micron on every layer by 2 to 8%, so the estimate now lies
4.51% under extraction, inside its 5%.

5 Open items
============

- The project goals of placed cells (106,732 against 80,000) and power at
  the workload (55.384 mW against 54.0 mW) are missed. The repairs of
  releases 1.5 and 1.6 add the cells and the power, and no recovery was
  attempted in a release that carries only the repair. They stand in
  signoff/pending, and ``--release`` fails on them.
- The route stage lies 20.6 ps under sign-off on sign-off's worst 200
  endpoints, against a margin of 15 ps (release 1.5: 16.6 ps). The cause
  is not isolated, and the item stands in signoff/pending.
- Descending banded rows of 32 nonzeros that start in slot 2 take 25
  cycles a hop at ``LANES`` = 4, and five hop checks at ``LANES`` = 2 miss
  24 cycles (section 2), listed in ``make repair-test`` and
  signoff/pending.
- With ``reuse_off`` at 1, strides phases 19 and 21 stay 6.08 and 16.45
  points above their bound, unchanged (``make reuse-off-test``).

6 Not done or not checked
=========================

- The hop figures are those of the cases of the repair test. No proof
  bounds every row of up to eight stored groups, and rows that also meet
  stream traffic, store refusals or miss answers were not measured for
  their hops.
- Sign-off's rtl item proved 15,944 of the 16,229 registers that it
  compares and 2,288 of 2,332 macro inputs; the other 329 points rest on
  its random runs, which found no difference. ``make equiv-final`` and
  sign-off's equiv item proved every point.
- The latency table at two lanes of the specification, section 7.5, was
  not measured again; its stream rows do not use the replay sequencer.
- Capture mode is not simulated or timed, and macro timing and power rest
  on the kit's typical-only views, as before.
