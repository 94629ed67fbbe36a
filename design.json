{
 "top": "ganymede_pto",
 "files": [
  "rtl/ganymede_pto.v",
  "rtl/pto_clock_gate.v",
  "rtl/pto_bank_port.v",
  "rtl/pto_bank_queue.v",
  "rtl/pto_cfg_crossing.v",
  "rtl/pto_cmd_unit.v",
  "rtl/pto_cnt_crossing.v",
  "rtl/pto_counters.v",
  "rtl/pto_dispatch.v",
  "rtl/pto_expiry_collector.v",
  "rtl/pto_intake.v",
  "rtl/pto_lane.v",
  "rtl/pto_pending_set.v",
  "rtl/pto_reset_sync.v",
  "rtl/pto_ring_node.v",
  "rtl/pto_sram_256x64.v",
  "rtl/pto_sram_64x28.v",
  "rtl/pto_sync2.v",
  "rtl/pto_timebase.v",
  "rtl/pto_wheel.v",
  "rtl/pto_wheel_heads.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "ring_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ganymede_pto_tb",
  "files": [
   "sim/fakeram_256x64.v",
   "sim/fakeram7_64x28.v",
   "tb/ganymede_pto_tb_pkg.sv",
   "tb/ganymede_pto_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=arith",
   "+test=wheel",
   "+test=crowd",
   "+test=order,queue_full",
   "+test=commands",
   "+test=backpressure",
   "+test=latency,late_load",
   "+test=resets",
   "+test=ring",
   "+test=pending",
   "+test=resume"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/pto_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_64x28"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/ganymede_pto.sdc"
  ]
 },
 "goal": {
  "figure": "ack_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}