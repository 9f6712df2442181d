# release 1.1, the matcher change built as an ECO on the routed top of release 1.0.1
# The patches of eco/ apply to a copy of the sources under the build folder, so that release 1.0.1's own
# sources, and every target that reads them, stay as they are.
ECO := $(BUILD)/cdm_top_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_ORIGINALS := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.svh))

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(call sums,$(ECO_PATCHES) $(ECO_ORIGINALS))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- -s < $$patch || exit 1; \
	done
	touch $@

# synthesis of the patched top with the settings of release 1.0.1
# A module file that the patches add is read after the listed ones.
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
eco_added_rtl = $$(cd $(ECO_SRC) && for file in rtl/*.sv; do \
	  case " $(TOP_RTL) " in *" $$file "*) continue ;; esac; \
	  case $$file in rtl/cdm_voter.sv|rtl/voter_*) continue ;; esac; \
	  echo $(ECO_SRC)/$$file; done)
ECO_NETLIST := $(ECO)/synth/synth.v

# Content sums of release 1.0.1's results and of the partition's layout, taken as they stand, so that no
# target of the ECO remakes the release's own flow.
release_sums = $(patsubst %,$(ECO)/release_sums/%.md5,$(1))
$(ECO)/release_sums/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@
.SECONDARY: $(call release_sums,$(TOP_VIEWS)/cdm_voter_slow.lib $(TOP_NETLIST) $(TOP)/final.v $(TOP)/final.odb \
	$(TOP)/final.def $(VOTER)/final.gds)

# content sums of the patched sources, renewed only when a patch or an original changes them
$(ECO)/sources.md5: $(ECO_SRC)/patched
	cd $(ECO_SRC) && md5sum rtl/*.sv > $(abspath $@).new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: eco-synth eco-cones
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO)/sources.md5 $(call sums,$(TOP_FUNC_SDC) tools/synth.tcl) $(call release_sums,$(TOP_VIEWS)/cdm_voter_slow.lib)
	rm -rf $(ECO)/synth
	start=$$(date +%s) && \
	$(call run_synthesis,cdm_top,$(ECO)/synth,$(ECO_RTL) $(eco_added_rtl),$(TOP_FUNC_SDC),$(call sram_lib_slow,$(TOP_MACROS)) $(TOP_VIEWS)/cdm_voter_slow.lib) && \
	echo "wall time $$(( $$(date +%s) - start )) s" >> $(ECO)/synth/synth.log
	grep -A3 "^FLOW-040\|cells\|wall time" $(ECO)/synth/synth.log | tail -6

# changed, added and removed registers against release 1.0.1's synthesis, and the cones to build
ECO_CONES := $(ECO)/cones
ECO_CONE_LIBS := $(CELL_LIB_SLOW) $(call sram_lib_slow,$(TOP_MACROS)) $(TOP_VIEWS)/cdm_voter_slow.lib
eco-cones: $(ECO_CONES)/summary.txt
$(ECO_CONES)/summary.txt: $(call sums,scripts/eco_cones.py $(ECO_NETLIST)) $(call release_sums,$(TOP_NETLIST) $(TOP)/final.v)
	rm -rf $(ECO_CONES)
	mkdir -p $(ECO)/logs
	start=$$(date +%s) && \
	python3 scripts/eco_cones.py --old $(TOP_NETLIST) --new $(ECO_NETLIST) $(foreach lib,$(ECO_CONE_LIBS),--lib $(lib)) \
	  --layout $(TOP)/final.v --jobs $(THREADS) --out $(ECO_CONES) > $(ECO)/logs/cones.log 2>&1 || { tail -20 $(ECO)/logs/cones.log; exit 1; }; \
	echo "wall time $$(( $$(date +%s) - start )) s" >> $(ECO)/logs/cones.log
	cat $@

# layout stages of the ECO, each from the checkpoint of the one before
# The ECO starts from the released final database, which is what release 1.0.1's GDS and parasitics
# were written from; its fill is removed first.
export ECO_RESULTS := $(ECO)
export ECO_START := $(TOP)/final.odb
export ECO_CONES
eco_stage_inputs = $(call sums,flow/eco/$(1).tcl flow/eco/load.tcl flow/top/load.tcl $(2))
run_eco_script = mkdir -p $(ECO)/logs && start=$$(date +%s) && $(call run_pnr,flow/eco/$(1).tcl,$(ECO)/logs/$(2).log) && \
	echo "wall time $$(( $$(date +%s) - start )) s" >> $(ECO)/logs/$(2).log
run_eco_stage = $(call run_eco_script,$(1),$(1))
eco_figures = grep -E "^(wall time|registers|cone cells|endpoints|dead cells|cells|nets|timing|worst slack|tns|placed|new cells|clock leaves|chain wire|chain [0-9]+ after|router|antenna|wiring)" \
	$(ECO)/logs/$(1).log

.PHONY: eco-edit eco-place eco-scan eco-repair eco-route eco-final eco-gds eco-picture
eco-edit: $(ECO)/edit.odb
$(ECO)/edit.odb: $(call eco_stage_inputs,edit,$(ECO_CONES)/summary.txt $(ECO_CONES)/cells.txt $(ECO_CONES)/changed.txt) \
	$(call release_sums,$(TOP)/final.odb)
	$(call run_eco_stage,edit)
	$(call eco_figures,edit)
$(ECO)/edit.v: $(ECO)/edit.odb

# the edited netlist under the name that the ECO's sign-off configuration reads as its synthesis result
$(ECO)/eco.v: $(ECO)/edit.v
	cp $< $@

# equivalence of the edited netlist with the patched RTL, scan held off and its outputs aside
# the checker runs in its own folder and refuses paths through links
ECO_MACRO_LIBS = $(call sram_lib_slow,$(TOP_MACROS)) $(realpath $(TOP_VIEWS)/cdm_voter_slow.lib)
.PHONY: eco-equivalence eco-final-equivalence
$(ECO)/reference.v: $(ECO)/sources.md5 $(call sums,tools/tools.mk) $(call release_sums,$(TOP_VIEWS)/cdm_voter_slow.lib)
	$(call run_reference,cdm_top,$@,$(ECO_RTL) $(eco_added_rtl),$(ECO_MACRO_LIBS),scan_out)

# The checker leaves its report also when it fails, so the target is a copy of the log made on a pass.
# The edited netlist is the ECO's synthesis result for sign-off; the final one is checked the same way.
eco-equivalence: $(ECO)/equivalence_edit.log
eco-final-equivalence: $(ECO)/equivalence_final.log
$(ECO)/equivalence_%.log: $(ECO)/reference.v $(call sums,$(ECO)/%.v)
	rm -f $@
	$(call run_reset_equivalence,$(ECO)/equivalence_$*,cdm_top,$(ECO)/reference.v,$(ECO)/$*.v,clk_pix clk_apb,scan_en: 0, \
	  $(ECO_MACRO_LIBS),scan_out,rst_pix_n: 0$(comma) rst_apb_n: 0)
	cp $(ECO)/equivalence_$*/run.log $@
	tail -2 $@

# new cells placed by their cones, every other cell held
eco-place: $(ECO)/place.odb
$(ECO)/place.odb: $(call eco_stage_inputs,place,$(ECO)/edit.odb flow/eco/hold.tcl flow/top/settings.tcl $(TOP_FUNC_SDC))
	$(call run_eco_stage,place)
	$(call eco_figures,place)

# added registers stitched into the top's chains by place
eco-scan: $(ECO)/scan.odb
$(ECO)/scan.odb: $(call eco_stage_inputs,scan,$(ECO)/place.odb $(ECO_CONES)/added.txt)
	$(call run_eco_stage,scan)
	$(call eco_figures,scan)

# setup and hold repaired on wires extracted with the kit's rules, which sign-off uses too
export ECO_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
eco_routed_inputs = $(call eco_stage_inputs,$(1),flow/eco/routed.tcl flow/eco/route_nets.tcl flow/eco/hold.tcl \
	flow/top/corners.tcl flow/top/settings.tcl \
	flow/stage_timing.tcl $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(2))
eco-repair: $(ECO)/repair.odb
$(ECO)/repair.odb: $(call eco_routed_inputs,repair,$(ECO)/scan.odb)
	$(call run_eco_stage,repair)
	$(call eco_figures,repair)

# incremental reroute of what repair changed, antennas, fill
eco-route: $(ECO)/route.odb
$(ECO)/route.odb: $(call eco_routed_inputs,route,$(ECO)/repair.odb)
	$(call run_eco_stage,route)
	$(call eco_figures,route)

# Repair rounds on the sign-off command's own parasitics, by corner: each round reads those of the stage
# before it and reroutes what it changed. The second round catches nets that the first one's reroute
# moved. The variables go on the command line, since a target's own variables reach its prerequisites.
# $(call eco_fix_round,ROUND,STAGE BEFORE)
eco_fix_parasitics = $(ECO)/$(1)_parasitics/signoff/parasitics
define eco_fix_round
$(call eco_fix_parasitics,$(1))/slow_1p08V_125C.spef: $$(call sums,$(ECO)/$(2).def signoff/cdm_top_eco.toml)
	rm -rf $(ECO)/$(1)_parasitics && mkdir -p $(ECO)/$(1)_parasitics
	sed 's|^def = "build/cdm_top_eco/final.def"|def = "$(ECO)/$(2).def"|' signoff/cdm_top_eco.toml \
	  > $(ECO)/$(1)_parasitics/cdm_top_eco.toml
	grep -q '^def = "$(ECO)/$(2).def"' $(ECO)/$(1)_parasitics/cdm_top_eco.toml
	$$(SIGNOFF) run $(ECO)/$(1)_parasitics/cdm_top_eco.toml --only parasitics --out $(ECO)/$(1)_parasitics/signoff \
	  > $(ECO)/$(1)_parasitics/signoff.log 2>&1 || { tail -20 $(ECO)/$(1)_parasitics/signoff.log; exit 1; }

.PHONY: eco-$(1)
eco-$(1): $(ECO)/$(1).odb
$(ECO)/$(1).odb: $$(call eco_routed_inputs,fix,$(ECO)/$(2).odb $(call eco_fix_parasitics,$(1))/slow_1p08V_125C.spef)
	export ECO_FIX_STAGE=$(1) ECO_FIX_PARASITICS=$(call eco_fix_parasitics,$(1)) && $$(call run_eco_script,fix,$(1))
	$$(call eco_figures,$(1))
endef
$(eval $(call eco_fix_round,fix,route))
$(eval $(call eco_fix_round,fix2,fix))

# final database, netlist and parasitics
eco-final: $(ECO)/final.def
$(ECO)/final.def: $(call eco_routed_inputs,final,$(ECO)/fix2.odb)
	$(call run_eco_stage,final)
	$(call eco_figures,final)
$(ECO)/final.odb $(ECO)/final.v $(ECO)/final.spef: $(ECO)/final.def

# what the ECO changed against the release's final layout, fill aside
.PHONY: eco-changes
eco-changes: $(ECO)/changes.txt
$(ECO)/changes.txt: $(call sums,scripts/eco_compare.py $(ECO)/final.def) $(call release_sums,$(TOP)/final.def)
	python3 scripts/eco_compare.py $(TOP)/final.def $(ECO)/final.def > $@
	head -7 $@

# layout by KLayout, as the release's
ECO_GDS_CELLS = $(TOP_GDS_CELLS)
eco-gds: $(ECO)/final.gds
$(ECO)/final.gds: $(call sums,flow/gds.py $(ECO)/final.def) $(call release_sums,$(VOTER)/final.gds)
	$(call run_gds,$(ECO)/final.def,$@,cdm_top,cdm_voter,$(TECH_LEF) $(CELL_LEF) $(TOP_MACRO_LEFS),$(ECO_GDS_CELLS), \
	  $(ECO)/logs/gds.log)

# routed picture with the ECO's cells, those of the edit, of repair and of antenna repair, highlighted
eco-picture: runs/cdm_top_eco_routed.png
runs/cdm_top_eco_routed.png: export PICTURE_DEF = $(ECO)/final.def
runs/cdm_top_eco_routed.png: export PICTURE_FILE = $@
runs/cdm_top_eco_routed.png: export PICTURE_CELLS = $(ECO)/picture.cells
runs/cdm_top_eco_routed.png: $(call sums,flow/eco/picture.tcl $(ECO)/final.def)
	cat $(ECO)/edit.cells $(ECO)/repair.cells $(ECO)/route.cells $(ECO)/fix.cells $(ECO)/fix2.cells > $(ECO)/picture.cells
	$(call run_picture,flow/eco/picture.tcl,$(ECO)/logs/picture.log)
.SECONDARY: $(call sums,$(ECO)/edit.v $(ECO)/final.v)

# the whole ECO from the patched sources to its layout, picture and proofs
.PHONY: eco
eco: eco-final eco-changes eco-gds eco-picture eco-equivalence eco-final-equivalence $(ECO)/eco.v

# figures of every stage in one file
.PHONY: eco-summary
eco-summary:
	{ echo "synthesis"; grep -E "^(cells|registers|wall time)" $(ECO)/synth/synth.log; \
	  echo "cones"; cat $(ECO_CONES)/summary.txt; grep "^wall time" $(ECO)/logs/cones.log; \
	  for stage in edit place scan repair route fix fix2 final; do echo "$$stage"; $(call eco_figures,$$stage); done; \
	  echo "changes"; head -7 $(ECO)/changes.txt; \
	  for check in edit final; do echo "equivalence of $$check.v"; grep -o "Verdict: [A-Z-]* (exit [0-9])" $(ECO)/equivalence_$$check.log; done; \
	} > $(ECO)/summary.txt
	cat $(ECO)/summary.txt

# cells that the ECO adds to the clock tree, moves or removes, for the frozen table of its sign-off
.PHONY: eco-frozen
eco-frozen: signoff/cdm_top_eco.frozen.toml
signoff/cdm_top_eco.frozen.toml: $(call sums,scripts/eco_frozen.py $(TOP)/final.def $(ECO)/edit.def $(ECO)/final.def)
	python3 scripts/eco_frozen.py --start $(TOP)/final.def --edit $(ECO)/edit.def --final $(ECO)/final.def --out $@

# the kit's extra DRC rules on the ECO's GDS, as make top-extra-rules on the release's
ECO_EXTRA_RULES := $(BUILD)/eco_extra_rules
.PHONY: eco-extra-rules
eco-extra-rules: eco eco-frozen
	$(call run_extra_rules,cdm_top_eco,$(ECO_EXTRA_RULES))

# whole sign-off of the ECO, after the top's own
ECO_SIGNOFF_FLAGS ?=
.PHONY: eco-signoff
eco-signoff: eco eco-frozen
	mkdir -p $(ECO)/logs
	$(SIGNOFF) run signoff/cdm_top_eco.toml -j 4 $(ECO_SIGNOFF_FLAGS) > $(ECO)/logs/signoff.log 2>&1; \
	  status=$$?; tail -80 $(ECO)/logs/signoff.log; exit $$status
