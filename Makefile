SHELL := /bin/bash
TOP := pluvialis_rts
BUILD := build

.PHONY: all ci bench function early check-floorplan signoff model readme-picture clean

all: place

-include mk/release.mk
-include tools/flow.mk
-include tools/flow_back.mk
-include tools/equivalence.mk
-include tools/sim.mk
-include mk/model.mk
-include mk/checks.mk
-include mk/formal.mk

# SIGN-OFF GROUPS
# Each runs in the bin that BIN names (mk/release.mk).
# Yosys's parallel opt_clean fails its own memory check on some reads of this RTL and
# then overflows its stack while reporting it (about 1 read in 20 at the sign-off's
# 128 MB stack limit). Its passes run on one thread inside the sign-off.
SIGNOFF := YOSYS_MAX_THREADS=1 signoff

bench: $(DESIGN_READY)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench

function: $(DESIGN_READY)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8

early: $(FLOW_DIR)/4_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $<

check-floorplan: $(FLOW_DIR)/4_place.def
	$(MAKE) --no-print-directory -f mk/checks.mk floorplan-targets FLOORPLAN_DEF=$<

# The whole sign-off on the final layout in each bin, then the project's own checks of
# the targets that the command does not measure, and their bad inputs. Either failing
# fails the target. A release gives SIGNOFF_ARGS=--release, which compares its figures
# with the record of an earlier run instead of writing one.
SIGNOFF_ARGS ?=

.PHONY: signoff-bin

signoff:
	status=0; \
	for bin in 1250 1175; do \
	    $(MAKE) --no-print-directory signoff-bin BIN=$$bin || status=1; \
	done; \
	exit $$status

signoff-bin: gds views $(FINAL_DIR)/reports/6_final.shift.corners.txt
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS); \
	status=$$?; \
	$(MAKE) --no-print-directory route-gate checks check-floorplan check-views check-cases || status=1; \
	exit $$status

ci:
	bash .ci/run

# The README's picture is the final layout, reduced to 640 pixels and 64 colours.
README_PICTURE = runs/layout_r22.png

readme-picture: $(FINAL_DIR)/6_final.png
	convert $< -resize 640x -colors 64 $(README_PICTURE)

clean:
	rm -rf $(BUILD)/signoff $(BASE_BUILD)
