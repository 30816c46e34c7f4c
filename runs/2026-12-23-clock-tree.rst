.. ===========================================================================
.. 2026-12-23-clock-tree.rst : first clock trees with the macro clock pins
.. ===========================================================================

========================================
Clock trees with the macro clock pins
========================================

1 Run
=====

The placed tile was taken through ``flow/cts.tcl`` with the 32 macro clock
pins taken off ``core_clk`` before the tree. In the first run each macro was
joined after the tree to the net of the nearest leaf buffer, as the
registers are. Clock arrivals were measured at SS on estimated wires with
``scripts/check_clock_tree.tcl`` and the timer's clock latency report.

2 Failing figures
=================

The macros on the leaf nets arrived up to 187 ps after the earliest
register, so both the skew and the insertion delay missed the
specification's limits:

.. code-block:: text

   Clock core_clk
   rise -> rise
    192.53         network latency u_miss.g_entry[6].data[9]$_DFF_P_/CLK
            379.87 network latency u_fetch.g_lane[0].u_fifo.u_fifo.u_macro/rclk
            187.34 skew

A macro clock pin loads 25 fF in the macro's Liberty view, as much as a
leaf cluster of about 45 registers. Each of those leaves, already sized for
its own cluster, then drove twice its load over up to 46 um of wire (the
FIFO of lane 0, at the north-west corner), and its slew and delay grew.

The same run also showed that two cache banks had been joined to leaves
behind a clock gate of ``u_miss`` (``clkbuf_leaf_0_u_miss__0007_``), which
would have stopped the banks' clock whenever that miss entry was idle. The
leaf search had taken every buffer that drives a ``core_clk`` register.

3 Fix
=====

Each macro now gets a buffer of its own, of the size of the nearest leaf
buffer and fed from that leaf's parent net, placed beside the macro's pin
edge. Only leaves that reach the clock port through buffers alone are
candidates. The tree's trunk rule was reduced to double spacing, as the
router drew the double-width trunks at the least width anyway (3,267 um of
tapered wire).

The figures before and after are given below, at SS.

=========================  ===============  ===============  ======
Figure                     Leaf nets        Own buffers      Limit
=========================  ===============  ===============  ======
insertion delay            379.9 ps         289.9 ps         350 ps
skew over all sinks        187.3 ps         46.0 ps          80 ps
same after routing         not routed       253.0, 38.5 ps
=========================  ===============  ===============  ======

The tree builder's own report for the register tree reads:

.. code-block:: text

   [INFO CTS-0901]  Latency 214.7 - 230.0 ps, skew 15.2 ps, largest slew at a register 60.2 ps, wire 14729 um
   [WARNING CTS-0927] core_clk reaches a clock gate or divider 104.0 ps before its last register.

4 Check of the script
=====================

``scripts/check_clock_tree.tcl`` passed on the clock tree database at the
specification's limits and failed, as it must, with the skew limit set to
10 ps:

.. code-block:: text

   skew                  46.0 ps  limit 10
   FAIL skew 46.0 ps over 10 ps
   check_clock_tree: FAIL

5 Not checked
=============

The first run's setup summary was wrong, because the stage summary took the
first path group's worst path and not the worst of all groups. Its setup
figures are therefore not recorded, and the summary was corrected before
the second run. The macro arrivals rest on the typical-only macro views.
