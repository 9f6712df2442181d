# top level cdm_top, with the partition hardened
TOP := $(BUILD)/cdm_top
TOP_DESIGN := designs/cdm_top.json
TOP_SCRIPTS := flow/top
TOP_FUNC_SDC := constraints/cdm_top.func.sdc
TOP_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
TOP_VIEWS := $(TOP)/views
TOP_NETLIST := $(TOP)/synth/synth.v

# the partition's own RTL stays out of the top's synthesis, which reads its timing view instead
TOP_RTL = $(filter-out rtl/cdm_voter.sv rtl/voter_%.sv,$(call design_files,$(TOP_DESIGN)))

# partition views come from its placed database
VOTER_VIEW_DB ?= $(VOTER)/dpl.odb
CELL_LIB_TYP := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_lib_typ = $(foreach macro,$(1),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
view_libs_slow = $(CELL_LIB_SLOW) $(call sram_lib_slow,$(VOTER_MACROS))
view_libs_typ = $(CELL_LIB_TYP) $(call sram_lib_typ,$(VOTER_MACROS))
view_libs_fast = $(CELL_LIB_FAST) $(call sram_lib_fast,$(VOTER_MACROS))

# what every layout stage of the top reads
FLOW_HOME ?= /opt/orfs/flow
export TOP_RESULTS := $(TOP)
export TOP_NETLIST
export TOP_SDC := $(TOP_FUNC_SDC)
export TOP_VIEWS
export TOP_RC := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
export TOP_LIBS := $(CELL_LIB_SLOW) $(call sram_lib_slow,$(TOP_MACROS)) $(TOP_VIEWS)/cdm_voter_slow.lib
export TOP_MACRO_LEFS := $(call sram_lef,$(TOP_MACROS)) $(TOP_VIEWS)/cdm_voter.lef
export TOP_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
	sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
top_stage_inputs = $(call sums,$(TOP_SCRIPTS)/$(1).tcl $(TOP_SCRIPTS)/load.tcl $(TOP_FUNC_SDC) $(2))

.PHONY: top-views top-synth top-floorplan top-scan top-grid top-gpl top-place top-picture

top-views: $(TOP_VIEWS)/cdm_voter_slow.lib $(TOP_VIEWS)/cdm_voter_typ.lib $(TOP_VIEWS)/cdm_voter_fast.lib
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP)/floorplan.odb
top-scan: $(TOP)/scan.odb
top-grid: $(TOP)/grid.odb
top-gpl: $(TOP)/gpl.odb
top-place: $(TOP)/dpl.odb top-picture
top-picture: runs/cdm_top_placed.png

# partition abstract and timing views, one corner a session
$(TOP_VIEWS)/cdm_voter_%.lib: export VIEW_CORNER = $*
$(TOP_VIEWS)/cdm_voter_%.lib: export VIEW_LIBS = $(view_libs_$*)
$(TOP_VIEWS)/cdm_voter_%.lib: export VIEW_DB = $(VOTER_VIEW_DB)
$(TOP_VIEWS)/cdm_voter_%.lib: export VIEW_SDC = $(VOTER_SDC)
$(TOP_VIEWS)/cdm_voter_%.lib: $(call sums,$(TOP_SCRIPTS)/views.tcl $(VOTER_SDC) $(VOTER_VIEW_DB))
	$(call run_pnr,$(TOP_SCRIPTS)/views.tcl,$(TOP)/logs/views_$*.log)
$(TOP_VIEWS)/cdm_voter.lef: $(TOP_VIEWS)/cdm_voter_slow.lib

# synthesis of the top's own logic
$(TOP_NETLIST): $(call sums,$(TOP_RTL) $(TOP_FUNC_SDC) tools/synth.tcl $(TOP_VIEWS)/cdm_voter_slow.lib)
	rm -rf $(TOP)/synth
	$(call run_synthesis,cdm_top,$(TOP)/synth,$(TOP_RTL),$(TOP_FUNC_SDC),$(call sram_lib_slow,$(TOP_MACROS)) $(TOP_VIEWS)/cdm_voter_slow.lib)
	grep -A3 "^FLOW-040\|cells" $(TOP)/synth/synth.log | tail -5

# layout stages, each from the database of the one before
$(TOP)/floorplan.odb: $(call top_stage_inputs,floorplan,$(TOP_NETLIST) $(TOP_VIEWS)/cdm_voter.lef)
	$(call run_pnr,$(TOP_SCRIPTS)/floorplan.tcl,$(TOP)/logs/floorplan.log)

$(TOP)/scan.odb: $(call top_stage_inputs,scan,$(TOP)/floorplan.odb)
	$(call run_pnr,$(TOP_SCRIPTS)/scan.tcl,$(TOP)/logs/scan.log)

$(TOP)/grid.odb: $(call top_stage_inputs,grid,$(TOP)/scan.odb)
	$(call run_pnr,$(TOP_SCRIPTS)/grid.tcl,$(TOP)/logs/grid.log)

$(TOP)/gpl.odb: $(call top_stage_inputs,gpl,$(TOP)/grid.odb)
	$(call run_pnr,$(TOP_SCRIPTS)/gpl.tcl,$(TOP)/logs/gpl.log)

$(TOP)/dpl.odb: $(call top_stage_inputs,dpl,$(TOP)/gpl.odb)
	$(call run_pnr,$(TOP_SCRIPTS)/dpl.tcl,$(TOP)/logs/dpl.log)
	grep -A2 "^worst slack\|^tns\|^Design area" $(TOP)/logs/dpl.log

# picture of the placed top
runs/cdm_top_placed.png: export PICTURE_DEF = $(TOP)/dpl.def
runs/cdm_top_placed.png: export PICTURE_FILE = $@
runs/cdm_top_placed.png: $(call sums,$(TOP_SCRIPTS)/picture.tcl $(TOP)/dpl.odb)
	$(call run_picture,$(TOP_SCRIPTS)/picture.tcl,$(TOP)/logs/picture.log)
