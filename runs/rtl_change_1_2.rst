RTL change of release 1.2
=========================

``CAL_GAIN`` stopped at 32768 for a lane whose amplitude is below half the mean.
The interface specification (Calibration results) gives the gain as unsigned 16,
Q2.14, round(16384 mean(A) / A_L), saturating to 65535, so the field holds gains
up to just under 4.0. The same value went to the shadow gain and, after the
commit, to the active gain, and firmware could not tell it from a measured gain.

Cause
-----

``fit_unit`` forms each gain in program steps 12 to 15 as a division in the
linear CORDIC cell, with x = 4 A_L and y the sum of the four amplitudes, so the
quotient is the gain itself. The cell runs 24 micro-rotations from shift 0, and a
linear CORDIC that starts at shift 0 converges only for quotients below
2 - 2^-23. The quotient therefore never passed 2.0, ``cell_z >>> 9`` never passed
32768, and ``clamp_unsigned16`` never saturated. The z register holds quotients
up to 4, so the limit came from the start shift alone.

Mend
----

The divisor becomes 8 A_L (``X_AMPLITUDE8``, the amplitude shifted left by
three), so the quotient is half the gain and stays below 2 for every gain up to
65535/16384. The rounding start value of z drops from 256 to 128 and the result
is taken as ``cell_z >>> 8``, so the rounding is the same as before. A larger
gain drives every micro-rotation the same way and leaves z just under 2^24 + 128,
which rounds to 65536 and saturates to 65535. The step count, and so the solve
time, is unchanged (``FIGURE solve_cycles`` 173,848 at an even ``TRIM_SCALE``).

The other divisions of ``fit_unit`` (steps 0, 2 and 5) give the fitted cosine,
sine and offset terms over 2048. We bounded those terms for any 12-bit record by
the row sums of the fit's pseudo-inverse, 2048 x sum over m of abs(pinv(A))[i, m],
for 4,000 drawn ``PHASE_INC`` values and the edges of the range where the lane
phase step lies at least 2^15 from 0 and from 2^23. The largest bound is 2,895 LSB
(``PHASE_INC`` 1,048,504, lane 2), so those quotients stay below 2 and no other
result is cut short by the same limit. The computation ran in numpy::

    m = np.arange(512)
    th = 2 * np.pi * ((inc * (4 * m + lane)) % (1 << 24)) / (1 << 24)
    A = np.stack([np.cos(th), np.sin(th), np.ones(512)], 1)
    bound = 2048 * np.abs(np.linalg.pinv(A)).sum(1)

Evidence
--------

Bench runs on the mended RTL and on a copy with the three lines of the mend
reverted, lane 1's ``CAL_GAIN`` against the reference model (runs/bench_1_2.rst):

.. list-table::
   :header-rows: 1

   * - Lane 1 amplitude (others 1600 LSB)
     - Model
     - Mended RTL
     - Without the mend
   * - 480 LSB (0.30)
     - 45056
     - 45054
     - 32768
   * - 40 LSB (0.025)
     - 65535
     - 65535
     - 32768

Every other bench run, the mutants and coverage ran again on the changed RTL
(runs/release_1_2.rst). Synthesis of the new RTL gives 60,326 cells, 58,755 of them logic (1.1: 60,225 and
58,654).
