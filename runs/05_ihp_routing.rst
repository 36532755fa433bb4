.. ==========================================================================
.. 05_ihp_routing.rst
.. Runs 05 to 07, IHP tracks, hot spots and the reset bound
.. ==========================================================================

==================================================
Runs 05 to 07: IHP tracks, hot spots and routing
==================================================

1. Tracks (run 05)
==================

The platform's tracks put Metal2 and Metal4 0.42 um apart and Metal3 and
Metal5 0.48 um apart, so the vertical layers miss the 0.48 um site grid on
which the cell pins stand, and the horizontal layers do not divide the
3.78 um row. Run 05 laid the tracks on the cells' grid (0.48 um on the
vertical layers, 0.42 um on the horizontal ones). Global routing still left
two edges one track over their adjusted capacity, in dense spots of band S3
(at 568, 482 um and 72, 489 um), and a global route from scratch left three.

2. Hot spots (run 06)
=====================

The placement's own routing estimate showed the top 1% of the die at 1.09
times its target. Run 06 made both global placements spread the cells of such
hot spots, and global routing then found no edge over its adjusted capacity.
The setup slack between registers kept +0.05 ns.

3. Reset bound
==============

From the tree on, every negative slack of IHP lies in the bound on the reset
pins, not between registers:

.. code-block:: text

   Startpoint: reg_rst_n (input port clocked by reg_clk)
   Endpoint: cfg_arready (output port clocked by reg_clk)
                             0.00    0.82 ^ input external delay
                                     1.18   data arrival time
                             5.21    5.21   max_delay
                            -4.17    1.04   output external delay
                                    -0.14   slack (VIOLATED)

The layout's constraints leave ``scan_mode`` free, so the reset bypass of each
synchronizer joins the reset pins to the handshake outputs. The reset pins'
input delays count from the mean clock arrival, and the bound of one core
period, which ignores clock latency, then pays that arrival (0.82 ns of
``reg_clk``, 1.5 ns of ``clk``) on top of the outputs' budgets. The
synthesized bypass multiplexer keeps the reset pin on a consensus term, so
sign-off's functional mode, with ``scan_mode`` at 0, still times the path from
``rst_n`` to ``br*_tready`` (record *Runs 09 to 11: IHP setup at sign-off*).
On the flow's extraction the arrival fell to 0.73 ns and the ``cfg`` paths
passed with +0.02 ns in run 07. The constraints, which this flow does not
change, would lose the miss if the reset pins' input delays named their clock
alone, since their value changes nothing while the bound holds.

4. Routing (run 07)
===================

Run 07 routed IHP with no violation and no antenna fault (80 diodes from
global route on). On extracted wires the setup slack between registers rose
from +0.07 to +0.57 ns, while 81 inputs (``scan_in`` and ``pt_in``) missed
hold by up to 46 ps at the fast corner, for the reason given in record *Runs
03, 04 and 08: hold after routing on ASAP7*. One round of delay cells
(``sg13g2_dlygate4sd1_1``) left hold at +0.040 ns.

The IHP figures at global route are given in the following table.

.. table:: IHP at global route

   ===============================  ==============  ==============  ==============  ==============
   Figure                           Run 02          Run 05          Run 06          Run 07
   ===============================  ==============  ==============  ==============  ==============
   Edges over adjusted capacity     2               2               0               0
   Setup WNS, all paths             -0.034 ns       -0.021 ns       -0.135 ns       -0.143 ns
   Setup WNS, between registers     +0.05 ns        +0.10 ns        +0.05 ns        +0.07 ns
   Hold WNS                         +0.052 ns       +0.004 ns       +0.027 ns       +0.021 ns
   Cell area                        906,964 um2     906,717 um2     908,564 um2     905,110 um2
   ===============================  ==============  ==============  ==============  ==============

5. Not checked
==============

The time that the aligned tracks save in detailed routing was not measured,
since each IHP detailed route took under ten seconds. The IHP netlist holds
51,000 cells with one rotation engine, against the specification's 30,000.
