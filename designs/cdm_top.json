{
  "top": "cdm_top",
  "files": [
    "rtl/cdm_pkg.sv",
    "rtl/cdm_clock_gate.sv",
    "rtl/cdm_matcher.sv",
    "rtl/cdm_merger.sv",
    "rtl/cdm_reset_sync.sv",
    "rtl/cdm_sram_1p.sv",
    "rtl/cdm_sram_2p.sv",
    "rtl/cdm_sync.sv",
    "rtl/cdm_top.sv",
    "rtl/cdm_voter.sv",
    "rtl/matcher_check.sv",
    "rtl/matcher_divider.sv",
    "rtl/matcher_geometry.sv",
    "rtl/matcher_multiplier.sv",
    "rtl/matcher_neighbors.sv",
    "rtl/matcher_probe.sv",
    "rtl/matcher_root.sv",
    "rtl/merger_column_best.sv",
    "rtl/top_apb_slave.sv",
    "rtl/top_bist.sv",
    "rtl/top_counters.sv",
    "rtl/top_frame_control.sv",
    "rtl/top_match_path.sv",
    "rtl/top_memories.sv",
    "rtl/top_partition_receive.sv",
    "rtl/top_pixel_input.sv",
    "rtl/top_registers.sv",
    "rtl/voter_accumulate.sv",
    "rtl/voter_address.sv",
    "rtl/voter_bist.sv",
    "rtl/voter_control.sv",
    "rtl/voter_retire.sv",
    "rtl/voter_retire_sequence.sv"
  ],
  "inc": [],
  "defines": {
    "CDM_BINS": 2
  },
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdm_top_tb",
    "files": [
      "model/cdm_model_pkg.sv",
      "tb/top_scene_pkg.sv",
      "tb/cdm_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=frames",
      "+test=workload",
      "+test=bist",
      "+test=reset_pix",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=frame_rules",
      "+test=list_match",
      "+test=catalog",
      "+test=retire_cases",
      "+test=banks",
      "+test=apb_errors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cdm_model_pkg.sv",
  "macros": [
    "cdm_voter",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/cdm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_votes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
