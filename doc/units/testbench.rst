.. ============================================================================
.. testbench.rst
.. Top-level testbenches of the block and the pair
.. ============================================================================

===========
Testbenches
===========

The block testbench ``loches_irc_tb`` checks ``loches_irc`` at its ports
against the reference model and against the rules of the interface
specification. It was written from the specification alone. It drives the two
branch streams and the register port, reads back every output symbol and every
published weight set, and compares them bit for bit with the case files that
the model writes. The pair testbench ``loches_irc_pair_tb`` checks two abutted
instances in the same way. Both are self-checking. A run ends with the line
``BENCH PASS``, or stops at the first mismatch with a line that starts with
``BENCH FAIL`` and gives the case, the item, the expected and the received
value and the ``clk`` edge.

1 Structure
===========

1.1 Files
---------

The testbench files are listed in the following table.

===============================  ==============================================
File                             Content
===============================  ==============================================
``tb/irc_tb_pkg.sv``             Register addresses, reset values, field masks,
                                 the write model of the RW registers
``tb/loches_irc_tb.sv``          Block testbench, instance ``dut``
``tb/loches_irc_pair_tb.sv``     Pair testbench, instance ``dut``
===============================  ==============================================

1.2 Clocks and sampling
-----------------------

``clk`` has the period given by the plusarg ``+period_ns`` (1.0 ns when it is
absent). ``reg_clk`` has twice that period, and its rising edges are the
even-numbered rising edges of ``clk``. Every input is driven at a falling edge
of ``clk`` and every output is read at a falling edge. Since all outputs of the
block are registered and change only after a rising edge, the testbench sees
the same values in every simulator and at gate level with zero delays. A
transfer is counted when valid and ready are both high at the falling edge
before a rising edge.

1.3 Stimulus
------------

The branch drivers send the case's samples at one sample every 4 cycles on
both branches, on a common grid of sample slots. Skew is made by sending a
number of filler samples (random data, ``tuser`` low) ahead of the case on one
branch, and a phase within a sample by delaying one branch by 1 to 7 cycles. A
filler can carry a marker of its own, which models a marker left over from a
frame that a reset cut off. In the first phase of the back-pressure run the
slots are 1 to 7 cycles apart at random, so the input also comes in bursts. In
its last phase they are 4 to 7 cycles apart at random, so the idle time before
a symbol varies without bursts. A sample that waits for ``tready`` is held
unchanged. Data and ``tuser`` are random while ``tvalid`` is low.

The register writes of a case are issued as the case file states. A write with
a symbol number is issued once the first sample of that symbol has been taken
on branch 0. Between writes the testbench reads SOLVES. When it has advanced,
the eight WEIGHT registers are read and compared with the next set in the
case's ``weights.mem``, and STATUS must show the weights as valid. At the end
of a case the counters ROWS_ABSORBED, ROWS_DROPPED and SYMBOLS, the number of
publications and the FLOOR_HIT bit are compared with the case's ``meta.mem``.

Before a case starts, CONTROL, DELTA, FLOOR and the pilot words are written
with their reset values, followed by the writes that the case places before
the stream. Every case starts right after a core reset, so that the counters
start at 0 and the first opening symbol is a restart.

``pt_in_valid`` and ``pt_in_data`` take random values in every cycle of every
run, including resets.

1.4 Checks made in every cycle
------------------------------

The checks listed in the following table run in every cycle of every run.

.. list-table:: Checks in every cycle
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Check
   * - Pass-through
     - ``pt_out_valid`` and ``pt_out_data`` equal the inputs of the cycle
       before (one cycle in the block, two in the pair)
   * - Core in reset
     - ``br0_tready``, ``br1_tready`` and ``sym_tvalid`` are 0 from the second
       rising edge at which ``rst_n`` is low until the second rising edge at
       which it is high again
   * - Register file in reset
     - ``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid`` and
       ``cfg_rvalid`` are 0 in the same window of ``reg_clk`` edges
   * - Unknown outputs
     - No handshake output is unknown once both resets have acted
   * - Symbol output
     - A symbol offered is held until it is taken, each symbol matches the
       next expected one, and no symbol comes beyond the expected number
   * - Symbol latency
     - A symbol that waits neither for the symbol spacing nor for a credit is
       offered exactly 14 cycles after the edge that takes its last sample
       (section 1.5)
   * - AXI4-Lite responses
     - Every response follows a request, each request gets exactly one
       response, responses are OKAY and are held until taken, and
       ``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` are low while a
       response of their kind is pending

A watchdog ends a run that passes 600,000 cycles (``+max_cycles``), and every
wait has its own limit.

1.5 Symbol latency
------------------

The check follows the latency rule of the interface specification (Loches-IRC
interface specification, section 6 Symbol output). A symbol that waits neither
for the 8-cycle spacing nor for room in the output FIFO is offered 14 cycles
after the edge E that takes its last sample. The rule agrees with the block
specification. The sample is written into its branch FIFO at edge E + 1
(section 9.1.3 Branch deskew), the pair is taken at edge E + 2, and the symbol
is issued in the next cycle, so ``sym_valid`` is set at edge E + 3 (sections
9.1.4 Regressor and symbol issue and 9.1.5 Credit protocol). ``sym_tvalid`` is
set 11 cycles later (sections 9.1.1 Cycle numbering and 9.1.8 Output FIFO).

The three conditions of the rule are seen at the ports. A symbol is taken 12
cycles after its issue at the earliest (section 9.1.5 Credit protocol), so a
symbol before it taken at edge E + 7 was issued at least 8 cycles before this
one, and the output register is empty when this one arrives. The fourth symbol
before it taken at edge E + 2 leaves a credit free at the issue. A first T/2
sample at edge E - 2 leaves the cycle that the deskew takes to align on a
marker pair, so the first pair never delays the second.

A core reset counts as the departure of every symbol in flight, because it
empties the pipeline and sets the credits to 4. The check applies to every
symbol of a compared pass that meets these conditions, in every run and
whatever the state of ``sym_tready``. It fails with the symbol, its latency and
the edge of its last sample. With one sample every 4 cycles and ``sym_tready``
high every symbol meets the conditions, except in a pass whose first samples
came in a burst after a core reset. The symbols of such a pass wait for the
spacing until it ends, since the input rate equals the symbol rate, and none of
them is checked. Each pass prints the number of symbols checked.

A fault in the spacing count can delay a symbol on one parity of the idle time
before it only (section 4.2). The last phase of the backpressure run therefore
sends its samples with random gaps, and it fails unless the cycles between the
last samples of consecutive checked symbols are odd for some symbols and even
for others. This guard was seen to fail with the slots of that phase held 5
cycles apart.

2 Runs
======

2.1 Block runs
--------------

The block testbench has twelve runs, selected by ``+test``. Each reads its case
from ``tests/cases/NAME`` (``+cases`` gives another folder, ``+case`` another
case). With one rotation engine (``IRC_ROTATORS`` defined as 1, or
``+rotators=1``) the cases with the suffix ``_r1`` are read. The runs are
listed in the following table with the review findings of the design review
that each covers.

.. list-table:: Block runs
   :header-rows: 1
   :widths: 13 12 57 18

   * - Plusargs
     - Case
     - Checks
     - Review finding
   * - ``+test=workload``
     - workload
     - Reset values of every register, then the full case in acquisition and
       tracking with ``sym_tready`` high: every symbol and every weight set
       bit-exact, the counters at the end. Prints ``FIGURE symbol_cycles``
       (mean cycles between output symbols over the case) and
       ``FIGURE update_cycles`` (cycles between two reads of ROWS_ABSORBED
       at a quarter and three quarters of the case, divided by the rows
       absorbed between them).
     - 1, 2, 3, 4, 9
   * - ``+test=resets``
     - restart
     - ``reg_rst_n`` alone for 8 ``reg_clk`` cycles during tracking and during
       a read, an access in the first cycle after it (write and read in one
       cycle, taken at the first edge the specification allows), the
       registers written again, and the case going on bit-exact with the
       counters unchanged. ``rst_n`` alone for 16 cycles in mid-traffic,
       released once on each parity of ``reg_clk``, with a counter read
       during the reset (0) and in the first cycle after it (0), the case's
       first marker offered in the first cycle after it, the full case
       bit-exact with its counters, and FLOOR_HIT set by a solve, held and
       cleared by command. Both resets together in mid-traffic, a write and
       a read in the first cycle after them, fillers taken from the first
       cycle, every register at its reset value, and the full case bit-exact.
     - 5, 6
   * - ``+test=random``
     - workload
     - 600 cycles of random values on every input, with reset pulses shorter
       than the minimum and ``scan_en`` toggling, then both resets at their
       minimum length, every register at its reset value, and 160 symbols
       bit-exact. Then, in each of 8 cycles around a transfer between the
       clocks: ``rst_n`` against a start-tracking command (80 symbols
       bit-exact in acquisition after it), ``rst_n`` against a read of
       ROWS_ABSORBED (0 when the internal reset rises at or before the
       address handshake, the value before the reset otherwise),
       ``reg_rst_n`` against the same read (no stray response, registers at
       reset values, the counter kept), and ``reg_rst_n`` against a
       start-tracking command (acts exactly when ``cfg_bvalid`` rose before
       the internal reset).
     - 16
   * - ``+test=skew``
     - workload
     - 200 symbols bit-exact at skew 0, at 8 samples with either branch late,
       and with one branch 2 or 3 cycles late within a sample. Skew of 9
       samples on either branch over two frames: STATUS ``aligned`` stays 0,
       no symbol, no row. A marker of a cut-off frame on one branch in the
       first cycle after a core reset, the next frame's markers 1274 and
       1280 samples later: 200 symbols bit-exact.
     - 15, 19
   * - ``+test=backpressure``
     - workload
     - 1600 symbols with random ``sym_tready`` (changing duty cycle and long
       low stretches that fill the branch FIFOs), random input gaps, and
       random ``cfg_bready`` and ``cfg_rready``. Then 800 symbols with
       ``sym_tready`` held high and a skew of 3 samples, and 120 symbols at
       one sample every 12 cycles after a core reset, so that the first
       solve ends before the first publication symbol. Last, 200 symbols
       after a core reset with ``sym_tready`` high and sample slots 4 to 7
       cycles apart at random, so that idle times of both parities come
       before the symbols (section 1.5). Every symbol once, in order and
       bit-exact.
     - 4, 19
   * - ``+test=regs``
     - workload
     - Reset values, field masks and the k clamp for k = 0 to 15, byte strobes
       in all 16 combinations on CONTROL, DELTA, FLOOR and PILOT0, AW before W
       and W before AW by 0 to 3 cycles, writes to read-only, unmapped and
       unaligned addresses, a read and a write of one register in one cycle
       (old value) and of two registers, 40 accesses with random response
       readies, COMMAND reading 0 and acting only with byte 0 (FLOOR_HIT),
       start tracking, return to acquisition and restart (weights cleared).
     -
   * - ``+test=restart``
     - restart
     - Full case bit-exact: a restart command away from a marker, a new
       delta, tracking again.
     - 6, 18
   * - ``+test=config``
     - config
     - Full case bit-exact: every QAM order and k changes, including written
       values that are clamped.
     -
   * - ``+test=fullscale``
     - fullscale
     - Full case bit-exact: faint, clipped and all-zero input, FLOOR_HIT.
     -
   * - ``+test=branchloss``
     - branchloss
     - Full case bit-exact: branch 1 lost, weights of low r_ii set to 0.
     - 17
   * - ``+test=midperiod``
     - midperiod
     - ERROR_POWER across restarts and mode changes in mid-period (section 7).
     -
   * - ``+test=shortframe``
     - workload
     - Frames of 64, 64, 64 and 40 symbols, then nine of 64: SOLVES at index
       0 and 32 of every frame, the symbols and weight sets before the short
       frame bit-exact, the latency of every symbol, the counters at the end
       (section 9).
     -

2.2 Pair run
------------

The pair testbench has one run, ``+test=workload``. Instance ``u_irc0`` runs
the workload case with ``sym_tready`` high, and ``u_irc1`` runs the restart
case with branch 1 five samples late and ``sym_tready`` high 60% of the time
(``+case0`` and ``+case1`` choose other cases). Both instances' symbols, weight
sets and final counters are compared with their cases, and the pass-through
must have a latency of exactly two cycles in every cycle. The run prints
``FIGURE symbol_cycles`` of ``u_irc0``.

Each instance's symbols are also held to the latency rule of section 1.5, and
the summary line of each instance gives the number of symbols checked. The run
fails if an instance has no symbol that meets the conditions. With the default
cases all 7,680 symbols of ``u_irc0`` are checked and 1,902 of the 3,200
symbols of ``u_irc1``. Each of the others follows a symbol that was taken
after its edge E + 7, which the random ``sym_tready`` of ``u_irc1`` causes.
Since the samples come every 4 cycles, only the first symbol of each instance
follows an idle time, so the pair run alone does not catch the spacing mutant
of section 4.2.

3 Running
=========

The sign-off command builds each testbench with Verilator (``--binary
--timing``) from the file lists of the design files and runs it from the
repository's root, once for each run's plusargs with ``+period_ns`` added. A
run by hand takes the same form, for example::

   verilator --binary --timing --timescale 1ns/1ps --top-module loches_irc_tb \
       -Mdir build/bench/obj -o loches_irc_tb FILES
   build/bench/obj/loches_irc_tb +test=resets +period_ns=1.0

Here FILES are the bench files of the design file, in their order. The
four-state simulator runs the same files and plusargs, as the tools' README
describes. For a random start state in Verilator the build also needs
``--x-initial unique`` and the run ``+verilator+rand+reset+2``. Without them
the random run's own random phase still sets the state.

4 Results
=========

The runs below are those of the whole sign-off run of the ASAP7 block on the
layouts of run 17 with the latency check of section 1.5, on the RTL with two
rotation engines, in Verilator 5 with a ``clk`` period of 1.0 ns. The results
are given in the following table.

.. table:: Block runs on the RTL

   ================  ==========  ==========  ==================================
   Run               Cycles      Seconds     Result
   ================  ==========  ==========  ==================================
   workload          62,297      0.34        pass
   resets            107,317     0.58        pass
   random            25,309      0.16        pass
   skew              48,479      0.24        pass
   backpressure      31,863      0.22        pass
   regs              9,859       0.08        pass
   restart           26,141      0.17        pass
   config            36,383      0.26        pass
   fullscale         15,905      0.11        pass
   branchloss        26,147      0.18        pass
   ================  ==========  ==========  ==================================

The ten runs take about 2.3 seconds together. The workload run is the one
whose switching activity gives the block's power. The workload gives ``FIGURE
symbol_cycles 8.000`` and ``FIGURE update_cycles 16.000``. The pair run takes
61,945 cycles and 0.65 seconds and passes. The resets and workload runs also
pass at a ``clk`` period of 5.208 ns. Built with ``--x-initial unique`` and
run with ``+verilator+rand+reset+2`` from two seeds, every run gives the same
result. The four-state simulator gives the same results. With one rotation
engine (``IRC_ROTATORS`` 1, cases ``*_r1``) every run passes too, and the
workload gives ``FIGURE update_cycles 32.000``.

Each of the following faults, put into a copy of the RTL, made the named run
fail. They show that the checks can fail.

=======================================================  ==============
Fault                                                    Failing run
=======================================================  ==============
A second register in the pass-through                    workload
Held marker expires one sample late (skew 9 aligns)      skew
Held marker expires one sample early (skew 8 fails)      skew
Output register loaded whatever ``sym_tready`` is        backpressure
One bit of the pass-through data inverted                resets
Symbol spacing count set to 1 while it rests at 0        workload
=======================================================  ==============

4.1 Coverage
------------

The sign-off command measures line and branch coverage of the RTL over the ten
block runs together, and counts the instances of one module as one. Its bar is
90% of the lines and 90% of the branches. The figures of the coverage check of
each block configuration are given in the following table.

.. table:: Coverage of the block runs

   ==================  =======  =====================  =====================
   Configuration       Engines  Lines                  Branches
   ==================  =======  =====================  =====================
   ``irc_asap7``       2        100% (819 of 819)      100% (318 of 318)
   ``irc_ihp``         1        100% (819 of 819)      100% (318 of 318)
   ==================  =======  =====================  =====================

Without the exclusion below, both configurations reach 99.5% of the lines (819
of 823) and 99.4% of the branches (318 of 320). The lines and branches left
are the two saturation arms of the engine output rounding, which no input can
reach. The exclusion stands in the sign-off files of both configurations and is
listed in the following table.

.. list-table:: Coverage exclusions
   :header-rows: 1
   :widths: 18 14 68

   * - Module
     - Line text
     - Reason
   * - ``irc_cordic_round``
     - ``rounded[21]``
     - No engine output leaves 20 bits, so neither saturation arm is taken.
       The longest R column follows a restart, where it holds delta
       (1 - 2\ :sup:`-k`) and one 12-bit element. Its length is then 523,784
       at delta 2\ :sup:`19` - 1 and k = 10, below the limit of 524,287. The
       length can only fall from there, because 12-bit rows alone hold it
       near 2\ :sup:`16`.
       The reference model, run at delta 2\ :sup:`19` - 1 with clipped
       full-scale input at k = 3 and k = 10, gives no engine output above
       523,784 and no saturation.

4.2 Surviving mutants
---------------------

The mutant check of the pair configurations runs the pair run alone, so
mutants inside an instance can survive it that the block runs catch. The
mutants that survived there are given in the following table with the answer
to each, together with one (``busy`` held at 1) that survived the block check
of the IHP product in its whole run on the layout of run 17, where the check's
equivalence proof of it did not finish. The check proved it equivalent in the
run of ``make signoff`` from a clean checkout of commit ``3155fad``, and in
both blocks' runs at commit ``3c6a4c7``. Each was
put into a copy of the RTL and run through the ten block runs with two
rotation engines and with one, with the same outcome in both.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 38 62

   * - Mutant
     - Answer
   * - ``irc_axil_regs``, bit 7 of the read address register held at 0
     - Caught by workload, resets, random and regs. Address 0x80 then reads
       the ID value instead of 0.
   * - ``irc_regressor``, bit 0 of ``spacing`` held at 1 while the count
       rests at 0
     - Caught by workload, resets, skew, backpressure, restart, config,
       fullscale and branchloss through the symbol latency check (section
       1.5). The count then toggles while the issue logic is idle, so a
       symbol that completes after an idle time of one parity enters the
       combiner one cycle late. The first symbol after a reset is one of
       them, and the workload run fails with ``symbol 0 offered 15 cycles
       after its last sample at edge 417, expected 14``. The last phase of
       the backpressure run, run alone, fails at a symbol that follows a
       random gap.
   * - ``irc_cordic_round``, bit 19 of a saturation value inverted
     - Equivalent. No engine output leaves 20 bits (section 4.1), so neither
       saturation arm is reached.
   * - ``irc_core_ctrl``, reset value of ``tracking`` inverted
     - Caught by workload, regs and random. STATUS then shows tracking after
       a reset.
   * - ``irc_weight_solver``, ``capture_valid`` inverted in one bit of the
       bank enable (release 1.3, both blocks' whole runs)
     - Equivalent by argument. The check names no bit, and its proof did not
       finish in its minute. The bit's entry is then written one cycle after
       the bus register takes it, from that register, which holds it until
       the next snapshot write. Where that write comes two or more cycles
       later, only the mask bit, the floor's latch (r11) or the start of the
       solve (z4) move by one cycle, which no output shows where the
       specification defines it (a FLOOR write near an opening symbol is
       free). Where it comes in
       the next cycle (r34 after z3 with two engines) the capture would
       stall and every run would fail. It was not run in a copy of the RTL.
   * - ``irc_deskew``, expiry of a held branch 0 marker never taken
     - Caught by skew. With branch 1 nine samples late the branches align
       and symbols come out.
   * - ``irc_weight_solver``, floor flag of a row loaded in every cycle
     - Caught by fullscale and branchloss. Each row then takes the floor flag
       of the row solved after it, so a weight is set to 0 where it should
       not be, or kept where it should be 0.
   * - ``irc_weight_solver``, ``busy`` held at 1 in the decode of the setup
       cycle
     - Equivalent. The idle solver then loads the divider, the setup floor
       flag and the accumulator, and the first cycle of the next solve loads
       them again before any of them is read. The weight writes, the
       multiplier operands and the status pulses are enabled only while the
       solver is busy.

5 Open items
============

The runs check the block at its ports only. Gate-level runs, coverage and
mutants are run by the sign-off command on the same runs. No run compares a
pilot write made during a stream with the model, since the symbol at which it
first acts depends on the cycle of the write. The latency of a symbol that
waits for the spacing or for a credit is not checked (section 1.5).

6 Four-state check after reset
==============================

``tests/xcheck/irc_xcheck_tb.sv`` runs the block in the four-state simulator
from unknown register values, with every input at its idle value. It holds
both resets low for 32 ``clk`` cycles and releases them together, and then
checks in each of 200 cycles that no valid, ready or response output of any
interface, and no scan output, is unknown. It also checks the same outputs in
reset once the synchronizers have acted. ``make xcheck`` runs it for both
products' rotator counts and passes only on the line ``XCHECK PASS``.

The check was seen to fail on a copy of the output FIFO whose valid register
kept its value in reset. ``sym_tvalid`` was then unknown from the first cycle
after the reset.

7 Release 1.1: error power checks
=================================

Release 1.1's second patch (``eco/patches/02_error_power_bench.patch``)
checks ERROR_POWER in every block run and in the pair run. Each compare pass
reads it in turn with SOLVES, and each read is judged by the edge at which
the read data register loads: the new sum is expected if the update edge of
section 7.5 of the interface specification lies before that edge, the old
one if after, and either at the edge itself. The update edge is E + 16 of the
period's last symbol, and for a symbol that waited, a window that ends two
edges after the symbol is first offered. Every sum that stands for 32
symbols or more must be read at least once.

Reads are also aimed at two edges before to two edges after each update. The
``midperiod`` run, added to both blocks' run lists, starts tracking and
changes the QAM order at index 32, restarts at index 32 and at index 0, and
returns to acquisition at index 32, twice from power-up, the second time one
cycle later, so that update edges fall on both register clock parities. The
full-scale run must read 0xFFFFFFFF, and the back-pressure run must read a
sum of a period in which symbols waited for room in the output FIFO. The
reset runs read 0 after every core reset, and apply a core reset in each of
the eight cycles of a read. A write to 0x28 is ignored.

The checks were seen to fail on release 1.0's RTL, on ``error.mem`` shifted
one symbol early or late, on sums that wrap, on a restart at index 32 that
keeps the old sum, and on an update edge expected one cycle earlier or two
later. An RTL that updates one edge early cannot be told from one that is on
time, since the interface specification leaves that edge's order free. The
pair run has no aimed reads and no full-scale or mid-period case.

7.1 Surviving mutants of the seed 3 draw
----------------------------------------

The mutant check of the ASAP7 product's ECO configuration was run on the draw
of seed 3 at commit ``a0cce85``. It caught 23 of the 30 mutants drawn over all
modules, below the bar of 26, and the control draw passed its bar with one
survivor. Release 1.1's third patch (``eco/patches/03_test_mode_bench.patch``)
answers one survivor with a check in the random run, and the fourth
(``eco/patches/04_deskew_stall_bench.patch``) answers another with stalls in
the skew run. The other five change no output under the inputs that the
specifications allow, or change one only in principle, and are argued below.

The check comes after the random run's last step. ``scan_mode`` is raised with
``scan_en`` low and both reset ports high. Four cycles later ``br0_tready`` and
``br1_tready`` must be high and a read of ID must complete, since with a port
high the internal reset is the synchronizer's last stage (section 2.3 of the
interface specification). Both reset ports are then held low for 16 cycles.
One ``clk`` edge after they fall, the two branch readies and the three
register port readies must be low, because in test mode a low port resets its
domain without delay. In the functional mode they fall only after the second
edge. Eight cycles after the release all five must be high again. The check
passes on the RTL of both products. It failed on mutant 21 with the line
``BENCH FAIL random: core held in reset in test mode with rst_n high:
br0_tready 0 br1_tready 0``.

The stalls come after the skew run's passes at 9 samples of skew. After a core
reset the first 2,624 symbols of the case are sent with both branches in step,
and one branch holds ``tvalid`` low at each of four frame markers. The stalled
branch stops just before its marker sample, so the other branch's marker waits
at its FIFO head while that branch runs ahead. Section 5.2 of the interface
specification keeps the alignment in this case. The stalls and what they
reached on the RTL of both products are given in the following table.

.. table:: Branch stalls of the skew run

   ==============  =============  ======  =====================  =====================
   Stalled branch  Marker sample  Cycles  Other branch ahead     Its ``tready`` low
   ==============  =============  ======  =====================  =====================
   0               1280           44      10 samples             0 cycles
   1               2560           52      12 samples             0 cycles
   0               3840           60      14 samples             0 cycles
   0               5120           160     15 samples             99 cycles
   ==============  =============  ======  =====================  =====================

When branch 0 has delivered 33 samples past each stall's marker, STATUS must
show ``aligned``. Every symbol of the pass must match in order. The run also
fails unless the other branch got 9 samples or more ahead at every stall and
its ``tready`` fell in the long stall alone. The 640 symbols before the first
stall are held to the latency rule (section 1.5). The symbols after it follow
the stalled branch's burst and wait for the spacing, so none of them is
checked.

The stalls pass on the RTL of both products. They failed on mutant 18 with
the line ``BENCH FAIL skew: alignment lost after branch 0 stalled at its
marker at sample 1280``. With the STATUS read removed, the same mutant failed
with ``output stopped after 640 of 2624 symbols``, so the symbol checks alone
also catch it. A copy of the RTL whose branch 0 expiry also acts while aligned
failed at the stall of branch 1.

The survivors and their answers are given in the following table.

.. list-table:: Surviving mutants of the seed 3 draw
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Answer
   * - 21, ``irc_reset_sync`` of the core, ``rst_n`` held at 0 in the
       test mode path
     - Caught by random through the check above. The core is then held in
       reset whenever ``scan_mode`` is high.
   * - 15, ``irc_cordic_round`` of rotation engine 1, the sign test of the
       saturation inverted
     - Equivalent. No engine output leaves 20 bits (section 4.1), so the
       saturation value is never selected.
   * - 29, ``irc_qr_array``, bit 13 of data register 0 inverted at its
       output
     - Equivalent. The inverted output also feeds the register's hold path,
       so the held bit toggles in every cycle without a write. With two
       rotation engines the register holds a\ :sub:`45` (real part) and is
       written in phase 14 of every slot, whether a row is in flight or not.
       Its only reader is the move into data register 10, in phase 14 of the
       next slot, 15 cycles after the write. After 15 toggles and the
       output's inversion the bit read is the bit written.
   * - 5, ``irc_clock_gate`` of snapshot entry 6 (r\ :sub:`23`), clock
       inverted at the gate
     - Equivalent. The entry then loads at the falling edge inside the cycle
       in which its enable is high, half a cycle before the rising edge at
       which it would load, and it loads the same data. The solver reads
       r\ :sub:`23` only while it is busy, and the assertion that no
       snapshot write meets a solve (``snapshot_overlap`` in the weight
       solver) holds in every run, so no read falls in that half cycle.
   * - 2, ``irc_sequencer``, bit 2 of the phase held at 1 in the decode of
       the write-back phases
     - Equivalent. With two engines the bus then also carries r\ :sub:`11` in
       phases 3 and 8 of a row's first slot. The solver takes it only for an
       opening row, and the row's own r\ :sub:`11` overwrites it in phase 12
       of the second slot, long before the snapshot is complete. The floor
       that the earlier write latches is the one sampled at the opening
       symbol in both cases. The earlier write would harm only a snapshot
       still waiting to be solved or being solved. The solve of the previous
       snapshot starts when that snapshot is complete, or at the latest at
       the publication symbol 16 symbols before this opening symbol, and
       lasts 47 cycles, so it has ended before this row enters the array.
       The assertion ``snapshot_overlap`` checks the same margin for the
       row's own writes in every run.
   * - 18, ``irc_deskew``, ``aligned`` held at 0 in the expiry of a held
       branch 1 marker
     - Caught by skew through the stalls above. The expiry then also acts
       while aligned, when branch 1's head is a marker, branch 0's FIFO is
       empty and branch 1 holds 8 samples behind its marker. Branch 1's FIFO
       is emptied behind its marker, so the heads differ when branch 0
       resumes and alignment is lost until the next frame.
   * - 20, ``irc_solver_reciprocal``, bit 2 of the second step's difference
       held at 1
     - Not reached by any case. The remainder changes only where the
       normalized diagonal has a one in its three lowest bits, which needs
       r\ :sub:`ii` of 2\ :sup:`16` or more, and the reciprocal then grows
       by at most 6 in 2\ :sup:`20`. The largest r\ :sub:`ii` of the
       cases is 35,316, and the model gives 41,150 with clipped input at
       k = 10, so only R\ :sub:`init` after a restart with a large DELTA
       reaches 2\ :sup:`16`. The weights are then small, because R\ :sub:`init`
       dominates the data. A weight of w LSB moves by at most 6w / 2\ :sup:`19`
       LSB before rounding, and changes only when it lies that close to a
       rounding boundary. The model with the fault, run on a case built for
       it (clipped input at k = 10, DELTA 70,000 and a restart every 320
       symbols, 3,200 symbols), changed the reciprocal in 176 of 800
       divisions. The largest weight part of those solves averaged 87 LSB,
       and no weight or symbol changed. No case was added for it.

With the third patch alone the draw of seed 3 caught 24 of 30 (80%). With the
fourth it catches 25 of 30 (83%), still below the bar of 26, and the control
draw passes with 19 of 20 and the same survivor. The draw's mutant check
therefore still fails. Of the five survivors left, four are equivalent and one
is reachable only in principle, so no port-level test of allowed inputs brings
the draw to the bar.
The equivalent ones leave the draw only through a proof, which the check did
not complete within its limit of about a minute on the whole block.

The results of the sign-off command with the third and fourth patches, on the
RTL, are given in the following table. The pair bench was not run, since the
patches change neither the pair testbench nor the testbench package.

.. table:: Sign-off checks with the fourth patch

   ==================  ==================  ===============================  =======
   Configuration       Check               Result                           Verdict
   ==================  ==================  ===============================  =======
   ``irc_asap7_eco``   bench               11 runs pass in 2.4 s together   pass
   ``irc_ihp_eco``     bench               11 runs pass in 2.5 s together   pass
   ``irc_asap7_eco``   mutants, default    30 of 30, control 20 of 20       pass
   ``irc_ihp_eco``     mutants, default    30 of 30, control 20 of 20       pass
   ``irc_asap7_eco``   mutants, seed 3     25 of 30, control 19 of 20       fail
   ==================  ==================  ===============================  =======

8 Release 1.2: version checks
=============================

Release 1.2's bench patch (``eco/metal/patches/06_version_bench.patch``)
checks the VERSION register at 0x2C (Loches-IRC interface specification,
section 7.6) in every block run of both products and in the pair run. The
expected value follows from the engine count that also selects the cases, so
it is 0x00020102 with two rotation engines and 0x00010102 with one. A failing
check stops the run with a ``BENCH FAIL`` line that gives the address and the
expected and received values.

Every block run releases both resets once before its own steps and reads
VERSION in the first ``reg_clk`` cycle after the release. The read must be
taken at the first edge that the register file allows. Every block run reads
VERSION again at its end. In the pair run each instance reads it before and
after its case. The further checks are listed in the following table.

.. list-table:: VERSION checks in the block runs
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Checks
   * - ``workload``
     - Reads of 0x28, 0x2C and 0x30 in consecutive handshakes in mid-pass,
       while ERROR_POWER holds a sum that the testbench knows exactly. Each
       read is taken 3 ``reg_clk`` cycles after the one before. SYMBOLS is
       compared exactly at the end of the pass.
   * - ``resets``
     - ``rst_n`` alone for 16 cycles in mid-traffic. One read of VERSION is
       taken after the internal core reset rises and answered before
       ``rst_n`` rises, and a second read follows the release.
   * - ``random``
     - A read of VERSION in the first cycle after both resets end, following
       600 cycles of random inputs.
   * - ``regs``
     - Writes to VERSION with each of the 16 byte strobe combinations, with
       all ones and with its own inverse, each followed by reads. Writes to
       every alias and reads of every alias, as given below. Reads of 0x28,
       0x2C and 0x30 in consecutive handshakes, in that order and in the
       reverse order. Four writes to VERSION, each beside a read of it
       offered 0 to 3 ``reg_clk`` cycles later, so that the read handshake
       falls both with the write's last handshake and after it. VERSION in
       tracking. ``reg_rst_n`` alone in mid-traffic and VERSION in the first
       cycle after it.

A decode of 0x2C that ignores one address bit also answers at another
address. A read there shows the fault only where the expected value has 0 in
the bits that VERSION sets. These are bits 1 and 8 in both products, bit 16
with one engine and bit 17 with two. Every check that serves this purpose
therefore expects a value with bits 1, 8, 16 and 17 at 0, and the testbench
fails the check if its expected value has any of them set. DELTA and PILOT3
are written with every other bit set, so that a leak of any kind shows. The
ERROR_POWER sum is the first one in the case from symbol 1,920 on that is
held for a whole pilot period without any of the four bits, and the
testbench picks it from the case file. SYMBOLS counts the 7,680 symbols of
the workload case, 0x00001E00, whose set bits are 9 to 12. The aliases and
the values read there are given in the following table.

.. list-table:: Aliases of 0x2C
   :header-rows: 1
   :widths: 18 16 22 44

   * - Address
     - Register
     - Bit ignored
     - Value read
   * - 0x28
     - ERROR_POWER
     - 2
     - 0 in regs. 0x000090A8 with two engines and 0x00009288 with one in
       workload, the sum taken at symbol 1,983.
   * - 0x24
     - SYMBOLS
     - 3
     - 0 in regs, 0x00001E00 at the end of the workload pass
   * - 0x3C
     - PILOT3
     - 4
     - 0xFFFCFEFD, written in regs
   * - 0x0C
     - DELTA
     - 5
     - 0x0004FEFD, the 19-bit field written with 0xFFFCFEFD in regs
   * - 0x2D, 0x2E, 0x2F
     - None
     - 1 and 0
     - 0
   * - 0x6C, 0xAC, 0xEC
     - None
     - 6, 7, or both
     - 0

The checks pass on the RTL of both products. The eleven block runs take
between 10,181 cycles (regs) and 107,783 cycles (resets), and 1.7 s together
in Verilator with either engine count. The pair run passes with both.

The checks were seen to fail in every block run on release 1.1's RTL,
where VERSION reads 0, and on copies of the register file whose VERSION
decode ignores bit 2, 3, 4, 5, 6 or 7 or bits 1 and 0, whose decode ORs
VERSION into the reads of 0x28, 0x24, 0x3C or 0x0C, whose VERSION has bit 0
or bit 20 inverted, reads 0 during a core reset or in the first cycle after
the register reset, or takes writes into its byte 0. A fault that moves
VERSION to 0x0C, 0x3C, 0x6C or 0xAC also fails release 1.1's reset value
checks, and one at 0x24 or 0x28 its counter and ERROR_POWER checks, before
the alias reads are reached.

Three of these faults stand in ``tests/faults`` and are planted again by
sign-off's fault check of the ASAP7 block's release 1.2 configuration on
every whole run: the decode that ORs VERSION into reads of 0x28 (bit 2
ignored), the decode that ignores bits 1 and 0, and an engine count one too
high. Each adds a patch to release 1.2's RTL patches in a copy of the
project, and the bench must fail on it.

9 Short frame
=============

The ``shortframe`` run checks that the weight solver keeps its period of 32
symbols after a frame whose length is not a multiple of 64 symbols (block
specification, section 5.1). It sends the first 808 symbols of the workload
case on both branches together, one sample every 4 cycles without skew, with
``sym_tready`` held high. The testbench replaces the case's frame markers, so
that three frames of 64 symbols are followed by one of 40 and nine more of 64.
CONTROL, DELTA and FLOOR keep their reset values (k = 6, delta 0x400, floor
0x10), the case's pilot table is written before the stream, and no register is
written once the stream has started.

SOLVES is read once the first sample of the symbol with index 0, and of the
one with index 32, of every frame has been taken. A publication is counted
after the edge that takes the last sample of its symbol and at the latest one
cycle after that symbol is first offered (Loches-IRC interface specification,
section 7.3). The run fails unless each read loads its data after that window
of the publication symbol before it and before the window of the publication
symbol after it. These lie at least 16 symbols away. Between two reads SOLVES
must advance by the number of publication symbols between them. The first
publication symbol after the core reset is not counted, because the first set
is in force from symbol 48. The expected readings are given in the following
table.

.. table:: SOLVES expected in the shortframe run

   ==========  ============  =======  =================  ==================
   Frame       First symbol  Symbols  SOLVES at index 0  SOLVES at index 32
   ==========  ============  =======  =================  ==================
   0           0             64       0                  0
   1           64            64       1                  2
   2           128           64       3                  4
   3 (short)   192           40       5                  6
   4           232           64       6                  7
   5 to 12     296 to 744    64       8 to 22            9 to 23
   ==========  ============  =======  =================  ==================

SOLVES reads 24 at the end. It does not advance between index 32 of the short
frame and index 0 of the next, which holds no publication symbol, and then
advances by one every 32 symbols, 16 over the 8 frames from symbol 232 to 744.
The run prints this as ``FIGURE short_frame_solves 16``. By section 5.1 of the
block specification the opening row at symbol 232 enters the array while the
row of symbol 224 is still in it, and takes no snapshot. The set solved from
symbol 192 is published at symbol 248 and the one from symbol 224 at symbol
280. That section allows up to two publication symbols without a set after a
frame of another length, but with this frame none passes. The row of symbol 192 writes
its entries within 163 cycles of entering the array (182 with one engine), and
the solve of 48 cycles that follows ends before the row of symbol 224, which
enters the array 256 cycles later, writes its first entry. That row so finds
the solver free.

Up to symbol 191 the stream is that of the case in frames of 64 symbols, so
the first 192 symbols and the five weight sets published before the short frame
are compared bit for bit with the case. Later symbols are not defined to the
bit (block specification, section 3.1). Each of the 808 symbols must still come
once and be offered 14 cycles after its last sample (section 1.5). At the end
SYMBOLS must read 808, ROWS_DROPPED 0 and ROWS_ABSORBED the rows selected by
index, which are 404 with two rotation engines and 202 with one. The short
frame holds a multiple of 4 symbols, so no two selected rows come closer than
in frames of 64 symbols and none is dropped (block specification, section 3.4).

The run also relies on the assertions of the RTL, ``snapshot_overlap`` in the
weight solver and ``snapshot_rows`` in the array sequencer. Verilator stops a
run at the first failing assertion when its error limit is left at the default
of 1, so the run then ends without ``BENCH PASS`` and fails. A raised limit
(``+verilator+error+limit``) lets the run go on, and it can then end with
``BENCH PASS``.

The run takes 6,997 cycles and less than 0.1 s with either engine count, and it
passes on the RTL of both products. On the RTL before the capture rule of
section 5.1 of the block specification it failed on both. The results there
are given in the following table.

.. list-table:: The shortframe run on the RTL with the earlier capture rule
   :header-rows: 1
   :widths: 16 42 42

   * - Engines
     - Assertions enabled
     - Assertions disabled (``+verilator+noassert``)
   * - 2
     - ``snapshot_overlap`` failed at edge 2,324, in frame 4, and Verilator
       stopped the run.
     - ``BENCH FAIL shortframe: SOLVES advanced by 0 from symbol 264 to 296
       (frame 5, index 0), expected 1: 7 then 7``
   * - 1
     - ``snapshot_overlap`` failed at edge 2,096, in frame 4, and Verilator
       stopped the run.
     - Pass. SOLVES keeps its period, so only the assertion shows the fault.

The fault of ``tests/faults/snapshot_rows.patch``, in which every opening row
carries the snapshot, fails the run on both products through ``snapshot_rows``
at edge 1,966, as the row of symbol 232 enters the array. With assertions
disabled the run passes on it, because the weight solver still captures one
row's entries only. The solver's own hold-off of section 5.1 is not reached at
full rate. An opening row that carries the snapshot enters the array after the
row before it has left, and its first entry then comes after the solve of that
row's snapshot has ended. A copy of the run with a second short frame of 2 to
63 symbols after frame 12 found no opening row held off by the solver on
either product.
