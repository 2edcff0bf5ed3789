# Kolinsky-CAL (`kcal`)

Kolinsky-CAL is the calibration and correction engine of an 8.5 GS/s four-bank interleaved ADC. It takes the four
sub-ADC lanes (531.25 MHz each, four 12-bit samples per lane word) through elastic buffers and deskew into one
1.0625 GHz core clock, corrects offset, gain and a 128-segment interpolated INL on eight samples per cycle, and
calibrates the banks with a CORDIC Givens QR solver at startup and with four background estimators afterwards. It is
one flat ASAP7 level with four capture records (`fakeram7_128x64`) and eight INL tables (`fakeregfile_128x64`).
The level is flat, so the timing that signoff reports is the flat timing of the block.

![Routed kcal](runs/route.png)

The picture is the routed design of run R1 (runs/signoff_2.rst), routing layers M2 to M7 only, drawn from its GDS by
scripts/layout_picture.py. Each lane column holds its two table macros stacked at its west edge, the record macros
stand in one stack at the east edge, and the register port is on the west edge.

## Targets and measured results

The block is **not signed off**. Figures are from run R1, a `make signoff` from a clean clone of commit `68d896a`
(with the ECO stage of `03d0eee` and the bench of `75bfc00` pulled in before those stages ran; RTL frozen at
`ed4054d`), and the full `signoff run` on it, unless a row names another run (runs/signoff_2.rst). Timing and power
through the SRAM macros rest on their typical-only views with a 10% derate, so those figures are estimates.

| target (requirements) | bar | measured | run |
|---|---|---|---|
| core clock 1.0625 GHz, lanes 531.25 MHz, cfg 125 MHz at SS and FF with 5% OCV and extracted parasitics | no negative slack in `func` and `shift` | setup met everywhere (+2.3 ps at SS in `func`); hold misses of 2.9 ps at one scan path at FF in both modes, and one more in `shift` | signoff slack |
| slew, capacitance | Liberty and SDC limits | capacitance met; one pin at 329 ps against 320 ps at SS (the table write-half select's buffer tree) | signoff electrical |
| throughput | 8 samples per core cycle | 8 | bench `workload` |
| solver (solve cycles x solver cells) | at most 540,000 | 173,848 x 3 = 521,544 | bench `calibration` |
| latency, lane pin to output pin | at most 25 core cycles, equal on every lane, within one cycle across power-ups | 21 from a lane's own pins in RTL; every run passes on both netlists | bench `latency`, signoff gatesim |
| size | about 50,000 instances (an estimate) | 58,488 logic cells in synthesis at `SOLVER_CELLS` = 3 (signoff's count); 71,155 cells placed, without fill and taps | signoff size and placement |
| outline | 1.6:1, long edges north and south, 52% utilization | die 210.384 x 131.490 um (27,663 um2, 1.600:1); 52.01% of the 207.684 x 128.790 um core | signoff placement, own layout check |
| SLVT share | at most 28% of cells | 0% | own layout check |
| M7 | a third of M7 left to the top in three bands | no shape in the bands, no signal above M7 | own layout check |
| static IR drop | 2% per rail | 1.24% VDD, 1.54% VSS (estimate: typical-only macro power) | signoff ir |
| clock trees | 80 ps skew, 350 ps (within 25 ps) insertion from the pin at SS, core and each lane; SRAM clocks no later than their drivers | core 45.1 ps, 342.9 ps; lanes 6.4 to 9.0 ps, 347.5 to 349.1 ps; every SRAM clock pin ahead of its drivers (runs/clock_tree.rst) | own clock-tree report |
| crossings | 700 ps and spread under 150 ps at both corners, table clean | clean at SS and FF: 400 paths in the six planned clock pairs, bundle arrival at most 497.6 ps (SS) and 237.9 ps (FF), spread at most 88.9 ps (runs/crossings_ss.rst, runs/crossings_ff.rst) | own crossing table, signoff crossings |
| scan | 16 chains, shift through every chain | 16 chains (408 x 4, 86, 733 to 734 x 11), all pass on the final netlist | `make scan-sim` |
| reset | no control output unknown after reset (four-state) | none unknown | `make check-reset-xcheck` |
| routing, DRC, LVS | clean | router and signoff's rule check: none; kit deck on the GDS: none outside the rules that stock blocks break; lvs passes | signoff routing, drc, lvs |
| mutants, coverage | signoff's bars | 26 of 30 (bar 26) and 19 of 20; 98.8% of lines, 98.0% of branches | signoff mutants, coverage |
| sign-off | SIGNOFF PASS in `func` and `shift` | not signed off: SIGNOFF OPEN, 25 checks pass; slack (hold), electrical (one slew) and rtl (44 RTL and 51 netlist registers unpaired) stay open in signoff/pending | signoff, runs/signoff.csv |

## Status

**RTL freeze**: the RTL is frozen at commit `ed4054d` and has not changed since (runs/rtl_freeze.rst). Later RTL
changes go through an ECO.

Closed in this state:
- specification, interface, integration notes and design review table (doc/), including the five cases of the
  second review
- Murphi models of the register-port handshake and of lane alignment (`make model`, outside CI)
- Python reference model and test vectors (model/, tests/cases/)
- full-size RTL of every unit and the self-checking bench with twelve runs
- constraints for `func` and `shift`; the team's own flow from synthesis through scan stitching, clock trees,
  routing, ECO and hand-off views, driven by `make`
- the 52% outline with a floorplan and power grid designed for it (runs/floorplan_2.rst), routing rules, DRC, LVS,
  static IR drop, clock trees and the crossing table at that outline
- own checks for what signoff does not measure, each seen to fail on a bad input (`make checks-cases`,
  `make scan-sim-case`, `make check-floorplan-case`)

Open (signoff/pending has a row for each, with its figure and cause):
- hold: 2.9 ps at one scan path at FF in both modes. The ECO stage reports only: its repair round found and buffered
  the misses, but its incremental route left seven clock nets open in run R2 (runs/eco_1.rst)
- slew: one pin of the table write-half select's buffer tree at 329 ps against 320 ps
- `rtl`: synthesis re-encodes the fit unit's mode register and the CORDIC angle steps and drops constant bits, so
  44 RTL and 51 netlist registers cannot be paired (1,360 before register names were kept)

## Using it

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus, KLayout, rumur for the models, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutants in signoff, the flow through placement, early sign-off in both modes, the floorplan and scan check |
| `make THREADS=8` | the whole flow to the routed database, GDS, LEF, netlist, SPEF and one Liberty view a corner, in build/flow/ |
| `make signoff` | the above, then the full `signoff run` in both modes, the own checks and the scan shift simulation; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make place`, `cts`, `groute`, `route`, `eco`, `final`, `gds`, `views` | one stage and what it needs; `ECO_REPAIR_MODES="shift func"` switches the ECO repair round on |
| `make checks` | crossing table at SS and FF, clock-tree report, SLVT share, utilization, M7 bands, four-state reset run |
| `make scan-sim` | scan shift simulation through all 16 chains on the final netlist |
| `make checks-cases`, `scan-sim-case`, `check-floorplan-case` | each own check on its bad input, where it must fail |
| `make ci-signoff`, `ci-early`, `check-floorplan` | the CI steps |
| `make model` | both Murphi models |

Each stage writes its database under build/flow/ and reruns only when the content of its inputs changes. The SDC of
each mode is in constraints/; the timing views are written from the functional SDC without its driving cells.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the design, one module per file, top `kcal` |
| tb/ | the bench, the four-state reset bench, the scan shift bench and the behavioural models of the two macros |
| model/ | Python reference model, vector generator, Murphi models |
| tests/cases/ | vectors written by model/gen_vectors.py, and the bad inputs of the own checks |
| constraints/ | SDC by mode |
| flow/ | synthesis, floorplan, power grid, placement with scan stitching, clock trees, shift hold, routing, ECO, hand-off |
| scripts/ | own checks, the layout picture and the drop map |
| signoff/ | signoff configuration, the specification's limits, pending items |
| runs/ | run table, run records, layout pictures |
| doc/ | specification, interface, integration notes, design review |
