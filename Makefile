TOP := scilly_icic
BUILD := build/$(TOP)
FLOW_THREADS ?= 8
PYTHON ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

SOURCES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.tcl

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.ONESHELL:
.DELETE_ON_ERROR:

include tools/tools.mk

ORFS_WORK := $(abspath $(BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ORFS_WORK) BLOCK_DIR=$(abspath $(BUILD)) NUM_CORES=$(FLOW_THREADS) $(ORFS_TOOLS)

MACRO_LEFS := $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: all synth floorplan place equivalence early check-floorplan picture clean FORCE
all: place

# CONTENT STAMPS
# Each stage depends on a list of its inputs' hashes, which is rewritten only when a hash changes, so a
# stage is redone when its inputs' content changes and not when only their dates do.
SYNTH_INPUTS = $(SOURCES) design.json $(CONSTRAINTS) tools/synth.tcl
FLOORPLAN_INPUTS = $(BUILD)/synth/$(TOP).v $(CONSTRAINTS) flow/config.mk flow/floorplan.py flow/flow.sdc \
  flow/pdn.tcl flow/scan_swap.tcl flow/parasitics.tcl
PLACE_INPUTS = $(BUILD)/floorplan/$(TOP).odb flow/config.mk flow/scan_stitch.tcl flow/place_checks.tcl \
  flow/place_report.tcl

$(BUILD)/%/inputs.sha256: FORCE
	mkdir -p $(@D)
	sha256sum $(INPUTS_$*) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(TOP).v
$(BUILD)/place/inputs.sha256: $(BUILD)/floorplan/$(TOP).odb

INPUTS_synth = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_place = $(PLACE_INPUTS)

# SYNTHESIS
synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/synth/stages
	start=$$(date +%s)
	$(call synthesize,$(BUILD)/synth) > $(BUILD)/synth/synth.log 2>&1 || { tail -30 $(BUILD)/synth/synth.log; exit 1; }
	echo "synthesis: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/synth/elapsed.txt

# FLOORPLAN
# The outline, macro and pin places come from the netlist; the flow then swaps the scan flops, places
# the macros, taps and builds the power grid.
floorplan: $(BUILD)/floorplan/$(TOP).odb

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha256
	start=$$(date +%s)
	$(PYTHON) flow/floorplan.py --netlist $(BUILD)/synth/$(TOP).v --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --out $(BUILD)/floorplan | tee $(BUILD)/floorplan/floorplan.txt
	rm -rf $(ORFS_WORK)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth do-floorplan > $(BUILD)/floorplan/flow.log 2>&1 \
	  || { tail -30 $(BUILD)/floorplan/flow.log; exit 1; }
	cp $(ORFS_RESULTS)/2_floorplan.sdc $(BUILD)/floorplan/$(TOP).sdc
	cp $(ORFS_RESULTS)/2_floorplan.odb $@
	echo "floorplan: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/floorplan/elapsed.txt

# PLACEMENT
# Global placement with the scan chains stitched after a first pass, the placement checks, timing
# repair and detailed placement, then the placed figures, the DEF and the netlist.
place: $(BUILD)/place/$(TOP).def

$(BUILD)/place/$(TOP).def: $(BUILD)/place/inputs.sha256
	start=$$(date +%s)
	mkdir -p $(ORFS_RESULTS)
	cp $(BUILD)/floorplan/$(TOP).odb $(ORFS_RESULTS)/2_floorplan.odb
	cp $(BUILD)/floorplan/$(TOP).sdc $(ORFS_RESULTS)/2_floorplan.sdc
	$(ORFS) do-place > $(BUILD)/place/flow.log 2>&1 || { tail -30 $(BUILD)/place/flow.log; exit 1; }
	cp $(ORFS_RESULTS)/3_place.odb $(BUILD)/place/$(TOP).odb
	cp $(ORFS_WORK)/reports/asap7/$(TOP)/base/scan_chains.txt $(ORFS_WORK)/reports/asap7/$(TOP)/base/scan_plain.txt \
	  $(BUILD)/place/
	PLACE_ODB=$(BUILD)/place/$(TOP).odb PLACE_DIR=$(BUILD)/place \
	  $(call pnr_script,flow/place_report.tcl) > $(BUILD)/place/report.log 2>&1 || { tail -30 $(BUILD)/place/report.log; exit 1; }
	cat $(BUILD)/place/summary.txt
	echo "placement: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/place/elapsed.txt

picture: $(BUILD)/place/layout.png

$(BUILD)/place/layout.png: $(BUILD)/place/$(TOP).def flow/picture.tcl
	PLACE_DEF=$< PICTURE=$@ $(call picture_script,flow/picture.tcl) > $(BUILD)/place/picture.log 2>&1

# CHECKS
equivalence: $(EQUIV_DIR)/passed

early: $(BUILD)/place/$(TOP).def
	signoff run signoff/$(TOP).toml --early $< --out $(BUILD)/signoff-early -j $(FLOW_THREADS)

check-floorplan: $(BUILD)/place/$(TOP).def
	$(PYTHON) scripts/check_floorplan.py --def $< --config flow/config.mk --outline $(BUILD)/floorplan/outline.mk \
	  --netlist $(BUILD)/synth/$(TOP).v --lef $(CELL_LEFS) $(MACRO_LEFS)

clean:
	rm -rf $(BUILD)

# SCAN SHIFT
.PHONY: scan-flush
scan-flush:
	bash tests/scan/run.sh $(BUILD)/final/$(TOP).v

# LAYOUT TARGETS
# SLVT share, outline and clock trunk layers of the routed layout, each run even when one before it fails.
.PHONY: check-layout
check-layout: $(BUILD)/final/$(TOP).def
	mkdir -p $(BUILD)/checks
	status=0
	$(PYTHON) scripts/check_slvt.py --def $< > $(BUILD)/checks/slvt.txt || status=1
	$(PYTHON) scripts/check_outline.py --def $< --lef $(CELL_LEFS) $(MACRO_LEFS) --outline flow/outline.frozen \
	  > $(BUILD)/checks/outline.txt || status=1
	$(PYTHON) scripts/check_clock_layers.py --def $< --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(CELL_LEFS) $(MACRO_LEFS) > $(BUILD)/checks/clock_layers.txt || status=1
	grep -h -E '(_pct|_aspect|_outline) |^FAIL|: (PASS|FAIL)$$|could not run' $(BUILD)/checks/{slvt,outline,clock_layers}.txt
	exit $$status
