Placement 2: setup repair, and scan_en on each domain's clock
=============================================================

This run kept the floorplan and synthesis of placement 1 and changed the
placement script and, for a trial, the functional SDC.

- ``test_mode`` is released from its case analysis while ``buffer_ports`` and
  ``repair_design`` run, and held at 0 again before any timing step.
- ``repair_timing -setup -repair_tns 100`` runs after ``repair_design``, ahead
  of detailed placement.
- Trial SDC: ``scan_en`` was given an input delay of 40% of every functional
  clock (``-add_delay``), and the paths from one clock's copy to the other
  domains' SE pins were cut with ``set_false_path -from CLOCK -through
  scan_en -to OTHERS``. The reason was that each domain's SE pins would then
  be timed on their own clock, and the pairs ``core_clk`` to ``laneN_clk``
  and ``core_clk`` to ``cfg_clk`` would leave the crossing table.

Results
-------

Repair started from 576 failing endpoints at -51 ps and ended clean::

   [INFO RSZ-0094] Found 576 endpoints with setup violations.
       final |       0 |      40 |        0 |      0 |     0 |    +0.0% |   10.530 | ...
   [INFO RSZ-0051] Resized 40 instances: 2 up, 0 up match, 0 down, 38 VT
   tns max 0.0
   worst slack max 11.5
   worst slack min 18.2

No slew, capacitance or fanout violation was left, so releasing ``test_mode``
removed the whole class. The solver path of placement 1 had been pipelined in
the RTL meanwhile and reported +43.9 ps.

The trial SDC failed the early sign-off run on the same database::

   FAIL  constrained  18 of 19 items passed
         fail crossings/func: core_clk to lane0_clk, lane1_clk to lane0_clk, lane2_clk to lane0_clk
         and 2 more: no bound on the paths to g_lane_rx[0].u_lane_rx.g_entry[0].u_gate.u_icg/SE ...

Diagnosis
---------

Sign-off takes the cut pairs for crossings without a bound. A bound cannot
stand in for the false path, because the copies of ``scan_en`` referred to a
lane clock (753 ps) or to ``cfg_clk`` (3.2 ns) already start later than the
0.7 ns that the limits allow for any ``set_max_delay``.

Fix
---

The SDC keeps ``scan_en`` on ``core_clk`` alone, as before. Its paths into
lane flops are timed over one core period, and those into the register port's
flops under the 700 ps crossing bound, which leaves them 268 ps after the
input delay and the SE setup time. The tree that timing-driven placement
left on ``scan_en`` was also checked against that bound: it failed it by
88 ps before repair (placement 1), so placement 3 builds its own tree.
