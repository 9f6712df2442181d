# equivalence of this line's sources at two bins with release 1.1's patched RTL
# Release 1.1's RTL is its commit's rtl/ with the ECO's patch applied, and then the mends that this line
# made to faults that release 1.1 carries. The whole top is compared, its partitions included, from both
# resets held together as the ECO's proof held them. Two bins is the package's default, so neither side
# reads a define.
RELEASE_1_1 := 3088d4e
LINE_EQUIVALENCE := $(BUILD)/line_equivalence
LINE_RELEASE := $(LINE_EQUIVALENCE)/release_1_1
LINE_DESIGN := designs/cdm_top.json
LINE_RTL = $(call design_files,$(LINE_DESIGN))
LINE_MACRO_LIBS = $(call sram_lib_slow,RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
	RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist)

.PHONY: line-equivalence
line-equivalence: $(LINE_EQUIVALENCE)/equivalence.log

LINE_MENDS := tests/cases/line_equivalence/release_1_1_mends.patch

$(LINE_RELEASE)/patched: $(call sums,$(LINE_MENDS))
	rm -rf $(LINE_RELEASE)
	mkdir -p $(LINE_RELEASE)
	git archive $(RELEASE_1_1) rtl eco | tar -x -C $(LINE_RELEASE)
	patch -d $(LINE_RELEASE) -p1 --forward --no-backup-if-mismatch --reject-file=- -s < $(LINE_RELEASE)/eco/rtl.patch
	patch -d $(LINE_RELEASE) -p1 --forward --no-backup-if-mismatch --reject-file=- -s < $(LINE_MENDS)
	touch $@

# the release has a file of the same name for every module of this line
$(LINE_EQUIVALENCE)/reference.v: $(LINE_RELEASE)/patched $(call sums,$(LINE_DESIGN) tools/tools.mk)
	$(call run_reference,cdm_top,$@,$(patsubst rtl/%,$(LINE_RELEASE)/rtl/%,$(LINE_RTL)),$(LINE_MACRO_LIBS),)

$(LINE_EQUIVALENCE)/netlist.v: $(call sums,$(LINE_DESIGN) $(LINE_RTL) tools/tools.mk)
	mkdir -p $(@D)
	$(call run_proof_synthesis,cdm_top,$@,$(LINE_RTL),$(LINE_MACRO_LIBS))

# The checker leaves its report also when it fails, so the target is a copy of the log made on a pass.
$(LINE_EQUIVALENCE)/equivalence.log: $(LINE_EQUIVALENCE)/reference.v $(LINE_EQUIVALENCE)/netlist.v
	rm -f $@
	$(call run_reset_equivalence,$(LINE_EQUIVALENCE)/proof,cdm_top,$(LINE_EQUIVALENCE)/reference.v, \
	  $(LINE_EQUIVALENCE)/netlist.v,clk_pix clk_apb,,$(LINE_MACRO_LIBS),,rst_pix_n: 0$(comma) rst_apb_n: 0)
	cp $(LINE_EQUIVALENCE)/proof/run.log $@
	tail -2 $@
