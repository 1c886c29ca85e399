# core master in arrangement B
include $(dir $(lastword $(MAKEFILE_LIST)))../core.mk
include $(PROJECT_ROOT)/flow/B/footprint.mk

# Floorplan
FOOTPRINT_W = $(FOOTPRINT_W_core)
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/B/hooks/core_macros.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/B/hooks/core_pdn.tcl

# Repair
# At 1370 ps a repair that stopped at zero left 0.57 ps after routing, short
# of the start's 1% to 3% rule, so the repair aims 20 ps above zero. B's
# period was then set by the baseline's band (constraints/B/clocks.tcl), at
# which the core has slack to spare.
export SETUP_SLACK_MARGIN = 20

# Constraints
export SDC_FILE        = $(PROJECT_ROOT)/constraints/B/core.sdc
export MASTER_SDC      = $(SDC_FILE)
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints/B

# Pins
ifeq ($(PLAN_DIR),)
export IO_CONSTRAINTS       = $(PROJECT_ROOT)/flow/B/hooks/core_sides.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/B/hooks/pin_keepout.tcl
endif

# Timing views
# The view step reads the flow's final SDC, in which the clock ports have a
# driving cell. write_timing_model would count that cell into every arc, so
# the step gets a platform hook that leaves it out.
ifneq ($(filter do-generate_abstract generate_abstract,$(MAKECMDGOALS)),)
override export PLATFORM_TCL = $(PROJECT_ROOT)/flow/B/hooks/view_drivers.tcl
endif
