# RELEASE 1.1 SOURCES
# rtl/ and tb/ stay as release 1.0 froze them, so that the flow rebuilds its layout.
# The change of release 1.1 is a patch of each, applied to a copy in the build folder.
# mk/checks.mk reads this file as well, for the gate checks, so it is read only once.
ifndef ECO_SRC
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(wildcard eco/*.patch)
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))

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
