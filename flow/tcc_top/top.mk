# Top level (tcc_top) and the slice views that it reads

TOP_DIR := $(BUILD_DIR)/tcc_top
TOP_CONFIG := $(CURDIR)/flow/tcc_top/config.mk
TOP_SETTINGS := $(CURDIR)/flow/tcc_top/settings.tcl
TOP_SDC ?= $(CURDIR)/constraints/tcc_top_flow.sdc
TOP_RTL ?= $(sort $(wildcard $(CURDIR)/rtl/common/*.sv)) $(sort $(wildcard $(CURDIR)/rtl/top/*.sv))

# Views of the slice that the top reads, by default the slice's own build.
# Synthesis, floorplan and placement depend on the layout view alone, so
# they can run on early timing views. The clock tree and every later stage
# depend on the timing views too, and run again once the final ones land.
TOP_SLICE_VIEWS ?= $(SLICE_DIR)
TOP_SLICE_LAYOUT_VIEW = $(TOP_SLICE_VIEWS)/tcc_slice.lef
TOP_SLICE_TIMING_VIEWS = $(TOP_SLICE_VIEWS)/tcc_slice_slow.lib $(TOP_SLICE_VIEWS)/tcc_slice_fast.lib

# CPUs for every tool run of the top, such as TOP_CPUS=4-7; empty leaves them free
TOP_CPUS ?=
TOP_PIN = $(if $(TOP_CPUS),taskset -c $(TOP_CPUS))

# DFFHQx4 has no scan twin. The platform sets this list with '=', so it is given on make's command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(TOP_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_DIR)/orfs FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) TOP_RTL="$(TOP_RTL)" SDC_FILE=$(TOP_SDC) \
  SLICE_VIEWS=$(TOP_SLICE_VIEWS) DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_ORFS_RESULTS := $(TOP_DIR)/orfs/results/asap7/tcc_top/base
TOP_ORFS_OBJECTS := $(TOP_DIR)/orfs/objects/asap7/tcc_top/base

# Environment of the top's openroad runs in a level folder
top_env = LEVEL_DIR=$(1) FLOW_VARS=$(1)/orfs_vars.tcl LEVEL_SETTINGS=$(TOP_SETTINGS) \
  ECO_SETTINGS=$(CURDIR)/flow/tcc_top/eco_settings.tcl \
  FLOW_SDC=$(TOP_SDC) NUM_CORES=$(NUM_CORES) DESIGN_NAME=tcc_top REPO_DIR=$(CURDIR) \
  LEVEL_HOOKS=$(CURDIR)/flow/tcc_top/hooks.tcl
TOP_ENV = $(call top_env,$(TOP_DIR))
TOP_RUN = mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports && \
  $(TOP_ENV) $(TOP_PIN) $(OPENROAD) -no_init -exit -threads $(NUM_CORES)

.PHONY: top-synth top-floorplan top-pdn top-ir top-place top-paths top-picture
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-ir: $(TOP_DIR)/ir_floorplan.done
top-place: $(TOP_DIR)/placed.odb

# Synthesis through ORFS against the slice views, then the cell count
$(TOP_DIR)/synth.hash: FORCE
	@flow/scripts/stamp.sh $@ $(TOP_RTL) views/fakeregfile_64x64.v $(TOP_SDC) $(TOP_CONFIG) \
	  $(TOP_SLICE_LAYOUT_VIEW) flow/scripts/synth.tcl flow/scripts/count_cells.tcl "$(TOP_DONT_USE)"

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.hash
	rm -rf $(TOP_DIR)/orfs
	$(TOP_ORFS) synth
	$(TOP_ORFS) vars
	cp $(TOP_ORFS_OBJECTS)/vars.tcl $(TOP_DIR)/orfs_vars.tcl
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	$(TOP_RUN) -log $(TOP_DIR)/logs/count_cells.log flow/scripts/count_cells.tcl

# Floorplan, power grid, early IR and placement in the flow's own scripts
$(TOP_DIR)/floorplan.hash: $(TOP_DIR)/synth.v FORCE
	@flow/scripts/stamp.sh $@ $(TOP_DIR)/synth.v $(TOP_DIR)/orfs_vars.tcl $(TOP_SDC) \
	  $(TOP_SETTINGS) $(addprefix $(COMMON)/,libraries.tcl scan.tcl pins.tcl constraints.tcl) \
	  flow/tcc_top/floorplan.tcl flow/tcc_top/domains.tcl $(TOP_SLICE_LAYOUT_VIEW)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.hash
	$(TOP_RUN) -log $(TOP_DIR)/logs/floorplan.log flow/tcc_top/floorplan.tcl

$(TOP_DIR)/pdn.hash: $(TOP_DIR)/floorplan.odb FORCE
	@flow/scripts/stamp.sh $@ $(TOP_DIR)/floorplan.odb $(TOP_SETTINGS) $(COMMON)/libraries.tcl \
	  flow/tcc_top/pdn.tcl flow/tcc_top/domains.tcl scripts/bump_map.py

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.hash
	$(TOP_RUN) -log $(TOP_DIR)/logs/pdn.log flow/tcc_top/pdn.tcl

# The report stays when the drop is over budget; the stamp is written only on a pass
$(TOP_DIR)/ir_floorplan.done: $(TOP_DIR)/pdn.odb $(TOP_SETTINGS) flow/tcc_top/ir.tcl
	$(TOP_RUN) -log $(TOP_DIR)/logs/ir_floorplan.log flow/tcc_top/ir.tcl
	touch $@

$(TOP_DIR)/place.hash: $(TOP_DIR)/pdn.odb FORCE
	@flow/scripts/stamp.sh $@ $(TOP_DIR)/pdn.odb $(TOP_SDC) $(TOP_SETTINGS) \
	  $(addprefix $(COMMON)/,libraries.tcl scan.tcl reports.tcl constraints.tcl) flow/tcc_top/place.tcl flow/tcc_top/domains.tcl

$(TOP_DIR)/placed.odb: $(TOP_DIR)/place.hash
	$(TOP_RUN) -log $(TOP_DIR)/logs/place.log flow/tcc_top/place.tcl

# Clock tree, global route, detailed route and the final database in the
# common stage scripts, then the GDS streamed by the flow's KLayout step
TOP_STAGE_COMMON = $(TOP_SDC) $(wildcard constraints/tcc_top_*.sdc) $(TOP_SETTINGS) \
  flow/tcc_top/hooks.tcl flow/tcc_top/domains.tcl $(TOP_SLICE_TIMING_VIEWS) \
  $(addprefix $(COMMON)/,corners.tcl constraints.tcl reports.tcl supply.tcl)

.PHONY: top-cts top-grt top-route top-eco top-final top-gds
top-cts: $(TOP_DIR)/cts.odb
top-grt: $(TOP_DIR)/grt.odb
top-route: $(TOP_DIR)/routed.odb
top-eco: $(TOP_DIR)/eco.odb
top-final: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/final.gds

$(TOP_DIR)/cts.hash: $(TOP_DIR)/placed.odb FORCE
	@flow/scripts/stamp.sh $@ $(TOP_DIR)/placed.odb $(TOP_STAGE_COMMON) $(COMMON)/cts.tcl $(COMMON)/tree_structure.tcl

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.hash
	$(TOP_RUN) -log $(TOP_DIR)/logs/cts.log $(COMMON)/cts.tcl

$(TOP_DIR)/grt.hash: $(TOP_DIR)/cts.odb FORCE
	@flow/scripts/stamp.sh $@ $(TOP_DIR)/cts.odb $(TOP_STAGE_COMMON) $(COMMON)/global_route.tcl

$(TOP_DIR)/grt.odb: $(TOP_DIR)/grt.hash
	$(TOP_RUN) -log $(TOP_DIR)/logs/global_route.log $(COMMON)/global_route.tcl

$(TOP_DIR)/route.hash: $(TOP_DIR)/grt.odb FORCE
	@flow/scripts/stamp.sh $@ $(TOP_DIR)/grt.odb $(TOP_STAGE_COMMON) $(COMMON)/detail_route.tcl

$(TOP_DIR)/routed.odb: $(TOP_DIR)/route.hash
	$(TOP_RUN) -log $(TOP_DIR)/logs/detail_route.log $(COMMON)/detail_route.tcl

# ECO on the routed database: repair on extracted parasitics, routed again.
# Not yet in the chain to the final stage: its first run on the slice
# stalled in the detailed router and was stopped.
$(TOP_DIR)/eco.hash: $(TOP_DIR)/routed.odb FORCE
	@flow/scripts/stamp.sh $@ $(TOP_DIR)/routed.odb $(TOP_STAGE_COMMON) $(COMMON)/eco.tcl

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.hash
	$(TOP_RUN) -log $(TOP_DIR)/logs/eco.log $(COMMON)/eco.tcl

# Threshold-voltage ECO: swaps to SLVT on the routed wires' parasitics,
# written as a script that the final stage applies
$(TOP_DIR)/vt_eco.hash: $(TOP_DIR)/routed.odb FORCE
	@flow/scripts/stamp.sh $@ $(TOP_DIR)/routed.odb $(TOP_STAGE_COMMON) $(COMMON)/vt_eco.tcl

$(TOP_DIR)/vt_eco_swaps.tcl: $(TOP_DIR)/vt_eco.hash
	$(TOP_RUN) -log $(TOP_DIR)/logs/vt_eco.log $(COMMON)/vt_eco.tcl

# Hold ECO: clock balance of the leaves and hold buffers on the routed
# wires' parasitics, with the swaps above applied, and a detailed route of
# the nets that they change (flow/common/hold_eco.tcl, its settings in
# flow/tcc_top/eco_settings.tcl, which no earlier stage reads).
TOP_HOLD_ECO ?= 1
TOP_ECO_SETTINGS := $(CURDIR)/flow/tcc_top/eco_settings.tcl
$(TOP_DIR)/hold_eco.hash: $(TOP_DIR)/routed.odb $(TOP_DIR)/vt_eco_swaps.tcl FORCE
	@flow/scripts/stamp.sh $@ $(TOP_DIR)/routed.odb $(TOP_DIR)/vt_eco_swaps.tcl $(TOP_STAGE_COMMON) \
	  $(COMMON)/hold_eco.tcl $(COMMON)/clock_balance.tcl $(TOP_ECO_SETTINGS)

$(TOP_DIR)/hold_eco.odb: $(TOP_DIR)/hold_eco.hash
	$(TOP_RUN) -log $(TOP_DIR)/logs/hold_eco.log $(COMMON)/hold_eco.tcl

# Threshold-voltage ECO on the hold ECO's routed database: the new nets'
# routed wires took setup from +6.2 ps on their estimate to -27.3 ps at the
# final stage (paths from pk_ready into the merge's skid registers). Swaps
# on hold paths under 0 ps are undone.
$(TOP_DIR)/vt_eco_hold.hash: $(TOP_DIR)/hold_eco.odb FORCE
	@flow/scripts/stamp.sh $@ $(TOP_DIR)/hold_eco.odb $(TOP_STAGE_COMMON) $(COMMON)/vt_eco.tcl

$(TOP_DIR)/vt_eco_hold_swaps.tcl: export VT_ECO_SOURCE = $(TOP_DIR)/hold_eco.odb
$(TOP_DIR)/vt_eco_hold_swaps.tcl: export VT_ECO_NAME = vt_eco_hold
$(TOP_DIR)/vt_eco_hold_swaps.tcl: export VT_ECO_KEEP_HOLD = 1
$(TOP_DIR)/vt_eco_hold_swaps.tcl: $(TOP_DIR)/vt_eco_hold.hash
	$(TOP_RUN) -log $(TOP_DIR)/logs/vt_eco_hold.log $(COMMON)/vt_eco.tcl

# Setup ECO on the hold ECO's database with the swaps above: pads ahead of
# register groups at the ports that are early against the port registers'
# mean, setup repair by sizing on the same parasitics, the new cells
# legalized alone and their nets routed (flow/common/setup_eco.tcl)
TOP_SETUP_ECO ?= 1
$(TOP_DIR)/setup_eco.hash: $(TOP_DIR)/hold_eco.odb $(TOP_DIR)/vt_eco_hold_swaps.tcl FORCE
	@flow/scripts/stamp.sh $@ $(TOP_DIR)/hold_eco.odb $(TOP_DIR)/vt_eco_hold_swaps.tcl $(TOP_STAGE_COMMON) \
	  $(COMMON)/setup_eco.tcl $(COMMON)/eco_procs.tcl

$(TOP_DIR)/setup_eco.odb: export SETUP_ECO_SOURCE = $(TOP_DIR)/hold_eco.odb
$(TOP_DIR)/setup_eco.odb: export SETUP_ECO_SWAPS = $(TOP_DIR)/vt_eco_hold_swaps.tcl
$(TOP_DIR)/setup_eco.odb: export SETUP_ECO_SPEF = $(TOP_DIR)/vt_eco_hold_input.spef
$(TOP_DIR)/setup_eco.odb: export SETUP_ECO_MARGIN_PS = 10
$(TOP_DIR)/setup_eco.odb: export SETUP_ECO_EARLY_PS = 20
$(TOP_DIR)/setup_eco.odb: export SETUP_ECO_PAD_PS = 24
$(TOP_DIR)/setup_eco.odb: $(TOP_DIR)/setup_eco.hash
	$(TOP_RUN) -log $(TOP_DIR)/logs/setup_eco.log $(COMMON)/setup_eco.tcl

# Threshold-voltage ECO of the registers of setup paths still under 0 ps
# on the setup ECO's extracted wires (flow/common/register_vt_eco.tcl)
$(TOP_DIR)/register_vt_eco.hash: $(TOP_DIR)/setup_eco.odb FORCE
	@flow/scripts/stamp.sh $@ $(TOP_DIR)/setup_eco.odb $(TOP_STAGE_COMMON) $(COMMON)/register_vt_eco.tcl

$(TOP_DIR)/register_vt_eco_swaps.tcl: export REGISTER_VT_ECO_SOURCE = $(TOP_DIR)/setup_eco.odb
$(TOP_DIR)/register_vt_eco_swaps.tcl: export REGISTER_VT_ECO_MARGIN_PS = 5
$(TOP_DIR)/register_vt_eco_swaps.tcl: $(TOP_DIR)/register_vt_eco.hash
	$(TOP_RUN) -log $(TOP_DIR)/logs/register_vt_eco.log $(COMMON)/register_vt_eco.tcl

# Detailed route of the ECO database $(1)_placed.odb into $(1).odb, each
# attempt in a session of its own (flow/common/eco_route.tcl, which ends
# with code 3 when it has freed nets for another attempt), at most three
define top_eco_route
cp $(TOP_DIR)/$(1)_placed.odb $(TOP_DIR)/$(1)_work.odb
status=3; attempt=0; \
while [ $$status -eq 3 ] && [ $$attempt -lt 3 ]; do \
  attempt=$$((attempt + 1)); status=0; \
  export ECO_ROUTE_ATTEMPT=$$attempt ECO_ROUTE_LOG=$(TOP_DIR)/logs/$(1)_route$$attempt.log; \
  $(TOP_RUN) -log $$ECO_ROUTE_LOG $(COMMON)/eco_route.tcl || status=$$?; \
done; \
test $$status -eq 0
rm -f $(TOP_DIR)/$(1)_work.odb
endef

# Hold ECO on the setup ECO's routed database with the register swaps:
# hold buffers on the extracted wires, the new cells legalized alone
# (flow/common/routed_hold_eco.tcl), then a detailed route of their nets,
# each attempt in a session of its own (flow/common/eco_route.tcl, which
# ends with code 3 when it has freed nets for another attempt)
TOP_ROUTED_HOLD_ECO ?= 1
$(TOP_DIR)/routed_hold_eco.hash: $(TOP_DIR)/setup_eco.odb $(TOP_DIR)/register_vt_eco_swaps.tcl FORCE
	@flow/scripts/stamp.sh $@ $(TOP_DIR)/setup_eco.odb $(TOP_DIR)/register_vt_eco_swaps.tcl $(TOP_STAGE_COMMON) \
	  $(COMMON)/routed_hold_eco.tcl $(COMMON)/eco_procs.tcl

$(TOP_DIR)/routed_hold_eco_placed.odb: export ROUTED_HOLD_ECO_SOURCE = $(TOP_DIR)/setup_eco.odb
$(TOP_DIR)/routed_hold_eco_placed.odb: export ROUTED_HOLD_ECO_SWAPS = $(TOP_DIR)/register_vt_eco_swaps.tcl
$(TOP_DIR)/routed_hold_eco_placed.odb: export ROUTED_HOLD_ECO_SPEF = $(TOP_DIR)/register_vt_eco_input.spef
$(TOP_DIR)/routed_hold_eco_placed.odb: export ROUTED_HOLD_ECO_MARGIN_PS = 4
$(TOP_DIR)/routed_hold_eco_placed.odb: export ROUTED_HOLD_ECO_SETUP_MARGIN_PS = 2
$(TOP_DIR)/routed_hold_eco_placed.odb: $(TOP_DIR)/routed_hold_eco.hash
	$(TOP_RUN) -log $(TOP_DIR)/logs/routed_hold_eco.log $(COMMON)/routed_hold_eco.tcl

$(TOP_DIR)/routed_hold_eco_route.hash: $(TOP_DIR)/routed_hold_eco_placed.odb FORCE
	@flow/scripts/stamp.sh $@ $(TOP_DIR)/routed_hold_eco_placed.odb $(TOP_STAGE_COMMON) \
	  $(COMMON)/eco_route.tcl $(COMMON)/eco_procs.tcl

$(TOP_DIR)/routed_hold_eco.odb: export ECO_ROUTE_NAME = Routed hold ECO
$(TOP_DIR)/routed_hold_eco.odb: export ECO_ROUTE_WORK = $(TOP_DIR)/routed_hold_eco_work.odb
$(TOP_DIR)/routed_hold_eco.odb: export ECO_ROUTE_OUT = $(TOP_DIR)/routed_hold_eco.odb
$(TOP_DIR)/routed_hold_eco.odb: export ECO_ROUTE_DRC = $(TOP_DIR)/reports/routed_hold_eco_route_drc.rpt
$(TOP_DIR)/routed_hold_eco.odb: $(TOP_DIR)/routed_hold_eco_route.hash
	$(call top_eco_route,routed_hold_eco)

# Threshold-voltage ECO on the routed hold ECO's database: swaps to SLVT on
# setup paths under 5 ps on its extracted wires, undone where they leave a
# hold path under 0 ps, written as a script that the final stage applies
$(TOP_DIR)/vt_eco_routed_hold.hash: $(TOP_DIR)/routed_hold_eco.odb FORCE
	@flow/scripts/stamp.sh $@ $(TOP_DIR)/routed_hold_eco.odb $(TOP_STAGE_COMMON) $(COMMON)/vt_eco.tcl

$(TOP_DIR)/vt_eco_routed_hold_swaps.tcl: export VT_ECO_SOURCE = $(TOP_DIR)/routed_hold_eco.odb
$(TOP_DIR)/vt_eco_routed_hold_swaps.tcl: export VT_ECO_NAME = vt_eco_routed_hold
$(TOP_DIR)/vt_eco_routed_hold_swaps.tcl: export VT_ECO_KEEP_HOLD = 1
$(TOP_DIR)/vt_eco_routed_hold_swaps.tcl: $(TOP_DIR)/vt_eco_routed_hold.hash
	$(TOP_RUN) -log $(TOP_DIR)/logs/vt_eco_routed_hold.log $(COMMON)/vt_eco.tcl

# Function ECO on a routed hold ECO's database with its swaps: the
# register port change of eco/ (flow/tcc_top/function_eco/function_eco.tcl,
# with the patch that yosys maps from patch.v), then a detailed route of
# the changed nets as for the routed hold ECO, and a threshold-voltage ECO
# on the result. flow/eco.mk runs these stages in the ECO's own folder
# (TOP_DIR) with TOP_FUNCTION_ECO = 1 on the frozen top's database
# (FUNCTION_ECO_BASE).
TOP_FUNCTION_ECO ?= 0
FUNCTION_ECO_BASE ?= $(TOP_DIR)
FUNCTION_ECO_DIR := $(CURDIR)/flow/tcc_top/function_eco
$(TOP_DIR)/function_eco.hash: $(FUNCTION_ECO_BASE)/routed_hold_eco.odb $(FUNCTION_ECO_BASE)/vt_eco_routed_hold_swaps.tcl FORCE
	@flow/scripts/stamp.sh $@ $(FUNCTION_ECO_BASE)/routed_hold_eco.odb $(FUNCTION_ECO_BASE)/vt_eco_routed_hold_swaps.tcl \
	  $(FUNCTION_ECO_BASE)/vt_eco_routed_hold_input.spef $(TOP_STAGE_COMMON) $(COMMON)/eco_procs.tcl \
	  $(addprefix $(FUNCTION_ECO_DIR)/,function_eco.tcl patch.v patch.tcl) "$(TOP_DONT_USE)"

$(TOP_DIR)/function_eco_placed.odb: export FUNCTION_ECO_SOURCE = $(FUNCTION_ECO_BASE)/routed_hold_eco.odb
$(TOP_DIR)/function_eco_placed.odb: export FUNCTION_ECO_SWAPS = $(FUNCTION_ECO_BASE)/vt_eco_routed_hold_swaps.tcl
$(TOP_DIR)/function_eco_placed.odb: export FUNCTION_ECO_SPEF = $(FUNCTION_ECO_BASE)/vt_eco_routed_hold_input.spef
$(TOP_DIR)/function_eco_placed.odb: export FUNCTION_ECO_PATCH = $(TOP_DIR)/function_eco_patch.v
$(TOP_DIR)/function_eco_placed.odb: export FUNCTION_ECO_HOLD_MARGIN_PS = 4
$(TOP_DIR)/function_eco_placed.odb: export FUNCTION_ECO_SETUP_MARGIN_PS = 2
$(TOP_DIR)/function_eco_placed.odb: $(TOP_DIR)/function_eco.hash
	mkdir -p $(TOP_DIR)/logs
	FLOW_HOME=$(FLOW_HOME) DONT_USE_CELLS="$(TOP_DONT_USE)" PATCH_OUT=$(TOP_DIR)/function_eco_patch.v \
	  yosys -q -l $(TOP_DIR)/logs/function_eco_patch.log -c $(FUNCTION_ECO_DIR)/patch.tcl
	$(TOP_RUN) -log $(TOP_DIR)/logs/function_eco.log $(FUNCTION_ECO_DIR)/function_eco.tcl

$(TOP_DIR)/function_eco_route.hash: $(TOP_DIR)/function_eco_placed.odb FORCE
	@flow/scripts/stamp.sh $@ $(TOP_DIR)/function_eco_placed.odb $(TOP_STAGE_COMMON) \
	  $(COMMON)/eco_route.tcl $(COMMON)/eco_procs.tcl

$(TOP_DIR)/function_eco.odb: export ECO_ROUTE_NAME = Function ECO
$(TOP_DIR)/function_eco.odb: export ECO_ROUTE_WORK = $(TOP_DIR)/function_eco_work.odb
$(TOP_DIR)/function_eco.odb: export ECO_ROUTE_OUT = $(TOP_DIR)/function_eco.odb
$(TOP_DIR)/function_eco.odb: export ECO_ROUTE_DRC = $(TOP_DIR)/reports/function_eco_route_drc.rpt
$(TOP_DIR)/function_eco.odb: $(TOP_DIR)/function_eco_route.hash
	$(call top_eco_route,function_eco)

$(TOP_DIR)/vt_eco_function.hash: $(TOP_DIR)/function_eco.odb FORCE
	@flow/scripts/stamp.sh $@ $(TOP_DIR)/function_eco.odb $(TOP_STAGE_COMMON) $(COMMON)/vt_eco.tcl

$(TOP_DIR)/vt_eco_function_swaps.tcl: export VT_ECO_SOURCE = $(TOP_DIR)/function_eco.odb
$(TOP_DIR)/vt_eco_function_swaps.tcl: export VT_ECO_NAME = vt_eco_function
$(TOP_DIR)/vt_eco_function_swaps.tcl: export VT_ECO_KEEP_HOLD = 1
$(TOP_DIR)/vt_eco_function_swaps.tcl: $(TOP_DIR)/vt_eco_function.hash
	$(TOP_RUN) -log $(TOP_DIR)/logs/vt_eco_function.log $(COMMON)/vt_eco.tcl

# The final stage applies the swaps of the ECO that follows its source: the
# hold ECO's database already holds the first threshold-voltage ECO's swaps,
# the setup ECO's holds the second's too, the routed hold ECO's the
# register ECO's, and the function ECO's those on the routed hold ECO.
TOP_FINAL_SOURCE := $(if $(filter 1,$(TOP_FUNCTION_ECO)),$(TOP_DIR)/function_eco.odb,$(if $(filter 1,$(TOP_HOLD_ECO)),$(if $(filter 1,$(TOP_SETUP_ECO)),$(if $(filter 1,$(TOP_ROUTED_HOLD_ECO)),$(TOP_DIR)/routed_hold_eco.odb,$(TOP_DIR)/setup_eco.odb),$(TOP_DIR)/hold_eco.odb),$(TOP_DIR)/routed.odb))
TOP_FINAL_SWAPS := $(if $(filter 1,$(TOP_FUNCTION_ECO)),$(TOP_DIR)/vt_eco_function_swaps.tcl,$(if $(filter 1,$(TOP_HOLD_ECO)),$(if $(filter 1,$(TOP_SETUP_ECO)),$(if $(filter 1,$(TOP_ROUTED_HOLD_ECO)),$(TOP_DIR)/vt_eco_routed_hold_swaps.tcl,$(TOP_DIR)/register_vt_eco_swaps.tcl),$(TOP_DIR)/vt_eco_hold_swaps.tcl),$(TOP_DIR)/vt_eco_swaps.tcl))
$(TOP_DIR)/final.hash: $(TOP_FINAL_SOURCE) $(TOP_FINAL_SWAPS) FORCE
	@flow/scripts/stamp.sh $@ $(TOP_FINAL_SOURCE) $(TOP_FINAL_SWAPS) \
	  $(TOP_STAGE_COMMON) $(COMMON)/final.tcl

$(TOP_DIR)/final.odb: export FINAL_SOURCE = $(TOP_FINAL_SOURCE)
$(TOP_DIR)/final.odb: export FINAL_SWAPS = $(TOP_FINAL_SWAPS)
$(TOP_DIR)/final.odb: $(TOP_DIR)/final.hash
	$(TOP_RUN) -log $(TOP_DIR)/logs/final.log $(COMMON)/final.tcl

# The slices' GDS is merged in; the platform's fakeregfile has no layout
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(TOP_SLICE_VIEWS)/final.gds
	mkdir -p $(TOP_ORFS_RESULTS) $(TOP_DIR)/orfs/logs/asap7/tcc_top/base
	cp $(TOP_DIR)/final.def $(TOP_ORFS_RESULTS)/6_final.def
	$(TOP_ORFS) do-gds
	cp $(TOP_ORFS_RESULTS)/6_final.gds $@

# Boundary paths of each slice and the worst paths by register name
top-paths: $(TOP_DIR)/reports/place_long_paths.rpt

$(TOP_DIR)/reports/place_long_paths.rpt: $(TOP_DIR)/placed.odb flow/tcc_top/paths.tcl
	$(TOP_RUN) -log $(TOP_DIR)/logs/paths.log flow/tcc_top/paths.tcl

# Layout picture of the placed top
top-picture: $(TOP_DIR)/placed.odb
	$(TOP_ENV) PICTURE=$(CURDIR)/runs/tcc_top_place.png QT_QPA_PLATFORM=offscreen \
	  $(TOP_PIN) $(OPENROAD) -no_init -exit -gui -log $(TOP_DIR)/logs/picture.log flow/scripts/picture.tcl

# Layout picture of the top's GDS, routing layers up to M7
.PHONY: top-gds-picture
top-gds-picture: $(TOP_DIR)/final.gds
	$(PYTHON_EXE) flow/scripts/gds_picture.py $< runs/tcc_top_final.png M7

.PHONY: clean-top
clean-top:
	rm -rf $(TOP_DIR)

# Slice views: LEF and one Liberty file a corner, each corner in its own session
# The views come from the final database, with its extracted parasitics
SLICE_VIEW_SOURCE ?= $(SLICE_DIR)/final.odb

.PHONY: slice-views
slice-views: $(SLICE_DIR)/tcc_slice.lef $(SLICE_DIR)/tcc_slice_typical.lib $(SLICE_DIR)/tcc_slice_fast.lib

$(SLICE_DIR)/tcc_slice_%.lib: $(SLICE_VIEW_SOURCE) $(COMMON)/abstract.tcl $(SLICE_SDC)
	mkdir -p $(SLICE_DIR)/logs
	$(SLICE_ENV) VIEW_CORNER=$* VIEW_SOURCE=$(SLICE_VIEW_SOURCE) $(TOP_PIN) $(OPENROAD) -no_init -exit \
	  -threads $(NUM_CORES) -log $(SLICE_DIR)/logs/views_$*.log $(COMMON)/abstract.tcl

$(SLICE_DIR)/tcc_slice.lef: $(SLICE_DIR)/tcc_slice_slow.lib
	@test -f $@
