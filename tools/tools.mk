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
# $(call synthesize,OUT_DIR)
synthesize = $(SYNTH_EXE) tools/synth.tcl $(1) $(TOP) $(SYNTH_THREADS) constraints/func.sdc $(SOURCES)

# PLACE AND ROUTE
# ORFS runs its steps on laypnr; own scripts run with the same threads.
ORFS_TOOLS := OPENROAD_EXE=$(PNR_EXE)
pnr_script = $(PNR_EXE) -threads $(FLOW_THREADS) -exit $(1)

# PICTURES
picture_script = QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -threads 2 -exit $(1)

# SIMULATION
SIM := tools/sim.sh

# EQUIVALENCE
# The placed netlist, scan stitched, against the RTL. scan_en is held at 0 and scan_out, which the RTL
# ties low, is taken off both sides. eqcheck refuses links and inputs in its own folder, so it runs in the
# real folder with its inputs in in/.
EQUIV_DIR := $(BUILD)/eqcheck
EQUIV_NETLIST := $(BUILD)/place/$(TOP).odb

$(EQUIV_DIR)/passed: $(EQUIV_NETLIST) $(SOURCES) tools/eqcheck/job.yaml tools/eqcheck/netlist.tcl tools/tools.mk
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	start=$$(date +%s)
	$(SYNTH_EXE) ref --top $(TOP) $(foreach lib,$(SLOW_CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(SOURCES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	EQUIV_ODB=$(EQUIV_NETLIST) EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v \
	  $(call pnr_script,tools/eqcheck/netlist.tcl) > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@LIBS@|$(foreach lib,$(SLOW_CELL_LIBS) $(MACRO_LIBS),'$(lib)',)|" tools/eqcheck/job.yaml \
	  | sed -e "s|,\]|]|" > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))"
	status=0
	$(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1 || status=$$?
	tail -5 eqcheck.out
	echo "equivalence: eqcheck exit $$status in $$(( $$(date +%s) - start )) s" | tee status.txt
	test $$status -eq 0
	touch passed
