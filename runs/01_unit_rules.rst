.. ==========================================================================
.. 01_unit_rules.rst
.. Run 01, unit rules on the synthesized netlists
.. ==========================================================================

=====================================
Run 01: unit rules and band N
=====================================

1. Result
=========

The first floorplans of the synthesized netlists gave band N six rows on both
kits, 1.6 um on ASAP7, and the ASAP7 power grid stopped there, because no M6
strap fits north of band M:

.. code-block:: text

   group N                                              79.1 um2
   FIGURE band_N_rows                  6
   [ERROR PDN-0185] Insufficient width (129.06 um) to add straps on layer M6
   in grid "core" with total strap width 0.9 um and offset 130.1 um.

2. Cause
========

The unit rules named the register file ``u_axil_regs`` and had no rule for the
core control, while the netlist names the instances ``u_regs`` and
``u_core_ctrl``. Synthesis keeps hierarchical names on registers and clock
gates only, so these 469 registers and the logic around them joined other
bands by the vote of their loads, and band N held the output FIFO and the
reset synchronizers alone. The grid script also placed the north M6 straps
without checking that one fits.

3. Fix
======

The rules now name instances of the top and of the QR array, and the floorplan
stops when a rule finds no register or a register finds no rule. The rule
counts are printed in the floorplan log (on ASAP7, for example, 284 registers
in ``u_regs``, 185 in ``u_core_ctrl`` and 1,548 in the two rotators). The grid
script adds the north M6 straps only where at least one fits.

The band heights before and after the fix are given in the following table,
in rows.

.. table:: Band heights, run 01 against the fixed rules

   ======  ==============  ==============  ==============  ==============
   Band    ASAP7 before    ASAP7 after     IHP before      IHP after
   ======  ==============  ==============  ==============  ==============
   S1      50              44              43              42
   S2      55              46              52              45
   S3      97              94              98              96
   M       270             266             193             184
   N       6               28              6               25
   ======  ==============  ==============  ==============  ==============

Band N's cell area on ASAP7 rose from 79.1 to 368.3 um2. After placement the
five bands of run 09 lie between 57.4% and 61.1% (ASAP7) and 57.7% and 62.0%
(IHP).

4. Not checked
==============

The vote that gives unnamed logic cells a unit is not compared with the RTL's
hierarchy, since the flat netlist has none for them.
