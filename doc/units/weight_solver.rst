.. ==========================================================================
.. weight_solver.rst
.. Weight solver unit section
.. ==========================================================================

Weight solver
=============

1 Function
----------

The weight solver captures a snapshot of R and z from the QR array's write-back
bus for the opening symbols, solves R w = z by back-substitution and holds the
pending and active weight sets. The active set drives the combiner. The arithmetic
of the solve is defined by the specification's section on back-substitution. This
section describes how the solver carries it out.

One complex multiplier of 24 x 21 bits in two pipeline stages forms every product,
both r\ :sub:`ij` w\ :sub:`j` and acc\ :sub:`t` u. A sequential restoring division
forms the reciprocals. A static schedule runs every solve in exactly 48 cycles,
whatever the data, floored diagonals included.

2 Ports
-------

The module ``irc_weight_solver`` has the parameter ``ROTATORS`` (1 or 2), which
selects the schedule's order of the snapshot writes, and the ports in the
following table. Every port is synchronous to ``clk``.

.. table:: Ports of ``irc_weight_solver``

   ===================  =========  ===========  ==================================================
   Port                 Direction  Width        Description
   ===================  =========  ===========  ==================================================
   ``clk``              in         1            Core clock
   ``rst``              in         1            Synchronous reset, active high
   ``scan_en``          in         1            Test enable of the solver's clock gates
   ``wb_valid``         in         1            The write-back bus carries an entry
   ``wb_entry``         in         4            Index of the entry, 0 to 13 (table below)
   ``wb_re``            in         20           Real part of the entry
   ``wb_im``            in         20           Imaginary part of the entry
   ``wb_snap``          in         1            The write belongs to the row of an opening symbol
   ``floor``            in         19           Floor of r\ :sub:`ii`, unsigned
   ``opening_strobe``   in         1            Pulse at an opening symbol (section 5)
   ``publish_strobe``   in         1            Pulse at a publication symbol (section 5)
   ``restart``          in         1            Pulse at the restart point (section 5)
   ``weights``          out        4 x 2 x 18   Active set, ``weights[i-1][0]`` is Re w\ :sub:`i`
                                                and ``weights[i-1][1]`` is Im w\ :sub:`i`
   ``floor_hit_pulse``  out        1            One cycle for every floored diagonal
   ``published_pulse``  out        1            One cycle for every published set
   ``busy``             out        1            A solve is in progress
   ===================  =========  ===========  ==================================================

``weights``, ``floor_hit_pulse``, ``published_pulse`` and ``busy`` come straight
from flops. The core holds the sticky ``FLOOR_HIT`` flag and counts published sets.
A set is valid from its ``published_pulse`` until the next restart or reset.

3 Snapshot
----------

3.1 Capture
~~~~~~~~~~~

The write-back bus is registered at the solver's input, so an entry reaches the
bank one cycle after it is on the bus. A cycle with both ``wb_valid`` and
``wb_snap`` high writes the entry named by ``wb_entry``. The entries are numbered
as in the following table.

.. table:: Entry index on the write-back bus

   =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
   0      1      2      3      4      5      6      7      8      9      10     11     12     13
   =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
   r11    r12    r13    r14    z1     r22    r23    r24    z2     r33    r34    z3     r44    z4
   =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Only the real part of a diagonal entry is used. Every opening row writes each
entry exactly once, in the order of the QR array's schedule, and indices 14 and
15 never appear with ``wb_snap``. The schedule package gives that order as the
first entry (``QR_WB_FIRST``) and the entry written just before each other one
(``QR_WB_PREVIOUS``). The first entry is r11 in both configurations. With two
rotation engines z3 is written before r34, and otherwise the entries come in
index order.

A mask of 14 bits records the entries captured, and the snapshot is complete when
every bit is set. A write reaches the bank only in the following cases.

- The first entry, when the mask is empty and ``busy`` is low. It starts a
  capture, and ``floor`` is latched for its solve in the cycle after that write
  is on the bus.
- Any other entry, when its own bit is clear and the bit of the entry before it
  is set.

Every other snapshot write is ignored. The sequencer lets one opening row at a
time carry ``wb_snap``, so the marked writes of two rows never overlap in time
and a capture holds the entries of one row only. A marked row whose first
entry is ignored has all its entries ignored, so it takes no snapshot, and a
complete snapshot is never replaced while it waits for the pending register.
The mask is cleared when a solve starts, on ``restart`` and on ``rst``.

A row that entered the array before a restart can still start a capture after
the restart's ``restart`` pulse. With frames that are a multiple of 64 symbols
such a row has written its last entry long before, since opening rows are 32
symbols apart. After a frame of another length it can be solved and its set
published after the restart, which the specification allows, since such
frames are not defined to the bit.

3.2 Overlap assertion
~~~~~~~~~~~~~~~~~~~~~

The solver reads the bank and the latched floor during the whole solve. The
assertion ``snapshot_overlap`` fails when a write reaches the bank while ``busy``
is high, in the cycle in which a solve starts, or while the snapshot is complete.
The capture rule of section 3.1 holds such writes off, so the assertion checks
that rule. The last read of the bank is in step 37 of the schedule, so the
assertion is 10 cycles stricter than the reads require.

3.3 Clock gates
~~~~~~~~~~~~~~~

Each of the 14 bank entries has its own clock gate, enabled by its write. Each of
the four pending weights has one, enabled by its rounding step, and the active set
has one, enabled by a publication, ``restart`` or ``rst``. All 19 gates take
``scan_en`` as their test enable. These registers therefore have no enable
multiplexers.

4 Solve
-------

4.1 Start and length
~~~~~~~~~~~~~~~~~~~~

A solve starts in a cycle in which the snapshot is complete, the pending register
is empty, no solve runs and ``restart`` is low. ``busy`` rises in the next cycle
and stays high for exactly 48 cycles. The following table gives the cycles of a
solve whose last snapshot write is on the bus in cycle c and which finds the
pending register empty.

.. table:: Cycles of one solve

   ===========================================  ================
   Event                                        Cycle
   ===========================================  ================
   Last snapshot write on the bus               c
   Last entry written into the bank             c + 1
   Snapshot complete, solve starts              c + 2
   ``busy`` high                                c + 3 to c + 50
   Result pending, first strobe that takes it   c + 51
   ===========================================  ================

When the pending register is full as the snapshot completes, the solve waits for
the publication strobe. With the strobe in cycle t, ``busy`` is high from t + 2.

4.2 Datapath
~~~~~~~~~~~~

The datapath is a pipeline of four stages around the multiplier, described in the
following table.

.. table:: Solver pipeline

   =====  ==========================  ============================================================
   Stage  Name                        Work
   =====  ==========================  ============================================================
   1      Operand select              Entry or acc\ :sub:`t` into operand a, w\ :sub:`j` or u into
                                      operand b, normalisation of the accumulator
   2      Partial products            a b\ :sub:`low` and a b\ :sub:`high` for each of the four
                                      real products, b split at bit 11
   3      Sum                         Complex combination of the eight partial products, 44 bits
   4      Accumulate or round         acc - p, or the rounded and saturated weight into the pending
                                      register
   =====  ==========================  ============================================================

The accumulator holds 40 bits per component. Its value is bounded by
2\ :sup:`31` + 3 x 2\ :sup:`37`, which is below 2\ :sup:`39`, so 40 bits are exact.
The product holds 44 bits, which is exact because the largest product is
acc\ :sub:`t` u, below 2\ :sup:`43`.

The imaginary part of operand b is zero in the products acc\ :sub:`t` u, the only
products in which operand a has 24 bits. In the products r\ :sub:`ij` w\ :sub:`j`,
operand a has 20 bits and operand b 18 bits. The two real products that take the
imaginary part of b are therefore 20 x 18 bits, and the other two are 24 x 21
bits.

The normalisation forms sat24((acc << 5) >>> (e - 1)), one right shift of 0 to 18
places that equals both cases of the definition of acc\ :sub:`t`. The rounding
forms (p >>> 25) + p[24], which equals (p + 2\ :sup:`24`) >>> 25.

4.3 Reciprocal
~~~~~~~~~~~~~~

In the setup cycle of a row, r\ :sub:`ii` is normalised to m by five conditional
shifts of 16, 8, 4, 2 and 1 places, which also give e. The same cycle compares
r\ :sub:`ii` with the latched floor. The dividend 2\ :sup:`38` - 1 begins with 18
ones, which form a value below every m, so the remainder starts at
2\ :sup:`18` - 1 and 20 quotient bits remain. Two restoring steps a cycle give
them in 10 cycles. The quotient register then holds u until the final product of
that row takes it.

4.4 Schedule
~~~~~~~~~~~~

The solve runs in periods of 11 cycles, one setup cycle and ten division cycles,
because the division is the longest chain. Step s of the solve is period
floor(s / 11) and phase s mod 11. The following table gives every action of the
schedule. A product issued in phase n is subtracted or rounded in phase n + 3.

.. table:: Schedule of one solve

   ======  =====  =====================================================================
   Period  Phase  Action
   ======  =====  =====================================================================
   0       0      Setup of r44, acc = z4 << 12
   0       1-10   Division for u4
   1       0      Product acc\ :sub:`t` u4, setup of r33, acc = z3 << 12
   1       1-10   Division for u3
   1       3      w4 into the pending register
   1       4      Product r34 w4
   1       7      acc = acc - r34 w4
   2       0      Product acc\ :sub:`t` u3, setup of r22, acc = z2 << 12
   2       1      Product r24 w4
   2       1-10   Division for u2
   2       3      w3 into the pending register
   2       4      Product r23 w3, acc = acc - r24 w4
   2       7      acc = acc - r23 w3
   3       0      Product acc\ :sub:`t` u2, setup of r11, acc = z1 << 12
   3       1      Product r14 w4
   3       1-10   Division for u1
   3       2      Product r13 w3
   3       3      w2 into the pending register
   3       4      Product r12 w2, acc = acc - r14 w4
   3       5      acc = acc - r13 w3
   3       7      acc = acc - r12 w2
   4       0      Product acc\ :sub:`t` u1
   4       3      w1 into the pending register, result pending, end of the solve
   ======  =====  =====================================================================

In phase 0 the normalisation reads the accumulator of the row that ends, while the
same edge loads z of the next row. The setup and the quotient register of the next
division are written at the same edge at which the final product takes the current
e and u.

4.5 Floor
~~~~~~~~~

A diagonal that is not positive or lies below the latched floor is marked in its
setup cycle. Its weight is written as zero in its rounding step, and
``floor_hit_pulse`` is high in the following cycle. The schedule does not change,
and the later rows use the zero weight.

5 Publication and restart
-------------------------

The effect of the two strobes and the reset is given in the following table, for a
pulse in cycle t.

.. table:: Strobes

   ===================================  ================================================================
   Input in cycle t                     Effect
   ===================================  ================================================================
   ``publish_strobe``, set pending      ``weights`` is the pending set from t + 1, ``published_pulse``
                                        is high in t + 1, the pending register is empty from t + 1
   ``publish_strobe``, nothing pending  None
   ``restart``                          ``weights`` is zero from t + 1, the pending register is emptied,
                                        a solve in progress ends with ``busy`` low from t + 1, and the
                                        snapshot mask is cleared
   ``rst``                              As ``restart``
   ===================================  ================================================================

A restart takes precedence over a publication in the same cycle. The two never
meet in the block, because their symbols are 16 apart.

The core pulses ``publish_strobe`` in the cycle in which a symbol with
sym_index mod 32 = 16 is presented to the combiner with ``sym_valid``. The
combiner reads the weights in the second to fifth cycles after ``sym_valid``, so
that symbol is the first one combined with the new set, and the symbol before it
read its last weight at least three cycles before the change. ``restart`` is
pulsed in the same way at the opening symbol of the restart point, which is
therefore combined with zero weights.

A set that becomes pending in the cycle of a strobe, or later, waits for the next
publication symbol. The first solve after a restart finds the pending register
empty. Its set is in force from symbol n\ :sub:`0` + 48, as the specification
requires, only if its last snapshot write is on the bus no earlier than 50 cycles
before the strobe of symbol n\ :sub:`0` + 16. The array's latency from the
opening row to its last write must meet this.

6 Synthesis
-----------

The solver was synthesized alone at the slow corner of each kit, with the
project's synthesis settings and ideal clocks. The following table gives the
results, which are estimates before placement.

.. table:: Synthesis of ``irc_weight_solver`` alone

   ==========  =========  =======  =========  ===========  ==============  ===========================
   Kit         Clock      Cells    Registers  Clock gates  Area            Latest path
   ==========  =========  =======  =========  ===========  ==============  ===========================
   ASAP7       1,000 ps   7,675    1,433      19           1,152 um2       Met, stage 3 of the
                                                                           multiplier
   ASAP7       800 ps     8,105    1,433      19           1,193 um2       Met, stage 2, 18% SLVT
   IHP SG13G2  5.208 ns   13,206   1,433      19           181,600 um2     Met with 0.07 ns to spare,
                                                                           stage 2
   ==========  =========  =======  =========  ===========  ==============  ===========================

The snapshot bank holds 560 of the registers, the two weight sets 288 and the
multiplier's inner stages 346. The solver also meets an 800 ps clock on ASAP7, so
every stage holds less than 800 ps of logic. On IHP the multiplier's partial
products are the limiting stage.

7 Verification
--------------

The unit testbench lies in ``tests/unit/solver`` and runs with
``make -C tests/unit/solver``. A Python reference of the solve
(``solver_ref.py``) is cross-checked against the project model on 4,029 snapshots.
``gen_vectors.py`` writes 429 snapshots with their expected weights and floor hits
into the build folder. They hold 29 directed cases and 400 random ones, and the
following table gives their content.

.. table:: Content of the snapshots

   ==========================  ===============================================================
   Class                       Content
   ==========================  ===============================================================
   Directed                    r\ :sub:`ii` = 1 with full-scale and zero z, full-scale R of both
                               signs, every diagonal below the floor, the largest floor, the zero
                               snapshot, every bit length of r\ :sub:`ii` from 1 to 19
   Conditioned                 Off-diagonals within a quarter of the diagonal and z = R w for a
                               small w, so that no value saturates
   Random                      Diagonals of 1, full scale, the floor, the floor less 1, zero,
                               negative and small, other entries up to full scale
   ==========================  ===============================================================

The generator checks that the cases reach each of these paths: a floored diagonal,
a zero and a negative diagonal, e < 6, e = 19, acc\ :sub:`t` saturated, a saturated
weight, and zero, negative and positive accumulators.

The testbench acts as the core. Each snapshot is written in its own period of 256
cycles, in random order between writes without ``wb_snap`` and idle cycles with
random data, and ``publish_strobe`` is pulsed in cycle 128. The periods vary as
described in the following table.

.. table:: Periods of the testbench

   ==================================  ==============================================================
   Period                              Purpose
   ==================================  ==============================================================
   Writes in cycles 24 to 99           The complete snapshot waits for the strobe
   Writes in cycles 136 to 199         The solve starts at once
   Writes in cycles 200 to 249         The solve runs into the next period's restart and ends there
   ``restart`` in cycle 0              Active and pending sets cleared
   ``rst`` in cycles 0 to 15           Reset in traffic
   ``restart`` in cycle 110            A complete snapshot that waits is discarded
   Strobe left out, then writes in     A new opening row replaces a waiting snapshot, and the
   cycles 110 to 169                   strobe falls in the middle of its writes
   ==================================  ==============================================================

The floor input is replaced by random values two cycles after each first snapshot
write, so a floor that is not latched shows. In every cycle the testbench compares
``weights`` with the expected set and ``published_pulse`` with its expected value.
It checks the cycle at which each solve starts, that it lasts 48 cycles, and the
number of floor hits of each solve, and it flags any unknown control output.

Two runs must fail, and ``make`` checks that they do. One writes a snapshot entry
during a solve and must stop on ``snapshot_overlap``. The other changes one
expected weight and must report a mismatch. The following table gives the results.

.. table:: Results of the unit tests

   =====================================================  =========================================
   Check                                                  Result
   =====================================================  =========================================
   Lint of the RTL, all warnings                          Clean
   Reference against the project model, 4,029 snapshots   0 mismatches
   Testbench in Verilator, seeds 1 to 9 and 11 to 16      Pass, 429 snapshots a run, 0.2 s
   Testbench in the four-state simulator, seeds 1 to 8    Pass
   Run with a snapshot write during a solve               Fails on ``snapshot_overlap``, as required
   Run with a wrong expected weight                       Fails with a mismatch, as required
   =====================================================  =========================================

The scan path and the kits' clock gate cells were not simulated in the unit
testbench, which uses the behavioural model of the clock gate.
