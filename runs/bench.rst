Bench and mutants on the RTL
============================

The bench (tb/kcal_tb.sv) was last run by ``signoff run signoff/kcal.toml
--only design,bench,mutants -j 4 --out /var/cache/kcal-build/bench_h/run2``
from a checkout of commit 287ca39 with the bench of the working tree, which
adds the checks of the section on mutant survivors below. The RTL is the frozen
RTL of commit ed4054d, which makes lane 0 the reference of the background
steps, locks the shadow set while a coefficient swap is pending and takes
core's copy of a lane reset from the lane's own synchronizer. Every run passed,
and the figures signoff read in that run are::

   bench_samples_per_cycle=8  bench_solve_cycles=173848
   bench_solver_cells=3       bench_latency_cycles=21
   rtl_simulation_s=26.1      mutants_percent=86.67  control_mutants_percent=95.0

The twelve runs simulate 1,439 us in all, and signoff measured 26.1 s for
them in run2. The same runs with the bench before this round (run1, the same
command with ``--out /var/cache/kcal-build/bench_h/run1``) simulate 1,436 us
and gave 47.3 s on a machine that was busy with other jobs, so the wall time
varies with the load by far more than the added checks cost. In run2 the
three calibration runs, which solve twice each, take 6.0 to 6.4 s.

In an earlier round, the bench of that round on the RTL of commit e1342f5,
the design before the changes of ed4054d, failed ``workload``, ``swaps``, ``background``, ``resets`` and
``calibration +case=3`` and passed the other seven (22.4 s, shorter because
a failing run stops after 20 failed checks). The review cases and the older
hand-made mutants below come from that round.

The goal of the specification on the solver is 173,848 x 3 = 521,544 cell
cycles against 540,000. The nine-cell build gave 58,716 solve cycles (528,444)
in the calibration unit bench; the top-level bench was not run on it.

Runs
----

==================  ========================================================
run                 what it checks
==================  ========================================================
workload            sustained traffic, correction, INL and background
                    estimation on; eight valid samples per core cycle;
                    lane 0 gain and trim hold while background updates run
calibration         startup calibration with offset, gain and skew per
                    lane; results within 4, 32 and 24 units of the model;
                    a second calibration with a lane 2 reset in the capture
calibration case 2  a second stimulus; a second calibration with a
                    ``realign`` in the capture
calibration case 3  amplitudes, offsets and skews near the stated limits;
                    a second calibration whose lane phases straddle half a
                    turn, with its results held behind a pending swap
correction          sample-by-sample correction and INL against the vectors
latency             ten power-ups with drifting lane phases (review finding 5)
resets              each reset alone in mid-traffic with an access in the
                    first cycle after it, core reset during a read at each
                    offset from 1 to 20 cycles (review finding 3); 2 ns lane
                    resets and resets with the lane clock stopped (14)
regport             back-to-back, unmapped and read-only accesses, W1C,
                    clamping, cfg reset during a held table write
swaps               background swaps before, during and after a table load
                    (review finding 1); shadow and table writes that meet a
                    pending swap, in 512-word frames (11)
background          44 blocks with fixed errors (review finding 2), the
                    threshold of every step, lane 0 as reference (10);
                    ``EST_*`` of every lane at two sets of constant levels
align               search at each word offset of the lead window, minimum
                    width lane reset at every write pointer (finding 6)
drift               one lane two words early and two late (finding 7);
                    ``FILL`` after each realignment against the lane edges
                    (also in ``align`` and ``resets``)
==================  ========================================================

Cases of the second design review
---------------------------------

Each case got a phase or a check inside an existing run, since signoff allows
twelve runs. Results per case on the old RTL (e1342f5) and the new RTL
(ed4054d):

====  ==============================================  =============  =======  =======
case  check                                           run            e1342f5  ed4054d
====  ==============================================  =============  =======  =======
10    lane 0 gain (decoded from the output) and       background,    fail     pass
      ``s_lane0_trim`` never move while               workload
      ``bg_enable`` is set, and ``ACTIVE_GAIN`` and
      ``ACTIVE_TRIM`` of lane 0 read the same when
      it is cleared; lanes 1 to 3 settle with mag
      and corr within the dead band of lane 0's,
      gain within one step of lane 0's level, no
      alternation; threshold cases against lane 0,
      and lane 0 detuned in gain and trim (nothing
      moves at the largest error of lanes 1 to 3,
      all three step and lane 0 holds one below the
      smallest)
11    after ``coef_swap``, shadow writes to all four  swaps          fail     pass
      lanes and to gain and trim return ``w_err`` =
      1 and change nothing, ``STATUS[3]`` still 1
      after them; the commit is the set at the
      request (registers, trim pins, every output
      sample); a write right after ``STATUS[3]``
      falls succeeds
11    a table write after ``table_swap`` is held      swaps          pass     pass
      past the flip (935 core cycles), stays out of
      the half that goes live (sample by sample),
      and goes live with the next swap
11    calibration results held behind a host swap     calibration    fail     pass
      kept pending by a lane 0 reset through the      case 3
      solve: ``cal_done`` 0, shadow keeps the host
      set, the host set commits first
12    second calibration on                           calibration    pass     pass
      tests/cases/calibration_4.hex, phases 179.6,    case 3
      179.8, 180.2 and 180.4 degrees at the first
      captured sample (the tone repeats every
      16-word frame); all results exact
13    lane 2 reset (12 core cycles) at capture cycle  calibration    pass     pass
      101, about 200 samples per lane; results
      within tolerance of the clean fit, no trim pin
      change before ``s_tone_en`` falls (shadow
      preloaded to differ from the active set), tone
      high at least 256 cycles after the gap
13    the same with ``realign`` written at capture    calibration    pass     pass
      cycle 49, in effect near cycle 100              case 2
14    2 ns pulses on ``s_lane2_rst_n`` at four        resets         pass     pass
      phases of the lane clock: ``n_valid`` drops
      and returns, ``EVENTS[2]``, ``FILL``,
      every valid word checked against the lane
      history
14    lane 2 clock stopped, reset asserted and        resets         fail     pass
      released, clock restarted 6 to 105 core cycles
      later (12 cases): ``STATUS[10]`` 1 while the
      clock is stopped, then the same checks as
      above; words of the stopped clock are marked
      as never presented
====  ==============================================  =============  =======  =======

On the old RTL the background run first fails with ``s_lane0_trim moved from
0 to 8 with background updates on``, swaps with ``SHADOW_OFFSET 0 written
while a coefficient swap was pending: w_err 0, expected 1``, and case 3 with
``STATUS 0x0000010c while a host swap is held pending``. In resets it reads
``STATUS 0x00000000 shows the lane out of reset`` with the lane clock stopped,
and in the twelfth stopped-clock case it lets stale lane 2 words out with
``n_valid`` high (``lane word 11785 is no longer (or not yet) in the bench
history``). The cases that pass on the old RTL (12, 13, the held table write
and the 2 ns pulse) describe behaviour that the old RTL already had.

Checks that changed with the rules
----------------------------------

* The background settle checks and threshold cases judged gain and trim
  against the four-lane mean. They now follow the lane 0 rule of the interface
  specification (Estimators), so they fail on the old RTL by design.
* ``write_shadow`` waits for ``STATUS[3]`` to read 0 before it writes, as the
  interface specification (Shadow writes) asks of a host. Every shadow write
  still checks ``w_err``.
* The calibration run's watchdog is 450 us, since it solves twice.
* The reference model steps gain and trim against lane 0, locks its shadow set
  while a swap is pending, and holds a calibration write until the lock ends.
  model/gen_vectors.py generates calibration_4.hex and regenerates the other
  case files unchanged.

Bench faults found on the way
-----------------------------

The mutant check runs every run on the RTL as Yosys reads it. Three bench
faults showed there first:

* ``coef_swap`` and ``table_swap`` pushed the expected set after the command
  returned. A commit that reaches the output within one frame is judged before
  that, so ``correction`` failed once (``set 8 of 9``). The set is now pushed
  before the command, with the same request time.
* After ``restart_lanes`` the lanes number their words from 0 again, so a frame
  of the old epoch still in the pipeline had no history, and ``align`` failed
  with ``n_frame with no frame presented by all lanes before it``. A valid
  stretch that starts on such a frame within 64 cycles of a restart, with the
  data checks off, is no longer judged.
* The restarted capture after a ``realign`` was bounded from the end of the
  command access, which comes about 40 cycles after the command takes effect,
  so ``calibration +case=2`` failed at 245 cycles against a bound of 256 (the
  miss recorded in runs/signoff_1.rst). The bound now starts when the command
  is issued, which no restarted capture can beat. Without a restart the tone
  falls 212 cycles after the issue. Why the two readings of the RTL
  differ by a few cycles was not found.

Checks added for the mutant survivors
-------------------------------------

* ``background`` ends with two sets of constant lane levels (40, -25, 90 and
  60 LSB, then -70, 30, -15 and -50 LSB) at offset 0, gain 1.0 and blocks of
  64 samples. Then y = 16x, and every field of ``EST_*`` follows in closed form
  from the interface specification (Estimators): mean_L = y_L, mag_L = abs(y_L)
  and corr_L = sign(y_L) (y_L+1 - y_L-1). Each slope is a multiple of 16, so a
  low slope bit that sticks at 1 changes a block sum by exactly 2^B.
* ``check_fill`` compares every lane's ``FILL`` with the value that the block
  specification (Elastic buffers and deskew) defines, the synchronized write
  pointer minus the read pointer of the head word in the first read cycle. The
  bench takes the first read from the latency budget, 9 edges before the launch
  of the frame's first output word (read, slot register, seven correction
  stages, output register). The pointer in the cycle before that edge covers
  the words that lane edges wrote up to edge launch - 13 (two synchronizer
  edges and the binary register). A lane edge within 2 ps of a core edge also
  allows one word either way. The range check of 1 to 6 stays. In run2 the drift
  run matched 10 reads, and ``align`` and ``resets`` use the same check.
  ``drift`` fails if no read could be matched.

Mutants
-------

The RTL did not change, so run1 and run2 drew the same mutants:

=======  ========  ========  ===
draw     run1      run2      bar
=======  ========  ========  ===
general  25 of 30  26 of 30  26
control  19 of 20  19 of 20  14
=======  ========  ========  ===

The general draw reaches its bar in run2. ``rtl/swap_ctrl.sv:83`` (``coef_lock``
stuck at 0 in ``host_hit``) survived the bench of commit a414b6e, whose lock
test wrote lanes 1 and 3 only, and is caught in both runs since the refused
writes go to all four lanes. The survivors of run1:

- rtl/estimator.sv:208 (bit 1 of lane 3's slot 7 slope stuck at 1 before the
  sign is applied) adds 2 with the sign of y to every slope whose bit 1 is 0.
  The multitone stimulus has balanced signs, so the block sum moves far less
  than 2^B and the floor hides it. At constant levels it moves ``EST_CORR`` 3
  by one, and run2 catches it in ``background``.
- rtl/qr_array.sv:150 (bit 4 of ``period_next`` inverted in ``period_next <
  512``) is equivalent. For a 10-bit value the comparison is the inverse of bit
  9 alone, which bit 4 cannot change. The proof ended without a verdict (its
  log is empty), so signoff keeps it as a survivor.
- rtl/qr_array.sv:231, in the control draw (stage 3 valid stuck at 1 in the
  write enable of entry 33 of the folded array), also writes the entry at the
  end of periods 0 and 1 of each lane. Operation 33 takes 0 instead of the
  entry in period 2, its first row, and overwrites it then. The fit reads R only
  after the array is done and before the next lane starts. No port or register
  can see the extra writes, so the mutant is equivalent in effect.
- rtl/cordic_cell.sv:361, rtl/cordic_cell.sv:410 and rtl/row_gen.sv:55 sit in
  the tone generator of the solver. By a model of the angle path, the first
  (bit 11 of the angle table inverted) turns a row by up to 22 units of 2^-16
  turn and by 5 on average, the second (a propagate term of the angle adder
  stuck at 1) turns 0.16% of the rows by up to 256 units and the rest by about
  one, and the third moves the start phase of lanes 1 to 3 by 2^-24 turn. We
  ran the three calibration runs on these mutants of the signoff netlist. Each
  mutant moves one or two results by one unit, and the correct RTL already
  differs from the model's exact fit by one unit (lane 2 ``CAL_OFFSET`` -34
  against -33 in case 1). A tone with four angles per lane (``PHASE_INC`` an
  odd multiple of 2^20) gives every row of a lane one residual angle, but those
  residuals are multiples of 1/16 turn, where the errors stay at 4 units or
  less. The specification allows 4, 32 and 24 units and does not define the
  solver's fixed-point arithmetic, so only a check that copies the RTL's
  arithmetic would separate them. They stay survivors.

The mutants group of run2 fails for one reason, ``nothing fails under the
pending row kcal:mutants: remove the row``. That row in signoff/pending
describes the run1 figures and must be removed.

Hand-made mutants
-----------------

Each new check that passes on the old RTL was shown failing on a copy of the
old RTL with one fault, under the build tree, run with ``+fail_limit=100000``
so that every failure is printed. The first row was rerun with the final
bench, the others with the bench as it stood a few changes earlier:

========================================  =========  ============================================
fault                                     run        first new check that fails
========================================  =========  ============================================
capture ignores a gap                     cal 1, 2   tone fell 154 and 212 cycles after the
                                                     gap; case 1 also CAL results off
phase differences clamped, not wrapped    cal 3      CAL_PHASE of all four lanes
table writes accepted while a swap pends  swaps      write not held (51 cycles), then samples
swap request at capture arm               cal 1      ``s_laneN_trim moved ... before the capture
                                                     ended``
lane 2 events and status bits lost        resets     ``EVENTS[2]`` and ``STATUS[10]`` checks
deskew ignores lane 2 reset               resets     ``n_valid never dropped`` and samples
word count kept at release                align,     first valid word after a gap has no
                                          resets     ``n_frame`` (112 and 16 times)
host lock open for lane 0 (new RTL)       swaps      ``SHADOW_OFFSET after a refused write``
========================================  =========  ============================================

The checks of this round were shown failing on copies of the frozen RTL
(ed4054d) with one fault each, built with the final bench, and every run
named here passes on the unchanged RTL:

=======================================  ===========  ============================================
fault                                    run          result
=======================================  ===========  ============================================
lane 3 slope bit 1 stuck at 1            background   ``EST_CORR 3 is -799, expected -800`` and
(estimator.sv, line 208)                              ``879, expected 880``
``FILL`` recorded one cycle late         drift,       ``FILL 0x00002322`` after the early drift,
(deskew.sv)                              align,       lane 2 at 3 where the lane edges give 4,
                                         resets       and 48 and 45 failed checks
release wait 0 or 6 cycles               drift,       pass
                                         align,
                                         resets,
                                         latency
release wait 12 cycles                   drift        the FIFO overruns and output word 64 fails
                                                      its data check, so the ``FILL`` read is
                                                      never reached
=======================================  ===========  ============================================

Mutant 29 of the signoff draw, run on the mutated netlist with the final
bench, fails ``background`` with the same two lines.

Checks not seen failing
-----------------------

The ``FILL`` check after a realignment in ``drift`` is now seen failing (the
fill recorded one cycle late, above). A changed release wait still passes every
run, because it moves the fill and the output launch together and the latency
stays within 25. The wait of three cycles after the accept in the block
specification would need the accept cycle, which no port shows, and the
18 edges of the latency budget are a budget and not a limit, so the bench holds
the latency only to 25 and to D or D + 1. This is a known gap.

Coverage
--------

``signoff run --only coverage`` on commit 0b30962 gave 98.7% of the RTL's
lines and 98.0% of its branches over the twelve runs, with no exclusion (30
points in constant functions or in code that parameters switch off are not
counted). Coverage has joined the CI run.

Not run
-------

Gate-level simulation, coverage with the final bench and the bench on the
nine-cell build were not run in this round. The review's other
listed cases have no directed test: an estimator block end dropped during a
pending swap (unobservable in steady traffic, because it would write the same
shadow values), and a forced realignment from drift inside a capture. Residual
skews after background tracking are not checked against lane 0, because the
correlation rule settles with lanes 1 and 2 0.015 sample from lane 0 inside
its dead band. The signoff mutant check was not run on the old RTL.
