Clock tree report
=================

Written by scripts/clock_tree.py (``make checks``) for run R1 and copied here from the build tree.

Database ``build/flow/final.odb``. Arrivals are nominal (the SDC's OCV derates are taken out) and propagated, counted from the clock edge at the port to the clock pins of the tree's flip-flops. The SDC models the driver outside each clock port by a driving cell, whose delay is listed on its own and taken out of the judged insertion, because it belongs to the top and the timing views are written without it. Core and lane trees are judged at SS against 80 ps of skew and a mean insertion of 350 ps within 25 ps. cfg_clk is reported only. Each SRAM clock pin must be clocked no later than the mean of the registers that drive its inputs. SRAM views are typical only, so no timing through them is given here.

SS, parasitics extracted, build/flow/final_ss.spef
--------------------------------------------------

=========  =========  ========  ========  =========  =========  =================  ===========================  ========
tree       registers  min (ps)  max (ps)  mean (ps)  skew (ps)  driving cell (ps)  insertion from the pin (ps)  verdict
=========  =========  ========  ========  =========  =========  =================  ===========================  ========
core_clk   8067       324.5     369.6     345.7      45.1       2.8                342.9                        pass
lane0_clk  410        348.1     354.5     351.1      6.4        3.2                347.9                        pass
lane1_clk  410        346.1     354.6     350.8      8.5        3.3                347.5                        pass
lane2_clk  410        349.5     356.0     352.5      6.5        3.6                348.9                        pass
lane3_clk  410        348.6     357.6     352.4      9.0        3.3                349.1                        pass
cfg_clk    88         134.5     153.5     150.8      19.0       13.7               137.1                        reported
=========  =========  ========  ========  =========  =========  =================  ===========================  ========

======================================================  ========  ============  =================  ===============  ===============  =======
SRAM clock pin                                          tree      arrival (ps)  driving registers  their mean (ps)  difference (ps)  verdict
======================================================  ========  ============  =================  ===============  ===============  =======
g_slot[0].u_slot_correct.u_table.u_regfile/wclk         core_clk  305.5         41                 346.6            -41.1            pass
g_slot[0].u_slot_correct.u_table.u_regfile/rclk         core_clk  304.7         8                  340.2            -35.5            pass
g_slot[1].u_slot_correct.u_table.u_regfile/wclk         core_clk  302.1         41                 346.6            -44.5            pass
g_slot[1].u_slot_correct.u_table.u_regfile/rclk         core_clk  302.9         8                  343.2            -40.3            pass
g_slot[2].u_slot_correct.u_table.u_regfile/wclk         core_clk  322.8         41                 346.6            -23.8            pass
g_slot[2].u_slot_correct.u_table.u_regfile/rclk         core_clk  321.9         8                  338.6            -16.7            pass
g_slot[3].u_slot_correct.u_table.u_regfile/wclk         core_clk  317.9         41                 346.6            -28.7            pass
g_slot[3].u_slot_correct.u_table.u_regfile/rclk         core_clk  317.1         8                  345.8            -28.7            pass
g_slot[4].u_slot_correct.u_table.u_regfile/wclk         core_clk  307.1         41                 346.6            -39.5            pass
g_slot[4].u_slot_correct.u_table.u_regfile/rclk         core_clk  306.2         8                  341.3            -35.1            pass
g_slot[5].u_slot_correct.u_table.u_regfile/wclk         core_clk  304.7         41                 346.6            -41.9            pass
g_slot[5].u_slot_correct.u_table.u_regfile/rclk         core_clk  304.6         8                  342.8            -38.2            pass
g_slot[6].u_slot_correct.u_table.u_regfile/wclk         core_clk  321.8         41                 346.6            -24.8            pass
g_slot[6].u_slot_correct.u_table.u_regfile/rclk         core_clk  321.7         8                  358.1            -36.4            pass
g_slot[7].u_slot_correct.u_table.u_regfile/wclk         core_clk  313.5         41                 346.6            -33.1            pass
g_slot[7].u_slot_correct.u_table.u_regfile/rclk         core_clk  313.5         8                  357.0            -43.5            pass
u_sequencer.u_capture.g_record[0].u_record.u_macro/clk  core_clk  323.9         57                 331.2            -7.3             pass
u_sequencer.u_capture.g_record[1].u_record.u_macro/clk  core_clk  291.8         57                 329.2            -37.4            pass
u_sequencer.u_capture.g_record[2].u_record.u_macro/clk  core_clk  306.6         57                 329.4            -22.8            pass
u_sequencer.u_capture.g_record[3].u_record.u_macro/clk  core_clk  305.0         57                 331.6            -26.6            pass
======================================================  ========  ============  =================  ===============  ===============  =======

FF, parasitics extracted, build/flow/final_ff.spef
--------------------------------------------------

=========  =========  ========  ========  =========  =========  =================  ===========================  ========
tree       registers  min (ps)  max (ps)  mean (ps)  skew (ps)  driving cell (ps)  insertion from the pin (ps)  verdict
=========  =========  ========  ========  =========  =========  =================  ===========================  ========
core_clk   8067       190.3     225.6     206.1      35.3       1.4                204.7                        reported
lane0_clk  410        199.9     205.8     202.5      5.9        1.5                201.0                        reported
lane1_clk  410        198.8     206.0     202.1      7.2        1.6                200.5                        reported
lane2_clk  410        200.7     207.8     203.1      7.1        1.7                201.4                        reported
lane3_clk  410        199.4     206.8     202.6      7.4        1.6                201.0                        reported
cfg_clk    88         77.5      86.1      84.3       8.6        6.7                77.6                         reported
=========  =========  ========  ========  =========  =========  =================  ===========================  ========

======================================================  ========  ============  =================  ===============  ===============  ========
SRAM clock pin                                          tree      arrival (ps)  driving registers  their mean (ps)  difference (ps)  verdict
======================================================  ========  ============  =================  ===============  ===============  ========
g_slot[0].u_slot_correct.u_table.u_regfile/wclk         core_clk  180.1         41                 208.0            -27.9            reported
g_slot[0].u_slot_correct.u_table.u_regfile/rclk         core_clk  179.2         8                  203.5            -24.3            reported
g_slot[1].u_slot_correct.u_table.u_regfile/wclk         core_clk  176.9         41                 208.0            -31.1            reported
g_slot[1].u_slot_correct.u_table.u_regfile/rclk         core_clk  177.8         8                  206.4            -28.6            reported
g_slot[2].u_slot_correct.u_table.u_regfile/wclk         core_clk  195.0         41                 208.0            -13.0            reported
g_slot[2].u_slot_correct.u_table.u_regfile/rclk         core_clk  194.2         8                  202.1            -7.9             reported
g_slot[3].u_slot_correct.u_table.u_regfile/wclk         core_clk  188.9         41                 208.0            -19.1            reported
g_slot[3].u_slot_correct.u_table.u_regfile/rclk         core_clk  188.1         8                  208.5            -20.4            reported
g_slot[4].u_slot_correct.u_table.u_regfile/wclk         core_clk  181.4         41                 208.0            -26.6            reported
g_slot[4].u_slot_correct.u_table.u_regfile/rclk         core_clk  180.6         8                  204.6            -24.0            reported
g_slot[5].u_slot_correct.u_table.u_regfile/wclk         core_clk  179.1         41                 208.0            -28.9            reported
g_slot[5].u_slot_correct.u_table.u_regfile/rclk         core_clk  179.0         8                  206.3            -27.3            reported
g_slot[6].u_slot_correct.u_table.u_regfile/wclk         core_clk  193.0         41                 208.0            -15.0            reported
g_slot[6].u_slot_correct.u_table.u_regfile/rclk         core_clk  192.9         8                  215.8            -22.9            reported
g_slot[7].u_slot_correct.u_table.u_regfile/wclk         core_clk  184.2         41                 208.0            -23.8            reported
g_slot[7].u_slot_correct.u_table.u_regfile/rclk         core_clk  184.1         8                  215.1            -31.0            reported
u_sequencer.u_capture.g_record[0].u_record.u_macro/clk  core_clk  194.2         57                 196.5            -2.3             reported
u_sequencer.u_capture.g_record[1].u_record.u_macro/clk  core_clk  175.9         57                 194.7            -18.8            reported
u_sequencer.u_capture.g_record[2].u_record.u_macro/clk  core_clk  185.3         57                 194.6            -9.3             reported
u_sequencer.u_capture.g_record[3].u_record.u_macro/clk  core_clk  184.1         57                 196.7            -12.6            reported
======================================================  ========  ============  =================  ===============  ===============  ========

Verdict
-------


clock tree: PASS at SS, core_clk skew 45.1 mean 345.7, lane0_clk skew 6.4 mean 351.1, lane1_clk skew 8.5 mean 350.8, lane2_clk skew 6.5 mean 352.5, lane3_clk skew 9.0 mean 352.4
