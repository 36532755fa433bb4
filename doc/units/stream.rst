.. ==========================================================================
.. stream.rst
.. Stream units, deskew to output FIFO
.. ==========================================================================

9.1 Stream units
----------------

The stream units carry the branch samples to the output symbols. The deskew
aligns the two branches on their frame markers, the regressor builder forms
x(n) and issues one symbol at a time, the combiner forms y16, the slicer forms
the reference and the conjugated row, and the output FIFO drives the symbol
port. The pass-through stage is described here too, because it is the other
unit that touches a stream port. Every unit runs on ``clk`` and takes the
synchronized core reset ``rst``, active high, in a synchronous clear. Only
valid bits, pointers, counters and state are reset. Datapath registers are not.

Inside the symbol pipeline nothing stalls. A symbol enters the combiner only
when the output FIFO has room for it, counted with the symbols in flight, and
never within 8 cycles of the previous one. Each later step therefore happens in
a fixed cycle after the symbol's entry, and the units hold their operands for
the symbol period instead of carrying them from stage to stage.

9.1.1 Cycle numbering
~~~~~~~~~~~~~~~~~~~~~

Cycles of a symbol are counted from the cycle in which ``sym_valid`` is high,
cycle 0. The edge at the end of cycle k is edge k + 1. The following table
gives the step of each cycle.

.. table:: Symbol schedule

   =======  ==============================================================  ==========================
   Cycle    Step                                                            Unit
   =======  ==============================================================  ==========================
   0        ``sym_valid``, x, index and strobes from their registers        regressor
   1        x and index held, element 1 operand selected                    combiner
   2 to 5   Partial products of elements 1 to 4, weights read               combiner
   3 to 6   Products summed into the accumulators                           combiner
   7        Round half to even and saturate                                 combiner
   8        ``y_valid``, decision and reference, QAM order, mode and pilot  slicer
            read, row formed
   9        ``out_valid`` and ``row_valid``                                 slicer
   10       Symbol in the FIFO storage                                      output FIFO
   11       ``sym_tvalid`` at the earliest                                  output FIFO
   =======  ==============================================================  ==========================

The combiner's hold register for x and the index is loaded at edge 1 and read
up to cycle 8. The next symbol can be loaded at edge 9 at the earliest, so that
the register is never needed by two symbols at once. An assertion in the
combiner checks the 8-cycle spacing.

9.1.2 Ports
~~~~~~~~~~~

Ports use packed vectors. In x, weights, rows and y the last index selects the
component, 0 for the real part (I) and 1 for the imaginary part (Q). Element
``x[0]`` is x\ :sub:`1`. Every module also has the ports ``clk`` and ``rst``,
except ``irc_passthrough``, which has ``clk`` only.

The ports of ``irc_deskew`` are listed in the following table.

.. table:: irc_deskew ports

   ===============  =====  =====  ============================================================
   Port             Dir    Width  Description
   ===============  =====  =====  ============================================================
   ``br0_tvalid``   in     1      Branch 0 AXI4-Stream slave valid
   ``br0_tready``   out    1      Registered FIFO room, forced low by ``rst``
   ``br0_tdata``    in     24     Sample, [11:0] I and [23:12] Q
   ``br0_tuser``    in     1      Frame marker, first T/2 sample of symbol 0
   ``br1_*``        ..     ..     Branch 1, as branch 0
   ``pair_valid``   out    1      Aligned pair at both FIFO heads
   ``pair_ready``   in     1      Pair taken
   ``pair_s0``      out    24     Branch 0 sample of the pair
   ``pair_s1``      out    24     Branch 1 sample of the pair
   ``pair_marker``  out    1      Both samples are markers
   ``aligned``      out    1      Status bit, branches read in lockstep
   ===============  =====  =====  ============================================================

The ports of ``irc_regressor`` are listed in the following table.

.. table:: irc_regressor ports

   =================  =====  ===========  =========================================================
   Port               Dir    Width        Description
   =================  =====  ===========  =========================================================
   ``pair_valid``     in     1            From the deskew
   ``pair_ready``     out    1            Low while a symbol is held or issued
   ``pair_s0``        in     24           From the deskew
   ``pair_s1``        in     24           From the deskew
   ``pair_marker``    in     1            From the deskew
   ``credit_return``  in     1            One pulse for every symbol that leaves the block
   ``sym_valid``      out    1            Symbol enters the combiner, registered
   ``x``              out    [4][2][12]   x(n), stable in the ``sym_valid`` cycle
   ``sym_index``      out    6            n modulo 64, stable in the ``sym_valid`` cycle
   ``sym_opening``    out    1            ``sym_valid`` and index modulo 32 is 0, registered
   ``sym_publish``    out    1            ``sym_valid`` and index modulo 32 is 16, registered
   =================  =====  ===========  =========================================================

The ports of ``irc_combiner`` are listed in the following table.

.. table:: irc_combiner ports

   ===============  =====  ===========  ===========================================================
   Port             Dir    Width        Description
   ===============  =====  ===========  ===========================================================
   ``sym_valid``    in     1            From the regressor
   ``x``            in     [4][2][12]   From the regressor
   ``sym_index``    in     6            From the regressor
   ``w``            in     [4][2][18]   Active weights, 12 fraction bits, read in cycles 2 to 5
   ``y_valid``      out    1            High in cycle 8
   ``y``            out    [2][16]      y16, stable from cycle 8 until the next symbol's cycle 7
   ``y_x``          out    [4][2][12]   x of the symbol, held from cycle 1 to cycle 8
   ``y_index``      out    6            Index of the symbol, held from cycle 1 to cycle 8
   ===============  =====  ===========  ===========================================================

The ports of ``irc_slicer`` are listed in the following table.

.. table:: irc_slicer ports

   ===============  =====  ===========  ==========================================================
   Port             Dir    Width        Description
   ===============  =====  ===========  ==========================================================
   ``y_valid``      in     1            From the combiner
   ``y``            in     [2][16]      From the combiner
   ``y_x``          in     [4][2][12]   From the combiner
   ``y_index``      in     6            From the combiner
   ``qam``          in     2            QAM order in force, read in cycle 8
   ``tracking``     in     1            Mode in force, 1 for tracking, read in cycle 8
   ``pilot``        in     128          Pilot table, entry e at [2e+1:2e] = {Q sign, I sign}
   ``out_valid``    out    1            To the output FIFO, high in cycle 9
   ``out_data``     out    32           {y16.im, y16.re}
   ``row_valid``    out    1            To the QR array, high in cycle 9
   ``row``          out    [5][2][20]   [conj(x1), conj(x2), conj(x3), conj(x4), conj(d)]
   ``row_index``    out    6            Index of the row's symbol
   ===============  =====  ===========  ==========================================================

The ports of ``irc_out_fifo`` and ``irc_passthrough`` are listed in the
following table.

.. table:: irc_out_fifo and irc_passthrough ports

   ===================  ===================  =====  =====  =============================================
   Module               Port                 Dir    Width  Description
   ===================  ===================  =====  =====  =============================================
   ``irc_out_fifo``     ``out_valid``        in     1      From the slicer
   ``irc_out_fifo``     ``out_data``         in     32     From the slicer
   ``irc_out_fifo``     ``sym_tvalid``       out    1      Registered, forced low by ``rst``
   ``irc_out_fifo``     ``sym_tready``       in     1      Enables the output register directly
   ``irc_out_fifo``     ``sym_tdata``        out    32     Registered
   ``irc_passthrough``  ``in_valid``         in     1      From ``pt_in_valid``
   ``irc_passthrough``  ``in_data``          in     96     From ``pt_in_data``
   ``irc_passthrough``  ``out_valid``        out    1      To ``pt_out_valid``, one register
   ``irc_passthrough``  ``out_data``         out    96     To ``pt_out_data``, one register
   ===================  ===================  =====  =====  =============================================

9.1.3 Branch deskew
~~~~~~~~~~~~~~~~~~~

Each branch has an input register at its pins and a 16-entry FIFO of 25 bits,
the sample and its marker, in ``irc_stream_fifo``. A sample taken at an edge is
written into the FIFO at the next edge. ``br*_tready`` is a register that is
set when the FIFO, after the current edge, holds 14 entries or fewer, so that
the sample in the input register and one more always find room. It is ANDed
with the inverted reset, so no sample is taken while the unit is in reset, and
it rises one cycle after the reset ends.

Before alignment each branch drops every head sample that is not a marker, and
holds a marker at its head. When both heads are markers, ``aligned`` is set at
the next edge and pairs are read in lockstep, one a cycle at most. The rules
that end a search or an alignment are given in the following table. Each is
evaluated on the state after an edge and acts at the next edge, and a sample
written at that edge is kept.

.. table:: Deskew rules

   ==================================================  ====================================================
   Condition                                           Action
   ==================================================  ====================================================
   Not aligned, one head is a marker, its FIFO holds   That FIFO is emptied, and both branches search again
   9 samples or more, the other head is no marker
   Not aligned, both heads are markers                 ``aligned`` is set
   Aligned, both heads present, one is a marker and    Both FIFOs are emptied and ``aligned`` is cleared
   the other is not
   ==================================================  ====================================================

A skew of 8 samples is absorbed when the lagging marker is written no later
than the leading branch's ninth sample. Branches whose samples arrive in the
same cycles meet this at any skew up to 8, and a skew of 9 never aligns,
because the leading marker expires one sample before the other arrives. When
the branches arrive in different cycles, a marker that lands after the ninth
sample of the other branch expires it.

9.1.4 Regressor and symbol issue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The regressor takes the even pair into x\ :sub:`1` and x\ :sub:`3` and the odd
pair into x\ :sub:`2` and x\ :sub:`4`. A marker pair always starts a symbol,
with index 0, and drops a half-built symbol. Every other symbol takes the
previous index plus 1, modulo 64. A complete symbol is held until it is
issued, and no pair is taken while a symbol is held or in its ``sym_valid``
cycle, so x and ``sym_index`` are stable in that cycle.

A held symbol is issued when 8 cycles have passed since the previous issue and
a credit is free. ``sym_valid``, ``sym_opening`` and ``sym_publish`` are
registers. ``sym_opening`` and ``sym_publish`` are the strobes that the core
uses to sample its configuration and to publish weights, and each is high only
together with ``sym_valid``.

9.1.5 Credit protocol
~~~~~~~~~~~~~~~~~~~~~

The regressor counts free places in the output path. The output FIFO holds 4
symbols, 3 in its storage and 1 in the output register, so the count starts at
4 after reset. The following table gives the events that change it.

.. table:: Credit events

   ====================================  ===============  ============================================
   Event                                 Credit change    Signal
   ====================================  ===============  ============================================
   Symbol issued                         minus 1          ``sym_valid`` set at the next edge
   Symbol transferred at the output      plus 1           ``credit_return`` = ``sym_tvalid`` and
                                                          ``sym_tready``
   Core reset                            set to 4         ``rst``, which also empties the pipeline
                                                          and the FIFO
   ====================================  ===============  ============================================

A symbol so counts from its issue until it leaves the block, through the
combiner, the slicer and the FIFO. The FIFO never overflows and the slicer
needs no back-pressure. From issue to the earliest transfer takes 12 cycles,
so two credits keep the 8-cycle rate with ``sym_tready`` held high, and the
other two absorb short stalls. Assertions check that the count never exceeds 4
and that the FIFO is never written when full.

9.1.6 Combiner
~~~~~~~~~~~~~~

One set of multipliers serves the four elements in turn. Each 18 by 12 product
is split at bit 6 of x into two 18 by 6 products, the high part signed and the
low part unsigned. In cycles 2 to 5 the eight partial products of one element
are registered, in cycles 3 to 6 they are added to the two 33-bit accumulators,
and in cycle 7 each accumulator is rounded and saturated. The products and sums
are exact. The real part accumulates wr xr + wi xi and the imaginary part
wr xi - wi xr.

Rounding drops 12 bits. The truncated value is incremented when the dropped
bits exceed one half, or equal one half and the truncated value is odd. The
21-bit result is saturated to 16 bits. The x element is selected one cycle
before its product, so only the weight select stands in front of the
multipliers, and it runs beside the recoding of x.

The weights are read in cycles 2 to 5. A new weight set may therefore be
written at edge 1 or edge 2 of the symbol from which it applies, and must then
stay until edge 1 of the next symbol.

9.1.7 Slicer
~~~~~~~~~~~~

With S = 2048 / L, the clamped level index of a component is the top
log\ :sub:`2`\ (L) bits of y16 saturated to 12 bits. The decision keeps those
bits, sets the next lower bit and clears the rest, which equals
(2m + 1 - L) S. The negated decision is formed in the same way from the
inverted bits, so conj(d) needs no adder. In acquisition the pilot entry of
``y_index`` gives each part of d as +1024 or -1024.

The slicer registers ``out_data`` and the row in cycle 8. The row holds
x\ :sub:`1` to x\ :sub:`4` with negated imaginary parts and conj(d), each part
sign-extended to 20 bits. ``out_valid`` and ``row_valid`` come from one
register.

9.1.8 Output FIFO
~~~~~~~~~~~~~~~~~

The output FIFO has 3 storage entries and the output register. The output
register is loaded when ``sym_tready`` is high or the register is empty, with
``sym_tready`` on the enable directly, so that a symbol taken at an edge is
replaced at that edge and never sent twice. ``sym_tvalid`` is the register
ANDed with the inverted reset.

9.1.9 Timing toward the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core changes the inputs of the stream units only at fixed points of a
symbol, which the following table gives. Each point leaves the previous symbol
its own value, because symbols are 8 cycles apart or more.

.. table:: Core inputs

   ======================  ===============  ===================================================
   Input                   Read in cycles   May change
   ======================  ===============  ===================================================
   ``w``                   2 to 5           At edge 1 or edge 2 of the symbol it applies to
   ``qam``, ``tracking``   8                At edge 1 or edge 2 of the symbol it applies to
   ``pilot``               8                At any edge
   ======================  ===============  ===================================================

The core samples its configuration at the edge that ends a cycle with
``sym_opening`` high, and publishes a pending weight set at the edge that ends
a cycle with ``sym_publish`` high.

9.1.10 Pass-through
~~~~~~~~~~~~~~~~~~~

``irc_passthrough`` is one register of 97 bits, valid and data, without reset
and with no logic between it and the pins, where the layout adds one port
buffer each. The bus is so registered once in every instance, and it keeps
flowing while the core is reset.

9.1.11 Unit tests
~~~~~~~~~~~~~~~~~

The unit tests stand in ``tests/unit/stream``. A Python reference of the
combiner, the slicer, the deskew rules and the regressor generates the vectors,
and ``make`` in that folder lints every unit and runs the benches. The
following table lists the runs.

.. table:: Stream unit tests

   ====================  ======================================================================
   Run                   Check
   ====================  ======================================================================
   lint                  Every unit with all warnings enabled
   passthrough           Latency of exactly one cycle, 200 random words
   datapath              Combiner and slicer bit-exact on 2,936 symbols, all four QAM orders,
                         both modes, random, full-scale, tie and decision-boundary inputs,
                         weights written at edge 1 or edge 2
   deskew skew0          Skew 0, every pair joins samples of one position
   deskew skew8          Skew 8 with either branch lagging, aligned from the first marker
   deskew skew9          Skew 9 with either branch lagging, never aligned
   deskew research       Reset that ends between the markers of one frame, aligned at the next
   deskew mismatch       Marker missing on one branch, alignment lost and found again
   stream ready=1        Whole chain with ``sym_tready`` high, every symbol once, in order,
                         8.0 cycles a symbol
   stream ready=0        Random ``sym_tready``
   stream ready=2        Long stalls that use up the credits and stop both branch sources
   ====================  ======================================================================

The deskew runs compare the pairs with the reference replayed on the samples
that the bench delivered. Each bench was also run on deliberately broken units
(rounding half up, a ninth sample of skew, an unconjugated reference, a 7-cycle
spacing, a fifth credit and a registered ready), and each of these failed.
