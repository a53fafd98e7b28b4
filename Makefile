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

# Release 1.0.1 and then release 1.1: each configuration's sign-off and project checks, the second
# run whatever the first gives once 1.0.1's layout is built. Its recipe calls make, so make -n runs it.
.PHONY: signoff
signoff:
	@$(MAKE) -f flow/Makefile gds $(FLOW_ARGS) || exit 1; \
	  $(MAKE) -f flow/Makefile signoff $(FLOW_ARGS); base=$$?; \
	  $(MAKE) -f flow/Makefile -f eco/lock/lock.mk lock_signoff $(FLOW_ARGS); lock=$$?; \
	  echo "release 1.0.1 exit $$base, release 1.1 exit $$lock"; test $$base -eq 0 -a $$lock -eq 0
