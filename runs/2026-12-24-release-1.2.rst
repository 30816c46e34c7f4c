.. ===========================================================================
.. 2026-12-24-release-1.2.rst : clock gating, pin plan, spares and release 1.2
.. ===========================================================================

========================================
Release 1.2
========================================

1 Change
========

Release 1.2 keeps the function, the RTL, the outline and the macro places
of release 1.1, and changes its implementation (Hapuku-TRSV design review,
findings V1 to V8 and W1 to W5):

- Synthesis gates register sets of 16 bits or more that the RTL writes
  under one enable through the kit's clock gate, whose test enable the flow
  moves to ``scan_en`` (V1, W1, W2). 6,991 of the 13,712 register bits now
  stand behind a gate, against 512 at release 1.1.
- The pins stand where a committed pin plan puts them, the scan chains
  start and end at their planned pins, and ``make check-pins`` holds both
  (V3, W5; run record Pin plan).
- 64 spare groups of 15 cells stand on a grid over the core, inserted
  after scan stitching and fixed (V7, W4; run record Spare cells).
- The timing views are written with the inputs of each gate timed one by
  one, as sign-off times them (V4; run record "Hand-off timing views
  against the routed tile").
- The strides case has 25 more phases whose rows share no word with any
  word that a lane may still keep (V5).
- The wire scales were fitted again on the layout before the release, the
  macro clock buffers are never below BUFx8, and own checks of hold
  between registers (``make check-hold``), clock gating (``make
  check-clock-gating``) and cells by class (``make cell-classes``) were
  added (V6, V8).

The polarity inverters after the QN-only flops (V2, W3) were not removed:
synthesis was run with each register-keeping setting changed alone and
none removed them (section 5).

2 Runs
======

The runs of the release were made from a clean checkout of commit
0fe14de, with an empty build folder, on a machine that had built no
earlier layout, with 4 sign-off jobs and the flow's 6 threads.

==========================================  ========  ===========================
Command                                     Time      Result
==========================================  ========  ===========================
``make signoff``                            69 min    SIGNOFF PASS, 28 passed;
                                                      every own check passes
``signoff run ... --release``               63 min    SIGNOFF PASS, 29 passed
``make handoff`` (inside ``make signoff``)  1 min     views equal to views/,
                                                      rebuilt 5 of 5
``make ci`` (``.ci/run``, empty HOME,       19 min    ci: 6 passed, 0 failed
clean clone of 0fe14de)
==========================================  ========  ===========================

CI ran again on a clean clone of the commit that added this record, with
the same result in 20 minutes.

The views in views/ (commit 06ad57e) were written by an earlier build of
the same flow on another machine; the release build reproduced all five
of them, so two builds gave the same abstract pins (W5). The release run
on the same build compared the figures with the runs/signoff.csv that
``make signoff`` wrote, which is committed with this record.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS trsv_tile: 29 passed; not applicable: lock, frozen,
   antenna, levels, faults

The verdict and figures of ``make signoff`` follow (report.json).

.. code-block:: text

   SIGNOFF PASS trsv_tile: 28 passed; not applicable: lock, frozen,
   antenna, levels, faults, record
   make signoff: every step passed

   setup/func/SS   0.04946 ns, u_finish.scale_d[1][2] to
                   u_finish.u_scale.top_q[22]/D
   hold/func/FF    0.007982 ns, u_fetch.g_lane[3].u_buffer.kept_word[5][32]
                   to u_fetch.g_lane[3].u_buffer.kept_word[4][6]/SI
   output_hold/func/FF  0.052617 ns, u_rob.east_x[1] to sol_data[33]
   drop/VDD        1.8119 % (at most 3), 11.4 mV at macro_clock_buffer_1
   drop/VSS        1.5683 % (at most 3), 9.88 mV at u_cache.g_bank[1]
   slew/func/SS    0 pins over; worst hold15645/Y 0.2693 ns (at most 0.32)
   clock slew/TT   40.29 ps (at most 60), 0 of 13840 pins over
   tree/func       13858 clock pins
   lines           100 % (at least 90), 1419 of 1419 covered
   branches        99.679 % (at least 90), 621 of 623 covered
   all             93.333 % (at least 85), 28 of 30 caught
   control         80 % (at least 70), 16 of 20 caught
   rtl registers   13407 of 13712 registers' next states proved equal
   rtl macros      2292 of 2332 macro inputs proved equal
   rtl random      0 differences from the RTL in 64 random runs of 20000
                   cycles
   equiv           13712 of 13712 registers, 2332 of 2332 macro inputs
   drc deck        ran 258 rules, on 74 of the die's 368 windows
   rebuilt         5 of 5 items passed
   figures: bench_throughput_pct=87.21 bench_latency_cycles=21
   synth_cells=76696 placed_cells=89130 cell_area_um2=13088
   power_mw=54.889 setup_slack_ns=0.04946 hold_slack_ns=0.007982

The project's own scripts of the same run gave the lines below.

.. code-block:: text

   equivalence of the routed netlist: EQUIVALENT      (make equiv-final)
   sinks          13729 (13697 flip-flop and 32 macro clock pins, each
                  once; 434 clock gates not counted)
   insertion delay      282.6 ps  limit 350
   skew                  41.8 ps  limit 80
   register-to-register hold at FF     8.5 ps  limit 6.0 ps
   registers 13712, gated 6991, share_pct 51.0         (make check-clock-gating)
   R (kohm)       17092.54     17092.92    -0.00%
   C (pF)            89.41        88.54     0.99%
   place        49.2       41.6       +7.6         60
   cts          29.5       41.6      -12.1         40
   grt          18.0       41.6      -23.6         45
   SLVT share 4.5%, limit 35%
   South  in   SS     setup      5073.1     5071.7      -1.4  pass
   check_views: SS PASS, every group within 5 ps
   scan   in   FF     hold         10.6        9.8      -0.8  pass
   check_views: FF PASS, every group within 5 ps
   check_pins: 594 pins of build/trsv_tile/final/6_final.def against flow/pin_plan.csv
   check_pins: PASS
   scan_shift: 8 chains, lengths 1939 1939 1939 1939 1939 1939 1933 141
   SCAN SHIFT PASS, RESET SIM PASS

3 Release 1.1 against release 1.2
=================================

The 1.1 figures come from the run record Release 1.1, except the cells
by class, the power by group and the setup in shift mode: for those,
commit 150017e was built again on the same machine (``make gds``, which
gave the 96,528 cells and the stage slacks of that record) and sign-off's
power, slack and rtl items run alone on it (``signoff run --only power``
and ``--only rtl,slack``), which gave the power and slacks of that record
again. The cells by class come from scripts/cell_classes.py on the final
netlists (``make cell-classes`` in the 1.2 run, the script by hand on the
1.1 rebuild), the power groups from sign-off's report (clock, sequential,
combinational, macro), and the power by class from
scripts/power_groups.py, which sums sign-off's per-instance table of each
run; it was run by hand on both, and ``make power-groups`` runs it in
``make signoff`` from the commit after the release.

==============================================  ====================  ====================
Figure                                          1.1                   1.2
==============================================  ====================  ====================
synthesized cells (sign-off synth_cells)        87,126                76,696
placed cells (sign-off placed_cells)            96,877                89,130
placed cells without ties (flow core_cells)     96,528                88,654
registers                                       13,712                13,712
clock gates                                     16                    436
clock tree buffers and inverters                363                   868
polarity inverters                              10,968                6,999
enable multiplexers                             7,965                 2,839
repair, port and hold buffers                   12,971                12,708
scan output gates                               8                     8
spare cells                                     0                     960
tie cells (spare ties counted as spares)        349                   348
logic                                           50,525                50,252
register bits behind a clock gate               512 (3.7%)            6,991 (51.0%)
cell area (sign-off cell_area_um2)              13,658 um2            13,088 um2
signal wire length                              775,254 um            736,388 um
power at SS, workload (sign-off power_mw)       58.67 mW              54.89 mW
clock power (tree and gates)                    3.81 mW               3.92 mW
sequential power (registers, spare flops)       10.99 mW              7.80 mW
combinational power                             9.54 mW               8.85 mW
macro power (fixed 3, 2, 1 mW, and pins)        34.33 mW              34.33 mW
leakage power, of the total                     0.54 mW               0.56 mW
setup at SS, func (>= 0)                        +47.4 ps              +49.5 ps
setup at SS, shift (>= 0)                       +1,013.1 ps           +1,009.7 ps
hold at FF, sign-off (>= 0)                     +6.2 ps               +8.0 ps
hold at FF, register to register (>= 6)         +9.1 ps               +8.5 ps
insertion delay at SS (<= 350)                  260.2 ps              282.6 ps
skew at SS, gated sinks included (<= 80)        44.8 ps               41.8 ps
SLVT share (<= 35%)                             3.6%                  4.5%
IR drop VDD, VSS (<= 3%)                        1.84%, 1.58%          1.81%, 1.57%
signal layers, DRC                              M2 to M7, 0           M2 to M7, 0
R and C estimate (within 5%)                    +0.04, +0.72%         -0.00, +0.99%
stage slack against final (60, 40, 45 ps)       +29.9, +17.6, -18.6   +7.6, -12.1, -23.6
timing views against the tile (5 ps)            21.7 ps, fail         1.4 ps, pass
latency (<= 24 cycles)                          21                    21
workload throughput, lowest phase (>= 85%)      87.21%                87.21%
lines, branches (>= 90%)                        100, 99.7%            100, 99.7%
mutants all, control (26/30, 14/20)             28/30, 16/20          28/30, 16/20
routed netlist against the RTL                  equivalent            equivalent
scan shift, reset simulation                    pass                  pass
sign-off                                        SIGNOFF PASS          SIGNOFF PASS
==============================================  ====================  ====================

Placed cells fell by 7,747 (8.0%) and power by 3.78 mW (6.4%), both below
release 1.1. The gates took 5,126 enable multiplexers and 3,969 polarity
inverters away: a gated register needs neither the multiplexer that fed
back its own value nor, where only the multiplexer read it, an inverter.
Sequential power fell by 3.19 mW, and the clock tree, which now drives
436 gates and 868 buffers, rose by 0.11 mW. The spare cells add 960
cells and 0.10 mW (spare flops clocked from a core_clk leaf).

The power by class of the 1.2 run, from scripts/power_groups.py, is given
below (mW). Its groups equal sign-off's, except that sign-off counts the
spare cells (0.096 mW) as sequential. Polarity inverters draw 0.56 mW and
enable multiplexers 0.06 mW. The same script on the rebuilt 1.1 run gave
registers 10.99 mW, clock tree 3.81, polarity inverters 0.57, enable
multiplexers 0.18, repair buffers 3.15 and logic 5.64 mW.

.. code-block:: text

   # sign-off power by class of build/signoff/trsv_tile/power/instances.tsv release 1.2
   class             cells  dynamic_mw  leakage_mw  total_mw
   register          13712       7.648       0.052     7.700
   clock_gate          436       0.227       0.002     0.229
   clock_tree          868       3.641       0.050     3.691
   polarity           6999       0.549       0.009     0.558
   enable_mux         2839       0.054       0.005     0.059
   repair            12708       2.355       0.076     2.431
   scan                  8       0.000       0.000     0.000
   spare               960       0.095       0.001     0.096
   tie                 348       0.000       0.000     0.000
   logic             50252       5.427       0.369     5.797
   macro                18      34.328       0.000    34.328
   # groups
   clock              1304       3.868       0.051     3.920
   sequential        13712       7.648       0.052     7.700
   combinational     73154       8.385       0.460     8.845
   spare               960       0.095       0.001     0.096
   macro                18      34.328       0.000    34.328
   total             89148      54.324       0.565    54.889

4 Closure
=========

No layout of this release missed a target at sign-off. The steps that
decided the layout, each in its own commit, were these:

- With the gates, the pin plan and the spares, the leaf nearest cache
  bank 4 was a BUFx4, which clocked the macro's two 25 fF pins 30 ps
  after the latest register: skew 74.8 ps at SS against the 80 ps limit.
  Every macro clock buffer is now at least BUFx8, which gave 46.2 ps on
  that layout and 41.8 ps on the release.
- ``make check-correlation`` on that layout read C +2.33% and R +0.05%
  against extraction. Its fit was applied to the scales of 1.1; the
  release layout reads C +0.99% and R -0.00%.
- ``make check-views`` at SS failed on release 1.1 by up to 21.7 ps
  (South inputs), because the view session timed the inputs of a gate that
  carry one signal as switching together. The view sessions now time them
  one by one; the check passes within 1.4 ps at SS and 0.8 ps at FF.
- The count of core_clk sinks that ``make check-views`` and ``make
  check-clock-tree`` disagreed on was the 18 macro clock pins, which the
  view check counted twice. Both now count 13,729 sinks, 13,697 flip-flop
  and 32 macro clock pins, with the 434 clock gates on the core_clk tree
  not counted. Sign-off's clocks item counts 13,858 clock pins, 18
  more than the 13,840 flip-flop clock pins of both clocks (spare flops
  included); how it counts the macros' 32 clock pins was not traced.

5 Polarity inverters (V2)
=========================

Each QN-only scan flop that feeds logic gets an INVx1 that the mapping
does not fold into the logic that reads it. The runs below (Hapuku-TRSV
tools, section 4) each changed one setting from the gating run; none
removed the inverters, and the runs without the keep settings also
dropped registers that sign-off's register comparison cannot follow. The
inverters stay, and the clock gates removed 3,969 of them in the final
netlist.

==========================================  ============  =================
Synthesis run                               Cells         Polarity inverters
==========================================  ============  =================
release 1.1 settings, no gating             87,126        11,864
with gating and hints (adopted)             76,696        7,541
with gating, no hints (base of the rest)    76,456        7,480
gating, without ``-same_polarity``          77,491        7,548
gating, without ``set_keep_registers``      77,047        7,392
gating, register policy ``free``            77,021        7,175
gating, without ``set_keep_hierarchy``      77,353        7,257
gating, ``synthesize -effort high``         75,473        7,263
==========================================  ============  =================

6 Ungated register groups
=========================

``make check-clock-gating`` lists every ungated group of 8 bits or more
with its reason (scripts/ungated_registers.txt). Those of 16 bits or more
whose bits read their own value are these, with the reason that keeps
each ungated:

- sets with a synchronous reset beside the enable, which synthesis does
  not gate: ``u_csr`` counters (5 x 32 bits), ``u_fetch.u_arbiter.pointer``
  (16), ``u_ingress.window_start`` (32), ``u_ring.scratch`` (32),
  ``u_rob.u_store.entry_kind`` and ``entry_resolved`` (1,024 each, one bit
  an entry under its own enable);
- output registers whose enable reads a port's valid in the same cycle,
  where synthesis keeps the multiplexer: ``u_ingress.u_beat_buffer.out_data``
  (256), ``u_ingress.u_header_buffer.out_data`` (128) and
  ``u_miss.response`` (64);
- sets made of pieces under their own enables, each below 16 bits:
  ``kept_tag`` (8 x 10), ``ref_index`` (6 x 11), ``bank`` (6 x 3),
  ``state`` (6 x 3) in each lane's operand buffer, and ``u_ring.data_word``
  (4 bytes);
- ``u_miss.entry_free`` and ``entry_present`` (16 flags each, set and
  cleared every cycle, without an enable).

The rest of the ungated bits are written every cycle without an enable
(multiplier and adder pipelines, the accumulator's data pipe).

7 Not done or not checked
=========================

- The polarity inverters stay (section 5).
- The ungated groups of section 6 stay ungated. Gating the sets with a
  synchronous reset would need the existing clock gate instantiated in the
  frozen RTL, which this release did not do.
- The spare groups have no allow-list entry in sign-off's structure
  check: their outputs drive no net, so structure finds nothing to allow,
  and an entry that matches no finding fails.
- Sign-off's rtl comparison proved 13,407 of the 13,712 registers' next
  states and 2,292 of the 2,332 macro inputs; the other 345 compare points
  rest on its 64 random runs of 20,000 cycles, which found no difference.
  The comparison with the synthesized netlist (equiv) and ``make
  equiv-final`` proved every point. On the rebuilt 1.1 layout the same
  item proved 13,530 registers and 2,294 macro inputs, with 220 points on
  the random runs (``signoff run --only rtl,slack``), so the gated
  netlist leaves 125 more points to them. Which of the gated registers
  the proof gives up on was not traced.
- The FF budgets of ``make check-views`` count from the latest core_clk
  sink, which on this layout is a spare flop (``spare_g8_4_dff_0``).
- 18 stride points lie below 85% with the kept words denied, among them
  119 and 124 at 16 nonzeros and 62 at 32, which miss only when denied
  (README, listed misses).
- The DRC deck ran on 74 of the die's 368 windows, as sign-off samples
  them. Capture mode is not simulated or timed, and macro timing and power
  rest on the kit's typical-only views, as in 1.1.
- The flow's stages before the views still time the inputs of a gate as
  switching together, which makes the flow's slack slightly pessimistic
  against sign-off's; only the view sessions were changed.
