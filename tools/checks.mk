# TOOLS
SIMULATOR = taskset -c $(FLOW_CPUS) poppy sim --threads 4
LAYOUT_SHELL = taskset -c $(FLOW_CPUS) laypnr -exit -no_splash -threads 4

.PHONY: clock-report xcheck scan-shift

# CLOCK REPORT
# Timed at the slow corner with the clocks propagated. A routed design brings
# its own SPEF in CLOCK_SPEF; otherwise wires are estimated from placement.
CLOCK_REPORT_FILE ?= $(CHECKS_DIR)/clock_report.txt

clock-report:
	mkdir -p $(dir $(CLOCK_REPORT_FILE))
	rm -f $(CLOCK_REPORT_FILE)
	TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" \
	RC_SCRIPT="$(RC_SCRIPT)" RCX_RULES="$(RCX_RULES)" DESIGN_TOP=$(DESIGN_TOP) CLOCK_DESIGN=$(CLOCK_DESIGN) CLOCK_SDC=$(CLOCK_SDC) \
	CLOCK_SPEF="$(CLOCK_SPEF)" CTS_CLOCK_LAYER=$(CTS_CLOCK_LAYER) CLOCK_REPORT=$(CLOCK_REPORT_FILE) \
	$(LAYOUT_SHELL) scripts/clock_report.tcl > $(CLOCK_REPORT_FILE:.txt=.log) 2>&1; \
	status=$$?; \
	if [ -f $(CLOCK_REPORT_FILE) ]; then cat $(CLOCK_REPORT_FILE); else tail -20 $(CLOCK_REPORT_FILE:.txt=.log); fi; \
	exit $$status

# FOUR-STATE RESET CHECK
# XCHECK_CASE names a folder of modules that stand in for the RTL files of the
# same name, for the bad input.
XCHECK_CASE ?=
XCHECK_DIR = $(CHECKS_DIR)/xcheck$(if $(XCHECK_CASE),_$(notdir $(XCHECK_CASE)))
XCHECK_REPLACED = $(if $(XCHECK_CASE),$(wildcard $(XCHECK_CASE)/*.sv))
XCHECK_RTL = $(filter-out $(addprefix $(DESIGN_RTL_DIR)/,$(notdir $(XCHECK_REPLACED))),$(DESIGN_RTL)) $(XCHECK_REPLACED)

xcheck: $(DESIGN_READY)
	mkdir -p $(XCHECK_DIR)
	$(SIMULATOR) --top xcheck_tb --seed 1 -nospecify tests/xcheck/xcheck_tb.sv $(XCHECK_RTL) $(MACRO_MODELS) \
	    $(RTL_MODELS) +period_ns=$(CORE_PERIOD_NS) > $(XCHECK_DIR)/sim.log 2>&1; \
	status=$$?; \
	grep -E "XCHECK|rror" $(XCHECK_DIR)/sim.log | head -30; \
	grep -q "^XCHECK core_clk period $(CORE_PERIOD_NS) ns" $(XCHECK_DIR)/sim.log && grep -q "^XCHECK PASS" $(XCHECK_DIR)/sim.log \
	    && [ $$status -eq 0 ]

# SCAN SHIFT
SCAN_DIR ?= $(CHECKS_DIR)/scan

scan-shift: $(GATE_MODELS)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift.py prepare $(SCAN_NETLIST) > $(SCAN_DIR)/shape.txt
	read chains cycles < $(SCAN_DIR)/shape.txt; \
	$(SIMULATOR) --top scan_shift_tb -nospecify -G CHAINS=$$chains +cycles=$$cycles tests/scan/scan_shift_tb.sv \
	    $(SCAN_NETLIST) $(MACRO_MODELS) $(GATE_MODELS) > $(SCAN_DIR)/sim.log 2>&1 || true
	python3 scripts/scan_shift.py check $(SCAN_NETLIST) $(SCAN_DIR)/sim.log

# HAND-OFF SDC SESSIONS
# A session that stops on an error leaves its report unfinished, which the comparison
# in mk/checks.mk fails on.
handoff-sdc-sessions: handoff-sdc-files
	for mode in $(HANDOFF_SDC_MODES); do \
	    for corner in $(HANDOFF_SDC_CORNERS); do \
	        rm -f $(HANDOFF_SDC_DIR)/$$mode.$$corner.txt; \
	        SDC_CORNER=$$corner SLOW_LIBS="$(SLOW_LIBS)" TYPICAL_LIBS="$(TYPICAL_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	        SDC_NETLIST=$(VIEWS_NETLIST) SDC_TOP=$(VIEWS_TOP) SDC_SPEF=$(VIEWS_DIR)/$(VIEWS_TOP).spef \
	        SDC_FILE=$(HANDOFF_SDC_DIR)/$$mode.sdc SDC_REPORT=$(HANDOFF_SDC_DIR)/$$mode.$$corner.txt \
	        taskset -c $(FLOW_CPUS) $(LAYOUT_SHELL) -log $(HANDOFF_SDC_DIR)/$$mode.$$corner.log scripts/check_handoff_sdc.tcl \
	            > /dev/null 2>&1 || tail -5 $(HANDOFF_SDC_DIR)/$$mode.$$corner.log; \
	    done; \
	done
