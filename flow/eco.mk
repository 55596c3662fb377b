# Register port ECO
#
# The frozen top (rtl/, tb/, tests/ and TOP_DIR) stays as it is. The ECO
# takes its sources from a copy with the patches of eco/ applied
# (scripts/eco_source.py), synthesizes that copy, and runs the function
# ECO on the frozen top's routed hold ECO database, in a folder of its own.
# The hand-off views and the project's own checks of the top read the ECO.

ECO_DIR := $(BUILD_DIR)/eco
ECO_TOP_DIR := $(BUILD_DIR)/tcc_top_eco
HANDOFF_TOP_DIR := $(ECO_TOP_DIR)
ECO_SOURCES := $(shell git ls-files rtl tb tests views)
ECO_RTL = $(sort $(wildcard $(ECO_DIR)/src/rtl/common/*.sv)) $(sort $(wildcard $(ECO_DIR)/src/rtl/top/*.sv))

# The top's stages in the ECO's folder, on the patched RTL
ECO_MAKE = $(MAKE) --no-print-directory TOP_DIR=$(ECO_TOP_DIR) TOP_RTL="$(ECO_RTL)" \
  TOP_FUNCTION_ECO=1 FUNCTION_ECO_BASE=$(TOP_DIR)

.PHONY: eco-source eco-synth eco-final eco-units
eco-source: $(ECO_DIR)/design.json

$(ECO_DIR)/source.hash: FORCE
	@flow/scripts/stamp.sh $@ $(ECO_SOURCES) $(sort $(wildcard eco/*.patch)) design.json scripts/eco_source.py

$(ECO_DIR)/design.json: $(ECO_DIR)/source.hash
	$(PYTHON_EXE) scripts/eco_source.py $(ECO_DIR)

eco-synth: $(ECO_DIR)/design.json
	$(ECO_MAKE) $(ECO_TOP_DIR)/synth.v

# The frozen top's routed hold ECO and its swaps are built first, in its own folder
eco-final: eco-synth $(TOP_DIR)/routed_hold_eco.odb $(TOP_DIR)/vt_eco_routed_hold_swaps.tcl
	$(ECO_MAKE) $(ECO_TOP_DIR)/final.gds

# Unit tests of the top on the patched copy
eco-units: $(ECO_DIR)/design.json
	BUILD_DIR=$(ECO_DIR)/units bash $(ECO_DIR)/src/tests/units/top/run.sh

# Layout picture of the ECO's GDS, routing layers up to M7
.PHONY: eco-gds-picture
eco-gds-picture: $(ECO_TOP_DIR)/final.gds
	$(PYTHON_EXE) flow/scripts/gds_picture.py $< runs/tcc_top_final.png M7
