.. ===========================================================================
.. 2026-12-23-macro-read-write.rst : cache reads that met a result write
.. ===========================================================================

========================================
Cache reads that met a result write
========================================

1 Run
=====

The two-port macro models were changed to give an undefined word on a read
of the address that is written at the same edge, unknown in four-state
simulation and random in two-state simulation. With the frozen RTL, 10 of
the 12 bench runs then failed in Verilator and the same 10 in the
four-state simulator. The first failure of the workload run in each is
shown below.

.. code-block:: text

   BENCH FAIL writeback: solution 19 is row 19 x bd4e5c73, expected row 19 x bd461741
   BENCH FAIL writeback: sol_data is unknown while valid: xxX1375a00000013

A copy of the models in the build folder that prints every such read found
them all in the cache banks, and none in the lane FIFOs or the ROB.

2 Diagnosis
===========

The cache wrote each result into one half of a word, with a mask, at the
edge that ended its cycle on the result bus. A read granted one cycle
earlier reached the bank at that same edge. A lane that read the other half
of the word, such as x(r - 1) as a near operand of a later row or x(r - 2047)
at the far end of the window, took a value that only the old model kept.
Replay reads had the same exposure.

3 Fix
=====

The cache now writes one cycle after the result is on the bus, from a write
register, so that in the grant cycle the word to be written is the one on
the result bus. Each operand buffer masks a candidate whose column has the
same c[10:1] as the row on the bus, and the replay sequencer holds its read
register for one cycle in the same case. The done bits keep their timing,
because every read that a done bit admits reaches the bank at least one edge
after the write. The arbiter is unchanged.

4 Results
=========

The figures before and after the change are listed below. Placement ran
from the same floorplan scripts at SS. Slack is after placement repair.

=====================================  ==============  ==============
Figure                                 Frozen RTL      Fix
=====================================  ==============  ==============
bench runs passing, two-state          2 of 12         12 of 12
bench runs passing, four-state         2 of 12         12 of 12
reads that met a write                 in 10 runs      none
lane candidates held, all runs         none            18
replay reads held, all runs            none            14
throughput, lowest phase               90.68 %         90.68 %
worst latency                          22 cycles       22 cycles
mutants caught, all and control        not run         90 %, 85 %
line and branch coverage               not run         100 %, 99.7 %
placed worst setup slack               +43.0 ps        +55.9 ps
worst slack into bank select           +85.6 ps        +126.0 ps
worst slack into operand buffer state  +50.8 ps        +78.5 ps
placed netlist against RTL             not run         equivalent
=====================================  ==============  ==============

The six mutant survivors are those of the frozen RTL. With the lane mask
removed 7 of the 12 runs fail, and with the replay hold removed 8 fail.

Clock tree, routing and the sign-off timing checks were not run on this
change, nor were the netlist simulations. The holds are reached only a few
times in the other bench runs. The collide case makes a read meet the write
of its word 21 to 30 times a run with the old RTL, and its runs with seeds
1, 2 and 3 pass in Verilator with the fix.
