Release 1.0
===========

Release 1.0 is the block as built from commit d67b198 in one clean rebuild. Its
release run gave SIGNOFF PASS with the release bars, so the block is signed off
in ``func`` and ``shift``. Timing, power and IR drop through the twelve SRAM
macros rest on their typical-only views with a 10% derate, so those figures are
estimates.

What was run
------------

A clean clone of d67b198, with ``build`` linked to an empty folder, ran::

    make signoff THREADS=6 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record

which builds the flow to the hand-off views, runs the full sign-off run
(build/signoff/full), and then ``make checks scan-sim``. Once the hand-off
views were written, two more runs started beside that sign-off run on the same
outputs::

    signoff run signoff/kcal.toml --release -j 4 --out build/signoff/release
    make latency-final LATENCY_THREADS=3

``make latency-rtl latency-synth`` had run during detailed routing, on the RTL
and on the synthesized netlist of the same clone. After the sign-off runs,
``make handoff-cases``, ``make checks-cases``, ``make latency-cases`` and
``make scan-sim-case`` ran on the same build.

The release run's record check read runs/signoff.csv after the first sign-off
run had rewritten it with ``--record``. Both runs measured the same figures.

Verdicts::

    SIGNOFF PASS kcal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record    (make signoff, build/signoff/full)
    SIGNOFF PASS kcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults            (--release, build/signoff/release)

The own checks of ``make signoff``::

    crossings ss: PASS, 436 paths, 6 clock pairs, bus arrival at most 512.4 ps, spread at most 97.9 ps
    crossings ff: PASS, 436 paths, 6 clock pairs, bus arrival at most 245.2 ps, spread at most 46.7 ps
    clock tree: PASS at SS, core_clk skew 42.8 mean 342.7, lane0_clk skew 10.0 mean 352.1, lane1_clk skew 10.6 mean 350.5, lane2_clk skew 5.7 mean 351.0, lane3_clk skew 6.2 mean 351.4
    layout: PASS, SLVT 0.00%, utilization 51.92%, 0 shapes in the M7 bands, 0 signal shapes above M7
    reset x-check: PASS, no control output of kcal is unknown after every reset
    SCAN PASS: 16 chains

The hand-off checks::

    lef: PASS, 0 M7 rectangles in the bands, M7 obstructed over 54.9% of the block, 497 signal pins
    view: PASS, kcal_slow, 35 port groups, 0 with arcs missing      (also kcal_fast and kcal_typ)
    handoff/kcal_func.sdc and handoff/kcal_shift.sdc: read back clean on final.v in a fresh OpenSTA session

The latency runs::

    latency rtl: 1000 draws, from the arrival 17..18, from own pins at most 21 (limit 25, spread at most 1): PASS
    latency 1_synth.v: 100 draws, from the arrival 18..19, from own pins at most 21 (limit 25, spread at most 1): PASS
    latency final.v: 100 draws, from the arrival 18..19, from own pins at most 21 (limit 25, spread at most 1): PASS

Each bad-input target ended on its success line (``every hand-off check failed
on its bad input``, ``every check failed on its bad input``, ``the latency
check failed on every bad bench output``, ``scan shift simulation caught the
broken chain 7``).

Run time
--------

=======================================  ==========
step                                     minutes
=======================================  ==========
synthesis, floorplan and power grid      2
placement with scan stitching            11
clock trees and shift hold               11
global routing, func and shift           9
detailed routing                         79
extraction and both ECO rounds           6
final stage, GDS, LEF, views, SDCs       14
sign-off run (beside the release run)    33
``make checks scan-sim``                 9
whole ``make signoff``                   175
release run (beside it)                  46
=======================================  ==========

Reproducibility
---------------

The rebuild gave the same databases as runs R3 to R5 (runs/signoff_3.rst,
runs/signoff_4.rst), which were built in stages at earlier commits with the same
scripts. The synthesized netlist, the routed database 7_route.odb, the final
DEF and the final netlist have the same checksums as R5's, and the stage logs
from placement to the final stage are the same apart from run times and memory. The ECO's shift round
made the same four threshold-voltage swaps as in R5. The GDS is equal to R5's
record by record apart from the library and structure date records, and each
SPEF apart from its date line.

Figures
-------

=================================  ===============================================
figure                             release 1.0
=================================  ===============================================
setup WNS                          +16.5 ps (func, SS); +237.7 ps TT, +304.9 ps FF
hold WNS                           +2.1 ps (func and shift, FF); +9.5 ps SS, +5.6 ps TT
shift setup, removal               +1981.1 ps (SS); removal +3.7 ps (FF)
timed endpoints, exceptions        52,185; 11 exceptions over 908 endpoints
synthesis cells, placed cells      60,016 (58,451 logic); 71,086
utilization                        51.92% of the 207.684 x 128.790 um core
die                                210.384 x 131.490 um, 27,663 um2, 1.600:1
wire length                        407,019 um, 718,766 vias, 580 um on M7
static IR drop, worst rail         1.33% (VSS, 9.31 mV), estimate
power, sustained workload          134.16 mW, 102.74 mW of it in the macros, estimate
clock slew at TT                   29.9 ps at most
bench                              20 of 20; 8 samples a cycle; 173,848 solve cycles
mutants                            26 of 30 (bar 26), control 19 of 20
coverage                           98.8% of lines, 98.0% of branches
SLVT share                         0%
=================================  ===============================================

Not run or not judged
---------------------

- The SRAM macros have typical views only. Their timing, power and IR drop
  figures are estimates, as signoff notes.
- The kit has no antenna rules, and the configuration freezes nothing, lists no
  rebuilt view and no fault, and has no hardened sub-block (signoff's not
  applicable items).
- The kit deck ran on 62 of the die's 308 windows, as signoff draws them. Its
  42,868 markers in the 20 rules that stock blocks break too are not judged.
- The hold margin at FF is 2.1 ps, on a scan link inside slot 0's correction
  pipeline. It is met but leaves little for a top whose flat timing of the block
  reads a few picoseconds worse than the block alone.
- The surviving mutants are those listed in runs/bench.rst.
