# Conch-DEMOD release 1.4: the timing loop and register bridge mends, laid out as a new run of the
# flow from the mended sources. Included by the root Makefile after flow/Makefile. The sources are
# a copy of the frozen tree with release 1.1's patches (eco/lock) and then this release's patches
# (eco/mend) applied in the order of their numbers, in build/mend/src. The flow's stages run on
# that copy with their own build folder, build/mend.
MEND := $(BUILD)/mend
MEND_SRC := $(MEND)/src
MEND_PATCHES := $(sort $(wildcard $(ROOT)/eco/lock/*.patch)) $(sort $(wildcard $(ROOT)/eco/mend/*.patch))
MEND_TREE := rtl tb model tests doc design.json
MEND_FLOW_ARGS := BUILD=$(MEND) DESIGN=$(MEND)/design.json THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS)

.PHONY: mend_src
mend_src:
	@rm -rf $(MEND_SRC) && mkdir -p $(MEND_SRC)
	@cd $(ROOT) && cp -r $(MEND_TREE) $(MEND_SRC)/ && rm -rf $(MEND_SRC)/model/__pycache__
	@for patch in $(MEND_PATCHES); do \
	  echo "mend_src: $$(basename $$(dirname $$patch))/$$(basename $$patch)"; \
	  patch -s -p1 -d $(MEND_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@cd $(MEND_SRC) && CASE_DIR=tests/cases python3 model/gen_cases.py > $(MEND)/gen_cases.log
	@python3 $(ROOT)/eco/lock/design_json.py $(MEND_SRC)/design.json build/mend/src > $(MEND)/design.json
	@echo "mend_src: $(MEND_SRC), $(MEND)/design.json"

# the flow's stages on the mended sources, each made with those before it
MEND_FLOW_STAGES := mend_synth mend_floorplan mend_place mend_cts mend_groute mend_droute mend_eco mend_slew mend_trim mend_gds
.PHONY: $(MEND_FLOW_STAGES)
$(MEND_FLOW_STAGES): mend_src
	$(MAKE) -f $(ROOT)/flow/Makefile $(patsubst mend_%,%,$@) $(MEND_FLOW_ARGS)

MEND_DB := $(MEND)/trim/$(TOP).odb
MEND_GDS := $(MEND)/gds/$(TOP).gds
MEND_CHECKS := $(MEND)/checks
MEND_SIGNOFF_OUT ?= $(ROOT)/build/signoff/conch_demod-mend

# the release's own tests of the mends, on the mended sources: the timing loop on real carriers at
# four and eight taps, and the register bridge at gate level with skewed clock pins
.PHONY: mend_tests mend_checks mend_views mend_check_views mend_signoff mend_integration_report
mend_tests: mend_src
	@mkdir -p $(MEND)/tests
	@cd $(ROOT); failed=0; \
	  for step in loop bridge; do \
	    $(MEND_SRC)/tests/$$step/run.sh $(MEND)/tests/$$step; \
	    if [ $$? -eq 0 ]; then echo "mend test $$step: pass"; else echo "mend test $$step: FAIL"; failed=$$((failed + 1)); fi; \
	  done; echo "mend tests: $$failed failed"; test $$failed -eq 0

# the project's own checks on the final database, as flow/Makefile's checks on 1.0.1's
mend_checks: mend_gds
	@mkdir -p $(MEND_CHECKS)
	@cd $(ROOT); failed=0; \
	  for step in scan_chains scan_shift fourstate clocks_ss clocks_tt clocks_ff area views tests; do \
	    case $$step in \
	      scan_chains) $(MAKE) -s -f flow/Makefile check_scan DB=$(MEND_DB) REPORT=$(MEND_CHECKS)/scan_chains.txt ;; \
	      scan_shift) tests/scan/run.sh $(MEND)/trim/$(TOP).v $(MEND)/place/scan_chains.txt $(MEND_CHECKS)/scan_shift ;; \
	      fourstate) $(MEND_SRC)/tests/fourstate/run.sh $(MEND_CHECKS)/fourstate ;; \
	      clocks_*) corner=$${step#clocks_}; \
	        env DB=$(MEND_DB) CORNER=$$corner REPORT=$(MEND_CHECKS)/$$step.txt SDC=$(SDC) SRAM_LIBS="$(SRAM_LIBS)" \
	          SPEF=$$(ls $(MEND_SIGNOFF_OUT)/parasitics/*$$corner*.spef 2>/dev/null | head -1) \
	          $(OPENROAD) -no_init -no_splash -exit flow/check_clocks.tcl > $(MEND_CHECKS)/$$step.log 2>&1; \
	        status=$$?; cat $(MEND_CHECKS)/$$step.txt 2>/dev/null || tail -3 $(MEND_CHECKS)/$$step.log; test $$status -eq 0 ;; \
	      area) env FLOORPLAN_DB=$(MEND)/floorplan/$(TOP).odb DB=$(MEND_DB) REPORT=$(MEND_CHECKS)/area.txt \
	          $(OPENROAD) -no_init -no_splash -exit flow/check_area.tcl > $(MEND_CHECKS)/area.log 2>&1; \
	        status=$$?; cat $(MEND_CHECKS)/area.txt 2>/dev/null || tail -3 $(MEND_CHECKS)/area.log; test $$status -eq 0 ;; \
	      views) $(MAKE) -s -f flow/Makefile check_views $(MEND_FLOW_ARGS) ;; \
	      tests) $(MAKE) -s -f flow/Makefile -f eco/mend/mend.mk mend_tests BUILD=$(BUILD) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) ;; \
	    esac; \
	    if [ $$? -eq 0 ]; then echo "mend check $$step: pass"; else echo "mend check $$step: FAIL"; failed=$$((failed + 1)); fi; \
	  done; echo "mend project checks: $$failed failed"; test $$failed -eq 0

# hand-off views of 1.4, made and read back as 1.0.1's
mend_views: mend_gds
	$(MAKE) -f $(ROOT)/flow/Makefile views $(MEND_FLOW_ARGS)

mend_check_views: mend_gds
	$(MAKE) -f $(ROOT)/flow/Makefile check_views $(MEND_FLOW_ARGS)

# sign-off of 1.4 with the locked limits, then its project checks
mend_signoff: mend_gds
	@cd $(ROOT) && signoff run signoff/conch_demod_mend.toml -j $(SIGNOFF_CORES) --out $(MEND_SIGNOFF_OUT) --record; status=$$?; \
	  $(MAKE) -s -f flow/Makefile -f eco/mend/mend.mk mend_checks BUILD=$(BUILD) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS); checks=$$?; \
	  echo "mend signoff exit $$status, mend project checks exit $$checks"; test $$status -eq 0 -a $$checks -eq 0

# the figures that the integration notes quote, from the final database with sign-off's parasitics
mend_integration_report: mend_src
	$(MAKE) -f $(ROOT)/flow/Makefile integration_report $(MEND_FLOW_ARGS) SIGNOFF_OUT=$(MEND_SIGNOFF_OUT)
