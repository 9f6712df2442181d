empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]

# synthesis by gatesyn with tools/synth.tcl
# $(call run_synthesis,TOP,OUT_DIR,RTL_FILES,SDC_FILE,MACRO_LIBS,DEFINES)
run_synthesis = mkdir -p $(2) && \
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) SYNTH_DEFINES="$(6)" \
	SYNTH_LIBS="$(CELL_LIB_SLOW) $(5)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_THREADS=$(THREADS) \
	gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -40 $(2)/synth.log; exit 1; }

# reference of the RTL for equivalence
# $(call run_reference,TOP,OUT_FILE,RTL_FILES,MACRO_LIBS,REMOVED_PORTS,DEFINES)
run_reference = gatesyn ref --top $(1) --lib $(CELL_LIB_SLOW) $(foreach lib,$(4),--lib $(lib)) \
	$(foreach port,$(5),--remove-port $(port)) $(foreach define,$(6),-D $(define)) --findings $(2).found -o $(2) $(3) > $(2).log 2>&1 || \
	{ tail -40 $(2).log; exit 1; }

# place and route shell laypnr, which takes OpenROAD's commands
# a stage also fails on a constraint that matches nothing
# $(call run_pnr,SCRIPT,LOG)
pnr_refused := \[WARNING STA-[0-9]+\] .*(not found|does nothing)
run_pnr = mkdir -p $(dir $(2)) && \
	laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }; \
	! grep -E '$(pnr_refused)' $(2)

# pictures by OpenROAD itself, since laypnr draws none
# $(call run_picture,SCRIPT,LOG)
run_picture = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# equivalence by eqcheck, on a job file written here
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real folder
# with its inputs copied one folder below. The pulse rule is off because it finds no partner for a
# register that resets to 1, which the netlist stores inverted in a flop with a clear.
# $(call run_equivalence,WORK_DIR,TOP,REFERENCE,NETLIST,CLOCKS,CONSTANTS,MACRO_LIBS,REMOVED_PORTS)
run_equivalence = rm -rf $(1) && mkdir -p $(1)/in && cd $$(realpath $(1)) && \
	cp $(realpath $(3)) $(realpath $(3)).boxes in/ && \
	cp $(realpath $(4)) in/netlist.v && \
	$(if $(8),python3 $(CURDIR)/tools/remove_ports.py in/netlist.v $(2) $(8) &&) \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/$(notdir $(3))', 'in/$(notdir $(3)).boxes']" \
	  "  - ['in/netlist.v', 'in/$(notdir $(3)).boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: $(call yaml_list,$(CELL_LIB_SLOW) $(7))" \
	  "mode: replace" \
	  "control_rule: off" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(call yaml_list,$(5))" \
	  "constants: {$(6)}" \
	  "budget_wall_s: 1200" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > job.yaml && \
	eqcheck --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }

# four-state simulation by poppy, without the timing checks of the kit models, which mean nothing at zero delay
# $(call run_sim,FILE_LIST,TOP,LOG)
run_sim = poppy sim -nospecify --threads $(THREADS) -f $(1) --top $(2) --seed 1 > $(3) 2>&1 || { tail -30 $(3); exit 1; }

# synthesis for a proof from reset, with every register kept by name and in its own polarity, macros
# left as boxes, and no clock to meet
# $(call run_proof_synthesis,TOP,NETLIST,RTL_FILES,MACRO_LIBS,DEFINES)
run_proof_synthesis = gatesyn -e "set_thread_count $(THREADS); \
	read_liberty $(CELL_LIB_SLOW); $(foreach lib,$(4),read_liberty $(lib);) read_lef -tech $(TECH_LEF); \
	set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1}; \
	set_register_policy keep; set_keep_registers; set_design_rules -same_polarity; \
	read_rtl -top $(1) $(foreach define,$(5),-define $(define)) $(3); link_design $(1); \
	synthesize -effort 1 -provable; write_netlist $(2)" \
	> $(2).log 2>&1 || { tail -30 $(2).log; exit 1; }

# sequential equivalence of a region from a reset held for one clock edge, on a job file written here
# A register that no reset sets may hold any value once the reset has been seen, which also covers a
# reset with the clock stopped. SETTLED_CLEARS set to yes lets no register load at the clock edge that
# ends its clear, as the removal check of a synchronized reset ensures. The verdict goes into
# OUTCOME_FILE as words and seconds, and the call succeeds whatever the verdict, so that the caller can
# tell a difference from no answer. A run that outlasts its budget by two minutes is stopped and counts
# as timed out.
# $(call run_reset_proof,WORK_DIR,TOP,REFERENCE,NETLIST,CLOCKS,RESETS,CONSTANTS,SETTLED_CLEARS,SECONDS,OUTCOME_FILE)
run_reset_proof = rm -rf $(1) && mkdir -p $(1)/in && cd $$(realpath $(1)) && \
	cp $(abspath $(3)) in/reference.v && cp $(abspath $(3)).boxes in/reference.v.boxes && \
	cp $(abspath $(4)) in/netlist.v && \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: $(call yaml_list,$(CELL_LIB_SLOW))" \
	  "mode: reset" \
	  "reset: {$(6)}" \
	  "reset_cycles: 1" \
	  "unset_registers: chosen_after_reset" \
	  "control_rule: off" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(call yaml_list,$(5))" \
	  $(if $(7),"constants: {$(7)}") \
	  $(if $(filter yes,$(8)),"race: hold") \
	  "budget_wall_s: $(9)" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > job.yaml && \
	{ start=$$(date +%s); timeout $$(( $(9) + 120 )) eqcheck --config job.yaml > run.log 2>&1; code=$$?; \
	  case $$code in 0) verdict="proved equal" ;; 1) verdict="not equal" ;; 124) verdict="timed out" ;; \
	    *) verdict="undecided, exit $$code" ;; esac; \
	  printf '%s\t%s\n' "$$verdict" $$(( $$(date +%s) - start )) > $(abspath $(10)); }

# equivalence from the resets, otherwise as run_equivalence
# Without a reset the check of the top's routed netlist found no relation between the registers and gave
# no answer (exit 2), for release 1.0.1's own final netlist too; its clock gate copies were the only
# registers without a partner.
# $(call run_reset_equivalence,WORK_DIR,TOP,REFERENCE,NETLIST,CLOCKS,CONSTANTS,MACRO_LIBS,REMOVED_PORTS,RESETS)
run_reset_equivalence = rm -rf $(1) && mkdir -p $(1)/in && cd $$(realpath $(1)) && \
	cp $(abspath $(3)) $(abspath $(3)).boxes in/ && \
	cp $(abspath $(4)) in/netlist.v && \
	$(if $(8),python3 $(CURDIR)/tools/remove_ports.py in/netlist.v $(2) $(8) &&) \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/$(notdir $(3))', 'in/$(notdir $(3)).boxes']" \
	  "  - ['in/netlist.v', 'in/$(notdir $(3)).boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: $(call yaml_list,$(CELL_LIB_SLOW) $(7))" \
	  "mode: replace" \
	  "control_rule: off" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "reset: {$(9)}" \
	  "reset_cycles: 2" \
	  "clock: $(call yaml_list,$(5))" \
	  "constants: {$(6)}" \
	  "budget_wall_s: 1200" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > job.yaml && \
	eqcheck --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }

# checks by OpenROAD itself, where the sign-off reads its checker and laypnr's judges otherwise
# $(call run_layout_check,SCRIPT,LOG)
run_layout_check = mkdir -p $(dir $(2)) && \
	openroad -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
