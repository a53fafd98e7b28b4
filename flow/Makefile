# Conch-DEMOD flow through placement: make -C flow place, or make -f flow/Makefile place
FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(FLOW)/..)
BUILD ?= $(ROOT)/build
THREADS ?= 6

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

TOP := conch_demod
DESIGN ?= $(ROOT)/design.json
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) 2>/dev/null)
SDC ?= $(ROOT)/constraints/func.sdc

STAMP := $(ROOT)/flow/stamp.sh
SETTINGS := $(ROOT)/flow/settings.tcl
YOSYS ?= yosys
OPENROAD ?= openroad

SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
KIT_SRAM_LIBS := $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(sram).lef)
SRAM_LIBS := $(foreach sram,$(SRAMS),$(BUILD)/lib/$(sram)_TT_1p8V_25C.lib)
CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
CELL_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN_DB := $(BUILD)/floorplan/$(TOP).odb
PLACE_DB := $(BUILD)/place/$(TOP).odb

.PHONY: lib synth floorplan place check clean

# SRAM Liberty without the 40 ps pin limit, which no cell meets at ss; the SDC sets a limit instead
lib:
	@mkdir -p $(BUILD)/lib
	@$(STAMP) $(BUILD)/lib $(lastword $(SRAM_LIBS)) $(BUILD)/lib/lib.log $(KIT_SRAM_LIBS) -- \
	  sh -c 'for lib in $(KIT_SRAM_LIBS); do sed "/max_transition *: *0\.04 *;/d" $$lib > $(BUILD)/lib/$$(basename $$lib); done'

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
	  env STAGE_DIR=$(BUILD)/floorplan NETLIST=$(NETLIST) SRAM_LIBS="$(SRAM_LIBS)" \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/floorplan.tcl

place: floorplan
	@mkdir -p $(BUILD)/place
	@cd $(ROOT) && $(STAMP) $(BUILD)/place $(PLACE_DB) $(BUILD)/place/place.log \
	  $(FLOORPLAN_DB) $(SDC) flow/place.tcl flow/scan_swap.tcl flow/seed_regions.tcl $(SETTINGS) $(SRAM_LIBS) $(CELL_LIBS) -- \
	  env STAGE_DIR=$(BUILD)/place FLOORPLAN_DB=$(FLOORPLAN_DB) SDC=$(SDC) SRAM_LIBS="$(SRAM_LIBS)" \
	  THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/place.tcl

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
