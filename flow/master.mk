# ORFS settings shared by both partition masters
# Included by flow/<master>.mk. VARIANT names the flow (start, baseline,
# planned); PLAN_DIR, when set, supplies the master's netlist and pins.

export PLATFORM          = asap7
export DESIGN_NICKNAME   = $(DESIGN_NAME)
export FLOW_VARIANT      = $(VARIANT)
export PROJECT_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export ABC_AREA           = 0
export SDC_FILE           = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).sdc
export MASTER_SDC         = $(SDC_FILE)
export CONSTRAINTS_DIR    = $(PROJECT_ROOT)/constraints

# Corners
# The fakeram views have one typical library each, used at both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export GDS_ALLOW_EMPTY = fakeram.*

# Floorplan
# Every master has the same footprint so that any grid of tiles abuts.
include $(PROJECT_ROOT)/flow/footprint.mk
export DIE_AREA            = 0 0 $(FOOTPRINT_W) $(FOOTPRINT_H)
export CORE_AREA           = $(ROW_MARGIN_X) $(ROW_MARGIN_Y) $(shell echo "$(FOOTPRINT_W) - $(ROW_MARGIN_X)" | bc) $(shell echo "$(FOOTPRINT_H) - $(ROW_MARGIN_Y)" | bc)
export PDN_TCL             = $(PROJECT_ROOT)/flow/hooks/pdn.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/hooks/$(DESIGN_NAME)_macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1

# Pins
# The start flow runs the stock pin placer with each port group held to the
# side that faces its partner. A plan supplies fixed pins instead.
export IO_PLACER_H = M4
export IO_PLACER_V = M5
ifeq ($(PLAN_DIR),)
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/hooks/$(DESIGN_NAME)_sides.tcl
else
export SYNTH_NETLIST_FILES = $(PLAN_DIR)/$(DESIGN_NAME).v
export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/hooks/plan_pins.tcl
export PLAN_PINS_DEF       = $(PLAN_DIR)/$(DESIGN_NAME).pins.def
export PLAN_BUDGET_SDC     = $(PLAN_DIR)/$(DESIGN_NAME).budget.sdc
endif

# Placement
export PLACE_DENSITY = $(MASTER_PLACE_DENSITY)

# Clock tree and repair
# Port budgets count from the built tree, so timing repair after the tree
# runs in our own hook once the SDC has been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/hooks/post_cts.tcl
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0
export SKIP_REPORT_METRICS    = 0

