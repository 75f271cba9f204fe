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

$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv rtl/macros/*.v tb/*.sv) design.json
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch --forward --batch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/applied ;

endif
