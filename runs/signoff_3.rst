Sign-off runs R3 and R4
=======================

Run R1 left three items open (runs/signoff_2.rst): the ``rtl`` check could not
pair 44 RTL and 51 netlist registers, one scan link missed hold by 2.9 ps at FF,
and one pin of the table write-half select's buffer tree had 329 ps of slew
against 320 ps. Two trials on R1's data found the causes before a new full run,
and run R3 then rebuilt the block from a clean clone with both fixes. R3 closed
``rtl`` and the slew, and showed a new hold miss in shift, whose cause is below.
Run R4 restarts from the global-route stage with the fix for it, and leaves one
scan link 0.9 ps short of hold at FF.

Trial S1, synthesis for the ``rtl`` check
-----------------------------------------

In R1 Yosys re-encoded the fit unit's mode register (``u_fit.kind``, three bits
in the RTL, six in the netlist), and moved the register ahead of each CORDIC
angle-step ROM behind it (``memory_dff`` merged the ``shift`` register into the
ROM's read port, and the netlist had ``g_angle.angle_step[0..23]`` and
``u_fit.cell_dir_in`` as registers that the RTL does not have). Synthesis now
runs with ``-nofsm -nordff``. The low bits of the slot multipliers' carry-save
sums (``product_sum_s3[1:0]``, ``term_sum_s5[2:0]``) are zero by construction,
so synthesis removes their flops, and they are listed under ``[[retimed]]`` in
signoff/kcal.toml with that reason.

``signoff run --only rtl`` on the new synthesized netlist (taken as the final
netlist for the trial) gave::

    registers pass 9963 of 9963 registers' next states proved equal to the RTL

The angle ROM is now decoded in the cycle that uses it. The worst setup path
stayed in the fit unit's x and y adders, not in the angle path.

Trial G1, repair on global routes
---------------------------------

R1's own global-route report showed both misses before detailed routing: the
write-half select's buffer had 348.5 ps of slew, and the worst hold slack was
+1.1 ps, which extraction made -2.9 ps. The global-route stage now repairs slew
(10% margin), setup and hold (8 ps margin) on the global routes and routes the
changed nets again. Run on R1's placed database it gave:

=============================  ============  ============
global route, func             before        after
=============================  ============  ============
setup WNS                      -12.9 ps      +9.2 ps
hold WNS                       +1.1 ps       +8.1 ps
slew misses                    1 (348.5 ps)  0
cells added                                  12 slew, 15 setup, 17 hold buffers
overflow                       0             0
=============================  ============  ============

Run R3
------

``make signoff THREADS=6 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 97641ce with an empty build folder. Synthesis to the timing
views took 94 minutes (detailed route 58), and the sign-off run 34. The verdict
was SIGNOFF FAIL, with 27 checks passing and only ``slack`` failing, since the
pending list was empty::

    fail hold/func/FF: -0.005126 ns (at least 0), scan_in[10] to u_out_stage.n_data[40]$_DFF_P_/SI; 2 of 20840 endpoints miss
    fail hold/shift/SS: -0.019186 ns (at least 0), s_lane0_data[15] to g_lane_rx[0].u_lane_rx.words[211]$_DFF_P_/D; 746 of 30770 endpoints miss
    fail hold/shift/FF: -0.013558 ns (at least 0), s_lane0_data[37] to g_lane_rx[0].u_lane_rx.words[233]$_DFF_P_/D; 1461 of 30770 endpoints miss
    fail removal/shift/FF: -0.009861 ns (at least 0), s_lane2_rst_n to g_lane_reset[2].u_lane_reset.stable$_DFF_PN0_/RESETN; 6 of 12 endpoints miss

``rtl``, ``electrical`` (slew), ``drc``, ``lvs``, ``routing``, ``ir``,
``crossings``, ``gatesim`` and ``mutants`` passed. ``make checks scan-sim`` on
the same database passed (crossing table at SS and FF, clock trees, layout
check, four-state reset, 16 scan chains).

Cause of the shift misses
~~~~~~~~~~~~~~~~~~~~~~~~~

Every port budget counts from the clock pin of the register nearest the mean
clock arrival, which the SDC's ``at_mean_arrival`` picks when the SDC is read.
The flow's stages read the SDC straight after ``read_db``, before any
parasitics existed, so the pick rested on ideal clock wires. In the shift stage
of R3 it took a register that arrives at 352.4 ps at SS, while sign-off, reading
extracted parasitics, took one at 314.2 ps. The lane input paths, one input
buffer to eight FIFO words clocked at 371.7 ps, therefore looked 22.7 ps clear
of hold in the flow and were 19.2 ps short at sign-off. R1 had met them because
its pick happened to be earlier. Read again on R3's placed database after
``estimate_parasitics``, the SDC picks another register, and read on global
routes the path shows -17.5 ps, close to sign-off's figure.

The fix (commit 78f345a) reads each SDC again once the parasitics of the global
routes are estimated, and adds a stage after the functional global route that
routes globally again with the shift SDC and repairs hold there (8 ps margin).
On R3's database that stage found 1,577 endpoints under the margin, the worst at
-17.5 ps, and inserted 406 hold buffers (+0.2% cell area), after which its worst
hold slack was +7.5 ps.

Figures
~~~~~~~

=================================  ===============================  ===============================
figure                             R1                               R3
=================================  ===============================  ===============================
die, utilization                   210.384 x 131.490 um, 52.01%     same die, 51.81%
setup WNS, worst mode and corner   +2.3 ps (func, SS)               +15.9 ps (func, SS)
hold WNS                           -2.9 ps (func and shift, FF)     -19.2 ps (shift, SS), -5.1 ps (func, FF)
max slew                           1 pin, 329 ps against 320 ps     met
rtl                                241 next states differ           9,963 of 9,963 proved
static IR drop, worst rail         1.54%                            1.33%
power, sustained workload          134.35 mW                        134.08 mW (estimate)
core tree skew, insertion at SS    45.1 ps, 342.9 ps                42.9 ps, 340.3 ps
lane trees skew, insertion at SS   6.4 to 9.0, 347.5 to 349.1 ps    6.1 to 8.3, 347.0 to 348.5 ps
routing, drc, lvs                  pass                             pass
=================================  ===============================  ===============================

Power and the timing through the SRAM macros rest on their typical-only views,
so those figures are estimates.

Run R4
------

R4 ran ``make signoff THREADS=6 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record -o
build/flow/5_1_shift.odb`` in R3's clone after pulling commit 78f345a, so that
synthesis to the shift hold stage kept R3's databases (their scripts did not
change) and every stage from the functional global route on ran again. The two
global-route stages took 8 minutes, detailed routing 65, the final stage and the
hand-off views 14 (LEF, Liberty at SS, FF and TT, both stand-alone SDCs), and
the sign-off run 25. The verdict was SIGNOFF FAIL, with 27 checks passing and
one item of ``slack`` failing::

    fail hold/func/FF: -0.000915 ns (at least 0), g_estimator[3].u_estimator.word_b_prev[12]$_DFF_P_/QN to g_estimator[3].u_estimator.word_b_prev[13]$_DFF_P_/SI; 1 of 20840 endpoints miss
    fail hold/shift/FF: -0.000915 ns (at least 0), g_estimator[3].u_estimator.word_b_prev[12]$_DFF_P_/QN to g_estimator[3].u_estimator.word_b_prev[13]$_DFF_P_/SI; 1 of 30770 endpoints miss

The shift stage on global routes found 1,577 endpoints under its margin, the
worst at -17.5 ps, and inserted 406 hold buffers. Every shift port path of R3
now passes, and so does R3's functional miss at scan_in[10]. The one miss left
is a direct QN-to-SI link inside an estimator, which the global-route estimate
put at or above the 8 ps margin. The pending row was written after the run. The
next step is a threshold-voltage swap of the launching flop on the routed
database (the L and R flops share one layout, so no wire changes), in the ECO
stage.

The hand-off checks of the new rules passed in the run::

    lef: PASS, 0 M7 rectangles in the bands, M7 obstructed over 54.9% of the block, 497 signal pins
    view: PASS, kcal_slow, 35 port groups, 0 with arcs missing      (also kcal_fast, kcal_typ)
    build/flow/handoff/kcal_func.sdc.new: read back clean on build/flow/final.v, clocks cfg_clk core_clk lane0_clk lane1_clk lane2_clk lane3_clk

=================================  ===============================  ===============================
figure                             R3                               R4
=================================  ===============================  ===============================
utilization                        51.81%                           51.92%
setup WNS, worst mode and corner   +15.9 ps (func, SS)              +16.5 ps (func, SS)
hold WNS                           -19.2 ps (shift, SS)             -0.9 ps (func and shift, FF)
hold endpoints missing, worst      1,461 (shift, FF)                1 (func and shift, FF)
removal in shift                   6 misses, -9.9 ps                met
max slew, rtl, drc, lvs            pass                             pass
static IR drop, worst rail         1.33%                            1.33%
power, sustained workload          134.08 mW (estimate)             134.16 mW (estimate)
placed cells                       70,680                           71,086
=================================  ===============================  ===============================

Not run on R4 at the time of this record: ``make latency`` and
``make handoff-cases``. The figures of ``make checks scan-sim`` on R4 are in the
README and in runs/clock_tree.rst and runs/crossings_ss.rst and
runs/crossings_ff.rst.
