.. ===========================================================================
.. 2026-12-22-equivalence.rst : equivalence of the placed netlist
.. ===========================================================================

========================================
Equivalence of the placed netlist
========================================

1 Run
=====

The placed netlist, with scan flops and stitched chains, was checked against
the RTL in functional mode with ``scan_en`` held at 0 and the scan outputs
removed. The first job, with the reference's unknowns taken as free values
and no reset, ran for 16 minutes without an answer. It found no relation
between the registers, left 1,091 compare points on registers without a
partner, and suggested naming the reset. The tool's own lines are quoted in
Hapuku-TRSV tools, section 6.

2 Diagnosis
===========

Synthesis warns of reads past the end of the six-entry arrays in
``trsv_operand_buffer``. There the RTL gives x and the netlist a
value of synthesis' choice, so no netlist can equal an x taken as a free
value. Datapath registers have no reset, so without one the two designs can
start in states that the other lacks. A second job on the synthesized
netlist, with the reset named but the unknowns still free, ran out of its
search budget after 19 minutes.

3 Fix
=====

The job names the reset of both domains, lets registers without a reset
take their value after it, and takes the reference's x as a don't-care.

==========================  ===================  ==============
Job                         Result               Time
==========================  ===================  ==============
placed, no reset            inconclusive         16 min
synthesized, reset          inconclusive         19 min
synthesized, all three      equivalent           30 s
placed, all three           equivalent           33 s
==========================  ===================  ==============

4 Not checked
=============

Shift mode, glitches on clocks and resets (``control_rule: off``) and the
value of the out-of-range reads are not judged. The RTL would avoid the
don't-care by guarding those reads or using eight entries.
