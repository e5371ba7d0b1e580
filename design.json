{
 "top": "auriga_sch",
 "files": [
  "rtl/sch_pkg.sv",
  "rtl/common/ram_2p_128x64.sv",
  "rtl/common/ram_1p_256x64.sv",
  "rtl/common/clk_gate.sv",
  "rtl/common/rst_sync.sv",
  "rtl/shard/sch_queue.sv",
  "rtl/shard/sch_req_queue.sv",
  "rtl/shard/sch_grant_queue.sv",
  "rtl/shard/sch_free_map.sv",
  "rtl/shard/sch_drr_pick.sv",
  "rtl/shard/sch_drr.sv",
  "rtl/shard/sch_class_lists.sv",
  "rtl/shard/sch_request_select.sv",
  "rtl/shard/sch_ctx_store.sv",
  "rtl/shard/sch_link_store.sv",
  "rtl/shard/sch_shard.sv",
  "rtl/top/ing_link.sv",
  "rtl/top/ing_dispatch.sv",
  "rtl/top/cfg_dec.sv",
  "rtl/top/req_xbar.sv",
  "rtl/top/gnt_xbar.sv",
  "rtl/top/rel_xbar.sv",
  "rtl/top/pbus_pipe.sv",
  "rtl/top/auriga_sch.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "sched_clk",
   "period_ns": 1.1198,
   "target_ns": 1.1198
  },
  {
   "port": "bus_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "sched_rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "auriga_sch_tb",
  "files": [
   "tb/auriga_sch_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 30,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=reset",
   "+test=reset +seed=2",
   "+test=config,class_sets,quantum_clamp",
   "+test=misbehave,hold,hold_order",
   "+test=one_core,skew",
   "+test=rel_req,store",
   "+test=parked,link_order,parked_ready,parked_classes",
   "+test=backpressure,drr",
   "+test=drr +seed=2"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/top.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeram_256x64",
  "sch_shard"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/auriga_sch/config.mk",
  "sdc": [
   "constraints/auriga_sch_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_mevents_per_s",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
