.. ===========================================================================
.. 2026-12-25-release-1.4-second-build.rst : power recovery at release 1.4
.. ===========================================================================

========================================
Release 1.4, second build
========================================

1 Change
========

The first build of release 1.4 (commit ddbe86b, run record Release 1.4)
missed both project goals: 81,034 placed cells against 80,000 and 54.84
mW at the workload against 54.0 mW. The second build keeps its outline,
pins, macro places, power grid, spare grid and flow, and changes three
things.

- RTL. The parked-store entry flags (``entry_kind`` and
  ``entry_resolved``, two bits each for each of the 256 entries of each
  half, 2,048 registers) are clocked through 64 clock gates that the RTL
  instantiates, one for the flags of eight entries of a half. A gate
  opens in reset and in a cycle that writes or clears one of its entries,
  so the flags load exactly as before. ``make power-groups`` on the first
  build gave the registers 7.73 mW, of which these flags, which synthesis
  could not gate (one entry under its own enable, ``entry_kind`` with a
  synchronous reset), drew 1.54 mW. The gates' test enable is tied low in
  the RTL and moved to ``scan_en`` when the scan flops are swapped in, as
  for the gates that synthesis infers.
- Tie cells. Each macro takes its constant inputs (the write masks of the
  four lane FIFOs and of the reorder buffer's {b, d} memory, and six
  unused data bits of each FIFO) from a tie cell of its own for each
  constant, placed beside the pins and held whole, where design repair
  had made one tie cell for every pin (Hapuku-TRSV implementation flow,
  section 6.2). The tile's tie cells fall from 349 to 13.
- Slew after hold. The global route stage runs design repair again after
  hold repair, with 10% of each slew limit in hand, and hold repair once
  more. On the layout with the flag gates and without this step, sign-off's
  electrical item failed on one hold buffer, an HB1xp67 that drove the same
  write-data bit of two lane FIFOs 30 um apart, at 0.3235 ns against the
  0.32 ns limit at SS. With the step the item passed, and the layout held
  133 more hold buffers.

The locked testbench passes unchanged, with the same strides figures at
every phase as the first build, and sign-off's bench, coverage and
mutants items pass on the new RTL (mutants 28 of 30 and 17 of 20 caught;
the five surviving mutations are those of the first build).

2 Runs
======

The build was signed off three times from clean checkouts, each with
empty build folders, 4 sign-off jobs and the flow's 4 threads.

- Commit 3878807: the disk of the machine filled about ten minutes into the
  sign-off run, while other builds were kept beside it, and the power and
  ir items stopped in their activity compile. The run was stopped and
  the old builds removed.
- Commit fda635d, which differs from 3878807 in notes alone: ``make
  signoff``'s sign-off run ended in SIGNOFF OPEN (27 passed, open: goals),
  but CI on the same commit failed ``make check-clock-gating-placed``:
  the synthesis of the flag-gate RTL kept the enable multiplexer of the
  West header buffer's spare register (128 bits), which had no reason in
  scripts/ungated_registers.txt. The reason was added (the enable reads
  ``hdr_valid`` in the same cycle, as for the output register beside it)
  and the run stopped.
- Commit 7019d04, the release commit: the runs of the next table. Its
  final DEF equals byte for byte that of the fda635d run and of the build
  from which the pictures were drawn.

==========================================  ========  ===========================
Command                                     Time      Result
==========================================  ========  ===========================
``make signoff``                            58 min    SIGNOFF OPEN, 27 passed,
                                                      open: goals (placed
                                                      cells); every own check
                                                      passes
``signoff run ... --release``, in the same  45 min    SIGNOFF FAIL: goals alone,
checkout                                              28 passed, record 17 of 17
``make ci`` (``.ci/run``, empty HOME,       18 min    ci: 8 passed, 0 failed
clean clone of 7019d04)
==========================================  ========  ===========================

CI also passed on a clean clone of 109362f, which adds notes to the
release commit (19 minutes). The release run ended as follows.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   FAIL  goals        4 of 5 items passed
           fail placed_cells: 81749 (at most 80000) [open: ...]
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL trsv_tile (not signed off): 28 passed; failed: goals; not
   applicable: lock, frozen, antenna, levels, faults

The verdict and figures of ``make signoff`` follow (report.json).

.. code-block:: text

   SIGNOFF OPEN trsv_tile (not signed off): 27 passed; open: goals; not
   applicable: lock, frozen, antenna, levels, faults, record
   fail placed_cells: 81749 (at most 80000) [open: ...]
   pass power_mw: 52.77 (at most 54)
   make signoff: every step passed

   setup/func/SS   0.064946 ns, u_finish.scale_d[1][4] to
                   u_finish.u_scale.top_q[15]/D
   hold/func/FF    0.010078 ns, u_fetch.g_lane[2].u_buffer.slot_meta[4][7]
                   to u_fetch.g_lane[2].u_buffer.slot_meta[0][7]/SI
   output_hold/func/FF  0.057193 ns, u_rob.east_x[9] to sol_data[41]
   drop/VDD        1.8229 % (at most 3), 11.5 mV at macro_clock_buffer_1
   drop/VSS        1.5619 % (at most 3), 9.84 mV at u_cache.g_bank[1]
   slew/func/SS    0 pins over; worst
                   u_fetch.g_lane[3].u_buffer.slot_value[5][22]/SE 0.262 ns
                   (at most 0.32)
   clock slew/TT   45.855 ps (at most 60), 0 of 13842 pins over
   tree/func       13860 clock pins
   lines           100 % (at least 90), 1430 of 1430 covered
   branches        99.684 % (at least 90), 630 of 632 covered
   all             93.333 % (at least 85), 28 of 30 caught
   control         85 % (at least 70), 17 of 20 caught
   rtl registers   12893 of 13202 registers' next states proved equal
   rtl macros      2286 of 2332 macro inputs proved equal
   rtl random      0 differences from the RTL in 64 random runs of 20000
                   cycles
   equiv           13714 of 13714 registers, 2332 of 2332 macro inputs
   rebuilt         5 of 5 items passed
   figures: bench_throughput_pct=87.21 bench_latency_cycles=21
   synth_cells=72843 placed_cells=81749 cell_area_um2=12925
   power_mw=52.770 setup_slack_ns=0.064946 hold_slack_ns=0.010078

The project's own scripts of the same run gave the lines below.

.. code-block:: text

   equivalence of the routed netlist: EQUIVALENT       (make equiv-final)
   core_clk SS  13731 sinks  earliest 246.2  mean 257.7  latest 315.3
   insertion delay      315.3 ps  limit 350
   skew                  69.0 ps  limit 80
   register-to-register hold at FF     9.9 ps  limit 6.0 ps
   registers 13714, gated 8911, share_pct 65.0        (make check-clock-gating)
   R (kohm)       18470.13     18471.80    -0.01%
   C (pF)            98.05        95.97     2.16%
   place        40.7       56.2      -15.5         60
   cts          45.0       56.2      -11.2         40
   grt          44.0       56.2      -12.2         45
   SLVT share 3.7%, limit 35%
   check_views: SS PASS, every group within 5 ps (largest difference 1.7 ps)
   check_views: FF PASS, every group within 5 ps (largest difference 2.3 ps)
   check_pins: 594 pins against flow/pin_plan.csv: PASS
   scan_shift: 8 chains, lengths 1939 1939 1939 1939 1939 1939 1935 141
   SCAN SHIFT PASS; chain 3 reported one flop short: SCAN SHIFT FAIL, 54
   faults (make scan-shift-fault); RESET SIM PASS

The strides run of CI on the new RTL gave the figures of the first build
at every phase, and the workload and latency runs of sign-off the same
87.21% and 21 cycles.

3 First build against second build
==================================

The figures of both builds are listed below. Those of the first build
come from run record Release 1.4, and those of the second from the sign-off
report and the project's own scripts of the release run, with cells by
class from ``make cell-classes``, power by class from ``make
power-groups`` and hold buffers and repair trees from ``make diagnose``
on the release layout.

==============================================  ====================  ====================
Figure                                          first build           second build
==============================================  ====================  ====================
synthesized cells (sign-off synth_cells)        72,548                72,843
placed cells (sign-off placed_cells)            81,034                81,749
registers                                       13,714                13,714
clock gates                                     436                   492
clock tree buffers and inverters                784                   922
polarity inverters                              5,986                 4,806
enable multiplexers                             3,132                 2,307
repair, port and hold buffers                   7,717                 8,316
hold buffers                                    1,668                 2,473
  macro inputs                                  539                   977
  ports                                         840                   1,124
  functional register to register               10                    45
  scan shift                                    279                   327
rebuffers                                       2,185                 1,530
design-repair (slew and load) buffers           1,886                 1,994
remapped gates                                  1,514                 1,759
input buffers                                   346                   442
spare cells                                     960                   960
tie cells                                       349                   13
logic                                           47,948                50,211
cell area (sign-off cell_area_um2)              12,794 um2            12,925 um2
wire length                                     770,391 um            767,618 um
power at the workload                           54.836 mW             52.770 mW
  clock (tree and gates)                        4.106 mW              3.591 mW
  sequential                                    7.727 mW              6.176 mW
  combinational                                 8.549 mW              8.582 mW
  of which repair buffers                       2.008 mW              2.078 mW
  of which polarity inverters                   0.649 mW              0.562 mW
  macros                                        34.358 mW             34.324 mW
setup at SS                                     +66.4 ps              +64.9 ps
setup at SS, shift mode                         +994.4 ps             +1,014.7 ps
hold at FF                                      +9.9 ps               +10.1 ps
hold at FF between registers                    +11.0 ps              +9.9 ps
insertion delay, skew at SS                     287.9, 32.7 ps        315.3, 69.0 ps
clock slew at TT                                42.9 ps               45.9 ps
SLVT share                                      3.8%                  3.7%
wire R and C against the estimate               0.00%, -0.54%         -0.01%, +2.16%
stage slack against routed                      -11.9, -29.7, -15.8   -15.5, -11.2, -12.2
IR drop VDD, VSS                                1.87%, 1.57%          1.82%, 1.56%
views against the tile, SS and FF               1.1, 0.3 ps           1.7, 2.3 ps
pins against the plan                           594 of 594            594 of 594
register bits behind a clock gate               51.0%                 65.0%
==============================================  ====================  ====================

The gates cover the 2,048 flags and take the share of gated register
bits from 51.0% to 65.0%; one synthesized group of 128 bits (the West
header buffer's spare register) lost its gate in the new synthesis. The
latest clock sink is now the write clock of the lane 0 FIFO, whose clock
buffer hangs on the parent net of a register leaf 44.6 um away, and the
skew at SS rose to 69.0 ps against the 80 ps limit. The macro and port
classes of hold buffers grew as well (by how much through the skew was not
traced), and the repair at the global route
stage added 133 hold buffers after the slew repair (Hapuku-TRSV
implementation flow, section 8.1).

Hold at FF read +10.9 ps after the global route stage and +10.1 ps in
sign-off, a gap of 0.8 ps, inside the 3.9 ps on which the 10 ps hold
margin rests (Hapuku-TRSV implementation flow, section 8.1).

4 Attempts on the goals
=======================

Each run below was synthesized, laid out to GDS with the flow of the
first build plus the changes named, counted by ``make cell-classes`` and
run through sign-off's power item (``--only power``, its own output
folder). The gating thresholds and the power weight of synthesis are
given in Hapuku-TRSV tools, section 4.3.

======================================================  ======  =========
Layout                                                  Placed  Power
======================================================  ======  =========
first build (ddbe86b)                                   81,034  54.836 mW
macro tie cells alone                                   81,077  54.732 mW
inferred gating from 8 bits                             82,213  56.219 mW
inferred gating from 2 bits                             82,464  55.776 mW
flag gates, four entries a gate, test-enable port       82,690  52.840 mW
the same with inferred gating from 2 bits               84,606  54.729 mW
the same flag gates with macro tie cells                83,144  52.946 mW
flag gates, four entries a gate, test enable tied low,  81,903  52.680 mW
macro tie cells
flag gates, eight entries a gate, test enable tied      81,616  52.765 mW
low, macro tie cells
the same with each macro clock buffer one tree level    81,649  not run
up
the same with slew repair after hold (second build)     81,749  see 3
the same with hold repair that pads no end that meets   80,481  not run
the margin
======================================================  ======  =========

The flag gates take 1.5 mW off the registers and 0.5 mW off the clock
tree, whose leaves no longer drive the 2,048 flags every cycle. They
remove about 2,000 enable multiplexers and polarity inverters, but the
layouts with them hold 300 to 800 more hold buffers (2,340 against 1,668
on the eight-entry layout before the slew step), most of them on macro
inputs and West and North inputs. The cell count moves by several hundred
cells between layouts that differ in little: the two layouts of one
synthesized netlist that differ only in the macros' tie cells hold 82,690
and 83,144 cells, because the setup repair at placement took different
first steps (Hapuku-TRSV tools, section 4.3).

The hold buffers were diagnosed on the eight-entry layout with ``make
diagnose-hold``. Before repair, at the tree stage, 355 macro ends and 83
port ends missed, against 101 and 12 on the first build; after repair
the macro and port ends keep a median slack of 50.9 and 40.5 ps at FF on
the extracted layout, far above the 10 ps margin. A session that loads
both corners, as the flow's stages do, read the hold of 827 ends of the
first build's routed tile more than 1 ps worse at FF than a session with
the fast corner alone, by up to 7.45 ps at the output registers of the
West beat buffer, which take the ``nz_data`` inputs; the mean over all
29,345 ends was -0.2 ps. Why the stages' estimates see these ends as
narrow was not traced further. Hanging each macro's clock buffer one tree
level up took 363 hold buffers out but cost 340 more buffers in setup
repair after the tree, so the count stayed (81,649) and the change was not
kept.

The hold repair pads ends that meet its margin narrowly as well
(Hapuku-TRSV tools, section 4.4). A layout whose hold repairs after the
tree and on the global routes padded no such end held 1,205 hold buffers
and 80,481 cells, but the flow's final report read +3.2 ps of worst hold
at FF against +9.8 ps on the kept layout. Its end was not traced, and the
layout still missed the goal, so it was neither run through sign-off nor
kept.

5 Goals
=======

The power goal is met: 52.77 mW against 54.0 mW at the workload, 1.23
mW in hand. The placed-cell goal stays open in signoff/pending: 81,749
cells against 80,000 after four attempts, the fourth being the macro tie
cells and the flag gates of this build, whose gates also took out 2,005
polarity inverters and enable multiplexers. What stays is 4,806 polarity
inverters on registers read in both polarities or with no gate to fold
into, 2,473 hold buffers (median slack after repair 51.8 ps on macro ends
and 41.6 ps on port ends, which the stages' estimates see as narrow), 442
input buffers, 960 spare cells, and a repair whose count moved by 454
cells between two layouts of one synthesized netlist. Every other
figure of release 1.2 still meets its limit.

6 Not done or not checked
=========================

- The release run allows no open item, so ``--release`` fails on the
  placed-cell goal.
- Sign-off's rtl item proved 12,893 of the 13,202 registers that it
  compares and 2,286 of 2,332 macro inputs; the other 355 points rest on
  its random runs, which found no difference. ``make equiv-final`` and
  sign-off's equiv item proved every point.
- The hold repair's padding of ends that meet the margin, and the two-
  corner view of the port ends, were measured but not changed; the layout
  that padded no end was not signed off.
- Capture mode is not simulated or timed, and macro timing and power rest
  on the kit's typical-only views, as in release 1.2.
