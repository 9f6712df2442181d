# checks of the project's own, beside the sign-off command
CHECKS := $(BUILD)/checks_3bin
SIGNOFF_RUNS := $(BUILD)/signoff

.PHONY: checks check-scan check-voter-scan check-top-scan check-flat-timing check-flat-timing-placed check-flat-timing-routed \
	check-ir-sum
checks: check-scan check-flat-timing check-ir-sum check-bist-faults

# scan shift through every chain
# The chains are traced in the netlist for their lengths, then shifted in the simulator with the kit's
# cell models, scan_mode and scan_en high.
SCAN_VOTER_NETLIST ?= $(VOTER)/stitch.v
SCAN_TOP_NETLIST ?= $(TOP_FINAL)/final.v
SCAN_TOP_PARTITION_NETLIST ?= $(VOTER_FINAL)/final.v
scan_models = $(call sram_model,$(1)) $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(CELL_MODELS) $(dir $(CELL_MODELS))sg13g2_udp.v

# $(call scan_shift,FOLDER,TOP,NETLISTS,MACROS,DEFINES)
define scan_shift
rm -rf $(1)
mkdir -p $(1)
python3 scripts/scan_chains.py --liberty $(CELL_LIB_SLOW) --top $(2) --plusargs $(1)/chains.f $(3) > $(1)/trace.log || \
  { cat $(1)/trace.log; exit 1; }
cat $(1)/trace.log
printf '%s\n' $(foreach define,$(5),+define+$(define)) rtl/cdm_pkg.sv $(3) $(call scan_models,$(4)) tb/scan_shift_check.sv \
  tb/$(2)_scan_tb.sv > $(1)/files.f
cat $(1)/chains.f >> $(1)/files.f
$(call run_sim,$(1)/files.f,$(2)_scan_tb,$(1)/sim.log)
grep -E "^chain|SCAN|ERROR" $(1)/sim.log
grep -q "SCAN PASS" $(1)/sim.log
endef

check-scan: check-voter-scan check-top-scan

check-voter-scan:
	$(call scan_shift,$(CHECKS)/voter_scan,cdm_voter,$(SCAN_VOTER_NETLIST),$(VOTER_MACROS),$(VOTER_DEFINES))

check-top-scan:
	$(call scan_shift,$(CHECKS)/top_scan,cdm_top,$(SCAN_TOP_NETLIST) $(SCAN_TOP_PARTITION_NETLIST),$(VOTER_MACROS) $(TOP_MACROS), \
	  $(TOP_DEFINES))

# flat timing of the top with its partition instances
# Each level's routed netlist and extracted parasitics come from its sign-off run. Setup is judged at the
# slow corner and hold at both, in both modes, one mode and corner a session; the pixel clock's insertion
# delay and skew over all registers and memory clock pins are held to the specification's limits.
FLAT := $(CHECKS)/flat
FLAT_MAX_LATENCY := 5.1
FLAT_MAX_SKEW := 0.7
FLAT_CORNER_slow := slow_1p08V_125C
FLAT_CORNER_fast := fast_1p32V_m40C
FLAT_NETLISTS ?= $(SIGNOFF_RUNS)/cdm_top_3bin/layout/final.v $(SIGNOFF_RUNS)/cdm_voter_3bin/layout/final.v
FLAT_TOP_SPEF_slow ?= $(SIGNOFF_RUNS)/cdm_top_3bin/parasitics/$(FLAT_CORNER_slow).spef
FLAT_TOP_SPEF_fast ?= $(SIGNOFF_RUNS)/cdm_top_3bin/parasitics/$(FLAT_CORNER_fast).spef
FLAT_VOTER_SPEF_slow ?= $(SIGNOFF_RUNS)/cdm_voter_3bin/parasitics/$(FLAT_CORNER_slow).spef
FLAT_VOTER_SPEF_fast ?= $(SIGNOFF_RUNS)/cdm_voter_3bin/parasitics/$(FLAT_CORNER_fast).spef
flat_libs_slow = $(CELL_LIB_SLOW) $(call sram_lib_slow,$(VOTER_MACROS) $(TOP_MACROS))
flat_libs_fast = $(CELL_LIB_FAST) $(call sram_lib_fast,$(VOTER_MACROS) $(TOP_MACROS))

# $(call flat_session,MODE,CORNER,CHECKS,CLOCK)
flat_session = export FLAT_MODE=$(1) FLAT_CORNER=$(FLAT_CORNER_$(2)) FLAT_CHECKS="$(3)" \
	FLAT_TOP=cdm_top FLAT_PARTITION=cdm_voter FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_LIBS="$(flat_libs_$(2))" \
	FLAT_SDC=constraints/cdm_top.$(1).sdc FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) \
	FLAT_PARTITION_SPEF=$(FLAT_VOTER_SPEF_$(2)) FLAT_RESULTS=$(FLAT)/$(1)_$(2).txt \
	$(if $(4),FLAT_CLOCK=$(4) FLAT_MAX_LATENCY=$(FLAT_MAX_LATENCY) FLAT_MAX_SKEW=$(FLAT_MAX_SKEW)) && \
	$(call run_pnr,scripts/flat_timing.tcl,$(FLAT)/$(1)_$(2).log)

check-flat-timing:
	rm -rf $(FLAT)
	$(call flat_session,func,slow,setup hold,clk_pix)
	$(call flat_session,func,fast,hold)
	$(call flat_session,shift,slow,setup hold)
	$(call flat_session,shift,fast,hold)
	cat $(FLAT)/*.txt
	! grep -q FAIL $(FLAT)/*.txt

# the same before routing, on the placed databases with parasitics estimated from the placement
# Without a clock tree the pixel clock's figures say nothing yet; the run shows that the levels join. On the
# clock tree stage of both levels (FLAT_PLACED_VOTER_DB, FLAT_PLACED_TOP_DB) it gives the first flat skew.
FLAT_PLACED := $(CHECKS)/flat_placed
placed_level = export PLACED_DB=$(2) PLACED_LIBS="$(3)" PLACED_RC=$(PLATFORM)/setRC.tcl PLACED_OUT=$(FLAT_PLACED)/$(1) && \
	$(call run_pnr,scripts/placed_parasitics.tcl,$(FLAT_PLACED)/$(1).log)

FLAT_PLACED_VOTER_DB ?= $(VOTER_VIEW_DB)
FLAT_PLACED_TOP_DB ?= $(TOP)/dpl.odb
check-flat-timing-placed:
	rm -rf $(FLAT_PLACED)
	$(call placed_level,cdm_voter,$(FLAT_PLACED_VOTER_DB),$(CELL_LIB_SLOW) $(call sram_lib_slow,$(VOTER_MACROS)))
	$(call placed_level,cdm_top,$(FLAT_PLACED_TOP_DB),$(CELL_LIB_SLOW) $(call sram_lib_slow,$(TOP_MACROS)) $(TOP_VIEWS)/cdm_voter_slow.lib)
	$(MAKE) check-flat-timing FLAT=$(FLAT_PLACED)/timing \
	  FLAT_NETLISTS="$(FLAT_PLACED)/cdm_top.v $(FLAT_PLACED)/cdm_voter.v" \
	  FLAT_TOP_SPEF_slow=$(FLAT_PLACED)/cdm_top.spef FLAT_TOP_SPEF_fast=$(FLAT_PLACED)/cdm_top.spef \
	  FLAT_VOTER_SPEF_slow=$(FLAT_PLACED)/cdm_voter.spef FLAT_VOTER_SPEF_fast=$(FLAT_PLACED)/cdm_voter.spef

# the same on the top's routed database right after its clock trim, with the flow's parasitics scaled as the
# sign-off scales them, so that a layout is judged before its sign-off runs
FLAT_ROUTED := $(CHECKS)/flat_routed
check-flat-timing-routed: $(TOP)/clock_trim.odb $(VOTER)/final.def
	$(MAKE) check-flat-timing FLAT=$(FLAT_ROUTED) \
	  FLAT_NETLISTS="$(TOP)/clock_trim.v $(VOTER)/final.v" \
	  FLAT_TOP_SPEF_slow=$(TOP)/clock_trim_slow.spef FLAT_TOP_SPEF_fast=$(TOP)/clock_trim_fast.spef \
	  FLAT_VOTER_SPEF_slow=$(VOTER)/final_slow.spef FLAT_VOTER_SPEF_fast=$(VOTER)/final_fast.spef

# static drop of each partition instance as fed through the top's grid
# The top's drop at the partition's pins and the partition's own drop come from the two sign-off runs,
# at the measured power, and add. They are held at 1.25 times that power to the specification's 24 mV.
# The drop analysis runs at the typical corner, whose supply is 1.2 V.
IR_TOP_RUN ?= $(SIGNOFF_RUNS)/cdm_top_3bin
IR_VOTER_RUN ?= $(SIGNOFF_RUNS)/cdm_voter_3bin
check-ir-sum:
	python3 scripts/ir_sum.py --top-ir $(IR_TOP_RUN)/ir --partition-ir $(IR_VOTER_RUN)/ir \
	  --top-netlist $(IR_TOP_RUN)/layout/final.v --partition cdm_voter \
	  --rail VDD=1.2 --rail VSS=0 --scale 1.25 --limit-mv 24
