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
each change they caused to the RTL names its item in its commit. Test names are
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
T2    The operand buffer indexed six-entry        moderate  Codes 6 and 7 of the head pointer   synthesis log (no
      arrays with a 3-bit head pointer: x in                read slots 4 and 5, so no state     SV-276), make equiv and
      simulation, and the equivalence job took x            selects past an array. The          equiv-final
      as don't care.                                        equivalence job has no golden_x.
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
====  ==========================================  ========  ==================================  ========================

3 Bank map at strides outside the workload
==========================================

The GF(8) map spreads the strides of the workload run, but the
requirement covers every row of 16 or more solved operands inside the
window. Its worst load
was computed for every stride from 1 to 128 and every base c mod 2048 by
the bank map script of the reference model folder. At 16 nonzeros a row,
112 of the 128 strides can put more than 4 words into one bank (the most
that keeps 85% of peak), and strides 119 and 125 reach 10 words. At 32
nonzeros a row, 23 of the 64 strides that fit the window exceed 9 words. The measured cases are listed
below, with the largest load L, the bound 16 / (4 L) (32 / (4 L) for rows
of 32), and the figure of the strides run of the testbench on the current
RTL.

======  =============  ========  =========  ========
Stride  Nonzeros/row   L         Bound      Measured
======  =============  ========  =========  ========
10      16             8         50.0%      52.17%
12      16             8         50.0%      52.91%
20      16             8         50.0%      52.86%
45      16             9         44.4%      50.23%
119     16             10        40.0%      42.86%
121     16             9         44.4%      46.42%
125     16             10        40.0%      42.40%
20      32             15        53.3%      53.33%
======  =============  ========  =========  ========

The measured figures lie above the bound because few bases reach the
worst load, so neighbouring rows of a phase share words, and their reads
merge when they meet in the arbiter. In every phase the busiest bank was
read in every cycle.

Four families of maps were compared, each keeping word c[10:4] and
offsetting c[3:1] by a function of the word index, which keeps every map
one to one within a word:

- c[3:1] xor m1*c[6:4] xor m2*c[9:7], m1 and m2 nonzero in GF(8) (49 maps);
- (c[3:1] + u1*c[6:4] + u2*c[9:7]) mod 8, u1 and u2 odd (16 maps);
- (c[3:1] + (m1*c[6:4] xor m2*c[9:7])) mod 8 (49 maps);
- c[3:1] xor ((u1*c[6:4] + u2*c[9:7]) mod 8) (16 maps).

Only units were taken as multipliers, so that a stride that steps one
field alone still reaches all eight banks. A map was to be adopted only if
it raises the lowest bound and leaves at or above 85% every stride that
the current map keeps there. The maps were ranked by the number of points
(stride and row length) below 85%, then by the lowest bound, then by the
depth of the select. The best of each kind is compared below with the
current map.

============================================  ======  ======  =====================
Map                                           Below   Lowest  Points lost
============================================  ======  ======  =====================
c[3:1] xor a*c[6:4] xor a^2*c[9:7] (current)  135     40.0%   none
(c[3:1] + 5*c[6:4] + 3*c[9:7]) mod 8          35      30.8%   72/16, 11/32, 36/32
(c[3:1] + 5*c[6:4] + 7*c[9:7]) mod 8          45      50.0%   72/16, 26/32, 36/32
c[3:1] xor ((3*c[6:4] + 5*c[9:7]) mod 8)      87      26.7%   8 points
============================================  ======  ======  =====================

Every additive map with odd multipliers puts stride 72 into one bank,
because its step (4, 4, 0) in the three fields adds 4 * (1 + u1), a
multiple of 8. The additive map with 5 and 7 has a third of the points
below 85% and a better lowest bound, but it drops stride 72 at rows of 16
from 100% to 57.1%. No candidate meets the rule, so the GF(8) map stays,
with its three levels of two-input exclusive OR. Every stride whose load
exceeds 4 words is a known miss of the throughput requirement, listed in
the specification, section 7.4.
