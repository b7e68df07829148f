FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BLOCK_DIR ?= $(PROJECT_DIR)/build/scilly_icic

# DESIGN
export DESIGN_NAME = scilly_icic
export DESIGN_NICKNAME = scilly_icic
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(BLOCK_DIR)/synth/scilly_icic.v
export SDC_FILE = $(FLOW_DIR)/flow.sdc
export PROJECT_DIR

# LIBRARIES
# RVT comes first, so that taps, ties and fill are RVT. Both corners carry the macros' typical views.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeram_256x64 fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets its own list later, and override keeps this one. The delay cells HB1xp67 to HB4xp67 are
# left out of the list, so that hold repair gets more delay for its area than from BUFx2.
override export DONT_USE_CELLS = $(shell grep -v '^\#' $(FLOW_DIR)/dont_use.txt | cut -d ' ' -f 1)

# CONSTRAINTS
# The constraints read both corner roles of the session, and scan_en stays free so that repair also sees
# the shift paths.
export SIGNOFF_ROLE = slow fast
export FLOW_SCAN_FREE = 1
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# FLOORPLAN
# flow/floorplan.py writes the outline, macro and pin places from the synthesized netlist.
-include $(BLOCK_DIR)/floorplan/outline.mk
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan/macros.tcl
export IO_CONSTRAINTS = $(BLOCK_DIR)/floorplan/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl
export PLACE_DENSITY = 0.66
# The timing-driven passes of global placement repair a rough placement and would keep what they insert,
# about 42,000 buffers and inverters in the release 1.0 layout. They only weight nets here, and repair
# runs on the legal placement and behind the clock tree.
export GPL_KEEP_OVERFLOW = 0
export SCAN_CHAINS = 16
export SCAN_SE_GROUP = 24

# TIMING REPAIR
export SETUP_SLACK_MARGIN = 0

# Settings of the clock tree and routing steps stand apart, so that a change there keeps the placement.
include $(FLOW_DIR)/config_route.mk

