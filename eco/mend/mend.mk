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
MEND_FLOW_STAGES := mend_synth mend_floorplan mend_place mend_cts mend_groute mend_droute mend_eco mend_slew mend_trim
.PHONY: $(MEND_FLOW_STAGES)
$(MEND_FLOW_STAGES): mend_src
	$(MAKE) -f $(ROOT)/flow/Makefile $(patsubst mend_%,%,$@) $(MEND_FLOW_ARGS)

# Release 1.2's clock stages on the trim stage's database: the clock trees' balance padding out,
# leaves and roots shrunk where the clock-pin slew allows, the SRAM clocks on their schedule and
# clk_reg on clk_core's mean (doc/eco_clock.rst), with eco/clock's scripts as they stand.
MEND_TRIM_DB := $(MEND)/trim/$(TOP).odb
MEND_CLOCK := $(MEND)/clock
MEND_CLOCK_RELEASED := $(MEND_CLOCK)/released
MEND_CLOCK_PLAN := $(MEND_CLOCK)/plan
MEND_CLOCK_ECO := $(MEND_CLOCK)/eco
MEND_CLOCK_ROUTED := $(MEND_CLOCK_ECO)/$(TOP).odb
MEND_CLOCK_REPAIR := $(MEND_CLOCK)/repair
MEND_CLOCK_ROUTE := eco/lock/lock_route.tcl
MEND_SRAM_LIBS := $(foreach sram,$(SRAMS),$(MEND)/lib/$(sram)_TT_1p8V_25C.lib)
MEND_SRAM_LEFS := $(foreach sram,$(SRAMS),$(MEND)/lib/$(sram).lef)

.PHONY: mend_clock_extract mend_clock_plan mend_clock_eco mend_clock_repair mend_gds
mend_clock_extract: mend_trim
	@mkdir -p $(MEND_CLOCK_RELEASED)
	@cd $(ROOT) && $(STAMP) $(MEND_CLOCK_RELEASED) $(MEND_CLOCK_RELEASED)/ff.spef $(MEND_CLOCK_RELEASED)/extract.log \
	  $(MEND_TRIM_DB) eco/clock/extract.tcl $(SETTINGS) flow/backend.tcl -- \
	  env STAGE_DIR=$(MEND_CLOCK_RELEASED) ROUTED_DB=$(MEND_TRIM_DB) \
	  $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit eco/clock/extract.tcl

mend_clock_plan: mend_clock_extract
	@mkdir -p $(MEND_CLOCK_PLAN)
	@cd $(ROOT) && $(STAMP) $(MEND_CLOCK_PLAN) $(MEND_CLOCK_PLAN)/plan.txt $(MEND_CLOCK_PLAN)/plan.log \
	  $(MEND_TRIM_DB) $(MEND)/trim/$(TOP).v $(MEND_CLOCK_RELEASED)/ss.spef $(MEND_CLOCK_RELEASED)/tt.spef \
	  $(MEND_CLOCK_RELEASED)/ff.spef $(SDC) eco/clock/plan.sh eco/clock/plan.py eco/clock/measure_clock.tcl $(SETTINGS) \
	  $(MEND_SRAM_LIBS) $(CELL_LIBS) -- \
	  env SDC=$(SDC) SRAM_LIBS="$(MEND_SRAM_LIBS)" OPENROAD=$(OPENROAD) \
	  eco/clock/plan.sh $(MEND_TRIM_DB) $(MEND_CLOCK_RELEASED) $(MEND_CLOCK_PLAN)

mend_clock_eco: mend_clock_plan
	@mkdir -p $(MEND_CLOCK_ECO)
	@cd $(ROOT) && $(STAMP) $(MEND_CLOCK_ECO) $(MEND_CLOCK_ROUTED) $(MEND_CLOCK_ECO)/eco.log \
	  $(MEND_TRIM_DB) $(MEND_CLOCK_RELEASED)/ss.spef $(MEND_CLOCK_RELEASED)/ff.spef $(MEND_CLOCK_PLAN)/plan.txt $(SDC) \
	  eco/clock/clock_eco.tcl $(MEND_CLOCK_ROUTE) flow/eco_common.tcl flow/antenna_nets.tcl $(SETTINGS) flow/backend.tcl \
	  $(MEND_SRAM_LIBS) $(CELL_LIBS) -- \
	  sh -c 'rm -f $(MEND_CLOCK_ECO)/blocked.txt && \
	    env STAGE_DIR=$(MEND_CLOCK_ECO) ROUTED_DB=$(MEND_TRIM_DB) SPEF_SS=$(MEND_CLOCK_RELEASED)/ss.spef \
	    SPEF_FF=$(MEND_CLOCK_RELEASED)/ff.spef SDC=$(SDC) SRAM_LIBS="$(MEND_SRAM_LIBS)" THREADS=$(ROUTE_THREADS) \
	    PLAN=$(MEND_CLOCK_PLAN)/plan.txt QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit eco/clock/clock_eco.tcl || exit 1; \
	  for session in 1 2 3 4; do \
	    env STAGE_DIR=$(MEND_CLOCK_ECO) PRE_ROUTE_DB=$(MEND_CLOCK_ECO)/pre_route.odb BLOCKED=$(MEND_CLOCK_ECO)/blocked.txt \
	      THREADS=$(ROUTE_THREADS) QT_QPA_PLATFORM=offscreen \
	      $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit $(MEND_CLOCK_ROUTE); status=$$?; \
	    echo "mend clock route session $$session: exit $$status"; \
	    [ $$status -eq 3 ] || exit $$status; \
	  done; exit 1'

mend_clock_repair: mend_clock_eco
	@mkdir -p $(MEND_CLOCK_REPAIR)/extracted
	@cd $(ROOT) && $(STAMP) $(MEND_CLOCK_REPAIR) $(MEND_CLOCK_REPAIR)/$(TOP).odb $(MEND_CLOCK_REPAIR)/repair.log \
	  $(MEND_CLOCK_ROUTED) $(SDC) eco/clock/clock_repair.tcl $(MEND_CLOCK_ROUTE) flow/extract.tcl \
	  flow/eco_common.tcl flow/antenna_nets.tcl $(SETTINGS) flow/backend.tcl $(MEND_SRAM_LIBS) $(CELL_LIBS) -- \
	  sh -c 'rm -f $(MEND_CLOCK_REPAIR)/blocked.txt && \
	    env STAGE_DIR=$(MEND_CLOCK_REPAIR)/extracted ROUTED_DB=$(MEND_CLOCK_ROUTED) \
	    $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/extract.tcl || exit 1; \
	    env STAGE_DIR=$(MEND_CLOCK_REPAIR) ROUTED_DB=$(MEND_CLOCK_ROUTED) SPEF_SS=$(MEND_CLOCK_REPAIR)/extracted/ss.spef \
	    SPEF_FF=$(MEND_CLOCK_REPAIR)/extracted/ff.spef SDC=$(SDC) SRAM_LIBS="$(MEND_SRAM_LIBS)" THREADS=$(ROUTE_THREADS) \
	    QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit eco/clock/clock_repair.tcl || exit 1; \
	  for session in 1 2 3 4; do \
	    env STAGE_DIR=$(MEND_CLOCK_REPAIR) PRE_ROUTE_DB=$(MEND_CLOCK_REPAIR)/pre_route.odb BLOCKED=$(MEND_CLOCK_REPAIR)/blocked.txt \
	      THREADS=$(ROUTE_THREADS) QT_QPA_PLATFORM=offscreen \
	      $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit $(MEND_CLOCK_ROUTE); status=$$?; \
	    echo "mend clock repair route session $$session: exit $$status"; \
	    [ $$status -eq 3 ] || exit $$status; \
	  done; exit 1'

# The clock stages move the first synthesis stage's clock gate to the centre of its roots, which
# leaves its enable net and its neighbour over the slew limit. The flow's slew stage runs again on
# the repaired database to take them down.
MEND_FIX := $(MEND)/fix
.PHONY: mend_fix
mend_fix: mend_clock_repair
	@mkdir -p $(MEND_FIX)
	@cd $(ROOT) && $(STAMP) $(MEND_FIX) $(MEND_FIX)/$(TOP).odb $(MEND_FIX)/fix.log \
	  $(MEND_CLOCK_REPAIR)/$(TOP).odb $(SDC) flow/eco_slew.tcl flow/eco_room.tcl flow/extract.tcl flow/eco_common.tcl \
	  flow/eco_measure.tcl flow/eco_choose.sh flow/eco_round.sh flow/eco_rounds.sh flow/antenna_nets.tcl $(SETTINGS) \
	  flow/backend.tcl $(MEND_SRAM_LIBS) $(CELL_LIBS) -- \
	  env TOP=$(TOP) OPENROAD=$(OPENROAD) THREADS=$(ROUTE_THREADS) SDC=$(SDC) SRAM_LIBS="$(MEND_SRAM_LIBS)" \
	  QT_QPA_PLATFORM=offscreen flow/eco_rounds.sh flow/eco_slew.tcl $(MEND_CLOCK_REPAIR) $(MEND_FIX) 2

mend_gds: mend_fix
	@mkdir -p $(MEND)/gds
	@cd $(ROOT) && $(STAMP) $(MEND)/gds $(MEND)/gds/$(TOP).gds $(MEND)/gds/gds.log \
	  $(MEND_FIX)/$(TOP).odb flow/gds.py $(MEND_SRAM_LEFS) $(SRAM_GDS) -- \
	  klayout -zz -rd def_file=$(MEND_FIX)/$(TOP).def -rd gds_file=$(MEND)/gds/$(TOP).gds -rd top_name=$(TOP) \
	  -rd sram_lefs="$(MEND_SRAM_LEFS)" -rd sram_gds="$(SRAM_GDS)" -r flow/gds.py

MEND_DB := $(MEND_FIX)/$(TOP).odb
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

# the project's own checks on the final database, as for 1.2, with 1.2's clock targets
mend_checks: mend_gds
	@mkdir -p $(MEND_CHECKS)
	@cd $(ROOT); failed=0; \
	  for step in scan_chains scan_shift fourstate clocks_ss clocks_tt clocks_ff targets area views tests; do \
	    case $$step in \
	      scan_chains) $(MAKE) -s -f flow/Makefile check_scan DB=$(MEND_DB) REPORT=$(MEND_CHECKS)/scan_chains.txt ;; \
	      scan_shift) tests/scan/run.sh $(MEND_FIX)/$(TOP).v $(MEND)/place/scan_chains.txt $(MEND_CHECKS)/scan_shift ;; \
	      fourstate) $(MEND_SRC)/tests/fourstate/run.sh $(MEND_CHECKS)/fourstate ;; \
	      clocks_*) corner=$${step#clocks_}; \
	        env DB=$(MEND_DB) CORNER=$$corner REPORT=$(MEND_CHECKS)/$$step.txt SDC=$(SDC) SRAM_LIBS="$(MEND_SRAM_LIBS)" \
	          SPEF=$$(ls $(MEND_SIGNOFF_OUT)/parasitics/*$$corner*.spef 2>/dev/null | head -1) \
	          $(OPENROAD) -no_init -no_splash -exit flow/check_clocks.tcl > $(MEND_CHECKS)/$$step.log 2>&1; \
	        status=$$?; cat $(MEND_CHECKS)/$$step.txt 2>/dev/null || tail -3 $(MEND_CHECKS)/$$step.log; test $$status -eq 0 ;; \
	      targets) python3 eco/clock/check_targets.py $(MEND_CHECKS)/clocks_ss.txt $(MEND_CHECKS)/clocks_tt.txt $(MEND_CHECKS)/clocks_ff.txt ;; \
	      area) env FLOORPLAN_DB=$(MEND)/floorplan/$(TOP).odb DB=$(MEND_DB) REPORT=$(MEND_CHECKS)/area.txt \
	          $(OPENROAD) -no_init -no_splash -exit flow/check_area.tcl > $(MEND_CHECKS)/area.log 2>&1; \
	        status=$$?; cat $(MEND_CHECKS)/area.txt 2>/dev/null || tail -3 $(MEND_CHECKS)/area.log; test $$status -eq 0 ;; \
	      views) $(MAKE) -s -f flow/Makefile -f eco/mend/mend.mk mend_check_views BUILD=$(BUILD) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) ;; \
	      tests) $(MAKE) -s -f flow/Makefile -f eco/mend/mend.mk mend_tests BUILD=$(BUILD) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) ;; \
	    esac; \
	    if [ $$? -eq 0 ]; then echo "mend check $$step: pass"; else echo "mend check $$step: FAIL"; failed=$$((failed + 1)); fi; \
	  done; echo "mend project checks: $$failed failed"; test $$failed -eq 0

# hand-off views of 1.4, made and read back as 1.2's
MEND_VIEWS := $(MEND)/views
mend_views: mend_gds
	@mkdir -p $(MEND_VIEWS)
	@cd $(ROOT) && $(STAMP) $(MEND_VIEWS) $(MEND_VIEWS)/$(TOP).lef $(MEND_VIEWS)/views.log \
	  $(MEND_DB) $(MEND_GDS) $(SDC) $(SHIFT_SDC) flow/views.tcl $(SETTINGS) -- \
	  sh -c 'env STAGE_DIR=$(MEND_VIEWS) ROUTED_DB=$(MEND_DB) \
	      $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/views.tcl && \
	    cp $(MEND_GDS) $(MEND_VIEWS)/$(TOP).gds && \
	    cp $(SDC) $(MEND_VIEWS)/$(TOP)_func.sdc && cp $(SHIFT_SDC) $(MEND_VIEWS)/$(TOP)_shift.sdc'
	@cd $(ROOT) && $(STAMP) $(MEND_VIEWS)/spef $(MEND_VIEWS)/spef/$(TOP)_ff_n40C_1v95.spef $(MEND_VIEWS)/spef/extract.log \
	  $(MEND_DB) flow/views_extract.tcl $(SETTINGS) flow/backend.tcl -- \
	  env STAGE_DIR=$(MEND_VIEWS)/spef ROUTED_DB=$(MEND_DB) THREADS=$(THREADS) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/views_extract.tcl
	@cd $(ROOT) && $(STAMP) $(MEND_VIEWS)/liberty $(MEND_VIEWS)/liberty/$(TOP)_ff_n40C_1v95.lib $(MEND_VIEWS)/liberty/timing.log \
	  $(MEND_DB) $(foreach corner,$(VIEW_CORNERS),$(MEND_VIEWS)/spef/$(TOP)_$(corner).spef) $(SDC) flow/views_timing.tcl \
	  $(SETTINGS) $(VIEW_CELL_LIBS) $(MEND_SRAM_LIBS) -- \
	  sh -c 'for corner in $(VIEW_CORNERS); do \
	      env STAGE_DIR=$(MEND_VIEWS)/liberty ROUTED_DB=$(MEND_DB) CORNER=$$corner SDC=$(SDC) SRAM_LIBS="$(MEND_SRAM_LIBS)" \
	        SPEF=$(MEND_VIEWS)/spef/$(TOP)_$$corner.spef THREADS=$(THREADS) \
	        $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/views_timing.tcl || exit 1; \
	    done'

mend_check_views: mend_views
	@cd $(ROOT) && $(PYTHON_EXE) flow/check_views.py --top $(TOP) --views $(MEND_VIEWS) --def $(MEND_FIX)/$(TOP).def \
	  --corners $(VIEW_CORNERS) --sdc func=$(SDC) shift=$(SHIFT_SDC) --sram-gds $(SRAM_GDS)

# sign-off of 1.4 with the locked limits, then its project checks
mend_signoff: mend_gds
	@cd $(ROOT) && signoff run signoff/conch_demod_mend.toml -j $(SIGNOFF_CORES) --out $(MEND_SIGNOFF_OUT) --record; status=$$?; \
	  $(MAKE) -s -f flow/Makefile -f eco/mend/mend.mk mend_checks BUILD=$(BUILD) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS); checks=$$?; \
	  echo "mend signoff exit $$status, mend project checks exit $$checks"; test $$status -eq 0 -a $$checks -eq 0

# the figures that the integration notes quote, from the final database with sign-off's parasitics
mend_integration_report:
	@mkdir -p $(MEND)/reports
	@cd $(ROOT); for run in $(INTEGRATION_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; \
	    spef=$$(ls $(MEND_SIGNOFF_OUT)/parasitics/*$$corner*.spef 2>/dev/null | head -1); \
	    if [ -z "$$spef" ]; then echo "mend integration $$run: no $$corner SPEF in $(MEND_SIGNOFF_OUT)/parasitics" >&2; exit 1; fi; \
	    if [ $$mode = shift ]; then sdc=$(SHIFT_SDC); else sdc=$(SDC); fi; \
	    report=$(MEND)/reports/integration_$$run.txt; \
	    env DB=$(MEND_DB) CORNER=$$corner MODE=$$mode SDC=$$sdc SPEF=$$spef SRAM_LIBS="$(MEND_SRAM_LIBS)" REPORT=$$report \
	      $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/report_integration.tcl > $${report%.txt}.log 2>&1 \
	      || { tail -3 $${report%.txt}.log; echo "mend integration $$run: FAIL" >&2; exit 1; }; \
	    echo "mend integration $$run: $$report"; \
	  done

# the routed block's picture for runs/, from the final database
.PHONY: mend_pictures
mend_pictures:
	@cd $(ROOT) && env DB=$(MEND_DB) OUT=$(MEND)/pictures QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/pictures.tcl > $(MEND)/pictures.log 2>&1 \
	  && cp $(MEND)/pictures/routed.png runs/mend-routed.png
