Release 1.1
===========

Release 1.1 is the block as built from commit 00059da in one clean rebuild. The
rebuild makes the 1.0 database on the way, from the frozen RTL and scripts, and
takes the 1.1 change to it as a functional ECO with spare cells. Its release
run gave SIGNOFF PASS with the release bars, so release 1.1 is signed off in
``func`` and ``shift``. Timing, power and IR drop through the twelve SRAM macros
rest on their typical-only views with a 10% derate, so those figures are
estimates.

What changed since 1.0
----------------------

* ``EVENTS[13:10]`` are set when a calibration result or a background step
  writes a clipped trim into a lane's shadow set, and ``ID`` reads 0x4B430101
  (runs/rtl_change_1_1.rst). The change is eco/kcal_1_1_rtl.patch on the 1.0 RTL,
  and the bench's checks of it are eco/kcal_1_1_tb.patch (runs/bench_1_1.rst).
* The change is a scripted ECO on the routed 1.0 database (``make eco-patch``).
  It copies the changed registers' cones from the resynthesized netlist, sweeps
  the dead gates, places only new and resized cells with every 1.0 cell locked,
  stitches the new flops into chains of their own domain, and routes again, including every clock trunk net with its
  rule (runs/eco_1_1.rst). The 1.0 hold rounds, final stage and hand-off views
  then run on it unchanged.
* 666 spare cells in 74 groups, placed by unit cell area (runs/spares_1_1.tsv).
* A unit bench of the tone and angle path (tb/tone_tb.sv, runs/tone_test.rst),
  which catches the three tone-path mutants that survive signoff's draw.

What was run
------------

A clean clone of 00059da, with ``build`` linked to an empty folder, ran::

    make signoff THREADS=6 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

which builds the 1.0 database in build/flow/, the 1.1 sources, their synthesis,
the ECO, the hold rounds and the hand-off views in build/eco/, runs the full
sign-off run (build/signoff/full) and then the own checks (``make eco-checks``).
After the full sign-off run had written runs/signoff.csv, the release run ran
beside the own checks on the same outputs::

    signoff run signoff/kcal.toml --release -j 4 --out build/signoff/release

During the 1.0 placement and routing, in the same clone, ``make tone-mutants``
ran, and then the latency runs of the 1.1 RTL and of the 1.1 synthesized netlist,
by the commands of ``make latency-rtl`` and ``latency-synth`` with the 1.1 bench::

    python3 scripts/latency.py --bench build/eco/src/tb/kcal_tb.sv --threads 3 --rtl --draws 1000 --out build/eco/latency/rtl
    python3 scripts/latency.py --bench build/eco/src/tb/kcal_tb.sv --threads 3 --netlist build/eco/1_synth.v --draws 100 --out build/eco/latency/synth

Once the hand-off views were written, ``make eco-cases`` ran beside the full
sign-off run on the same build. The release run's record check passed 21 of 21
items against the runs/signoff.csv that the full run had written.

Verdicts::

    SIGNOFF PASS kcal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record    (make signoff, build/signoff/full)
    SIGNOFF PASS kcal: 30 passed; not applicable: antenna, rebuilt, levels, faults    (--release, build/signoff/release)

The ECO's own sign-off items, from the full run::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  frozen       6 of 6 items passed
          note: placement: frozen.except allows 250 changes
    equiv | registers | 9753 of 9753 registers' next states proved equal to the synthesised netlist
    rtl | registers | 9975 of 9975 registers' next states proved equal to the RTL
    frozen | ports, pins, pin_order, outline, placement | 0 changes

=====================================  =========
frozen figure (full run)               release 1.1
=====================================  =========
cells added                            1,454
cells removed (each under except)      250
cells resized                          5
cells moved                            0
nets rerouted                          4,660
=====================================  =========

The added cells are the 11 flops and 392 gates copied from the 1.1 netlist, 385
buffers for the reused nets' new loads and the 666 spare cells with their tie
cells (``eco patch`` lines of build/eco/logs/7_patch.log). The shift hold round
made six threshold-voltage swaps and the func round none. The frozen check counts
five 1.0 cells resized.

The own checks of ``make signoff``::

    crossings ss: PASS, 436 paths, 6 clock pairs, bus arrival at most 512.5 ps, spread at most 98.1 ps
    crossings ff: PASS, 436 paths, 6 clock pairs, bus arrival at most 245.3 ps, spread at most 46.9 ps
    clock tree: PASS at SS, core_clk skew 41.5 mean 346.6, lane0_clk skew 6.9 mean 352.4, lane1_clk skew 7.4 mean 350.8, lane2_clk skew 6.2 mean 351.5, lane3_clk skew 6.7 mean 352.1
    layout: PASS, SLVT 0.00%, utilization 52.37%, 0 shapes in the M7 bands, 0 signal shapes above M7
    reset x-check: PASS, no control output of kcal is unknown after every reset
    spares: 666 cells in 74 groups
    SCAN PASS: 16 chains
    latency final.v: 100 draws, from the arrival 18..19, from own pins at most 21 (limit 25, spread at most 1): PASS

The latency and tone runs::

    latency rtl: 1000 draws, from the arrival 17..18, from own pins at most 21 (limit 25, spread at most 1): PASS
    latency 1_synth.v: 100 draws, from the arrival 18..19, from own pins at most 21 (limit 25, spread at most 1): PASS
    tone mutant angle_bit11: [35000] BENCH FAIL PHASE_INC 0x1d0000 lane 0 row 0 (sample 0): cos 524287 sin 188, expected 524288 0
    tone mutant lane_phase_bit0: [1463000] BENCH FAIL PHASE_INC 0x1d0000 lane 1 row 6 (sample 25): cos 258421 sin -456177, expected 258420 -456177
    tone mutant z_propagate_3_9: [35000] BENCH FAIL PHASE_INC 0x1d0000 lane 0 row 0 (sample 0): cos 524288 sin 50, expected 524288 0
    the tone path bench passes on the RTL and fails on each of its three mutants

``make eco-cases`` ran each own check on its bad input, and each target ended
on its success line (``the spare inventory failed on its bad input``, ``every
check failed on its bad input``, ``scan shift simulation caught the broken chain
7``, ``every hand-off check failed on its bad input``, ``the latency check
failed on every bad bench output``).

Run time
--------

==============================================  ==========
step                                            minutes
==============================================  ==========
1.0 and 1.1 synthesis, floorplan, power grid    4
placement with scan stitching                   11
clock trees and shift hold                      13
global routing, func and shift                  12
detailed routing                                85
extraction, both hold rounds, final stage       7
ECO: cone diff, patch, spares, five routes      142
1.1 hold rounds                                 5
1.1 final stage, GDS, LEF, views, SDCs          14
full sign-off run (-j 8)                        28
own checks (``make eco-checks``)                32
whole ``make signoff``                          354
release run (-j 4, beside the own checks)       50
==============================================  ==========

The ECO's five route attempts took 7, 27, 28, 30 and 46 minutes. The first four
stopped on DRT-1231 and their wiring was thrown away, so most of the stage is
spent in routes that do not finish.

Reproducibility
---------------

The clean rebuild repeats development runs D1 and D2 (runs/signoff_1_1_d2.rst).
The 1.0 synthesized netlist, the routed 1.0 database 7_route.odb and the final
1.0 database have the same checksums as the database that D2 started from, and
the 1.1 netlist the same as D2's. The ECO stopped on the same four pins with
DRT-1231 and routed clean on its fifth attempt, and its routed database, the final
database, DEF and netlist and the list of removed gates have the same checksums
as D2's. The GDS is equal to D2's record by record apart from the date records.
Every sign-off figure equals D2's except the mutant score. The full run proved
one more drawn mutant equivalent (``qr_array.sv`` line 150, ``period_next[4]``
inverted in the compare with the row count), which D2 and the release run, beside
the own checks, counted as a survivor. The score is 27 of 30 in the full run and
26 of 30 in the release run and in D2, against a bar of 26. The tone-path unit
bench catches none of these drawn mutants, as signoff draws them only in the
design top.

Figures
-------

=================================  ===============================================
figure                             release 1.1 (full run)
=================================  ===============================================
setup WNS                          +6.2 ps (func, SS); +230.6 ps TT, +300.7 ps FF
hold WNS                           +2.2 ps (func and shift, FF); +9.9 ps SS, +6.3 ps TT
output hold at FF                  +49.8 ps (func), +35.0 ps (shift)
shift setup                        +1986.4 ps (SS)
timed endpoints, exceptions        52,240; 11 exceptions over 908 endpoints
synthesis cells, placed cells      60,225 (58,654 logic); 72,290
utilization                        52.37% of the 207.684 x 128.790 um core
die                                210.384 x 131.490 um, 27,663 um2, 1.600:1 (unchanged)
wire length                        423,163 um, 731,800 vias, 792 um on M7
routing                            0 open of 71,872 signal nets, 0 violations
static IR drop, worst rail         1.33% (VSS, 9.33 mV), VDD 1.16%, estimate
power, sustained workload          134.32 mW, 102.74 mW of it in the macros, estimate
clock slew at TT                   29.96 ps at most
bench                              20 of 20; 8 samples a cycle; 173,848 solve cycles
mutants                            27 of 30 (full run), 26 of 30 (release run), bar 26;
                                   control 19 of 20
coverage                           98.9% of lines, 98.3% of branches
SLVT share                         0%
spares                             666 cells in 74 groups
=================================  ===============================================

Not run or not judged
---------------------

- The SRAM macros have typical views only. Their timing, power and IR drop
  figures are estimates, as signoff notes.
- The kit has no antenna rules, and the configuration lists no rebuilt view and
  no fault, and has no hardened sub-block (signoff's not applicable items).
- The ECO decides which registers changed by simulation over 65,536 biased random
  vectors. The equivalence check of sign-off is the proof that the patched
  netlist equals the resynthesized one.
- The ECO's detailed route stops with DRT-1231 (a pin without an access point) on
  pins of nets that it did not touch. The stage destroys those nets' wires and
  routes again, up to six attempts. The cause inside the router was not found
  (runs/eco_1_1.rst).
- signoff's mutants draw mutates only the design top, so the three tone-path
  mutants stay survivors there (26 of 30 in the release run and 27 in the full
  run, against a bar of 26). ``make tone-mutants`` is the check that catches
  them.
- The hold margin at FF is 2.2 ps, on a scan link from ``u_regfile.acc_rdata[5]``
  to ``product_carry_s3[21]`` in slot 1. It is met but leaves little for a top
  whose flat timing of the block reads a few picoseconds worse than the block
  alone.
