{
  "top": "cdm_voter",
  "files": [
    "rtl/cdm_pkg.sv",
    "rtl/cdm_clock_gate.sv",
    "rtl/cdm_reset_sync.sv",
    "rtl/cdm_sync.sv",
    "rtl/cdm_sram_1p.sv",
    "rtl/cdm_sram_2p.sv",
    "rtl/voter_accumulate.sv",
    "rtl/voter_address.sv",
    "rtl/voter_bist.sv",
    "rtl/voter_control.sv",
    "rtl/voter_retire.sv",
    "rtl/voter_retire_sequence.sv",
    "rtl/cdm_voter.sv"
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
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cdm_voter_tb",
    "files": [
      "model/cdm_model_pkg.sv",
      "tb/cdm_voter_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=reset",
      "+test=clock_stop",
      "+test=scan_stop",
      "+test=peaks",
      "+test=merge",
      "+test=random +seed=1",
      "+test=flush",
      "+test=bist",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cdm_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/voter.mk",
    "sdc": [
      "constraints/cdm_voter.func.sdc"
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
