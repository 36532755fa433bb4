.. ==========================================================================
.. 13_outline_freeze.rst
.. Blocks laid out again at the frozen outline
.. ==========================================================================

===============================================
Runs 16 and 17: the outline at RTL freeze
===============================================

1. Cause
========

Up to run 16 the floorplan sized the core from the synthesized cells with
their scan twins at 58%. Placement then added port buffers and repair, and the
blocks placed at 60.2% (ASAP7, run 16) and 61.6% (IHP, run 14). The
specification fixes the outline at RTL freeze at 58%, so the outline was
derived from the placed cells and taps of those runs and written into each
kit's layout settings, on the width grid of record *Runs 16 and 18: the first
pair layouts*.

2. Result
=========

Both blocks were laid out again at the frozen outline in run 17. The figures
before and after are given in the following table, from the flow on its own
extraction.

.. table:: Blocks before and after the freeze

   ==========================  ==============  ==============  ==============  ==============
   Figure                      ASAP7 run 16    ASAP7 run 17    IHP run 14      IHP run 17
   ==========================  ==============  ==============  ==============  ==============
   Die (um)                    87.696 x        89.424 x        997.920 x       1,027.680 x
                               131.760         134.190         1,496.880       1,542.240
   Utilization, placed         60.2%           58.0%           61.6%           58.1%
   Utilization, routed         62.0%           59.7%           63.8%           59.8%
   Setup WNS, slow             +29.2 ps        +30.3 ps        +0.246 ns       +0.175 ns
   Hold WNS, fast              +8.4 ps         +8.1 ps         +0.079 ns       +0.077 ns
   Cells                       45,132          45,266          60,332          59,773
   Router violations           0               0               0               0
   ==========================  ==============  ==============  ==============  ==============

The whole sign-off run of the ASAP7 block at run 16 passed every check but the
record, whose figures had moved with the layout (setup +37.4 ps, hold
+8.3 ps at sign-off). Run 17 is the layout handed to sign-off and to the pair.
