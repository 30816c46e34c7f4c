.. ===========================================================================
.. spec.rst : Hapuku-TRSV tile specification
.. ===========================================================================

========================================
Hapuku-TRSV tile specification
========================================

1 Design
========

Hapuku-TRSV is one tile of a sparse-solver accelerator that carries 32
identical tiles. The tile receives the rows of a lower-triangular matrix in
compressed-row form, in row order, and returns for each row r

   x(r) = (b(r) - S(r)) * d(r)

where S(r) is the FP32 sum of L(r,c) * x(c) over the row's nonzeros, b(r) is
the right-hand side and d(r) is the inverted diagonal. Results leave in row
order. The tile is one flat level, ``trsv_tile``, implemented in ASAP7 at
800 MHz with about 50,000 placed cells and 18 SRAM macros.

The sizing parameter is ``LANES``, the number of multipliers (2 or 4, default
4). The numerics of section 2 are defined on beats of four slots and do not
depend on ``LANES``.

The tile has five units, listed in the table below.

=====================  =====================================================
Unit                   Content
=====================  =====================================================
Ingress and fetch      input registers, row sequencer, classification, four
                       lane FIFOs, operand buffers and the bank arbiter
Solved-value cache     last 2,048 results in eight banks, done bits, result
                       bypass
Reorder buffer         state of 64 rows in flight, parked-group store,
                       replay sequencer, in-order retirement to East
Arithmetic             four multipliers, group adder tree, accumulate loops,
                       final subtract and scale
Miss port              request queue and value table for 16 outstanding
                       misses
=====================  =====================================================

A byte-serial register ring on its own clock reaches the identification,
control, status and counter registers (section 6).

2 Numerics
==========

2.1 Arithmetic
--------------

Every operation is IEEE 754 binary32 with round to nearest, ties to even.
There is no fused operation. The following rules apply to every add and
multiply, including the final subtract and scale.

- A subnormal operand is read as a zero of the same sign.
- The result is rounded to 24 significant bits with an unbounded exponent.
  A rounded magnitude below 2^-126 is flushed to a zero of the same sign as
  the exact result.
- A rounded magnitude of 2^128 or more gives an infinity of that sign.
- A result that is NaN by IEEE 754 (any NaN operand, infinity times zero,
  infinities of opposite sign added) is the quiet NaN 0x7FC00000.
- The sign of an exact zero sum follows IEEE 754: x + (-x) is +0, and
  (-0) + (-0) is -0. A product's sign is the exclusive OR of the operands'
  signs, zeros included.
- b - S is computed as b + (-S), with the sign of S inverted, zeros
  included.

2.2 Groups and the row sum
--------------------------

A group is the set of one row's nonzeros in one beat. A group's products
q(k) = L * x are summed by the fixed tree

   group sum = (q0 + q1) + (q2 + q3)

over the group's slots k. An adder with one input absent passes the other
unchanged, so a group in slots 2 and 3 sums to q2 + q3, and a group of one
nonzero sums to its product.

A group is parked if any of its nonzeros is of class near or miss
(section 3.3), and streamed otherwise. The stream sum F(r) is taken over the
row's streamed groups in order with two accumulators: groups 0, 2, 4 and so
on of the streamed groups go to A0, groups 1, 3, 5 to A1, each accumulator
starts with its first group's sum, and

   F = A0 + A1     (A0 alone when the row has one streamed group)

The parked sum P(r) is formed the same way over the row's parked groups,
taken in an order of adds that puts the group with the row's nearest
producer last. A parked group's key is the least r - c over its near
nonzeros, or 64 when it has none. The row's first parked group is held.
Each later parked group whose key is at most the held group's key is held
in its place, and the group it replaces is added at that point. Any other
group is added at its place, and the held group is added after the row's
last parked group. Add k of the row goes to A0 when k is even and to A1
when it is odd. When every key is at most the one before, as in a row whose
columns ascend, the order of adds is stream order.

The row sum is

   S = F + P       when the row has streamed and parked groups
   S = F  or  P    when only one kind exists
   S = +0          for a row with no nonzeros

The classes and keys depend only on the row index, the columns and the
window start, so every result is independent of timing, stalls and
back-pressure.

3 Input stream
==============

3.1 Header and beats
--------------------

A row is a header followed by its nonzeros. The header carries the row
index r, the right-hand side b, the inverted diagonal d and the nonzero
count n. Nonzeros arrive four to a beat, each as an FP32 value L and a
32-bit column index c. Field positions are given in the interface
description. A row may name a column more than once. Each such nonzero is
a term of S, and each miss nonzero sends its own request.

3.2 Packing
-----------

A row's first nonzero is in slot 0 or slot 2 of a beat, at the first free
half beat after the previous row's last nonzero. A beat therefore holds the
nonzeros of at most two rows, and a row of n nonzeros occupies ceil(n/2)
half beats. A slot of a half beat past the row's last nonzero is unused and
its content is ignored. A row with n = 0 occupies no slot.

Two exceptions keep the packing decidable from the data already received:

- The first nonzero after a new window starts (section 4.5) is in slot 0
  of a new beat, even when the row that starts the window has no nonzeros.
  Slots 2 and 3 of the beat that ended the previous window's last row are
  ignored.
- The row-fetch unit may leave the second half of a beat unused only when
  a new window starts before the next row with nonzeros, or no further row
  follows.

The tile processes a beat half by half. The first half is taken with the
current row's header alone, and the second half is held until the next
header shows whether it is used. A row whose last nonzero is in slot 0 or 1
therefore completes without waiting for any later header.

3.3 Classes and the window
--------------------------

The window start s is the row index of the first header after reset or
after a new window starts. Each nonzero is classified when its beat enters
the tile, by the table below.

=======  ====================================  =============================
Class    Condition                             Operand source
=======  ====================================  =============================
far      c >= s and 64 <= r - c <= 2048        solved-value cache, always
                                               solved
near     c >= s and 1 <= r - c <= 63           cache or result bypass, once
                                               row c is done
miss     c < s, or r - c > 2048                miss port
error    c >= r                                none: the product is +0 and
                                               the sticky error bit is set
=======  ====================================  =============================

The comparisons use r - c as a 33-bit signed difference, so column indices
above r are always of class error.

An error nonzero is a present slot with product +0. It does not make its
group parked.

3.4 Why far operands are always solved
--------------------------------------

A reorder-buffer slot is freed only when its row retires, so when row r is
allocated every row up to r - 64 has retired and its value has been written
to the cache. Cache slot (c mod 2048) is rewritten when row c + 2048
completes. Every operand of a far nonzero is read from the cache when its
beat is fetched in stream order (section 7.4), including the far operands
of a group that is stored and replayed later, whose values are stored with
it. Row c + 2048 cannot complete before all of its own beats are fetched,
and those follow the beats of every older row in each lane. No reader of
x(c) is left when the slot is rewritten.

4 Ordering
==========

4.1 Rows in flight
------------------

A row is allocated a reorder-buffer (ROB) slot, r mod 64, when its header is
accepted, and at most 64 rows are in flight. A row completes when its value
is on the result bus, and retires when that value has been transferred on
the East port (``sol_valid`` and ``sol_ready`` both high). Rows retire in
row order. The oldest row in flight is the oldest row not yet retired.

4.2 Done rule
-------------

The producer of a near operand c is done when c is below the oldest row in
flight, or when ROB slot c mod 64 holds row c and its done bit is set. The
done bit of a slot is cleared when a row is allocated to it and set at the
end of the cycle in which that row's value is on the result bus. The cache
write follows one cycle later (section 7.8), before any read that the done
bit admits reaches the bank. A row that retired is therefore never mistaken
for the younger row that took its slot.

4.3 Parking, storing and replay
-------------------------------

Every group passes the multipliers exactly once. A parked group whose near
producers are done and whose miss values are present when it reaches the
issue stage is summed in the stream, into the row's parked loop, which sets
the held group's sum aside until its add (section 2.2). A held group that
is not ready is written to the parked-group store alone, and the row's
later parked groups are still summed in the stream while they are ready and
do not displace it. The first later parked group that displaces it or is
not ready, or any parked group that is not ready while the row has no held
group stored, is written to the store, and so is every later parked group
of the same row, ready or not. The row's parked-loop state is written to
the store when storing starts or, for a row with only its held group
stored, when the row's stream part ends. Streamed groups of the row
continue in the stream.

The parked-group store is a first-in first-out queue of 256 beats. The
replay sequencer takes stored rows oldest first, restores the row's
parked-loop state, and issues the row's stored groups in their order of
adds, each once all its operands are present. The adds of each accumulator
issue in that order, and an add may pass a waiting add of the other
accumulator, so P is that of section 2.2. The held group issues last. Once
all of a row's stored groups have been read, its held group waits apart
from the other groups, and the next stored row starts. A row whose held
group has issued, and whose stream part has ended, completes with
S = F + P. Replay groups enter the multipliers at a beat boundary with
priority over the stream.

The oldest row with stored groups depends only on older rows, which have no
stored groups left, so replay cannot deadlock. Replay of a row may begin
before the stream has stored all of that row's groups, so a row with more
stored groups than the store holds also completes.

4.4 Miss port
-------------

Each miss nonzero sends one request, in stream order, with its column. At
most 16 requests are outstanding. Responses return in request order, each
with the column echoed. A response whose echo does not match the oldest
outstanding request, or that arrives with none outstanding, is dropped and
sets a sticky status bit; the request stays outstanding. A miss value is
held until the slot that needs it has taken it.

4.5 New window
--------------

A header whose row index is not the previous header's plus one starts a new
window. It is held until every row in flight has retired, and then sets
s to its row index. The first header after reset starts a window without
waiting. A job that must not read the previous job's results starts with a
new window. A window must not run past row 0xFFFFFFFF.

After a new window starts the tile may request, as a miss, the value of a
row that it has just sent East. The integration rule of the interface
description makes that value readable through North before the fabric
answers.

5 Interfaces
============

All interfaces are valid/ready except the register ring. A transfer takes
place on a rising edge of ``core_clk`` where valid and ready are both high.
The ports, field positions, timing budgets and the rules for requests that
meet on one resource are given in the document Hapuku-TRSV interface.

6 Clocks, modes and resets
==========================

6.1 Clocks and modes
--------------------

The clocks and test modes are listed below. Setup uncertainty is 35 ps and
hold uncertainty 8 ps in both modes, with 5% on-chip variation.

=======  ============  =====================  ==============================
Mode     core_clk      ring_clk               Held inputs
=======  ============  =====================  ==============================
func     1.25 ns       10 ns, asynchronous    test_mode = 0, scan_en = 0
shift    10 ns         10 ns                  test_mode = 1, scan_en = 1
=======  ============  =====================  ==============================

6.2 Crossings
-------------

The ring and the core cross only through ``cdc_handshake``: a four-phase
level handshake through ``sync_2ff`` with the request's address and data,
and the response's data, held stable while they are read. Both sides leave
request and acknowledge at 0 after either reset. The core side takes a
request only after it has seen the request low since its own reset, so a
request left over from before a core reset is never executed. A
core-in-reset status is synchronized into the ring domain, and a ring access
to a core register during a core reset completes at once with the status
not ready.

6.3 Resets
----------

Each reset is asserted asynchronously and released through ``reset_sync``
in its own domain. All other flip-flops reset synchronously or not at all,
so each of them can be a scan flip-flop. The effect of each reset alone is
given in the table below.

==============  ============================================================
Reset           Effect
==============  ============================================================
core_rst_n      empties the tile, the window and the miss state, returns the
                core-side registers to their defaults and holds nz_ready,
                hdr_ready, miss_rsp_ready, sol_valid and miss_req_valid low
ring_rst_n      returns the ring-side registers and the ring's frame state
                to their defaults; the core keeps running with its own
                registers
==============  ============================================================

Each reset must be held low for at least 40 ns, which is four ``ring_clk``
periods and 32 ``core_clk`` periods. That covers the two-stage release of
its own ``reset_sync``, the synchronization of the core-in-reset status into
the ring domain and the return of the handshake to idle.

At chip level ``core_rst_n`` also resets the channel state of the row-fetch
unit, the writeback unit and the fabric port facing this tile.

6.4 Scan
--------

Full scan uses eight chains, seven on ``core_clk`` and one on ``ring_clk``,
stitched by placement. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``.
No chain ends on a synchronizer's first stage. Clock gates use the kit's
integrated clock gate with its test enable driven by ``test_mode`` or
``scan_en``. The RTL declares the scan ports and ties the outputs low; the
chains are added after the floorplan, and each chain's last flip-flop
reaches its ``scan_out`` through an AND gate with ``test_mode``, so the
outputs stay low outside test mode, as in the RTL.

In test mode each ``reset_sync`` passes its reset pin straight to its
domain, so that the tester controls the synchronous resets. The bypass is an
instantiated AND-OR cell of the kit, held through synthesis, because a mapped
multiplexer can keep the raw pin in a redundant term that case analysis on
``test_mode`` = 0 does not remove. Every register would then see the raw
reset as an asynchronous crossing.

7 Implementation
================

7.1 Pipeline
------------

The stream path of one beat is given below with its cycles, from the
ingress register that holds the beat to the row's value on the result bus.

==========================================  ======
Step                                        Cycles
==========================================  ======
classification and lane FIFO write          1
lane FIFO read, write-through when empty    1
bank arbitration                            1
cache read into the operand buffer          2
issue and multiply                          2
group tree, two levels                      4
accumulate                                  2
pass combine (A0 + A1), then F + P          2 to 4
b - S and scale by d                        4
result register                             1
total, against the bound of 24              20 to 22
==========================================  ======

F + P is skipped when only one kind exists, and a row whose held parked
sum is left at its end takes one cycle more, for the dummy beat of section
7.5. A dependency hop, from a
producer on the result bus to a dependent row on the result bus with the
dependent's groups already stored, takes the multiply (2), the tree (4),
the accumulate (2), pass combine and F + P (4), b - S and scale (4) and the
result register (1), 17 cycles. The finish stage names the next cycle's
result one cycle ahead, so a stored group whose last missing operand is
that result issues in the cycle the result is on the bus, with the bus
value (section 7.6). At ``LANES`` = 2 a hop takes 18 cycles.

The group that reads the nearest producer is the row's held group, added
last (section 2.2), so the row's other groups are summed before the
producer's result, in the stream or by the replay, as soon as their own
operands are present. A row's held group waits for the producer apart from
the replay queue, and the next stored row is read meanwhile. When n
further groups read the producer, they issue after the result one a cycle
(one every second cycle at ``LANES`` = 2), and the hop is 17 + n cycles at
``LANES`` = 4.

The repair test (``make repair-test``, tests/repair) measures the hops
below, in cycles. Rows of G stored groups stand behind a row whose miss is
held until all are stored; beat b holds one near column in slot 0 and three
far columns. Banded rows read r - w to r - 1, at full rate after rows of no
nonzeros or behind a held miss.

==============================================  ==================  ==================
Rows                                            ``LANES`` = 4       ``LANES`` = 2
==============================================  ==================  ==================
G = 1 to 8, last beat reads the producer        17 each             18 each
(ascending columns)
G = 1 to 8, first beat reads the producer       17 each             18, 18, 19, 19,
(descending columns)                                                19, 19, 19, 19
G = 1 to 8, every beat reads the producer       17 to 24, one more  18 to 32, two more
                                                a group             a group
G = 9, 12 and 16, ascending                     17, 17, 17          18, 20, 20
G = 9, 12 and 16, descending                    17, 17, 20          18, 24, 32
banded at full rate, width 1, 2, 4 and 8        17                  18
banded at full rate, width 12, 16, 24, 32, 48   17                  19, 19, 19, 20, 24
banded at full rate, descending, width 32, 48   17, 22              26, 30
banded behind a held miss, width 16, 24, 32     17                  18, 18, 19
width 32 behind a held miss, descending         17                  19
width 32 behind a held miss, descending, each   17                  20
row starting in slot 2 (nine stored groups)
width 48 behind a held miss, descending         19                  24
==============================================  ==================  ==================

Every hop that the repair test measures is within 24 cycles at ``LANES`` =
4. Hops above 17 come from groups besides the held group that read recent
rows: rows of sixteen stored groups each read one of the previous sixteen
rows, and the replay reads and issues them one a cycle. At ``LANES`` = 2
the latency bound does not hold (section 7.5), and hops above 24 cycles
there come from the issue rate of one beat every second cycle: rows with
more than four groups that read the producer, rows of sixteen stored
groups, and descending banded rows at full rate, whose stream part takes
two cycles a beat. Descending banded rows of width 32 and 48 at full rate
take 18.07 and 26.03 cycles a row at ``LANES`` = 2.

7.2 Ingress
-----------

``trsv_ingress`` registers ``hdr_*`` and ``nz_*`` in two-entry skid buffers,
so that each ready output comes from a flip-flop. The row sequencer
allocates each header's ROB slot, writes {b, d} into the ROB, tracks the
current and next row, classifies each slot, and writes one entry to each of
the four lane FIFOs per processed beat. Unused slots are written as absent,
so the four lanes stay aligned beat by beat. Each miss nonzero takes a miss
table entry first, and the beat waits while the table has too few free
entries.

A row with no nonzeros, and the end of a row whose last beat also ends the
next row, are carried as an empty beat that holds only the row-end marker,
so that at most one row ends per beat at the issue stage. When the current
row ends in the first half and the next header has not yet been allocated,
the first half is written alone, and the held second half follows in a
beat of its own with an empty first half.

7.3 Lane FIFOs and operand buffers
----------------------------------

Lane k holds slot k of every beat: one ``sram_2p_64x64`` of 64 entries per
lane, with a write-through path when the FIFO and its read register are
empty. Each lane moves entries into an operand buffer of eight entries, in
order. An entry is resolved when its operand value is present. Far entries
and done near entries read the cache. The done rule is applied once, as a
near entry enters the buffer, while the result bus of that cycle is also
compared. A near entry whose producer is not done then compares its column
with the result bus every cycle and takes the value from there. A miss entry takes the value from the miss table, at once if it
is present and otherwise when the response arrives.

A candidate whose column shares its cache word with the row on the result
bus (equal c[10:1]) is not offered to the arbiter in that cycle, because its
read would reach the bank at the edge where that row is written. It stays a
candidate and is offered again in the next cycle.

Each lane keeps the last eight cache words that it has read, each with its
word tag c[10:1], in flip-flops. The kept words serve the next rows at a
stride, which read the same words or the other value of a word (c + 1
shares the word of an even c). The rules are these:

- A far entry, or a near entry whose producer is done, whose word is kept
  or is being returned to the lane in that cycle, is resolved as it enters
  the operand buffer and reads no bank. A returning word serves it with
  the two results of the last rule merged in, because its producer can
  have been on the result bus one cycle before.
- A returning word also resolves every entry of the lane of the same word
  that has not been granted a read, unless it is granted one in that cycle.
  An entry whose read is under way takes its own return.
- A returning word that is not kept already takes the next of the eight
  places in turn. Two returns of one word in a cycle take one place.
- Every value on the result bus is written into a kept word with its
  c[10:1], as into the cache. A returning word was read before the result
  of the cycle before its return and the result of its own cycle were
  written, so those two results are merged into it as it is kept.

A kept word therefore always equals the cache bank's word, and an entry
resolved from it gets the value that a bank read in that cycle would give.
A core reset empties the kept words. The kept words do not serve the
replay sequencer, which shares its own returning words among its queued
groups (section 7.6).

CONTROL bit 2 (``reuse_off``, interface section 5.2) turns the kept words
off. Its effective value is ``reuse_off`` and not ``test_mode``. While that
value is 1, each of the eight valid bits of each lane reads as 0 to every
reader: the test of an entering entry against the kept words, and the test
of a returning word against them. This includes a word that is kept and
also returning in the same cycle, so no kept half reaches an operand.
Entries are then resolved only by a returning word, the result bus or the
miss table, and every other operand is read from its bank. The valid bits
themselves are not cleared. A returning word still takes the next place in
turn, since no place reads as holding it, and every place still takes the
results on the bus. When the value returns to 0, each valid place
therefore holds its bank's word, and one word may be held in two places
with equal values.

The lanes read the effective value from a second flip-flop beside
``reuse_off`` in the register block, which loads in the same cycle as
``reuse_off`` and takes ``test_mode`` at its input. The enables of the
kept words then read a ``core_clk`` register only and keep their clock
gates, which a term from the untimed ``test_mode`` input would cost them.
A change of ``test_mode`` acts one ``core_clk`` edge later. Both flip-flops
are core registers on the scan chains.

7.4 Bank arbiter
----------------

Column c is kept in cache bank h(c), word c[10:4], half c[0], with

   h(c) = (c[3:1] + c[8:6]) mod 8

The map is one to one on c mod 2048, because c[3:1] takes every bank once
within each word c[10:4]. The select is a 3-bit add, about three gate
levels, and is computed as an entry enters its operand buffer, as the
result bus is registered for the cache write, and from the replay read
register. Two values share a word (c and c + 1 for even c), so the next row
at a stride reads the other value of the words of the row before, which
the lanes keep (section 7.3).

No map of eight banks of one read a cycle spreads every stride. A row of N
nonzeros at stride s whose worst base puts L words into one bank runs at no
more than N / (4 L) of peak, so rows of 16 keep 85% only while L is at most
4, rows of 32 while L is at most 9 and rows of 64 while L is at most 18.
Of the 223 points of strides 1 to 128 at 16 nonzeros, 1 to 64 at 32 and 1
to 31 at 64, the map bounds the 18 below under 85%. The throughput of 85%
is claimed at ``LANES`` = 4 for every row whose busiest bank holds at most
a quarter of its words, and the points known to miss it are listed in
this section.

The strides case of the testbench measures each point twice. In the first
phase every row takes a worst base of its busiest bank and, where it can,
shares no word with the two rows before, but most rows still read words
that the rows before them read. In the second every row also avoids the
words of all rows that started in the last 22 beats, the farthest that a
lane's kept words, a shared return or a merged bank read can reach (eight
kept words and twice seven older entries of the operand buffer). Those rows
take the worst base that this leaves, so the second phase has a bound of
its own, computed by ``model/bank_map.py --case`` from the case. The
figures of both phases come from the strides run (``+test=strides
+seed=1``) on the case and RTL of release 1.7, in the four-state
simulator (``make bench-sim``). The 18 points are listed in the table
below.

======  =======  ====  ======  ==========  ======  ===========
Stride  Rows of  L     Bound   With reuse  Denied  Phase bound
======  =======  ====  ======  ==========  ======  ===========
26      16       5     80.0%   82.70%      80.13%  80.00%
31      16       16    25.0%   29.33%      27.92%  27.92%
39      16       5     80.0%   81.91%      80.13%  80.00%
47      16       5     80.0%   82.70%      79.73%  80.00%
57      16       5     80.0%   82.42%      80.27%  80.00%
62      16       16    25.0%   29.15%      29.06%  29.63%
70      16       6     66.7%   73.94%      68.97%  68.87%
75      16       6     66.7%   73.85%      73.17%  72.95%
78      16       5     80.0%   80.21%      80.00%  80.00%
88      16       6     66.7%   72.20%      66.85%  66.67%
93      16       14    28.6%   39.92%      32.39%  32.50%
101     16       7     57.1%   77.87%      63.49%  63.66%
109     16       6     66.7%   71.13%      66.57%  66.67%
119     16       6     66.7%   95.09%      73.73%  73.28%
124     16       16    25.0%   97.24%      32.09%  32.21%
31      32       32    25.0%   34.72%      33.06%  34.04%
62      32       32    25.0%   96.27%      33.01%  33.59%
31      64       48    33.3%   40.49%      37.91%  43.61%
======  =======  ====  ======  ==========  ======  ===========

Every point in the table is limited by its busiest bank, which reads one
word a cycle. With reuse a measured figure lies above the bound where rows
read words that the rows before them read, which the kept words of
section 7.3 then serve without a bank read. A word holds two values, so
rows that each read the other value of the words of the row before need
half the reads, and such a run is bounded by 2 N / (4 L). With the kept
words denied no figure lies more than 0.5% above its phase bound, so the
denied rows read every word from its bank. The few cycles of difference
come from the ends of a phase, because a beat is taken when the lane FIFOs
have room, about 70 beats ahead of its reads. Strides 119 and 124 at 16
nonzeros and 62 at 32 reach 85% only through that reuse. The phase bound
of stride 31 at 64 lies well above the point's bound, because a row at a
worst base puts 48 words into a bank of 128, and three rows in sequence
that share no word cannot all do so. All 18 points measure below 85% with
the kept words denied, 15 of them also with reuse, and they are known
misses of the throughput requirement. The worst, stride 31 at 16
nonzeros, puts all 16 columns of a row into one bank at a quarter of the
bases and at least 8 at every base. The seven other points of the case
(strides 10, 12, 20, 45, 121 and 125 at 16 nonzeros and 20 at 32) stay at
99.83% or more in both phases.

Rows whose busiest bank holds a quarter of their words reach 85% because
each lane's operand buffer holds eight entries. A granted entry leaves its
buffer three cycles after its grant, so when one bank serves all four
words of a beat, a new beat enters only as the beat eight back leaves. The
repair test measures such rows (``make repair-test``, tests/repair): at
stride 16 with the four words of every beat in one bank, 93.33% on rows of
16 and 96.44% on rows of 32, and at the worst bases of strides 46, 77 and
108 on rows of 16 and 46 on rows of 32, 97.00 to 99.76%.

At ``LANES`` = 2 a row is bounded by N / (2 L) of its peak of two
nonzeros a cycle, so only seven of the 18 points stay below 85%. ``make
strides-two-lanes`` runs the strides case with the tile at two lanes and
gives each phase as a share of the two-lane peak. The seven are listed
below with the figures of the RTL of release 1.7, and every other point of
the case measures 100.00 to 100.31% in both phases.

======  =======  ====  ======  ==========  ======
Stride  Rows of  L     Bound   With reuse  Denied
======  =======  ====  ======  ==========  ======
31      16       16    50.0%   58.42%      55.85%
62      16       16    50.0%   58.27%      58.32%
93      16       14    57.1%   77.34%      64.91%
124     16       16    50.0%   100.00%     64.43%
31      32       32    50.0%   68.50%      66.14%
62      32       32    50.0%   99.59%      66.05%
31      64       48    66.7%   75.60%      75.81%
======  =======  ====  ======  ==========  ======

Each lane offers its two oldest unfetched entries that need the cache. Each
bank grants one word a cycle, and reads of one word by several requesters
are merged. The replay sequencer's reads come first. Among the lanes, the
entry nearest its lane's head wins, and a rotating pointer breaks ties
between entries of one beat. Granting the oldest entry first keeps the
lanes aligned: it gave 98.2% of beats a cycle on random far columns,
against 95.3% with plain rotating priority. Granted data reaches the
operand buffer two cycles after the grant.

7.5 Issue
---------

The issue stage takes the beat at the head of all four operand buffers, or a
replay beat, which has priority. For each group of a stream beat it decides:

- streamed group: multiply and accumulate into F;
- parked group, all operands present, row not storing: multiply and
  accumulate into the row's parked loop, or, when the group displaces a
  held group that is stored, write it to the parked store;
- a held group that is not ready: write it to the parked store, the row
  keeping on in the stream;
- otherwise: write to the parked store, marking the row as storing.

At a row's first store the issue stage reserves a store entry for the
row's parked-loop state. When the row starts storing, or when its stream
part ends with only its held group stored, it sends a marker down the
pipeline behind the row's earlier groups. When the marker leaves the
accumulate stage and the loop's last add has finished, the state is
written into the reserved entry. Each half of a beat writes the store
through its own pair of banks, so a beat that stores a group of each of two
rows is issued in one cycle, and a state is written through pair 0.

The accumulate stage adds a held parked sum when a later group displaces
it, or at once when the next issue slot brings the row's next parked group
and that group displaces it, or when the row ends with it. The issue stage
follows the same rule, and when a row that stores nothing ends with a held
sum left, it issues a dummy beat in the next slot that adds the held sum
and carries the row end.

With ``LANES`` = 2 the two multipliers take slots 0 and 1, then 2 and 3,
and a beat issues every second cycle, so beats that arrive faster queue
behind the issue stage. The latency of rows sent one at a time, with no
two columns of a beat in one bank, is given below at two lanes. It was
measured in the testbench on a case built for the purpose, which is not
kept in tests/cases.

==========================================  ============  ===============
Rows                                        Beats at      One beat every
                                            full rate     second cycle
==========================================  ============  ===============
5 to 12 nonzeros with a done near operand   25 to 26      24 to 26
20 to 32 nonzeros with a done near operand  27 to 31      24 to 25
16 far nonzeros                             24 to 25      22 to 23
64 far nonzeros                             36 to 37      22 to 23
==========================================  ============  ===============

The latency run, whose rows have 16 far nonzeros at full rate, measures 25
cycles at two lanes, so the latency bound of 24 cycles holds at ``LANES``
= 4 only.

7.6 Parked-group store and replay
---------------------------------

The store is four ``sram_1p_256x64`` banks, one per slot, used as a FIFO of
256 entries. A group entry holds for each slot {L, x} when the operand is
resolved, or {L, reference} when it is not (the near producer's column, or
the miss table index), with four resolved bits and an entry kind kept in
flip-flops. The kind tells a group that displaces the held group from one
that does not. A state entry holds the row's A0, A1, their count bits and
the held sum set aside in the stream. Writes have priority over replay
reads; a read that meets a write waits one cycle. A reserved state entry
stays marked empty until its marker writes it, and replay never reads an
empty entry, so a row's replay cannot start on a state that is not final.
When a reserved state entry at the head is followed by a displacing group,
the row's stored held group, that group may be read first, and the state's
read then steps over it. The replay loop holds two rows.

The replay sequencer reads the state entry, then the row's group entries,
into a queue of eight groups kept in the order of adds, and an entry HELD
for the held group: a group that displaces the held group takes HELD and
puts the group it replaces into the queue in its place, and the held sum
restored from the state stands in HELD as an entry without slots. A group
is read from the store in every cycle in which the queue has room for it.
Pending slots of every queued group are resolved by the done rule, the
cache, the result bus and the miss table, as in the lanes. Each queued
group carries its accumulator, and the oldest group whose operands are
present issues, unless an older group of its accumulator still waits or a
group of its accumulator issued in the cycle before, which the two-cycle
loop adder needs. Once their operands are present a row's stored groups
therefore issue one a cycle (one every second cycle at ``LANES`` = 2, the
issue rate). A group leaves the queue when it and every older group have
issued. HELD issues last, with the row end. When every group of the row
has been read and HELD cannot issue yet, its group moves to an entry PARK,
where it waits for its operands and for the row's queued groups, and the
next stored row starts into the queue behind them. PARK issues ahead of
the queue.

The finish stage gives the tag of the row that will be on the result bus in
the next cycle. A pending near slot whose producer has that tag is resolved
at the edge before, and in the result's cycle its group may issue with the
bus value, which the slot also keeps. Rows in flight span fewer than 64
rows, so the seven-bit tag names the producer of a pending near slot. A
group read from the store in the cycle before the result takes the result
from the bus, one cycle later. A replay
cache read is offered to the arbiter from a register, oldest pending slot
first, and returns its whole word, which also resolves every queued slot
of either value of that word. A slot whose word is already being read
waits for it. When the read's column shares a cache word with the row on
the result bus, the read is not offered in that cycle and stays in the
register for one more, no other read is chosen meanwhile, and its data
arrives one cycle later. A returning word that meets a result of its own
word in the cycle before resolves only its own slot. When the stream's
group writes refuse a replay read of the store, the stream waits for one
cycle, so a stream that stores every beat cannot keep the replay from the
store. A row's stored groups are all read when its next entry belongs to
another row, or the store is empty, and the row's stream part has ended.
The row's F comes from the ROB.

7.7 Accumulate and finish
-------------------------

``trsv_accum`` holds the stream loop (A0, A1 of F and of P in four sets,
selected by the low bits of the row tag) and the replay loop (A0, A1 of P
for two replayed rows), and a held sum for each parked set.
One two-cycle adder serves each loop; a new group for an accumulator always
arrives at least two cycles after the previous one, so the loop runs at one
group a cycle without stalls. At a row's stream end, F is combined and
either handed to ``trsv_finish`` with the stream-time P, or, for a row with
stored groups, written to the ROB. A row without streamed groups stores F
as -0, which leaves F + P equal to P in every case, so a replayed row
always takes the F + P add. ``trsv_finish`` forms F + P, b - S and the
product with d, and drives the result bus, one row a cycle. The result bus
has priority on the write port of the {F, x} macro, and F values wait in a
two-entry queue.

7.8 Result bus and retirement
-----------------------------

The result bus carries {row, x} for one completed row a cycle. It sets the
row's done bit and reaches the operand buffers, the replay queue
and the ROB. The replay queue also receives the tag of the next cycle's
row one cycle ahead (section 7.6). The cache takes the row into a write register and writes it
in the next cycle, as a half-word masked write. The ROB writes x
into its {F, x} macro and retires rows in order into the East output
register.

When the row on the result bus in cycle t is the oldest row in flight and
the East register is free or being emptied, ``sol_valid`` is high with that
row in cycle t + 1. The latency of section 7.1 is therefore measured at the
ports as the cycles from the edge that transfers a row's last beat to the
edge where its ``sol_valid`` is first high, less one. A dependency hop is
the distance between the producer's and the dependent's ``sol_valid``.

7.9 Memories
------------

The macros are listed below. All are behind the wrappers named in the
table, which carry the kit's macros for synthesis and the tile's own models
for simulation.

====================  ==========================  ======  ====================
Wrapper               Kit macro                   Count   Use
====================  ==========================  ======  ====================
sram_2p_64x64         fakeregfile_64x64           4       lane FIFOs
sram_2p_64x64         fakeregfile_64x64           2       ROB {b, d}, {F, x}
sram_2p_128x64        fakeregfile_128x64          8       solved-value cache
sram_1p_256x64        fakeram_256x64              4       parked-group store
====================  ==========================  ======  ====================

A two-port macro is assumed only to return, on a read, the word last
written to its address. The kit's views state no behaviour for a read of an
address that is written at the same clock edge, so such a read gives an
undefined word, and no result depends on it. The simulation models return
an unknown word in four-state simulation and a random word in two-state
simulation in that case. The single-port store banks take one access a
cycle (section 7.6).

How each two-port macro keeps a read and a write of one address apart is
given in the table below.

====================  ======================================================
Macro                 Read and write of one address at one edge
====================  ======================================================
lane FIFOs            Cannot occur. A read needs a stored entry and a write
                      needs a free one, so the two pointers differ whenever
                      both ports are active.
ROB {b, d}            Cannot occur. A slot is written when its row is
                      allocated and read when the row reaches the finish
                      stage, many cycles later, and two rows of one slot
                      are never in flight together.
ROB {F, x}            Cannot occur. x is read for East only once the row's
                      done bit is set, one cycle after the write, or taken
                      from the result bus. F is read for replay only once
                      the count of written stream sums includes it.
cache banks           Held off. The result is written one cycle after it is
                      on the result bus, and a lane or replay read of the
                      same word in that bus cycle waits one cycle (sections
                      7.3 and 7.6).
====================  ======================================================

