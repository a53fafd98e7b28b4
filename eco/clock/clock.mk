# Conch-DEMOD release 1.2, clock power and insertion recovery, as an ECO on release 1.1's routed
# database. Included by the root Makefile after flow/Makefile and eco/lock/lock.mk. The function is
# 1.1's, so the sources are 1.1's patched copy in build/lock/src.
CLOCK := $(BUILD)/clock
CLOCK_RELEASED := $(CLOCK)/released
CLOCK_ECO := $(CLOCK)/eco
CLOCK_ROUTED := $(CLOCK_ECO)/$(TOP).odb
CLOCK_REPAIR := $(CLOCK)/repair
CLOCK_DB := $(CLOCK_REPAIR)/$(TOP).odb
CLOCK_GDS := $(CLOCK)/gds/$(TOP).gds
CLOCK_ROUTE := eco/lock/lock_route.tcl

.PHONY: clock_extract clock_plan clock_eco clock_repair clock_gds

# 1.1's routed database, extracted for the ECO's decisions
clock_extract: lock_gds
	@mkdir -p $(CLOCK_RELEASED)
	@cd $(ROOT) && $(STAMP) $(CLOCK_RELEASED) $(CLOCK_RELEASED)/ff.spef $(CLOCK_RELEASED)/extract.log \
	  $(LOCK_DB) eco/clock/extract.tcl $(SETTINGS) flow/backend.tcl -- \
	  env STAGE_DIR=$(CLOCK_RELEASED) ROUTED_DB=$(LOCK_DB) $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit eco/clock/extract.tcl

# the plan: what each clock cell becomes, from the released trees timed with smaller sizes in place
CLOCK_PLAN := $(CLOCK)/plan
clock_plan: clock_extract
	@mkdir -p $(CLOCK_PLAN)
	@cd $(ROOT) && $(STAMP) $(CLOCK_PLAN) $(CLOCK_PLAN)/plan.txt $(CLOCK_PLAN)/plan.log \
	  $(LOCK_DB) $(LOCK_REPAIR)/$(TOP).v $(CLOCK_RELEASED)/ss.spef $(CLOCK_RELEASED)/tt.spef $(CLOCK_RELEASED)/ff.spef $(SDC) \
	  eco/clock/plan.sh eco/clock/plan.py eco/clock/measure_clock.tcl $(SETTINGS) $(SRAM_LIBS) $(CELL_LIBS) -- \
	  env SDC=$(SDC) SRAM_LIBS="$(SRAM_LIBS)" OPENROAD=$(OPENROAD) \
	  eco/clock/plan.sh $(LOCK_DB) $(CLOCK_RELEASED) $(CLOCK_PLAN)

# the plan carried out, the changed clock nets routed in sessions of their own
clock_eco: clock_plan
	@mkdir -p $(CLOCK_ECO)
	@cd $(ROOT) && $(STAMP) $(CLOCK_ECO) $(CLOCK_ROUTED) $(CLOCK_ECO)/eco.log \
	  $(LOCK_DB) $(CLOCK_RELEASED)/ss.spef $(CLOCK_RELEASED)/ff.spef $(CLOCK_PLAN)/plan.txt $(SDC) \
	  eco/clock/clock_eco.tcl $(CLOCK_ROUTE) flow/eco_common.tcl flow/antenna_nets.tcl $(SETTINGS) flow/backend.tcl \
	  $(SRAM_LIBS) $(CELL_LIBS) -- \
	  sh -c 'rm -f $(CLOCK_ECO)/blocked.txt && \
	    env STAGE_DIR=$(CLOCK_ECO) ROUTED_DB=$(LOCK_DB) SPEF_SS=$(CLOCK_RELEASED)/ss.spef SPEF_FF=$(CLOCK_RELEASED)/ff.spef \
	    SDC=$(SDC) SRAM_LIBS="$(SRAM_LIBS)" THREADS=$(ROUTE_THREADS) PLAN=$(CLOCK_PLAN)/plan.txt QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit eco/clock/clock_eco.tcl || exit 1; \
	  for session in 1 2 3 4; do \
	    env STAGE_DIR=$(CLOCK_ECO) PRE_ROUTE_DB=$(CLOCK_ECO)/pre_route.odb BLOCKED=$(CLOCK_ECO)/blocked.txt \
	      THREADS=$(ROUTE_THREADS) QT_QPA_PLATFORM=offscreen \
	      $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit $(CLOCK_ROUTE); status=$$?; \
	    echo "clock route session $$session: exit $$status"; \
	    [ $$status -eq 3 ] || exit $$status; \
	  done; exit 1'

# hold and setup repair on the ECO's own extraction, routed again
clock_repair: clock_eco
	@mkdir -p $(CLOCK_REPAIR)/extracted
	@cd $(ROOT) && $(STAMP) $(CLOCK_REPAIR) $(CLOCK_DB) $(CLOCK_REPAIR)/repair.log \
	  $(CLOCK_ROUTED) $(SDC) eco/clock/clock_repair.tcl $(CLOCK_ROUTE) flow/extract.tcl \
	  flow/eco_common.tcl flow/antenna_nets.tcl $(SETTINGS) flow/backend.tcl $(SRAM_LIBS) $(CELL_LIBS) -- \
	  sh -c 'rm -f $(CLOCK_REPAIR)/blocked.txt && \
	    env STAGE_DIR=$(CLOCK_REPAIR)/extracted ROUTED_DB=$(CLOCK_ROUTED) \
	    $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/extract.tcl || exit 1; \
	    env STAGE_DIR=$(CLOCK_REPAIR) ROUTED_DB=$(CLOCK_ROUTED) SPEF_SS=$(CLOCK_REPAIR)/extracted/ss.spef \
	    SPEF_FF=$(CLOCK_REPAIR)/extracted/ff.spef SDC=$(SDC) SRAM_LIBS="$(SRAM_LIBS)" THREADS=$(ROUTE_THREADS) \
	    QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit eco/clock/clock_repair.tcl || exit 1; \
	  for session in 1 2 3 4; do \
	    env STAGE_DIR=$(CLOCK_REPAIR) PRE_ROUTE_DB=$(CLOCK_REPAIR)/pre_route.odb BLOCKED=$(CLOCK_REPAIR)/blocked.txt \
	      THREADS=$(ROUTE_THREADS) QT_QPA_PLATFORM=offscreen \
	      $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit $(CLOCK_ROUTE); status=$$?; \
	    echo "clock repair route session $$session: exit $$status"; \
	    [ $$status -eq 3 ] || exit $$status; \
	  done; exit 1'

clock_gds: clock_repair
	@mkdir -p $(CLOCK)/gds
	@cd $(ROOT) && $(STAMP) $(CLOCK)/gds $(CLOCK_GDS) $(CLOCK)/gds/gds.log \
	  $(CLOCK_DB) flow/gds.py $(SRAM_LEFS) $(SRAM_GDS) -- \
	  klayout -zz -rd def_file=$(CLOCK_REPAIR)/$(TOP).def -rd gds_file=$(CLOCK_GDS) -rd top_name=$(TOP) \
	  -rd sram_lefs="$(SRAM_LEFS)" -rd sram_gds="$(SRAM_GDS)" -r flow/gds.py

# the project's own checks on the ECO's database, as for 1.1, with the release's own clock targets
CLOCK_CHECKS := $(CLOCK)/checks
CLOCK_SIGNOFF_OUT ?= $(ROOT)/build/signoff/conch_demod-clock
.PHONY: clock_checks clock_views clock_check_views clock_signoff clock_tables
clock_checks: clock_gds
	@mkdir -p $(CLOCK_CHECKS)
	@cd $(ROOT); failed=0; \
	  for step in scan_chains scan_shift fourstate clocks_ss clocks_tt clocks_ff targets area views; do \
	    case $$step in \
	      scan_chains) $(MAKE) -s -f flow/Makefile check_scan DB=$(CLOCK_DB) REPORT=$(CLOCK_CHECKS)/scan_chains.txt ;; \
	      scan_shift) tests/scan/run.sh $(CLOCK_REPAIR)/$(TOP).v $(LOCK_ECO)/scan_chains.txt $(CLOCK_CHECKS)/scan_shift ;; \
	      fourstate) $(LOCK_SRC)/tests/fourstate/run.sh $(CLOCK_CHECKS)/fourstate ;; \
	      clocks_*) corner=$${step#clocks_}; \
	        env DB=$(CLOCK_DB) CORNER=$$corner REPORT=$(CLOCK_CHECKS)/$$step.txt SDC=$(SDC) SRAM_LIBS="$(SRAM_LIBS)" \
	          SPEF=$$(ls $(CLOCK_SIGNOFF_OUT)/parasitics/*$$corner*.spef 2>/dev/null | head -1) \
	          $(OPENROAD) -no_init -no_splash -exit flow/check_clocks.tcl > $(CLOCK_CHECKS)/$$step.log 2>&1; \
	        status=$$?; cat $(CLOCK_CHECKS)/$$step.txt 2>/dev/null || tail -3 $(CLOCK_CHECKS)/$$step.log; test $$status -eq 0 ;; \
	      targets) python3 eco/clock/check_targets.py $(CLOCK_CHECKS)/clocks_ss.txt $(CLOCK_CHECKS)/clocks_tt.txt $(CLOCK_CHECKS)/clocks_ff.txt ;; \
	      area) env FLOORPLAN_DB=$(FLOORPLAN_DB) DB=$(CLOCK_DB) REPORT=$(CLOCK_CHECKS)/area.txt \
	          $(OPENROAD) -no_init -no_splash -exit flow/check_area.tcl > $(CLOCK_CHECKS)/area.log 2>&1; \
	        status=$$?; cat $(CLOCK_CHECKS)/area.txt 2>/dev/null || tail -3 $(CLOCK_CHECKS)/area.log; test $$status -eq 0 ;; \
	      views) $(MAKE) -s -f flow/Makefile -f eco/lock/lock.mk -f eco/clock/clock.mk clock_check_views BUILD=$(BUILD) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) ;; \
	    esac; \
	    if [ $$? -eq 0 ]; then echo "clock check $$step: pass"; else echo "clock check $$step: FAIL"; failed=$$((failed + 1)); fi; \
	  done; echo "clock project checks: $$failed failed"; test $$failed -eq 0

# hand-off views of 1.2, made and read back as 1.1's
CLOCK_VIEWS := $(CLOCK)/views
clock_views: clock_gds
	@mkdir -p $(CLOCK_VIEWS)
	@cd $(ROOT) && $(STAMP) $(CLOCK_VIEWS) $(CLOCK_VIEWS)/$(TOP).lef $(CLOCK_VIEWS)/views.log \
	  $(CLOCK_DB) $(CLOCK_GDS) $(SDC) $(SHIFT_SDC) flow/views.tcl $(SETTINGS) -- \
	  sh -c 'env STAGE_DIR=$(CLOCK_VIEWS) ROUTED_DB=$(CLOCK_DB) \
	      $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/views.tcl && \
	    cp $(CLOCK_GDS) $(CLOCK_VIEWS)/$(TOP).gds && \
	    cp $(SDC) $(CLOCK_VIEWS)/$(TOP)_func.sdc && cp $(SHIFT_SDC) $(CLOCK_VIEWS)/$(TOP)_shift.sdc'
	@cd $(ROOT) && $(STAMP) $(CLOCK_VIEWS)/spef $(CLOCK_VIEWS)/spef/$(TOP)_ff_n40C_1v95.spef $(CLOCK_VIEWS)/spef/extract.log \
	  $(CLOCK_DB) flow/views_extract.tcl $(SETTINGS) flow/backend.tcl -- \
	  env STAGE_DIR=$(CLOCK_VIEWS)/spef ROUTED_DB=$(CLOCK_DB) THREADS=$(THREADS) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/views_extract.tcl
	@cd $(ROOT) && $(STAMP) $(CLOCK_VIEWS)/liberty $(CLOCK_VIEWS)/liberty/$(TOP)_ff_n40C_1v95.lib $(CLOCK_VIEWS)/liberty/timing.log \
	  $(CLOCK_DB) $(foreach corner,$(VIEW_CORNERS),$(CLOCK_VIEWS)/spef/$(TOP)_$(corner).spef) $(SDC) flow/views_timing.tcl \
	  $(SETTINGS) $(VIEW_CELL_LIBS) $(SRAM_LIBS) -- \
	  sh -c 'for corner in $(VIEW_CORNERS); do \
	      env STAGE_DIR=$(CLOCK_VIEWS)/liberty ROUTED_DB=$(CLOCK_DB) CORNER=$$corner SDC=$(SDC) SRAM_LIBS="$(SRAM_LIBS)" \
	        SPEF=$(CLOCK_VIEWS)/spef/$(TOP)_$$corner.spef THREADS=$(THREADS) \
	        $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/views_timing.tcl || exit 1; \
	    done'

clock_check_views: clock_views
	@cd $(ROOT) && $(PYTHON_EXE) flow/check_views.py --top $(TOP) --views $(CLOCK_VIEWS) --def $(CLOCK_REPAIR)/$(TOP).def \
	  --corners $(VIEW_CORNERS) --sdc func=$(SDC) shift=$(SHIFT_SDC) --sram-gds $(SRAM_GDS)

# sign-off of 1.2 with the locked limits, then its project checks
clock_signoff: clock_gds
	@cd $(ROOT) && signoff run signoff/conch_demod_clock.toml -j $(SIGNOFF_CORES) --out $(CLOCK_SIGNOFF_OUT) --record; status=$$?; \
	  $(MAKE) -s -f flow/Makefile -f eco/lock/lock.mk -f eco/clock/clock.mk clock_checks; checks=$$?; \
	  echo "clock signoff exit $$status, clock project checks exit $$checks"; test $$status -eq 0 -a $$checks -eq 0

# the clock and power tables of doc/eco_clock.rst, before and after, on each sign-off's parasitics
LOCK_SIGNOFF_OUT ?= $(ROOT)/build/signoff/conch_demod-lock
clock_tables:
	@mkdir -p $(CLOCK)/tables
	@cd $(ROOT) && for release in lock clock; do \
	    if [ $$release = lock ]; then db=$(LOCK_DB); out=$(LOCK_SIGNOFF_OUT); else db=$(CLOCK_DB); out=$(CLOCK_SIGNOFF_OUT); fi; \
	    for corner in ss tt ff; do \
	      spef=$$(ls $$out/parasitics/*$$corner*.spef 2>/dev/null | head -1); \
	      test -n "$$spef" || { echo "clock_tables: no $$corner SPEF in $$out/parasitics" >&2; exit 1; }; \
	      env DB=$$db CORNER=$$corner SPEF=$$spef SDC=$(SDC) SRAM_LIBS="$(SRAM_LIBS)" REPORT=$(CLOCK)/tables/$${release}_$$corner.tsv \
	        $(OPENROAD) -no_init -no_splash -exit eco/clock/measure_clock.tcl > $(CLOCK)/tables/$${release}_$$corner.log 2>&1 \
	        || { tail -3 $(CLOCK)/tables/$${release}_$$corner.log; exit 1; }; \
	    done; \
	    env DB=$$db SPEF=$$(ls $$out/parasitics/*tt*.spef | head -1) PORTS=$$out/power/ports.sdc ACTIVITY=$$out/activity/activity.tcl \
	      SRAM_LIBS="$(SRAM_LIBS)" REPORT=$(CLOCK)/tables/$${release}_power.tsv \
	      $(OPENROAD) -no_init -no_splash -exit eco/clock/measure_power.tcl > $(CLOCK)/tables/$${release}_power.log 2>&1 \
	      || { tail -3 $(CLOCK)/tables/$${release}_power.log; exit 1; }; \
	  done; python3 eco/clock/tables.py $(CLOCK)/tables

# the figures that doc/integration.rst quotes for 1.2, as for 1.1, from the ECO's final database
# with the parasitics that its sign-off extracted
.PHONY: clock_integration_report
clock_integration_report:
	@mkdir -p $(CLOCK)/reports
	@cd $(ROOT); for run in $(INTEGRATION_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; \
	    spef=$$(ls $(CLOCK_SIGNOFF_OUT)/parasitics/*$$corner*.spef 2>/dev/null | head -1); \
	    if [ -z "$$spef" ]; then echo "clock integration $$run: no $$corner SPEF in $(CLOCK_SIGNOFF_OUT)/parasitics" >&2; exit 1; fi; \
	    if [ $$mode = shift ]; then sdc=$(SHIFT_SDC); else sdc=$(SDC); fi; \
	    report=$(CLOCK)/reports/integration_$$run.txt; \
	    env DB=$(CLOCK_DB) CORNER=$$corner MODE=$$mode SDC=$$sdc SPEF=$$spef SRAM_LIBS="$(SRAM_LIBS)" REPORT=$$report \
	      $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/report_integration.tcl > $${report%.txt}.log 2>&1 \
	      || { tail -3 $${report%.txt}.log; echo "clock integration $$run: FAIL" >&2; exit 1; }; \
	    echo "clock integration $$run: $$report"; \
	  done
