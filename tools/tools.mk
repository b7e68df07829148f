# TOOLS
SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
SIM_EXE := poppy
EQUIV_EXE := eqcheck
PICTURE_EXE := openroad

SYNTH_THREADS ?= $(FLOW_THREADS)
EQUIV_THREADS ?= 4

# Slow-corner libraries for the reference and the equivalence job, in the order of synthesis.
SLOW_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS := $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# SYNTHESIS
# $(call synthesize,OUT_DIR[,SOURCES]), the design's own sources unless others are given
synthesize = $(SYNTH_EXE) tools/synth.tcl $(1) $(TOP) $(SYNTH_THREADS) constraints/func.sdc $(or $(2),$(SOURCES))

# PLACE AND ROUTE
# ORFS runs its steps on laypnr; own scripts run with the same threads.
ORFS_TOOLS := OPENROAD_EXE=$(PNR_EXE)
pnr_script = $(PNR_EXE) -threads $(FLOW_THREADS) -exit $(1)

# PICTURES
picture_script = QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -threads 2 -exit $(1)
# Highlights need the window mode, which draws offscreen all the same.
picture_window_script = QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -gui -no_init -threads 2 -exit $(1)

# SIMULATION
SIM := tools/sim.sh

# EQUIVALENCE
# Two jobs prove the placed netlist equal to the RTL. The first proves the synthesized netlist against
# the RTL with the stages of synthesis as hints, in the mode replace, and takes an x of the RTL as free
# to match, because the reference lists x and undriven bits. The second proves the placed netlist, scan
# stitched, against the synthesized one register by register, with scan_en held at 0. scan_out, which
# the RTL ties low, is taken off all three. eqcheck refuses links and inputs in its own folder, so it
# runs in the real folder with its inputs in in/.
EQUIV_DIR := $(BUILD)/eqcheck
EQUIV_LIBS := $(SLOW_CELL_LIBS) $(MACRO_LIBS)
equiv_job = sed -e "s|@TOP@|$(TOP)|g" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
  -e "s|@LIBS@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|" -e "s|,\]|]|" tools/eqcheck/$(1).yaml > $(EQUIV_DIR)/$(1).yaml
equiv_netlist = EQUIV_DESIGN=$(1) EQUIV_NETLIST=$(EQUIV_DIR)/in/$(2).v EQUIV_TOP=$(TOP) EQUIV_LIBS="$(EQUIV_LIBS)" \
  $(call pnr_script,tools/eqcheck/netlist.tcl) > $(EQUIV_DIR)/$(2).log 2>&1 || { tail -20 $(EQUIV_DIR)/$(2).log; exit 1; }

$(EQUIV_DIR)/passed: $(BUILD)/place/$(TOP).def tools/eqcheck/rtl.yaml tools/eqcheck/layout.yaml \
    tools/eqcheck/netlist.tcl tools/tools.mk
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	start=$$(date +%s)
	$(SYNTH_EXE) ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(SOURCES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	$(call equiv_netlist,$(BUILD)/synth/$(TOP).v,synth)
	$(call equiv_netlist,$(BUILD)/place/$(TOP).odb,placed)
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	$(call equiv_job,rtl)
	$(call equiv_job,layout)
	cd "$$(realpath $(EQUIV_DIR))"
	failed=0
	for job in rtl layout; do
	  status=0
	  $(EQUIV_EXE) --config $$job.yaml > $$job.out 2>&1 || status=$$?
	  grep "Verdict" $$job.out | tail -1
	  echo "equivalence: $$job job exit $$status at $$(( $$(date +%s) - start )) s" | tee -a status.txt
	  [ $$status -eq 0 ] || failed=1
	done
	[ $$failed -eq 0 ]
	touch passed

# HOOKS
# The router's own setting that holds the clock trunks to M6 and M7, sourced by the flow's clock tree and
# routing steps. The stage stamps name it by its path in the project, and the flow, which runs in another
# folder, gets the absolute path.
CLOCK_TRUNK_LAYERS_HOOK := tools/hooks/clock_trunk_layers.tcl
export CLOCK_TRUNK_LAYERS_TCL := $(abspath $(CLOCK_TRUNK_LAYERS_HOOK))

# VIEW HEADER
# $(call view_header,FILE,LINE) puts LINE in place of the first line that the router writes into every view,
# which names the tool and its build, so that committed views carry no tool name and equal a rebuild.
view_header = sed -i -e '1i\$(2)' -e '/^\(\#\|\/\*\) generated-by: laypnr /d' $(1)

# HOLD REPAIR
# The option of the router's repair that leaves endpoints which meet the hold margin as they are, used on
# global routes (flow/grt_pre.tcl) and in the ECOs' repair rounds (eco/eco1/repair.tcl).
export HOLD_MISSED_ONLY_ARGS := -hold_missed_only

# ECO REPAIR
# The option of the router's repair that moves no cell, so that the ECO's repairs leave every cell where
# legalization put it and the frozen cells where they stand (eco/eco1/edit.tcl and repair.tcl).
export REPAIR_IN_PLACE_ARGS := -skip_cell_moves
