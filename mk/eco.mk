# RELEASE SOURCES
# rtl/ and tb/ hold release 1.1. Release 1.0, whose layout the flow rebuilds as the start
# of the ECO, is rebuilt in the build folder by applying the patches in eco/ in reverse.
# The Makefile and mk/checks.mk both read this file, so it is read only once.
ifndef RELEASE_1_0_DIR
BUILD ?= build
RELEASE ?= 1.1
# Release 2.0 (the 1.25 GHz grade) and release 2.1 (the tape-out base of both bins) are
# new layouts, each built in a folder of its own.
GRADE_BUILD = $(BUILD)/g1250
BASE_BUILD = $(BUILD)/r21
# Release 2.1's spare-cell fix trial (make spare-eco RELEASE=2.1): the worst core_clk
# paths that get a moved gate, and which free spare each gate takes: the nearest, or
# with SPARE_ECO_PICK=farthest the farthest within the capacity rule's reach, in a
# folder of its own.
SPARE_ECO_PATHS = 4
SPARE_ECO_PICK ?= nearest
SPARE_ECO_DIR = $(BASE_BUILD)/spare_eco$(if $(filter farthest,$(SPARE_ECO_PICK)),_farthest)
ifeq ($(RELEASE),2.0)
FLOW_DIR = $(GRADE_BUILD)/flow
endif
ifeq ($(RELEASE),2.1)
FLOW_DIR = $(BASE_BUILD)/flow
endif
FLOW_DIR ?= $(BUILD)/flow
ECO_DIR = $(BUILD)/eco
RELEASE_1_0_DIR = $(BUILD)/release_1_0
RELEASE_1_0_READY = $(RELEASE_1_0_DIR)/applied
ECO_PATCHES = $(wildcard eco/*.patch)
RELEASE_1_1_RTL = $(sort $(wildcard rtl/*.sv))
RELEASE_1_0_RTL = $(patsubst rtl/%,$(RELEASE_1_0_DIR)/rtl/%,$(RELEASE_1_1_RTL))

# RELEASE
# Release 1.1 is the design: the sources in rtl/ and tb/ and the layout of the ECO.
# RELEASE=1.0 points the simulations, checks, views and sign-off at release 1.0's
# rebuilt sources and the flow's layout. RELEASE=2.0 points them at the 1.25 GHz grade:
# release 1.1's sources at core_clk 0.800 ns, laid out anew in $(GRADE_BUILD).
# RELEASE=2.1 is the tape-out base: release 1.1's sources laid out once in $(BASE_BUILD)
# at 0.800 ns with spare cells, and signed off in two bins. BIN picks the bin's
# configuration, design file and period for the checks and views (1250 by default).
ifeq ($(RELEASE),1.0)
SIGNOFF_CONFIG = signoff/pluvialis_rts.toml
DESIGN_JSON = eco/release_1_0.json
DESIGN_RTL_DIR = $(RELEASE_1_0_DIR)/rtl
DESIGN_RTL = $(RELEASE_1_0_RTL)
DESIGN_READY = $(RELEASE_1_0_READY)
FINAL_DIR = $(FLOW_DIR)
FINAL_DRC_REPORTS = 6_route.drc.rpt 7_eco_shift.drc.rpt 7_eco.drc.rpt
VIEWS_DIR = $(BUILD)/views_1_0
RELEASE_BUILD = $(BUILD)
else ifeq ($(RELEASE),2.0)
SIGNOFF_CONFIG = signoff/pluvialis_rts_g1250.toml
DESIGN_JSON = design_g1250.json
DESIGN_RTL_DIR = rtl
DESIGN_RTL = $(RELEASE_1_1_RTL)
DESIGN_READY =
FINAL_DIR = $(FLOW_DIR)
FINAL_DRC_REPORTS = 6_route.drc.rpt 7_eco_shift.drc.rpt 7_eco.drc.rpt
VIEWS_DIR = $(GRADE_BUILD)/views
RELEASE_BUILD = $(GRADE_BUILD)
else ifeq ($(RELEASE),2.1)
BIN ?= 1250
ifeq ($(BIN),1250)
DESIGN_JSON = design_g1250.json
else ifeq ($(BIN),1175)
DESIGN_JSON = design.json
else
$(error BIN is $(BIN), not 1175 or 1250)
endif
SIGNOFF_CONFIG = signoff/pluvialis_rts_r21_g$(BIN).toml
DESIGN_RTL_DIR = rtl
DESIGN_RTL = $(RELEASE_1_1_RTL)
DESIGN_READY =
FINAL_DIR = $(FLOW_DIR)
FINAL_DRC_REPORTS = 6_route.drc.rpt 7_eco_shift.drc.rpt 7_eco.drc.rpt
VIEWS_DIR = $(BASE_BUILD)/views
RELEASE_BUILD = $(BASE_BUILD)/g$(BIN)
BIN_SUFFIX = _g$(BIN)
export BIN
else ifeq ($(RELEASE),1.1)
SIGNOFF_CONFIG = signoff/pluvialis_rts_eco.toml
DESIGN_JSON = design.json
DESIGN_RTL_DIR = rtl
DESIGN_RTL = $(RELEASE_1_1_RTL)
DESIGN_READY =
FINAL_DIR = $(ECO_DIR)
FINAL_DRC_REPORTS = eco_3_route.drc.rpt 7_eco_shift.drc.rpt 7_eco.drc.rpt
VIEWS_DIR = $(BUILD)/views
RELEASE_BUILD = $(BUILD)
else
$(error RELEASE is $(RELEASE), not 1.0, 1.1, 2.0 or 2.1)
endif
export RELEASE

# CORE PERIOD
# Every own check and the constraints take the core period from the release's design
# file: 0.851 ns for releases 1.0 and 1.1, 0.800 ns for release 2.0, the bin's for
# release 2.1. The layout is made at LAYOUT_PERIOD_PS, which is the same but for
# release 2.1, whose one layout is closed at 0.800 ns for both bins.
core_period_ns = $(shell python3 -c 'import json; print(format(next(c["period_ns"] for c in json.load(open("$(1)"))["clocks"] if c["port"] == "core_clk"), ".3f"))')
CORE_PERIOD_NS := $(call core_period_ns,$(DESIGN_JSON))
CORE_PERIOD_PS := $(shell python3 -c 'print(round(1000 * $(CORE_PERIOD_NS)))')
LAYOUT_PERIOD_PS := $(if $(filter 2.1,$(RELEASE)),$(shell python3 -c 'print(round(1000 * $(call core_period_ns,design_g1250.json)))'),$(CORE_PERIOD_PS))
BIN_SUFFIX ?=
export CORE_PERIOD_NS CORE_PERIOD_PS LAYOUT_PERIOD_PS

.PHONY: release-1-0-src

release-1-0-src: $(RELEASE_1_0_READY)

# The copy is made aside, with the patches taken off in the reverse of their order, and
# only files whose content changed replace those of the last copy, so that a change of
# the testbench patch does not restart the flow. A hunk that does not apply exactly, or
# that seems already taken off, stops the copy.
$(RELEASE_1_0_READY): $(ECO_PATCHES) $(wildcard rtl/*.sv rtl/macros/*.v tb/*.sv)
	rm -rf $(RELEASE_1_0_DIR).new
	mkdir -p $(RELEASE_1_0_DIR).new $(RELEASE_1_0_DIR)
	cp -r rtl tb $(RELEASE_1_0_DIR).new/
	for patch in $$(printf '%s\n' $(ECO_PATCHES) | tac); do \
	    patch -R -p1 --fuzz=0 --no-backup-if-mismatch --forward --batch -d $(RELEASE_1_0_DIR).new < $$patch || exit 1; \
	done
	rsync -r --checksum --delete --exclude applied $(RELEASE_1_0_DIR).new/ $(RELEASE_1_0_DIR)/
	rm -rf $(RELEASE_1_0_DIR).new
	touch $@

$(RELEASE_1_0_RTL): $(RELEASE_1_0_READY) ;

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
