{
 "top": "acb_top",
 "files": [
  "rtl/common/acb_sync_bit.sv",
  "rtl/common/acb_reset_sync.sv",
  "rtl/common/acb_clock_gate.sv",
  "rtl/common/acb_sram_256x128.sv",
  "rtl/link/acb_link_input_register.sv",
  "rtl/link/acb_link_shadow.sv",
  "rtl/link/acb_link_framer.sv",
  "rtl/link/acb_link_extractor.sv",
  "rtl/link/acb_link_elastic_buffer.sv",
  "rtl/link/acb_link_core_half.sv",
  "rtl/link/acb_link_register_slice.sv",
  "rtl/link/acb_link.sv",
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
  "rtl/top/acb_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "rx_clk0",
   "period_ns": 2.712,
   "target_ns": 2.712
  },
  {
   "port": "rx_clk1",
   "period_ns": 2.712,
   "target_ns": 2.712
  },
  {
   "port": "rx_clk2",
   "period_ns": 2.712,
   "target_ns": 2.712
  },
  {
   "port": "rx_clk3",
   "period_ns": 2.712,
   "target_ns": 2.712
  },
  {
   "port": "rx_clk4",
   "period_ns": 2.712,
   "target_ns": 2.712
  },
  {
   "port": "rx_clk5",
   "period_ns": 2.712,
   "target_ns": 2.712
  },
  {
   "port": "rx_clk6",
   "period_ns": 2.712,
   "target_ns": 2.712
  },
  {
   "port": "rx_clk7",
   "period_ns": 2.712,
   "target_ns": 2.712
  },
  {
   "port": "cfg_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx_rst_n0",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n1",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n2",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n3",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n4",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n5",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n6",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n7",
   "active": "low",
   "sync": false
  },
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "acb_tb",
  "files": [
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
   "+test=latency",
   "+test=auto_align",
   "+test=readmit_late",
   "+test=collect_span"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/acb_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "acb_link"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/acb_top/config.mk",
  "sdc": [
   "constraints/acb_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_output_msps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}