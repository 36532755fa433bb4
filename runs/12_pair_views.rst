.. ==========================================================================
.. 12_pair_views.rst
.. Timing views against flat timing, and the ring's clock delay
.. ==========================================================================

=========================================================
Runs 19 and 20: timing views against flat timing
=========================================================

1. First comparison
===================

The first flat comparison of the pair, on the layouts of run 19, failed on
both products at every corner. The largest differences, flat slack less
views slack, are given in the following table.

.. table:: Largest difference at the slow corner, run 19

   =================  ==================  ==================
   Group              ASAP7 (ps)          IHP (ns)
   =================  ==================  ==================
   Pass-through out   -239 / +219         -1.287 / +1.118
   Abutment           -194 / +167         -1.245 / +1.007
   Branch inputs      -145 / +74          -0.911 / +0.557
   Register access    +797 / +59          +3.744 / +0.460
   =================  ==================  ==================

The views had been written in a session that extracted the block but did not
hand the wires to the timer, so every arc left out the block's wires, above
all the pass-through's half-block runs to its mid-width register. They had
also been written from the flow's constraints, in which ``scan_mode`` is
free, so the resets kept arcs through the synchronizers' bypass to the
register port's handshake outputs.

2. Fixes
========

The views are now written after an extraction for timing, from constraints of
their own that leave out the port drivers, hold ``scan_mode`` at 0 and leave
``scan_en`` free, so that they carry the shift arcs beside the functional
ones. With the wires in, the block's mean register arrival at the slow corner
rose from 95.1 to 140.8 ps on ASAP7 and from 0.831 to 1.176 ns on IHP, and the
pair's budgets follow it.

The reset pins carry a bound that ignores clock latency, which a view can
only give as a setup check that credits the insertion delay. They are judged
in flat timing alone.

3. The ring's clock delay
=========================

The pair's budgets add the ring's clock delay, measured on the routed pair.
While the layout was built against the measured figure, the ASAP7 pair's
clock tree came out differently in each rebuild, and the slow-corner delay
moved from 64.8 to 75.5 and back to 63.7 ps. The layout is now built against
a planned delay (75 ps slow and 45 ps fast on ASAP7, 0.30 and 0.14 ns on
IHP), and sign-off's constraints take the measured one. Two rebuilds then gave
the same arrivals (65.3, 47.9 and 38.5 ps on ASAP7 at the slow, typical and
fast corners).

4. Result
=========

On the layouts of run 20 both products pass at every corner. The largest
difference is 1.3 ps on ASAP7 (slow) and 0.003 ns on IHP, and the worst flat
slacks are +81.6 ps of setup and +25.0 ps of hold on ASAP7, +0.142 ns and
+0.151 ns on IHP. The integration notes give the table by corner.
