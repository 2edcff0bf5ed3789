Crossing table, FF
==================

Written by scripts/crossing_table.py (``make checks``) for run R1 and copied here from the build tree. The list of single paths is left out of this copy.

Database ``build/flow/final.odb``, parasitics extracted, build/flow/final_ff.spef. Every inter-clock path is listed once per endpoint, grouped by launch and capture clock. The timer files every bounded crossing under its path group ``path delay``, so the group is not the grouping used here. Delays are data path delays from the launching clock pin (or from the input delay of a port), with clock latency left out as the SDC bound counts it. Figures through the SRAM macros rest on their typical-only views and are estimates.

Clocks
------

=========  ===========  ===========  ==============  ==============  ==============
clock      source       period (ps)  own path group  paths launched  paths captured
=========  ===========  ===========  ==============  ==============  ==============
core_clk   core_clk     941.176      yes             34              366
lane0_clk  s_lane0_clk  1882.352     yes             79              0
lane1_clk  s_lane1_clk  1882.352     yes             79              0
lane2_clk  s_lane2_clk  1882.352     yes             79              0
lane3_clk  s_lane3_clk  1882.352     yes             79              0
cfg_clk    w_clk        8000.000     yes             50              34
=========  ===========  ===========  ==============  ==============  ==============

Clock pairs
-----------

=========  ========  =====  =======  ====================================================================  ================  ================
launch     capture   paths  in plan  plan rows                                                             worst delay (ps)  worst slack (ps)
=========  ========  =====  =======  ====================================================================  ================  ================
core_clk   cfg_clk   34     yes      acknowledge level; read data and error                                65.0              621.4
lane0_clk  core_clk  79     yes      lane0 FIFO words; lane0 Gray write pointer; lane0 reset seen by core  247.1             439.9
lane1_clk  core_clk  79     yes      lane1 FIFO words; lane1 Gray write pointer; lane1 reset seen by core  258.3             431.7
lane2_clk  core_clk  79     yes      lane2 FIFO words; lane2 Gray write pointer; lane2 reset seen by core  295.0             395.0
lane3_clk  core_clk  79     yes      lane3 FIFO words; lane3 Gray write pointer; lane3 reset seen by core  313.1             375.1
cfg_clk    core_clk  50     yes      request address, write flag and write data; request level             237.9             449.3
=========  ========  =====  =======  ====================================================================  ================  ================

The other 24 ordered pairs of defined clocks have no path.

Buses
-----

Arrival bound 700 ps, spread under 150 ps.

==========================================  =========  ========  ====  ========  ========  ===========  =======
bus                                         launch     capture   bits  min (ps)  max (ps)  spread (ps)  verdict
==========================================  =========  ========  ====  ========  ========  ===========  =======
lane0 Gray write pointer                    lane0_clk  core_clk  4     65.4      72.0      6.6          pass
lane1 Gray write pointer                    lane1_clk  core_clk  4     59.7      71.3      11.6         pass
lane2 Gray write pointer                    lane2_clk  core_clk  4     66.8      74.7      7.9          pass
lane3 Gray write pointer                    lane3_clk  core_clk  4     67.6      76.4      8.8          pass
request address, write flag and write data  cfg_clk    core_clk  49    195.8     237.9     42.1         pass
read data and error                         core_clk   cfg_clk   33    39.6      65.0      25.4         pass
==========================================  =========  ========  ====  ========  ========  ===========  =======

Static inputs
-------------

These inputs hold still in functional operation. Their paths are listed here, are not clock crossings and are not judged.

=========  ==========================  ===============  ==============
input      state in this mode          timed endpoints  capture clocks
=========  ==========================  ===============  ==============
scan_en    held at 0 by case analysis  0                none
test_mode  held at 0 by case analysis  0                none
=========  ==========================  ===============  ==============

Verdict
-------


crossings ff: PASS, 400 paths, 6 clock pairs, bus arrival at most 237.9 ps, spread at most 42.1 ps
