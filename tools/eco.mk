# RELEASE 1.1: FUNCTIONAL ECO ON RELEASE 1.0'S ROUTED LAYOUT
# The changed RTL is synthesized with the flow's script and settings. Its changed cones
# go into release 1.0's final database, which stays in $(FLOW_DIR). Each stage writes
# its own database in $(ECO_DIR), and the flow's repair rounds and finishing stage run
# there unchanged, ending in $(ECO_DIR)/6_final.*.
ECO_LOG_DIR = $(ECO_DIR)/logs
ECO_EDIT = $(ECO_DIR)/patch/edit.tcl
ECO_LAYOUT = FLOW_DIR=$(ECO_DIR) $(LAYOUT)

.PHONY: eco-synth eco-cones eco-patch eco-place eco-route eco-repair eco-finish

eco-synth: $(ECO_DIR)/1_synth.v
eco-cones: $(ECO_EDIT)
eco-patch: $(ECO_DIR)/eco_1_patch.odb
eco-place: $(ECO_DIR)/eco_2_place.odb
eco-route: $(ECO_DIR)/eco_3_route.odb
eco-repair: $(ECO_DIR)/7_eco.odb
eco-finish: $(ECO_DIR)/6_final.odb $(ECO_DIR)/reports/6_final.shift.corners.txt

$(ECO_DIR)/1_synth.v: $(RELEASE_1_1_RTL) tools/synth.tcl $(FUNC_SDC) flow/settings.mk
	mkdir -p $(ECO_LOG_DIR)
	SYNTH_OUT=$(ECO_DIR) RTL_FILES="$(RELEASE_1_1_RTL)" $(SYNTHESIS) tools/synth.tcl > $(ECO_LOG_DIR)/1_synth.log 2>&1 \
	    || (tail -20 $(ECO_LOG_DIR)/1_synth.log; exit 1)
	cat $(ECO_DIR)/synth_results.txt

# The edit compares the two synthesized netlists and writes the odb commands of the patch.
$(ECO_EDIT): $(FLOW_DIR)/1_synth.v $(ECO_DIR)/1_synth.v $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.def scripts/eco_cones.py scripts/netlist_reader.py
	mkdir -p $(@D)
	taskset -c $(FLOW_CPUS) python3 scripts/eco_cones.py --old $(FLOW_DIR)/1_synth.v --new $(ECO_DIR)/1_synth.v \
	    --target $(FLOW_DIR)/6_final.v --target-def $(FLOW_DIR)/6_final.def --top $(DESIGN_TOP) --lib $(SLOW_LIBS) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --tcl $@ --report $(ECO_DIR)/patch/cones.txt

$(ECO_DIR)/eco_1_patch.odb: $(ECO_EDIT) $(FLOW_DIR)/6_final.odb $(ECO_DIR)/start.checked flow/eco_1_patch.tcl flow/load.tcl
	mkdir -p $(ECO_LOG_DIR)
	ECO_START=$(FLOW_DIR)/6_final.odb ECO_EDIT=$(ECO_EDIT) \
	    $(ECO_LAYOUT) -log $(ECO_LOG_DIR)/eco_1_patch.log flow/eco_1_patch.tcl > /dev/null 2>&1 \
	    || (tail -30 $(ECO_LOG_DIR)/eco_1_patch.log; exit 1)
	grep "^ECO:" $(ECO_LOG_DIR)/eco_1_patch.log

$(ECO_DIR)/eco_2_place.odb: $(ECO_DIR)/eco_1_patch.odb flow/eco_2_place.tcl flow/load.tcl flow/settings.mk $(FUNC_SDC)
	$(ECO_LAYOUT) -log $(ECO_LOG_DIR)/eco_2_place.log flow/eco_2_place.tcl > /dev/null 2>&1 \
	    || (tail -30 $(ECO_LOG_DIR)/eco_2_place.log; exit 1)
	grep "^ECO:" $(ECO_LOG_DIR)/eco_2_place.log

$(ECO_DIR)/eco_3_route.odb: $(ECO_DIR)/eco_2_place.odb flow/eco_3_route.tcl flow/load.tcl flow/timing_report.tcl $(FUNC_SDC)
	$(ECO_LAYOUT) -log $(ECO_LOG_DIR)/eco_3_route.log flow/eco_3_route.tcl > /dev/null 2>&1 \
	    || (tail -30 $(ECO_LOG_DIR)/eco_3_route.log; exit 1)
	grep "^ECO:" $(ECO_LOG_DIR)/eco_3_route.log
	cat $(ECO_DIR)/reports/eco_3_route.corners.txt

# The flow's repair rounds, scan shift first, then the functional mode.
$(ECO_DIR)/7_eco.odb: $(ECO_DIR)/eco_3_route.odb flow/7_eco.tcl flow/load.tcl flow/timing_report.tcl flow/settings.mk \
    $(FUNC_SDC) $(SHIFT_SDC)
	ECO_MODE=shift ECO_FROM=eco_3_route ECO_TO=7_eco_shift \
	    $(ECO_LAYOUT) -log $(ECO_LOG_DIR)/7_eco_shift.log flow/7_eco.tcl > /dev/null 2>&1 || (tail -30 $(ECO_LOG_DIR)/7_eco_shift.log; exit 1)
	ECO_MODE=func ECO_FROM=7_eco_shift ECO_TO=7_eco \
	    $(ECO_LAYOUT) -log $(ECO_LOG_DIR)/7_eco.log flow/7_eco.tcl > /dev/null 2>&1 || (tail -30 $(ECO_LOG_DIR)/7_eco.log; exit 1)
	grep -h "^ECO:" $(ECO_LOG_DIR)/7_eco_shift.log $(ECO_LOG_DIR)/7_eco.log

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/7_eco.odb flow/8_finish.tcl flow/load.tcl flow/timing_report.tcl
	$(ECO_LAYOUT) -log $(ECO_LOG_DIR)/8_finish.log flow/8_finish.tcl > /dev/null 2>&1 || (tail -30 $(ECO_LOG_DIR)/8_finish.log; exit 1)
	cat $(ECO_DIR)/reports/6_final.corners.txt

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef: $(ECO_DIR)/6_final.odb ;

$(ECO_DIR)/reports/6_final.shift.corners.txt: $(ECO_DIR)/6_final.odb flow/final_timing.tcl $(SHIFT_SDC)
	TIMING_MODE=shift $(ECO_LAYOUT) -log $(ECO_LOG_DIR)/shift_timing.log flow/final_timing.tcl > /dev/null 2>&1 || (tail -30 $(ECO_LOG_DIR)/shift_timing.log; exit 1)
	cat $@

# EQUIVALENCE OF THE ECO
.PHONY: equivalence-eco-synth equivalence-release-1-0

# Release 1.1's synthesis against its RTL, and release 1.0's final netlist against
# release 1.1's RTL, which must differ only at the registers that the change names.
equivalence-eco-synth: $(ECO_DIR)/1_synth.v tools/eqcheck_netlist.py $(RELEASE_1_1_RTL)
	$(call eqcheck_run,eco_synth,$<,,,$(RELEASE_1_1_RTL))

equivalence-release-1-0: $(FLOW_DIR)/6_final.v tools/eqcheck_netlist.py $(RELEASE_1_1_RTL)
	$(call eqcheck_run,release_1_0,$<,scan_out,scan_en,$(RELEASE_1_1_RTL))

