include flow/backend.mk

BACKEND_SETTINGS = $(shell sed -n 's/^\([A-Z0-9_]*\) *?*=.*/\1/p' flow/backend.mk)
export $(BACKEND_SETTINGS)

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: eco finish shift-timing gds final-picture cts-clock-report route-clock-report

eco: $(FLOW_DIR)/8_eco.odb
finish: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/reports/6_final.shift.corners.txt
shift-timing: $(FLOW_DIR)/reports/6_final.shift.corners.txt
gds: $(FLOW_DIR)/6_final.gds
final-picture: $(FLOW_DIR)/6_final.png

# STAGES AFTER PLACEMENT
# The stage recipe is the one of flow.mk, but for the two rounds of the ECO stage. Scan
# chains are stitched inside placement.
$(FLOW_DIR)/5_cts.odb: flow/timing_report.tcl flow/backend.mk
$(FLOW_DIR)/6_route.odb: flow/timing_report.tcl flow/backend.mk
$(FLOW_DIR)/8_eco.odb: $(FLOW_DIR)/6_route.odb flow/8_eco.tcl flow/timing_report.tcl $(FUNC_SDC) $(SHIFT_SDC)
	mkdir -p $(LOG_DIR)
	ECO_MODE=shift ECO_FROM=6_route ECO_TO=8_eco_shift \
	    $(LAYOUT) -log $(LOG_DIR)/8_eco_shift.log flow/8_eco.tcl > /dev/null 2>&1 || (tail -30 $(LOG_DIR)/8_eco_shift.log; exit 1)
	ECO_MODE=func ECO_FROM=8_eco_shift ECO_TO=8_eco \
	    $(LAYOUT) -log $(LOG_DIR)/8_eco.log flow/8_eco.tcl > /dev/null 2>&1 || (tail -30 $(LOG_DIR)/8_eco.log; exit 1)
	grep -h "^ECO:" $(LOG_DIR)/8_eco_shift.log $(LOG_DIR)/8_eco.log

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/$(FINISH_FROM).odb flow/7_finish.tcl flow/timing_report.tcl
	mkdir -p $(LOG_DIR)
	$(LAYOUT) -log $(LOG_DIR)/7_finish.log flow/7_finish.tcl > /dev/null 2>&1 || (tail -30 $(LOG_DIR)/7_finish.log; exit 1)
	cat $(FLOW_DIR)/reports/6_final.corners.txt

$(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb ;

# The shift mode is timed on the final layout in a session of its own.
$(FLOW_DIR)/reports/6_final.shift.corners.txt: $(FLOW_DIR)/6_final.odb flow/shift_timing.tcl $(SHIFT_SDC)
	$(LAYOUT) -log $(LOG_DIR)/shift_timing.log flow/shift_timing.tcl > /dev/null 2>&1 || (tail -30 $(LOG_DIR)/shift_timing.log; exit 1)
	cat $@

# GDS
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def flow/stream_gds.py
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $< --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(LOG_DIR)/gds.log 2>&1 || (tail -20 $(LOG_DIR)/gds.log; exit 1)
	tail -1 $(LOG_DIR)/gds.log

$(FLOW_DIR)/6_final.png: $(FLOW_DIR)/6_final.def scripts/layout_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ $(OPENROAD) scripts/layout_picture.tcl > $(LOG_DIR)/final_picture.log 2>&1 || (tail -20 $(LOG_DIR)/final_picture.log; exit 1)

# CLOCK REPORTS
# Per region insertion delay, skew and gated share, after the tree and on the routed design.
cts-clock-report: $(FLOW_DIR)/5_cts.def
	$(MAKE) --no-print-directory -f mk/checks.mk clock-report CLOCK_DESIGN=$< \
	    CLOCK_REPORT_FILE=$(FLOW_DIR)/reports/5_cts.clock.txt

route-clock-report: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.spef
	$(MAKE) --no-print-directory -f mk/checks.mk clock-report CLOCK_DESIGN=$< CLOCK_SPEF=$(FLOW_DIR)/6_final.spef \
	    CLOCK_REPORT_FILE=$(FLOW_DIR)/reports/6_final.clock.txt
