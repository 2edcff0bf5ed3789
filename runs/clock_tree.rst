Clock tree report
=================

Written by scripts/clock_tree.py (``make checks``) for the release 1.0 run (runs/release_1_0.rst) and copied here from the build tree unchanged.

Database ``build/flow/final.odb``. Arrivals are nominal (the SDC's OCV derates are taken out) and propagated, counted from the clock edge at the port to the clock pins of the tree's flip-flops. The SDC models the driver outside each clock port by a driving cell, whose delay is listed on its own and taken out of the judged insertion, because it belongs to the top and the timing views are written without it. Core and lane trees are judged at SS against 80 ps of skew and a mean insertion of 350 ps within 25 ps. cfg_clk is reported only. Each SRAM clock pin must be clocked no later than the mean of the registers that drive its inputs. SRAM views are typical only, so no timing through them is given here.

SS, parasitics extracted, build/flow/final_ss.spef
--------------------------------------------------

=========  =========  ========  ========  =========  =========  =================  ===========================  ========
tree       registers  min (ps)  max (ps)  mean (ps)  skew (ps)  driving cell (ps)  insertion from the pin (ps)  verdict
=========  =========  ========  ========  =========  =========  =================  ===========================  ========
core_clk   8014       321.1     363.9     342.7      42.8       3.1                339.6                        pass
lane0_clk  410        347.9     357.9     352.1      10.0       3.0                349.1                        pass
lane1_clk  410        346.1     356.7     350.5      10.6       3.3                347.2                        pass
lane2_clk  410        348.0     353.7     351.0      5.7        3.1                347.9                        pass
lane3_clk  410        348.0     354.2     351.4      6.2        2.9                348.5                        pass
cfg_clk    88         133.4     151.7     149.6      18.3       12.8               136.8                        reported
=========  =========  ========  ========  =========  =========  =================  ===========================  ========

======================================================  ========  ============  =================  ===============  ===============  =======
SRAM clock pin                                          tree      arrival (ps)  driving registers  their mean (ps)  difference (ps)  verdict
======================================================  ========  ============  =================  ===============  ===============  =======
g_slot[0].u_slot_correct.u_table.u_regfile/wclk         core_clk  314.4         41                 349.7            -35.3            pass
g_slot[0].u_slot_correct.u_table.u_regfile/rclk         core_clk  315.2         8                  342.9            -27.7            pass
g_slot[1].u_slot_correct.u_table.u_regfile/wclk         core_clk  302.2         41                 349.7            -47.5            pass
g_slot[1].u_slot_correct.u_table.u_regfile/rclk         core_clk  303.0         8                  347.9            -44.9            pass
g_slot[2].u_slot_correct.u_table.u_regfile/wclk         core_clk  318.0         41                 349.7            -31.7            pass
g_slot[2].u_slot_correct.u_table.u_regfile/rclk         core_clk  317.2         8                  335.3            -18.1            pass
g_slot[3].u_slot_correct.u_table.u_regfile/wclk         core_clk  314.0         41                 349.7            -35.7            pass
g_slot[3].u_slot_correct.u_table.u_regfile/rclk         core_clk  314.9         8                  333.3            -18.4            pass
g_slot[4].u_slot_correct.u_table.u_regfile/wclk         core_clk  311.9         41                 349.7            -37.8            pass
g_slot[4].u_slot_correct.u_table.u_regfile/rclk         core_clk  311.7         8                  345.8            -34.1            pass
g_slot[5].u_slot_correct.u_table.u_regfile/wclk         core_clk  307.4         41                 349.7            -42.3            pass
g_slot[5].u_slot_correct.u_table.u_regfile/rclk         core_clk  307.2         8                  344.7            -37.5            pass
g_slot[6].u_slot_correct.u_table.u_regfile/wclk         core_clk  317.3         41                 349.7            -32.4            pass
g_slot[6].u_slot_correct.u_table.u_regfile/rclk         core_clk  317.2         8                  350.1            -32.9            pass
g_slot[7].u_slot_correct.u_table.u_regfile/wclk         core_clk  314.2         41                 349.7            -35.5            pass
g_slot[7].u_slot_correct.u_table.u_regfile/rclk         core_clk  314.1         8                  347.9            -33.8            pass
u_sequencer.u_capture.g_record[0].u_record.u_macro/clk  core_clk  315.1         57                 343.1            -28.0            pass
u_sequencer.u_capture.g_record[1].u_record.u_macro/clk  core_clk  318.1         57                 341.6            -23.5            pass
u_sequencer.u_capture.g_record[2].u_record.u_macro/clk  core_clk  301.2         57                 340.6            -39.4            pass
u_sequencer.u_capture.g_record[3].u_record.u_macro/clk  core_clk  298.5         57                 342.8            -44.3            pass
======================================================  ========  ============  =================  ===============  ===============  =======

FF, parasitics extracted, build/flow/final_ff.spef
--------------------------------------------------

=========  =========  ========  ========  =========  =========  =================  ===========================  ========
tree       registers  min (ps)  max (ps)  mean (ps)  skew (ps)  driving cell (ps)  insertion from the pin (ps)  verdict
=========  =========  ========  ========  =========  =========  =================  ===========================  ========
core_clk   8014       182.3     224.2     205.1      41.9       1.5                203.6                        reported
lane0_clk  410        199.4     206.2     203.0      6.8        1.5                201.5                        reported
lane1_clk  410        198.1     206.2     201.9      8.1        1.6                200.3                        reported
lane2_clk  410        199.9     207.4     202.4      7.5        1.5                200.9                        reported
lane3_clk  410        199.4     206.1     202.4      6.7        1.4                201.0                        reported
cfg_clk    88         77.2      84.7      83.4       7.5        6.3                77.1                         reported
=========  =========  ========  ========  =========  =========  =================  ===========================  ========

======================================================  ========  ============  =================  ===============  ===============  ========
SRAM clock pin                                          tree      arrival (ps)  driving registers  their mean (ps)  difference (ps)  verdict
======================================================  ========  ============  =================  ===============  ===============  ========
g_slot[0].u_slot_correct.u_table.u_regfile/wclk         core_clk  188.7         41                 211.4            -22.7            reported
g_slot[0].u_slot_correct.u_table.u_regfile/rclk         core_clk  189.6         8                  207.8            -18.2            reported
g_slot[1].u_slot_correct.u_table.u_regfile/wclk         core_clk  176.0         41                 211.4            -35.4            reported
g_slot[1].u_slot_correct.u_table.u_regfile/rclk         core_clk  176.8         8                  211.3            -34.5            reported
g_slot[2].u_slot_correct.u_table.u_regfile/wclk         core_clk  190.3         41                 211.4            -21.1            reported
g_slot[2].u_slot_correct.u_table.u_regfile/rclk         core_clk  189.4         8                  202.6            -13.2            reported
g_slot[3].u_slot_correct.u_table.u_regfile/wclk         core_clk  186.2         41                 211.4            -25.2            reported
g_slot[3].u_slot_correct.u_table.u_regfile/rclk         core_clk  187.0         8                  200.4            -13.4            reported
g_slot[4].u_slot_correct.u_table.u_regfile/wclk         core_clk  185.2         41                 211.4            -26.2            reported
g_slot[4].u_slot_correct.u_table.u_regfile/rclk         core_clk  185.1         8                  210.0            -24.9            reported
g_slot[5].u_slot_correct.u_table.u_regfile/wclk         core_clk  180.5         41                 211.4            -30.9            reported
g_slot[5].u_slot_correct.u_table.u_regfile/rclk         core_clk  180.4         8                  207.6            -27.2            reported
g_slot[6].u_slot_correct.u_table.u_regfile/wclk         core_clk  188.2         41                 211.4            -23.2            reported
g_slot[6].u_slot_correct.u_table.u_regfile/rclk         core_clk  188.1         8                  209.8            -21.7            reported
g_slot[7].u_slot_correct.u_table.u_regfile/wclk         core_clk  185.4         41                 211.4            -26.0            reported
g_slot[7].u_slot_correct.u_table.u_regfile/rclk         core_clk  185.3         8                  207.9            -22.6            reported
u_sequencer.u_capture.g_record[0].u_record.u_macro/clk  core_clk  188.4         57                 205.8            -17.4            reported
u_sequencer.u_capture.g_record[1].u_record.u_macro/clk  core_clk  191.0         57                 204.4            -13.4            reported
u_sequencer.u_capture.g_record[2].u_record.u_macro/clk  core_clk  181.1         57                 203.3            -22.2            reported
u_sequencer.u_capture.g_record[3].u_record.u_macro/clk  core_clk  178.6         57                 205.4            -26.8            reported
======================================================  ========  ============  =================  ===============  ===============  ========

Verdict
-------


clock tree: PASS at SS, core_clk skew 42.8 mean 342.7, lane0_clk skew 10.0 mean 352.1, lane1_clk skew 10.6 mean 350.5, lane2_clk skew 5.7 mean 351.0, lane3_clk skew 6.2 mean 351.4
