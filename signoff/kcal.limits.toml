kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeregfile_128x64 = 4.0

[timing]
max_delay_ns = 0.7

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028235]

[[timing.clock]]
name = ["s_lane0_clk", "s_lane1_clk", "s_lane2_clk", "s_lane3_clk"]
modes = ["func"]
period_ns = 1.882352
uncertainty_ns = [0.008, 0.05647]

[[timing.clock]]
name = ["w_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.24]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.port]]
name = ["s_lane*_data", "s_lane*_frame"]
modes = ["func"]
input_ns = [0.15, 0.75]

[[timing.port]]
name = ["s_lane*_trim", "s_tone_en"]
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["n_data", "n_valid", "n_frame"]
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["w_req", "w_write", "w_addr", "w_wdata", "w_ack", "w_err", "w_rdata"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["scan_in", "scan_out", "scan_en"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "solver_cell_cycles"
value = "bench_solve_cycles * bench_solver_cells"
max = 540000

[[goal]]
figure = "bench_samples_per_cycle"
min = 8

[[goal]]
figure = "bench_latency_cycles"
max = 25

[[goal]]
figure = "die_area_um2"
max = 27700

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.58
max = 1.62
