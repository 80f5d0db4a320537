{
 "top": "trk_top",
 "files": [
  "build/trk_top_eco2/src/rtl/common/trk_clock_gate.sv",
  "build/trk_top_eco2/src/rtl/common/trk_gated_register.sv",
  "build/trk_top_eco2/src/rtl/common/trk_reset_sync.sv",
  "build/trk_top_eco2/src/rtl/common/trk_sram_256x128.sv",
  "build/trk_top_eco2/src/rtl/common/trk_sram_256x256.sv",
  "build/trk_top_eco2/src/rtl/common/trk_sram_256x64.sv",
  "build/trk_top_eco2/src/rtl/common/trk_sram_64x256.sv",
  "build/trk_top_eco2/src/rtl/common/trk_sync.sv",
  "build/trk_top_eco2/src/rtl/cluster/trk_band_input.sv",
  "build/trk_top_eco2/src/rtl/cluster/trk_carrier_wipe.sv",
  "build/trk_top_eco2/src/rtl/cluster/trk_cluster.sv",
  "build/trk_top_eco2/src/rtl/cluster/trk_code_gen.sv",
  "build/trk_top_eco2/src/rtl/cluster/trk_corr_pipe.sv",
  "build/trk_top_eco2/src/rtl/cluster/trk_correlator.sv",
  "build/trk_top_eco2/src/rtl/cluster/trk_engine.sv",
  "build/trk_top_eco2/src/rtl/cluster/trk_engine_alu.sv",
  "build/trk_top_eco2/src/rtl/cluster/trk_engine_decode.sv",
  "build/trk_top_eco2/src/rtl/cluster/trk_engine_fetch.sv",
  "build/trk_top_eco2/src/rtl/cluster/trk_engine_host.sv",
  "build/trk_top_eco2/src/rtl/cluster/trk_engine_loop_step.sv",
  "build/trk_top_eco2/src/rtl/cluster/trk_engine_lsu.sv",
  "build/trk_top_eco2/src/rtl/cluster/trk_engine_mac.sv",
  "build/trk_top_eco2/src/rtl/cluster/trk_engine_regfile.sv",
  "build/trk_top_eco2/src/rtl/cluster/trk_epoch_queue.sv",
  "build/trk_top_eco2/src/rtl/cluster/trk_host_target.sv",
  "build/trk_top_eco2/src/rtl/cluster/trk_meas_port.sv",
  "build/trk_top_eco2/src/rtl/cluster/trk_record_queue.sv",
  "build/trk_top_eco2/src/rtl/cluster/trk_tap_sum.sv",
  "build/trk_top_eco2/src/rtl/cluster/trk_update_queue.sv",
  "build/trk_top_eco2/src/rtl/top/trk_axi_bridge.sv",
  "build/trk_top_eco2/src/rtl/top/trk_bridge_axi.sv",
  "build/trk_top_eco2/src/rtl/top/trk_bridge_core.sv",
  "build/trk_top_eco2/src/rtl/top/trk_broadcast.sv",
  "build/trk_top_eco2/src/rtl/top/trk_cluster_port.sv",
  "build/trk_top_eco2/src/rtl/top/trk_meas_gather.sv",
  "build/trk_top_eco2/src/rtl/top/trk_meas_skid.sv",
  "build/trk_top_eco2/src/rtl/top/trk_ring.sv",
  "build/trk_top_eco2/src/rtl/top/trk_sample_capture.sv",
  "build/trk_top_eco2/src/rtl/top/trk_timebase.sv",
  "build/trk_top_eco2/src/rtl/top/trk_top.sv",
  "build/trk_top_eco2/src/rtl/top/trk_top_regs.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "axi_clk",
   "period_ns": 2.222,
   "target_ns": 2.222
  },
  {
   "port": "sample_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "axi_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "sample_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "trk_top_tb",
  "files": [
   "build/trk_top_eco2/src/tb/trk_asm_pkg.sv",
   "build/trk_top_eco2/src/tb/trk_model_pkg.sv",
   "build/trk_top_eco2/src/tests/cases/trk_firmware_pkg.sv",
   "build/trk_top_eco2/src/tests/cases/trk_hazard_pkg.sv",
   "build/trk_top_eco2/src/tb/trk_bench_if.sv",
   "build/trk_top_eco2/src/tb/trk_bench_pkg.sv",
   "build/trk_top_eco2/src/tb/trk_top_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=records",
   "+test=engine",
   "+test=replay",
   "+test=reset_core",
   "+test=reset_axi",
   "+test=reset_sample",
   "+test=axi_errors",
   "+test=host_conflicts",
   "+test=meas",
   "+test=updates",
   "+test=channels"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "build/trk_top_eco2/src/tb/trk_model_pkg.sv",
 "macros": [
  "trk_cluster",
  "fakeram7_256x256",
  "fakeram_256x64",
  "fakeram_256x128",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "sdc/trk_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_correlator_busy_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "UTDSP: A VLIW DSP Processor in TSMC 0.35 CMOS",
   "Qualcomm's Hexagon DSP, and now, NPU"
  ]
 }
}
