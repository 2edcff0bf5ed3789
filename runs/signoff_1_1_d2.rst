Run D2: development sign-off of the release 1.1 ECO with the trunk fix
=====================================================================

D2 is the ECO of commit d9de04a (trial P6 in runs/eco_1_1.rst) on the same 1.0
database as run D1, which was built from an empty build/ at 1d98a0b with ``make
final THREADS=6``. A clean clone of 7eba633 rebuilt that database from an empty
build/ on the way and gave the same 1_synth.v and 7_route.odb by checksum; that
clone was stopped after the 1.0 hold rounds, because its ECO scripts were those of
P5.

* ``make eco-patch ECO_DIR=build/eco_p6 THREADS=6`` (131 minutes beside other
  routes: cone diff, patch, spares, five route attempts).
* ``make eco-handoff ECO_DIR=build/eco_p6 THREADS=6`` (17 minutes: the 1.0 hold
  rounds, final stage and hand-off views).
* ``signoff run`` with signoff/kcal.toml's settings and the [files] of
  build/eco_p6, ``-j 8`` (26 minutes). The copy of the configuration was not
  committed.
* ``make eco-checks ECO_DIR=build/eco_p6 THREADS=6 LATENCY_THREADS=3`` (30
  minutes).

The clean rebuild of release 1.1 and ``signoff run --release`` were not run.

Verdict
-------

::

   SIGNOFF PASS p6check: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  routing      6 of 6 items passed
        0 of 71872 signal nets open, 0 violations, 0 shorts
   PASS  drc          3 of 3 items passed
   PASS  frozen       6 of 6 items passed
        note: placement: frozen.except allows 250 changes

The 23 trunk nets that D1 left open are routed and extracted. The fix routes
all 397 nets with the trunk rule again and keeps the rule on them (383 of them
untouched otherwise), so nets_rerouted rose from 4,176 to 4,660. The shift round
swapped the threshold voltage of cells on one hold miss (-4.9 ps before the
round, +2.2 ps after); the func round had no miss.

Figures
-------

=================================  =====================  =====================
figure                             D1                     D2
=================================  =====================  =====================
setup WNS (func, SS)               +7.6 ps                +6.2 ps
hold WNS (FF, both modes)          +2.1 ps                +2.2 ps
shift setup (SS)                   +1986.8 ps             +1986.4 ps
routing, lvs, parasitics, drc      fail on 23 trunk nets  pass
cells added, removed, resized,     1,454, 250, 4, 0,      1,454, 250, 5, 0,
moved, nets rerouted               4,176                  4,660
wire length                        423,015 um             423,163 um
IR drop, worst rail                1.33% (estimate)       1.33%, VSS 9.33 mV
                                                          (estimate)
power                              134.26 mW (estimate)   134.32 mW (estimate)
core tree skew, insertion          45.5 ps, 340.9 ps      41.5 ps, 346.6 ps
lane trees skew, insertion         6.1 to 11.8 ps         6.2 to 7.4 ps,
                                                          350.8 to 352.4 ps
crossings, worst arrival, spread   512.3 ps, 97.9 ps      512.5 ps, 98.1 ps (SS);
                                                          245.3 ps, 46.9 ps (FF)
mutants, coverage                  26/30, 19/20; 98.9%    26/30, 19/20; 98.9%
                                                          lines, 98.3% branches
=================================  =====================  =====================

Timing, power and IR drop through the SRAM macros are estimates, since their
views are typical only.

Own checks
----------

::

   crossings ss: PASS, 436 paths, 6 clock pairs, bus arrival at most 512.5 ps, spread at most 98.1 ps
   crossings ff: PASS, 436 paths, 6 clock pairs, bus arrival at most 245.3 ps, spread at most 46.9 ps
   clock tree: PASS at SS, core_clk skew 41.5 mean 346.6, lane0_clk skew 6.9 mean 352.4, lane1_clk skew 7.4 mean 350.8, lane2_clk skew 6.2 mean 351.5, lane3_clk skew 6.7 mean 352.1
   layout: PASS, SLVT 0.00%, utilization 52.37%, 0 shapes in the M7 bands, 0 signal shapes above M7
   reset x-check: PASS, no control output of kcal is unknown after every reset
   spares: 666 cells in 74 groups
   SCAN PASS: 16 chains
   latency final.v: 100 draws, from the arrival 18..19, from own pins at most 21 (limit 25, spread at most 1): PASS

The bad-input targets (``make eco-cases``, ``make tone-mutants``) were not run
on D2; they were run on D1's outputs, whose checks and scripts are the same.
