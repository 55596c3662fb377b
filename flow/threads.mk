# Thread count of each layout stage
#
# The placer, the tree builder and the routers give the same result again
# only at the same thread count, so each stage runs at a fixed count: that
# of the runs recorded in runs/ (the slice's eighth pass, run B, and the
# top's ninth pass), so that `make signoff` rebuilds them as recorded. A
# NUM_CORES given on make's command line overrides every count.

SLICE_THREADS ?= 6
SLICE_VIEW_THREADS ?= 4
TOP_PLACE_THREADS ?= 12
TOP_TREE_THREADS ?= 8
TOP_GLOBAL_ROUTE_THREADS ?= 8
TOP_ROUTE_THREADS ?= 12
TOP_FINAL_THREADS ?= 8

$(addprefix $(SLICE_DIR)/,synth.v floorplan.odb pdn.odb global_place.odb placed.odb cts.odb \
  grt.odb routed.odb eco.odb vt_eco_swaps.tcl final.odb final.gds): NUM_CORES = $(SLICE_THREADS)
$(SLICE_DIR)/tcc_slice_%.lib: NUM_CORES = $(SLICE_VIEW_THREADS)
$(addprefix $(TOP_DIR)/,synth.v floorplan.odb pdn.odb ir_floorplan.done \
  placed.odb): NUM_CORES = $(TOP_PLACE_THREADS)
$(TOP_DIR)/cts.odb: NUM_CORES = $(TOP_TREE_THREADS)
$(TOP_DIR)/grt.odb: NUM_CORES = $(TOP_GLOBAL_ROUTE_THREADS)
$(addprefix $(TOP_DIR)/,routed.odb hold_eco.odb routed_hold_eco_placed.odb routed_hold_eco.odb \
  function_eco_placed.odb function_eco.odb): NUM_CORES = $(TOP_ROUTE_THREADS)
$(addprefix $(TOP_DIR)/,eco.odb vt_eco_swaps.tcl vt_eco_hold_swaps.tcl vt_eco_routed_hold_swaps.tcl vt_eco_function_swaps.tcl final.odb final.gds): NUM_CORES = $(TOP_FINAL_THREADS)
