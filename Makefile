SHELL := /bin/bash
TOP := pluvialis_rts
BUILD := build

.PHONY: all ci bench function early check-floorplan signoff model readme-picture clean

all: place

-include mk/eco.mk
-include tools/flow.mk
-include tools/flow_back.mk
-include tools/equivalence.mk
-include tools/sim.mk
-include mk/model.mk
-include mk/checks.mk
-include mk/formal.mk
-include tools/eco.mk

# SIGN-OFF GROUPS
# Each runs on the release that RELEASE names (mk/eco.mk), release 1.1 by default.
EARLY_DEF = $(if $(filter 1.1,$(RELEASE)),$(ECO_DIR)/eco_2_place.def,$(FLOW_DIR)/4_place.def)

bench: $(DESIGN_READY)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

function: $(DESIGN_READY)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8

early: $(EARLY_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF)

check-floorplan: $(FLOW_DIR)/4_place.def
	$(MAKE) --no-print-directory -f mk/checks.mk floorplan-targets FLOORPLAN_DEF=$<

# The whole sign-off on the final layout, then the project's own checks of the targets
# that the command does not measure, and their bad inputs. Either failing fails the
# target. Release 1.1's layout is release 1.0's, rebuilt by the flow, with the ECO
# stages on it. A release gives SIGNOFF_ARGS=--release, which compares its figures with
# the record of an earlier run instead of writing one.
SIGNOFF_ARGS ?=

# Release 2.0's frozen check compares its ports, pins and outline with release 1.1's
# final layout, which is built first with release 1.1's own sources and settings.
.PHONY: release-1-1-layout release-layouts signoff-bin
release-1-1-layout:
	$(MAKE) --no-print-directory RELEASE=1.1 FLOW_DIR=$(BUILD)/flow $(ECO_DIR)/6_final.def

# Release 2.1 is released with releases 1.0, 1.1 and 2.0 rebuilt to their recorded final
# DEFs, and is signed off in both bins, each with its own configuration, checks and views.
release-layouts: release-1-1-layout
	$(MAKE) --no-print-directory RELEASE=2.0 $(GRADE_BUILD)/flow/6_final.def
	sha256sum -c signoff/final_defs.sha256

ifeq ($(RELEASE),2.1)
signoff: release-layouts
	status=0; \
	for bin in 1250 1175; do \
	    $(MAKE) --no-print-directory signoff-bin RELEASE=2.1 BIN=$$bin || status=1; \
	done; \
	exit $$status
else
signoff: $(if $(filter 2.0,$(RELEASE)),release-1-1-layout) signoff-bin
endif

signoff-bin: gds views $(FINAL_DIR)/reports/6_final.shift.corners.txt
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS); \
	status=$$?; \
	$(MAKE) --no-print-directory route-gate checks check-floorplan check-views check-cases || status=1; \
	exit $$status

ci:
	bash .ci/run

# The README's picture is the final layout, reduced to 640 pixels and 64 colours.
README_PICTURE = runs/layout$(if $(filter 2.0,$(RELEASE)),_g1250)$(if $(filter 2.1,$(RELEASE)),_r21).png

readme-picture: $(FINAL_DIR)/6_final.png
	convert $< -resize 640x -colors 64 $(README_PICTURE)

clean:
	rm -rf $(BUILD)/flow $(BUILD)/eco $(BUILD)/signoff $(GRADE_BUILD) $(BASE_BUILD)
