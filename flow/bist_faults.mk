# memory BIST against faults planted in the SRAM models
# Each case plants one fault in one SRAM, 20 at three bins a partition and 16 at two, starts BIST over APB
# and expects BIST_STATUS to name that SRAM alone. The RTL takes four fault kinds in every SRAM. The routed
# netlists take one stuck-at fault in every SRAM, with the macro instances found in the netlists by their
# cell and name.
BIST_FAULTS ?= $(BUILD)/bist_faults
BIST_FAULT_DESIGN ?= $(TOP_DESIGN)
BIST_FAULT_RTL ?= $(call design_files,$(BIST_FAULT_DESIGN))
BIST_FAULT_DEFINES ?= $(call design_defines,$(BIST_FAULT_DESIGN))
BIST_FAULT_TOP_NETLIST ?= $(TOP_FINAL)/final.v
BIST_FAULT_PARTITION_NETLIST ?= $(VOTER_FINAL)/final.v
BIST_FAULT_ARGS ?=

# the bin count of the design, 2 when it defines none, chooses the offset table's macro
bist_fault_bins = $(or $(patsubst CDM_BINS=%,%,$(filter CDM_BINS=%,$(BIST_FAULT_DEFINES))),2)
bist_fault_table = $(if $(filter 3,$(bist_fault_bins)),RM_IHPSG13_1P_256x48_c2_bm_bist,RM_IHPSG13_1P_64x64_c2_bm_bist)
bist_fault_macros = RM_IHPSG13_2P_512x32_c2_bm_bist $(bist_fault_table) $(TOP_MACROS)
bist_fault_models = $(call sram_model,$(bist_fault_macros)) $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(CELL_MODELS) $(dir $(CELL_MODELS))sg13g2_udp.v

.PHONY: bist-faults check-bist-faults

# $(call bist_fault_run,FOLDER,SOURCES,OPTIONS)
define bist_fault_run
printf '%s\n' $(addprefix +define+,$(BIST_FAULT_DEFINES)) $(2) $(bist_fault_models) +incdir+tb tb/cdm_bist_fault_tb.sv $(3) \
  $(BIST_FAULT_ARGS) > $(1)/files.f
$(call run_sim,$(1)/files.f,cdm_bist_fault_tb,$(1)/sim.log)
sed -n '/^memory /,$$p' $(1)/sim.log
grep -q "BIST FAULTS PASS" $(1)/sim.log
endef

bist-faults:
	rm -rf $(BIST_FAULTS)/rtl
	mkdir -p $(BIST_FAULTS)/rtl
	$(call bist_fault_run,$(BIST_FAULTS)/rtl,$(BIST_FAULT_RTL),+faults=all)

# netlists hold no package, so the bench takes its bin count from the RTL's
check-bist-faults:
	rm -rf $(BIST_FAULTS)/netlist
	mkdir -p $(BIST_FAULTS)/netlist
	python3 tb/bist_fault_paths.py --netlist $(BIST_FAULT_TOP_NETLIST) --netlist $(BIST_FAULT_PARTITION_NETLIST) \
	  $(foreach model,$(call sram_model,$(bist_fault_macros)),--model $(model)) --bins $(bist_fault_bins) \
	  --output $(BIST_FAULTS)/netlist/bist_fault_paths.svh
	$(call bist_fault_run,$(BIST_FAULTS)/netlist,rtl/cdm_pkg.sv $(BIST_FAULT_TOP_NETLIST) $(BIST_FAULT_PARTITION_NETLIST), \
	  +incdir+$(BIST_FAULTS)/netlist +define+BIST_FAULT_NETLIST +faults=stuck)
