{
 "top": "ldr_top",
 "files": [
  "rtl/ldr_clock_gate.sv",
  "rtl/ldr_sync.sv",
  "rtl/ldr_sync_aclr.sv",
  "rtl/ldr_reset_sync.sv",
  "rtl/ldr_window.sv",
  "rtl/ldr_calendar.sv",
  "rtl/ldr_xbar.sv",
  "rtl/ldr_lane_fifo.sv",
  "rtl/ldr_tile_ctrl.sv",
  "rtl/ldr_tile.sv",
  "rtl/ldr_sram.sv",
  "rtl/ldr_drain_buffer.sv",
  "rtl/ldr_gather.sv",
  "rtl/ldr_scatter.sv",
  "rtl/ldr_ingress.sv",
  "rtl/ldr_remap_mgr.sv",
  "rtl/ldr_ahb_regs.sv",
  "rtl/ldr_tap.sv",
  "rtl/ldr_mbist.sv",
  "rtl/ldr_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.68,
   "target_ns": 0.68
  },
  {
   "port": "hclk",
   "period_ns": 2.0,
   "target_ns": 2.0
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
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": true
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ldr_tb",
  "files": [
   "model/fakeram7_256x256.v",
   "model/ldr_ref_pkg.sv",
   "tb/ldr_tb_pkg.sv",
   "tb/ldr_ahb_master.sv",
   "tb/ldr_tap_driver.sv",
   "tb/ldr_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=rates +seed=2",
   "+test=sparse +seed=3",
   "+test=multidown +seed=4",
   "+test=joins +seed=5",
   "+test=mbist +seed=6",
   "+test=resets +seed=7",
   "+test=credits +seed=8",
   "+test=failover +seed=9",
   "+test=inplace +seed=10",
   "+test=registers +seed=11",
   "+test=random +seed=12"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/ldr_ref_pkg.sv",
 "macros": [
  "fakeram7_256x256",
  "ldr_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/ldr_top.tcl",
  "sdc": [
   "constraints/ldr_top.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}