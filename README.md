# Kolinsky-CAL (`kcal`)

Kolinsky-CAL is the calibration and correction engine of an 8.5 GS/s four-bank interleaved ADC. It takes the four
sub-ADC lanes (531.25 MHz each, four 12-bit samples per lane word) through elastic buffers and deskew into one
1.0625 GHz core clock, corrects offset, gain and a 128-segment interpolated INL on eight samples per cycle, and
calibrates the banks with a CORDIC Givens QR solver at startup and with four background estimators afterwards. It is
one flat ASAP7 level with four capture records (`fakeram7_128x64`) and eight INL tables (`fakeregfile_128x64`).
The level is flat, so the timing that signoff reports is the flat timing of the block.

![Routed kcal, release 1.1 ECO](runs/route.png)

The picture is the routed database of release 1.1 from its clean rebuild (runs/release_1_1.rst), drawn by
scripts/layout_picture.py with the cells coloured by unit, the ECO's gates and buffers in cyan, the spare cells in
white, the twelve macros and the three reserved M7 bands outlined, and the supply mesh left out. Each lane column
holds its two table macros stacked at its west edge, the record macros stand in one stack at the east edge, and the
register port is on the west edge. runs/route_1_0.png is release 1.0.

## Releases

**Release 1.0** is commit `d67b198` and is **signed off** in `func` and `shift` (runs/release_1_0.rst). Its commit
rebuilds it.

**Release 1.1** is commit `00059da` and is **signed off** in `func` and `shift` (runs/release_1_1.rst), and its commit rebuilds it with the 1.0 database on the way. It adds
trim-clip event bits (`EVENTS[13:10]`, `ID` 0x4B430101), taken as a scripted functional ECO on the routed 1.0
database, with 666 spare cells for later metal-only changes, and a unit bench of the solver's tone path. The 1.0 RTL
and bench stay in rtl/ and tb/; the change is eco/kcal_1_1_rtl.patch and eco/kcal_1_1_tb.patch, which make applies
to a copy in build/eco/src. The figures below come from the clean rebuild of `00059da`: `make signoff THREADS=6
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record` from an empty build/, which built the 1.0 database, the ECO, the hand-off views,
the full sign-off run and the own checks, and `signoff run signoff/kcal.toml --release` on its outputs. Both gave
SIGNOFF PASS. Timing, power and IR drop through the SRAM macros rest on their typical-only views, so those figures are
estimates.

| target (requirements) | bar | release 1.0 | release 1.1 |
|---|---|---|---|
| core clock 1.0625 GHz, lanes 531.25 MHz, cfg 125 MHz at SS and FF with 5% OCV and extracted parasitics | no negative slack in `func` and `shift` | setup +16.5 ps (SS), hold +2.1 ps (FF) | setup +6.2 ps (SS, `func`), hold +2.2 ps (FF, both modes); `shift` setup +1986.4 ps |
| slew, capacitance | Liberty and SDC limits | met | met; clock-pin slew at most 29.96 ps at TT |
| throughput, solver, latency | 8 samples a cycle; solve cycles x cells at most 540,000; latency at most 25 cycles, equal on every lane, within one cycle across power-ups | 8; 521,544; 21 | 8; 173,848 x 3 = 521,544; 21 in the bench; 100 drawn lane-phase sets on the final netlist: 18 or 19 cycles from the arrival, equal on every lane, at most 21 from own pins (`make latency-final`) |
| outline, utilization | 1.6:1, 52% (own check, within a point) | 210.384 x 131.490 um, 51.92% | outline, pins and pin order unchanged (frozen check); 52.37% with the spares |
| SLVT share, M7 bands | at most 28%; no shape in the bands, no signal above M7 | 0%; met | 0%; met |
| static IR drop | 2% per rail | 1.33% (estimate) | VDD 1.16%, VSS 1.33% (9.33 mV) (estimate) |
| clock trees | 80 ps skew, 350 ps (within 25 ps) insertion, core and each lane; SRAM clocks no later than their drivers | core 42.8 ps, 339.6 ps | core 41.5 ps, 346.6 ps; lanes 6.2 to 7.4 ps, 350.8 to 352.4 ps; every SRAM clock pin ahead of its drivers |
| crossings | 700 ps, spread under 150 ps at SS and FF, table clean | clean; 512.4 ps, 97.9 ps | clean: 436 paths in the six planned pairs, at most 512.5 ps (SS) and 245.3 ps (FF), spread at most 98.1 ps |
| scan, reset | 16 chains shift; no control output unknown after reset | pass | 16 chains pass (spare flops off the chains); reset run passes |
| equiv, rtl | final netlist equal to the resynthesized netlist and to the RTL | rtl passes | both pass |
| frozen | no 1.0 cell moved, ports, pins, pin order, outline | not applicable | passes: 1,454 cells added, 250 dead gates removed (each listed under except), 5 resized, none moved; 4,660 nets rerouted |
| spares | about 1% of the logic cells, by unit area, tied, gates dont_touch | none | 666 cells in 74 groups, 592 spares for 59,073 unit cells (runs/spares_1_1.tsv) |
| routing, DRC, LVS | clean | clean | clean: 0 open nets of 71,872, 0 violations; lvs and drc pass |
| power | sustained workload | 134.16 mW (estimate) | 134.32 mW, 102.74 mW in the macros (estimate) |
| mutants, coverage | signoff's bars | 26 of 30, 19 of 20; 98.8%, 98.0% | 27 of 30 (26 in the release run), 19 of 20; 98.9% of lines, 98.3% of branches |
| sign-off | SIGNOFF PASS in `func` and `shift` | SIGNOFF PASS with the release bars | SIGNOFF PASS in the full run and with the release bars |

## Status

Closed in release 1.0: the specification, interface, integration notes and design review (doc/); Murphi models;
reference model and vectors; full-size RTL and the twelve-run bench; constraints for both modes; the team's flow
from synthesis to hand-off views; the 52% outline, floorplan, power grid, clock trees, crossing table, hold and
slew; own checks for what signoff does not measure, each seen to fail on a bad input (runs/release_1_0.rst).

Closed in release 1.1:
- specification and interface of `EVENTS[13:10]` and `ID`, reference model, RTL patch (runs/rtl_change_1_1.rst)
- bench checks of the clip bits in the calibration, background and regport runs, each seen to fail on a faulty
  copy of the RTL (runs/bench_1_1.rst); signoff bench, coverage and mutants pass on the 1.1 RTL
- the ECO stage, `make eco-patch`: cone diff of the two synthesized netlists, patch and spare cells on the routed
  1.0 database, repair of new gates only, incremental route (runs/eco_1_1.rst); equiv, rtl and frozen pass
- the ECO routes every clock trunk net again with its non-default rule; run D1, with the rule taken off, left 23
  trunk nets open and failed sign-off (runs/signoff_1_1_d1.rst), run D2 passes (runs/signoff_1_1_d2.rst)
- the tone-path unit bench (tb/tone_tb.sv, runs/tone_test.rst): it runs in signoff's mutants and coverage as an extra
  bench, and `make tone-mutants` shows it failing on each of the three tone-path survivors
- the clean rebuild and the release run, SIGNOFF PASS in both, every own check passing and failing on its bad input
  (runs/release_1_1.rst)

Open:
- The ECO's detailed route stops with DRT-1231 (a pin without an access point) on pins of nets that the ECO did not
  touch; the cause is not found (runs/eco_1_1.rst). The stage destroys those nets' wires and routes again, up to six
  attempts; run D2 and the release run routed clean on their fifth.
- signoff's mutants check mutates only the design top, so the tone-path unit bench catches none of its drawn
  mutants; the three tone-path mutants stay survivors there (26 of 30 in the release run and 27 in the full run, against a bar of 26), and
  `make tone-mutants` is the check that catches them.
- The ECO decides which registers changed by simulation over 65,536 biased random vectors; the sign-off
  equivalence check is the proof.
- The SRAM macros have typical views only, so timing, power and IR drop through them are estimates.

## Using it

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus, KLayout, rumur for the models, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutants in signoff on the 1.1 RTL, the tone-path mutants, the 1.0 flow through placement, early sign-off in both modes, the floorplan and scan check |
| `make THREADS=6` | the 1.0 database in build/flow/, then the 1.1 ECO and its routed database, GDS, LEF, netlists, SPEF, Liberty views and SDCs in build/eco/ (the thread count of release 1.0, whose database it rebuilds) |
| `make signoff` | the above, then the full `signoff run` in both modes and the own checks of release 1.1 (`eco-checks`); `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make eco-src`, `eco-synth`, `eco-patch`, `eco-handoff` | the 1.1 sources (rtl/ and tb/ with the patches of eco/), their synthesis, the ECO on the routed 1.0 database (flow/eco_diff.py, flow/eco_patch.tcl, flow/eco_route.tcl), and the frozen rules from the hold rounds to the hand-off views in build/eco/ |
| `make eco-checks`, `eco-cases` | the own checks on the 1.1 outputs (crossings, clock trees, layout, reset, scan shift, latency on the final netlist, spare inventory), and each of them on its bad input |
| `make eco-frozen` | writes signoff/kcal_eco.toml, the frozen table with the gates that the ECO removed |
| `make tone-mutants` | the tone-path unit bench on the RTL and on the three mutants that it must catch |
| `make place`, `cts`, `groute`, `route`, `eco`, `final`, `gds`, `views`, `lef`, `sdc` | one stage of the 1.0 flow and what it needs. The ECO rounds (`shift`, then `func`) swap low-Vt cells on paths within `VT_HOLD_TARGET` (2 ps) of a hold miss at FF for their regular-Vt twins, which share the layout; `ECO_REPAIR_MODES="shift func"` also switches on the buffer repair round |
| `make checks` | crossing table at SS and FF, clock-tree report, SLVT share, utilization, M7 bands, four-state reset run |
| `make scan-sim` | scan shift simulation through all 16 chains on the final netlist |
| `make checks-cases`, `scan-sim-case`, `check-floorplan-case` | each own check on its bad input, where it must fail |
| `make ci-signoff`, `ci-early`, `check-floorplan` | the CI steps |
| `make latency`, `latency-cases` | the latency run over drawn lane phases on the RTL and both netlists, and its bad inputs |
| `make handoff-cases` | the LEF, view and SDC checks on their bad inputs |
| `make model` | both Murphi models |

Each stage writes its database under build/flow/ (1.0) or build/eco/ (1.1) and reruns only when the content of its
inputs changes. The SDC of
each mode is in constraints/; the timing views are written from the functional SDC without its driving cells.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the design as frozen for release 1.0, one module per file, top `kcal` |
| eco/ | the release 1.1 patches of the RTL and bench, and the ECO's make rules |
| tb/ | the 1.0 bench, the tone-path unit bench, the four-state reset bench, the scan shift bench and the behavioural models of the two macros |
| model/ | Python reference model, vector generator, Murphi models |
| tests/cases/ | vectors written by model/gen_vectors.py, and the bad inputs of the own checks |
| constraints/ | SDC by mode |
| flow/ | synthesis, floorplan, power grid, placement with scan stitching, clock trees, shift hold, routing, ECO, hand-off |
| scripts/ | own checks, the layout picture and the drop map |
| signoff/ | signoff configuration, the specification's limits, pending items |
| runs/ | run table, run records, layout pictures |
| doc/ | specification, interface, integration notes, design review |
