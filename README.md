# Kolinsky-CAL (`kcal`)

Kolinsky-CAL is the calibration and correction engine of an 8.5 GS/s four-bank interleaved ADC. It takes the four
sub-ADC lanes (531.25 MHz each, four 12-bit samples per lane word) through elastic buffers and deskew into one
1.0625 GHz core clock, corrects offset, gain and a 128-segment interpolated INL on eight samples per cycle, and
calibrates the banks with a CORDIC Givens QR solver at startup and with four background estimators afterwards. It is
one flat ASAP7 level with four capture records (`fakeram7_128x64`) and eight INL tables (`fakeregfile_128x64`).

![Placed kcal, units coloured](runs/place.png)

The picture is the placed design of placement run 5 (record: runs/placement_3.rst). Table macros sit in the
north half of the lane columns, the record macros east of the lanes, the register port on the west edge.

## Targets and measured results

The block is **not signed off**. Figures are from commit `0b30962` (RTL and constraints unchanged since; the
placement script differs only in comments and one procedure, and gave the same figures in run 5).
Placement figures are with ideal clocks and no extracted parasitics. Timing through the SRAM macros rests on their
typical-only views with a 10% derate, so those paths are estimates.

| target (requirements) | bar | measured | run |
|---|---|---|---|
| core clock 1.0625 GHz at SS, 5% OCV, 3% uncertainty, scan flops and clock gates in | placed WNS no worse than -47 ps (5% of the period) | WNS +13.5 ps, TNS 0, hold +18.0 ps | placement 3b, 4, 5 and a clean clone of `0b30962` |
| throughput | 8 samples per core cycle | 8 | bench `workload` |
| solver (solve cycles x solver cells) | at most 540,000 | 173,852 x 3 = 521,556 | bench `calibration` |
| latency, lane pin to output pin | at most 25 core cycles, equal on every lane, within one cycle across power-ups | 21 from a lane's own pins, 17 or 18 from the frame's arrival over ten power-ups | bench `latency` |
| size | about 50,000 instances (an estimate) | 60,482 logic cells at `SOLVER_CELLS` = 3 (70,394 at 9) | runs/synth_cells.rst |
| utilization | 52% of the final outline | 38% placed on a 240.2 x 150.1 um die; the outline is fixed at RTL freeze | placement 5 |
| SLVT share | at most 28% of cells | 0% at placement | placement 5 |
| M7 | a third of M7 left to the top in three bands | bands obstructed for router and grid, no power shape in them | `make check-floorplan` |
| static IR drop | 2% per rail | not run yet | |
| clock trees | 80 ps skew, 350 ps (within 25 ps) insertion at SS, core and each lane | first trial: core 43.6 ps skew, 350.9 ps nominal mean; lanes at most 7.5 ps, 352 to 356 ps | runs/cts_1.rst, not yet in the flow's make run |
| crossings | 700 ps and spread under 150 ps at both corners, crossing table clean | bounded by `set_max_delay -ignore_clock_latency 700` in the SDC; table script not written yet | |
| sign-off | SIGNOFF PASS in `func` and `shift` | lock, design, bench, coverage (98.7% lines, 98.0% branches) and mutants (26 of 30, 19 of 20) pass; early sign-off passes in both modes; the full run has not been made | CI, runs/bench.rst |

## Status

Closed in this state:
- specification, interface, integration notes and design review table (doc/)
- Murphi models of the register-port handshake and of lane alignment (`make model`, outside CI)
- Python reference model and test vectors (model/, tests/cases/)
- full-size RTL of every unit, the self-checking bench with twelve runs, all passing
- constraints for `func` and `shift`, the team's own flow through placement, closed at SS within the 5% bar

Open:
- two bench checks have not been seen to fail on a broken design (runs/bench.rst)
- routing, GDS, the full sign-off run, IR drop, the crossing table and the tree report are the next stage of work.
  Draft clock-tree and routing stages exist (`make cts groute route`, not in CI): a first trial met the tree targets
  (core skew 43.6 ps, mean insertion 368 ps late at SS, lanes within 8 ps) and global route had no overflow, but
  detailed route stops at the SRAM pin channels and `scan_en` misses its bound once the tree exists
  (runs/cts_1.rst)
- the placed layout leaves the east fifth of the core nearly empty and the record macros short of the east edge,
  so the floorplan still has to be tightened before the outline is fixed

## Using it

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus, KLayout, rumur for the models, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutants in signoff, the flow through placement, early sign-off in both modes, the floorplan and scan check |
| `make place THREADS=8` | synthesis, floorplan, power grid and placement into build/flow/ |
| `make ci-signoff` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make ci-early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make model` | both Murphi models |

Each stage writes its database under build/flow/ and reruns only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the design, one module per file, top `kcal` |
| tb/ | the bench and the behavioural models of the two macros |
| model/ | Python reference model, vector generator, Murphi models |
| tests/cases/ | vectors written by model/gen_vectors.py, the floorplan check's bad inputs |
| constraints/ | SDC by mode |
| flow/ | synthesis, floorplan, power grid, placement, and draft clock-tree and routing scripts |
| scripts/ | own checks |
| signoff/ | signoff configuration, the specification's limits, pending items |
| runs/ | run table, run records, layout picture |
| doc/ | specification, interface, integration notes, design review |
