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
