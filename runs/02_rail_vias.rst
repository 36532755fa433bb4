.. ==========================================================================
.. 02_rail_vias.rst
.. Runs 02 and 03, global-route overflow along the ASAP7 M5 straps
.. ==========================================================================

==================================================
Runs 02 and 03: overflow along the ASAP7 M5 straps
==================================================

1. Result
=========

With the unit rules fixed, both kits were placed, given a tree and routed
globally. Timing was met on ASAP7 (setup +19.7 ps, hold +8.3 ps), but global
routing left 990 tracks of overflow in 892 gcell edges. A global route of the
same tree stage, before repair, shows the overflow layer by layer, almost all
on M2:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              187269         68466           36.56%             3 /  0 / 898
   M3              280495         92656           33.03%             0 /  2 / 97
   M4              288086         87212           30.27%             1 /  0 / 18
   M5              224051         45934           20.50%             0 /  0 /  0
   Total          1378564        394601           28.62%             5 /  2 / 1016

2. Cause
========

The overflowing edges lie in columns at x = 5 to 11, 22 to 29, 40 to 47, 58 to
64 and 75 to 82 um, which are the pairs of VDD and VSS straps on M5 (2.284 um
wide on a 17.496 um pitch). M6 holds no strap in band M, so the M5 straps are
fed only at the band's ends and are wide. The grid joined them to the M1 and M2
rails with stacked vias over the whole strap width at every row, and the cuts
and their landings on M2 and M3 took the tracks under each strap. The layers
are otherwise a third used.

3. Fix
======

The stack from the rails to M5 keeps two columns of cuts (``rail_via_limit``
in the ASAP7 settings). The results before and after are given in the
following table, at global route.

.. table:: ASAP7 at global route, run 02 against run 03

   =======================  =================  =================
   Figure                   Run 02             Run 03
   =======================  =================  =================
   Overflow (tracks)        990                0
   Edges over capacity      892                0
   Setup WNS, slow          +19.7 ps           +19.9 ps
   Hold WNS                 +8.3 ps            +8.2 ps
   Cell area                6,742.6 um2        6,758.8 um2
   =======================  =================  =================

Run 03 also split the handshake outputs' reset branch (record *Runs 02, 03 and
07: reset branch of the handshake outputs*), which changes no strap or track.

4. Not checked
==============

The drop across the fewer cuts between rails and straps was not analysed by
the flow. The grid is sized for 1.6 W/mm2, while the netlist's own estimate at
the slow corner with an input activity of 0.1 is 83 mW, about 7.5 W/mm2 of the
core. Sign-off's IR-drop check, on the workload's activity, decides whether
the M5 straps are wide enough.

IHP's first global route left two edges one track over their adjusted capacity
(setup -0.034 ns); run 05 follows it.
