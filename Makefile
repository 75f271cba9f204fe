SHELL := /bin/bash
TOP := pluvialis_rts
SIGNOFF_CONFIG := signoff/$(TOP).toml
BUILD := build

.PHONY: all ci bench function early check-floorplan signoff model readme-picture clean

all: place

-include tools/flow.mk
-include tools/flow_back.mk
-include tools/equivalence.mk
-include tools/sim.mk
-include mk/model.mk
-include mk/checks.mk
-include mk/eco.mk

# SIGN-OFF GROUPS
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8

early: $(BUILD)/flow/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/4_place.def

check-floorplan: $(BUILD)/flow/4_place.def
	$(MAKE) --no-print-directory -f mk/checks.mk floorplan-targets FLOORPLAN_DEF=$<

# The whole sign-off on the final layout, then the project's own checks of the targets
# that the command does not measure, and their bad inputs. Either failing fails the
# target. A release gives SIGNOFF_ARGS=--release, which compares its figures with the
# record of an earlier run instead of writing one.
SIGNOFF_ARGS ?=

signoff: gds finish views
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS); \
	status=$$?; \
	$(MAKE) --no-print-directory route-gate checks check-floorplan check-views check-cases || status=1; \
	exit $$status

ci:
	bash .ci/run

# The README's picture is the final layout, reduced to 640 pixels and 64 colours.
readme-picture: $(BUILD)/flow/6_final.png
	convert $< -resize 640x -colors 64 runs/layout.png

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
