.. ===========================================================================
.. 2026-12-25-release-1.4-diagnosis.rst : repair cells and units of release 1.2
.. ===========================================================================

========================================
Release 1.4 diagnosis
========================================

1 Layout read
=============

Release 1.4 is planned as a new layout that removes the cells of release
1.2 that do not serve the function (the release 1.4 plan, and Hapuku-TRSV
design review, findings X1, P1 and P5). Before any setting changes, the repair
cells and the two largest units of the release 1.2 layout were read by
the paths, nets and registers that they serve.

The layout read is a complete build of main at commit 82ca8d2, whose
rtl/ and flow are those of release 1.2, with 89,130 placed cells. Its
worst FF hold over every path end on the routed tile reads +8.5 ps here,
the register-to-register figure of the release. Setup (+49.5 ps at SS)
and sign-off hold (+8.0 ps at FF) are the release's figures and were not
measured again, and the row of this record in runs/runs.csv repeats them.
Its repair class holds 12,708 cells by instance name: 5,777 rebuffers, 4,134 hold buffers, 2,187 remapped gates,
465 input and 118 output port buffers and 27 load-slew cells. The release
record's 2,222 remapped gates include 35 that scripts/cell_classes.py
counts as enable multiplexers, because they feed a register that they
read.

The tables come from ``make diagnose DIAG_BUILD=<build>/trsv_tile``, which
runs three scripts on the build's final netlist, stage DEFs and synthesis
register table:

- ``scripts/repair_paths.py hold`` traces each chain of hold buffers to
  its source driver and its path ends, through logic where a buffer feeds
  logic. ``scripts/hold_ends.tcl`` gives the FF hold slack of every path
  end twice: on the tree stage's DEF with its 1,836 hold buffers taken out
  and placement estimates, which is how the flow saw them before its hold
  repair, and on the routed tile with extracted parasitics.
- ``scripts/repair_paths.py trees`` walks each rebuffer and remapped gate
  back to the first driver that is not a repair cell and groups the cells
  by that source net. A remapped gate with several inputs is the driver
  of its own net.
- ``scripts/unit_registers.py`` groups the registers of a unit by their
  RTL variable and shares out every other cell among the register groups
  that it feeds.

2 Hold buffers
==============

A chain is counted once, under the first class of its paths in the order
macro, port, functional, scan shift, so that it counts as scan shift only
when every path it serves is a scan path. Only 11 chains serve more than
one class. The hold buffers by path class are listed below, with the FF
hold slack of their path ends on the tree stage before repair.

===========  =====  =======  ======  ======  =====  =====  ========  ========  ========
Class        Mode   Buffers  Chains  Paths   Ends   < 0    < 10 ps   Worst     Median
===========  =====  =======  ======  ======  =====  =====  ========  ========  ========
macro        func   736      562     1,260   705    222    366       -22.1 ps  9.0 ps
port         func   1,139    667     702     611    293    432       -40.6 ps  1.6 ps
functional   func   51       40      7,028   1,636  175    307       -20.3 ps  59.8 ps
scan shift   shift  2,208    1,816   1,819   1,819  170    1,012     -13.0 ps  9.3 ps
total               4,134    3,085   10,809  4,337  685    1,813     -40.6 ps  12.0 ps
===========  =====  =======  ======  ======  =====  =====  ========  ========  ========

A path is a (source driver, end pin) pair. Scan paths serve only shift
mode, but the flow's repair and sign-off time their SI checks in
functional mode as well (sign-off's worst hold in func mode ends on an SI
pin). The functional class has few
buffers but many paths, because 40 chains sit on nets that fan out
through logic. Its median slack is that of every end that those cones
reach. The port class is the West and North inputs, whose minimum input delay
is 0 ps. Counting a chain once for each bus that its paths start from,
``nz_data`` takes 802 buffers, ``hdr_data`` 238, ``nz_valid`` 229 and
``miss_rsp_*`` 160. The macro class serves 705 macro inputs, and 1,054 of
its 1,260 paths end on write data pins, with about one buffer an input
where the plan expected two.

The flow put the buffers in at two stages, with the hold margin of 10 ps.
The table below splits the chains by the stage DEF that holds a chain's
first buffer. A chain started at the tree stage can have gained buffers
at the global route stage, which count with it.

=====  ===========  =======  ======  =====  =====  ========  ========
Stage  Class        Buffers  Chains  Ends   < 0    < 10 ps   Median
=====  ===========  =======  ======  =====  =====  ========  ========
cts    macro        519      431     530    178    321       5.5 ps
cts    port         843      441     425    293    398       -7.5 ps
cts    functional   7        3       3      0      2         9.8 ps
cts    scan shift   1,271    901     901    169    869       5.8 ps
grt    macro        217      131     182    46     47        27.9 ps
grt    port         296      226     235    42     83        13.2 ps
grt    functional   44       37      72     0      0         22.3 ps
grt    scan shift   937      915     915    1      140       12.4 ps
=====  ===========  =======  ======  =====  =====  ========  ========

The stage logs read as follows:

.. code-block:: text

   cts  [INFO RSZ-0046] Found 1621 endpoints with hold violations.
   cts  [INFO RSZ-0032] Inserted 1807 hold buffers.
   grt  [INFO RSZ-0046] Found 282 endpoints with hold violations.
   grt  [INFO RSZ-0032] Inserted 2254 hold buffers.

At the tree stage the 1,621 ends found match the 1,590 ends of the tree
stage's chains below the margin. At the global route stage 282 ends were
found but 2,254 buffers went in, and the chains started there reach
1,404 ends. That difference was not explained (section 7).

After repair, on the routed and extracted tile, no end of these chains
is below 10.6 ps. The scan ends have 14.5 ps worst and 25.5 ps median, the
macro inputs 15.3 and 35.1 ps, and the ports 10.6 and 31.8 ps.

3 Rebuffers and remapped gates
==============================

The 5,777 rebuffers and 2,187 remapped gates form 4,645 trees. The table
below gives them by the fan-out of the source net, counted at the loads
after the repair cells.

============  ======  =========  ========
Fan-out       Trees   Rebuffers  Remapped
============  ======  =========  ========
1             875     64         855
2 to 4        933     412        648
5 to 16       1,297   1,420      367
17 to 64      1,301   1,831      277
65 to 256     226     1,041      36
257 or more   13      1,009      4
============  ======  =========  ========

The ten largest trees are listed below. Nine are fan-out that the RTL or
the scan insertion creates, and the tenth (``_13038_``) is a net of 345
loads that was not traced to its RTL signal. None is setup repair on an
ordinary net.

=====  ======  ====================================  ==================================================
Cells  Loads   Source                                What the net is
=====  ======  ====================================  ==================================================
690    14,129  port ``scan_en``                      scan enable of every scan flop and clock gate
117    2,241   ``u_core_reset.u_bypass``             core reset to the synchronous resets
68     513     ``u_cache.write_half``                half-word write mask of the eight banks
34     661     ``u_accum.save_valid[1][1]``          parked-store write enable to the entry flags
34     234     ``u_finish.result_valid[1]``          result bus valid to the lanes, ROB and cache
24     171     ``u_fetch.g_lane[0].u_fifo``          lane 0 FIFO read control
               ``.read_pending``
19     245     ``u_ingress.u_beat_buffer`` logic     load enable of the West beat register
18     395     ``u_accum.save_valid[1][0]``          parked-store write enable to the entry flags
17     345     top-level logic ``_13038_``           a net of 333 fetch-unit loads, not traced further
16     288     remapped gate in the header buffer    load enable of the West header register
=====  ======  ====================================  ==================================================

Next come the bits of the result bus, each with 12 to 16 rebuffers and
about 150 loads, mostly in the lanes. By the RTL variable of the source
register, the result value (``u_finish.u_scale.product``) takes 310
rebuffers, the result row (``row_index``) 137 and its valid 33, so the
result bus holds about 480. The cache write path (``write_value`` 105,
``write_half`` 67), the lanes' ``return_tag`` (141) and ``ref_index``
(107), the issue stage's ``lane_operand`` (183) and the FIFO output
entries (162) follow. By the kind of source, registers (directly or
through their polarity inverter) have 2,660 of the cells behind them,
logic 2,226, remapped gates 2,248 and ports 828 (``scan_en`` 680).

Trees of fan-out 16 or less hold 1,896 rebuffers and 1,870 remapped
gates. These are the repair of ordinary nets.

The stage DEFs show where the cells came from. The placed DEF already
holds 5,783 rebuffers, although the placement stage's own repair put in
60 buffers (repair_design) and 660 less 466 removed (repair_timing). The
rest came from the timing-driven global placement, which kept the buffers
of its repair_design pass:

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 440.651 um^2 (+3.69%)
   [INFO GPL-0100] Timing-driven iteration at 173, virtual: false.
   [INFO GPL-1013] Total timing-driven delta area: 467.73 (+3.92%)

The 5,783 rebuffers of the placed DEF cover 465.4 um2 in the kit's LEF,
the same area. The remapped gates come from the tree stage (1,766, "Rebuilt
1322 cones of logic") and the placement stage (456), both setup repair.

4 Fetch unit and reorder buffer
===============================

The cells of each unit are named by its instance prefix. Repair cells
carry no unit name and are not in these counts. Polarity inverters and
enable multiplexers are counted with the group they feed. Of the other
cells, Alone counts those that feed one group only, and a cell that feeds
several groups is shared out evenly among them (Shared). The clock gate
enables include the unit's clock gates. The largest groups of the fetch
unit (27,420 cells) are listed below.

========================================  ======  =========  ========  =====  =====  ======
Group (``u_fetch``)                       Cells   Registers  Polarity  Mux    Alone  Shared
========================================  ======  =========  ========  =====  =====  ======
``g_lane[*].u_buffer.slot_operand``       8,400   768        130       0      5,041  2,461
``g_lane[*].u_buffer.kept_word``          6,201   2,048      74        0      2,290  1,788
``g_lane[*].u_buffer.state``              2,029   72         107       5      501    1,344
clock gate enables                        1,546   0          89        0      472    708
``g_lane[*].u_buffer.kept_tag``           1,045   320        52        310    155    208
``g_lane[*].u_buffer.slot_value``         896     768        121       0      7      0
``u_arbiter.cache_read_word``             877     56         27        0      366    428
``g_lane[*].u_fifo.out_entry``            787     206        207       0      206    168
``g_lane[*].u_buffer.return_valid``       776     16         27        0      16     718
``g_lane[*].u_buffer.ref_index``          772     264        18        210    237    43
other 51 groups                           4,090   1,023      459       176    915    1,517
========================================  ======  =========  ========  =====  =====  ======

The largest groups of the reorder buffer (15,421 cells) are listed below.

========================================  ======  =========  ========  =====  =====  ======
Group (``u_rob``)                         Cells   Registers  Polarity  Mux    Alone  Shared
========================================  ======  =========  ========  =====  =====  ======
``u_store.entry_kind``                    5,323   1,024      1,033     508    2,592  166
``u_store.entry_resolved``                4,055   1,024      1,001     1,014  858    158
``u_replay.slot_operand``                 926     128        5         0      783    11
``u_store.group_word``                    790     256        0         0      137    397
``u_store.read_resolved``                 616     4          2         3      605    2
parked-store macro inputs                 600     0          13        0      572    16
``u_issue.lane_value``                    589     128        128       0      128    206
``u_issue.lane_operand``                  540     128        79        0      130    203
other 59 groups                           1,980   489        101       57     736    535
========================================  ======  =========  ========  =====  =====  ======

5 What the tables show
======================

Hold buffers come out through the scan paths and the margin. Scan shift
paths take 2,208 of the 4,134 buffers, one chain for nearly every scan
end that has one. Before repair only 170 of those 1,819 ends were below
0 ps and 1,012 below the 10 ps margin, with a median of 9.3 ps, and after
repair their median is 25.5 ps. The 937 scan buffers of the global route
stage went to ends that the tree stage timed at 12.4 ps median, so the
move from placement estimates to global routes, not a violation, put
them in. Reordering each chain within its clock-tree leaves (design
review P5) takes the skew off these paths, and a margin of 6 ps plus the
measured gap (P1) leaves out the ends between that margin and 10 ps. The port class
(1,139) rests on the 0 ps minimum input delay of the West inputs, and the
macro class (736) on the macros' hold, about one buffer an input.

The rebuffers are mostly electrical repair from global placement, not
setup repair. 5,150 of the repair cells in the trees were already in the
placed DEF, and the placement stage's timing-driven pass kept them at an
overflow of 0.18 with ideal clocks. The largest trees are the scan enable
(690 cells), the core reset (117) and the RTL's high fan-out nets: the
result bus (about 480 over its bits), the cache write mask and data, the
parked-store write enables and the ingress load enables. Trees of fan-out
65 or more hold 2,050 rebuffers. The result bus alone holds about 480,
which clones of the result register loaded in the same cycle would serve
(release 1.4 plan). The 3,766 cells on nets of fan-out 16 or less,
1,870 of them remapped gates, are the part that the repair margins of the
tree and global route stages can change.

In the fetch unit the operand slots and the kept words hold 14,601 of the
27,420 cells, and in the reorder buffer the parked store's two flag arrays
(``entry_kind`` and ``entry_resolved``) hold 9,378 of the 15,421 cells,
with 2,034 polarity inverters and 1,522 enable multiplexers of their own.
Those four groups are the next items by size.

6 Checks of the scripts
=======================

``make diagnose-faults`` gives each script a bad input and requires it to
stop with its message. It passed on this build:

.. code-block:: text

   trees_truncated: failed as it must: truncated.v: no endmodule, the netlist is cut short
   hold_unknown_kind: failed as it must: repair_paths: repair cell of unknown kind: split10 (BUFx3_ASAP7_75t_R)
   hold_bad_slack: failed as it must: repair_paths: hold_slack.txt:5: slack not understood
   trees_truncated_def: failed as it must: repair_paths: truncated.def: no complete COMPONENTS section
   units_missing_register: failed as it must: unit_registers: register u_rob.east_row[0]$_DFFE_PP_ is not in registers.tsv
   units_truncated: failed as it must: truncated.v: no endmodule, the netlist is cut short
   hold_ends_missing_def: failed as it must: [ERROR ORD-0003] missing.def does not exist.
   hold_ends_truncated_def: failed as it must: ERROR (DEFPARS-6002): Incomplete def file.

The netlist reader (scripts/netlist.py) read a netlist cut at a statement
boundary as a smaller design. It now stops on a netlist without
``endmodule``, which the first case shows. The first run of
``scripts/hold_ends.tcl`` passed its instance list to remove_buffers as
one argument, which then took out all 6,321 buffers of the DEF. The script
now checks that exactly the hold buffers went.

7 Not done or not checked
=========================

- The slack before repair is that of the tree stage, timed at FF only on
  placement estimates. The global route stage repaired on its own
  parasitics at both corners, which were not rebuilt, so the chains that
  it started (1,494 buffers) are compared with the tree stage's figures
  only.
- The global route stage reports 282 ends below the margin and inserts
  2,254 hold buffers, while its chains reach 1,404 ends. Whether the
  repair counts ends at one corner only, or buffers ends that its own
  insertions pushed below the margin, was not found.
- An end's slack is its worst over every path to it, not only the
  buffered path.
- The net ``_13038_`` and the other logic sources (2,226 repair cells)
  were not traced to their RTL signals.
- Repair cells carry no unit name, so section 4 leaves them out. The
  units' repair cells are in section 3 by source.
- No setting was changed and no layout was built.
