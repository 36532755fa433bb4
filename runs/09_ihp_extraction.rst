.. ==========================================================================
.. 09_ihp_extraction.rst
.. Runs 12 to 14, IHP timing against sign-off
.. ==========================================================================

===========================================
Runs 12 to 14: IHP timing against sign-off
===========================================

1. Result
=========

Sign-off's slack check on the IHP layout of run 09 missed setup at the slow
corner by 0.219 ns at 52 endpoints, where the flow had read +0.39 ns between
registers on its own extraction (record *Runs 09 to 11: IHP setup at
sign-off*).

2. Cause
========

The worst path of sign-off (``u_combiner.x_operand[4]`` to
``u_combiner.im_re_low[23]``) was timed on the layout of run 09 in the flow's
session, and its figures are given in the following table beside sign-off's.

.. table:: One path of run 09, slow corner

   ================================  ============  ============  ============  ============
   Figure                            Flow, as run  With wires    Cuts 20 ohm   Sign-off
   ================================  ============  ============  ============  ============
   Load of ``x_operand[4]/Q``        11.8 fF       48.3 fF       48.3 fF       52.0 fF
   Clock to Q                        0.372 ns      0.556 ns      0.552 ns      0.569 ns
   Launch clock arrival              0.917 ns      1.262 ns      1.262 ns      1.352 ns
   Slack                             +1.149 ns     -0.096 ns     -0.104 ns     -0.219 ns
   ================================  ============  ============  ============  ============

The flow extracted its routed wires, but the router's extraction hands its
result to timing only when asked to (``-for_timing``). Without it the timer
kept the pin loads alone, so every figure that the records of runs 03 to 11
give on extracted wires, and the hold rounds of the last stage, were timed
without wires. With the wires the flow read the path 1.25 ns worse, and 0.12
ns better than sign-off. Of the rest, the kit's cut resistance (20 ohm against
the wire file's 2 ohm) gives 8 ps. Sign-off's extraction reads the wires of
this path 5 to 11% heavier than the flow's (52.0 against 48.3 fF at the first
driver, 51.9 against 46.9 fF at ``rebuffer10810``), and the kit's wire file,
on which repair estimates, reads about 11% under the extraction rules.

The router's sign-off aim (share 1.15, coupling 2) read the same path at
-1.89 ns, far beyond sign-off, and was not used.

3. Fix
======

Both kits now extract for timing after routing. On IHP the repair estimates
take the kit's wire file scaled by 1.11 and the cuts at the LEF's resistance
(20 ohm on Via1 to Via4, 4 ohm on TopVia1, 2.2 ohm on TopVia2), for the flow's
extraction too. Run 12 was run so. Sign-off then missed setup at one endpoint:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.12802 ns (at least 0), u_qr_array.u_sequencer.wb_select[3]$_DFF_P_/Q
        to u_qr_array.wb_im[15]$_DFF_P_/D; 1 of 13332 endpoints miss, by 0.128 ns in all

Its last gate (``sg13g2_nand4_1``) drives 372 um of wire to the register, 91
fF in the flow's extraction and 102 fF in sign-off's, at 1.6 to 1.8 ns of
slew, and the flow read the path at +0.087 ns. Run 13 therefore repairs setup
once more on the routed and extracted design, to a margin of 0.15 ns, before
the hold rounds. That repair only widened one buffer ahead of the gate, and
sign-off still missed by 0.032 ns at the same endpoint, where the flow read
+0.176 ns: the gate's slew, which sign-off's heavier wire makes worse, also
lengthens the register's setup time (0.69 ns). Run 14 keeps every data slew
under 1 ns in all repairs, which buffers such wires. The results are given in
the following table.

.. table:: IHP against sign-off, functional mode

   ===============================  ============  ============  ============  ============
   Figure                           Run 09        Run 12        Run 13        Run 14
   ===============================  ============  ============  ============  ============
   Setup WNS, flow at global route  +0.05 ns      +0.184 ns     +0.184 ns     +0.163 ns
   Setup WNS, flow after routing    +0.39 ns      +0.087 ns     +0.176 ns     +0.246 ns
   Setup WNS, sign-off              -0.219 ns     -0.128 ns     -0.032 ns     +0.164 ns
   Endpoints missing at sign-off    52            1             1             0
   Hold WNS, sign-off, fast corner  +0.070 ns     +0.077 ns     +0.082 ns     +0.058 ns
   Cell area                        912,382 um2   924,694 um2   924,711 um2   928,096 um2
   ===============================  ============  ============  ============  ============

Run 14 passed sign-off's slack check in both modes at the three corners. The
slew limit added 230 cells and 3,400 um2 over run 13, and the repair on
extracted wires found nothing to do, since the flow read +0.246 ns. Sign-off
read setup 0.082 ns and hold 0.021 ns worse than the flow.

Run 09's flow figures are between registers, and after routing without wires.
From run 12 on the constraints time the reset pins from their clock alone and
the bypass is an OR with ``scan_mode``, so the reset bound of record *Runs 05
to 07: IHP tracks, hot spots and routing* is gone and the flow's figures cover
all paths.

4. Not checked
==============

The flow's extraction still reads long wires lighter than sign-off's; the
slew limit and the margin of the last repair stand for that difference, and
were not checked on other layouts. Clocks and electrical limits passed on runs
12 to 14 but for their pending rows, which no longer cover a failure.
