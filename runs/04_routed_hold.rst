.. ==========================================================================
.. 04_routed_hold.rst
.. Runs 03, 04 and 08, hold on extracted wires after routing
.. ==========================================================================

===============================================
Runs 03, 04 and 08: hold after routing on ASAP7
===============================================

1. Result
=========

Run 03 routed ASAP7 with no router violation, and setup gained on extracted
wires (+52.8 ps), but hold failed at both corners:

.. code-block:: text

   u_deskew.u_fifo0.entry[62]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  138.38  110.29  -28.09 (VIOLATED)
   u_weight_solver.u_weights.active[14]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  145.53  130.02  -15.50 (VIOLATED)
   u_weight_solver.u_multiplier.high_im_re[9]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  135.01  120.13  -14.88 (VIOLATED)

2. Cause
========

Every failing endpoint is the first register of a scan chain, or a
pass-through register, reached straight from an input with a minimum delay of
0 at the mean clock arrival. Until routing the clock wires are estimated, and
the tree reads 195 ps of insertion. Extracted, it reads 129 ps, and the late
leaves sit 27 ps after the mean (93 ps), so the scan input at the south-west
corner needs 28 ps more delay at the slow corner and 20 ps at the fast corner:

.. code-block:: text

                  93.13   93.13   clock network delay (propagated)
                   0.00   93.13 v input external delay
     1    0.42    0.77   93.90 v scan_in[0] (in)
     1    0.46   10.96  104.86 ^ rebuffer1/Y (INVx1_ASAP7_75t_R)
     1    0.42    5.43  110.29 v rebuffer2/Y (INVx1_ASAP7_75t_SL)
                 120.01  120.01   clock network delay (propagated)

Run 04 repaired timing after routing with the standard repair commands. Those
commands time the design with estimated wires again: in their own session they
reported hold met (+9.9 ps), but the saved database, extracted afresh, still
failed by the same 28.1 ps on the same endpoint. Run 04 therefore decided
nothing but the method.

3. Fix
======

The last stage (run 08) finds the endpoints under the hold margin from
extracted timing at both corners, puts delay cells (BUFx2, about 6 ps each at
the fast corner) in front of them, legalizes, routes the edited nets and
extracts again, until no endpoint is left. On ASAP7 one round put 74 cells in
front of 48 endpoints (4 scan inputs and 44 pass-through registers) and
routed 174 nets again.

The results are given in the following table, all on extracted wires.

.. table:: ASAP7 after routing

   ====================  ==============  ==============  ==============
   Figure                Run 03          Run 04          Run 08
   ====================  ==============  ==============  ==============
   Setup WNS, slow       +52.8 ps        +63.9 ps        +63.9 ps
   Hold WNS, slow        -27.6 ps        -28.1 ps        +20.7 ps
   Hold WNS, fast        -19.8 ps        -20.2 ps        +8.0 ps
   Router violations     0               0               0
   Cells                 44,496          44,765          44,646
   ====================  ==============  ==============  ==============

The hold figures include the 8 ps of hold uncertainty, and run 08 keeps 8 ps of
margin on top.

4. Not checked
==============

Hold was repaired against the flow's own extraction, which is close to
sign-off's but not the same. At CTS and global route the estimated wires also
asked for about 1,050 hold buffers on short scan links, which the extracted
timing may not need. They were left in.
