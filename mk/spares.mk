# SPARE CELLS
# The spare-capacity rule measured on the final DEF, per window of the core and per
# unit. The cluster list for the integration notes is written beside the report.
SPARE_DEF ?= $(FINAL_DIR)/6_final.def
SPARE_REPORT ?= $(CHECKS_DIR)/spare_capacity.txt
SPARE_CLUSTERS_RST ?= $(CHECKS_DIR)/spare_clusters.rst
SPARE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

.PHONY: spare-capacity spare-cases

spare-capacity:
	@mkdir -p $(dir $(SPARE_REPORT))
	@python3 scripts/spare_capacity.py $(SPARE_DEF) --lef $(SPARE_LEFS) --gates $(SPARE_GATES_NEEDED) --flops $(SPARE_FLOPS_NEEDED) \
	    --radius $(SPARE_RADIUS) \
	    $(if $(SPARE_CLUSTERS_RST),--clusters-rst $(SPARE_CLUSTERS_RST)) > $(SPARE_REPORT); \
	status=$$?; \
	grep -E "^(error|spare_capacity):" $(SPARE_REPORT); \
	grep -q "^spare_capacity: PASS" $(SPARE_REPORT) || status=1; \
	echo "report in $(SPARE_REPORT)"; \
	exit $$status

# BAD INPUTS
# Release 2.0's final layout has no spares. The second case is the release's own final
# DEF without the spares whose centres lie in the drain's window column (x 75 to 100 um
# from the core corner, in the DEF's coordinates below), which must leave cells short.
NO_SPARE_DEF ?= $(GRADE_BUILD)/flow/6_final.def
SPARE_DROP_BOX ?= 76.08 1.08 101.08 121.5
SPARE_DROPPED_DEF = $(CHECKS_DIR)/cases/spares_dropped.def

spare-cases:
	@mkdir -p $(CHECKS_DIR)/cases
	python3 tests/cases/drop_spares.py $(SPARE_DEF) $(SPARE_DROPPED_DEF) --box $(SPARE_DROP_BOX) --lef $(CELL_LEFS)
	$(call expect_failure,-f mk/spares.mk spare-capacity SPARE_DEF=$(NO_SPARE_DEF) \
	    SPARE_REPORT=$(CHECKS_DIR)/cases/spare_capacity_none.txt SPARE_CLUSTERS_RST=,spare_none,spare_capacity: FAIL. no spare cells)
	$(call expect_failure,-f mk/spares.mk spare-capacity SPARE_DEF=$(SPARE_DROPPED_DEF) \
	    SPARE_REPORT=$(CHECKS_DIR)/cases/spare_capacity_dropped.txt SPARE_CLUSTERS_RST=,spare_dropped,spare_capacity: FAIL. [0-9]* cells short)

# CLUSTER LIST
# The integration notes include the cluster list of the release's final layout, which
# this target writes into doc/ and which is committed with it.
.PHONY: spare-list
spare-list:
	python3 scripts/spare_capacity.py $(SPARE_DEF) --lef $(SPARE_LEFS) --gates $(SPARE_GATES_NEEDED) --flops $(SPARE_FLOPS_NEEDED) \
	    --radius $(SPARE_RADIUS) --clusters-rst doc/spare_clusters.rst > /dev/null
	grep -c "^   \* - spare_" doc/spare_clusters.rst

# FIX TRIAL
# make spare-eco RELEASE=2.1 makes a fix in wires and vias with the spare cells on the
# final layout (flow/spare_eco.tcl) and checks it: its components, pins and power nets
# against the base (and that check against a moved cell), its timing in both modes and
# the router's markers, and its netlist against the RTL. signoff judges it with
# signoff/pluvialis_rts_r21_spare_eco.toml once its GDS is streamed.
METAL_BASE ?= $(SPARE_DEF)
METAL_CHANGED ?= $(SPARE_ECO_DIR)/6_final.def
METAL_REPORT ?= $(SPARE_ECO_DIR)/reports/metal_only.txt

.PHONY: spare-eco spare-eco-signoff metal-only metal-only-cases

spare-eco: $(SPARE_ECO_DIR)/6_final.def $(SPARE_ECO_DIR)/6_final.gds $(SPARE_ECO_DIR)/reports/6_final.shift.corners.txt
	$(MAKE) --no-print-directory -f mk/checks.mk metal-only
	$(MAKE) --no-print-directory -f mk/checks.mk metal-only-cases
	python3 scripts/route_gate.py --corners func=$(SPARE_ECO_DIR)/reports/6_final.corners.txt \
	    shift=$(SPARE_ECO_DIR)/reports/6_final.shift.corners.txt --drc $(SPARE_ECO_DIR)/reports/spare_eco.drc.rpt
	$(MAKE) --no-print-directory equivalence-spare-eco

spare-eco-signoff: spare-eco
	signoff run signoff/pluvialis_rts_r21_spare_eco.toml -j 8 $(SIGNOFF_ARGS)

metal-only:
	@mkdir -p $(dir $(METAL_REPORT))
	@python3 scripts/metal_only.py $(METAL_BASE) $(METAL_CHANGED) > $(METAL_REPORT); \
	status=$$?; \
	grep -E "^(components|pins|specialnets|nets|metal_only):" $(METAL_REPORT); \
	grep -q "^metal_only: PASS" $(METAL_REPORT) || status=1; \
	echo "report in $(METAL_REPORT)"; \
	exit $$status

# The base's final DEF with one spare gate moved by one site must fail.
METAL_MOVED_DEF = $(CHECKS_DIR)/cases/metal_moved.def

metal-only-cases:
	@mkdir -p $(CHECKS_DIR)/cases
	python3 tests/cases/move_cell.py $(SPARE_DEF) $(METAL_MOVED_DEF) --cell spare_000_nand2_0 --dx 54
	$(call expect_failure,metal-only METAL_CHANGED=$(METAL_MOVED_DEF) \
	    METAL_REPORT=$(CHECKS_DIR)/cases/metal_moved.txt,metal_moved,metal_only: FAIL. 1 components altered)
