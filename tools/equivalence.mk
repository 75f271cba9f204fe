# EQUIVALENCE
# The checker refuses a path through the build link and inputs in its own folder, so each
# check runs in the real folder under build/eq with its inputs one level below.
EQ_DIR = $(RELEASE_BUILD)/eq
EQ_LIBS = $(foreach lib,$(SLOW_LIBS),--lib $(lib))
EQ_PARAMETERS = $(if $(BANK_QUEUE_DEPTH),-G BANK_QUEUE_DEPTH=$(BANK_QUEUE_DEPTH))
EQ_THREADS = $(FLOW_THREADS)
EQ_BUDGET_S = 900

.PHONY: equivalence-synth equivalence-final

equivalence-synth: $(FLOW_DIR)/1_synth.v tools/eqcheck_netlist.py $(RTL_FILES)
	$(call eqcheck_run,synth,$<,,,$(RTL_FILES))

# The release's final netlist against the release's RTL. Scan shift is held off, so the
# chains end only in scan_out, which the RTL ties to 0.
equivalence-final: $(FINAL_DIR)/6_final.v tools/eqcheck_netlist.py $(DESIGN_RTL)
	$(call eqcheck_run,final,$<,scan_out,scan_en,$(DESIGN_RTL))

# Arguments: run name, netlist, output to take off, scan enable to hold at 0, RTL files.
# The clock-root mux is a black box in both designs, so that the inferred clock gates
# behind it are taken for enables. Without it none of them pairs and the search runs out.
define eqcheck_run
	rm -rf $(EQ_DIR)/$(1) && mkdir -p $(EQ_DIR)/$(1)/inputs
	gatesyn ref --top $(DESIGN_TOP) $(EQ_LIBS) $(EQ_PARAMETERS) --blackbox rts_clock_mux \
	    $(if $(3),--remove-port $(3)) -o $(EQ_DIR)/$(1)/inputs/reference.v \
	    --findings $(EQ_DIR)/$(1)/findings.txt $(5) > $(EQ_DIR)/$(1)/reference.log 2>&1 \
	    || (tail -5 $(EQ_DIR)/$(1)/reference.log; exit 1)
	python3 tools/eqcheck_netlist.py $(2) $(EQ_DIR)/$(1)/inputs/netlist.v \
	    $(if $(3),--remove-port $(3)) $(if $(4),--scan-enable $(4))
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	    "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN_TOP)'" \
	    "verilog_design2_top: '$(DESIGN_TOP)'" \
	    "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [core_clk, phy_clk, scan_clk]" \
	    "control_rule: off" \
	    "clock_gates: as_enables" \
	    "reset: {core_rst_n: 0, phy_rst_n: 0}" \
	    "reset_cycles: 8" \
	    $(if $(4),"constants: {$(4): 0}") \
	    "threads: $(EQ_THREADS)" \
	    "budget_wall_s: $(EQ_BUDGET_S)" \
	    "report_json: report.json" > $(EQ_DIR)/$(1)/job.yaml
	cd $$(realpath $(EQ_DIR)/$(1)) && taskset -c $(FLOW_CPUS) eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; grep -h "Verdict" eqcheck.log; exit $$status
endef
