Givens QR update array
======================

1 Function
----------

The QR update array holds the triangular factor R of the exponentially weighted
least-squares problem and its reference column, and rotates every absorbed row into
them. The 14 complex entries (r11 to r44 and z1 to z4) have 20-bit components and
are held in flops. The imaginary parts of the four diagonal entries are constant 0
and have no flops. One vectoring CORDIC engine and ``ROTATORS`` rotation engines do
the arithmetic, and a static modulo schedule places every operation of a row on
them. The arithmetic of one row is defined by the specification's section on the QR
update of one absorbed row. This section describes how the array carries it out.

``ROTATORS`` is 1 or 2 and sets the initiation interval II, the number of cycles
between the starts of two rows.

========  ===========  ===================  ===================
ROTATORS  II (cycles)  Rows absorbed        Rotation slots
========  ===========  ===================  ===================
1         32           sym_index mod 4 = 0  32 for 30 rotations
2         16           sym_index mod 2 = 0  32 for 30 rotations
========  ===========  ===================  ===================

2 Ports
-------

The module ``irc_qr_array`` has one parameter, ``ROTATORS``, and the ports in the
following table. Every port is synchronous to ``clk``.

==================  =========  ======  ==================================================
Port                Direction  Width   Function
==================  =========  ======  ==================================================
clk                 in         1       Core clock
rst                 in         1       Synchronous reset, active high
row_valid           in         1       A row is offered in this cycle
row_re              in         5 x 20  Real parts of conj(x1) to conj(x4) and conj(d), element j in row_re[j]
row_im              in         5 x 20  Imaginary parts, in the same order
row_index           in         6       sym_index of the row
row_k               in         4       Forgetting parameter k of the row, 3 to 10
row_restart         in         1       The row uses R_init in place of R
delta               in         19      Diagonal of R_init, taken with a restart row
wb_valid            out        1       An entry of R is on the write-back bus
wb_entry            out        4       Entry number, 0 to 13 in the order r11 r12 r13 r14 z1 r22 r23 r24 z2 r33 r34 z3 r44 z4
wb_re               out        20      Real part of the entry
wb_im               out        20      Imaginary part of the entry, 0 for a diagonal entry
wb_snap             out        1       The entry belongs to the opening row that carries the snapshot
absorbed_pulse      out        1       One cycle for every row that starts
dropped_pulse       out        1       One cycle for every pattern row that is dropped
busy                out        1       A row is held or in flight
==================  =========  ======  ==================================================

``row_re`` and ``row_im`` are packed arrays of type ``logic [4:0][19:0]``. Every
output is driven by a flop.

3 Absorption
------------

A row is a pattern row when its ``row_index`` is a multiple of 32 / II. Other rows are
ignored. A pattern row is written into a one-entry holding buffer, with its k, restart
flag and opening flag. The array runs a free slot grid of II cycles from reset, and at
the last cycle of every slot the buffer content starts as a new row and the buffer
empties. A row offered in that last cycle enters the emptied buffer and starts with the
next slot. A pattern row that finds the buffer full in any other cycle is dropped and
``dropped_pulse`` is asserted. Rows at least II cycles apart are never dropped, and
the pattern rows of symbols 8 cycles apart are 16 or 32 cycles apart.

``absorbed_pulse`` is asserted in the first cycle of the slot in which the row starts.
A slot without a row leaves R unchanged, so the forgetting factor applies only to
absorbed rows.

A restart row takes R_init (diagonal ``delta``, every other component 0) in place of
every R operand, and the forgetting scale is still applied to it. ``delta`` is taken
into a register when a restart row enters the holding buffer. The register is shared
by all rows, which is safe because restart rows come at opening symbols, 256 cycles or
more apart, and a row leaves the array within 182 cycles.

4 Engine pipeline
-----------------

Every operation passes the same 13 stages. An operation whose operands are read in
cycle t writes its results at the end of cycle t + 12, so a result can be read again
in cycle t + 13. The stages are given in the following table.

=====  =====================================================  ===========================
Stage  Work                                                   Rounding
=====  =====================================================  ===========================
1      Operand multiplexers into the operand register         none
2      Forgetting scale of an R operand, or the quadrant      round half up (scale)
       step of a first vectoring or of its rotations
3-10   16 iterations, two a stage                             arithmetic-shift truncation
11     Gain correction, two partial sums of the shift-add     none
12     Gain correction, final sum and shift by 16             round half up
13     Round to 20 bits, saturate, write to R or a register   round half to even
=====  =====================================================  ===========================

The datapath is 24 bits wide with two fraction bits. The scale
v - ((v + 2^(k-1)) >>> k) is formed as v + ~(v >>> k) + ~v[k-1], one adder behind
the shifter. The gain constant is applied in canonical signed digits,
39797 = 2^15 + 2^13 + 2^2 + 2^0 - 2^10 - 2^7 - 2^4, with the rounding constant
2^15 folded into the negative sum. The deepest logic is an iteration stage, two
24-bit add-subtract steps whose second direction depends on the sign of the first
result in the vectoring engine.

The vectoring engine runs two kinds of operation. V1 vectors (Re a_i, Im a_i) with the
quadrant step and gives m_i and the phase directions P_i. V2 vectors
(scale(r_ii), m_i) without the quadrant step and gives the new r_ii and the Givens
directions G_i. A rotation engine runs PR operations, the phase rotation of an element
by P_i, and GR operations, the Givens rotation of one component of r_ij against one
component of an element by G_i.

Directions pass as 17 bits {q, s15 .. s0}, never as angles. The vectoring engine
gathers them along its iteration stages and writes the complete word into a direction
register at the end of cycle t + 9, so a rotation that uses it may start in cycle
t + 10. The rotation engine carries the word in its operand register and drops two
bits at every iteration stage.

5 Schedule
----------

Every absorbed row is split into 38 operations, 8 on the vectoring engine and 30 on
the rotation engines. The schedule generator places them once for every value of
``ROTATORS`` by list scheduling modulo II. An operation is placed at the first cycle
at or after its earliest start in which its engine is free modulo II. The earliest
start is 13 cycles after the producer of a data operand and 10 cycles after the
producer of its directions. Every R component is read once and written 12 cycles
later, at the same phase for every row, so the next row reads it II cycles after the
read, at least one cycle after the write. The recursion from read to write-back takes
13 cycles against the limit of 14.

The resulting figures are given in the following table.

=======================================  ==============  ==============
Figure                                   ROTATORS = 1    ROTATORS = 2
=======================================  ==============  ==============
Initiation interval                      32 cycles       16 cycles
Row latency, first read to last write    182 cycles      163 cycles
Rows in flight                           6               11
Data registers (20 bits)                 23              24
Direction registers (17 bits)            4               5
Busy slots of the vectoring engine       8 of 32         8 of 16
Busy slots of the rotation engines       30 of 32        30 of 32
=======================================  ==============  ==============

The generator checks the schedule before it writes it and exits with an error on any
violation. It checks that no engine takes two operations in one phase, that every
operand is read at or after its earliest time, that II is at least 13, that no R
component is written twice in a phase, and it runs the schedule over several
overlapping rows to check that every read of a data register, a direction register
or an R component finds the value of its own row (or of the previous row for R). Its
option ``--inject`` breaks the schedule on purpose and must make it fail.

The reservation table for ``ROTATORS`` = 2 follows. Every cell names the operation
that starts in that phase and, in parentheses, how many slots have passed since its
row started. The write-back column names the entry whose bus select is active in that
phase.

=======  ==============  ==============  ==============  ==============
Phase    Vectoring       Rotator 0       Rotator 1       Write-back    
=======  ==============  ==============  ==============  ==============
0        V1_1 (0)        GRim_24 (4)     GRre_25 (4)     z3 (7)
1        V2_2 (3)        GRim_25 (4)     GRre_34 (6)     r34 (7)
2                        GRim_34 (6)     GRre_35 (6)     z4 (10)
3                        GRim_35 (6)     PR_45 (8)
4        V1_2 (2)        PR_34 (5)       PR_35 (5)       r33 (6)
5                        GRre_45 (9)     GRim_45 (9)     r12 (2)
6                                                        r13 (2)
7        V2_3 (5)        GRre_12 (1)     GRim_12 (1)     r14 (2)
8                        GRre_13 (1)     GRim_13 (1)
9                        GRre_14 (1)     GRim_14 (1)     r44 (8)
10       V1_3 (4)        PR_12 (0)       PR_13 (0)       z1 (2)
11                       PR_14 (0)       PR_15 (0)       r23 (4)
12       V2_4 (7)        GRre_15 (1)     GRim_15 (1)     r11 (1)
13       V2_1 (0)        GRre_23 (3)     GRim_23 (3)     r24 (4)
14                       PR_23 (2)       PR_24 (2)       z2 (4)
15       V1_4 (6)        PR_25 (2)       GRre_24 (3)     r22 (3)
=======  ==============  ==============  ==============  ==============

The reservation table for ``ROTATORS`` = 1 follows, in the same form.

=======  ==============  ==============  ==============
Phase    Vectoring       Rotator 0       Write-back    
=======  ==============  ==============  ==============
0        V1_1 (0)        GRim_23 (2)     r34 (4)
1        V1_4 (4)        GRre_24 (2)
2                        GRim_24 (2)     z3 (4)
3                        GRre_25 (2)
4                        GRim_25 (2)
5        V1_2 (1)        PR_34 (3)       r12 (1)
6                        PR_35 (3)
7                        GRre_45 (5)     r13 (1)
8                        GRim_45 (5)     r33 (3)
9                                        r14 (1)
10                       PR_12 (0)
11                       PR_13 (0)       z1 (1)
12                       PR_14 (0)
13       V2_1 (0)        PR_15 (0)       r23 (2)
14       V1_3 (2)        PR_45 (4)
15       V2_4 (4)        PR_23 (1)       r24 (2)
16                       PR_24 (1)
17                       PR_25 (1)       z2 (2)
18       V2_2 (1)        GRre_34 (3)
19                       GRim_34 (3)
20                       GRre_35 (3)
21                       GRim_35 (3)     z4 (5)
22
23                       GRre_12 (0)
24                       GRim_12 (0)
25                       GRre_13 (0)
26                       GRim_13 (0)     r11 (0)
27       V2_3 (2)        GRre_14 (0)
28                       GRim_14 (0)     r44 (4)
29                       GRre_15 (0)
30                       GRim_15 (0)
31                       GRre_23 (1)     r22 (1)
=======  ==============  ==============  ==============

6 Operand buffers
-----------------

The elements of a row in flight, the magnitudes m_i and the rotated elements are held
in a pool of data registers, and the directions in a pool of direction registers. The
generator gives every value a lifetime from the end of its write cycle to its last read.
A lifetime longer than II is cut into pieces of II cycles, and each later piece is a
copy from the register of the piece before, made at the same phase as the first write.
Pieces whose phases modulo II do not overlap share a register, so a register can be
written from several engine results at different phases. The input row is written from
the holding buffer at the last cycle of a slot and is read by V1 of row 1 and by its
phase rotations within the slot that follows.

Every register has its own write selects, and every engine port has its own one-hot
operand selects. The sequencer decodes both from the phase one cycle ahead and holds
them in flops placed beside the engine or register they drive, so that the
multiplexers in the operand select stage see only a registered select. An R operand's
select is cleared in a restart row. The vectoring engine's port then selects the
``delta`` register in a V2 operation, and a rotation engine's port reads 0.

7 Write-back bus and snapshot strobe
------------------------------------

Every entry of R goes onto the write-back bus once for every absorbed row, after both
of its components have been written and before the next row writes either of them.
The generator gives each entry its own phase of the slot grid, so at most one entry
is on the bus in a cycle. The R bank is read in the phase of the table above and
``wb_valid``, ``wb_entry``, ``wb_re`` and ``wb_im`` come from flops in the next cycle.

``wb_snap`` marks the 14 write-backs of an opening row. The solver captures the
snapshot entry by entry from the bus, so it sees one row's R although the rows
overlap in the array. For ``ROTATORS`` = 2 the last write-back of an opening row
(z4) comes 163 cycles after its start, and for ``ROTATORS`` = 1 (z4) 182 cycles after.
An opening row is marked only when no marked row is in the array as it enters
the holding buffer, so the marked write-backs of two rows never interleave.
With frames that are a multiple of 64 symbols opening rows are 32 symbols
apart, and every one is marked.

8 Checks in the RTL
-------------------

Assertions in the sequencer check that no data register, direction register or the
write-back bus has two selects in one cycle, that every R component is written exactly
12 cycles after it was read, and that no component is read again within 12 cycles of
a read.

9 Verification
--------------

The unit testbench drives the array from a stimulus file and writes every bus
transfer and pulse to a trace, which a bit-exact reference of the row update checks.
Every write-back of every absorbed row is compared, which compares R after every
row. The streams hold rows in all four quadrants, zero rows, full-scale 20-bit
components, axis-aligned elements, k of 3, 6, 8 and 10, and restart rows with
several values of ``delta``. A third stream offers pattern rows faster than the slot
grid, so that rows are dropped, and the reference follows the holding buffer cycle by
cycle to predict which rows are absorbed.

The results are given in the following table.

========  ===========  ========  =======  ===========  ======
ROTATORS  Stream       Absorbed  Dropped  Write-backs  Result
========  ===========  ========  =======  ===========  ======
1         steady       160       0        2,240        pass
1         random gaps  160       0        2,240        pass
1         overrun      19        141      266          pass
2         steady       320       0        4,480        pass
2         random gaps  320       0        4,480        pass
2         overrun      37        123      518          pass
========  ===========  ========  =======  ===========  ======

The testbench was seen to fail on a copy of the RTL without the quadrant step and on
a copy with round half up in place of round half to even, and the recursion
assertion fired on a copy of the schedule package in which the write phase of r11
was moved by one cycle.
