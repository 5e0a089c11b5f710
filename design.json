{
 "top": "cim_matcher",
 "files": [
  "rtl/cim_pkg.sv",
  "rtl/cim_table_pkg.sv",
  "rtl/cim_bank.sv",
  "rtl/cim_bist_collar.sv",
  "rtl/cim_clock_gate.sv",
  "rtl/cim_config.sv",
  "rtl/cim_context_cache.sv",
  "rtl/cim_crc64.sv",
  "rtl/cim_der_walker.sv",
  "rtl/cim_ingress.sv",
  "rtl/cim_lane.sv",
  "rtl/cim_lane_lookup.sv",
  "rtl/cim_lane_reader.sv",
  "rtl/cim_lane_report.sv",
  "rtl/cim_lane_staging.sv",
  "rtl/cim_matcher.sv",
  "rtl/cim_mbist.sv",
  "rtl/cim_reassembly.sv",
  "rtl/cim_report.sv",
  "rtl/cim_reset.sv",
  "rtl/cim_scan_bypass.sv",
  "rtl/cim_sha1.sv",
  "rtl/cim_sha256.sv",
  "rtl/cim_sram_256x128.sv",
  "rtl/cim_sram_256x64.sv",
  "rtl/cim_sram_64x28.sv",
  "rtl/cim_sync.sv",
  "rtl/cim_tap.sv",
  "rtl/cim_xbar.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "tck",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "cim_tb",
  "files": [
   "model/cim_model_pkg.sv",
   "tb/cim_tb_if.sv",
   "tb/cim_tb_pkg.sv",
   "tb/cim_tb_build_pkg.sv",
   "tb/cim_tb_scoreboard.sv",
   "tb/cim_tb_checker.sv",
   "tb/cim_tb_source.sv",
   "tb/cim_tb_sink.sv",
   "tb/cim_tb_tap.sv",
   "tb/cim_tb_runs.sv",
   "tb/cim_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=contexts",
   "+test=chains",
   "+test=certificates",
   "+test=lanes",
   "+test=backpressure",
   "+test=timeout",
   "+test=table",
   "+test=resets",
   "+test=mbist",
   "+test=mbist_fault +macro_sa1=90,165",
   "+test=mbist_fault +macro_sa0=165"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/cim_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_64x28"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_block_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}