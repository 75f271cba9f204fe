# Release 2.1's spare-cell fix trial, with tools/spare_eco.mk and flow/spare_eco.tcl. The
# Makefile does not read it.
# FIX TRIAL
# make spare-eco RELEASE=2.1 makes a fix in wires and vias with the spare cells on the
# final layout (flow/spare_eco.tcl) and checks it: the sign-off's frozen check alone
# (base layers, ports, pins, pin order and outline against the base), its timing in
# both modes with the router's markers, and its netlist against the RTL.
# make spare-eco-signoff streams its GDS and runs the whole sign-off on it. The
# configuration reads the trial's folder from its variable trial.
SPARE_ECO_SIGNOFF = signoff run signoff/pluvialis_rts_r21_spare_eco.toml -D trial=$(notdir $(SPARE_ECO_DIR))

.PHONY: spare-eco spare-eco-signoff

spare-eco: $(SPARE_ECO_DIR)/6_final.def $(SPARE_ECO_DIR)/reports/6_final.shift.corners.txt
	$(SPARE_ECO_SIGNOFF) --only frozen --out $(SPARE_ECO_DIR)/signoff_frozen
	python3 scripts/route_gate.py --corners func=$(SPARE_ECO_DIR)/reports/6_final.corners.txt \
	    shift=$(SPARE_ECO_DIR)/reports/6_final.shift.corners.txt --drc $(SPARE_ECO_DIR)/reports/spare_eco.drc.rpt
	$(MAKE) --no-print-directory equivalence-spare-eco

spare-eco-signoff: spare-eco $(SPARE_ECO_DIR)/6_final.gds
	$(SPARE_ECO_SIGNOFF) -j 8 $(SIGNOFF_ARGS)
