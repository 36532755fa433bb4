.. ==========================================================================
.. runs.rst
.. Loches-IRC layout runs and their results
.. ==========================================================================

======================
Loches-IRC layout runs
======================

1. Runs
=======

Runs 01 to 11 started from the synthesized netlist of their kit (40,943 cells
on ASAP7 with two rotation engines, 50,990 on IHP with one), and later runs
from the new synthesis given below the table. Every run used the flow's
constraints, in which ``scan_en`` and ``scan_mode`` are free. The runs are
listed in the following table. Slack is the worst of both corners (setup at
the slow corner), on estimated wires up to global route and on extracted wires
after detailed routing. Overflow counts tracks over the adjusted capacity of
global routing, and violations are the detailed router's. Cells and cell area
leave out fill, decap and tap cells.

.. table:: Layout runs

   ===  ======  ===================  ===========  ===========  ===========  ========  ==========  ==============  ======
   Run  Kit     Stage reached        Setup WNS    Setup TNS    Hold WNS     Overflow  Violations  Cell area       Cells
   ===  ======  ===================  ===========  ===========  ===========  ========  ==========  ==============  ======
   01   ASAP7   power grid, stopped  n/a          n/a          n/a          n/a       n/a         5,842.8 um2     40,943
   01   IHP     power grid           n/a          n/a          n/a          n/a       n/a         746,909 um2     50,990
   02   ASAP7   global route         +19.7 ps     0            +8.3 ps      990       n/a         6,742.6 um2     44,318
   02   IHP     global route         -0.034 ns    -0.140 ns    +0.052 ns    2         n/a         906,964 um2     58,049
   03   ASAP7   detailed route       +52.8 ps     0            -27.6 ps     0         0           6,758.8 um2     44,496
   04   ASAP7   detailed route       +63.9 ps     0            -28.1 ps     0         0           6,779.5 um2     44,765
   05   IHP     global route         -0.021 ns    -0.058 ns    +0.004 ns    2         n/a         906,717 um2     57,954
   06   IHP     global route         -0.135 ns    -0.774 ns    +0.027 ns    0         n/a         908,564 um2     58,151
   07   IHP     final, GDS           +0.018 ns    0            +0.040 ns    0         0           906,286 um2     58,049
   08   ASAP7   final, GDS           +63.9 ps     0            +8.0 ps      0         0           6,769.1 um2     44,646
   09   ASAP7   final, GDS           +38.6 ps     0            +8.0 ps      0         0           6,803.7 um2     44,765
   09   IHP     final, GDS           -0.180 ns    -0.898 ns    +0.040 ns    1         0           912,382 um2     59,015
   10   IHP     detailed route       -0.181 ns    -0.905 ns    +0.040 ns    1         0           922,483 um2     60,572
   11   IHP     detailed route       -0.092 ns    -0.460 ns    +0.036 ns    2         0           919,106 um2     59,966
   12   ASAP7   final                +65.5 ps     0            +8.1 ps      0         0           6,849.1 um2     45,743
   12   IHP     final                +0.087 ns    0            +0.076 ns    1         0           924,694 um2     60,100
   13   ASAP7   final, GDS           +35.7 ps     0            +8.3 ps      0         0           6,834.9 um2     45,556
   13   IHP     final, GDS           +0.176 ns    0            +0.083 ns    1         0           924,711 um2     60,102
   14   ASAP7   final, GDS           +23.2 ps     0            +8.1 ps      1         0           6,827.6 um2     45,505
   14   IHP     final, GDS           +0.246 ns    0            +0.079 ns    1         0           928,096 um2     60,332
   15   ASAP7   final, GDS           +24.8 ps     0            +8.1 ps      1         0           6,858.3 um2     45,509
   16   ASAP7   final, GDS           +29.2 ps     0            +8.4 ps      not kept  0           6,818.3 um2     45,132
   17   ASAP7   final, GDS           +30.3 ps     0            +8.1 ps      1         0           6,825.8 um2     45,266
   17   IHP     final, GDS           +0.175 ns    0            +0.077 ns    1         0           923,994 um2     59,773
   18   ASAP7   pair, global route   +80.1 ps     0            +56.0 ps     0         stopped     n/a             836
   18   IHP     pair, final, GDS     +0.624 ns    0            +0.207 ns    1         0           n/a             730
   19   ASAP7   pair, final, GDS     +68.9 ps     0            +53.0 ps     0         0           n/a             817
   19   IHP     pair, final, GDS     +0.526 ns    0            +0.206 ns    not kept  0           n/a             855
   20   ASAP7   pair, final, GDS     +37.9 ps     0            +62.9 ps     0         0           71.8 um2        895
   20   IHP     pair, final, GDS     +0.092 ns    0            +0.290 ns    2         0           7,655 um2       720
   21   IHP     final                +0.191 ns    0            +0.069 ns    2         0           937,009 um2     60,479
   22   IHP     final                +0.183 ns    0            +0.048 ns    2         0           936,827 um2     60,708
   23   IHP     final                +0.240 ns    0            +0.076 ns    0         0           931,317 um2     60,669
   24   IHP     final                +0.223 ns    0            +0.065 ns    2         0           935,799 um2     60,525
   25   IHP     final                +0.206 ns    0            +0.074 ns    0         0           934,692 um2     61,044
   26   IHP     final                +0.280 ns    0            +0.068 ns    0         0           923,127 um2     59,536
   27   IHP     final                +0.182 ns    0            +0.087 ns    1         0           929,080 um2     59,798
   28   IHP     final                +0.187 ns    0            +0.059 ns    0         0           933,048 um2     60,675
   29   IHP     final                +0.227 ns    0            +0.063 ns    1         0           938,952 um2     61,478
   30   IHP     final, GDS, fill     +0.254 ns    0            +0.077 ns    1         0           928,374 um2     59,791
   30   IHP     pair, GDS, fill      +0.094 ns    0            +0.288 ns    2         0           7,677 um2       722
   31   ASAP7   final, GDS           +26.8 ps     0            +8.0 ps      1         0           6,857.7 um2     44,651
   31   IHP     final                -0.550 ns    -103.2 ns    +0.031 ns    14        0           954,795 um2     62,135
   32   ASAP7   final, GDS           +23.3 ps     0            +8.1 ps      1         0           6,833.3 um2     44,657
   32   IHP     final                +0.190 ns    0            +0.074 ns    7         0           936,267 um2     60,866
   33   ASAP7   final, not kept      -17.2 ps     -81.6 ps     +8.2 ps      1         0           6,896.8 um2     45,042
   33   IHP     final, not kept      -0.430 ns    -14.95 ns    +0.070 ns    1         0           935,946 um2     61,064
   34   ASAP7   pair, final, GDS     +59.4 ps     0            +55.0 ps     0         0           72.9 um2        862
   35   IHP     final, GDS, fill     +0.304 ns    0            +0.049 ns    7         0           939,676 um2     61,212
   35   IHP     pair, final, GDS     +0.156 ns    0            +0.192 ns    11        0           7,668 um2       724
   36   ASAP7   ECO, final, GDS      +23.2 ps     0            +8.1 ps      4         0           7,130.2 um2     46,943
   37   ASAP7   ECO, final, GDS      +15.7 ps     0            +8.1 ps      1         0           7,131.9 um2     47,022
   38   IHP     ECO, final, GDS      -2.069 ns    -71.79 ns    +0.056 ns    90        0           996,158 um2     65,239
   39   IHP     ECO, final           -1.075 ns    -43.10 ns    +0.042 ns    18        0           994,578 um2     65,477
   40   IHP     ECO, patch, stopped  n/a          n/a          n/a          n/a       n/a         n/a             n/a
   41   IHP     ECO, final           -2.390 ns    -217.3 ns    +0.055 ns    127       0           1,001,866 um2   66,019
   42   IHP     ECO, final, GDS      -0.370 ns    -3.471 ns    +0.058 ns    4         0           992,001 um2     65,207
   43   IHP     ECO, final           -0.705 ns    -8.504 ns    +0.055 ns    6         0           990,249 um2     65,059
   44   IHP     ECO, final           -0.414 ns    -5.104 ns    +0.054 ns    38        0           992,263 um2     65,238
   45   ASAP7   ECO, final           +14.6 ps     0            +8.1 ps      n/a       0           n/a             46,998
   45   IHP     ECO, final           -0.289 ns    -8.889 ns    +0.049 ns    10        0           994,003 um2     65,421
   46   IHP     ECO, final           -0.776 ns    -5.446 ns    +0.050 ns    n/a       n/a         n/a             n/a
   47   IHP     ECO, final           -0.141 ns    -0.224 ns    +0.049 ns    n/a       n/a         n/a             n/a
   48   ASAP7   ECO, final, GDS      +23.2 ps     0            +8.1 ps      1         0           7,126.6 um2     46,900
   48   IHP     ECO, final, GDS      +0.105 ns    0            +0.050 ns    14        0           992,502 um2     65,368
   49   IHP     ECO, final           -0.236 ns    -1.471 ns    +0.049 ns    14        0           997,884 um2     65,732
   50   IHP     ECO, final           -0.158 ns    -0.969 ns    +0.050 ns    14        0           992,667 um2     65,377
   51   IHP     ECO, final, GDS      +0.224 ns    0            +0.050 ns    14        0           992,827 um2     65,408
   52   IHP     ECO, final, GDS      +0.257 ns    0            +0.050 ns    14        0           993,108 um2     65,396
   53   ASAP7   metal ECO, GDS       +23.2 ps     0            +8.1 ps      n/a       0           7,126.6 um2     46,900
   54   IHP     metal ECO, final     -0.395 ns    -0.710 ns    +0.026 ns    n/a       0           993,108 um2     65,396
   55   IHP     metal ECO, final     +0.148 ns    0            +0.027 ns    n/a       0           993,108 um2     65,396
   56   IHP     metal ECO, GDS       +0.148 ns    0            +0.025 ns    n/a       0           993,108 um2     65,396
   57   ASAP7   final, GDS           +23.1 ps     0            +8.4 ps      0         0           7,161.9 um2     48,255
   57   IHP     final, GDS, fill     +0.284 ns    0            +0.100 ns    0         0           973,124 um2     63,034
   57   ASAP7   pair, final, GDS     +87.2 ps     0            +54.2 ps     0         0           n/a             n/a
   57   IHP     pair, final, GDS     +0.183 ns    0            +0.192 ns    0         0           n/a             n/a
   58   both    final, GDS           as run 57    as run 57    as run 57    0         0           as run 57       as run 57
   59   ASAP7   final, GDS           +24.4 ps     0            +8.0 ps      1         0           7,112.6 um2     47,667
   59   IHP     final, GDS, fill     +0.243 ns    0            +0.074 ns    0         0           966,095 um2     62,565
   60   ASAP7   pair, final, GDS     +66.3 ps     0            +61.9 ps     0         0           n/a             n/a
   60   IHP     pair, final, GDS     +0.221 ns    0            +0.168 ns    0         0           n/a             n/a
   61   ASAP7   pair, final, GDS     +94.0 ps     0            +62.0 ps     0         0           n/a             n/a
   61   IHP     pair, final, GDS     +0.277 ns    0            +0.197 ns    0         0           n/a             n/a
   62   ASAP7   pair, final, GDS     +94.0 ps     0            +62.0 ps     0         0           n/a             993
   62   IHP     pair, final, GDS     +0.277 ns    0            +0.197 ns    0         0           n/a             724
   ===  ======  ===================  ===========  ===========  ===========  ========  ==========  ==============  ======

Each negative IHP slack of runs 02, 05, 06 and 09 lies in the one-period bound
on the reset pins, which this flow's free ``scan_mode`` opens (record *Runs 05
to 07: IHP tracks, hot spots and routing*). Between registers IHP keeps +0.05
ns or more at every stage from the tree on.

Runs 12 to 15 start from a new synthesis of both kits (41,716 cells on ASAP7
and 51,167 on IHP), after the reset bypass became an OR with ``scan_mode`` and
the reset pins were timed from their clocks alone. Up to run 11, and for ASAP7
in run 12, the figures after detailed routing were timed without wires, since
the extraction did not reach the timer (record *Runs 12 to 14: IHP timing
against sign-off*). From run 13 on (run 12 on IHP) they are timed on the
extracted wires.

Run 16 lays the ASAP7 block out on the width grid of record *Runs 16 and 18:
the first pair layouts*, and run 17 both blocks at the outline fixed at RTL
freeze (record *Runs 16 and 17: the outline at RTL freeze*). Runs 18 to 20 are
the pair level, two instances of the block of their kit abutted in a ring,
where the cells and cell area count the ring's own cells alone. Runs 18 and 19
used the blocks of run 16 (ASAP7) and run 14 (IHP), and run 20 those of run
17. Run 30 adds decap cells and metal fill to the IHP block and the IHP
pair's ring, whose cells and area leave the decap cells out (record *Run 30:
IHP fill and density*).

Runs 21 to 29 lay the IHP block of run 17 out again from its power grid, with
the placement seeds 2 and 3 and with the slew limit dropped or confined, to
see whether the limit adds cells (record *Runs 17 and 21 to 29: cell counts
and the slew limit*). None was kept.

Runs 31 to 35 start from a new synthesis (40,480 cells on ASAP7 and 51,115 on
IHP), with the clocks' skew allowance between ``clk`` and ``reg_clk``, the
shift mode's scan enable timing and the views at each corner's wire
capacitance (record *Runs 31 to 35: clock margin, scan enable and corner
views*). Run 32 gives the ASAP7 block and run 34 the ASAP7 pair handed to
sign-off. Run 35 is run 32's IHP block with the decap cells and fill of run
30, and the IHP pair on it.

Runs 36 to 44 are release 1.1's ECO on the routed blocks of runs 32 and 35
(record *Release 1.1: the error power ECO*), where the overflow column counts
the congested edges of the incremental global route. Run 36 copied cones that
reused release gates, whose nets the layout had inverted, and was not kept;
run 37 reuses register outputs and ports only and is the ASAP7 block handed
to sign-off. Runs 38 to 44 are the IHP block: placed by wire length (38), held
to the slicer's rows (39), held to the slicer's box with its registers, which
found too few wide gaps and stopped (40), its gates alone in the box (41),
and the box with its decap cells freed at margins of 150 um (42), 100 um (43)
and 200 um (44). Run 42 was the IHP block handed to sign-off, which missed
setup.

Runs 45 to 48 build both blocks' ECO again. Run 45 rectifies the read data
registers by one cube each in place of copying their cones, in the box of
run 42. Run 46 holds the IHP error power pipeline to a square around the
slicer registers that feed it, at half its free area, and was not kept. Run
47 builds the error power unit to three quarters of the core period in the
ECO's synthesis, and run 48 lets the rectifying gates take the net ahead of
the release's hold buffers. Run 48 is release 1.1's ASAP7 block. On IHP its
repair had slowed the core reset's release paths to the ready outputs,
whose pair budgets then missed. Run 49 hands the patch's loads on every
release net to a buffer of their own and holds the release nets in repair,
and was not kept. Run 50 does so for the core reset's nets alone, with the
buffer placed at the loads, and run 51 with the buffer beside the driver.
A second build of the ASAP7 block with run 51's scripts gave run 48's
figures. Run 52 repeats run 51's finishing stage with the split buffer held
at sg13g2_buf_2, which gave the ready outputs back 0.047 ns (record
*Release 1.1: the error power ECO*, section 7.2), and is release 1.1's IHP
block. Run 48's ASAP7 block was built again with run 52's scripts, byte for
byte.

Runs 53 to 56 are release 1.2's metal-only ECO on the routed blocks of runs
48 and 52 (record *Release 1.2: the VERSION register in metal*). Their
figures are timed on a database read from the final DEF, on which release
1.1's unchanged IHP block gives +0.148 ns, not run 52's +0.257 ns, and
overflow is not counted, since only the fix's nets are routed. Run 53 is
release 1.2's ASAP7 block. Run 54 joined the VERSION select to the
release's input of each IHP read data OR gate and missed setup. Run 55
joined it to the hold term of the read multiplexer's last gate, with one
spare mux2 on each of its two inputs, and run 56, release 1.2's IHP block,
shares the enable's mux2 between the three bits.

Runs 57 to 62 are release 1.3, laid out anew from the RTL, which holds
releases 1.1's and 1.2's registers and the weight solver's snapshot rule
(record *Release 1.3: the snapshot rule and a new layout*). The synthesis of
runs 57 to 59 gives 43,395 cells on ASAP7 and 53,420 on IHP. Run 57 had the
capture rule alone, and its pairs used release 1.0's arrival tables. Run 58
built both blocks again once the pairs' tables had changed, byte for byte
equal to run 57, so the tables do not reach the block. Run 59 adds the
sequencer's marking rule and gives release 1.3's blocks, built twice with
the same result. Runs 60 to 62 are the pairs on run 59's blocks, each on the
arrival tables measured by the one before, until run 62's arrivals equalled
its tables. The pairs' cells count the ring's own cells.

The runs that decided something have their own records, which are listed in
the following table by title.

.. table:: Run records

   =========================================================  ===============================================================================
   Record                                                     Content
   =========================================================  ===============================================================================
   Run 01: unit rules and band N                              Unit rules that matched no instance, and band N
   Runs 02 and 03: overflow along the ASAP7 M5 straps         Overflow along the ASAP7 M5 straps
   Runs 02, 03 and 07: reset branch of the handshake outputs  The reset branch of the handshake outputs
   Runs 03, 04 and 08: hold after routing on ASAP7            Hold after routing on extracted wires
   Runs 05 to 07: IHP tracks, hot spots and routing           IHP tracks, hot spots and the reset bound
   Runs 08 and 09: buffers at the ports                       Buffers at the ports
   Runs 09 to 11: IHP setup at sign-off                       IHP setup at sign-off
   Runs 12 to 15: ASAP7 power grid                            The ASAP7 power grid
   Runs 12 to 14: IHP timing against sign-off                 IHP timing against sign-off, and the extraction
   Runs 09, 14 and 15: whole sign-off runs                    The whole sign-off runs
   Runs 16 and 18: the first pair layouts                     Pin access at the pair, abutted nets and the ring's drop
   Runs 19 and 20: timing views against flat timing           The timing views against flat timing
   Runs 16 and 17: the outline at RTL freeze                  The outline at RTL freeze
   Runs 17 and 20: whole sign-off runs of every level         The whole sign-off runs of every level
   Clean rebuild: scan length and pair budget checks          Checks of the scan chains and pair budgets, and a rebuild from a clean checkout
   Block sign-off with the symbol latency check               The symbol latency check, the blocks' sign-off again, routed netlists' equivalence
   DRC windows on ASAP7 and density on IHP                    Every ASAP7 block window drawn, and the IHP block's density without fill
   Pair sign-off with the latency check and DRC windows       The pair testbench's latency check, the pairs' sign-off again, the pair's DRC windows
   Runs 17 and 21 to 29: cell counts and the slew limit       Cells of both products by type and unit, and the IHP slew limit confined
   Run 30: IHP fill and density                               Decap cells and metal fill of the IHP block and pair, and the fill's timing
   Runs 31 to 35: clock margin, scan enable and corner views  The clock margin and its pin checks, shift-mode timing, views at corner RC
   Release 1.0: clean rebuild and hand-off views              make signoff from a clean checkout of the release, hand-off folders, CI
   Release 1.1: the error power ECO                           The functional ECO, its cone copy and rectification, frozen figures, IHP setup, close-out
   Release 1.2: the VERSION register in metal                 The metal-only ECO of release 1.2: spares, held wiring, worst paths, checks
   Release 1.3: the snapshot rule and a new layout            The short frame fault, the review of its mend, the new layout, the pairs' tables
   =========================================================  ===============================================================================

2. Final layouts
================

Run 59 gives both blocks and run 62 both pairs of release 1.3, handed to
sign-off. Their figures against the specification's targets are given in the
following table, measured by the flow on its own extraction and by the
project's own checks, with release 1.0's runs 32, 34 and 35 for comparison.

.. table:: Final layouts against the targets

   ==============================  ==============  ================  ================  ==============  ================  ================
   Figure                          ASAP7 target    ASAP7 1.0         ASAP7 1.3         IHP target      IHP 1.0           IHP 1.3
                                                   (runs 32, 34)     (runs 59, 62)                     (run 35)          (runs 59, 62)
   ==============================  ==============  ================  ================  ==============  ================  ================
   Block die (um)                  aspect 1.5      89.424 x 134.190  89.424 x 134.190  aspect 1.5      1,027.680 x       1,027.680 x
                                                                                                       1,542.240         1,542.240
   Block utilization, placed       58% at freeze   57.9%             60.1%             58% at freeze   57.7%             59.8%
   Block utilization, routed       n/a             59.7%             62.2%             n/a             60.8%             62.5%
   Block insertion, slow (views)   350 ps          161.9 ps          161.8 ps          2.7 ns          1.48 ns           1.40 ns
   Block arrival spread, slow      80 ps           45.7 ps           44.2 ps           0.6 ns          0.27 ns           0.27 ns
   Insertion from the pair's pin   350 ps          227.6 ps          226.5 ps          2.7 ns          1.77 ns           1.69 ns
   SLVT share of cells             28%             11.0%             10.0%             n/a             n/a               n/a
   Block setup WNS, slow           0 at 1 GHz      +23.3 ps          +24.4 ps          0 at 192 MHz    +0.304 ns         +0.243 ns
   Block hold WNS, fast            0               +8.1 ps           +8.0 ps           0               +0.049 ns         +0.074 ns
   Pair setup WNS, slow            0               +59.4 ps          +94.0 ps          0               +0.156 ns         +0.277 ns
   Pair hold WNS, fast             0               +55.0 ps          +62.0 ps          0               +0.192 ns         +0.197 ns
   Global-route overflow           0               1 edge, 0         1 edge, 0         0               7 edges, 11       0, 0
   Router violations               0               0, 0              0, 0              0               0, 0              0, 0
   ==============================  ==============  ================  ================  ==============  ================  ================

The clock figures come from the project's clock check (``make clocks``) on
the views, one corner a session, on extracted wires at the corner's
capacitance and from an ideal edge at the clock pin. The overflowing gcell
edge ends one track over its adjusted capacity at global route, and the
detailed router finishes it with no violation. The pictures are in
``runs/img``.

3. Sign-off
===========

Each level's whole sign-off run on release 1.3's layouts is excerpted in
``runs/signoff`` and recorded in ``runs/signoff.csv``. The figures are given
in the following table.

.. table:: Sign-off figures of release 1.3

   ==============================  ============  ============  ============  ============
   Figure                          ASAP7 block   ASAP7 pair    IHP block     IHP pair
   ==============================  ============  ============  ============  ============
   Setup slack                     +29.2 ps      +38.5 ps      +0.316 ns     +0.305 ns
   Hold slack                      +4.2 ps       +22.3 ps      +0.049 ns     +0.162 ns
   Clock latency, slow             166 ps        n/a           1.30 ns       n/a
   Clock skew                      20 ps         n/a           0.15 ns       n/a
   Power, typical                  23.5 mW       47.3 mW       89.9 mW       180.6 mW
   IR drop, worse rail             1.19%         0.70%         0.81%         0.37%
   ==============================  ============  ============  ============  ============

The pair's timing runs through the block's views and covers the paths across
its boundary, and its power counts each block with the power of its own run.
The verdicts of the whole runs and of ``make signoff`` from a clean checkout
are given in the README and in ``runs/signoff/make_signoff.txt``. The earlier
releases' sign-off figures stand in this file and in the README at commit
``ead6843``.
