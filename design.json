{
  "top": "weiser_cte",
  "files": [
    "rtl/cte_reset_sync.sv",
    "rtl/cte_clock_gate.sv",
    "rtl/cte_sram_256x64.sv",
    "rtl/cte_sram_128x64.sv",
    "rtl/cte_skid_buffer.sv",
    "rtl/cte_select_register.sv",
    "rtl/cte_csa_tree.sv",
    "rtl/cte_ingest.sv",
    "rtl/cte_snapshot_buffer.sv",
    "rtl/cte_tap_lane.sv",
    "rtl/cte_tap_moments.sv",
    "rtl/cte_recip_table.sv",
    "rtl/cte_log_table.sv",
    "rtl/cte_normalizer.sv",
    "rtl/cte_booth_encode.sv",
    "rtl/cte_booth_multiply.sv",
    "rtl/cte_leaf_scale.sv",
    "rtl/cte_leaf_adder.sv",
    "rtl/cte_lookup_slice.sv",
    "rtl/cte_leaf_integrator.sv",
    "rtl/cte_filter_update.sv",
    "rtl/cte_gain_multiply.sv",
    "rtl/cte_filter.sv",
    "rtl/cte_command_parser.sv",
    "rtl/cte_config.sv",
    "rtl/cte_status_counters.sv",
    "rtl/cte_report_writer.sv",
    "rtl/cte_report_drain.sv",
    "rtl/cte_command.sv",
    "rtl/weiser_cte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "weiser_cte_tb",
    "files": [
      "tb/weiser_cte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=commands",
      "+test=reconfig",
      "+test=reports",
      "+test=snapshots",
      "+test=reset",
      "+test=leaves"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cte_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/weiser_cte.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": 0.888
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
