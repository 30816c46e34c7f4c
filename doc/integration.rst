.. ===========================================================================
.. integration.rst : placing and timing the tile at chip level
.. ===========================================================================

========================================
Hapuku-TRSV integration notes
========================================

1 Design
========

The accelerator carries 32 identical copies of ``trsv_tile``, a flat
hardened block with 18 SRAM macros. Chip integration places each copy from
its abstract, times it from its timing views and feeds it from a bump array
over its own M9 straps. The views stand in ``views/`` (section 11).

Every figure below comes from the routed tile of the frozen RTL, which is
the layout of the run record Whole sign-off from a clean tree, with its
sign-off figures in runs/signoff.csv. Port slacks, clock arrivals at FF and
the view comparison were measured on that layout by ``make check-views``
(section 11.3). The release run rebuilds the tile after the cache collision
fix and the array recoding, and the figures are then taken again from it.

2 Outline and pins
==================

2.1 Outline
-----------

The outline is given below. It is fixed since RTL freeze.

==================  ==========================================
Figure              Value
==================  ==========================================
die                 222.48 x 151.20 um (33,638.976 um2)
core                218.16 x 146.88 um, 2.16 um inside the die
orientation         R0 only
signal layers       M1 to M7
supply layers       M8 and M9, supply pins on M9
==================  ==========================================

Every copy must be placed in R0. The data flows from west to east through
the tile, and a mirrored copy would swap the West and East pins and put
VSS where the bump pattern of section 3.1 expects VDD.

2.2 Signal pins
---------------

The pins of each side are given below, with their spans along the edge
from the die origin. Within a side the pins of different ports are
interleaved in the order the pin placer chose, so the neighbour takes each
position from the abstract.

======  ==========================================  ======  ================
Side    Ports                                       Layer   Span
======  ==========================================  ======  ================
West    ``hdr_*``, ``nz_*`` (388 pins)              M6      y 29.14 to
                                                            118.61 um
East    ``sol_*`` (66 pins)                         M6      y 43.34 to
                                                            106.06 um
North   ``miss_*`` (100 pins)                       M5, M7  x 79.64 to
                                                            110.17 um
South   ``ring_*``, ``core_clk``, ``ring_clk``,     M5, M7  x 5.34 to
        resets, ``scan_*``, ``test_mode``                   201.56 um
        (40 pins)
======  ==========================================  ======  ================

The scan pins lie next to the ends of their chains, spread along the south
edge, and the ring, clock and reset pins lie together near its middle.

2.3 Supply pins and routing over the tile
-----------------------------------------

The supply pins are the tile's M9 straps: 20 for VDD and 21 for VSS, each
1.6 um wide and running from y = 2.151 to 149.049 um, at a pitch of 10.8 um
per rail. M8 carries the horizontal straps below them.

The abstract obstructs M1 to M9 over the whole outline. The chip therefore
routes no signal and no supply wire over the tile, on M8 and M9 included.
It reaches the signal pins at the edges and the supply only through the
bumps of section 3.

3 Power
=======

3.1 Bump array
--------------

The IR-drop figure of the tile assumes the bump array below, which repeats
with the tile. Because both counts are even, the pattern continues across
abutting copies in either direction.

==========================  ================================================
Figure                      Value
==========================  ================================================
sites                       6 columns x 4 rows per tile
pitch                       37.08 um (x) by 37.80 um (y), from the die origin
site centres                x = 18.54 + 37.08 i um, y = 18.90 + 37.80 j um
pattern                     checkerboard, VDD where i + j is even (the
                            lower left site is VDD)
bumps per rail              12 per tile, nearest same-rail neighbour 52.95 um
pad                         16 x 16 um on M9, centred on its site
==========================  ================================================

The chip's bump plan must give every tile one bump on each site, on the
rail of the pattern, with a pad of at least 16 um square. Such a pad covers
at least one whole M9 strap of its rail wherever it lands, which
``flow/bumps.py`` checks when it writes the feed points for sign-off. A
coarser array, or fewer bumps per rail, invalidates the figure of section
3.2.

3.2 IR-drop share
-----------------

The specification allows a static drop of 3% per rail. The tile's drop adds
to that of the chip's feed from the supply to the pads, so the limit is
shared as the next table gives.

=======================  ============  ============  =========================
Figure                   VDD           VSS           Source
=======================  ============  ============  =========================
limit                    3%            3%            specification
tile, measured           1.86%         1.57%         sign-off ir, run record
                         (11.7 mV)     (9.87 mV)
tile share               2%            2%            covers the measured drop
chip share               1% (6.3 mV)   1% (6.3 mV)   what the tile leaves
=======================  ============  ============  =========================

Sign-off took 53.8 mW for the tile, which is 85 mA a rail at 0.63 V, or
7.1 mA through each of the 12 bumps. The chip's 6.3 mV then allow about
0.9 ohm in series from the supply to each pad, bumps and package included,
if the chip's grid drops nothing else. The macros count at the
specification's 3, 2 and 1 mW.

4 Clocks
========

``core_clk`` enters on M5 at x = 111.228 um, the middle of the south edge,
and ``ring_clk`` on M7 at x = 127.6 um. The arrivals below are late
arrivals at every register clock pin and, for ``core_clk``, at the 32 macro
clock pins, with the port driven by a BUFx2 and the SDC's derates. Skew is
the spread over all sinks.

==========  =======  ========  ========  ========  ========  ==============
Clock       Corner   Earliest  Mean      Latest    Skew      Sinks
==========  =======  ========  ========  ========  ========  ==============
core_clk    SS       211.2 ps  220.7 ps  246.1 ps  34.9 ps   10,948
core_clk    FF       128.4 ps  134.9 ps  153.2 ps  24.8 ps   10,948
ring_clk    SS       120.7 ps  122.3 ps  123.9 ps  3.3 ps    143
ring_clk    FF       73.7 ps   74.8 ps   76.3 ps   2.6 ps    143
==========  =======  ========  ========  ========  ========  ==============

The latest ``core_clk`` arrival at SS is the insertion delay that the
specification limits to 350 ps, and ``make check-clock-tree`` gives the
same 246.1 ps. The timing views carry the tree as min and max clock tree path
arcs of ``core_clk`` and ``ring_clk``.

The port budgets of section 5 count from the tile's mean register arrival.
The chip must therefore balance ``core_clk`` so that the mean arrival in
every tile, and at the partner registers on the other side of each port,
agree. The sibling tiles are identical, so equal delays to their
``core_clk`` pins are enough among them. The partners need their own
arrival aligned to the tile's mean, about 221 ps after the tile's pin at SS
and 135 ps at FF. The same holds for ``ring_clk`` along the ring.

5 Port budgets
==============

5.1 Budgets
-----------

The external delays of Hapuku-TRSV interface, section 3, apply to both
directions of each interface. Every input is assumed driven by a
BUFx2_ASAP7_75t_R and every output to drive 4 fF, which is about 20 um of
M4 and one buffer input. The budgets are listed below.

=========  ==========================  =========  ==========  ===============
Group      Ports                       Clock      Max delay   Min delay
=========  ==========================  =========  ==========  ===============
West       ``hdr_*``, ``nz_*``         core_clk   500 ps      0 ps
East       ``sol_*``                   core_clk   560 ps      0 ps
North      ``miss_*``                  core_clk   680 ps      0 ps
South      ``ring_in_*``,              ring_clk   4 ns        0 ps
           ``ring_out_*``
scan       ``scan_in[0:6]``,           core_clk   500 ps      0 ps
           ``scan_out[0:6]``
scan       ``scan_in[7]``,             ring_clk   4 ns        0 ps
           ``scan_out[7]``
=========  ==========================  =========  ==========  ===============

In functional mode the scan ports carry no data, and ``scan_out`` is held
low. ``test_mode`` and ``scan_en`` are held at 0 and are not timed.

5.2 Slack left at the ports
---------------------------

The worst slack of the paths from the inputs and to the outputs of each
group, at SS for setup and at FF for hold, is given below. It is what the
chip may spend beyond the budgets: setup slack on wires and skew, hold
slack on early clocks at the partners.

=======  ============  =============  ===========  ============
Group    Setup in, SS  Setup out, SS  Hold in, FF  Hold out, FF
=======  ============  =============  ===========  ============
West     219.9 ps      282.2 ps       9.4 ps       97.6 ps
East     135.8 ps      215.3 ps       18.1 ps      56.3 ps
North    150.8 ps      138.2 ps       17.1 ps      57.5 ps
South    5,096.0 ps    5,685.9 ps     30.2 ps      83.1 ps
scan     462.5 ps      no path        18.4 ps      no path
=======  ============  =============  ===========  ============

The hold left at the West inputs is the least. Sign-off, which chooses its
own clock reference, found +6.8 ps at ``hdr_data[27]`` on the same layout,
and that lower figure is the one to budget with.

5.3 Reset inputs
----------------

``core_rst_n`` and ``ring_rst_n`` have no port budget. Their assertion must
reach every ``reset_sync`` flop within 1,250 ps of the pin, and the tile
uses 192 ps of that at SS (a slack of 1,057.9 ps). The chip must bring each
reset from its source to the tile's pin within the remaining 1,058 ps. The
timing view shows 1,185.0 ps for the same bound and must not be used for it
(section 11.2).

6 Resets
========

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The rules that integration must keep are
given below.

==================================  ========================================
Rule                                Value
==================================  ========================================
minimum length, each reset          40 ns (32 ``core_clk`` and 4
                                    ``ring_clk`` periods)
order of the two                    free, and each alone has the outcome
                                    of Hapuku-TRSV interface, section 6
``ring_rst_n``                      released in the same ``ring_clk`` cycle
                                    at the ring master and every tile
``core_rst_n``                      also resets the channel state of the
                                    row-fetch unit, the writeback unit and
                                    the fabric port facing the tile
scan shift                          both resets held high
==================================  ========================================

A miss response owed before a core reset must not be delivered after it.
A reset ends at the second rising edge of its clock after the pin rises,
and the core ports raise their ready outputs in the cycle after that.

7 Register ring
===============

The ring is a byte-serial daisy chain on ``ring_clk`` through all 32 tiles.
``ring_out_*`` of each tile drives ``ring_in_*`` of the next, the master
drives the first tile and the last tile returns to the master. A command
frame is addressed by its hop count: the first tile takes count 0, and tile
k of the chain takes count k, so all tiles stay identical. Byte 0 carries
the count in bits 6:0.

Each tile passes every byte on one ``ring_clk`` cycle after it arrives, so
a response reaches the master about 32 cycles after its command left, plus
the time of the access at the addressed tile. The master keeps one command
outstanding and must time out and retry, because a frame that a tile
cannot serve is dropped without a response. A write to a core register takes effect within 8 ``ring_clk``
cycles of the command's last byte.

8 Scan
======

Full scan has eight chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. The chains of the routed tile are given below. The kit's
scan flop has only an inverted output, so a chain of odd length delivers
the complement of what entered it.

=====  ==========  ======  ==========
Chain  Clock       Flops   Polarity
=====  ==========  ======  ==========
0-5    core_clk    1,557   inverted
6      core_clk    1,554   true
7      ring_clk    141     inverted
=====  ==========  ======  ==========

The modes are set by two pins, as the next table gives. Shift runs both
clocks at 100 MHz with both resets high. Each ``scan_out`` passes an AND
gate with ``test_mode``, so it is low in functional mode.

===========  ===========  ========  =========================================
Mode         test_mode    scan_en   Use
===========  ===========  ========  =========================================
functional   0            0         normal operation
shift        1            1         chains shift, clock gates open
capture      1            0         not simulated, not timed
===========  ===========  ========  =========================================

``scan_en`` and ``test_mode`` each feed a buffer tree inside the tile and
need no buffering by the chip beyond the port driver of section 5.1.

9 Integration rules
===================

The tile relies on the following at chip level.

- A value sent East must be readable through North before the fabric
  answers any later miss for that column, because after a new window starts
  the tile may request a row that it has just retired.
- A new job starts with a header whose row is not the previous header's row
  plus one, or after a core reset. Otherwise its rows continue the previous
  window and read its results.
- The row-fetch unit leaves the second half of a beat unused only when a
  new window starts before the next row with nonzeros, or when no row
  follows.
- ``core_rst_n`` covers the partners' channel state, and the ring reset
  reaches every tile together (section 6).
- Every copy is placed in R0 on the bump pattern of section 3.1, with
  nothing routed over it.

10 Memories
===========

The tile holds 14 two-port macros (fakeregfile_64x64 and
fakeregfile_128x64) and four single-port macros (fakeram_256x64) of the
ASAP7 kit. The memories that replace them at chip level must keep the pins
and the timing of these views, and the tile makes one assumption of them.

A two-port macro must be allowed to return an undefined word when a read
and a write meet on one address in one cycle. No result of the tile
depends on the word read in that cycle. The simulation models of the
macros return an unknown word there in four-state runs and a random word in
two-state runs, so that a dependence would show. The frozen RTL of these
views still read the unwritten half of a cache word in that cycle and fails
its bench with these models, which the cache collision fix of section 12
removes before the release run.

The kit ships only a typical timing view of each macro. The SDC derates
the macros by 10% each way, and every figure at a macro pin is an estimate.
The kit ships no layout for them either, so the macro cells in the GDS are
empty, at their places and under their names. Chip assembly must fill them
with the real memories before DRC and LVS.

11 Views
========

11.1 Files
----------

``make handoff`` writes the views from the final database, each corner in a
session of its own, and ``make handoff-views`` copies the abstract, timing
views and constraints into ``views/``. Sign-off compares every rebuild with
the committed copies. The files are listed below.

=====================  =====================================================
File                   Content
=====================  =====================================================
trsv_tile.lef          abstract of section 2
trsv_tile_SS.lib       timing view at SS, 0.63 V and 100 C
trsv_tile_FF.lib       timing view at FF, 0.77 V and 0 C
trsv_tile.sdc          functional-mode constraints
trsv_tile_shift.sdc    scan shift constraints
trsv_tile.gds          GDS with empty macro cells (build folder only)
trsv_tile.v            final netlist (build folder only)
trsv_tile.spef         extracted parasitics (build folder only)
=====================  =====================================================

The views are written from the SDC without its port drivers, because a
driving cell would be counted into every arc. The chip applies its own
drivers.

11.2 What the views leave out
-----------------------------

The timing views cover the functional mode at SS and FF. There is no
typical view and no timing view of the shift mode, whose SDC is handed over
for the chip's own analysis on the netlist. The views carry no power.

The writer leaves out path exceptions with ``-to`` or ``-through``. The
exceptions between ``core_clk`` and ``ring_clk`` therefore drop out, which
affects only crossings inside the tile. On the reset bound of section 5.3
the view reads 127 ps more slack than the tile, so the tile's figure
governs there.

The clock-to-output arcs of the views come out about 5% shorter than the
tile's own paths unless the SDC's derates are applied to them, while the
setup and hold arcs, which the derates do not touch, agree as written. The chip must therefore apply the
derates of 5% on cells and wires to the tile's arcs, as the check of
section 11.3 does. Figures at the macro pins rest on the typical-only macro
views.

11.3 Check against the routed tile
----------------------------------

``make check-views`` (scripts/check_views.tcl) compares the port timing of
the timing views with the routed tile, one corner at a time. The first
session reads the tile flat from its DEF, with that corner's libraries, the
extracted parasitics and the functional SDC. The second reads the abstract
and the timing view, builds a wrapper netlist that holds the tile as one
cell of that view, and applies the same SDC at the wrapper's ports. The
wrapper has no clock tree, so its port delays are moved by the arrival at
the register from which the tile's budgets count, late for the maximum and
early for the minimum. Ports are grouped by the edge that they sit on, with
the scan ports apart, and only ports with a budget are judged.

The worst setup slack at SS and the worst hold slack at FF of each group
and direction must agree within 5 ps, which is 0.4% of the core period. It
is kept below the least hold slack at the ports (section 5.2), so that a
view error that passes cannot hide a hold miss at the chip. Each group
with no timed path must have none in either run. The check fails on any
other difference, on a missing file and on a session that does not finish.
It takes about 5 minutes on one thread.

The run on the layout of section 1 gave the table below.

======  =====  ======  ==========  ==========  ==========  ==========
Group   Dir    Corner  Tile        View        Difference  Result
======  =====  ======  ==========  ==========  ==========  ==========
West    in     SS      219.9 ps    219.5 ps    -0.3 ps     pass
West    out    SS      282.2 ps    283.8 ps    +1.6 ps     pass
East    in     SS      135.8 ps    134.8 ps    -0.9 ps     pass
East    out    SS      215.3 ps    214.9 ps    -0.4 ps     pass
North   in     SS      150.8 ps    150.4 ps    -0.5 ps     pass
North   out    SS      138.2 ps    139.7 ps    +1.4 ps     pass
South   in     SS      5,096.0 ps  5,093.0 ps  -3.0 ps     pass
South   out    SS      5,685.9 ps  5,685.8 ps  -0.1 ps     pass
scan    in     SS      462.5 ps    462.5 ps    -0.0 ps     pass
West    in     FF      9.4 ps      9.0 ps      -0.4 ps     pass
West    out    FF      97.6 ps     97.6 ps     -0.1 ps     pass
East    in     FF      18.1 ps     18.1 ps     -0.0 ps     pass
East    out    FF      56.3 ps     56.4 ps     +0.1 ps     pass
North   in     FF      17.1 ps     16.8 ps     -0.2 ps     pass
North   out    FF      57.5 ps     57.7 ps     +0.2 ps     pass
South   in     FF      30.2 ps     30.0 ps     -0.1 ps     pass
South   out    FF      83.1 ps     83.3 ps     +0.2 ps     pass
scan    in     FF      18.4 ps     18.3 ps     -0.2 ps     pass
======  =====  ======  ==========  ==========  ==========  ==========

The scan outputs have no timed path in either run, as they are held low.
The reset inputs are listed but not judged (1,057.9 ps on the tile and
1,185.0 ps in the view at SS).

The check was seen to fail on the bad inputs of the next table. A missing
view stops its session with an error, and the check fails too.

==============================  ============================================
Input                           Result
==============================  ============================================
views of the wrong corner (FF   fail, 9 of 9 groups at each corner. The
view read at SS and SS view     wrong view reads 52 to 382 ps more setup
at FF)                          slack at SS, and at FF it shows hold
                                misses of -25.7 ps (West), -28.0 ps (East)
                                and -9.6 ps (North) at the inputs
tolerance of 0 ps               fail, 9 of 9 groups at each corner, on the
(``VIEW_TOLERANCE_PS=0``)       differences of the table above
==============================  ============================================

The committed copies in ``views/`` give the same table as the build's
(``make check-views VIEW_DIR=views``), so the abstract and the timing views
still read with the header line that names them.

12 Open items
=============

The tile is not signed off. The open items and listed misses that
integration should know of are given below.

=========================================  ==================================
Item                                       State
=========================================  ==================================
sign-off register comparison with the      open, signoff/pending ('tool:'
RTL                                        rows), with the equivalence proof
                                           of the routed netlist in its
                                           place
cache word read while its other half is    collision fix in progress, as
written                                    the frozen RTL fails 9 of 11
                                           bench runs with the collision
                                           models
two-dimensional register arrays            recoding in progress, for the
                                           register comparison
placed cells                               76,688, 40% over the
                                           specification's estimate
macro timing and power                     typical-only views, estimates
chip bump plan                             not seen, and section 3 states
                                           what the tile assumes
DRC                                        the deck ran on 74 of the die's
                                           368 windows
current density                            not judged
capture mode                               not simulated, not timed
=========================================  ==================================
