# ======================================================================
#  eco_flow.mk               rev B ECO on the routed rev A database
# ======================================================================

# The main Makefile includes this file at its end. ECO_JSON names the
# patched RTL copy, as the patch target of mk/eco.mk writes it.
BUILD        ?= build/flow
ECO          := $(BUILD)/eco
ECO_JSON     ?= $(ECO)/design.json
ECO_BASE     ?= $(BUILD)/final.odb
ECO_LIMIT    ?= 300
ECO_OPENROAD := openroad -no_init -no_splash -exit -threads 8
ECO_RESULTS  := $(ECO)/orfs/results/asap7/dwm_top/base

.PHONY: eco eco-synth eco-place eco-gds eco-report eco-scan-shift eco-check eco-check-selftest

eco: $(ECO)/final.odb $(ECO)/final.gds eco-report eco-scan-shift eco-check

# Patch and global route only, without the detailed route's memory
eco-place: $(ECO)/placed.odb

# ----------------------------------------------------------------------
#  Synthesis of the patched RTL
# ----------------------------------------------------------------------

# The ECO's stages rerun when the content of their inputs changes, as
# rev A's do (stage_sum in the Makefile). The patched copy is made afresh
# by every make, so its files enter the sum by content.
ECO_SCRIPTS := flow/setup.tcl flow/eco.tcl flow/spef_merge.py flow/eco_patch.tcl flow/eco_prove.tcl flow/eco_rule.tcl flow/eco_expand.tcl \
               flow/eco_logic.tcl flow/eco_timing.tcl constraints/func.sdc
ECO_ROUTE_ANYWAY ?= 1
ECO_VT_MARGIN    ?= 10
ECO_VT_COUNT     ?= 460

$(eval $(call stage_sum,eco/synth,$(ECO)/rtl/*.sv flow/config.mk constraints/func.sdc,$(DONT_USE),$(ECO_JSON)))
$(eval $(call stage_sum,eco/placed,$(ECO_SCRIPTS) $(ECO_BASE),$(ECO_ROUTE_ANYWAY),$(ECO)/synth.sum))
$(eval $(call stage_sum,eco/routed,flow/setup.tcl flow/eco_route.tcl,,$(ECO)/placed.sum))
$(eval $(call stage_sum,eco/extract,flow/setup.tcl flow/eco_extract.tcl,,$(ECO)/routed.sum))
$(eval $(call stage_sum,eco/final,flow/setup.tcl flow/eco_vt.tcl flow/vt_swap.tcl flow/eco_timing.tcl constraints/func.sdc,$(ECO_VT_MARGIN) $(ECO_VT_COUNT),$(ECO)/extract.sum))

# Same ORFS settings as rev A, in a work folder of its own
eco-synth: $(ECO)/synth.v

$(ECO)/synth.v: $(ECO)/synth.sum
	@mkdir -p $(ECO)/logs
	rm -f $(ECO_RESULTS)/1_*
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO)/orfs \
	    NUM_CORES=4 DESIGN_JSON=$(ECO_JSON) "DONT_USE_CELLS=$(DONT_USE)" \
	    $(ECO_RESULTS)/1_2_yosys.v 2>&1 | tee $(ECO)/logs/synth.log
	cp $(ECO_RESULTS)/1_2_yosys.v $@

# ----------------------------------------------------------------------
#  Patch, placement and incremental route
# ----------------------------------------------------------------------

# The rev A database is no prerequisite, to keep this target from
# rebuilding the flow, but its content is in the sum. A missing one stops
# it. The stage stops before routing when the decide cycle misses after
# global route. Rev B's miss is listed after three attempts, so the best
# attempt is routed for hand-off, as ECO_ROUTE_ANYWAY=1 asks; set it
# empty to stop instead.
$(ECO)/placed.odb: $(ECO)/placed.sum $(ECO)/synth.v
	@mkdir -p $(ECO)/logs $(ECO)/reports
	@test -s $(ECO_BASE) || { echo "$(ECO_BASE) missing, run the flow first"; exit 1; }
	rm -f $@
	BUILD=$(BUILD) ECO_BASE=$(ECO_BASE) ECO_ROUTE_ANYWAY=$(ECO_ROUTE_ANYWAY) \
	    $(ECO_OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO)/logs/eco.log
	test -s $@

# Up to four sessions of the detailed route. One that stops on a pin
# without access (DRT-1231, status 3) lists the pin's instance for the
# next, and status 4 (too little free memory) ends the target.
$(ECO)/routed.odb: $(ECO)/routed.sum $(ECO)/placed.odb
	rm -f $@ $(ECO)/reports/eco_stuck.txt
	@touch $(ECO)/reports/eco_stuck.txt
	@for attempt in 1 2 3 4; do \
	    log=$(ECO)/logs/eco_route_$$attempt.log; \
	    BUILD=$(BUILD) $(ECO_OPENROAD) flow/eco_route.tcl > $$log 2>&1; status=$$?; \
	    tail -3 $$log; \
	    if [ $$status -eq 0 ] && [ -s $@ ]; then exit 0; fi; \
	    if [ $$status -ne 3 ]; then echo "eco route: attempt $$attempt ended with status $$status"; exit 1; fi; \
	    pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | head -1); \
	    inst=$${pin%/*}; \
	    if [ -z "$$pin" ] || grep -qxF "$$inst" $(ECO)/reports/eco_stuck.txt; then \
	        echo "eco route: attempt $$attempt stopped and gives no new pin"; exit 1; fi; \
	    echo "$$inst" >> $(ECO)/reports/eco_stuck.txt; \
	    echo "eco route: attempt $$attempt stopped on $$pin"; \
	done; exit 1

# The extraction runs in a session that writes nothing but the SPEF.
$(ECO)/routed.spef: $(ECO)/extract.sum $(ECO)/routed.odb
	rm -f $@
	BUILD=$(BUILD) $(ECO_OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(ECO)/logs/eco_extract.log
	test -s $@

# Cells on setup paths below the margin at SS, new ones first, then
# drivers near the slew limit, then rev A stages of paths through new
# cells up to an own count of ECO_VT_COUNT, take the SL variant of their
# master on the routed database (same abstract, so no cell or wire moves;
# flow/eco_vt.tcl). eco_cells.rpt, written with placed.odb, names the new
# cells.
$(ECO)/final.odb: $(ECO)/final.sum $(ECO)/routed.odb $(ECO)/routed.spef
	rm -f $@
	BUILD=$(BUILD) ECO_VT_MARGIN=$(ECO_VT_MARGIN) ECO_VT_COUNT=$(ECO_VT_COUNT) $(ECO_OPENROAD) flow/eco_vt.tcl 2>&1 | tee $(ECO)/logs/eco_vt.log
	test -s $@

$(ECO)/final.def $(ECO)/final.v: $(ECO)/final.odb
	test -s $@

# ----------------------------------------------------------------------
#  GDS stream and timing report
# ----------------------------------------------------------------------

eco-gds: $(ECO)/final.gds

# The same stream as mk/views.mk, from the ECO's DEF
$(ECO)/final.gds: $(ECO)/final.def scripts/stream_gds.py
	rm -f $@ $(@:.gds=.part.gds)
	klayout -zz -rd in_def=$< -rd out_file=$(@:.gds=.part.gds) \
	    -r scripts/stream_gds.py 2>&1 | tee $(ECO)/logs/gds.log
	test -s $(@:.gds=.part.gds)
	mv $(@:.gds=.part.gds) $@

$(ECO)/reports/eco_timing.rpt: $(ECO)/final.odb flow/eco_report.tcl flow/eco_timing.tcl
	rm -f $@
	BUILD=$(BUILD) $(ECO_OPENROAD) flow/eco_report.tcl 2>&1 | tee $(ECO)/logs/eco_report.log
	test -s $@

eco-report: $(ECO)/reports/eco_timing.rpt

# Every chain of the patched database, new flops included
eco-scan-shift:
	@test -s $(ECO)/final.odb || { echo "$(ECO)/final.odb missing"; exit 1; }
	SCAN_WORK=$(ECO)/scan tests/scan_shift.sh $(ECO)/final.odb 2>&1 | tee $(ECO)/logs/scan_shift.log

# ----------------------------------------------------------------------
#  Own check and its self-test
# ----------------------------------------------------------------------

# The databases are no prerequisites, so that the check never starts
# the flow. A missing one fails it.
ECO_INPUT ?= $(ECO)/final.odb
ECO_CHECK  = $(ECO_OPENROAD) scripts/check_eco.tcl

eco-check:
	@mkdir -p $(ECO)/logs $(ECO)/reports
	rm -f $(ECO)/reports/eco_check.rpt
	ECO_CHECK_BASE=$(ECO_BASE) ECO_CHECK_ECO=$(ECO_INPUT) ECO_LIMIT=$(ECO_LIMIT) \
	    ECO_CHECK_REPORT=$(ECO)/reports/eco_check.rpt $(ECO_CHECK) 2>&1 | tee $(ECO)/logs/eco_check.log
	grep -qx 'eco check: PASS, 0 failed' $(ECO)/reports/eco_check.rpt

# Each case must fail on its own item, so that a crash does not count.
# Arguments: case, item, environment.
define eco_case
.PHONY: eco-check-case-$(1)
eco-check-case-$(1):
	@mkdir -p $(ECO)/selftest
	@rm -f $(ECO)/selftest/$(1).rpt
	@if env ECO_CHECK_BASE=$(ECO_BASE) ECO_CHECK_ECO=$(ECO_INPUT) $(3) \
	        ECO_CHECK_REPORT=$(ECO)/selftest/$(1).rpt $(ECO_CHECK) > $(ECO)/selftest/$(1).log 2>&1; then \
	    echo "eco-check self-test $(1): the check passed"; exit 1; \
	fi
	@grep -q '^FAIL $(2) ' $(ECO)/selftest/$(1).rpt \
	    || { echo "eco-check self-test $(1): no FAIL $(2)"; exit 1; }
	@echo "eco-check self-test $(1): FAIL $(2) seen"
endef

$(ECO)/selftest/clock_moved.odb: tests/cases/eco_check_mutate.tcl
	@mkdir -p $(ECO)/selftest
	ECO_MUTATE_INPUT=$(ECO_INPUT) ECO_MUTATE_OUTPUT=$@ \
	    $(ECO_OPENROAD) tests/cases/eco_check_mutate.tcl 2>&1 | tail -2
	test -s $@

$(eval $(call eco_case,limit,size,ECO_LIMIT=0))
$(eval $(call eco_case,clock,clock_tree,ECO_CHECK_ECO=$(ECO)/selftest/clock_moved.odb))
$(eval $(call eco_case,missing,input,ECO_CHECK_ECO=$(ECO)/selftest/none.odb))

eco-check-case-clock: $(ECO)/selftest/clock_moved.odb

eco-check-selftest: eco-check-case-limit eco-check-case-clock eco-check-case-missing
	@echo "eco-check self-test: every case failed as expected"

# ----------------------------------------------------------------------
#  Rev B sign-off
# ----------------------------------------------------------------------

# The ECO on rev A's final database, its GDS and views, then the sign-off
# command on rev B's configuration and the project's own scripts on the
# patched database and RTL. The ECO's own check and timing report come
# last. Each part after the ECO runs even when an earlier one fails. The
# own decide-cycle check holds rev B to the sign-off requirement of 0 ps,
# since rev A's 150 ps bar is its provision for this change.
ECO_SIGNOFF := $(ECO)/signoff

.PHONY: signoff-revb

signoff-revb: $(ECO_BASE)
	@mkdir -p $(ECO)/logs
	$(MAKE) --no-print-directory eco-sources eco-synth
	$(MAKE) --no-print-directory $(ECO)/final.odb $(ECO)/final.gds
	@status=0; \
	$(MAKE) --no-print-directory views VIEW_BUILD=$(ECO) || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) -D build=$(BUILD) -j 8 --record --out $(ECO_SIGNOFF) 2>&1 | tee $(ECO)/logs/signoff.log || status=1; \
	SCAN_WORK=$(ECO)/scan tests/scan_shift.sh $(ECO)/final.odb 2>&1 | tee $(ECO)/logs/scan_shift.log || status=1; \
	tests/four_state.sh $(ECO)/rtl/*.sv 2>&1 | tee $(ECO)/logs/four_state.log || status=1; \
	$(MAKE) --no-print-directory own-checks BUILD=$(ECO) OWN_CHECKS_INPUT=$(ECO)/final.odb OWN_DECIDE_SLACK_MIN_PS=0 \
	    OWN_SPEF_SLOW=$(ECO_SIGNOFF)/parasitics/SS.spef OWN_SPEF_FAST=$(ECO_SIGNOFF)/parasitics/FF.spef || status=1; \
	$(MAKE) --no-print-directory eco-check || status=1; \
	$(MAKE) --no-print-directory eco-report || status=1; \
	exit $$status
