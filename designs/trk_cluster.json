{
 "top": "trk_cluster",
 "files": [
  "rtl/common/trk_clock_gate.sv",
  "rtl/common/trk_gated_register.sv",
  "rtl/common/trk_reset_sync.sv",
  "rtl/common/trk_sram_256x128.sv",
  "rtl/common/trk_sram_256x64.sv",
  "rtl/common/trk_sram_64x256.sv",
  "rtl/common/trk_sync.sv",
  "rtl/cluster/trk_band_input.sv",
  "rtl/cluster/trk_carrier_wipe.sv",
  "rtl/cluster/trk_cluster.sv",
  "rtl/cluster/trk_code_gen.sv",
  "rtl/cluster/trk_corr_pipe.sv",
  "rtl/cluster/trk_correlator.sv",
  "rtl/cluster/trk_engine.sv",
  "rtl/cluster/trk_engine_alu.sv",
  "rtl/cluster/trk_engine_decode.sv",
  "rtl/cluster/trk_engine_fetch.sv",
  "rtl/cluster/trk_engine_host.sv",
  "rtl/cluster/trk_engine_loop_step.sv",
  "rtl/cluster/trk_engine_lsu.sv",
  "rtl/cluster/trk_engine_mac.sv",
  "rtl/cluster/trk_engine_regfile.sv",
  "rtl/cluster/trk_epoch_queue.sv",
  "rtl/cluster/trk_host_target.sv",
  "rtl/cluster/trk_meas_port.sv",
  "rtl/cluster/trk_record_queue.sv",
  "rtl/cluster/trk_tap_sum.sv",
  "rtl/cluster/trk_update_queue.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "trk_top_tb",
  "files": [
   "rtl/common/trk_sram_256x256.sv",
   "rtl/top/trk_axi_bridge.sv",
   "rtl/top/trk_bridge_axi.sv",
   "rtl/top/trk_bridge_core.sv",
   "rtl/top/trk_broadcast.sv",
   "rtl/top/trk_cluster_port.sv",
   "rtl/top/trk_meas_gather.sv",
   "rtl/top/trk_meas_skid.sv",
   "rtl/top/trk_ring.sv",
   "rtl/top/trk_sample_capture.sv",
   "rtl/top/trk_timebase.sv",
   "rtl/top/trk_top.sv",
   "rtl/top/trk_top_regs.sv",
   "tb/trk_asm_pkg.sv",
   "tb/trk_model_pkg.sv",
   "tests/cases/trk_firmware_pkg.sv",
   "tests/cases/trk_hazard_pkg.sv",
   "tb/trk_bench_if.sv",
   "tb/trk_bench_pkg.sv",
   "tb/trk_top_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_cluster0",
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
 "model": "tb/trk_model_pkg.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "sdc/trk_cluster.func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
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
