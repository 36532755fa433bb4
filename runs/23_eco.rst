.. ==========================================================================
.. 23_eco.rst
.. Release 1.1 functional ECO of both products
.. ==========================================================================

=======================================
Release 1.1: the error power ECO
=======================================

1. Cause
========

Release 1.0 reports weights and event counters but no measure of the
decision error, which the receivers need to choose their QAM order and to
find a failing branch. Release 1.1 adds the read-only register ERROR_POWER at
address 0x28 (Loches-IRC interface specification, section 7.5) as a
functional ECO on release 1.0's routed blocks, with spare cells for later
fixes in metal alone. The change was reviewed before its RTL (design review,
rows 26 to 36).

2. Fix
======

The RTL, model and testbench changes stand as two patches in
``eco/patches``, which ``make eco-src`` applies to a copy of release 1.0's
sources. Release 1.0's sources and scripts are unchanged, and every ECO step
first checks release 1.0's routed databases against
``eco/release_1.0.sha256``.

``scripts/eco_cones.py`` compares every register's next-state function in
release 1.0's synthesized netlist with a synthesis of the patched RTL, by
simulation signatures over 32,768 random patterns. It finds the 32 read data
registers of the register file changed, 244 registers new (243 of
``u_error_power`` and ``u_slicer.row_index[5]``, which release 1.0 swept
because nothing read it) and every other register's cone identical. It
copies the changed registers' cones down to register outputs and ports,
writes the patch, and applies the same patch to release 1.0's synthesized
netlist, which becomes sign-off's ``files.synth``.

A first ASAP7 run let the cones stop at any release gate whose net had the
same signature. Sign-off's ``equiv`` and ``rtl`` checks then found 22 read
data registers unequal and every gate-level bench run failed::

   fail registers: 22 of 7774 registers' next states differ from the synthesised netlist: u_regs.rdata_q[12], ...
   BENCH FAIL workload: reset values: register 00 expected 4c495243, got ffff5243

Release 1.0's timing repair had put inverting buffers on some gate outputs
and moved their loads, so that ``_54022_`` in the routed database drives the
complement of its synthesized net. The cones now stop only at register
outputs and ports, which keep their function in any layout: 1,945 instances
on ASAP7 and 2,736 on IHP, against 1,532 and 2,384 before.

The layout ECO (``flow/eco``) starts from release 1.0's ``final.odb``. It
removes the filler cells by master (ASAP7 also its DECAP fill; IHP keeps its
decap cells), applies the patch, swaps the added registers for scan flops,
stitches each into the chain of its band, hangs it on the nearest clock leaf
(IHP adds a leaf buffer where a leaf reaches the fanout limit of 8), places
the spare clusters, places the new cells with every start cell locked, routes
incrementally, repairs setup, slew and hold on extracted wires with the start
cells still locked, and fills again. A port's new loads join its port
buffer's output, since sign-off failed ``port_buffers`` on ``rst_n`` until
they did.

3. ASAP7
========

.. image:: img/irc_asap7_eco.png
   :width: 200
   :alt: Routed ASAP7 block after the ECO

The ASAP7 block's ECO ends in SIGNOFF PASS (28 checks). Its frozen check
keeps pins, pin order, outline, placement and clock tree against release
1.0's DEF, with the 543 removed start cells and the 244 added registers listed
as exceptions in ``signoff/irc_asap7_eco.frozen.toml``. The patch stage's
estimates, printed before the run, and sign-off's figures are given in the
following table.

.. table:: ASAP7 ECO figures

   =======================  ====================  ===========  ====
   Figure                   Estimate before run   Sign-off     Goal
   =======================  ====================  ===========  ====
   Cells added              2,697 and repair      2,908        3,100
   Cells removed            507 dead gates        543          560
   Cells resized            0                     0
   Cells moved              0                     0            0
   Nets rerouted            6,396                 4,809        6,396
   =======================  ====================  ===========  ====

The cells added are the patch's 1,945 gates and 244 registers, 448 spare
gates with 56 tie-low cells, 4 tie cells and 211 repair cells. The five
worst setup paths at the slow corner and the five worst hold paths at the
fast corner of the functional mode, from the ECO's timing session on the
final layout (``make eco-timing ECO=1 KIT=asap7``), with slack in ps::

   Start                                          End                                      Slack  Depth
   u_weight_solver.u_weights.active[8]/QN         u_combiner.re_im_low[23]/D               15.7   19
   u_error_power.error[22]/QN                     u_error_power.high_low[35]/D             17.6   20
   u_error_power.error[22]/QN                     u_error_power.high_low[34]/D             17.7   20
   u_qr_array.rotator[1]...y_start[0]/QN          ...iteration[0].u_stage.y_out[23]/D      17.8   23
   u_weight_solver.u_weights.active[8]/QN         u_combiner.re_im_low[22]/D               18.6   20

   cfg_wdata[12]                                  u_regs.w_data[12]/D                       8.1    1
   u_weight_solver.u_snapshot...entry[7]/QN       ...g_entry[5].entry[5]/SI                 8.3    0
   cfg_wdata[7]                                   u_regs.w_data[7]/D                        8.3    1
   u_weight_solver.u_snapshot...entry[8]/QN       ...g_entry[5].entry[4]/SI                 8.6    0
   u_regs.w_data[1]/QN                            u_regs.w_data[9]/SI                       8.6    0

Setup is limited by the combiner's partial products, as in release 1.0, and
by the error power's high-low products, each about 20 cells deep. Hold is
limited by the register port's input hold and by scan links between
neighbouring flops, which the hold margin of release 1.0 sets. Sign-off,
with its own extraction, gives +30.9 ps of setup and +7.5 ps of hold.

The ASAP7 pair's ECO keeps its ring's routed database byte for byte and
takes the ECO's block views and GDS. ``make eco-budgets-write KIT=asap7``
wrote its arrival table (block clock arrival 0.1 ps to 0.2 ps later than
release 1.0's) and port budgets. Its sign-off passes every check but
``frozen``, which stops with "frozen.start is the final layout itself"; that
row is pending with a 'tool:' reason, and ``make eco-pair-ring`` compares the
ring's DEF, netlist and parasitics with release 1.0's in its place. The five
worst paths of the pair, from sign-off's reports of the functional mode::

   Start        End                 Slack (ns)  Depth
   u_irc0       c0_br0_tready       0.0238      4
   u_irc1       c1_br0_tready       0.0251      4
   u_irc0       c0_br1_tready       0.0276      4
   u_irc1       c1_br1_tready       0.0288      4
   reg_clk      u_irc0              0.0387      2

   c0_cfg_araddr[1]   u_irc0        0.0238      1
   c0_cfg_wdata[27]   u_irc0        0.0240      1
   c0_cfg_araddr[3]   u_irc0        0.0243      1
   c0_cfg_araddr[0]   u_irc0        0.0246      1
   c0_cfg_wstrb[1]    u_irc0        0.0246      1

The pair's setup is limited by the ready outputs' budget of 55% less the
block's clock arrival, and hold by the register port's inputs through the
ring's buffers.

4. IHP
======

.. image:: img/irc_ihp_eco.png
   :width: 200
   :alt: Routed IHP block after the ECO

The IHP block's ECO does not close. Its patch adds 2,736 gates and 244
registers, about 50,000 um2, to a core that keeps about 22% of its area free
in pieces between cells and decap cells, and only some 450 row gaps take a
35-site scan flop. Placed by wire length (run 38), the pipeline stretched
from the slicer (y = 300 um) to the register file (y = 1,500 um), its
high-low products spread over x = 26 to 1,002 um, and setup missed by
2.07 ns after repair. The following attempts placed the error power
pipeline's cones near the slicer that feeds them, as the table gives.

.. table:: IHP ECO placements

   ===  =================================================  ==============  ============
   Run  Placement of the error power pipeline              Setup, slow     Decaps freed
   ===  =================================================  ==============  ============
   38   by wire length                                     -2.069 ns       0
   39   in the slicer's rows, 250 um above and below       -1.075 ns       0
   40   in the slicer's box widened by 150 um              stopped         0
   41   its gates alone in that box                        -2.390 ns       0
   42   in that box, its decap cells freed                 -0.370 ns       5,338
   43   the same at a margin of 100 um                     -0.705 ns       4,097
   44   the same at a margin of 200 um                     -0.414 ns       6,781
   ===  =================================================  ==============  ============

Run 40 stopped in legalization, since the box held no row gap wide enough for
7,239 um2 of scan flops; run 41 left the registers out of the box and placed
them up to 835 um from their gates. Run 42, whose decap cells under the box
give way to the flops, is the IHP block handed to sign-off. Sign-off gives
-0.514 ns of setup at the slow corner on 55 endpoints (7.8 ns in all), and
passes bench, gate-level runs, coverage, mutants, equivalence, crossings,
electrical, clocks, grid, IR drop (0.34%), routing, LVS and DRC with the
kit's density rules, so the freed decap cells leave Activ above its
minimum. Its goal on nets rerouted misses the estimate, 7,385 against
7,047, since the repair of the missing paths rerouted more. Its frozen check
first failed on the freed decap cells listed as exceptions, which the check
does not compare, and passes with them left out: 874 start cells removed, 277
cells added on the clock tree (244 registers and 33 leaf buffers), none moved
or resized. Its worst setup paths at the slow corner and
hold paths at the fast corner, from sign-off's reports of the functional
mode, with slack in ns::

   Start                             End                               Slack    Depth
   u_core_reset.stages[1]            u_regs.rdata_q[16]                -0.514   34
   u_core_reset.stages[1]            u_regs.rdata_q[15]                -0.433   35
   u_core_reset.stages[1]            u_regs.rdata_q[13]                -0.421   35
   u_core_reset.stages[1]            u_regs.rdata_q[11]                -0.421   36
   u_core_reset.stages[1]            u_regs.rdata_q[10]                -0.387   34

   u_core_ctrl.rows_dropped_count[2]   u_regs.rdata_q[2]               +0.029   14
   u_core_ctrl.rows_dropped_count[18]  u_regs.rdata_q[18]              +0.030   14
   u_core_ctrl.symbols_count[3]        u_regs.rdata_q[3]               +0.042   14
   u_core_ctrl.rows_dropped_count[22]  u_regs.rdata_q[22]              +0.042   14
   u_core_ctrl.solves_count[0]         u_regs.rdata_q[0]               +0.048   15

Setup is limited by the copied read data cones: the whole read multiplexer,
copied down to registers, runs from the core reset's synchronizer in the
core domain to ``rdata_q`` in the register domain in one core period, 34 to
36 cells deep, where release 1.0's multiplexer had been placed and repaired
by the full flow. Next come the error power's high-low products (-0.30 ns)
and its register (-0.19 ns). The added loads on the core reset also slow the
ready outputs, which the IHP pair's budgets then miss by up to 0.09 ns in
both analyses of the flat comparison. With its fill drawn and extracted
(``make eco-fill-timing``), the block loses 0.16 ns more. Hold is met.

The next attempt, not made in this release, is to let the cones stop at
release gates whose nets hold the same signature in the routed netlist as in
the synthesized one, which the cone tool can check by simulating the routed
netlist too. The read data cones would then copy only the part that the new
address adds.

5. Project checks
=================

The project's own checks ran on the ECO's layouts and the patched RTL with
the following results.

.. table:: Project checks of release 1.1

   ==============================  ==========================================================
   Check                           Result
   ==============================  ==========================================================
   ``make eco-scan``               SCAN PASS on both blocks, 7,774 (ASAP7) and 6,905 (IHP)
                                   scan flops in 8 chains, the added flops in chains 1 to 5
                                   (ASAP7) and 0 to 2 (IHP)
   ``make eco-xcheck``             XCHECK PASS on both products' patched RTL
   ``make eco-clocks``             CLOCKS PASS: ASAP7 insertion 163 ps, skew 45 ps; IHP
                                   1.53 ns and 0.32 ns at the slow corner
   ``make eco-budgets``            BUDGETS PASS on the ECO's arrival tables and pair budgets
   ``make eco-equiv-final``        Both routed netlists EQUIVALENT to the patched RTL, and
                                   both patched release netlists too
   ``make eco-flat``               FLAT PASS on ASAP7 in both modes; FLAT FAIL on IHP in
                                   ``func``, where both analyses miss the ready outputs'
                                   budgets, and ``shift`` was not reached
   ``make eco-clock-pins``         CLOCK PINS PASS on both pairs
   ``make eco-fill-timing``        FILL TIMING FAIL: -0.347 ns without fill, -0.509 ns with
   ``make eco-pair-ring``          RING KEPT for the DEF, netlist and parasitics of both rings
   Hand-off manifests              MANIFEST PASS, 12 views each, in ``build/eco/handoff``
   ==============================  ==========================================================

6. Not run or open
==================

The following items were run and missed, or were not run, in this release.

- The IHP block's ECO misses setup at the slow corner by 0.514 ns (section
  4), so ``irc_ihp_eco`` fails sign-off's ``slack``, the IHP pair's flat
  comparison fails on the ready outputs' budgets, and the IHP fill's timing
  check fails. They stand in ``signoff/pending``.
- Sign-off's ``frozen`` check declines both pairs, whose ECO keeps the ring's
  routed database byte for byte (a 'tool:' row each). ``make eco-pair-ring``
  stands in for it and was seen to fail on a DEF with one cell moved.
- The ASAP7 block's DRC windows were drawn again with seeds 2 to 20 on the
  ECO's layout (``make drc-draws-irc_asap7_eco``): every draw passed, and
  with the whole run's draw they reached all 126 windows. The ASAP7 pair's 39
  further draws were not run, since they take about two hours; the pair's
  DRC takes the blocks as black boxes and its ring is release 1.0's.
- Sign-off's mutant check passed at its own draw on the ECO's ASAP7
  configuration, and four more draws (seeds 2 to 5) caught all 16 mutants
  that fell in ``irc_error_power``. The draw of seed 3 caught 23 of 30 over
  all modules, under the bar of 85%, with its survivors in release 1.0's
  units (sequencer, deskew, reset synchronizer, CORDIC rounding, reciprocal).
- ``make signoff`` from a fresh clone of release 1.1, which would rebuild
  release 1.0's layouts and apply the ECO, was not run. The ECO's layouts
  were built in the working build, where a second build of the ASAP7 ECO
  gave the same DEF and GDS byte for byte.
- No spare flop is placed, so a fix that needs a register cannot be made in
  metal alone.
