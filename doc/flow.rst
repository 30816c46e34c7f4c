.. ===========================================================================
.. flow.rst : trsv_tile implementation flow from RTL to GDS
.. ===========================================================================

========================================
Hapuku-TRSV implementation flow
========================================

1 Design flow
=============

The tile is implemented flat as one level, ``trsv_tile``, with 18 SRAM
macros. Synthesis maps the RTL at the SS corner. The layout stages then run
OpenROAD commands from the scripts in ``flow/``, each stage reading the
database of the one before and saving its own, so that a change restarts the
flow at the first stage that it touches. The tools that run each step and
their versions are listed in Hapuku-TRSV tools.

The stages are listed below with their scripts and results. Results are
written under ``build/trsv_tile/``.

==============  ==============================  ===============================
Stage           Scripts                         Result
==============  ==============================  ===============================
technology      flow/tech/make_tech.tcl         build/tech/ (section 2)
synthesis       tools/synth.tcl,                synth/trsv_tile.v, unit counts,
                flow/synth_slack.tcl            synth.endpoints.txt
floorplan       flow/floorplan.tcl,             floorplan/2_floorplan.odb and
                macros.tcl, pdn.tcl, pins.tcl,  .def, outline.txt, macros.txt
                scan_swap.tcl
placement       flow/place.tcl,                 place/3_place.odb, .def and .v,
                scan_stitch.tcl, spares.tcl,    timing and unit reports,
                macro_ties.tcl                  spares.txt
clock tree      flow/cts.tcl, corners.tcl       cts/4_cts.odb and .def,
                                                macro_clocks.txt
global route    flow/grt.tcl, corners.tcl       grt/5_1_grt.odb, .def and
                                                .guide, congestion reports
detailed route  flow/route.tcl, corners.tcl     route/5_2_route.odb and .def,
                                                router violations
final           flow/finish.tcl, corners.tcl    final/6_final.odb, .def, .v
                                                and .spef, spare_cells.txt
GDS             flow/merge_gds.py               final/6_final.gds
checks          flow/checks.tcl,                checks/, equiv/
                scripts/check_floorplan.tcl
==============  ==============================  ===============================

The make targets ``synth``, ``floorplan``, ``place``, ``cts``, ``grt``,
``route``, ``final`` and ``gds`` build each stage. ``ci-flow`` builds the
stages up to placement and then runs the checks of section 10. Every
layout and timing run uses 4 threads (``NUM_CORES`` in flow/config.mk),
so that runs repeat exactly. The
stages after placement time the design at two corners, which
``flow/corners.tcl`` loads (section 7.3).

Synthesis clocks every register set of 16 bits or more that the RTL
writes under one enable through the kit's ICGx1. Smaller sets keep their
enable multiplexer, because a gate costs about two multiplexers. The
gates that synthesis infers come with their test enable (SE) tied low,
and ``flow/scan_swap.tcl`` moves it to ``scan_en`` when the flops are
swapped (section 5), so that every gated flop is clocked in shift mode.
The 16 gates that the RTL instantiates in the miss table keep their own
test enable. The 64 gates that the RTL instantiates for the parked-store
entry flags, one for the flags of eight entries of a half, tie their test
enable low in the RTL and are moved to ``scan_en`` with the inferred
ones. The tile is synthesized at the highest effort, and the
two-pair AND-OR cell whose doubled pin needed an inverter after a QN-only
flop is left out of the mapping. The settings and the runs that chose
them are given in Hapuku-TRSV tools, section 4.

``make check-clock-gating`` (scripts/clock_gating.py) reports the share of
register bits behind a clock gate and lists every ungated group of 8 bits
or more. A listed group whose data reads its own value needs its reason
in ``scripts/ungated_registers.txt``. The check fails on a group without a
reason and on a share below 50%, and each run also confirms that it fails
with the reasons of the ``u_csr`` counters taken out. It reads the placed
netlist in CI and the final one in ``make signoff``. Gated and free
branches hang on one tree, so ``make check-hold`` times hold at FF on the
final database with its SPEF, from register clock pins to register and
macro data pins with the ports left out. It fails below 6 ps, the margin
that a flat top needs inside the tile.

2 Technology setup
==================

2.1 Usable cells
----------------

The setup is generated at build time from the installed ASAP7 platform by
``make tech`` and is never committed. It may only remove cells from the kit.
A cell must have both a Liberty view and a LEF view to be listed. The lists
are given in the next table.

=============  ==============================================================
List           Content
=============  ==============================================================
logic          LVT, RVT and SLVT cells of the AO, OA, SIMPLE, INVBUF and SEQ
               groups, less the removals below
clock          BUFx4, BUFx6f, BUFx8, BUFx12f and BUFx16f in LVT, and the
               RVT ICGx1 that the RTL instantiates and synthesis infers
hold           HB1xp67 to HB4xp67 and BUFx2, in RVT
tie            TIEHIx1 and TIELOx1, in RVT
tap            TAPCELL, in RVT
fill           DECAPx1 to DECAPx10, FILLER and FILLERxp5, in RVT
=============  ==============================================================

The removals from the logic list, and their reasons, are given in the next
table. ``build/tech/removed.txt`` lists every removed cell with its reason.

=============================  ==============================================
Cells                          Reason
=============================  ==============================================
DFFHQx4, DFFLQx4               Q output without a scan twin
DFFL*, SDFL*                   falling edge; every register is rising-edge
SDFH*                          added by the scan swap after the floorplan
DHL*, DLL*                     latches; none outside the clock gate
ICG*, CKINVDC*                 clock cells
HB*                            delay cells, kept for hold repair
\*xp*, \*x1p*                  sub-unit drives crowd the M1 pin tracks
SLVT BUF*, INV*, DFF*          keep the SLVT share below the 35% limit, since
                               repair and the tree then never add SLVT cells
TAPCELL, FILLER, DECAP, TIE*   physical and tie cells, placed by the flow
=============================  ==============================================

DFFASRHQNx1 stays in LVT and RVT for the two reset synchronizers, which are
the only flops with asynchronous controls.

2.2 Wire values
---------------

Per-layer resistance and capacitance start from the platform's own
correlation values. M1 capacitance there is a placeholder of 1e-10 pF/um,
which is replaced by the M2 value so that short local nets are not under
counted. M8 and M9 carry only power and get the resistance of the
extraction rules (8.45 and 8.89 ohm/um), without which the power-grid
analysis cannot run. Signal wires are estimated at the mean of M2 to M5,
where nets route at placement, and clock wires at M5, the lowest layer that
the tree is to use.

Each layer also has a scale for resistance and one for capacitance, fitted
to extraction of this block after routing so that estimated totals over nets
longer than 20 um come within 5% of extracted ones (section 12.2). The
scales in use are given below. M1 carries no routed signal wire and keeps
1.0.

=====  ==========  ===========
Layer  Resistance  Capacitance
=====  ==========  ===========
M2     0.635       1.288
M3     0.851       1.066
M4     0.883       1.088
M5     0.982       1.007
M6     0.999       1.000
M7     0.995       1.036
=====  ==========  ===========

The scales were fitted on the first routed tile, again on the routed tile
of release 1.1, and once more on the layout that came before release 1.2,
with the clock gates, the pin plan and the spare cells in place. On that
layout the capacitance estimate stood 2.33% above extraction (resistance
+0.05%). On the layout of release 1.2 ``make check-correlation`` reads
capacitance 0.99% above extraction and resistance within 0.01%, over
10,305 nets longer than 20 um.

The fitted resistances of M2 to M5 come within 2% of the extraction rules'
own values for those layers.

3 Stage margins
===============

Each stage's worst setup slack is held within a margin of the extracted
post-route slack on the worst 200 endpoints. Synthesis, placement, the
tree and the global routes are held to the route stage, which the flow
times on its own extraction, and the route stage is held to sign-off,
which extracts the layout again. The margins and their basis are given
in the next table.

=========  ======  ==========================================================
Stage      Margin  Basis
=========  ======  ==========================================================
synth      150 ps  Ideal clocks, no wires, no scan mux, and high-fanout
                   nets as synthesis leaves them for placement to buffer.
                   Twelve percent of the period covers the tree's skew
                   (80 ps allowed), the scan mux (about 18 ps a path), the
                   wires and the buffers that placement adds.
place      60 ps   Five percent of the period. Placement still lacks the
                   tree (skew and its buffers) and hold buffers; legalizing
                   a block that meets timing has cost no slack.
cts        40 ps   Clocks are propagated. What remains is the difference of
                   estimated and extracted wires, seen at about 25 ps on a
                   small block, plus size.
grt        45 ps   Detailed routing has come out 20 to 45 ps better than
                   global routing on ASAP7 blocks of this size.
route      15 ps   The same extraction rules as sign-off; the remaining
                   difference is corner handling of the parasitics (6 ps
                   seen).
=========  ======  ==========================================================

4 Floorplan
===========

4.1 Outline
-----------

The outline was computed from the synthesis netlist of the RTL freeze and
is fixed from then on (``CORE_WIDTH`` and ``CORE_HEIGHT``). Standard cell
area is counted with every flop at the size of its scan twin, and the core
is sized so that those cells and the macros fill 52% of it, with a width of
1.5 times the height. The height is rounded to 2.16 um (eight rows and 45 M4
tracks) and the width to 0.432 um (eight sites and nine M5 tracks). The die
adds 2.16 um on each side. Each build still sizes the core this way and
records it in ``floorplan/outline.txt`` next to the fixed one, which it
uses.

The frozen outline and the netlist of the freeze (70,001 cells) are given
below.

=========================  ==========================
Figure                     Value
=========================  ==========================
scan cell area             10,170 um2
macro area                 6,461 um2
core                       218.16 x 146.88 um
die                        222.48 x 151.20 um
die area                   33,638.976 um2
starting utilization       51.9%
=========================  ==========================

The lane FIFO column needs 112 um of core height, which the outline keeps
while the scan cell area stays above about 4,900 um2.

4.2 Macro placement
-------------------

Macros are found by master name, and by instance name for the ROB
(``u_rob.*``). Their pins all lie on one edge, the west edge in R0, so R0
and MY (mirrored, pins east) are the only orientations used. The placement
follows the data flow from west to east and is listed below.

=============  ==================  =========================================
Group          Macros              Place
=============  ==================  =========================================
lane FIFOs     I0 to I3,           one column flush with the west and north
               fakeregfile_64x64   edges, MY, pins into the band
cache banks    C0 to C3,           north edge, east of the FIFO channel, in
               fakeregfile_128x64  pairs MY and R0 facing each other
parked store   P0 to P3,           south edge, east of the FIFO channel, in
               fakeram_256x64      facing pairs
cache banks    C4 to C7            south edge after the parked store, in
                                   facing pairs
ROB            R0, R1,             flush with the east edge at mid height,
               fakeregfile_64x64   R0, pins west toward the finish stage
=============  ==================  =========================================

Pairs stand back to back. The band between the north and south rows holds
the fetch, multiplier, tree and accumulate logic, and every channel opens
onto it. Lower left corners lie on a grid of 0.432 by 2.16 um from the core
origin, where sites, rows and the M4 and M5 tracks agree with the macros'
pin pitch.

4.3 Channels and keep-outs
--------------------------

A facing pair sends the nets of both pin edges out through the channel's
mouth on the vertical layers. M3, M5 and M7 offer 64.2 tracks per um, of
which half is allowed to these nets, the rest going to straps and through
routes. The width is therefore 2N / 32.1 um for N signal pins a macro,
13.4 um for the cache pairs (210 pins each) and 9.1 um for the parked-store
pairs (139 pins each).

A single edge facing the band passes its nets across the channel on the
horizontal layers, so only hold buffers need room there. With five hold
buffers (0.058 um2 each) on each of 144 inputs, packed at 60% along the
28 um edge, the FIFO and ROB channels are 2.6 um wide.

Every channel is narrower than the 14 um row piece that still gets a tap. It
carries a soft keep-out, which keeps global placement out and leaves the
rows and their end taps in place. Macro edges without pins have a halo of
1.08 um, within which tapcell cuts the rows.

4.4 Pins
--------

Every signal pin is placed at the place that the frozen pin plan gives
(``flow/pin_plan.csv``, section 2.2 of Hapuku-TRSV integration notes).
``flow/make_pin_plan.tcl`` writes the plan from the floorplan's macro
positions and the chains' stripes of release 1.1, and refuses a pin off its
layer's tracks, within 5 um of a corner or closer than two tracks to its
neighbour. ``flow/pins.tcl`` places each pin with place_pin and stops the
floorplan when a port is missing from the plan, a row names no port, or a
pin does not land at its planned offset. Pins on the west and east edges
use M6, so that the West inputs cross the FIFO column above its M4
obstructions, and pins on the north and south edges use M5. The shapes are
those that the pin placer gave. No later stage moves a pin.

4.5 Power grid
--------------

Signals route on M1 to M7. M8 and M9 carry power only, and the block's
supply pins are its M9 straps. The layers of the grid are given below.

=====  =========  ========  ==========  ====================================
Layer  Width      Pitch     Direction   Connection
=====  =========  ========  ==========  ====================================
M1     0.018 um   rows      rails       M1 to M2
M2     0.018 um   rows      rails       M2 to M5
M5     0.120 um   5.4 um    vertical    to M4 macro rails and to M6
M6     0.288 um   5.4 um    horizontal  to M7, cut pitch 0.078 um
M7     0.544 um   10.8 um   vertical    to M8
M8     1.600 um   10.8 um   horizontal  to M9, cut pitch 0.114 um
M9     1.600 um   10.8 um   vertical    supply pins, bump pads
=====  =========  ========  ==========  ====================================

The macros bring VDD and VSS on M4 rails across their full width. The core
M5 straps run over them, since the macros obstruct only M1 to M4, and a
macro grid places the M4 to M5 vias. Default via arrays break the V6 cut
spacing between M6 and M7 and leave M8 to M9 cuts off grid, hence the cut
pitches in the table.

Taps are placed at a distance of 25 um, inside the 30 um that the kit
allows between a cell and its tap.

4.6 Supply feed
---------------

The chip feeds its tiles from flip-chip bumps on a fine-pitch array. The
tile is planned for a tile-periodic array of 6 by 4 sites (37.08 um by
37.80 um), so every one of the 32 tiles sees the same bumps. The sites
alternate between VDD and VSS like a checkerboard, which gives each rail 12
bumps over the tile and a same-rail neighbour about 53 um away. Each bump
lands on a 16 um pad over M9. The pitch of 10.8 um per rail on M8 and M9
puts at least one whole strap of the pad's rail under every pad, wherever
the array lands.

Sign-off feeds each rail only at these bumps, at points every 2 um along
each of its M9 straps under a pad, and not over the whole length of the
straps. flow/bumps.py writes the points from the routed DEF into
signoff/bumps.toml, and fails if a pad covers no strap of its rail.

The specification takes the power of each macro as 3 mW (256x64), 2 mW
(128x64) and 1 mW (64x64). Sign-off adds these figures to the power that the
macro's Liberty gives, and the kit's fake macro views carry placeholder clock
energies of 1.3 pJ an edge, which come to 2.2 to 4.3 mW an instance at the
workload's activity. Sign-off therefore reads copies of the three views
without their power groups and leakage, made by flow/macro_views.py. Their
timing arcs and pins are unchanged.

5 Scan
======

After the floorplan, every DFFHQNx1 to x3 becomes the SDFHx1 to x3 of the
same flavour under its own name, with SE on ``scan_en``. The reset
synchronizer flops (DFFASRHQNx1) have no scan twin and stay.

After a first global placement the scan flops are sorted by clock root.
Those of ``core_clk`` form chains 0 to 6, in stripes of equal count across
the core, and those of ``ring_clk`` form chain 7. Each chain starts at the
flop nearest its ``scan_in`` pin, runs up the left half of its stripe and
down the right half, and ends at the flop nearest its ``scan_out`` pin,
both pins being fixed by the plan on the south edge. A synchronizer's first
stage (``*_sync.stage1*``) never ends a chain. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``, and the tie cell that held
``scan_out[k]`` low is removed. SDFH has only the QN output, so the chains
invert at every flop. Design repair buffers ``scan_en`` and ``test_mode``,
which are held by case analysis in functional mode, into trees.

Once the clock tree is built, each chain is reordered within itself
(``flow/scan_chains.tcl``). The chain keeps its members and both end flops.
The flops between them run leaf by leaf, in nearest-neighbour order within
a leaf, and the next leaf is the one holding the flop nearest to the last
one placed. Neighbours that share a clock leaf see no skew on their shift
path, so fewer shift paths need hold buffers. The order is set before the
tree stage repairs hold, and buffers that served only a scan input of the
old order are removed. The next table compares both orders on the layout of
the release 1.2 RTL with this flow, where leaf changes count neighbours on
different leaves.

=====  ======  ==================  ===================
Chain  Flops   Stitch order        After the tree
=====  ======  ==================  ===================
0      1,939   1,684, 5,692.5 um   132, 5,506.5 um
1      1,939   1,617, 7,419.6 um   124, 6,125.4 um
2      1,939   1,511, 6,010.7 um   153, 5,454.9 um
3      1,939   1,418, 7,143.1 um   119, 4,819.6 um
4      1,939   1,293, 5,433.1 um   127, 4,985.7 um
5      1,939   1,042, 4,362.3 um   113, 3,942.1 um
6      1,933   653, 4,622.9 um     55, 3,055.6 um
7      141     68, 259.4 um        15, 269.4 um
=====  ======  ==================  ===================

The hold buffers of scan shift paths fell from 2,208 on release 1.2 (run
record Release 1.4 diagnosis) to the figure of run record Release 1.4.
The final stage traces the chains on the routed netlist and writes
``final/scan_chains.txt``, which the scan shift simulation of ``make
signoff`` reads.

6 Placement
===========

Global placement is timing driven at a target density of 0.60. The
placer's own buffering and sizing passes, which run at 30% and 18%
overflow, are turned off (``-keep_resize_below_overflow 0``), so that nets
are only weighted by timing there. Those passes time wires of a half-spread
placement, and on release 1.2 they left 5,783 buffers in the netlist. Repair
now runs once the cells are spread. After the
scan chains, the spare cell groups are inserted and fixed (section 6.1).
After a second, incremental placement, the design is repaired
for slew, capacitance and fan-out, legalized, repaired for setup with no
margin and legalized again. Hold is left to the clock tree stage. Timing is
reported at SS in functional mode with the scan flops and clock gates in
place, 5% OCV (10% on the typical-only macros) and 35 ps of setup
uncertainty, with ideal clocks. ``place.units.txt`` lists the endpoints with
less slack than the stage margin, grouped by the units where their paths
start and end, with the logic depth of the worst path of each group.

6.1 Spare cells
---------------

``flow/spares.tcl`` puts one group of 15 RVT spare cells at the centre of
each cell of a grid of ``SPARE_COLUMNS`` by ``SPARE_ROWS`` (12 by 8) over
the core. A point on a macro, its halo or a channel keep-out gets no group.
Otherwise the group takes the first free row piece of its length, searched
three rows up and down and a quarter pitch to either side, clear of taps,
row ends, halos and keep-outs, and is fixed there. The global placement
positions of the logic are not obstacles, because the incremental
placement and the legalizer move the logic around the fixed spares. The
grid gave 64 groups and 960 cells, about 1% of the placed cells.

The spares come after the scan stitching, so the spare flops stay plain
DFFHQNx1 on no chain. Their clock pins join the ``core_clk`` root net, and
the tree builder clocks them from nearby leaves. Gates and tie cells are
marked dont-touch so that repair leaves them as they are. The flops are
not, because the tree builder refuses a dont-touch sink. The groups, their
cells and their use in a metal-only change are given in Hapuku-TRSV
integration notes, section 12.

6.2 Tie cells of the macros
---------------------------

Synthesis gives each constant one tie cell for the whole tile, and the
constant macro inputs hang on it: the write masks of the four lane FIFOs
and of the reorder buffer's {b, d} memory, all held high, and five unused
data bits of each FIFO, held low. Design repair would part that net into a
tie cell for every pin, 347 cells on release 1.4. After the spare cells,
``flow/macro_ties.tcl`` gives each macro its own tie cell for each
constant, started beside the macro edge that holds the pins and legalized
with the rest, and marks the new nets dont-touch so that repair leaves them
whole. A tie output has no load or slew limit, and each net runs along one
macro edge. The step writes ``macro_ties: 9 tie cells for 340 macro pins``
to the placement log. The tie cells of the final netlist fell from 349 to
13 when the step came in on release 1.4, and the final netlist of release
1.7 holds 15 (``make cell-classes``).

7 Clock tree
============

7.1 Trees
---------

The stage first puts a BUFx2 (RVT) between every switching port and the
logic behind it, as sign-off asks. The clock inputs and the inputs held by
case analysis get none. The scan outputs are constant in functional mode
and are passed by too, although they switch in shift mode, so every output
still driven by logic gets its buffer in a second step. The buffers (583
on the layout of release 1.2) are legalized before the tree is built.

``core_clk`` and ``ring_clk`` each get one tree, built from the clock cells
of section 2.1 with BUFx16f at the root. Registers behind the clock gates
hang on branches below the gates, which the tree builder balances against
the free branches. The trunk nets, which drive tree buffers alone, carry
the rule ``clock_trunk`` of double spacing on M5 to M7 and are routed on
those layers. The leaf nets keep the default rule. A wider trunk is not
used, because the router draws such wires at the least width wherever the
vias under them are narrower.

The settings of the stage are given in the next table, with times at SS.

==================  ======  ==================================================
Setting             Value   Reason
==================  ======  ==================================================
CTS_TRUNK_LAYERS    M5-M7   the signal layers of least resistance, 12 to
                            19 ohm/um against 36 and 46 on M3 and M2
CTS_MAX_SKEW        60 ps   the specification's 80 ps, less 20 ps for the
                            macro buffers of section 7.2 and for routing
CTS_MAX_SLEW        60 ps   sign-off allows 60 ps at the clock pins at the
                            typical corner, where slews are shorter than at
                            SS
CTS_SETUP_MARGIN    10 ps   slack kept for the wires still to come; see
                            section 8.1 for its basis
HOLD_MARGIN         10 ps   the same at both corners and in every stage; see
                            section 8.1
==================  ======  ==================================================

7.2 Macro clock pins
--------------------

The 32 macro clock pins (``rclk`` and ``wclk`` of the 14 two-port macros,
``clk`` of the four single-port ones) are taken off ``core_clk`` before the
tree is built, because the tree builder would put them on a macro tree of
their own and clock them well ahead of the registers. A macro clock pin
loads 25 fF, as much as a leaf cluster of about 45 registers. After the
tree each macro therefore gets a buffer of its own, of the size of the
nearest leaf buffer and fed from that leaf's parent net, placed beside the
macro's pin edge. The macro then sits at the depth of the register leaves.
The buffer is never smaller than BUFx8, because a BUFx4 copied from a
small leaf clocked a cache bank 30 ps after the latest register on a
layout before release 1.2 (74.8 ps of skew).
Only leaves that reach the port through buffers alone are used, since a
leaf behind a clock gate would stop the macro's clock with the gate.
``cts/macro_clocks.txt`` lists the leaf chosen for each macro.

7.3 Corners and repair
----------------------

After the tree the SDC is read again with ``clock_tree_built`` set. The
clocks are then propagated and the port delays count from the mean clock
arrival at the registers. Setup and hold are repaired in one session at
both corners, slow with the SS libraries and fast with the FF libraries.
The macros have only a typical view, which is read at both corners and
derated by 10% in the SDC. The kit has one set of wire values and one of
extraction rules, so the two corners share their RC, and the estimates and
the extraction give no separate maximum and minimum RC. Detailed placement
follows the repair.

7.4 Clock targets
-----------------

``scripts/check_clock_tree.tcl`` measures ``core_clk`` at SS on the final
database with its extracted parasitics (``make check-clock-tree``). It takes
the late arrival at every register clock pin and at the 32 macro clock pins,
counted from the clock port with its driving cell and the SDC's derates.
Insertion delay is the latest arrival, and skew is the spread between the
earliest and the latest arrival over all sinks. That spread is stricter
than the skew between related registers that the timer reports. The limits
are the specification's: insertion delay at most 350 ps and skew at most
80 ps. The script fails if either is exceeded or if a sink has no clock
arrival.

8 Routing
=========

8.1 Global route
----------------

Signals are routed on M2 to M7, and clock trunks on M5 to M7. M1 holds the
cell pins and rails, and M8 and M9 carry only the power grid. Each signal
layer keeps back 30% of its capacity (``GRT_LAYER_ADJUSTMENT``). Global
routes of one clock tree database were compared between 20% and 40%, with
equal timing. Below 30% a share of the die asked for more than detailed
routing can fill (0.4% at 20%), and above it more edges exceeded the
reduced capacity (72 at 35%, against 9 at 30%). No edge exceeded its real
capacity at any setting. Global routing is not allowed to end with
overflow, so a route that does ends the stage before detailed routing. The congestion report
of each route is kept in ``grt/``.

On the global routes setup is repaired with 5 ps of margin and hold with
the 10 ps of section 7.1, and the changed nets are routed again. Design
repair passes by nets that case analysis holds constant, which are the
``scan_en`` and ``test_mode`` trees and the clock gates' test enables made
from them. Placement buffers the port trees once (``-case_ports``). At
release 1.1, with 2,800 more scan flops on the scan enable tree, those
nets reached 0.37 ns at 49 SE pins after routing, against the 0.32 ns
limit, and repairing the port trees again on the global routes still left
the 16 test enables of the miss table's clock gates at 0.36 ns. The global
route stage therefore lifts the case analysis on both ports, repairs the
design, and reads the SDC again.

Hold buffers come after design repair, and a weak one on a long net can
reach the slew limit once the net is extracted. On the layout with the
parked-store flag gates, sign-off's electrical item failed on an
HB1xp67 that drove the same write-data bit of two lane FIFOs 30 um apart,
at 0.3235 ns against the 0.32 ns limit at SS. After hold repair the stage
therefore repairs the design again with 10% of each slew limit in hand
(``GRT_SLEW_MARGIN``), then repairs hold once more. On the release layout
that second design repair resized 2 cells, and the second hold repair
found one end under the margin, the FIFO input whose buffer had grown,
and added 133 hold buffers, because the repair also pads ends that meet
the margin narrowly (Hapuku-TRSV tools, section 4.4). The electrical item
passed.

The hold margin is the 6 ps that hold between registers keeps for a flat
top, plus the largest gap seen between the global route estimate and the
extracted hold at FF. Over the nine layouts of the release 1.4 RTL built
while the synthesis settings were chosen (tools README, section 4.2), the
worst hold at FF read 10.7 to 12.3 ps after the global route stage and 7.6
to 10.9 ps after extraction, a gap of 0.4 to 3.9 ps, so the margin stays
10 ps. Hold buffers fall through the chain order of section 5 and the
number of paths, not through the margin.

The setup repair margins are 10 ps after the tree and 5 ps on the global
routes. On the adopted layout the tree stage reads 16.2 ps below the
routed slack on average over the worst 200 endpoints (29.7 ps at the
worst), and the global route stage 24.1 ps, so both stages err on the safe
side. The tree stage rebuilt the layout with no repair margin once: it
saved 40 cells and took setup at SS from +56.3 to +33.0 ps, so 10 ps
stays. The global route stage found no endpoint under its 5 ps margin.
The stage margins of section 3 are correlation bounds, not repair
targets, and keep room for the spread between layouts.

The ASAP7 technology LEF states no antenna rules. ``check_antennas`` runs
after global and detailed routing, and a violation would be repaired with
metal bridges, as the kit has no diode cell.

8.2 Detailed route
------------------

Every macro pin is a 24 nm square on M4, in one column at a pitch of
144 nm along the pin edge, and the macro's M4 obstruction begins 0.1 um
inside that edge. Where an M5 track lies over the column, the router
reaches each pin with a via from M5 and the vias of neighbouring pins
collide. This happens on the fakeregfile_128x64 macros in R0 (cache banks
C1, C3, C5 and C7). M5 is therefore blocked over a 0.1 um strip along each
macro's pin edge for the time of the detailed route, and the pins are
reached on M4 from the channel. The blockages are removed before the
database is written.

8.3 Fill
--------

Every empty site is filled with the fill cells of section 2.1, decap cells
included, in each of the three flavours. The fill list holds RVT cells only,
and a gap next to an LVT or SLVT cell needs a filler of the same implant.
The router's checker runs again after the fill, because decap cells next
to routed wires can break spacing.

9 Final database and GDS
========================

9.1 Final database
------------------

The final stage writes ``6_final.odb``, its DEF, the netlist and the SPEF.
The database and DEF are written before extraction, which drops the
router's patches. Timing is then reported at both corners on the extracted
parasitics, which the timer reads from the SPEF. The sign-off
configuration reads ``final/6_final.def`` and ``final/6_final.gds``.

9.2 GDS
-------

KLayout streams the final DEF with the layer map of the platform's
technology file. The LEF files are given with their full paths, because
the technology file's own paths count from the DEF's folder and vias would
be lost without an error. Every cell is read as an empty shell and filled
from the kit's cell GDS in the flavours that the design uses.

The kit ships no layout for the fakeram_256x64, fakeregfile_128x64 and
fakeregfile_64x64 macros. Their cells are left empty in the GDS, at their
places and under their names, and sign-off treats them as black boxes,
checking spacing and shorts against their LEF views. Any other cell
without a layout stops the merge.

9.3 Results
-----------

The figures of each stage of the layout of release 1.7 are given in the
next table, from the summary that each stage writes. Placement is timed
with ideal clocks, the later stages with the tree. Stages up to the global
route are timed on estimated wires, the final stage on extracted ones.
Figures at the macro pins rest on the typical-only macro views and are
estimates.

===========  ==========  ==========  =========  =========  =========  ======
Stage        SS WNS      SS TNS      SS hold    FF WNS     FF hold    DRC
===========  ==========  ==========  =========  =========  =========  ======
placement    +17.5 ps    0           -9.0 ps    not timed  not timed
clock tree   +12.7 ps    0           +30.1 ps   +309.0 ps  +10.0 ps
global       +15.7 ps    0           +33.5 ps   +314.6 ps  +11.5 ps
final        +41.7 ps    0           +28.8 ps   +317.0 ps  +9.8 ps    0
===========  ==========  ==========  =========  =========  =========  ======

The clock tree of the final database against its targets is given below,
at SS (``make check-clock-tree``).

==================  ==========  ======
Figure              Final       Limit
==================  ==========  ======
insertion delay     312.9 ps    350 ps
skew (all sinks)    52.8 ps     80 ps
==================  ==========  ======

The latest sink is the write clock pin of lane FIFO 0 and the earliest a
register of the accumulate stage's data pipeline. Register-to-register
paths keep +11.4 ps of hold at FF (``make check-hold``). Sign-off of the
layout read +49.1 ps of setup at SS, from the ingress into the write data
of lane 3's FIFO macro, and +8.6 ps of hold at FF, from the ring input
``ring_in_valid``. That is 7.4 ps more setup and 1.2 ps less hold than the
flow's final stage.

Clock gating is given in the next table, on the final netlist. The share
comes from ``make check-clock-gating`` and the cell counts from ``make
cell-classes``.

=====================================  ==========================
Figure                                 Final netlist
=====================================  ==========================
register bits behind a clock gate      12,632 of 17,706 (71.3%)
clock gates (ICGx1)                    740
enable multiplexers                    2,263
polarity inverters                     6,440
=====================================  ==========================

``make check-vt-share``, which counts the cells of the final netlist with
the ties, gives 114,958 cells, as sign-off's placed_cells does, 23.7% of
them LVT, 68.8% RVT and 7.5% SLVT. The final stage counts 114,815 logic
cells, leaving out the 143 tie cells (15 of the logic, 128 of the spare
groups). Synthesis gave 100,152 cells, and the scan netlist fills the frozen
outline to 69.9% at the floorplan. Global routing left 196 gcell edges over
the reduced capacity and none short of tracks, and detailed routing ended
with no violation.

9.4 Hand-off views
------------------

``make handoff`` writes the views that integration takes into
``build/trsv_tile/handoff``. They are listed below.

=====================  =====================================================
File                   Content
=====================  =====================================================
trsv_tile.gds          the merged GDS of section 9.2, macros as empty cells
trsv_tile.lef          abstract with its pins, M9 supply straps and the
                       obstruction of every used layer
trsv_tile_SS.lib       timing view at SS, from the extracted parasitics
trsv_tile_FF.lib       timing view at FF, written in a session of its own
trsv_tile.sdc          functional constraints as the views were written
trsv_tile_shift.sdc    scan shift constraints, written the same way in a
                       session of their own
trsv_tile.v            final netlist
trsv_tile.spef         parasitics of the flow's extraction
=====================  =====================================================

The first line of the LEF, Liberty and SDC files names the file and the
target that made it. ``make handoff-views`` copies them into ``views/``,
where sign-off compares each rebuild with them, and ``make check-views``
compares the timing views with the routed tile (Hapuku-TRSV integration
notes, section 11).

The views are written from the functional SDC without its port drivers,
because a driving cell would be counted into every arc of the timing view;
the level above brings its own drivers. Each view session also sources the
layout tool's timer settings from the tools folder, which time the inputs
of a gate one by one as sign-off does. The layout stages time inputs that
carry one signal as switching together, which is up to about 20 ps more
pessimistic on such gates. Path exceptions that end at a pin
(``-to``, ``-through``) are left out of the timing views, so the views can be
slightly pessimistic on the paths between ``ring_clk`` and ``core_clk``,
which do not reach the ports. On the tile of the RTL freeze the clock to
output delay of ``sol_valid`` is 403 ps at SS and 220 ps at FF.

10 Checks
=========

``make ci-flow`` fails on any of the faults below. Each check reads the
placed database or its DEF.

===============================  ===========================================
Fault                            Check
===============================  ===========================================
constraint that matches nothing  checks.tcl, every query of the SDC, in
                                 both modes
unconstrained endpoint or port   checks.tcl, check_setup; only the reset
                                 inputs may lack an input delay, as they are
                                 bounded by set_max_delay
illegal macro                    checks.tcl and the floorplan stage:
                                 overlap, outside the core, orientation
                                 other than R0 or MY, not fixed
unconnected supply               checks.tcl: every supply pin on VDD or VSS,
                                 and check_power_grid on both nets
netlist differs from the RTL     equivalence check in functional mode,
                                 scan_en held at 0, scan outputs removed
early sign-off fails             signoff --early on the placed DEF
floorplan or scan target missed  scripts/check_floorplan.tcl: utilization
                                 52 +- 1% and aspect 1.5 at the floorplan,
                                 keep-outs, pin sides and layers, macro
                                 orientation and edges, eight chains with
                                 their clocks, supply pins on M9, signal
                                 pins no higher than M7
pin off the frozen plan          scripts/check_pins.tcl on the placed DEF:
                                 layer, edge, offset and size of every pin,
                                 and the plan equal to what its generator
                                 writes
===============================  ===========================================

11 Constraints
==============

``constraints/func.sdc`` and ``constraints/shift.sdc`` hold the two modes,
with the clocks, held inputs and port budgets of the specification and of
Hapuku-TRSV interface, section 3. Times are in ps and loads in fF. Port
delays count from the mean clock arrival at the registers, through the
sign-off helper ``at_mean_arrival``, which gives the plain clock before the
tree and the register nearest the mean after it.

The limits give no port driver or load. Every input, the clocks included,
is driven by BUFx2_ASAP7_75t_R and every output drives 4 fF. A neighbouring
tile registers its outputs and buffers its inputs, and about 20 um of M4
(3.5 fF) plus one BUFx2 input (0.5 fF) lies between the two.

The scan ports carry no data in functional mode but are timed there too,
so that no endpoint is left open: chains 0 to 6 at the West budget on
``core_clk`` and chain 7 at the ring's on ``ring_clk``.

The exceptions and their reasons are listed below. They are the same in
both modes.

=====================================  ======================================
Exception                              Reason
=====================================  ======================================
set_max_delay 1250 between core_clk    the clocks are asynchronous and meet
and ring_clk, ignoring clock latency   only in cdc_handshake, whose data is
                                       held two receiving cycles; one core
                                       period keeps it settled before use
set_false_path -hold between them      a synchronizer takes any arrival
set_max_delay 1250 from core_rst_n     asynchronous assertion, release
and ring_rst_n                         through reset_sync
set_false_path -hold from the resets   the release is resynchronized
=====================================  ======================================

12 Sign-off run
===============

12.1 Sequence
-------------

``make signoff`` removes the build folders, builds the design from the
technology setup to the GDS, writes the macro views, the bump feed
points of section 4.6 and the hand-off views (section 9.4), and runs the full sign-off of
``signoff/trsv_tile.toml`` on 4 cores with ``--record``. It then runs the
project's own scripts, listed below. Every step runs even when an earlier
one fails, and the target fails if any of them did. A full sign-off takes
about 80 minutes and up to 36 GB at this size, so only one runs at a time.
Between layouts, ``make signoff-timing`` runs the slack, electrical and
clock checks alone.

========================  =====================================================
Target                    Check
========================  =====================================================
``equiv-final``           the routed netlist proved equal to the RTL, scan_en
                          held at 0, beside sign-off's register comparison
``check-clock-tree``      insertion delay and skew at SS (section 7.4)
``check-hold``            register-to-register hold at FF, at least 6 ps
                          (section 1)
``check-clock-gating``    share of register bits behind a gate and the reason
                          of every ungated group (section 1)
``cell-classes``          cells by class in the synthesized and final
                          netlists, a report without a limit
``check-correlation``     wire estimate and stage slack against extraction
                          (section 12.2)
``check-vt-share``        SLVT share of the final cells, at most 35%
``check-views``           port timing of the hand-off views against the routed
                          tile at SS and FF (Hapuku-TRSV integration notes)
``check-pins``            every pin of the final layout at its place in the
                          frozen pin plan (section 4.4)
``scan-shift``            a pattern through each of the eight chains
``reset-sim``             no unknown control output after reset
========================  =====================================================

12.2 Correlation
----------------

``make check-correlation`` compares the flow's wire estimate with
extraction on the final routed database. Every net longer than 20 um is
measured on the routed DEF, its length on each layer multiplied by that
layer's value and each via counted at its own resistance. Extracted
capacitance is the SPEF's net total without pins, and extracted resistance
the sum of the net's resistors. A least-squares fit of the extracted values
on the per-layer lengths gives each layer's scale. The estimated totals must
lie within 5% of the extracted ones.

The layout stages write the setup slack of every endpoint at SS
(STAGE.endpoints.txt), and the final stage writes the route stage's
(route.endpoints.txt) from the extracted parasitics. The synthesis stage's slack comes from
OpenROAD, which times the synthesized netlist at SS with the functional
constraints before placement (flow/synth_slack.tcl, written to
synth/synth.endpoints.txt when the check asks for it). Sign-off's slack is
the list of endpoint slacks that its slack check writes for the
functional mode at SS from its own extraction (timing/func/SS/sta.tsv in
the run's folder). The check reads the folder of the sign-off run of
``make signoff``, or the one given as ``SIGNOFF_SLACK_OUT`` (such as
build/trsv_tile/so_timing after ``make signoff-timing``), and fails if
that list is older than the routed DEF.

Synthesis, placement, the tree and the global routes are compared on the
worst 200 endpoints of the route stage, and the route stage on the worst
200 endpoints of sign-off. On those endpoints each stage's worst slack
must lie within its margin (section 3) of the reference's worst slack. A
missing file, a reference with fewer than 200 endpoints and an endpoint
that a stage does not time each fail the check.

The figures of the layout of release 1.7 are given in the next table, as
the clean ``make signoff`` run of commit 873e98f measured them against its
own sign-off. Every stage lies within its margin, the route stage 7.3 ps
under sign-off.

=====  ========  ========  =========  ==========  ======
Stage  Against   Worst     Reference  Difference  Margin
=====  ========  ========  =========  ==========  ======
synth  route     -68.3 ps  +41.7 ps   -110.0 ps   150 ps
place  route     +17.5 ps  +41.7 ps   -24.3 ps    60 ps
cts    route     +12.7 ps  +41.7 ps   -29.0 ps    40 ps
grt    route     +15.7 ps  +41.7 ps   -26.0 ps    45 ps
route  sign-off  +41.7 ps  +49.1 ps   -7.3 ps     15 ps
=====  ========  ========  =========  ==========  ======

``make check-vt-share`` counts the final netlist's cells by flavour,
without tap, fill and decap cells and without macros. Tie cells count as
logic.

Each script was seen to fail on a bad input: a copy of rc.tcl with every
capacitance raised by 10% (C 10.5% over), stage margins lowered to 5 ps,
a synthesis slack file with every endpoint 300 ps lower (synth -384.8 ps
against 150), sign-off's slack list with every endpoint 30 ps higher
(route -38.7 ps against 15), no sign-off run and one older than the
routed DEF, a limit of 3% for the SLVT share, and a netlist with its RVT
logic renamed to SLVT (64.2%).
