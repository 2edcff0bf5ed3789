# Kolinsky-CAL (`kcal`)

Kolinsky-CAL is the calibration and correction engine of an 8.5 GS/s four-bank interleaved ADC. It takes the four
sub-ADC lanes (531.25 MHz each, four 12-bit samples per lane word) through elastic buffers and deskew into one
1.0625 GHz core clock, corrects offset, gain and a 128-segment interpolated INL on eight samples per cycle, and
calibrates the banks with a CORDIC Givens QR solver at startup and with four background estimators afterwards. It is
one flat ASAP7 level with four capture records (`fakeram7_128x64`) and eight INL tables (`fakeregfile_128x64`).
The level is flat, so the timing that signoff reports is the flat timing of the block.

![Routed kcal, release 1.2](runs/route.png)

The picture is the routed database of release 1.2 from its clean run (runs/release_1_2.rst), drawn by
scripts/layout_picture.py with the cells coloured by unit, the twelve macros and the three reserved M7 bands outlined,
and the supply mesh left out. Each lane column holds its two table macros stacked at its west edge, the record macros
stand in one stack at the east edge, and the register port is on the west edge. runs/route_1_0.png and
runs/route_1_1.png are releases 1.0 and 1.1.

## Releases

**Release 1.0** is commit `d67b198` and is **signed off** in `func` and `shift` (runs/release_1_0.rst). Its commit
rebuilds it.

**Release 1.1** is commit `00059da` and is **signed off** in `func` and `shift` (runs/release_1_1.rst). Its commit
rebuilds it with the 1.0 database on the way. It added trim-clip event bits (`EVENTS[13:10]`, `ID` 0x4B430101) by a
scripted functional ECO on the routed 1.0 database, with 666 spare cells, and a unit bench of the solver's tone path.

**Release 1.2** is commit `12d5eaf` and is **signed off** in `func` and `shift` (runs/release_1_2.rst). It mends the
calibration gain, which stopped at 32768 (2.0) for a lane below half the mean amplitude and now covers the whole
`CAL_GAIN` field up to its saturation at 65535 (runs/rtl_change_1_2.rst, runs/bench_1_2.rst). The layout is a new
run of the flow on the current RTL, which holds the 1.1 functions, so it has no spare cells. The figures below come
from one clean run: a fresh clone with an empty build/ ran `make signoff THREADS=6 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`, which built the database, the hand-off views, the full sign-off run and the own checks, and
`signoff run signoff/kcal.toml --release` ran on its outputs. Both gave SIGNOFF PASS. The clone's flow stages ran at
`9119303`, whose RTL, constraints and flow scripts are those of `12d5eaf`, and the clone was moved to `12d5eaf`
before sign-off. Timing, power and IR drop through the SRAM macros rest on their typical-only views, so those
figures are estimates.

**Release 1.3** is commit `64111d1` and is **signed off** in `func` and `shift` (runs/release_1_3.rst). It corrects
three statements of the documents and the written reason of the `[[retimed]]` waiver, and closes seven gaps of the
block and interface specifications. RTL, bench, constraints and flow are those of 1.2, so its database and the
figures below are those of the 1.2 run. `signoff run signoff/kcal.toml --release` at `64111d1` on that build gave
SIGNOFF PASS.

| target (requirements) | bar | release 1.1 (ECO) | release 1.2 (new run) |
|---|---|---|---|
| core clock 1.0625 GHz, lanes 531.25 MHz, cfg 125 MHz at SS and FF with 5% OCV and extracted parasitics | no negative slack in `func` and `shift` | setup +6.2 ps (SS, `func`), hold +2.2 ps (FF) | setup +2.5 ps (SS, `func`), hold +2.3 ps (FF, both modes); `shift` setup +1985.2 ps |
| slew, capacitance | Liberty and SDC limits | met | met; worst slew 277.1 ps of 320 ps; clock-pin slew at most 28.8 ps at TT |
| throughput, solver, latency | 8 samples a cycle; solve cycles x cells at most 540,000; latency at most 25 cycles, equal on every lane, within one cycle across power-ups | 8; 521,544; 21 | 8; 173,848 x 3 = 521,544; 21 in the bench; 100 drawn lane-phase sets on the final netlist: 18 or 19 cycles from the arrival, equal on every lane, at most 21 from own pins |
| outline, utilization | 1.6:1, 52% (own check, within a point) | 210.384 x 131.490 um; 52.37% with the spares | 210.384 x 131.490 um; 52.21% |
| SLVT share, M7 bands | at most 28%; no shape in the bands, no signal above M7 | 0%; met | 0%; met |
| static IR drop | 2% per rail | VDD 1.16%, VSS 1.33% (estimate) | VDD 1.08%, VSS 1.43% (10.0 mV) (estimate) |
| clock trees | 80 ps skew, 350 ps (within 25 ps) insertion, core and each lane; SRAM clocks no later than their drivers | core 41.5 ps, 346.6 ps; lanes 6.2 to 7.4 ps, 350.8 to 352.4 ps | core 48.9 ps, 338.9 ps; lanes 7.2 to 11.0 ps, 352.4 to 354.3 ps; every SRAM clock pin ahead of its drivers |
| crossings | 700 ps, spread under 150 ps at SS and FF, table clean | clean; 512.5 ps (SS), 245.3 ps (FF), spread 98.1 ps | clean: 436 paths in the six planned pairs, at most 467.8 ps (SS) and 223.7 ps (FF), spread at most 83.9 ps |
| scan, reset | 16 chains shift; no control output unknown after reset | pass | 16 chains pass; reset run passes |
| equiv, rtl | final netlist equal to the synthesized netlist and to the RTL | both pass | both pass (9,753 and 9,975 registers) |
| gain range | `CAL_GAIN` up to 65535, saturating beyond | stops at 32768 | lane 1 at 0.30 of the others: 45058 (model 45056); at 0.025: 65535 |
| routing, DRC, LVS | clean | clean | clean: 0 open nets of 71,728, 0 violations; lvs and drc pass |
| power | sustained workload | 134.32 mW (estimate) | 134.19 mW, 102.75 mW in the macros (estimate) |
| mutants, coverage | signoff's bars | 27 of 30 (26 in the release run), 19 of 20; 98.9%, 98.3% | 27 of 30 in both runs (one more proved equivalent), 19 of 20; 98.9% of lines, 98.3% of branches |
| sign-off | SIGNOFF PASS in `func` and `shift` | SIGNOFF PASS in the full run and with the release bars | SIGNOFF PASS in the full run (28 checks) and with the release bars |

## Status

Closed in release 1.0: the specification, interface, integration notes and design review (doc/); Murphi models;
reference model and vectors; full-size RTL and the twelve-run bench; constraints for both modes; the team's flow
from synthesis to hand-off views; the 52% outline, floorplan, power grid, clock trees, crossing table, hold and
slew; own checks for what signoff does not measure, each seen to fail on a bad input (runs/release_1_0.rst).

Closed in release 1.1 (commit `00059da`): `EVENTS[13:10]` and `ID`, their bench checks, the functional ECO with spare
cells on the routed 1.0 database, and the tone-path unit bench (runs/release_1_1.rst).

Closed in release 1.2:
- the gain division in `fit_unit` divides by 8 A_L, so `CAL_GAIN` covers its field and saturates at 65535; the
  specification says why the other divisions stay in range (runs/rtl_change_1_2.rst)
- the bench's case-3 calibration run adds calibrations with lane 1 at 0.30 and 0.025 of the others, and every
  calibration checks the shadow and active gain against the model; the run fails on a copy without the mend
  (runs/bench_1_2.rst); signoff bench, coverage and mutants pass on the changed RTL
- rtl/ and tb/ hold the 1.1 patches, and the build is one flow run again; the 1.1 ECO scripts stay in the tree
- the clean run and the release run, SIGNOFF PASS in both, every own check passing and failing on its bad input
  (runs/release_1_2.rst)

Closed in release 1.3: the solve time at an odd `TRIM_SCALE`, the reason of the `[[retimed]]` waiver, the lane
reset timing in silicon; the latency table's release wait and first read and the registered fill, the edges of
`STATUS[3]`, the core acknowledge of a table write, the amplitude tolerance, the tone range of the fit's precision,
`n_frame` with `auto_realign` clear, and the word that fails a check (runs/release_1_3.rst).

Open:
- Setup margin is 2.5 ps at SS, on the loop from the `fit_unit` cell's operation register `kind` through the z adder
  to the direction select of its x adder. Hold margin is 2.3 ps at FF, on a scan link in `swap_ctrl`.
- signoff's mutants check mutates only the design top, so the tone-path unit bench catches none of its drawn
  mutants; the three tone-path mutants stay survivors there, and `make tone-mutants` is the check that catches them.
- The bench took 36 to 47 s for its twelve runs, depending on the load of the machine, against the plan's 40 s.
- The layout has no spare cells for metal-only changes; the 1.1 spares came with its ECO.
- The 1.1 ECO's detailed route stopped with DRT-1231 on pins of nets that it did not touch, and the cause was not
  found (runs/eco_1_1.rst). The 1.2 build does not run that ECO, and its detailed route ended with 0 violations.
- The SRAM macros have typical views only, so timing, power and IR drop through them are estimates.

## Using it

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus, KLayout, rumur for the models, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutants in signoff, the tone-path mutants, the flow through placement, early sign-off in both modes, the floorplan and scan check |
| `make THREADS=6` | the routed database, GDS, LEF, netlists, SPEF, Liberty views and SDCs in build/flow/ (the thread count of the release run; a run repeats exactly only at a fixed count) |
| `make signoff` | the above, then the full `signoff run` in both modes and the own checks (`own-checks`); `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make own-checks`, `own-cases` | the own checks on the final database and netlist (crossings, clock trees, layout, reset, scan shift, latency on the final netlist), and each of them on its bad input |
| `make tone-mutants` | the tone-path unit bench on the RTL and on the three mutants that it must catch |
| `make place`, `cts`, `groute`, `route`, `eco`, `final`, `gds`, `views`, `lef`, `sdc` | one stage of the flow and what it needs. The ECO rounds (`shift`, then `func`) swap low-Vt cells on paths within `VT_HOLD_TARGET` (2 ps) of a hold miss at FF for their regular-Vt twins, which share the layout; `ECO_REPAIR_MODES="shift func"` also switches on the buffer repair round |
| `make checks` | crossing table at SS and FF, clock-tree report, SLVT share, utilization, M7 bands, four-state reset run |
| `make scan-sim` | scan shift simulation through all 16 chains on the final netlist |
| `make checks-cases`, `scan-sim-case`, `check-floorplan-case` | each own check on its bad input, where it must fail |
| `make ci-signoff`, `ci-early`, `check-floorplan` | the CI steps |
| `make latency`, `latency-cases` | the latency run over drawn lane phases on the RTL and both netlists, and its bad inputs |
| `make handoff-cases` | the LEF, view and SDC checks on their bad inputs |
| `make model` | both Murphi models |

Each stage writes its database under build/flow/ and reruns only when the content of its inputs changes. The SDC of
each mode is in constraints/; the timing views are written from the functional SDC without its driving cells.

The functional ECO of release 1.1 is not part of the build, because release 1.2 is a new run. Its scripts stay in the
tree and run at commit `00059da`: eco/eco.mk with the patches eco/kcal_1_1_rtl.patch and eco/kcal_1_1_tb.patch
(already applied in rtl/ and tb/), flow/eco_diff.py, flow/eco_patch.tcl, flow/eco_route.tcl, flow/eco_overlap.py,
flow/eco_frozen.py, flow/spare_plan.py, scripts/spare_inventory.py, tests/cases/spares_bad.py and
signoff/kcal_eco.toml.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the design, one module per file, top `kcal` |
| eco/ | the release 1.1 patches of the RTL and bench and the ECO's make rules, which run at `00059da` |
| tb/ | the bench, the tone-path unit bench, the four-state reset bench, the scan shift bench and the behavioural models of the two macros |
| model/ | Python reference model, vector generator, Murphi models |
| tests/cases/ | vectors written by model/gen_vectors.py, and the bad inputs of the own checks |
| constraints/ | SDC by mode |
| flow/ | synthesis, floorplan, power grid, placement with scan stitching, clock trees, shift hold, routing, ECO, hand-off |
| scripts/ | own checks, the layout picture and the drop map |
| signoff/ | signoff configuration, the specification's limits, pending items |
| runs/ | run table, run records, layout pictures |
| doc/ | specification, interface, integration notes, design review |
