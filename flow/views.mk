# Hand-off views of both levels

VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := slow typical fast
VIEW_INPUTS := final.odb final.gds final.spef final_slow.spef final_fast.spef orfs_vars.tcl
VIEW_SCRIPTS := $(addprefix $(COMMON)/,abstract.tcl netlists.tcl mode_sdc.tcl)

view_level_dir_tcc_slice = $(SLICE_DIR)
view_level_dir_tcc_top = $(HANDOFF_TOP_DIR)
view_env_tcc_slice = $(SLICE_ENV)
view_env_tcc_top = $(call top_env,$(HANDOFF_TOP_DIR)) VIEW_MACRO_DIR=$(VIEWS_DIR)/tcc_slice
view_modes_tcc_slice := func shift bist
view_modes_tcc_top := func slices_off shift bist

# The top's timing views and constraints read the slice's view of the same corner
view_macro_lib_tcc_slice :=
view_macro_lib_tcc_top := $(VIEWS_DIR)/tcc_slice/tcc_slice_%.lib

view_files = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .lef .v .pg.v .upf \
  $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef) $(view_modes_$(1):%=_%.sdc))

# One openroad session of a level's views: level, script, log name, settings
view_run = mkdir -p $(VIEWS_DIR)/$(1)/logs && \
  $(view_env_$(1)) VIEW_DIR=$(VIEWS_DIR)/$(1) VIEW_SOURCE=$(view_level_dir_$(1))/final.odb $(4) \
  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) -log $(VIEWS_DIR)/$(1)/logs/$(3).log $(2)

# No rule names a flow output as a prerequisite, so that a missing final
# file stops the views instead of starting a rebuild. The stamp checks the
# inputs and follows their content.
define view_rules
$(VIEWS_DIR)/$(1)/inputs.hash: FORCE
	@for input in $(addprefix $(view_level_dir_$(1))/,$(VIEW_INPUTS)) upf/$(1).upf; do \
	  if [ ! -s $$$$input ]; then echo "views: $(1) has no $$$$input" >&2; exit 1; fi; \
	done
	@flow/scripts/stamp.sh $$@ $(addprefix $(view_level_dir_$(1))/,$(VIEW_INPUTS)) upf/$(1).upf \
	  $(sort $(wildcard constraints/$(1)_*.sdc)) $(VIEW_SCRIPTS)

# Liberty of each corner in a session of its own, the LEF with the slow one
$(VIEWS_DIR)/$(1)/$(1)_%.lib: $(VIEWS_DIR)/$(1)/inputs.hash $(view_macro_lib_$(1))
	$(call view_run,$(1),$(COMMON)/abstract.tcl,liberty_$$*,VIEW_CORNER=$$*)

$(VIEWS_DIR)/$(1)/$(1).lef: $(VIEWS_DIR)/$(1)/$(1)_slow.lib
	@test -f $$@

$(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1).pg.v &: $(VIEWS_DIR)/$(1)/inputs.hash
	$(call view_run,$(1),$(COMMON)/netlists.tcl,netlists)

# Each mode's constraints as read on the final database at the slow corner
$(VIEWS_DIR)/$(1)/$(1)_%.sdc: $(VIEWS_DIR)/$(1)/inputs.hash $(subst %,slow,$(view_macro_lib_$(1)))
	$(call view_run,$(1),$(COMMON)/mode_sdc.tcl,sdc_$$*,VIEW_SDC=$(CURDIR)/constraints/$(1)_$$*.sdc)

# The final stage's extraction under each corner's name. One model serves
# every corner, and final.spef stands for the typical one.
$(VIEWS_DIR)/$(1)/$(1)_%.spef: $(VIEWS_DIR)/$(1)/inputs.hash
	cp $(view_level_dir_$(1))/final_$$*.spef $$@

$(VIEWS_DIR)/$(1)/$(1)_typical.spef: $(VIEWS_DIR)/$(1)/inputs.hash
	cp $(view_level_dir_$(1))/final.spef $$@

$(VIEWS_DIR)/$(1)/$(1).gds: $(VIEWS_DIR)/$(1)/inputs.hash
	cp $(view_level_dir_$(1))/final.gds $$@

$(VIEWS_DIR)/$(1)/$(1).upf: $(VIEWS_DIR)/$(1)/inputs.hash
	cp upf/$(1).upf $$@

# Check every file against the database
.PHONY: views-$(1)
views-$(1): $(call view_files,$(1))
	$(call view_run,$(1),scripts/check_views.tcl,check,VIEW_MODES="$(view_modes_$(1))" VIEW_CORNERS="$(VIEW_CORNERS)")
endef

$(foreach level,tcc_slice tcc_top,$(eval $(call view_rules,$(level))))

.PHONY: views
views: views-tcc_slice views-tcc_top
