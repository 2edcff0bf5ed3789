Release 1.2
===========

Release 1.2 is the block as built from commit 12d5eaf in one clean run. It mends
the calibration gain, which stopped at 32768 (2.0) for a lane below half the mean
amplitude (runs/rtl_change_1_2.rst), and lays the design out by a new run of the
flow rather than by a second ECO. rtl/ and tb/ now hold the 1.1 patches, so the
run starts from synthesis of the current RTL. Its release run gave SIGNOFF PASS
with the release bars, so release 1.2 is signed off in ``func`` and ``shift``.
Timing, power and IR drop through the twelve SRAM macros rest on their
typical-only views with a 10% derate, so those figures are estimates.

What changed since 1.1
----------------------

* ``fit_unit`` divides the sum of the amplitudes by 8 A_L, so the quotient is
  half the gain and stays inside the range of a linear CORDIC cell from shift 0.
  ``CAL_GAIN`` covers its field and saturates at 65535. Solve cycles are
  unchanged.
* The bench's case-3 calibration run adds two calibrations with lane 1 at 0.30
  and 0.025 of the others' amplitude, and every calibration checks the shadow
  gain and the active gain against the model (runs/bench_1_2.rst).
* The build is one flow run in build/flow/. The 1.1 ECO, its spare cells and its
  frozen sign-off table are not part of it. Their scripts stay in the tree and
  run at 00059da.
* scripts/layout_picture.py lists the ECO and spare rows in its legend only where
  the database has such cells.

What was run
------------

A clean clone of 9119303, with ``build`` linked to an empty folder, ran::

    make signoff THREADS=6 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

While its detailed route ran, the clone was moved to 12d5eaf (``git pull
--ff-only``). The commits between them change the bench, the vectors, the
documents and a run record, and none of the flow's inputs (RTL, constraints,
flow scripts and their settings), so every stage ran on the content of 12d5eaf,
and the full sign-off run and the own checks read the bench and the design file
of 12d5eaf. After the full sign-off run had written runs/signoff.csv, the release
run ran beside the own checks on the same outputs::

    signoff run signoff/kcal.toml --release -j 4 --out build/signoff/release

Beside the flow, in the same clone, ``make tone-mutants`` ran, and then the
latency runs of the RTL and of the synthesized netlist::

    python3 scripts/latency.py --bench tb/kcal_tb.sv --threads 3 --rtl --draws 1000 --out build/latency/rtl
    python3 scripts/latency.py --bench tb/kcal_tb.sv --threads 3 --netlist build/flow/1_synth.v --draws 100 --out build/latency/synth

Once the hand-off views were written, ``make own-cases`` ran beside the own
checks on the same build.

Verdicts::

    SIGNOFF PASS kcal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record    (make signoff, build/signoff/full)
    SIGNOFF PASS kcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (--release, build/signoff/release)

The release run's record check passed 21 of 21 items against the runs/signoff.csv
that the full run had written, and its mutants check caught the same 27 of 30.

The own checks of ``make signoff``::

    crossings ss: PASS, 436 paths, 6 clock pairs, bus arrival at most 467.8 ps, spread at most 83.9 ps
    crossings ff: PASS, 436 paths, 6 clock pairs, bus arrival at most 223.7 ps, spread at most 40.3 ps
    clock tree: PASS at SS, core_clk skew 48.9 mean 338.9, lane0_clk skew 9.3 mean 354.3, lane1_clk skew 8.6 mean 352.4, lane2_clk skew 11.0 mean 352.5, lane3_clk skew 7.2 mean 353.8
    layout: PASS, SLVT 0.00%, utilization 52.21%, 0 shapes in the M7 bands, 0 signal shapes above M7
    reset x-check: PASS, no control output of kcal is unknown after every reset
    SCAN PASS: 16 chains
    latency final.v: 100 draws, from the arrival 18..19, from own pins at most 21 (limit 25, spread at most 1): PASS

The latency and tone runs::

    latency rtl: 1000 draws, from the arrival 17..18, from own pins at most 21 (limit 25, spread at most 1): PASS
    latency 1_synth.v: 100 draws, from the arrival 18..19, from own pins at most 21 (limit 25, spread at most 1): PASS
    the tone path bench passes on the RTL and fails on each of its three mutants

``make own-cases`` ran each own check on its bad input in 4.5 minutes, and each
target ended on its success line (``every check failed on its bad input``,
``scan shift simulation caught the broken chain 7``, ``every hand-off check
failed on its bad input``, ``the latency check failed on every bad bench
output``).

The crossing tables and the clock-tree report of this run are
runs/crossings_ss_1_2.rst, runs/crossings_ff_1_2.rst and
runs/clock_tree_1_2.rst.

Timing
------

The worst setup path at SS is the loop of the ``fit_unit`` cell, from the
operation register ``kind[1]`` through the z adder's step select and the z sum to
the registered direction of the x adder's upper slice (``post_invert``)::

    setup/func/SS   0.00254 ns, u_sequencer.u_fit.kind[1]$_SDFFCE_PN1P_/QN to u_sequencer.u_fit.u_cell.g_adder[0].g_slice[2].post_invert$_DFF_P_/D
    hold/func/FF    0.002299 ns, u_swap_ctrl.active_offset[48]$_SDFFE_PN0P_/QN to u_swap_ctrl.shadow_trim[33]$_SDFFE_PN0P_/SI
    hold/shift/FF   0.002299 ns, the same scan link

The same path was the worst at global route, at +0.2 ps, and at placement the
worst setup slack was +13.1 ps. The mend changes only the operand source and the
start value of the gain division, not this loop, and the loop's slack moves with
the placement of each run. The shift hold round made two threshold-voltage swaps
(one from a -0.2 ps hold miss at ``u_swap_ctrl.tbl_wdata[0]``) and the func round
none.

======================  =========  ===========  ==========
stage (flow's view)     setup (ps) hold (ps)    util
======================  =========  ===========  ==========
placement               +13.1      +18.3        49%
global route            +0.2       +8.0         52%
final (after rounds)    +2.5       +2.3         52%
sign-off, full run      +2.5 (SS)  +2.3 (FF)    52.21%
======================  =========  ===========  ==========

Run time
--------

==============================================  ==========
step                                            minutes
==============================================  ==========
synthesis, floorplan, power grid                2
placement with scan stitching                   8
clock trees and shift hold                      10
global routing, func and shift                  8
detailed routing                                83
extraction, both hold rounds                    5
final stage, GDS, LEF, views, SDCs              12
full sign-off run (-j 8)                        32
own checks (``make own-checks``)                22
whole ``make signoff``                          181
release run (-j 4, beside the own checks)       45
==============================================  ==========

Figures
-------

=================================  ===============================================
figure                             release 1.2 (full run)
=================================  ===============================================
setup WNS                          +2.5 ps (func, SS); +242.3 ps TT, +309.2 ps FF
hold WNS                           +2.3 ps (func and shift, FF); +10.6 ps SS, +8.6 ps TT
output hold at FF                  +41.0 ps (func), +19.2 ps (shift)
shift setup                        +1985.2 ps (SS)
timed endpoints, exceptions        52,240; 11 exceptions over 908 endpoints
synthesis cells, placed cells      60,326 (58,755 logic); 71,571
utilization                        52.21% of the 207.684 x 128.790 um core
die                                210.384 x 131.490 um, 27,663 um2, 1.600:1
wire length                        406,977 um, 722,408 vias, 369 um on M7
routing                            0 open of 71,728 signal nets, 0 violations
static IR drop, worst rail         1.43% (VSS, 10.0 mV), VDD 1.08%, estimate
power, sustained workload          134.19 mW, 102.75 mW of it in the macros, estimate
clock slew at TT                   28.77 ps at most
bench                              20 of 20; 8 samples a cycle; 173,848 solve cycles
                                   (173,832 in the run at an odd TRIM_SCALE)
mutants                            27 of 30 in both runs (one more proved equivalent), control
                                   19 of 20
coverage                           98.9% of lines, 98.3% of branches
equiv, rtl                         9,753 registers equal to the synthesized netlist,
                                   9,975 to the RTL
SLVT share                         0%
spares                             none
=================================  ===============================================

Not run or not judged
---------------------

- The SRAM macros have typical views only. Their timing, power and IR drop
  figures are estimates, as signoff notes.
- The kit has no antenna rules, and the configuration lists no rebuilt view, no
  fault and no frozen table, and has no hardened sub-block (signoff's not
  applicable items).
- signoff's mutants draw mutates only the design top, so the three tone-path
  mutants stay survivors there. ``make tone-mutants`` is the check that catches
  them.
- Setup margin is 2.5 ps and hold margin 2.3 ps. Both are met, and neither was
  worked on further.
- The bench's twelve runs took 35.7 s in the full run and 47 s in a run beside
  the detailed route, against the plan's 40 s.
- The layout has no spare cells. A later metal-only change would need spares
  placed first.
- The GDS, database and netlists of this run were not compared with another run
  of the same commit. The run is the only one of 1.2.
