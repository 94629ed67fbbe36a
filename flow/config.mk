# Ganymede-PTO synthesis settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = ganymede_pto
export DESIGN_NICKNAME = ganymede_pto
export PLATFORM        = asap7

# Sources
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE      = $(PROJECT_DIR)/constraints/ganymede_pto.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# Map at the slow corner
export CORNER = WC

# Map for speed
# The stock full-adder map and the quick ABC pass inside synth give slow logic
# on ASAP7 at this size, so both are dropped. LVT comes first, so flops and
# clock buffers are LVT, and SLVT is left for the critical gates.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ASAP7_USE_VT   = LVT SLVT

# Keep the netlist flat
export SYNTH_HIERARCHICAL = 0

# Keep the RTL's registers by name
# The clock gates are RTL instances, so synthesis inserts none of its own.
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/scripts/synth.tcl
