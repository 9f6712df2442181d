# equivalence proofs of the top's surviving mutants
# Each proof compares a region of the unmutated RTL with the same region synthesized from a copy that a
# patch of tests/cases/mutants has changed. It starts from a reset, and the region's other inputs are
# free, so equality at the region's outputs under every input sequence carries to the top's ports.
MUTANT_PROOFS ?= $(BUILD)/mutant_proofs
MUTANT_CASES := tests/cases/mutants

# the whole target is stopped after this many seconds and fails
MUTANT_PROOFS_SECONDS ?= 1800

# regions, each the module that holds a mutation grown through its readers until they mask it
# receive: ret_pair_q reaches only the merger and last_beat, and both read it with ret_valid_q, which is reset
region_top.receive := receive_merger_region
region_files.receive := rtl/cdm_pkg.sv rtl/top_partition_receive.sv rtl/merger_column_best.sv rtl/cdm_merger.sv \
	$(MUTANT_CASES)/receive_merger_region.sv

# check: entry_valid counts only with check_tag.valid, which is reset and rises two edges after a read, by
# which time entry_valid has been loaded again
region_top.check := matcher_check
region_files.check := rtl/cdm_pkg.sv rtl/matcher_check.sv

# merger: the test of below_left against above_left changes only when both entries are absent, and then
# only the clear flag of an absent entry, which every reader takes together with its valid bit
region_top.merger := cdm_merger
region_files.merger := rtl/cdm_pkg.sv rtl/merger_column_best.sv rtl/cdm_merger.sv

# matcher: the pixel reset's synchronizer, top_registers, the matcher clock gate and cdm_matcher
# match_abort differs only while the synchronized reset is low, which holds the matcher in reset and its
# clock gate open, and the synchronizer's two edges load it with zero before the reset ends. The proof
# holds scan_mode low and lets no register load at the edge that ends its reset. It does not cover scan
# mode, in which the reset passes the synchronizer and a stale abort can give the idle matcher one more
# clock edge that moves only its memory addresses while their read enables are low.
region_top.matcher := registers_matcher_region
region_files.matcher := rtl/cdm_pkg.sv rtl/cdm_sync.sv rtl/cdm_reset_sync.sv rtl/cdm_clock_gate.sv \
	rtl/top_registers.sv rtl/matcher_multiplier.sv rtl/matcher_divider.sv rtl/matcher_neighbors.sv \
	rtl/matcher_geometry.sv rtl/matcher_probe.sv rtl/matcher_check.sv rtl/cdm_matcher.sv \
	$(MUTANT_CASES)/registers_matcher_region.sv
region_reset.matcher := rst_pix_n
region_constants.matcher := scan_mode: 0
region_settled_clears.matcher := yes

# seconds that each proof of a region may take
region_seconds.receive := 300
region_seconds.check := 300
region_seconds.merger := 300
region_seconds.matcher := 300

# proofs as region and case, with the outcome that each must give
# The unmutated region against its own synthesis must prove equal, and in each region a mutant of the
# draw that the bench catches must differ. The survivor of the partition's reset synchronizer (mutant
# 24) has no proof here, because only the clear sweep of every SRAM masks it.
MUTANT_PROOF_LIST := \
	receive:unmutated receive:cdm_top_ret_pair_unreset receive:cdm_top_merger_column_valid \
	check:unmutated check:cdm_top_entry_valid_unreset check:cdm_top_check_passed_first_high \
	merger:unmutated merger:cdm_top_merger_below_left merger:cdm_top_merger_column_valid \
	matcher:unmutated matcher:cdm_top_match_abort_unreset matcher:cdm_top_list_hit_low
expected_outcome.unmutated := proved equal
expected_outcome.cdm_top_ret_pair_unreset := proved equal
expected_outcome.cdm_top_entry_valid_unreset := proved equal
expected_outcome.cdm_top_merger_below_left := proved equal
expected_outcome.cdm_top_match_abort_unreset := proved equal
expected_outcome.cdm_top_merger_column_valid := not equal
expected_outcome.cdm_top_check_passed_first_high := not equal
expected_outcome.cdm_top_list_hit_low := not equal

# release 1.1: the same regions on the sources that make eco-sources patches
# The matcher region also reads the square root unit that the patches add. The patches moved the lines
# of both mutations in matcher_check.sv, so these have patches of their own, and the caught mutants are
# the same mutations in the draw of release 1.1 (28, 93 and 101).
ECO_MUTANT_PROOFS ?= $(BUILD)/cdm_top_eco/mutant_proofs
eco_proof_sources := $(BUILD)/cdm_top_eco/src
region_added_files.eco.matcher := rtl/matcher_root.sv

# The list is release 1.0.1's, with the check region's two mutations taken from their own patches.
ECO_MUTANT_PROOF_LIST := $(patsubst check:cdm_top_%,check:cdm_top_eco_%,$(MUTANT_PROOF_LIST))
expected_outcome.cdm_top_eco_entry_valid_unreset := proved equal
expected_outcome.cdm_top_eco_check_passed_first_high := not equal

# sets of proofs, each with its results, the folder that holds its rtl/, and its list
proof_results.release := $(MUTANT_PROOFS)
proof_source.release :=
proof_list.release := $(MUTANT_PROOF_LIST)
proof_results.eco := $(ECO_MUTANT_PROOFS)
proof_source.eco := $(eco_proof_sources)/
proof_list.eco := $(ECO_MUTANT_PROOF_LIST)
proof_sets := release eco

proof_region = $(firstword $(subst :, ,$(1)))
proof_case = $(lastword $(subst :, ,$(1)))
proof_outcome = $(proof_results.$(1))/$(call proof_region,$(2))/$(call proof_case,$(2))/outcome
proof_regions = $(sort $(foreach proof,$(proof_list.$(1)),$(call proof_region,$(proof))))
proof_files = $(patsubst rtl/%,$(proof_source.$(1))rtl/%,$(region_files.$(2)) $(region_added_files.$(1).$(2)))

# $(call region_rules,SET,REGION)
define region_rules
$(proof_results.$(1))/$(2)/reference.v: $(call sums,$(call proof_files,$(1),$(2)) tools/tools.mk)
	mkdir -p $$(@D)
	$$(call run_reference,$(region_top.$(2)),$$@,$(call proof_files,$(1),$(2)),,)

$(proof_results.$(1))/$(2)/unmutated/netlist.v: $(call sums,$(call proof_files,$(1),$(2)) tools/tools.mk)
	rm -rf $$(@D) && mkdir -p $$(@D)
	$$(call run_proof_synthesis,$(region_top.$(2)),$$@,$(call proof_files,$(1),$(2)))

# the patch goes into a copy of rtl/, and the region's own files are read as they are
$(proof_results.$(1))/$(2)/%/netlist.v: $(call sums,$(MUTANT_CASES)/%.patch $(call proof_files,$(1),$(2)) tools/tools.mk)
	rm -rf $$(@D) && mkdir -p $$(@D) && cp -r $(proof_source.$(1))rtl $$(@D)/
	patch -p1 -s -d $$(@D) < $(MUTANT_CASES)/$$*.patch
	$$(call run_proof_synthesis,$(region_top.$(2)),$$@,$$(patsubst $(proof_source.$(1))rtl/%,$$(@D)/rtl/%,$(call proof_files,$(1),$(2))))

$(proof_results.$(1))/$(2)/%/outcome: $(proof_results.$(1))/$(2)/%/netlist.v $(proof_results.$(1))/$(2)/reference.v
	$$(call run_reset_proof,$$(@D)/proof,$(region_top.$(2)),$(proof_results.$(1))/$(2)/reference.v,$$<,clk, \
	  $(or $(region_reset.$(2)),rst_n): 0,$(region_constants.$(2)),$(region_settled_clears.$(2)), \
	  $(region_seconds.$(2)),$$@)
endef
$(foreach set,$(proof_sets),$(foreach region,$(call proof_regions,$(set)),$(eval $(call region_rules,$(set),$(region)))))

.SECONDARY: $(foreach set,$(proof_sets),$(foreach proof,$(proof_list.$(set)), \
	  $(dir $(call proof_outcome,$(set),$(proof)))netlist.v)) \
	$(call sums,$(wildcard $(MUTANT_CASES)/*.patch))

# every proof of a set, one line each, and a failure where an outcome is not the expected one
# The proofs run one at a time, each on all the threads.
# $(call proof_targets,SET,TARGET,OUTCOMES_TARGET,FIRST)
define proof_targets
.PHONY: $(2) $(3)
$(2): $(4)
	timeout $$(MUTANT_PROOFS_SECONDS) $$(MAKE) -j1 BUILD=$$(BUILD) THREADS=$$(THREADS) $(3) || \
	  { echo "mutant proofs stopped or failed before their outcomes were complete"; exit 1; }
	@failed=0; \
	rm -f $(proof_results.$(1))/summary.txt; \
	$$(foreach proof,$(proof_list.$(1)),$$(call check_outcome,$(1),$$(proof))) \
	exit $$$$failed

$(3): $(foreach proof,$(proof_list.$(1)),$(call proof_outcome,$(1),$(proof)))
endef
$(eval $(call proof_targets,release,mutant-proofs,mutant-proof-outcomes,))
$(eval $(call proof_targets,eco,eco-mutant-proofs,eco-mutant-proof-outcomes,eco-sources))

check_outcome = outcome="$$(cut -f1 $(call proof_outcome,$(1),$(2)))"; \
	seconds="$$(cut -f2 $(call proof_outcome,$(1),$(2)))"; \
	if [ "$$outcome" = "$(expected_outcome.$(call proof_case,$(2)))" ]; then mark="expected"; \
	else mark="FAIL, expected $(expected_outcome.$(call proof_case,$(2)))"; failed=1; fi; \
	printf '%-34s %-8s %-14s %5s s  %s\n' $(call proof_case,$(2)) $(call proof_region,$(2)) "$$outcome" \
	  "$$seconds" "$$mark" | tee -a $(proof_results.$(1))/summary.txt;
