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
