# Kolinsky-CAL (`kcal`)

Kolinsky-CAL is the calibration and correction engine of an 8.5 GS/s four-bank interleaved ADC. It takes the four
sub-ADC lanes (531.25 MHz each, four 12-bit samples per lane word) through elastic buffers and deskew into one
1.0625 GHz core clock, corrects offset, gain and a 128-segment interpolated INL on eight samples per cycle, and
calibrates the banks with a CORDIC Givens QR solver at startup and with four background estimators afterwards. It is
one flat ASAP7 level with four capture records (`fakeram7_128x64`) and eight INL tables (`fakeregfile_128x64`).
The level is flat, so the timing that signoff reports is the flat timing of the block.

![Routed kcal](runs/route.png)

The picture is the routed design of run T3 (runs/route_1.rst), routing layers M2 to M7 only, drawn from its GDS by
scripts/layout_picture.py. The table macros stand in the north half of the lane columns, the record macros east
of the lanes, the register port on the west edge.

## Targets and measured results

The block is **not signed off**. Figures are from the routed run T3 (flow as committed in `d3f5e9d`, RTL frozen at `ed4054d`) and the full
`signoff run` on it (runs/signoff_1.rst), unless a row names another run.
Timing through the SRAM macros rests on their typical-only views with a 10% derate, so those paths are estimates.

| target (requirements) | bar | measured | run |
|---|---|---|---|
| core clock 1.0625 GHz, lanes 531.25 MHz, cfg 125 MHz at SS and FF with 5% OCV and extracted parasitics | no negative slack in `func` and `shift` | setup met in both modes at every corner; hold misses of 0.4 to 8.7 ps at 1 to 3 scan-path endpoints per mode and corner | signoff slack, full runs 1 and 2 |
| throughput | 8 samples per core cycle | 8 | bench `workload` |
| solver (solve cycles x solver cells) | at most 540,000 | 173,848 x 3 = 521,544 | bench `calibration` |
| latency, lane pin to output pin | at most 25 core cycles, equal on every lane, within one cycle across power-ups | 21 from a lane's own pins in RTL; every run passes on both netlists in full run 2 (in full run 1, calibration case 2 failed on both) | bench `latency`, signoff gatesim |
| size | about 50,000 instances (an estimate) | 59,972 logic cells in synthesis at `SOLVER_CELLS` = 3 (signoff's count); 70,923 standard cells routed, without fill and taps | runs/synth_cells.rst, own layout check |
| utilization | 52% of the final outline | 39.7% of the 237.5 x 147.4 um core; the outline that gives 52% is derived in runs/rtl_freeze.rst | own layout check |
| SLVT share | at most 28% of cells | 0% | own layout check |
| M7 | a third of M7 left to the top in three bands | no shape in the bands, no signal above M7 | own layout check |
| static IR drop | 2% per rail | 5.57% VDD, 8.63% VSS (estimate: typical-only macro power) | signoff ir |
| clock trees | 80 ps skew, 350 ps (within 25 ps) insertion from the pin at SS, core and each lane | core 49.0 ps, 340.2 ps; lanes 6.2 to 10.3 ps, 350.2 to 355.5 ps; 4 SRAM clock pins 3 to 17 ps after their registers | own clock-tree report |
| crossings | 700 ps and spread under 150 ps at both corners, table clean | clean at SS and FF: 400 paths in the six planned clock pairs, arrival at most 434.3 ps (SS) and 208.6 ps (FF), spread at most 73.6 ps | own crossing table, signoff crossings |
| scan | 16 chains, shift through every chain | 16 chains (408 x 4, 86, 733 to 734 x 11), all pass on the final netlist | `make scan-sim` |
| reset | no control output unknown after reset (four-state) | none unknown | `make check-reset-xcheck` |
| routing, DRC, LVS | clean | detailed router: 0 violations; signoff's rule check of the database: 26,317 minimum-area and 5,743 corner-spacing hits on M2 to M6; kit deck on the GDS: 19,916 hits in 5 rules; 14 M2 pieces lost in the stream | signoff routing, drc, lvs |
| sign-off | SIGNOFF PASS in `func` and `shift` | not signed off. Full run 2: 20 checks pass, 7 are open in signoff/pending (slack, ir, drc, lvs, routing, rtl, mutants), and gatesim passed every run but failed on a pending row with nothing under it, since removed |  signoff |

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
- own checks for what signoff does not measure, each seen to fail on a bad input (`make checks-cases`,
  `make scan-sim-case`, `make check-floorplan-case`)

Open (signoff/pending has a row for each, with its figure and cause):
- hold: 0.4 to 8.7 ps at a few scan-path endpoints; the ECO stage has no working repair round yet
- static IR drop 5.6% and 8.6% at the table macros, against 2%
- minimum-area and corner-spacing hits in signoff's rule check of the routed database, which the detailed router
  does not report, DRC on the streamed GDS (five rules of the kit's deck) and 14 M2 pieces lost by the DEF-to-GDS
  stream
- mutants: 25 of 30 caught against a bar of 26 (one survivor shows that the bench's swap-lock test misses a host
  shadow write during the lock)
- the realignment check inside the capture (bench `calibration` case 2) failed on the synthesized RTL and both
  netlists in full run 1 and passed in full run 2; the cause is not found
- the `rtl` check cannot pair 1,360 netlist registers that synthesis named after their nets
- four SRAM clock pins arrive up to 17 ps after their registers
- the outline is not yet changed to the 52% figure

## Using it

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus, KLayout, rumur for the models, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutants in signoff, the flow through placement, early sign-off in both modes, the floorplan and scan check |
| `make THREADS=8` | the whole flow to the routed database, GDS, LEF, netlist, SPEF and one Liberty view a corner, in build/flow/ |
| `make signoff` | the above, then the full `signoff run` in both modes, the own checks and the scan shift simulation |
| `make place`, `cts`, `groute`, `route`, `eco`, `final`, `gds`, `views` | one stage and what it needs |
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
| scripts/ | own checks |
| signoff/ | signoff configuration, the specification's limits, pending items |
| runs/ | run table, run records, layout pictures |
| doc/ | specification, interface, integration notes, design review |
