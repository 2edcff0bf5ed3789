Sign-off run R5: threshold-voltage swap in the ECO rounds
=========================================================

Run R4 (runs/signoff_3.rst) left one hold miss: the scan link from
``g_estimator[3].u_estimator.word_b_prev[12]`` QN to ``word_b_prev[13]`` SI was
0.9 ps short at FF in ``func`` and in ``shift``. The capture flop's clock leaf
(``clkbuf_leaf_210_core_clk_regs``, 38.7 ps at FF) arrives 42 ps after the
launch flop's, and the link is a direct wire with no cell in it. The routed
hold repair had been tried in three ECO rounds (runs/eco_1.rst) and twice on
global routes (R3, R4).

Change (commit 6c52e1a)
-----------------------

Each ECO round (flow/eco.tcl, ``shift`` on the routed database, then ``func``)
now looks at every endpoint within 2 ps of a hold miss at FF
(``VT_HOLD_TARGET``) and gives a low-Vt cell on its path, the launching flop
first and then the data cells in order, its regular-Vt twin
(``replace_cell``). The two share one layout and one set of pins, so no cell
moves and no wire changes; only the GDS takes the other cell. A swap is undone
unless the endpoint gains and every pin of the cell keeps 25 ps of setup at SS
(``VT_SETUP_KEEP``). The ``func`` round prints the core clock's setup at each
swap of the ``shift`` round. The round also reads the SPEF before the SDC now,
so that ``at_mean_arrival`` picks each port's reference register on the wired
trees (the cause found in R3).

During the first trial ``report_worst_slack -max`` gave -2872.5 ps after the
swaps while ``report_checks -slack_max 0`` found no path, so the round reads its
worst slacks from the path search.

Run
---

R5 pulled commit 6c52e1a into R4's clone and ran ``make signoff THREADS=6
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record -o build/flow/7_route.odb -o
build/flow/7_route.spef``: the databases up to detailed routing are R4's, and
every stage from the first ECO round on ran again (44 minutes with the sign-off
run). The ``shift`` round swapped four flops and the ``func`` round none
(build/flow/reports/eco_shift/vt_swaps.txt)::

    instance                                              from                to                  endpoint                                             hold before, after (ps)  setup (ps, shift)
    g_estimator[3].u_estimator.word_b_prev[12]$_DFF_P_    SDFHx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_R  g_estimator[3].u_estimator.word_b_prev[13]$_DFF_P_/SI  -0.9   7.3   2234.2
    g_slot[0].u_slot_correct.word_s3[1]$_DFF_P_           SDFHx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_R  g_slot[0].u_slot_correct.entry_s4[0]$_DFF_P_/SI       0.7   8.1   2220.1
    g_slot[4].u_slot_correct.u_table.ren$_SDFF_PN0_       SDFHx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_R  g_estimator[0].u_estimator.acc_abs[8]$_DFFE_PP_/SI    0.7   8.7   2182.5
    g_estimator[0].u_estimator.slope_sum[1]$_DFF_P_       SDFHx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_R  g_estimator[0].u_estimator.slope_sum[1]$_DFF_P_/SI     1.4   4.7   2237.0

The ``func`` round then timed the four at the core clock: 551.3, 640.8, 293.3
and 303.2 ps of setup at SS.

The sign-off run gave SIGNOFF FAIL with 27 checks passing, and ``slack`` failed
on one item only::

    fail pending/hold/*: nothing fails under the pending row kcal:slack:hold/*: remove the row

Every setup, hold, recovery and removal item passed in both modes at SS, TT and
FF. The row was removed (commit d67b198), and ``signoff run signoff/kcal.toml
--only slack`` on R5 at that commit then gave::

    PASS  slack        45 of 45 items passed, 293 s
    figures: period_ns=0.94118 setup_slack_ns=0.016456 hold_slack_ns=0.002138 Because the sign-off run stopped make,
``make checks scan-sim`` did not run on R5; they run in the release run.

=================================  ===============================  ===============================
figure                             R4                               R5
=================================  ===============================  ===============================
setup WNS, worst mode and corner   +16.5 ps (func, SS)              +16.5 ps (func, SS)
hold WNS                           -0.9 ps (func and shift, FF)     +2.1 ps (func and shift, FF)
hold, SS and TT                    +9.5 / +5.6 ps                   +9.5 / +5.6 ps
removal in shift, worst            met                              +3.7 ps (FF)
max slew, rtl, drc, lvs, ir        pass                             pass
power, sustained workload          134.16 mW (estimate)             134.16 mW (estimate)
=================================  ===============================  ===============================

The worst hold of R5 is the scan link from ``g_slot[0].u_slot_correct.word_s3[43]``
QN to ``word_s3[32]`` SI at FF, +2.1 ps, which the round had left since it was
not under its 2 ps target. Timing through the SRAM macros rests on their
typical-only views and is an estimate.
