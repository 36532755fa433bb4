.. ==========================================================================
.. 07_ihp_signoff_timing.rst
.. Runs 09 to 11, IHP setup at sign-off
.. ==========================================================================

====================================
Runs 09 to 11: IHP setup at sign-off
====================================

1. Result
=========

Sign-off's slack check on the IHP layout of run 09 misses setup at the slow
corner in the functional mode, where the flow's own extraction had +0.39 ns
between registers:

.. code-block:: text

   OPEN  slack        28 of 30 items passed, 135 s
     fail output_setup/func/slow_1p08V_125C: -0.085889 ns (at least 0), rst_n to br0_tready;
          2 of 177 endpoints miss, by 0.1671 ns in all
     fail setup/func/slow_1p08V_125C: -0.21859 ns (at least 0), u_combiner.x_operand[4]$_DFF_P_/Q
          to u_combiner.im_re_low[23]$_DFF_P_/D; 52 of 13329 endpoints miss, by 3.195 ns in all
   figures: period_ns=5.208 setup_slack_ns=-0.21859 hold_slack_ns=0.069843

Hold, the shift mode and the typical and fast corners pass. The worst path is
a combiner product, whose drivers (a single-strength scan flop, an inverter and
a buffer of strength 1) each drive 40 to 52 fF at 0.27 to 0.34 ns of slew.

2. Cause
========

Sign-off extracts the slow corner with its own cut resistances (20 ohm a cut on
Via1 to Via4, as the kit's LEF gives) and the slow corner's RC, while the
flow's wire file gives the cuts a tenth of that, and the flow repairs timing on
estimated wires. The flow's figures therefore read 0.61 ns better than sign-off
between registers on IHP in run 09. On ASAP7 the two agree within 16 ps.

The second miss is the reset bound of record *Runs 05 to 07: IHP tracks, hot
spots and routing*. The synthesized bypass multiplexer keeps ``rst_n`` on a
consensus term even with ``scan_mode`` at 0, so the path from ``rst_n`` to
``br0_tready`` and ``br1_tready`` exists in the functional mode too, and the
pin's input delay carries the mean clock arrival (1.28 ns) into a one-period
bound.

3. Attempts
===========

Two changes were judged by sign-off's slack check, and neither was kept. The
results are given in the following table, at the slow corner in the functional
mode.

.. table:: IHP setup at sign-off

   ===============================  ==============  ==============  ==============
   Figure                           Run 09          Run 10          Run 11
   ===============================  ==============  ==============  ==============
   Change                           none            margin 0.30 ns  cuts at 20 ohm
   Setup WNS between registers      -0.219 ns       -0.239 ns       -0.201 ns
   Endpoints missing                52              58              117
   Total miss between registers     -3.20 ns        -4.12 ns        -8.39 ns
   ``rst_n`` to ``br*_tready``      -0.086 ns       -0.110 ns       -0.212 ns
   Global-route overflow (tracks)   1               1               2
   Cell area                        912,382 um2     922,483 um2     919,106 um2
   ===============================  ==============  ==============  ==============

Run 10 raised the setup margin of repair from 0.05 to 0.30 ns. Repair on
estimated wires could not reach it, added 10,000 um2 and left sign-off worse.
Run 11 gave the estimates and the flow's extraction the kit's cut resistances.
The flow then read its worst path 0.45 ns better than sign-off, but repair on
the global routes fell short by 0.2 ns and left more endpoints missing. Run 09
stays the IHP layout, with a worst miss of 0.219 ns, 4.2% of the period.

4. Open
=======

Closing the remaining 0.22 ns needs repair on wires that sign-off would read
alike, or a larger drive on the combiner's and solver's product operands. The
reset bound needs the change to the constraints named in record *Runs 05 to
07: IHP tracks, hot spots and routing*.
