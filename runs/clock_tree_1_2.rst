Clock tree report
=================

Database ``build/flow/final.odb``. Arrivals are nominal (the SDC's OCV derates are taken out) and propagated, counted from the clock edge at the port to the clock pins of the tree's flip-flops. The SDC models the driver outside each clock port by a driving cell, whose delay is listed on its own and taken out of the judged insertion, because it belongs to the top and the timing views are written without it. Core and lane trees are judged at SS against 80 ps of skew and a mean insertion of 350 ps within 25 ps. cfg_clk is reported only. Each SRAM clock pin must be clocked no later than the mean of the registers that drive its inputs. SRAM views are typical only, so no timing through them is given here.

SS, parasitics extracted, build/flow/final_ss.spef
--------------------------------------------------

=========  =========  ========  ========  =========  =========  =================  ===========================  ========
tree       registers  min (ps)  max (ps)  mean (ps)  skew (ps)  driving cell (ps)  insertion from the pin (ps)  verdict
=========  =========  ========  ========  =========  =========  =================  ===========================  ========
core_clk   8025       314.3     363.2     338.9      48.9       2.7                336.2                        pass
lane0_clk  410        350.3     359.6     354.3      9.3        3.7                350.6                        pass
lane1_clk  410        348.8     357.4     352.4      8.6        3.3                349.1                        pass
lane2_clk  410        348.0     359.0     352.5      11.0       3.3                349.2                        pass
lane3_clk  410        350.2     357.4     353.8      7.2        3.5                350.3                        pass
cfg_clk    88         133.9     152.8     148.6      18.9       12.8               135.8                        reported
=========  =========  ========  ========  =========  =========  =================  ===========================  ========

======================================================  ========  ============  =================  ===============  ===============  =======
SRAM clock pin                                          tree      arrival (ps)  driving registers  their mean (ps)  difference (ps)  verdict
======================================================  ========  ============  =================  ===============  ===============  =======
g_slot[0].u_slot_correct.u_table.u_regfile/wclk         core_clk  306.7         41                 351.0            -44.3            pass
g_slot[0].u_slot_correct.u_table.u_regfile/rclk         core_clk  307.6         8                  341.1            -33.5            pass
g_slot[1].u_slot_correct.u_table.u_regfile/wclk         core_clk  297.9         41                 351.0            -53.1            pass
g_slot[1].u_slot_correct.u_table.u_regfile/rclk         core_clk  297.1         8                  338.6            -41.5            pass
g_slot[2].u_slot_correct.u_table.u_regfile/wclk         core_clk  311.0         41                 351.0            -40.0            pass
g_slot[2].u_slot_correct.u_table.u_regfile/rclk         core_clk  310.2         8                  337.9            -27.7            pass
g_slot[3].u_slot_correct.u_table.u_regfile/wclk         core_clk  306.3         41                 351.1            -44.8            pass
g_slot[3].u_slot_correct.u_table.u_regfile/rclk         core_clk  306.2         8                  338.2            -32.0            pass
g_slot[4].u_slot_correct.u_table.u_regfile/wclk         core_clk  311.0         41                 351.0            -40.0            pass
g_slot[4].u_slot_correct.u_table.u_regfile/rclk         core_clk  310.9         8                  337.7            -26.8            pass
g_slot[5].u_slot_correct.u_table.u_regfile/wclk         core_clk  298.8         41                 351.0            -52.2            pass
g_slot[5].u_slot_correct.u_table.u_regfile/rclk         core_clk  298.6         8                  338.9            -40.3            pass
g_slot[6].u_slot_correct.u_table.u_regfile/wclk         core_clk  302.7         41                 351.0            -48.3            pass
g_slot[6].u_slot_correct.u_table.u_regfile/rclk         core_clk  301.8         8                  335.3            -33.5            pass
g_slot[7].u_slot_correct.u_table.u_regfile/wclk         core_clk  299.2         41                 351.0            -51.8            pass
g_slot[7].u_slot_correct.u_table.u_regfile/rclk         core_clk  299.1         8                  330.3            -31.2            pass
u_sequencer.u_capture.g_record[0].u_record.u_macro/clk  core_clk  322.2         57                 339.4            -17.2            pass
u_sequencer.u_capture.g_record[1].u_record.u_macro/clk  core_clk  284.7         57                 336.9            -52.2            pass
u_sequencer.u_capture.g_record[2].u_record.u_macro/clk  core_clk  316.5         57                 336.2            -19.7            pass
u_sequencer.u_capture.g_record[3].u_record.u_macro/clk  core_clk  315.8         57                 338.7            -22.9            pass
======================================================  ========  ============  =================  ===============  ===============  =======

FF, parasitics extracted, build/flow/final_ff.spef
--------------------------------------------------

=========  =========  ========  ========  =========  =========  =================  ===========================  ========
tree       registers  min (ps)  max (ps)  mean (ps)  skew (ps)  driving cell (ps)  insertion from the pin (ps)  verdict
=========  =========  ========  ========  =========  =========  =================  ===========================  ========
core_clk   8025       184.0     224.7     202.0      40.7       1.3                200.7                        reported
lane0_clk  410        201.6     209.0     204.1      7.4        1.8                202.3                        reported
lane1_clk  410        200.2     207.1     202.9      6.9        1.6                201.3                        reported
lane2_clk  410        199.8     207.6     203.1      7.8        1.6                201.5                        reported
lane3_clk  410        200.8     207.5     203.4      6.7        1.7                201.7                        reported
cfg_clk    88         77.7      85.9      83.2       8.2        6.3                76.9                         reported
=========  =========  ========  ========  =========  =========  =================  ===========================  ========

======================================================  ========  ============  =================  ===============  ===============  ========
SRAM clock pin                                          tree      arrival (ps)  driving registers  their mean (ps)  difference (ps)  verdict
======================================================  ========  ============  =================  ===============  ===============  ========
g_slot[0].u_slot_correct.u_table.u_regfile/wclk         core_clk  182.1         41                 214.0            -31.9            reported
g_slot[0].u_slot_correct.u_table.u_regfile/rclk         core_clk  183.0         8                  205.8            -22.8            reported
g_slot[1].u_slot_correct.u_table.u_regfile/wclk         core_clk  173.4         41                 214.0            -40.6            reported
g_slot[1].u_slot_correct.u_table.u_regfile/rclk         core_clk  172.6         8                  203.8            -31.2            reported
g_slot[2].u_slot_correct.u_table.u_regfile/wclk         core_clk  187.1         41                 214.0            -26.9            reported
g_slot[2].u_slot_correct.u_table.u_regfile/rclk         core_clk  186.3         8                  203.0            -16.7            reported
g_slot[3].u_slot_correct.u_table.u_regfile/wclk         core_clk  182.0         41                 214.0            -32.0            reported
g_slot[3].u_slot_correct.u_table.u_regfile/rclk         core_clk  181.9         8                  201.9            -20.0            reported
g_slot[4].u_slot_correct.u_table.u_regfile/wclk         core_clk  186.1         41                 214.0            -27.9            reported
g_slot[4].u_slot_correct.u_table.u_regfile/rclk         core_clk  186.0         8                  202.3            -16.3            reported
g_slot[5].u_slot_correct.u_table.u_regfile/wclk         core_clk  173.9         41                 214.0            -40.1            reported
g_slot[5].u_slot_correct.u_table.u_regfile/rclk         core_clk  173.8         8                  203.9            -30.1            reported
g_slot[6].u_slot_correct.u_table.u_regfile/wclk         core_clk  180.0         41                 214.0            -34.0            reported
g_slot[6].u_slot_correct.u_table.u_regfile/rclk         core_clk  179.2         8                  200.1            -20.9            reported
g_slot[7].u_slot_correct.u_table.u_regfile/wclk         core_clk  176.1         41                 214.0            -37.9            reported
g_slot[7].u_slot_correct.u_table.u_regfile/rclk         core_clk  176.0         8                  196.0            -20.0            reported
u_sequencer.u_capture.g_record[0].u_record.u_macro/clk  core_clk  191.3         57                 201.9            -10.6            reported
u_sequencer.u_capture.g_record[1].u_record.u_macro/clk  core_clk  168.1         57                 199.6            -31.5            reported
u_sequencer.u_capture.g_record[2].u_record.u_macro/clk  core_clk  188.9         57                 199.0            -10.1            reported
u_sequencer.u_capture.g_record[3].u_record.u_macro/clk  core_clk  188.0         57                 201.3            -13.3            reported
======================================================  ========  ============  =================  ===============  ===============  ========

Verdict
-------


clock tree: PASS at SS, core_clk skew 48.9 mean 338.9, lane0_clk skew 9.3 mean 354.3, lane1_clk skew 8.6 mean 352.4, lane2_clk skew 11.0 mean 352.5, lane3_clk skew 7.2 mean 353.8
