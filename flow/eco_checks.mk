# the project's own checks on the ECO's database
# They run release 1.0.1's targets on the ECO's results, with their own folders under the ECO's build, and
# read the ECO's final results as they stand, so that no check remakes the ECO.
ECO_CHECKS := $(ECO)/checks
ECO_SIGNOFF_RUN ?= $(SIGNOFF_RUNS)/cdm_top_eco
ECO_CHECKED_NETLIST ?= $(ECO)/final.v
ECO_CHECKED_DEF ?= $(ECO)/final.def

.PHONY: eco-checks eco-check-cells eco-check-scan eco-xcheck eco-check-bist-faults eco-check-flat-timing eco-check-ir-sum
eco-checks: eco-check-cells eco-check-scan eco-xcheck eco-check-bist-faults eco-check-flat-timing eco-check-ir-sum

# scan flops, the scan_en tree and supply pins of the routed top, as in the partition's floorplan check
eco-check-cells: export CHECKED_DEF = $(ECO_CHECKED_DEF)
eco-check-cells: export MACRO_LEFS = $(TOP_MACRO_LEFS)
eco-check-cells:
	$(call run_pnr,scripts/check_top_cells.tcl,$(ECO_CHECKS)/cells.log)
	grep -E "^(pass|FAIL|[0-9]+ checks)" $(ECO_CHECKS)/cells.log

# scan shift through every chain of the ECO's netlist and the partition's
eco-check-scan:
	$(MAKE) check-top-scan CHECKS=$(ECO_CHECKS) SCAN_TOP_NETLIST=$(ECO_CHECKED_NETLIST)

# four-state run of the top on the patched sources
# The testbench is release 1.0.1's, since the ports do not change, and is read from the patched copy.
eco-xcheck: $(ECO_SRC)/patched
	$(MAKE) top-xcheck XCHECK=$(ECO_CHECKS)/xcheck XCHECK_DESIGN=designs/cdm_top_eco.json XCHECK_TB=$(ECO_SRC)/tb

# memory BIST against faults planted in the SRAMs of the ECO's netlist
eco-check-bist-faults:
	$(MAKE) check-bist-faults BIST_FAULTS=$(ECO_CHECKS)/bist_faults BIST_FAULT_TOP_NETLIST=$(ECO_CHECKED_NETLIST)

# flat timing and the summed drop, from the ECO's sign-off run and the partition's
ECO_FLAT_NETLISTS ?= $(ECO_SIGNOFF_RUN)/layout/final.v $(SIGNOFF_RUNS)/cdm_voter/layout/final.v
ECO_FLAT_SPEF_slow ?= $(ECO_SIGNOFF_RUN)/parasitics/$(FLAT_CORNER_slow).spef
ECO_FLAT_SPEF_fast ?= $(ECO_SIGNOFF_RUN)/parasitics/$(FLAT_CORNER_fast).spef
eco-check-flat-timing:
	$(MAKE) check-flat-timing CHECKS=$(ECO_CHECKS) FLAT_NETLISTS="$(ECO_FLAT_NETLISTS)" \
	  FLAT_TOP_SPEF_slow=$(ECO_FLAT_SPEF_slow) FLAT_TOP_SPEF_fast=$(ECO_FLAT_SPEF_fast)

eco-check-ir-sum:
	mkdir -p $(ECO_CHECKS)
	$(MAKE) --no-print-directory check-ir-sum IR_TOP_RUN=$(ECO_SIGNOFF_RUN) > $(ECO_CHECKS)/ir_sum.txt 2>&1; \
	  status=$$?; cat $(ECO_CHECKS)/ir_sum.txt; exit $$status
