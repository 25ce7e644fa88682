{
  "top": "tbe",
  "files": [
    "rtl/tbe_bus_pipe.sv",
    "rtl/tbe_clock_gate.sv",
    "rtl/tbe_commit.sv",
    "rtl/tbe_reset_sync.sv",
    "rtl/tbe_secded_decode.sv",
    "rtl/tbe_secded_encode.sv",
    "rtl/tbe_sram.sv",
    "rtl/tbe_sync.sv",
    "rtl/tbe_epoch_tracker.sv",
    "rtl/tbe_event_counter.sv",
    "rtl/tbe_ingress.sv",
    "rtl/tbe_link_tx.sv",
    "rtl/tbe_read_buffer.sv",
    "rtl/tbe_ring_access.sv",
    "rtl/tbe_lane.sv",
    "rtl/tbe_ring_node.sv",
    "rtl/tbe_status.sv",
    "rtl/tbe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pipe",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_ring",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_pipe_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tbe_tb",
    "files": [
      "tb/tbe_model.sv",
      "tb/tbe_pipe.sv",
      "tb/tbe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 29,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=short_epochs +seed=2",
      "+test=slow_drain +seed=3",
      "+test=sparse +seed=4",
      "+test=pipe_reset +seed=5",
      "+test=ring_reset +seed=6",
      "+test=stray +seed=7",
      "+test=long_epoch +seed=8",
      "+test=ecc +seed=9",
      "+test=stress +seed=10",
      "+test=ring_rules +seed=11",
      "+test=stress +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tbe_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "fast/fast.mk",
    "sdc": [
      "fast/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
