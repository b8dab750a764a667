{
  "top": "wishram",
  "files": [
    "rtl/wishram_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/bank_ram.sv",
    "rtl/list_ram.sv",
    "rtl/rf_ram.sv",
    "rtl/ctx_state.sv",
    "rtl/enq_unit.sv",
    "rtl/rpt_unit.sv",
    "rtl/range_queue.sv",
    "rtl/walk_engine.sv",
    "rtl/bank_arbiter.sv",
    "rtl/rtx_fifo.sv",
    "rtl/egress.sv",
    "rtl/free_unit.sv",
    "rtl/ring_node.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/wishram.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "wishram_tb",
    "files": ["model/wishram_ref.sv", "tb/wishram_tb.sv"],
    "inc": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=lockstep +seed=2",
      "+test=latency,free_latency,walk_alone,bank_contention,contended_walk +seed=3",
      "+test=fence,miss_settle,walk_rotation +seed=4",
      "+test=reset_arbiters,reset_core +seed=5",
      "+test=reset_ring +seed=6",
      "+test=reset_sweep +seed=7",
      "+test=registers +seed=8",
      "+test=limits +seed=9",
      "+test=random +seed=10",
      "+test=random,reset_sweep +seed=11",
      "+test=full_ring,fence_batch,payload_done,multi_range,head_source,restart_beat +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wishram_ref.sv",
  "macros": ["fakeram_256x64", "fakeram_32x46", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
