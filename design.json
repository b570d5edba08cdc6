{
  "top": "mayenne",
  "files": [
    "rtl/clock_mux.v",
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/sram_256x128.v",
    "rtl/ingress.v",
    "rtl/config_regs.v",
    "rtl/stream_channel.v",
    "rtl/pace_state.v",
    "rtl/slot_allocator.v",
    "rtl/repacer.v",
    "rtl/training_sequencer.v",
    "rtl/pacing_core.v",
    "rtl/cdc_fifo.v",
    "rtl/mode_handshake.v",
    "rtl/lane_scrambler.v",
    "rtl/lane_encoder.v",
    "rtl/port_framer.v",
    "rtl/mayenne.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lnk0_clk",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "lnk1_clk",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lnk0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk1_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mayenne_tb",
    "files": [
      "tb/mayenne_tb_pkg.sv",
      "tb/ingress_source.sv",
      "tb/aux_relay.sv",
      "tb/phy_model.sv",
      "tb/lane_sink.sv",
      "tb/mayenne_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fallback_rate",
      "+test=fallback_lanes",
      "+test=fallback_slow",
      "+test=reset_core",
      "+test=reset_link0",
      "+test=reset_link1",
      "+test=config",
      "+test=overflow",
      "+test=move",
      "+test=training",
      "+test=steps"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mayenne_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
