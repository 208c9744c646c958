# ======================================================================
#  image.mk                  PNGs of the routed layout and ECO region
# ======================================================================

# The main Makefile includes this file at its end.
BUILD        ?= build/flow
LAYOUT_DEF   := $(BUILD)/final.def
LAYOUT_PNG   := $(BUILD)/layout.png
ECO_DEF      := $(BUILD)/eco/final.def
ECO_CELLS    := $(BUILD)/eco/reports/eco_cells.rpt
ECO_PNG      := $(BUILD)/eco/eco_region.png

.PHONY: layout-image eco-image

# ----------------------------------------------------------------------
#  Routed layout
# ----------------------------------------------------------------------

# The DEF is no prerequisite, to keep this target from rerunning the
# flow. The picture is made in the build folder and copied to doc only
# once it is there and not empty.
layout-image:
	@mkdir -p $(BUILD)/logs
	@test -s $(LAYOUT_DEF) || { echo "$(LAYOUT_DEF) missing or empty, run the flow first"; exit 1; }
	rm -f $(LAYOUT_PNG)
	set -o pipefail; klayout -zz -rd def_file=$(LAYOUT_DEF) -rd png_file=$(LAYOUT_PNG) \
	    -r scripts/layout_image.py 2>&1 | tee $(BUILD)/logs/layout_image.log
	@test -s $(LAYOUT_PNG) || { echo "$(LAYOUT_PNG) missing or empty"; exit 1; }
	cp $(LAYOUT_PNG) doc/layout.png

# ----------------------------------------------------------------------
#  ECO region
# ----------------------------------------------------------------------

# Same rules as the routed layout, with the cell report of the ECO as
# second input.
eco-image:
	@mkdir -p $(BUILD)/eco/logs
	@test -s $(ECO_DEF) || { echo "$(ECO_DEF) missing or empty, run the ECO flow first"; exit 1; }
	@test -s $(ECO_CELLS) || { echo "$(ECO_CELLS) missing or empty, run the ECO flow first"; exit 1; }
	rm -f $(ECO_PNG)
	set -o pipefail; klayout -zz -rd def_file=$(ECO_DEF) -rd cells_file=$(ECO_CELLS) -rd png_file=$(ECO_PNG) \
	    -r scripts/eco_image.py 2>&1 | tee $(BUILD)/eco/logs/eco_image.log
	@test -s $(ECO_PNG) || { echo "$(ECO_PNG) missing or empty"; exit 1; }
	cp $(ECO_PNG) doc/eco_region.png
