# Static IR drop of the placed slice
# The report stays when the drop is over the slice's share; the stamp is written only on a pass

.PHONY: slice-ir
slice-ir: $(SLICE_DIR)/ir.done

$(SLICE_DIR)/ir.done: $(SLICE_DIR)/placed.odb $(SLICE_SETTINGS) flow/tcc_slice/ir.tcl
	$(SLICE_RUN) -log $(SLICE_DIR)/logs/ir.log flow/tcc_slice/ir.tcl
	touch $@
