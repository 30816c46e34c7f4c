.. ===========================================================================
.. 2026-12-25-release-1.4.rst : new layout with area and power recovery
.. ===========================================================================

========================================
Release 1.4
========================================

1 Change
========

Release 1.4 is a new layout of every layer in the outline, pin plan,
macro places, power grid and spare grid of release 1.2. Its RTL carries
the function of release 1.3, and its flow removes cells that the
diagnosis of release 1.2 showed to serve no function (run record Release
1.4 diagnosis; Hapuku-TRSV design review, findings X1, X2, P1 to P5 and
Z1 to Z4).

- CONTROL bit 2, ``reuse_off``, is an ordinary register of rtl/ on the
  scan chains. The lanes read a copy of it that loads in the same cycle
  and takes ``test_mode`` at its input, because an enable that reads the
  untimed ``test_mode`` kept its multiplexer in synthesis and the fetch
  unit lost 144 clock gates with the patch of release 1.3 (Z2). The
  tile keeps 436 gates and 51.0% of its register bits gated. The test of
  the bit and its four mutants run in CI on rtl/ (``make reuse-off-test
  reuse-off-mutants``), with phases 19 and 21 a listed miss as before
  (Z1).
- The timing-driven placer only weights nets. Its own buffering passes,
  which ran on a half-spread placement, had left 5,783 buffers in
  release 1.2.
- Each scan chain is reordered within itself after the clock tree, so
  that neighbours share a clock leaf, with its members and end flops
  kept (P5). The chain report is written on the final netlist, and the
  scan shift of ``make signoff`` reads it. ``make scan-shift-fault``
  shows the shift failing on a report with chain 3 one flop short.
- Synthesis runs at its highest effort and leaves out AO32x1, whose
  doubled pin on a register's true value needed an inverter after the
  QN-only flop (X2, Hapuku-TRSV tools, section 4).
- The reset inputs keep a buffer before their synchronizers after each
  repair, which an earlier layout of this flow had lost.
- Every stage runs on four threads, fixed in the flow's settings.
- The revision 1.3 change stages left main. Release 1.3 is built from its
  own commit, df7828c.

The hold margin and the repair margins stay as they were, each now with
a measured basis (P1, P2; Hapuku-TRSV implementation flow, section 8.1).
No register clones were made (P3), because no buffer tree that the RTL
creates holds more than 35 cells once the placer keeps no buffers.

2 Runs
======

The runs of the release were made from clean checkouts of commit
ddbe86b, with empty build folders, 4 sign-off jobs and the flow's 4
threads.

==========================================  ========  ===========================
Command                                     Time      Result
==========================================  ========  ===========================
``make signoff``                            73 min    SIGNOFF OPEN, 27 passed,
                                                      open: goals; every own
                                                      check passes
``signoff run ... --release``, first        55 min    SIGNOFF FAIL: goals and
                                                      record (see below)
``signoff run ... --release``, second       54 min    SIGNOFF FAIL: goals alone,
                                                      28 passed, record 17 of 17
``make ci`` (``.ci/run``, empty HOME,       22 min    ci: 8 passed, 0 failed
clean clone of 8993e58)
==========================================  ========  ===========================

CI ran again on a clean clone of 2100dc4, the commit that completes this
record, with the same result in 22 minutes.

The first release run was made in a second checkout beside the one of
``make signoff``, so its record check compared the figures with the
runs/signoff.csv of the commit, which still held those of release 1.2
(cell area, synthesized cells and wire length differ by more than the
record allows). The second run took the runs/signoff.csv that ``make
signoff`` wrote, which is committed with this record. Both runs fail the
goals, because a release run allows no open item. The second run ended
as follows.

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
   fail placed_cells: 81034 (at most 80000) [open: ...]
   fail power_mw: 54.836 (at most 54) [open: ...]
   make signoff: every step passed

   setup/func/SS   0.066406 ns, u_rob.u_issue.lane_value[67] to
                   g_four_lanes.g_lane[1].u_lane.u_mul.low_sticky_q/D
   hold/func/FF    0.009899 ns, u_cdc.response_data[0] to
                   u_cdc.response_data[27]/SI
   output_hold/func/FF  0.062386 ns, u_rob.east_x[22] to sol_data[54]
   drop/VDD        1.8727 % (at most 3), 11.8 mV at macro_clock_buffer_1
   drop/VSS        1.5711 % (at most 3), 9.9 mV at u_cache.g_bank[1]
   slew/func/SS    0 pins over; worst u_miss.g_entry[15].data[6]/SE
                   0.2418 ns (at most 0.32)
   clock slew/TT   42.935 ps (at most 60), 0 of 13842 pins over
   tree/func       13860 clock pins
   lines           100 % (at least 90), 1433 of 1433 covered
   branches        99.683 % (at least 90), 628 of 630 covered
   all             93.333 % (at least 85), 28 of 30 caught
   control         85 % (at least 70), 17 of 20 caught
   rtl registers   13414 of 13714 registers' next states proved equal
   rtl macros      2282 of 2332 macro inputs proved equal
   rtl random      0 differences from the RTL in 64 random runs of 20000
                   cycles
   equiv           13714 of 13714 registers, 2332 of 2332 macro inputs
   drc deck        ran 258 rules, on 74 of the die's 368 windows
   rebuilt         5 of 5 items passed
   figures: bench_throughput_pct=87.21 bench_latency_cycles=21
   synth_cells=72548 placed_cells=81034 cell_area_um2=12794
   power_mw=54.836 setup_slack_ns=0.066406 hold_slack_ns=0.009899

The project's own scripts of the same run gave the lines below.

.. code-block:: text

   equivalence of the routed netlist: EQUIVALENT       (make equiv-final)
   core_clk SS  13731 sinks  earliest 255.2  mean 264.5  latest 287.9
   insertion delay      287.9 ps  limit 350
   skew                  32.7 ps  limit 80
   register-to-register hold at FF    11.0 ps  limit 6.0 ps
   registers 13714, share_pct 51.0                     (make check-clock-gating)
   R (kohm)       18746.89     18746.35     0.00%
   C (pF)            99.88       100.42    -0.54%
   place        44.3       56.2      -11.9         60
   cts          26.6       56.2      -29.7         40
   grt          40.5       56.2      -15.8         45
   SLVT share 3.8%, limit 35%
   check_views: SS PASS, every group within 5 ps (largest difference 1.1 ps)
   check_views: FF PASS, every group within 5 ps (largest difference 0.3 ps)
   check_pins: 594 pins against flow/pin_plan.csv: PASS
   scan_shift: 8 chains, lengths 1939 1939 1939 1939 1939 1939 1935 141
   SCAN SHIFT PASS; chain 3 reported one flop short: SCAN SHIFT FAIL, 54
   faults (make scan-shift-fault); RESET SIM PASS

Chain 6 holds two more flops than in release 1.2, ``reuse_off`` and its
copy. The strides run of CI on the release 1.4 RTL gave the same figures
as release 1.2 at every phase (``reuse_off`` at 0), and the workload and
latency runs of sign-off the same 87.21% and 21 cycles.

3 Release 1.2 against release 1.4
=================================

The figures of both releases are listed below. Those of release 1.2 come
from its run record, and the hold buffers and repair trees of release 1.2
from the run record Release 1.4 diagnosis. Cells by class come from
``make cell-classes``, power by class from ``make power-groups`` and the
hold buffers and repair trees from ``make diagnose`` on the release
layout.

==============================================  ====================  ====================
Figure                                          1.2                   1.4
==============================================  ====================  ====================
synthesized cells (sign-off synth_cells)        76,696                72,548
placed cells (sign-off placed_cells)            89,130                81,034
registers                                       13,712                13,714
clock gates                                     436                   436
clock tree buffers and inverters                868                   784
polarity inverters                              6,999                 5,986
enable multiplexers                             2,839                 3,132
repair, port and hold buffers                   12,708                7,717
hold buffers                                    4,134                 1,668
  macro inputs                                  736                   539
  ports                                         1,139                 840
  functional register to register               51                    10
  scan shift                                    2,208                 279
rebuffers                                       5,777                 2,185
design-repair (slew and load) buffers           27                    1,886
remapped gates                                  2,187                 1,514
spare cells                                     960                   960
tie cells                                       348                   349
logic                                           50,252                47,948
cell area (sign-off cell_area_um2)              13,088 um2            12,794 um2
wire length                                     736,388 um            770,391 um
power at the workload                           54.889 mW             54.836 mW
  clock (tree and gates)                        3.920 mW              4.106 mW
  sequential                                    7.700 mW              7.727 mW
  combinational                                 8.845 mW              8.549 mW
  of which repair buffers                       2.431 mW              2.008 mW
  of which polarity inverters                   0.558 mW              0.649 mW
  macros                                        34.328 mW             34.358 mW
setup at SS                                     +49.5 ps              +66.4 ps
hold at FF                                      +8.0 ps               +9.9 ps
hold at FF between registers                    +8.5 ps               +11.0 ps
insertion delay, skew at SS                     282.6, 41.8 ps        287.9, 32.7 ps
clock slew at TT                                40.3 ps               42.9 ps
SLVT share                                      4.5%                  3.8%
wire R and C against the estimate               -0.00%, +0.99%        0.00%, -0.54%
stage slack against routed                      +7.6, -12.1, -23.6    -11.9, -29.7, -15.8
IR drop VDD, VSS                                1.81%, 1.57%          1.87%, 1.57%
views against the tile, SS and FF               1.4, 0.8 ps           1.1, 0.3 ps
pins against the plan                           594 of 594            594 of 594
==============================================  ====================  ====================

The placer's own buffers and the scan shift hold buffers account for most
of the fall. The design-repair buffers that placement now adds are those
that the placer had made before, on nets that break the slew limit once
the synthesis buffers are taken out. The 986 hold chains of one buffer
show that most hold ends need a single delay cell. The port class comes
from the minimum input delay of 0 ns that the limits give the West and
North inputs, and the macro class from the SRAMs' hold requirement.

Power fell by 0.05 mW only. The repair buffers and polarity inverters that
left drew 0.33 mW, because hold buffers and the placer's buffers switch
little, while the clock tree drew 0.19 mW more: its leaves are BUFx16f in
both releases (453 against 451), and the new placement gave larger
buffers above them (149 BUFx8 and 88 BUFx12f against 289 BUFx4).

4 Synthesis and layout runs
===========================

Nine routed layouts of the release 1.4 RTL with this flow compared the
synthesis settings (Hapuku-TRSV tools, section 4.2). The adopted one gave
80,557 core cells and +56.3 ps of setup at the flow's final stage; the
others lay between 81,356 and 85,507 cells. The first layout of the release 1.4
RTL, with the placer and chain changes but the synthesis settings of
release 1.2, gave 85,984 placed cells, +52.4 ps of setup and 54.836 mW
(by chance the figure of the release layout to the third decimal, with
2.096 mW in repair buffers and 3.705 mW in the clock tree). Its full
sign-off run failed only the electrical item on the port buffer of
``ring_rst_n`` and the rebuilt views, and that led to the reset input
buffer of section 1.

Two margins were tried on the adopted layout, each once. With no setup
repair margin after the tree, 40 cells went and setup at SS fell from
+56.3 to +33.0 ps. With a clock slew target of 80 ps at SS in place of
60, power at the workload fell to 54.57 mW, with the clock tree at 3.48
mW, but the worst clock slew at TT rose to 57.2 ps against the 60 ps
limit, and the tree builder kept its BUFx16f leaves (457). Neither was
adopted. A tree built without BUFx16f in its buffer list kept 434 of them
as well.

5 Goals not met
===============

Both project goals of the release stay open in signoff/pending with their
figures and causes: placed cells 81,034 against 80,000, and power at the
workload 54.84 mW against 54.0 mW. The cells that stay are 5,986 polarity
inverters on registers read in both polarities or with no gate to fold
into, 1,668 hold buffers on macro, port and scan shift paths, 346 input
buffers that sign-off asks for, 960 spare cells and the logic. Power is
set by the registers (7.73 mW), the clock tree (3.88 mW) and the macros'
fixed figures (34.33 mW), which the release does not change. Every other
figure of release 1.2 still meets its limit.

6 Not done or not checked
=========================

- The release run allows no open item, so ``--release`` fails on the two
  goals.
- Sign-off's rtl item proved 13,414 of 13,714 registers and 2,282 of
  2,332 macro inputs; the other 350 points rest on its random runs, which
  found no difference. ``make equiv-final`` and sign-off's equiv item
  proved every point.
- Capture mode is not simulated or timed, and macro timing and power rest
  on the kit's typical-only views, as in release 1.2.
