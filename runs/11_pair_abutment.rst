.. ==========================================================================
.. 11_pair_abutment.rst
.. First pair layouts: pin access, abutted nets, ring drop
.. ==========================================================================

===================================================
Runs 16 and 18: the first pair layouts
===================================================

1. Pin access of the second instance
====================================

The first ASAP7 pair placed and routed globally with no overflow, and the
detailed router then stopped before its first pass.

.. code-block:: text

   [ERROR DRT-0073] No access point for u_irc0/br0_tdata[0] (loches_irc).
   610 pins of blocks lie on no track of their layer (place_macro puts them on
   tracks), or fixed metal shuts them in.

The block was 87.858 um wide, 1,830.375 pitches of M5, and the ring put
``u_irc0`` 5.4 um (112.5 pitches) from the die edge. The pins of both
instances therefore lay 18 or 24 nm off the pair's M5 tracks, and their
0.024 um shapes held no track. The block's width was a whole number of sites
alone. IHP was not hit, because its site and its vertical tracks share the
0.48 um pitch.

The block's width is now a whole number of 0.432 um steps (eight sites and
nine M5 tracks), and the ASAP7 ring is 5.184 um wide west and east (12 steps)
and 5.376 um north and south (84 M6 tracks, for the pass-through pins). Run 16
laid the ASAP7 block out again at 87.696 um, and the pair then routed with no
violation.

2. Abutted nets
===============

The first pair runs of sign-off read the IHP pair with the 97 pass-through
nets between the instances unrouted, since their pins touch and the router
gives them no wire.

.. code-block:: text

   OPEN  parasitics  fail slow_1p08V_125C: 97 of 1556 loaded nets have no or
                     partial parasitics (unrouted or open?): _0001_, _0002_ ...

Each such net now gets one straight piece of the pins' layer that lies within
the two pin shapes, written before the final views. It adds no metal outside
the pins, so the instances still meet by abutment alone, and extraction and
the connection checks see the nets joined.

3. Drop at the ring's clock entry
=================================

The same run read 1.11% of static drop on the IHP pair's VSS against the
pair's share of 0.6%.

.. code-block:: text

   OPEN  ir  fail drop/VSS: 1.1098 % (at most 0.6), 13.3 mV at clkbuf_0_reg_clk
             (1012.08, 1527.51)

The clock roots and the buffers of the shared pins stand at the north middle,
about 65 um from the blocks' last TopMetal1 straps on either side, and are fed
along Metal1 rails alone. A TopMetal1 pair over the shared edge now feeds
them, and the next run passed the drop on both nets.

4. Constraints of the pair
==========================

The constant response outputs of the blocks have no arc in the timing views,
so the pair's ports behind them counted as unconstrained endpoints and as
asynchronous crossings. The pair's constraints now hold those block pins at 0,
and its sign-off configuration lists them as static. The reset pins reach only
the blocks' pins at the pair level, where the synchronizers are inside the
blocks, so the reset crossing is taken as ``other`` with that reason. The
design file names the block as a macro.
