TOP := scilly_icic
BUILD := build/$(TOP)
FLOW_THREADS ?= 8
PYTHON ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# A level names its design file and its frozen outline. The derivative at Q = 2 runs the same recipes
# with its own (DERIVATIVE AT Q = 2 below); an empty OUTLINE takes the outline from the netlist.
DESIGN_FILE ?= design.json
OUTLINE ?= flow/outline.frozen
POWER_SOURCES ?= signoff/$(TOP).power.toml
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SOURCES := $(call design_files,$(DESIGN_FILE))

# The released level's build, which ECO 1 starts from. The ECO levels have rules of their own for their
# synthesis and final layout (ECO 1 and ECO 2 below), so the stage rules for these stand aside in their builds.
BASE_BUILD := build/$(TOP)
BASE_SOURCES := $(call design_files,design.json)
ECO1 := scilly_icic_eco1
ECO1_BUILD := build/$(ECO1)
ECO2 := scilly_icic_eco2
ECO2_BUILD := build/$(ECO2)
STAGE_RULES := $(if $(filter $(ECO1_BUILD) $(ECO2_BUILD),$(BUILD)),,yes)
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

.PHONY: all synth floorplan place cts grt route eco final equivalence early check-floorplan picture picture-units clean FORCE
all: place

# CONTENT STAMPS
# Each stage depends on a list of its inputs' hashes, which is rewritten only when a hash changes, so a
# stage is redone when its inputs' content changes and not when only their dates do.
SYNTH_INPUTS = $(SOURCES) $(DESIGN_FILE) $(CONSTRAINTS) tools/synth.tcl
FLOORPLAN_INPUTS = $(BUILD)/synth/$(TOP).v $(CONSTRAINTS) flow/config.mk flow/dont_use.txt flow/floorplan.py $(OUTLINE) flow/flow.sdc \
  flow/pdn.tcl flow/scan_swap.tcl flow/parasitics.tcl
PLACE_INPUTS = $(BUILD)/floorplan/$(TOP).odb flow/config.mk flow/dont_use.txt flow/scan_stitch.tcl flow/place_checks.tcl \
  flow/stage_report.tcl
CTS_INPUTS = $(BUILD)/place/$(TOP).odb $(BUILD)/place/$(TOP).sdc $(CONSTRAINTS) flow/flow.sdc flow/config.mk flow/dont_use.txt \
  flow/config_route.mk flow/cts_pre.tcl flow/cts_post.tcl flow/scan_reorder.tcl \
  $(CLOCK_TRUNK_LAYERS_HOOK) flow/stage_report.tcl
GRT_INPUTS = $(BUILD)/cts/$(TOP).odb $(BUILD)/cts/$(TOP).sdc flow/config.mk flow/dont_use.txt flow/config_route.mk \
  flow/grt_pre.tcl flow/grt_post.tcl $(CLOCK_TRUNK_LAYERS_HOOK)
ROUTE_INPUTS = $(BUILD)/grt/$(TOP).odb $(BUILD)/grt/$(TOP).sdc flow/config.mk flow/config_route.mk flow/route_pre.tcl $(CLOCK_TRUNK_LAYERS_HOOK)
ECO_INPUTS = $(BUILD)/route/$(TOP).odb flow/config.mk flow/dont_use.txt flow/config_route.mk flow/eco.tcl $(CONSTRAINTS)
FINAL_INPUTS = $(BUILD)/eco/$(TOP).odb flow/config.mk flow/config_route.mk flow/final.tcl flow/stage_report.tcl \
  flow/gds_fixed_date.py

# $(call content_stamp,FILES) writes the hashes of FILES into the target, and replaces it only when one changes.
content_stamp = mkdir -p $(@D); sha256sum $(1) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/%/inputs.sha256: FORCE
	$(call content_stamp,$(INPUTS_$*))

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(TOP).v
$(BUILD)/place/inputs.sha256: $(BUILD)/floorplan/$(TOP).odb
$(BUILD)/cts/inputs.sha256: $(BUILD)/place/$(TOP).odb
$(BUILD)/grt/inputs.sha256: $(BUILD)/cts/$(TOP).odb
$(BUILD)/route/inputs.sha256: $(BUILD)/grt/$(TOP).odb
$(BUILD)/eco/inputs.sha256: $(BUILD)/route/$(TOP).odb
$(BUILD)/final/inputs.sha256: $(BUILD)/eco/$(TOP).odb

INPUTS_synth = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_place = $(PLACE_INPUTS)
INPUTS_cts = $(CTS_INPUTS)
INPUTS_grt = $(GRT_INPUTS)
INPUTS_route = $(ROUTE_INPUTS)
INPUTS_eco = $(ECO_INPUTS)
INPUTS_final = $(FINAL_INPUTS)

# SYNTHESIS
synth: $(BUILD)/synth/$(TOP).v

ifdef STAGE_RULES
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/synth/stages
	start=$$(date +%s)
	$(call synthesize,$(BUILD)/synth) > $(BUILD)/synth/synth.log 2>&1 || { tail -30 $(BUILD)/synth/synth.log; exit 1; }
	echo "synthesis: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/synth/elapsed.txt
endif

# FLOORPLAN
# The outline, macro and pin places come from the netlist; the flow then swaps the scan flops, places
# the macros, taps and builds the power grid.
floorplan: $(BUILD)/floorplan/$(TOP).odb

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha256
	start=$$(date +%s)
	$(PYTHON) flow/floorplan.py --netlist $(BUILD)/synth/$(TOP).v --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  $(if $(OUTLINE),--frozen $(OUTLINE)) --out $(BUILD)/floorplan | tee $(BUILD)/floorplan/floorplan.txt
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
	cp $(BUILD)/floorplan/$(TOP).sdc $(BUILD)/place/$(TOP).sdc
	cp $(ORFS_WORK)/reports/asap7/$(TOP)/base/scan_chains.txt $(ORFS_WORK)/reports/asap7/$(TOP)/base/scan_plain.txt \
	  $(BUILD)/place/
	$(call stage_report,place,ideal,placement)
	echo "placement: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/place/elapsed.txt

# CLOCK TREES
# The trees for clk_core and hclk, with the fakeram clock pins moved onto the register tree and the trunks
# held to M6 and M7, then setup and hold repair against the propagated clocks.
cts: $(BUILD)/cts/$(TOP).odb

$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha256
	start=$$(date +%s)
	$(call orfs_stage,place,3_place,do-cts,4_cts,cts)
	cp $(ORFS_REPORTS)/scan_order.txt $(BUILD)/cts/
	$(call stage_report,cts,propagated,placement)
	echo "clock trees: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/cts/elapsed.txt

# GLOBAL ROUTING
# Global routing with repair on its parasitics. Its overflow and timing decide whether detailed routing
# is worth a run.
grt: $(BUILD)/grt/$(TOP).odb

$(BUILD)/grt/$(TOP).odb: $(BUILD)/grt/inputs.sha256
	start=$$(date +%s)
	$(call orfs_stage,cts,4_cts,do-5_1_grt,5_1_grt,grt)
	cp $(ORFS_REPORTS)/grt_*.txt $(BUILD)/grt/
	grep -E "GRT-0096|Total|overflow" $(ORFS_LOGS)/5_1_grt.log | tail -12 > $(BUILD)/grt/congestion.txt || true
	cat $(BUILD)/grt/congestion.txt
	cat $(BUILD)/grt/grt_summary.txt
	echo "global routing: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/grt/elapsed.txt

# DETAILED ROUTING
route: $(BUILD)/route/$(TOP).odb

$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha256
	start=$$(date +%s)
	$(call orfs_stage,grt,5_1_grt,do-5_2_route,5_2_route,route)
	grep -E "Total wire length|Total number of vias|violations" $(ORFS_LOGS)/5_2_route.log | tail -5 \
	  | tee $(BUILD)/route/summary.txt
	echo "detailed routing: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/route/elapsed.txt

# ECO
# Rounds of repair on the routed database with extracted parasitics, each routed again incrementally, one
# corner a session: slow, fast, then slow again for what the fast round's hold buffers took from setup.
ECO_ROUNDS := slow fast slow
eco: $(BUILD)/eco/$(TOP).odb

$(BUILD)/eco/$(TOP).odb: $(BUILD)/eco/inputs.sha256
	start=$$(date +%s)
	input=$(BUILD)/route/$(TOP).odb
	round=0
	rm -f $(BUILD)/eco/summary.txt
	for corner in $(ECO_ROUNDS); do
	  round=$$((round + 1))
	  output=$(BUILD)/eco/round$$round.odb
	  ECO_CORNER=$$corner ECO_IN=$$input ECO_OUT=$$output ECO_DIR=$(BUILD)/eco \
	    $(call pnr_script,flow/eco.tcl) > $(BUILD)/eco/round$$round.log 2>&1 \
	    || { tail -30 $(BUILD)/eco/round$$round.log; exit 1; }
	  grep "^eco:" $(BUILD)/eco/round$$round.log | sed "s/^eco:/eco: round $$round/" | tee -a $(BUILD)/eco/summary.txt
	  input=$$output
	done
	cp $$input $@
	echo "eco: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/eco/elapsed.txt

# FINAL
# Filler cells and supply connections, the final database, DEF, netlist and GDS, and the routed figures. The
# merge writes the time of day into each date record of the GDS, and these are set to zero, so that one
# database gives one GDS.
final: $(BUILD)/final/$(TOP).gds

ifdef STAGE_RULES
$(BUILD)/final/$(TOP).gds: $(BUILD)/final/inputs.sha256
	start=$$(date +%s)
	FINAL_IN=$(BUILD)/eco/$(TOP).odb FINAL_OUT=$(BUILD)/final \
	  $(call pnr_script,flow/final.tcl) > $(BUILD)/final/final.log 2>&1 || { tail -30 $(BUILD)/final/final.log; exit 1; }
	mkdir -p $(ORFS_RESULTS)
	cp $(BUILD)/final/$(TOP).def $(ORFS_RESULTS)/6_final.def
	rm -f $(ORFS_RESULTS)/6_final.gds $(ORFS_RESULTS)/6_1_merged.gds
	$(ORFS) do-gds > $(BUILD)/final/gds.log 2>&1 || { tail -30 $(BUILD)/final/gds.log; exit 1; }
	$(call stage_report,final,propagated,extracted)
	$(PYTHON) flow/gds_fixed_date.py $(ORFS_RESULTS)/6_final.gds --out $@
	echo "final: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/final/elapsed.txt
endif

# $(call stage_report,STAGE,CLOCKS,PARASITICS) times a saved stage and writes its figures, DEF and netlist.
stage_report = STAGE_NAME=$(1) STAGE_ODB=$(BUILD)/$(1)/$(TOP).odb STAGE_DIR=$(BUILD)/$(1) STAGE_CLOCKS=$(2) \
  STAGE_PARASITICS=$(3) $(call pnr_script,flow/stage_report.tcl) > $(BUILD)/$(1)/report.log 2>&1 \
  || { tail -30 $(BUILD)/$(1)/report.log; exit 1; }; cat $(BUILD)/$(1)/summary.txt

# $(call orfs_stage,FROM,FROM_NAME,TARGET,RESULT_NAME,STAGE) runs flow steps on a saved database.
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/$(TOP)/base
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/$(TOP)/base
orfs_stage = mkdir -p $(ORFS_RESULTS); cp $(BUILD)/$(1)/$(TOP).odb $(ORFS_RESULTS)/$(2).odb; \
  cp $(BUILD)/$(1)/$(TOP).sdc $(ORFS_RESULTS)/$(2).sdc; rm -f $(ORFS_RESULTS)/$(4).sdc; \
  $(ORFS) $(3) > $(BUILD)/$(5)/flow.log 2>&1 || { tail -30 $(BUILD)/$(5)/flow.log; exit 1; }; \
  cp $(ORFS_RESULTS)/$(4).odb $(BUILD)/$(5)/$(TOP).odb; \
  if [ -e $(ORFS_RESULTS)/$(4).sdc ]; then cp $(ORFS_RESULTS)/$(4).sdc $(BUILD)/$(5)/$(TOP).sdc; \
  else cp $(BUILD)/$(1)/$(TOP).sdc $(BUILD)/$(5)/$(TOP).sdc; fi

# A stage's database comes with its DEF or GDS.
$(BUILD)/place/$(TOP).odb: $(BUILD)/place/$(TOP).def ;
ifdef STAGE_RULES
$(BUILD)/final/$(TOP).def: $(BUILD)/final/$(TOP).gds ;
endif

picture: $(BUILD)/place/layout.png $(BUILD)/place/units.png

$(BUILD)/%/layout.png: $(BUILD)/%/$(TOP).def flow/picture.tcl
	LAYOUT_DEF=$< PICTURE=$@ $(call picture_script,flow/picture.tcl) > $(@D)/picture.log 2>&1

$(BUILD)/%/units.png: $(BUILD)/%/$(TOP).def flow/picture_units.tcl
	LAYOUT_DEF=$< PICTURE=$@ $(call picture_window_script,flow/picture_units.tcl) > $(@D)/picture_units.log 2>&1
	! grep -q "Failed to write image" $(@D)/picture_units.log

# The final layout for the README, its cells coloured by unit and its macros labelled
picture-units: $(BUILD)/final/unit_map.png

$(BUILD)/final/unit_map.png: $(BUILD)/final/$(TOP).def scripts/unit_map.py
	$(PYTHON) scripts/unit_map.py --def $< --lef $(CELL_LEFS) $(MACRO_LEFS) --output $@ | tee $(@D)/unit_map.log

# CHECKS
equivalence: $(EQUIV_DIR)/passed

early: $(BUILD)/place/$(TOP).def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff-early -j $(FLOW_THREADS)

check-floorplan: $(BUILD)/place/$(TOP).def
	$(PYTHON) scripts/check_floorplan.py --def $< --config flow/config.mk --outline $(BUILD)/floorplan/outline.mk \
	  --netlist $(BUILD)/synth/$(TOP).v --lef $(CELL_LEFS) $(MACRO_LEFS)

clean:
	rm -rf $(BUILD)

# LAYOUT TARGETS
# The layout is held to the frozen outline, or before a freeze to the one that the floorplan took.
LAYOUT_OUTLINE = $(or $(OUTLINE),$(BUILD)/floorplan/outline.mk)
# SLVT share, outline and clock trunk layers of the routed layout, each run even when one before it fails.
.PHONY: check-layout
check-layout: $(BUILD)/final/$(TOP).def
	mkdir -p $(BUILD)/checks
	status=0
	$(PYTHON) scripts/check_slvt.py --def $< > $(BUILD)/checks/slvt.txt || status=1
	$(PYTHON) scripts/check_outline.py --def $< --lef $(CELL_LEFS) $(MACRO_LEFS) --outline $(LAYOUT_OUTLINE) \
	  > $(BUILD)/checks/outline.txt || status=1
	$(PYTHON) scripts/check_clock_layers.py --def $< --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(CELL_LEFS) $(MACRO_LEFS) > $(BUILD)/checks/clock_layers.txt || status=1
	grep -h -E '(_pct|_aspect|_outline) |^FAIL|: (PASS|FAIL)$$|could not run' $(BUILD)/checks/{slvt,outline,clock_layers}.txt
	exit $$status

# CELL CENSUS
# Cells by kind and unit at synthesis and on the routed layout. A cell that fits no kind, or a register of
# the synthesis record missing from either, fails the target.
.PHONY: census
census: $(BUILD)/checks/census.txt

$(BUILD)/checks/census.txt: $(BUILD)/synth/$(TOP).v $(BUILD)/final/$(TOP).def scripts/cell_census.py
	mkdir -p $(@D)
	status=0
	$(PYTHON) scripts/cell_census.py --netlist $(BUILD)/synth/$(TOP).v --registers $(BUILD)/synth/registers.tsv \
	  --label synthesis --inverters --lef $(CELL_LEFS) $(MACRO_LEFS) > $@.synth || status=1
	$(PYTHON) scripts/cell_census.py --def $(BUILD)/final/$(TOP).def --registers $(BUILD)/synth/registers.tsv \
	  --label routed --inverters --lef $(CELL_LEFS) $(MACRO_LEFS) > $@.routed || status=1
	cat $@.synth $@.routed > $@.new
	rm $@.synth $@.routed
	grep -E '^(synthesis|routed): cells|^cell_census' $@.new
	[ $$status -eq 0 ]
	mv $@.new $@

# CELL CAUSES
# Cells and area by the step that put them in, repair inverters in pairs and behind full adders, hold
# buffers by the pins that their chains feed, and shift paths within and between clock leaves.
.PHONY: census-causes
census-causes: $(BUILD)/checks/causes.txt

$(BUILD)/checks/causes.txt: $(BUILD)/final/$(TOP).odb scripts/census_causes.tcl
	mkdir -p $(@D)
	CAUSES_DB=$< CAUSES_OUT=$@ $(call pnr_script,scripts/census_causes.tcl) > $(@D)/causes.log 2>&1 \
	  || { tail -20 $(@D)/causes.log; exit 1; }
	cat $@

# HAND-OFF
# Views of the final database for chip integration: the GDS, LEF abstract, netlist, SPEF at SS and FF, the
# constraints of each mode and a Liberty model at each aged corner, each timing view from a session with
# one corner loaded, and a manifest of their sizes and sums.
RUN_NAME ?= $(shell git rev-parse --short HEAD)
HANDOFF := $(BUILD)/handoff
HANDOFF_DB := $(BUILD)/final/$(TOP).odb
VIEW_NOTE := Written by make handoff from the final database. Do not edit.
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(TOP),.gds .lef .v _ss.spef _ff.spef _func.sdc _shift.sdc _ss_aged.lib \
  _ff_aged.lib)
.PHONY: handoff check-abstract
handoff: $(HANDOFF)/views.txt

# $(call handoff_session,SETTINGS,SCRIPT,LOG) runs one hand-off script on the final database.
handoff_session = HANDOFF_DB=$(HANDOFF_DB) $(1) $(call pnr_script,$(2)) > $(3) 2>&1 || { tail -30 $(3); exit 1; }

$(HANDOFF)/views.txt: $(HANDOFF_VIEWS) scripts/views_manifest.py
	$(PYTHON) scripts/views_manifest.py --run $(RUN_NAME) --source $(HANDOFF_DB) --out $@ \
	  --note "$(TOP)_ss.spef and $(TOP)_ff.spef come from one extraction, because the kit's extraction rules hold one corner" \
	  $(HANDOFF_VIEWS)
	cat $@

$(HANDOFF)/$(TOP).gds: $(BUILD)/final/$(TOP).gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v &: $(BUILD)/final/$(TOP).gds flow/handoff_layout.tcl
	mkdir -p $(@D)
	$(call handoff_session,HANDOFF_OUT=$(@D),flow/handoff_layout.tcl,$(@D)/layout.log)
	$(call view_header,$(HANDOFF)/$(TOP).lef,# $(VIEW_NOTE))

# The kit's extraction rules hold one corner, so one extraction serves both files. Rules with more corners
# stop the recipe, because each corner would then need an extraction of its own.
$(HANDOFF)/$(TOP)_ss.spef $(HANDOFF)/$(TOP)_ff.spef &: $(BUILD)/final/$(TOP).gds flow/handoff_parasitics.tcl \
    flow/handoff_libraries.tcl flow/parasitics.tcl
	mkdir -p $(@D)
	models=$$(grep -c '^DensityModel' $(PLATFORM_DIR)/rcx_patterns.rules || true)
	[ "$$models" -eq 1 ] || { echo "hand-off: the extraction rules hold $$models corners, not one"; exit 1; }
	$(call handoff_session,HANDOFF_SPEF=$(HANDOFF)/$(TOP)_ss.spef,flow/handoff_parasitics.tcl,$(@D)/parasitics.log)
	cp $(HANDOFF)/$(TOP)_ss.spef $(HANDOFF)/$(TOP)_ff.spef

$(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF)/$(TOP)_ss.spef constraints/%.sdc constraints/common.tcl flow/handoff_mode.tcl \
    flow/handoff_libraries.tcl
	$(call handoff_session,HANDOFF_MODE=$* HANDOFF_SPEF=$< HANDOFF_SDC=$@,flow/handoff_mode.tcl,$(@D)/mode_$*.log)
	$(call view_header,$@,# $(VIEW_NOTE))

$(HANDOFF)/$(TOP)_%_aged.lib: $(HANDOFF)/$(TOP)_%.spef $(CONSTRAINTS) flow/handoff_model.tcl flow/handoff_libraries.tcl
	$(call handoff_session,HANDOFF_CORNER=$* HANDOFF_SPEF=$< HANDOFF_LIB=$@,flow/handoff_model.tcl,$(@D)/model_$*.log)
	$(call view_header,$@,/* $(VIEW_NOTE) */)

# COMMITTED VIEWS
# The small views that a chip team reads are kept in views/, and sign-off compares them with the ones just
# built. make views copies a new set there after a change that moves them.
COMMITTED_SUFFIXES := .lef _ss_aged.lib _ff_aged.lib _func.sdc _shift.sdc
COMMITTED_VIEWS := $(addprefix $(TOP),$(COMMITTED_SUFFIXES))
.PHONY: views
views: $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS))
	cp $^ views/

# The abstract against the floorplan and the final layout's pins and power straps.
check-abstract: $(HANDOFF)/$(TOP).lef
	$(PYTHON) scripts/check_abstract.py --lef $< --def $(BUILD)/final/$(TOP).def --outline $(LAYOUT_OUTLINE)

# SIGN-OFF
# The whole sign-off run on the final layout, then the project's own checks. Every part runs, and the
# target fails when any part failed. SIGNOFF_JOBS bounds the parallel tools, since a whole run of this
# size needs most of the machine's memory.
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
# The parts run through a variable, because make runs a recipe that names $(MAKE) even under -n, and with
# .ONESHELL that is the whole sign-off run.
# LEVEL_FLAGS carries a level's -o options into every nested call, since make passes variables on but
# not those options.
LEVEL_FLAGS ?=
SUBMAKE = $(MAKE) --no-print-directory $(LEVEL_FLAGS)
# make signoff judges the delivered levels, ECO 2 and the derivative, after checking that releases 1.1 and
# 1.2, which ECO 2 starts from, rebuild as released. Those two keep their own sign-off targets
# (signoff-top, signoff-eco1) as the record of their releases.
.PHONY: signoff signoff-top power-sources
signoff:
	status=0
	$(SUBMAKE) check-released || status=1
	$(SUBMAKE) signoff-eco2 || status=1
	$(SUBMAKE) signoff-q2 || status=1
	exit $$status

signoff-top: final
	$(SUBMAKE) signoff-checks

# RELEASED LAYOUTS
# The final DEF and GDS of releases 1.1 and 1.2 must rebuild byte for byte, since ECO 2 starts from them.
# views/released.sha256 holds their released hashes. The derivative of release 1.3 is laid out again
# with ECO 2, so its released layout rebuilds only from its release commit.
.PHONY: check-released
check-released: $(BASE_BUILD)/final/$(TOP).gds $(ECO1_BUILD)/final/$(TOP).gds
	sha256sum --strict -c views/released.sha256

# One level's sign-off run and own checks on its final database, which are already built. SIGNOFF_CONFIG
# names the level, and the other variables point the checks at its build.
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
RESET_DESIGN ?= design.json
.PHONY: signoff-checks
signoff-checks:
	status=0
	$(SUBMAKE) handoff || status=1
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1
	$(SUBMAKE) check-layout || status=1
	$(SUBMAKE) scan-flush || status=1
	RESET_DESIGN=$(RESET_DESIGN) bash tests/reset/run.sh || status=1
	$(SUBMAKE) power-sources || status=1
	$(SUBMAKE) check-abstract || status=1
	$(SUBMAKE) check-clock-transition || status=1
	$(SUBMAKE) check-timing-model || status=1
	$(SUBMAKE) census || status=1
	exit $$status

# The feed points of the assumed bump array follow the power grid, so the committed list must equal one
# written from the final DEF.
power-sources: $(BUILD)/final/$(TOP).def
	$(PYTHON) scripts/power_sources.py --def $< --out $(BUILD)/final/power.toml
	diff -q $(POWER_SOURCES) $(BUILD)/final/power.toml

# TIMING MODEL AGAINST THE LAYOUT
# Differences between the model and flat timing that have a known cause, with their bounds, are listed
# for each level, because the bounds follow the level's clock latencies.
# The hand-off's Liberty models at the aged slow and fast corners, timed in place of the block, against flat
# timing of the final database under the same constraints, interface by interface.
ifdef STAGE_RULES
$(BUILD)/final/$(TOP).odb: $(BUILD)/final/$(TOP).gds ;
endif

TIMING_MODEL_EXPLAINED ?= scripts/timing_model_explained.csv
.PHONY: check-timing-model test-timing-model
check-timing-model: $(BUILD)/handoff/$(TOP)_ss_aged.lib $(BUILD)/handoff/$(TOP)_ff_aged.lib $(BUILD)/final/$(TOP).odb \
    $(BUILD)/handoff/$(TOP)_ss.spef $(BUILD)/handoff/$(TOP)_ff.spef
	$(PYTHON) scripts/check_timing_model.py --session "$(call pnr_script,)" --odb $(BUILD)/final/$(TOP).odb \
	  --explained $(TIMING_MODEL_EXPLAINED) \
	  --corner slow $(BUILD)/handoff/$(TOP)_ss_aged.lib $(BUILD)/handoff/$(TOP)_ss.spef \
	  --corner fast $(BUILD)/handoff/$(TOP)_ff_aged.lib $(BUILD)/handoff/$(TOP)_ff.spef \
	  --out $(BUILD)/checks/timing_model

# The slow model with one clock-to-output arc 50 ps late must fail.
test-timing-model: $(BUILD)/handoff/$(TOP)_ss_aged.lib $(BUILD)/final/$(TOP).odb $(BUILD)/handoff/$(TOP)_ss.spef
	PNR_SESSION="$(call pnr_script,)" BUILD_DIR=$(BUILD) bash tests/checks/timing_model_bad.sh

# SCAN SHIFT
.PHONY: scan-flush
SCAN_CHAINS_REPORT ?= $(BUILD)/place/scan_chains.txt
scan-flush:
	SCAN_CHAINS_REPORT=$(SCAN_CHAINS_REPORT) bash tests/scan/run.sh $(BUILD)/final/$(TOP).v

# ROW SPACING
# The derivative's lane never holds two rows in the factor engine's stages less than a slot apart.
.PHONY: prove-row-spacing
prove-row-spacing: q2-src
	bash tests/formal/row_spacing/run.sh

# CLOCK TRANSITION
# The clock limit at the aged slow corner and at FF with the aged capture, in both modes, on the final
# database with the hand-off parasitics, and the bad inputs that the check must fail.
CLOCK_LIMIT_PS ?= 60
CLOCK_CHECK_INPUTS := $(BUILD)/final/$(TOP).odb $(BUILD)/handoff/$(TOP)_ss.spef $(BUILD)/handoff/$(TOP)_ff.spef
.PHONY: check-clock-transition test-clock-transition

check-clock-transition: $(CLOCK_CHECK_INPUTS)
	$(PYTHON) scripts/check_clock_transition.py --odb $< --spef-slow $(word 2,$^) --spef-fast $(word 3,$^) \
	  --limit $(CLOCK_LIMIT_PS) --out $(BUILD)/checks/clock_transition --session "$(call pnr_script,)"

test-clock-transition: $(CLOCK_CHECK_INPUTS)
	CLOCK_CHECK_SESSION="$(call pnr_script,)" bash tests/checks/clock_transition_bad.sh $^ \
	  $(BUILD)/checks/clock_transition_bad

# ECO 1
# The ECO's RTL, model and bench are patches in eco/eco1/, applied to a copy of the frozen files, so
# that the frozen design still rebuilds release 1.1's database. The copy is made again when the frozen
# files or the patches change.
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py model/icic_model/*.py))
ECO1_SOURCES := $(addprefix $(ECO1_SRC)/,$(BASE_SOURCES))
INPUTS_eco1_src = $(ECO1_COPIED) $(ECO1_PATCHES)

.PHONY: eco1-src eco1-synth
eco1-src: $(ECO1_SRC)/applied

$(ECO1_BUILD)/eco1_src/inputs.sha256: FORCE
	$(call content_stamp,$(INPUTS_eco1_src))

$(ECO1_SRC)/applied: $(ECO1_BUILD)/eco1_src/inputs.sha256
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SRC) < $$patch
	done
	find $(ECO1_SRC) -name '*.orig' -o -name '*.rej' | grep . && exit 1
	touch $@

# CONTENT STAMPS OF THE ECO
# As for the stages of the top level, each step of the ECO is redone when the content of its inputs
# changes, and not when only their dates do. A step's stamp waits for the steps before it.
# The scripts and settings that every ECO's edit, repair and final steps read, after their own inputs.
ECO_EDIT_SCRIPTS = eco/eco1/edit.tcl eco/eco1/frozen.tcl eco/eco1/corner.tcl flow/route_pre.tcl flow/parasitics.tcl \
  flow/dont_use.txt $(CONSTRAINTS) $(CLOCK_TRUNK_LAYERS_HOOK)
ECO_REPAIR_SCRIPTS = eco/eco1/repair.tcl eco/eco1/frozen.tcl eco/eco1/corner.tcl flow/route_pre.tcl flow/parasitics.tcl \
  flow/dont_use.txt $(CONSTRAINTS) $(CLOCK_TRUNK_LAYERS_HOOK)
ECO_FINAL_SCRIPTS = flow/final.tcl flow/stage_report.tcl flow/gds_fixed_date.py flow/config.mk
ECO1_SYNTH_INPUTS = $(ECO1_SOURCES) tools/synth.tcl $(CONSTRAINTS)
ECO1_CONES_INPUTS = $(ECO1_BUILD)/synth/$(TOP).v $(BASE_BUILD)/synth/registers.tsv eco/eco1/cones.py eco/eco1/registers.txt
ECO1_EDIT_INPUTS = $(ECO1_BUILD)/edit/cones.tcl $(BASE_BUILD)/final/$(TOP).odb $(BASE_BUILD)/place/scan_chains.txt \
  $(ECO_EDIT_SCRIPTS)
ECO1_REPAIR_INPUTS = $(ECO1_BUILD)/edit/$(TOP).odb $(ECO_REPAIR_SCRIPTS)
ECO1_FINAL_INPUTS = $(ECO1_BUILD)/repair/$(TOP).odb $(ECO_FINAL_SCRIPTS)
ECO1_NETLIST_INPUTS = $(ECO1_BUILD)/edit/cones.tcl $(BASE_BUILD)/synth/$(TOP).v eco/eco1/netlist.tcl

$(ECO1_BUILD)/synth/inputs.sha256: $(ECO1_SRC)/applied FORCE
	$(call content_stamp,$(ECO1_SYNTH_INPUTS))

$(ECO1_BUILD)/cones/inputs.sha256: $(ECO1_BUILD)/synth/$(TOP).v $(BASE_BUILD)/synth/$(TOP).v FORCE
	$(call content_stamp,$(ECO1_CONES_INPUTS))

$(ECO1_BUILD)/edit/inputs.sha256: $(ECO1_BUILD)/edit/cones.tcl $(BASE_BUILD)/final/$(TOP).gds $(BASE_BUILD)/place/$(TOP).def FORCE
	$(call content_stamp,$(ECO1_EDIT_INPUTS))

$(ECO1_BUILD)/repair/inputs.sha256: $(ECO1_BUILD)/edit/$(TOP).odb FORCE
	$(call content_stamp,$(ECO1_REPAIR_INPUTS))

$(ECO1_BUILD)/final/inputs.sha256: $(ECO1_BUILD)/repair/$(TOP).odb FORCE
	$(call content_stamp,$(ECO1_FINAL_INPUTS))

$(ECO1_BUILD)/netlist/inputs.sha256: $(ECO1_BUILD)/edit/cones.tcl $(BASE_BUILD)/synth/$(TOP).v FORCE
	$(call content_stamp,$(ECO1_NETLIST_INPUTS))

# SYNTHESIS OF THE ECO
# The patched copy with the frozen synthesis script, settings and constraints.
eco1-synth: $(ECO1_BUILD)/synth/$(TOP).v

$(ECO1_BUILD)/synth/$(TOP).v: $(ECO1_BUILD)/synth/inputs.sha256
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(call synthesize,$(@D),$(ECO1_SOURCES)) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

# CONES OF THE ECO
# The fan-in cones of the changed and added registers, from the resynthesized netlist.
ECO1_LEFS := $(CELL_LEFS) $(MACRO_LEFS)
$(ECO1_BUILD)/edit/cones.tcl: $(ECO1_BUILD)/cones/inputs.sha256
	mkdir -p $(@D)
	$(PYTHON) eco/eco1/cones.py --netlist $(ECO1_BUILD)/synth/$(TOP).v --base-registers $(BASE_BUILD)/synth/registers.tsv \
	  --changed eco/eco1/registers.txt --lef $(ECO1_LEFS) --out $@

# EDIT
# The cones go into release 1.1's final database, the dead gates are swept, the added flops join the
# chains, the new cells are placed around the locked frozen cells, and the changed nets are routed.
.PHONY: eco1-edit
eco1-edit: $(ECO1_BUILD)/edit/$(TOP).odb

# $(call eco_edit,START_BUILD,CHAINS_REPORT,PREFIX) edits the start level's final database in the target's folder.
define eco_edit
start=$$(date +%s)
ECO_BASE=$(1)/final/$(TOP).odb ECO_CONES=$(@D)/cones.tcl ECO_CHAINS_IN=$(2) ECO_CHAINS_OUT=$(@D)/scan_chains.txt \
  ECO_CORNER=slow ECO_DIR=$(@D) ECO_PREFIX=$(3) \
  $(call pnr_script,eco/eco1/edit.tcl) > $(@D)/edit.log 2>&1 || { tail -30 $(@D)/edit.log; exit 1; }
grep "^eco:" $(@D)/edit.log | grep -v "^eco: scan" | tee $(@D)/summary.txt
mv $(@D)/edit.odb $@
echo "edit: $$(( $$(date +%s) - start )) s" | tee $(@D)/elapsed.txt
endef

$(ECO1_BUILD)/edit/$(TOP).odb: $(ECO1_BUILD)/edit/inputs.sha256
	$(call eco_edit,$(BASE_BUILD),$(BASE_BUILD)/place/scan_chains.txt,eco1)

# REPAIR
# Rounds of slew, hold and setup repair on extracted parasitics, each routed again incrementally, one
# corner a session, with every cell of release 1.1 held in size and place.
ECO1_ROUNDS := slow fast slow
.PHONY: eco1-repair
eco1-repair: $(ECO1_BUILD)/repair/$(TOP).odb

# $(call eco_repair,ECO_BUILD) runs the repair rounds on the level's edit, one corner a session.
define eco_repair
mkdir -p $(@D)
start=$$(date +%s)
input=$(1)/edit/$(TOP).odb
round=0
rm -f $(@D)/summary.txt
for corner in $(ECO1_ROUNDS); do
  round=$$((round + 1))
  output=$(@D)/round$$round.odb
  ECO_CORNER=$$corner ECO_IN=$$input ECO_OUT=$$output ECO_DIR=$(@D) ECO_FROZEN=$(1)/edit/base_cells.txt \
    $(call pnr_script,eco/eco1/repair.tcl) > $(@D)/round$$round.log 2>&1 \
    || { tail -30 $(@D)/round$$round.log; exit 1; }
  grep "^eco:" $(@D)/round$$round.log | sed "s/^eco:/eco: round $$round/" | tee -a $(@D)/summary.txt
  input=$$output
done
cp $$input $@
echo "repair: $$(( $$(date +%s) - start )) s" | tee $(@D)/elapsed.txt
endef

$(ECO1_BUILD)/repair/$(TOP).odb: $(ECO1_BUILD)/repair/inputs.sha256
	$(call eco_repair,$(ECO1_BUILD))

# FINAL OF THE ECO
# Filler cells, supply connections, the final database, DEF and netlist as in release 1.1, then the GDS
# with its date records set to zero.
.PHONY: eco1
eco1: $(ECO1_BUILD)/final/$(TOP).gds

# $(call eco_final,ECO_BUILD) fills the level's repaired database, writes its DEF, netlist and figures, and
# merges the GDS with its date records set to zero.
define eco_final
mkdir -p $(@D)
start=$$(date +%s)
FINAL_IN=$(1)/repair/$(TOP).odb FINAL_OUT=$(@D) $(call pnr_script,flow/final.tcl) > $(@D)/final.log 2>&1 \
  || { tail -30 $(@D)/final.log; exit 1; }
rm -rf $(abspath $(1)/orfs)
mkdir -p $(abspath $(1)/orfs)/results/asap7/$(TOP)/base $(abspath $(1)/orfs)/logs/asap7/$(TOP)/base \
  $(abspath $(1)/orfs)/reports/asap7/$(TOP)/base
cp $(@D)/$(TOP).def $(abspath $(1)/orfs)/results/asap7/$(TOP)/base/6_final.def
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(1)/orfs) BLOCK_DIR=$(abspath $(BASE_BUILD)) NUM_CORES=$(FLOW_THREADS) $(ORFS_TOOLS) do-gds \
  > $(@D)/gds.log 2>&1 || { tail -30 $(@D)/gds.log; exit 1; }
STAGE_NAME=final STAGE_ODB=$(@D)/$(TOP).odb STAGE_DIR=$(@D) STAGE_CLOCKS=propagated STAGE_PARASITICS=extracted \
  $(call pnr_script,flow/stage_report.tcl) > $(@D)/report.log 2>&1 || { tail -30 $(@D)/report.log; exit 1; }
cat $(@D)/summary.txt
$(PYTHON) flow/gds_fixed_date.py $(abspath $(1)/orfs)/results/asap7/$(TOP)/base/6_final.gds --out $@
cp $(1)/edit/scan_chains.txt $(@D)/scan_chains.txt
echo "final: $$(( $$(date +%s) - start )) s" | tee $(@D)/elapsed.txt
endef

$(ECO1_BUILD)/final/$(TOP).gds: $(ECO1_BUILD)/final/inputs.sha256
	$(call eco_final,$(ECO1_BUILD))

$(ECO1_BUILD)/final/$(TOP).odb $(ECO1_BUILD)/final/$(TOP).def: $(ECO1_BUILD)/final/$(TOP).gds ;

# SIGN-OFF OF THE ECO
# The level's build takes the place of the top level's for the hand-off, the sign-off run and the own
# checks. Its synthesis and final layout are made by the targets above, so the level's recipes take them
# as built.
ECO1_LEVEL = BUILD=$(ECO1_BUILD) SIGNOFF_CONFIG=signoff/$(ECO1).toml RESET_DESIGN=eco/eco1/design.json \
  SCAN_CHAINS_REPORT=$(ECO1_BUILD)/final/scan_chains.txt LEVEL_FLAGS="$(ECO1_BUILT)" $(ECO1_BUILT)
ECO1_BUILT := -o $(ECO1_BUILD)/synth/$(TOP).v -o $(ECO1_BUILD)/final/$(TOP).gds
# Taken as built, the final GDS no longer dates the views made from it, so a hand-off older than the layout
# is removed first.
stale_handoff = if [ $(1)/handoff/views.txt -ot $(1)/final/$(TOP).gds ]; then rm -rf $(1)/handoff; fi
.PHONY: signoff-eco1 handoff-eco1
signoff-eco1: eco1 eco1-netlist
	$(call stale_handoff,$(ECO1_BUILD))
	$(SUBMAKE) $(ECO1_LEVEL) signoff-checks

handoff-eco1: eco1
	$(call stale_handoff,$(ECO1_BUILD))
	$(SUBMAKE) $(ECO1_LEVEL) handoff

# FROZEN TABLE
# The sign-off's [frozen] table lists each cell that the ECO removes and each clock sink that it adds. The
# committed table must equal one written from this build.
ECO1_FROZEN_TABLE := signoff/$(ECO1).frozen.toml
.PHONY: eco1-frozen-table check-eco1-frozen
eco1-frozen-table: $(ECO1_BUILD)/final/$(TOP).gds
	$(PYTHON) eco/eco1/frozen_table.py --removed $(ECO1_BUILD)/edit/removed_cells.txt \
	  --cones $(ECO1_BUILD)/edit/cones.tcl --start $(BASE_BUILD)/final/$(TOP).def --out $(ECO1_FROZEN_TABLE)

check-eco1-frozen: $(ECO1_BUILD)/final/$(TOP).gds
	$(PYTHON) eco/eco1/frozen_table.py --removed $(ECO1_BUILD)/edit/removed_cells.txt \
	  --cones $(ECO1_BUILD)/edit/cones.tcl --start $(BASE_BUILD)/final/$(TOP).def --out $(ECO1_BUILD)/frozen.toml
	diff -q $(ECO1_FROZEN_TABLE) $(ECO1_BUILD)/frozen.toml

# EARLY CHECK OF THE ECO
# The level's constraints and exceptions on its resynthesized netlist, which CI reaches without a layout.
.PHONY: early-eco1
early-eco1: $(ECO1_BUILD)/synth/$(TOP).v
	signoff run signoff/$(ECO1).toml --early $< --out $(ECO1_BUILD)/signoff-early -j $(FLOW_THREADS)

# PICTURE OF THE ECO
.PHONY: picture-eco1
picture-eco1: $(ECO1_BUILD)/final/eco_cells.png

$(ECO1_BUILD)/final/eco_cells.png: $(ECO1_BUILD)/final/$(TOP).def eco/eco1/picture.tcl
	LAYOUT_DEF=$< ECO_FROZEN=$(ECO1_BUILD)/edit/base_cells.txt PICTURE=$@ \
	  $(call picture_window_script,eco/eco1/picture.tcl) > $(@D)/picture.log 2>&1
	grep "^picture:" $(@D)/picture.log
	! grep -q "Failed to write image" $(@D)/picture.log

# COMMITTED VIEWS OF THE ECO
# The level's timing views and constraints. Its LEF is compared with release 1.1's, which it must equal.
.PHONY: views-eco1
views-eco1: handoff-eco1
	cp $(addprefix $(ECO1_BUILD)/handoff/$(TOP),_ss_aged.lib _ff_aged.lib _func.sdc _shift.sdc) views/$(ECO1)/
	cmp views/$(TOP).lef $(ECO1_BUILD)/handoff/$(TOP).lef

# NETLIST OF THE ECO
# Release 1.1's synthesized netlist with the same cones copied in and the same gates swept: the netlist
# that the ECO's layout implements, which sign-off's equivalence check reads. The resynthesis itself maps
# the untouched multipliers of the Gram unit and the factor engine in other ways, which the check could
# not decide (run sig10).
ECO1_NETLIST := $(ECO1_BUILD)/netlist/$(TOP).v
.PHONY: eco1-netlist
eco1-netlist: $(ECO1_NETLIST)

$(ECO1_NETLIST): $(ECO1_BUILD)/netlist/inputs.sha256
	mkdir -p $(@D)
	ECO_FROZEN_NETLIST=$(BASE_BUILD)/synth/$(TOP).v ECO_CONES=$(ECO1_BUILD)/edit/cones.tcl ECO_LIBS="$(EQUIV_LIBS)" ECO_PREFIX=eco1 ECO_OUT=$@ \
	  $(call pnr_script,eco/eco1/netlist.tcl) > $(@D)/netlist.log 2>&1 || { tail -30 $(@D)/netlist.log; exit 1; }
	grep "^eco netlist:" $(@D)/netlist.log

# ECO 2
# ECO 2 mends the configuration crossing on release 1.2's layout. Its patches in eco/eco2/ go onto a copy
# of the frozen files after ECO 1's, and its steps are those of ECO 1 with release 1.2's build as the start.
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_SOURCES := $(addprefix $(ECO2_SRC)/,$(BASE_SOURCES))
INPUTS_eco2_src = $(ECO1_COPIED) $(ECO1_PATCHES) $(ECO2_PATCHES)

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/applied

$(ECO2_BUILD)/eco2_src/inputs.sha256: FORCE
	$(call content_stamp,$(INPUTS_eco2_src))

$(ECO2_SRC)/applied: $(ECO2_BUILD)/eco2_src/inputs.sha256
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp --parents $(ECO1_COPIED) $(ECO2_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO2_SRC) < $$patch
	done
	find $(ECO2_SRC) -name '*.orig' -o -name '*.rej' | grep . && exit 1
	touch $@

# CONTENT STAMPS OF ECO 2
ECO2_SYNTH_INPUTS = $(ECO2_SOURCES) tools/synth.tcl $(CONSTRAINTS)
ECO2_CONES_INPUTS = $(ECO2_BUILD)/synth/$(TOP).v $(ECO1_BUILD)/synth/registers.tsv eco/eco1/cones.py eco/eco2/registers.txt
ECO2_EDIT_INPUTS = $(ECO2_BUILD)/edit/cones.tcl $(ECO1_BUILD)/final/$(TOP).odb $(ECO1_BUILD)/final/scan_chains.txt \
  $(ECO_EDIT_SCRIPTS)
ECO2_REPAIR_INPUTS = $(ECO2_BUILD)/edit/$(TOP).odb $(ECO_REPAIR_SCRIPTS)
ECO2_FINAL_INPUTS = $(ECO2_BUILD)/repair/$(TOP).odb $(ECO_FINAL_SCRIPTS)
ECO2_NETLIST_INPUTS = $(ECO2_BUILD)/edit/cones.tcl $(ECO1_NETLIST) eco/eco1/netlist.tcl

$(ECO2_BUILD)/synth/inputs.sha256: $(ECO2_SRC)/applied FORCE
	$(call content_stamp,$(ECO2_SYNTH_INPUTS))

$(ECO2_BUILD)/cones/inputs.sha256: $(ECO2_BUILD)/synth/$(TOP).v $(ECO1_BUILD)/synth/$(TOP).v FORCE
	$(call content_stamp,$(ECO2_CONES_INPUTS))

$(ECO2_BUILD)/edit/inputs.sha256: $(ECO2_BUILD)/edit/cones.tcl $(ECO1_BUILD)/final/$(TOP).gds FORCE
	$(call content_stamp,$(ECO2_EDIT_INPUTS))

$(ECO2_BUILD)/repair/inputs.sha256: $(ECO2_BUILD)/edit/$(TOP).odb FORCE
	$(call content_stamp,$(ECO2_REPAIR_INPUTS))

$(ECO2_BUILD)/final/inputs.sha256: $(ECO2_BUILD)/repair/$(TOP).odb FORCE
	$(call content_stamp,$(ECO2_FINAL_INPUTS))

$(ECO2_BUILD)/netlist/inputs.sha256: $(ECO2_BUILD)/edit/cones.tcl $(ECO1_NETLIST) FORCE
	$(call content_stamp,$(ECO2_NETLIST_INPUTS))

# STEPS OF ECO 2
# Resynthesis of the patched copy, the cones of the changed and added registers, the edit of release 1.2's
# final database, the repair rounds and the final layout, each as in ECO 1.
.PHONY: eco2-synth eco2-edit eco2-repair eco2
eco2-synth: $(ECO2_BUILD)/synth/$(TOP).v

$(ECO2_BUILD)/synth/$(TOP).v: $(ECO2_BUILD)/synth/inputs.sha256
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(call synthesize,$(@D),$(ECO2_SOURCES)) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

$(ECO2_BUILD)/edit/cones.tcl: $(ECO2_BUILD)/cones/inputs.sha256
	mkdir -p $(@D)
	$(PYTHON) eco/eco1/cones.py --netlist $(ECO2_BUILD)/synth/$(TOP).v --base-registers $(ECO1_BUILD)/synth/registers.tsv \
	  --changed eco/eco2/registers.txt --lef $(ECO1_LEFS) --out $@

eco2-edit: $(ECO2_BUILD)/edit/$(TOP).odb

$(ECO2_BUILD)/edit/$(TOP).odb: $(ECO2_BUILD)/edit/inputs.sha256
	$(call eco_edit,$(ECO1_BUILD),$(ECO1_BUILD)/final/scan_chains.txt,eco2)

eco2-repair: $(ECO2_BUILD)/repair/$(TOP).odb

$(ECO2_BUILD)/repair/$(TOP).odb: $(ECO2_BUILD)/repair/inputs.sha256
	$(call eco_repair,$(ECO2_BUILD))

eco2: $(ECO2_BUILD)/final/$(TOP).gds

$(ECO2_BUILD)/final/$(TOP).gds: $(ECO2_BUILD)/final/inputs.sha256
	$(call eco_final,$(ECO2_BUILD))

$(ECO2_BUILD)/final/$(TOP).odb $(ECO2_BUILD)/final/$(TOP).def: $(ECO2_BUILD)/final/$(TOP).gds ;

# NETLIST OF ECO 2
# Release 1.2's netlist that equivalence reads, with ECO 2's cones copied in and the dead gates swept.
ECO2_NETLIST := $(ECO2_BUILD)/netlist/$(TOP).v
.PHONY: eco2-netlist
eco2-netlist: $(ECO2_NETLIST)

$(ECO2_NETLIST): $(ECO2_BUILD)/netlist/inputs.sha256
	mkdir -p $(@D)
	ECO_FROZEN_NETLIST=$(ECO1_NETLIST) ECO_CONES=$(ECO2_BUILD)/edit/cones.tcl ECO_LIBS="$(EQUIV_LIBS)" ECO_PREFIX=eco2 \
	  ECO_OUT=$@ $(call pnr_script,eco/eco1/netlist.tcl) > $(@D)/netlist.log 2>&1 || { tail -30 $(@D)/netlist.log; exit 1; }
	grep "^eco netlist:" $(@D)/netlist.log

# SIGN-OFF OF ECO 2
ECO2_BUILT := -o $(ECO2_BUILD)/synth/$(TOP).v -o $(ECO2_BUILD)/final/$(TOP).gds
ECO2_LEVEL = BUILD=$(ECO2_BUILD) SIGNOFF_CONFIG=signoff/$(ECO2).toml RESET_DESIGN=eco/eco2/design.json \
  SCAN_CHAINS_REPORT=$(ECO2_BUILD)/final/scan_chains.txt LEVEL_FLAGS="$(ECO2_BUILT)" $(ECO2_BUILT)
.PHONY: signoff-eco2 handoff-eco2 views-eco2 early-eco2 eco2-frozen-table check-eco2-frozen
signoff-eco2: eco2 eco2-netlist
	$(call stale_handoff,$(ECO2_BUILD))
	$(SUBMAKE) $(ECO2_LEVEL) signoff-checks

handoff-eco2: eco2
	$(call stale_handoff,$(ECO2_BUILD))
	$(SUBMAKE) $(ECO2_LEVEL) handoff

# The level's timing views and constraints. Its LEF must equal release 1.1's.
views-eco2: handoff-eco2
	mkdir -p views/$(ECO2)
	cp $(addprefix $(ECO2_BUILD)/handoff/$(TOP),_ss_aged.lib _ff_aged.lib _func.sdc _shift.sdc) views/$(ECO2)/
	cmp views/$(TOP).lef $(ECO2_BUILD)/handoff/$(TOP).lef

early-eco2: $(ECO2_BUILD)/synth/$(TOP).v
	signoff run signoff/$(ECO2).toml --early $< --out $(ECO2_BUILD)/signoff-early -j $(FLOW_THREADS)

ECO2_FROZEN_TABLE := signoff/$(ECO2).frozen.toml
ECO2_TABLE_ARGS = --eco eco2 --title "functional ECO 2" --start-name "release 1.2" \
  --added-note "the hclk copy of hresetn and the two synchronizers that bring it and the pending write into clk_core" \
  --removed $(ECO2_BUILD)/edit/removed_cells.txt --cones $(ECO2_BUILD)/edit/cones.tcl --start $(ECO1_BUILD)/final/$(TOP).def
eco2-frozen-table: $(ECO2_BUILD)/final/$(TOP).gds
	$(PYTHON) eco/eco1/frozen_table.py $(ECO2_TABLE_ARGS) --out $(ECO2_FROZEN_TABLE)

check-eco2-frozen: $(ECO2_BUILD)/final/$(TOP).gds
	$(PYTHON) eco/eco1/frozen_table.py $(ECO2_TABLE_ARGS) --out $(ECO2_BUILD)/frozen.toml
	diff -q $(ECO2_FROZEN_TABLE) $(ECO2_BUILD)/frozen.toml

# DERIVATIVE AT Q = 2
# scilly_icic_q2 is the block at Q = 2 with the function of ECO 2. Its sources are the frozen files with
# ECO 1's and ECO 2's patches, then the derivative's own patches in q2/, then its replacement files in
# q2/rtl/, which take the place of the frozen modules of the same names. The copy is made again when any
# of these change.
Q2 := scilly_icic_q2
Q2_BUILD := build/$(Q2)
Q2_SRC := $(Q2_BUILD)/src
Q2_PATCHES := $(sort $(wildcard q2/*.patch))
Q2_FILES := $(sort $(wildcard q2/rtl/*.sv q2/tb/*.sv))
INPUTS_q2_src = $(ECO1_COPIED) $(ECO1_PATCHES) $(ECO2_PATCHES) $(Q2_PATCHES) $(Q2_FILES)

.PHONY: q2-src
q2-src: $(Q2_SRC)/applied

$(Q2_BUILD)/q2_src/inputs.sha256: FORCE
	mkdir -p $(@D)
	sha256sum $(INPUTS_q2_src) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(Q2_SRC)/applied: $(Q2_BUILD)/q2_src/inputs.sha256
	rm -rf $(Q2_SRC)
	mkdir -p $(Q2_SRC)
	cp --parents $(ECO1_COPIED) $(Q2_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES) $(Q2_PATCHES); do
	  patch -p1 --no-backup-if-mismatch -s -d $(Q2_SRC) < $$patch
	done
	find $(Q2_SRC) -name '*.orig' -o -name '*.rej' | grep . && exit 1
	for file in $(Q2_FILES); do
	  cp $$file $(Q2_SRC)/$${file#q2/}
	done
	touch $@

# LEVEL OF THE DERIVATIVE
# The derivative runs the top level's recipes in its own build folder, with its design file, outline and
# feed points. q2-STAGE makes STAGE of the derivative, for example make q2-place.
Q2_OUTLINE := q2/outline.frozen
Q2_LEVEL = BUILD=$(Q2_BUILD) DESIGN_FILE=q2/design.json OUTLINE=$(Q2_OUTLINE) POWER_SOURCES=signoff/$(Q2).power.toml \
  SIGNOFF_CONFIG=signoff/$(Q2).toml RESET_DESIGN=q2/design.json TIMING_MODEL_EXPLAINED=q2/timing_model_explained.csv
Q2_STAGES := synth floorplan place cts grt route eco final equivalence early check-floorplan picture picture-units handoff \
  check-layout census census-causes scan-flush power-sources check-abstract check-clock-transition check-timing-model \
  signoff-checks
.PHONY: $(addprefix q2-,$(Q2_STAGES)) signoff-q2

$(addprefix q2-,$(Q2_STAGES)): q2-%: q2-src
	$(SUBMAKE) $(Q2_LEVEL) $*

signoff-q2: q2-src
	$(SUBMAKE) $(Q2_LEVEL) final
	$(SUBMAKE) $(Q2_LEVEL) signoff-checks

# COMMITTED VIEWS OF THE DERIVATIVE
# The derivative's abstract, timing views and constraints, from its own final database. Sign-off compares
# them with the ones that each run writes, as for the top level.
Q2_VIEWS := views/$(Q2)
.PHONY: views-q2
views-q2: q2-handoff
	mkdir -p $(Q2_VIEWS)
	cp $(addprefix $(Q2_BUILD)/handoff/$(TOP),$(COMMITTED_SUFFIXES)) $(Q2_VIEWS)/
