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
simulation signatures over 262,144 random patterns (32,768 up to run 44). It finds the 32 read data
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

Copied so, each read data cone is the whole read multiplexer, 34 to 36 cells
from the core reset to ``rdata_q`` on IHP, placed again in freed sites (run
42, section 4). From run 45 on, a changed pin whose patched function p only
adds ones to its release function r is rectified in place: the tool finds a
cube c of nets of the patched cone with p & ~r <= c <= p over all patterns,
register outputs and ports first and then gates by the size of the cone that
each would copy, and the patch drives the pin with r | c. The release net and
its gates stay. All 32 read data pins are rectified so. Their shared
literals are the read strobe, the address 0x28 and the core reset term (two
copied gates, since scan mode bypasses the synchronizer), and each pin adds
one bit of the error power register, as the IHP report
(``build/eco/cones/irc_ihp/cones.txt``) gives them::

   1.3 Changed pins rectified by one cube (mode, patterns that differ, literals, gates copied)
   u_regs.rdata_q[0]$_DFFE_PP_/D                                  or       68  11    2
   literals that every rectified pin uses:
     _000498_
     !u_regs.ar_addr[0]
     !u_regs.ar_addr[1]
     !u_regs.ar_addr[2]
     u_regs.ar_addr[3]
     !u_regs.ar_addr[4]
     u_regs.ar_addr[5]
     !u_regs.ar_addr[6]
     !u_regs.ar_addr[7]
     u_regs.ar_held

The shared literals form one cube, so the rectification adds 79 gates on
IHP and 108 on ASAP7 and frees no release gate, and the patch holds 1,484
gates on ASAP7 and 2,342 on IHP (runs 48 and 51). In the layout the OR gate takes the net
ahead of any buffers that drive the pin alone: on IHP, 52 hold buffers of
release 1.0 stood between the read multiplexer and ``rdata_q``, and left the
OR gate's path 0.14 ns short in run 47; they are swept with their load gone,
and the ECO's hold repair adds what the new path needs.

The ECO's synthesis (``eco/constraints/irc_synth.sdc``) holds every path
into ``u_error_power`` to three quarters of the core period. Placed into
freed sites and repaired with the start cells locked, the IHP unit's paths
ran about a quarter of the period longer than synthesis estimated (run 45).
Every other register's cone is reused by function, so the constraint
changes only the added logic.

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

The ASAP7 block's ECO of run 48 ends in SIGNOFF PASS (28 checks). Its
frozen check keeps pins, pin order, outline, placement and clock tree
against release 1.0's DEF, with the one removed buffer and the 244 added
registers listed as exceptions in ``signoff/irc_asap7_eco.frozen.toml``.
The patch stage's estimates, printed before the run, the goals set from
them and sign-off's figures are given in the following table (runs 36 and
37, with the copied read data cones, are given for comparison).

.. table:: ASAP7 ECO figures

   =======================  ====================  =====  ===========  ============
   Figure                   Estimate before run   Goal   Sign-off     Run 37
   =======================  ====================  =====  ===========  ============
   Cells added              2,236 and repair      2,600  2,244        2,908
   Cells removed            1 passed buffer       10     1            543
   Cells resized            0                            0            0
   Cells moved              0                     0      0            0
   Nets rerouted            3,116                 3,900  2,763        4,809
   =======================  ====================  =====  ===========  ============

The cells added are the patch's 1,484 gates (108 of them the rectifying
cubes) and 244 registers, 448 spare gates with 56 tie-low cells, 4 tie cells
and 8 repair cells; setup needed no repair. The five worst setup paths at
the slow corner and the five worst hold paths at the fast corner of the
functional mode, from sign-off's reports, with slack in ns and depth in
cells::

   Start                                               End                                                  Slack    Depth
   u_qr_array.rotator[0]...iteration[2].u_stage.x_out[7]  ...iteration[3].u_stage.x_out[23]                 +0.0309  22
   u_qr_array.u_vector.u_gain.negative_q[1]            u_qr_array.u_vector.u_gain.value_out[23]             +0.0320  26
   u_qr_array.rotator[1]...iteration[0].u_stage.y_out[4]  ...iteration[1].u_stage.y_out[23]                 +0.0322  22
   u_qr_array.rotator[1].used.u_rotate.y_start[0]      ...iteration[0].u_stage.y_out[23]                    +0.0338  24
   u_qr_array.u_vector.iteration[0].u_stage.y_out[0]   u_qr_array.u_vector.iteration[1].u_stage.x_out[15]   +0.0346  26

   cfg_wdata[12]                                       u_regs.w_data[12]                                    +0.0075  2
   cfg_wdata[7]                                        u_regs.w_data[7]                                     +0.0077  2
   u_error_power.high_square[5]                        u_qr_array.u_vector.x_select[12] (scan link)         +0.0078  1
   cfg_wdata[26]                                       u_regs.w_data[26]                                    +0.0080  2
   cfg_wdata[15]                                       u_regs.w_data[15]                                    +0.0081  2

Setup is limited by the CORDIC stages of release 1.0, whose paths the ECO
does not touch; the error power unit and the rectified read data paths
lie further down the list. Hold is limited by the register port's input hold
and by a scan link from an added register, which the hold margin of release
1.0 sets.

The ASAP7 pair's ECO keeps its ring as released and takes the ECO's block
views and GDS. ``make eco-budgets-write KIT=asap7`` wrote its arrival table
and port budgets. Up to commit ``a0cce85`` its sign-off passed every check
but ``frozen``, which stopped with "frozen.start is the final layout itself"
on a byte copy of release 1.0's pair DEF; section 7.1 gives the pair
database that closed it. The five worst setup paths at the slow corner and hold paths at the
fast corner of the pair, from sign-off's reports of the functional mode,
with slack in ns and depth in cells::

   Start              End                 Slack    Depth
   reg_clk            u_irc0 (clock pin)  +0.0389  2
   reg_clk            u_irc1 (clock pin)  +0.0391  2
   u_irc0             c0_br0_tready       +0.0414  4
   u_irc1             c1_br0_tready       +0.0427  4
   u_irc0             c0_br1_tready       +0.0452  4

   c0_cfg_araddr[1]   u_irc0              +0.0237  1
   c0_cfg_wdata[27]   u_irc0              +0.0238  1
   c0_cfg_araddr[0]   u_irc0              +0.0245  1
   c0_cfg_araddr[3]   u_irc0              +0.0245  1
   c1_cfg_wdata[27]   u_irc1              +0.0245  1

The pair's setup is limited by the data checks that hold ``reg_clk`` within
the allowance of ``clk`` at each instance's clock pins, then by the ready
outputs' budget of 55% less the block's clock arrival, and hold by the
register port's inputs through the ring's buffers, as in release 1.0.

A first ``make signoff`` in a fresh clone of commit ``c4815f2`` measured
the ring's clock arrival at the new ASAP7 block 0.3 ps later than the typed
table and failed ``make eco-budgets``: the pair ECO's arrival figures had
not been rebuilt in the working build when the block changed. They now
depend on the block's views, and the table was written again; the pair's
budgets round to the same values.

4. IHP
======

.. image:: img/irc_ihp_eco.png
   :width: 200
   :alt: Routed IHP block after the ECO

The IHP block's first ECO (runs 38 to 44) did not close. Its patch added
2,736 gates and 244 registers, about 50,000 um2, to a core that keeps about
22% of its area free in pieces between cells and decap cells, and only some
450 row gaps take a 35-site scan flop. Placed by wire length (run 38), the
pipeline stretched from the slicer (y = 300 um) to the register file
(y = 1,500 um), its high-low products spread over x = 26 to 1,002 um, and
setup missed by 2.07 ns after repair. The following attempts placed the
error power pipeline's cones near the slicer that feeds them, as the table
gives.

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
them up to 835 um from their gates. Sign-off of run 42 gave -0.514 ns of
setup at the slow corner on 55 endpoints (7.8 ns in all), all in the copied
read data cones, 34 to 36 cells from the core reset's synchronizer to
``rdata_q``::

   Start                             End                               Slack    Depth
   u_core_reset.stages[1]            u_regs.rdata_q[16]                -0.514   34
   u_core_reset.stages[1]            u_regs.rdata_q[15]                -0.433   35

Next came the error power's high-low products (-0.30 ns) and its register
(-0.19 ns), and the added loads on the core reset slowed the ready outputs,
whose pair budgets then missed by up to 0.09 ns.

Runs 45 to 51 keep run 42's placement box and change the patch, the ECO's
synthesis and the repair, one cause at a time, with the following results in
the flow (setup at the slow corner on extracted wires).

.. table:: IHP ECO, second series

   ===  =====================================================================  ==============
   Run  Change                                                                 Setup, slow
   ===  =====================================================================  ==============
   45   read data pins rectified by one cube each (section 2)                  -0.289 ns
   46   the pipeline in a square around the slicer registers that feed it      -0.776 ns
   47   run 45, with the error power unit synthesized to 0.75 of the period    -0.141 ns
   48   the rectifying gates take the net ahead of 52 release hold buffers     +0.105 ns
   49   every release net's patch loads behind a buffer, release nets held     -0.236 ns
   50   the core reset's nets alone, buffer placed at the loads                -0.158 ns
   51   the core reset's nets alone, buffer placed beside the driver           +0.224 ns
   ===  =====================================================================  ==============

Run 45 took the read data paths out of the worst list (+0.09 ns), and left
the error power unit's 32-bit period sum, a ripple chain that meandered over
300 um of the box, at -0.29 ns. Run 46's square (440 um a side) was denser
and slower, and was dropped. The error power unit had been built to the full
period, and its paths ran about a quarter of the period longer in the ECO's
placement, so run 47 builds it to three quarters: the period sum's logic went
from 23 to 19 levels. The worst path was then a release path into the OR
gate in front of ``rdata_q[31]``, through three hold buffers that release
1.0 had put there for its own short paths, which run 48 passes.

Run 48 met setup in the block, but its repair had put two inverters behind
the core reset's synchronizer, ahead of the release's loads, and the pair's
flat comparison missed the ready outputs' budgets by 0.096 ns and
sym_tvalid's by 0.19 ns; the pair's budgets leave those outputs about 0.27
ns less than the block's. Run 49 moved the patch's loads off every release
net (362 buffers) and held the release nets in repair, which then could not
mend the read data paths. Run 50 did so for the core reset's nets alone, but
its buffer, placed at its loads, left a 0.14 pF wire on the release net,
which slew repair then buffered. Run 51 places the buffer beside the driver
and is the IHP block of release 1.1. Its flat comparison passes in both
modes.

Sign-off of run 51 ends in SIGNOFF PASS (29 checks), with +0.109 ns of
setup at the slow corner and +0.028 ns of hold at the fast one, DRC with the
kit's density rules and LVS clean, IR drop 0.34%, and a frozen check that
keeps pins, pin order, outline, placement and clock tree with the 52 passed
hold buffers, the 244 added registers and 29 leaf buffers as exceptions. Its
figures against the goals set before the run are given in the following
table.

.. table:: IHP ECO figures

   =======================  ==========================  =====  ===========  ============
   Figure                   Estimate before run         Goal   Sign-off     Run 42
   =======================  ==========================  =====  ===========  ============
   Cells added              3,758 and repair            4,700  4,248        4,869
   Cells removed            52 passed hold buffers      60     52           874
   Cells resized            0                                  0            0
   Cells moved              0                           0      0            0
   Nets rerouted            4,080                       6,000  5,469        7,385
   =======================  ==========================  =====  ===========  ============

The five worst setup paths at the slow corner and the five worst hold paths
at the fast corner of the functional mode, from sign-off's reports, with
slack in ns and depth in cells::

   Start                                  End                                          Slack    Depth
   u_error_power.term[11]                 u_error_power.period_sum[8]                  +0.1093  33
   u_slicer.out_data[0]                   u_error_power.error[16]                      +0.1448  25
   u_weight_solver.operand_b_im[1]        u_weight_solver.u_multiplier.low_re_im[17]   +0.1518  28
   u_error_power.term[11]                 u_error_power.error_power[22]                +0.1676  36
   u_core_reset.stages[1]                 u_regs.rdata_q[10]                           +0.1751  21

   u_core_ctrl.rows_dropped_count[21]     u_regs.rdata_q[21]                           +0.0279  6
   u_core_ctrl.rows_dropped_count[25]     u_regs.rdata_q[25]                           +0.0328  6
   u_core_ctrl.rows_dropped_count[23]     u_regs.rdata_q[23]                           +0.0443  6
   u_core_ctrl.rows_dropped_count[22]     u_regs.rdata_q[22]                           +0.0546  6
   u_core_ctrl.rows_dropped_count[2]      u_regs.rdata_q[2]                            +0.0563  6

Setup is limited by the error power unit's period sum and register (a 32-bit
carry chain with its saturation, 33 to 36 cells with repair buffers) and
its error stage from the slicer, next by release 1.0's solver multiplier,
and then by the read data path from the core reset, now 21 cells deep in
place of run 42's 34. Hold is limited by the counters' paths into the
register domain, which cross from ``clk`` to ``reg_clk`` in six cells, as in
release 1.0.

The IHP pair's ECO, like the ASAP7 pair's, keeps its ring, and up to commit
``a0cce85`` passed every check but the frozen one (section 7.1). On run 51
its five worst setup paths at the
slow corner and hold paths at the fast corner, from sign-off's reports of
the functional mode, with slack in ns and depth in cells::

   Start              End                 Slack    Depth
   u_irc0             c0_br1_tready       +0.0298  4
   u_irc1             c1_br1_tready       +0.0302  4
   u_irc0             c0_br0_tready       +0.0459  4
   u_irc1             c1_br0_tready       +0.0468  4
   u_irc1             c1_sym_tvalid       +0.0792  4

   c1_scan_in[7]      u_irc1              +0.1338  1
   c0_scan_in[7]      u_irc0              +0.1373  1
   pt_in_data[20]     u_irc0              +0.1530  1
   c1_cfg_araddr[2]   u_irc1              +0.1628  1
   c1_scan_in[6]      u_irc1              +0.1628  1

Setup is limited by the ready outputs, which the core reset gates. They
keep +0.030 ns against release 1.0's +0.140 ns; the core reset's release
net carries the load-split buffer, and the remaining 0.11 ns were not traced
further. Hold is limited by the scan inputs through the ring's buffers.

5. Project checks
=================

The project's own checks ran on the ECO's layouts and the patched RTL with
the following results.

.. table:: Project checks of release 1.1

   ==============================  ==========================================================
   Check                           Result
   ==============================  ==========================================================
   ``make eco-scan``               SCAN PASS on both blocks, 7,774 (ASAP7) and 6,905 (IHP)
                                   scan flops in 8 chains, the added flops among them
   ``make eco-xcheck``             XCHECK PASS on both products' patched RTL
   ``make eco-clocks``             CLOCKS PASS: ASAP7 insertion 162 ps, skew 46 ps; IHP
                                   1.55 ns and 0.34 ns at the slow corner
   ``make eco-budgets``            BUDGETS PASS on the ECO's arrival tables and pair budgets
   ``make eco-equiv-final``        Both routed netlists EQUIVALENT to the patched RTL, and
                                   both patched release netlists too
   ``make eco-flat``               FLAT PASS on both products in both modes
   ``make eco-clock-pins``         CLOCK PINS PASS on both pairs
   ``make eco-fill-timing``        FILL TIMING PASS: IHP setup +0.223 ns without fill and
                                   +0.182 ns with it, hold +0.053 and +0.077 ns at fast
   ``make eco-pair-ring``          RING KEPT for the DEF, netlist and parasitics of both rings
   Hand-off manifests              MANIFEST PASS, 12 views each, in ``build/eco/handoff``
   ==============================  ==========================================================

These are the results of ``make eco-checks`` on the layouts of runs 48 and
51 in the working build. ``make signoff`` in a fresh clone of commit
``331a6c8``, with an empty build folder, rebuilt release 1.0's four
databases byte for byte, applied the ECO with the same four layouts byte for
byte, passed the same checks, and ended ``irc_asap7_eco`` and
``irc_ihp_eco`` in SIGNOFF PASS and both pairs in SIGNOFF OPEN on the frozen
check alone, in 73 minutes (``runs/signoff/make_signoff.txt``). The
release's final ``make signoff``, at commit ``db9e2b9`` on run 52's IHP
block, passed the same checks and ended all four levels in SIGNOFF PASS in
70 minutes (section 7).

6. Not run or open
==================

The following items are open, or were not run, in this release.

- Sign-off's mutant check passes at its own draw on both blocks' ECO
  configurations. The draw of seed 3 on ``irc_asap7_eco`` stays below the
  bar of 26 of 30 (section 7.5).
- The cube that rectifies each read data pin rests on simulation signatures
  over 262,144 patterns; sign-off's ``equiv`` and ``make eco-equiv-final``
  prove both patched netlists in full.
- No spare flop is placed, so a fix that needs a register cannot be made in
  metal alone.
- The IHP pair's ready outputs keep 0.064 ns less setup than in release 1.0,
  from the split buffer's pin and from coupling with the ECO's wires beside
  the reset buffer chain (section 7.2).

7. Close-out
============

The release was brought to sign-off at all four levels by the changes of this
section, on the layouts of run 48 (ASAP7 block) and run 52 (IHP block).

7.1 Pair databases
------------------

Up to commit ``a0cce85`` each pair's ECO copied release 1.0's routed pair
files, so its final layout was release 1.0's DEF byte for byte, and the frozen
check stopped with "frozen.start is the final layout itself". The check was
right to decline it, since no comparison of a file with itself shows a moved
cell. Each pair's ECO (``flow/eco/pair.tcl``) now reads release 1.0's routed
pair DEF on the ECO's block abstract and timing views, in a session with the
constraints and the kit's wire resistance loaded as in the release's own
last stage, and writes its own database, DEF, netlist and parasitics. The
sign-off configuration takes that database as the final layout. Its frozen
table keeps netlist, placement, base layers, pins, pin order, outline and
clock tree against release 1.0's pair DEF, with goals of 0 on cells added,
removed, resized and moved and on nets rerouted.

The flow's own database is of a newer schema than sign-off reads, and the
first frozen check on it stopped with "incompatible database schema revision
0.139 > 0.129". Sign-off's copy of the database is therefore written by
OpenROAD from the ECO's DEF on the same abstract (``flow/eco/pair_odb.tcl``,
tools/README.rst). On both pairs the frozen check then passed with every
figure at 0::

   PASS  frozen       7 of 7 items passed
   PASS  goals        5 of 5 items passed

The DEF that the ECO writes equals release 1.0's byte for byte, and so do the
GDS and the clock arrival figures. A database read from DEF lists its nets in
DEF order, so the netlist and parasitics differ from release 1.0's files in
the order of their nets alone. ``make eco-pair-ring`` therefore compares the
DEF with release 1.0's and the netlist and parasitics with those that the
same script writes from release 1.0's DEF on release 1.0's views
(``build/eco/pnr/pair_KIT/ring_reference``), byte for byte. It passed on both
pairs, and failed on a DEF with one ring hold buffer moved by one row::

   RING CHANGED pair_asap7 final.def against /tmp/badring/pair_asap7/final.def

The first whole sign-off run of ``pair_asap7_eco`` on the new database
failed ``levels`` ("no run of its own has judged this GDS") and ``record``
(power 0.285 mW against 46.783 mW recorded), because the ASAP7 block's
report in the working build folder came from run 37's layout: the block's
sign-off of run 48 had been run in a fresh clone. After ``irc_asap7_eco``
was run again in the same folder, the pair took the block's power from its
report and passed.

7.2 IHP ready outputs
---------------------

The IHP pair's ready outputs kept +0.030 ns of setup in run 51 against
+0.140 ns in release 1.0. The pair times them through the block's views, so
the loss lies in the block's path from the core reset synchronizer to
``br1_tready``. That path was read in both releases at the slow corner on
the views' extraction, cell by cell. It runs from ``u_core_reset.stages[1]``
through an AOI gate, a chain of twelve inverters that release 1.0's repair
built for the reset's fanout, and an AND gate to the output buffer. The
differences are given in the following table.

.. table:: Core reset to br1_tready at the slow corner

   ======================================  ===========  ===========  ===========
   Item                                    Release 1.0  Run 51       Run 52
   ======================================  ===========  ===========  ===========
   Load on the synchronizer's output       0.008 pF     0.018 pF     0.013 pF
   Synchronizer clock to output            0.366 ns     0.417 ns     0.388 ns
   Arrival after the AOI gate              1.924 ns     1.998 ns     1.958 ns
   Arrival after the inverter chain        2.941 ns     3.060 ns     3.014 ns
   Block slack, flow's timing              +0.304 ns    +0.187 ns    +0.234 ns
   Pair slack, sign-off                    +0.140 ns    +0.030 ns    +0.076 ns
   ======================================  ===========  ===========  ===========

The ECO causes all of it, in two parts. The split buffer that takes the
patch's loads off the synchronizer's net (section 4) had been placed as
sg13g2_buf_4 and sized up to sg13g2_buf_8 by setup repair, and its input
added 0.008 pF. The synchronizer lost 0.051 ns, and the AOI gate another
0.019 ns with the slower edge. The rest, 0.045 ns, is in the inverter chain,
whose cells, loads and wires are those of release 1.0. Its nets gained
0.002 to 0.007 pF of coupling to new neighbours, the patch's nets
(``eco_net_*``) and its repair buffers' nets routed beside them.

Run 52 places the split buffer as sg13g2_buf_2 (0.0025 pF) and marks it
dont_touch, so that repair buffers the patch's side behind it instead. Of the
0.117 ns lost in run 51, 0.047 ns come back. The remaining 0.07 ns against
release 1.0 are 0.03 ns at the synchronizer and the AOI gate from the
buffer's pin, and 0.04 ns of coupling in the inverter chain. Keeping the
ECO's wires off those nets would need a spacing rule on the patch's nets
over the whole block, which was not tried.

Run 52 changed only the finishing stage. Its patch and routed stages are
byte for byte those of run 51, and its repair used 693 cells against 705.
The block's setup after repair went from +0.224 to +0.257 ns in the flow.

7.3 Clock figures
-----------------

The figures of insertion delay and skew given up to commit ``a0cce85``
mixed two measures. The project's clock check (``make clocks`` on release
1.0, ``make eco-clocks`` on release 1.1) takes every register of the block,
with insertion as the latest clock arrival behind the clock pin and skew as
the spread from the earliest to the latest. Sign-off's clocks check gives the
mean register arrival and the largest skew between registers that share a
path. The following table gives both at the slow corner: the clock check's
figures from ``runs/signoff/clocks.txt``, and sign-off's from release 1.0's
whole runs at commit ``cd90d81`` and release 1.1's of section 2.

.. table:: Clock figures at the slow corner, clk

   ======================================  ========  ========  ========  ========
   Figure                                  ASAP7     ASAP7     IHP       IHP
                                           1.0       1.1       1.0       1.1
   ======================================  ========  ========  ========  ========
   Latest register arrival (own check)     161.9 ps  162.3 ps  1.48 ns   1.56 ns
   Spread of arrivals (own check)          45.7 ps   45.5 ps   0.27 ns   0.34 ns
   Mean register arrival (sign-off)        164.6 ps  166.1 ps  1.380 ns  1.390 ns
   Largest related skew (sign-off)         20.8 ps   20.9 ps   0.134 ns  0.211 ns
   ======================================  ========  ========  ========  ========

On IHP the ECO hangs three of its registers on the release leaf
``clkbuf_leaf_322_clk`` (5 sinks, now 8) and two added leaf buffers on that
leaf's parent ``clkbuf_7_52__f_clk`` (6 loads, now 8). The release's solver
multiplier registers on that branch and the ECO's registers then arrive up
to 0.08 ns later than any register did in release 1.0, and they are the
tree's latest sinks. The earliest sinks, the register file's clock gates at
0.30 ns, are unchanged, so the spread grows by the same amount. The ASAP7
tree takes the ECO's registers on its existing leaves without a change to
its latest sink.

7.4 IHP worst paths of run 52
-----------------------------

The five worst setup paths at the slow corner and hold paths at the fast
corner of the functional mode of ``irc_ihp_eco``, with sign-off's slack in
ns and depth in cells from the flow's timing of the same path::

   Start                                  End                                          Slack    Depth
   u_weight_solver.operand_b_re[11]       u_weight_solver.u_multiplier.high_im_re[27]  +0.1818  26
   u_weight_solver.operand_b_re[11]       u_weight_solver.u_multiplier.high_im_re[29]  +0.1861  26
   u_slicer.out_data[0]                   u_error_power.error[16]                      +0.2071  24
   u_weight_solver.operand_b_im[1]        u_weight_solver.u_multiplier.low_re_im[17]   +0.2120  28
   u_weight_solver.operand_b_im[13]       u_weight_solver.u_multiplier.high_im_im[19]  +0.2178  28

   u_core_ctrl.rows_dropped_count[21]     u_regs.rdata_q[21]                           +0.0256  6
   u_core_ctrl.rows_dropped_count[25]     u_regs.rdata_q[25]                           +0.0323  6
   u_core_ctrl.rows_dropped_count[23]     u_regs.rdata_q[23]                           +0.0422  6
   u_core_ctrl.rows_dropped_count[22]     u_regs.rdata_q[22]                           +0.0522  6
   u_core_ctrl.rows_dropped_count[2]      u_regs.rdata_q[2]                            +0.0539  6

Setup is now limited by release 1.0's solver multiplier, whose capture
registers sit on the branch that the ECO's registers made later (section
7.3), then by the error stage from the slicer. The error power unit's period
sum, the worst path of run 51 at +0.109 ns, lies beyond these. Hold is
limited by the counters' paths into the register domain, as in run 51.

7.5 Mutants of the seed 3 draw
------------------------------

The mutant draw of seed 3 on ``irc_asap7_eco`` caught 23 of 30 on runs 37
and 48, under the bar of 26. Each of its seven survivors was answered
(Testbenches, section 7.1) with three attempts at tests. The third patch
(``eco/patches/03_test_mode_bench.patch``) ends the random run in test mode
and checks that both resets act at once and release within 8 cycles, which
catches the core reset synchronizer's mutant. The fourth
(``eco/patches/04_deskew_stall_bench.patch``) stalls one branch at a frame
marker while aligned, 10 to 15 samples behind the other, in the skew run,
and catches the deskew mutant that let a held marker expire while aligned.
The specifications now state that rule (Loches-IRC interface specification,
section 5.2, and block specification, section 3). A case with a large
DELTA and restarts, run in the model with the reciprocal's mutant, changed
176 of 800 divisions and no weight or symbol, so no case was added for it.

The draw now catches 25 of 30, still one under the bar, and its control draw
19 of 20. Four survivors (the CORDIC saturation arm, a data register bit
whose inversion cancels over 15 cycles, a snapshot entry's clock gate phase
and two extra write-back phases of the sequencer) are equivalent by the
arguments of the testbench document, which sign-off's own proof did not
settle within its minute on the whole block, and one (the reciprocal's) is
reachable only in principle. The default draws of both blocks catch 30 of 30
and 20 of 20. The draw of seed 3 stays listed as a miss with this figure.

7.6 DRC windows of the ASAP7 pair
---------------------------------

The ASAP7 pair's window draws (``make drc-draws-pair_asap7_eco``) had last
run on run 20's pair. They ran on the pair as shipped after its whole
sign-off run, seeds 2 to 40 beside the other runs, and every draw passed.
With the whole run's draw they reached all 285 windows, the last one at seed
34 as on release 1.0's pair (``runs/signoff/drc_draws.txt``)::

   285 of 285 windows reached by 40 draws
   WINDOWS PASS

Seeds 32 and 33 were drawn again at the end, since a second make started for
the top seeds met the first on them, and its refused runs cut into the
first's logs.
