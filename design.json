{
  "top": "straw_trigger",
  "files": [
    "rtl/straw_pkg.sv",
    "rtl/arm_match.sv",
    "rtl/clock_gate.sv",
    "rtl/config_regs.sv",
    "rtl/config_word.sv",
    "rtl/decision_table.sv",
    "rtl/drift_convert.sv",
    "rtl/drift_table.sv",
    "rtl/hit_window.sv",
    "rtl/kick_carry_save.sv",
    "rtl/kick_divider.sv",
    "rtl/kick_multiplier.sv",
    "rtl/kick_square_sum.sv",
    "rtl/kick_unit.sv",
    "rtl/lane.sv",
    "rtl/lane_lead.sv",
    "rtl/map_buffer.sv",
    "rtl/pairing_ram.sv",
    "rtl/passthrough.sv",
    "rtl/point_builder.sv",
    "rtl/point_map.sv",
    "rtl/point_queue.sv",
    "rtl/register_port.sv",
    "rtl/reset_sync.sv",
    "rtl/road_ram.sv",
    "rtl/road_search.sv",
    "rtl/slot_align.sv",
    "rtl/straw_trigger.sv",
    "rtl/sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "cfg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "straw_trigger_tb",
    "files": [
      "tb/straw_trigger_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=candidates",
      "+test=registers",
      "+test=reset_datapath",
      "+test=reset_config",
      "+test=run_enable",
      "+test=backpressure",
      "+test=malformed",
      "+test=views",
      "+test=overflow",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/straw_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/straw_trigger.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
