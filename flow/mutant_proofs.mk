# equivalence proofs of the top's surviving mutants
# Each proof compares a region of the unmutated RTL with the same region synthesized from a copy that a
# patch of tests/cases/mutants has changed. It starts from a reset, and the region's other inputs are
# free, so equality at the region's outputs under every input sequence carries to the top's ports.
MUTANT_PROOFS ?= $(BUILD)/mutant_proofs
MUTANT_CASES := tests/cases/mutants

# the derivative's top, with the bin count of its design description
MUTANT_DESIGN := designs/cdm_top_3bin.json
MUTANT_DEFINES := $(call design_defines,$(MUTANT_DESIGN))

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

# seconds that each proof of a region may take
region_seconds.receive := 300
region_seconds.check := 300
region_seconds.merger := 300

# proofs as region and case, with the outcome that each must give
# The unmutated region against its own synthesis must prove equal, and in each region a mutant of the
# draw that the bench catches must differ. The survivor of the partition's reset synchronizer (mutant
# 23) is masked only by the clear sweep of every SRAM, so its bounded proof below runs apart.
MUTANT_PROOF_LIST := \
	receive:unmutated receive:cdm_top_3bin_ret_pair_unreset receive:cdm_top_3bin_merger_tree_count \
	check:unmutated check:cdm_top_3bin_entry_valid_unreset check:cdm_top_3bin_check_passed_first_high \
	merger:unmutated merger:cdm_top_3bin_merger_below_left merger:cdm_top_3bin_merger_tree_count
expected_outcome.unmutated := proved equal
expected_outcome.cdm_top_3bin_ret_pair_unreset := proved equal
expected_outcome.cdm_top_3bin_entry_valid_unreset := proved equal
expected_outcome.cdm_top_3bin_merger_below_left := proved equal
expected_outcome.cdm_top_3bin_merger_tree_count := not equal
expected_outcome.cdm_top_3bin_check_passed_first_high := not equal

proof_region = $(firstword $(subst :, ,$(1)))
proof_case = $(lastword $(subst :, ,$(1)))
proof_outcome = $(MUTANT_PROOFS)/$(call proof_region,$(1))/$(call proof_case,$(1))/outcome
proof_regions = $(sort $(foreach proof,$(MUTANT_PROOF_LIST),$(call proof_region,$(proof))))

# $(call region_rules,REGION)
define region_rules
$(MUTANT_PROOFS)/$(1)/reference.v: $(call sums,$(region_files.$(1)) $(MUTANT_DESIGN) tools/tools.mk)
	mkdir -p $$(@D)
	$$(call run_reference,$(region_top.$(1)),$$@,$(region_files.$(1)),,,$$(MUTANT_DEFINES))

$(MUTANT_PROOFS)/$(1)/unmutated/netlist.v: $(call sums,$(region_files.$(1)) $(MUTANT_DESIGN) tools/tools.mk)
	rm -rf $$(@D) && mkdir -p $$(@D)
	$$(call run_proof_synthesis,$(region_top.$(1)),$$@,$(region_files.$(1)),,$$(MUTANT_DEFINES))

# the patch goes into a copy of rtl/, and the region's own files are read as they are
$(MUTANT_PROOFS)/$(1)/%/netlist.v: $(call sums,$(MUTANT_CASES)/%.patch $(region_files.$(1)) $(MUTANT_DESIGN) tools/tools.mk)
	rm -rf $$(@D) && mkdir -p $$(@D) && cp -r rtl $$(@D)/
	patch -p1 -s -d $$(@D) < $(MUTANT_CASES)/$$*.patch
	$$(call run_proof_synthesis,$(region_top.$(1)),$$@,$$(patsubst rtl/%,$$(@D)/rtl/%,$(region_files.$(1))),, \
	  $$(MUTANT_DEFINES))

$(MUTANT_PROOFS)/$(1)/%/outcome: $(MUTANT_PROOFS)/$(1)/%/netlist.v $(MUTANT_PROOFS)/$(1)/reference.v
	$$(call run_reset_proof,$$(@D)/proof,$(region_top.$(1)),$(MUTANT_PROOFS)/$(1)/reference.v,$$<,clk, \
	  $(or $(region_reset.$(1)),rst_n): 0,$(region_constants.$(1)),$(region_settled_clears.$(1)), \
	  $(region_seconds.$(1)),$$@)
endef
$(foreach region,$(proof_regions),$(eval $(call region_rules,$(region))))

.SECONDARY: $(foreach proof,$(MUTANT_PROOF_LIST),$(dir $(call proof_outcome,$(proof)))netlist.v) \
	$(call sums,$(wildcard $(MUTANT_CASES)/*.patch))

# survivor 23: a bounded proof from the assertion of the reset over the partition's clear sweep
# Two partitions, one of them patched, get the top's synchronized reset and the same free inputs from
# independent start states, which covers every state that the design can reach before the reset. The
# reset is held for its minimum of 16 cycles. The bound of 1,069 steps, two to a cycle, ends two cycles
# after the 512-cycle sweep, because the solver gave no answer within 13 minutes for the next step, when
# the partition is idle again and a vote or a pass can read a swept word. The bounded task compares the
# outputs from the second step on, and the first-edge task from the first step, where the mutated stage
# must show its difference. A mutant of the draw that shortens the sweep, which the bench catches, must
# differ within the bound.
RESET_STAGE := $(MUTANT_PROOFS)/partition
RESET_STAGE_SECONDS ?= 9000
reset_stage_modules := cdm_voter voter_accumulate voter_address voter_bist voter_control voter_retire \
	voter_retire_sequence cdm_reset_sync cdm_sync cdm_clock_gate cdm_sram_1p cdm_sram_2p
reset_stage_files := $(MUTANT_CASES)/reset_stage.sby $(MUTANT_CASES)/reset_stage_miter.sv \
	$(MUTANT_CASES)/reset_stage_models.v
RESET_PROOF_LIST := partition:cdm_top_3bin_reset_stage2_unreset partition:cdm_top_3bin_reset_stage2_first_edge \
	partition:cdm_top_3bin_sweep_address_high
expected_outcome.cdm_top_3bin_reset_stage2_unreset := bounded equal
expected_outcome.cdm_top_3bin_reset_stage2_first_edge := not equal
expected_outcome.cdm_top_3bin_sweep_address_high := not equal
reset_stage_patch.cdm_top_3bin_reset_stage2_unreset := cdm_top_3bin_reset_stage2_unreset
reset_stage_patch.cdm_top_3bin_reset_stage2_first_edge := cdm_top_3bin_reset_stage2_unreset
reset_stage_patch.cdm_top_3bin_sweep_address_high := cdm_top_3bin_sweep_address_high
reset_stage_task.cdm_top_3bin_reset_stage2_unreset := bounded
reset_stage_task.cdm_top_3bin_reset_stage2_first_edge := first_edge
reset_stage_task.cdm_top_3bin_sweep_address_high := bounded
reset_stage_cases = $(foreach proof,$(RESET_PROOF_LIST),$(call proof_case,$(proof)))
reset_stage_patches = $(sort $(foreach case,$(reset_stage_cases),$(reset_stage_patch.$(case))))

# the patched copy's modules take new names, so that both partitions can stand in one design
# $(call reset_stage_work_rule,PATCH)
define reset_stage_work_rule
$(RESET_STAGE)/work/$(1)/reset_stage.sby: $(call sums,$(call design_files,$(VOTER_DESIGN)) $(reset_stage_files) \
	  $(MUTANT_CASES)/$(1).patch)
	rm -rf $$(@D) && mkdir -p $$(@D)/mutant $$(@D)/patched
	cp -r rtl $$(@D)/golden && cp -r rtl $$(@D)/patched/
	patch -p1 -s -d $$(@D)/patched < $(MUTANT_CASES)/$(1).patch
	for file in $$(@D)/patched/rtl/*.sv; do \
	  sed -E 's/\<($(subst $(space),|,$(reset_stage_modules)))\>/\1_m/g' $$$$file > $$(@D)/mutant/$$$$(basename $$$$file); \
	done
	cp $(reset_stage_files) $$(@D)/
endef
$(foreach patch,$(reset_stage_patches),$(eval $(call reset_stage_work_rule,$(patch))))

# The verdict goes into the outcome file as in run_reset_proof, and a run that outlasts its time counts
# as timed out.
# $(call reset_stage_outcome_rule,CASE)
define reset_stage_outcome_rule
$(RESET_STAGE)/$(1)/outcome: $(RESET_STAGE)/work/$(reset_stage_patch.$(1))/reset_stage.sby
	mkdir -p $$(@D)
	cd $$(<D) && { start=$$$$(date +%s); \
	  timeout $(RESET_STAGE_SECONDS) sby -f reset_stage.sby $(reset_stage_task.$(1)) > $(reset_stage_task.$(1)).log 2>&1; \
	  code=$$$$?; case $$$$code in 0) verdict="bounded equal" ;; 2) verdict="not equal" ;; \
	    124) verdict="timed out" ;; *) verdict="undecided, exit $$$$code" ;; esac; \
	  printf '%s\t%s\n' "$$$$verdict" $$$$(( $$$$(date +%s) - start )) > $$(abspath $$@); }
endef
$(foreach case,$(reset_stage_cases),$(eval $(call reset_stage_outcome_rule,$(case))))

# every input of the proofs, since an outcome left from an earlier run would otherwise stand for a lost file
mutant_proof_inputs = $(sort $(foreach region,$(proof_regions),$(region_files.$(region))) \
	$(patsubst %,$(MUTANT_CASES)/%.patch,$(filter-out unmutated,$(foreach proof,$(MUTANT_PROOF_LIST),$(call proof_case,$(proof))))))
reset_proof_inputs = $(call design_files,$(VOTER_DESIGN)) $(reset_stage_files) \
	$(patsubst %,$(MUTANT_CASES)/%.patch,$(reset_stage_patches))
missing_inputs = $(filter-out $(wildcard $(1)),$(1))

# every proof of a list, one line each, and a failure where an outcome is not the expected one
# $(call proof_summary,LIST,INPUTS,OUTCOMES_TARGET,SECONDS,SUMMARY,JOBS)
define proof_summary
	$(if $(call missing_inputs,$(2)),@echo "mutant proofs lack $(call missing_inputs,$(2))"; exit 1)
	timeout $(4) $(MAKE) -j$(6) BUILD=$(BUILD) THREADS=$(THREADS) $(3) || \
	  { echo "mutant proofs stopped or failed before their outcomes were complete"; exit 1; }
	@failed=0; \
	rm -f $(5); \
	$(foreach proof,$(1),$(call check_outcome,$(proof),$(5))) \
	exit $$failed
endef

.PHONY: mutant-proofs mutant-proof-outcomes mutant-reset-proof mutant-reset-outcomes
# The equivalence proofs run one at a time, each on all the threads.
mutant-proofs:
	$(call proof_summary,$(MUTANT_PROOF_LIST),$(mutant_proof_inputs),mutant-proof-outcomes,$(MUTANT_PROOFS_SECONDS), \
	  $(MUTANT_PROOFS)/summary.txt,1)

mutant-proof-outcomes: $(foreach proof,$(MUTANT_PROOF_LIST),$(call proof_outcome,$(proof)))

# The bounded proofs take up to an hour and a half each on one thread, so they run side by side and stay
# out of make mutant-proofs and CI.
mutant-reset-proof:
	$(call proof_summary,$(RESET_PROOF_LIST),$(reset_proof_inputs),mutant-reset-outcomes, \
	  $$(( $(RESET_STAGE_SECONDS) + 600 )),$(RESET_STAGE)/summary.txt,$(words $(RESET_PROOF_LIST)))

mutant-reset-outcomes: $(foreach proof,$(RESET_PROOF_LIST),$(call proof_outcome,$(proof)))

check_outcome = outcome="$$(cut -f1 $(call proof_outcome,$(1)))"; \
	seconds="$$(cut -f2 $(call proof_outcome,$(1)))"; \
	if [ "$$outcome" = "$(expected_outcome.$(call proof_case,$(1)))" ]; then mark="expected"; \
	else mark="FAIL, expected $(expected_outcome.$(call proof_case,$(1)))"; failed=1; fi; \
	printf '%-42s %-9s %-14s %5s s  %s\n' $(call proof_case,$(1)) $(call proof_region,$(1)) "$$outcome" \
	  "$$seconds" "$$mark" | tee -a $(2);
