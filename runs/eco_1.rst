Hold ECO on the routed database
===============================

The routed run T3 missed hold by 0.4 to 8.7 ps at a few scan-path endpoints, and
its ECO stage only reported, because an in-session repair round had stopped in
the router's guide query. This record covers the trials that made the round work.
Each ran flow/eco.tcl by hand with the environment that make gives it
(``ECO_MODE=shift``, ``ECO_IN=7_route``, 4 to 8 threads), on the routed database
of T3 (build/E1) or of run N1 (build/S6).

The round
---------

1. A session of its own extracts the routed database and writes only a SPEF, so
   that the router's patches stay in the database that the round reads.
2. The round reads the database and that SPEF at both corners, with the mode's
   SDC, and counts the hold misses. With none it writes the database unchanged.
3. Fill is removed, ``repair_timing -hold -hold_margin 4`` inserts buffers, and
   the old cells are locked while only the new ones are legalized, each with a
   site of padding.
4. Every net of a new, moved or resized cell, and every net whose pin count
   changed, loses its wires. ``global_route -end_incremental`` gives them
   guides. The guides of the other 71,227 nets came out identical to the routed
   database's.
5. Fill goes back, the trunk rule comes off the clock nets, and
   ``detailed_route`` routes what changed.

Shift mode runs first, then func on the shift round's database, each on its own
extraction.

Trials
------

==============  ========  =====================================================  ===================================
trial           database  round as it stood                                      result
==============  ========  =====================================================  ===================================
E1 a            T3        steps 1 to 4, fill left out, no padding                59 buffers, 118 nets rebuilt; 925
                                                                                 violations after 2 iterations, then
                                                                                 DRT-1231 on an untouched SI pin
E1 b            T3        padding on new cells                                   956, 923 violations, DRT-1231 again
                                                                                 in the third iteration
E1 c, N1 a      T3, N1    fill back before the route                             N1: 83 buffers, 166 nets rebuilt;
                                                                                 977 and 861 violations after two
                                                                                 iterations of 15 minutes (stopped)
N1 b            N1        trunk rule off before the route                        126, 9, 7, 0 violations in four
                                                                                 iterations, about 12 minutes
==============  ========  =====================================================  ===================================

The hold misses before the round were shift-mode removal checks from the lane
reset ports into the lane reset synchronizers (s_lane2_rst_n into
``g_lane_reset[2].u_lane_reset.stable``, -8.9 ps) and scan inputs into the
first flop of a lane chain. In shift the ports' budgets count from the mean
arrival of the scan clock over all trees, and these flops sit on the lane trees,
which end about 10 ps later than the core tree, on gated branches later still.
The clock-tree stage repairs them with a 10 ps margin on estimated wires, and
routing took up to 19 ps of it.

Diagnosis of the stuck route
----------------------------

The router's check (``drt::check_drc``) gave the same markers on the routed
database as on the round's state just before the route (233 against 228, the
tile-edge markers that sign-off leaves out), so the round's edits broke
nothing. The route's own first iteration reported::

   [INFO DRT-0199]   Number of violations = 977.
   Viol/Layer          M2     M3     V3     M4     V4
   Metal Spacing      859      5      0      1      0

and all 853 M2 spacing markers in its report named a clock net against a rail or
another clock net, for example ``net:VDD net:clknet_6_4__leaf_core_clk_regs``.
Read back from the database, the trunk rule (double spacing on M2 to M7) held
the trunks' M2 pin stubs to twice the spacing from the rails, which the router
had not asked of them while it routed. With the rule taken off, the same state
routed clean. The trunks keep the width and spacing they were routed with, and
sign-off's rule check holds rule nets to the LEF's spacing in any case.

In the release run
------------------

Run R2 ran the working round on run R1's routed database (runs/signoff_2.rst).
The shift round inserted 79 buffers and routed to 0 violations, but sign-off then
found seven clock nets open in the streamed layout and 30 clock nets with partial
parasitics, and setup fell to -6.7 ps. The func rounds on that database stopped on
an open at the end of the route (DRT-0206) three times. Taking the trunk rule off
lets the router touch trunk wires that it was not asked to route, and it left
some of them cut. The round is therefore off by default (``ECO_REPAIR_MODES``
empty), and the hand-off is R1's database, whose hold misses are 2.9 ps.

Tried, in order: an in-session round (T3, stopped in the guide query), a round in a
fresh session with fill and padding (stuck at about 860 violations), and a round
with the trunk rule taken off (routed, but left opens). The next attempt is to
keep the rule and mark the trunk nets as not to be rerouted, or to repair hold
before detailed routing with a margin for the routed wires. The DRT-1231 stop of
trials E1 a and b was not seen again once the fill went back, and its cause was
not found.
