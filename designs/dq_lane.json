{
  "top": "dq_lane",
  "files": [
    "rtl/dq_lane.sv",
    "rtl/dq_lane_acs.sv",
    "rtl/dq_lane_context.sv",
    "rtl/dq_lane_front.sv",
    "rtl/dq_lane_queue.sv",
    "rtl/dq_lane_rate.sv",
    "rtl/dq_lane_result.sv",
    "rtl/dq_lane_scan.sv",
    "rtl/dq_lane_store_copy.sv",
    "rtl/dq_lane_trace.sv",
    "rtl/dq_sram.sv",
    "rtl/dq_clock_gate.sv",
    "rtl/dq_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dq_engine_tb",
    "files": [
      "rtl/dq_compare.sv",
      "rtl/dq_context_store.sv",
      "rtl/dq_engine.sv",
      "rtl/dq_lane_pipe.sv",
      "rtl/dq_level_buffer.sv",
      "rtl/dq_level_fifo.sv",
      "rtl/dq_packet.sv",
      "rtl/dq_rate_build.sv",
      "rtl/dq_reset.sv",
      "rtl/dq_unit_queue.sv",
      "tb/dq_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=shapes",
      "+test=masks",
      "+test=review",
      "+test=backpressure +seed=1",
      "+test=slots,last_flags_offset,last_flags_zero",
      "+test=extremes",
      "+test=small_levels",
      "+test=reset_core +seed=1",
      "+test=reset_ent,entropy_offered,entropy_partial +seed=2",
      "+test=reset_both +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dq_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dq_lane.sdc"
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
