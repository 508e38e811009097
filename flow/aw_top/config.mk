# Top synthesis settings

export DESIGN_NAME = aw_top
export DESIGN_NICKNAME = aw_top
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/flow/sdc/aw_top_func.sdc

# The lane is a black box here: the abstract of the placed lane stands in for it.
export LANE_LEF ?= $(PROJECT_DIR)/build/aw_top/lane/aw_lane.lef
export LANE_SLOW_LIB ?= $(PROJECT_DIR)/build/aw_top/lane/aw_lane_slow.lib

# memories and lanes
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(LANE_LEF)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(LANE_SLOW_LIB)

# Declare the lane's banks as well, because the lane's sources are read with the top's.
export ADDITIONAL_LIBS += $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Map against the slow corner, where the 8.33 ns period is signed off.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 8330

# mapping
export ABC_AREA = 1
