.. ==========================================================================
.. 24_metal_eco.rst
.. Release 1.2 metal-only ECO of both products
.. ==========================================================================

===========================================
Release 1.2: the VERSION register in metal
===========================================

1. Cause
========

The ID register reads the same constant in every release, so driver software
that serves both products cannot learn which release it runs on, how many
rotation engines the block has, or whether ERROR_POWER exists. Release 1.2
adds the read-only register VERSION at address 0x2C (Loches-IRC interface
specification, section 7.6), in metal alone on release 1.1's routed blocks,
with release 1.1's spare cells. The change was reviewed before its RTL
(design review, rows 38 to 44), and rows 45 to 47 were found while it was
built.

2. Fix
======

The RTL and model change stands as ``eco/metal/patches/05_version.patch``
and the testbench's as ``06_version_bench.patch``, which ``make metal-src``
applies to a copy of release 1.1's patched sources. Release 1.0's and 1.1's
sources and scripts are unchanged, and every step first checks release 1.1's
routed databases against ``eco/release_1.1.sha256``.

The layout stages are in ``flow/metal.mk``.

1. ``rewire.tcl`` reads release 1.1's routed database, finds each read data
   register that VERSION sets, the OR gate ahead of it and the inputs that
   the plan names, and connects the plan's gates (``flow/metal/KIT.tcl``)
   to the nearest unused spare of their kind. A spare input leaves its
   cluster's tie-low net, and the pin of the release that a gate takes over
   moves to the gate's net. It writes the pin edits, the chosen spares and
   the list of nets whose pins changed, and clears those nets' wires.
2. ``route.tcl`` reads the rewired DEF in a session of its own, makes every
   other routed net special with its own shapes as special wiring, and
   routes the listed nets alone, on M2 to M5 (ASAP7) or Metal2 to Metal4
   (IHP).
3. ``splice.py`` takes those nets' routes into the rewired DEF, after
   checking that their pins and the DEF's vias agree, and the result is the
   final DEF. ``finish.tcl`` reads it, checks every cell's master, place and
   orientation against release 1.1's DEF, and writes the database, netlist
   and parasitics.

The GDS, the IHP metal fill over the whole block, the views, the hand-off
folders and the picture then come from the flow's own rules.
``scripts/metal_netlist.py`` applies the same pin edits to release 1.1's
routed netlist, which becomes sign-off's ``files.synth``.

3. Spares
=========

VERSION sets read data bits 1 and 8 on both products, and bit 17 (two
engines) on ASAP7 or bit 16 (one engine) on IHP. The select is the read
strobe (``ar_held``) with the full decode of 0x2C, eight address bits, and
takes parts of release 1.1's ERROR_POWER decode, whose address 0x28 differs
from 0x2C in bit 2 alone.

On ASAP7 the address registers drive their complement. A NAND2 of release
1.1's ``~a0 ~a1`` and ``~a4 a5 ~a6 ~a7`` terms and a NOR2 with ``~a2`` give
one half of the select, a NOR2 of ``~a3`` and ``~ar_held`` the other. Each
bit's AOI21 takes both halves and the release's input of the bit's OR gate,
and an inverter drives that input. With the two gates the three bits keep
346 ps of setup or more at the slow corner (section 5), against the block's
worst of 17 ps in the flow's timing, so nothing more was sought. Nine gates are
used: five in band N cluster 1, three in band M cluster 26 and one in
cluster 30.

On IHP run 54 did the same with spare gates, and bit 16 missed setup at the
slow corner by 0.395 ns. Both inputs of each IHP read data OR gate carry the
core reset's path through the read multiplexer, from the synchronizer's
second stage on ``clk`` to ``rdata_q`` on ``reg_clk``, one core period with
0.78 ns of clock skew against it::

   u_core_reset.stages[1]$_DFF_P_/Q  ... _068143_/Y (a21oi_2)  9.049
   _068144_/X (a21o_1)                                          9.382
   spare_M_23_a21oi/Y (a21oi_1)                                 9.838
   spare_M_29_inv_0/Y (inv_2)                                   9.993
   eco_term_31/X (or2_1)                                       10.219
   data required time                                           9.826   slack -0.395

The slack of each input before the fix was measured on release 1.1's
database at the slow corner.

.. table:: Setup slack at the inputs of IHP read data gates, release 1.1

   ====  ==============================  =====================  ======================  ====================
   Bit   OR gate, release input          OR gate, ERROR_POWER   Hold term, enable       Hold term, register
   ====  ==============================  =====================  ======================  ====================
   16    0.347 ns                        0.667 ns               8.152 ns                8.790 ns
   8     0.371 ns                        0.727 ns               8.164 ns                8.718 ns
   1     0.403 ns                        0.651 ns               8.049 ns                8.759 ns
   ====  ==============================  =====================  ======================  ====================

The read multiplexer's last gate for each bit (``a21o`` or ``a22oi`` with an
inverter) holds the register with a product of the read strobe's complement
and the register's own output. Forced to 1 while the select is 1, that term
loads 1. Runs 55 and 56 therefore join the select to both inputs of the hold
term with a spare mux2 each, whose select and A1 input share the select's
net, which makes it an OR. The enable's OR is the same for every bit, so run
56 shares one mux2 between the three bits. The decode takes a NOR2 of
``a0`` and ``a1``, a NAND2 with ``a2``, a NAND2 of release 1.1's ``a3 ~a4
a5 ~a6`` and ``~a7 ar_held`` terms, and a NOR2 of the two. Eight gates are
used: three in band N cluster 1, three in band M cluster 29 and a mux2 each
in clusters 23 and 30. The hold mux2 of bit 16 lies 250 um from its gate,
since the nearer mux2 spares were taken or shut in, and its paths keep over
2 ns.

Two IHP spares were shut in. Their open outputs lie under other nets' Metal2
wires on every track above the pin, so that with those wires held the router
stopped (DRT-0073, no access point) on ``spare_M_23_inv_1`` in run 54 and on
``spare_M_24_mux2`` in run 55. The plan lists both, and the rewire stage
takes the next nearest spare of the kind.

4. Frozen figures
=================

Release 1.2's sign-off configurations hold release 1.1's routed block DEF
under ``[frozen]`` with ``keep = ["placement", "base_layers", "pins",
"pin_order", "outline", "clock_tree"]``, and release 1.0's routed pair DEF
for the pairs, as in release 1.1. The goals were set from the rewire stage's
estimate before the sign-off runs. The frozen figures of the sign-off runs
are given in the following table.

.. table:: Frozen figures of release 1.2

   ===============  =====  ==========  =====  ==========
   Figure           ASAP7  ASAP7 pair  IHP    IHP pair
   ===============  =====  ==========  =====  ==========
   cells_added      0      0           0      0
   cells_removed    0      0           0      0
   cells_resized    0      0           0      0
   cells_moved      0      0           0      0
   nets_rerouted    20     0           22     0
   Goal, nets       20     0           22     0
   ===============  =====  ==========  =====  ==========

The rerouted nets are the fix's own (9 on ASAP7, 8 on IHP), the release nets
that gain a load or lose a pin (8 and 10), and the tie-low nets of the
clusters used (3 and 4). ``layers`` holds M6 to M9 and V5 to V8 on ASAP7
and the TopMetal layers and their vias on IHP. A rerouted IHP release net is
routed again whole and leaves Metal5, so Metal5 and Via4 could not be held
there (design review, row 46).

``make metal-held`` compares the final DEF with release 1.1's: every line
outside the nets section (cells, pins, supply wiring) is the same, and so is
every net's entry but the rerouted nets'. It passes on both blocks (49,827
and 64,991 nets held), and it failed, as it should, on a copy of the ASAP7
DEF with one point of one held net's route moved. ``make metal-gds-layers``
compares each block's GDS with release 1.1's layer by layer: the placed cells
by name and place, and the shapes of the top cell and its via cells on each
layer. On ASAP7 only M1 to M5 and V1 to V4 differ, and on IHP only Metal1
to Metal5, Via1 to Via4 and the metal fill of Metal2 to Metal5. It failed,
as it should, on a copy of the ASAP7 GDS with one NAND2 moved by one site,
naming that cell and every layer of it.

5. Timing
=========

The VERSION bits keep over 340 ps of setup on ASAP7 and over 2 ns on IHP at
the slow corner, and the blocks' worst paths are release 1.1's. The five
worst setup paths at the slow corner and the five worst hold paths at the
fast corner of each block in the functional mode follow, from ``make
metal-timing`` (depth counts the logic cells between the registers).

.. table:: ASAP7 block, five worst setup paths, slow corner

   ==========================================================  ============================================================  =========  =====
   Start                                                       End                                                           Slack      Depth
   ==========================================================  ============================================================  =========  =====
   u_qr_array.rotator[1].used.u_rotate.y_start[0]              rotator[1] iteration[0].u_stage.y_out[23]                     +17.3 ps   23
   u_qr_array.rotator[1].used.u_rotate.y_start[0]              rotator[1] iteration[0].u_stage.y_out[22]                     +19.5 ps   23
   u_qr_array.rotator[1].used.u_rotate.y_start[0]              rotator[1] iteration[0].u_stage.y_out[19]                     +22.3 ps   22
   u_qr_array.u_vector.u_gain.negative_q[1]                    u_qr_array.u_vector.u_gain.value_out[23]                      +22.3 ps   25
   rotator[0] iteration[2].u_stage.x_out[7]                    rotator[0] iteration[3].u_stage.x_out[23]                     +23.2 ps   21
   ==========================================================  ============================================================  =========  =====

.. table:: ASAP7 block, five worst hold paths, fast corner

   ==========================================================  ============================================================  =========  =====
   Start                                                       End                                                           Slack      Depth
   ==========================================================  ============================================================  =========  =====
   cfg_wdata[12]                                               u_regs.w_data[12]                                             +8.1 ps    1
   u_error_power.high_square[5]                                u_qr_array.u_vector.x_select[12] (scan input)                 +8.2 ps    0
   u_weight_solver.u_snapshot.g_entry[0].entry[7]              g_entry[5].entry[5] (scan input)                              +8.3 ps    0
   cfg_wdata[7]                                                u_regs.w_data[7]                                              +8.3 ps    1
   u_weight_solver.u_snapshot.g_entry[9].entry[8]              g_entry[5].entry[4] (scan input)                              +8.6 ps    0
   ==========================================================  ============================================================  =========  =====

.. table:: IHP block, five worst setup paths, slow corner

   ==========================================================  ============================================================  =========  =====
   Start                                                       End                                                           Slack      Depth
   ==========================================================  ============================================================  =========  =====
   u_weight_solver.operand_b_re[11]                            u_multiplier.high_im_re[27]                                   +0.148 ns  25
   u_weight_solver.operand_b_re[11]                            u_multiplier.high_im_re[29]                                   +0.148 ns  25
   u_weight_solver.operand_b_im[13]                            u_multiplier.high_im_im[19]                                   +0.160 ns  27
   u_weight_solver.operand_b_im[1]                             u_multiplier.low_re_im[17]                                    +0.160 ns  27
   u_combiner.phase[3]                                         u_combiner.im_im_high[22]                                     +0.172 ns  23
   ==========================================================  ============================================================  =========  =====

.. table:: IHP block, five worst hold paths, fast corner

   ==========================================================  ============================================================  =========  =====
   Start                                                       End                                                           Slack      Depth
   ==========================================================  ============================================================  =========  =====
   u_core_ctrl.rows_dropped_count[21]                          u_regs.rdata_q[21]                                            +0.030 ns  5
   u_core_ctrl.rows_dropped_count[25]                          u_regs.rdata_q[25]                                            +0.035 ns  5
   u_core_ctrl.rows_dropped_count[23]                          u_regs.rdata_q[23]                                            +0.046 ns  5
   u_core_ctrl.rows_dropped_count[22]                          u_regs.rdata_q[22]                                            +0.054 ns  5
   u_core_ctrl.rows_dropped_count[2]                           u_regs.rdata_q[2]                                             +0.060 ns  5
   ==========================================================  ============================================================  =========  =====

The ASAP7 setup paths are the CORDIC iterations of the 13-stage recursion,
two add-subtract steps a stage (architecture, section 3), and its hold paths
the scan links and the AXI4-Lite data inputs, held by the hold buffers of
release 1.0. The IHP setup paths are the weight solver's complex multiplier
and the combiner's partial products, and its hold paths cross from the core
counters on ``clk`` to the read data registers on ``reg_clk``, where the
read data registers' leaves see their clock up to 0.78 ns later than the
counters'. The flow reads these figures from a database written from the
DEF; on release 1.1's unchanged IHP DEF it gives the same +0.148 ns, against
+0.257 ns in run 52's own session. Sign-off's figures are in section 6.

The pairs' five worst paths come from sign-off's timing reports of the
pairs' whole runs, in which the blocks are timed through their views (depth
counts the ring's cells on the data path).

.. table:: ASAP7 pair, five worst setup paths, slow corner

   ==========================  ==========================  =========  =====
   Start                       End                         Slack      Depth
   ==========================  ==========================  =========  =====
   ``reg_clk`` (clock pin)     ``u_irc0`` clock pin check  +38.9 ps   0
   ``reg_clk`` (clock pin)     ``u_irc1`` clock pin check  +39.1 ps   0
   ``u_irc0``                  ``c0_br0_tready``           +40.5 ps   1
   ``u_irc1``                  ``c1_br0_tready``           +41.9 ps   1
   ``u_irc0``                  ``c0_br1_tready``           +44.4 ps   1
   ==========================  ==========================  =========  =====

.. table:: ASAP7 pair, five worst hold paths, fast corner

   ==========================  ==========================  =========  =====
   Start                       End                         Slack      Depth
   ==========================  ==========================  =========  =====
   ``c0_cfg_araddr[1]``        ``u_irc0``                  +23.7 ps   1
   ``c0_cfg_wdata[27]``        ``u_irc0``                  +23.8 ps   1
   ``c0_cfg_araddr[0]``        ``u_irc0``                  +24.5 ps   1
   ``c0_cfg_araddr[3]``        ``u_irc0``                  +24.5 ps   1
   ``c1_cfg_wdata[27]``        ``u_irc1``                  +24.5 ps   1
   ==========================  ==========================  =========  =====

.. table:: IHP pair, five worst setup paths, slow corner

   ==========================  ==========================  =========  =====
   Start                       End                         Slack      Depth
   ==========================  ==========================  =========  =====
   ``u_irc0``                  ``c0_br1_tready``           +0.075 ns  1
   ``u_irc1``                  ``c1_br1_tready``           +0.075 ns  1
   ``u_irc0``                  ``c0_br0_tready``           +0.091 ns  1
   ``u_irc1``                  ``c1_br0_tready``           +0.092 ns  1
   ``u_irc1``                  ``c1_sym_tvalid``           +0.122 ns  1
   ==========================  ==========================  =========  =====

.. table:: IHP pair, five worst hold paths, fast corner

   ==========================  ==========================  =========  =====
   Start                       End                         Slack      Depth
   ==========================  ==========================  =========  =====
   ``c1_scan_in[7]``           ``u_irc1``                  +0.132 ns  1
   ``c0_scan_in[7]``           ``u_irc0``                  +0.135 ns  1
   ``pt_in_data[20]``          ``u_irc0``                  +0.153 ns  1
   ``c1_cfg_araddr[2]``        ``u_irc1``                  +0.160 ns  1
   ``c1_cfg_araddr[0]``        ``u_irc1``                  +0.161 ns  1
   ==========================  ==========================  =========  =====

The ASAP7 pair's setup is limited by the clock pin check, which holds
``reg_clk`` within the allowance of ``clk`` at each instance (Loches-IRC
integration notes, section 2), and by the ready outputs, which the core
reset gates behind the block's own budget. Its hold paths are AXI4-Lite
inputs into the block's minimum input delay. On IHP the ready outputs limit
setup as in release 1.1 (record *Release 1.1: the error power ECO*, section
7.2), and hold is limited by the scan, pass-through and AXI4-Lite inputs,
each through one port buffer.

6. Sign-off
===========

The whole sign-off runs of the four levels in the working build, each with
``--record``, ended in SIGNOFF PASS, on the ASAP7 block with the three
VERSION faults caught by the bench (decode without bit 2 at 0x28, decode
without bits 1 and 0 at 0x2D, engine count 3 at power-up). Their main
figures are given in the following table against release 1.1's.

.. table:: Sign-off figures of releases 1.1 and 1.2

   ===================  ==============  ==============  ==============  ==============
   Figure               ASAP7 block     ASAP7 pair      IHP block       IHP pair
   ===================  ==============  ==============  ==============  ==============
   Setup, slow, 1.1     +30.9 ps        +38.9 ps        +0.182 ns       +0.076 ns
   Setup, slow, 1.2     +30.9 ps        +38.9 ps        +0.182 ns       +0.075 ns
   Hold, fast, 1.1      +7.5 ps         +23.7 ps        +0.026 ns       +0.134 ns
   Hold, fast, 1.2      +7.5 ps         +23.7 ps        +0.023 ns       +0.131 ns
   IR drop, 1.2         0.97%           0.92%           0.34%           0.38%
   Power, 1.2           23.2 mW         46.8 mW         91.9 mW         184.6 mW
   ===================  ==============  ==============  ==============  ==============

On IHP the block's worst hold endpoint moves from ``rdata_q[28]`` to
``rdata_q[21]``, 2.5 ps lower, on a path from the core counters that no
rerouted net joins, and the pair's ready outputs lose 1.4 ps. Both follow
from coupling to the rerouted nets and from the 1 ps later clock arrival
that the new pair tables carry.

``make signoff`` in a fresh clone of commit ``21ed999``, with an empty build
folder, rebuilt release 1.0's and 1.1's routed databases byte for byte (108
checksum checks over the steps that read them), built release 1.2's blocks
and pairs with the same DEF, GDS, netlist, parasitics and views as the
working build, byte for byte, passed every project check, and ended
``irc_asap7_metal``, ``irc_ihp_metal``, ``pair_asap7_metal`` and
``pair_ihp_metal`` in SIGNOFF PASS with the figures above and the record
check passed, in 92 minutes (``runs/signoff/make_signoff.txt`` and the
levels' excerpts in ``runs/signoff``). Sign-off's mean ``reg_clk`` arrival at
the IHP block's registers is 0.749 ns at the slow corner, against 0.739 ns
in release 1.1, and its related skew 0.211 ns in both. CI (``make ci``, 14
steps) passed in a fresh clone of the same commit with ``HOME`` missing, in
12 minutes (``runs/signoff/ci.txt``).

7. Project checks
=================

The project's own checks ran on release 1.2's layouts and patched RTL with
the following results (``make metal-checks`` in the working build, and again
in ``make signoff`` in the fresh clone of section 6, with the same results).

.. table:: Project checks of release 1.2

   ===============================  ==========================================================
   Check                            Result
   ===============================  ==========================================================
   ``make metal-scan``              SCAN PASS on both blocks, all 8 chains
   ``make metal-xcheck``            XCHECK PASS on both products' patched RTL
   ``make metal-clocks``            CLOCKS PASS: ASAP7 insertion 162 ps, skew 46 ps; IHP
                                    1.56 ns and 0.34 ns at the slow corner
   ``make metal-budgets``           BUDGETS PASS on release 1.2's arrival tables and pair
                                    budgets, which the IHP block's 1 ps move wrote anew
   ``make metal-equiv-final``       Both routed netlists EQUIVALENT to the patched RTL, in
                                    about a minute each with the patched RTL's synthesis as
                                    hints
   ``make metal-flat``              FLAT PASS on both products in both modes, at most 1.5 ps
                                    and 0.003 ns between views and flat timing
   ``make metal-clock-pins``        CLOCK PINS PASS on both pairs, +38.3 ps and +0.419 ns
   ``make metal-fill-timing``       FILL TIMING PASS: IHP setup +0.256 ns without the redrawn
                                    fill and +0.221 ns with it, hold +0.053 and +0.077 ns at
                                    fast
   ``make metal-pair-ring``         RING KEPT for the DEF, netlist and parasitics of both rings
   ``make metal-held``              HELD PASS on both blocks, 49,827 and 64,991 nets held
   ``make metal-gds-layers``        GDS LAYERS PASS on both blocks, the layers of section 4
                                    alone differing
   Hand-off manifests               MANIFEST PASS, 12 views each, in ``build/metal/handoff``
   ===============================  ==========================================================

The pair's arrival tables were first written from run 55's IHP views, and
``make metal-budgets`` failed on run 56's, whose mean ``clk`` arrival is 1 ps
later again (1.341 ns at the slow corner against 1.340 typed). The tables and
the IHP pair's budgets were written anew from run 56 and the IHP pair signed
off again.

Draws of the ASAP7 DRC windows on release 1.2's layouts all passed
(``runs/signoff/drc_draws.txt``). The block's draws with seeds 2 to 20
(``make drc-draws-irc_asap7_metal``) and its whole run's draw reached all 126
windows. A draw's windows follow from its seed and the die alone: release
1.2's default pair draw reached the same 57 windows as release 1.1's. The
pair's seeds were therefore chosen from release 1.1's draws. Ten seeds (2,
3, 6, 7, 8, 11, 13, 18, 26 and 35) reach, with the default draw, every one of
the 58 windows that holds or borders a shape that differs from release 1.1's
pair, which a KLayout comparison of the two pair GDS on M1 to M5 and V1 to V4
found (run by hand, not a committed script). Eleven more (14, 15, 16, 17, 19,
21, 24, 28, 31, 34 and 40) complete the 285 windows.

A build of release 1.0, 1.1 and 1.2's layouts in a fresh clone of commit
``785b5cd`` with an empty build folder, up to both pairs of release 1.2,
took 25 minutes, passed both checksum files and gave all eight of release
1.2's final DEF and GDS files byte for byte.

8. Not run or open
==================

The following items are open, or were not run, in this release.

- Sign-off's mutant draws catch 30 of 30 and 20 of 20 on both blocks'
  release 1.2 configurations. They are not aimed at the added logic, whose
  faults were run by hand (Testbenches, section 8) and stand as three
  ``[[fault]]`` entries of the ASAP7 block's configuration, caught on every
  whole run.
- ``files.synth`` is release 1.1's routed netlist with the same pin edits,
  so sign-off's ``equiv`` compares two netlists that differ in nothing
  else. ``make metal-equiv-final`` proves each routed netlist equal to the
  patched RTL, and sign-off's ``rtl`` check compares it too, part of it over
  random cycles as in release 1.1.
- Two IHP spares are shut in by the release's wiring and stay listed as left
  in the integration notes. A later fix that needs them must release the
  wires above their outputs.
- The IHP block loses 2.5 ps of hold and the IHP pair 1.4 ps of setup
  against release 1.1 (section 6).
