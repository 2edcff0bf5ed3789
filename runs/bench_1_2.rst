Bench of the gain division
==========================

``CAL_GAIN`` stopped at 32768 for a lane whose amplitude is below half the
mean. ``fit_unit`` divided by 4 A_L from shift 0, and a linear CORDIC cell from
there converges only for quotients below 2. The mend divides by 8 A_L, starts z
at 128 and takes the gain as z >>> 8. The calibration runs of the bench keep
every lane within 5% of the others, so they passed on both versions of the RTL.
We added two calibrations for it to the ``+test=calibration +case=3`` run,
because signoff accepts at most twelve bench runs and none of them could go.
Their checks follow the interface specification (Calibration results, Register
map) and their expected values come from the reference model.

What the new calibrations do
----------------------------

- The tone is the formula tone of case 3 with no offset, no skew and zero phase
  at ADC sample 0. ``PHASE_INC`` is 0xEB3E1F, ``TRIM_SCALE`` 0, ``SETTLE`` 256, and
  the lanes stay aligned at the reset ``CTRL`` (F = 16).
- After the held second calibration of case 3 (tests/cases/calibration_4.hex),
  the run calibrates twice more with lanes 0, 2 and 3 at 1600 LSB. Lane 1 is at
  480 LSB in the first (tests/cases/calibration_5.hex) and at 40 LSB in the
  second (tests/cases/calibration_6.hex).
- Each one runs like a second calibration. The clip bits of the one before are
  cleared, host shadow writes go in, ``cal_start`` is written and ``STATUS`` is
  polled until bit 2. Nothing disturbs the capture, so neither is held to the
  length of a restarted capture, and only case 3 holds its write.
- With lane 1 at 40 LSB the mean amplitude is 1210 LSB, and the exact gain is
  16384 x 1210 / 40 = 495,616. The result must saturate to 65535.
- Every ``CAL_*`` result is checked against the model with the tolerances of the
  specification (4, 32, 24 and 2). At ``TRIM_SCALE`` 0 no clip bit may set.
  ``SHADOW_GAIN`` before the commit and ``ACTIVE_GAIN`` after it are now checked
  against the model's gain within 32 in every calibration of every calibration
  run, and not only against each other.
- The watchdog of the case-3 run is 900 us, because it now solves four times.

model/gen_vectors.py writes both files with ``clean_tone_case``. It rewrites
the other case files unchanged.

=====  ===============  ============  ===============  ============
lane   calibration_5    model gain    calibration_6    model gain
       (LSB)                          (LSB)
=====  ===============  ============  ===============  ============
0      1600             13517         1600             12391
1      480              45056         40               65535
2      1600             13517         1600             12390
3      1600             13517         1600             12390
=====  ===============  ============  ===============  ============

What was run
------------

``signoff run signoff/kcal.toml --only lock,design,bench -j 8`` on the mended
RTL. The design check counts twelve runs again, and every one of them passes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        20 of 20 items passed, 94 s

   lane 1 at 0.30 of the others, lane 1: offset 0/0 gain 45058/45056 phase 1/1 amplitude 480/480 (result/model)
   lane 1 at 0.025 of the others, lane 1: offset 0/0 gain 65535/65535 phase 0/0 amplitude 40/40 (result/model)
   BENCH PASS

The same bench then ran on a copy of the RTL with the mend taken out
(``amplitude_sel <<< 2``, a start value of 256 and ``cell_z >>> 9`` in
``fit_unit``). The case-3 run fails on lane 1 in both new calibrations, and the
other eleven runs pass::

   FAIL  bench        19 of 20 items passed, 96 s
   [510148000] BENCH FAIL calibration: lane 1 at 0.30 of the others: lane 1 CAL_GAIN 32768, model 45056 (tolerance 32)
   [510628000] BENCH FAIL calibration: lane 1 at 0.30 of the others: lane 1 SHADOW_GAIN 32768, model 45056 (tolerance 32)
   [511492000] BENCH FAIL calibration: lane 1 at 0.30 of the others, after the commit: lane 1 ACTIVE_GAIN 32768, model 45056 (tolerance 32)
   [678500000] BENCH FAIL calibration: lane 1 at 0.025 of the others: lane 1 CAL_GAIN 32768, model 65535 (tolerance 32)
   [678980000] BENCH FAIL calibration: lane 1 at 0.025 of the others: lane 1 SHADOW_GAIN 32768, model 65535 (tolerance 32)
   [679844000] BENCH FAIL calibration: lane 1 at 0.025 of the others, after the commit: lane 1 ACTIVE_GAIN 32768, model 65535 (tolerance 32)
   BENCH FAIL: 6 checks failed

====================  =====  ==========  ============
lane 1 ``CAL_GAIN``   model  mended RTL  without mend
====================  =====  ==========  ============
lane 1 at 480 LSB     45056  45058       32768
lane 1 at 40 LSB      65535  65535       32768
====================  =====  ==========  ============

The case-3 run now simulates 680 us and took 13.9 s. The twelve runs took
36.5 s in all.

===============================  ==========  ==========  ========
bench                            case-3 run  case-3 run  all runs
                                 (us)        (s)         (s)
===============================  ==========  ==========  ========
13 runs, case in its own run     344         7.1         37.5
12 runs, case in the case-3 run  680         13.9        36.5
===============================  ==========  ==========  ========

The wall times depend on the load of the machine. The bench record of release
1.1 measured 26.6 s for its twelve runs.

Open and not checked
--------------------

- The copy without the mend held only the folders that the bench and the design
  check need. Its lock check had nothing to compare against and was not run.
- The tolerances of the specification are given for tones of 1000 to 1900 LSB
  with gain errors below 5%. The new calibrations hold their results to the same
  tolerances outside that range, and the mended RTL meets them.
- Mutants, coverage and gate-level simulation were not run with the new
  calibrations.
