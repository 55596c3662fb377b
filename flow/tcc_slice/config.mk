# Slice partition settings for ORFS synthesis

REPO_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = tcc_slice
export DESIGN_NICKNAME = tcc_slice
export PLATFORM = asap7

# Sources
export SLICE_RTL ?= $(sort $(wildcard $(REPO_DIR)/rtl/common/*.sv)) \
                    $(sort $(wildcard $(REPO_DIR)/rtl/slice/*.sv))
export VERILOG_FILES = $(SLICE_RTL)
export SDC_FILE ?= $(REPO_DIR)/constraints/tcc_slice_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_SCRIPT = $(REPO_DIR)/flow/scripts/synth.tcl
# The flow SDC sets its period through a variable that ORFS does not parse
export ABC_CLOCK_PERIOD_IN_PS = 889
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4

