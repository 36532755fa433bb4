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
   ===  ======  ===================  ===========  ===========  ===========  ========  ==========  ============  ======

Each negative IHP slack of runs 02, 05, 06 and 09 lies in the one-period bound
on the reset pins, which this flow's free ``scan_mode`` opens (record 05).
Between registers IHP keeps +0.05 ns or more at every stage from the tree on,
and +0.39 ns on extracted wires in run 09.

The runs that decided something have their own records:

- record 01 (run 01): unit rules that matched no instance, and band N;
- record 02 (runs 02 and 03): overflow along the ASAP7 M5 straps;
- record 03 (runs 02, 03 and 07): the reset branch of the handshake outputs;
- record 04 (runs 03, 04 and 08): hold after routing on extracted wires;
- record 05 (runs 05 to 07): IHP tracks, hot spots and the reset bound;
- record 06 (runs 08 and 09): buffers at the ports;
- record 07 (runs 09 to 11): IHP setup at sign-off.

2. Final layouts
================

Run 09 gives the layouts handed to sign-off on both kits. Their figures against
the specification's targets are given in the following table, measured by the
flow on its own extraction.

.. table:: Final layouts against the targets

   ==============================  ==============  ==============  ==============  ================
   Figure                          ASAP7 target    ASAP7 run 09    IHP target      IHP run 09
   ==============================  ==============  ==============  ==============  ================
   Die (um)                        aspect 1.5      87.5 x 131.2    aspect 1.5      997.4 x 1,496.9
   Utilization, placed             58%             60.4%           58%             60.5%
   Utilization, routed             n/a             62.2%           n/a             62.7%
   Clock insertion, slow           350 ps          127 ps          2.7 ns          1.12 ns
   Register arrival spread, slow   80 ps           36 ps           0.6 ns          0.37 ns
   Worst pair skew, slow           80 ps           72 ps           0.6 ns          0.52 ns
   SLVT share of cells             28%             11.8%           n/a             n/a
   Setup WNS between registers     0 at 1 GHz      +38.6 ps        0 at 192 MHz    +0.39 ns
   Setup WNS, all paths            0 at 1 GHz      +38.6 ps        0 at 192 MHz    -0.18 ns
   Hold WNS, both corners          0               +8.0 ps         0               +0.040 ns
   Global-route overflow           0               0               0               1 track
   Router violations               0               0               0               0
   Antenna faults                  n/a             n/a             0               0
   ==============================  ==============  ==============  ==============  ================

The worst pair skew is the clock arrival between a launching register and the
clock gate that it enables, less the uncertainty. The placed utilization counts
the scan flops, repair buffers and taps, and the routed one adds the tree and
the hold cells. Both layouts pass the floorplan check after placement and on
the final DEF. The flow's IHP setup miss lies in the reset pins' bound of
record 05. The pictures are in ``runs/img``.

3. Sign-off
===========

Sign-off's checks of slack, clocks and electrical limits were run on both
layouts of run 09, in the functional and shift modes at the slow, typical and
fast corners. On ASAP7 every item passed but the pending rows that no longer
cover a failure. On IHP clocks and electrical limits passed, and setup missed
at the slow corner in the functional mode (record 07). The figures are given in
the following table.

.. table:: Sign-off figures, run 09

   ==============================  ==============  ==============
   Figure                          ASAP7           IHP
   ==============================  ==============  ==============
   Setup slack                     +22.7 ps        -0.219 ns
   Hold slack                      +7.6 ps         +0.070 ns
   Clock latency, slow             165 ps          1.28 ns
   Clock skew                      12 ps           0.21 ns
   Port skew                       4 ps            0.075 ns
   Clock slew                      25.2 ps         54.4 ps
   ==============================  ==============  ==============

The other sign-off checks (IR drop, DRC, LVS, routing, power and the rest) were
not run on these layouts. The flow's own figures time only the flow's
constraints, with ``scan_en`` and ``scan_mode`` free, and read IHP's setup
0.61 ns better than sign-off.
