Tone path unit bench
====================

Three mutants of the signoff draw sit in the solver's tone generator and survive
the top-level bench (see "Bench and mutants on the RTL", section Mutants). We
wrote a unit bench of ``row_gen`` and its ``cordic_cell`` that compares every
row bit for bit with a reference, and ran it on the three mutants by hand and
through signoff. The bench catches all three by hand. In signoff's draw they
still survive, because the draw mutates only the design top.

The bench
---------

tb/tone_tb.sv instantiates ``row_gen`` with its default width (26, as the
sequencer builds it) and drives it as the sequencer does. Each sweep sets
``phase_inc``, steps the lane from 0 to 3, starts the first row of a lane with
``first`` set two to four cycles after the step, and starts each later row in the
cycle after ``busy`` falls. Every row's ``row_cos`` and ``row_sin`` is compared
with tests/cases/tone_rows.hex. A row must finish within 40 cycles. The run
simulates 81 us and takes 0.14 s.

The vectors are written by model/tone_ref.py. It gives the phase of record
sample m of lane L as ``PHASE_INC`` x (4m + L) modulo 2^24, computed from the
sample number as the specification (Calibration) states it, and not by
accumulation. The angle of micro-rotation i is atan(2^-i) in 2^-26 turn, rounded
to nearest. The model then runs the 24 micro-rotations from (1/K, 0) and maps
the quadrant back. Before it writes, it compares its rows with cos and sin of the
phase and stops if any differs by more than 4 LSB (the largest difference is 3.25
LSB of 2^-19).

=============================  =====================================================
sweep ``PHASE_INC``            purpose
=============================  =====================================================
0x1D0000, 0x2D0000, 0x0D5EC5,  the tones of the top-level calibration cases
0x250000
0x300000                       one residual angle per lane, lane 2 exactly on the
                               quadrant tie
0x080000                       lane 0 rows on eighths of a turn, with ties
0x000001, 0xFFFFFF             one unit forward and one unit back per sample, so
                               the lane start phases differ in the last bits
eight random values            spread of residual angles
=============================  =====================================================

Each sweep checks 48 rows per lane, so 3,072 rows in all.

Gaps in the specification
-------------------------

The specification defines the phase of each row and says that ``row_gen`` gives
its cos and sin. It defines neither the angle unit of the cell nor the rounding of
its constants. All 24 constants of the RTL equal atan(2^-i) in 2^-26 turn
rounded to nearest. Nine of them (i = 5, 9, 12 to 16, 18 and 22) would differ by
one if truncated, so the rounding is a real choice that the specification should
state.

The rest of the row format is not specified either, and the model takes it from
the ports and parameters of ``row_gen``:

* rows in 26 bits with 19 fraction bits, and a 23-bit cell with two guard bits
  below them
* the start value 1/K of 24 micro-rotations, rounded to 21 fraction bits
  (1,273,502)
* shifted operands truncated toward minus infinity
* the nearest quarter turn taken out first, so a residual of exactly +1/8 turn
  goes to the next quadrant as -1/8
* the quadrant's negations done by inversion, one LSB short, before the guard
  bits are dropped by an arithmetic shift

A bit-exact bench has to fix each of these, so a deliberate change to any of
them fails the bench until the vectors are regenerated.

Mutants by hand
---------------

Each mutant was applied to a copy of ``row_gen.sv`` or ``cordic_cell.sv`` under
build/tone/ and the bench was run with ``+fail_limit=100000``. The clean copy
passes.

================================  ======  ===========  =================================================
fault                             draw    failed rows  first failure
================================  ======  ===========  =================================================
bit 11 of ``angle_step``          1       3,057        ``PHASE_INC 0x1d0000 lane 0 row 0 (sample 0): cos
inverted (cordic_cell.sv:361)                          524287 sin 188, expected 524288 0``
bit 0 of the ``lane_phase``       13      572          ``PHASE_INC 0x1d0000 lane 1 row 6 (sample 25): cos
update inverted, in both arms                          258421 sin -456177, expected 258420 -456177``
(row_gen.sv:55)
``z_propagate[2][9]`` stuck at 1  25      772          ``PHASE_INC 0x1d0000 lane 0 row 3 (sample 12): cos
in the AND that forms                                  -332683 sin 405217, expected -332604 405281``
``z_propagate[3][9]``
(cordic_cell.sv:410)
================================  ======  ===========  =================================================

The second fault toggles bit 0 of ``lane_phase`` in every cycle that a lane other
than 0 holds, so the start phase is one unit of 2^-24 turn off or right depending
on the wait before the first row. The varied wait gives failures in lanes 1, 2
and 3 (91, 250 and 231 rows). Signoff's draw names the operand of the third fault
by its flat index (``z_propagate[87]``), and the mutated netlist shows it on the
first input of the AND for bit 9 at level 3.

Signoff's draw
--------------

The bench was added as an ``[[extra_bench]]`` of signoff/kcal.toml and run with
``signoff run signoff/kcal.toml --only mutants -j 3 --out
build/signoff/tone_unit`` (588 s)::

   PASS  mutants      2 of 2 items passed, 588 s
     note: survivor 1 (all): cordic_cell.sv:361: u_sequencer.u_row_gen.u_cell.g_angle.angle_step[11] inverted
     note: survivor 13 (all): row_gen.sv:55: bit 0 of the value after 'lane_phase <= lane_phase + phase_inc;' inverted
     note: survivor 25 (all): cordic_cell.sv:410: u_sequencer.u_row_gen.u_cell.g_angle.z_propagate[87] stuck at 1
     note: survivor 92 (control): qr_array.sv:231: u_sequencer.u_array.stage_valid[3] stuck at 1

=======  ========  ===  ==============================
draw     caught    bar  survivors
=======  ========  ===  ==============================
general  27 of 30  26   1, 13 and 25 (the tone path)
control  19 of 20  14   92 (equivalent in effect)
=======  ========  ===  ==============================

Mutant 9 (qr_array.sv:150) and control mutant 105 were proved equivalent and
redrawn. The three tone path mutants survive with the unit bench in place.

Signoff accepts a unit top. The configuration validates, and the mutants check
builds the bench and runs it with no mutant on, once plainly and once from all
ones. But the check simulates the mutants in a flat copy of ``kcal`` only, and the
bench's ``row_gen`` and ``cordic_cell`` are built from the unchanged RTL files.
The bench's own build of that run passes with ``+signoff_mutant`` set to 1, 13
and 25. A bench reaches the drawn mutants only through an instance of ``kcal``.

Through the ports of ``kcal`` the rows show only in the calibration results,
after the QR array and the fit. ``CAL_PHASE`` is taken against the mean phase of
the four lanes, so a turn that every lane shares cancels. What differs between
lanes is a few units of 2^-16 turn, which is also the size of the solver's own
rounding. A bit-exact check there needs a bit-exact model of ``qr_array`` and
``fit_unit``, whose fixed-point arithmetic the specification does not define,
so such a model would have to be copied from the RTL. We found no form of bench
that signoff's draw reaches and that checks the tone path bit for bit.

``signoff run signoff/kcal.toml --only coverage -j 3 --out
build/signoff/tone_coverage`` passes with the entry in place, at 98.8% of lines
and 98.0% of branches, the same as the top-level bench alone. The unit bench
reaches no line that the top-level bench misses.

Not checked
-----------

* ``row_gen`` with ``scan_en`` set, a reset in the middle of a row, or
  ``phase_inc`` changed during a solve, which the specification forbids.
* The timing of rows against the array, the angle table in linear mode, and
  ``fit_unit``'s copy of the cell. These are left to the top-level bench.
* The hand-made mutants were run on the unit bench only. The top-level runs on
  the same three faults are those of the signoff draw above, which all pass.
