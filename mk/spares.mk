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
# The release's own final DEF without any spare, and without the spares whose centres
# lie in the drain's window column (x 75 to 100 um from the core corner, in the DEF's
# coordinates below), which must leave cells short.
NO_SPARE_DEF = $(CHECKS_DIR)/cases/spares_none.def
SPARE_ALL_BOX = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
SPARE_DROP_BOX ?= 76.08 1.08 101.08 121.5
SPARE_DROPPED_DEF = $(CHECKS_DIR)/cases/spares_dropped.def

spare-cases:
	@mkdir -p $(CHECKS_DIR)/cases
	python3 tests/cases/drop_spares.py $(SPARE_DEF) $(NO_SPARE_DEF) --box $(SPARE_ALL_BOX) --lef $(CELL_LEFS)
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
