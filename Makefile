# Conch-DEMOD: every stage of flow/Makefile at pinned thread counts, so that runs repeat exactly
THREADS := 8
ROUTE_THREADS := 13
SIGNOFF_CORES := 12
BUILD := $(CURDIR)/build
FLOW_ARGS := BUILD=$(BUILD) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) SIGNOFF_CORES=$(SIGNOFF_CORES)

STAGES := lib synth floorplan place cts groute droute eco slew trim gds check checks views check_views signoff integration_report
.PHONY: $(STAGES)

$(STAGES):
	$(MAKE) -f flow/Makefile $@ $(FLOW_ARGS)
