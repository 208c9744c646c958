# ======================================================================
#  checks.mk                 own checks of the final database
# ======================================================================

BUILD            ?= build/flow
OWN_CHECKS_INPUT ?= $(BUILD)/final.odb
OWN_TIMEOUT      ?= 3600
OWN_SELFTEST     := $(BUILD)/own-checks-selftest
OWN_OPENROAD     := openroad -no_init -no_splash -exit -threads 4
OWN_CHECKS       := $(OWN_OPENROAD) scripts/check_targets.tcl
OWN_SPEF_SLOW    ?= $(BUILD)/final.spef
OWN_SPEF_FAST    ?= $(BUILD)/final.spef

.PHONY: own-checks own-checks-selftest own-checks-bad-db

# ----------------------------------------------------------------------
#  Final database
# ----------------------------------------------------------------------

# The input is no prerequisite, to keep this target from rebuilding the
# flow. A missing database fails the check instead. The report is
# removed first, so that a stale one never passes.
own-checks:
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@rm -f $(BUILD)/reports/own_checks.rpt
	set -o pipefail; BUILD=$(BUILD) OWN_CHECKS_INPUT=$(OWN_CHECKS_INPUT) \
	    SPEF_SLOW=$(OWN_SPEF_SLOW) SPEF_FAST=$(OWN_SPEF_FAST) \
	    timeout $(OWN_TIMEOUT) $(OWN_CHECKS) 2>&1 | tee $(BUILD)/logs/own_checks.log
	@grep -qx 'own checks: 7 passed, 0 failed' $(BUILD)/reports/own_checks.rpt

# ----------------------------------------------------------------------
#  Self-test
# ----------------------------------------------------------------------

# Two SLVT tie cells and two swapped lane0 pins
own-checks-bad-db:
	@mkdir -p $(OWN_SELFTEST)
	@rm -f $(OWN_SELFTEST)/bad.odb
	set -o pipefail; OWN_MUTATE_INPUT=$(OWN_CHECKS_INPUT) OWN_MUTATE_OUTPUT=$(OWN_SELFTEST)/bad.odb \
	    $(OWN_OPENROAD) tests/cases/own_checks_mutate.tcl 2>&1 | tail -1

# Each case must end in a FAIL line of its own item and in the summary
# line, so that a crash or a missing figure does not count as seen.
# Arguments: case, item, environment.
define own_case
.PHONY: own-checks-case-$(1)
own-checks-case-$(1): own-checks-bad-db
	@mkdir -p $(OWN_SELFTEST)/$(1)
	@rm -f $(OWN_SELFTEST)/$(1)/reports/own_checks.rpt
	@if env BUILD=$(OWN_SELFTEST)/$(1) OWN_CHECKS_INPUT=$(OWN_CHECKS_INPUT) $(3) \
	        timeout $(OWN_TIMEOUT) $(OWN_CHECKS) > $(OWN_SELFTEST)/$(1).log 2>&1; then \
	    echo "own-checks self-test $(1): the checks passed"; exit 1; \
	fi
	@grep -q '^FAIL $(2) ' $(OWN_SELFTEST)/$(1)/reports/own_checks.rpt \
	    && grep -q '^own checks: ' $(OWN_SELFTEST)/$(1)/reports/own_checks.rpt \
	    || { echo "own-checks self-test $(1): no FAIL $(2)"; exit 1; }
	@echo "own-checks self-test $(1): FAIL $(2) seen"
endef

$(eval $(call own_case,slvt,slvt,OWN_CHECKS_INPUT=$(OWN_SELFTEST)/bad.odb OWN_SLVT_MAX_PCT=0))
$(eval $(call own_case,outline,outline,OUTLINE_WIDTH=100))
$(eval $(call own_case,pins,pin_order,OWN_CHECKS_INPUT=$(OWN_SELFTEST)/bad.odb))
$(eval $(call own_case,skew,clock_latency,OWN_SKEW_MAX_PS=1))
$(eval $(call own_case,slew,clock_slew,OWN_CLOCK_SDC=tests/cases/own_checks_clock_slew.sdc))
$(eval $(call own_case,density,density,OWN_DENSITY_MAX_PCT=10))
$(eval $(call own_case,decide,decide_slack,OWN_DECIDE_SLACK_MIN_PS=1000))
$(eval $(call own_case,missing,input,OWN_CHECKS_INPUT=$(OWN_SELFTEST)/none.odb))

own-checks-selftest: $(addprefix own-checks-case-,slvt outline pins density skew slew decide missing)
	@echo "own-checks self-test: every case failed as expected"
