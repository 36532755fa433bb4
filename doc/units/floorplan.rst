.. ==========================================================================
.. floorplan.rst
.. Loches-IRC floorplan, power grid and clock entry
.. ==========================================================================

=====================
Loches-IRC floorplan
=====================

1. Outline
==========

The block is a rectangle whose die is 1.5 times as high as it is wide, with
58% of its core taken by the placed cells and taps. The outline was fixed at
RTL freeze and stands in each kit's layout settings, so that a later
synthesis does not move it.

With a placed area *A* (cells and taps), a utilization *u* of 0.58, an aspect
*k* of 1.5 and core margins *mx* and *my*, the core area is *C* = *A* / *u*,
and the die width *W* solves (*W* - 2 *mx*)(*k* *W* - 2 *my*) = *C*. The core
width is then rounded to a whole number of width steps and the core height to
whole rows, and the die adds the margins back. The width step is a whole
number of sites and of tracks of every vertical layer that carries pins
(0.432 um, eight sites and nine M5 tracks, on ASAP7, and one 0.48 um site on
IHP). An abutted neighbour is then offset by a whole number of tracks, and
finds every pin of the block on its own tracks.

The margins are given in the following table. Each is a whole number of sites
in x and of rows in y, so that cell pins stay on the routing grid.

.. table:: Core margins

   ==========  ============  =========  ========================================
   Kit         Site (um)     Row (um)   Margin x, y (um)
   ==========  ============  =========  ========================================
   ASAP7       0.054         0.270      1.080 (20 sites), 1.080 (4 rows)
   IHP SG13G2  0.480         3.780      7.680 (16 sites), 7.560 (2 rows)
   ==========  ============  =========  ========================================

The placed areas of the freeze candidate come from the placement stage of
layout run 16 on ASAP7 and run 14 on IHP, whose outlines held the synthesized
cells and their scan twins at 58% and so placed at 60.2% and 61.6%. The
frozen outlines are given in the following table.

.. table:: Outline fixed at RTL freeze

   ==========  ==============  ==========================  ==========================  ===========
   Kit         Placed area     Die (um, um2)               Core (um, um2)              Utilization
   ==========  ==============  ==========================  ==========================  ===========
   ASAP7       6,671.2 um2     89.424 x 134.190, 11,999.8  87.264 x 132.030, 11,521.5  57.9%
   IHP SG13G2  896,442 um2     1,027.680 x 1,542.240,      1,012.320 x 1,527.120,      58.0%
                               1,584,929                   1,545,934
   ==========  ==============  ==========================  ==========================  ===========

The utilization in the table is the candidate's placed area over the frozen
core. Placed anew in the frozen outline (run 17), the blocks read 58.0% and
58.1% in the floorplan check. The ASAP7 placed area holds 6,622.1 um2 of
cells and 49.1 um2 of taps. IHP
needs no taps. The die areas are the goal on ``die_area_um2`` in each block's
sign-off configuration.

The outline stays fixed after RTL freeze. The error power unit, the VERSION
register and the weight solver's snapshot rule came into the RTL after the
freeze, and release 1.3 places them in the same outline at 60.1% (ASAP7) and
59.8% (IHP), in layout run 59.

2. Bands
========

Data enter at the south edge and leave at the north edge, so the units are
stacked in that order. Each band is filled to one common density *d*, the
grouped cell area over the core area, so a band of cell area *A_b* is
*A_b* / (*d* *W_core*) high, rounded to whole rows. Band M takes the rows that
remain, which keeps its density within one row of the others. The bands are
given in the following table, with the plan's first heights.

.. table:: Bands, south to north

   ======  ===========  ===========================================================
   Band    Plan height  Contents
   ======  ===========  ===========================================================
   S1      8%           Deskew FIFOs and regressor builder
   S2      10%          Combiner, slicer and pilot lookup
   S3      20%          Weight solver and snapshot bank
   M       55%          QR array, sequencer and pass-through register
   N       7%           Register file, output FIFO, reset synchronizers
   ======  ===========  ===========================================================

Synthesis keeps hierarchical names on registers and clock gates only. The
unit rules therefore name instances of the top and of the QR array
(``u_deskew``, ``u_regs``, ``u_qr_array.rotator[0]`` and so on), and each rule
must find registers in the netlist, while every register must find a rule, or
the floorplan stops. The logic between registers joins the unit of most of its
loads, or else of most of its drivers. The register file, core control, output
FIFO and both reset synchronizers form band N.

The synthesized netlists of the frozen RTL give the band heights in the
following table, in rows of the frozen outline (489 on ASAP7, 404 on IHP).

.. table:: Band heights from the synthesized netlists

   ======  ============  ==============  ============  ==============
   Band    ASAP7 rows    ASAP7 share     IHP rows      IHP share
   ======  ============  ==============  ============  ==============
   S1      44            9.0%            44            10.9%
   S2      47            9.6%            47            11.6%
   S3      96            19.6%           98            24.3%
   M       274           56.0%           189           46.8%
   N       28            5.7%            26            6.4%
   ======  ============  ==============  ============  ==============

Band M is split across its width. The R bank, the operand buffers and the
sequencer form a central column. The engines (the vectoring CORDIC and the
rotation CORDICs) are sorted by area and given in turn to the lighter side,
and each side is as wide as its engines' area needs at density *d* over the
band height. The pass-through register is a box across the central column at
the band's mid-height, as high as its 97 flops need at density *d*, so that
each half of the abutment path spans half a block.

Each unit is held to its band by a placement region during the first global
placement, which is driven by wire length alone. The regions are then removed,
so that the timed placement, the repair buffers and the clock tree may use any
row. On IHP both placements also spread the cells of the routing estimate's hot
spots, which leaves no global-route edge over its adjusted capacity. The
floorplan check reports each band's utilization after placement.

3. Pin plan
===========

The pins are placed by script from the interface table of the specification,
as the following table summarizes. Every pin touches the die edge.

.. table:: Pin plan

   ==================================  =======  ===========================  =============================
   Ports                               Edge     Layer (ASAP7, IHP)           Position
   ==================================  =======  ===========================  =============================
   ``pt_in_data[95:0]``, valid         west     M6, Metal5                   One list of offsets, centred on band M
   ``pt_out_data[95:0]``, valid        east     M6, Metal5                   The same offsets as the west pins
   ``br0_*``                           south    M5, Metal4                   Centred on the west quarter
   ``br1_*``                           south    M5, Metal4                   Centred on the east quarter
   ``cfg_*``                           north    M5, Metal4                   West of the clock pins
   ``clk``, ``reg_clk``, resets        north    M5, Metal4                   ``clk`` on the middle track
   ``sym_*``, ``scan_*``               north    M5, Metal4                   East of the clock pins
   ==================================  =======  ===========================  =============================

The pass-through pins stand on every second track of their layer, from
``pt_*_data[0]`` at the bottom to ``pt_*_valid`` at the top, centred on the
track nearest the middle of band M. The west and east lists are the same list,
so abutted instances meet pin on pin. The edge pins stand on every fourth
track, and the clock and reset pins on every sixteenth, with a gap of 32
tracks to the neighbouring groups.

Every port but the clocks meets a buffer (BUFx4 on ASAP7, ``sg13g2_buf_4`` on
IHP) before any logic, so its load and drive do not follow the logic behind it.
The pass-through thus passes through two buffers and its one register in each
instance.

4. Power grid
=============

The grid is built from the IR-drop share of the block, which is 2.0% of the
0.70 V supply on ASAP7 and 1.4% of 1.20 V on IHP, for each rail. It aims under
1.5% on ASAP7 and 1.0% on IHP, which leaves room for the cuts. It is sized for
a design power density of 2.5 W/mm2 on ASAP7, a quarter over the 2.0 W/mm2
that sign-off measures on the workload, and 0.1 W/mm2 on IHP. This gives a
current density *J* = *P* / (*V* *C*) of 3.57 A/mm2 on ASAP7. Every ASAP7 level
is sized at twice that density, since band M's engines draw about twice the
block's mean. The netlist's own power estimate is reported beside it.

A wire fed at both ends, a span *L* apart, that carries the current of a strip
*s* of core drops *J* *s* *r* *L* ^2 / 8, with *r* its resistance per micron.
Each level takes a share of the aim and solves its pitch or width from that
drop. The shares of the ASAP7 aim are given in the following table.

.. table:: Drop shares on ASAP7

   ==========  ======  ===================================================
   Level       Share   Sets
   ==========  ======  ===================================================
   Rails       20%     M5 pitch, from the rails' span between M5 straps
   M5          25%     M5 width, from the span across the keep-out
   M6          15%     M7 pitch, from the M6 span between M7 straps
   M7          15%     M8 pitch, from the M7 span between M8 straps
   Cuts        25%     Not estimated
   ==========  ======  ===================================================

Each rail feeds the two rows that it borders, so its strip is two rows. The M6
straps beside the keep-out also carry half of the keep-out's current. Vertical
straps use a pitch that divides the die width, so their pattern repeats across
the shared edge of abutted instances. Where the M5 width passes the end of the
layer's width table (0.984 um), the M5 straps come closer instead.

The layers are given in the following table.

.. table:: Grid layers

   ==========  ==================================  ===========================================
   Kit         Layer                               Use
   ==========  ==================================  ===========================================
   ASAP7       M1, M2                              Followpin rails, 0.018 um
   ASAP7       M5                                  Vertical straps, width and pitch from the aim
   ASAP7       M6                                  Horizontal straps, 0.288 um on 5.4 um, outside the keep-out
   ASAP7       M7                                  Vertical straps, 0.544 um, pitch from the aim
   ASAP7       M8                                  Horizontal straps and supply pins, 1.6 um, pitch from the aim
   IHP         Metal1                              Followpin rails, 0.44 um
   IHP         TopMetal1                           Vertical straps and supply pins, 2.2 um
   ==========  ==================================  ===========================================

M6 keeps out of the pass-through's pin band and 1.08 um on each side, where
the bus crosses on that layer, and runs everywhere else. The last M6 strap
south of the keep-out ends on its edge, so that M5 spans little more than the
keep-out between two M6 feeds. The M8 straps cover the full height and run to
the west and east edges at the same offsets in every instance, so they
continue across the shared edge. Every M8 strap is a supply pin. The grid
figures of the frozen outline, from the grid stage of layout run 17, are given
in the following table.

.. table:: ASAP7 grid of layout run 17

   ==============================  ====================
   Figure                          Value
   ==============================  ====================
   Keep-out (y, um)                81.37 to 95.82
   M5 straps                       0.888 um on 11.178 um
   M6 straps, south and north      15 and 7
   M7 pitch                        7.452 um
   M8 pitch                        12.420 um
   Wire drop by estimate           1.01%
   ==============================  ====================

On the final layouts of run 17 sign-off measured 0.94% of drop on VDD and
0.93% on VSS of ASAP7 at 22.8 mW, and 0.34% on VDD and 0.25% on VSS of IHP at
87.2 mW.

The stacked vias from the M2 rails to the M5 straps keep two columns of cuts,
because cuts over the whole strap width took the M2 and M3 tracks along every
strap and overflowed global routing. The cuts from M6 to M7 stand 0.078 um
apart, which keeps 46 nm between the 32 nm cuts, and those from M7 to M8 stand
0.114 um apart. IHP's TopMetal1 straps run north to south and are joined at
the pair level by TopMetal2. Metal5 carries no strap on IHP.

5. Clock entry and tree
=======================

``clk`` enters at the middle of the north edge, beside ``reg_clk`` and the
resets. The tree is built from that pin to at most 350 ps of insertion delay
and 80 ps of skew on ASAP7 (2.7 ns and 0.6 ns on IHP). The tree builder is
given a skew limit of 50 ps (0.3 ns), which leaves the rest for routing. Leaf
clusters hold at most 24 sinks on ASAP7 and 8 on IHP, where the library's
fanout limit of 8 binds the clock too.

The port budgets count from the mean clock arrival, so the constraints are
read again once the tree is built. Setup and hold are then repaired at the
slow and fast corners together. SLVT cells are held to 28% of the ASAP7 cells:
where repair leaves more, the SLVT cells with most setup slack return to LVT.

The core reset synchronizer drives the synchronous reset of about 7,500
registers and also gates ``br0_tready``, ``br1_tready`` and ``sym_tvalid``,
whose budgets leave under half a period inside the block. Before the timed
placement, the flow walks back from each handshake output through the widest
input of every gate to the synchronizer, keeps on each net of that branch only
the gates that lead to outputs, and moves every other load behind one new
buffer. Repair then builds the reset's tree behind that buffer, and the port
branch keeps a fanout of one to three. The register reset and the ``cfg``
handshakes are treated alike.

6. Scan
=======

After the floorplan every flop is replaced by its mux-D scan twin (ASAP7
DFFHQN to SDFH, IHP dfrbpq to sdfrbpq with RESET_B left tied high). The ASAP7
scan flops have only QN, so the shifted data inverts at every stage. Its enable
joins ``scan_en``, which repair buffers as a tree.

After the first global placement the flops are stitched into 8 chains by
location, along a serpentine of bands 8 rows high. Chain 7 holds the
``reg_clk`` flops and chains 0 to 6 cut the ``clk`` flops into seven stretches
of equal length, so no chain crosses clocks. Where a chain would end on a
synchronizer's first stage (a flop that takes a reset port as data), its last
two flops change places. The tie cells behind the RTL's ``scan_out`` go.

Every register of both netlists is swapped. In the routed blocks of run 17
the chains hold 7,530 scan flops on ASAP7 and 6,661 on IHP, 1,037 or 1,038
on ASAP7 and 913 on IHP for ``clk``, and 270 for ``reg_clk`` on both kits.

7. Routing
==========

Signals use M2 to M7 on ASAP7 and Metal2 to Metal5 on IHP, and clocks M4 to M7
and Metal2 to Metal5. M8 and M9 (TopMetal1 and TopMetal2) carry power alone.
The IHP tracks lie on the cells' grid, 0.48 um apart on the vertical layers
(one site) and 0.42 um apart on the horizontal layers (nine to a row), where
the platform's own tracks miss the cell pins.

Global routing reserves part of each layer for the detailed router (40% of M2,
30% of M3 and 25% above on ASAP7, 65% of Metal2, 50% of Metal3 and 15% above on
IHP). Timing is repaired once more on the global routes, and on IHP antenna
diodes are added where the global routes break the antenna rules.

The detailed router works on the signal layers alone. The rows are then filled
(ASAP7 with fill and decap cells of every threshold flavor, IHP with plain fill
cells, since decap cells break rule M1.b beside some cells), and the router
checks the filled rows once more.

Repair estimates its wires from the kit's wire file. On IHP that file is scaled
by 1.11, and the cuts take the LEF's resistance (20 ohm on Via1 to Via4), since
sign-off's extraction reads the wires about 11% heavier and its cuts ten times
the file's. On IHP every repair also keeps data slews under 1 ns, which
buffers the long wires whose slew sign-off's extraction would make worse. The
routed design is extracted for timing after each routing. On
IHP, where sign-off reads long wires heavier than the flow's extraction, the
last stage first repairs setup on the extracted wires to a margin of 0.15 ns,
routing and extracting again after each round.

Until routing the clock wires are estimated, and the extracted tree places its
late leaves tens of picoseconds after the mean arrival from which the input
budgets count. Inputs with a minimum delay of 0 (``scan_in`` and ``pt_in``)
then miss hold at their first registers. The last stage finds these endpoints
from extracted timing, puts delay cells before them, routes the edited nets and
extracts again, until no endpoint lies under the hold margin (8 ps on ASAP7,
30 ps on IHP, on top of the uncertainty).

The final database, DEF, netlist and SPEF are written as ``final.*`` in the
layout folder. The GDS merges the final DEF with the kit's cell layouts in
KLayout, with the kit's layer map, and holds one top cell. The pictures in
``runs/img`` are drawn from the final DEF without the supply nets.

8. Pair level
=============

The pair places ``u_irc0`` and ``u_irc1`` side by side in their own
orientation, with ``u_irc0``'s east edge on ``u_irc1``'s west edge, inside a
ring that holds only rows of port buffers and the pair's supply straps. The
ring's widths are given in the following table. Each is a whole number of the
pin layers' tracks, so that both instances' pins stay on the pair's tracks.

.. table:: Ring of the pair

   ==========  =====================  ==================  ==========================
   Kit         West and east          North and south     Die (um)
   ==========  =====================  ==================  ==========================
   ASAP7       5.184 um (12 steps)    5.376 um (84 M6)    189.216 x 144.942
   IHP SG13G2  23.040 um (48 sites)   22.680 um (54 M5)   2,101.440 x 1,587.600
   ==========  =====================  ==================  ==========================

The pass-through pins of ``u_irc0`` touch those of ``u_irc1`` on the shared
edge, so these 97 nets take no route. Each gets one straight piece of the
pins' layer that lies within the two pin shapes and adds no metal outside
them, so that extraction and the connection checks see the pins joined. Rows
are cut around both blocks with a halo of one step and two rows (ASAP7) or
four sites and one row (IHP).

Every pair port that reaches one block pin stands on the die edge straight
out from that pin, on the same layer and at the same offset along the edge,
so that ``pt_in_*`` and ``pt_out_*`` keep the blocks' single list of offsets.
The shared clocks, resets and test controls stand at the north middle over
the shared edge, ``clk`` on the middle track, so that both blocks' clock pins
lie equally far from it. Each switching port meets a buffer in the ring.

The pair's grid has followpin rails in the ring's rows. On ASAP7 the rows reach
the block's own strap stack (M5 and M7 across the ring, M6 and M8 pairs
along the north and south strips, M6 across the side strips outside the
pass-through's pin band), and M9 straps, the pair's supply pins, run over the
whole die and land cuts on the blocks' M8 straps, which meet across the shared
edge. On IHP TopMetal1 continues the blocks' straps into the north and south
strips, with a pair in each side strip and one over the shared edge, which
feeds the clock roots at the north middle. TopMetal2 straps, the pair's supply
pins, cross both blocks and land cuts on their TopMetal1 straps.

The clock tree of the pair has the two blocks' clock pins as its only sinks.
Its delay from the pair's clock pin to the blocks' pins, measured at every
corner on the routed pair, enters the pair's port budgets (Loches-IRC timing
constraints, section 6 Pair level).

9. Checks
=========

A script holds the placed design to the targets above after every placement:
the frozen outline, a placed utilization of at least 57% (a utilization over
59% is reported as logic added since the freeze), each band's
utilization, the M6 (Metal5) keep-out over the pass-through's pin band, supply
pins, pin edges, layers and pass-through offsets, the 8 chains (clock of every
flop, last flop, every scan flop on exactly one chain) and the fanout of
``scan_en``. It was
seen to fail on the ASAP7 placement with ``pt_out_data[5]`` moved 1 um off its
west twin and ``scan_in[2]`` disconnected, with three misses (the pin pair,
the empty chain and its 1,037 flops on no chain).

The shift simulation (``make scan``) runs the routed netlist of each block
with the kit's cell models, ``scan_en`` and ``scan_mode`` at 1 and both clocks
on the shift waveform. It drives random bits into all 8 chains for 2,560
cycles and finds for each chain the delay and polarity after which its output
follows its input. It passes only when every chain follows its input and the
chain lengths add up to the scan flops of the netlist, so that a chain which
passes a flop by also fails. The results are given in the following table.

.. table:: Shift simulation of the routed blocks, run 17

   =======  ==============  ==============  ===============  =======
   Kit      Chains 0 to 6   Chain 7         Scan flops       Result
   =======  ==============  ==============  ===============  =======
   ASAP7    1,037 or 1,038  270             7,530            pass
   IHP      913             270             6,661            pass
   =======  ==============  ==============  ===============  =======

The simulation was seen to fail on copies of the ASAP7 netlist in which one
flop of chain 6 took the scan input of its predecessor, so that the chain
passed that flop by (the chains held 7,529 flops against 7,530), and in which
that flop took its functional input instead (chain 6 no longer followed its
input). It also fails when no flop count is given.

The clock tree check (``make clocks``) reads the figures that the view
sessions and the pair's arrival sessions write, one corner each, and holds
each block's insertion delay and arrival spread of both clocks at every
corner, the insertion from the pair's clock pin, and the ASAP7 SLVT share to
the targets. The constraints set no slew limit on clock paths, so the check
reads no clock slew. It was seen to fail on copies of the ASAP7 figures with
the fast corner's spread of ``clk`` at 80.5 ps, with the SLVT share at 28.1%,
with one figure missing and with one line cut short.
