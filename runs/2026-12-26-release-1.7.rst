.. ===========================================================================
.. 2026-12-26-release-1.7.rst : hop repair of long rows at release 1.7
.. ===========================================================================

========================================
Release 1.7
========================================

1 Change
========

Release 1.6 (commit 695fe42) took dependency hops of 25 to 31 cycles on
rows of nine to sixteen stored groups whose first group reads the
producer, against the latency bound of 24 cycles (Hapuku-TRSV tile
specification, section 7.1): descending chains of 9, 12 and 16 groups took
25, 27 and 31 cycles, held descending banded rows of width 48 took 27,
those of width 32 that start in slot 2 took 25, and descending banded rows
of width 48 at full rate 32. At ``LANES`` = 2 the descending banded rows
at full rate took 46 and 56 cycles a hop at widths 32 and 48, against 34
and 66 in release 1.5.

The cause was the order of the parked sum. Section 2.2 summed a row's
parked groups in stream order into two accumulators with a two-cycle loop
adder, so when the first stored group waited on the producer, it and
every later group of its accumulator issued after the producer's result,
two cycles apart, though their own operands had long been present. With
k such groups a hop took at least 17 + 2(k - 1) cycles, 25 from nine
stored groups. At two lanes each group of a descending banded row was
stored and replayed, so every beat took the issue stage twice.

The repair changes that order, which requirement 1 leaves open. A parked
group's key is the least r - c over its near nonzeros (64 without one).
The row's first parked group is held, a later group whose key is at most
the held key is held in its place and the group it replaces is added
there, and the held group is added last. The group that reads the
nearest producer is therefore added last, and rows whose columns ascend
keep stream order. The classes and keys depend only on the data, so every
result stays independent of timing. The hardware follows it in five
places:

- The ingress computes the keys and marks each group that displaces the
  held group.
- The accumulate stage sets a held sum aside for each parked set, adds it
  when a later group displaces it or at once when the next issue slot
  brings the displacing group, and a dummy beat adds a held sum left at
  the end of a row that stores nothing.
- The issue stage stores a held group that is not ready alone, and the
  row's later ready groups that do not displace it stay in the stream, so
  a descending row at full rate stores one group instead of all. The
  state entry is written when storing starts or the row ends.
- The store has a kind for displacing groups, and a stored held group
  ahead of its still unwritten state entry is read first.
- The replay sequencer keeps its queue in the order of adds, with an
  entry HELD for the held group, and once a row's groups are all read a
  waiting held group moves to an entry PARK, so that the next row starts.
  Cache reads and miss lookups are chosen one-hot.

The model (``parked_order``) and the expected values of four cases of
tests/cases (basic, collide, replay, reset) follow the new order.

Two faults were found on the way and mended before the release. The
misses run of the testbench at ``LANES`` = 2 stopped on its watchdog: a
group that moved from HELD to PARK left its pending miss slot in HELD, a
lookup for that slot took the miss value that PARK waited for, and PARK
never resolved (4a10d5f). And ``make equiv-final`` ended undecided on 41
bits of the parked adder's first stage, whose held operand came from an
array read that could fall out of range; a select defined for every set
number lets it prove the netlist equal in about two minutes.

2 Tests
=======

``make repair-test`` holds the new cases: descending banded rows of width
48 behind a held miss (twelve stored groups), long chains of 9, 12 and 16
stored groups in ascending and descending order, and descending banded
rows of width 32 and 48 at full rate after rows of no nonzeros. Each case
was run on the RTL of release 1.6 and on that of this release, in the
four-state simulator. Hops are in cycles, with the mean cycles a row in
brackets for the rows at full rate. At ``LANES`` = 2 the descending banded
rows are judged against release 1.5 (34 cycles and 33.99 a row at width
32, 66 and 52.39 at width 48), since the latency bound holds at four lanes
only.

=========================================  =================  =================
Run and figure                             Release 1.6        Release 1.7
=========================================  =================  =================
chain-4, descending G = 3 to 8             19 to 23           17
chain-4, held band 24 and 32               21, 24             17, 17
chain-4, held band 32 descending, from     23, 25 (listed)    17, 17
slot 0 and from slot 2
chain-4, held band 48 descending           27 (listed)        19
chain-4, descending G = 9, 12, 16          25, 27, 31         17, 17, 20
                                           (listed)
chain-4, ascending G = 9, 12, 16           17, 18, 18         17, 17, 17
band-4, widths 16, 24, 32                  21, 24, 23         17, 17, 17
band-4, descending width 32 and 48         23 (23.00), 32     17 (17.00), 22
                                           (28.03, listed)    (17.45)
chain-2, descending G = 1 to 8             18 to 24           18, 18, then 19
chain-2, descending G = 9, 12, 16          26, 32, 40         18, 24, 32
                                           (listed)           (listed at 16)
chain-2, held band 32 descending, from     28, 30 (listed)    19, 20
slot 0 and from slot 2
band-2, descending width 32 and 48         46 (36.13), 56     26 (18.07), 30
                                           (52.98, listed)    (26.03)
=========================================  =================  =================

On release 1.6 the new checks fail 5 times at ``LANES`` = 4 and 8 times
at ``LANES`` = 2; on release 1.7 every run passes with its listed misses,
which are the two-lane producer rows of five to eight groups (26 to 32)
and the two-lane descending chain of sixteen groups (32), all set by the
issue rate of one beat every second cycle. The figures of release 1.6 in
the table come from the repair test's notes of that release and from a run
of the new cases on its RTL.

The testbench's twelve runs passed at both lane counts in Verilator and in
the simulator (the two-lane runs through scripts/two_lanes_tb.sv), and
the runs basic, collide, misses, replay, restart, short, errors and
numerics passed with seeds 2 to 9 at four lanes and misses, replay,
collide, basic and restart with seeds 2 to 4 at two lanes. The two-lane
misses run found the fault mended in 4a10d5f.

Sign-off's mutant draw on the new RTL caught 25 of 30 at first, under its
limit of 26. Its mutant 7 (the displacing test of a row whose held group
is stored, stuck at 0) changed no result of any case, because no case had
a held group stored on a miss followed by a ready group that displaces
it. The replay case gained three such rows (141a6a3), and row 9564 fails
the replay run with that mutant applied. The deliberate fault of ``make
repair-mutants`` moved to the PARK entry (chain-4_1.patch, caught by
``hop_slot_3_exact``), and the target was seen to fail on the same fault in
an entry that does not exist.

3 Runs
======

The layout was built and judged first in the working build: the flow to
GDS (about 12 minutes at 4 threads), sign-off's power and placement items
and the bench, coverage and mutant items, each with its own output folder,
and the project's own scripts. That build's final DEF is the one that the
release run rebuilt. Two faults and two gaps were found on the way and
mended before the release commit: the two-lane misses run (4a10d5f),
``make equiv-final`` undecided on the parked adder (9642f09), ``make
check-clock-gating`` on four register groups without a reason (bde0e62),
and the mutant draw under its limit (141a6a3 and 873e98f). A first release
run on 17234b3 was stopped after 20 minutes, when the working build showed
that the mutant draw still missed its limit with the rows of 141a6a3. The
release commit is 873e98f, and the runs are listed in the next table, from
clean checkouts with empty build folders, 4 sign-off jobs and the flow's 4
threads.

==========================================  ========  ===========================
Command                                     Time      Result
==========================================  ========  ===========================
``make signoff``                            106 min   SIGNOFF OPEN, 27 passed,
                                                      open: goals (placed cells,
                                                      power); every own script
                                                      passes
``signoff run ... --release``, in the same  69 min    SIGNOFF FAIL: goals alone,
checkout, started once ``make signoff``               28 passed, rebuilt 5 of 5,
had written runs/signoff.csv                          record 17 of 17
``make ci`` (``.ci/run``, empty HOME,       37 min    ci: 10 passed, 0 failed
clean clone of 873e98f)
``make ci`` (``.ci/run``, empty HOME,       31 min    ci: 10 passed, 0 failed
clean clone of a5220ad, with the repair
tests of the mutant survivors)
==========================================  ========  ===========================

The release run ended as follows.

.. code-block:: text

   PASS  rtl          7 of 7 items passed
   FAIL  goals        3 of 5 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL trsv_tile (not signed off): 28 passed; failed: goals; not
   applicable: lock, frozen, antenna, levels, faults

The verdict and figures of ``make signoff`` follow (report.json).

.. code-block:: text

   SIGNOFF OPEN trsv_tile (not signed off): 27 passed; open: goals; not
   applicable: lock, frozen, antenna, levels, faults, record
   fail placed_cells: 1.1496e+05 (at most 80000) [open: ...]
   fail power_mw: 56.246 (at most 54) [open: ...]
   setup/func/SS   0.049084 ns, u_ingress.next_left[8] to
                   u_fetch.g_lane[3].u_fifo.u_fifo.u_macro/wdata_in[53]
   hold/func/FF    0.008575 ns, ring_in_valid to u_ring.in_position[1]/D
   drop/VDD        1.8467 % (at most 2), 11.6 mV at macro_clock_buffer_1
   drop/VSS        1.5948 % (at most 2), 10 mV at u_cache.g_bank[1].u_bank.u_macro
   slew/func/TT    44.425 ps (at most 60), 0 of 17834 pins over
   lines           100 % (at least 90), 1824 of 1824 covered
   branches        99.735 % (at least 90), 754 of 756 covered
   all             86.667 % (at least 85), 26 of 30 caught
   control         80 % (at least 70), 16 of 20 caught
   rtl registers   17421 of 17708 registers' next states proved equal

The project's own scripts of the same run gave the lines below.

.. code-block:: text

   insertion delay      312.9 ps  limit 350
   skew                  52.8 ps  limit 80
   register-to-register hold at FF    11.4 ps  limit 6.0 ps
   registers 17706, share_pct 71.3   (make check-clock-gating)
   R (kohm)  21467.94 estimate, 21456.21 extracted,  0.05%
   C (pF)      107.34 estimate,   112.28 extracted, -4.40%
   stage  against    worst_ps     ref_ps    diff_ps  margin_ps
   synth  route         -68.3       41.7     -110.0        150
   place  route          17.5       41.7      -24.3         60
   cts    route          12.7       41.7      -29.0         40
   grt    route          15.7       41.7      -26.0         45
   route  signoff        41.7       49.1       -7.3         15
   check_correlation: PASS
   SLVT share 7.5%, limit 35%
   check_views: SS PASS, every group within 5 ps (largest 1.0 ps)
   check_views: FF PASS, every group within 5 ps (largest 0.4 ps)
   check_pins: PASS; SCAN SHIFT PASS; short-chain fault seen; RESET SIM PASS
   make signoff: every step passed

The route stage's correlation, open in release 1.6 at -20.6 ps, holds
again, and its pending row was dropped after the run (b87c24e). The
release commit still carries that row.

4 Release 1.6 against release 1.7
=================================

The figures of both layouts are listed below. Those of release 1.6 come
from run record Release 1.6, and those of release 1.7 from the release
run, with cells by class from ``make cell-classes``.

==============================================  ====================  ====================
Figure                                          1.6                   1.7
==============================================  ====================  ====================
synthesized cells (sign-off synth_cells)        92,201                100,152
placed cells (sign-off placed_cells)            106,732               114,958
registers                                       16,741                17,706
clock gates                                     664                   740
clock tree buffers and inverters                1,014                 1,238
polarity inverters                              5,921                 6,440
enable multiplexers                             1,623                 2,263
repair, port and hold buffers                   17,748                17,777
cell area (sign-off cell_area_um2)              16,248 um2            17,392 um2
wire length                                     879,761 um            897,857 um
register bits behind a clock gate               68.9%                 71.3%
power at the workload                           55.384 mW             56.246 mW
workload throughput, lowest phase               94.44%                94.44%
latency run                                     21 cycles             21 cycles
hop of one stored group, LANES = 4              17 cycles             17 cycles
worst hop of the repair test, LANES = 4         25 cycles (listed)    24 cycles
setup at SS, func mode                          +71.3 ps              +49.1 ps
hold at FF                                      +9.1 ps               +8.6 ps
route stage against sign-off                    -20.6 ps (miss)       -7.3 ps
==============================================  ====================  ====================

5 Open items
============

- Goals: placed cells (114,958 against 80,000) and power (56.246 mW
  against 54.0 mW) stay missed; no recovery was attempted, as the release
  carries only the repair.
- At ``LANES`` = 2 producer rows of five to eight groups take 26 to 32
  cycles a hop and the long descending chain of sixteen stored groups 32,
  set by the issue rate of one beat every second cycle; the latency bound
  holds at four lanes only.
- The reset assertion inside the tile takes 363 ps at SS through nine
  repair buffers (242 ps and six in release 1.6), so the chip's budget
  from the reset source to the pin falls from 950 ps to 886 ps
  (``make check-views``; Hapuku-TRSV integration notes, section 5.3).

6 Not checked
=============

- The hops rest on the repair test's cases. No proof covers every row, and
  rows whose held group is not the one that waits longest (two producers
  that finish close together, or a row that names the producer in many
  groups) take more than 17 cycles.
- The two-lane latency table of the specification, section 7.5, was not
  measured again on this RTL.
