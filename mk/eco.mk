# ======================================================================
#  eco.mk                    rev B sources, design file and bench
# ======================================================================

# The main Makefile includes this file at its end. Rev B is the frozen
# rev A RTL and bench with the patches of eco/ applied to a copy.
BUILD        ?= build/flow
ECO_DIR      := $(BUILD)/eco
ECO_PATCHES  := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_DESIGN   := $(ECO_DIR)/design.json
ECO_CONFIG   := signoff/dwm_top_revb.toml
ECO_CHECKS   ?= lock,design,bench
ECO_SOURCES  := $(RTL) $(wildcard tb/*.sv)

.PHONY: eco-sources eco-bench

# ----------------------------------------------------------------------
#  Patched copy and design file
# ----------------------------------------------------------------------

# The copy is made afresh, so a patch that no longer applies stops make
# instead of leaving an old copy in place. Fuzz is off for the same reason.
eco-sources: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) eco/design_revb.py $(DESIGN_JSON) $(ECO_SOURCES)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $@
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -F 0 --batch --forward --no-backup-if-mismatch -d $(ECO_DIR) < $$patch || exit 1; \
	done
	python3 eco/design_revb.py $(DESIGN_JSON) $(ECO_DIR) $@

# ----------------------------------------------------------------------
#  Bench
# ----------------------------------------------------------------------

# ECO_CHECKS=lock,design,bench,coverage,mutants adds the CI checks
eco-bench: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_CONFIG) -D build=$(BUILD) --only $(ECO_CHECKS)
