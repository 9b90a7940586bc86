# Hand-off views

VIEW_DIR := build/views
VIEW_RESULTS := $(RESULTS)
VIEW_ODB := $(VIEW_RESULTS)/6_final.odb
VIEW_SPEF_DIR := $(CHECKS_OUT)/spef

.PHONY: views views-eco check-views check-views-eco
views: $(VIEW_DIR)/pfu_slow.lib $(VIEW_DIR)/pfu_typ.lib $(VIEW_DIR)/pfu_fast.lib
	cp $(VIEW_RESULTS)/6_final.gds $(VIEW_DIR)/pfu.gds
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

# Read the views back against the final layout
# The check reads the views as they stand and builds nothing, so that it can
# also judge views that were handed over earlier.
CHECK_VIEWS_OUT ?= $(VIEW_DIR)/check

check-views:
	python3 scripts/check_views.py --view-dir $(VIEW_DIR) --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) \
	    --spef-dir $(VIEW_SPEF_DIR) --sdc constraints/pfu_func.sdc \
	    --libs slow $(SLOW_LIBS) --libs typ $(TYP_LIBS) --libs fast $(FAST_LIBS) --work-dir $(CHECK_VIEWS_OUT)

# Write and check the ECO revision's views the same way
# The ECO's parasitics are extracted into its own checks folder, as its scan
# check does.
ECO_VIEWS = VIEW_RESULTS=$(ECO_RESULTS) VIEW_DIR=$(ECO_DIR)/views CHECKS_OUT=$(ECO_DIR)/checks \
    VIEW_SPEF_DIR=$(ECO_DIR)/checks/spef FINAL_DEF=$(ECO_RESULTS)/6_final.def FINAL_NETLIST=$(ECO_RESULTS)/6_final.v

views-eco: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

check-views-eco:
	$(MAKE) --no-print-directory check-views $(ECO_VIEWS)
