{
 "top": "sch_shard",
 "files": [
  "rtl/sch_pkg.sv",
  "rtl/common/ram_2p_128x64.sv",
  "rtl/common/ram_1p_256x64.sv",
  "rtl/common/clk_gate.sv",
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
  "rtl/shard/sch_shard.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "sched_clk",
   "period_ns": 1.0526,
   "target_ns": 1.0526
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "sch_shard_tb",
  "files": [
   "tb/sch_shard_scoreboard.sv",
   "tb/sch_shard_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/r1_hold.case",
   "tests/cases/r2_refill_pick.case",
   "tests/cases/r3_lost_write.case",
   "tests/cases/r3_same_frame.case",
   "tests/cases/r4_push_pop.case",
   "tests/cases/r4_tail_link.case"
  ],
  "timescale": "1ns/1ps",
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3",
   "+test=reset +seed=4",
   "+test=config,quantum_clamp",
   "+test=hold",
   "+test=full +seed=5",
   "+test=cases +cases=r1_hold,r2_refill_pick,r3_lost_write,r3_same_frame,r4_push_pop,r4_tail_link",
   "+test=random +seed=6",
   "+test=frame"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/shard.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/sch_shard/config.mk",
  "sdc": [
   "constraints/sch_shard_func.sdc"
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
