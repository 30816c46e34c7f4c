.. ===========================================================================
.. 2026-12-22-first-placement.rst : first placement of the complete RTL
.. ===========================================================================

========================================
First placement of the complete RTL
========================================

1 Run
=====

The complete RTL was synthesized at SS, floorplanned at 52% and placed with
scan chains, in 4 minutes for the whole CI flow on 6 threads. Placement
timing is at SS in functional mode with ideal clocks, 5% OCV and 35 ps of
setup uncertainty.

2 Cell count
============

Synthesis gave 69,474 cells and 18 macros, of which 11,043 are registers.
The count by unit is given below, against the specification's estimate of
45,000 to 55,000 placed cells at four lanes.

===================  ==================================  ========  =========
Unit                 Instances                           Cells     Registers
===================  ==================================  ========  =========
ingress and fetch    u_ingress, u_fetch                  22,382    3,897
solved-value cache   u_cache                             345       64
reorder buffer       u_rob                               16,066    3,182
arithmetic           g_four_lanes, u_tree, u_accum,      22,703    2,868
                     u_finish
miss port            u_miss                              2,396     665
ring and crossing    u_ring, u_csr, u_cdc, resets        1,619     366
top level            trsv_tile                           3,981     0
total                                                    69,492    11,043
===================  ==================================  ========  =========

The total includes the 18 macros. It is 26% above the estimate's upper end.
14,257 of the cells are INVx1, most of them after a register: the scan
flops have only a QN output, and synthesis keeps every register's own value
so that registers pair by name with the RTL. Without those inverters the
count is about 58,000. The operand buffers of ``u_fetch`` and the parked
store of ``u_rob`` hold most of the registers. The SLVT share is 6.6%
(LVT 14.5%, RVT 78.9%).

2.1 Choice of LANES
-------------------

``LANES`` was synthesized at both values of its range. The counts are given
below, with the latency run of the testbench at each value; the two-lane
run used a scratch copy of the top level with the default changed, because
the testbench never overrides a parameter.

=====  ======  =========  ===============================================
LANES  Cells   Registers  Latency run
=====  ======  =========  ===============================================
4      69,077  11,041     22 cycles, passes the bound of 24
2      66,156  11,013     25 cycles, fails the bound of 24
=====  ======  =========  ===============================================

Two lanes remove two multipliers, 4% of the cells, and leave the count 32%
above the estimate's upper end; they also halve the peak and miss the
latency bound, because rows of several beats queue behind the halved issue
rate. ``LANES`` is therefore kept at 4. The count stays over the estimate
with either value; most of the difference is the operand buffers, the
parked-store state and the inverters after the scan flops.

3 Failing paths
===============

Before timing repair the worst slack was -70.8 ps and the total -3,972 ps
over 183 endpoints. The failing endpoints by unit are listed below, with the
cells on the worst path of each group.

=======================  =========  ==========  =====  ====================================================
Units                    Endpoints  Worst (ps)  Depth  Worst path
=======================  =========  ==========  =====  ====================================================
u_fetch to u_rob         46         -70.8       21     g_lane[0].u_buffer.head_slot[2] to
                                                       u_store.group_word[1][12]
u_rob to g_four_lanes    54         -55.5       24     u_issue.lane_value[67] to u_mul.top_q[26]
u_finish to u_finish     20         -55.2       22     scale_d[1][4] to u_scale.top_q[16]
u_rob to u_rob           6          -34.8       21     u_store.read_pointer[1] to store bank ce_in
u_fetch to u_fetch       34         -34.5       29     g_lane[3].u_buffer.state[3][1] to
                                                       g_lane[1].u_buffer.state[2][0]
u_ingress to u_fetch     8          -29.2       27     current_left[17] to g_lane[3].u_fifo.out_entry[38]
u_accum to u_accum       11         -19.9       26     combine_stream_bypass[1] to
                                                       u_stream_combine.sum_q[22]
u_tree to u_accum        3          -13.7       24     u_top.sum[11] to u_stream_loop.sum_q[27]
u_accum to u_finish      1          -6.1        29     total_replay[1] to u_row_sum.sum_q[24]
=======================  =========  ==========  =====  ====================================================

The worst path decodes the operand buffer head in ``u_fetch`` and then
drives the write enable of 14 store words in ``u_rob``. Placement left an
INVx1 on that enable with 17 fF of load and a 220 ps slew:

.. code-block:: text

   14   34.2   75.9   41.0  925.4 v u_rob.u_store._16816_/Y (AND2x4_ASAP7_75t_SL)
   10   17.3  219.5  145.2 1070.5 ^ rebuffer4536/Y (INVx1_ASAP7_75t_L)
   17   23.3  108.3   77.1 1147.7 ^ rebuffer4541/Y (BUFx3_ASAP7_75t_L)
                             -70.8   slack (VIOLATED)

The multiplier paths from ``u_issue.lane_value`` and the scaling multiplier
in ``u_finish`` each spend about 1,000 ps in their first stage, most of it
in the partial-product and carry-save rows.

4 Fix
=====

Placement now repairs setup with no margin after legalization, and
legalizes again. The repair removed 571 buffers, inserted 850, resized 26
cells and rebuilt 1,000 logic cones. The placed netlist still proves equal
to the RTL, in 22 s.

=====================  ==========  =========
Figure                 Before      After
=====================  ==========  =========
worst setup slack      -70.8 ps    +48.4 ps
total negative slack   -3,972 ps   0 ps
worst hold slack       +7.8 ps     +7.8 ps
cell and macro area    17,119 um2  17,157 um2
=====================  ==========  =========

After repair 25 endpoints lie within the placement margin of 60 ps. They
are the ones that the tree and routing will reach first, and the RTL can
shorten them:

- ``u_fetch``: operand buffer state to state across lanes, 33 cells deep
  (+48 ps).
- ``u_rob.u_issue.lane_value`` into the lane multipliers, 23 cells (+53 ps).
- ``u_finish`` scaling multiplier, first stage, 23 cells (+53 ps).
- ``u_accum.total_replay`` into the final subtract, 27 cells (+55 ps).

5 Not checked
=============

Hold is not repaired before the tree, and the clocks are ideal. DRC is not
run before routing, so the table of runs leaves that column empty.
