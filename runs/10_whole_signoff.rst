.. ==========================================================================
.. 10_whole_signoff.rst
.. Whole sign-off runs of both blocks
.. ==========================================================================

==========================================
Runs 09, 14 and 15: whole sign-off runs
==========================================

1. First runs
=============

The first whole sign-off runs read the layouts of run 09. Apart from the
layout checks that the pending list still covered, they failed on four items.

.. code-block:: text

   OPEN  crossings  fail reset/rst_n: rst_n reaches u_core_ctrl.u_opening_gate.u_icg.ENA,
                    which is no flip-flop ... and 500 more
   OPEN  ir         fail drop/VDD: 14.771 % (at most 2), 103 mV at clkbuf_leaf_92_clk
                    fail drop/VSS: 11.562 % (at most 2), 80.9 mV at rebuffer755
   OPEN  gatesim    fail final/test=random: BENCH FAIL random: pass-through latency
   OPEN  structure  fail constant_output: cfg_bresp[0], cfg_bresp[1], cfg_rresp[0], cfg_rresp[1]

2. Causes and fixes
===================

Synthesis had built the reset synchronizer's scan bypass, a multiplexer on
``scan_mode``, as one OA222 cell with a consensus term on the reset port. Case
analysis cannot cut a path that enters a cell on two pins, so the port still
reached every reset flop and clock-gate enable in the functional mode. The
bypass is now the synchronized reset ORed with ``scan_mode`` AND the inverted
port, which ``scan_mode`` at 0 cuts.

The ASAP7 grid had been sized for 1.6 W/mm2 against about 2 W/mm2 drawn, and
band M's M5 straps were fed only from the band's ends. The record *Runs 12 to
15: ASAP7 power grid* gives the new grid.

The testbench read ``scan_en`` for its pass-through check one cycle late. The
RTL's pass-through ignores ``scan_en``, but in the netlist the register takes
its chain input while ``scan_en`` is high, so only the gate-level run of the
random-start test failed. The check now takes ``scan_en`` at the capturing
edge. The AXI4-Lite response codes are always OKAY and are listed as constant
outputs.

3. Results
==========

The layouts of run 15 (ASAP7) and run 14 (IHP) were built from the corrected
RTL. Their whole runs passed every item of every check, and failed only where a
pending row no longer covered a failure. The following table compares the
first and the second runs.

.. table:: Whole sign-off runs

   ====================  ==============  ==============  ==============  ==============
   Figure                ASAP7 run 09    ASAP7 run 15    IHP run 09      IHP run 14
   ====================  ==============  ==============  ==============  ==============
   Setup slack           +22.7 ps        +31.5 ps        -0.219 ns       +0.164 ns
   Hold slack            +7.6 ps         +8.2 ps         +0.070 ns       +0.058 ns
   IR drop, worst rail   14.8%           1.03%           passed          0.34%
   Crossings             reset fails     pass            reset fails     pass
   Gate-level runs       1 fails         pass            6 fail          pass
   DRC, LVS              pass            pass            pass            pass
   ====================  ==============  ==============  ==============  ==============

The IHP run on the layout of run 09 timed an older netlist against newer RTL,
so its gate-level, equivalence and RTL items also failed there, and are not
counted as findings. The IHP DRC ran the main and the extra rules without the
density rules.
