.. ==========================================================================
.. runs.rst
.. Loches-IRC layout runs and their results
.. ==========================================================================

======================
Loches-IRC layout runs
======================

1. Runs
=======

Every run below started from the synthesized netlist of its kit (40,943 cells
on ASAP7 with two rotation engines, 50,990 on IHP with one) and used the flow's
constraints, in which ``scan_en`` and ``scan_mode`` are free. The runs are
listed in the following table. Slack is the worst of both corners (setup at
the slow corner), on estimated wires up to global route and on extracted wires
after detailed routing. Overflow counts tracks over the adjusted capacity of
global routing, and violations are the detailed router's. Cells and cell area
leave out fill, decap and tap cells.

.. table:: Layout runs

   ===  ======  ===================  ===========  ===========  ===========  ========  ==========  ============  ======
   Run  Kit     Stage reached        Setup WNS    Setup TNS    Hold WNS     Overflow  Violations  Cell area     Cells
   ===  ======  ===================  ===========  ===========  ===========  ========  ==========  ============  ======
   01   ASAP7   power grid, stopped  n/a          n/a          n/a          n/a       n/a         5,842.8 um2   40,943
   01   IHP     power grid           n/a          n/a          n/a          n/a       n/a         746,909 um2   50,990
   02   ASAP7   global route         +19.7 ps     0            +8.3 ps      990       n/a         6,742.6 um2   44,318
   02   IHP     global route         -0.034 ns    -0.140 ns    +0.052 ns    2         n/a         906,964 um2   58,049
   03   ASAP7   detailed route       +52.8 ps     0            -27.6 ps     0         0           6,758.8 um2   44,496
   04   ASAP7   detailed route       +63.9 ps     0            -28.1 ps     0         0           6,779.5 um2   44,765
   05   IHP     global route         -0.021 ns    -0.058 ns    +0.004 ns    2         n/a         906,717 um2   57,954
   06   IHP     global route         -0.135 ns    -0.774 ns    +0.027 ns    0         n/a         908,564 um2   58,151
   07   IHP     final, GDS           +0.018 ns    0            +0.040 ns    0         0           906,286 um2   58,049
   08   ASAP7   final, GDS           +63.9 ps     0            +8.0 ps      0         0           6,769.1 um2   44,646
   09   ASAP7   final, GDS           +38.6 ps     0            +8.0 ps      0         0           6,803.7 um2   44,765
   09   IHP     final, GDS           -0.180 ns    -0.898 ns    +0.040 ns    1         0           912,382 um2   59,015
   10   IHP     detailed route       -0.181 ns    -0.905 ns    +0.040 ns    1         0           922,483 um2   60,572
   11   IHP     detailed route       -0.092 ns    -0.460 ns    +0.036 ns    2         0           919,106 um2   59,966
   12   ASAP7   final                +65.5 ps     0            +8.1 ps      0         0           6,849.1 um2   45,743
   12   IHP     final                +0.087 ns    0            +0.076 ns    1         0           924,694 um2   60,100
   13   ASAP7   final, GDS           +35.7 ps     0            +8.3 ps      0         0           6,834.9 um2   45,556
   13   IHP     final, GDS           +0.176 ns    0            +0.083 ns    1         0           924,711 um2   60,102
   14   ASAP7   final, GDS           +23.2 ps     0            +8.1 ps      1         0           6,827.6 um2   45,505
   14   IHP     final, GDS           +0.246 ns    0            +0.079 ns    1         0           928,096 um2   60,332
   15   ASAP7   final, GDS           +24.8 ps     0            +8.1 ps      1         0           6,858.3 um2   45,509
   ===  ======  ===================  ===========  ===========  ===========  ========  ==========  ============  ======

Each negative IHP slack of runs 02, 05, 06 and 09 lies in the one-period bound
on the reset pins, which this flow's free ``scan_mode`` opens (record 05).
Between registers IHP keeps +0.05 ns or more at every stage from the tree on.

Runs 12 to 15 start from a new synthesis of both kits (41,716 cells on ASAP7
and 51,167 on IHP), after the reset bypass became an OR with ``scan_mode`` and
the reset pins were timed from their clocks alone. Up to run 11, and for ASAP7
in run 12, the figures after detailed routing were timed without wires, since
the extraction did not reach the timer (record 09). From run 13 on (run 12 on
IHP) they are timed on the extracted wires.

The runs that decided something have their own records:

- record 01 (run 01): unit rules that matched no instance, and band N;
- record 02 (runs 02 and 03): overflow along the ASAP7 M5 straps;
- record 03 (runs 02, 03 and 07): the reset branch of the handshake outputs;
- record 04 (runs 03, 04 and 08): hold after routing on extracted wires;
- record 05 (runs 05 to 07): IHP tracks, hot spots and the reset bound;
- record 06 (runs 08 and 09): buffers at the ports;
- record 07 (runs 09 to 11): IHP setup at sign-off;
- record 08 (runs 12 to 15): the ASAP7 power grid;
- record 09 (runs 12 to 14): IHP timing against sign-off, and the extraction;
- record 10 (runs 09, 14 and 15): the whole sign-off runs.

2. Final layouts
================

Run 15 gives the ASAP7 layout and run 14 the IHP layout handed to sign-off.
Their figures against the specification's targets are given in the following
table, measured by the flow on its own extraction.

.. table:: Final layouts against the targets

   ==============================  ==============  ==============  ==============  ================
   Figure                          ASAP7 target    ASAP7 run 15    IHP target      IHP run 14
   ==============================  ==============  ==============  ==============  ================
   Die (um)                        aspect 1.5      87.9 x 131.8    aspect 1.5      997.9 x 1,496.9
   Utilization, placed             58%             60.1%           58%             61.6%
   Utilization, routed             n/a             62.2%           n/a             63.8%
   Clock insertion, slow           350 ps          191 ps          2.7 ns          1.40 ns
   Register arrival spread, slow   80 ps           40 ps           0.6 ns          0.28 ns
   SLVT share of cells             28%             15.5%           n/a             n/a
   Setup WNS, all paths            0 at 1 GHz      +24.8 ps        0 at 192 MHz    +0.246 ns
   Hold WNS, both corners          0               +8.1 ps         0               +0.079 ns
   Global-route overflow           0               1 edge          0               1 edge
   Router violations               0               0               0               0
   Antenna faults                  n/a             n/a             0               0
   Static IR drop, VDD and VSS     2.0%            1.03%, 1.03%    1.4%            0.30%, 0.34%
   ==============================  ==============  ==============  ==============  ================

The placed utilization counts the scan flops, repair buffers and taps, and the
routed one adds the tree and the hold cells. The clock figures are on
extracted wires, where the tree reads longer than in the runs before, which
were timed without wires. Both layouts pass the floorplan check after placement. On each kit
one gcell edge ends one track over its adjusted capacity at global route, and
the detailed router finishes it with no violation. The IR drop is sign-off's,
at the workload's power. The pictures are in ``runs/img``.

3. Sign-off
===========

Sign-off's checks of slack, clocks and electrical limits were run on both
final layouts, in the functional and shift modes at the slow, typical and fast
corners, and its power and IR-drop checks on the same layouts. Every item
passed on both kits, and each check is reported as failing only because its
pending row no longer covers a failure. The figures are given in the following
table.

.. table:: Sign-off figures, ASAP7 run 15 and IHP run 14

   ==============================  ==============  ==============
   Figure                          ASAP7           IHP
   ==============================  ==============  ==============
   Setup slack                     +31.5 ps        +0.164 ns
   Hold slack                      +8.2 ps         +0.058 ns
   Clock latency, slow             169 ps          1.26 ns
   Clock skew                      12 ps           0.15 ns
   Port skew                       3.4 ps          0.074 ns
   Clock slew                      24.6 ps         57.0 ps
   Power, typical                  23.5 mW         86.7 mW
   IR drop, VDD                    1.03%           0.30%
   IR drop, VSS                    1.03%           0.34%
   ==============================  ==============  ==============

The flow read ASAP7's setup 6.7 ps worse than sign-off, and IHP's setup
0.082 ns and hold 0.021 ns better (record 09). The whole sign-off run of each
layout then passed every item of every check, DRC and LVS included, and its
figures are recorded in ``runs/signoff.csv``. Record 10 gives the first whole
runs, on the layouts of run 09, and what they changed.
