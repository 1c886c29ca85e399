# l2slice master
export DESIGN_NAME = l2slice
include $(dir $(lastword $(MAKEFILE_LIST)))master.mk

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/common/,chip_pkg.sv reset_sync.sv cfg_stage.sv) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/l2slice/*.sv))
export SYNTH_BLACKBOXES = fakeram7_128x64 fakeram7_64x21

SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib

export VERILOG_TOP_PARAMS = $(MASTER_PARAMS)

MASTER_PLACE_DENSITY = 0.70
