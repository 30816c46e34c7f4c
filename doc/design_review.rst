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
first review and S1 to S4 from a second reading of the plan. Test names are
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
====  ==========================================  ========  ==================================  ========================

3 Residual weakness
===================

No bank map of this kind spreads every stride. With the GF(8) map, 16
columns at strides 10, 12 or 20 can still place 8 words in one bank for some
bases, against 12 for strides 14 and 18 under the first map. The workload
run reports the strides it measures; strides outside that set are not
covered by a throughput figure.
