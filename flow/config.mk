# Synthesis settings for OpenROAD-flow-scripts; the later stages are flow/scripts/*.tcl
MPS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = mps
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(sort $(wildcard $(MPS_ROOT)/rtl/*.sv))
export SDC_FILE = $(MPS_ROOT)/flow/mps_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM views are read from the PDK in place
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_1P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# Map at the slow corner, where the block is signed off
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 8680

# ABC's default script gives slower logic on this kit than its area script
export ABC_AREA = 1

# Yosys's own generic ABC pass ran for half an hour on the sixteen similar
# lanes, so it is skipped and the Liberty mapping pass does the optimization
export SYNTH_ARGS = -noabc
