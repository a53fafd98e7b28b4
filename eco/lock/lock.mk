# Conch-DEMOD release 1.1, the carrier lock indicator, as an ECO on release 1.0.1's routed database.
# Included by the root Makefile after flow/Makefile. The patches in eco/lock apply, in the order of
# their numbers, to a copy of the frozen sources in build/lock/src.
LOCK := $(BUILD)/lock
LOCK_SRC := $(LOCK)/src
LOCK_PATCHES := $(sort $(wildcard $(ROOT)/eco/lock/*.patch))
LOCK_TREE := rtl tb model tests doc design.json

.PHONY: lock_src
lock_src:
	@rm -rf $(LOCK_SRC) && mkdir -p $(LOCK_SRC)
	@cd $(ROOT) && cp -r $(LOCK_TREE) $(LOCK_SRC)/ && rm -rf $(LOCK_SRC)/model/__pycache__
	@for patch in $(LOCK_PATCHES); do \
	  echo "lock_src: $$(basename $$patch)"; \
	  patch -s -p1 -d $(LOCK_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@cd $(LOCK_SRC) && CASE_DIR=tests/cases python3 model/gen_cases.py > $(LOCK)/gen_cases.log
	@python3 $(ROOT)/eco/lock/design_json.py $(LOCK_SRC)/design.json build/lock/src > $(LOCK)/design.json
	@echo "lock_src: $(LOCK_SRC), $(LOCK)/design.json"

LOCK_RTL_FILES := python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LOCK)/design.json
LOCK_REFERENCE := $(LOCK)/synth/$(TOP).v
LOCK_PATCH := $(LOCK)/patch/cells.txt
LOCK_RELEASED := $(LOCK)/released
LOCK_ECO := $(LOCK)/eco
LOCK_ROUTED := $(LOCK_ECO)/$(TOP).odb
LOCK_REPAIR := $(LOCK)/repair
LOCK_DB := $(LOCK_REPAIR)/$(TOP).odb
LOCK_GDS := $(LOCK)/gds/$(TOP).gds

# the patched RTL with the released synthesis, which equivalence holds the ECO to
.PHONY: lock_synth lock_patch lock_extract lock_eco lock_repair lock_gds
lock_synth: lib lock_src
	@mkdir -p $(LOCK)/synth
	@cd $(ROOT) && files="$$($(LOCK_RTL_FILES))" && test -n "$$files" && \
	  $(STAMP) $(LOCK)/synth $(LOCK_REFERENCE) $(LOCK)/synth/synth.log \
	  $$files flow/synth.tcl $(SETTINGS) $(SRAM_LIBS) $(CELL_LIBS) -- \
	  env STAGE_DIR=$(LOCK)/synth RTL_FILES="$$files" SRAM_LIBS="$(SRAM_LIBS)" \
	  $(YOSYS) -c flow/synth.tcl

# the new logic alone, as cells for the ECO script
lock_patch: lock_synth
	@mkdir -p $(LOCK)/patch
	@cd $(ROOT) && $(STAMP) $(LOCK)/patch $(LOCK_PATCH) $(LOCK)/patch/patch.log \
	  $(LOCK_REFERENCE) $(LOCK_SRC)/rtl/carrier_lock.sv eco/lock/lock_patch.sv eco/lock/patch_synth.tcl \
	  eco/lock/patch_cells.py eco/lock/lock_thr_reset.py $(SETTINGS) -- \
	  sh -c 'env STAGE_DIR=$(LOCK)/patch LOCK_RTL=$(LOCK_SRC)/rtl/carrier_lock.sv \
	    LOCK_THR_RESET=$$(python3 eco/lock/lock_thr_reset.py $(LOCK_REFERENCE)) $(YOSYS) -c eco/lock/patch_synth.tcl && \
	    python3 eco/lock/patch_cells.py $(LOCK)/patch/lock_patch.json > $(LOCK_PATCH)'

# 1.0.1's routed database, extracted for the ECO's repair
lock_extract: trim
	@mkdir -p $(LOCK_RELEASED)
	@cd $(ROOT) && $(STAMP) $(LOCK_RELEASED) $(LOCK_RELEASED)/ff.spef $(LOCK_RELEASED)/extract.log \
	  $(TRIM_DB) flow/extract.tcl $(SETTINGS) flow/backend.tcl -- \
	  env STAGE_DIR=$(LOCK_RELEASED) ROUTED_DB=$(TRIM_DB) $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/extract.tcl

lock_eco: lock_patch lock_extract
	@mkdir -p $(LOCK_ECO)
	@cd $(ROOT) && $(STAMP) $(LOCK_ECO) $(LOCK_ROUTED) $(LOCK_ECO)/eco.log \
	  $(TRIM_DB) $(LOCK_RELEASED)/ss.spef $(LOCK_RELEASED)/ff.spef $(LOCK_PATCH) $(LOCK_REFERENCE) $(BUILD)/place/scan_chains.txt \
	  $(SDC) eco/lock/lock_eco.tcl eco/lock/lock_route.tcl signoff/conch_demod_lock.toml flow/eco_common.tcl flow/antenna_nets.tcl $(SETTINGS) flow/backend.tcl \
	  $(SRAM_LIBS) $(CELL_LIBS) -- \
	  sh -c 'rm -f $(LOCK_ECO)/blocked.txt && \
	    env STAGE_DIR=$(LOCK_ECO) ROUTED_DB=$(TRIM_DB) SPEF_SS=$(LOCK_RELEASED)/ss.spef SPEF_FF=$(LOCK_RELEASED)/ff.spef \
	    SDC=$(SDC) SRAM_LIBS="$(SRAM_LIBS)" THREADS=$(ROUTE_THREADS) PATCH_CELLS=$(LOCK_PATCH) REFERENCE=$(LOCK_REFERENCE) \
	    CHAINS_IN=$(BUILD)/place/scan_chains.txt CHAINS_OUT=$(LOCK_ECO)/scan_chains.txt QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit eco/lock/lock_eco.tcl || exit 1; \
	  for session in 1 2 3 4; do \
	    env STAGE_DIR=$(LOCK_ECO) PRE_ROUTE_DB=$(LOCK_ECO)/pre_route.odb BLOCKED=$(LOCK_ECO)/blocked.txt \
	      THREADS=$(ROUTE_THREADS) QT_QPA_PLATFORM=offscreen \
	      $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit eco/lock/lock_route.tcl; status=$$?; \
	    echo "lock route session $$session: exit $$status"; \
	    [ $$status -eq 3 ] || exit $$status; \
	  done; exit 1'

# the patch's nets repaired on the routed database's own extraction, and routed again
lock_repair: lock_eco
	@mkdir -p $(LOCK_REPAIR)/extracted
	@cd $(ROOT) && $(STAMP) $(LOCK_REPAIR) $(LOCK_DB) $(LOCK_REPAIR)/repair.log \
	  $(LOCK_ROUTED) $(LOCK_ECO)/new_cells.txt $(SDC) eco/lock/lock_repair.tcl eco/lock/lock_route.tcl flow/extract.tcl \
	  flow/eco_common.tcl flow/antenna_nets.tcl $(SETTINGS) flow/backend.tcl $(SRAM_LIBS) $(CELL_LIBS) -- \
	  sh -c 'rm -f $(LOCK_REPAIR)/blocked.txt && \
	    env STAGE_DIR=$(LOCK_REPAIR)/extracted ROUTED_DB=$(LOCK_ROUTED) \
	    $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/extract.tcl || exit 1; \
	    env STAGE_DIR=$(LOCK_REPAIR) ROUTED_DB=$(LOCK_ROUTED) SPEF_SS=$(LOCK_REPAIR)/extracted/ss.spef \
	    SPEF_FF=$(LOCK_REPAIR)/extracted/ff.spef SDC=$(SDC) SRAM_LIBS="$(SRAM_LIBS)" THREADS=$(ROUTE_THREADS) \
	    NEW_CELLS_IN=$(LOCK_ECO)/new_cells.txt NEW_CELLS_OUT=$(LOCK_REPAIR)/new_cells.txt QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit eco/lock/lock_repair.tcl || exit 1; \
	  for session in 1 2 3 4; do \
	    env STAGE_DIR=$(LOCK_REPAIR) PRE_ROUTE_DB=$(LOCK_REPAIR)/pre_route.odb BLOCKED=$(LOCK_REPAIR)/blocked.txt \
	      THREADS=$(ROUTE_THREADS) QT_QPA_PLATFORM=offscreen \
	      $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit eco/lock/lock_route.tcl; status=$$?; \
	    echo "lock repair route session $$session: exit $$status"; \
	    [ $$status -eq 3 ] || exit $$status; \
	  done; exit 1'

lock_gds: lock_repair
	@mkdir -p $(LOCK)/gds
	@cd $(ROOT) && $(STAMP) $(LOCK)/gds $(LOCK_GDS) $(LOCK)/gds/gds.log \
	  $(LOCK_DB) flow/gds.py $(SRAM_LEFS) $(SRAM_GDS) -- \
	  klayout -zz -rd def_file=$(LOCK_REPAIR)/$(TOP).def -rd gds_file=$(LOCK_GDS) -rd top_name=$(TOP) \
	  -rd sram_lefs="$(SRAM_LEFS)" -rd sram_gds="$(SRAM_GDS)" -r flow/gds.py

# the project's own checks on the ECO's database, as flow/Makefile's checks on 1.0.1's
LOCK_CHECKS := $(LOCK)/checks
LOCK_SIGNOFF_OUT ?= $(ROOT)/build/signoff/conch_demod-lock
.PHONY: lock_checks lock_views lock_check_views lock_signoff
lock_checks: lock_gds
	@mkdir -p $(LOCK_CHECKS)
	@cd $(ROOT); failed=0; \
	  for step in scan_chains scan_shift fourstate clocks_ss clocks_tt clocks_ff area views; do \
	    case $$step in \
	      scan_chains) $(MAKE) -s -f flow/Makefile check_scan DB=$(LOCK_DB) REPORT=$(LOCK_CHECKS)/scan_chains.txt ;; \
	      scan_shift) tests/scan/run.sh $(LOCK_REPAIR)/$(TOP).v $(LOCK_ECO)/scan_chains.txt $(LOCK_CHECKS)/scan_shift ;; \
	      fourstate) $(LOCK_SRC)/tests/fourstate/run.sh $(LOCK_CHECKS)/fourstate ;; \
	      clocks_*) corner=$${step#clocks_}; \
	        env DB=$(LOCK_DB) CORNER=$$corner REPORT=$(LOCK_CHECKS)/$$step.txt SDC=$(SDC) SRAM_LIBS="$(SRAM_LIBS)" \
	          SPEF=$$(ls $(LOCK_SIGNOFF_OUT)/parasitics/*$$corner*.spef 2>/dev/null | head -1) \
	          $(OPENROAD) -no_init -no_splash -exit flow/check_clocks.tcl > $(LOCK_CHECKS)/$$step.log 2>&1; \
	        status=$$?; cat $(LOCK_CHECKS)/$$step.txt 2>/dev/null || tail -3 $(LOCK_CHECKS)/$$step.log; test $$status -eq 0 ;; \
	      area) env FLOORPLAN_DB=$(FLOORPLAN_DB) DB=$(LOCK_DB) REPORT=$(LOCK_CHECKS)/area.txt \
	          $(OPENROAD) -no_init -no_splash -exit flow/check_area.tcl > $(LOCK_CHECKS)/area.log 2>&1; \
	        status=$$?; cat $(LOCK_CHECKS)/area.txt 2>/dev/null || tail -3 $(LOCK_CHECKS)/area.log; test $$status -eq 0 ;; \
	      views) $(MAKE) -s -f flow/Makefile -f eco/lock/lock.mk lock_check_views BUILD=$(BUILD) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) ;; \
	    esac; \
	    if [ $$? -eq 0 ]; then echo "lock check $$step: pass"; else echo "lock check $$step: FAIL"; failed=$$((failed + 1)); fi; \
	  done; echo "lock project checks: $$failed failed"; test $$failed -eq 0

# hand-off views of 1.1, made and read back as 1.0.1's
LOCK_VIEWS := $(LOCK)/views
lock_views: lock_gds
	@mkdir -p $(LOCK_VIEWS)
	@cd $(ROOT) && $(STAMP) $(LOCK_VIEWS) $(LOCK_VIEWS)/$(TOP).lef $(LOCK_VIEWS)/views.log \
	  $(LOCK_DB) $(LOCK_GDS) $(SDC) $(SHIFT_SDC) flow/views.tcl $(SETTINGS) -- \
	  sh -c 'env STAGE_DIR=$(LOCK_VIEWS) ROUTED_DB=$(LOCK_DB) \
	      $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/views.tcl && \
	    cp $(LOCK_GDS) $(LOCK_VIEWS)/$(TOP).gds && \
	    cp $(SDC) $(LOCK_VIEWS)/$(TOP)_func.sdc && cp $(SHIFT_SDC) $(LOCK_VIEWS)/$(TOP)_shift.sdc'
	@cd $(ROOT) && $(STAMP) $(LOCK_VIEWS)/spef $(LOCK_VIEWS)/spef/$(TOP)_ff_n40C_1v95.spef $(LOCK_VIEWS)/spef/extract.log \
	  $(LOCK_DB) flow/views_extract.tcl $(SETTINGS) flow/backend.tcl -- \
	  env STAGE_DIR=$(LOCK_VIEWS)/spef ROUTED_DB=$(LOCK_DB) THREADS=$(THREADS) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/views_extract.tcl
	@cd $(ROOT) && $(STAMP) $(LOCK_VIEWS)/liberty $(LOCK_VIEWS)/liberty/$(TOP)_ff_n40C_1v95.lib $(LOCK_VIEWS)/liberty/timing.log \
	  $(LOCK_DB) $(foreach corner,$(VIEW_CORNERS),$(LOCK_VIEWS)/spef/$(TOP)_$(corner).spef) $(SDC) flow/views_timing.tcl \
	  $(SETTINGS) $(VIEW_CELL_LIBS) $(SRAM_LIBS) -- \
	  sh -c 'for corner in $(VIEW_CORNERS); do \
	      env STAGE_DIR=$(LOCK_VIEWS)/liberty ROUTED_DB=$(LOCK_DB) CORNER=$$corner SDC=$(SDC) SRAM_LIBS="$(SRAM_LIBS)" \
	        SPEF=$(LOCK_VIEWS)/spef/$(TOP)_$$corner.spef THREADS=$(THREADS) \
	        $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/views_timing.tcl || exit 1; \
	    done'

lock_check_views: lock_views
	@cd $(ROOT) && $(PYTHON_EXE) flow/check_views.py --top $(TOP) --views $(LOCK_VIEWS) --def $(LOCK_REPAIR)/$(TOP).def \
	  --corners $(VIEW_CORNERS) --sdc func=$(SDC) shift=$(SHIFT_SDC) --sram-gds $(SRAM_GDS)

# sign-off of 1.1 with the locked limits, then its project checks
lock_signoff: lock_gds
	@cd $(ROOT) && signoff run signoff/conch_demod_lock.toml -j $(SIGNOFF_CORES) --out $(LOCK_SIGNOFF_OUT) --record; status=$$?; \
	  $(MAKE) -s -f flow/Makefile -f eco/lock/lock.mk lock_checks; checks=$$?; \
	  echo "lock signoff exit $$status, lock project checks exit $$checks"; test $$status -eq 0 -a $$checks -eq 0

# the figures that doc/integration.rst quotes for 1.1, as integration_report gives them for 1.0.1,
# from the ECO's final database with the parasitics that its sign-off extracted
.PHONY: lock_integration_report
lock_integration_report:
	@mkdir -p $(LOCK)/reports
	@cd $(ROOT); for run in $(INTEGRATION_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; \
	    spef=$$(ls $(LOCK_SIGNOFF_OUT)/parasitics/*$$corner*.spef 2>/dev/null | head -1); \
	    if [ -z "$$spef" ]; then echo "lock integration $$run: no $$corner SPEF in $(LOCK_SIGNOFF_OUT)/parasitics" >&2; exit 1; fi; \
	    if [ $$mode = shift ]; then sdc=$(SHIFT_SDC); else sdc=$(SDC); fi; \
	    report=$(LOCK)/reports/integration_$$run.txt; \
	    env DB=$(LOCK_DB) CORNER=$$corner MODE=$$mode SDC=$$sdc SPEF=$$spef SRAM_LIBS="$(SRAM_LIBS)" REPORT=$$report \
	      $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/report_integration.tcl > $${report%.txt}.log 2>&1 \
	      || { tail -3 $${report%.txt}.log; echo "lock integration $$run: FAIL" >&2; exit 1; }; \
	    echo "lock integration $$run: $$report"; \
	  done
