# ======================================================================
#  views.mk                  GDS stream and hand-off views
# ======================================================================

# OPENROAD and FLOW_HOME come from the main Makefile, which includes
# this file at its end. The recipes rely on its pipefail shell flag.
# VIEW_BUILD names the folder of the database; rev B's views come from
# the ECO's folder with VIEW_BUILD=$(BUILD)/eco.
BUILD       ?= build/flow
VIEW_BUILD  ?= $(BUILD)
VIEWS       := $(VIEW_BUILD)/views
VIEW_FILES  := $(addprefix $(VIEWS)/dwm_top,.v _pg.v .lef _func.sdc _slow.spef _typ.spef _fast.spef)
VIEW_MODES  := $(VIEWS)/dwm_top_shift.sdc
VIEW_LIBS   := $(VIEWS)/dwm_top_slow.lib $(VIEWS)/dwm_top_typ.lib $(VIEWS)/dwm_top_fast.lib
VIEW_INPUTS := $(VIEW_BUILD)/final.odb flow/setup.tcl flow/views.tcl constraints/func.sdc constraints/shift.sdc

.PHONY: gds views

# ----------------------------------------------------------------------
#  GDS stream
# ----------------------------------------------------------------------

gds: $(BUILD)/final.gds

# final.tcl writes the DEF beside the database.
$(BUILD)/final.def: $(BUILD)/final.odb
	test -s $@

# The stream is written under a second name and moved only once every
# check of the script has passed.
$(BUILD)/final.gds: $(BUILD)/final.def scripts/stream_gds.py
	@mkdir -p $(BUILD)/logs
	rm -f $@ $(@:.gds=.part.gds)
	klayout -zz -rd in_def=$< -rd out_file=$(@:.gds=.part.gds) \
	    -r scripts/stream_gds.py 2>&1 | tee $(BUILD)/logs/gds.log
	test -s $(@:.gds=.part.gds)
	mv $(@:.gds=.part.gds) $@

# ----------------------------------------------------------------------
#  Hand-off views
# ----------------------------------------------------------------------

views: $(VIEW_FILES) $(VIEW_MODES) $(VIEW_LIBS)

# A failed run removes what it wrote, so the next make starts again.
$(VIEW_FILES) &: $(VIEW_INPUTS)
	@mkdir -p $(VIEW_BUILD)/logs
	rm -f $(VIEW_FILES)
	{ BUILD=$(VIEW_BUILD) $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEW_BUILD)/logs/views.log; } || { rm -f $(VIEW_FILES); exit 1; }
	for file in $(VIEW_FILES); do \
	    test -s $$file || { echo "$$file missing or empty"; rm -f $(VIEW_FILES); exit 1; }; \
	done
	for corner in slow typ fast; do \
	    grep -q '^\*D_NET' $(VIEWS)/dwm_top_$$corner.spef || { echo "no extracted nets in dwm_top_$$corner.spef"; rm -f $(VIEW_FILES); exit 1; }; \
	done

# One session for each corner, after the SPEF
$(VIEWS)/dwm_top_%.lib: $(VIEWS)/dwm_top_%.spef $(VIEW_INPUTS)
	rm -f $@
	{ BUILD=$(VIEW_BUILD) VIEW_CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEW_BUILD)/logs/views_$*.log; } || { rm -f $@; exit 1; }
	test -s $@
	grep -q 'cell *( *"\?dwm_top"\? *)' $@ || { echo "no dwm_top cell in $@"; rm -f $@; exit 1; }

# One session for each further mode
$(VIEWS)/dwm_top_%.sdc: $(VIEWS)/dwm_top_slow.spef $(VIEW_INPUTS)
	rm -f $@
	{ BUILD=$(VIEW_BUILD) VIEW_MODE=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEW_BUILD)/logs/views_$*.log; } || { rm -f $@; exit 1; }
	test -s $@
