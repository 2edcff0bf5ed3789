Bench and mutants on the RTL
============================

The bench (tb/kcal_tb.sv) was run by ``signoff run signoff/kcal.toml --only
design,bench,mutants -j 6`` on the RTL of commit 0b30962 with the bench of the
commit that adds the model counterexample tests. Every run passed, and the
figures signoff read from the runs are::

   bench_samples_per_cycle=8.0  bench_solve_cycles=173852.0
   bench_solver_cells=3.0       bench_latency_cycles=21.0
   rtl_simulation_s=22.704  mutants_percent=86.67  control_mutants_percent=95.0

The goal of the specification on the solver is 173,852 x 3 = 521,556 cell
cycles against 540,000. The nine-cell build gave 58,716 solve cycles (528,444)
in the calibration unit bench; the top-level bench was not run on it.

Runs
----

==================  ========================================================
run                 what it checks
==================  ========================================================
workload            sustained traffic, correction, INL and background
                    estimation on; eight valid samples per core cycle
calibration         startup calibration with offset, gain and skew per
                    lane; results within 4, 32 and 24 units of the model
calibration case 2  a second stimulus
calibration case 3  amplitudes, offsets and skews near the stated limits
correction          sample-by-sample correction and INL against the vectors
latency             ten power-ups with drifting lane phases (review finding 5)
resets              each reset alone in mid-traffic with an access in the
                    first cycle after it, core reset during a read at each
                    offset from 1 to 20 cycles (review finding 3)
regport             back-to-back, unmapped and read-only accesses, W1C,
                    clamping, cfg reset during a held table write
swaps               background swaps before, during and after a table load
                    (review finding 1)
background          32 blocks with fixed errors (review finding 2)
align               search at each word offset of the lead window, minimum
                    width lane reset at every write pointer (finding 6)
drift               one lane two words early and two late (finding 7)
==================  ========================================================

Mutants
-------

The general draw caught 26 of 30 (bar 26) and the control draw 19 of 20. The
survivors were each rerun by hand:

- rtl/cordic_cell.sv:361 and :410 and rtl/row_gen.sv:55 (the tone's angle
  constant, a carry of the angle adder and the lowest phase bit) move one
  calibration result by one unit on one lane. The correct design already
  differs from the exact fit by one unit in places, and the specification
  promises 4, 32 and 24 units, so no check that does not copy the fixed-point
  path separates them.
- rtl/qr_array.sv:231 (an extra write enable of one R entry in the first two
  periods of a lane) writes an entry that is cleared before its first use.
- rtl/qr_array.sv:150 was proved equivalent in an earlier run of the same
  draw and stayed undecided in this one, under a loaded machine.

The flush and reset-synchronizer survivors of the earlier draw are caught now,
by the flush check in ``align`` and by the w_ack timing after a cfg reset in
``resets``.

Checks not seen failing
-----------------------

Every other new check was seen to fail on a deliberately broken copy of the
RTL. Two were not: the FILL range after a realignment in ``drift``, and the
rule in the output monitor that the first valid word after a gap carries
``n_frame``. No broken design tried so far reaches them before another check
fails, so they stand as unproven checks.

Coverage
--------

``signoff run --only coverage`` on the same commit gave 98.7% of the RTL's
lines and 98.0% of its branches over the twelve runs, with no exclusion (30
points in constant functions or in code that parameters switch off are not
counted). Coverage has joined the CI run.

Not run
-------

Gate-level simulation and the bench on the nine-cell build.

Tests for the second review of the plan
---------------------------------------

Directed checks were added to existing runs, since signoff allows twelve:
``background`` (lane 0 never steps its gain and trim, lanes 1 to 3 settle on
lane 0), ``swaps`` (shadow writes during a pending swap return ``w_err`` and
the committed set is the requested one; a table write after ``table_swap``
does not reach the table that goes live), ``calibration`` cases 1 to 3 (a
lane reset and a ``realign`` inside the capture, a result held behind a
pending swap, lane phases straddling half a turn in tests/cases/
calibration_4.hex), and ``resets`` (2 ns lane reset pulses, a reset while the
lane clock is stopped). All twelve runs pass on the RTL of ed4054d in 27.6 s
of simulation (full sign-off runs 1 and 2, runs/signoff_1.rst).

Known weak: the ``realign`` inside the capture (calibration case 2) failed on
the synthesized RTL and both netlists in full run 1 and passed in run 2; and
the mutant ``coef_lock`` stuck at 0 in ``host_hit`` survives, so the lock test
does not see a host shadow write that lands during the lock. The general
mutant draw caught 25 of 30 (bar 26).
