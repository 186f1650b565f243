{
  "top": "rmu_rail",
  "files": [
    "rtl/rmu_pkg.sv",
    "rtl/common/rmu_clock_gate.sv",
    "rtl/common/rmu_clock_mux.sv",
    "rtl/common/rmu_reset_sync.sv",
    "rtl/common/rmu_sync.sv",
    "rtl/common/rmu_sync_reset.sv",
    "rtl/rail/rmu_rail.sv",
    "rtl/rail/rmu_rail_counters.sv",
    "rtl/rail/rmu_rail_crossing.sv",
    "rtl/rail/rmu_rail_desc_check.sv",
    "rtl/rail/rmu_rail_desc_fifo.sv",
    "rtl/rail/rmu_rail_desc_input.sv",
    "rtl/rail/rmu_rail_drain.sv",
    "rtl/rail/rmu_rail_gate.sv",
    "rtl/rail/rmu_rail_hold.sv",
    "rtl/rail/rmu_rail_lookup.sv",
    "rtl/rail/rmu_rail_place_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "rmu_tb",
    "files": [
      "rtl/mem/fakeram_256x64.sv",
      "rtl/mem/fakeregfile_128x64.sv",
      "rtl/mem/fakeregfile_64x64.sv",
      "rtl/mem/rmu_ram_256x64.sv",
      "rtl/mem/rmu_regfile_128x64.sv",
      "rtl/mem/rmu_regfile_64x64.sv",
      "rtl/top/rmu_bank.sv",
      "rtl/top/rmu_bank_arbiter.sv",
      "rtl/top/rmu_bank_cluster.sv",
      "rtl/top/rmu_bank_pick.sv",
      "rtl/top/rmu_bank_queue.sv",
      "rtl/top/rmu_cfg.sv",
      "rtl/top/rmu_cfg_chain.sv",
      "rtl/top/rmu_cmpl.sv",
      "rtl/top/rmu_cmpl_merge.sv",
      "rtl/top/rmu_match.sv",
      "rtl/top/rmu_match_buffer.sv",
      "rtl/top/rmu_match_sets.sv",
      "rtl/top/rmu_match_wait.sv",
      "rtl/top/rmu_top.sv",
      "tb/rmu_ref_pkg.sv",
      "tb/rmu_probe_pkg.sv",
      "tb/rmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_rail0",
    "plusargs": [
      "+test=workload",
      "+test=idle +then=gate_wake",
      "+test=latency",
      "+test=reset_rx +then=reset_rx_record",
      "+test=reset_core +then=reset_core_ready",
      "+test=reset_cfg",
      "+test=ordering +then=post_stream",
      "+test=bank_hazards +then=deferred_resend",
      "+test=backpressure +then=placement_order",
      "+test=config",
      "+test=faults +then=deferred_stream",
      "+test=model_traces +then=hold_replay"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rmu_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rail.mk",
    "sdc": [
      "constraints/rmu_rail.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
