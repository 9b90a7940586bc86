# Hand-off views of the base revision

VIEW_DIR := build/views
VIEW_ODB := $(RESULTS)/6_final.odb
VIEW_SPEF_DIR := $(CHECKS_OUT)/spef

.PHONY: views
views: $(VIEW_DIR)/pfu_slow.lib $(VIEW_DIR)/pfu_typ.lib $(VIEW_DIR)/pfu_fast.lib
	cp $(RESULTS)/6_final.gds $(VIEW_DIR)/pfu.gds
	cp $(VIEW_SPEF_DIR)/slow.spef $(VIEW_DIR)/pfu_slow.spef
	cp $(VIEW_SPEF_DIR)/typ.spef $(VIEW_DIR)/pfu_typ.spef
	cp $(VIEW_SPEF_DIR)/fast.spef $(VIEW_DIR)/pfu_fast.spef
	cp constraints/pfu.sdc constraints/pfu_func.sdc constraints/pfu_shift.sdc $(VIEW_DIR)/
	ls -l $(VIEW_DIR)

# Write each corner's timing model in a session of its own
$(VIEW_DIR)/pfu_%.lib: $(VIEW_ODB) $(VIEW_SPEF_DIR)/%.spef flow/write_views.tcl constraints/pfu_func.sdc
	mkdir -p $(VIEW_DIR)
	STAGE_ODB=$(VIEW_ODB) VIEW_DIR=$(VIEW_DIR) CORNER=$* SPEF=$(VIEW_SPEF_DIR)/$*.spef \
	    SDC=constraints/pfu_func.sdc LIBS="$(call view_libs,$*)" \
	    $(call layout_script,flow/write_views.tcl) > $(VIEW_DIR)/$*.log 2>&1 || { tail -20 $(VIEW_DIR)/$*.log; exit 1; }

view_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(TYP_LIBS)))
