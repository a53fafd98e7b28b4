# Conch-DEMOD hand-off views from the final routed database, included from flow/Makefile
VIEWS ?= $(BUILD)/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_CELL_LIBS := $(foreach corner,$(VIEW_CORNERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/spef/$(TOP)_$(corner).spef)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/liberty/$(TOP)_$(corner).lib)
PYTHON_EXE ?= python3

.PHONY: views check_views

# netlists, LEF, GDS and constraints, then SPEF, then one Liberty session a corner
views: gds
	@mkdir -p $(VIEWS)
	@cd $(ROOT) && $(STAMP) $(VIEWS) $(VIEWS)/$(TOP).lef $(VIEWS)/views.log \
	  $(TRIM_DB) $(FINAL_GDS) $(SDC) $(SHIFT_SDC) flow/views.tcl $(SETTINGS) -- \
	  sh -c 'env STAGE_DIR=$(VIEWS) ROUTED_DB=$(TRIM_DB) \
	      $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/views.tcl && \
	    cp $(FINAL_GDS) $(VIEWS)/$(TOP).gds && \
	    cp $(SDC) $(VIEWS)/$(TOP)_func.sdc && cp $(SHIFT_SDC) $(VIEWS)/$(TOP)_shift.sdc'
	@cd $(ROOT) && $(STAMP) $(VIEWS)/spef $(lastword $(VIEW_SPEFS)) $(VIEWS)/spef/extract.log \
	  $(TRIM_DB) flow/views_extract.tcl $(SETTINGS) flow/backend.tcl -- \
	  env STAGE_DIR=$(VIEWS)/spef ROUTED_DB=$(TRIM_DB) THREADS=$(THREADS) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/views_extract.tcl
	@cd $(ROOT) && $(STAMP) $(VIEWS)/liberty $(lastword $(VIEW_LIBS)) $(VIEWS)/liberty/timing.log \
	  $(TRIM_DB) $(VIEW_SPEFS) $(SDC) flow/views_timing.tcl $(SETTINGS) $(VIEW_CELL_LIBS) $(SRAM_LIBS) -- \
	  sh -c 'for corner in $(VIEW_CORNERS); do \
	      env STAGE_DIR=$(VIEWS)/liberty ROUTED_DB=$(TRIM_DB) CORNER=$$corner SDC=$(SDC) SRAM_LIBS="$(SRAM_LIBS)" \
	        SPEF=$(VIEWS)/spef/$(TOP)_$$corner.spef THREADS=$(THREADS) \
	        $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/views_timing.tcl || exit 1; \
	    done'

# every view read back and held against the netlist, the routed DEF and the kit's SRAM layouts
check_views: views
	@cd $(ROOT) && $(PYTHON_EXE) flow/check_views.py --top $(TOP) --views $(VIEWS) --def $(BUILD)/trim/$(TOP).def \
	  --corners $(VIEW_CORNERS) --sdc func=$(SDC) shift=$(SHIFT_SDC) --sram-gds $(SRAM_GDS)

# timing figures and pin positions quoted in doc/integration.rst, from the trim ECO's database with the
# parasitics that sign-off extracted; one session a mode and corner
INTEGRATION_RUNS := func_ss func_tt func_ff shift_ff
.PHONY: integration_report

integration_report:
	@mkdir -p $(BUILD)/reports
	@cd $(ROOT); for run in $(INTEGRATION_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; \
	    spef=$$(ls $(SIGNOFF_OUT)/parasitics/*$$corner*.spef 2>/dev/null | head -1); \
	    if [ -z "$$spef" ]; then echo "integration $$run: no $$corner SPEF in $(SIGNOFF_OUT)/parasitics" >&2; exit 1; fi; \
	    if [ $$mode = shift ]; then sdc=$(SHIFT_SDC); else sdc=$(SDC); fi; \
	    report=$(BUILD)/reports/integration_$$run.txt; \
	    env DB=$(TRIM_DB) CORNER=$$corner MODE=$$mode SDC=$$sdc SPEF=$$spef SRAM_LIBS="$(SRAM_LIBS)" REPORT=$$report \
	      $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/report_integration.tcl > $${report%.txt}.log 2>&1 \
	      || { tail -3 $${report%.txt}.log; echo "integration $$run: FAIL" >&2; exit 1; }; \
	    echo "integration $$run: $$report"; \
	  done
