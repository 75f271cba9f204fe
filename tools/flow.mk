include flow/settings.mk
comma := ,
empty :=
space := $(empty) $(empty)

FLOW_DIR ?= $(BUILD)/flow
LOG_DIR = $(FLOW_DIR)/logs

SETTINGS = $(shell sed -n 's/^\([A-Z0-9_]*\) *?*=.*/\1/p' flow/settings.mk)
export FLOW_DIR BANK_QUEUE_DEPTH $(SETTINGS)

# TOOLS
SYNTHESIS = taskset -c $(FLOW_CPUS) gatesyn
LAYOUT = taskset -c $(FLOW_CPUS) laypnr -exit -no_splash -threads $(FLOW_THREADS)
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 2

.PHONY: synth floorplan pdn place cts route picture cell-count eqcheck-synth

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
cts: $(FLOW_DIR)/5_cts.odb
route: $(FLOW_DIR)/6_route.odb
picture: $(FLOW_DIR)/layout.png
cell-count: $(FLOW_DIR)/cell_count.txt

# SYNTHESIS
$(FLOW_DIR)/1_synth.v: $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) flow/settings.mk
	mkdir -p $(LOG_DIR)
	SYNTH_OUT=$(FLOW_DIR) $(SYNTHESIS) tools/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 || (tail -20 $(LOG_DIR)/1_synth.log; exit 1)
	grep -E "^(Cells|Registers|Area|Worst|Total)" $(FLOW_DIR)/synth_results.txt || true

$(FLOW_DIR)/cell_count.txt: $(FLOW_DIR)/1_synth.v scripts/cell_count.py
	python3 scripts/cell_count.py --netlist $< --lef $(CELL_LEFS) $(MACRO_LEFS) > $@
	cat $@

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with a DEF beside it.
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v flow/2_floorplan.tcl flow/load.tcl flow/settings.mk $(FUNC_SDC)
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_floorplan.odb flow/3_pdn.tcl
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/3_pdn.odb flow/4_place.tcl flow/scan.tcl
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_place.odb flow/5_cts.tcl
$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/5_cts.odb flow/6_route.tcl

$(FLOW_DIR)/%.odb: flow/%.tcl
	mkdir -p $(LOG_DIR)
	$(LAYOUT) -log $(LOG_DIR)/$*.log flow/$*.tcl > /dev/null 2>&1 || (tail -30 $(LOG_DIR)/$*.log; exit 1)
	tail -5 $(LOG_DIR)/$*.log

# PICTURE
$(FLOW_DIR)/layout.png: $(FLOW_DIR)/4_place.odb scripts/layout_picture.tcl
	LAYOUT_DEF=$(FLOW_DIR)/4_place.def LAYOUT_PNG=$@ $(OPENROAD) scripts/layout_picture.tcl > $(LOG_DIR)/picture.log 2>&1 || (tail -20 $(LOG_DIR)/picture.log; exit 1)

$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level below.
EQ_DIR = $(realpath $(FLOW_DIR))/eqcheck
EQ_LIBS = $(foreach lib,$(SLOW_LIBS),--lib $(lib))

.PHONY: eqcheck-synth
eqcheck-synth: $(FLOW_DIR)/1_synth.v
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/inputs
	gatesyn ref --top $(DESIGN_TOP) $(EQ_LIBS) -o $(EQ_DIR)/inputs/reference.v \
	    --findings $(EQ_DIR)/inputs/findings.txt $(RTL_FILES) > $(LOG_DIR)/eqcheck_reference.log 2>&1
	cp $(FLOW_DIR)/1_synth.v $(EQ_DIR)/inputs/netlist.v
	cp -r $(FLOW_DIR)/stages $(EQ_DIR)/inputs/stages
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
	    "hints: ['inputs/stages']" \
	    "budget_wall_s: 1800" \
	    "report_json: report.json" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && taskset -c $(FLOW_CPUS) eqcheck --config job.yaml > $(realpath $(LOG_DIR))/eqcheck.log 2>&1; \
	    status=$$?; tail -5 $(realpath $(LOG_DIR))/eqcheck.log; exit $$status
