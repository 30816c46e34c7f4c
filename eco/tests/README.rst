.. ===========================================================================
.. README.rst : testbench of CONTROL reuse_off, revision 1.3
.. ===========================================================================

========================================
Hapuku-TRSV reuse_off testbench
========================================

1 Testbench
===========

``trsv_reuse_tb`` checks CONTROL bit 2 (``reuse_off``) of revision 1.3 on
the patched RTL that ``make eco-rtl`` writes. It instantiates ``trsv_tile``
as ``dut`` and takes the partner models of the locked testbench from tb/
unchanged: the row-fetch model, the writeback model that checks every
solution against NAME.exp.hex, the fabric and the ring master. Each run
ends with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog stops a run with
no transfer for 20,000 cycles.

Results alone cannot show the bit, so the testbench also counts, in each
lane's operand buffer (``dut.u_fetch.g_lane[k].u_buffer``), the entries
taken with their operand resolved from a kept word (``in_take``,
``in_reused`` and ``in_kept_hit`` not zero). Counting starts 8 ``ring_clk``
edges after the edge that takes the last byte of a CONTROL write, the
latest point at which the write must have taken effect, and stops at the
next write or ``test_mode`` change. Every such window in which
``reuse_off`` is 1 and ``test_mode`` is low must count zero in every lane.

2 Runs
======

The runs of ``make eco-test`` are listed below. A run is named TEST-SEED.
The partner settings are those of the locked testbench for the same case.

=============  ========  ===================================================
Run            Case      Checks
=============  ========  ===================================================
registers-1    short     CONTROL reads 0x1 after reset, and bits 2:0 read
                         back after a write of each of the eight patterns,
                         with bit 1 read as 0; a ring reset keeps bit 2 and
                         a core reset clears it; counters run, stop and
                         clear with bit 2 at 1
strides-1      strides   the case three times, see section 3
steady-2       collide   bit 2 written 1 before the first row and held
toggle-1 to 3  collide   bit 2 flipped at random times, 20 to 600 cycles
                         apart, while rows are in flight
=============  ========  ===================================================

Every run checks each solution bit for bit and, after the case, STATUS,
ROWS, NONZEROS and MISSES against the case and the partner models.

3 Strides phases
================

The strides run plays the strides case three times, with a core reset
between passes. Each phase's CONTROL write is made as the first of its 192
lead beats is taken, so the write has taken effect before the reads of the
phase's first measured beat. In pass 0 the even phases run with bit 2 at 1
and the odd phases at 0, and in pass 1 the other way round, so every phase
is measured at both values and each 0 follows a 1. Pass 2 holds the bit at
1 and raises ``test_mode``, with ``scan_en`` low, for phases 21 and 23
(strides 124 at 16 nonzeros and 62 at 32). The function runs in test mode
with ``scan_en`` low, because each reset is then taken straight from its
pin and the clock gates stay open, so the kept words can serve there.

A phase is measured as in the locked testbench. Its bound is computed from
the case as ``model/bank_map.py --case`` computes it: at least one cycle a
beat, and one cycle a word read from the busiest bank, with the words of
each row counted once and h(c) = (c[3:1] + c[8:6]) mod 8. The run checks
the following.

- With bit 2 at 1 and ``test_mode`` low, every phase measures no more than
  0.5 points above its bound, and no lane serves an entry from kept words.
- With bit 2 at 0, each of the 18 points of the strides table of the tile
  specification (section 7.4) serves entries from kept words in every lane,
  and each phase that measures more than 0.5 points above its bound in that
  table does so again.
- With bit 2 at 1 and ``test_mode`` high, phases 21 and 23 serve entries
  from kept words in every lane and measure more than 0.5 points above
  their bound.

Each ``PHASE`` line also gives the entries that another entry's returning
word resolved and the lane grants merged into one bank read. These are not
kept words, and they explain the figures.

4 Results
=========

On the patched RTL, in the four-state simulator and in Verilator alike,
every run passes except strides-1, whose phases 19 and 21 stay above their
bound with bit 2 at 1. No lane serves from kept words there, and the
margin comes from shared returns and merged reads, which section 7.3 of
the tile specification keeps while the bit is 1. The figures of the 18
points are given below, in percent, with the entries resolved by a shared
return at bit 1.

======  =======  =========  ======  ======  ==============  ========
Phase   Stride   Nonzeros   Bound   Bit 0   Bit 1           Shared
                 a row                                      at 1
======  =======  =========  ======  ======  ==============  ========
4       119      16         66.67   93.02   66.82           7
8       26       16         80.00   81.63   80.00           0
9       31       16         25.00   28.52   25.03           0
10      39       16         80.00   80.81   80.00           0
11      47       16         80.00   78.28   77.17           0
12      57       16         80.00   81.47   80.05           0
13      62       16         25.00   28.66   25.03           0
14      70       16         66.67   70.09   66.70           0
15      75       16         66.67   71.30   66.67           0
16      78       16         80.00   75.90   75.85           0
17      88       16         66.67   70.92   66.67           0
18      93       16         28.57   38.33   28.59           0
19      101      16         57.14   72.46   61.13 (fails)   163
20      109      16         66.67   68.77   66.74           0
21      124      16         25.60   96.77   40.17 (fails)   1433
22      31       32         25.00   33.78   25.00           0
23      62       32         26.02   95.88   25.99           0
24      31       64         33.50   33.58   33.48           0
======  =======  =========  ======  ======  ==============  ========

With ``test_mode`` high and bit 2 at 1, phases 21 and 23 measure 96.77%
and 95.88%, as with the bit at 0. Phases 1, 2 and 7 (strides 12 and 20)
serve nothing from kept words even at 0, and phase 6 (stride 125, bound
100%) falls from 97.48% to 85.71%.

5 Mutants
=========

``make eco-mutants`` applies each patch of eco/mutants to a copy of the
patched RTL and repeats every run on it. A check is named by the word after
``BENCH FAIL``. A mutant is caught when one of its runs fails a check that
the same run does not fail on the patched RTL, so the known failure of
strides-1 catches nothing. The mutants and the checks that catch them are
listed below.

===================  ==========================================  ==========================
Mutant               Change                                      Caught by
===================  ==========================================  ==========================
lane_ungated         lane 3's buffer ignores the bit             probe, in strides, steady
                                                                 and toggle
bit_ignored          the effective value never reaches the       probe, in strides, steady
                     lanes                                       and toggle
test_mode_dropped    the effective value is ``reuse_off`` alone  test_mode, in strides
readback_wrong_bit   bit 2 reads back in bit 1                   ring master, in registers
                                                                 and strides
===================  ==========================================  ==========================
