# Conch-DEMOD flow through placement: make -C flow place, or make -f flow/Makefile place
FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(FLOW)/..)
BUILD ?= $(ROOT)/build
THREADS ?= 6
# detailed routing alone may take more threads
ROUTE_THREADS ?= $(THREADS)

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

TOP := conch_demod
DESIGN ?= $(ROOT)/design.json
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) 2>/dev/null)
SDC ?= $(ROOT)/constraints/func.sdc
SHIFT_SDC ?= $(ROOT)/constraints/shift.sdc

STAMP := $(ROOT)/flow/stamp.sh
SETTINGS := $(ROOT)/flow/settings.tcl
YOSYS ?= yosys
OPENROAD ?= openroad

SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
KIT_SRAM_LIBS := $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
KIT_SRAM_LEFS := $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(sram).lef)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(BUILD)/lib/$(sram).lef)
SRAM_LIBS := $(foreach sram,$(SRAMS),$(BUILD)/lib/$(sram)_TT_1p8V_25C.lib)
CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
CELL_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN_DB := $(BUILD)/floorplan/$(TOP).odb
PLACE_DB := $(BUILD)/place/$(TOP).odb

.PHONY: lib synth floorplan place cts groute droute eco slew trim gds check clean

# SRAM Liberty without the 40 ps pin limit, which no cell meets at ss; the SDC sets a limit instead.
# SRAM LEF with a gate area on every input, which the kit's leaves out, so that antenna repair
# protects the nets into the macros.
lib:
	@mkdir -p $(BUILD)/lib
	@$(STAMP) $(BUILD)/lib $(lastword $(SRAM_LEFS)) $(BUILD)/lib/lib.log $(KIT_SRAM_LIBS) $(KIT_SRAM_LEFS) -- \
	  sh -c 'for lib in $(KIT_SRAM_LIBS); do sed "/max_transition *: *0\.04 *;/d" $$lib > $(BUILD)/lib/$$(basename $$lib); done; \
	    for lef in $(KIT_SRAM_LEFS); do sed "/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;" $$lef > $(BUILD)/lib/$$(basename $$lef); done'

synth: lib
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN) is missing or lists none" >&2; exit 1; }
	@mkdir -p $(BUILD)/synth
	@cd $(ROOT) && $(STAMP) $(BUILD)/synth $(NETLIST) $(BUILD)/synth/synth.log \
	  $(RTL_FILES) flow/synth.tcl $(SETTINGS) $(SRAM_LIBS) $(CELL_LIBS) -- \
	  env STAGE_DIR=$(BUILD)/synth RTL_FILES="$(RTL_FILES)" SRAM_LIBS="$(SRAM_LIBS)" \
	  $(YOSYS) -c flow/synth.tcl

floorplan: synth
	@mkdir -p $(BUILD)/floorplan
	@cd $(ROOT) && $(STAMP) $(BUILD)/floorplan $(FLOORPLAN_DB) $(BUILD)/floorplan/floorplan.log \
	  $(NETLIST) flow/floorplan.tcl $(SETTINGS) $(SRAM_LIBS) $(SRAM_LEFS) $(CELL_LEFS) -- \
	  env STAGE_DIR=$(BUILD)/floorplan NETLIST=$(NETLIST) SRAM_LIBS="$(SRAM_LIBS)" SRAM_LEFS="$(SRAM_LEFS)" \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/floorplan.tcl

place: floorplan
	@mkdir -p $(BUILD)/place
	@cd $(ROOT) && $(STAMP) $(BUILD)/place $(PLACE_DB) $(BUILD)/place/place.log \
	  $(FLOORPLAN_DB) $(SDC) flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/constants.tcl flow/seed_regions.tcl $(SETTINGS) $(SRAM_LIBS) $(CELL_LIBS) -- \
	  env STAGE_DIR=$(BUILD)/place FLOORPLAN_DB=$(FLOORPLAN_DB) SDC=$(SDC) SRAM_LIBS="$(SRAM_LIBS)" \
	  THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/place.tcl

CTS_DB := $(BUILD)/cts/$(TOP).odb

cts: place
	@mkdir -p $(BUILD)/cts
	@cd $(ROOT) && $(STAMP) $(BUILD)/cts $(CTS_DB) $(BUILD)/cts/cts.log \
	  $(PLACE_DB) $(SDC) $(SHIFT_SDC) flow/cts.tcl flow/clock_balance.tcl flow/hold_shift.tcl $(SETTINGS) flow/backend.tcl $(SRAM_LIBS) $(CELL_LIBS) -- \
	  env STAGE_DIR=$(BUILD)/cts PLACE_DB=$(PLACE_DB) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) SRAM_LIBS="$(SRAM_LIBS)" \
	  INPUT_DB=$(BUILD)/cts/$(TOP)_func.odb OUTPUT_DB=$(CTS_DB) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
	  sh -c '$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/cts.tcl && \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/hold_shift.tcl'

GROUTE_DB := $(BUILD)/groute/$(TOP).odb

groute: cts
	@mkdir -p $(BUILD)/groute
	@cd $(ROOT) && $(STAMP) $(BUILD)/groute $(GROUTE_DB) $(BUILD)/groute/groute.log \
	  $(CTS_DB) $(SDC) flow/groute.tcl flow/antenna_nets.tcl flow/clock_balance.tcl $(SETTINGS) flow/backend.tcl $(SRAM_LIBS) $(CELL_LIBS) -- \
	  env STAGE_DIR=$(BUILD)/groute CTS_DB=$(CTS_DB) SDC=$(SDC) SRAM_LIBS="$(SRAM_LIBS)" \
	  THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/groute.tcl

FINAL_DB := $(BUILD)/final/$(TOP).odb
FINAL_GDS := $(BUILD)/gds/$(TOP).gds
SRAM_GDS := $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)

droute: groute
	@mkdir -p $(BUILD)/final
	@cd $(ROOT) && $(STAMP) $(BUILD)/final $(FINAL_DB) $(BUILD)/final/droute.log \
	  $(GROUTE_DB) flow/droute.tcl flow/antenna_nets.tcl $(SETTINGS) flow/backend.tcl -- \
	  env STAGE_DIR=$(BUILD)/final GROUTE_DB=$(GROUTE_DB) THREADS=$(ROUTE_THREADS) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/droute.tcl

# Repair on the routed database with its own extraction, then incremental routing. Each round is
# kept only where a second extraction shows it better (flow/eco_choose.sh), and the rounds end at
# one that keeps nothing or leaves no electrical miss (flow/eco_rounds.sh).
ECO_DB := $(BUILD)/eco/$(TOP).odb
ECO_ROUND := flow/extract.tcl flow/eco_common.tcl flow/eco_measure.tcl flow/eco_choose.sh flow/eco_round.sh flow/eco_rounds.sh \
  flow/antenna_nets.tcl $(SETTINGS) flow/backend.tcl $(SRAM_LIBS) $(CELL_LIBS)
ECO_ENV := TOP=$(TOP) OPENROAD=$(OPENROAD) THREADS=$(ROUTE_THREADS) SDC=$(SDC) SRAM_LIBS="$(SRAM_LIBS)" QT_QPA_PLATFORM=offscreen

# repair_design, repair_timing and a buffer on each net left near the slew limit
eco: droute
	@mkdir -p $(BUILD)/eco
	@cd $(ROOT) && $(STAMP) $(BUILD)/eco $(ECO_DB) $(BUILD)/eco/eco.log \
	  $(FINAL_DB) $(SDC) flow/eco.tcl $(ECO_ROUND) -- \
	  env $(ECO_ENV) flow/eco_rounds.sh flow/eco.tcl $(BUILD)/final $(BUILD)/eco 3

# larger drivers, or buffers beside drivers at their largest size, with the neighbours pushed
# along their rows to make room
SLEW_DB := $(BUILD)/slew/$(TOP).odb
slew: eco
	@mkdir -p $(BUILD)/slew
	@cd $(ROOT) && $(STAMP) $(BUILD)/slew $(SLEW_DB) $(BUILD)/slew/slew.log \
	  $(ECO_DB) $(SDC) flow/eco_slew.tcl flow/eco_room.tcl $(ECO_ROUND) -- \
	  env $(ECO_ENV) flow/eco_rounds.sh flow/eco_slew.tcl $(BUILD)/eco $(BUILD)/slew 2

# the nets still within 1% of the slew limit: a driver sized with the drivers of the inputs it
# would overload, or the far loads moved to a buffer on the way to them; one round
TRIM_DB := $(BUILD)/trim/$(TOP).odb
trim: slew
	@mkdir -p $(BUILD)/trim
	@cd $(ROOT) && $(STAMP) $(BUILD)/trim $(TRIM_DB) $(BUILD)/trim/trim.log \
	  $(SLEW_DB) $(SDC) flow/eco_trim.tcl flow/eco_room.tcl $(ECO_ROUND) -- \
	  env $(ECO_ENV) flow/eco_rounds.sh flow/eco_trim.tcl $(BUILD)/slew $(BUILD)/trim 1

gds: trim
	@mkdir -p $(BUILD)/gds
	@cd $(ROOT) && $(STAMP) $(BUILD)/gds $(FINAL_GDS) $(BUILD)/gds/gds.log \
	  $(TRIM_DB) flow/gds.py $(SRAM_LEFS) $(SRAM_GDS) -- \
	  klayout -zz -rd def_file=$(BUILD)/trim/$(TOP).def -rd gds_file=$(FINAL_GDS) -rd top_name=$(TOP) \
	  -rd sram_lefs="$(SRAM_LEFS)" -rd sram_gds="$(SRAM_GDS)" -r flow/gds.py

# floorplan targets held against the placed database; always runs
check: place
	@cd $(ROOT) && env FLOORPLAN_DB=$(FLOORPLAN_DB) PLACE_DB=$(PLACE_DB) REPORT=$(BUILD)/place/check_floorplan.txt \
	  $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl

clean:
	rm -rf $(BUILD)/lib $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place

# CI: scan flops and global placement from the floorplan, with the checks that must hold before repair
GLOBAL_DB := $(BUILD)/global/$(TOP).odb
.PHONY: global_check
global_check: floorplan
	@mkdir -p $(BUILD)/global
	@cd $(ROOT) && env STAGE_DIR=$(BUILD)/global FLOORPLAN_DB=$(FLOORPLAN_DB) SDC=$(SDC) SRAM_LIBS="$(SRAM_LIBS)" \
	  THREADS=$(THREADS) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/global_check.tcl \
	  > $(BUILD)/global/global_check.log 2>&1; status=$$?; \
	  grep -E '^(MISS|global placement checks)' $(BUILD)/global/global_check.log; \
	  if [ $$status -ne 0 ]; then tail -5 $(BUILD)/global/global_check.log; fi; exit $$status

# scan chains traced on a database (DB, REPORT); always runs
.PHONY: check_scan
check_scan:
	@test -n "$(DB)" -a -n "$(REPORT)" || { echo "check_scan needs DB and REPORT" >&2; exit 2; }
	@cd $(ROOT) && env DB=$(DB) REPORT=$(REPORT) $(OPENROAD) -no_init -no_splash -exit flow/check_scan.tcl > $(REPORT).log 2>&1; \
	  status=$$?; grep -E '^(MISS|chain|scan check)' $(REPORT).log; \
	  if [ $$status -ne 0 ] && ! grep -q '^scan check' $(REPORT).log; then tail -5 $(REPORT).log; fi; exit $$status

# the project's own checks on the final database; each writes its report under build/checks
CHECKS := $(BUILD)/checks
SIGNOFF_OUT ?= $(ROOT)/build/signoff/conch_demod
SIGNOFF_CORES ?= 12
.PHONY: checks signoff
checks: gds
	@mkdir -p $(CHECKS)
	@cd $(ROOT); failed=0; \
	  for step in scan_chains scan_shift fourstate clocks_ss clocks_tt clocks_ff area views; do \
	    case $$step in \
	      scan_chains) $(MAKE) -s -f flow/Makefile check_scan DB=$(TRIM_DB) REPORT=$(CHECKS)/scan_chains.txt ;; \
	      scan_shift) tests/scan/run.sh $(BUILD)/trim/$(TOP).v $(BUILD)/place/scan_chains.txt $(CHECKS)/scan_shift ;; \
	      fourstate) tests/fourstate/run.sh $(CHECKS)/fourstate ;; \
	      clocks_*) corner=$${step#clocks_}; \
	        env DB=$(TRIM_DB) CORNER=$$corner REPORT=$(CHECKS)/$$step.txt SDC=$(SDC) SRAM_LIBS="$(SRAM_LIBS)" \
	          SPEF=$$(ls $(SIGNOFF_OUT)/parasitics/*$$corner*.spef 2>/dev/null | head -1) \
	          $(OPENROAD) -no_init -no_splash -exit flow/check_clocks.tcl > $(CHECKS)/$$step.log 2>&1; \
	        status=$$?; cat $(CHECKS)/$$step.txt 2>/dev/null || tail -3 $(CHECKS)/$$step.log; test $$status -eq 0 ;; \
	      area) env FLOORPLAN_DB=$(FLOORPLAN_DB) DB=$(TRIM_DB) REPORT=$(CHECKS)/area.txt \
	          $(OPENROAD) -no_init -no_splash -exit flow/check_area.tcl > $(CHECKS)/area.log 2>&1; \
	        status=$$?; cat $(CHECKS)/area.txt 2>/dev/null || tail -3 $(CHECKS)/area.log; test $$status -eq 0 ;; \
	      views) $(MAKE) -s -f flow/Makefile check_views BUILD=$(BUILD) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) ;; \
	    esac; \
	    if [ $$? -eq 0 ]; then echo "check $$step: pass"; else echo "check $$step: FAIL"; failed=$$((failed + 1)); fi; \
	  done; echo "project checks: $$failed failed"; test $$failed -eq 0

# everything from a clean checkout to GDS, then sign-off and the project's checks; outside CI
signoff: gds
	@cd $(ROOT) && signoff run signoff/conch_demod.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) --record; status=$$?; \
	  $(MAKE) -s -f $(FLOW)/Makefile checks; checks=$$?; \
	  echo "signoff exit $$status, project checks exit $$checks"; test $$status -eq 0 -a $$checks -eq 0

include $(FLOW)/views.mk
