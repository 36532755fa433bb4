.. ==========================================================================
.. spec.rst
.. Loches-IRC block specification
.. ==========================================================================

==============================
Loches-IRC block specification
==============================

1. Design
=========

Loches-IRC is a two-branch interference-rejection diversity combiner. Each
symbol, it forms a complex regressor from two T/2 taps of each branch,
combines the branches with a weight vector, decides the symbol, and feeds the
conjugated regressor and reference to a Givens QR update of the exponentially
weighted least-squares problem. Every 32 symbols the triangular factor is
solved by back-substitution for new weights. The block is a logic-only macro
with no SRAM, built to be arrayed in a row. A 96-bit soft-decision bus from the
demodulator to the FEC decoder passes through every instance, which registers
it exactly once.

One RTL serves both products. The following table gives the products and their
clocks.

.. table:: Products

   ============================  ==========  =========  ===========  =============  ==============  ===========
   Product                       Kit         Instances  Symbol rate  ``clk``        ``reg_clk``     Scan shift
   ============================  ==========  =========  ===========  =============  ==============  ===========
   Nodal microwave receiver      ASAP7       8          125 MBd      1.000 GHz      500 MHz         100 MHz
   Four-carrier link modem       IHP SG13G2  4          24 MBd       192 MHz        96 MHz          25 MHz
   ============================  ==========  =========  ===========  =============  ==============  ===========

All rates below are counted in ``clk`` cycles. A symbol lasts 8 cycles, and
each branch delivers one sample every 4 cycles. The ports and registers are
specified in the Loches-IRC interface specification.

2. Units
========

The block contains the units listed below. Each module is in its own file, and
the unit sections of this document give their internal structure.

.. table:: Units

   ====================================  ==============================================  =================================
   Unit                                  Modules                                         Function
   ====================================  ==============================================  =================================
   Branch deskew and regressor builder   ``irc_deskew``, ``irc_regressor``               Marker alignment, x(n), symbol issue
   Givens QR update array                ``irc_qr_array``, ``irc_cordic_vector``,        R bank, one vectoring and
                                         ``irc_cordic_rotate``                           ``ROTATORS`` rotation engines
   Array sequencer                       ``irc_sequencer``                               Static modulo schedule
   Weight solver                         ``irc_weight_solver``                           Snapshot, back-substitution,
                                                                                         weight sets
   Combining filter and slicer           ``irc_combiner``, ``irc_slicer``                y = w\ :sup:`H` x, decision,
                                                                                         pilot reference
   AXI4-Lite register file               ``irc_axil_regs``, ``irc_core_ctrl``            Registers, commands, counters
   Pass-through and output               ``irc_passthrough``, ``irc_out_fifo``           97-bit stage, 4-entry FIFO
   Wrappers                              ``irc_clock_gate``, ``irc_reset_sync``          Clock gates, reset synchronizers
   ====================================  ==============================================  =================================

``ROTATORS`` sets the array's size. It takes the value 1 or 2, which gives an
initiation interval (II) of 32 or 16 cycles. The value 3 of the plan is not
offered, because with absorption defined by symbol number (section 3.4) an II
of 14 cycles cannot absorb more than one row in two symbols without a queue,
and then gives no throughput over 2.

The value was set from the first synthesis of the whole block at the slow
corner, to come nearest each product's planned size. One value cannot serve
both, so each product's design file sets it by the define ``IRC_ROTATORS``.
The cell counts of that synthesis are given in the following table.

.. table:: Synthesized cells by rotator count, first synthesis

   ==========  ============  ============  ============  ========
   Product     Planned       1 rotator     2 rotators    Chosen
   ==========  ============  ============  ============  ========
   ASAP7       46,000        34,738        40,943        2
   IHP         30,000        52,328        62,525        1
   ==========  ============  ============  ============  ========

With the constraints of layout run 17 the frozen RTL synthesized to 41,716
cells on ASAP7 with two engines and 51,167 on IHP with one. A trial synthesis of ASAP7 with one engine gives
34,216, so IHP needs 1.5 times the cells of ASAP7 for the same logic. The IHP
kit has no full or half adder, and its widest AND-OR cell takes five inputs
against eight on ASAP7, so the CORDIC engines, the solver's multiplier and the
combiner take about 13,600 more cells than on ASAP7. Layout then adds 3,550
cells on ASAP7 and 8,606 on IHP. The IHP kit limits every output to 8 loads,
and 4,617 of its added cells buffer the nets with the most loads: the clock
trees (1,512 buffers), the scan enable (1,925) and the tie cells that hold the
reset pins of the kit's flops high (1,180). The rest are port buffers, repair
buffers, rewritten logic and hold cells, less the synthesis cells that repair
removes. With the clock margin and scan enable budget of runs 32 to 35 the
same RTL synthesizes to 40,480 and 51,115 cells, and layout adds about 4,200
and 10,100, most of the difference in hold repair between the two clocks. The
cells of each product are given in the following table, fill, decap, tap
cells and antenna diodes aside.

.. table:: Cells of each product

   ==========  ============  ============  ============  ============
   Product     Planned       Synthesized   Added by      Placed and
                                           layout        routed
   ==========  ============  ============  ============  ============
   ASAP7, r17  46,000        41,716        3,550         45,266
   IHP, r17    30,000        51,167        8,606         59,773
   ASAP7, r32  46,000        40,480        4,177         44,657
   IHP, r35    30,000        51,115        10,113        61,228
   ==========  ============  ============  ============  ============

The IHP block is therefore about twice its plan. Sign-off counts 61,228
cells on it in run 35, its antenna diodes included. The IHP block also holds
23,413 decap cells in its row gaps, which lift Activ over the kit's minimum
density (Loches-IRC integration notes, section 8 Fill and density). Sign-off's size check counts
49,474 cells of the synthesized netlist, buffers and ties aside, against its
bar of 1.5 times the locked size of 60,000.

The unit ``irc_error_power`` sums the squared decision error of each pilot
period from the slicer's registered output and reference, and the register
file reads it at ERROR_POWER (Loches-IRC interface specification, section
7.5). It sits in band S2 beside the slicer.

3. Data flow
============

3.1 Samples and frames
----------------------

A branch sample carries a 12-bit I and a 12-bit Q part in two's complement.
The sample whose ``tuser`` is 1 is the first T/2 sample of symbol 0 of a frame.
Frames must hold a multiple of 64 symbols, because the pilot index runs modulo
64 and the solve period modulo 32. Results for other frame lengths are still
well formed, but are not defined to the bit.

3.2 Deskew
----------

Each branch has a 16-entry sample FIFO. Before alignment, a branch discards its
samples until it sees a marker, which it then holds at the head of its FIFO.
When both heads are markers, the branches are aligned and are read in lockstep,
one pair of samples at a time.

The skew between the branches may be up to 8 samples. Before alignment, when
one branch holds its marker and the other has not delivered its own within 8
further samples, the leading FIFO is emptied and both branches search again.
While aligned, a branch that stops delivering is waited for, and the other
branch's FIFO fills until its ``tready`` falls. Both FIFOs are emptied and
both branches search again when, while aligned, both heads hold a sample and
only one is a marker. Markers of the same frame are so paired after a reset
that ends between them, and a skew of 9 samples or more never aligns. The
``aligned`` status bit shows the state.

3.3 Regressor and symbol issue
------------------------------

Symbol n of a frame (n = 0 at the marker) has the regressor
x(n) = [s\ :sub:`0`\ (2n), s\ :sub:`0`\ (2n+1), s\ :sub:`1`\ (2n), s\ :sub:`1`\ (2n+1)],
where s\ :sub:`b`\ (t) is sample t of branch b counted from the marker. The
symbol index is n modulo 64. A symbol with an index that is a multiple of 32 is
an opening symbol, and one whose index is 16 modulo 32 is a publication symbol.

At most one symbol enters the combiner every 8 cycles, and only when the output
FIFO has room for it, counted with the symbols already in flight. Nothing stalls
inside the symbol pipeline, so every later step is a fixed function of the
symbol sequence.

3.4 Absorption
--------------

The array absorbs the rows of symbols selected by index, as the following table
shows. The selection does not depend on the cycle at which a symbol arrives, so
the same samples give the same R and outputs whatever the stalls.

.. table:: Absorbed rows

   ============  ===========  ==========================  ==========================
   ``ROTATORS``  II (cycles)  Rows absorbed               Rotation slots per row
   ============  ===========  ==========================  ==========================
   1             32           index modulo 4 is 0         32 for 30 rotations
   2             16           index modulo 2 is 0         32 for 30 rotations
   ============  ===========  ==========================  ==========================

A selected row waits in a one-entry buffer for the array's next slot. A row that
finds the buffer full is dropped and counted in ``ROWS_DROPPED``. With frames
that are a multiple of 64 symbols a selected row never finds the buffer full.
Otherwise two selected rows can come one symbol apart and the second is dropped.
A restart whose opening row is dropped keeps R and takes no snapshot at that
opening.

4. Arithmetic
=============

4.1 Combiner
------------

The combiner forms y(n) = w\ :sup:`H` x(n) = sum over i of conj(w\ :sub:`i`) x\ :sub:`i`.
Weight components are 18-bit signed with 12 fraction bits. The products and the
sum are exact, and each component of the sum is divided by 2\ :sup:`12`, rounded
half to even and saturated to 16 bits. That value, y16, is the output symbol.

4.2 Slicer and reference
------------------------

For square M-QAM with L = sqrt(M) levels a component (L = 2, 4, 8 or 16) and a
level step S = 2048 / L, the decision of a component y is

   m = clamp(floor(y / 2S) + L/2, 0, L - 1), decision = (2m + 1 - L) S.

In acquisition the reference is taken from the pilot table. Entry
p = pilot[index] gives the real part -1024 when bit 0 is set and +1024
otherwise, and the imaginary part from bit 1 alike. Entry 0 belongs to the
symbol that holds the frame marker, and a restart does not move the index. In
tracking the reference is the decision of y16.

The row offered to the array is
a = [conj(x\ :sub:`1`), conj(x\ :sub:`2`), conj(x\ :sub:`3`), conj(x\ :sub:`4`), conj(d)],
with 20-bit components. The conjugates make R w = z solve for the w that the
combiner applies as w\ :sup:`H` x.

4.3 CORDIC operations
---------------------

Every operation of the array uses one arithmetic. A 20-bit component v enters
as the 24-bit value V = 4v, with two fraction bits. The following table gives
each step, in the order of the pipeline.

.. table:: CORDIC steps

   ==================  ============================================================  ==========================
   Step                Definition                                                    Rounding
   ==================  ============================================================  ==========================
   Forgetting scale    scale(V) = V - ((V + 2\ :sup:`k-1`) >>> k), R operands only   round half up
   Quadrant step       if X < 0 then X, Y = -X, -Y, and q = 1 (first vectoring)      exact
   Iteration t         s = 0: X' = X + (Y >>> t), Y' = Y - (X >>> t)                 arithmetic-shift truncation
                       s = 1: X' = X - (Y >>> t), Y' = Y + (X >>> t)
   Gain correction     G(V) = (39797 V + 2\ :sup:`15`) >>> 16                        round half up
   Output              sat20(G(V) / 4, ties to even)                                 half to even, saturate
   ==================  ============================================================  ==========================

There are 16 iterations, t = 0 to 15. A vectoring operation sets s\ :sub:`t` to the
sign of Y before iteration t and returns the output of X. A rotation applies given
direction bits and returns both outputs. Sixteen iterations turn a vector by at
most 99.88 degrees, so the first vectoring of a row starts with the quadrant step,
and the rotations that use its directions negate their operand first when q is 1.
Directions pass between engines as 17 bits {q, s\ :sub:`15` .. s\ :sub:`0`}, never
as angles. The forgetting factor is 1 - 2\ :sup:`-k` with k from 3 to 10. The
constant 39797 is 2\ :sup:`16` / K rounded, with K = 1.646760. The 24-bit
datapath does not overflow for 20-bit operands.

4.4 Row update
--------------

R holds the upper triangle r\ :sub:`ij` (i <= j <= 4) and the reference column
z\ :sub:`i` = r\ :sub:`i5`, 14 complex entries with 20-bit components. The
diagonal is real. Row i = 1 to 4 of the update takes the current elements
a\ :sub:`i` to a\ :sub:`5` and performs the following steps.

#. Vector (Re a\ :sub:`i`, Im a\ :sub:`i`) with the quadrant step. This gives
   m\ :sub:`i` and the phase directions P\ :sub:`i`.
#. Rotate each later element (Re a\ :sub:`j`, Im a\ :sub:`j`), j > i, by P\ :sub:`i`
   to give a'\ :sub:`j`.
#. Vector (scale(r\ :sub:`ii`), m\ :sub:`i`). The output is the new r\ :sub:`ii`,
   and the directions are the Givens directions G\ :sub:`i`.
#. For each j > i, rotate (scale(Re r\ :sub:`ij`), Re a'\ :sub:`j`) and
   (scale(Im r\ :sub:`ij`), Im a'\ :sub:`j`) by G\ :sub:`i`. The X outputs are the new
   R components and the Y outputs are the elements a''\ :sub:`j` of row i + 1.

A row so takes 2 vectorings and 3(5 - i) rotations, 8 and 30 for the four rows.
Each R component is read once and written once for each absorbed row. The first
absorbed row after a restart takes R\ :sub:`init` in place of R, with delta on the
diagonal and zero elsewhere, and is scaled as usual.

4.5 Pipeline and recursion
--------------------------

Every engine has the same 13-stage pipeline. An entry read in cycle t is written
at the end of cycle t + 12 and can be read again in cycle t + 13, so the R
recursion takes 13 cycles, one under the limit of 14. The following table gives
the stages.

.. table:: Engine pipeline

   ======  ================================================================
   Stages  Step
   ======  ================================================================
   1       Operand select from the R bank and the operand buffers
   1       Forgetting scale, or the quadrant step of a first vectoring
   8       16 iterations, two a stage
   2       Gain correction
   1       Round, saturate and write back
   ======  ================================================================

The schedule itself, the operand buffers and the reservation table are given in
the QR array's unit section.

5. Solve and publication
========================

5.1 Snapshot
------------

Rows overlap in the array, so no clock edge sees a consistent R. Each snapshot
entry is therefore captured from the write-back bus when it is written for the
row of an opening symbol. A row writes its 14 entries in a fixed order, over 163
cycles with two rotation engines and 182 cycles with one. Only one opening row
at a time carries the snapshot. An opening row that enters the array while an
earlier one is still in it carries none. A capture starts with the first entry
of the row that carries the snapshot, and only while no snapshot is waiting or
being solved. It then takes each later entry right after the entry before it
in that order. When all 14 entries are captured, the snapshot is complete.

An opening row that is dropped (section 3.4), that carries no snapshot, or
whose first entry finds a snapshot waiting for the pending register or being
solved, takes no snapshot, and its opening gives no weight set. With frames
that are a multiple of 64 symbols, every opening row finds the array and the
solver free. After a frame of another length an opening row can be dropped,
come while the previous one is still in the array, or find a snapshot waiting
or solved, and it is then left out. Once the frames are a multiple of 64
symbols again, at most two publication symbols pass without a new set, and
from the second frame of 64 symbols on a set is published at every
publication symbol.

5.2 Back-substitution
---------------------

The solver starts when the snapshot is complete and its pending weight set is
empty. It computes w\ :sub:`4` down to w\ :sub:`1`. The following table gives
the arithmetic of one weight.

.. table:: Solve of one weight

   ==============  =========================================================================
   Quantity        Definition
   ==============  =========================================================================
   acc             (z\ :sub:`i` << 12) - sum over j > i of r\ :sub:`ij` w\ :sub:`j`, exact
   e               bit length of r\ :sub:`ii` (1 to 19)
   m               r\ :sub:`ii` << (19 - e), in [2\ :sup:`18`, 2\ :sup:`19`)
   u               floor((2\ :sup:`38` - 1) / m), in [2\ :sup:`19`, 2\ :sup:`20`)
   acc\ :sub:`t`   sat24(acc >>> (e - 6)), or sat24(acc << (6 - e)) when e < 6
   w\ :sub:`i`     sat18((acc\ :sub:`t` u + 2\ :sup:`24`) >>> 25), each component
   ==============  =========================================================================

When r\ :sub:`ii` is not positive or lies below the programmed floor, w\ :sub:`i`
is set to zero, the sticky ``FLOOR_HIT`` flag is set, and the back-substitution
goes on for the other weights. The combiner then continues on the remaining
branch when one branch fails. The reciprocal u is formed by a sequential
restoring division, and one complex multiplier serves all products.

The truncation of the CORDIC iterations adds a few LSB to every vectoring, so
the diagonal of a silent branch does not decay to zero. It settles at an idle
level that depends on k, and the floor must be set above that level for the k
in use to detect a lost branch. The idle levels measured with the model are
given in the following table.

.. table:: Idle level of r\ :sub:`ii` with zero input

   ===  ====  ====  ====  ====  ====  ====  ====  ==========================
   k    3     4     5     6     7     8     9     10
   ===  ====  ====  ====  ====  ====  ====  ====  ==========================
   r    18    34    56    119   238   472   938   no decay from delta 1024
   ===  ====  ====  ====  ====  ====  ====  ====  ==========================

The reset value of the floor (16) lies below every idle level, so software
sets the floor for its k.

5.3 Publication
---------------

The result waits in the pending register. At each publication symbol a pending
set becomes the active set, from that symbol on, and the pending register
empties. The weights solved from opening symbol n\ :sub:`0` are so in force from
symbol n\ :sub:`0` + 48 when the frames are a multiple of 64 symbols, and can
come into force later after a frame of another length. An opening that takes
no snapshot (section 5.1) adds no set, and the active set stays in force
until the next set is published. No snapshot entry is written while a
snapshot waits or is solved, which an assertion checks.

6. Configuration, restart and mode
==================================

The core samples the forgetting parameter k, the QAM order, the floor and the
mode at every opening symbol. Each then applies from that symbol on, k to the
rows, the QAM order and mode to the slicing, and the floor to the solve of that
opening's snapshot. A register write so takes effect at a symbol that does not
depend on the write's cycle, as long as it lies away from an opening symbol.

A restart takes effect at the next opening symbol after the command. That
symbol's row uses R\ :sub:`init`, the active and pending weights are cleared for
that symbol on, a solve in progress is abandoned, and the mode returns to
acquisition. Tracking starts only by command, at the next opening symbol. A core
reset restarts the adaptation at the first symbol after realignment, which is
symbol 0 of a frame. A pilot write changes the table at once.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

``clk`` and ``reg_clk`` are inputs from the chip. ``reg_clk`` is half the core
clock, and its rising edges coincide with every other rising edge of ``clk``.
Both are created as clocks on their ports and are timed together. Paths between
them are ordinary synchronous paths of one core period, so the block holds no
synchronizer between them. Core events are counted in the core domain, and the
register file only reads them. A command strobe from the register domain lasts
one ``reg_clk`` cycle, two core cycles, and the core acts on its rising edge, so
it acts once. The largest arrival difference between the two clocks at the
block's ports that the chip may allow is given in the constraints section.

7.2 Resets
----------

Each domain has its own active-low reset, ``rst_n`` for the core and
``reg_rst_n`` for the register domain. Both assertion and release pass through a
two-flop synchronizer without an asynchronous clear, so logic that is still
running sees the reset change only after a clock edge. Registers use the
synchronized reset synchronously. Handshake outputs are the AND of their register
and the inverted synchronized reset, both flip-flops of one clock, so they fall
right after the first edge of the reset and no port accepts a transfer while the
logic behind it is in reset. In ``scan_mode`` the reset port also acts on its
domain directly, beside the synchronizer, so that a tester controls the reset
from the pin. The pass-through register has no reset, so the row's bus keeps
flowing while one instance's core is reset.

The following table gives each reset's minimum length and effect.

.. table:: Resets

   ===============  ================================  ===========================================================
   Reset            Minimum length                    Effect of this reset alone
   ===============  ================================  ===========================================================
   ``rst_n``        16 ``clk`` cycles                 Core state, FIFOs, counters and flags cleared. The stream
                                                      realigns at the next markers and the adaptation restarts.
                                                      Registers keep their values. Core counters read 0.
   ``reg_rst_n``    8 ``reg_clk`` cycles              Registers, pilot table and AXI4-Lite state return to reset
                                                      values. The core goes on and takes the reset configuration
                                                      at its next opening symbol. No command is created.
   ===============  ================================  ===========================================================

The lengths cover the two synchronizer stages, the clearing of every valid bit of
the pipelines, and an AXI4-Lite handshake in progress.

7.3 Modes
---------

The timing modes are ``func`` and ``shift``. In ``func``, ``scan_en`` and
``scan_mode`` are 0. In ``shift`` both are 1 and both clocks run at the shift
period (10 ns on ASAP7, 40 ns on IHP). Capture runs at the functional clock and
is timed by ``func``. Scan is mux-D with 8 chains, whose ports stand in the RTL.
Chain 7 holds the register domain and chains 0 to 6 the core domain, so no chain
crosses clocks. Clock gates take ``scan_en`` on their test enable.

8. Floorplan
============

The floorplan is derived in the floorplan section. Its outline is a rectangle 1.5
times as high as it is wide at 58% utilization. The units are stacked south to
north in the order of the data, with band heights that follow each band's
synthesized cell area. The pass-through crosses the QR array's band at mid-height
on M6 (ASAP7) or Metal5 (IHP), and its register sits at mid-width.

8.1 RTL freeze
--------------

The RTL is frozen at the commit that declares this section. Each block's
outline is fixed from the placed cells and taps of the freeze candidate at 58%
utilization and 1.5 times as high as wide, with the width a whole number of
the pin tracks' grid. The placed areas and outlines are given in the following
table.

.. table:: Outline at RTL freeze

   ==========  ==============  ============================  ============================
   Product     Placed area     Die                           Core
   ==========  ==============  ============================  ============================
   ASAP7       6,671.2 um2     89.424 x 134.190 um,          87.264 x 132.030 um,
                               11,999.8 um2                  11,521.5 um2
   IHP SG13G2  896,442 um2     1,027.680 x 1,542.240 um,     1,012.320 x 1,527.120 um,
                               1,584,929 um2                 1,545,934 um2
   ==========  ==============  ============================  ============================

The die area is a goal of each block's sign-off. A later change of the RTL
needs a reason from a report, a review or a failing test, and is recorded with
that reason. The outline stays as frozen. The later changes are the error
power unit and the VERSION register, which the interface specification
describes, and the snapshot rule of section 5.1, which mends a capture that
mixed two opening rows after a frame of another length. Release 1.3 places
them in the frozen outline at the utilization that the floorplan section
gives.

9. Unit sections
================

.. include:: units/stream.rst
.. include:: units/qr_array.rst
.. include:: units/weight_solver.rst
