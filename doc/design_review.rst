.. ==========================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ==========================================================================

=========================
Loches-IRC design review
=========================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it. Each fault below has a case that fails, and the plan and the
specification carry the fix. The following table lists every finding with its
severity, its fix and the test or run that covers it.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A first vectoring of x = -707 + j707 stops at 35 degrees, since 16
       iterations turn at most 99.9 degrees, and 44.5% of phases corrupt R.
     - high
     - Quadrant step in the scale stage, passed on as a 17th direction bit.
     - Model test of the residual at every phase. Bench workload with
       channel phases in all four quadrants, bit-exact.
   * - 2
     - The array solves for conj(w) while the combiner applies w\ :sup:`H`.
       At 45 degrees every pilot comes out 90 degrees off.
     - high
     - The array takes the conjugated row [x\*, d\*].
     - Model test against a floating-point least-squares solution on a
       non-real channel. Bench workload.
   * - 3
     - Registering the pass-through at both edges gives 2 cycles an instance.
     - medium
     - One 97-bit register at mid-width.
     - Block bench checks 1 cycle, pair bench 2 cycles.
   * - 4
     - A registered ``sym_tready`` held at 1 sends a symbol twice, and
       ``cfg_bready`` or ``cfg_rready`` a second response.
     - high
     - Ready inputs drive the output registers' enables directly.
     - Bench run with readies held high and with random back-pressure.
   * - 5
     - Core events counted on ``reg_clk`` are lost on one parity.
     - medium
     - Counters and sticky flags are in the core domain, and a command
       strobe acts on its rising edge.
     - Bench reset run with the core reset released on both parities.
   * - 6
     - A core reset alone during tracking leaves decision-directed
       adaptation without a reference.
     - medium
     - A restart returns to acquisition, and tracking starts by command.
     - Bench restart run, bit-exact against the model.
   * - 7
     - With ``scan_en`` fixed in the flow's SDC, shift hold is never repaired.
     - medium
     - The flow's SDC leaves ``scan_en`` and ``scan_mode`` free.
     - Sign-off timing of ``shift`` at both corners.
   * - 8
     - Band M holds 57% of the cells in 43% of the height and runs at 77%.
     - high
     - Band heights follow each band's synthesized area.
     - Floorplan check of each band's utilization after placement.
   * - 9
     - A snapshot strobe per row never sees a consistent row at II 16.
     - medium
     - Each snapshot entry is captured from the write-back bus.
     - Bench reads the weights after each publication, bit-exact.
   * - 10
     - 850 ps of logic a stage leaves no room for flop delay and setup.
     - medium
     - 800 ps of logic with LVT flops, 770 ps with RVT.
     - Placed timing at the slow corner, recorded in the runs.
   * - 11
     - Pair port budgets counted from the pair's clock port include each
       instance's insertion delay, and hold misses at the fast corner.
     - high
     - Budgets locked at the block, and the pair's derived at each corner
       with the block's measured mean insertion and the ring's measured
       clock delay, earliest and latest times alike.
     - Sign-off timing of both pair levels at every corner, and the flat
       comparison of two abutted instances (run 20).
   * - 12
     - About 6,000 IHP scan flops take 68% of what 58% of 800 x 1,200 um
       allows.
     - medium
     - The outline is set at RTL freeze from the placed cell area at 58%.
     - The floorplan check's placed utilization of the frozen outline (run
       17).
   * - 13
     - The recursion is 13 cycles, not 14, and IHP's TopMetal1 straps cannot
       cross the shared edge.
     - low
     - Plan corrected, and the pair's TopMetal2 joins the straps.
     - Schedule check against the 14-cycle limit, and the pair's grid check.
   * - 14
     - The chip may deliver ``reg_clk`` 40 ps after ``clk``. A core status
       flop feeding a read register, repaired to zero hold slack, then fails
       hold, and no run of the block or pair sees it.
     - high
     - A largest arrival difference between the clocks at the ports is
       specified and added to the uncertainty between them, so the flow
       repairs to it.
     - Sign-off timing of the block with the inter-clock uncertainty.
   * - 15
     - A core reset that ends between the two branches' markers of one frame
       pairs markers of different frames and never recovers.
     - high
     - A marker not matched within 8 samples is discarded and both branches
       search again, also when later markers do not coincide.
     - Bench skew run with a reset between the markers.
   * - 16
     - An asynchronously asserted reset forces a handshake output low just
       before a clock edge of the live neighbour.
     - medium
     - Assertion is synchronized too, and outputs change only after an edge.
     - Bench reset runs in each cycle of a transfer.
   * - 17
     - One branch muted drives r\ :sub:`33` and r\ :sub:`44` below the floor,
       and freezing all weights stops the good branch from tracking.
     - medium
     - A weight whose r\ :sub:`ii` is below the floor is set to zero and the
       back-substitution goes on.
     - Model test of branch loss, bench branch-loss run.
   * - 18
     - A restart 20 symbols after a marker could restart the pilot index at
       entry 0 and train every symbol against the wrong pilot.
     - medium
     - Entry 0 belongs to the marker symbol, the index counts symbols from
       each marker, and a restart does not change it.
     - Bench restart run with the command away from a marker.
   * - 19
     - With cycle-phased slots the absorbed rows and the weights' first
       symbol depend on the input's cycle phase, so no model is bit-exact.
     - high
     - Absorbed rows, configuration and publication are defined by symbol
       number, and the symbol pipeline never stalls inside.
     - Bench runs with gaps in the input and back-pressure, bit-exact.
   * - 20
     - A block 87.858 um wide, a whole number of sites only, abutted to its
       neighbour puts every pin of the second instance 18 nm off the M5
       tracks of the row, and the router reaches none of them.
     - high
     - The block's width is a whole number of 0.432 um steps on ASAP7 (eight
       sites, nine M5 tracks), and the pair's ring a whole number of pin
       tracks.
     - Pair layouts routed with no violation, and the pair sign-off's
       routing check (runs 19 and 20, after the ASAP7 router of run 18
       stopped at the block's pins).
   * - 21
     - The views step extracts the routed block once with the kit's nominal
       rules and writes that extraction as the slow, typical and fast
       parasitics, and characterizes each Liberty view on it. Sign-off's slow
       corner reads IHP's wires at 1.12 times the nominal capacitance and its
       fast corner at 0.88, so the slow view is optimistic for setup and the
       fast view for hold, in the chip's timing and in the pair's sign-off.
       The flat comparison cannot show it, since both of its legs read the
       same block parasitics.
     - high
     - Each corner's parasitics and timing view are built at that corner's
       capacitance (IHP 1.12, 1.00 and 0.88, ASAP7 its one set), and the flat
       comparison reads the ring and the blocks at the same corner.
     - Flat comparison of two abutted instances at every corner, the pair's
       budgets and both pairs' sign-off (record *Runs 31 to 35: clock
       margin, scan enable and corner views*).
   * - 22
     - The IHP block is 1,028 by 1,542 um, so whole density windows lie
       inside it, and its Activ and every metal layer are below the kit's
       minimum density (Metal5 at 6.5% against 35%). The abstract closes the
       routing layers, so the chip's fill cannot enter, and fill added later
       changes wire loads that neither sign-off nor the views include.
     - high
     - A scripted fill stage before the views fills the IHP block and the
       pair's ring, and sign-off runs the kit's density rules.
     - Sign-off DRC of ``irc_ihp`` and ``pair_ihp`` with the density rules,
       and the fill's timing effect measured on an extraction that sees it
       (record *Run 30: IHP fill and density*, and run 35).
   * - 23
     - Paths between ``clk`` and ``reg_clk`` were repaired to 20 ps (ASAP7)
       and 0.150 ns (IHP) of arrival difference at the pins. A chip that
       routes the two trees along a row of eight can deliver 35 ps, which
       breaks hold inside the block, and no chip timing through the Liberty
       views sees these internal paths.
     - high
     - The paths between the clocks are closed to the block's own skew
       allowance, 80 ps and 0.6 ns, in setup and hold, in every mode and
       corner. Data checks between each instance's two clock pins let the
       chip verify the figure through the views, and the pair's sign-off
       times them.
     - Block sign-off timing in both modes, the pair's sign-off, and ``make
       clock-pins``, seen to fail with ``reg_clk`` 100 ps late on ASAP7 and
       0.7 ns early on IHP (record *Runs 31 to 35*).
   * - 24
     - The functional mode holds ``scan_en`` at 0 and the shift mode at 1,
       so the enable tree to every scan multiplexer and clock gate, and
       capture with the reset pins passed around their synchronizers, are
       timed by no sign-off mode.
     - high
     - The shift mode times ``scan_en`` as an input of the shift clock and
       the reset pins in a window early in the shift cycle, so that shift,
       capture through both multiplexer inputs and the reset bypass are timed
       at every corner.
     - Block sign-off timing of ``shift`` at every corner, and the scan
       enable's latest arrival at the slow corner (record *Runs 31 to 35*).
   * - 25
     - The IHP block places 59,779 cells against the plan's 30,000, put down
       to the kit's lack of adder cells without a count by type to support
       it.
     - low
     - Cells are counted by type and unit at synthesis and after layout, the
       slew limit was tried confined and dropped, and the specification
       states each product's size as synthesis and layout give it.
     - Record *Runs 17 and 21 to 29: cell counts and the slew limit*.

2. Release 1.1
==============

Release 1.1 adds the ERROR_POWER register of the interface specification
(section 7.5) to the released layouts of both products by a functional ECO,
with spare cells for later metal-only fixes. The change and its plan were
reviewed in the same way before the RTL was written. The following table
lists the cases that the register must survive and the faults found in the ECO
plan, with the tests and checks that hold them.

.. list-table:: Release 1.1 findings
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 26
     - A restart at an opening symbol of index 32 would publish a sum of 32
       symbols before and 32 after the restart, or a sum across the jump of
       R to its initial value.
     - high
     - A restart clears ERROR_POWER at its own symbol and discards the sum
       in progress. Only a period that starts at or after the restart
       symbol is published.
     - Bench run with a restart at index 32 and at index 0, bit-exact
       against the model.
   * - 27
     - A change to tracking at index 32 switches the reference in
       mid-period, and a sum that took every term against the pilot would
       be wrong for half the period.
     - medium
     - Each term uses the reference that its own symbol was sliced with, and
       the period stays complete.
     - Bench run with a mode change in mid-period, bit-exact against the
       model.
   * - 28
     - A read whose data register loads in the cycle in which the sum is
       taken could return the low half of one sum and the high half of the
       next if the register were written over two cycles.
     - medium
     - All 32 bits change at one ``clk`` edge. The read returns the old or
       the new sum, and the order is free.
     - Bench reads placed on the update edge and on both sides of it.
   * - 29
     - A full-scale input gives terms of up to 2.28 x 10^9, and a 32-bit
       sum wraps after two of them.
     - high
     - The sum saturates at 0xFFFFFFFF.
     - Bench full-scale case, bit-exact against the model.
   * - 30
     - With ``sym_tready`` low the output FIFO fills and symbols wait. A
       sum that sampled the symbol output port would miss or repeat them.
     - medium
     - The sum takes each symbol once, as it enters the output FIFO.
     - Bench back-pressure run, bit-exact against the model, and the pair
       bench on both instances.
   * - 31
     - No free sites: every row gap holds filler or decap cells, and the IHP
       decap cells carry Activ density (33.5% to 37.0% against 35%).
     - high
     - Filler cells are removed by master and the decap cells kept, the
       removals are listed under the frozen check's exceptions, and density
       is checked again at the block and the pair.
     - Sign-off DRC with density rules of the ECO's ``irc_ihp`` and
       ``pair_ihp``, and the frozen check.
   * - 32
     - Spare flops with tied clocks fail the scan count, and IHP's clock
       leaves are bound by the fanout limit of 8.
     - medium
     - Spare cells are combinational only. Added registers are scan flops on
       the tree, stitched into their band's chain, and added leaf buffers are
       listed under the frozen check's exceptions.
     - Scan shift simulation of the ECO's layouts, ``make clocks`` on them,
       and sign-off's clock slew and fanout.
   * - 33
     - A pair rebuilt by the flow reruns placement and repair, and moves the
       typed arrivals behind its budgets.
     - medium
     - Each pair is an ECO on its own routed database, with its budgets in
       ``eco/`` and its ring under the frozen check.
     - Sign-off of the ECO's pair configurations with their frozen tables,
       and ``make budgets`` on the ECO's layouts.
   * - 34
     - Equivalence against a fresh synthesis of the patched RTL need not
       decide points in remapped logic.
     - high
     - The reference netlist for equivalence is release 1.0's synthesized
       netlist with the same cone copy.
     - Sign-off ``equiv`` of the ECO configurations, every point decided.
   * - 35
     - The project's own checks read release 1.0's paths and would keep
       passing on them.
     - high
     - The ECO has its own build folder, release 1.0's databases are its
       start with their checksums recorded, every check reads the ECO's
       paths, and CI adds the ECO configurations.
     - ``make signoff`` from an empty build folder, and CI.
   * - 36
     - A smaller IHP outline from area recovery: the 6,661 scan flops take
       about 425,000 of the die's 896,000 um2, one real multiplier in the
       solver saves at most about 70,000 um2, the combiner is held by the
       symbol latency, and a longer solve meets the next snapshot after
       about 95 cycles. The best die is about 91% of release 1.0's.
     - low
     - The plan was withdrawn. The IHP size stands as the specification
       states it, and release 1.1 is the functional ECO alone.
     - None needed, since no layout follows the plan.
   * - 37
     - A pair's frozen table cannot judge the ECO's ring. With the final
       layout a byte copy of release 1.0's pair DEF, the check declines to
       compare a file with itself, and with a netlist as the start it keeps
       only logical items, so a moved ring cell would pass.
     - medium
     - Each pair's ECO reads release 1.0's routed pair DEF on the ECO's
       block views and writes its own database, which sign-off reads as the
       final layout. The frozen table keeps netlist, placement, base layers,
       pins, pin order, outline and clock tree against release 1.0's pair
       DEF, with goals of 0 on cells added, removed, resized and moved and on
       nets rerouted.
     - Sign-off's frozen check and goals of ``pair_asap7_eco`` and
       ``pair_ihp_eco``, and ``make eco-pair-ring``, seen to fail on a DEF
       with one ring cell moved.

3. Release 1.2
==============

Release 1.2 adds a read-only VERSION register at address 0x2C to release
1.1's routed layouts of both products, made in metal alone from release 1.1's
spare cells by the fix procedure of the Loches-IRC integration notes (section
9, at commit ``ead6843``). VERSION reads the minor release (2) in bits 7 to 0, the major release (1)
in bits 15 to 8 and the number of rotation engines (2 on ASAP7, 1 on IHP) in
bits 19 to 16, with the other bits 0. Releases 1.0 and 1.1 read 0 there. The
change was reviewed before its RTL. The following table lists the cases that
the register must survive and the faults found in the plan, with the test or
run that holds each. Rows 45 to 47 were found while the ECO was built, and
row 43's fix was changed by a run (record *Release 1.2: the VERSION register
in metal*).

.. list-table:: Release 1.2 findings
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 38
     - A read of 0x2C in the first cycle after the register reset ends, or
       during a core reset, returns a value that depends on the core's
       state.
     - medium
     - VERSION is decoded from the read address, and the interface
       specification states what 0x2C reads during a core reset, which the
       model follows.
     - Bench reads of 0x2C in the first cycle after each reset and during a
       core reset, in both products' configurations and in the pair.
   * - 39
     - A decode that drops address bit 2, 3 or 5 (each 1 in 0x2C) leaks
       VERSION into ERROR_POWER (0x28), SYMBOLS or DELTA, and one that
       drops a bit that is 0 in 0x2C makes 0x2C alias a higher address.
     - high
     - The decode compares every address bit, and unaligned addresses 0x2D
       to 0x2F read as in release 1.1.
     - Bench reads of 0x2D to 0x2F, of 0x2C with each higher address bit
       set, and of ERROR_POWER, SYMBOLS and DELTA with values whose bits 1,
       8, 16 and 17 are 0, so that a leak of VERSION shows. Mutants of the
       added logic.
   * - 40
     - Back-to-back reads of 0x28, 0x2C and 0x30, and a read beside a write
       to the same address, return a value of the neighbouring address or
       let the write land.
     - medium
     - VERSION is read-only, and a write to 0x2C is ignored with an OKAY
       response, as at any read-only address.
     - Bench back-to-back reads and a colliding read and write of 0x2C.
   * - 41
     - A pair frozen table against release 1.1's pair file would stop as
       release 1.1's did, since the pair's ring does not change.
     - medium
     - Each pair saves its own database on the new block views and freezes
       the ring against release 1.0's pair DEF with goals of 0, as release
       1.1's pairs do (row 37).
     - Sign-off's frozen check and goals of both release 1.2 pairs.
   * - 42
     - The router also moves neighbouring nets and clock trunks on a routed
       database, so a metal fix routed in place reroutes more than its own
       nets, and IHP fill redrawn only along the new wires can break spacing
       to a moved neighbour.
     - high
     - Only the fix's nets are routed, in a session from the DEF with every
       other net held as special wiring, and their wiring is spliced into
       the patched DEF. The IHP metal fill is drawn again over the whole
       block on the metal layers alone.
     - Sign-off's frozen check with nets rerouted at most the script's
       estimate, and DRC with density rules at the block and the pair.
   * - 43
     - On IHP the read data path from the core reset keeps +0.175 ns (run
       51). A VERSION gate after the release net's OR, with a detour to a
       band N cluster, costs about 0.2 to 0.3 ns, which routing and spares
       cannot recover.
     - high
     - The VERSION term joins each read data pin that it sets on its least
       critical input. On ASAP7 that is the release's input of the read data
       OR gate, with over 340 ps. On IHP both inputs of that OR gate carry
       the core reset's path (0.35 to 0.40 ns and 0.65 to 0.73 ns), and a
       first run through the release's input missed by 0.395 ns, so the term
       joins both inputs of the hold term of the read multiplexer's last
       gate, which keep over 8 ns.
     - Sign-off timing of both blocks at every corner, and the five worst
       paths of the run record.
   * - 44
     - The integration notes said that the layers the frozen table's
       ``layers`` names may change. The check holds them unchanged.
     - low
     - The notes name, under ``layers``, the layers that the fix must not
       touch.
     - The frozen check of both blocks with ``layers`` set.
   * - 45
     - An open spare output can lie under other nets' wires on every track
       above it. With that wiring held, the router finds no access point and
       stops (two IHP spares).
     - medium
     - The plan lists such spares, and the rewire stage takes the next
       nearest of the kind.
     - The route stage of both blocks, with no violation and no unrouted
       net.
   * - 46
     - A release net that gains or loses a pin is routed again whole, so it
       leaves layers that the fix's own routes avoid. On IHP such nets leave
       Metal5 and Via4, and a frozen table that names them fails.
     - low
     - ``layers`` names only layers that no rerouted net used: M6 to M9 and
       V5 to V8 on ASAP7, TopMetal1, TopMetal2, TopVia1 and TopVia2 on IHP.
     - The frozen check of both blocks, and the layer-by-layer GDS
       comparison.
   * - 47
     - The fix's wires beside the IHP clock tree move the block's mean clock
       arrival by 1 ps, which the pair's typed arrival tables then miss.
     - low
     - Release 1.2's pairs take their own arrival tables and port budgets,
       written from the new block views.
     - ``make metal-budgets`` and sign-off timing of both pairs.

4. Release 1.3
==============

Release 1.3 mends the weight solver's snapshot capture, which mixed two
opening rows for good after one frame whose length is not a multiple of 64
symbols, and lays both products out anew from the RTL, which now holds
releases 1.1's and 1.2's registers. The mend was reviewed by working frames
of other lengths, restarts, resets and stalls through the RTL cycle by cycle,
in a simulation that labels every write-back with its row. The following
table lists the failing cases and the faults found.

.. list-table:: Release 1.3 findings
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 48
     - Frames of 64, 64, 64, 40 and then 64 symbols. The opening rows of
       index 32 of the short frame and index 0 of the next come 64 cycles
       apart, and each writes its snapshot over 163 (ASAP7) or 182 (IHP)
       cycles. The capture mask mixes both rows and stays one row out of
       step, the bank is written while a solve reads it
       (``snapshot_overlap`` fails), and on ASAP7 the solve rate halves.
     - high
     - A capture starts only with a row's first entry while no snapshot
       waits or is solved, and takes each later entry only right after the
       entry written before it in the schedule's order.
     - Bench run ``shortframe`` on both products, which fails on the RTL
       before the mend. SOLVES advances by one every 32 symbols over 8
       frames after the short frame.
   * - 49
     - With that rule alone, ASAP7 frames of 64, 64, 54, 2 and 64 symbols.
       An opening row whose first entry was refused during a solve joins
       the next opening row's capture after z1, since the gap from z1 to
       r22 in the write order (21 cycles) and three others exceed the
       interval of 16. The solve reads r11 to z1 of one row and r22 to z4
       of the other.
     - high
     - The sequencer marks an opening row for the snapshot only when no
       marked row is in the array, so the marked write-backs of two rows
       never interleave. The assertion ``snapshot_rows`` holds it.
     - The review's simulation of frames of 1 to 130 symbols at 16 phases
       on both products. ``snapshot_rows`` in every bench run.
   * - 50
     - Frames of 64, 64, 64 and 33 symbols and a restart at the next
       opening symbol. The row of index 32 of the short frame enters the
       array before the restart and starts its capture after it, and its
       set is published after the restart.
     - low
     - None. With frames that are a multiple of 64 symbols such a row has
       written its last entry long before the restart, and other frames are
       not defined to the bit. The weight solver unit section states it.
     - The review's simulation.
   * - 51
     - An opening row that takes no snapshot still clears the flag by which
       the captured row's set waits for its second publication symbol, so
       after a frame of 22 symbols a set is in force from n\ :sub:`0` + 70
       rather than n\ :sub:`0` + 48.
     - low
     - None. Publication times after frames of other lengths are not
       defined, and one set is still published every 32 symbols once the
       frames are a multiple of 64 symbols again.
     - The review's simulation. Bench run ``shortframe``.
   * - 52
     - The error power unit, VERSION and the snapshot rule came after RTL
       freeze. Laid out in the frozen outline they place at 60.1% (ASAP7)
       and 59.8% (IHP) against the 58% for which the outline was sized,
       and the floorplan check's band of 57% to 59% fails.
     - low
     - The outline stays as frozen, as the chip's row needs. The floorplan
       check holds the frozen outline and a utilization of at least 57%,
       and reports one over 59% as logic added since the freeze.
     - Floorplan check in CI, and the die area goal of sign-off.
   * - 53
     - The spare clusters of releases 1.1 and 1.2 were placed by the release
       1.1 ECO, so a new layout from the RTL holds none, and a later fix in
       metal alone is no longer possible.
     - medium
     - None in this release, whose scope is the mend. The integration notes
       state that a later fix needs new cells.
     - None.
   * - 54
     - One sample every four cycles on IHP, frames of 64, 64, 29, 17 and
       then 64 symbols. The opening rows of symbols 157 and 174 find the
       one-entry buffer full and are dropped, so two publication symbols
       after the return to 64-symbol frames pass without a new set, where
       the first draft of the specification allowed one. Letting an
       opening row replace a held row does not hold a bound of one either,
       since a marked row whose capture was refused still keeps the next
       opening row unmarked.
     - low
     - The block specification, section 5.1, names dropped opening rows
       and allows two publication symbols without a set. From the second
       frame of 64 symbols on, every publication symbol publishes.
     - The review's simulation of 20,000 random frame sequences on each
       product.
   * - 55
     - The pass-through pins sit at the mid-height of band M, whose rows
       follow the bands' synthesized areas. The error power unit enlarges
       band S2, so release 1.3's pass-through pins stand 1.6 um (ASAP7) and
       15.12 um (IHP) higher than release 1.2's, on both edges, and a chip
       built on release 1.2 must move its connections at the row's ends.
     - medium
     - None in this release. West and east pins keep identical offsets, so
       instances abut as before, and the integration notes give the move.
       Holding the pin band at release 1.0's height would take a frozen pin
       table in the floorplan, which a later release can add.
     - Comparison of the pins of release 1.0's floorplan, built again from
       commit ``ead6843``, with release 1.3's. Sign-off of both pairs.
