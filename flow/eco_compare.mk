# release 1.0's figures on the fields of the catalog run, for comparison with release 1.1
# The patched bench runs its catalog test with release 1.0's matcher rules and catalog format against
# the unpatched RTL of release 1.0.1. The fields come from the bench's own seeded draws, so that they
# are the same in every simulator.
ECO_COMPARE = $(ECO)/compare_1_0
ECO_COMPARE_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
	RM_IHPSG13_2P_512x32_c2_bm_bist

.PHONY: eco-compare
eco-compare: eco-sources
	rm -rf $(ECO_COMPARE)
	mkdir -p $(ECO_COMPARE)
	printf '%s\n' $(call design_files,designs/cdm_top.json) $(call sram_model,$(ECO_COMPARE_MACROS)) \
	  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(CELL_MODELS) $(dir $(CELL_MODELS))sg13g2_udp.v +incdir+$(ECO_SRC)/tb +define+CDM_MATCH_RULES_1_0 \
	  $(ECO_SRC)/model/cdm_model_pkg.sv $(ECO_SRC)/tb/top_scene_pkg.sv $(ECO_SRC)/tb/cdm_top_tb.sv +test=catalog \
	  > $(ECO_COMPARE)/files.f
	$(call run_sim,$(ECO_COMPARE)/files.f,cdm_top_tb,$(ECO_COMPARE)/sim.log)
	grep FIGURE $(ECO_COMPARE)/sim.log
	grep -q "BENCH PASS" $(ECO_COMPARE)/sim.log
