# Conch-DEMOD: every stage of flow/Makefile at pinned thread counts, so that runs repeat exactly
THREADS := 8
ROUTE_THREADS := 13
SIGNOFF_CORES := 12
BUILD := $(CURDIR)/build
FLOW_ARGS := BUILD=$(BUILD) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) SIGNOFF_CORES=$(SIGNOFF_CORES)

STAGES := lib synth floorplan place cts groute droute eco slew trim gds check checks views check_views integration_report
.PHONY: $(STAGES)

$(STAGES):
	$(MAKE) -f flow/Makefile $@ $(FLOW_ARGS)

# release 1.1, the carrier lock ECO on 1.0.1's routed database
LOCK_STAGES := lock_src lock_synth lock_patch lock_extract lock_eco lock_repair lock_gds lock_checks lock_views lock_check_views lock_signoff lock_integration_report
.PHONY: $(LOCK_STAGES)

$(LOCK_STAGES):
	$(MAKE) -f flow/Makefile -f eco/lock/lock.mk $@ $(FLOW_ARGS)

# release 1.2, the clock power and insertion recovery ECO on 1.1's routed database
CLOCK_STAGES := clock_extract clock_plan clock_eco clock_repair clock_gds clock_checks clock_views clock_check_views clock_signoff clock_tables clock_integration_report
.PHONY: $(CLOCK_STAGES)

$(CLOCK_STAGES):
	$(MAKE) -f flow/Makefile -f eco/lock/lock.mk -f eco/clock/clock.mk $@ $(FLOW_ARGS)

# release 1.3, the data-path power ECO on 1.2's routed database
POWER_STAGES := power_extract power_plan power_eco power_repair power_fix power_gds power_checks power_views power_check_views power_signoff power_measure power_tables power_integration_report power_pictures
.PHONY: $(POWER_STAGES)

$(POWER_STAGES):
	$(MAKE) -f flow/Makefile -f eco/lock/lock.mk -f eco/clock/clock.mk -f eco/power/power.mk $@ $(FLOW_ARGS)

# Every release's layout from this checkout, 1.0.1, then 1.1 on it, 1.2 on that and 1.3 on 1.2,
# and the newest release's sign-off and project checks. The older releases' sign-off and checks
# run on the same build by their own targets.
.PHONY: signoff signoff_1.0.1 signoff_1.1 signoff_1.2
signoff:
	$(MAKE) -f flow/Makefile -f eco/lock/lock.mk -f eco/clock/clock.mk -f eco/power/power.mk power_signoff $(FLOW_ARGS)

signoff_1.0.1:
	$(MAKE) -f flow/Makefile signoff $(FLOW_ARGS)

signoff_1.1:
	$(MAKE) -f flow/Makefile -f eco/lock/lock.mk lock_signoff $(FLOW_ARGS)

signoff_1.2:
	$(MAKE) -f flow/Makefile -f eco/lock/lock.mk -f eco/clock/clock.mk clock_signoff $(FLOW_ARGS)
