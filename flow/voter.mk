# partition cdm_voter
VOTER := $(BUILD)/cdm_voter_3bin
VOTER_DESIGN := designs/cdm_voter_3bin.json
VOTER_CONFIG := signoff/cdm_voter_3bin.toml
VOTER_RTL ?= $(call design_files,$(VOTER_DESIGN))
VOTER_DEFINES ?= $(call design_defines,$(VOTER_DESIGN))
VOTER_SDC := constraints/cdm_voter.func.sdc
VOTER_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
VOTER_SCRIPTS := flow/voter
VOTER_PLACED_PICTURE := runs/cdm_voter_3bin_placed.png

# what every layout stage reads
export FLOW_DIR := $(VOTER)
export FLOW_SDC := $(VOTER_SDC)
export CELL_LEF TECH_LEF CELL_LIB_SLOW
export MACRO_LEFS := $(call sram_lef,$(VOTER_MACROS))
export MACRO_LIBS := $(call sram_lib_slow,$(VOTER_MACROS))

# After placement the SRAMs are timed by the kit's own views. The flow's copy of the offset table's gives
# the capacitance limit of its read data in farads, which no driver meets, and differs in nothing else.
kit_sram_lib = $(foreach macro,$(1),$(SRAM_DIR)/lib/$(macro)_$(2).lib)
export CELL_LIB_FAST
export SRAM_LIBS_SLOW := $(call kit_sram_lib,$(VOTER_MACROS),slow_1p08V_125C)
export SRAM_LIBS_FAST := $(call kit_sram_lib,$(VOTER_MACROS),fast_1p32V_m55C)
export PLATFORM_RC := $(PLATFORM)/setRC.tcl
export RCX_RULES := $(PLATFORM)/rcx_patterns.rules
voter_pnr = mkdir -p $(VOTER)/reports && $(call run_pnr,$(VOTER_SCRIPTS)/$(1).tcl,$(VOTER)/logs/$(1).log)
voter_stage_inputs = $(call sums,$(VOTER_SCRIPTS)/$(1).tcl $(VOTER_SCRIPTS)/libraries.tcl $(VOTER_SDC) $(2))

.PHONY: voter-synth voter-floorplan voter-scan voter-grid voter-global-placement voter-stitch voter-place voter-picture \
	voter-ci-flow voter-equivalence voter-check-floorplan voter-clock-tree voter-global-route voter-detailed-route \
	voter-final voter-gds voter-views voter-routed-picture voter-route voter-signoff

voter-synth: $(VOTER)/synth/synth.v
voter-floorplan: $(VOTER)/floorplan.odb
voter-scan: $(VOTER)/scan.odb
voter-grid: $(VOTER)/grid.odb
voter-global-placement: $(VOTER)/global_placement.odb
voter-stitch: $(VOTER)/stitch.odb
voter-place: $(VOTER)/detailed_placement.odb voter-picture
voter-picture: $(VOTER_PLACED_PICTURE)
voter-ci-flow: voter-stitch

# the placed database that the top's views of the partition are made from
VOTER_VIEW_DB ?= $(VOTER)/detailed_placement.odb

# synthesis
$(VOTER)/synth/synth.v: $(call sums,$(VOTER_DESIGN) $(VOTER_RTL) $(VOTER_SDC) tools/synth.tcl)
	rm -rf $(VOTER)/synth
	$(call run_synthesis,cdm_voter,$(VOTER)/synth,$(VOTER_RTL),$(VOTER_SDC),$(MACRO_LIBS),$(VOTER_DEFINES))
	grep "^cells" $(VOTER)/synth/synth.log

# layout stages, each from the database of the one before
$(VOTER)/floorplan.odb: $(call voter_stage_inputs,floorplan,$(VOTER)/synth/synth.v)
	$(call voter_pnr,floorplan)

$(VOTER)/scan.odb: $(call voter_stage_inputs,scan,flow/scan_flops.tcl $(VOTER)/floorplan.odb)
	$(call voter_pnr,scan)

$(VOTER)/grid.odb: $(call voter_stage_inputs,grid,$(VOTER)/scan.odb)
	$(call voter_pnr,grid)

$(VOTER)/global_placement.odb: $(call voter_stage_inputs,global_placement,$(VOTER)/grid.odb)
	$(call voter_pnr,global_placement)

$(VOTER)/stitch.odb: $(call voter_stage_inputs,stitch,$(VOTER)/global_placement.odb)
	$(call voter_pnr,stitch)

$(VOTER)/detailed_placement.odb: $(call voter_stage_inputs,detailed_placement,$(VOTER)/stitch.odb)
	$(call voter_pnr,detailed_placement)

# stages after placement, timed at the slow and the fast corner
voter_routed_inputs = $(call voter_stage_inputs,$(1),$(VOTER_SCRIPTS)/corners.tcl $(VOTER_SCRIPTS)/settings.tcl \
	flow/stage_timing.tcl $(2))
voter_figures = grep -E "^(worst slack|tns|Design area|antenna|router)" $(VOTER)/logs/$(1).log

$(VOTER)/clock_tree.odb: $(call voter_routed_inputs,clock_tree,$(VOTER_SCRIPTS)/clock_window.tcl $(VOTER)/detailed_placement.odb)
	$(call voter_pnr,clock_tree)
	$(call voter_figures,clock_tree)

$(VOTER)/global_route.odb: $(call voter_routed_inputs,global_route,$(VOTER)/clock_tree.odb)
	$(call voter_pnr,global_route)
	$(call voter_figures,global_route)

$(VOTER)/detailed_route.odb: $(call voter_routed_inputs,detailed_route,tools/routed_repair.tcl flow/corner_parasitics.tcl \
	  flow/extract.tcl $(VOTER_SCRIPTS)/clock_window.tcl $(VOTER)/global_route.odb)
	$(call voter_pnr,detailed_route)
	$(call voter_figures,detailed_route)

# fill, the final database, its netlist and its parasitics
$(VOTER)/final.def: $(call voter_routed_inputs,final,tools/routed_repair.tcl flow/corner_parasitics.tcl flow/extract.tcl \
	  $(VOTER_SCRIPTS)/clock_window.tcl $(VOTER)/detailed_route.odb)
	$(call voter_pnr,final)
	$(call voter_figures,final)
$(VOTER)/final.odb $(VOTER)/final.v $(VOTER)/clock_window.txt: $(VOTER)/final.def

# layout by KLayout from the final DEF, with the cells' own layouts merged in
# $(call run_gds,DEF,GDS,TOP,BLOCKS,LEFS,CELLS,LOG)
run_gds = klayout -b -zz -r flow/gds.py -rd def_file=$(1) -rd gds_file=$(2) -rd top=$(3) -rd blocks="$(4)" \
	  -rd tech=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map -rd lefs="$(5)" -rd cells="$(6)" \
	  > $(7) 2>&1 || { tail -20 $(7); exit 1; }; \
	tail -3 $(7)
VOTER_GDS_CELLS := $(PLATFORM)/gds/sg13g2_stdcell.gds \
	$(foreach macro,$(VOTER_MACROS),$(firstword $(wildcard $(PLATFORM)/gds/$(macro).gds) $(SRAM_DIR)/gds/$(macro).gds))
$(VOTER)/final.gds: $(call sums,flow/gds.py $(VOTER)/final.def)
	$(call run_gds,$(VOTER)/final.def,$@,cdm_voter,,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),$(VOTER_GDS_CELLS), \
	  $(VOTER)/logs/gds.log)

# abstract, timing views and parasitics of the routed partition, one corner a session
# The views and the hand-off read the final results in VOTER_FINAL, which may name another build's
# folder to take its results as they stand.
VOTER_FINAL ?= $(VOTER)
VOTER_VIEWS := $(VOTER)/views
voter_view_libs_slow = $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)
voter_view_libs_typ = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(call kit_sram_lib,$(VOTER_MACROS),typ_1p20V_25C)
voter_view_libs_fast = $(CELL_LIB_FAST) $(SRAM_LIBS_FAST)

# $(call run_views,CELL,CORNER,DATABASE,SDC,LIBS,FOLDER,RCX_RULES,LOG,LEFS), without RCX_RULES for a placed
# database
run_views = export VIEW_CELL=$(1) VIEW_CORNER=$(2) VIEW_DB=$(3) VIEW_SDC=$(4) VIEW_LIBS="$(5)" VIEW_DIR=$(6) \
	VIEW_RC=$(PLATFORM)/setRC.tcl VIEW_RCX_RULES=$(7) VIEW_LEFS="$(9)" && $(call run_pnr,flow/views.tcl,$(8))

# The partition holds nothing on TopMetal1 but its supply straps, so the top may route across it there.
VIEW_OPEN_LAYERS := TopMetal1
$(VOTER_VIEWS)/cdm_voter_%.lib: export VIEW_OPEN_LAYERS := $(VIEW_OPEN_LAYERS)
$(VOTER_VIEWS)/cdm_voter_%.lib: $(call sums,flow/views.tcl flow/corner_parasitics.tcl flow/extract.tcl $(VOTER_SDC) \
	  $(VOTER_FINAL)/final.def)
	$(call run_views,cdm_voter,$*,$(VOTER_FINAL)/final.odb,$(VOTER_SDC),$(voter_view_libs_$*),$(VOTER_VIEWS),$(RCX_RULES), \
	  $(VOTER)/logs/views_$*.log,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))
$(VOTER_VIEWS)/cdm_voter.lef: $(VOTER_VIEWS)/cdm_voter_slow.lib
$(foreach corner,slow typ fast,$(VOTER_VIEWS)/cdm_voter_$(corner).spef): $(VOTER_VIEWS)/%.spef: $(VOTER_VIEWS)/%.lib

# picture of the routed layout
VOTER_ROUTED_PICTURE := runs/cdm_voter_3bin_routed.png
$(VOTER_ROUTED_PICTURE): export PICTURE_FILE = $@
$(VOTER_ROUTED_PICTURE): $(call sums,$(VOTER_SCRIPTS)/routed_picture.tcl $(VOTER)/final.def)
	$(call run_picture,$(VOTER_SCRIPTS)/routed_picture.tcl,$(VOTER)/logs/routed_picture.log)

voter-clock-tree: $(VOTER)/clock_tree.odb
voter-global-route: $(VOTER)/global_route.odb
voter-detailed-route: $(VOTER)/detailed_route.odb
voter-final: $(VOTER)/final.def
voter-gds: $(VOTER)/final.gds
voter-views: $(foreach corner,fast typ slow,$(VOTER_VIEWS)/cdm_voter_$(corner).lib $(VOTER_VIEWS)/cdm_voter_$(corner).spef) \
	$(VOTER_VIEWS)/cdm_voter.lef
voter-routed-picture: $(VOTER_ROUTED_PICTURE)
voter-route: voter-final voter-gds voter-views voter-routed-picture

# whole sign-off of the partition, which takes 20 to 60 minutes; VOTER_SIGNOFF_FLAGS=--record renews
# runs/signoff.csv after a change that moves the figures
VOTER_SIGNOFF_FLAGS ?=
voter-signoff: voter-route
	$(SIGNOFF) run $(VOTER_CONFIG) -j 4 $(VOTER_SIGNOFF_FLAGS) > $(VOTER)/logs/signoff.log 2>&1; \
	  status=$$?; tail -60 $(VOTER)/logs/signoff.log; exit $$status

# picture of the placed layout
$(VOTER_PLACED_PICTURE): export PICTURE_FILE = $@
$(VOTER_PLACED_PICTURE): $(call sums,$(VOTER_SCRIPTS)/picture.tcl $(VOTER)/detailed_placement.odb)
	$(call run_picture,$(VOTER_SCRIPTS)/picture.tcl,$(VOTER)/logs/picture.log)

# equivalence of the last netlist of the CI flow with the RTL, scan outputs aside
$(VOTER)/reference.v: $(call sums,$(VOTER_DESIGN) $(VOTER_RTL) tools/tools.mk)
	mkdir -p $(VOTER)
	$(call run_reference,cdm_voter,$@,$(VOTER_RTL),$(MACRO_LIBS),scan_out,$(VOTER_DEFINES))

voter-equivalence: $(VOTER)/reference.v $(VOTER)/stitch.odb
	$(call run_equivalence,$(VOTER)/equivalence,cdm_voter,$(VOTER)/reference.v,$(VOTER)/stitch.v,clk_pix,scan_en: 0,$(MACRO_LIBS),scan_out)

# floorplan and scan targets, on a placed database
VOTER_CHECKED ?= detailed_placement
voter-check-floorplan: export CHECKED_DEF = $(VOTER)/$(VOTER_CHECKED).def
voter-check-floorplan: $(VOTER)/$(VOTER_CHECKED).odb
	$(call run_pnr,scripts/check_floorplan.tcl,$(VOTER)/logs/check_floorplan_$(VOTER_CHECKED).log)
	grep -E "^(pass|FAIL|[0-9]+ checks)" $(VOTER)/logs/check_floorplan_$(VOTER_CHECKED).log
