.. ===========================================================================
.. interface.rst : Hapuku-TRSV ports, registers and ordering
.. ===========================================================================

========================================
Hapuku-TRSV interface
========================================

1 Ports
=======

The tile's ports are listed below. Directions are as seen from the tile.
All ports except the ring, the clocks, the resets and the scan ports are
sampled or driven on the rising edge of ``core_clk``.

==================  ====  =====  ==========  ==================================
Port                Dir   Width  Side        Description
==================  ====  =====  ==========  ==================================
core_clk            in    1      South       core clock, 800 MHz
core_rst_n          in    1      South       core reset, active low
ring_clk            in    1      South       ring clock, 100 MHz
ring_rst_n          in    1      South       ring reset, active low
hdr_valid           in    1      West        row header valid
hdr_ready           out   1      West        row header ready
hdr_data            in    128    West        row header
nz_valid            in    1      West        nonzero beat valid
nz_ready            out   1      West        nonzero beat ready
nz_data             in    256    West        four nonzeros
sol_valid           out   1      East        solution valid
sol_ready           in    1      East        solution ready
sol_data            out   64     East        row index and x
miss_req_valid      out   1      North       miss request valid
miss_req_ready      in    1      North       miss request ready
miss_req_data       out   32     North       column index
miss_rsp_valid      in    1      North       miss response valid
miss_rsp_ready      out   1      North       miss response ready
miss_rsp_data       in    64     North       column echo and value
ring_in_valid       in    1      South       ring byte valid, on ring_clk
ring_in_data        in    8      South       ring byte, on ring_clk
ring_out_valid      out   1      South       ring byte valid, on ring_clk
ring_out_data       out   8      South       ring byte, on ring_clk
scan_en             in    1      South       scan shift enable
test_mode           in    1      South       test mode
scan_in             in    8      South       scan chain inputs
scan_out            out   8      South       scan chain outputs
==================  ====  =====  ==========  ==================================

The fields of the data ports are given in the next table. Values are IEEE
754 binary32; indices are unsigned.

==============  ==========  ==============================================
Port            Bits        Field
==============  ==========  ==============================================
hdr_data        [31:0]      row index r
hdr_data        [63:32]     right-hand side b
hdr_data        [95:64]     inverted diagonal d
hdr_data        [127:96]    nonzero count n
nz_data         [64k+31:    slot k (k = 0 to 3) value L
                64k]
nz_data         [64k+63:    slot k column index c
                64k+32]
sol_data        [31:0]      row index r
sol_data        [63:32]     x(r)
miss_req_data   [31:0]      column index c
miss_rsp_data   [31:0]      column echo
miss_rsp_data   [63:32]     value x(c)
==============  ==========  ==============================================

2 Handshake
===========

A transfer takes place on a rising edge of ``core_clk`` where valid and
ready are both high. Once valid is high it stays high, with its data
unchanged, until the transfer. Valid never depends on ready. Ready may rise
and fall at any time. The tile keeps these rules on its outputs and expects
them on its inputs.

Every ready output of the tile (``hdr_ready``, ``nz_ready``,
``miss_rsp_ready``) and every valid output (``sol_valid``,
``miss_req_valid``) is driven from a flip-flop through one gate with the
synchronized core reset, so it is low from the assertion of
``core_rst_n``.

3 Timing budgets
================

The external delays below count from the mean arrival of ``core_clk`` at the
tile's registers and apply to both directions of each interface.

=====================  ==========  ==================  ===================
Interface              Ports       External delay      Clock
=====================  ==========  ==================  ===================
West                   hdr_*,      500 ps              core_clk
                       nz_*
East                   sol_*       560 ps              core_clk
North                  miss_*      680 ps              core_clk
South ring             ring_*      4 ns                ring_clk
Scan (shift mode)      all         4 ns                core_clk at 10 ns
=====================  ==========  ==================  ===================

4 Row stream
============

4.1 Normal operation
--------------------

The row-fetch unit sends each row's header on ``hdr_*`` and its nonzeros on
``nz_*``, packed as the specification's section 3.2 gives. The two streams
are independent. The row sequencer allocates a header's row only while it
holds no row besides the one whose beats it is taking, and the two-entry
input buffer takes two more headers at the port. At most four headers are
therefore taken ahead of the first row's beats, and two beyond 64 rows in
flight. A beat is taken when the headers that it needs have been taken or
are waiting. Solutions leave on ``sol_*`` in row order, one transfer per
row.

4.2 Results for special inputs
------------------------------

The following table gives the outcome for inputs outside normal operation.

=======================================  ===================================
Input                                    Outcome
=======================================  ===================================
nonzero with c >= r                      product +0; STATUS.column_error set
row with n = 0                           x = (b - (+0)) * d
slots past a row's last nonzero          ignored
second half of a beat before a new       ignored
window
header with r not previous + 1           held until every row in flight has
                                         retired (sent East), then starts a
                                         new window at s = r
miss response with a wrong echo          dropped; STATUS.miss_echo set; the
                                         request stays outstanding
miss response with none outstanding      dropped; STATUS.miss_stray set
=======================================  ===================================

4.3 Where requests meet
-----------------------

Requests that meet on one address or resource have the outcomes below.
None of them changes a result, only the cycle in which it appears.

=========================================  =================================
Meeting                                    Outcome
=========================================  =================================
several lanes read one cache word in one   one read, data to all of them
cycle
several lanes read one bank, different     one grant a cycle, oldest entry
words                                      first; the others retry
replay and lane reads on one bank          replay first
result for a near entry that waits for     the entry takes the value from
it                                         the result bus, one cycle before
                                           the cache write, and never reads
                                           the word before its done bit is
                                           set
cache read of the word that the result     the read is not offered in that
on the bus will write                      cycle and waits for the next, so
                                           no read meets the write
result bus and a done-bit query in one     the query sees the row as not
cycle                                      done and the entry takes the
                                           value from the bus
write to the parked store and replay read  the write goes first; the read
of it in one cycle                         waits one cycle
two state or group writes to the parked    the group write waits, stalling
store in one cycle                         the issue stage for one cycle
store full                                 the issue stage waits for a free
                                           entry
miss table full                            the beat that needs a new entry
                                           waits at the ingress register
sol_ready low                              rows stay in the ROB; with 64
                                           rows in flight the input buffer
                                           takes two more headers, and the
                                           next header waits
replay beat and stream beat at issue       replay first
=========================================  =================================

4.4 Integration rules
---------------------

- A value sent East must be readable through North before the fabric
  answers any later miss for that column, because after a new window starts
  the tile may request a row that it has just retired.
- A new job starts with a header that is not the previous header's row
  plus one, or after a core reset. Otherwise its rows continue the previous
  window and read its results.
- The row-fetch unit leaves the second half of a beat unused only when a
  new window starts before the next row with nonzeros, or when no row
  follows.
- The row-fetch unit must not hold a row's beats back until later headers
  have been taken. The tile takes at most four headers ahead of the beats
  (section 4.1), so a unit that sends a batch of headers before their
  beats would wait for ever.
- ``core_rst_n`` also resets the partners' channel state facing the tile
  (the row-fetch unit, the writeback unit and the fabric port). A miss
  response owed before a core reset must not be delivered after it.

5 Register ring
===============

5.1 Frames
----------

The ring is a byte-serial daisy chain on ``ring_clk`` through all 32 tiles,
addressed by hop count, so every tile is identical. A byte moves when its
valid is high, and the bytes of a frame may be separated by idle cycles. A
frame is seven bytes, in the order below.

====  ==========================================================
Byte  Content
====  ==========================================================
0     bit 7: response flag; bits 6:0: hop count (command) or
      status (response)
1     command: bit 0 is 1 for a write, 0 for a read; bits 7:1 are
      ignored and echoed
2     register address
3-6   data, least significant byte first
====  ==========================================================

A tile forwards each byte of a frame one ``ring_clk`` cycle after it
arrives. A command frame with a hop count above 0 is forwarded with the
count decreased by one. A command frame with a hop count of 0 is taken by
the tile, which performs the access and then sends a response frame: byte 0
holds the response flag and the status, bytes 1 and 2 echo the command and
address, and bytes 3 to 6 hold the read data, or the written data for a
write. Response frames are forwarded unchanged. The ring master keeps one
command outstanding at a time.

The response status values are listed below.

======  =================================================================
Status  Meaning
======  =================================================================
0       done
1       not ready: the register is on the core side and the core is in
        reset; nothing was read or written
2       no register at this address
======  =================================================================

A read that ends with status 1 or 2 returns data 0. A write to a read-only
register is ignored and answered with status 0. Frames that cannot be
served are dropped without a response, in the cases below, so the master
must time out and retry.

- A command with hop count 0 that arrives while the tile still serves one.
- A frame whose first byte arrives while the tile sends bytes 0 to 5 of a
  response. A response starts only between frames, in a cycle with no byte
  arriving.

A tile serves a new command with hop count 0 whose first byte arrives in
the cycle in which the last byte of its response is on ``ring_out_data``,
or later.

5.2 Registers
-------------

The registers are listed below. Ring-side registers are reset by
``ring_rst_n`` and core-side registers by ``core_rst_n``. Counters are 32
bits and wrap. Unused bits read 0 and ignore writes.

=======  ============  ======  =====  =====================================
Address  Name          Side    Reset  Access and content
=======  ============  ======  =====  =====================================
0x00     ID            ring    n/a    read only, 0x54525356
0x01     SCRATCH       ring    0      read and write
0x02     RING_STATUS   ring    1      read only; bit 0: core in reset, as
                                      synchronized into the ring domain
0x10     CONTROL       core    0x1    bit 0: counters run; write 1 to bit
                                      1 to clear all counters (reads 0);
                                      bit 2: ``reuse_off``, read and
                                      write. A write sets bits 0 and 2
                                      from its data, also when bit 1 is 1
0x11     STATUS        core    0      sticky, write 1 to clear; bit 0:
                                      column_error, bit 1: miss_echo, bit
                                      2: miss_stray
0x12     WINDOW        core    0      read only; window start s
0x20     ROWS          core    0      read only; rows retired
0x21     NONZEROS      core    0      read only; used slots of the beats
                                      that the row sequencer has taken
0x22     STALLS        core    0      read only; cycles with nz_valid
                                      high and nz_ready low
0x23     STORED        core    0      read only; groups written to the
                                      parked store
0x24     MISSES        core    0      read only; miss requests sent
=======  ============  ======  =====  =====================================

CONTROL bit 2, ``reuse_off``, is present from release 1.3 of the tile.
Releases 1.0 to 1.2 ignore the bit and read it as 0, so software can tell
them apart by writing it and reading it back. The bit is a debug and
fallback control: while it is 1 and ``test_mode`` is low, no operand is
served from a lane's kept words (section 7.3 of the specification), and
every operand that the result bus, a returning cache word or the miss port
does not serve is read from its cache bank. Results are the same bit for
bit at either value. Only the throughput changes, on row sequences whose
rows read the words of the rows before them. With the bit at 1, 16 of the
18 with-reuse phases of the strides case measure within 0.5 points of
their phase bound, which is computed from the phase's own rows as for the
denied phases of the strides table (specification, section 7.4). At
strides 101 and 124 with rows of 16, a returning word and merged reads
still serve many entries, and those phases measure 63.22% and 42.05%
against phase bounds of 57.14% and 25.60%.

The bit may be written at any time, also while rows are in flight. A row
whose operands are being resolved as the write takes effect may take some
operands from kept words and others from the banks, and its results are
still exact. When the bit returns to 0 the kept words serve again at once
and hold the values of their banks, because they follow the result bus
while the bit is 1 (specification, section 7.3).

6 Resets
========

Each reset is asynchronous at its assertion and is released through a
two-stage synchronizer in its own domain. Each must be held low for at least
40 ns. While ``core_rst_n`` is low, and until its release reaches the core
registers, ``hdr_ready``, ``nz_ready`` and ``miss_rsp_ready`` are low, and
``sol_valid`` and ``miss_req_valid`` are low, so no port takes or offers a
transfer. While ``ring_rst_n`` is low ``ring_out_valid`` is low and ring
input bytes are ignored. ``ring_clk`` may stop while ``ring_rst_n`` is low,
and the core runs on. ``core_clk`` may stop while ``core_rst_n`` is low,
and core registers then answer with status 1.

The outcome of each reset alone is given below.

==================  ======================================================
Reset               Outcome
==================  ======================================================
core_rst_n alone    rows in flight, the window, the miss table and the
                    core-side registers are cleared. A ring access to a
                    core register during the reset completes with status
                    not ready. The first header after release starts a new
                    window.
ring_rst_n alone    a frame in progress is dropped, and the ring-side
                    registers return to their defaults. A core register
                    access in progress is abandoned on the ring side; the
                    core finishes it. Row processing continues.
both                the tile returns to its state after power-on reset.
==================  ======================================================

A core register written through the ring takes effect within 8
``ring_clk`` cycles of the command's last byte. This holds for CONTROL bit
2 as for the other bits. A set event wins over a write-1-to-clear of the
same STATUS bit.

ROWS and STORED count an event at the first rising edge of ``core_clk``
after the edge at which it takes place. NONZEROS, STALLS and MISSES count
it at the second, because their events are also registered at their
source. A clear wins over the events that reach the counters at its own
edge, so after a clear at edge t, ROWS and STORED hold the events from
edge t on, and NONZEROS, STALLS and MISSES those from edge t - 1 on.

A reset ends when its release has passed the two-stage synchronizer: at the
second rising edge of its clock after the reset input rises, or at the
third where the release meets the synchronizer's first stage close to an
edge and that stage resolves late. The core ports raise their ready
outputs in the first ``core_clk`` cycle after the core reset ends.

A tile takes ring bytes from the third rising edge of ``ring_clk`` after
``ring_rst_n`` rises at its pin, or from the fourth where the release
resolves late. The ring master must therefore send byte 0 of its first
frame so that it is taken no earlier than the fourth rising edge after
``ring_rst_n`` rises at the master, and ``ring_rst_n`` must rise at every
tile no later than 5 ns after it rises at the master. It may rise earlier
at a tile. The ring node counts frame bytes from its own reset, so a tile
released an edge after the master would count the second byte of a frame
as byte 0 and stay out of frame until the next ring reset.

After ``core_rst_n`` rises, RING_STATUS reads 1 and core registers
answer with status 1 until the release reaches the ring, at most 2
``core_clk`` and 3 ``ring_clk`` cycles later. A frame that starts in the
first ``ring_clk`` cycle after ``core_rst_n`` rises is answered, with
status 0 or 1, and the next access to a core register is served.

When a core reset meets a core register access, the order is free: an
access whose acknowledge the ring has already seen completes with status 0,
and a write that it made is then cleared by the reset; otherwise the access
completes with status 1.
