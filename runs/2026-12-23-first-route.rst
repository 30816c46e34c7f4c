.. ===========================================================================
.. 2026-12-23-first-route.rst : global and detailed route of the tile
.. ===========================================================================

========================================
First route of the tile
========================================

1 Run
=====

The clock tree database was routed globally on M2 to M7, repaired on the
global routes at both corners, routed in detail, filled and extracted. Each
stage ran on 6 threads; the stages after the tree took about two minutes
together.

2 Global route
==============

Global routes of the same clock tree database were compared at five layer
adjustments before any detailed route. Timing was equal within 1 ps. The
figures are given in the next table, with the overflow counted against the
reduced capacity after the repair on the global routes, and the busiest
gcell's demand as a share of what detailed routing can fill.

==========  ============  ==================  ============
Adjustment  Overflow      Busiest gcell       SS WNS
==========  ============  ==================  ============
0.20        1 edge        109%                +20.3 ps
0.25        3 edges       106%                +19.7 ps
0.30        9 edges       100%                +19.2 ps
0.35        72 edges      94%                 +19.9 ps
0.40        156 edges     93%                 +19.2 ps
==========  ============  ==================  ============

At every setting the router reported free tracks on each edge over the
reduced capacity, so no edge was over its real capacity. At 0.20 and 0.25,
0.4% and 0.1% of the die asked for more than detailed routing can fill, and
at 0.30 a share that rounds to 0.0%. The busiest gcell lies below cache bank
C3, at the mouth of the channel between C2 and C3. 0.30 was kept, the least
adjustment at which that share vanishes.

3 Detailed route
================

3.1 Failing places
------------------

The first detailed route stopped with 1,393 violations, which no longer
fell:

.. code-block:: text

   [WARNING DRT-9910] 1393 violations are left after 5 rounds; this layout does not close.
   Violations left: 698 Metal Spacing on M4, 310 Short on M4, 202 Lef58EolKeepOut on M4, ...
     35 at ( 120.95 13.01 ) - ( 121.06 14.23 ): more nets than tracks
     29 at ( 151.62 13.01 ) - ( 151.73 14.23 ): more nets than tracks

All but six of them lay on the pin edges of the four cache banks placed in
R0 (C1, C3, C5 and C7, about 350 each). The banks in MY had none.

3.2 Diagnosis
-------------

The macro pins are 24 nm squares on M4 in one column at 144 nm pitch, and
the M4 obstruction begins 0.1 um inside the pin edge. In R0 the column lies
exactly on an M5 track, and the router reached every pin with a via from
M5. The vias of neighbouring pins then shared that one track and collided
(cut shorts on V5 at x = 120.96 um). In MY the column lies between M5
tracks, and every pin was reached on M4 from the channel.

3.3 Fix
-------

M5 is blocked over a 0.1 um strip along each macro's pin edge while the
detailed route runs, and the blockages are removed afterwards.

==================  ===============  ===============
Figure              Before           After
==================  ===============  ===============
router violations   1,393            0
DRC after fill      not reached      0
==================  ===============  ===============

4 Final stage
=============

Two faults of the final script came up on the way and were mended:

- Filling stopped with ``DPL-0050 No fillers found for LVTN``. The fill
  list of the technology setup holds RVT cells only. The final stage now
  takes each fill cell in all three flavours.
- The first extracted timing showed hold misses at FF (-13.1 ps on 253
  endpoints). The timer had not read the extraction, which it takes only
  from a SPEF, and the figures were estimates on placement wires. With the
  SPEF read back, the fast corner's hold is +12.5 ps.

The final figures, on extracted parasitics, are given below.

==============  ==========  ==========
Figure          SS          FF
==============  ==========  ==========
worst setup     +32.5 ps    +322.5 ps
total negative  0           0
worst hold      +35.1 ps    +12.5 ps
==============  ==========  ==========

5 Not checked
=============

Antennas were checked, but the ASAP7 LEF states no antenna rules, so the
check finds nothing by construction. Metal density fill was not added, as
sign-off does not ask for it on this kit. Timing at the macro pins rests on
their typical-only views.
