.. ===========================================================================
.. design_review.rst : review findings against the plan
.. ===========================================================================

========================================
Hapuku-TRSV design review
========================================

1 Scope
=======

The architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan. Each finding below comes with the case
that fails, its severity, the change made to the plan or the reason for
none, and the test or run that covers it. Findings R1 to R10 come from the
first review and S1 to S4 from a second reading of the plan. Findings T1 to
T6 come from a review of the frozen RTL, its run records and layout, and
U1 to U3 from a review of release 1.0. Findings V1 to V8 come from a
review of release 1.1 and W1 to W5 from a review of the plan for release
1.2. Findings X1 to X6 come from a review of release 1.2, Y1 to Y5 from a
review of the plan for release 1.3, P1 to P5 from a review of the plan for
release 1.4 and Z1 to Z4 from a review of release 1.3. Each change they caused to the RTL names its item in its commit. Test names are
runs of the tile testbench (``+test=NAME``) and the cases of the same name
in tests/cases, unless a model or flow run is named.

2 Findings
==========

The findings are listed in the table below.

====  ==========================================  ========  ==================================  ========================
Item  Failing case                                Severity  Fix or reason for none              Test or run
====  ==========================================  ========  ==================================  ========================
R1    Rows of 16 nonzeros on columns r-48 to      serious   Classes are taken per group. A      workload (near phase),
      r-33, all long solved: near slots were                parked group whose operands are     replay
      parked one by one while the beat also                 present at issue is summed in the
      streamed, so every beat used the lanes                stream into the parked loop; only
      and the store twice (50% of peak).                    groups still waiting are stored.
R2    Row 99 (one nonzero at column 98) and row   serious   Replay takes one row at a time,     replay, pipeline model
      100 (group 0 at column 90, group 1 at                 oldest first, groups in stream
      column 99): replay in readiness order                 order, with the row's parked-loop
      deadlocked, or summed out of group order              state stored with its groups.
      ((t2 + t4) + t0 against (t0 + t2) + t4).
R3    Rows of 17 nonzeros packed one row per      serious   A row starts at slot 0 or 2, the    workload (17 and 21
      beat set reach 85.0% before arbitration               first free half beat, so a row      phases)
      loss and 82.5% after it.                              loses at most two slots.
R4    Row 3050 waits on column 3000 and a miss;   serious   A producer is done if it is older   replay, message model
      row 3064 takes slot 56 and clears the                 than the oldest row in flight, or
      done bit, so row 3050 waits forever.                  its slot holds it and the done bit
                                                            is set.
R5    Columns r-64k, k = 1 to 16, all in one      moderate  Bank map with exclusive OR of       workload (stride
      bank under bank = c[3:1]: 25% of peak.                three column fields (see S4).       phases)
R6    Sixteen misses outstanding at a core        serious   core_rst_n also resets the          resets, errors
      reset: the fabric still owes them and                 partners' channel state; a stray
      every later response is matched 16                    response or a wrong echo is
      behind; a half-taken row's beats are read             dropped and flagged.
      as the next row's.
R7    Toggle handshake after an odd number of     serious   Four-phase level handshake left     ring, resets
      accesses: a core reset replays the last               idle at 0 by either reset; the
      command or completes a new one with stale             core side waits to see the request
      data.                                                 low after its reset; core-in-reset
                                                            status gives a not-ready response.
R8    Rows 0 to 999 then header 5000: column      moderate  Integration rule: a value sent      restart
      999 becomes a miss about 3 cycles after               East is readable through North
      x(999) left East.                                     before the fabric answers a later
                                                            miss for it.
R9    Lane FIFOs stacked with a cache bank above  moderate  The lane FIFOs form the only west   first floorplan run
      and a store bank below need 187.6 um                  column; cache pairs and the store
      against 124 um of height.                             stand east of its channel.
R10   Columns 1,985 to 2,048 rows back go to the  moderate  Superseded by S3: the far limit is  misses (limit cases),
      miss port at 25% of peak.                             2048.                               workload (band phase)
S1    Row 99 ends in slot 1 and the next header   serious   A row is taken half beat by half    short, restart
      is row 200, a new window: the tile either             beat. The first half proceeds with
      waits for a header held behind row 99, or             the current header alone; the
      loses or misreads the second half.                    second half waits for the next
                                                            header. A new-window row starts at
                                                            slot 0 of a new beat, and the
                                                            row-fetch unit leaves a half
                                                            unused only before a new window
                                                            or at the end.
S2    Row 99 leaves the ROB for the East          serious   A row retires only when its value   restart (East held low
      register while sol_ready is low; header               has transferred on East; the        at the new window)
      200 starts a window and requests column               new-window header waits for that.
      99 before x(99) was sent East.
S3    Rows with 16 operands 2,033 to 2,048 rows   serious   The far limit is 2048. Far          workload (band phase),
      back are all misses: one request a cycle,             operands, also those of groups      misses, message model
      25% of peak, although every operand is                that are stored, are read from the
      solved and among the last 2,048 results.              cache in stream order and stored
                                                            as values, so row c + 2048 cannot
                                                            rewrite slot c before every reader
                                                            has read it.
S4    Columns 0, 18, 36 ... 270: twelve words     moderate  Bank map c[3:1] xor a*c[6:4] xor    workload (strides 14,
      from bank 0 per row under the exclusive               a^2*c[9:7] in GF(8). Worst case     16, 18, 32, 64, 128)
      OR map, 33% of peak.                                  over every base for strides 14
                                                            and 18 is 5 words in one bank per
                                                            16 columns.
T1    Row r (odd) writes x(r) into half 1 of      serious   The cache writes from a register    collide (seeds 1-3),
      word W while a later row reads x(r-1) from            one cycle after the result bus. A   every bench run with
      half 0: correct only because the macro                lane candidate or replay read of a  undefined-word macro
      model kept the unwritten half on its read             column with the same c[10:1] as     models, make bench-sim
      port. With models that give an undefined              the row on the bus is held one
      word, 10 of 12 runs failed.                           cycle (section 7.9).
T2    The operand buffer indexed six-entry        moderate  Every code of the 3-bit head        synthesis log (no
      arrays with a 3-bit head pointer: x in                pointer names one of the eight      SV-276), make equiv and
      simulation, and the equivalence job took x            entries, so no state selects past   equiv-final
      as don't care.                                        an array. The equivalence job has
                                                            no golden_x.
T3    Sign-off's register comparison paired 856   serious   The operand buffer's return_*       sign-off rtl
      registers wrongly: its RTL reader names a             register arrays are declared as
      two-dimensional unpacked array as one flat            one-dimensional arrays of packed
      vector.                                               words, which the reader names as
                                                            synthesis does.
T4    Rows of 16 at strides 10, 12 or 20 from     moderate  No change. No candidate map keeps   strides
      some bases put 8 words into one bank                  every stride that now reaches 85%
      under the GF(8) map (about 50% of peak).              and raises the worst case (section
                                                            3). The worst strides are measured
                                                            and listed as misses.
T5    Mutants 3, 32 and 101 of the bank arbiter   moderate  Unit bench of the arbiter from      make unit, make unit-
      survived on a performance argument only.              section 7.4 (priority, merged       mutants
                                                            grants, tie-break, reset).
T6    Reset runs started from zeros or unknowns   moderate  Runs of resets and ring from a      make bench-sim;
      only, never from a random start state.                random start state of the tile,     tb/README.rst maps each
                                                            three seeds each.                   reset rule
U1    The map study rejected (c[3:1] + 5*c[6:4]   serious   Maps ranked by the points below     strides (every point
      + 7*c[9:7]) mod 8, which bounds 45 of 192             85%, then the lowest bound, then    that the adopted map
      stride points below 85% against 135,                  the measured worst points, over     bounds below 85%, and
      because it loses 72/16, 26/32 and 36/32.              wider families. Adopted (c[3:1] +   the seven strides of
                                                            c[8:6]) mod 8: 18 of 223 points     1.0), make bench-sim;
                                                            below 85% against 138 (section 3).  model/bank_map.py
U2    Neighbouring rows at a stride read the      moderate  Each lane keeps its last eight      strides; make unit
      same words, and the strides figures lie               cache words, coherent with the      (operand buffer bench);
      above the bound only where reads merge                cache, and resolves entries of      collide and workload in
      in the arbiter (stride 125: 42.40%                    kept or returning words without a   the sign-off bench
      measured, 40.0% bound).                               bank read (specification, section
                                                            7.3).
U3    The routed picture drew a few hundred       minor     make picture-layers draws M1 to     doc/layout_layers.png
      wires of 77,000 cells, so routing density             M7, together and one panel a
      and channel use could not be judged.                  layer, at 0.16 um a pixel.
V1    Clock gating covered the miss table only:   serious   Synthesis gates register sets of    make check-clock-gating
      8,840 of 13,712 flops took their D from a             16 bits or more that the RTL        (share, and every
      gate that read their own output, and were             writes under one enable (420        ungated group of 8 bits
      clocked every cycle.                                  gates); each ungated group of 8     or more with its
                                                            bits or more is listed with its     reason); make
                                                            reason. RTL unchanged.              cell-classes; sign-off
                                                                                                power, clocks, gatesim
V2    One INVx1 after each QN-only flop (11,864   moderate  Not removed. Synthesis kept them    make cell-classes
      polarity inverters in synthesis).                     with or without same polarity,      (polarity class); run
                                                            the register-keeping settings,      record Release 1.2
                                                            kept hierarchy, and at higher
                                                            effort. Gating took 4,323 of them
                                                            away with the enable loops.
V3    Pins were placed from the netlist, bits     serious   A committed pin plan, placed by     make check-pins (fails
      interleaved, and 587 of 596 pins moved                the floorplan from it; scan         on a moved pin), in CI
      between releases.                                     chains start and end at their       and make signoff
                                                            planned pins.
V4    The SS timing view read input setup up to   serious   The view sessions time gate         make check-views at SS
      21.7 ps below the routed tile.                        inputs one by one, as sign-off      and FF
                                                            does (joint input switching off).
V5    The strides case avoided only the words     moderate  25 more phases whose rows share     strides (50 phases),
      of the two rows before, not the kept                  no word with the last 18 beats;     make bench-sim, make
      words.                                                both figures listed.                bench-verilator
V6    Scales fitted on the first 1.1 layout;      minor     Scales fitted again on the layout   make check-correlation;
      the two sink counts differed (13,619                  before release 1.2; the view        make check-clock-tree
      against 13,601).                                      check counted 18 macro clock pins   and check-views
                                                            twice, and both now count each
                                                            pin once.
V7    No spare cells for a metal-only change.     moderate  64 spare groups of 15 cells on a    sign-off structure,
                                                            12 x 8 grid, fixed, inserted        clocks, equiv and rtl;
                                                            after stitching, flops on           scan shift; finish
                                                            core_clk leaves.                    stage spare check
V8    The README named sign-off placement for     minor     Each README figure names its run    README against
      96,528 cells, the flow's count without                and counter.                        report.json of the
      the 349 tie cells (sign-off: 96,877).                                                     release run
W1    One-bit gates leave trees unbuilt and       serious   Sets of 16 bits or more only;       sign-off clocks and
      cost more than their multiplexers.                    every gated net gets a tree.        electrical; gating
                                                                                                report
W2    A gate on a valid that the RTL does not     serious   Synthesis gating on the RTL's own   sign-off mutants on the
      use as an enable leaves an uncatchable                enables; the RTL is unchanged.      unchanged RTL
      mutant.
W3    Storing complements fails equivalence.      serious   Registers keep the RTL polarity.    make equiv, sign-off
                                                                                                equiv and rtl
W4    Spare flops with tied clocks are            serious   Spares come after stitching,        make flow-checks;
      unclocked, and spares at the scan swap                flops on core_clk.                  sign-off structure,
      become scan flops.                                                                        clocks; scan shift
W5    The stitcher placed the scan pins again,    moderate  Scan pins in the plan; the          make check-pins on two
      and ring in and out sat together.                     stitcher starts and ends at them;   builds
                                                            ring_in west, ring_out east.
X3    Sign-off's rtl item proved 13,407 of        minor     make rtl-points sums the item's     signoff run --only rtl
      13,712 registers and 2,292 of 2,332 macro             points.txt by unit and group. All   on release 1.2, then
      inputs, and the 345 points left to its                345 are undecided: 157 lane FIFO    make rtl-points
      random runs were not read.                            output stage and pointer bits, 112
                                                            multiplier and 28 scale product
                                                            bits, 6 adder sum bits, 2 ingress
                                                            bits and 40 lane FIFO macro write
                                                            inputs.
X4    make check-views counted the FF budgets     minor     The check takes the rising-edge     make check-views on
      from spare_g8_4_dff_0, the register that              register, spares, clock gates and   release 1.2, both
      the SDC picked nearest the mean arrival; a            macros left out, whose late         corners
      metal-only change may rewire a spare.                 arrival lies nearest their mean,
                                                            and fails on a named spare or when
                                                            none is left (integration notes,
                                                            section 4).
X5    The strides run prints FIGURE               minor     scripts/strides_figures.py names    make bench-sim, make
      stride_S_N_pct for both phases of a point,            each phase once                     bench-verilator
      and a changed case did not rerun make                 (stride_S_N_reuse_pct,
      bench-sim.                                            stride_S_N_denied_pct) by the
                                                            case's phase order, and fails on a
                                                            repeated phase or a line that does
                                                            not parse. Every bench run depends
                                                            on the case files.
X6    make power-groups read its table under      minor     The target reads                    make signoff from a
      build/trsv_tile/signoff, while sign-off               power/instances.tsv under           clean checkout of
      writes build/signoff/NAME, so make signoff            build/signoff/NAME.                 df7828c: power-groups
      failed.                                                                                   passes on both layouts
X1    12,708 repair cells while sign-off reads    moderate  Release 1.4: the placer keeps no    make diagnose, make
      +49.5 ps of setup.                                    buffers of its own (5,783 at 1.2)   cell-classes (run record
                                                            and chains are reordered after      Release 1.4)
                                                            the tree; 7,717 repair cells.
X2    6,999 polarity inverters stay.              moderate  Release 1.4: AO32x1 with a doubled  make cell-classes, make
                                                            pin on the true value was the       equiv, sign-off equiv
                                                            cause; barred in synthesis, 5,986   and rtl (run record
                                                            stay (read in both polarities or    Release 1.4)
                                                            with no gate to fold into).
Y1    A gate on the kept-hit part of the reuse    serious   The valid bit of every kept word    make reuse-off-test:
      flag leaves a kept word in the operand                is masked to each reader, 8 places  count 0 in every lane
      when the word also returns.                           in each of the 4 lanes.             at reuse_off 1
Y2    Results alone cannot show the bit.          serious   Strides fall and recovery, a        make reuse-off-test,
                                                            per-lane kept-word count, and       make reuse-off-mutants
                                                            mutants of the patch.               (4 of 4 caught); phases
                                                                                                19 and 21 a listed miss
Y3    The plan bounded the write by core_clk      serious   The interface's rule of 8           make reuse-off-test
      cycles.                                               ring_clk cycles is quoted.          from 8 ring_clk edges
                                                                                                after the write
Y4    Rerouting the touched nets moves their      serious   Every untouched net is held as      sign-off frozen: 141
      neighbours and clock trunks.                          special wires while the 140         nets rerouted, 0 cells
                                                            touched nets are routed.            changed; hold FF +8.0
                                                                                                ps
Y5    A non-scan flop at 1 or X leaves the        serious   Effective value reuse_off and not   mutant test_mode_dropped
      kept-word logic untested by scan.                     test_mode, in the patch and the     caught; integration
                                                            layout.                             notes, section 12.5
P1    A hold margin from the estimate-to-         serious   The margin stays 10 ps: 6 ps plus   make check-hold; make
      extraction gap alone breaks the 6 ps                  the largest gap between global      diagnose hold classes
      register-to-register bar.                             route and extraction over nine
                                                            layouts (0.4 to 3.9 ps).
P2    Lower stage margins remove no buffer and    serious   Stage margins stay correlation      make check-correlation
      fail correlation on a new layout.                     bounds; tree repair margin 0 ps
                                                            was tried and saved 40 cells, so
                                                            10 ps stays.
P3    A registered copy of the result bus         serious   No stage added. No RTL buffer tree  make diagnose trees;
      reopens the read during write.                        is left above 35 cells once the     locked testbench
                                                            placer keeps no buffers, so no
                                                            clones were made.
P4    Gating the ungated groups saves almost no   moderate  Inferred gating stays at 16 bits:   sign-off power; make
      power.                                                8 and 2 bits gave 56.22 and 55.78   power-groups
                                                            mW. The parked-store flags, 1.54
                                                            mW ungated, get 64 RTL gates:
                                                            54.84 to 52.77 mW.
P5    Reordering whole chains changes members     moderate  Reorder within each chain after     make scan-shift, make
      and ends while the shift reads the old                the tree, members and ends kept;    scan-shift-fault
      report.                                               report written again on the final
                                                            netlist.
Z1    Phases 19 and 21 stay above their bound at  moderate  None to the design; listed miss     make reuse-off-test
      reuse_off 1.                                          kept.
Z2    The patched synthesis lost 144 fetch clock  serious   test_mode, untimed in func mode,    make check-clock-gating:
      gates.                                                reached the kept-word enables; the  436 gates, 51.0%
                                                            lanes read a registered copy that
                                                            takes test_mode at its input.
Z3    Stand-alone equivalence of the 1.3 netlist  moderate  None for 1.3; the routed 1.4        make equiv-final
      was undecided.                                        netlist is proved in the ordinary
                                                            flow.
Z4    The reuse_off flops lay outside the         minor     Ordinary registers on the chains.   make scan-shift
      chains.
====  ==========================================  ========  ==================================  ========================

3 Bank map at strides outside the workload
==========================================

The requirement covers every row of 16 or more solved operands inside the
window, so the bank map was ranked by it. The bank map script of the
reference model folder computes, for each map and each point (strides 1 to
128 at 16 nonzeros, 1 to 64 at 32 and 1 to 31 at 64, where a row fits the
window), the largest number of words L that one row puts into one bank
over every base c mod 2048, and the bound N / (4 L). Maps are ranked by the
number of points whose bound is below 85%, then by the lowest bound, then
by the measured worst points of the strides run. No point weighs more than
another. A map that puts a stride of the workload run (14, 16, 18, 32, 64
and 128 at 16) below 85% at random bases is barred, because that run's
lowest phase must stay at 85% or more.

Every map keeps word c[10:4] and offsets c[3:1] by a function of the word
index, so it is one to one within each word. The families were widened
against release 1.0 as follows:

- c[10] as a further term of the exclusive OR and additive families;
- all residues mod 8 as multipliers of c[6:4] and c[9:7], not only units;
- a weight mod 8 for each single bit of c[10:4], found by a hill climb
  over the 8^7 weight sets (``--search``) and listed in the script;
- which two values share a word, with c[0], c[1] or c[10] as the half bit.
  With the adopted map, c[0] and c[10] bound 18 points below 85% and c[1]
  bounds 28. The half stays c[0], because the next row at a stride then
  reads the other value of a word that the lanes keep.

Of 974 maps, 489 are barred by a workload stride, among them the three
with fewer points below 85% than the adopted map ((c[3:1] + 2*c[6:4]) mod
8, 6*c[6:4] and 7*c[6:4], which leave some of strides 18 to 128 at 25%
to 50% at random bases). The best of the rest and
the release 1.0 map compare as follows.

==========================================  ======  ======  ======  =====================
Map                                         Below   Lowest  Levels  Note
==========================================  ======  ======  ======  =====================
(c[3:1] + c[8:6]) mod 8, adopted            18      25.0%   3       worst measured 28.52%
(c[3:1] + c[5] + c[8:6]) mod 8              18      25.0%   4       worst measured 27.93%
(c[3:1] + 5*c[5] + 5*c[6] + 7*c[7]          32      40.0%   5
+ 6*c[8] + 4*c[9]) mod 8
(c[3:1] + c[6] + 6*c[7] + 4*c[8]) mod 8     43      50.0%   3
(c[3:1] + 5*c[6:4] + 7*c[9:7]) mod 8        45      50.0%   5       finding U1
c[3:1] xor a*c[6:4] xor a^2*c[9:7], 1.0     138     40.0%   3       released map
==========================================  ======  ======  ======  =====================

The two best maps tie on
both bounds, and the strides run of each, with the case generated for that
map and kept words in both, put the simpler one ahead on its worst point.
The adopted map loses three points that the GF(8) map held at 85% or more
(31 and 62 at 32 nonzeros, 31 at 64). Its lowest bound falls from 40.0% to
25.0% (strides 31, 62 and 124 at 16, 31 and 62 at 32), where a whole row
can fall into one bank. The stride 16 phase of the workload run falls from
100% to 87.21%, because the four words of a beat then share a bank. The
remaining points are listed with their bounds and figures in the
specification, section 7.4.

The strides run was measured in the four-state simulator before and after
each change. On the release 1.0 case, whose rows take the worst bases of
the GF(8) map, the kept words alone raise the seven strides of 1.0 as
follows.

======  =======  ======  =========  ==============
Stride  Rows of  Bound   1.0        GF(8) and kept
======  =======  ======  =========  ==============
10      16       50.0%   52.17%     83.04%
12      16       50.0%   52.91%     100.00%
20      16       50.0%   52.86%     70.88%
45      16       44.4%   50.23%     89.82%
119     16       40.0%   42.86%     99.17%
121     16       44.4%   46.42%     98.93%
125     16       40.0%   42.40%     98.44%
20      32       53.3%   53.33%     88.04%
======  =======  ======  =========  ==============

The case of release 1.1 takes the worst bases of the adopted map, at its
18 points below 85% and at the eight points of 1.0. The release 1.0 RTL,
the adopted map alone and release 1.1 (adopted map and kept words) gave
these figures on it, with the bound of the adopted map. The 1.0 column is
high because these bases are not the worst of the GF(8) map.

======  =======  ======  =========  ==========  =========
Stride  Rows of  Bound   1.0        Map alone   1.1
======  =======  ======  =========  ==========  =========
10      16       100.0%  91.95%     100.00%     100.00%
12      16       100.0%  87.46%     100.00%     100.00%
20      16       100.0%  86.02%     100.00%     100.00%
45      16       100.0%  93.53%     100.00%     100.00%
119     16        66.7%  92.66%     66.67%      93.02%
121     16       100.0%  95.54%     100.00%     100.00%
125     16       100.0%  86.39%     84.75%      97.48%
20      32       100.0%  84.36%     100.00%     100.00%
26      16        80.0%  98.85%     80.00%      81.63%
31      16        25.0%  100.00%    25.03%      28.52%
39      16        80.0%  95.09%     80.00%      80.81%
47      16        80.0%  98.60%     77.17%      78.28%
57      16        80.0%  98.52%     80.05%      81.47%
62      16        25.0%  99.50%     25.03%      28.66%
70      16        66.7%  95.09%     66.70%      70.09%
75      16        66.7%  99.17%     66.67%      71.30%
78      16        80.0%  98.36%     75.85%      75.90%
88      16        66.7%  100.00%    66.67%      70.92%
93      16        28.6%  99.17%     28.59%      38.33%
101     16        57.1%  98.52%     58.54%      72.46%
109     16        66.7%  98.68%     66.74%      68.77%
124     16        25.0%  100.00%    25.62%      96.77%
31      32        25.0%  100.00%    25.00%      33.78%
62      32        25.0%  99.26%     25.99%      95.88%
31      64        33.3%  99.88%     33.48%      33.58%
======  =======  ======  =========  ==========  =========

Kept words serve a phase where its rows read words that the rows before
read. The case draws each row's base from the worst bases and prefers one
that shares no word with the two rows before, as in release 1.0, so the
points with many worst bases (31 and 62 at 16, 31 at 32 and 64) gain
little, and those with few (124 at 16, 62 at 32) reach 96%.
