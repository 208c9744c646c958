# ======================================================================
#  Makefile                  flow, checks and views of dwm_top
# ======================================================================

-include mk/model.mk

SHELL       := bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
DESIGN_JSON ?= design.json
BUILD       ?= build/flow
override NUM_CORES := 8

export FLOW_HOME DESIGN_JSON BUILD NUM_CORES

OPENROAD    := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
SIGNOFF     := signoff
CONFIG      := signoff/dwm_top.toml

.PHONY: all synth synth-hier floorplan pdn place cts groute balance route droute closure polish swap final signoff signoff-reva congestion early check scan-shift image ci mutant-proofs loop-cdc clean-flow FORCE
all: place

# ----------------------------------------------------------------------
#  Synthesis (ORFS)
# ----------------------------------------------------------------------

# The platform sets DONT_USE_CELLS itself, so the full list goes on the
# command line. DFFHQx4 has no scan twin.
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS         = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) \
               NUM_CORES=$(NUM_CORES) DESIGN_JSON=$(DESIGN_JSON) \
               "DONT_USE_CELLS=$(DONT_USE)"
ORFS_RESULTS = $(BUILD)/results/asap7/dwm_top
RTL          = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# Each stage reruns when the content of its inputs changes. The sum file
# is rewritten only then, so its date carries the change downstream. Two
# makes must not share a build folder, or both redo every stage.
define stage_sum
$(BUILD)/$(1).sum: $(4) FORCE
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@sum=$$@.$$$$$$$$; { sha256sum $(2); echo '$(3)'; cat $(4) /dev/null; } > $$$$sum; \
	cmp -s $$$$sum $$@ && rm $$$$sum || mv $$$$sum $$@
endef

$(eval $(call stage_sum,synth,$(DESIGN_JSON) $(RTL) flow/config.mk constraints/func.sdc,$(DONT_USE)))
$(eval $(call stage_sum,floorplan,flow/setup.tcl flow/floorplan.tcl constraints/func.sdc,,$(BUILD)/synth.sum))
$(eval $(call stage_sum,pdn,flow/setup.tcl flow/pdn.tcl,,$(BUILD)/floorplan.sum))
$(eval $(call stage_sum,place,flow/setup.tcl flow/place.tcl flow/scan.tcl constraints/func.sdc,,$(BUILD)/pdn.sum))
$(eval $(call stage_sum,cts,flow/setup.tcl flow/cts.tcl flow/clock_balance.tcl flow/scan_order.tcl constraints/func.sdc,,$(BUILD)/place.sum))
$(eval $(call stage_sum,groute,flow/setup.tcl flow/groute.tcl,,$(BUILD)/cts.sum))
$(eval $(call stage_sum,balance,flow/setup.tcl flow/balance.tcl flow/clock_balance.tcl constraints/func.sdc,,$(BUILD)/groute.sum))
$(eval $(call stage_sum,route,flow/setup.tcl flow/route.tcl flow/clock_balance.tcl constraints/func.sdc,,$(BUILD)/balance.sum))
$(eval $(call stage_sum,droute,flow/setup.tcl flow/droute.tcl,,$(BUILD)/route.sum))
$(eval $(call stage_sum,extract,flow/setup.tcl flow/extract.tcl,,$(BUILD)/droute.sum))
$(eval $(call stage_sum,closure,flow/setup.tcl flow/closure.tcl flow/closure_route.tcl flow/closure_route.sh flow/clock_balance.tcl constraints/func.sdc,,$(BUILD)/extract.sum))
$(eval $(call stage_sum,polish,flow/setup.tcl flow/polish.tcl flow/extract.tcl flow/closure_route.tcl flow/closure_route.sh constraints/func.sdc,,$(BUILD)/closure.sum))
$(eval $(call stage_sum,swap,flow/setup.tcl flow/extract.tcl flow/swap.tcl flow/vt_swap.tcl constraints/func.sdc,,$(BUILD)/polish.sum))
$(eval $(call stage_sum,final,flow/setup.tcl flow/final.tcl flow/clock_balance.tcl constraints/func.sdc,,$(BUILD)/swap.sum))

synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(BUILD)/synth.sum
	rm -f $(ORFS_RESULTS)/base/1_*
	$(ORFS) $(ORFS_RESULTS)/base/1_2_yosys.v
	cp $(ORFS_RESULTS)/base/1_2_yosys.v $@

# Hierarchical synthesis, only for the cell count of each module
synth-hier: $(BUILD)/synth.sum
	rm -f $(ORFS_RESULTS)/hier/1_*
	$(ORFS) FLOW_VARIANT=hier SYNTH_HIERARCHICAL=1 $(ORFS_RESULTS)/hier/1_2_yosys.v
	cp $(BUILD)/reports/asap7/dwm_top/hier/synth_stat.txt $(BUILD)/reports/synth_hier_stat.txt

# ----------------------------------------------------------------------
#  Own stages (OpenROAD)
# ----------------------------------------------------------------------

floorplan: $(BUILD)/floorplan.odb
pdn:       $(BUILD)/pdn.odb
place:     $(BUILD)/place.odb
cts:       $(BUILD)/cts.odb
groute:    $(BUILD)/groute.odb
balance:   $(BUILD)/balance.odb
route:     $(BUILD)/route.odb
droute:    $(BUILD)/droute.odb
closure:   $(BUILD)/closure.odb
polish:    $(BUILD)/polish/closure.odb
swap:      $(BUILD)/swap.odb
final:     $(BUILD)/final.odb

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum $(BUILD)/synth.v
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/floorplan.log

$(BUILD)/pdn.odb: $(BUILD)/pdn.sum $(BUILD)/floorplan.odb
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/pdn.log

$(BUILD)/place.odb: $(BUILD)/place.sum $(BUILD)/pdn.odb
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/place.log

$(BUILD)/cts.odb: $(BUILD)/cts.sum $(BUILD)/place.odb
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/cts.log

$(BUILD)/groute.odb: $(BUILD)/groute.sum $(BUILD)/cts.odb
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(BUILD)/logs/groute.log

$(BUILD)/balance.odb: $(BUILD)/balance.sum $(BUILD)/groute.odb
	$(OPENROAD) flow/balance.tcl 2>&1 | tee $(BUILD)/logs/balance.log

$(BUILD)/route.odb: $(BUILD)/route.sum $(BUILD)/balance.odb
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/logs/route.log

$(BUILD)/droute.odb: $(BUILD)/droute.sum $(BUILD)/route.odb
	$(OPENROAD) flow/droute.tcl 2>&1 | tee $(BUILD)/logs/droute.log

$(BUILD)/droute.spef: $(BUILD)/extract.sum $(BUILD)/droute.odb
	$(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/extract.log

$(BUILD)/closure.odb: $(BUILD)/closure.sum $(BUILD)/droute.spef
	$(OPENROAD) flow/closure.tcl 2>&1 | tee $(BUILD)/logs/closure.log
	flow/closure_route.sh $(OPENROAD)

# The polish folder reuses extract.tcl and the closure route scripts. Its
# droute.odb links to the closure database, and the route compares its
# markers with those of the full route.
$(BUILD)/polish/closure.odb: $(BUILD)/polish.sum $(BUILD)/closure.odb
	rm -rf $(BUILD)/polish
	mkdir -p $(BUILD)/polish/logs $(BUILD)/polish/reports
	ln -s ../closure.odb $(BUILD)/polish/droute.odb
	cp $(BUILD)/reports/droute_drc.rpt $(BUILD)/polish/reports/
	BUILD=$(BUILD)/polish $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/polish/logs/extract.log
	BUILD=$(BUILD)/polish $(OPENROAD) flow/polish.tcl 2>&1 | tee $(BUILD)/polish/logs/polish.log
	BUILD=$(BUILD)/polish flow/closure_route.sh $(OPENROAD)

# The swap folder extracts the polished database in a session of its own,
# and the swap reads that SPEF.
$(BUILD)/swap.odb: $(BUILD)/swap.sum $(BUILD)/polish/closure.odb
	rm -rf $(BUILD)/swap
	mkdir -p $(BUILD)/swap/logs
	ln -s ../polish/closure.odb $(BUILD)/swap/droute.odb
	BUILD=$(BUILD)/swap $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/swap/logs/extract.log
	$(OPENROAD) flow/swap.tcl 2>&1 | tee $(BUILD)/logs/swap.log
	test -s $@

$(BUILD)/final.odb: $(BUILD)/final.sum $(BUILD)/swap.odb
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/logs/final.log

# ----------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------

early: $(BUILD)/place.odb
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/place.odb

scan-shift: $(BUILD)/place.odb
	SCAN_WORK=$(BUILD)/scan tests/scan_shift.sh $(BUILD)/place.odb

check: $(BUILD)/place.odb
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

# SAT proof that rev B's surviving mutant 10 is equivalent, with its
# self-test on a bit that the compare reads
mutant-proofs:
	MUTANT_PROOF_WORK=$(BUILD)/mutant_proofs tests/mutant_proofs.sh

# Crossing loop under short core resets, with the snapshot wires delayed
loop-cdc:
	LOOP_CDC_WORK=$(BUILD)/loop_cdc tests/loop_cdc.sh

ci:
	tests/crc_kat.sh
	tests/four_state.sh
	tests/mutant_proofs.sh
	LOOP_CDC_WORK=$(BUILD)/loop_cdc tests/loop_cdc.sh
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) eco-bench ECO_CHECKS=lock,design,bench
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check

congestion: $(BUILD)/place.odb
	$(OPENROAD) flow/congestion.tcl 2>&1 | tee $(BUILD)/logs/congestion.log

# ----------------------------------------------------------------------
#  Sign-off
# ----------------------------------------------------------------------

# Both revisions: rev A's flow, then rev B's ECO on rev A's final
# database. Each revision gets every stage to GDS and the views, then the
# sign-off command and the project's own scripts. Each part runs even
# when an earlier one fails, and the target fails if any of them did.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-reva || status=1; \
	$(MAKE) --no-print-directory signoff-revb || status=1; \
	exit $$status

signoff-reva: $(BUILD)/final.odb gds views
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -D build=$(BUILD) -j 8 --record --out $(BUILD)/signoff 2>&1 | tee $(BUILD)/logs/signoff.log || status=1; \
	SCAN_WORK=$(BUILD)/scan tests/scan_shift.sh $(BUILD)/final.odb 2>&1 | tee $(BUILD)/logs/scan_shift.log || status=1; \
	tests/four_state.sh 2>&1 | tee $(BUILD)/logs/four_state.log || status=1; \
	$(MAKE) --no-print-directory own-checks BUILD=$(BUILD) \
	    OWN_SPEF_SLOW=$(BUILD)/signoff/parasitics/SS.spef OWN_SPEF_FAST=$(BUILD)/signoff/parasitics/FF.spef || status=1; \
	exit $$status

# ----------------------------------------------------------------------
#  Views
# ----------------------------------------------------------------------

image: $(BUILD)/place.odb
	klayout -zz -rd def_file=$(BUILD)/place.def -rd png_file=doc/floorplan.png -r scripts/floorplan_image.py
	@test -s doc/floorplan.png

clean-flow:
	rm -rf $(BUILD)

FORCE:

include mk/views.mk
include mk/checks.mk
include mk/image.mk
-include mk/eco.mk
-include mk/eco_flow.mk
