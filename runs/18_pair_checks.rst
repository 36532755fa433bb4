.. ==========================================================================
.. 18_pair_checks.rst
.. Pair latency check and the ASAP7 pair's DRC windows
.. ==========================================================================

====================================================
Pair sign-off with the latency check and DRC windows
====================================================

1. Cause
========

Two checks of the pair level were weaker than the block's. The pair
testbench compared data, order and the pass-through, but not the symbol
latency that the interface specification gives, so a fault that delays a
symbol inside an instance could pass it. On ASAP7 sign-off runs the DRC deck
on a draw of 57 of the pair's 285 windows of about 10 um, and only the
default draw and seeds 2 and 3 had run, which reached 119 windows.

2. Pair latency check
=====================

The pair testbench now holds each symbol of both instances that waited
neither for the spacing nor for room in the output FIFO to the latency of 14
cycles, by the three conditions seen at the ports (Loches-IRC interface
specification, section 6 Symbol output). The run fails when an instance has
no such symbol. All 7,680 symbols of ``u_irc0`` are checked, and 1,902 of the
3,200 symbols of ``u_irc1``, whose ``sym_tready`` is high 60% of the time.
Each skipped symbol follows a symbol that was taken after its edge E + 7.

An output FIFO that holds ``sym_tvalid`` low until ``sym_tready`` is high,
put into a copy of the RTL, passed the pair run before and fails it now, on
both products::

   instance 1, case restart: symbol 6 offered 16 cycles after its last sample at edge 134, expected 14

The spacing mutant of the block's record *Block sign-off with the symbol
latency check* still passes the pair run. Its samples come every 4 cycles,
so only the first symbol of each instance follows an idle time, and that
symbol lands on the parity that the fault leaves on time. The block runs
catch it.

Both pairs' whole sign-off runs were repeated on the layouts of run 20 at
commit ``56202fd``, which holds the new testbench. The results are given in
the following table.

.. table:: Pair sign-off runs before and after the latency check

   ===============================  ==============  ==============  ==============  ==============
   Figure                           ASAP7 before    ASAP7 after     IHP before      IHP after
   ===============================  ==============  ==============  ==============  ==============
   Verdict                          PASS            PASS            PASS            PASS
   Checks passed                    28              29              29              30
   Mutant check                     PASS            PASS            PASS            PASS
   Mutant survivors listed          6               6               6               6
   Setup slack                      +79.0 ps        +79.0 ps        +0.132 ns       +0.132 ns
   Hold slack                       +24.7 ps        +24.7 ps        +0.153 ns       +0.153 ns
   Run time                         9 min           20 min          7 min           9 min
   ===============================  ==============  ==============  ==============  ==============

The extra check passed in each later run is the comparison of the figures with
``runs/signoff.csv``, which matched. The six survivors are the same mutants as
before, each answered in the Testbenches document (section 4.2 Surviving
mutants). Both later runs took four cores beside three DRC draws, which slowed
the ASAP7 pair's DRC most. The excerpts are in ``runs/signoff/pair_asap7.txt``
and ``runs/signoff/pair_ihp.txt``.

3. ASAP7 pair windows
=====================

``make drc-draws`` now runs more draws of the pair as well as of the block,
each on four cores. Seeds 2 to 5 ran first on all cores, four side by side,
which loaded the machine about four times over, and seeds 6 to 40 then ran
three side by side with ``make -j3 drc-draws-pair_asap7 THREADS=4``, in 12 to
17 minutes a draw, from 21:10 to 23:53 UTC. Every draw passed with no marker
outside the rules that stock blocks break too, which held 30,671 to 35,433
markers a draw. ``scripts/drc_windows.py`` over the whole run's default draw
and seeds 2 to 40 gives::

   285 of 285 windows reached by 40 draws
   WINDOWS PASS

The following table gives the windows reached as the draws were added.

.. table:: Pair windows reached

   ===========================  ==========
   Draws                        Windows
   ===========================  ==========
   Default                      57
   Default and seeds 2 and 3    119
   Default and seeds 2 to 10    230
   Default and seeds 2 to 20    275
   Default and seeds 2 to 25    284
   Default and seeds 2 to 34    285
   ===========================  ==========

The last window was first reached by seed 34, so ``make drc-draws`` keeps
seeds 2 to 40 for the pair. The draws are in ``runs/signoff/drc_draws.txt``.

4. Not checked
==============

The pair run does not check that an offered symbol is held until it is
taken, which the block runs check. A core reset in the middle of the pair run
would also need the record of taken symbols cleared, and the run has none.
The pair's blocks are black boxes to its DRC and LVS.
