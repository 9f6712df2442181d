# partition cdm_voter
VOTER := $(BUILD)/cdm_voter
VOTER_DESIGN := designs/cdm_voter.json
VOTER_RTL ?= $(call design_files,$(VOTER_DESIGN))
VOTER_SDC := constraints/cdm_voter.func.sdc
VOTER_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
VOTER_SCRIPTS := flow/voter

# what every layout stage reads
export FLOW_DIR := $(VOTER)
export FLOW_SDC := $(VOTER_SDC)
export CELL_LEF TECH_LEF CELL_LIB_SLOW
export MACRO_LEFS := $(call sram_lef,$(VOTER_MACROS))
export MACRO_LIBS := $(call sram_lib_slow,$(VOTER_MACROS))
voter_pnr = mkdir -p $(VOTER)/reports && $(call run_pnr,$(VOTER_SCRIPTS)/$(1).tcl,$(VOTER)/logs/$(1).log)
voter_stage_inputs = $(call sums,$(VOTER_SCRIPTS)/$(1).tcl $(VOTER_SCRIPTS)/libraries.tcl $(VOTER_SDC) $(2))

.PHONY: voter-synth voter-floorplan voter-scan voter-grid voter-global-placement voter-stitch voter-place voter-picture \
	voter-ci-flow voter-equivalence voter-check-floorplan

voter-synth: $(VOTER)/synth/synth.v
voter-floorplan: $(VOTER)/floorplan.odb
voter-scan: $(VOTER)/scan.odb
voter-grid: $(VOTER)/grid.odb
voter-global-placement: $(VOTER)/global_placement.odb
voter-stitch: $(VOTER)/stitch.odb
voter-place: $(VOTER)/detailed_placement.odb voter-picture
voter-picture: runs/cdm_voter_placed.png
voter-ci-flow: voter-stitch

# the placed database that the top's views of the partition are made from
VOTER_VIEW_DB ?= $(VOTER)/detailed_placement.odb

# synthesis
$(VOTER)/synth/synth.v: $(call sums,$(VOTER_RTL) $(VOTER_SDC) tools/synth.tcl)
	rm -rf $(VOTER)/synth
	$(call run_synthesis,cdm_voter,$(VOTER)/synth,$(VOTER_RTL),$(VOTER_SDC),$(MACRO_LIBS))
	grep "^cells" $(VOTER)/synth/synth.log

# layout stages, each from the database of the one before
$(VOTER)/floorplan.odb: $(call voter_stage_inputs,floorplan,$(VOTER)/synth/synth.v)
	$(call voter_pnr,floorplan)

$(VOTER)/scan.odb: $(call voter_stage_inputs,scan,$(VOTER)/floorplan.odb)
	$(call voter_pnr,scan)

$(VOTER)/grid.odb: $(call voter_stage_inputs,grid,$(VOTER)/scan.odb)
	$(call voter_pnr,grid)

$(VOTER)/global_placement.odb: $(call voter_stage_inputs,global_placement,$(VOTER)/grid.odb)
	$(call voter_pnr,global_placement)

$(VOTER)/stitch.odb: $(call voter_stage_inputs,stitch,$(VOTER)/global_placement.odb)
	$(call voter_pnr,stitch)

$(VOTER)/detailed_placement.odb: $(call voter_stage_inputs,detailed_placement,$(VOTER)/stitch.odb)
	$(call voter_pnr,detailed_placement)

# picture of the placed layout
runs/cdm_voter_placed.png: $(call sums,$(VOTER_SCRIPTS)/picture.tcl $(VOTER)/detailed_placement.odb)
	$(call run_picture,$(VOTER_SCRIPTS)/picture.tcl,$(VOTER)/logs/picture.log)

# equivalence of the last netlist of the CI flow with the RTL, scan outputs aside
$(VOTER)/reference.v: $(call sums,$(VOTER_RTL) tools/tools.mk)
	mkdir -p $(VOTER)
	$(call run_reference,cdm_voter,$@,$(VOTER_RTL),$(MACRO_LIBS),scan_out)

voter-equivalence: $(VOTER)/reference.v $(VOTER)/stitch.odb
	$(call run_equivalence,$(VOTER)/equivalence,cdm_voter,$(VOTER)/reference.v,$(VOTER)/stitch.v,clk_pix,scan_en: 0,$(MACRO_LIBS),scan_out)

# floorplan and scan targets, on a placed database
VOTER_CHECKED ?= detailed_placement
voter-check-floorplan: export CHECKED_DEF = $(VOTER)/$(VOTER_CHECKED).def
voter-check-floorplan: $(VOTER)/$(VOTER_CHECKED).odb
	$(call run_pnr,scripts/check_floorplan.tcl,$(VOTER)/logs/check_floorplan_$(VOTER_CHECKED).log)
	grep -E "^(pass|FAIL|[0-9]+ checks)" $(VOTER)/logs/check_floorplan_$(VOTER_CHECKED).log
