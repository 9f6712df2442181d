# kit views for both levels
# the sign-off command reads the open flow's platform views of the kit, so the layout is made with the
# same views, and SRAMs that the platform lacks come from the kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LIB_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_FAST := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_DIR := $(KIT)/sg13g2_sram
platform_view = $(firstword $(wildcard $(PLATFORM)/$(1)) $(SRAM_DIR)/$(1))
sram_lef = $(foreach macro,$(1),$(call platform_view,lef/$(macro).lef))
sram_lib_slow = $(foreach macro,$(1),$(call platform_view,lib/$(macro)_slow_1p08V_125C.lib))
sram_lib_fast = $(foreach macro,$(1),$(call platform_view,lib/$(macro)_fast_1p32V_m55C.lib))
sram_model = $(foreach macro,$(1),$(SRAM_DIR)/verilog/$(macro).v)
export PDK_ROOT FLOW_HOME

BUILD := build
THREADS ?= 4
SIGNOFF := signoff

# source lists and defines of a design description
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) files)
design_defines = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])).get("defines", []); \
	print(" ".join(f"{k}={v}" for k, v in d.items()) if isinstance(d, dict) else " ".join(d))' $(1))

.PHONY: all clean FORCE
all: voter-place

# content sums, so that a stage reruns only when what it reads has changed and not when a file was touched
$(BUILD)/sums/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@
sums = $(patsubst %,$(BUILD)/sums/%.md5,$(1))

include tools/tools.mk
include flow/voter.mk
-include flow/top.mk
-include flow/checks.mk
include flow/bist_faults.mk
include flow/line_equivalence.mk
include flow/mutant_proofs.mk

# continuous integration, one target a step, run in order
# the bench steps run alone on the machine, so their mutant runs take most of its cores
BENCH_JOBS ?= 12
TOP_NETLIST ?= $(TOP)/synth/synth.v
CI_STEPS := ci-voter-bench ci-top-bench ci-other-bins ci-line-equivalence ci-mutant-proofs ci-voter-flow \
	ci-voter-equivalence ci-voter-scan ci-voter-early ci-top-early ci-voter-floorplan ci-top-xcheck ci-bist-faults
.PHONY: ci ci-steps $(CI_STEPS)
ci: $(CI_STEPS)
ci-steps:
	@echo $(CI_STEPS)
ci-voter-bench:
	$(SIGNOFF) run $(VOTER_CONFIG) --only lock,design,bench,mutants,coverage -j $(BENCH_JOBS)
ci-top-bench:
	$(SIGNOFF) run $(TOP_CONFIG) --only lock,design,bench,mutants,coverage -j $(BENCH_JOBS)

# both benches at two bins, the base product, and at one
ci-other-bins:
	for config in signoff/cdm_voter.toml signoff/cdm_top.toml signoff/cdm_voter_1bin.toml signoff/cdm_top_1bin.toml; do \
	  $(SIGNOFF) run $$config --only lock,design,bench -j $(BENCH_JOBS) || exit 1; \
	done
ci-line-equivalence:
	$(MAKE) line-equivalence
ci-mutant-proofs:
	$(MAKE) mutant-proofs
ci-voter-flow:
	$(MAKE) voter-ci-flow
ci-voter-equivalence:
	$(MAKE) voter-equivalence
ci-voter-scan:
	$(MAKE) check-voter-scan
ci-voter-early:
	$(SIGNOFF) run $(VOTER_CONFIG) --early $(VOTER)/stitch.def
ci-top-early:
	$(MAKE) top-views $(TOP_NETLIST)
	$(SIGNOFF) run $(TOP_CONFIG) --early $(TOP_NETLIST)
ci-voter-floorplan:
	$(MAKE) voter-check-floorplan VOTER_CHECKED=stitch
ci-top-xcheck:
	$(MAKE) top-xcheck
ci-bist-faults:
	$(MAKE) bist-faults

# every level from the RTL to GDS with its whole sign-off run, then the project's own checks
.PHONY: signoff
signoff:
	$(MAKE) voter-signoff
	$(MAKE) top-signoff
	$(MAKE) checks

# hand-off views of both levels
include flow/handoff.mk

# the base product's builds stay, since its releases are rebuilt from their own commits
clean:
	rm -rf $(VOTER) $(TOP) $(CHECKS) $(HANDOFF) $(BUILD)/sums $(BUILD)/xcheck

# four-state run of the top, in which no control output may be unknown after reset
XCHECK_DESIGN := $(TOP_DESIGN)
XCHECK_MACROS := $(TOP_MACROS) $(VOTER_MACROS)
XCHECK := $(BUILD)/xcheck
XCHECK_TB ?= tb
.PHONY: top-xcheck
top-xcheck:
	mkdir -p $(XCHECK)
	printf '%s\n' $(foreach define,$(call design_defines,$(XCHECK_DESIGN)),+define+$(define)) \
	  $(call design_files,$(XCHECK_DESIGN)) $(call sram_model,$(XCHECK_MACROS)) \
	  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(CELL_MODELS) $(dir $(CELL_MODELS))sg13g2_udp.v +incdir+$(XCHECK_TB) $(XCHECK_TB)/cdm_top_xcheck_tb.sv \
	  > $(XCHECK)/files.f
	$(call run_sim,$(XCHECK)/files.f,cdm_top_xcheck_tb,$(XCHECK)/sim.log)
	grep -E "checks|XCHECK" $(XCHECK)/sim.log
	grep -q "XCHECK PASS" $(XCHECK)/sim.log
