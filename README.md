# Kolinsky-CAL (`kcal`)

Kolinsky-CAL is the calibration and correction engine of an 8.5 GS/s four-bank interleaved ADC. It takes the four
sub-ADC lanes (531.25 MHz each, four 12-bit samples per lane word) through elastic buffers and deskew into one
1.0625 GHz core clock, corrects offset, gain and a 128-segment interpolated INL on eight samples per cycle, and
calibrates the banks with a CORDIC Givens QR solver at startup and with four background estimators afterwards. It is
one flat ASAP7 level with four capture records (`fakeram7_128x64`) and eight INL tables (`fakeregfile_128x64`).
The level is flat, so the timing that signoff reports is the flat timing of the block.

![Routed kcal](runs/route.png)

The picture is the routed database of release 1.0 (runs/release_1_0.rst), drawn by scripts/layout_picture.py with
the cells coloured by unit, the twelve macros and the three reserved M7 bands outlined, and the supply mesh left out.
Each lane column holds its two table macros stacked at its west edge, the record macros stand in one stack at the
east edge, and the register port is on the west edge.

## Release 1.0

Release 1.0 is commit `d67b198`, and the block is **signed off** in `func` and `shift`: its release run gave
SIGNOFF PASS with the release bars (29 checks passed). The figures below come from that run (runs/release_1_0.rst):
a clean clone of `d67b198` with build/ empty, `make signoff THREADS=6 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record` (SIGNOFF
PASS, 28 checks, then `make checks scan-sim`), and `signoff run signoff/kcal.toml --release` on its outputs. Later
commits change only documents and run records. The RTL is frozen at `ed4054d`. Timing, power and IR drop through the
SRAM macros rest on their typical-only views with a 10% derate, so those figures are estimates.

| target (requirements) | bar | measured | run |
|---|---|---|---|
| core clock 1.0625 GHz, lanes 531.25 MHz, cfg 125 MHz at SS and FF with 5% OCV and extracted parasitics | no negative slack in `func` and `shift` | setup +16.5 ps (SS, `func`); hold +2.1 ps (FF, both modes), +9.5 ps (SS), +5.6 ps (TT); removal in `shift` +3.7 ps (FF); every item met at SS, TT and FF | signoff slack |
| slew, capacitance | Liberty and SDC limits | met; clock-pin slew at most 29.9 ps at TT | signoff electrical, clocks |
| throughput | 8 samples per core cycle | 8 | bench `workload` |
| solver (solve cycles x solver cells) | at most 540,000 | 173,848 x 3 = 521,544 | bench `calibration` |
| latency, lane pin to output pin | at most 25 core cycles, equal on every lane, within one cycle across power-ups | at most 21 from a lane's own pins; equal on every lane and within one cycle in 1000 RTL draws of the lane phases and 100 draws on each of the synthesized and final netlists | bench `latency`, signoff gatesim, `make latency` |
| size | about 50,000 instances (an estimate) | 58,451 logic cells in synthesis at `SOLVER_CELLS` = 3 (signoff's count); 71,086 cells placed, without fill and taps | signoff size and placement |
| outline | 1.6:1, long edges north and south, 52% utilization | die 210.384 x 131.490 um (27,663 um2, 1.600:1); 51.92% of the 207.684 x 128.790 um core | signoff placement, own layout check |
| SLVT share | at most 28% of cells | 0% | own layout check |
| M7 | a third of M7 left to the top in three bands | no shape in the bands, no signal above M7; the LEF abstract leaves the bands free | own layout check, LEF check |
| static IR drop | 2% per rail | 1.33% worst rail, VSS (estimate: typical-only macro power) | signoff ir |
| clock trees | 80 ps skew, 350 ps (within 25 ps) insertion from the pin at SS, core and each lane; SRAM clocks no later than their drivers | core 42.8 ps, 339.6 ps; lanes 5.7 to 10.6 ps, 347.2 to 349.1 ps; every SRAM clock pin ahead of its drivers (runs/clock_tree.rst) | own clock-tree report |
| crossings | 700 ps and spread under 150 ps at both corners, table clean | clean at SS and FF: 436 paths in the six planned clock pairs, bus arrival at most 512.4 ps (SS) and 245.2 ps (FF), spread at most 97.9 ps (runs/crossings_ss.rst, runs/crossings_ff.rst) | own crossing table, signoff crossings |
| scan | 16 chains, shift through every chain | 16 chains, all pass on the final netlist | `make scan-sim` |
| reset | no control output unknown after reset (four-state) | none unknown | `make check-reset-xcheck` |
| routing, DRC, LVS | clean | router and signoff's rule check: none; kit deck on the GDS: none outside the rules that stock blocks break; lvs passes | signoff routing, drc, lvs |
| `rtl` | final netlist equal to the RTL | every register's next state proved equal (synthesis keeps state machines and ROM registers as written) | signoff rtl |
| power | sustained workload on the final netlist | 134.16 mW, 102.74 mW of it in the macros (estimate: typical-only macro views) | signoff power |
| mutants, coverage | signoff's bars | 26 of 30 (bar 26) and 19 of 20; 98.8% of lines, 98.0% of branches | signoff mutants, coverage |
| sign-off | SIGNOFF PASS in `func` and `shift` | SIGNOFF PASS, release bars included; signoff/pending is empty | signoff, runs/signoff.csv |

## Status

**RTL freeze**: the RTL is frozen at commit `ed4054d` and has not changed since (runs/rtl_freeze.rst). Later RTL
changes go through an ECO.

Closed in release 1.0:
- specification, interface, integration notes and design review table (doc/), including the five cases of the
  second review
- Murphi models of the register-port handshake and of lane alignment (`make model`, outside CI)
- Python reference model and test vectors (model/, tests/cases/)
- full-size RTL of every unit and the self-checking bench with twelve runs
- constraints for `func` and `shift`; the team's own flow from synthesis through scan stitching, clock trees,
  routing, ECO and hand-off views, driven by `make`
- the 52% outline with a floorplan and power grid designed for it (runs/floorplan_2.rst), routing rules, DRC, LVS,
  static IR drop, clock trees and the crossing table at that outline
- slew, the `rtl` check, the shift port budgets and removal (runs R3 and R4, runs/signoff_3.rst), and hold, closed
  by threshold-voltage swaps in the ECO rounds (run R5, runs/signoff_4.rst)
- own checks for what signoff does not measure, each seen to fail on a bad input (`make checks-cases`,
  `make scan-sim-case`, `make check-floorplan-case`, `make latency-cases`, `make handoff-cases`)
- hand-off views built by `make handoff`, all in build/flow/: final.odb (the hand-off of record), final.gds,
  kcal.lef (M7 obstructed only outside the three bands, checked by the layout check), kcal_slow.lib, kcal_fast.lib
  and kcal_typ.lib (one corner a session, arcs checked), final.v and final_pg.v, final_ss.spef and final_ff.spef,
  and handoff/kcal_func.sdc and handoff/kcal_shift.sdc with every budget resolved and read back in OpenSTA
- the crossing tables and the clock-tree report of the release run, committed under runs/ beside their generators
- `make latency` over drawn lane phases on the RTL and both netlists of the release run

Open, and what stands in for it:
- The SRAM macros have typical views only, so timing, power and IR drop through them are estimates until views at
  SS and FF exist.
- The hold margin at FF is 2.1 ps (a scan link in slot 0's correction pipeline). It is met, but a top that times
  the block flat can read a few picoseconds worse than the block alone.
- signoff's gatesim runs the bench at its default seed, so it sees one set of lane phases; `make latency` is the run
  that draws them.

## Using it

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus, KLayout, rumur for the models, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutants in signoff, the flow through placement, early sign-off in both modes, the floorplan and scan check |
| `make THREADS=8` | the whole flow to the routed database, GDS, LEF, netlist, SPEF and one Liberty view a corner, in build/flow/ |
| `make signoff` | the above, then the full `signoff run` in both modes, the own checks and the scan shift simulation; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make place`, `cts`, `groute`, `route`, `eco`, `final`, `gds`, `views`, `lef`, `sdc` | one stage and what it needs. The ECO rounds (`shift`, then `func`) swap low-Vt cells on paths within `VT_HOLD_TARGET` (2 ps) of a hold miss at FF for their regular-Vt twins, which share the layout; `ECO_REPAIR_MODES="shift func"` also switches on the buffer repair round |
| `make checks` | crossing table at SS and FF, clock-tree report, SLVT share, utilization, M7 bands, four-state reset run |
| `make scan-sim` | scan shift simulation through all 16 chains on the final netlist |
| `make checks-cases`, `scan-sim-case`, `check-floorplan-case` | each own check on its bad input, where it must fail |
| `make ci-signoff`, `ci-early`, `check-floorplan` | the CI steps |
| `make latency`, `latency-cases` | the latency run over drawn lane phases on the RTL and both netlists, and its bad inputs |
| `make handoff-cases` | the LEF, view and SDC checks on their bad inputs |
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
