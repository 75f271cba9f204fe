# TOOLS
SIMULATOR = taskset -c $(FLOW_CPUS) poppy sim --threads 4
LAYOUT_SHELL = taskset -c $(FLOW_CPUS) laypnr -exit -no_splash -threads 4

.PHONY: clock-report xcheck scan-shift

# CLOCK REPORT
# Timed at the slow corner with the clocks propagated, in one session for each mode,
# and joined into one report. A routed design brings its own SPEF in CLOCK_SPEF;
# otherwise wires are estimated from placement. A mode whose session leaves no verdict fails.
CLOCK_REPORT_FILE ?= $(CHECKS_DIR)/clock_report.txt
CLOCK_REPORT_BASE = $(basename $(CLOCK_REPORT_FILE))
CLOCK_MODE_SDC = func=$(CLOCK_SDC) shift=$(CLOCK_SHIFT_SDC)

clock-report:
	mkdir -p $(dir $(CLOCK_REPORT_FILE))
	rm -f $(CLOCK_REPORT_FILE) $(CLOCK_REPORT_BASE).func.txt $(CLOCK_REPORT_BASE).shift.txt
	status=0; reasons=; listed=; \
	for setting in $(CLOCK_MODE_SDC); do \
	    mode=$${setting%%=*}; \
	    part=$(CLOCK_REPORT_BASE).$$mode; \
	    TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" \
	    RC_SCRIPT="$(RC_SCRIPT)" RCX_RULES="$(RCX_RULES)" DESIGN_TOP=$(DESIGN_TOP) CLOCK_DESIGN=$(CLOCK_DESIGN) \
	    CLOCK_MODE=$$mode CLOCK_SDC=$${setting#*=} CLOCK_SPEF="$(CLOCK_SPEF)" CTS_CLOCK_LAYER=$(CTS_CLOCK_LAYER) CLOCK_PENDING=$(CLOCK_PENDING) \
	    CLOCK_REPORT=$$part.txt $(LAYOUT_SHELL) scripts/clock_report.tcl > $$part.log 2>&1; \
	    code=$$?; \
	    verdict=$$(grep "^clock_report $$mode: " $$part.txt 2>/dev/null); \
	    if [ -z "$$verdict" ]; then \
	        tail -20 $$part.log; \
	        verdict="clock_report $$mode: FAIL, the session left no report ($$part.log)"; \
	        echo "$$verdict" >> $$part.txt; \
	    elif [ $$code -ne 0 ] && [ "$${verdict%%,*}" != "clock_report $$mode: FAIL" ]; then \
	        verdict="clock_report $$mode: FAIL, the session ended with status $$code"; \
	    fi; \
	    cat $$part.txt >> $(CLOCK_REPORT_FILE); \
	    echo >> $(CLOCK_REPORT_FILE); \
	    case "$$verdict" in \
	        *": FAIL, "*) status=1; reasons="$$reasons$${reasons:+; }$$mode: $${verdict#*: FAIL, }";; \
	        *": OPEN, "*) listed="$$listed$${listed:+; }$$mode: $${verdict#*: OPEN, }";; \
	        *": PASS") ;; \
	        *) status=1; reasons="$$reasons$${reasons:+; }$$mode: unread verdict";; \
	    esac; \
	done; \
	if [ $$status -ne 0 ]; then echo "clock_report: FAIL, $$reasons"; \
	elif [ -n "$$listed" ]; then echo "clock_report: OPEN, $$listed"; \
	else echo "clock_report: PASS"; fi >> $(CLOCK_REPORT_FILE); \
	cat $(CLOCK_REPORT_FILE); \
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

# ECO BUDGET
# The setup cost of a fix made from a spare gate, at the slow corner, for the design's
# commonest drivers (specification, section on the tape-out base).
ECO_BUDGET_DIR = $(CHECKS_DIR)/eco_budget
ECO_BUDGET_DRIVERS = INVx1_ASAP7_75t_R AO32x1_ASAP7_75t_R OA332x1_ASAP7_75t_R AO22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R \
    OA331x1_ASAP7_75t_R BUFx4_ASAP7_75t_R AO33x2_ASAP7_75t_R AO331x1_ASAP7_75t_R AND2x2_ASAP7_75t_R

.PHONY: eco-budget
eco-budget:
	mkdir -p $(ECO_BUDGET_DIR)
	TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" ECO_OUT=$(ECO_BUDGET_DIR) \
	ECO_SPARE=NAND2x1_ASAP7_75t_R ECO_LOAD=AO32x1_ASAP7_75t_R ECO_DRIVERS="$(ECO_BUDGET_DRIVERS)" \
	ECO_DISTANCE=$(SPARE_RADIUS) ECO_NET_CAP=1.5 ECO_INPUT_SLEW=30 \
	    $(LAYOUT_SHELL) -log $(ECO_BUDGET_DIR)/eco_budget.log scripts/eco_budget.tcl > /dev/null 2>&1; \
	status=$$?; \
	grep "^ECO budget" $(ECO_BUDGET_DIR)/eco_budget.log | tee $(ECO_BUDGET_DIR)/eco_budget.txt; \
	grep -q "^ECO budget: mean" $(ECO_BUDGET_DIR)/eco_budget.txt && [ $$status -eq 0 ]
