.. ===========================================================================
.. 2026-12-24-release-1.3.rst : reuse_off as a metal-only change, release 1.3
.. ===========================================================================

========================================
Release 1.3
========================================

1 Change
========

Release 1.3 adds CONTROL bit 2, ``reuse_off``, which turns the kept
operand words of every lane off (Hapuku-TRSV interface, section 5.2, and
tile specification, section 7.3). It is a metal-only change of release
1.2, made on the routed database that the flow rebuilds from the committed
release 1.2 sources:

- The RTL change is ``eco/reuse_off.patch``. make applies it to a copy in
  the build folder, so rtl/, tb/, the constraints and views/ are those of
  release 1.2.
- ``eco/edit.tcl`` takes 47 spare cells, each from the group nearest the
  logic that it joins, frees one inverter of release 1.2 and rewires 140
  nets. ``eco/route.tcl`` routes only those nets, with the wires of every
  other net held, and ``eco/finish.tcl`` puts the new wires into the edited
  database and extracts it.
- The change has its own sign-off configuration,
  ``signoff/trsv_tile_eco.toml``, with the same limits, a ``[frozen]``
  table started from the release 1.2 DEF, and its own views in
  ``views/eco/``.

The picture below (``make eco-picture``, from the release build) shows the
rerouted nets by layer over the tile, the taken spares as rings and the
freed inverter as a square.

.. image:: ../doc/eco_rerouted.png
   :width: 800

2 Count on release 1.2
======================

``eco/edit.tcl`` chooses each spare by its distance to the logic that it
joins. The count below was made on the routed release 1.2 database by
``make eco-count`` (eco/count.tcl), after the edit, with the list of nets
that the edit writes: the spare groups within reach of the CONTROL
register and of each lane's eight kept-word valid registers, and the
slack and slew at SS on the touched nets that 1.2 already holds. The
CONTROL register of 1.2 is the single flop of bit 0, since bit 1 is a
write pulse. Distances are Manhattan, from each group's centre to the
flop or to the centroid of the flops.

==========  ========  ========  ==================  ========
Target      <= 30 um  <= 60 um  Nearest group       Distance
==========  ========  ========  ==================  ========
CONTROL     6         16        ``spare_g9_3``      9.1 um
lane 0      7         17        ``spare_g7_6``      8.9 um
lane 1      4         8         ``spare_g5_7``      9.1 um
lane 2      5         17        ``spare_g9_6``      13.0 um
lane 3      5         21        ``spare_g8_3``      3.4 um
==========  ========  ========  ==================  ========

Each nearest group gave cells to the change. Of the 140 touched nets, 93
exist in release 1.2 and 47 are new. Their worst setup slack at SS was +346.8 ps, on the QN net of a kept-word
valid register of lane 2, and their worst driver slew 112.8 ps against
the 0.32 ns limit. The 32 valid nets each drive five pins at +346.8 to
+459.4 ps. 27 of the nets carry no timed path: 26 spare tie nets, and the
test_mode net, which the functional SDC holds at 0.

.. code-block:: text

   eco_count: groups 64, reach 30/60um CONTROL 6/16 spare_g9_3 9.1um,
   lane0 7/17 spare_g7_6 8.9um, lane1 4/8 spare_g5_7 9.1um, lane2 5/17
   spare_g9_6 13.0um, lane3 5/21 spare_g8_3 3.4um, nets 93 existing 47
   new, worst slack 346.8 ps, worst slew 112.8 ps of 320 ps, 0 over

The first edit, a chain of INVx4 pairs from lane to lane, missed setup
at SS by 127.5 ps (run record Revision 1.3 first sign-off),
so the register was copied into a second spare flop and the control net
built as a star of one INVx4 a lane.

3 Runs
======

The runs of the release were made from a clean checkout of commit df7828c,
with an empty build folder, 4 sign-off jobs and the flow's 6 threads. Each
``--release`` run used the build of ``make signoff`` and a sign-off folder
of its own.

The table below gives each run with its time and result.

==============================================  ========  ===========================
Command                                         Time      Result
==============================================  ========  ===========================
``make signoff``, release 1.2 part              76 min    SIGNOFF PASS, 28 passed;
(flow, ``--record``, own checks)                          every own check passes
``make signoff``, revision 1.3 part             102 min   SIGNOFF PASS, 29 passed;
(``eco-build``, ``--record``, own checks)                 own checks pass but
                                                          eco-equiv (undecided)
``--release``, trsv_tile.toml                   57 min    SIGNOFF PASS, 29 passed
``--release``, trsv_tile_eco.toml               66 min    SIGNOFF PASS, 30 passed
``make handoff``, ``make eco-handoff``          1 min     rebuilt 5 of 5 in both
(inside ``make signoff``)                                 configurations
``make ci`` (``.ci/run``, empty HOME, clean     23 min    ci: 9 passed, 0 failed
clone of df7828c)
==============================================  ========  ===========================

CI ran again on a clean clone of commit 284a064, which holds this
record, with the same result in 22 minutes.

The base release run went beside the revision 1.3 part of ``make
signoff``, and the revision 1.3 release run beside its own checks, each
with a sign-off folder of its own. The record runs left the release 1.2
rows of runs/signoff.csv unchanged and added those of ``trsv_tile-eco``,
which is committed with this record. Both release runs compared their
figures with that file. The lines below, with items and notes shortened,
come from the release run of the revision 1.3 configuration.

.. code-block:: text

   PASS  frozen       13 of 13 items passed
         note: layer/M1: frozen.except allows 120 changes
   PASS  goals        8 of 8 items passed
         cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0
         (at most 0), nets_rerouted 141 (at most 141)
   PASS  rebuilt      5 of 5 items passed
         views/trsv_tile.lef equals build/trsv_tile_eco/handoff/trsv_tile.lef
   PASS  equiv        6 of 6 items passed
         13714 of 13714 registers' next states proved equal to the
         synthesised netlist; 2332 of 2332 macro inputs
   PASS  rtl          7 of 7 items passed
         13399 of 13714 registers' next states proved equal to the RTL;
         2291 of 2332 macro inputs; 0 differences in 64 random runs
   PASS  drc          3 of 3 items passed (0 violations, 74 of 368 windows)
   PASS  ir           2 of 2 items passed (VDD 1.81%, VSS 1.57%)
   PASS  record       17 of 17 items passed
   figures: bench_throughput_pct=87.21 bench_latency_cycles=21
   synth_cells=82555 power_mw=54.891 setup_slack_ns=0.049461
   hold_slack_ns=0.00798
   SIGNOFF PASS trsv_tile-eco: 30 passed; not applicable: lock, antenna,
   levels, faults


4 Release 1.2 against 1.3
=========================

The 1.2 column is the base configuration of the same build, which is
release 1.2 rebuilt, and the 1.3 column the change on it.

==============================================  ====================  ====================
Figure                                          1.2                   1.3
==============================================  ====================  ====================
spare cells left (make cell-classes)            960                   913
spares taken: NAND2x1, AOI22x1, OAI22x1         0                     16, 9, 8
spares taken: INVx4, INVx1                      0                     5, 4
spares taken: DFFHQNx1, AO22x1, OA22x2, NOR2x1  0                     2, 1, 1, 1
spares taken by group                           none                  g9_3 8, g8_3 7, g5_7
                                                                      6, g7_6 5, g9_6 5,
                                                                      g9_5 3, g8_6 3, g6_7
                                                                      3, g8_2 2, g9_2, g8_4,
                                                                      g7_7, g4_7, g10_6 1
cells of 1.2 freed (output left open)           none                  1 (``u_cdc._384_``)
cells added, removed, resized, moved            none                  0, 0, 0, 0
nets rerouted (sign-off frozen)                 none                  141 (140 touched and
                                                                      1 removed)
frozen items (base layers, placement, clock     none                  13 of 13 pass, 120 V1
tree, ports, pins, pin order, outline; M1, V7,                        via nets excepted on
M8, V8, M9)                                                           M1
masks changed (make check-eco-masks)            none                  M2 to M7, V1 to V6
signal wire length (sign-off)                   736,388 um            737,429 um
wire on the rerouted nets (make eco-picture)    none                  1,697 um, M2 to M7
vias (sign-off)                                 1,045,732             1,046,415
setup at SS, func (>= 0)                        +49.5 ps              +49.5 ps
setup at SS, shift (>= 0)                       +1,009.7 ps           +1,009.7 ps
hold at FF, sign-off (>= 0)                     +8.0 ps               +8.0 ps
hold at FF, register to register (>= 6)         +8.5 ps               +8.5 ps
setup on the new paths at SS, flow              none                  +110.6 ps
hold on the new paths at FF, flow               none                  +48.6 ps
insertion delay at SS (<= 350)                  282.6 ps              282.6 ps
skew at SS, gated sinks included (<= 80)        41.8 ps               41.8 ps
SLVT share (<= 35%)                             4.5%                  4.5%
IR drop VDD, VSS (<= 3%)                        1.81%, 1.57%          1.81%, 1.57%
signal layers, DRC                              M2 to M7, 0           M2 to M7, 0
R and C estimate (within 5%)                    -0.00, +0.99%         -0.00, +0.94%
stage slack against final (60, 40, 45 ps)       +7.6, -12.1, -23.6    +7.6, -12.1, -23.6
timing views against the tile (5 ps)            1.4 ps SS, 0.8 FF     1.4 ps SS, 0.8 FF
pins against the pin plan                       594 of 594            594 of 594
scan shift, reset simulation                    pass                  pass
latency (<= 24 cycles)                          21                    21
workload throughput, lowest phase (>= 85%)      87.21%                87.21%
lines, branches (>= 90%)                        100, 99.7%            100, 99.7%
mutants all, control (26/30, 14/20)             28/30, 16/20          28/30, 17/20
synthesized cells (sign-off synth_cells)        76,696                82,555 (patched RTL,
                                                                      comparison only)
routed netlist against the RTL                  equivalent (sign-off  equivalent (sign-off
                                                equiv, rtl; make      equiv, rtl); make
                                                equiv-final)          eco-equiv undecided
power at SS, workload (sign-off power_mw)       54.889 mW             54.891 mW
sign-off, --release                             SIGNOFF PASS          SIGNOFF PASS
==============================================  ====================  ====================


5 Open items
============

- ``make eco-test``: strides phases 19 and 21 (stride 101 and 124, rows
  of 16) stay 3.99 and 14.58 points above their bound with ``reuse_off``
  at 1 (61.13% and 40.17% against 57.14% and 25.60%). The kept-word
  count is 0 in every lane, and a returning word and merged reads, which
  the bit leaves on, serve these rows. Every other phase measures no more
  than 0.5 points above its bound at 1 and recovers after a write of 0.
  The two are a
  listed miss (signoff/pending, ``eco-test``), and the test fails if they
  fall.
- ``make eco-equiv``: the stand-alone equivalence of the changed netlist
  with the patched RTL ended undecided in five jobs (hints of the patched
  synthesis, of release 1.2, none, and clock gates read as enables with
  1.2's hints and with none). 690 registers stayed without a partner,
  237 of the layout's clock gates and 19 golden registers without names
  among them. Sign-off's equiv and rtl items passed on the same netlist.
  In the release build it ended undecided again (exit 2 at 1,116 s of
  its 1,500 s budget), so ``make signoff`` ends in "failed: eco-equiv".
- The patched RTL synthesized from scratch gives 82,555 cells and 292
  clock gates, against 76,696 and 436 for release 1.2. In each lane 32
  clock gates of u_fetch fall away and the unit grows by 5,185 cells. The
  netlist serves only as sign-off's comparison netlist and is never
  placed. The layout keeps release 1.2's gates, whose enables the masks
  feed.
- Sign-off's rtl item leaves 356 compare points of the changed layout to
  its random runs (345 on release 1.2), which found no difference.
- The frozen item of M1 counts each new or removed V1 via as an M1 change.
  The 120 nets that hold one are excepted in
  ``signoff/trsv_tile_eco.touched.toml``, written by ``make eco-except``,
  which fails on a net that the change did not touch, and ``make
  check-eco-masks`` shows the M1 mask unchanged.
- The two ``reuse_off`` flops, their next-value gates and the read-back
  gate lie outside the scan chains, like every spare flop (integration
  notes, section 12.5).
- The findings X1 (12,708 repair cells) and X2 (6,999 polarity
  inverters) need a new layout and stay open for a later release.

