# ======================================================================
#  image.mk                  PNG of the routed layout
# ======================================================================

# The main Makefile includes this file at its end.
BUILD        ?= build/flow
LAYOUT_DEF   := $(BUILD)/final.def
LAYOUT_PNG   := $(BUILD)/layout.png

.PHONY: layout-image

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
