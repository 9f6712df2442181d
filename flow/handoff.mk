# hand-off views of both levels, from each level's final results
# The parasitics of each corner come from the extraction in that corner's views session. The kit's
# extraction rules have a single corner, so the three files carry nearly the same values. The IR maps
# are the voltages at every supply pin and wire from the level's sign-off run under the power virus.
HANDOFF ?= $(BUILD)/handoff_3bin
HANDOFF_TOP_RUN ?= cdm_top_3bin
handoff_run.cdm_voter := cdm_voter_3bin
handoff_run.cdm_top := $(HANDOFF_TOP_RUN)
handoff_design.cdm_voter := $(VOTER_DESIGN)
handoff_design.cdm_top := $(TOP_DESIGN)
HANDOFF_LOGS := $(HANDOFF)/logs
handoff_views = $(1).lef $(foreach corner,slow typ fast,$(1)_$(corner).lib $(1)_$(corner).spef)
handoff_maps = $(foreach rail,VDD VSS,ir/$(rail).voltage.csv ir/$(rail).png)
handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).odb $(1).def $(1).v $(1).func.sdc $(1).shift.sdc \
	$(call handoff_views,$(1)) $(handoff_maps) $(1).scan.json) $(call handoff_timing_files,$(HANDOFF)/$(1)/timing)
copy_file = mkdir -p $(@D) && cp $< $@

# IR maps as pictures too, the drop over the die with its worst point marked
handoff_rail_VDD := 1.2
handoff_rail_VSS := 0
handoff_picture = klayout -zz -r scripts/handoff_ir_map.py -rd voltages=$< -rd def_file=$(2) -rd picture=$@ \
	  -rd rail=$* -rd nominal=$(handoff_rail_$*) -rd "title=$(1) $*, static drop under the power virus" \
	  > $(HANDOFF_LOGS)/$(1)_$*_map.log 2>&1 || { rm -f $@; tail -20 $(HANDOFF_LOGS)/$(1)_$*_map.log; exit 1; }; \
	tail -1 $(HANDOFF_LOGS)/$(1)_$*_map.log

# $(call handoff_level,LEVEL,FINAL,VIEWS)
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(2)/final.gds
	$$(copy_file)
$(HANDOFF)/$(1)/$(1).v: $(2)/final.v
	$$(copy_file)
$(addprefix $(HANDOFF)/$(1)/$(1),.odb .def): $(HANDOFF)/$(1)/$(1).%: $(2)/final.%
	$$(copy_file)
$(addprefix $(HANDOFF)/$(1)/,$(1).func.sdc $(1).shift.sdc): $(HANDOFF)/$(1)/%: constraints/%
	$$(copy_file)
$(addprefix $(HANDOFF)/$(1)/,$(call handoff_views,$(1))): $(HANDOFF)/$(1)/%: $(3)/%
	$$(copy_file)
$(HANDOFF)/$(1)/ir/%.voltage.csv: $(SIGNOFF_RUNS)/$(handoff_run.$(1))/ir/%.voltage.csv
	$$(copy_file)
$(HANDOFF)/$(1)/ir/%.png: $(HANDOFF)/$(1)/ir/%.voltage.csv $(HANDOFF)/$(1)/$(1).def scripts/handoff_ir_map.py
	mkdir -p $(HANDOFF_LOGS)
	$$(call handoff_picture,$(1),$(HANDOFF)/$(1)/$(1).def)
endef
$(eval $(call handoff_level,cdm_voter,$(VOTER_FINAL),$(VOTER_VIEWS)))
$(eval $(call handoff_level,cdm_top,$(TOP_FINAL),$(TOP_OWN_VIEWS)))

# drop of each partition instance as a table, the top's at its pins and the partition's own added
# A table with a miss of the limit is still handed off, since check-ir-sum is what judges it.
HANDOFF_IR_SUM := $(HANDOFF)/cdm_top/ir/partition_drop.csv
$(HANDOFF_IR_SUM): $(foreach level,cdm_voter cdm_top,$(foreach rail,VDD VSS,$(HANDOFF)/$(level)/ir/$(rail).voltage.csv)) \
	  $(HANDOFF)/cdm_top/cdm_top.v scripts/ir_sum.py
	rm -f $@
	python3 scripts/ir_sum.py --top-ir $(HANDOFF)/cdm_top/ir --partition-ir $(HANDOFF)/cdm_voter/ir \
	  --top-netlist $(HANDOFF)/cdm_top/cdm_top.v --partition cdm_voter \
	  $(foreach rail,VDD VSS,--rail $(rail)=$(handoff_rail_$(rail))) --scale 1.25 --limit-mv 24 --table $@ || test -f $@

# current into each of the top's supply taps under the power virus, from the IR run's branch currents
HANDOFF_TAPS := $(foreach rail,VDD VSS,$(HANDOFF)/cdm_top/ir/$(rail).taps.csv)
$(HANDOFF)/cdm_top/ir/%.taps.csv: $(SIGNOFF_RUNS)/$(HANDOFF_TOP_RUN)/ir/%.current.csv $(HANDOFF)/cdm_top/cdm_top.def scripts/tap_currents.py
	mkdir -p $(@D)
	python3 scripts/tap_currents.py --def $(HANDOFF)/cdm_top/cdm_top.def --currents $< --net $* \
	  --report $(SIGNOFF_RUNS)/$(HANDOFF_TOP_RUN)/report.json --volts $(handoff_rail_VDD) --output $@

# share of the die that each metal layer of the top covers, partitions and memories included
# The block is not filled, so the chip's fill must keep every layer under the kit's density limits.
HANDOFF_LAYERS := $(HANDOFF)/cdm_top/layer_use.csv
$(HANDOFF_LAYERS): $(HANDOFF)/cdm_top/cdm_top.gds scripts/layer_use.py
	mkdir -p $(HANDOFF_LOGS)
	python3 scripts/layer_use.py $< --output $@ > $(HANDOFF_LOGS)/layer_use.log 2>&1 || { rm -f $@; tail -20 $(HANDOFF_LOGS)/layer_use.log; exit 1; }
	cat $(HANDOFF_LOGS)/layer_use.log

# scan chains for test, each with its ports, clock, length and flops in order, and the test-mode set-up
# $(call handoff_scan,LEVEL,NETLISTS)
define handoff_scan
$(HANDOFF)/$(1)/$(1).scan.json: $(2) $(HANDOFF)/$(1)/$(1).shift.sdc $(handoff_design.$(1)) scripts/scan_chains.py
	mkdir -p $(HANDOFF_LOGS)
	python3 scripts/scan_chains.py --liberty $(CELL_LIB_SLOW) --top $(1) --description $$@ \
	  --shift-sdc $(HANDOFF)/$(1)/$(1).shift.sdc --design $(handoff_design.$(1)) $(2) > $(HANDOFF_LOGS)/$(1)_scan.log || \
	  { rm -f $$@; cat $(HANDOFF_LOGS)/$(1)_scan.log; exit 1; }
	tail -3 $(HANDOFF_LOGS)/$(1)_scan.log
endef
$(eval $(call handoff_scan,cdm_voter,$(HANDOFF)/cdm_voter/cdm_voter.v))
$(eval $(call handoff_scan,cdm_top,$(HANDOFF)/cdm_top/cdm_top.v $(HANDOFF)/cdm_voter/cdm_voter.v))

# timing in both modes at every corner, of each level alone and of both levels flat, one session each
# A level alone is its final database with its sign-off run's parasitics, the top with the partition's
# Liberty views. The flat sessions join both netlists, with those parasitics under each partition instance.
# Each session writes a summary, the ten worst paths of each group for setup and hold, the slew, capacitance
# and fanout violators, and the pixel clock's latency and skew over all registers and memory clock pins.
# Slack that misses is handed off as it stands, since check-flat-timing and the sign-off runs judge it.
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_FLAT := $(HANDOFF)/cdm_top/timing_flat
handoff_corner_slow := slow_1p08V_125C
handoff_corner_typ := typ_1p20V_25C
handoff_corner_fast := fast_1p32V_m40C
handoff_sram_corner_slow := slow_1p08V_125C
handoff_sram_corner_typ := typ_1p20V_25C
handoff_sram_corner_fast := fast_1p32V_m55C
handoff_parasitics = $(SIGNOFF_RUNS)/$(handoff_run.$(1))/parasitics/$(handoff_corner_$(2)).spef
handoff_session_files = $(addprefix $(1)/$(2)_$(3),.txt _setup.rpt _hold.rpt _limits.rpt .skew.rpt)
handoff_timing_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(call handoff_session_files,$(1),$(mode),$(corner))))

# $(call handoff_timing_session,FOLDER,MODE,CORNER,SCOPE,NAME), after the variables of what it reads
handoff_timing_session = export TIMING_REPORTS=$(1) TIMING_STEM=$(2)_$(3) TIMING_MODE=$(2) \
	  TIMING_CORNER=$(handoff_corner_$(3)) TIMING_SCOPE="$(4)" TIMING_CLOCK=clk_pix && \
	$(call run_pnr,scripts/handoff_timing.tcl,$(HANDOFF_LOGS)/$(5)_$(2)_$(3).log) || \
	  { rm -f $(1)/$(2)_$(3).txt; exit 1; }; \
	cat $(1)/$(2)_$(3).txt

# $(call handoff_level_timing,LEVEL,MODE,CORNER,LIBS)
define handoff_level_timing
$(call handoff_session_files,$(HANDOFF)/$(1)/timing,$(2),$(3)) &: $(HANDOFF)/$(1)/$(1).odb $(HANDOFF)/$(1)/$(1).$(2).sdc \
	  $(call handoff_parasitics,$(1),$(3)) $(4) scripts/handoff_timing.tcl flow/stage_timing.tcl
	rm -f $(call handoff_session_files,$(HANDOFF)/$(1)/timing,$(2),$(3))
	export TIMING_LIBS="$(4)" TIMING_DB=$(HANDOFF)/$(1)/$(1).odb TIMING_SPEF=$(call handoff_parasitics,$(1),$(3)) \
	  TIMING_SDC=$(HANDOFF)/$(1)/$(1).$(2).sdc && \
	$(call handoff_timing_session,$(HANDOFF)/$(1)/timing,$(2),$(3),$(1) alone,$(1))
endef

# $(call handoff_flat_timing,MODE,CORNER)
handoff_flat_libs = $(voter_view_libs_$(1)) $(call kit_sram_lib,$(TOP_MACROS),$(handoff_sram_corner_$(1)))
handoff_flat_netlists = $(HANDOFF)/cdm_top/cdm_top.v $(HANDOFF)/cdm_voter/cdm_voter.v
define handoff_flat_timing
$(call handoff_session_files,$(HANDOFF_FLAT),$(1),$(2)) &: $(handoff_flat_netlists) $(HANDOFF)/cdm_top/cdm_top.$(1).sdc \
	  $(foreach level,cdm_top cdm_voter,$(call handoff_parasitics,$(level),$(2))) $(call handoff_flat_libs,$(2)) \
	  scripts/handoff_timing.tcl scripts/flat_timing.tcl flow/stage_timing.tcl
	rm -f $(call handoff_session_files,$(HANDOFF_FLAT),$(1),$(2))
	export FLAT_TOP=cdm_top FLAT_PARTITION=cdm_voter FLAT_MODE=$(1) FLAT_CORNER=$(handoff_corner_$(2)) FLAT_CHECKS= \
	  FLAT_NETLISTS="$(handoff_flat_netlists)" FLAT_LIBS="$(call handoff_flat_libs,$(2))" \
	  FLAT_SDC=$(HANDOFF)/cdm_top/cdm_top.$(1).sdc FLAT_TOP_SPEF=$(call handoff_parasitics,cdm_top,$(2)) \
	  FLAT_PARTITION_SPEF=$(call handoff_parasitics,cdm_voter,$(2)) FLAT_RESULTS=$(HANDOFF_LOGS)/flat_$(1)_$(2).txt \
	  FLAT_CLOCK=clk_pix FLAT_MAX_LATENCY=$(FLAT_MAX_LATENCY) FLAT_MAX_SKEW=$(FLAT_MAX_SKEW) && \
	$(call handoff_timing_session,$(HANDOFF_FLAT),$(1),$(2),cdm_top with its partitions flat,flat)
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_level_timing,cdm_voter,$(mode),$(corner),$(voter_view_libs_$(corner)))) \
	$(eval $(call handoff_level_timing,cdm_top,$(mode),$(corner),$(top_view_libs_$(corner)))) \
	$(eval $(call handoff_flat_timing,$(mode),$(corner)))))

# manifest of every file handed off, with the commit of the tree that made them
HANDOFF_ALL := $(call handoff_files,cdm_voter) $(call handoff_files,cdm_top) $(HANDOFF_IR_SUM) $(HANDOFF_TAPS) $(HANDOFF_LAYERS) \
	$(call handoff_timing_files,$(HANDOFF_FLAT))
$(HANDOFF)/manifest.txt: $(HANDOFF_ALL) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --root $(HANDOFF) --output $@ $(HANDOFF_ALL)

.PHONY: handoff
handoff: $(HANDOFF)/manifest.txt
	cat $(HANDOFF)/manifest.txt
