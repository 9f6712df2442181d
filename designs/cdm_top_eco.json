{
  "top": "cdm_top",
  "files": [
    "build/cdm_top_eco/src/rtl/cdm_pkg.sv",
    "build/cdm_top_eco/src/rtl/cdm_clock_gate.sv",
    "build/cdm_top_eco/src/rtl/cdm_matcher.sv",
    "build/cdm_top_eco/src/rtl/cdm_merger.sv",
    "build/cdm_top_eco/src/rtl/cdm_reset_sync.sv",
    "build/cdm_top_eco/src/rtl/cdm_sram_1p.sv",
    "build/cdm_top_eco/src/rtl/cdm_sram_2p.sv",
    "build/cdm_top_eco/src/rtl/cdm_sync.sv",
    "build/cdm_top_eco/src/rtl/cdm_top.sv",
    "build/cdm_top_eco/src/rtl/cdm_voter.sv",
    "build/cdm_top_eco/src/rtl/matcher_check.sv",
    "build/cdm_top_eco/src/rtl/matcher_divider.sv",
    "build/cdm_top_eco/src/rtl/matcher_geometry.sv",
    "build/cdm_top_eco/src/rtl/matcher_multiplier.sv",
    "build/cdm_top_eco/src/rtl/matcher_neighbors.sv",
    "build/cdm_top_eco/src/rtl/matcher_probe.sv",
    "build/cdm_top_eco/src/rtl/matcher_root.sv",
    "build/cdm_top_eco/src/rtl/merger_column_best.sv",
    "build/cdm_top_eco/src/rtl/top_apb_slave.sv",
    "build/cdm_top_eco/src/rtl/top_bist.sv",
    "build/cdm_top_eco/src/rtl/top_counters.sv",
    "build/cdm_top_eco/src/rtl/top_frame_control.sv",
    "build/cdm_top_eco/src/rtl/top_match_path.sv",
    "build/cdm_top_eco/src/rtl/top_memories.sv",
    "build/cdm_top_eco/src/rtl/top_partition_receive.sv",
    "build/cdm_top_eco/src/rtl/top_pixel_input.sv",
    "build/cdm_top_eco/src/rtl/top_registers.sv",
    "build/cdm_top_eco/src/rtl/voter_accumulate.sv",
    "build/cdm_top_eco/src/rtl/voter_address.sv",
    "build/cdm_top_eco/src/rtl/voter_bist.sv",
    "build/cdm_top_eco/src/rtl/voter_control.sv",
    "build/cdm_top_eco/src/rtl/voter_retire.sv",
    "build/cdm_top_eco/src/rtl/voter_retire_sequence.sv"
  ],
  "inc": [],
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
      "build/cdm_top_eco/src/model/cdm_model_pkg.sv",
      "build/cdm_top_eco/src/tb/top_scene_pkg.sv",
      "build/cdm_top_eco/src/tb/cdm_top_tb.sv"
    ],
    "inc": [
      "build/cdm_top_eco/src/tb"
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
  "model": "build/cdm_top_eco/src/model/cdm_model_pkg.sv",
  "macros": [
    "cdm_voter",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/eco.mk",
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
