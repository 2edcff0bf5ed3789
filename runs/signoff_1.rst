Full sign-off run 1
===================

``signoff run signoff/kcal.toml -j 10`` on the routed database of run T3
(final.odb and final.gds from the flow as committed in d3f5e9d, RTL of ed4054d),
the synthesized netlist, and the bench with the tests for the second review
of the plan. Both modes, ``func`` and ``shift``, at SS, TT and FF. The level
is flat, so this is the flat timing of the block. The whole run took about 20
minutes at 10 jobs.

Results
-------

=============  ========  ======================================================
check          verdict   figure or first failing item
=============  ========  ======================================================
lock, design   pass
bench          pass      12 runs, 27.6 s of simulation
coverage       pass      90% of lines and branches reached, no exclusion
size           pass      60,284 logic cells against 100,000
equiv          pass      synthesized and final netlists equal
structure      pass
crossings      pass      after the entries were matched to the netlist names
                         (second run of the check alone, same database)
placement      pass
macros, grid   pass
electrical     pass
parasitics,    pass
corners
clocks, sdc    pass
constrained,   pass
exceptions
slack          open      setup met everywhere; hold -0.6 ps (func SS), -0.4 ps
                         (func FF), -8.7 ps (shift SS), -2.8 ps (shift TT),
                         -1.4 ps (shift FF), 1 to 3 endpoints each, scan paths
power          pass      134.4 mW on the workload (estimate: typical-only
                         macro power)
routing        open      Min_Area M2 24,259, M3 1,409, M4 342, M5 307;
                         Corner_Spacing M2 583, M3 4,665, M4 444, M5 48, M6 3
goals          pass      521,544 solver cell cycles, 8 samples, latency 21
record         open      runs/signoff.csv written by a second run with
                         ``--record``
ir             open      5.57% VDD, 8.63% VSS at the slot 6 table
gatesim        open      22 of 24 pass; calibration case 2 fails on both
                         netlists
rtl            open      847 registers differ through 1,360 unpaired names
mutants        error     the same calibration case 2 fails on the RTL as Yosys
                         reads it, so no mutant was drawn
drc            open      V1.M2.EN.2 18,341, M3.S.6 1,389, M2.S.6 179, V1.S.3 5,
                         M4.AUX.3 2; 14 M2 pieces missing from the GDS
lvs            open      the same 14 M2 pieces
antenna        pass      the kit has no antenna rules
=============  ========  ======================================================

The crossing entries first named registers as the RTL names them, and
synthesis had renamed them after their nets (``cfg_take`` for the request
flop, ``write`` and ``acc_err`` for two bundle flops). With patterns on the
synthesized names, ``signoff run --only crossings`` passed all 14 items on the
same database. The own crossing table agrees: 400 paths in the six planned
pairs, arrival at most 434.3 ps at SS and 208.6 ps at FF, spread at most 73.6
ps.

Second run
----------

The pending list was then brought in line with the first run and the whole
run repeated with ``--record`` on the same database, which wrote
runs/signoff.csv. It gave the same figures (setup +35.5 ps, hold -8.7 ps,
134.4 mW) with these differences:

* gatesim passed every run on both netlists, calibration case 2 included.
* mutants were drawn: 25 of 30 in the general draw (bar 26) and the control
  bar met. Survivors: three in the tone angle path as before, qr_array line
  150, estimator line 208, and swap_ctrl line 83 (``coef_lock`` stuck at 0
  in ``host_hit``), which shows that the lock test of run ``swaps`` does not
  catch a host shadow write that lands during the lock. A CI run of the same
  commit caught 24 of 30.
* crossings passed with the entries on the synthesized names.

Calibration case 2 therefore fails on some runs and not on others, on the
same netlists. It stays a listed weakness until its cause is found.

Causes and what follows
-----------------------

* Hold: the misses are on scan paths only (``scan_in[2]`` and ``scan_in[3]``
  into the first flop of their chains, one QN-to-SI pair in core). The ECO
  stage found 16 ``func`` endpoints below zero after extraction and inserted
  14 hold buffers, but the detailed route of the incremental round stopped
  without a message while building its guide query, so the stage now only
  reports. The next ECO round destroys the wires of the touched nets before
  an incremental route in a fresh session, and covers ``shift`` as well.
* IR drop: the worst point is a table macro. Each macro takes 4 mW through
  its M4 bars, joined only to 0.12 um M5 straps at a 2.16 um pitch. Wider
  macro straps and M6 connections over the macros come next.
* DRC: the router's own check is clean, and the deck's hits are V1
  enclosure by M2 and M2/M3 corner spacing near standard-cell pins. Whether
  they come from the KLayout stream or from the router's pin access is not
  yet known. The 14 missing M2 pieces are short path ends that the KLayout
  DEF reader joins while streaming.
* Calibration case 2 (a ``realign`` written 40 core cycles into the capture):
  on the RTL in Verilator the capture restarts and the tone falls more than
  256 cycles after the command, on the synthesized RTL and both netlists it
  falls after 245. The difference between the two readings of the same RTL is
  not found yet. It stays a listed miss.
* Routing rules: the detailed router ended with no violation, and signoff's
  check of the same database finds minimum-area and corner-spacing hits on
  M2 to M6. The deck's M2 and M3 corner spacing on the GDS agrees. The
  router's settings for these ASAP7 rules come next.
* ``rtl``: the flat synthesis names many flops after the nets they drive, so
  the check pairs only part of them. Keeping register names in synthesis is
  the fix.

Own checks on the same database
-------------------------------

* crossing table: pass at SS and FF (above)
* clock-tree report: trees pass (core 49.0 ps skew, 340.2 ps from the pin;
  lanes 6.2 to 10.3 ps, 350.2 to 355.5 ps); four clock pins of the slot 1 and
  slot 3 tables arrive 3.3 to 17.2 ps after their registers, which fails
* layout: SLVT 0%, utilization 39.7%, no shape in the M7 bands, no signal
  above M7
* four-state reset run: no control output unknown
* scan shift simulation on final.v: all 16 chains pass (54 s of shifting)
