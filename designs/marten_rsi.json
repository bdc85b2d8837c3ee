{
  "top": "marten_rsi",
  "files": [
    "rtl/rsi_pkg.sv",
    "rtl/lib/rsi_clock_gate.sv",
    "rtl/lib/rsi_sram_256x128.sv",
    "rtl/lib/rsi_sram_256x64.sv",
    "rtl/lib/rsi_sync.sv",
    "rtl/port/rsi_cfg_hop.sv",
    "rtl/port/rsi_counters.sv",
    "rtl/port/rsi_counters_half.sv",
    "rtl/port/rsi_descriptor.sv",
    "rtl/port/rsi_dest_table.sv",
    "rtl/port/rsi_event_count.sv",
    "rtl/port/rsi_hash.sv",
    "rtl/port/rsi_init.sv",
    "rtl/port/rsi_keys.sv",
    "rtl/port/rsi_lookup.sv",
    "rtl/port/rsi_parser.sv",
    "rtl/port/rsi_port.sv",
    "rtl/port/rsi_regs.sv",
    "rtl/port/rsi_secded_classify.sv",
    "rtl/port/rsi_secded_decode.sv",
    "rtl/port/rsi_secded_encode.sv",
    "rtl/port/rsi_stash.sv",
    "rtl/port/rsi_time_hop.sv",
    "rtl/top/rsi_reset.sv",
    "rtl/top/rsi_top_regs.sv",
    "rtl/top/rsi_apb_side.sv",
    "rtl/top/rsi_core_side.sv",
    "rtl/top/rsi_apb_bridge.sv",
    "rtl/top/rsi_chain_ends.sv",
    "rtl/top/rsi_merger_head_next.sv",
    "rtl/top/rsi_merger_skid.sv",
    "rtl/top/rsi_merger_grant_data.sv",
    "rtl/top/rsi_merger_lane.sv",
    "rtl/top/rsi_merger.sv",
    "rtl/top/marten_rsi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.12,
      "target_ns": 1.12
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "marten_rsi_tb",
    "files": [
      "tb/marten_rsi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=runts_after_long,short_frames",
      "+test=idle_beats",
      "+test=counter_bypass",
      "+test=fragments",
      "+test=init_traffic",
      "+test=ecc,inject_race",
      "+test=tables",
      "+test=drops_aborts"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rsi_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "rsi_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/marten_rsi/config.mk",
    "sdc": [
      "constraints/marten_rsi.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}