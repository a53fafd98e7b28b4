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

# release 1.4, the timing loop and register bridge mends, as a new run of the flow on their sources
MEND_STAGES := mend_src mend_synth mend_floorplan mend_place mend_cts mend_groute mend_droute mend_eco mend_slew mend_trim mend_clock_extract mend_clock_plan mend_clock_eco mend_clock_repair mend_fix mend_gds
.PHONY: $(MEND_STAGES)

$(MEND_STAGES):
	$(MAKE) -f flow/Makefile -f eco/mend/mend.mk $@ $(FLOW_ARGS)

# Release 1.4 from this checkout to GDS, with its sign-off and project checks. Release 1.0.1 keeps
# its own targets on the same flow. 1.4 uses 1.1's patches and 1.2's clock scripts, and the ECO
# stages of 1.1 and 1.3 (eco/lock, eco/power) are outside this build.
.PHONY: signoff signoff_1.0.1 mend_checks mend_tests mend_views mend_check_views mend_signoff mend_integration_report mend_pictures
signoff: mend_signoff

signoff_1.0.1:
	$(MAKE) -f flow/Makefile signoff $(FLOW_ARGS)

mend_checks mend_tests mend_views mend_check_views mend_signoff mend_integration_report mend_pictures:
	$(MAKE) -f flow/Makefile -f eco/mend/mend.mk $@ $(FLOW_ARGS)
