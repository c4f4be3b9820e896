{
 "top": "ldr_tile",
 "files": [
  "rtl/ldr_clock_gate.sv",
  "rtl/ldr_sync.sv",
  "rtl/ldr_reset_sync.sv",
  "rtl/ldr_window.sv",
  "rtl/ldr_calendar.sv",
  "rtl/ldr_xbar.sv",
  "rtl/ldr_lane_fifo.sv",
  "rtl/ldr_tile_ctrl.sv",
  "rtl/ldr_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.68,
   "target_ns": 0.68
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "ldr_tb",
  "files": [
   "rtl/ldr_clock_gate.sv",
   "rtl/ldr_sync.sv",
   "rtl/ldr_reset_sync.sv",
   "rtl/ldr_sram.sv",
   "rtl/ldr_drain_buffer.sv",
   "rtl/ldr_gather.sv",
   "rtl/ldr_scatter.sv",
   "rtl/ldr_ingress.sv",
   "rtl/ldr_remap_mgr.sv",
   "rtl/ldr_ahb_regs.sv",
   "rtl/ldr_tap.sv",
   "rtl/ldr_mbist.sv",
   "rtl/ldr_top.sv",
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
  ],
  "instance": "dut.gen_port[0].u_tile"
 },
 "spec": "doc/specification.rst",
 "model": "model/ldr_ref_pkg.sv",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/ldr_tile.tcl",
  "sdc": [
   "constraints/ldr_tile.func.sdc"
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