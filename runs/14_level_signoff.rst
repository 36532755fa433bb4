.. ==========================================================================
.. 14_level_signoff.rst
.. Whole sign-off runs of both blocks and both pairs
.. ==========================================================================

=====================================================
Runs 17 and 20: whole sign-off runs of every level
=====================================================

1. Runs
=======

Each level's whole sign-off run read the layouts of run 17 (blocks) and run
20 (pairs), blocks first, one run at a time, each with its figures recorded.
The pair's run needs its block's run to have passed on the same GDS and RTL.
The verdicts are given in the following table.

.. table:: Whole sign-off runs

   ============  ==========  =========  ================================================
   Level         Verdict     Checks     Note
   ============  ==========  =========  ================================================
   irc_asap7     PASS        27 passed  DRC on 36 of 126 windows
   pair_asap7    PASS        28 passed  second run, after the GDS merge was mended
   irc_ihp       PASS        28 passed  DRC 45 minutes, density not checked
   pair_ihp      PASS        29 passed  DRC 7 minutes, density not checked
   ============  ==========  =========  ================================================

2. The first run of the ASAP7 pair
==================================

The first whole run of the ASAP7 pair passed every check but the decks.

.. code-block:: text

   FAIL  lvs  fail shorts: 1 shorts: VDD to VSS to c0_br0_tdata[21] to c0_br1_tdata[13]
              (the database has no metal on M5 at 94.536 0.540 um)
   FAIL  drc  fail rule/M5.AUX.3: 6668 of 'M5 may not bend' at (2.57, 94.52) ...
              fail rule/M5.W.3: 3048 of 'M5 horizontal width may not be an even
              integer multiple of its minimum width' ...

Both the block's GDS and the pair's DEF name a via ``VIA45_1_2_58_58``. In the
block it is a strap via with 0.888 um of M5, in the pair a signal via with
0.12 um, and the merge let the block's cell overwrite the pair's, so every
signal via of that name in the ring grew to the strap's width. The block's own
cells now take its name as a prefix before the merge, and the block's
abstract is given to the reader with its full path. The second run passed
DRC and LVS, and the excerpt of the first is kept in
``runs/signoff/pair_asap7_first.txt``.

3. Mutants
==========

The pair's mutant check runs the pair's one testbench run, and six mutants of
the block survived it, above the bar. The IHP block's check let one of 20
control mutants survive, above its bar of 70%, because its equivalence proof
did not finish. The later run of ``make signoff`` from a clean checkout proved
the same mutant equivalent (the record *Clean rebuild: scan length and pair
budget checks*). Testbenches, section 4.2 Surviving mutants, answers each:
four are caught by the block runs, two are equivalent, and one, a symbol
issued a cycle late after idle time, survives because the interface leaves the
symbol latency free.

4. Rebuild from a clean checkout
================================

``make signoff`` in a fresh clone with an empty build folder rebuilt both
blocks and both pairs with the same cells, slacks and ring delays, passed the
project's own checks, and ended all four whole runs in SIGNOFF PASS with their
records compared (``runs/signoff/make_signoff.txt``).

5. Figures
==========

The pair's figures are those of its boundary paths through the block's views
and of its ring. The runs' main figures are given in Loches-IRC layout
runs, section 3 Sign-off.
