.. ==========================================================================
.. integration.rst
.. Loches-IRC integration notes for the chip
.. ==========================================================================

============================
Loches-IRC integration notes
============================

1. Arraying
===========

The block is placed in a row, eight instances on the ASAP7 product and four on
the IHP product. Each instance's pass-through output pins on the east edge lie
at the same offsets and on the same layer as the pass-through input pins on the
west edge, so abutted instances connect without routing. The bus is registered
exactly once in every instance, which gives a latency of one ``clk`` cycle an
instance. Half a block of wire lies on each side of the shared edge, so the
path from one instance's pass-through register to the next one's takes one
period across the edge. The input and output budgets of the pass-through are
50% of the period each, which abutment meets by construction.

The block's width is a whole number of 0.432 um steps on ASAP7 (eight sites
and nine M5 tracks) and of 0.48 um sites on IHP, so that every instance's pins
lie on the row's tracks when the first instance does. The pair level places
two instances this way, with the ring of port buffers and supply straps that
the floorplan section describes, and its own sign-off judges it.

Every port other than the pass-through belongs to one instance. The branch
inputs enter from the south, and the symbol output, the register port, the
clocks, the resets and the test controls from the north.

2. Clocks
=========

The chip brings ``clk`` and ``reg_clk`` to every instance. ``reg_clk`` is
divided from ``clk`` by two, and its rising edges must coincide with every
other rising edge of ``clk``. Paths between the clocks are timed as ordinary
synchronous paths of one core period. The block tolerates a difference
between the arrivals of the two clocks at an instance's pins up to its own
skew allowance, given in the following table. Its constraints add that
difference to the uncertainty between the clocks, in setup and hold, in every
mode and at every corner, and its layout is repaired to it.

.. table:: Largest arrival difference between the clocks at the pins

   ==========  ==================
   Product     Difference
   ==========  ==================
   ASAP7       80 ps
   IHP         0.600 ns
   ==========  ==================

The block's Liberty model has arcs at the pins but no internal path between
the clocks, so the chip checks the difference itself, after its clock trees,
at every instance. ``constraints/irc_clock_pins.sdc`` does this with two data
checks on each instance's clock pins, ``reg_clk`` against ``clk`` on their
common rising edge, for the instances named in ``::irc::instances`` and the
difference in ``::irc::port_skew``. It is written for the functional mode,
with ``reg_clk`` at twice the period of ``clk``, and the clocks' own
uncertainty narrows the window. The pair level reads it in its functional
mode, and its sign-off times the checks at every corner. ``make clock-pins
KIT=asap7`` (or ``ihp``) reports them through the views of the routed pair,
and ``CLOCKS_APART`` delays ``reg_clk`` at the pair's port to show the check
failing.

The clock insertion delay inside the block is at most 350 ps on ASAP7 and
2.7 ns on IHP, so that the chip can balance the row.

3. Resets
=========

``rst_n`` and ``reg_rst_n`` are asynchronous at the pins and must stay low for
at least 16 ``clk`` cycles and 8 ``reg_clk`` cycles, which clears every
state, valid and handshake register of the domain whatever its state before.
Their wires inside the block are bounded to one core period. Each reset acts
on its own domain alone. ``rst_n`` alone empties the branch FIFOs and the
output FIFO, clears the adaptation and drops the symbols in flight, while the
register port keeps working. ``reg_rst_n`` alone returns the configuration
registers to their reset values and drops any register transfer in
progress, while the core keeps streaming with the configuration in force
until its next opening symbol. The pass-through register has no reset. The
Loches-IRC interface specification gives every case in section 3.3 Reset of
one domain alone. ``scan_mode`` must be 0 in functional operation and change
only between test sessions.

4. Power and port budgets
=========================

The block's supply pins are straps on M8 (ASAP7) or TopMetal1 (IHP), at
offsets that repeat across the shared edge, so that the row's grid continues
over abutted instances. Signals use M1 to M7 (ASAP7) and Metal1 to Metal5
(IHP). The rail's static drop limit, 3% on ASAP7 and 2% on IHP, is shared
out between the levels, as the following table gives with the drop measured
by sign-off.

.. table:: Static IR drop by level

   ==========  ============  ============  ============  ============
   Product     Block share   Block drop    Pair share    Pair drop
   ==========  ============  ============  ============  ============
   ASAP7       2.0%          0.96%         1.0%          0.92%
   IHP         1.4%          0.35%         0.6%          0.37%
   ==========  ============  ============  ============  ============

The block's port budgets are the specification's shares of the period
(Loches-IRC timing constraints, section 3 Port budgets), counted from the mean
arrival of the clock at the block's registers. A level without registers of
its own, such as the pair or the chip's row, counts its budgets from its
clock ports, so each of its budgets moves by the block's mean register
arrival and the level's own clock delay to the block's pins, at each corner.
The pair derives its budgets so (``scripts/pair_budgets.py``), from the
block's mean arrival in the views' sessions and the ring's measured clock
delay, typed into ``constraints/irc_kit.sdc``. ``make budgets`` fails when a
layout moves them.

5. Test
=======

Scan is mux-D with 8 chains. Chains 0 to 6 hold the core domain and shift on
``clk``, and chain 7 holds the register domain and shifts on ``reg_clk``.
Shift runs at 100 MHz on ASAP7 and 25 MHz on IHP with ``scan_en`` and
``scan_mode`` at 1. The block's shift mode times both shift and capture at
the shift clock with ``scan_mode`` at 1. It takes ``scan_en`` as an input of
``clk`` with half the shift period outside. With ``scan_mode`` at 1 the reset
pins reach the registers around their synchronizers, so the tester must
change ``rst_n`` and ``reg_rst_n`` between 5% and 10% of the shift period
after the clock edge, the window in which recovery, removal and the
synchronizers' first stages are timed. The scan enable's latest arrival at a
scan multiplexer or clock gate, counted from the pin at the slow corner, is
477 ps on ASAP7 and 2.61 ns on IHP.

6. Flat timing of the pair
==========================

Timing through the block's Liberty models must agree with flat timing of two
abutted instances within 3% of the period at every corner. The pair level is
checked for this by ``make flat-asap7`` and ``make flat-ihp``. Each target times
the routed pair twelve times, once for each mode (``func`` and ``shift``),
corner and analysis, and then compares the two analyses of each mode and
corner. The reports are written to ``build/flat/KIT/MODE``, and each
comparison ends with ``FLAT PASS`` or ``FLAT FAIL``, which also fails the
target. A session takes a few seconds, and a target under a minute.

Both analyses read the pair's routed netlist and its extraction at the
corner's wire capacitance (section 7), the cell libraries of the corner
alone, and the pair's constraints of the mode with the port offsets of that
corner. Clocks are propagated and the constraints' 5%
derate applies. The analyses differ in the two instances.

- In the views analysis, each instance is the block's LEF and its Liberty view
  of the corner.
- In the flat analysis, each instance is the block's routed netlist, with the
  block's own extraction of the corner read under the instance's name.

The pair's budgets count from its clock ports, as at the pair level. The
constraints are therefore read with the clock tree flag cleared, because they
would otherwise take a register inside a block as the reference of every port
delay in the flat analysis and count the block's insertion delay twice. The
clocks are propagated after the constraints are read.

The worst setup and hold slack is taken at 699 boundary points on each side.
These are every port of the pair but the two clocks, with the paths from each
input and to each output, and the 97 pass-through pins of ``u_irc1`` at the
shared edge. A point is matched by the pin that its paths cross, because the
abutment paths end at the block's pin in the views analysis and at a register
inside the block in the flat analysis. The points are grouped by interface
(pass-through in, pass-through out, abutment, branch inputs, symbol output,
register access, scan and resets).

At each point, the setup and hold slacks of the two analyses may differ by at
most 3% of the period of the clock that captures the worst path. The limits
are given in the following table. A point found in one analysis only, a check
with a path in one analysis only, or a report that is missing or cannot be
read fails the comparison.

.. table:: Largest difference between views and flat slack at a point

   ==========  ============================  ============================
   Product     ``clk`` paths                 ``reg_clk`` paths
   ==========  ============================  ============================
   ASAP7       30 ps (period 1.000 ns)       60 ps (period 2.000 ns)
   IHP         0.156 ns (period 5.208 ns)    0.312 ns (period 10.416 ns)
   ==========  ============================  ============================

The register access ports, chain 7 of the scan ports and ``reg_rst_n`` are
captured by ``reg_clk``. Every other point is captured by ``clk``.

6.1. Results
------------

The reset pins carry a bound of one core period that ignores clock latency.
A Liberty view can only give it as a setup check at the block pin, which
credits the block's insertion delay, so the views read the reset slack later
than flat timing does (by 43 to 71 ps on ASAP7 and 0.31 to 0.69 ns on IHP).
The resets are therefore held to their bound in flat timing alone and left
out of the comparison. Every point must also meet timing in flat timing.

Both products pass in both modes at all three corners on the pair layouts
of runs 34 (ASAP7) and 35 (IHP) of the layout runs, with both analyses at
the corner's wire capacitance. The following table gives, for each mode and
corner, the largest difference between flat and views slack over all points
and checks, the interface and check where it lies, and the worst slack of
the flat analysis.

.. table:: Flat against views timing of the pair, runs 34 and 35

   =======  =====  ========  ==========  ===================  ==============  ==============
   Product  Mode   Corner    Largest     At                   Worst flat      Worst flat
                             difference                       setup           hold
   =======  =====  ========  ==========  ===================  ==============  ==============
   ASAP7    func   slow      1.5 ps      branch, setup        +51.2 ps        +66.1 ps
   ASAP7    func   typical   0.7 ps      branch, setup        +154.2 ps       +39.3 ps
   ASAP7    func   fast      0.5 ps      scan, setup          +212.1 ps       +23.8 ps
   ASAP7    shift  slow      1.4 ps      pass-out, setup      +3,830.5 ps     +66.1 ps
   ASAP7    shift  typical   0.7 ps      scan, setup          +3,933.7 ps     +39.3 ps
   ASAP7    shift  fast      0.5 ps      scan, setup          +3,991.9 ps     +23.8 ps
   IHP      func   slow      0.003 ns    pass-out, hold       +0.137 ns       +0.401 ns
   IHP      func   typical   0.002 ns    branch, setup        +0.946 ns       +0.232 ns
   IHP      func   fast      0.002 ns    abutment, setup      +1.391 ns       +0.133 ns
   IHP      shift  slow      0.003 ns    pass-out, hold       +14.751 ns      +0.401 ns
   IHP      shift  typical   0.002 ns    branch, setup        +15.560 ns      +0.232 ns
   IHP      shift  fast      0.002 ns    abutment, setup      +16.005 ns      +0.133 ns
   =======  =====  ========  ==========  ===================  ==============  ==============

The check was seen to fail on bad inputs: with the fast corner's view read as
the slow one, with one point's views slack moved by 0.160 ns against a limit
of 0.156 ns, with a point left out of one report, and with a report that was
missing or cut off in mid-line.

7. Hand-off views
=================

``make pnr-handoff KIT=asap7`` (or ``ihp``) writes each product's views of
the routed block into ``build/handoff/loches_irc_KIT``, each file named by
product and corner or mode. ``make signoff`` writes both. The views are
listed in the following table, where ``P`` stands for ``loches_irc_asap7``
or ``loches_irc_ihp``.

.. table:: Hand-off views of the block

   ===========================  ==============================================================
   File                         Content
   ===========================  ==============================================================
   ``P.gds``                    Layout, one top cell, pins on the kit's pin layers, IHP fill
   ``P.lef``                    Abstract, every layer in use closed but the supply pin layer,
                                on IHP with the fill's obstructions (section 8)
   ``P.v``                      Routed netlist with scan chains, clock tree and fill cells
   ``P_CORNER.lib``             Timing view at the slow, typical and fast corner
   ``P_CORNER.spef``            Parasitics of the same corner, at its wire capacitance
   ``P_func.sdc``,              Constraints of each mode as read on the routed block, without
   ``P_shift.sdc``              the block's own port drivers and loads
   ``P_clock_pins.sdc``         The chip's data checks on each instance's clock pins (section 2)
   ``MANIFEST``                 Every file above with its size and SHA-256
   ===========================  ==============================================================

``scripts/manifest.py`` writes the manifest and fails on a view that is
missing or empty, or on a file that is no view. Each timing view is written
in a session that loads its corner alone, from the views' own constraints,
on that corner's parasitics. These constraints leave out the port drivers,
whose delay would count into every arc from an input, hold ``scan_mode`` at
0 and leave ``scan_en`` free, so that a view carries the functional and the
shift arcs. Every arc from the clock pins includes the block's insertion
delay. The extraction uses the kit's rules with the wire capacitance that
sign-off gives the corner, as the following table lists, and the parasitics
file of the corner is that same extraction.

.. table:: Wire capacitance of each view

   ==========  ==============  ==============  ==============
   Product     Slow            Typical         Fast
   ==========  ==============  ==============  ==============
   ASAP7       1.00 x nominal  1.00 x nominal  1.00 x nominal
   IHP         1.12 x nominal  1.00 x nominal  0.88 x nominal
   ==========  ==============  ==============  ==============

ASAP7 has one set of extraction rules, which every corner reads. IHP's rules
are nominal, and sign-off reads the slow corner at the maximum and the fast
corner at the minimum of the spread of the kit's other rule sets. The views
agree with flat timing of two abutted instances within 3% of the period at
every corner (section 6). The reset pins' bound of one core period, which
ignores clock latency, cannot be carried by a view, and an array's reset
wiring is to be timed flat.

8. Fill and density
===================

IHP. The kit's density rules hold for each block alone, and the IHP block
passes them with its own fill, so the chip's fill never enters the block's
outline. Activ comes from decap cells (``sg13g2_decap_8`` and
``sg13g2_decap_4``), which take half of the row gaps before detailed routing,
a site away from other cells, since no filler may lie over a cell. Metal1 to
TopMetal2 get fill on the kit's filler purpose (datatype 22) in the block's
top cell of the GDS alone: squares of at most 5 um on Metal1 to Metal5 and
7 or 10 um on TopMetal1 and TopMetal2, kept 0.6 um (Metal2 and Metal3), 1.0
um (Metal1 and Metal4), 1.5 um (Metal5) and 3 um (TopMetal1 and TopMetal2)
from drawn metal and from the block's edge. The global densities before and
after fill are given in the following table, from the sign-off DRC log of
the kit's density deck (before: run 17, after: run 35 in the release's
clean rebuild). The windows of 800 by 800 um all lie within their
limits of 25% and 75% (65% for Activ).

.. table:: Global density of the IHP block

   ==========  ==========  ==========  ==========  ==========
   Layer       Before      After       Minimum     Maximum
   ==========  ==========  ==========  ==========  ==========
   Activ       33.5%       37.0%       35%         55%
   GatPoly     18.2%       20.6%       15%         n/a
   Metal1      28.7%       39.1%       35%         60%
   Metal2      9.0%        37.7%       35%         60%
   Metal3      10.9%       38.8%       35%         60%
   Metal4      9.2%        39.2%       35%         60%
   Metal5      6.5%        42.0%       35%         60%
   TopMetal1   3.0%        32.6%       25%         70%
   TopMetal2   0.0%        32.3%       25%         70%
   ==========  ==========  ==========  ==========  ==========

TopMetal2 over the block is the chip's, for its supply straps, which run
east to west in channels that the block keeps free of fill. Each channel
holds a VDD and a VSS strap, 4.0 um wide and 4.0 um apart, at a pitch of
60.0 um, the first strap centred 30.0 um above the block's south edge. A
channel thus spans 28.0 to 40.0 um above the south edge, plus a multiple of
60.0 um, and 26 of them cross the block. The fill keeps 6.0 um from each
channel, so TopMetal2 is open from 22.0 to 46.0 um (plus a multiple of
60.0 um). The chip's TopMetal2 over the block must lie in these openings,
and its TopVia2 cuts land there on the block's TopMetal1 supply straps.
TopMetal1 is filled but for the straps, with 3 um of space beside them, and
for bands of 7.5 um along the east and west edges, in which a strap pair
may run across the shared edge of abutted blocks, as the pair level's grid
draws one. The channel geometry is one setting of the flow
(``kit(chip_strap_channels)`` in ``flow/irc/ihp.tcl``), which the block's
fill, its abstract and the pair level's grid all read.

The abstract ``loches_irc.lef`` closes Metal1 to Metal5 over the whole die,
TopMetal1 everywhere but the straps and their spacing and the edge bands,
and TopMetal2 everywhere but the channels' openings. The chip may fill no
layer inside the block's outline. Outside it, the chip's filler keeps the
kit's filler spacing from the outline (0.42 um on Metal1 to Metal5, 3 um on
TopMetal1 and TopMetal2), since the block's pins and wires may reach its
edge, and its Activ and GatPoly filler the kit's spacing from the block's
cells. The pair level fills its ring so and passes the density rules too.

The timing views are extracted without the fill, which lies in the GDS
alone. Drawn as grounded wires and extracted with the kit's rules (``make
fill-timing``, on the layout of run 35), the fill raises the block's net
capacitance by 10.9% and costs 0.112 ns of setup slack at the slow corner and
0.049 ns at the fast one, while hold gains under 0.006 ns. The routed repair
keeps 3% of the period in hand for it, so that the block's setup slack at
sign-off, +0.327 ns at the slow corner, stays about +0.21 ns with the fill.
The chip should allow that much on paths through the block's ports.

ASAP7. The deck that sign-off runs on ASAP7 has no density rules, so the
ASAP7 block has no metal or active fill beyond its rows' fill and decap
cells. Its abstract closes M1 to M7 over the block, so the chip's fill may
not enter the block's outline on those layers. M8 and M9 are the chip's:
the chip may fill them over the block as its own rules need, keeping its
spacing from the block's M8 supply straps, on which its grid lands.

9. Releases
===========

Release 1.3 is laid out anew from the RTL. The RTL holds the read-only
registers ERROR_POWER (address 0x28) and VERSION (address 0x2C), which
releases 1.1 and 1.2 added to release 1.0's routed blocks by ECOs
(Loches-IRC interface specification, sections 7.5 and 7.6), and the weight
solver's snapshot rule (Loches-IRC block specification, section 5.1), which
mends a capture that mixed two opening rows after a frame whose length is not
a multiple of 64 symbols. VERSION reads 0x00020103 on ASAP7 and 0x00010103
on IHP.

The outline is the one frozen at RTL freeze, and the pins are placed on it by
the same script from the same interface table. The supply pins and every
signal pin but the pass-through's stand where they stood in releases 1.0 to
1.2. The pass-through pins sit at the mid-height of band M, whose rows
follow the bands' synthesized areas, and the error power unit enlarged band
S2. Both edges' pass-through pins therefore moved up by 1.6 um on ASAP7 and
by 15.12 um (four rows) on IHP, with the west and east pins still at
identical offsets, so instances abut as before, and the chip must move its
connections to the row's first and last instance. This was found by
comparing the pins of release 1.0's floorplan, built again from commit
``ead6843``, with release 1.3's. Cells, placement, clock tree and routing
are new as well, so the chip must read release 1.3's views and time its row
again. The pair's ring is built anew on them.

Release 1.3 holds no spare cells. The spare clusters of releases 1.1 and 1.2
were placed by the release 1.1 ECO and are not part of the flow, so a later
fix needs new cells, by an ECO on the routed database or by a new layout.
The metal-only fix procedure that release 1.2 used, and the spare cells that
it left, are described in these notes at commit ``ead6843``, with the ECO
scripts that still stand in ``eco/`` and ``flow/eco``.

10. Known weaknesses
====================

The following limits of the block and its views must be carried by the chip.

- The views do not carry the reset pins' one-period bound, which ignores
  clock latency, nor the arcs of the reset bypass that ``scan_mode``
  selects, so the row's reset wiring and its test mode's reset paths are to
  be timed flat.
- The clock pin checks are written for the functional mode and for OpenSTA's
  placement of a data check's edges. Another timer may need other multicycle
  settings to put both checks on the common edge.
- In the shift mode the tester must change the reset pins between 5% and 10%
  of the shift period after the clock edge.
- The IHP views are extracted without the fill, which costs about 0.11 ns of
  setup at the slow corner (section 8).
- The ASAP7 block has no metal fill, since the deck that sign-off runs has no
  density rules.
