KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: cts route eco finish shift-timing gds final-picture route-gate cts-clock-report route-clock-report

cts: $(FLOW_DIR)/5_cts.odb
route: $(FLOW_DIR)/6_route.odb
eco: $(FLOW_DIR)/7_eco.odb
finish: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/reports/6_final.shift.corners.txt
shift-timing: $(FLOW_DIR)/reports/6_final.shift.corners.txt
gds: $(FINAL_DIR)/6_final.gds
final-picture: $(FINAL_DIR)/6_final.png

# CLOCK TREES AND ROUTING
# Scan chains are stitched inside placement. Both stages take the recipe of flow.mk.
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_place.odb flow/5_cts.tcl flow/timing_report.tcl
$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/5_cts.odb flow/6_route.tcl flow/timing_report.tcl

# ECO
# One round in each mode on the routed design, scan shift first. Ahead of them, a round
# upsizes the tree buffers of slow clock wires, and with CLOCK_LEAF_SPREAD set the routed
# clock trees are then balanced, in func and then in shift, each with a timing session
# and a session that makes its steps on the routed database.
ECO_START = $(if $(filter-out 0,$(CLOCK_LEAF_SPREAD)),7_clock,7_wire)
BALANCE = FLOW_DIR=$(FLOW_DIR) $(LAYOUT) -log $(LOG_DIR)/7_clock_$$step.log flow/7_clock.tcl > /dev/null 2>&1 \
    || (tail -30 $(LOG_DIR)/7_clock_$$step.log; exit 1)

$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/6_route.odb flow/7_eco.tcl flow/7_clock.tcl flow/load.tcl flow/timing_report.tcl \
    flow/settings.mk $(FUNC_SDC) $(SHIFT_SDC)
	mkdir -p $(LOG_DIR)
	ECO_MODE=clock ECO_FROM=6_route ECO_TO=7_wire \
	    $(LAYOUT) -log $(LOG_DIR)/7_wire.log flow/7_eco.tcl > /dev/null 2>&1 || (tail -30 $(LOG_DIR)/7_wire.log; exit 1)
	$(if $(filter 7_clock,$(ECO_START)),set -e; \
	    step=func; BALANCE_MODE=func BALANCE_FROM=7_wire BALANCE_STEPS=func $(BALANCE); \
	    step=func_apply; BALANCE_MODE=apply BALANCE_FROM=7_wire BALANCE_TO=7_clock BALANCE_STEPS=func $(BALANCE); \
	    step=shift; BALANCE_MODE=shift BALANCE_FROM=7_clock BALANCE_STEPS=shift $(BALANCE); \
	    step=shift_apply; BALANCE_MODE=apply BALANCE_FROM=7_clock BALANCE_TO=7_clock BALANCE_STEPS=shift $(BALANCE); \
	    grep -h "^Clock balance" $(LOG_DIR)/7_clock_*.log)
	ECO_MODE=shift ECO_FROM=$(ECO_START) ECO_TO=7_eco_shift \
	    $(LAYOUT) -log $(LOG_DIR)/7_eco_shift.log flow/7_eco.tcl > /dev/null 2>&1 || (tail -30 $(LOG_DIR)/7_eco_shift.log; exit 1)
	ECO_MODE=func ECO_FROM=7_eco_shift ECO_TO=7_eco \
	    $(LAYOUT) -log $(LOG_DIR)/7_eco.log flow/7_eco.tcl > /dev/null 2>&1 || (tail -30 $(LOG_DIR)/7_eco.log; exit 1)
	grep -h "^ECO:" $(LOG_DIR)/7_wire.log $(LOG_DIR)/7_eco_shift.log $(LOG_DIR)/7_eco.log

# FINISHING
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/7_eco.odb flow/8_finish.tcl flow/load.tcl flow/timing_report.tcl
	mkdir -p $(LOG_DIR)
	$(LAYOUT) -log $(LOG_DIR)/8_finish.log flow/8_finish.tcl > /dev/null 2>&1 || (tail -30 $(LOG_DIR)/8_finish.log; exit 1)
	cat $(FLOW_DIR)/reports/6_final.corners.txt

$(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb ;

# The shift mode is timed on the final layout in a session of its own.
$(FLOW_DIR)/reports/6_final.shift.corners.txt: $(FLOW_DIR)/6_final.odb flow/final_timing.tcl $(SHIFT_SDC)
	TIMING_MODE=shift $(LAYOUT) -log $(LOG_DIR)/shift_timing.log flow/final_timing.tcl > /dev/null 2>&1 || (tail -30 $(LOG_DIR)/shift_timing.log; exit 1)
	cat $@

# Each bin's period, in func, on the final layout.
.PHONY: bin-timing
bin-timing: $(FINAL_DIR)/reports/6_final.func_$(CORE_PERIOD_PS).corners.txt

$(FINAL_DIR)/reports/6_final.func_$(CORE_PERIOD_PS).corners.txt: $(FINAL_DIR)/6_final.odb flow/final_timing.tcl $(FUNC_SDC)
	TIMING_MODE=func FLOW_DIR=$(FINAL_DIR) CORE_PERIOD_PS=$(CORE_PERIOD_PS) taskset -c $(FLOW_CPUS) laypnr -exit -no_splash -threads $(FLOW_THREADS) \
	    -log $(FINAL_DIR)/logs/bin_timing_$(CORE_PERIOD_PS).log flow/final_timing.tcl > /dev/null 2>&1 \
	    || (tail -30 $(FINAL_DIR)/logs/bin_timing_$(CORE_PERIOD_PS).log; exit 1)
	cat $@

# GDS
$(FINAL_DIR)/6_final.gds: %/6_final.gds: %/6_final.def flow/stream_gds.py
	mkdir -p $*/logs
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $< --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $*/logs/gds.log 2>&1 || (tail -20 $*/logs/gds.log; exit 1)
	tail -1 $*/logs/gds.log

$(FINAL_DIR)/6_final.png: $(FINAL_DIR)/6_final.def scripts/layout_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ $(OPENROAD) scripts/layout_picture.tcl > $(FINAL_DIR)/logs/final_picture.log 2>&1 || (tail -20 $(FINAL_DIR)/logs/final_picture.log; exit 1)

# ROUTE GATE
# Negative slack in either mode and router markers fail, unless signoff/pending lists them.
# The markers are those of the last detailed route, in the ECO if it made any change.
route-gate: $(FINAL_DIR)/reports/6_final.shift.corners.txt
	python3 scripts/route_gate.py --corners func=$(FINAL_DIR)/reports/6_final.corners.txt \
	    shift=$(FINAL_DIR)/reports/6_final.shift.corners.txt \
	    --drc $(lastword $(wildcard $(addprefix $(FINAL_DIR)/reports/,$(FINAL_DRC_REPORTS))))

# CLOCK REPORTS
# Per region insertion delay, skew and gated share, after the tree and on the routed design.
cts-clock-report: $(FLOW_DIR)/5_cts.def
	$(MAKE) --no-print-directory -f mk/checks.mk clock-report CLOCK_DESIGN=$< \
	    CLOCK_REPORT_FILE=$(FLOW_DIR)/reports/5_cts.clock.txt

route-clock-report: $(FINAL_DIR)/6_final.def $(FINAL_DIR)/6_final.spef
	$(MAKE) --no-print-directory -f mk/checks.mk clock-report CLOCK_DESIGN=$< CLOCK_SPEF=$(FINAL_DIR)/6_final.spef \
	    CLOCK_REPORT_FILE=$(FINAL_DIR)/reports/6_final.clock$(BIN_SUFFIX).txt

# HAND-OFF VIEWS
# Copied or written from the final layout. The abstract and each corner's timing model
# come from layout sessions of their own. The constraints and the clock report of each
# bin, named by BIN_SUFFIX, are written into one folder.
VIEWS_DIR ?= $(BUILD)/views
VIEW_WORK = $(VIEWS_DIR)/work
VIEW_CORNERS = slow typical fast
VIEW_LAYOUT = FLOW_DIR=$(FINAL_DIR) taskset -c $(FLOW_CPUS) laypnr -exit -no_splash -threads 4
VIEW_SDC = $(VIEW_WORK)/$(DESIGN_TOP).model.sdc
VIEW_SHIFT_CORNERS = slow fast
VIEW_SHIFT_SDC = $(VIEW_WORK)/$(DESIGN_TOP).shift_model.sdc
VIEW_SHIFT_LIBS = $(VIEW_SHIFT_CORNERS:%=$(VIEWS_DIR)/$(DESIGN_TOP)_shift_%.lib)
VIEW_COPIES = $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP).,v spef gds odb def)
VIEW_MODES = $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP).,func$(BIN_SUFFIX).sdc shift$(BIN_SUFFIX).sdc)
VIEW_CLOCK_REPORT = $(VIEWS_DIR)/$(DESIGN_TOP).clock$(BIN_SUFFIX).txt

.PHONY: views
views: $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib) $(VIEW_SHIFT_LIBS) \
    $(VIEW_COPIES) $(VIEW_MODES) $(VIEW_CLOCK_REPORT)

$(VIEW_COPIES): $(VIEWS_DIR)/$(DESIGN_TOP).%: $(FINAL_DIR)/6_final.%
	mkdir -p $(@D)
	cp $< $@

# The per-region clock report of the routed design is handed off with the views, with
# its verdict. A target that it misses fails the checks (make checks), not the views.
$(VIEW_CLOCK_REPORT): $(FINAL_DIR)/6_final.def $(FINAL_DIR)/6_final.spef
	$(MAKE) --no-print-directory route-clock-report || true
	grep -q "^clock_report: " $(FINAL_DIR)/reports/6_final.clock$(BIN_SUFFIX).txt
	mkdir -p $(@D)
	cp $(FINAL_DIR)/reports/6_final.clock$(BIN_SUFFIX).txt $@

$(VIEWS_DIR)/$(DESIGN_TOP).lef: $(FINAL_DIR)/6_final.odb flow/9_views.tcl flow/load.tcl
	mkdir -p $(VIEW_WORK)
	VIEW_CORNER=slow VIEW_LEF=$@ \
	    $(VIEW_LAYOUT) -log $(VIEW_WORK)/lef.log flow/9_views.tcl > /dev/null 2>&1 || (tail -30 $(VIEW_WORK)/lef.log; exit 1)
	grep -m1 " SIZE " $@

# OpenROAD's write_timing_model adds the clock ports' driving cell to every arc (6 to 9 ps
# of clock-to-output at the slow corner here), so the models are timed from a copy of the
# functional constraints without it. laypnr gave the same models either way.
$(VIEW_SDC): $(FUNC_SDC)
	mkdir -p $(@D)
	sed '/^ *set_driving_cell/d' $< > $@

$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(FINAL_DIR)/6_final.odb $(FINAL_DIR)/6_final.spef $(VIEW_SDC) flow/9_views.tcl flow/load.tcl
	VIEW_CORNER=$* VIEW_LIB=$@ VIEW_SDC=$(VIEW_SDC) \
	    $(VIEW_LAYOUT) -log $(VIEW_WORK)/$*.log flow/9_views.tcl > /dev/null 2>&1 || (tail -30 $(VIEW_WORK)/$*.log; exit 1)
	echo "$@: $$(grep -c 'timing_type' $@) timing groups"

# The shift models time the scan chains at the chip top. Their SDC is the shift SDC
# without the driving cell and with scan_en left free, so that scan_en gets setup and
# hold arcs. test_mode stays at 1, and the clock muxes still pass scan_clk.
$(VIEW_SHIFT_SDC): $(SHIFT_SDC)
	mkdir -p $(@D)
	sed -e '/^ *set_driving_cell/d' -e '/^ *set_case_analysis [01] \[get_ports scan_en\]/d' $< > $@

$(VIEW_SHIFT_LIBS): $(VIEWS_DIR)/$(DESIGN_TOP)_shift_%.lib: $(FINAL_DIR)/6_final.odb $(FINAL_DIR)/6_final.spef $(VIEW_SHIFT_SDC) \
    flow/9_views.tcl flow/load.tcl
	VIEW_CORNER=$* VIEW_LIB=$@ VIEW_SDC=$(VIEW_SHIFT_SDC) VIEW_MODE=shift \
	    $(VIEW_LAYOUT) -log $(VIEW_WORK)/shift_$*.log flow/9_views.tcl > /dev/null 2>&1 || (tail -30 $(VIEW_WORK)/shift_$*.log; exit 1)
	echo "$@: $$(grep -c 'timing_type' $@) timing groups"

# HAND-OFF CONSTRAINTS
# Each mode's SDC is written by the timer from the routed layout, once the mode's own
# constraints have resolved their references there. The same session records the
# block's own port slacks, which check-views-sdc holds the written file to.
$(VIEW_MODES): $(VIEWS_DIR)/$(DESIGN_TOP).%$(BIN_SUFFIX).sdc: constraints/$(DESIGN_TOP).%.sdc $(FINAL_DIR)/6_final.odb \
    $(FINAL_DIR)/6_final.spef flow/9_views_sdc.tcl flow/load.tcl scripts/port_timing.tcl scripts/handoff_sdc.py
	mkdir -p $(VIEW_WORK)
	VIEW_MODE_SDC=$< VIEW_SDC_WRITTEN=$(VIEW_WORK)/$*$(BIN_SUFFIX).written.sdc VIEW_SDC_OWN=$(VIEW_WORK)/$*$(BIN_SUFFIX).own.txt \
	    $(VIEW_LAYOUT) -log $(VIEW_WORK)/$*$(BIN_SUFFIX).sdc.log flow/9_views_sdc.tcl > /dev/null 2>&1 \
	    || (tail -30 $(VIEW_WORK)/$*$(BIN_SUFFIX).sdc.log; exit 1)
	python3 scripts/handoff_sdc.py write --written $(VIEW_WORK)/$*$(BIN_SUFFIX).written.sdc --constraints $< \
	    --own $(VIEW_WORK)/$*$(BIN_SUFFIX).own.txt --out $@

# PATH GROUPS
# The ten worst setup paths of each group on one stage's database, with the split
# between cell and wire delay. The final stage is timed on its extracted parasitics.
PATH_STAGE ?= 4_place
PATH_DIR = $(FINAL_DIR)/reports/paths_$(PATH_STAGE)

.PHONY: path-groups
path-groups: $(FINAL_DIR)/$(PATH_STAGE).odb scripts/path_groups.tcl scripts/path_groups.py
	mkdir -p $(PATH_DIR)
	PATH_STAGE=$(PATH_STAGE) PATH_OUT=$(PATH_DIR) PATH_SPEF=$(if $(filter 6_final,$(PATH_STAGE)),$(FINAL_DIR)/6_final.spef) \
	    FLOW_DIR=$(FINAL_DIR) taskset -c $(FLOW_CPUS) laypnr -exit -no_splash -threads 2 -log $(PATH_DIR)/paths.log \
	    scripts/path_groups.tcl > /dev/null 2>&1 || (tail -30 $(PATH_DIR)/paths.log; exit 1)
	python3 scripts/path_groups.py $(PATH_DIR) | tee $(PATH_DIR).txt

# LEAKAGE
# Leakage of the final layout at the typical and slow corners.
.PHONY: leakage
leakage: $(FINAL_DIR)/6_final.odb scripts/leakage.tcl
	mkdir -p $(FINAL_DIR)/reports
	LEAKAGE_OUT=$(FINAL_DIR)/reports/leakage FLOW_DIR=$(FINAL_DIR) taskset -c $(FLOW_CPUS) laypnr -exit -no_splash -threads 2 \
	    -log $(FINAL_DIR)/reports/leakage.log scripts/leakage.tcl > /dev/null 2>&1 || (tail -20 $(FINAL_DIR)/reports/leakage.log; exit 1)
	grep "^FIGURE" $(FINAL_DIR)/reports/leakage.log
