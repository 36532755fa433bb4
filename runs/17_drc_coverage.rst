.. ==========================================================================
.. 17_drc_coverage.rst
.. ASAP7 DRC windows and IHP density of the blocks
.. ==========================================================================

=================================================
DRC windows on ASAP7 and density on IHP
=================================================

1. Cause
========

Two parts of the blocks' physical checks were open. On ASAP7 sign-off runs
the DRC deck on a draw of 36 of the block's 126 windows of about 10 um, and
the three draws run so far had reached some windows only. On IHP the
configurations leave the kit's density rules off, and no figure of the
blocks' density had been measured.

2. ASAP7 windows
================

Seventeen more draws (``signoff run --only drc --seed N``, seeds 4 to 20)
ran on the block of run 17, three side by side. Each passed with no marker
outside the rules that stock blocks break too, which held 21,630 to 24,742
markers a draw. ``scripts/drc_windows.py`` finds each window of a draw from
the box of its M1 shapes and reports the windows that no draw reached. It
fails on a folder without windows and when a window is missing, and it
failed on the default draw alone with 36 of 126. Over the default draw and
seeds 2 to 20 it gives::

   126 of 126 windows reached by 20 draws
   WINDOWS PASS

The following table gives the windows reached as the draws were added.

.. table:: Windows reached

   ===========================  ==========
   Draws                        Windows
   ===========================  ==========
   Default                      36
   Default and seeds 2 and 3    77
   Default and seeds 2 to 11    120
   Default and seeds 2 to 20    126
   ===========================  ==========

``make drc-draws`` runs the same draws, side by side with ``make -j``, and
the window count. The draws above were run before the target was written.
``make -j4 drc-draws`` then ran seeds 2 to 20 again in 41 minutes, and every
draw passed with all 126 windows reached.

3. IHP density
==============

A copy of the IHP block's configuration with ``density = true`` in its
``[decks]`` table ran the DRC check alone on the block of run 17. It failed
on the minimum density of Activ and of every metal layer, globally and in
the windows of 800 by 800 um on Metal2 to Metal5::

   Activ      Density % = 33.49%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 18.21%  [Min = 15.00%]
   Metal1     Density % = 28.67%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % =  6.45%  [Min = 35.00%,  Max = 60.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The block has no fill of its own, and TopMetal2 belongs to the level above.
No layer is over its maximum. The committed configurations keep the density
rules off, and the integration notes leave fill to the chip (Loches-IRC
integration notes, section 8 Fill and density). The whole figures are in
``runs/signoff/ihp_density.txt`` and the draws in
``runs/signoff/drc_draws.txt``.

4. Not checked
==============

The ASAP7 pair's windows were drawn three times only (57 of 285 a draw), and
its blocks are black boxes there. No fill was added, and the density of the
IHP pair and of any ASAP7 level was not measured.
