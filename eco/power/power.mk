# Conch-DEMOD release 1.3, data-path power recovery, as an ECO on release 1.2's routed database.
# Included by the root Makefile after flow/Makefile, eco/lock/lock.mk and eco/clock/clock.mk. The
# function is 1.1's, so the sources are 1.1's patched copy in build/lock/src.
POWER := $(BUILD)/power
POWER_RELEASED := $(POWER)/released
POWER_PLAN := $(POWER)/plan
POWER_ECO := $(POWER)/eco
POWER_ROUTED := $(POWER_ECO)/$(TOP).odb
POWER_REPAIR := $(POWER)/repair
POWER_DB := $(POWER_REPAIR)/$(TOP).odb
POWER_FIX := $(POWER)/fix
POWER_GDS := $(POWER)/gds/$(TOP).gds
POWER_SIGNOFF_OUT ?= $(ROOT)/build/signoff/conch_demod-power
CLOCK_SIGNOFF_OUT ?= $(ROOT)/build/signoff/conch_demod-clock

.PHONY: power_extract power_plan power_eco power_repair power_fix power_gds

# 1.2's routed database, extracted for the plan
power_extract: clock_gds
	@mkdir -p $(POWER_RELEASED)
	@cd $(ROOT) && $(STAMP) $(POWER_RELEASED) $(POWER_RELEASED)/ff.spef $(POWER_RELEASED)/extract.log \
	  $(CLOCK_DB) eco/clock/extract.tcl $(SETTINGS) flow/backend.tcl -- \
	  env STAGE_DIR=$(POWER_RELEASED) ROUTED_DB=$(CLOCK_DB) $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit eco/clock/extract.tcl

# the plan: a smaller size for each data cell that its slack, slew and neighbours' hold allow,
# timed in both modes
power_plan: power_extract
	@mkdir -p $(POWER_PLAN)
	@cd $(ROOT) && $(STAMP) $(POWER_PLAN) $(POWER_PLAN)/plan.txt $(POWER_PLAN)/plan.log \
	  $(CLOCK_DB) $(POWER_RELEASED)/ss.spef $(POWER_RELEASED)/ff.spef $(SDC) $(SHIFT_SDC) \
	  eco/power/plan.sh eco/power/plan.tcl eco/power/measure_timing.tcl eco/power/check_plan.py \
	  $(SETTINGS) $(SRAM_LIBS) $(CELL_LIBS) -- \
	  env SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) SRAM_LIBS="$(SRAM_LIBS)" OPENROAD=$(OPENROAD) \
	  eco/power/plan.sh $(CLOCK_DB) $(POWER_RELEASED) $(POWER_PLAN)

# the plan carried out, the nets of the resized cells routed again in sessions of their own
power_eco: power_plan
	@mkdir -p $(POWER_ECO)
	@cd $(ROOT) && $(STAMP) $(POWER_ECO) $(POWER_ROUTED) $(POWER_ECO)/eco.log \
	  $(CLOCK_DB) $(POWER_RELEASED)/ss.spef $(POWER_RELEASED)/ff.spef $(POWER_PLAN)/plan.txt $(SDC) \
	  eco/power/power_eco.tcl $(CLOCK_ROUTE) flow/eco_common.tcl flow/antenna_nets.tcl $(SETTINGS) flow/backend.tcl \
	  $(SRAM_LIBS) $(CELL_LIBS) -- \
	  sh -c 'rm -f $(POWER_ECO)/blocked.txt && \
	    env STAGE_DIR=$(POWER_ECO) ROUTED_DB=$(CLOCK_DB) SPEF_SS=$(POWER_RELEASED)/ss.spef SPEF_FF=$(POWER_RELEASED)/ff.spef \
	    SDC=$(SDC) SRAM_LIBS="$(SRAM_LIBS)" THREADS=$(ROUTE_THREADS) PLAN=$(POWER_PLAN)/plan.txt QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit eco/power/power_eco.tcl || exit 1; \
	  for session in 1 2 3 4; do \
	    env STAGE_DIR=$(POWER_ECO) PRE_ROUTE_DB=$(POWER_ECO)/pre_route.odb BLOCKED=$(POWER_ECO)/blocked.txt \
	      THREADS=$(ROUTE_THREADS) QT_QPA_PLATFORM=offscreen \
	      $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit $(CLOCK_ROUTE); status=$$?; \
	    echo "power route session $$session: exit $$status"; \
	    [ $$status -eq 3 ] || exit $$status; \
	  done; exit 1'

# hold and setup repair on the ECO's own extraction, as release 1.2's repair makes it. Where it
# adds and reverts nothing, the ECO's routed database stands, with no second route.
power_repair: power_eco
	@mkdir -p $(POWER_REPAIR)/extracted
	@cd $(ROOT) && $(STAMP) $(POWER_REPAIR) $(POWER_DB) $(POWER_REPAIR)/repair.log \
	  $(POWER_ROUTED) $(SDC) eco/clock/clock_repair.tcl $(CLOCK_ROUTE) flow/extract.tcl \
	  flow/eco_common.tcl flow/antenna_nets.tcl $(SETTINGS) flow/backend.tcl $(SRAM_LIBS) $(CELL_LIBS) -- \
	  sh -c 'rm -f $(POWER_REPAIR)/blocked.txt && \
	    env STAGE_DIR=$(POWER_REPAIR)/extracted ROUTED_DB=$(POWER_ROUTED) \
	    $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/extract.tcl || exit 1; \
	    env STAGE_DIR=$(POWER_REPAIR) ROUTED_DB=$(POWER_ROUTED) SPEF_SS=$(POWER_REPAIR)/extracted/ss.spef \
	    SPEF_FF=$(POWER_REPAIR)/extracted/ff.spef SDC=$(SDC) SRAM_LIBS="$(SRAM_LIBS)" THREADS=$(ROUTE_THREADS) \
	    QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit eco/clock/clock_repair.tcl || exit 1; \
	  if [ ! -s $(POWER_REPAIR)/new_cells.txt ] && ! grep -q " back from " $(POWER_REPAIR)/repair.log; then \
	    echo "power repair: nothing to repair, the ECO database stands"; \
	    for suffix in odb def v; do cp $(POWER_ECO)/$(TOP).$$suffix $(POWER_REPAIR)/$(TOP).$$suffix || exit 1; done; exit 0; \
	  fi; \
	  for session in 1 2 3 4; do \
	    env STAGE_DIR=$(POWER_REPAIR) PRE_ROUTE_DB=$(POWER_REPAIR)/pre_route.odb BLOCKED=$(POWER_REPAIR)/blocked.txt \
	      THREADS=$(ROUTE_THREADS) QT_QPA_PLATFORM=offscreen \
	      $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit $(CLOCK_ROUTE); status=$$?; \
	    echo "power repair route session $$session: exit $$status"; \
	    [ $$status -eq 3 ] || exit $$status; \
	  done; exit 1'

# The last slew misses on the routed wires: the drivers of slow rerouted nets back at their
# released size or one size up. Not yet in the chain to the GDS, since its first try stopped in
# legalization (runs/power-record-1.rst).
power_fix: power_repair
	@mkdir -p $(POWER_FIX)/extracted
	@cd $(ROOT) && $(STAMP) $(POWER_FIX) $(POWER_FIX)/$(TOP).odb $(POWER_FIX)/fix.log \
	  $(POWER_DB) $(POWER_PLAN)/plan.txt $(SDC) eco/power/power_fix.tcl $(CLOCK_ROUTE) flow/extract.tcl \
	  flow/eco_common.tcl flow/antenna_nets.tcl $(SETTINGS) flow/backend.tcl $(SRAM_LIBS) $(CELL_LIBS) -- \
	  sh -c 'rm -f $(POWER_FIX)/blocked.txt && \
	    env STAGE_DIR=$(POWER_FIX)/extracted ROUTED_DB=$(POWER_DB) \
	    $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/extract.tcl || exit 1; \
	    env STAGE_DIR=$(POWER_FIX) ROUTED_DB=$(POWER_DB) SPEF_SS=$(POWER_FIX)/extracted/ss.spef \
	    SPEF_FF=$(POWER_FIX)/extracted/ff.spef SDC=$(SDC) SRAM_LIBS="$(SRAM_LIBS)" THREADS=$(ROUTE_THREADS) \
	    PLAN=$(POWER_PLAN)/plan.txt QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit eco/power/power_fix.tcl || exit 1; \
	  for session in 1 2 3 4; do \
	    env STAGE_DIR=$(POWER_FIX) PRE_ROUTE_DB=$(POWER_FIX)/pre_route.odb BLOCKED=$(POWER_FIX)/blocked.txt \
	      THREADS=$(ROUTE_THREADS) QT_QPA_PLATFORM=offscreen \
	      $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit $(CLOCK_ROUTE); status=$$?; \
	    echo "power fix route session $$session: exit $$status"; \
	    [ $$status -eq 3 ] || exit $$status; \
	  done; exit 1'

power_gds: power_repair
	@mkdir -p $(POWER)/gds
	@cd $(ROOT) && $(STAMP) $(POWER)/gds $(POWER_GDS) $(POWER)/gds/gds.log \
	  $(POWER_DB) flow/gds.py $(SRAM_LEFS) $(SRAM_GDS) -- \
	  klayout -zz -rd def_file=$(POWER_REPAIR)/$(TOP).def -rd gds_file=$(POWER_GDS) -rd top_name=$(TOP) \
	  -rd sram_lefs="$(SRAM_LEFS)" -rd sram_gds="$(SRAM_GDS)" -r flow/gds.py

# the project's own checks on the ECO's database, as for 1.2, with the release's own targets
POWER_CHECKS := $(POWER)/checks
.PHONY: power_checks power_views power_check_views power_signoff power_measure power_tables
power_checks: power_gds
	@mkdir -p $(POWER_CHECKS)
	@cd $(ROOT); failed=0; \
	  for step in scan_chains scan_shift fourstate clocks_ss clocks_tt clocks_ff slews clock_targets targets area views; do \
	    case $$step in \
	      scan_chains) $(MAKE) -s -f flow/Makefile check_scan DB=$(POWER_DB) REPORT=$(POWER_CHECKS)/scan_chains.txt ;; \
	      scan_shift) tests/scan/run.sh $(POWER_REPAIR)/$(TOP).v $(LOCK_ECO)/scan_chains.txt $(POWER_CHECKS)/scan_shift ;; \
	      fourstate) $(LOCK_SRC)/tests/fourstate/run.sh $(POWER_CHECKS)/fourstate ;; \
	      clocks_*) corner=$${step#clocks_}; \
	        env DB=$(POWER_DB) CORNER=$$corner REPORT=$(POWER_CHECKS)/$$step.txt SDC=$(SDC) SRAM_LIBS="$(SRAM_LIBS)" \
	          SPEF=$$(ls $(POWER_SIGNOFF_OUT)/parasitics/*$$corner*.spef 2>/dev/null | head -1) \
	          $(OPENROAD) -no_init -no_splash -exit flow/check_clocks.tcl > $(POWER_CHECKS)/$$step.log 2>&1; \
	        status=$$?; cat $(POWER_CHECKS)/$$step.txt 2>/dev/null || tail -3 $(POWER_CHECKS)/$$step.log; test $$status -eq 0 ;; \
	      slews) for mode in func shift; do \
	          if [ $$mode = shift ]; then sdc=$(SHIFT_SDC); else sdc=$(SDC); fi; \
	          env DB=$(POWER_DB) CORNER=ss SDC=$$sdc SRAM_LIBS="$(SRAM_LIBS)" REPORT=$(POWER_CHECKS)/slews_$$mode.tsv \
	            SPEF=$$(ls $(POWER_SIGNOFF_OUT)/parasitics/*ss*.spef 2>/dev/null | head -1) \
	            $(OPENROAD) -no_init -no_splash -exit eco/power/measure_timing.tcl > $(POWER_CHECKS)/slews_$$mode.log 2>&1 \
	            || { tail -3 $(POWER_CHECKS)/slews_$$mode.log; exit 1; }; \
	        done ;; \
	      clock_targets) python3 eco/clock/check_targets.py $(POWER_CHECKS)/clocks_ss.txt $(POWER_CHECKS)/clocks_tt.txt $(POWER_CHECKS)/clocks_ff.txt ;; \
	      targets) python3 eco/power/check_targets.py --report $(POWER_SIGNOFF_OUT)/report.json \
	          --clocks $(POWER_CHECKS)/clocks_ss.txt $(POWER_CHECKS)/clocks_tt.txt $(POWER_CHECKS)/clocks_ff.txt \
	          --reference runs/excerpts/clock-record-1-clocks-ss.txt runs/excerpts/clock-record-1-clocks-tt.txt runs/excerpts/clock-record-1-clocks-ff.txt \
	          --plan $(POWER_PLAN)/plan.txt --slews $(POWER_CHECKS)/slews_func.tsv $(POWER_CHECKS)/slews_shift.tsv ;; \
	      area) env FLOORPLAN_DB=$(FLOORPLAN_DB) DB=$(POWER_DB) REPORT=$(POWER_CHECKS)/area.txt \
	          $(OPENROAD) -no_init -no_splash -exit flow/check_area.tcl > $(POWER_CHECKS)/area.log 2>&1; \
	        status=$$?; cat $(POWER_CHECKS)/area.txt 2>/dev/null || tail -3 $(POWER_CHECKS)/area.log; test $$status -eq 0 ;; \
	      views) $(MAKE) -s -f flow/Makefile -f eco/lock/lock.mk -f eco/clock/clock.mk -f eco/power/power.mk power_check_views \
	          BUILD=$(BUILD) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) ;; \
	    esac; \
	    if [ $$? -eq 0 ]; then echo "power check $$step: pass"; else echo "power check $$step: FAIL"; failed=$$((failed + 1)); fi; \
	  done; echo "power project checks: $$failed failed"; test $$failed -eq 0

# hand-off views of 1.3, made and read back as 1.2's, one Liberty session a corner
POWER_VIEWS := $(POWER)/views
power_views: power_gds
	@mkdir -p $(POWER_VIEWS)
	@cd $(ROOT) && $(STAMP) $(POWER_VIEWS) $(POWER_VIEWS)/$(TOP).lef $(POWER_VIEWS)/views.log \
	  $(POWER_DB) $(POWER_GDS) $(SDC) $(SHIFT_SDC) flow/views.tcl $(SETTINGS) -- \
	  sh -c 'env STAGE_DIR=$(POWER_VIEWS) ROUTED_DB=$(POWER_DB) \
	      $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/views.tcl && \
	    cp $(POWER_GDS) $(POWER_VIEWS)/$(TOP).gds && \
	    cp $(SDC) $(POWER_VIEWS)/$(TOP)_func.sdc && cp $(SHIFT_SDC) $(POWER_VIEWS)/$(TOP)_shift.sdc'
	@cd $(ROOT) && $(STAMP) $(POWER_VIEWS)/spef $(POWER_VIEWS)/spef/$(TOP)_ff_n40C_1v95.spef $(POWER_VIEWS)/spef/extract.log \
	  $(POWER_DB) flow/views_extract.tcl $(SETTINGS) flow/backend.tcl -- \
	  env STAGE_DIR=$(POWER_VIEWS)/spef ROUTED_DB=$(POWER_DB) THREADS=$(THREADS) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/views_extract.tcl
	@cd $(ROOT) && $(STAMP) $(POWER_VIEWS)/liberty $(POWER_VIEWS)/liberty/$(TOP)_ff_n40C_1v95.lib $(POWER_VIEWS)/liberty/timing.log \
	  $(POWER_DB) $(foreach corner,$(VIEW_CORNERS),$(POWER_VIEWS)/spef/$(TOP)_$(corner).spef) $(SDC) flow/views_timing.tcl \
	  $(SETTINGS) $(VIEW_CELL_LIBS) $(SRAM_LIBS) -- \
	  sh -c 'for corner in $(VIEW_CORNERS); do \
	      env STAGE_DIR=$(POWER_VIEWS)/liberty ROUTED_DB=$(POWER_DB) CORNER=$$corner SDC=$(SDC) SRAM_LIBS="$(SRAM_LIBS)" \
	        SPEF=$(POWER_VIEWS)/spef/$(TOP)_$$corner.spef THREADS=$(THREADS) \
	        $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/views_timing.tcl || exit 1; \
	    done'

power_check_views: power_views
	@cd $(ROOT) && $(PYTHON_EXE) flow/check_views.py --top $(TOP) --views $(POWER_VIEWS) --def $(POWER_REPAIR)/$(TOP).def \
	  --corners $(VIEW_CORNERS) --sdc func=$(SDC) shift=$(SHIFT_SDC) --sram-gds $(SRAM_GDS)

# sign-off of 1.3 with the locked limits, then its project checks
power_signoff: power_gds
	@cd $(ROOT) && signoff run signoff/conch_demod_power.toml -j $(SIGNOFF_CORES) --out $(POWER_SIGNOFF_OUT) --record; status=$$?; \
	  $(MAKE) -s -f flow/Makefile -f eco/lock/lock.mk -f eco/clock/clock.mk -f eco/power/power.mk power_checks; checks=$$?; \
	  echo "power signoff exit $$status, power project checks exit $$checks"; test $$status -eq 0 -a $$checks -eq 0

# power and timing of every cell of a release, on its sign-off's parasitics, activity and SRAM views
# (1.2 before the ECO, with the plan's sizes put in as the prediction, and 1.3 after it)
MEASURE_ENV = SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) SRAM_LIBS="$(SRAM_LIBS)" OPENROAD=$(OPENROAD)
power_measure:
	@cd $(ROOT) && env $(MEASURE_ENV) eco/power/measure.sh $(CLOCK_DB) $(CLOCK_SIGNOFF_OUT) $(POWER)/measure/released
	@cd $(ROOT) && python3 eco/power/tables.py --measure $(POWER)/measure/released --netlist $(NETLIST) \
	  --report $(CLOCK_SIGNOFF_OUT)/report.json --run "release 1.2, clock record 1" --out doc/eco_power_measure.rst

power_tables:
	@test -f $(POWER_PLAN)/plan.txt || { echo "power_tables: no plan in $(POWER_PLAN)" >&2; exit 1; }
	@cd $(ROOT) && env $(MEASURE_ENV) EDITS=$(POWER_PLAN)/plan.txt \
	  eco/power/measure.sh $(CLOCK_DB) $(CLOCK_SIGNOFF_OUT) $(POWER)/measure/predicted
	@cd $(ROOT) && env $(MEASURE_ENV) eco/power/measure.sh $(POWER_DB) $(POWER_SIGNOFF_OUT) $(POWER)/measure/final
	@cd $(ROOT) && python3 eco/power/tables.py --measure $(POWER)/measure/released --predicted $(POWER)/measure/predicted \
	  --final $(POWER)/measure/final --netlist $(NETLIST) --report $(CLOCK_SIGNOFF_OUT)/report.json \
	  --final-report $(POWER_SIGNOFF_OUT)/report.json --run "release 1.2, clock record 1" --out doc/eco_power_tables.rst

# the figures that doc/integration.rst quotes for 1.3, as for 1.2
.PHONY: power_integration_report
power_integration_report:
	@mkdir -p $(POWER)/reports
	@cd $(ROOT); for run in $(INTEGRATION_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; \
	    spef=$$(ls $(POWER_SIGNOFF_OUT)/parasitics/*$$corner*.spef 2>/dev/null | head -1); \
	    if [ -z "$$spef" ]; then echo "power integration $$run: no $$corner SPEF in $(POWER_SIGNOFF_OUT)/parasitics" >&2; exit 1; fi; \
	    if [ $$mode = shift ]; then sdc=$(SHIFT_SDC); else sdc=$(SDC); fi; \
	    report=$(POWER)/reports/integration_$$run.txt; \
	    env DB=$(POWER_DB) CORNER=$$corner MODE=$$mode SDC=$$sdc SPEF=$$spef SRAM_LIBS="$(SRAM_LIBS)" REPORT=$$report \
	      $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/report_integration.tcl > $${report%.txt}.log 2>&1 \
	      || { tail -3 $${report%.txt}.log; echo "power integration $$run: FAIL" >&2; exit 1; }; \
	    echo "power integration $$run: $$report"; \
	  done

# the picture of 1.3 in runs/
.PHONY: power_pictures
power_pictures:
	@cd $(ROOT) && env DB=$(POWER_DB) OUT=$(POWER)/pictures QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit eco/power/pictures.tcl > $(POWER)/pictures.log 2>&1 \
	  && cp $(POWER)/pictures/power-routed.png runs/power-routed.png
