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

Every figure of the layout below comes from the routed tile of release
1.7, unless it is marked as a figure of an earlier release. Release 1.7
is a new layout of every layer in the outline and with the pins of
release 1.2. It repairs the dependency hops of rows of nine to sixteen
stored groups. The parked sum now adds the group that reads the row's
nearest producer, the held group, last (Hapuku-TRSV tile specification,
section 2.2). A held group that is not ready is stored alone while the
row's later ready groups go on in the stream, and the replay sequencer
keeps its queue in the order of adds, so that the held group waits for
its producer apart from the queue and the next row starts. Every hop
that the repair test measures at ``LANES`` = 4 is within 24 cycles, and
most take 17.
The release build and a clean ``make signoff`` run of commit 873e98f
wrote the same final DEF and netlist. Port slacks, clock arrivals
and the view comparison were measured on that layout by ``make
check-views`` (section 11.3), the insertion delay by ``make
check-clock-tree``, hold between registers by ``make check-hold`` and the
scan chains by ``make scan-shift``, all in that run. The sign-off figures
(IR drop, power, DRC and the worst hold path) come from its sign-off
report. Sign-off passed every check but its goals, where the project's
own goals for placed cells and power stay open (section 13), so release
1.7 is not signed off. The project's own scripts all passed in that run,
``make check-correlation`` included.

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

Every signal pin stands at a fixed place of the pin plan, which is frozen
from release 1.2 on. The plan is ``flow/pin_plan.csv``, written by
``flow/make_pin_plan.tcl``. The flow places each pin from it, and ``make
check-pins`` fails when a pin of the layout differs from it in layer, edge,
offset or size. An offset is the position of the pin's centre along its
edge from the die origin, which is y on the West and East edges and x on
the North and South edges. Each bus runs in bit order at one pitch, and no
pin lies within 5 um of a corner. The pin shapes are given below. Every
pin touches the die edge, and its depth is measured into the die.

============  =====  ==========  ==========  ===============
Edges         Layer  Width (um)  Depth (um)  Tracks (um)
============  =====  ==========  ==========  ===============
West, East    M6     0.032       0.069       0.016 + 0.064 k
North, South  M5     0.024       0.084       0.012 + 0.048 k
============  =====  ==========  ==========  ===============

The West pins face the units that they feed. Lane k of ``nz_data`` (bits
64k to 64k+63, value and column) is centred on the lane FIFO Ik, and the
header lies below the lanes, as the next table gives.

=================================  ==============  ==========  =========  ==========  =====
Port or bus                        Order           First (um)  Last (um)  Pitch (um)  Layer
=================================  ==============  ==========  =========  ==========  =====
``nz_data[63:0]``, lane 0 (I0)     bit 0 north     145.040     124.880    0.320       M6
``nz_data[127:64]``, lane 1 (I1)   bit 64 north    116.944     96.784     0.320       M6
``nz_data[191:128]``, lane 2 (I2)  bit 128 north   88.848      68.688     0.320       M6
``nz_data[255:192]``, lane 3 (I3)  bit 192 north   60.752      40.592     0.320       M6
``nz_valid``, ``nz_ready``,        north to south  40.080      38.544     0.512       M6
``hdr_valid``, ``hdr_ready``
``hdr_data[127:0]``                bit 0 north     38.032      5.520      0.256       M6
=================================  ==============  ==========  =========  ==========  =====

The East pins are centred on the two ROB macros, which stand from y = 47.52
to 103.60 um.

============================  ==============  ==========  =========  ==========  =====
Port or bus                   Order           First (um)  Last (um)  Pitch (um)  Layer
============================  ==============  ==========  =========  ==========  =====
``sol_valid``, ``sol_ready``  north to south  92.176      91.664     0.512       M6
``sol_data[63:0]``            bit 0 north     91.152      58.896     0.512       M6
============================  ==============  ==========  =========  ==========  =====

The North pins take the free north edge just east of the north row of
cache banks, which ends at x = 74.46 um. That stretch is the nearest to the
miss unit, which is placed below the row.

======================================  ============  ==========  =========  ==========  =====
Port or bus                             Order         First (um)  Last (um)  Pitch (um)  Layer
======================================  ============  ==========  =========  ==========  =====
``miss_req_valid``, ``miss_req_ready``  west to east  76.044      76.428     0.384       M5
``miss_req_data[31:0]``                 bit 0 west    76.812      88.716     0.384       M5
``miss_rsp_valid``, ``miss_rsp_ready``  west to east  90.252      90.636     0.384       M5
``miss_rsp_data[63:0]``                 bit 0 west    91.020      115.212    0.384       M5
======================================  ============  ==========  =========  ==========  =====

The South pins are listed below from west to east, without the scan pins
of chains 0 to 6. The ring enters at the west end and leaves at the east
end in the same order, so that with copies abutted in R0 every ring wire
from one tile to its east neighbour is 13.104 um long and no two of them
cross.

===============================  ============  ==========  =========  ==========  =====
Port or bus                      Order         First (um)  Last (um)  Pitch (um)  Layer
===============================  ============  ==========  =========  ==========  =====
``ring_in_valid``,               valid, then   5.004       8.076      0.384       M5
``ring_in_data[7:0]``            bit 0 west
``core_clk``                     one pin       111.228     111.228                M5
``scan_en``, ``test_mode``,      west to east  175.500     180.108    0.768       M5
``core_rst_n``, ``ring_rst_n``,
``ring_clk``, ``scan_in[7]``,
``scan_out[7]``
``ring_out_valid``,              valid, then   214.380     217.452    0.384       M5
``ring_out_data[7:0]``           bit 0 west
===============================  ============  ==========  =========  ==========  =====

The scan pins of chains 0 to 6 lie at the first and third quarter of each
chain's stripe in the placement of release 1.1. Each chain starts at the
flop nearest its ``scan_in`` pin and ends at the flop nearest its
``scan_out`` pin (section 8). The offsets of every chain are given below,
on M5.

=====  ============  =============
Chain  scan_in (um)  scan_out (um)
=====  ============  =============
0      16.284        32.700
1      58.716        80.892
2      96.780        113.388
3      129.420       143.100
4      158.316       172.092
5      182.796       192.204
6      203.100       212.796
7      179.340       180.108
=====  ============  =============

Every pin but ``core_clk`` moved against release 1.1, so the chip must take
the abstract of release 1.2 once. From then on the pins stay where the
plan puts them. On the layout of release 1.7, ``make check-pins`` found
all 594 pins at the places of the plan.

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
shared as the next table gives. Sign-off judges the tile against its share
of 2% per rail.

=======================  ============  ============  =========================
Figure                   VDD           VSS           Source
=======================  ============  ============  =========================
limit                    3%            3%            specification
tile, measured           1.85%         1.59%         sign-off ir, release 1.7
                         (11.6 mV)     (10.0 mV)
tile share               2%            2%            sign-off limit
chip share               1% (6.3 mV)   1% (6.3 mV)   what the tile leaves
=======================  ============  ============  =========================

Sign-off took 56.2 mW for the tile on the workload run at SS, which is
89 mA a rail at 0.63 V, or 7.4 mA through each of the 12 bumps. The chip's
6.3 mV then allow about 0.85 ohm in series from the supply to each pad,
bumps and package included, if the chip's grid drops nothing else. The
macros count at the specification's 3, 2 and 1 mW.

4 Clocks
========

``core_clk`` enters on M5 at x = 111.228 um, the middle of the south edge,
and ``ring_clk`` on M5 at x = 178.572 um (section 2.2). The arrivals below are
late arrivals at every register clock pin and, for ``core_clk``, at the 32
macro clock pins, with the port driven by a BUFx2 and the SDC's derates.
Skew is the spread over all sinks. They were measured by ``make
check-views`` on the layout of release 1.7.

==========  =======  ========  ========  ========  ========  ==============
Clock       Corner   Earliest  Mean      Latest    Skew      Sinks
==========  =======  ========  ========  ========  ========  ==============
core_clk    SS       260.2 ps  270.3 ps  312.9 ps  52.8 ps   17,723
core_clk    FF       150.0 ps  157.7 ps  184.6 ps  34.6 ps   17,723
ring_clk    SS       210.2 ps  217.9 ps  223.2 ps  13.0 ps   143
ring_clk    FF       128.1 ps  132.6 ps  134.2 ps  6.1 ps    143
==========  =======  ========  ========  ========  ========  ==============

The latest ``core_clk`` arrival at SS is the insertion delay that the
specification limits to 350 ps, and ``make check-clock-tree`` gives the
same insertion delay and skew. The latest sink is the write clock pin of
the FIFO macro of lane 0, and the earliest a register of the data
pipeline of the accumulate stage (``u_accum.data_pipe[3][12]``). The clock
buffer of that FIFO macro hangs on the parent net of the nearest register
leaf, which stands 35.3 um from its clock pins (``cts/macro_clocks.txt``).
The skew stays under the 80 ps limit. Both checks
count 17,723 ``core_clk`` sinks, which are 17,691 register clock pins (the
128 spare flops of section 12 included) and the 32 macro clock pins, each
once. The clock gates pass the clock on and are not counted, 738 on
``core_clk`` and 2 on ``ring_clk``. Every
gate is an ICGx1. The 16 gates of the miss table take their test enable
from ``test_mode`` or ``scan_en``, and the 64 gates of the parked-store
flags and the 660 that synthesis inferred from ``scan_en``, so all of
them are open in shift mode. The timing views
carry the tree as min and max clock tree path arcs of ``core_clk`` and
``ring_clk``.

The port budgets of section 5 count from the clock pin of one functional
register in each corner. Of the registers clocked on the rising edge of
the clock, with the spare flops (``spare_*``), the clock gates and the
macros left out, it is the one whose late arrival on the extracted layout
lies nearest their mean, ties going to the first name. A spare flop is
never taken, because a metal-only change may rewire it (section 12). The
references of the layout of release 1.7 and their arrivals are given
below.

========  ======  ============================================================  ========  ========
Clock     Corner  Reference register                                            Late      Early
========  ======  ============================================================  ========  ========
core_clk  SS      ``u_fetch.g_lane[3].u_buffer.kept_word[7][50]``               270.3 ps  224.5 ps
core_clk  FF      ``u_finish.b_late[0][11]``                                    157.7 ps  134.0 ps
ring_clk  SS      ``u_ring.scratch[24]``                                        218.0 ps  186.5 ps
ring_clk  FF      ``u_cdc.read_data[11]``                                       132.6 ps  113.1 ps
========  ======  ============================================================  ========  ========

The chip must therefore balance ``core_clk`` so that this arrival in every
tile, and the arrival at the partner registers on the other side of each
port, agree. The sibling tiles are identical, so equal delays to their
``core_clk`` pins are enough among them. The partners need their own
arrival aligned to the reference of the table at each corner. The same
holds for ``ring_clk`` along the ring.

The SDC itself picks the register nearest the mean as it is read, spare
flops included, and the hand-off constraints keep the pick of the session
that wrote them (``u_rob.u_replay.slot_value[1][84]`` for ``core_clk``
and ``u_ring.address_byte[4]`` for ``ring_clk``). The timing views carry
no internal pin, so the arrivals of the table are the ones to align with.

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
group, at SS for setup and at FF for hold, is given below as ``make
check-views`` measured it on the layout of release 1.7.
It is what the
chip may spend beyond the budgets: setup slack on wires and skew, hold
slack on early clocks at the partners.

=======  ============  =============  ===========  ============
Group    Setup in, SS  Setup out, SS  Hold in, FF  Hold out, FF
=======  ============  =============  ===========  ============
West     134.7 ps      316.6 ps       21.3 ps      94.5 ps
East     120.9 ps      215.0 ps       32.7 ps      60.9 ps
North    144.1 ps      157.1 ps       22.0 ps      63.5 ps
South    4,998.3 ps    5,407.2 ps     8.0 ps       127.3 ps
scan     460.5 ps      no path        9.2 ps       no path
=======  ============  =============  ===========  ============

The least hold is left at the South inputs, then at the scan inputs.
Sign-off takes its own clock reference. On release 1.7 its worst hold at
FF is +8.6 ps, from ``ring_in_valid`` to ``u_ring.in_position[1]``, 0.6 ps
more than this check gives for the South inputs.
On release 1.1 it read +6.2 ps from ``nz_data[144]``, 3.8 ps less than
this check gave for the West inputs then, so the lower of sign-off's
figure and the table's is the one to budget with. Paths between registers
inside the tile keep at least +11.4 ps of hold at FF in ``make
check-hold`` (which fails below 6 ps), from
``u_ingress.u_beat_buffer.spare_data[213]`` to the scan input of
``u_cdc.ack``, and sign-off reads +11.2 ps on the same path and +11.0 ps
at its least between registers. The data inputs of
registers kept +17.8 ps on the layout of release 1.0, and this figure was
not measured again.

The timing views give these figures within 1.0 ps (section 11.3).

5.3 Reset inputs
----------------

The reset inputs have the budgets below in place of port budgets.

==============  ======================  ===================================
Reset           Assertion, source to    Release at the pin
                pin
==============  ======================  ===================================
``core_rst_n``  886 ps                  free
``ring_rst_n``  886 ps                  no later than 5 ns after the ring
                                        master, earlier allowed
==============  ======================  ===================================

The assertion of each reset must reach every ``reset_sync`` flop within
1,250 ps of the source. The tile uses 363 ps of that at SS (a slack of
886.7 ps, ``make check-views``), so the chip must bring each reset from
its source to the tile's pin within the remaining 886 ps. Up to release
1.6 the tile kept 300 ps and the chip had 950 ps (section 13). The timing view shows
1,095.9 ps for the same bound and must not be used for it (section 11.2).

The release skew of ``ring_rst_n`` is half the 10 ns ``ring_clk`` period.
When e1 and e2 are the first two rising edges of ``ring_clk`` after the
release at the master, the release reaches each tile's pin at least 5 ns
before e2, and its synchronizer at least 4.6 ns before e2 after the
tile's own 363 ps. The synchronizer's first stage therefore takes it at e2
at the latest, and the tile takes bytes by the fourth edge after the
release at the master, the first edge at which byte 0 of the master's
first frame may be taken (Hapuku-TRSV interface, section 6). The pin
needs no hold arc, because the synchronizer takes the release
asynchronously and the rule tolerates an edge either way.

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
``ring_rst_n``                      released at every tile no later than
                                    5 ns after the ring master (section
                                    5.3), and byte 0 of the master's first
                                    frame taken no earlier than the fourth
                                    rising edge of ``ring_clk`` after the
                                    release at the master
``core_rst_n``                      also resets the channel state of the
                                    row-fetch unit, the writeback unit and
                                    the fabric port facing the tile
scan shift                          both resets held high
==================================  ========================================

A miss response owed before a core reset must not be delivered after it.
A reset ends at the second rising edge of its clock after the pin rises,
or at the third where its synchronizer resolves late, and the core ports
raise their ready outputs in the cycle after that.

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
cannot serve is dropped without a response. A write to a core register
takes effect within 8 ``ring_clk`` cycles of the command's last byte.

8 Scan
======

Full scan has eight chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. Placement stitches the chains, and after the clock tree
each chain is reordered within itself with its members and end flops kept.
The final stage traces the chains of the routed netlist into
``final/scan_chains.txt``, which is handed over with the netlist. The
chains of the routed tile of release 1.7, as ``make scan-shift`` shifted
them through from that report, are given below. The kit's scan flop has
only an inverted output, so a chain of odd length delivers the complement
of what entered it.

=====  ==========  ======  ==========
Chain  Clock       Flops   Polarity
=====  ==========  ======  ==========
0-5    core_clk    2,509   inverted
6      core_clk    2,507   inverted
7      ring_clk    141     inverted
=====  ==========  ======  ==========

The two flops of CONTROL bit 2 (``u_csr.reuse_off`` and
``u_csr.kept_words_off``) are on the core chains like every other
register. The end flops of each chain are given in Hapuku-TRSV scan and
reset simulations, section 1.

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
- The row-fetch unit does not hold a row's beats back until later headers
  have been taken, because the tile takes at most four headers ahead of
  the beats and would wait for ever (Hapuku-TRSV interface, section 4.1).
- ``core_rst_n`` covers the partners' channel state, and the release of
  the ring reset and the master's first frame keep the rule of section 6.
- Every copy is placed in R0 on the bump pattern of section 3.1, with
  nothing routed over it.

10 Memories
===========

The tile holds 14 two-port macros (fakeregfile_64x64 and
fakeregfile_128x64) and four single-port macros (fakeram_256x64) of the
ASAP7 kit. The memories that replace them at chip level must keep the pins
and the timing of these views. What the tile assumes of them is stated in
Hapuku-TRSV tile specification, section 7.9 (Memories), and summarized
below.

=========================  ==================================================
Macro                      Rule
=========================  ==================================================
every two-port macro       A read returns the word last written to its
                           address. A read of an address that is written at
                           the same clock edge may return an undefined word.
lane FIFOs, ROB {b, d}     Never read an address in the cycle that it is
and ROB {F, x}             written.
cache banks                Write a result one cycle after the result bus,
                           and hold a read of that word for one cycle, so
                           no read meets the write.
parked-group store         One access a cycle, with writes ahead of reads.
=========================  ==================================================

No result of the tile depends on a word read while its address is written.
The simulation models of the macros return an unknown word there in
four-state runs and a random word in two-state runs, so that a dependence
would show. Every run of the sign-off bench passes with these models, on
the RTL and in gate-level simulation of the synthesized and routed
netlists from four start states each, the collision run
(``+test=collide``) included.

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
drivers. The inputs of each gate are timed one by one in the view
sessions, as sign-off times them, and not as switching together.

11.2 What the views leave out
-----------------------------

The timing views cover the functional mode at SS and FF. There is no
typical view and no timing view of the shift mode, whose SDC is handed over
for the chip's own analysis on the netlist. The views carry no power.

The writer leaves out path exceptions with ``-to`` or ``-through``. The
exceptions between ``core_clk`` and ``ring_clk`` therefore drop out, which
affects only crossings inside the tile. On the reset bound of section 5.3
the view reads about 209 ps more slack than the tile, so the tile's figure
governs there.

The clock-to-output arcs of the views come out about 5% shorter than the
tile's own paths unless the SDC's derates are applied to them, while the
setup and hold arcs, which the derates do not touch, agree as written.
The chip must therefore apply the derates of 5% on cells and wires to the
tile's arcs, as the check of section 11.3 does. Figures at the macro pins
rest on the typical-only macro views.

11.3 Check against the routed tile
----------------------------------

``make check-views`` (scripts/check_views.tcl) compares the port timing of
the timing views with the routed tile, one corner at a time. The first
session reads the tile flat from its DEF, with that corner's libraries, the
extracted parasitics and the functional SDC. The second reads the abstract
and the timing view, builds a wrapper netlist that holds the tile as one
cell of that view, and applies the same SDC at the wrapper's ports. The
wrapper has no clock tree, so its port delays are moved by the arrival at
the register from which the tile's budgets count (section 4), late for the
maximum and early for the minimum. The first session chooses that register
and applies the SDC's port delays from it. A register can also be named
(``VIEW_REFERENCE``, clock and clock pin), and the check fails when that
register is a spare flop, a clock gate or a macro, or when no functional
register is left to choose. Ports are grouped by the edge that they sit on, with
the scan ports apart, and only ports with a budget are judged.

The worst setup slack at SS and the worst hold slack at FF of each group
and direction must agree within 5 ps, which is 0.4% of the core period. It
is kept below the least hold slack at the ports (section 5.2), so that a
view error that passes cannot hide a hold miss at the chip. Each group
with no timed path must have none in either run. The check fails on any
other difference, on a missing file and on a session that does not finish.
It takes about 5 minutes on one thread.

The run on the layout of release 1.7, with the views now in ``views/``,
gave the table below.

======  =====  ======  ==========  ==========  ==========  ==========
Group   Dir    Corner  Tile        View        Difference  Result
======  =====  ======  ==========  ==========  ==========  ==========
West    in     SS      134.7 ps    134.3 ps    -0.3 ps     pass
West    out    SS      316.6 ps    317.6 ps    +1.0 ps     pass
East    in     SS      120.9 ps    120.8 ps    -0.1 ps     pass
East    out    SS      215.0 ps    214.7 ps    -0.3 ps     pass
North   in     SS      144.1 ps    144.0 ps    -0.0 ps     pass
North   out    SS      157.1 ps    158.2 ps    +1.0 ps     pass
South   in     SS      4,998.3 ps  4,998.0 ps  -0.3 ps     pass
South   out    SS      5,407.2 ps  5,407.3 ps  +0.1 ps     pass
scan    in     SS      460.5 ps    460.3 ps    -0.2 ps     pass
West    in     FF      21.3 ps     21.2 ps     -0.1 ps     pass
West    out    FF      94.5 ps     94.4 ps     -0.1 ps     pass
East    in     FF      32.7 ps     32.6 ps     -0.1 ps     pass
East    out    FF      60.9 ps     61.0 ps     +0.1 ps     pass
North   in     FF      22.0 ps     21.9 ps     -0.1 ps     pass
North   out    FF      63.5 ps     63.6 ps     +0.1 ps     pass
South   in     FF      8.0 ps      7.9 ps      -0.0 ps     pass
South   out    FF      127.3 ps    127.2 ps    -0.0 ps     pass
scan    in     FF      9.2 ps      9.6 ps      +0.4 ps     pass
======  =====  ======  ==========  ==========  ==========  ==========

The scan outputs have no timed path in either run, as they are held low.
The reset inputs are listed but not judged (886.7 ps on the tile and
1,095.9 ps in the view at SS).

Every group agrees within 1.0 ps, and the check passes at both corners.
The views of release 1.1 were written with the inputs of a gate timed as
switching together, and read up to 21.7 ps less setup slack than the tile
at the West, East and South inputs. The check still fails on them (run
record "Hand-off timing views against the routed tile").

The check was seen to fail on the bad inputs of the next table, on the
layout of release 1.0. A missing view stops its session with an error,
and the check fails too.

==============================  ============================================
Input                           Result
==============================  ============================================
views of the wrong corner (FF   fail, 9 of 9 groups at each corner. The
view read at SS and SS view     wrong view reads 29 to 371 ps more setup
at FF)                          slack at SS, and at FF it shows hold
                                misses of -42.1 ps (West), -26.7 ps
                                (East), -22.9 ps (North) and -27.2 ps
                                (scan) at the inputs
tolerance of 0 ps               fail, 9 of 9 groups at each corner, on the
(``VIEW_TOLERANCE_PS=0``)       differences of that layout
==============================  ============================================

The copies in ``views/`` are the views that ``make handoff`` wrote from
this layout for the table, and they are equal byte for byte to those of
the release build. Sign-off's rebuilt item found the views of the clean
``make signoff`` run equal to them (5 of 5).

12 Spare cells
==============

12.1 Groups
-----------

The tile carries 64 groups of spare cells for a logic change that alters
only the metal and via layers. The groups stand on a grid of 12 columns
by 8 rows over the core, at a pitch of 18.18 um across and 18.36 um up from
the core origin, one group at the centre of each grid cell. The 32 points
that fall on a macro, within its 1.08 um halo or in a macro channel hold no
group. Each group lies on one row within a quarter pitch of its point, in
a piece that is 6.534 um long, and is fixed there before the logic is
legalized around it.

Every group holds the RVT cells of the next table, 15 cells in all, or 960
spare cells in the tile (0.8% of the 114,815 core cells that the flow's
final stage counts on the layout of release 1.7, tie cells left out).

==========  ======================  =====  ================================
Name        Cell                    Count  Inputs or pins
==========  ======================  =====  ================================
nand2       NAND2x1_ASAP7_75t_R     2      tied high
nor2        NOR2x1_ASAP7_75t_R      2      tied low
inv1        INVx1_ASAP7_75t_R       2      tied low
inv4        INVx4_ASAP7_75t_R       1      tied low
ao22        AO22x1_ASAP7_75t_R      1      tied low
oa22        OA22x2_ASAP7_75t_R      1      tied high
aoi22       AOI22x1_ASAP7_75t_R     1      tied low
oai22       OAI22x1_ASAP7_75t_R     1      tied high
dff         DFFHQNx1_ASAP7_75t_R    2      D tied low, CLK on ``core_clk``
tiehi       TIEHIx1_ASAP7_75t_R     1      drives ``spare_gC_R_high``
tielo       TIELOx1_ASAP7_75t_R     1      drives ``spare_gC_R_low``
==========  ======================  =====  ================================

The kit has no multiplexer cell. A two-input multiplexer is built from the
AO22 and one inverter for the select.

An instance is named ``spare_gC_R_NAME_I``, where C is the column, R the
row, NAME the name of the table and I the index within the group (for
example ``spare_g5_3_nand2_0``). The gate outputs and the flop outputs are
left unconnected. Each input is tied to the tie cell of its own group.

The spare flops are plain flops and lie on no scan chain, because the
groups are inserted after the chains are stitched. Their clock pins were
put on the ``core_clk`` root before the clock tree was built, so each is
clocked from a nearby leaf buffer and timed like every other register. The
128 spare flops are counted among the 17,723 ``core_clk`` sinks of ``make
check-clock-tree``.

12.2 List of the groups
-----------------------

The final stage writes ``final/spare_cells.txt``, which gives each group's
name, the lower-left corner of its row piece in um and its cells by name
and count. The stage stops if a spare is no longer fixed, if an input is
not driven by a tie cell or if a spare flop's clock pin is not driven.

The 64 groups of release 1.7 stand at the places of release 1.6, and its
report agrees with the next table on every name and corner. The groups
are listed by grid column in the table, where columns 9 and 11 hold
row pieces at two places. The row pieces of grid rows 0 to 7 start at
y = 11.070, 29.430, 47.790, 66.150, 84.510, 102.870, 121.230 and
139.590 um.

======  ==========  ===============  ======
Column  x (um)      Grid rows        Groups
======  ==========  ===============  ======
0       5.670       0, 1             2
1       26.190      2 to 5           4
2       44.334      2 to 5           4
3       62.532      2 to 5           4
4       80.730      2 to 7           6
5       98.874      2 to 7           6
6       117.072     2 to 7           6
7       135.270     2 to 7           6
8       153.414     2 to 7           6
9       171.612     0 to 5           6
9       168.804     6, 7             2
10      189.810     0 to 7           8
11      211.086     0, 1             2
11      207.954     6, 7             2
======  ==========  ===============  ======

Every group is whole on this layout, because no change has taken a spare.

12.3 Using a spare
------------------

A metal-only change takes the spares nearest to the logic that it alters.
The gates and tie cells carry the database's dont-touch mark, which must
be cleared on each spare before it is reconnected (the flops carry none,
because the clock tree builder refuses a dont-touch sink). The change
then proceeds as follows.

1. Disconnect each input that the change uses from the group's tie net
   and connect it to its new net. Connect the output to its loads.
2. For a spare flop, move D from the tie net to its new net. The clock pin
   already hangs on the tree.
3. Remove the routed wires of every net whose pins changed, route those
   nets again incrementally and run the detailed router on them.
4. Extract the layout and time it at both corners, then run sign-off with
   a ``[frozen]`` table whose ``keep`` list includes ``base_layers``, so
   that the cells and fill below the metal stay as they were.

A change that uses a spare flop as a register leaves that register
outside the scan chains, and its logic is then not covered by scan test.

12.4 Sign-off
-------------

Sign-off's structure, equiv, rtl and clocks checks passed on the layout
with the spares and no setting for them (run record Spare cells). The
spare outputs drive no net, so the structure check finds no constant
output among them. It rejects an allow-list entry that matches no finding,
so the spares are not listed. Both comparisons leave the spare flops out,
because they reach no output. On release 1.7 the equiv item proved all
17,706 registers and 2,332 macro inputs equal to the synthesized netlist.
The rtl item proved the next states of 17,421 of the 17,708 registers
that it compares and 2,271 macro inputs equal to the RTL and left the
other 348 compare points to its
random runs, which found no difference. The clocks check counts the 128
spare flops among its 17,852 clock pins.

12.5 Release 1.3
----------------

Release 1.3 was a metal-only change of release 1.2 on its spare cells,
which added CONTROL bit 2, ``reuse_off`` (interface, section 5.2). It is
built from its own commit, df7828c, with its own views. From release 1.4
on, ``reuse_off`` is in the RTL. The bit and its copy
``kept_words_off``, which takes ``test_mode`` at its input, are ordinary
registers on the scan chains (section 8), and the kept-word masks are
ordinary logic. The spares that release 1.3 took, its two flops outside the
chains and its freed inverter therefore have no counterpart in release 1.7.

13 Open items
=============

The open items and listed misses that integration should know of are
given below, with the figures of the layout and the sign-off run of
release 1.7.

=========================================  ==================================
Item                                       State
=========================================  ==================================
throughput below 85% at some strides       listed misses, given in
                                           Hapuku-TRSV tile specification,
                                           section 7.4 (Bank arbiter)
dependency hop above 24 cycles             at ``LANES`` = 2 only, 26 to 32
                                           cycles on rows of five to eight
                                           stored groups that all read the
                                           producer and 32 cycles on
                                           descending chains of sixteen
                                           stored groups, listed misses
                                           (``make repair-test``), given in
                                           Hapuku-TRSV tile specification,
                                           section 7.1 (Pipeline)
``reuse_off`` at 1                         strides phases 19 and 21 stay
                                           6.08 and 16.45 points above their
                                           bound, served by returning words
                                           and merged reads, and no kept
                                           word is used in any lane (``make
                                           reuse-off-test``)
hold at the inputs at FF                   +8.0 ps at the South inputs
                                           and +9.2 ps at the scan inputs
                                           (``make check-views``), and
                                           sign-off reads +8.6 ps at its
                                           worst, from ``ring_in_valid``
                                           (section 5.2)
hold between registers at FF               +11.4 ps (``make check-hold``),
                                           5.4 ps above its limit, and
                                           +11.2 ps in sign-off on the same
                                           path
reset assertion inside the tile            363 ps at SS (``make
                                           check-views``), through nine
                                           repair buffers where release 1.6
                                           had six (242 ps), so the chip's
                                           budget from the source to the pin
                                           falls from 950 ps to 886 ps
                                           (section 5.3), a change that
                                           integration must take
placed cells                               114,958 in sign-off, 114,815 in
                                           the flow without tie cells, 109%
                                           over the upper end of the
                                           specification's estimate (55,000
                                           at four lanes) and above the
                                           project's goal of 80,000 (open
                                           in sign-off)
power at the workload                      56.246 mW in sign-off, above the
                                           project's goal of 54.0 mW (open
                                           in sign-off)
macro timing and power                     typical-only views, estimates
macro layout                               empty cells in the GDS (section
                                           10)
chip bump plan                             not seen, and section 3 states
                                           what the tile assumes
DRC                                        the deck ran on 74 of the die's
                                           368 windows
current density                            not judged
capture mode                               not simulated, not timed
=========================================  ==================================
