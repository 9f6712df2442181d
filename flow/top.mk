# top level cdm_top, with the partition hardened
TOP := $(BUILD)/cdm_top_3bin
TOP_DESIGN := designs/cdm_top_3bin.json
TOP_CONFIG := signoff/cdm_top_3bin.toml
TOP_DEFINES ?= $(call design_defines,$(TOP_DESIGN))
TOP_SCRIPTS := flow/top
TOP_FUNC_SDC := constraints/cdm_top.func.sdc
TOP_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
TOP_VIEWS := $(TOP)/views
TOP_PLACED_PICTURE := runs/cdm_top_3bin_placed.png
TOP_ROUTED_PICTURE := runs/cdm_top_3bin_routed.png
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
export TOP_SHIFT_SDC := constraints/cdm_top.shift.sdc
export TOP_VIEWS
export TOP_RC := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
export TOP_RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
export TOP_LIBS := $(CELL_LIB_SLOW) $(call sram_lib_slow,$(TOP_MACROS)) $(TOP_VIEWS)/cdm_voter_slow.lib
export TOP_LIBS_TYP := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(call sram_lib_typ,$(TOP_MACROS)) \
	$(TOP_VIEWS)/cdm_voter_typ.lib
export TOP_LIBS_FAST := $(CELL_LIB_FAST) $(call sram_lib_fast,$(TOP_MACROS)) $(TOP_VIEWS)/cdm_voter_fast.lib
export TOP_MACRO_LEFS := $(call sram_lef,$(TOP_MACROS)) $(TOP_VIEWS)/cdm_voter.lef
export TOP_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
	sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
top_stage_inputs = $(call sums,$(TOP_SCRIPTS)/$(1).tcl $(TOP_SCRIPTS)/load.tcl $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(2))
top_routed_inputs = $(call top_stage_inputs,$(1),$(TOP_SCRIPTS)/corners.tcl $(TOP_SCRIPTS)/settings.tcl flow/stage_timing.tcl \
	$(TOP_VIEWS)/cdm_voter_typ.lib $(TOP_VIEWS)/cdm_voter_fast.lib $(2))
top_figures = grep -E "^(worst slack|tns|Design area|mean register|port registers|antenna|router|wiring|overflow|partition pins)" \
	$(TOP)/logs/$(1).log

.PHONY: top-views top-synth top-floorplan top-scan top-grid top-regions top-gpl top-place top-picture

top-views: $(TOP_VIEWS)/cdm_voter_slow.lib $(TOP_VIEWS)/cdm_voter_typ.lib $(TOP_VIEWS)/cdm_voter_fast.lib
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP)/floorplan.odb
top-scan: $(TOP)/scan.odb
top-grid: $(TOP)/grid.odb
top-regions: $(TOP)/regions.odb
top-gpl: $(TOP)/gpl.odb
top-place: $(TOP)/dpl.odb top-picture
top-picture: $(TOP_PLACED_PICTURE)

# partition abstract and timing views, one corner a session
# The routed partition's own views are taken once they exist; until then they are written here from its
# placed database.
ROUTED_VOTER_VIEWS := $(VOTER)/views

# Content sums of the partition's own results, taken as they stand, so that no target of the top remakes
# the partition's flow.
partition_sums = $(patsubst $(VOTER)/%,$(TOP)/partition_sums/%.md5,$(1))
$(TOP)/partition_sums/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(VOTER)/$* | cmp -s - $@ || md5sum $(VOTER)/$* > $@
.SECONDARY: $(call partition_sums,$(foreach corner,slow typ fast,$(ROUTED_VOTER_VIEWS)/cdm_voter_$(corner).lib) \
	$(ROUTED_VOTER_VIEWS)/cdm_voter.lef $(VOTER)/final.gds $(VOTER)/clock_window.txt)

ifneq ($(wildcard $(ROUTED_VOTER_VIEWS)/cdm_voter_slow.lib),)
$(TOP_VIEWS)/cdm_voter_%.lib: $(call partition_sums,$(ROUTED_VOTER_VIEWS)/cdm_voter_%.lib $(ROUTED_VOTER_VIEWS)/cdm_voter.lef)
	mkdir -p $(TOP_VIEWS)
	cp $(ROUTED_VOTER_VIEWS)/cdm_voter_$*.lib $(ROUTED_VOTER_VIEWS)/cdm_voter_$*.sdc $(TOP_VIEWS)/
	cp $(ROUTED_VOTER_VIEWS)/cdm_voter.lef $(TOP_VIEWS)/
else
$(TOP_VIEWS)/cdm_voter_%.lib: export VIEW_OPEN_LAYERS := $(VIEW_OPEN_LAYERS)
$(TOP_VIEWS)/cdm_voter_%.lib: $(call sums,flow/views.tcl $(VOTER_SDC) $(VOTER_VIEW_DB))
	$(call run_views,cdm_voter,$*,$(VOTER_VIEW_DB),$(VOTER_SDC),$(view_libs_$*),$(TOP_VIEWS),,$(TOP)/logs/views_$*.log)
endif
$(TOP_VIEWS)/cdm_voter.lef: $(TOP_VIEWS)/cdm_voter_slow.lib

# synthesis of the top's own logic
$(TOP_NETLIST): $(call sums,$(TOP_DESIGN) $(TOP_RTL) $(TOP_FUNC_SDC) tools/synth.tcl $(TOP_VIEWS)/cdm_voter_slow.lib)
	rm -rf $(TOP)/synth
	$(call run_synthesis,cdm_top,$(TOP)/synth,$(TOP_RTL),$(TOP_FUNC_SDC),$(call sram_lib_slow,$(TOP_MACROS)) $(TOP_VIEWS)/cdm_voter_slow.lib,$(TOP_DEFINES))
	grep -A3 "^FLOW-040\|cells" $(TOP)/synth/synth.log | tail -5

# layout stages, each from the database of the one before
$(TOP)/floorplan.odb: $(call top_stage_inputs,floorplan,$(TOP_NETLIST) $(TOP_VIEWS)/cdm_voter.lef)
	$(call run_pnr,$(TOP_SCRIPTS)/floorplan.tcl,$(TOP)/logs/floorplan.log)

$(TOP)/scan.odb: $(call top_stage_inputs,scan,flow/scan_flops.tcl $(TOP)/floorplan.odb)
	$(call run_pnr,$(TOP_SCRIPTS)/scan.tcl,$(TOP)/logs/scan.log)

$(TOP)/grid.odb: $(call top_stage_inputs,grid,$(TOP)/scan.odb)
	$(call run_pnr,$(TOP_SCRIPTS)/grid.tcl,$(TOP)/logs/grid.log)

$(TOP)/regions.odb: $(call top_stage_inputs,regions,$(TOP)/grid.odb)
	$(call run_pnr,$(TOP_SCRIPTS)/regions.tcl,$(TOP)/logs/regions.log)
	grep "^region" $(TOP)/logs/regions.log

$(TOP)/gpl.odb: $(call top_stage_inputs,gpl,$(TOP_SCRIPTS)/reset_tree.tcl $(TOP)/regions.odb)
	$(call run_pnr,$(TOP_SCRIPTS)/gpl.tcl,$(TOP)/logs/gpl.log)

$(TOP)/dpl.odb: $(call top_stage_inputs,dpl,$(TOP)/gpl.odb)
	$(call run_pnr,$(TOP_SCRIPTS)/dpl.tcl,$(TOP)/logs/dpl.log)
	grep -A2 "^worst slack\|^tns\|^Design area" $(TOP)/logs/dpl.log

# picture of the placed top
$(TOP_PLACED_PICTURE): export PICTURE_DEF = $(TOP)/dpl.def
$(TOP_PLACED_PICTURE): export PICTURE_FILE = $@
$(TOP_PLACED_PICTURE): $(call sums,$(TOP_SCRIPTS)/picture.tcl $(TOP)/dpl.odb)
	$(call run_picture,$(TOP_SCRIPTS)/picture.tcl,$(TOP)/logs/picture.log)

# stages after placement, timed at the slow and the fast corner
.PHONY: top-clock-tree top-global-route top-detailed-route top-clock-trim top-routed-repair top-antenna-eco top-final top-gds top-routed-picture top-route top-signoff

top-clock-tree: $(TOP)/clock_tree.odb
top-global-route: $(TOP)/global_route.odb
top-detailed-route: $(TOP)/detailed_route.odb
top-clock-trim: $(TOP)/clock_trim.odb
top-routed-repair: $(TOP)/routed_repair.odb
top-antenna-eco: $(TOP)/antenna_eco.odb
top-final: $(TOP)/final.def

$(TOP)/clock_tree.odb: $(call top_routed_inputs,clock_tree,$(TOP_SCRIPTS)/routed_edits.tcl $(TOP)/dpl.odb)
	$(call run_pnr,$(TOP_SCRIPTS)/clock_tree.tcl,$(TOP)/logs/clock_tree.log)
	$(call top_figures,clock_tree)

$(TOP)/global_route.odb: $(call top_routed_inputs,global_route,tools/net_layers.tcl $(TOP)/clock_tree.odb)
	$(call run_pnr,$(TOP_SCRIPTS)/global_route.tcl,$(TOP)/logs/global_route.log)
	$(call top_figures,global_route)

# detailed routing may take more threads where the machine has them free
# expanded at once, since the rule's own THREADS would otherwise refer to itself
ifndef TOP_ROUTE_THREADS
TOP_ROUTE_THREADS := $(THREADS)
endif
$(TOP)/detailed_route.odb: private THREADS = $(TOP_ROUTE_THREADS)
$(TOP)/detailed_route.odb: $(call top_routed_inputs,detailed_route,$(TOP)/global_route.odb)
	$(call run_pnr,$(TOP_SCRIPTS)/detailed_route.tcl,$(TOP)/logs/detailed_route.log)
	$(call top_figures,detailed_route)

# the pixel clock balanced on the extracted wires, with the partition's own clock window
TOP_CORNER_PARASITICS := flow/corner_parasitics.tcl flow/extract.tcl
$(TOP)/clock_trim.odb: private THREADS = $(TOP_ROUTE_THREADS)
$(TOP)/clock_trim.odb: export TOP_PARTITION_CLOCK_WINDOW = $(VOTER)/clock_window.txt
$(TOP)/clock_trim.odb: $(call top_routed_inputs,clock_trim,$(TOP_SCRIPTS)/routed_stage.tcl $(TOP_SCRIPTS)/routed_edits.tcl \
	  tools/routed_repair.tcl $(TOP_CORNER_PARASITICS) $(TOP)/detailed_route.odb) $(call partition_sums,$(VOTER)/clock_window.txt)
	$(call run_pnr,$(TOP_SCRIPTS)/clock_trim.tcl,$(TOP)/logs/clock_trim.log)
	$(call top_figures,clock_trim)
	grep -E "^(round|clock groups|partition clock pin)" $(TOP)/logs/clock_trim.log
$(TOP)/clock_trim.v: $(TOP)/clock_trim.odb

# the last setup misses on the extracted wires, repaired on the routed database (a scripted ECO)
$(TOP)/routed_repair.odb: private THREADS = $(TOP_ROUTE_THREADS)
$(TOP)/routed_repair.odb: $(call top_routed_inputs,routed_repair,$(TOP_SCRIPTS)/routed_stage.tcl $(TOP_SCRIPTS)/routed_edits.tcl \
	  tools/routed_repair.tcl tools/net_layers.tcl $(TOP_CORNER_PARASITICS) $(TOP)/clock_trim.odb)
	$(call run_pnr,$(TOP_SCRIPTS)/routed_repair.tcl,$(TOP)/logs/routed_repair.log)
	$(call top_figures,routed_repair)

# partition pins that OpenROAD's antenna checker fails, and a buffer at each of them, routed on the database
$(TOP)/routed_repair.def: $(TOP)/routed_repair.odb
$(TOP)/partition_antennas.txt: export ANTENNA_DEF = $(TOP)/routed_repair.def
$(TOP)/partition_antennas.txt: export ANTENNA_PINS = $@
$(TOP)/partition_antennas.txt: export ANTENNA_PARTITION = cdm_voter
$(TOP)/partition_antennas.txt: $(call sums,$(TOP_SCRIPTS)/partition_antennas.tcl $(TOP)/routed_repair.def)
	$(call run_layout_check,$(TOP_SCRIPTS)/partition_antennas.tcl,$(TOP)/logs/partition_antennas.log)
	grep -E "^(antenna violations|partition pins)" $(TOP)/logs/partition_antennas.log

$(TOP)/antenna_eco.odb: private THREADS = $(TOP_ROUTE_THREADS)
$(TOP)/antenna_eco.odb: export ANTENNA_PINS = $(TOP)/partition_antennas.txt
$(TOP)/antenna_eco.odb: $(call top_routed_inputs,antenna_eco,$(TOP_SCRIPTS)/routed_stage.tcl $(TOP_CORNER_PARASITICS) \
	  $(TOP)/routed_repair.odb $(TOP)/partition_antennas.txt)
	$(call run_pnr,$(TOP_SCRIPTS)/antenna_eco.tcl,$(TOP)/logs/antenna_eco.log)
	$(call top_figures,antenna_eco)

$(TOP)/final.def: $(call top_routed_inputs,final,tools/routed_repair.tcl $(TOP_CORNER_PARASITICS) $(TOP)/antenna_eco.odb)
	$(call run_pnr,$(TOP_SCRIPTS)/final.tcl,$(TOP)/logs/final.log)
	$(call top_figures,final)
$(TOP)/final.odb $(TOP)/final.v: $(TOP)/final.def

# layout by KLayout from the final DEF, with the cells', memories' and partition's own layouts merged in
TOP_GDS_CELLS = $(PLATFORM)/gds/sg13g2_stdcell.gds \
	$(foreach macro,$(TOP_MACROS),$(firstword $(wildcard $(PLATFORM)/gds/$(macro).gds) $(SRAM_DIR)/gds/$(macro).gds)) \
	$(VOTER)/final.gds
$(TOP)/final.gds: $(call sums,flow/gds.py $(TOP)/final.def) $(call partition_sums,$(VOTER)/final.gds)
	$(call run_gds,$(TOP)/final.def,$@,cdm_top,cdm_voter,$(TECH_LEF) $(CELL_LEF) $(TOP_MACRO_LEFS),$(TOP_GDS_CELLS), \
	  $(TOP)/logs/gds.log)

# picture of the routed top
$(TOP_ROUTED_PICTURE): export PICTURE_DEF = $(TOP)/final.def
$(TOP_ROUTED_PICTURE): export PICTURE_FILE = $@
$(TOP_ROUTED_PICTURE): $(call sums,$(TOP_SCRIPTS)/routed_picture.tcl $(TOP)/final.def)
	$(call run_picture,$(TOP_SCRIPTS)/routed_picture.tcl,$(TOP)/logs/routed_picture.log)

top-gds: $(TOP)/final.gds
top-routed-picture: $(TOP_ROUTED_PICTURE)
top-route: top-final top-gds top-routed-picture

# whole sign-off of the top, after the partition's own; it takes about half an hour
# TOP_SIGNOFF_FLAGS=--record renews the top's figures in runs/signoff.csv
TOP_SIGNOFF_FLAGS ?=
top-signoff: top-route top-views
	$(SIGNOFF) run $(TOP_CONFIG) -j 4 $(TOP_SIGNOFF_FLAGS) > $(TOP)/logs/signoff.log 2>&1; \
	  status=$$?; tail -80 $(TOP)/logs/signoff.log; exit $$status

# the kit's extra DRC rules on the top's GDS, which the sign-off configuration leaves out as its release
# does over 10,000 cells; run by hand, outside CI and make signoff, since they take hours on one core
# $(call run_extra_rules,CONFIGURATION,FOLDER): the drc check alone with the kit's extra rules switched on
run_extra_rules = rm -rf $(2) && mkdir -p $(2) && \
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(1).toml > $(2)/$(1).toml && \
	grep -q '^extra_rules = true$$' $(2)/$(1).toml || exit 1; \
	start=$$(date +%s); \
	$(SIGNOFF) run $(2)/$(1).toml --only drc --out $(2)/signoff > $(2)/signoff.log 2>&1; \
	  status=$$?; echo "wall time $$(( $$(date +%s) - start )) s" >> $(2)/signoff.log; \
	  tail -30 $(2)/signoff.log; test $$status -eq 0 && \
	grep -q '^SIGNOFF PARTIAL' $(2)/signoff.log && \
	! grep -E '^ *(FAIL|ERROR)' $(2)/signoff.log
TOP_EXTRA_RULES := $(TOP)/extra_rules
.PHONY: top-extra-rules
top-extra-rules: top-gds top-views
	$(call run_extra_rules,cdm_top_3bin,$(TOP_EXTRA_RULES))

# abstract, timing views and parasitics of the routed top for chip integration, one corner a session,
# with the routed partition's own views of that corner
# They and the hand-off read the final results in TOP_FINAL, which may name another build's folder.
TOP_FINAL ?= $(TOP)
TOP_OWN_VIEWS ?= $(TOP)/own_views
top_view_libs_slow = $(CELL_LIB_SLOW) $(call kit_sram_lib,$(TOP_MACROS),slow_1p08V_125C) $(VOTER_VIEWS)/cdm_voter_slow.lib
top_view_libs_typ = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(call kit_sram_lib,$(TOP_MACROS),typ_1p20V_25C) \
	$(VOTER_VIEWS)/cdm_voter_typ.lib
top_view_libs_fast = $(CELL_LIB_FAST) $(call kit_sram_lib,$(TOP_MACROS),fast_1p32V_m55C) $(VOTER_VIEWS)/cdm_voter_fast.lib
$(TOP_OWN_VIEWS)/cdm_top_%.lib: $(call sums,flow/views.tcl flow/corner_parasitics.tcl flow/extract.tcl $(TOP_FUNC_SDC) \
	  $(TOP_FINAL)/final.def $(VOTER_VIEWS)/cdm_voter_%.lib)
	$(call run_views,cdm_top,$*,$(TOP_FINAL)/final.odb,$(TOP_FUNC_SDC),$(top_view_libs_$*),$(TOP_OWN_VIEWS),$(TOP_RCX_RULES), \
	  $(dir $(TOP_OWN_VIEWS))logs/views_cdm_top_$*.log,$(TECH_LEF) $(CELL_LEF) $(TOP_MACRO_LEFS))
# the sums of the partition's views are kept, or each run would remake the top's views
.SECONDARY: $(call sums,$(foreach corner,slow typ fast,$(VOTER_VIEWS)/cdm_voter_$(corner).lib))
$(TOP_OWN_VIEWS)/cdm_top.lef: $(TOP_OWN_VIEWS)/cdm_top_slow.lib
$(foreach corner,slow typ fast,$(TOP_OWN_VIEWS)/cdm_top_$(corner).spef): $(TOP_OWN_VIEWS)/%.spef: $(TOP_OWN_VIEWS)/%.lib

.PHONY: top-own-views
top-own-views: $(foreach corner,slow typ fast,$(TOP_OWN_VIEWS)/cdm_top_$(corner).lib $(TOP_OWN_VIEWS)/cdm_top_$(corner).spef) \
	$(TOP_OWN_VIEWS)/cdm_top.lef

# feed points of the partition's own IR run, where the top's grid reaches its supply pins, written into
# its sign-off configuration
.PHONY: voter-ir-sources
voter-ir-sources: export SOURCES_DB = $(TOP_FINAL)/final.odb
voter-ir-sources: export SOURCES_PARTITION = cdm_voter
voter-ir-sources: export SOURCES_CONFIG = $(VOTER_CONFIG)
voter-ir-sources: export SOURCES_COMMAND = make voter-ir-sources
voter-ir-sources: $(TOP_FINAL)/final.def
	$(call run_pnr,scripts/partition_sources.tcl,$(TOP)/logs/partition_sources.log)
	grep "feed points" $(TOP)/logs/partition_sources.log
