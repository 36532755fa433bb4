.. ==========================================================================
.. 08_asap7_grid.rst
.. Runs 12 to 15, the ASAP7 power grid
.. ==========================================================================

=================================
Runs 12 to 15: ASAP7 power grid
=================================

1. Result
=========

Sign-off's static IR-drop check on the ASAP7 layout of run 09 measured 14.8%
of drop on VDD (103 mV at ``clkbuf_leaf_92_clk``, x 2.6 um, y 52.7 um) and
11.6% on VSS (x 85.3 um, y 69.1 um), against the block's limit of 2.0%. The
check feeds each rail over its supply pins on M8, with ideal supplies, at the
power of the workload (23 mW at the typical corner).

2. Cause
========

The grid was sized for 1.6 W/mm2. The workload draws 23 mW on the 0.0115 mm2
core, about 2.0 W/mm2 or 2.9 A/mm2 at 0.70 V. Band M (y 50.8 to 122.6 um) held
no M6 strap, so its M5 straps were fed only from the M6 straps at the band's
two ends, 72 um apart, and the M7 straps above band M joined nothing below
them. The sizing also counted one row of current on each rail, where a rail
feeds the two rows that it borders.

3. Grid
=======

The grid is now sized for 2.5 W/mm2 (3.57 A/mm2), a quarter over the
workload's density, to an aim of 1.5% (10.5 mV). The aim is shared out as 20%
to the rails, 25% to M5, 15% each to M6 and M7, and the rest to the cuts. M6
keeps out only of the pass-through's pin band (y 81.0 to 93.3 um) and 1.08 um
on each side, and runs at its least pitch of 5.4 um everywhere else, so M5
crosses no more than the keep-out between two M6 straps. A strap that crosses a
span *L* fed at both ends, with *s* of core on each side, drops
*J* *s* *r* *L* ^2 / 8, and each layer's pitch or width is solved from that
drop. The M6 straps beside the keep-out also carry half of its current.

Run 12 took these rules at the mean density. Sign-off then measured 2.06% on
VDD and 1.90% on VSS, with the worst drop in and beside the keep-out (14.4 mV
at x 19.4 um, y 79.7 um). The drop map showed 6 to 8 mV in band M against 3 to
5 mV in bands S1 to S3, so the engines draw about twice the mean. Run 13 also
ended the south M6 straps on the keep-out's edge, which shortens the M5 span
from 20.4 to 15.3 um. Run 14 sizes every level at twice the mean density, and
takes M5 closer where its width table ends (0.984 um). The grids are given in
the following table.

.. table:: ASAP7 grids

   ===============================  ==============  ==============  ==============
   Figure                           Run 12          Run 13          Run 14
   ===============================  ==============  ==============  ==============
   Sizing density                   3.57 A/mm2      3.57 A/mm2      7.14 A/mm2
   M5 width and pitch (um)          1.176, 17.55    0.696, 17.55    0.888, 10.96
   M5 span over the keep-out (um)   20.4            15.3            15.3
   M6 straps, south and north       14 and 7        15 and 7        15 and 7
   M7 pitch (um)                    14.63           14.63           7.99
   M8 pitch (um)                    12.69           12.69           12.15
   Wire drop by estimate            1.08%           1.06%           1.02%
   Sign-off drop, VDD               2.06%           not run         0.95%
   Sign-off drop, VSS               1.90%           not run         1.01%
   ===============================  ==============  ==============  ==============

The floorplan check now holds M6 off the pin band and its margin, where it held
M6 off band M. On run 14's placement it found the first M6 strap north of the
keep-out 0.144 um inside it, since the grid's offsets are strap centres. Run 15 moves that
pair up by half a strap width, and changes nothing else. Sign-off measured
1.03% (7.2 mV) on both rails of run 15, at 23.5 mW, with the worst drop inside
the keep-out near its south edge (x 11.3 um, y 81.3 um):

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 457 s
           fail pending/*: nothing fails under the pending row *:ir: remove the row
           note: static, with ideal supplies: VDD over its 30 pin shapes on M8; VSS over its 33 pin shapes on M8

The check is reported as failing only because its pending row no longer covers
a failure.

Each width and pitch is the script's, from the settings of its run. The M6
straps are 0.288 um wide, the M7 straps 0.544 um and the M8 straps 1.6 um, and
every M8 strap is a supply pin from the west edge to the east edge. The cuts
from M6 to M7 stand 0.078 um apart (46 nm between 32 nm cuts) and those from
M7 to M8 0.114 um apart.

4. Routing
==========

The closer M5 and M7 straps of run 14 take tracks from the signal wires. The
figures of the three runs are given in the following table, on the flow's
extraction.

.. table:: ASAP7 routing with each grid

   ===============================  ==============  ==============  ==============
   Figure                           Run 13          Run 14          Run 15
   ===============================  ==============  ==============  ==============
   Global-route overflow (edges)    0               1               1
   Router violations                0               0               0
   Setup WNS, slow                  +35.7 ps        +23.2 ps        +24.8 ps
   Hold WNS                         +8.3 ps         +8.1 ps         +8.1 ps
   SLVT share of cells              13.0%           13.7%           15.5%
   Cell area                        6,834.9 um2     6,827.6 um2     6,858.3 um2
   ===============================  ==============  ==============  ==============

The edge over its adjusted capacity is horizontal, one track over, and the
detailed router finishes it with no violation.

5. Not checked
==============

The drop through the cuts is not estimated by the script, which leaves it a
quarter of the aim. Current density in the straps and cuts is not judged.
