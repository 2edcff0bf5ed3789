Sign-off at the 52% outline, runs R1 and R2
===========================================

Run R1 is the release run of this outline. It ran ``make signoff THREADS=6
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 68d896a with an
empty build folder, from synthesis to GDS, timing views and the full ``signoff
run``. Three commits were pulled into the clone while it ran, each before the
stage that reads it: the ECO stage's fill order (287ca39) and its repair switch
(03d0eee), so that the stage only reported, and the bench of 75bfc00. The first
sign-off run on R1 ended FAIL on pending rows that nothing failed under any more,
and ``make`` then stopped before the own checks. The rows were brought up to date
(e3fad3f), and ``make signoff-run`` and ``make checks scan-sim`` ran again on the
same database, without rebuilding a stage. runs/signoff.csv holds the figures of
that second run.

Run R2 took R1's routed database and ran ``make signoff`` from the ECO stage with
the repair round switched on (commits f85bd01 to 106c033), to close hold. It
failed, and R1 stays the hand-off (see below and runs/eco_1.rst).

Before and after
----------------

T3 is the first pass on the 237.5 x 147.4 um core (runs/signoff_1.rst).

=================================  ===============================  ===============================
figure                             T3, full run 2                   R1
=================================  ===============================  ===============================
die, utilization                   240.2 x 150.1 um, 39.7%          210.384 x 131.490 um, 52.01%
setup WNS, worst mode and corner   +35.5 ps                         +2.3 ps (func, SS)
hold WNS                           -8.7 ps (shift, SS)              -2.9 ps (func and shift, FF)
max slew                           met                              1 pin, 329 ps against 320 ps
static IR drop VDD, VSS            5.57%, 8.63%                     1.24%, 1.54%
routing rule check                 32,060 markers on M2 to M6       none
kit deck on the GDS                19,916 markers in 5 rules        none
gds/wires (drc and lvs)            14 M2 pieces missing             none missing, lvs passes
rtl, unpaired registers            1,360 netlist, 1,412 RTL         51 netlist, 44 RTL
core tree skew, insertion          49.0 ps, 340.2 ps                45.1 ps, 342.9 ps
lane trees skew, insertion         6.2 to 10.3, 350.2 to 355.5 ps   6.4 to 9.0, 347.5 to 349.1 ps
SRAM clock pins after drivers      4, by 3.3 to 17.2 ps             none (latest 2.3 ps ahead)
crossing bundles, worst SS         434.3 ps, spread 73.6 ps         497.6 ps, spread 88.9 ps
mutants, general draw              25 of 30                         26 of 30 (bar 26)
power                              134.4 mW                         134.4 mW
=================================  ===============================  ===============================

Tree figures are insertion from the clock pin at SS (runs/clock_tree.rst). The
power and every timing figure through the SRAM macros rest on their typical-only
views and are estimates.

Sign-off on R1
--------------

The first run printed::

   PASS  crossings    14 of 14 items passed
   PASS  lvs          7 of 7 items passed            (second run)
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst place4985/A 0.3288 ns (at most 0.32)
   OPEN  slack        43 of 45 items passed
           fail hold/func/FF: -0.002856 ns (at least 0), g_slot[2].u_slot_correct.sum_s6[9]$_DFF_P_/QN
                to u_sequencer.u_row_gen.cell_x[9]$_SDFF_PP1_/SI; 1 of 20946 endpoints miss
   PASS  ir: drop/VDD 1.2359 %, 8.65 mV; drop/VSS 1.5406 %, 10.8 mV at clkbuf_6_50__f_core_clk_regs
   PASS  drc: 0 wires, vias or pins of the database are missing from the GDS; ran 258 rules
   OPEN  rtl          5 of 6 items passed
           fail registers: 241 of 9931 registers' next states differ from the RTL

Routing, DRC, LVS and IR failed only on their old pending rows. The second run,
with the rows brought up to date, ended::

   SIGNOFF OPEN kcal (not signed off): 25 passed; open: rtl, slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
 The own checks on
R1's final database: crossing table clean at SS and FF (400 paths, six pairs in
the plan, runs/crossings_ss.rst and runs/crossings_ff.rst), clock-tree report
PASS, SLVT 0.00%, utilization 52.01%, no shape in the M7 bands and no signal above
M7, no control output unknown after reset, and the scan shift passes through all
16 chains.

What stayed open, and why
-------------------------

* Hold. The ECO stage reports only. R1's misses are 2.9 ps at one QN-to-SI scan
  path at FF in both modes, and a second in shift.
* Slew. One branch of the table write-half select's buffer tree reads 329 ps at
  SS after routing. The select is one register for the 512 mask pins of the eight
  tables, the path noted at RTL freeze.
* ``rtl``. Synthesis re-encoded the fit unit's mode register and the CORDIC angle
  steps, and dropped constant low bits of two multiplier sums, so 44 RTL and 51
  netlist registers have no partner. Synthesis without FSM re-encoding was not
  tried, because it needs a new route.

R2: the hold round on R1's database
-----------------------------------

The shift round inserted 79 hold buffers and routed clean by the router's count
(0 violations in four iterations). Three func rounds on its database, with 18
hold buffers and two ways of fixing the slew, each stopped at the end of the
route::

   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0180] Post processing.
   [ERROR DRT-0206] checkConnectivity error.

The sign-off run on R2, with the func round reporting only, then showed the cause
in the shift round's output: 30 clock nets with partial parasitics, seven clock
nets open in the streamed layout (lvs), and setup at -6.7 ps::

   fail opens: 7 of 71391 nets open: delaynet_2_lane0_clk (delaybuf_2_lane0_clk/Y on M1
        at 27.253 10.764 um does not reach clkbuf_regs_1_lane0_clk/A), ...
   fail SS: 30 of 70163 loaded nets have no or partial parasitics (unrouted or open?)

The round takes the trunk rule off the clock nets so that the router accepts their
routed stubs, and the router then cut trunk wires that it had not been asked to
route. R2's own checks passed (trees, crossings, layout, scan, reset), but it is
not a candidate. The R2 sign-off run was stopped after these checks.
