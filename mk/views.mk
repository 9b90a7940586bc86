# Hand-off views
# The views are written from the signed-off layout, netlist and parasitics,
# so the sign-off run of the revision comes first.

VIEW_DIR := build/views
VIEW_RESULTS := $(RESULTS)
VIEW_ODB = $(VIEW_RESULTS)/6_final.odb
VIEW_SIGNOFF := build/signoff/pfu
# Folder of pfu.sdc and the mode files pfu_func.sdc and pfu_shift.sdc
VIEW_SDC_DIR := constraints
VIEW_NETLIST = $(VIEW_SIGNOFF)/layout/final.v
VIEW_MODES := func shift
VIEW_CORNERS := slow typ fast
VIEW_JOBS ?= 6

view_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter fast,$(1)),fast_1p32V_m40C,typ_1p20V_25C))
view_spef = $(VIEW_SIGNOFF)/parasitics/$(call view_corner,$(1)).spef
# Time the views with the cell libraries that sign-off reads, the flow's own
# copy, which differs from the kit's newer release by up to 170 ps at a port.
VIEW_CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
view_sram_corner = $(if $(filter fast,$(1)),fast_1p32V_m55C,$(call view_corner,$(1)))
view_libs = $(VIEW_CELL_LIBS)/sg13g2_stdcell_$(call view_corner,$(1)).lib \
    $(foreach master,$(CHECK_SRAM_MASTERS),$(CHECK_SRAM_VIEWS)/lib/$(master)_$(call view_sram_corner,$(1)).lib)
view_name = $(VIEW_DIR)/pfu_$(if $(filter func,$(1)),,$(1)_)$(2)
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner_of = $(word 2,$(subst _, ,$(1)))
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_name,$(mode),$(corner)).lib))
VIEW_PORTS := $(VIEW_LIBS:.lib=_ports.sdc)

.PHONY: views view-files views-eco check-views check-views-eco check-views-damaged

views:
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) view-files
	ls -l $(VIEW_DIR)

view-files: $(VIEW_LIBS) $(VIEW_DIR)/pfu.lef
	cp $(VIEW_RESULTS)/6_final.gds $(VIEW_DIR)/pfu.gds
	$(foreach corner,$(VIEW_CORNERS),cp $(call view_spef,$(corner)) $(VIEW_DIR)/pfu_$(corner).spef;)
	cp $(VIEW_SDC_DIR)/pfu.sdc $(VIEW_SDC_DIR)/pfu_func.sdc $(VIEW_SDC_DIR)/pfu_shift.sdc $(VIEW_DIR)/

# Write each corner and mode's timing model in a session of its own
$(VIEW_DIR)/raw/%_writer.lib: $(VIEW_ODB) $(VIEW_NETLIST) flow/write_views.tcl $(CONSTRAINTS) mk/views.mk
	mkdir -p $(VIEW_DIR)/raw
	STAGE_ODB=$(VIEW_ODB) VIEW_DIR=$(VIEW_DIR) MODEL=$@ CORNER=$(call view_corner_of,$*) \
	    SPEF=$(call view_spef,$(call view_corner_of,$*)) SDC=$(VIEW_SDC_DIR)/pfu_$(call view_mode,$*).sdc \
	    LIBS="$(call view_libs,$(call view_corner_of,$*))" ABSTRACT=$(if $(filter func_typ,$*),1,0) \
	    $(call layout_script,flow/write_views.tcl) > $(VIEW_DIR)/raw/$*.log 2>&1 || { tail -20 $(VIEW_DIR)/raw/$*.log; exit 1; }

$(VIEW_DIR)/pfu.lef: $(VIEW_DIR)/raw/func_typ_writer.lib

# Time the block at its ports, with ideal port edges and as constrained
view_timing = mkdir -p $(VIEW_DIR)/timing && LIBS="$(call view_libs,$(call view_corner_of,$(1)))" \
    NETLIST=$(VIEW_NETLIST) SPEF=$(call view_spef,$(call view_corner_of,$(1))) \
    SDC=$(VIEW_SDC_DIR)/pfu_$(call view_mode,$(1)).sdc DRIVE=$(2) REPORT=$(VIEW_DIR)/timing/$(1)_$(2) \
    sta -no_init -exit scripts/port_timing.tcl > $(VIEW_DIR)/timing/$(1)_$(2).log 2>&1 \
    || { tail -20 $(VIEW_DIR)/timing/$(1)_$(2).log; exit 1; }

$(VIEW_DIR)/timing/%_none/index: $(VIEW_NETLIST) scripts/port_timing.tcl $(CONSTRAINTS) mk/views.mk
	$(call view_timing,$*,none)

$(VIEW_DIR)/timing/%_sdc/index: $(VIEW_NETLIST) scripts/port_timing.tcl $(CONSTRAINTS) mk/views.mk
	$(call view_timing,$*,sdc)

# Derate the models and count the port budgets from the clock pins
$(VIEW_DIR)/raw/%_derated.lib $(VIEW_DIR)/raw/%_ports.sdc &: $(VIEW_DIR)/raw/%_writer.lib $(VIEW_DIR)/timing/%_none/index \
        $(VIEW_DIR)/timing/%_sdc/index scripts/derate_views.py scripts/timing_model.py
	python3 scripts/derate_views.py --model $(VIEW_DIR)/raw/$*_writer.lib --ideal $(VIEW_DIR)/timing/$*_none \
	    --driven $(VIEW_DIR)/timing/$*_sdc --out $(VIEW_DIR)/raw/$*_derated.lib --ports-sdc $(VIEW_DIR)/raw/$*_ports.sdc

# Time a chip harness around each derated model
$(VIEW_DIR)/timing/%_harness/index: $(VIEW_DIR)/raw/%_derated.lib $(VIEW_DIR)/raw/%_ports.sdc scripts/view_harness.py \
        scripts/port_timing.tcl
	python3 scripts/view_harness.py --netlist $(VIEW_NETLIST) --ports-sdc $(VIEW_DIR)/raw/$*_ports.sdc \
	    --verilog $(VIEW_DIR)/timing/$*_chip.v --sdc $(VIEW_DIR)/timing/$*_chip.sdc
	LIBS="$(VIEW_DIR)/raw/$*_derated.lib $(word 1,$(call view_libs,$(call view_corner_of,$*)))" \
	    NETLIST=$(VIEW_DIR)/timing/$*_chip.v TOP=pfu_chip SPEF=none DRIVE=sdc SDC=$(VIEW_DIR)/timing/$*_chip.sdc \
	    REPORT=$(VIEW_DIR)/timing/$*_harness sta -no_init -exit scripts/port_timing.tcl \
	    > $(VIEW_DIR)/timing/$*_harness.log 2>&1 || { tail -20 $(VIEW_DIR)/timing/$*_harness.log; exit 1; }

# Calibrate each model at the specified port drive and loads
view_calibrate = python3 scripts/derate_views.py --model $(VIEW_DIR)/raw/$(1)_derated.lib \
    --driven $(VIEW_DIR)/timing/$(1)_sdc --harness $(VIEW_DIR)/timing/$(1)_harness --out $(2).lib \
    && cp $(VIEW_DIR)/raw/$(1)_ports.sdc $(2)_ports.sdc

$(VIEW_DIR)/pfu_shift_%.lib $(VIEW_DIR)/pfu_shift_%_ports.sdc &: $(VIEW_DIR)/timing/shift_%_harness/index
	$(call view_calibrate,shift_$*,$(VIEW_DIR)/pfu_shift_$*)

$(VIEW_DIR)/pfu_%.lib $(VIEW_DIR)/pfu_%_ports.sdc &: $(VIEW_DIR)/timing/func_%_harness/index
	$(call view_calibrate,func_$*,$(VIEW_DIR)/pfu_$*)

# Read the views back as the chip reads them
# The check reads the views as they stand and builds nothing, so that it can
# also judge views that were handed over earlier.
CHECK_VIEWS_OUT ?= $(VIEW_DIR)/check
CHECK_VIEWS_ARGS ?=

check-views:
	python3 scripts/check_views.py --view-dir $(VIEW_DIR) --def $(FINAL_DEF) --netlist $(VIEW_NETLIST) \
	    $(foreach corner,$(VIEW_CORNERS),--spef $(corner) $(call view_spef,$(corner))) --sdc-dir $(VIEW_SDC_DIR) \
	    $(foreach corner,$(VIEW_CORNERS),--libs $(corner) $(call view_libs,$(corner))) --modes $(VIEW_MODES) \
	    --jobs $(VIEW_JOBS) --work-dir $(CHECK_VIEWS_OUT) $(CHECK_VIEWS_ARGS)

# Show that the check fails on a damaged view
# One clock-to-output arc of the slow functional view is made 10% faster.
DAMAGED_DIR := $(VIEW_DIR)/damaged
check-views-damaged: $(VIEW_LIBS)
	rm -rf $(DAMAGED_DIR) && mkdir -p $(DAMAGED_DIR)
	cp $(VIEW_DIR)/pfu.lef $(VIEW_DIR)/*.lib $(VIEW_DIR)/*_ports.sdc $(DAMAGED_DIR)/
	python3 scripts/damage_view.py $(VIEW_DIR)/pfu_slow.lib 'out_data[0]' 0.9 $(DAMAGED_DIR)/pfu_slow.lib
	if $(MAKE) --no-print-directory check-views VIEW_DIR=$(DAMAGED_DIR) VIEW_MODES=func \
	    CHECK_VIEWS_ARGS="--block-reports $(abspath $(CHECK_VIEWS_OUT))" CHECK_VIEWS_OUT=$(DAMAGED_DIR)/check > $(DAMAGED_DIR)/check.log 2>&1; then \
	  echo "check-views-damaged: FAIL, the check passed a damaged view"; exit 1; \
	fi
	grep "^FAIL" $(DAMAGED_DIR)/check.log
	echo "check-views-damaged: PASS, the check failed the damaged view"

# Read the views back with other input drivers
# The block is timed again with each cell on every input but the clock pins,
# which stay on sg13g2_buf_4. The sign-off inputs are copied first, since
# sign-off may be rerun while the check runs.
VIEW_DRIVERS := sg13g2_buf_1 sg13g2_buf_16
VIEW_DRIVER_CORNERS := slow typ fast
VIEW_DRIVER_DIR ?= build/views_drivers
VIEW_DRIVER_JOBS ?= 4
VIEW_DRIVER_SIGNOFF ?= $(VIEW_SIGNOFF)
VIEW_DRIVER_NETLIST ?= $(VIEW_DRIVER_SIGNOFF)/layout/final.v
VIEW_DRIVER_DEF ?= $(VIEW_DRIVER_SIGNOFF)/layout/final.def
view_driver_spef = $(VIEW_DRIVER_SIGNOFF)/parasitics/$(call view_corner,$(1)).spef
VIEW_DRIVER_INPUTS := $(VIEW_DRIVER_DIR)/inputs

# The integration notes' margin for other drivers. A pessimistic reading is
# reported but not judged, because it costs the chip slack, not correctness.
VIEW_DRIVER_MARGIN_PS := 25
VIEW_DRIVER_PESSIMISTIC_PS := 1000

.PHONY: check-views-drivers
check-views-drivers:
	rm -rf $(VIEW_DRIVER_INPUTS) && mkdir -p $(VIEW_DRIVER_INPUTS)
	cp $(VIEW_DRIVER_NETLIST) $(VIEW_DRIVER_INPUTS)/final.v
	cp $(VIEW_DRIVER_DEF) $(VIEW_DRIVER_INPUTS)/final.def
	$(foreach corner,$(VIEW_DRIVER_CORNERS),cp $(call view_driver_spef,$(corner)) $(VIEW_DRIVER_INPUTS)/$(corner).spef;)
	status=0; \
	for driver in $(VIEW_DRIVERS); do \
	  folder=$(VIEW_DRIVER_DIR)/$${driver#sg13g2_}; \
	  rm -rf $$folder; \
	  python3 scripts/set_input_driver.py --driver $$driver --keep clk reg_clk --sdc-dir $(VIEW_SDC_DIR) \
	      --view-dir $(VIEW_DIR) --modes $(VIEW_MODES) --corners $(VIEW_DRIVER_CORNERS) --out $$folder || exit 1; \
	  python3 scripts/check_views.py --view-dir $$folder/views --def $(VIEW_DRIVER_INPUTS)/final.def \
	      --netlist $(VIEW_DRIVER_INPUTS)/final.v --sdc-dir $$folder/constraints \
	      $(foreach corner,$(VIEW_DRIVER_CORNERS),--spef $(corner) $(VIEW_DRIVER_INPUTS)/$(corner).spef) \
	      $(foreach corner,$(VIEW_DRIVER_CORNERS),--libs $(corner) $(call view_libs,$(corner))) --modes $(VIEW_MODES) \
	      --optimistic-ps $(VIEW_DRIVER_MARGIN_PS) --pessimistic-ps $(VIEW_DRIVER_PESSIMISTIC_PS) \
	      --jobs $(VIEW_DRIVER_JOBS) --work-dir $$folder/check 2>&1 | tee $$folder/check.log || status=1; \
	done; \
	python3 scripts/summarize_view_drivers.py --work-dir $(VIEW_DRIVER_DIR) --drivers $(VIEW_DRIVERS) \
	    --modes $(VIEW_MODES) --corners $(VIEW_DRIVER_CORNERS) --margin-ps $(VIEW_DRIVER_MARGIN_PS) || status=1; \
	exit $$status

# Write and check the ECO revision's views the same way
ECO_VIEWS = VIEW_RESULTS=$(ECO_RESULTS) VIEW_DIR=$(ECO_DIR)/views VIEW_SIGNOFF=$(ECO_DIR)/signoff \
    FINAL_DEF=$(ECO_RESULTS)/6_final.def

views-eco: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

check-views-eco:
	$(MAKE) --no-print-directory check-views $(ECO_VIEWS)

# Keep the steps between the writer's models and the views
.PRECIOUS: $(VIEW_DIR)/raw/%_writer.lib $(VIEW_DIR)/raw/%_derated.lib $(VIEW_DIR)/raw/%_ports.sdc \
    $(VIEW_DIR)/timing/%/index
