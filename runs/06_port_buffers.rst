.. ==========================================================================
.. 06_port_buffers.rst
.. Runs 08 and 09, buffers at the ports
.. ==========================================================================

====================================
Runs 08 and 09: buffers at the ports
====================================

1. Result
=========

The sign-off checks of slack, clocks and electrical limits were run on the
ASAP7 layout of run 08. Slack passed in both modes at the three corners, and
the electrical check failed on the ports:

.. code-block:: text

   OPEN  electrical   12 of 13 items passed, 224 s
           fail port_buffers: 71 ports meet logic with no buffer or pad between:
           br0_tready, br0_tvalid, br1_tready, br1_tvalid, cfg_araddr[0] and 66 more

2. Cause and fix
================

Repair buffered the ports whose wires were long (most of the pass-through),
and left the others on the logic that synthesis put there, such as the AND
gate that drives ``br0_tready``. Run 09 puts a BUFx4 (``sg13g2_buf_4`` on IHP)
at every port but the clocks before the timed placement, after the handshake
branches are split, and runs the flow again on both kits.

The results before and after are given in the following table, on the flow's
extraction.

.. table:: Run 08 (ASAP7) and run 07 (IHP) against run 09

   =============================  ============  ============  ============  ============
   Figure                         ASAP7 run 08  ASAP7 run 09  IHP run 07    IHP run 09
   =============================  ============  ============  ============  ============
   Setup WNS, all paths           +63.9 ps      +38.6 ps      +0.018 ns     -0.180 ns
   Setup WNS, between registers   +63.9 ps      +38.6 ps      +0.57 ns      +0.39 ns
   Hold WNS                       +8.0 ps       +8.0 ps       +0.040 ns     +0.040 ns
   Delay cells for hold           74            46            81            1
   Global-route overflow          0             0             0             1
   Cells                          44,646        44,765        58,049        59,015
   =============================  ============  ============  ============  ============

The port buffers add a stage to every port path. On IHP this moved the reset
bound of record *Runs 05 to 07: IHP tracks, hot spots and routing* back under
zero (``reg_rst_n`` to ``cfg_rvalid``, -0.18 ns), and it moved the routing
enough that one gcell edge of band S3 ends one track over its adjusted
capacity. The detailed router finished that area with no violation. The
buffers also took the place of most hold cells, since each input path gained a
buffer's delay.

The sign-off checks of slack, clocks and electrical limits then passed on the
ASAP7 layout of run 09:

.. code-block:: text

   figures: period_ns=1 setup_slack_ns=0.022691 hold_slack_ns=0.007596
   clock_latency_ns 0.165, clock_skew_ns 0.012, port_skew_ns 0.004, clock_slew_ps 25.2

Each of the three groups is reported as failing only because its pending row
no longer covers a failure.

3. Not checked
==============

The IHP edge over its adjusted capacity was not removed. The plan's wish of
only wiring between the pass-through pins and its register gives way to the
sign-off rule, so the bus now passes two buffers in each instance.
