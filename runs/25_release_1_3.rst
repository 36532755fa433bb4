.. ==========================================================================
.. 25_release_1_3.rst
.. Release 1.3: snapshot rule and new layout
.. ==========================================================================

=================================================
Release 1.3: the snapshot rule and a new layout
=================================================

1. Cause
========

Frames of 64, 64, 64 and 40 symbols and then 64 symbols again, on either
product, left the weight solver's snapshot capture one opening row out of
step for good. The opening row of index 32 of the short frame and the next
frame's row of index 0 came 8 symbols (64 cycles) apart, while each row
writes its 14 snapshot entries over 163 cycles with two rotation engines and
182 with one. The 14-bit capture mask started a new snapshot at any write
that found it empty or complete, so it took entries of both rows, completed
with the next row's r33 to z4 already in it, and from then on every solve
read five entries of one opening row and nine of the next. On ASAP7, at
T + 433 cycles after the short frame's opening strobe, entry r33 of an
opening row reached the bank while ``busy`` was high::

   Assertion failed in loches_irc_tb.dut.u_weight_solver.snapshot_overlap

and SOLVES advanced 8 times in 514 symbols instead of 16, since a complete
snapshot was also replaced while the pending register was full. IHP kept one
solve every 32 symbols, but every solve mixed two rows. Only a restart or a
core reset ended it.

2. Fix
======

The sources now hold releases 1.1's and 1.2's patches (ERROR_POWER and
VERSION), and the mend is made in them, with VERSION reading release 1.3.

The first version changed the solver alone. A capture starts only with the
row's first entry, while the mask is empty and no solve runs, and takes each
later entry only when its own mask bit is clear and the bit of the entry
written just before it in the schedule's order is set. The schedule
generator emits that order as ``QR_WB_FIRST`` and ``QR_WB_PREVIOUS``. A
review that labelled every write-back with its row then found ASAP7 frames of
64, 64, 54 and 2 symbols mixing two rows again. Row A's first entry came
during a solve and was refused, row B, one slot later, started a capture,
and A's r22 came after B's z1 and before B's r22, so it was taken. Four gaps
of ASAP7's write order are longer than the interval of 16 cycles (z1 to r22
21 cycles, z2 to r33 22, r34 to r44 24 and r44 to z4 25). IHP's largest gap
is 26 cycles against an interval of 32.

The sequencer therefore marks an opening row for the snapshot only when no
marked row is in the array as it enters the holding buffer, so marked
write-backs of two rows never interleave, and the assertion
``snapshot_rows`` holds at most one marked row in the array. The solver's
rule stays, so a marked row whose first entry finds a snapshot waiting or
being solved takes no snapshot at all.

A second run of the review's simulation on the final RTL found no solve
reading two rows, no bank write while busy or while a snapshot waited, and
no failed assertion, over both products: the 54 and 2 cases at every start
offset with back-pressure and stalls (720 and 640 runs), frames of 1 to 130
symbols between frames of 64 at every offset (4,160 and 2,080), 20,000
random frame sequences on each product, restarts and core resets. With frames
back at 64 from symbol b, at most two publication symbols passed without a
set (b + 16 and b + 48, when both opening rows before b were dropped by the
one-entry buffer), and every publication symbol from b + 80 on published.
Block specification section 5.1 states that bound. The review's simulation
was run outside the project and is not kept.

3. Test
=======

The bench run ``shortframe`` drives the frames above from the workload
case's samples on both products, with the registers at reset and
``sym_tready`` high, and reads SOLVES at index 0 and 32 of every frame. On
the RTL before the mend it failed on both products::

   ASAP7  snapshot_overlap at edge 2,324, in frame 4
          with assertions off: BENCH FAIL shortframe: SOLVES advanced by 0
          from symbol 264 to 296 (frame 5, index 0), expected 1: 7 then 7
   IHP    snapshot_overlap at edge 2,096, in frame 4
          with assertions off: passes

On the final RTL it passes on both, with SOLVES advancing by 16 over the 8
frames after the short one. The fault ``tests/faults/snapshot_rows.patch``,
every opening row marked, fails it through ``snapshot_rows`` on both
products, and the ASAP7 block's sign-off plants it. A patch that drops the
solver's predecessor check alone was not caught, because at full rate a
marked row never finds the solver busy.

4. Layout
=========

Both blocks were laid out from the new synthesis (43,395 cells on ASAP7 and
53,420 on IHP, against release 1.0's 40,480 and 51,115) by the flow of
release 1.0, unchanged but for one rule that puts the error power unit in
band S2. Every register needs a unit rule, so the floorplan stopped without
it. The outline is the one frozen at RTL freeze, and the placed utilization
rose from 58% to 60.1% (ASAP7) and 59.8% (IHP). The floorplan check's band
of 57% to 59% failed on both, and now holds the frozen outline and a
utilization of at least 57% (design review, row 52). It was seen to fail on
the ASAP7 placement with the outline widened by 0.432 um.

.. table:: Blocks of release 1.3 against release 1.0

   =======================  ============  ============  ============  ============
   Figure                   ASAP7 1.0     ASAP7 1.3     IHP 1.0       IHP 1.3
                            (run 32)      (run 59)      (run 35)      (run 59)
   =======================  ============  ============  ============  ============
   Setup WNS, slow          +23.3 ps      +24.4 ps      +0.304 ns     +0.243 ns
   Hold WNS, fast           +8.1 ps       +8.0 ps       +0.049 ns     +0.074 ns
   Cells                    44,657        47,667        61,212        62,565
   Placed utilization       57.9%         60.1%         57.7%         59.8%
   Overflow, violations     1, 0          1, 0          7, 0          0, 0
   =======================  ============  ============  ============  ============

Run 57, with the solver's rule alone, closed at +23.1 ps and +0.284 ns.
Run 58 built both blocks again after the pairs' arrival tables changed, and
its netlists and DEF files equalled run 57's byte for byte, so the tables
reach only the pairs. Run 59, with the sequencer's rule, was built twice with
byte-equal results. The pairs took three runs to settle their typed
arrivals: run 60 on run 57's tables measured the ring's clock 1.8 ps earlier
on ASAP7, run 61 on run 60's figures moved by up to 0.3 ps and 0.01 ns, and
run 62 on run 61's figures measured its own tables exactly.

Release 1.0's floorplan and power grid stages were built again from commit
``ead6843`` and their pins compared with release 1.3's. Of the 404 pins, the
194 of the pass-through (both edges) stand 1.6 um higher on ASAP7 and
15.12 um higher on IHP, and the other 210, supply pins included, are
unchanged. The pass-through pins follow band M's mid-height, and the larger
band S2 moved band M up (design review, row 55). The M8 and M9 supply shapes
of ASAP7 and the whole IHP grid are unchanged.

5. Not run
==========

More ASAP7 DRC window draws ran beyond sign-off's own. The block's seeds 2
to 20 and 21 seeds of the pair all passed, and with the whole runs' draws
they reached all 126 and all 285 windows (``runs/signoff/drc_draws.txt``).
Releases 1.1 and 1.2 keep their scripts in
``eco/``, ``flow/eco``, ``flow/metal`` and ``signoff/*_eco.toml`` and
``*_metal.toml``, which run from commit ``ead6843`` and were not run here.
