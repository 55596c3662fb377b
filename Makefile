# Ophicleide-TCC build

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= $(CURDIR)/build
OPENROAD ?= openroad

# Yosys's abc hangs where TMPDIR is long
export TMPDIR := /tmp

.PHONY: all
all: slice-place

FORCE:

.DELETE_ON_ERROR:

# ---------------------------------------------------------------------------
# Slice partition (tcc_slice)

SLICE_DIR := $(BUILD_DIR)/tcc_slice
SLICE_CONFIG := $(CURDIR)/flow/tcc_slice/config.mk
SLICE_SETTINGS := $(CURDIR)/flow/tcc_slice/settings.tcl
SLICE_SDC ?= $(CURDIR)/constraints/tcc_slice_flow.sdc
SLICE_SDC_FILES := $(sort $(SLICE_SDC) $(wildcard $(CURDIR)/constraints/tcc_slice_*.sdc))
SLICE_RTL ?= $(sort $(wildcard $(CURDIR)/rtl/common/*.sv)) $(sort $(wildcard $(CURDIR)/rtl/slice/*.sv))

# DFFHQx4 has no scan twin, so synthesis must map to DFFHQN.
# The platform sets this list with '=', so it is given on make's command line.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_DIR)/orfs FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) SLICE_RTL="$(SLICE_RTL)" SDC_FILE=$(SLICE_SDC) \
  DONT_USE_CELLS="$(SLICE_DONT_USE)"
SLICE_ORFS_RESULTS := $(SLICE_DIR)/orfs/results/asap7/tcc_slice/base
SLICE_ORFS_OBJECTS := $(SLICE_DIR)/orfs/objects/asap7/tcc_slice/base

SLICE_ENV = LEVEL_DIR=$(SLICE_DIR) FLOW_VARS=$(SLICE_DIR)/orfs_vars.tcl \
  LEVEL_SETTINGS=$(SLICE_SETTINGS) FLOW_SDC=$(SLICE_SDC) NUM_CORES=$(NUM_CORES) \
  DESIGN_NAME=tcc_slice PICTURE=$(CURDIR)/runs/tcc_slice_place.png \
  LEVEL_HOOKS=$(CURDIR)/flow/tcc_slice/hooks.tcl
SLICE_RUN = mkdir -p $(SLICE_DIR)/logs $(SLICE_DIR)/reports && \
  $(SLICE_ENV) $(OPENROAD) -no_init -exit -threads $(NUM_CORES)

# Common scripts; a stage's stamp names those that it sources
COMMON := $(CURDIR)/flow/common

.PHONY: slice-synth slice-floorplan slice-pdn slice-global-place slice-place slice-check slice-picture
slice-synth: $(SLICE_DIR)/synth.v
slice-floorplan: $(SLICE_DIR)/floorplan.odb
slice-pdn: $(SLICE_DIR)/pdn.odb
slice-global-place: $(SLICE_DIR)/global_place.odb
slice-place: $(SLICE_DIR)/placed.odb

# Synthesis through ORFS, then the cell count
$(SLICE_DIR)/synth.hash: FORCE
	@flow/scripts/stamp.sh $@ $(SLICE_RTL) $(SLICE_SDC_FILES) $(SLICE_CONFIG) \
	  flow/scripts/synth.tcl flow/scripts/count_cells.tcl $(COMMON)/libraries.tcl "$(SLICE_DONT_USE)"

$(SLICE_DIR)/synth.v: $(SLICE_DIR)/synth.hash
	rm -rf $(SLICE_DIR)/orfs
	$(SLICE_ORFS) synth
	$(SLICE_ORFS) vars
	cp $(SLICE_ORFS_OBJECTS)/vars.tcl $(SLICE_DIR)/orfs_vars.tcl
	cp $(SLICE_ORFS_RESULTS)/1_2_yosys.v $@
	$(SLICE_RUN) -log $(SLICE_DIR)/logs/count_cells.log flow/scripts/count_cells.tcl

# Floorplan, power grid and placement in the flow's own scripts
$(SLICE_DIR)/floorplan.hash: $(SLICE_DIR)/synth.v FORCE
	@flow/scripts/stamp.sh $@ $(SLICE_DIR)/synth.v $(SLICE_DIR)/orfs_vars.tcl $(SLICE_SDC_FILES) \
	  $(SLICE_SETTINGS) $(addprefix $(COMMON)/,libraries.tcl constraints.tcl scan.tcl pins.tcl) \
	  flow/tcc_slice/floorplan.tcl

$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/floorplan.hash
	$(SLICE_RUN) -log $(SLICE_DIR)/logs/floorplan.log flow/tcc_slice/floorplan.tcl

$(SLICE_DIR)/pdn.hash: $(SLICE_DIR)/floorplan.odb FORCE
	@flow/scripts/stamp.sh $@ $(SLICE_DIR)/floorplan.odb $(SLICE_SETTINGS) \
	  $(addprefix $(COMMON)/,libraries.tcl supply.tcl) flow/tcc_slice/pdn.tcl

$(SLICE_DIR)/pdn.odb: $(SLICE_DIR)/pdn.hash
	$(SLICE_RUN) -log $(SLICE_DIR)/logs/pdn.log flow/tcc_slice/pdn.tcl

$(SLICE_DIR)/global_place.hash: $(SLICE_DIR)/pdn.odb FORCE
	@flow/scripts/stamp.sh $@ $(SLICE_DIR)/pdn.odb $(SLICE_SDC_FILES) $(SLICE_SETTINGS) \
	  $(addprefix $(COMMON)/,libraries.tcl constraints.tcl reports.tcl) \
	  flow/tcc_slice/global_place.tcl

$(SLICE_DIR)/global_place.odb: $(SLICE_DIR)/global_place.hash
	$(SLICE_RUN) -log $(SLICE_DIR)/logs/global_place.log flow/tcc_slice/global_place.tcl

$(SLICE_DIR)/place.hash: $(SLICE_DIR)/global_place.odb FORCE
	@flow/scripts/stamp.sh $@ $(SLICE_DIR)/global_place.odb $(SLICE_SDC_FILES) $(SLICE_SETTINGS) \
	  $(addprefix $(COMMON)/,libraries.tcl constraints.tcl scan.tcl supply.tcl reports.tcl) \
	  flow/tcc_slice/place.tcl

$(SLICE_DIR)/placed.odb: $(SLICE_DIR)/place.hash
	$(SLICE_RUN) -log $(SLICE_DIR)/logs/place.log flow/tcc_slice/place.tcl

# Checks of the placed slice: constraints, macros and supply, then the
# floorplan and scan targets
.PHONY: slice-check-placed slice-check-floorplan
slice-check: slice-check-placed slice-check-floorplan
slice-check-placed: $(SLICE_DIR)/placed.odb
	$(SLICE_RUN) -log $(SLICE_DIR)/logs/check_placed.log flow/scripts/check_placed.tcl
slice-check-floorplan: $(SLICE_DIR)/placed.odb
	$(SLICE_RUN) -log $(SLICE_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl

# Global-route congestion of the placed slice, without saving the routes
.PHONY: slice-congestion
slice-congestion: $(SLICE_DIR)/placed.odb
	$(SLICE_RUN) -log $(SLICE_DIR)/logs/congestion.log flow/scripts/congestion.tcl

# Layout picture of the placed slice
slice-picture: $(SLICE_DIR)/placed.odb
	$(SLICE_RUN) -log $(SLICE_DIR)/logs/picture.log flow/scripts/picture.tcl

# Clock tree, global route, detailed route and the final database in the
# common stage scripts, then the GDS streamed by the flow's KLayout step
SLICE_STAGE_COMMON = $(SLICE_SDC_FILES) $(SLICE_SETTINGS) flow/tcc_slice/hooks.tcl \
  $(addprefix $(COMMON)/,corners.tcl constraints.tcl reports.tcl supply.tcl)

.PHONY: slice-cts slice-grt slice-route slice-eco slice-final slice-gds
slice-cts: $(SLICE_DIR)/cts.odb
slice-grt: $(SLICE_DIR)/grt.odb
slice-route: $(SLICE_DIR)/routed.odb
slice-eco: $(SLICE_DIR)/eco.odb
slice-final: $(SLICE_DIR)/final.odb
slice-gds: $(SLICE_DIR)/final.gds

$(SLICE_DIR)/cts.hash: $(SLICE_DIR)/placed.odb FORCE
	@flow/scripts/stamp.sh $@ $(SLICE_DIR)/placed.odb $(SLICE_STAGE_COMMON) $(COMMON)/cts.tcl $(COMMON)/tree_structure.tcl

$(SLICE_DIR)/cts.odb: $(SLICE_DIR)/cts.hash
	$(SLICE_RUN) -log $(SLICE_DIR)/logs/cts.log $(COMMON)/cts.tcl

$(SLICE_DIR)/grt.hash: $(SLICE_DIR)/cts.odb FORCE
	@flow/scripts/stamp.sh $@ $(SLICE_DIR)/cts.odb $(SLICE_STAGE_COMMON) $(COMMON)/global_route.tcl

$(SLICE_DIR)/grt.odb: $(SLICE_DIR)/grt.hash
	$(SLICE_RUN) -log $(SLICE_DIR)/logs/global_route.log $(COMMON)/global_route.tcl

$(SLICE_DIR)/route.hash: $(SLICE_DIR)/grt.odb FORCE
	@flow/scripts/stamp.sh $@ $(SLICE_DIR)/grt.odb $(SLICE_STAGE_COMMON) $(COMMON)/detail_route.tcl

$(SLICE_DIR)/routed.odb: $(SLICE_DIR)/route.hash
	$(SLICE_RUN) -log $(SLICE_DIR)/logs/detail_route.log $(COMMON)/detail_route.tcl

# ECO on the routed database: repair on extracted parasitics, routed again.
# Not yet in the chain to the final stage: its first run on the slice
# stalled in the detailed router and was stopped.
$(SLICE_DIR)/eco.hash: $(SLICE_DIR)/routed.odb FORCE
	@flow/scripts/stamp.sh $@ $(SLICE_DIR)/routed.odb $(SLICE_STAGE_COMMON) $(COMMON)/eco.tcl

$(SLICE_DIR)/eco.odb: $(SLICE_DIR)/eco.hash
	$(SLICE_RUN) -log $(SLICE_DIR)/logs/eco.log $(COMMON)/eco.tcl

# Threshold-voltage ECO: swaps to SLVT on the routed wires' parasitics,
# written as a script that the final stage applies
$(SLICE_DIR)/vt_eco.hash: $(SLICE_DIR)/routed.odb FORCE
	@flow/scripts/stamp.sh $@ $(SLICE_DIR)/routed.odb $(SLICE_STAGE_COMMON) $(COMMON)/vt_eco.tcl

$(SLICE_DIR)/vt_eco_swaps.tcl: $(SLICE_DIR)/vt_eco.hash
	$(SLICE_RUN) -log $(SLICE_DIR)/logs/vt_eco.log $(COMMON)/vt_eco.tcl

$(SLICE_DIR)/final.hash: $(SLICE_DIR)/routed.odb $(SLICE_DIR)/vt_eco_swaps.tcl FORCE
	@flow/scripts/stamp.sh $@ $(SLICE_DIR)/routed.odb $(SLICE_DIR)/vt_eco_swaps.tcl $(SLICE_STAGE_COMMON) \
	  $(COMMON)/final.tcl

$(SLICE_DIR)/final.odb: $(SLICE_DIR)/final.hash
	$(SLICE_RUN) -log $(SLICE_DIR)/logs/final.log $(COMMON)/final.tcl

# The flow's KLayout step streams the DEF from its own results folder,
# where the technology file finds the LEFs. The platform's fakeram has no
# layout, so the merge must accept it empty.
$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.odb
	mkdir -p $(SLICE_ORFS_RESULTS) $(SLICE_DIR)/orfs/logs/asap7/tcc_slice/base
	cp $(SLICE_DIR)/final.def $(SLICE_ORFS_RESULTS)/6_final.def
	$(SLICE_ORFS) GDS_ALLOW_EMPTY="fake.*" do-gds
	cp $(SLICE_ORFS_RESULTS)/6_final.gds $@

# Layout picture of the slice's GDS, routing layers up to M6
.PHONY: slice-gds-picture
slice-gds-picture: $(SLICE_DIR)/final.gds
	$(PYTHON_EXE) flow/scripts/gds_picture.py $< runs/tcc_slice_final.png M6

.PHONY: clean-slice
clean-slice:
	rm -rf $(SLICE_DIR)

# Top level (tcc_top)
include flow/tcc_top/top.mk

# Static IR of the placed slice
include flow/tcc_slice/ir.mk

# Hand-off views of both levels
include flow/eco.mk
include flow/views.mk

# ---------------------------------------------------------------------------
# Sign-off of both levels, then the project's own checks
#
# `make signoff` builds every level from the committed files to GDS, writes
# the hand-off views, runs the whole of signoff on tcc_slice and then tcc_top
# with --record, then the own checks below. Every step runs even when an
# earlier one fails, and the target fails at the end if any did. The own
# checks name no prerequisites, so that a missing final file makes them fail
# rather than start a rebuild.

SIGNOFF_JOBS ?= $(NUM_CORES)
PYTHON_EXE ?= python3
GATE_DIR := $(BUILD_DIR)/gate
OWN_CHECKS := scan-shift xprop flat-timing vt-share slice-geometry ir-maps

.PHONY: signoff signoff-build signoff-slice signoff-top signoff-top-eco $(OWN_CHECKS)
signoff: signoff-build
	@failed=""; \
	for target in views signoff-slice signoff-top signoff-top-eco $(OWN_CHECKS); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-build: $(SLICE_DIR)/final.gds slice-views $(TOP_DIR)/final.gds eco-final

signoff-slice:
	signoff run signoff/tcc_slice.toml --record -j $(SIGNOFF_JOBS)

signoff-top:
	signoff run signoff/tcc_top.toml --record -j $(SIGNOFF_JOBS)

signoff-top-eco: eco-source
	signoff run signoff/tcc_top_eco.toml --record -j $(SIGNOFF_JOBS)

# Scan shift through every chain of both netlists, then the same check on broken copies
scan-shift:
	python3 scripts/scan_shift.py --slice $(SLICE_DIR)/final.v --top $(HANDOFF_TOP_DIR)/final.v \
	  --work $(GATE_DIR)/scan_shift
	python3 scripts/scan_shift.py --self-test --slice $(SLICE_DIR)/final.v \
	  --work $(GATE_DIR)/scan_shift_self_test

# Four-state simulations of the top, with the clamps-open case that must fail
xprop:
	python3 scripts/xprop.py --self-test --slice $(SLICE_DIR)/final.v --top $(HANDOFF_TOP_DIR)/final.v \
	  --work $(GATE_DIR)/xprop

# Flat timing across the hierarchy, every mode at the slow and the fast corner
flat-timing:
	scripts/flat_timing.sh --threads $(NUM_CORES) --top-netlist $(HANDOFF_TOP_DIR)/final.v \
	  --top-spef $(HANDOFF_TOP_DIR)/final_CORNER.spef $(BUILD_DIR)/flat_timing

# SLVT share of each level
vt-share:
	BUILD_DIR=$(BUILD_DIR) $(PYTHON_EXE) scripts/vt_share.py tcc_slice=$(BUILD_DIR)/signoff/tcc_slice/layout/final.v \
	  tcc_top=$(BUILD_DIR)/signoff/tcc_top_eco/layout/final.v

# Utilization, outline, channels and pins of the final slice
slice-geometry:
	SLICE_GEOMETRY_DB=$(SLICE_DIR)/final.odb $(OPENROAD) -no_init -exit -threads 1 scripts/slice_geometry.tcl

# Maps of each supply net's drop, from signoff's ir output
ir-maps:
	BUILD_DIR=$(BUILD_DIR) $(PYTHON_EXE) scripts/ir_maps.py --level tcc_top --run $(BUILD_DIR)/signoff/tcc_top_eco \
	  $(BUILD_DIR)/ir_maps/tcc_top
	BUILD_DIR=$(BUILD_DIR) $(PYTHON_EXE) scripts/ir_maps.py --level tcc_slice $(BUILD_DIR)/ir_maps/tcc_slice

# Fixed thread count of each layout stage
include flow/threads.mk
