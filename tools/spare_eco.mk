# SPARE-CELL FIX TRIAL
# Rules of release 2.1's spare-cell fix trial (flow/spare_eco.tcl, mk/spare_eco.mk). The
# Makefile does not read them.
.PHONY: equivalence-spare-eco

$(SPARE_ECO_DIR)/6_final.gds: %/6_final.gds: %/6_final.def flow/stream_gds.py
	mkdir -p $*/logs
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $< --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $*/logs/gds.log 2>&1 || (tail -20 $*/logs/gds.log; exit 1)

$(SPARE_ECO_DIR)/6_final.odb: $(FINAL_DIR)/6_final.odb $(FINAL_DIR)/6_final.spef flow/spare_eco.tcl flow/load.tcl \
    flow/timing_report.tcl $(FUNC_SDC)
	mkdir -p $(SPARE_ECO_DIR)/logs
	SPARE_ECO_START=$(FINAL_DIR)/6_final.odb SPARE_ECO_SPEF=$(FINAL_DIR)/6_final.spef SPARE_ECO_PATHS=$(SPARE_ECO_PATHS) \
	    SPARE_ECO_PICK=$(SPARE_ECO_PICK) FLOW_DIR=$(SPARE_ECO_DIR) $(LAYOUT) -log $(SPARE_ECO_DIR)/logs/spare_eco.log flow/spare_eco.tcl > /dev/null 2>&1 \
	    || (tail -30 $(SPARE_ECO_DIR)/logs/spare_eco.log; exit 1)
	cat $(SPARE_ECO_DIR)/reports/spare_eco.txt

$(SPARE_ECO_DIR)/6_final.def $(SPARE_ECO_DIR)/6_final.v $(SPARE_ECO_DIR)/6_final.spef: $(SPARE_ECO_DIR)/6_final.odb ;

$(SPARE_ECO_DIR)/reports/6_final.shift.corners.txt: $(SPARE_ECO_DIR)/6_final.odb flow/final_timing.tcl $(SHIFT_SDC)
	TIMING_MODE=shift FLOW_DIR=$(SPARE_ECO_DIR) $(LAYOUT) -log $(SPARE_ECO_DIR)/logs/shift_timing.log flow/final_timing.tcl \
	    > /dev/null 2>&1 || (tail -30 $(SPARE_ECO_DIR)/logs/shift_timing.log; exit 1)
	cat $@

# Release 2.1's spare-cell fix trial against the release's RTL: the trial's gates move
# to spares of the same function, and its spare flop drives nothing.
equivalence-spare-eco: $(SPARE_ECO_DIR)/6_final.v tools/eqcheck_netlist.py $(DESIGN_RTL)
	$(call eqcheck_run,$(notdir $(SPARE_ECO_DIR)),$<,scan_out,scan_en,$(DESIGN_RTL))

