Bench for release 1.1
=====================

Release 1.1 adds the trim clip bits ``EVENTS[13:10]`` and reads ``ID`` as
0x4B430101. The frozen 1.0 bench stays in tb/, and the 1.1 bench is that file
with eco/kcal_1_1_tb.patch applied by ``make eco-src``. The expected values come
from the interface specification of release 1.1 (Register map, Shadow writes,
Control bits). The bench still has twelve runs, so the new checks went into
existing ones.

What was added
--------------

=======================  ==========================================================
run                      new checks
=======================  ==========================================================
calibration              first solve at the case's ``TRIM_SCALE`` sets no clip bit.
                         The second solve takes a scale from the first results that
                         puts lane 3 exactly on 511 (12313 gave 511, no clip) and
                         clips lane 1 at -530, so only ``EVENTS[11]`` may set
calibration case 2       both solves at full scale, 32767 and then -32768, so every
                         lane clips once at each end (phases -273, 398, -193 and 68)
calibration case 3       the second solve, held behind a pending host swap, clips
                         lanes 0 and 3 and not 1 and 2. While it is held no clip
                         bit may show
all three calibrations   ``EVENTS`` is read ahead of ``STATUS`` in every poll, and
                         no clip may show while ``cal_done`` is still 0. The bits
                         stay set some frames later, writing 0 changes nothing,
                         and each bit clears alone by W1C. Host shadow writes
                         before the second solve set nothing
background               five rounds of exactly one estimator decision at constant
                         lane levels (step 255), from host trims that put each lane
                         1 to 3 onto 511 and -512 exactly (no clip) and beyond both
                         ends (clip). Lane 0 sits at both ends with its zero step,
                         lane 2 sits at 511 with a zero step, and lane 3 keeps its
                         bit from an earlier round through a write of 511. The trim
                         pins, ``SHADOW_TRIM`` and ``ACTIVE_TRIM`` are checked each
                         round
background (clip race)   with lanes 1 to 3 at their ends every block end clips. Timed
                         reads find the clip edge of each lane, then W1C writes land
                         one edge before, on and after it (on the edge the bit must
                         stay set), then host ``SHADOW_OFFSET`` writes land there
                         (on the edge the estimator write of that lane is dropped
                         and its bit stays clear, one edge later ``w_err`` is 1).
                         With 1024-word frames, block ends during a pending swap
                         set nothing. A core reset clears the bits
regport                  host ``SHADOW_TRIM`` writes of 0x1FF, 0x200, 0x3FE,
                         0xFFFFFFFF, 0x7FFFFFFF and 0x80000000 read back as their
                         low ten bits and set no bit, nor does their commit
resets, regport          ``ID`` reads 0x4B430101 (five places of the 1.0 bench)
=======================  ==========================================================

The timed accesses rest on the handshake timing of the specification. A request
raised at one ``w_clk`` edge is taken at the next, a read samples after core
edge take + 3 and a write takes effect on take + 5. The bench checks each timed
take against its own edge count and that ``w_ack`` rises three or four ``w_clk``
edges after the take. The clip edge found by reads was the same for lanes 1 to 3
(193 modulo 256 in the signoff run), after 10 reads. Placing the W1C writes took 9
blocks and the host writes 26.

What was run
------------

``make eco-src`` with the RTL patch of release 1.1 in eco/, then ``signoff run
signoff/kcal.toml --only lock,design,bench -j 3`` and ``--only coverage,mutants
-j 3``. Every run passes::

   bench_samples_per_cycle=8  bench_solve_cycles=173848
   bench_solver_cells=3       bench_latency_cycles=21
   rtl_simulation_s=26.6      mutants 27 of 30, control 19 of 20
   lines 98.9%, branches 98.3%

The wall time depends on the load of the machine, so the simulated time is the
better measure of what the new checks cost:

==================  ==============  ==============  ==============
run                 1.0 bench (us)  1.1 bench (us)  1.1 bench (s)
==================  ==============  ==============  ==============
background          142             184             3.9
regport             21              25              0.5
calibration         335             336             6.1
calibration case 2  335             337             5.8
calibration case 3  340             343             6.0
other seven runs    266             266             4.5
all runs            1,439           1,491           26.6
==================  ==============  ==============  ==============

An earlier run of the same bench took 32.6 s, and the 1.0 bench on the 1.0 RTL
took 38.7 s in this session on a busier machine, against 26.1 s in
runs/bench.rst.

Checks seen failing
-------------------

Each fault was put into a copy of the release 1.1 RTL, and the runs were
repeated with ``+fail_limit=100``:

==================================  ==========  ============================================
fault                               run         first failure
==================================  ==========  ============================================
clip set term removed (regfile)     background  clip round 1, bits 0000 where 1010 expected
                                    cal 2       first calibration, 0000 where 1111 expected
bits set on host writes of 511 or   regport     host ``SHADOW_TRIM`` writes, bits 0011
-512 (swap_ctrl)                    background  host trims of round 1 committed, 1001
W1C wins over a clip on one edge    background  clip race, W1C on the clip edge cleared
                                                bit 11
dropped block end still sets        background  clip lock round 0, bits set during a
(``est_wen`` for ``est_hit``)                   pending swap
host write does not drop the        background  clip race, host write on the clip edge,
estimator clip                                  bit 11 set
estimator clips at exactly 511      background  clip round 1, bit 10 set with lane 0 at 511
                                                and a zero step
calibration clip set while held     cal 3       EVENTS shows a clip with no ``cal_done``
(``cal_wen`` for ``cal_take``)
calibration clips at exactly 511    cal 1       second calibration, lane 3 bit set at 511
==================================  ==========  ============================================

The unchanged RTL passes every run. No check of the new bench fails on the
delivered RTL, so there is no listed miss.

Mutants and coverage
--------------------

The signoff draw put no mutant in the new clip logic. The survivors are the four
of release 1.0, with the reasons given in runs/bench.rst:

- rtl/cordic_cell.sv:361 and rtl/cordic_cell.sv:410, and rtl/row_gen.sv:55, in the
  tone generator of the solver, move a result by about one unit, well inside the
  tolerance of the specification.
- rtl/qr_array.sv:231 (control) writes entry 33 of the folded array early, which
  the fit never reads.

rtl/qr_array.sv:150 is now proved equivalent and no longer counts. Coverage
leaves 14 lines and 9 branches unreached, none of them in the new logic. Both
branches of the estimators' trim saturation are reached.

Not checked
-----------

- The calibration write edge against ``cal_done`` is checked only as an order
  (no clip while ``cal_done`` reads 0), not to the edge.
- A host write and a calibration write on one edge, and a calibration write that
  drops an estimator write on one edge, have no directed test.
- The estimator write edge, four edges after ``EST_CORR`` is written, is not
  checked, because ``EST_CORR`` does not change at constant levels. The clip edges
  are found by reads instead.
- Gate-level simulation was not run.
