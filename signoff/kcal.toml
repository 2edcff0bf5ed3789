include = "signoff/kcal.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kcal_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kcal_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

# CONSTANT REGISTER BITS
# The low bits of the slot multipliers' carry-save sum vectors change with the
# data, but their matching carry bits are always 0, so they never reach a bit
# that is used. Synthesis removes their flops as unused, and the netlist has no
# partner for them.
[[retimed]]
registers = ["g_slot[*].u_slot_correct.product_sum_s3[0]", "g_slot[*].u_slot_correct.product_sum_s3[1]",
  "g_slot[*].u_slot_correct.term_sum_s5[0]", "g_slot[*].u_slot_correct.term_sum_s5[1]",
  "g_slot[*].u_slot_correct.term_sum_s5[2]"]
reason = "the matching carry bits are always 0, so these sum bits reach no used bit and synthesis removes them as unused"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["g_lane_rx[*].u_lane_rx.wr_gray*"]
reason = "Gray write pointer of each lane FIFO, two stages into core"

[[crossing]]
scheme = "qualified"
from = ["g_lane_rx[*].u_lane_rx.words*"]
reason = "FIFO entries are read only once the synchronized write pointer covers them"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane_reset[*].u_lane_reset.*"]
reason = "each lane's synchronized reset into core, two stages, so that core sees both edges on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.cfg_req_q*"]
reason = "register port request level into core"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.cfg_addr_q*", "u_cfg_port.cfg_wdata_q*", "u_cfg_port.cfg_write_q*"]
reason = "address, write flag and write data are held while the request is up"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.core_ack_q*"]
reason = "register port acknowledge level back into cfg"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.core_rdata_q*", "u_cfg_port.core_err_q*"]
reason = "read data and error are held while the acknowledge is up"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "w_rst_n", "s_lane0_rst_n", "s_lane1_rst_n", "s_lane2_rst_n", "s_lane3_rst_n"]
reason = "reset ports are asynchronous pins, each taken through its own reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "w_rst_n", "s_lane0_rst_n", "s_lane1_rst_n", "s_lane2_rst_n", "s_lane3_rst_n"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives reset from the port"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "test controls that stay constant in functional operation and change only with the clocks stopped"

# TONE PATH UNIT BENCH
# The mutants check mutates only a flat copy of kcal, so this bench of row_gen catches no
# drawn mutant. It still has to pass in the mutants and coverage checks.
[[extra_bench]]
top = "tone_tb"
files = ["tb/tone_tb.sv"]
