# Top settings for ORFS synthesis

REPO_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = tcc_top
export DESIGN_NICKNAME = tcc_top
export PLATFORM = asap7

# Sources
# The slices are black boxes from their Liberty view, so their RTL is not read.
# The FIFO macro's model only gives slang the ports; the Liberty view wins.
export TOP_RTL ?= $(sort $(wildcard $(REPO_DIR)/rtl/common/*.sv)) \
                  $(sort $(wildcard $(REPO_DIR)/rtl/top/*.sv))
export VERILOG_FILES = $(TOP_RTL) $(REPO_DIR)/views/fakeregfile_64x64.v
export SDC_FILE ?= $(REPO_DIR)/constraints/tcc_top_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros: the FIFO register files and the hardened slices
export SLICE_VIEWS ?= $(REPO_DIR)/build/tcc_slice
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(SLICE_VIEWS)/tcc_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(SLICE_VIEWS)/tcc_slice_slow.lib
export ADDITIONAL_GDS = $(SLICE_VIEWS)/final.gds

# The platform's fakeregfile has no layout, so the GDS merge must accept it empty
export GDS_ALLOW_EMPTY = fake.*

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
# The merge's registers stay ungated. Every group of them loads on a decision
# made in the same cycle, by pk_ready (its budget is 360 ps of the 889) or by
# the grant over the four FIFOs' fronts, and a gate's enable must settle a
# gate's delay and its setup before a register's input would: in the ninth
# pass the worst setup paths at global route (-146.4 to -91.6 ps) all ended
# at the merge's gate enables.
export CLOCK_GATE_SKIP_MODULES = tcc_merge
