{
 "top": "acb_link",
 "files": [
  "rtl/common/acb_sync_bit.sv",
  "rtl/common/acb_reset_sync.sv",
  "rtl/common/acb_clock_gate.sv",
  "rtl/link/acb_link_input_register.sv",
  "rtl/link/acb_link_shadow.sv",
  "rtl/link/acb_link_framer.sv",
  "rtl/link/acb_link_extractor.sv",
  "rtl/link/acb_link_elastic_buffer.sv",
  "rtl/link/acb_link_core_half.sv",
  "rtl/link/acb_link_register_slice.sv",
  "rtl/link/acb_link.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "rx_clk",
   "period_ns": 2.712,
   "target_ns": 2.712
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "acb_tb",
  "files": [
   "rtl/common/acb_sram_256x128.sv",
   "rtl/top/acb_align.sv",
   "rtl/top/acb_deskew.sv",
   "rtl/top/acb_frame_counter.sv",
   "rtl/top/acb_lanes.sv",
   "rtl/top/acb_pool_out.sv",
   "rtl/top/acb_read_path.sv",
   "rtl/top/acb_regs_cfg.sv",
   "rtl/top/acb_regs_core.sv",
   "rtl/top/acb_sched.sv",
   "rtl/top/acb_stripe_table.sv",
   "rtl/top/acb_top.sv",
   "model/acb_model_pkg.sv",
   "tb/acb_cpri_source.sv",
   "tb/acb_pool_fabric.sv",
   "tb/acb_pool_monitor.sv",
   "tb/acb_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "instance": "dut.u_link0",
  "plusargs": [
   "+test=workload",
   "+test=mixed",
   "+test=staggered",
   "+test=loss",
   "+test=rx_reset",
   "+test=core_reset",
   "+test=cfg_reset",
   "+test=stall",
   "+test=rate_change",
   "+test=registers",
   "+test=containers",
   "+test=latency"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/acb_model_pkg.sv",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/acb_link/config.mk",
  "sdc": [
   "constraints/acb_link_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}