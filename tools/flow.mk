include flow/settings.mk
comma := ,
empty :=
space := $(empty) $(empty)

FLOW_DIR ?= $(BUILD)/flow
LOG_DIR = $(FLOW_DIR)/logs

SETTINGS = $(shell sed -n 's/^\([A-Z0-9_]*\) *?*=.*/\1/p' flow/settings.mk)
export FLOW_DIR BANK_QUEUE_DEPTH $(SETTINGS)

# TOOLS
# Layout stages read the constraints at the layout's own period (mk/release.mk).
SYNTHESIS = CORE_PERIOD_PS=$(LAYOUT_PERIOD_PS) taskset -c $(FLOW_CPUS) gatesyn
LAYOUT = CORE_PERIOD_PS=$(LAYOUT_PERIOD_PS) taskset -c $(FLOW_CPUS) laypnr -exit -no_splash -threads $(FLOW_THREADS)
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 2

.PHONY: synth cell-count floorplan pdn place picture

synth: $(FLOW_DIR)/1_synth.v
cell-count: $(FLOW_DIR)/cell_count.txt
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
picture: $(FLOW_DIR)/layout.png

# SYNTHESIS
$(FLOW_DIR)/1_synth.v: $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) flow/settings.mk
	mkdir -p $(LOG_DIR)
	SYNTH_OUT=$(FLOW_DIR) $(SYNTHESIS) tools/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 || (tail -20 $(LOG_DIR)/1_synth.log; exit 1)
	grep -E "^(Cells|Registers|Area|Worst|Total)" $(FLOW_DIR)/synth_results.txt || true

$(FLOW_DIR)/cell_count.txt: $(FLOW_DIR)/1_synth.v scripts/cell_count.py
	python3 scripts/cell_count.py --netlist $< --lef $(CELL_LEFS) $(MACRO_LEFS) > $@
	cat $@

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with a DEF beside
# it. The stages after placement follow in flow_back.mk.
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v flow/2_floorplan.tcl $(FUNC_SDC)
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_floorplan.odb flow/3_pdn.tcl
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/3_pdn.odb flow/4_place.tcl flow/scan.tcl flow/timing_report.tcl

$(FLOW_DIR)/%.odb: flow/%.tcl flow/load.tcl flow/settings.mk
	mkdir -p $(LOG_DIR)
	$(LAYOUT) -log $(LOG_DIR)/$*.log flow/$*.tcl > /dev/null 2>&1 || (tail -30 $(LOG_DIR)/$*.log; exit 1)
	tail -5 $(LOG_DIR)/$*.log

$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;

# PICTURE
$(FLOW_DIR)/layout.png: $(FLOW_DIR)/4_place.odb scripts/layout_picture.tcl
	LAYOUT_DEF=$(FLOW_DIR)/4_place.def LAYOUT_PNG=$@ $(OPENROAD) scripts/layout_picture.tcl > $(LOG_DIR)/picture.log 2>&1 || (tail -20 $(LOG_DIR)/picture.log; exit 1)
