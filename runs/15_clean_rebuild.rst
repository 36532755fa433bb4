.. ==========================================================================
.. 15_clean_rebuild.rst
.. Scan length and pair budget checks, and a clean rebuild
.. ==========================================================================

==================================================
Clean rebuild: scan length and pair budget checks
==================================================

1. Cause
========

Two of the project's own checks could pass on a wrong result. The shift
simulation found for each chain the delay after which its output follows its
input, and passed on any delay. A chain that passes a flop by still follows
its input, one cycle earlier, so such a netlist passed. The pair's clock
arrival tables in the constraints and the port budgets in the pair's sign-off
configurations had been typed from the measured figures, and nothing compared
them with a new layout.

2. Fix
======

The shift simulation now takes the number of scan flops of the netlist,
counted outside the simulator, and fails unless the chain lengths add up to
it, or when no count is given. ``scripts/pair_budgets.py`` writes the arrival
tables from the layouts' figures and the pair's budgets from the block's, and
in its default mode compares the committed values with both. It reproduced
the committed tables and budgets exactly. ``make budgets`` runs both
comparisons, and ``make signoff`` runs it after the layouts and before the
sign-off runs. CI compares the budgets with the tables.

The checks were seen to fail on bad inputs, as the following table gives.

.. table:: Bad inputs

   ==============================================  ==========================================================
   Input                                           Result
   ==============================================  ==========================================================
   ASAP7 netlist, one flop of chain 6 passed by    SCAN FAIL, the chains hold 7,529 flops, the netlist 7,530
   ASAP7 netlist, that flop on its data input      SCAN FAIL, chain 6 does not follow its input
   No flop count given                             SCAN FAIL, stops at time 0
   ASAP7 block arrival, fast ``clk`` 86.2 ps       BUDGETS FAIL, typed and measured tables printed
   One arrival figure file missing                 BUDGETS FAIL, no figures file
   IHP pair budget 20.5 ns for 20.447 ns           BUDGETS FAIL, typed and derived budgets printed
   ==============================================  ==========================================================

With the old shift testbench the first netlist passed, with chain 6 at 1,037
flops.

3. Rebuild
==========

``make signoff`` ran in a fresh clone of commit ``3155fad`` with an empty build
folder, from 09:59 to 11:01 UTC. It rebuilt both blocks and both pairs, the
views and the hand-off files, and ran the shift simulation, the four-state
check, the clock tree check, the budget check, the flat timing comparison and
the four whole sign-off runs. Every step passed::

   SCAN PASS       (7,530 and 6,661 scan flops)
   BUDGETS PASS constraints/irc_kit.sdc
   BUDGETS PASS signoff/pair_asap7.toml
   SIGNOFF PASS irc_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS irc_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS pair_asap7: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
   SIGNOFF PASS pair_ihp: 30 passed; not applicable: frozen, rebuilt, goals, faults
   make exit status 0

All four rebuilt layouts have the same DEF and GDS, byte for byte, as runs 17
and 20, and every sign-off figure of the four runs equals the recorded one, except the
simulator's time and one mutant figure. The differences are given in the
following table.

.. table:: Rebuild against the recorded runs

   ==================================  =============  ==============
   Figure                              Recorded       Rebuild
   ==================================  =============  ==============
   IHP block, control mutants caught   95%, 19 of 20  100%, 20 of 20
   RTL simulation, ASAP7 block         1.97 s         2.20 s
   RTL simulation, IHP block           2.43 s         1.99 s
   ==================================  =============  ==============

The mutant that survived the recorded IHP run (``busy`` held at 1 in the
weight solver's setup decode) was proved equivalent in the rebuild. Its
proof had not finished in the recorded run, and sign-off counts such a mutant
as a survivor.

4. DRC draws
============

On ASAP7 the DRC deck runs on a draw of the die's windows, 36 of 126 at the
block and 57 of 285 at the pair. Two more draws of each (``--seed 2`` and
``3``) on the layouts of runs 17 and 20 passed, with no marker outside the
rules that stock blocks also break (``runs/signoff/drc_draws.txt``). The
windows that no draw reached are not checked, and the draws may overlap.

5. Not checked
==============

The bad inputs were run on ASAP7 copies alone. IHP density is not checked by
the sign-off deck at either level.
