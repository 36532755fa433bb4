.. ==========================================================================
.. 03_port_branch.rst
.. Runs 02, 03 and 07, reset branch of the handshake outputs
.. ==========================================================================

=========================================================
Runs 02, 03 and 07: reset branch of the handshake outputs
=========================================================

1. Cause
========

The core reset synchronizer's output resets about 7,500 registers and also
gates ``br0_tready``, ``br1_tready`` and ``sym_tvalid``. The branch outputs
have a budget of 55% outside, and synthesis already named the path from the
synchronizer to ``br1_tready`` as its latest. In run 02 the output gates hung
on the reset's buffer tree, two nets below a net of 18 fF:

.. code-block:: text

   Fanout     Cap   Delay    Time   Description
        1    0.62   81.32  289.64 v u_core_reset.stages[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        3    1.84   21.65  311.29 ^ _43879_/Y (INVx1_ASAP7_75t_L)
        1    4.48   48.97  360.26 ^ _43880_/Y (OA222x2_ASAP7_75t_SL)
        3   18.12   24.41  384.67 v rebuffer2006/Y (INVx4_ASAP7_75t_SL)
        3   14.75   52.47  437.14 v rebuffer2014/Y (BUFx3_ASAP7_75t_SL)
        1    5.05   48.13  485.27 v _43889_/Y (AND2x2_ASAP7_75t_SL)

2. Fix
======

Before the timed placement, the flow walks back from each handshake output
through the widest input of every gate until it meets a register, a port or a
net of fewer than four loads. On each net of that walk it keeps the gates that
lead to outputs and moves all other loads behind one new buffer, from which
repair builds the reset's tree. On ASAP7 the two nets behind the
synchronizer's bypass multiplexer kept three loads each and gave up six and
five. The ``cfg`` handshakes behind the register reset are treated alike.

The slack of the branch outputs from the synchronizer, at global route and the
slow corner, is given in the following table.

.. table:: Slack from the core reset synchronizer at global route

   ==============  ==============  ==============  ==============  ==============
   Output          ASAP7 run 02    ASAP7 run 03    IHP run 02      IHP run 07
   ==============  ==============  ==============  ==============  ==============
   ``br0_tready``  +120.0 ps       +143.6 ps       +0.92 ns        +0.78 ns
   ``br1_tready``  +121.9 ps       +143.6 ps       +0.92 ns        +0.78 ns
   ``sym_tvalid``  +182.5 ps       +157.4 ps       +1.36 ns        +1.05 ns
   ==============  ==============  ==============  ==============  ==============

On ASAP7 the net behind the multiplexer fell from 18.1 to 3.8 fF and the
branch outputs gained 23 ps. On IHP the branch was already a chain of single
repeaters over the 1.5 mm from the synchronizer in band N to the south pins,
and the slack follows the tree and the placement of run 07 (routability-driven
placement, a tree 0.1 ns later at the synchronizer). ``sym_tvalid`` lost slack
on ASAP7, where it now shares its gate's net with the branch outputs, and keeps
157 ps.

3. Not checked
==============

The synchronizer stays in band N with the register file. A place closer to the
south edge was not tried, since every branch output keeps over 14% of the
period.
