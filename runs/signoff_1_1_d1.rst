Run D1: development sign-off of the release 1.1 ECO
===================================================

D1 is the first run of the whole 1.1 ECO, on the 1.0 database of this checkout.

* The 1.0 database was built from an empty build/ at commit 1d98a0b with ``make
  final THREADS=6`` (107 minutes). A second build from an empty folder, a clean
  clone of c68bbaf stopped after the 1.0 hold rounds, gave the same 1_synth.v,
  7_route.odb and 1.1 netlist by checksum, and both shift rounds made the four Vt
  swaps of release 1.0.
* ``make eco-patch THREADS=6`` at 6f95fac ran the cone diff, the patch, the spares
  and the route (39 minutes, three route attempts, runs/eco_1_1.rst).
* The frozen rules from the hold rounds to the hand-off views ran in build/eco with
  ``-o build/eco/7_route.odb`` (17 minutes), as ``make eco-handoff`` calls them.
* ``signoff run signoff/kcal.toml -j 8 --record --out build/signoff/full`` at 69225bd
  (31 minutes), then the own checks at 56bedf9 (the scan shift check then left the
  spare flops out of its count).

The clean rebuild of release 1.1 (``make signoff`` from an empty build/) was not run.

The ECO
-------

==========================================  ===========================================
item                                        D1
==========================================  ===========================================
changed registers                           ``acc_rdata[0]``, ``acc_rdata[13:10]``
new registers                               11 (``events_q[13:10]``, four
                                            ``res_trim_clipped_q``, three
                                            ``shadow_trim_clipped``; lane 0's is removed
                                            by synthesis)
gates copied from the new netlist           392, and 385 buffers on reused nets
nets taken from the routed database         385
dead gates removed                          250, each under frozen.except
spare cells                                 666 in 74 groups (592 spares and 74 ties)
nets routed again                           3,466 (2,049 of them cross a new cell)
route attempts                              3: DRT-1231 on
                                            ``g_lane_rx[1].u_lane_rx.words[5]``/SE and
                                            ``g_slot[2].u_slot_correct.word_s3[60]``/D,
                                            then 0 faults in the router's count
Vt swaps, shift round                       5 (four scan links between -3.6 and 0.1 ps,
                                            one at 2 ps); func round none
==========================================  ===========================================

signoff's frozen figures: cells_added 1,454, cells_removed 250, cells_resized 4,
cells_moved 0, nets_rerouted 4,176.

Verdict
-------

SIGNOFF FAIL kcal, 25 checks pass; routing, drc, lvs and parasitics fail, all on
clock trunk nets::

   FAIL  parasitics   0 of 3 items passed
     fail SS: 23 of 70626 loaded nets have no or partial parasitics (unrouted or open?):
     clknet_4_3_0_core_clk_regs, clknet_6_3_0_core_clk_regs, clknet_6_6_0_core_clk_regs, ...
   FAIL  lvs          6 of 7 items passed
     fail opens: 5 of 71874 nets open: clknet_6_30_0_core_clk_regs (clkbuf_leaf_261_core_clk_regs/A
     on M1 at 76.338 117.684 um does not reach clkload19/A), clknet_4_3_0_core_clk_regs, ...
   FAIL  routing      4 of 7 items passed
     fail rules/Min_Area/M4: 7, rules/Min_Area/M5: 6, on the same trunk nets
   FAIL  drc          3 of 4 items passed
     fail rule/M4.W.5: 2 at (147.34, 36.83), 2 um from the open trunk of
     u_sequencer.u_fit.g_lane[1].angle_clk

None of these nets was among the 3,466 that the ECO destroyed and routed again.
They carry the trunk rule (``clock_trunk``, double spacing at a wider width), which
the ECO took off every net before the route, as the 1.0 hold rounds do. The router
then ripped them up in its repair passes and put them back with gaps, which its own
count does not show. The fix keeps the rule on every net that is not routed again,
and no longer routes a trunk again only because it crosses a new cell (commit
56bedf9). It was started as run P5 and had not finished when this record was
written.

Figures
-------

=================================  =====================  =====================
figure                             release 1.0            D1
=================================  =====================  =====================
setup WNS (func, SS)               +16.5 ps               +7.6 ps
hold WNS (FF, both modes)          +2.1 ps                +2.1 ps
shift setup (SS)                   +1981.1 ps             +1986.8 ps
synthesis cells (logic)            60,016 (58,451)        60,225 (58,654)
placed cells                       71,086                 72,290
utilization                        51.92%                 52.37%
wire length, vias                  407,019 um, 718,766    423,015 um, 730,746
IR drop, worst rail                1.33% (estimate)       1.33% (estimate)
power                              134.16 mW (estimate)   134.26 mW (estimate)
clock-pin slew at TT               29.9 ps                29.8 ps
core tree skew, insertion          42.8 ps, 339.6 ps      45.5 ps, 340.9 ps
lane trees skew                    5.7 to 10.6 ps         6.1 to 11.8 ps
crossings, worst arrival, spread   512.4 ps, 97.9 ps      512.3 ps, 97.9 ps
mutants, coverage                  26/30, 19/20; 98.8%    26/30, 19/20; 98.9%
=================================  =====================  =====================

The slack figures are read on parasitics that lack the 23 trunk nets, so they are
not final. Timing, power and IR drop through the SRAM macros are estimates.

Own checks
----------

Crossing table at SS and FF, clock-tree report, layout check (SLVT 0%,
utilization 52.37%, nothing in the M7 bands), four-state reset run and spare
inventory pass. The scan shift simulation first failed (``the chains hold 9741 flops
and the netlist has 9815 scan flops``), because the 74 spare flops stay off the
chains; the check now counts them apart, and all 16 chains pass. The latency run
on the final netlist passes 100 drawn sets of lane phases: 18 or 19 cycles from the
frame's arrival, equal on every lane, at most 21 from a lane's own pins.

The bad inputs of the own checks were run on D1's outputs through the frozen rules
(``checks-cases``, ``scan-sim-case``, ``handoff-cases``, ``latency-cases``) and
``make tone-mutants``; each check failed on its bad input. The layout check's bad
input first stopped (ODB-0368), since it gives cells an SLVT master and the spare
gates are dont_touch; it now passes over dont_touch cells. The spare inventory
failed on its bad input (a group short of a NAND2, a gate without dont_touch).
