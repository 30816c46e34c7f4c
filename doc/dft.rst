.. ===========================================================================
.. dft.rst : scan shift and reset simulations of the netlist
.. ===========================================================================

========================================
Hapuku-TRSV scan and reset simulations
========================================

1 Design
========

The tile has full scan with eight chains, seven on ``core_clk`` and one on
``ring_clk``, as the Hapuku-TRSV tile specification gives in section 6.4.
The flops are swapped for ``SDFHx*`` scan flops after the floorplan and
stitched by location after global placement. Once the clock tree is built,
each chain is reordered within itself, with its members and both end flops
kept, so that neighbours share a clock leaf where they can (Hapuku-TRSV
implementation flow, section 5). The four flops of the two ``reset_sync``
instances have asynchronous controls and stay off the chains. Every other
flop is on a chain, among them the two of CONTROL bit 2 (``reuse_off`` and
its copy ``kept_words_off``, which the lanes read).
ASAP7 scan flops have a QN output only, and each flop feeds the next from
its QN, so every stage of a chain inverts. A chain of odd length therefore
delivers the complement of what entered it.

Two gate-level simulations cover what sign-off does not. The first shifts a
pattern through every chain. The second starts the tile from an unknown
state, applies both resets and checks that the control outputs are known
afterwards. Both run the stitched netlist with the kit's Verilog cell models
and the project's own macro models in ``sim/``, with no cell delays, in a
four-state simulator.

The chains of the final netlist of release 1.7 are listed in the next
table. The final stage traces every chain on the routed netlist and writes
the chain report ``final/scan_chains.txt`` beside it, from which the
lengths and end flops are read. Flop names are given without the suffix
that synthesis appends.

=====  ==========  ======  ==========  ==================================================
Chain  Clock       Flops   Polarity    First flop, last flop
=====  ==========  ======  ==========  ==================================================
0      core_clk    2,509   inverted    u_ingress.current_left[31],
                                       u_ingress.current_left[30]
1      core_clk    2,509   inverted    u_rob.u_replay.slot_value[9][16],
                                       u_rob.u_store.group_word[3][44]
2      core_clk    2,509   inverted    u_rob.u_store.group_word[1][33],
                                       u_rob.u_store.group_word[1][32]
3      core_clk    2,509   inverted    u_accum.held_sum[2][3],
                                       u_accum.held_sum[4][15]
4      core_clk    2,509   inverted    g_four_lanes.g_lane[0].u_lane.u_mul.inf_q,
                                       g_four_lanes.g_lane[0].u_lane.u_mul.nan_q
5      core_clk    2,509   inverted    u_tree.u_low.exponent_q[0],
                                       u_tree.u_low.sum_q[6]
6      core_clk    2,507   inverted    u_finish.u_scale.low_sticky_q,
                                       u_finish.u_scale.top_q[0]
7      ring_clk    141     inverted    u_ring.ring_out_data[4],
                                       u_ring.ring_out_data[3]
=====  ==========  ======  ==========  ==================================================

The order within each chain is given in the next table, as leaf changes
(neighbours on different clock leaves) and the Manhattan length from flop
to flop, for the stitch after global placement and for the final netlist.
The figures come from the chain reports of the tree stage and the final
stage.

=====  ==================  ==================
Chain  Stitch order        Final order
=====  ==================  ==================
0      2,113, 6,416.8 um   186, 5,223.7 um
1      2,259, 6,978.6 um   226, 5,887.5 um
2      2,031, 7,115.6 um   196, 6,216.3 um
3      2,016, 8,053.7 um   242, 5,286.0 um
4      1,748, 8,718.8 um   210, 5,503.3 um
5      1,700, 7,400.6 um   147, 4,732.1 um
6      1,653, 7,221.9 um   122, 4,435.4 um
7      62, 296.9 um        13, 266.8 um
=====  ==================  ==================

2 Scan shift simulation
=======================

2.1 Stimulus
------------

The netlist is held in shift mode (``test_mode`` = 1, ``scan_en`` = 1) with
both reset pins high and every functional input at 0. The core chains are
shifted first with ``core_clk`` at 10 ns and ``ring_clk`` held low. The ring
chain follows with ``ring_clk`` at 10 ns and ``core_clk`` held low. Each
chain receives random bits for its length plus 64 cycles, so that 64 bits
leave it. Inputs change while the clock is low and outputs are sampled a
quarter period after the rising edge.

2.2 Checks
----------

All registers start unknown, so a chain shows X at ``scan_out[k]`` until its
first bit arrives. The rules that the testbench applies after edge e of a
chain of length L, with b(i) the i-th bit driven into ``scan_in[k]``, are
given in the next table.

======================  =====================================================
Signal                  Expected value
======================  =====================================================
scan_out[k], e < L      X
scan_out[k], e >= L     b(e - L), inverted when L is odd
first flop QN           inverse of b(e - 1)
last flop QN            the value expected at scan_out[k]
other domain's output   unchanged while its clock is held low
======================  =====================================================

The X rule fixes the length from below and the pattern fixes it from above.
The first and last flops are the ones that the stitching report names, read
through hierarchical references. A chain that moves on the wrong clock
fails the last rule. An odd number of inverters added to a chain by repair
would change its polarity and also fails.

2.3 Running
-----------

``make scan-shift`` runs ``scripts/scan_shift.tcl``, which reads the chain
report and writes a package with the lengths and a module with the probes
of the first and last flops, and then runs the testbench
``scripts/scan_shift.sv``. It fails on any broken chain, and also when the
report does not list eight chains or names a flop that the netlist lacks.
The results are written under ``build/dft/scan_shift/``.

``make scan-shift-fault`` writes a copy of the chain report with chain 3
one flop shorter than the netlist holds, under
``build/dft/faults/chain_short/``, and runs the same testbench on it. The
target passes only when the shift fails there, so a chain report that no
longer matches its netlist cannot pass the shift.

3 Reset simulation
==================

3.1 Stimulus
------------

The netlist is held in functional mode (``test_mode`` = 0, ``scan_en`` = 0)
with ``core_clk`` at 1.25 ns and ``ring_clk`` at 10 ns from time 0. Every
register and memory starts unknown. For the first 10 ns the reset pins and
the valid and ready inputs are unknown too. Both resets are then asserted
together for 40 ns, the specification's minimum length, and released. The
valid inputs go to 0 and the ready inputs to 1 when the resets are
asserted, because the partners are reset by ``core_rst_n`` at chip level.
Data inputs and ``scan_in`` stay unknown throughout.

3.2 Checks
----------

For 400 ns after the release, every control output is sampled on both
edges of both clocks and must be 0 or 1. The outputs are ``hdr_ready``,
``nz_ready``, ``sol_valid``, ``miss_req_valid``, ``miss_rsp_ready``,
``ring_out_valid`` and the eight bits of ``scan_out``. The testbench lists
each output with its last value, the number of unknown samples and the time
of the first.

3.3 Running
-----------

``make reset-sim`` runs the testbench ``scripts/reset_sim.sv`` on the same
netlist and writes its results under ``build/dft/reset_sim/``. It takes
under a second.

4 Options
=========

Both targets take the placed netlist by default and rebuild placement when
it is out of date. The variables in the next table select another netlist.

===============  ===============================  =============================
Variable         Default                          Content
===============  ===============================  =============================
DFT_STAGE        build/trsv_tile/place/           database that make brings up
                 3_place.odb                      to date first
DFT_NETLIST      build/trsv_tile/place/3_place.v  netlist under test
DFT_CHAINS       build/trsv_tile/place/           chain report
                 scan_chains.txt
===============  ===============================  =============================

``make signoff`` runs ``scan-shift``, ``scan-shift-fault`` and
``reset-sim`` on the final netlist, with ``final/6_final.odb``,
``final/6_final.v`` and ``final/scan_chains.txt``. That report is traced
on the routed netlist itself, after the chains were reordered, so it
describes the netlist under test rather than the stitch of placement.

The kit ships Verilog models for RVT cells only. The LVT and SLVT models are
made at run time under ``build/dft/cells/`` as renamed copies, since the
three flavours have the same functions.

5 Results
=========

5.1 Final netlist
-----------------

The results of ``make signoff`` on the final netlist of release 1.7
(clean checkout of commit 873e98f) are given in the next table.

============  ======  =========================================================
Target        Result  Detail
============  ======  =========================================================
scan-shift    pass    all eight chains shift with the lengths and polarities
                      of section 1, no fault in any chain
reset-sim     pass    all 14 control outputs are known after reset, with no
                      unknown sample
============  ======  =========================================================

The first reset run, on the placed netlist before release 1.0, failed:
every bit of ``scan_out`` stayed X after reset, because each port carried
the QN of its chain's last flop in functional mode, and chains 0 to 6 end
on datapath registers without a reset. The RTL ties ``scan_out`` low. The
stitch now ends each chain in an AND gate with ``test_mode``. The lines
below are from the runs on the final netlist.

.. code-block:: text

   scan_shift: chain  clock     length  polarity  faults
   scan_shift:     6  core_clk    2507  inverted       0
   scan_shift:     7  ring_clk     141  inverted       0
   SCAN SHIFT PASS
   reset_sim: hdr_ready       1                    0                   -
   reset_sim: scan_out[0]     0                    0                   -
   RESET SIM PASS

5.2 Faulty inputs
-----------------

Each check was run once on a faulty input made under ``build/dft/faults/``.
The short chain runs in every ``make signoff``. The other inputs were run
on the placed netlist before release 1.0, when each core chain held 1,557
flops. The results are given in the next table.

=================================  ==========================================
Input                              Result
=================================  ==========================================
chain 3 reported one flop short    fail, 54 faults on chain 3, where the
(``make scan-shift-fault``, final  report's 2,508 flops lead the testbench
netlist of release 1.7)            to expect true polarity; the other seven
                                   chains shift without a fault
SI of one flop tied low            fail, chain 1 shows 0 where X is expected
(u_fetch.g_lane[3].u_buffer        63 edges before its length, 186 faults
.slot_value[4][14])
chain 7 reported on core_clk       fail, the first flop never moves
RESETN of both u_core_reset flops  fail, hdr_ready, nz_ready, sol_valid and
tied high, scan_out gated          miss_req_valid are X after the release
=================================  ==========================================

5.3 Not covered
---------------

Capture mode (``test_mode`` = 1, ``scan_en`` = 0), each reset alone, and
random start states are not simulated here. Cell delays and timing checks
are off, so hold on the shift paths is left to static timing.
