# core master
export DESIGN_NAME = core
include $(dir $(lastword $(MAKEFILE_LIST)))master.mk

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/common/,chip_pkg.sv reset_sync.sv cfg_stage.sv) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/core/*.sv))
export SYNTH_BLACKBOXES = fakeram7_256x32 fakeram7_64x25

SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_64x25.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x25.lib

export VERILOG_TOP_PARAMS = $(MASTER_PARAMS)

MASTER_PLACE_DENSITY = 0.70
