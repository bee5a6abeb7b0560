{
 "top": "isiro_attn",
 "files": [
  "rtl/attn_pkg.sv",
  "rtl/silu_table_pkg.sv",
  "rtl/rsqrt_table_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/fp32_add.sv",
  "rtl/fp32_mul.sv",
  "rtl/score_dot.sv",
  "rtl/bias_lookup.sv",
  "rtl/silu_pwl.sv",
  "rtl/bcast_port.sv",
  "rtl/query_store.sv",
  "rtl/value_mac.sv",
  "rtl/result_port.sv",
  "rtl/tile_ctrl.sv",
  "rtl/attn_tile.sv",
  "rtl/apb_bridge.sv",
  "rtl/reg_file.sv",
  "rtl/stream_in.sv",
  "rtl/kv_stage.sv",
  "rtl/scheduler.sv",
  "rtl/bcast_drive.sv",
  "rtl/row_finisher.sv",
  "rtl/stream_out.sv",
  "rtl/isiro_attn.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "apb_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "isiro_attn_tb",
  "files": [
   "tb/isiro_attn_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 30,
  "plusargs": [
   "+test=workload",
   "+test=stalls",
   "+test=edges",
   "+test=edges64",
   "+test=numerics",
   "+test=regs",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=limits",
   "+test=abort",
   "+test=regs +abort_case=numerics",
   "+test=start_and_reset"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/stream.py",
 "macros": [
  "attn_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/isiro_attn/config.mk",
  "sdc": [
   "constraints/isiro_attn_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_busy_pairs_per_8_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "FlexXNOR-OD, an FPGA-oriented XNOR accelerator for real-time object detection: section Output-Stationary Dataflow and Memory System"
  ]
 }
}
