# RELEASE 1.1 SOURCES
# rtl/ and tb/ stay as release 1.0 froze them, so that the flow rebuilds its layout.
# The change of release 1.1 is a patch of each, applied to a copy in the build folder.
# The Makefile and mk/checks.mk both read this file, so it is read only once.
ifndef ECO_SRC
BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(wildcard eco/*.patch)
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))

# RELEASE
# Release 1.1 is the design: the patched sources and the layout of the ECO. RELEASE=1.0
# points the simulations, checks, views and sign-off at release 1.0's sources and layout.
RELEASE ?= 1.1
ifeq ($(RELEASE),1.0)
SIGNOFF_CONFIG = signoff/pluvialis_rts.toml
DESIGN_JSON = design.json
DESIGN_RTL_DIR = rtl
DESIGN_RTL = $(sort $(wildcard rtl/*.sv))
DESIGN_READY =
FINAL_DIR = $(FLOW_DIR)
FINAL_DRC_REPORTS = 6_route.drc.rpt 7_eco_shift.drc.rpt 7_eco.drc.rpt
VIEWS_DIR = $(BUILD)/views_1_0
else
SIGNOFF_CONFIG = signoff/pluvialis_rts_eco.toml
DESIGN_JSON = eco/design.json
DESIGN_RTL_DIR = $(ECO_SRC)/rtl
DESIGN_RTL = $(ECO_RTL_FILES)
DESIGN_READY = $(ECO_SRC)/applied
FINAL_DIR = $(ECO_DIR)
FINAL_DRC_REPORTS = eco_3_route.drc.rpt 7_eco_shift.drc.rpt 7_eco.drc.rpt
VIEWS_DIR = $(BUILD)/views
endif
export RELEASE

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied

# The patched copy is made aside and only files whose content changed replace those of
# the last copy, so that a change of one patch restarts only what reads those files.
$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv rtl/macros/*.v tb/*.sv) design.json
	rm -rf $(ECO_DIR)/src.new
	mkdir -p $(ECO_DIR)/src.new $(ECO_SRC)
	cp -r rtl tb $(ECO_DIR)/src.new/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch --forward --batch -d $(ECO_DIR)/src.new < $$patch || exit 1; \
	done
	rsync -r --checksum --delete --exclude applied $(ECO_DIR)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO_DIR)/src.new
	touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/applied ;

# START OF THE ECO
# The ECO must start from release 1.0's final layout. The rebuilt final DEF is held to
# the hash in eco/release_1_0.sha256, that of the DEF rebuilt from release 1.0's commit
# in a clean clone. ECO_START_DEF names another DEF for the bad input.
ECO_START_DEF ?= $(FLOW_DIR)/6_final.def

.PHONY: eco-start

eco-start:
	@hash=$$(sha256sum $(ECO_START_DEF) | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat eco/release_1_0.sha256)" ]; then \
	    echo "eco-start: $(ECO_START_DEF) is release 1.0's final DEF, sha256 $$hash"; \
	else \
	    echo "eco-start: $(ECO_START_DEF) has sha256 $$hash, not release 1.0's $$(cat eco/release_1_0.sha256)"; exit 1; \
	fi

$(ECO_DIR)/start.checked: $(FLOW_DIR)/6_final.def eco/release_1_0.sha256
	@$(MAKE) --no-print-directory -f mk/eco.mk eco-start BUILD=$(BUILD) FLOW_DIR=$(FLOW_DIR) ECO_START_DEF=$<
	@mkdir -p $(@D)
	@touch $@

endif
