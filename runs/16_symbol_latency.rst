.. ==========================================================================
.. 16_symbol_latency.rst
.. Symbol latency check and the routed netlists' equivalence
.. ==========================================================================

==========================================================
Block sign-off with the symbol latency check
==========================================================

1. Cause
========

One mutant survived every block run. With bit 0 of the regressor's spacing
count held at 1, the count toggles while the issue logic is idle, and a symbol
that completes after an idle time of one parity enters the combiner one cycle
late. Data, order and rate are unchanged. The interface specification gave no
latency for the symbol output, so the testbench, written from it, had nothing
to hold the change to.

The whole sign-off runs also print that their comparison of the final netlist
with the RTL is not a full proof::

   note: not a full proof: 703 of 22763 compare points rest on 20000 random cycles
         (u_combiner.im_im_high[10], u_combiner.im_im_high[11], ...)

The IHP run prints 671 of 20,156. The project's own equivalence job had only
proved the synthesized and placed netlists.

2. Fix
======

The interface specification now gives the latency of a symbol that waits
neither for the 8-cycle spacing nor for room in the output FIFO, 14 cycles
from the edge that takes its last sample, with the three conditions under
which a symbol has not waited, as seen at the ports (Loches-IRC interface
specification, section 6 Symbol output). The block testbench checks every
symbol of a compared pass that meets them, and the backpressure run gained a
last phase of 200 symbols with sample slots 4 to 7 cycles apart at random, so
that idle times of both parities come before checked symbols. A guard fails
the run unless both parities occur (Testbenches, section 1.5 Symbol latency).
The RTL is unchanged.

``make equiv-final`` runs the equivalence job on each block's routed netlist,
and ``make signoff`` runs it with the other own checks.

3. Results
==========

All ten block runs pass on the RTL with two rotation engines and with one, in
Verilator, in Verilator with ``--x-initial unique`` from two seeds, and in the
four-state simulator. The mutant, put into a copy of the RTL, fails 8 of the
10 runs, the workload run with::

   BENCH FAIL case workload: symbol 0 offered 15 cycles after its last sample at edge 417, expected 14

The guard was seen to fail with the slots of the last phase held 5 cycles
apart. Both routed netlists of run 17 are equivalent to the RTL. The job
dropped 46,938 instances of the ASAP7 netlist and 178,612 of the IHP
netlist, the fill, decap and tap cells, which have no output (Tools, section
4 Equivalence).

Both blocks' whole sign-off runs were repeated on the layouts of run 17 at
commit ``3c6a4c7``, which holds the new testbench. The results are given in
the following table.

.. table:: Block sign-off runs before and after the latency check

   ===============================  ==============  ==============  ==============  ==============
   Figure                           ASAP7 before    ASAP7 after     IHP before      IHP after
   ===============================  ==============  ==============  ==============  ==============
   Verdict                          PASS            PASS            PASS            PASS
   Backpressure run, cycles         28,953          31,863          not kept        31,863
   Mutants caught, all              30 of 30        30 of 30        30 of 30        30 of 30
   Control mutants caught           20 of 20        20 of 20        19 of 20        20 of 20
   Control mutants equivalent       0               1               0               1
   Setup slack                      +38.4 ps        +38.4 ps        +0.112 ns       +0.112 ns
   Hold slack                       +8.0 ps         +8.0 ps         +0.081 ns       +0.081 ns
   Run time                         13 min          11 min          45 min          29 min
   ===============================  ==============  ==============  ==============  ==============

Every other figure of both runs equals the recorded one, and both runs'
figures matched ``runs/signoff.csv``. In both runs the ``busy`` mutant of the
weight solver's setup decode was proved equivalent. The earlier IHP run had
counted it as a survivor, because its proof did not finish, and the earlier
ASAP7 run had set one control mutant aside.

``make signoff`` then ran in a fresh clone of commit ``cd74e35`` with an
empty build folder, from 18:36 to 19:40 UTC. It rebuilt the four layouts
byte for byte, passed every own check and both equivalence jobs, and ended
all four levels in SIGNOFF PASS with the recorded figures, apart from the
simulator's time (``runs/signoff/make_signoff.txt``).

The pair's testbench and its sign-off runs are unchanged, and the pair's
single run does not check the latency. The spacing mutant can still survive
the pair's mutant check, where the block runs answer it.

4. Not checked
==============

The latency of a symbol that waits for the spacing or for room in the output
FIFO is not checked, and the specification leaves it free.
