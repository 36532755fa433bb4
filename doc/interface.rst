.. ==========================================================================
.. interface.rst
.. Loches-IRC ports, registers and their behaviour
.. ==========================================================================

==================================
Loches-IRC interface specification
==================================

1. Design
=========

Loches-IRC takes two AXI4-Stream branches of complex samples, combines them
into one AXI4-Stream of symbols, and is configured and observed through a
32-bit AXI4-Lite register file. A 96-bit bus with a valid bit passes through
the block from its west edge to its east edge and is registered once. The
function behind the ports is given in the Loches-IRC block specification. This
document gives what is seen at the ports and registers, so that a testbench can
be written from it alone.

The block has two synchronous clock domains. The core domain runs on ``clk``
and holds every port except the register file, which runs on ``reg_clk`` at
half the rate. Each domain has its own reset. All counts of cycles below are
``clk`` cycles unless ``reg_clk`` is named.

2. Ports
========

2.1 Port list
-------------

The ports of ``loches_irc`` are listed in the following table in the order of
the module header. The input and output budgets are the external delays that
the surrounding chip may use, as a share of the named clock's period, counted
from the mean clock arrival at the block's registers. Every minimum external
delay is 0.

.. list-table:: Ports of loches_irc
   :header-rows: 1
   :widths: 18 8 7 10 8 8 41

   * - Port
     - Direction
     - Width
     - Clock
     - Input
     - Output
     - Function
   * - ``clk``
     - in
     - 1
     -
     -
     -
     - Core clock
   * - ``reg_clk``
     - in
     - 1
     -
     -
     -
     - Register clock, half of ``clk``, rising edges on every other rising
       edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     -
     - Core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     -
     -
     - Register reset, active low
   * - ``pt_in_valid``
     - in
     - 1
     - ``clk``
     - 50%
     -
     - Pass-through valid in
   * - ``pt_in_data``
     - in
     - 96
     - ``clk``
     - 50%
     -
     - Pass-through data in
   * - ``pt_out_valid``
     - out
     - 1
     - ``clk``
     -
     - 50%
     - Pass-through valid out
   * - ``pt_out_data``
     - out
     - 96
     - ``clk``
     -
     - 50%
     - Pass-through data out
   * - ``br0_tvalid``, ``br1_tvalid``
     - in
     - 1
     - ``clk``
     - 55%
     -
     - Branch sample valid
   * - ``br0_tready``, ``br1_tready``
     - out
     - 1
     - ``clk``
     -
     - 55%
     - Branch sample ready
   * - ``br0_tdata``, ``br1_tdata``
     - in
     - 24
     - ``clk``
     - 55%
     -
     - Sample, I in bits 11 to 0 and Q in bits 23 to 12, two's complement
   * - ``br0_tuser``, ``br1_tuser``
     - in
     - 1
     - ``clk``
     - 55%
     -
     - Frame marker, set on the first T/2 sample of symbol 0 of a frame
   * - ``sym_tvalid``
     - out
     - 1
     - ``clk``
     -
     - 45%
     - Symbol valid
   * - ``sym_tready``
     - in
     - 1
     - ``clk``
     - 45%
     -
     - Symbol ready
   * - ``sym_tdata``
     - out
     - 32
     - ``clk``
     -
     - 45%
     - Combined symbol, I in bits 15 to 0 and Q in bits 31 to 16
   * - ``cfg_awvalid``, ``cfg_awaddr``
     - in
     - 1, 8
     - ``reg_clk``
     - 40%
     -
     - Write address channel
   * - ``cfg_awready``
     - out
     - 1
     - ``reg_clk``
     -
     - 40%
     - Write address ready
   * - ``cfg_wvalid``, ``cfg_wdata``, ``cfg_wstrb``
     - in
     - 1, 32, 4
     - ``reg_clk``
     - 40%
     -
     - Write data channel
   * - ``cfg_wready``
     - out
     - 1
     - ``reg_clk``
     -
     - 40%
     - Write data ready
   * - ``cfg_bvalid``, ``cfg_bresp``
     - out
     - 1, 2
     - ``reg_clk``
     -
     - 40%
     - Write response channel
   * - ``cfg_bready``
     - in
     - 1
     - ``reg_clk``
     - 40%
     -
     - Write response ready
   * - ``cfg_arvalid``, ``cfg_araddr``
     - in
     - 1, 8
     - ``reg_clk``
     - 40%
     -
     - Read address channel
   * - ``cfg_arready``
     - out
     - 1
     - ``reg_clk``
     -
     - 40%
     - Read address ready
   * - ``cfg_rvalid``, ``cfg_rdata``, ``cfg_rresp``
     - out
     - 1, 32, 2
     - ``reg_clk``
     -
     - 40%
     - Read data channel
   * - ``cfg_rready``
     - in
     - 1
     - ``reg_clk``
     - 40%
     -
     - Read data ready
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 50%
     -
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     -
     - Test mode, passes each reset port around its synchronizer
   * - ``scan_in``
     - in
     - 8
     - see 2.3
     - 50%
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - see 2.3
     -
     - 50%
     - Scan chain outputs

Outputs and forward inputs (valid, data, address, strobe) are registered next
to their pins. The ready inputs ``sym_tready``, ``cfg_bready`` and
``cfg_rready`` drive the enables of their output registers directly, so a
transfer is taken in the cycle in which valid and ready are both high and never
again. The pass-through is one register with no logic between it and its
pins. The layout puts one buffer at each of its pins, as at every other port.

2.2 Clocks
----------

The clock periods of the two products are given in the following table. In the
shift mode both clocks run at the shift period.

.. table:: Clock periods

   ==========  ===========  ===============  ==============
   Kit         ``clk``      ``reg_clk``      Scan shift
   ==========  ===========  ===============  ==============
   ASAP7       1.000 ns     2.000 ns         10 ns
   IHP SG13G2  5.208 ns     10.416 ns        40 ns
   ==========  ===========  ===============  ==============

A path from a register on ``clk`` to a register on ``reg_clk``, or back, has
one ``clk`` period. A value launched by the core is therefore read by the
register file at the next rising edge of ``reg_clk`` that follows its ``clk``
edge, and a value written by the register file is seen by the core at the next
rising edge of ``clk``.

2.3 Test ports
--------------

Scan is mux-D with 8 chains. Chains 0 to 6 hold the core domain and are timed
on ``clk``, and chain 7 holds the register domain and is timed on ``reg_clk``.
In the RTL ``scan_out`` is tied to 0 and ``scan_in`` is unconnected, and the
chains are stitched after placement. ``scan_en`` and ``scan_mode`` are 0 in the
functional mode and 1 in the shift mode. ``scan_mode`` changes only between
test sessions. With ``scan_mode`` at 1 a low reset port asserts the internal
reset of its domain without delay, and with the port high the internal reset
is the synchronizer's last stage, which the chain loads.

3. Resets
=========

3.1 Assertion and release
-------------------------

Each reset port is passed through a two-flop synchronizer of its own clock,
without an asynchronous clear, so both its assertion and its release are
synchronous. The internal reset of a domain rises just after the second rising
edge of its clock at which the port is low, and falls just after the second
rising edge at which the port is high again. Every register of the domain that
holds state is cleared at each rising edge while the internal reset is high,
the first of them being the edge after the internal reset rises.

The handshake outputs ``br0_tready``, ``br1_tready``, ``sym_tvalid``,
``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid`` and
``cfg_rvalid`` are each the AND of a register and the inverted internal reset.
They fall just after the edge at which the internal reset rises, and they
change only after a clock edge. No port accepts or offers a
transfer while the logic behind it is in reset. The register file's ready
outputs are high in the first ``reg_clk`` cycle after the internal reset
falls, so an access can start in that cycle. The branch ready outputs rise
within two cycles after the internal core reset falls.

3.2 Minimum lengths
-------------------

The minimum length of each reset port's low pulse is given in the following
table. A shorter pulse leaves the domain's state undefined.

.. table:: Minimum reset lengths

   ===============  ========================  =====================
   Port             Minimum low time          Same time in ``clk``
   ===============  ========================  =====================
   ``rst_n``        16 ``clk`` cycles         16 cycles
   ``reg_rst_n``    8 ``reg_clk`` cycles      16 cycles
   ===============  ========================  =====================

A pulse of that length holds the internal reset high for at least 15 edges of
its clock in the core and 7 in the register domain. Two edges are taken by the
synchronizer, one edge clears every state register, valid bit and handshake
register, and the rest is margin. The state
after a reset of the minimum length does not depend on the state before it.
The release of ``rst_n`` may fall on either parity of ``reg_clk``.

3.3 Reset of one domain alone
-----------------------------

The effect of each reset applied alone is given in the following table.

.. list-table:: Reset of one domain
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
   * - Branch inputs
     - FIFOs emptied, alignment lost, ``br*_tready`` low in reset. The
       branches realign at the next pair of markers.
     - Not affected
   * - Symbol output
     - Symbols in flight and in the output FIFO are lost. ``sym_tvalid``
       low in reset.
     - Not affected
   * - Adaptation
     - R, the reference column, the snapshot, the active and pending
       weights and the mode are cleared. The first opening symbol after
       realignment is a restart.
     - Not affected. The core keeps using the configuration in force until
       its next opening symbol, where it takes the reset values.
   * - Counters and STATUS
     - Read 0 from just after the second ``clk`` edge at which ``rst_n`` is
       low, and cleared at the third
     - Not affected
   * - CONTROL, DELTA, FLOOR, PILOT0 to PILOT3
     - Not affected
     - Return to their reset values
   * - ID and VERSION (from release 1.2)
     - Not affected, read in every cycle of the reset
     - Not affected, read from the first access after the reset
   * - Pilot table seen by the core
     - Not affected
     - All entries 0 at once
   * - AXI4-Lite port
     - Keeps working. Counters, STATUS and weights read 0.
     - Transfers in progress are dropped without a response
   * - Commands
     - A command whose first core cycle meets the internal core reset is
       lost
     - A command has no effect when E is at or before the edge that would
       raise ``cfg_bvalid``, and has acted when E is later (section 3.4)
   * - Pass-through
     - Not affected, the register has no reset
     - Not affected

3.4 Reset during a transfer between the domains
-----------------------------------------------

Three kinds of transfer cross between the domains. The outcome of a reset of
one domain asserted in each cycle of such a transfer is given in the following
table. E is the ``reg_clk`` edge just after which the internal reset of the
register domain rises, and C is the ``clk`` edge just after which the core's
internal reset rises.

.. list-table:: Reset in each cycle of a transfer
   :header-rows: 1
   :widths: 24 36 40

   * - Transfer
     - Reset
     - Outcome
   * - Command, register file to core
     - ``reg_rst_n``, E at or before the edge that would raise
       ``cfg_bvalid``
     - No response. The command strobe stays low and the command has no
       effect.
   * -
     - ``reg_rst_n``, E after the edge that raises ``cfg_bvalid``
     - The command has acted, and a response not yet taken is lost.
   * -
     - ``rst_n``, C in any cycle before the opening symbol that would take
       the command
     - The command is lost, whether or not the core had registered it, and
       the restart that follows the core reset takes its place.
   * - Configuration, register file to core
     - ``reg_rst_n``, any cycle before an opening symbol
     - The core takes the reset values at that opening symbol.
   * -
     - ``rst_n``, any cycle
     - The core's copies take the reset values and are loaded again from
       the registers at the first opening symbol after realignment.
   * - Status, counter or weight read, core to register file
     - ``reg_rst_n``, any cycle from the address handshake to the data
       handshake
     - The read is dropped without a response.
   * -
     - ``rst_n``, C at or before the ``clk`` edge that follows the edge of
       the address handshake
     - The read returns 0 for counters, STATUS and weights.
   * -
     - ``rst_n``, C later
     - The read returns the value before the reset.

A write of a register-domain register cut by ``reg_rst_n`` leaves the register
at its reset value, because every register returns to it whether or not the
write took place.

4. Pass-through
===============

``pt_out_valid`` and ``pt_out_data`` are ``pt_in_valid`` and ``pt_in_data``
delayed by exactly one ``clk`` cycle, in every cycle of the functional mode
and in every state of the block, including either reset. The register has no
reset, so ``pt_out_valid`` is undefined until the first rising edge of
``clk``. The pass-through pins of the west and east edges lie at the same
offsets, so that instances abut in a row. A pair of abutted instances has a
latency of exactly two cycles.

5. Branch inputs
================

5.1 Transfers
-------------

Each branch is an AXI4-Stream slave. A sample is taken at a rising edge of
``clk`` at which ``tvalid`` and ``tready`` are both high. Each branch has a
16-entry FIFO. ``tready`` is high while the FIFO holds fewer than 15 samples,
not counting one taken at the last edge, and the core is out of reset, so a
FIFO fills to 15 or 16 samples.
Samples arrive at two per symbol and branch, one every 4 cycles on average.
``tdata`` holds the 12-bit I and Q parts of the sample as two's complement
numbers. ``tuser`` marks the sample s(0) of a frame, which is the first T/2
sample of symbol 0. Frames must be a multiple of 64 symbols long for the
results to be defined bit-exactly.

5.2 Alignment
-------------

Each branch FIFO discards samples until its first marker. Later samples, a
later marker included, wait behind the held marker. When both FIFO heads
are markers the branches are aligned and are read in lockstep, one pair at a
time, and the STATUS bit ``aligned`` is 1. While the branches are not aligned,
if one branch's marker waits in its FIFO and the other branch has not delivered
its marker within 8 further samples of the first, that FIFO is emptied and both
branches search again. Skew of up to 8 samples is therefore absorbed. This
expiry does not apply while the branches are aligned.

While aligned, a branch that stops delivering samples is waited for. The other
branch's samples collect in its FIFO, also behind a marker at its head, and its
``tready`` falls as the FIFO fills (section 5.1). A running branch so runs 15 or
16 samples ahead of a stopped one. Alignment is kept. When
the stopped branch resumes, the symbols are those that the branches give
without the stop, only later. While aligned, if both FIFOs hold a sample and
only one head is a marker, alignment is lost, both FIFOs are emptied and both
branches search again.

6. Symbol output
================

``sym_tdata`` holds y(n), the weighted sum of the four regressor elements with
the conjugated weights in force, divided by 2^12, rounded half to even and
saturated to 16 bits in each part. Symbols leave in order, one for every symbol
of the aligned branches. A symbol is taken at a rising edge of ``clk`` at which
``sym_tvalid`` and ``sym_tready`` are both high. ``sym_tready`` drives the
enable of the output register directly, so a symbol is sent once whether
``sym_tready`` is held high or toggled.

The output FIFO holds 4 symbols. A symbol enters the combiner only when the
FIFO has room for it together with the symbols in flight, so no symbol is
dropped. While ``sym_tready`` is held low the branch FIFOs fill and
``br0_tready`` and ``br1_tready`` fall. The sustained rate is one symbol every
8 cycles.

A symbol is offered 14 cycles after the rising edge E that takes its last
sample, which is the later of the two branch transfers of its second T/2
sample. ``sym_tvalid`` therefore rises just after edge E + 14. A symbol can
wait for the 8-cycle spacing behind the symbol before it, or for room in the
output FIFO, and is then offered later. It has waited for neither when all of
the following hold:

- the symbol before it was taken at edge E + 7 or earlier,
- the fourth symbol before it was taken at edge E + 2 or earlier,
- both branches delivered its first T/2 sample at edge E - 2 or earlier.

A core reset counts as the transfer of every symbol in flight. The latency of
a symbol that does not meet these conditions is not specified.

7. Register file
================

7.1 Transactions
----------------

The register file is an AXI4-Lite slave on ``reg_clk`` with 8-bit byte
addresses and 32-bit data. Every response is OKAY (``cfg_bresp`` and
``cfg_rresp`` are 0). In the rules below, edge k is a rising edge of
``reg_clk`` and a handshake at edge k means that valid and ready are both high
in the cycle that ends at edge k.

The write address and write data may arrive in either order or together. Each
is taken when offered, and its ready falls at the edge that takes it. The write
is performed at the edge after the later of the two handshakes, and
``cfg_bvalid`` rises at that same edge. ``cfg_awready`` and ``cfg_wready`` stay
low until the edge that takes the write response, so only one write is
outstanding. With both channels offered together and ``cfg_bready`` high, a
write takes 3 cycles.

A read is performed at the edge after its address handshake, where the read
data register is loaded and ``cfg_rvalid`` rises. ``cfg_arready`` stays low
until the edge that takes the read data, so only one read is outstanding.
``cfg_rdata`` holds its value while ``cfg_rvalid`` waits for ``cfg_rready``.
With ``cfg_rready`` high a read takes 3 cycles. Reads and writes proceed
independently.

``cfg_bvalid`` and ``cfg_rvalid`` stay high until their ready is high, and fall
at the edge that takes the response. With ready held high each response is
high for exactly one cycle, and every request gets exactly one response.

7.2 Register map
----------------

The registers are listed in the following table. Addresses not listed,
including addresses that are not a multiple of 4, read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 11 20 9 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4C495243
     - Block identifier
   * - 0x04
     - CONTROL
     - RW
     - 0x00000060
     - [1:0] QAM order, [7:4] forgetting parameter k
   * - 0x08
     - COMMAND
     - WO
     - reads 0
     - [0] restart, [1] clear FLOOR_HIT, [2] start tracking, [3] return to
       acquisition
   * - 0x0C
     - DELTA
     - RW
     - 0x00000400
     - [18:0] delta, the diagonal of R after a restart
   * - 0x10
     - FLOOR
     - RW
     - 0x00000010
     - [18:0] floor, the smallest r_ii that the solver inverts
   * - 0x14
     - STATUS
     - RO
     - 0x00000000
     - [0] aligned, [1] tracking, [2] FLOOR_HIT, [3] solve busy, [4] weights
       valid
   * - 0x18
     - ROWS_ABSORBED
     - RO
     - 0
     - Rows whose absorption into R has started
   * - 0x1C
     - ROWS_DROPPED
     - RO
     - 0
     - Rows that found the array's holding buffer full
   * - 0x20
     - SOLVES
     - RO
     - 0
     - Weight sets published
   * - 0x24
     - SYMBOLS
     - RO
     - 0
     - Symbols sent on the ``sym`` port
   * - 0x28
     - ERROR_POWER
     - RO
     - 0
     - Decision error power of the last complete pilot period (from release
       1.1, section 7.5)
   * - 0x2C
     - VERSION
     - RO
     - see 7.6
     - [7:0] minor release, [15:8] major release, [19:16] rotation engines
       (from release 1.2, section 7.6)
   * - 0x30 to 0x3C
     - PILOT0 to PILOT3
     - RW
     - 0
     - Pilot entries, 16 a word
   * - 0x40 to 0x5C
     - WEIGHT0_I, WEIGHT0_Q to WEIGHT3_Q
     - RO
     - 0
     - Active weights, sign-extended from 18 bits

Unused bits read 0. ``cfg_wstrb`` enables each byte of a write to CONTROL,
DELTA, FLOOR and the pilot words. CONTROL is written only when byte 0 is
enabled, and COMMAND acts only when byte 0 is enabled. A write to a read-only
register is ignored and gets an OKAY response.

7.3 Fields
----------

The QAM order selects 4-QAM (0), 16-QAM (1), 64-QAM (2) or 256-QAM (3). The
forgetting parameter k sets the forgetting factor 1 - 2^-k. A written value of
k below 3 is stored as 3, and a value above 10 as 10, so CONTROL reads back
the clamped value. DELTA and FLOOR are unsigned.

Pilot entry e (0 to 63) is bits 2(e mod 16) + 1 and 2(e mod 16) of word e / 16.
The lower bit is the sign of the reference's I part and the upper bit the sign
of its Q part, where 0 gives +1024 and 1 gives -1024. Entry e is the reference
of the symbol with index e in acquisition.

WEIGHT registers hold w_1 to w_4 in that order, each as a real word and an
imaginary word, with 12 fraction bits. They read the weights in force at the
moment of the read.

The four counters are 32 bits wide, wrap at 2^32, and are kept in the core
domain. ROWS_ABSORBED divided into the cycles of a run gives the mean update
interval (16 cycles with two rotation engines, 32 with one). ROWS_DROPPED is 0
in normal operation, since each absorbed row finds the holding buffer empty.
ROWS_ABSORBED counts a row, and SOLVES a publication, after the edge that takes
the symbol's last sample and at the latest II + 8 cycles (rows) or one cycle
(publications) after that symbol is first offered. The cycle within that window
is free.

The STATUS bits have the following meaning. ``aligned`` is 1 while the branches
are read in lockstep. ``tracking`` is the mode in force. ``FLOOR_HIT`` is set
when a solve meets an r_ii below the floor or not positive, and stays set until
a clear command. ``solve busy`` is 1 from the start of a solve until its result
enters the pending register or the solve is abandoned. ``weights valid`` is 1
while the weights in force come from a solve, and 0 after a reset or restart
clears them.

7.4 Commands
------------

A write to COMMAND with byte 0 enabled raises a strobe for each set bit for
one ``reg_clk`` cycle, starting at the edge that raises ``cfg_bvalid``. The
core acts once on the first of its two ``clk`` cycles. Several bits may be set
in one write, and each acts. Clear FLOOR_HIT acts at once. Restart, start
tracking and return to acquisition are held pending and take effect at the
next opening symbol, the symbol whose index modulo 32 is 0. An opening symbol
that enters the combiner in the strobe's first core cycle or later takes the
command. So a command takes effect at a symbol that does not depend on the
write's cycle, provided the write completes while symbols with index 8 to 23
modulo 32 pass.

At the opening symbol where a restart takes effect, that symbol's row uses
R_init (delta on the diagonal, 0 elsewhere and in the reference column), the
active and pending weights are cleared for that symbol on, a solve in progress
is abandoned, and the mode returns to acquisition. Several restart commands
before one opening symbol give one restart.

7.5 Error power
---------------

ERROR_POWER measures the quality of the combined signal. It was added in
release 1.1, and release 1.0 reads 0 at address 0x28 as at any unlisted
address. For each symbol n the error is e(n) = d(n) - y(n), where y(n) is the
combined symbol of section 6 and d(n) is the reference that the slicer supplies
for it (the decided symbol in tracking, the pilot entry in acquisition), both
in units of one LSB of ``sym_tdata``. The error term of a symbol is
Re(e)^2 + Im(e)^2, an exact integer. A pilot period is a run of 64 symbols
with indices 0 to 63, the index being the symbol's position modulo 64 counted
from the frame marker.

ERROR_POWER holds the sum of the 64 error terms of the last complete pilot
period as a 32-bit unsigned integer with an LSB of one squared LSB of
``sym_tdata``. The sum is exact, with no scaling and no rounding, and a sum of
2^32 or more reads 0xFFFFFFFF. A single term is at most 2,283,798,528 (a
full-scale y against the opposite pilot level in both parts), so saturation
needs an RMS error of about 5,800 LSB in each part, which only a combined
symbol far outside the constellation gives.

The reading at an operating point follows from the mean symbol energy Es of
the constellation, 64 Es / SNR while the decisions are correct. The levels of
section 7.3 give the values in the following table, at signal-to-noise ratios
typical of each order.

.. list-table:: ERROR_POWER at typical operating points
   :header-rows: 1
   :widths: 16 20 16 22 26

   * - QAM order
     - Levels per part
     - Es
     - Es/N0
     - ERROR_POWER
   * - 4
     - +-1024
     - 2,097,152
     - 10 dB
     - about 13,400,000
   * - 16
     - +-512, +-1536
     - 2,621,440
     - 17 dB
     - about 3,350,000
   * - 64
     - +-256 to +-1792
     - 2,752,512
     - 23 dB
     - about 883,000
   * - 256
     - +-128 to +-1920
     - 2,785,280
     - 29 dB
     - about 224,000

The ratio 10 log10(64 Es / ERROR_POWER) gives the signal-to-noise ratio in
decibels, to better than 0.001 dB at every order from 0 dB to 40 dB.

ERROR_POWER changes once a period, in one ``clk`` cycle for all 32 bits, so a
read returns one period's sum whole. It takes a new sum at the rising edge of
``clk`` three cycles after the period's last symbol (index 63) is written into
the output FIFO. For a symbol that has waited for neither the spacing nor the
FIFO (section 6) that write is at edge E + 13 and ERROR_POWER changes at edge
E + 16. A symbol that waits is written into the FIFO at the edge before the one
after which it is offered, or earlier when other symbols are ahead of it in the
FIFO, so ERROR_POWER changes at the latest two cycles after symbol 63 is first
offered.

ERROR_POWER reads 0 from just after the second ``clk`` edge at which ``rst_n``
is low, as the other core state does (section 3.3). A
restart, by a command or by a core reset, takes effect at an opening symbol
(section 7.4). At that symbol ERROR_POWER becomes 0, at the edge at which that
symbol's own sum would be taken, and the sum in progress is discarded. A period
that starts at or after the restart symbol counts, so a restart at a symbol of
index 0 gives a new sum 64 symbols later and a restart at index 32 gives one 96
symbols later. A change of the mode or the QAM order in mid-period leaves the
period complete, and each term uses the reference that its own symbol was
sliced with. Symbols that wait for room in the output FIFO enter the sum once
each, in order, like every other symbol.

7.6 Version
-----------

VERSION tells driver software which release and which product it runs on.
It was added in release 1.2 and is a constant of each product, read in every
state of the block: during and after either reset, in acquisition and in
tracking, and in the first cycle after ``reg_rst_n`` is released. Writes to it
are ignored and get an OKAY response, and its bits 31 to 20 read 0.

.. list-table:: VERSION by product
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Product
     - [19:16] engines
     - [15:8] major
     - [7:0] minor
     - Value
   * - ASAP7
     - 2
     - 1
     - 3
     - 0x00020103
   * - IHP SG13G2
     - 1
     - 1
     - 3
     - 0x00010103

The engine count sets the array's update interval, 16 cycles with two
engines and 32 with one (section 7.2, ROWS_ABSORBED). Releases 1.0 and 1.1
read 0 at address 0x2C, as at any unlisted address, and ID reads 0x4C495243 in
every release. Software therefore tells the releases apart as follows.

.. list-table:: Telling the releases apart
   :header-rows: 1
   :widths: 30 70

   * - VERSION reads
     - Release
   * - 0
     - 1.0 or 1.1. ERROR_POWER tells them apart: release 1.0 reads 0 at
       0x28 in every state, and release 1.1 reads above 0 once a complete
       pilot period with any decision error has passed.
   * - Bits [15:0] at 0x0102
     - 1.2, with ERROR_POWER at 0x28 and the engine count in bits [19:16]
   * - Bits [15:0] at 0x0103
     - 1.3, as 1.2, with the weight solver's snapshot capture of the block
       specification, section 5.1

No other address changes in releases 1.2 and 1.3. Every alias of 0x2C that a partial
address decode would hit still reads as in release 1.1: the unaligned
addresses 0x2D to 0x2F and 0x2C with bit 6 or bit 7 set (0x6C, 0xAC, 0xEC) read 0,
0x2C with bit 4 set is PILOT3 (0x3C), and ERROR_POWER (0x28), SYMBOLS (0x24)
and DELTA (0x0C), which a decode that drops bit 2, 3 or 5 would hit, hold their
own values.

8. Requests that meet
=====================

The outcome of requests that meet on one register, field or resource is given
in the following table. Where the order is free, both outcomes are allowed and
a testbench must accept either.

.. list-table:: Outcome of requests that meet
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A read and a write of one register with the read handshake in the
       same cycle as the write's later handshake, or earlier
     - The read returns the value before the write.
   * - A read whose handshake follows the write's later handshake by one
       cycle or more
     - The read returns the written value, or for a read-only register
       (ID, VERSION, the counters) its own value, since the write is
       ignored.
   * - A write to CONTROL, FLOOR or DELTA between two opening symbols
     - No effect on the core until the next opening symbol (for DELTA, the
       next restart). Several writes in that time leave only the last.
   * - A change of k while an absorbed row is being updated
     - Each row uses throughout its update the k in force at its own
       symbol. Rows from the opening symbol on use the new k.
   * - A change of the QAM order or the mode while symbols are in flight
     - Each symbol is sliced with the QAM order and mode in force at its
       own symbol. They change at an opening symbol only.
   * - A pilot write during acquisition
     - The table changes at the edge that raises ``cfg_bvalid``. A symbol
       that enters the combiner at or after that edge reads the new entry.
       For a symbol in flight at that edge, the order is free.
   * - A restart and a tracking request before one opening symbol
     - The restart wins and the mode is acquisition. The restart of a core
       reset counts, so tracking must be requested after the first opening
       symbol that follows the core reset.
   * - Start tracking and return to acquisition in one write
     - Return to acquisition wins.
   * - Start tracking and return to acquisition in separate writes before
       one opening symbol
     - The later write wins.
   * - A restart during a solve
     - The solve is abandoned at the opening symbol of the restart. Its
       result is never published and SOLVES does not count it. The weights
       in force become 0 from that symbol on.
   * - A floor hit and a clear FLOOR_HIT command in the same core cycle
     - The floor hit wins and FLOOR_HIT stays set.
   * - A read of the weights across a publication
     - Each WEIGHT register returns either the old or the new value, so
       eight reads can mix two sets. Weights are published at symbols with
       index 16 modulo 32.
   * - A read of a counter in the cycle of its increment
     - The order is free. The read returns the value before or after the
       increment.
   * - A read of ERROR_POWER in the cycle in which it takes a new sum
     - The order is free. The read returns the old or the new sum, never a
       mix of the two.
   * - A restart or a change of mode in the middle of a pilot period
     - A restart discards the period and ERROR_POWER reads 0 until the next
       complete period. A change of mode or QAM order keeps the period, and
       each symbol's term uses its own reference.

9. Pair level
=============

``loches_irc_pair`` holds two instances, ``u_irc0`` on the west and ``u_irc1``
on the east, and has no registers of its own. The ports are listed in the
following table.

.. list-table:: Ports of loches_irc_pair
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Connection
   * - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``
     - Both instances
   * - ``pt_in_valid``, ``pt_in_data``
     - ``u_irc0`` pass-through input
   * - ``pt_out_valid``, ``pt_out_data``
     - ``u_irc1`` pass-through output. ``u_irc0``'s output drives
       ``u_irc1``'s input by abutment.
   * - ``c0_br0_*``, ``c0_br1_*``, ``c0_sym_*``, ``c0_cfg_*``,
       ``c0_scan_in``, ``c0_scan_out``
     - The ports of the same name without prefix on ``u_irc0``
   * - ``c1_br0_*``, ``c1_br1_*``, ``c1_sym_*``, ``c1_cfg_*``,
       ``c1_scan_in``, ``c1_scan_out``
     - The ports of the same name without prefix on ``u_irc1``
   * - ``scan_en``, ``scan_mode``
     - Both instances

The pass-through has a latency of exactly two cycles. The pair's port budgets
are those of the block, shifted by the measured clock insertion delay of the
instances and the ring, as the constraints give.
