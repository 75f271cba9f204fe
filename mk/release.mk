# RELEASE
# rtl/ and tb/ hold release 2.2, the tape-out base of both speed bins: laid out once in
# $(BASE_BUILD) at core_clk 0.800 ns with spare cells, and signed off at 0.800 ns and
# 0.851 ns. BIN picks the bin's configuration, design file and period for the checks and
# views (1250 by default). Releases 1.0 to 2.1, their ECO and the spare-cell fix trial
# are built from an earlier commit, which the README names.
ifndef BASE_BUILD
BUILD ?= build
RELEASE ?= 2.2
ifneq ($(RELEASE),2.2)
$(error RELEASE is $(RELEASE): this tree builds release 2.2 only, and the README names the commit that builds the earlier releases)
endif
BASE_BUILD = $(BUILD)/r22
FLOW_DIR = $(BASE_BUILD)/flow
BIN ?= 1250
ifeq ($(BIN),1250)
DESIGN_JSON = design_g1250.json
else ifeq ($(BIN),1175)
DESIGN_JSON = design.json
else
$(error BIN is $(BIN), not 1175 or 1250)
endif
SIGNOFF_CONFIG = signoff/pluvialis_rts_r22_g$(BIN).toml
DESIGN_RTL_DIR = rtl
DESIGN_RTL = $(sort $(wildcard rtl/*.sv))
DESIGN_READY =
FINAL_DIR = $(FLOW_DIR)
FINAL_DRC_REPORTS = 6_route.drc.rpt 7_wire.drc.rpt 7_eco_shift.drc.rpt 7_eco.drc.rpt
VIEWS_DIR = $(BASE_BUILD)/views
RELEASE_BUILD = $(BASE_BUILD)/g$(BIN)
BIN_SUFFIX = _g$(BIN)
export BIN RELEASE

# CORE PERIOD
# Every own check and the constraints take the core period from the bin's design file.
# The layout is made at LAYOUT_PERIOD_PS, the 1.25 GHz bin's, for both bins.
core_period_ns = $(shell python3 -c 'import json; print(format(next(c["period_ns"] for c in json.load(open("$(1)"))["clocks"] if c["port"] == "core_clk"), ".3f"))')
CORE_PERIOD_NS := $(call core_period_ns,$(DESIGN_JSON))
CORE_PERIOD_PS := $(shell python3 -c 'print(round(1000 * $(CORE_PERIOD_NS)))')
LAYOUT_PERIOD_PS := $(shell python3 -c 'print(round(1000 * $(call core_period_ns,design_g1250.json)))')
export CORE_PERIOD_NS CORE_PERIOD_PS LAYOUT_PERIOD_PS
endif

# RELEASE 1.0'S DRAIN WINDOW
# The bad inputs of the staging gate check and the refill-wait proof put release 1.0's
# drain window under the checks: the RTL patch of release 1.1's ECO (eco/rtl.patch),
# taken off a copy of rtl/. Only files whose content changed replace those of the last
# copy, and a hunk that does not apply exactly stops the copy.
ifndef RELEASE_1_0_DIR
RELEASE_1_0_DIR = $(BUILD)/release_1_0
RELEASE_1_0_READY = $(RELEASE_1_0_DIR)/applied
RELEASE_1_0_RTL = $(patsubst rtl/%,$(RELEASE_1_0_DIR)/rtl/%,$(DESIGN_RTL))

.PHONY: release-1-0-src

release-1-0-src: $(RELEASE_1_0_READY)

$(RELEASE_1_0_READY): eco/rtl.patch $(wildcard rtl/*.sv rtl/macros/*.v)
	rm -rf $(RELEASE_1_0_DIR).new
	mkdir -p $(RELEASE_1_0_DIR).new $(RELEASE_1_0_DIR)
	cp -r rtl $(RELEASE_1_0_DIR).new/
	patch -R -p1 --fuzz=0 --no-backup-if-mismatch --forward --batch -d $(RELEASE_1_0_DIR).new < eco/rtl.patch
	rsync -r --checksum --delete --exclude applied $(RELEASE_1_0_DIR).new/ $(RELEASE_1_0_DIR)/
	rm -rf $(RELEASE_1_0_DIR).new
	touch $@

$(RELEASE_1_0_RTL): $(RELEASE_1_0_READY) ;
endif

