.. ============================================================================
.. model.rst
.. Reference model, case generator and case files
.. ============================================================================

===============
Reference model
===============

The reference model is a bit-exact Python description of Loches-IRC at the
level of symbols. It takes the two branch streams of a case and its register
writes, and it gives every output symbol, every published weight set and the
final counters. The testbench compares the design with the files that the
model writes. The model needs Python 3.11 and its standard library only. Its
tests also use numpy and pytest.

1 Function
==========

1.1 Units
---------

The model follows the specification unit by unit, with one function for each
step. The functions and their modules under ``model/`` are listed in the
following table.

========================================  ==========================================  ===============
Step                                      Function                                    Module
========================================  ==========================================  ===============
Alignment of aligned branch streams       ``align_branches``                          ``deskew.py``
Regressor x(n) and ``sym_index``          ``form_regressors``                         ``deskew.py``
Combining filter y = w^H x                ``combine``                                 ``combiner.py``
QAM decision                              ``slice_component``, ``slice_symbol``       ``slicer.py``
Pilot reference                           ``pilot_reference``                         ``slicer.py``
Conjugated row [x*, d*]                   ``make_row``                                ``slicer.py``
Engine operand, forgetting scale          ``to_engine``, ``scale``                    ``cordic.py``
Gain correction, output rounding          ``gain``, ``output``                        ``cordic.py``
Vectoring with optional quadrant step     ``cordic_vector``                           ``cordic.py``
Rotation by 17 direction bits             ``cordic_rotate``                           ``cordic.py``
First vectoring, phase rotation           ``vector_phase``, ``rotate_phase``          ``qr.py``
Second vectoring, Givens rotation         ``vector_givens``, ``rotate_givens``        ``qr.py``
Update of R by one row                    ``qr_update_row``                           ``qr.py``
Restart state R_init                      ``r_init``                                  ``qr.py``
Reciprocal and normalised division        ``reciprocal``, ``divide``                  ``solver.py``
Back-substitution with the floor rule     ``solve``                                   ``solver.py``
Register writes                           ``apply_write``                             ``registers.py``
One instance over one case                ``LochesIrc.run``                           ``loches.py``
========================================  ==========================================  ===============

``LochesIrc(rotators)`` accepts 1 or 2 rotation engines. Its ``run`` method
returns the output symbols, the publications (symbol, opening symbol and
weights), every solve with its snapshot, the number of absorbed rows, the
final FLOOR_HIT and a trace of every symbol. The trace holds the regressor,
the weights in force, y, the reference, the mode, the QAM order, k, and
whether the row was absorbed or restarted.

1.2 Order of the steps in a symbol
----------------------------------

Each symbol is processed in the order below, so that the rules of the
specification that name "that symbol onward" hold.

1. At an opening symbol (``sym_index`` mod 32 = 0), k, the QAM order, the
   floor, delta and the pilot table are taken from the registers, and pending
   commands act. A restart sets the mode to acquisition, clears the active
   weights and discards the pending result.
2. At ``sym_index`` mod 32 = 16, a pending result becomes the active weight
   set and counts as a publication.
3. The combiner forms y with the active weights.
4. The reference is the pilot entry in acquisition and the decision of y in
   tracking.
5. A symbol with ``sym_index`` mod 2 = 0 (mod 4 with one rotator) offers its
   row to the array, which is updated from R, or from R_init on the first row
   after a restart.
6. On an opening row the updated R is the snapshot, and it is solved with
   the floor of that opening.

1.3 Timing rules
----------------

The model counts time in symbols and never in cycles, so each rule is stated
by symbol number. Where the specification leaves the symbol open, the model
takes the choice given in the following table, and the generator only makes
cases in which the choice cannot change a result.

================================  ==========================================================
Event                             Rule in the model
================================  ==========================================================
Register write at symbol s        Applied after symbol s. A write at a ``sym_index`` mod 32
                                  outside 8 to 23 is refused, because its opening symbol
                                  would depend on bench latency.
Configuration                     k, QAM order, floor and mode act from the next opening
                                  symbol, which is the first symbol that uses them.
Restart command                   Acts at the next opening symbol. Its row uses R_init with
                                  the DELTA value held at that symbol, and y is 0 from that
                                  symbol until the next publication.
Solve at a restart                The pending result is discarded and never published. The
                                  snapshot of the restart's own opening row is solved and
                                  published 48 symbols later.
Publication                       The solve of opening n0 is in force from n0 + 48, at any
                                  symbol pace.
Core reset                        A restart at symbol 0. Writes marked ``0xFFFF`` are the
                                  register contents at symbol 0.
FLOOR_HIT at the end              Set when any solve met the floor rule. A solve whose
                                  result a restart discards may or may not have run, so the
                                  generator refuses a case in which that solve decides the
                                  flag.
Pilot write in the stream         Refused. The table may be written before the stream only.
FLOOR_HIT clear command           Refused. Clearing is left to the testbench.
Conflicting commands              Tracking with acquisition, or a restart with tracking, for
                                  one opening symbol is refused.
================================  ==========================================================

Note that in the design a solve starts only when the pending register is
empty, and the pending register empties at ``sym_index`` 16. In normal
operation the solve of opening n0 therefore starts after n0 + 16 and is
published at n0 + 48 at any symbol pace. The first solve after a restart or
a core reset finds the pending register empty. It is published at n0 + 48
only if it is still running at n0 + 16, which holds at one symbol every 8
cycles. When symbols arrive slower, for example under output back-pressure,
the design must hold that result until n0 + 48 to agree with the model.

1.4 Arithmetic checks and event counts
--------------------------------------

Every CORDIC iteration checks that X and Y fit 24 signed bits and stops the
run with an error if they do not. No case has stopped. The model counts the
saturation and corner paths listed in the following table, and the generator
prints the counts of each case.

=========================  ========================================================
Count                      Event
=========================  ========================================================
``sat20``                  Engine output saturated to 20 bits
``sat16``                  Combiner output saturated to 16 bits
``sat18``                  Weight saturated to 18 bits
``sat24``                  Shifted accumulator saturated to 24 bits
``short_diagonal``         r_ii shorter than 6 bits, accumulator shifted left
``floor``                  Weight set to 0 by the floor rule
``diagonal_not_positive``  Floor rule met with r_ii <= 0
=========================  ========================================================

The ``sat20`` path is not reached from 12-bit samples, because no entry or
element then comes near 2^19. The CORDIC tests reach it directly.

1.5 Measured properties of the arithmetic
-----------------------------------------

The iterations truncate toward minus infinity, so Y drifts negative in the
last iterations and each vectoring adds 4 to 6 engine LSB (1 to 1.5 LSB of a
20-bit entry) to X. Under forgetting, the diagonal of R carries this offset
multiplied by about 2^k. The diagonal of a silent input settles at the values
in the following table, measured with the model from R_init with delta 1024
and zero rows.

=====  ==========================
k      Settled r_ii
=====  ==========================
3      18
4      34
5      56
6      119
7      238
8      472
9      938
10     1024 (no decay from delta)
=====  ==========================

Every value lies above the reset floor of 16, so the floor rule acts on a
silent branch only with a raised floor. The ``branchloss`` case therefore
writes a floor of 80 at k = 4. The offset also acts as a diagonal load. With
a noise standard deviation of 20 LSB per component, the model's weights
differ from unloaded floating-point least squares by up to 35% in the noise
subspace, while the output error stays within 3% of the floating-point
weights' error.

2 Cases
=======

2.1 Stimulus
------------

Each case is a list of segments, and each segment gives a number of symbols,
a channel and a source. A symbol s(n) is the pilot entry in acquisition and a
uniformly drawn point of the slicer grid in tracking. Each of the four taps
x1 to x4 is h_i s(n) + g_i q(n) + v_i(n), where q(n) is an interfering QPSK
symbol of amplitude 1024 and v_i(n) is Gaussian noise. The taps are rounded
to the nearest integer and clipped to 12 bits. A lost branch delivers zeros
on x3 and x4. Frames are 640 symbols long, and the first sample of every
frame carries the marker on both branches. Random numbers come from the
standard library generator with a fixed seed per case, so the files are
reproduced exactly.

The desired channel has one gain in each quadrant, so that a missing
quadrant step or conjugate changes the output. The channels are given in the
following table as magnitude and phase in degrees.

===============  ============  ============  ============  ============
Channel          h1            h2            h3            h4
===============  ============  ============  ============  ============
Desired          0.55, 40      0.45, 130     0.50, -120    0.40, -50
Interferer       0.30, -160    0.25, 70      0.30, 10      0.20, 100
Turned           0.55, 100     0.45, -170    0.50, -120    0.40, -50
===============  ============  ============  ============  ============

2.2 Case list
-------------

Every case is written twice, once for two rotation engines and once, with the
suffix ``_r1``, for one. Both share their branch and command files. The cases
are listed in the following table. The symbol count of one setting is 20,480.

==============  =======  ============  ==============  =========  ==========================================
Case            Symbols  Publications  Rows (2 / 1)    FLOOR_HIT  Content
==============  =======  ============  ==============  =========  ==========================================
``workload``    7,680    239           3,840 / 1,920   0          64-QAM, k = 6, noise 12, pilots for 640
                                                                  symbols, then tracking by command
``restart``     3,200    98            1,600 / 800     0          16-QAM tracking, DELTA 4096, restart at
                                                                  1,600 with a turned channel, acquisition
                                                                  and tracking again from 2,240
``config``      4,480    139           2,240 / 1,120   0          Tracking in 4-, 16-, 64- and 256-QAM,
                                                                  k written as 2 (clamped to 3), 15
                                                                  (clamped to 10) and 6, noise 8
``fullscale``   1,920    57            960 / 480       1          Faint input at k = 3 and delta 1, clipped
                                                                  full-scale input at k = 10, zero input at
                                                                  k = 3, restart with delta 0 and floor 0,
                                                                  restart to full scale
``branchloss``  3,200    99            1,600 / 800     1          16-QAM at k = 4 and floor 80, branch 1
                                                                  silent from 1,280, branch 0 turned by 1
                                                                  degree every 32 symbols from 2,240
==============  =======  ============  ==============  =========  ==========================================

The saturation and floor paths of ``fullscale`` appear in both settings
(``sat16`` 112 and 93 times, ``sat18`` 22 and 21, ``sat24`` 20, ``floor`` 91
and 83, ``diagonal_not_positive`` 40). In ``branchloss`` every solve after
the loss sets w3 and w4 to 0 and keeps w1 and w2 adapting. No tracking symbol
of ``workload``, ``restart`` or ``config`` is decided wrongly.

2.3 Register writes
-------------------

The generator names each write by the opening symbol from which it acts and
issues it at ``sym_index`` 12 of the period before that symbol. Several
writes for one opening go to consecutive symbols. Writes before the stream
set CONTROL, the pilot table and, in some cases, DELTA and FLOOR.

2.4 Running the generator
-------------------------

``make cases`` runs ``python3 model/gen_cases.py``, which writes every case
under ``tests/cases/`` and prints one line per case with its counts and
decision errors. The option ``--out`` names another folder, and ``--case``
selects a case by name. A full run takes about 10 s.

3 File formats
==============

Each file begins with the line ``// generated by model/gen_cases.py`` and
holds one hexadecimal word a line, for ``$readmemh``. The files are listed in
the following table.

===============  ======  ========================================================
File             Digits  Content
===============  ======  ========================================================
``br0.mem``      7       One sample of branch 0 a line, {tuser, Q[11:0], I[11:0]}
``br1.mem``      7       One sample of branch 1 a line, in the same format
``cmd.mem``      14      One register write a line, {symbol[15:0], address[7:0],
                         data[31:0]}, symbol ``ffff`` before the stream, ended by
                         a line of 14 ``f``
``sym.mem``      8       Expected ``sym_tdata`` of every symbol, {Q[15:0], I[15:0]}
``weights.mem``  8       Eight lines a publication, w1 I, w1 Q, up to w4 Q, each
                         sign-extended to 32 bits
``meta.mem``     8       Samples a branch, symbols, publications, ROWS_ABSORBED at
                         the end, FLOOR_HIT at the end
===============  ======  ========================================================

Both branch files have the same number of samples and open with a marker.
The testbench applies skew itself. The expected FLOOR_HIT includes the solve
of the last opening symbol, whose weights are not published within the
stream, so the flag is read once the solver is idle.

4 Model tests
=============

The tests live in ``tests/model/`` and run with ``pytest tests/model``. They
are listed in the following table with their limits.

==========================  ===================================================================
Test file                   Checks
==========================  ===================================================================
``test_cordic.py``          First vectoring at 720 phases and six magnitudes from 3 to 524,000
                            leaves at most 3 LSB plus \|a\| 2^-15 of imaginary part and a
                            magnitude within the same limit. Rotation follows the vectored
                            angle within 3 LSB. Scale, gain and output rounding.
``test_units.py``           Combiner ties to even, conjugate weight and saturation, slicer
                            grid and clamp, pilot bits, conjugated row, solver division,
                            back-substitution, short diagonal, saturation, floor rule,
                            k clamp, pilot words, regressor forming.
``test_least_squares.py``   1,536 pilot symbols on the desired and interfering channels with
                            noise 60 at k = 6. From opening 512 on, each solve is within 10%
                            of floating-point weighted least squares of the same rows, each
                            published period's output error within 5% of the floating-point
                            weights' error, and the output error within 15% of the minimum
                            mean square error. Run for one and two rotators.
``test_branch_loss.py``     Branch 1 silent from symbol 640 at k = 4 and floor 80. From
                            opening 960 on, FLOOR_HIT is set, w3 and w4 are 0, w1 and w2 are
                            within 10% of two-tap least squares, the output error is within
                            5% of the two-tap weights' error, and w1 turns with a 20 degree
                            drift of branch 0.
``test_cases.py``           The committed case files equal a fresh generation and follow the
                            formats of section 3.
==========================  ===================================================================

The measured margins are 4.4% (two rotators) and 3.6% (one rotator) of weight
error, 1.1% of output excess and 3% above the minimum mean square error.

The checks are shown to fail on faulty variants. The environment variable
``IRC_MODEL_FAULT`` replaces one step of the model for the duration of each
check, and three tests run the checks on a faulty variant and require them
to fail. The variants are listed in the following table.

================  ===============================================  ==============================
Value             Fault                                            Checks that fail
================  ===============================================  ==============================
``no_quadrant``   First vectoring without the quadrant step        First vectoring at 37% of the
                                                                   points, least squares (weight
                                                                   error 176%, output 74% above
                                                                   the minimum), branch loss
``no_conjugate``  Row [x, d] in place of [x*, d*]                  Least squares (weight error
                                                                   180%, output 19 times the
                                                                   minimum), branch loss
``floor_stops``   Back-substitution ends at the first r_ii under   Branch loss
                  the floor
================  ===============================================  ==============================

5 Error power
=============

``model/error_power.py`` models ERROR_POWER. After each symbol's reference is chosen, the model
adds the symbol's error term, (Re d - Re y)^2 + (Im d - Im y)^2, to the sum
of its pilot period, saturating at 0xFFFFFFFF, and publishes the sum at index
63 if the period began at index 0 on or after the last restart. A restart's
opening symbol clears the register and closes the period, unless it falls on
index 0, where it opens a new one with its own term. ``model/gen_cases.py``
writes each case's register value after every symbol into ``error.mem``, in
the format of ``sym.mem``.

``tests/model/test_error_power.py`` compares the model's register with a
direct sum over windows of 64 symbols, at sums of 2^32 - 2, 2^32 - 1 and
2^32, over a period of full-scale terms, and across restarts at index 32 and
index 0. Two more fault variants show the tests failing:
``restart_keeps_period`` (a restart at index 32 leaves the period open) and
``wrapping_sum`` (the sum wraps at 2^32).
