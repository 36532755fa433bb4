.. ==========================================================================
.. integration.rst
.. Loches-IRC integration notes for the chip
.. ==========================================================================

============================
Loches-IRC integration notes
============================

1. Arraying
===========

The block is placed in a row, eight instances on the ASAP7 product and four on
the IHP product. Each instance's pass-through output pins on the east edge lie
at the same offsets and on the same layer as the pass-through input pins on the
west edge, so abutted instances connect without routing. The bus is registered
exactly once in every instance, which gives a latency of one ``clk`` cycle an
instance. Half a block of wire lies on each side of the shared edge, so the
path from one instance's pass-through register to the next one's takes one
period across the edge. The input and output budgets of the pass-through are
50% of the period each, which abutment meets by construction.

Every port other than the pass-through belongs to one instance. The branch
inputs enter from the south, and the symbol output, the register port, the
clocks, the resets and the test controls from the north.

2. Clocks
=========

The chip brings ``clk`` and ``reg_clk`` to every instance. ``reg_clk`` is
divided from ``clk`` by two, and its rising edges must coincide with every
other rising edge of ``clk``. Paths between the clocks are timed as ordinary
synchronous paths of one core period, so the chip must hold the difference
between the arrivals of the two clocks at an instance's ports within the
values of the following table. The block's constraints add that difference to
the uncertainty between the clocks, and its layout is repaired to it.

.. table:: Largest arrival difference between the clocks at the ports

   ==========  ==================
   Product     Difference
   ==========  ==================
   ASAP7       20 ps
   IHP         150 ps
   ==========  ==================

The chip must check this difference at every instance after its own clock
tree, because the block's Liberty model has arcs at the ports but no internal
path between the clocks. The clock insertion delay inside the block is at most
350 ps on ASAP7 and 2.7 ns on IHP, so that the chip can balance the row.

3. Resets
=========

``rst_n`` and ``reg_rst_n`` are asynchronous at the pins and must stay low for
at least 16 ``clk`` cycles and 8 ``reg_clk`` cycles. Their wires inside the
block are bounded to one core period. The reset of each domain acts alone, as
the interface specification gives. ``scan_mode`` must be 0 in functional
operation and change only between test sessions.

4. Power
========

The block's supply pins are straps on M8 (ASAP7) or TopMetal1 (IHP), at
offsets that repeat across the shared edge, so that the row's grid continues
over abutted instances. The static drop inside the block is limited to 2.0%
of the supply on ASAP7 and 1.4% on IHP. The rest of the rail's 3% (ASAP7) or
2% (IHP) is left to the chip's grid above the block.

5. Test
=======

Scan is mux-D with 8 chains. Chains 0 to 6 hold the core domain and shift on
``clk``, and chain 7 holds the register domain and shifts on ``reg_clk``.
Shift runs at 100 MHz on ASAP7 and 25 MHz on IHP with ``scan_en`` and
``scan_mode`` at 1. Capture runs at the functional clocks.
