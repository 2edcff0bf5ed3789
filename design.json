{
 "top": "kcal",
 "files": [
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_gate.sv",
  "rtl/lane_rx.sv",
  "rtl/elastic_buffer.sv",
  "rtl/deskew.sv",
  "rtl/inl_table.sv",
  "rtl/slot_correct.sv",
  "rtl/swap_ctrl.sv",
  "rtl/cordic_cell.sv",
  "rtl/qr_array.sv",
  "rtl/row_gen.sv",
  "rtl/fit_unit.sv",
  "rtl/record_ram.sv",
  "rtl/capture.sv",
  "rtl/sequencer.sv",
  "rtl/estimator.sv",
  "rtl/cfg_port.sv",
  "rtl/regfile.sv",
  "rtl/out_stage.sv",
  "rtl/kcal.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.941176,
   "target_ns": 0.941176
  },
  {
   "port": "s_lane0_clk",
   "period_ns": 1.882352,
   "target_ns": 1.882352
  },
  {
   "port": "s_lane1_clk",
   "period_ns": 1.882352,
   "target_ns": 1.882352
  },
  {
   "port": "s_lane2_clk",
   "period_ns": 1.882352,
   "target_ns": 1.882352
  },
  {
   "port": "s_lane3_clk",
   "period_ns": 1.882352,
   "target_ns": 1.882352
  },
  {
   "port": "w_clk",
   "period_ns": 8.0,
   "target_ns": 8.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "s_lane0_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "s_lane1_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "s_lane2_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "s_lane3_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "w_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "kcal_tb",
  "files": [
   "tb/kcal_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=calibration",
   "+test=correction",
   "+test=latency",
   "+test=resets",
   "+test=regport",
   "+test=swaps",
   "+test=background",
   "+test=align",
   "+test=drift",
   "+test=calibration +case=2",
   "+test=calibration +case=3"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/kcal_model.py",
 "macros": [
  "fakeram7_128x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/kcal_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
