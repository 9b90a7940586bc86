# ECO revision: the step bound

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_BUILD := $(abspath $(ECO_DIR))/flow
ECO_RESULTS := $(abspath $(ECO_DIR))/results
ECO_PATCHES := eco/rtl.patch eco/tests.patch
ECO_BASE := $(BUILD)/results/pfu/base

.PHONY: eco-source eco-copy eco-model eco-sim eco-synth eco eco-equiv eco-signoff eco-scan-shift eco-checks \
    report-eco-layers

# Copy the committed base and apply the patches
# The copy is taken from HEAD so that it never holds another change in progress.
# The cases are generated in the copy from the patched model.
eco-copy: $(ECO_SRC)/.patched $(ECO_DIR)/design.json

$(ECO_SRC)/.patched: $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	git archive HEAD | tar -x -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch; \
	done
	cd $(ECO_SRC) && python3 tests/gen_cases.py
	touch $@

# Write the ECO's design description with paths into the copy
# The sign-off command reads paths from the project's root, and the bench
# reads the copy's cases, which follow the patched model.
# ECO_GRADE_ARGS gives a speed grade's clock and constraints, as in mk/grade.mk.
ECO_GRADE_ARGS ?=

$(ECO_DIR)/design.json: $(ECO_SRC)/.patched flow/eco/design_json.py scripts/grade_design_json.py
	python3 flow/eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) $@
	$(if $(ECO_GRADE_ARGS),python3 scripts/grade_design_json.py $@ $@ $(ECO_GRADE_ARGS))

# Check the model and the bench on the patched copy
eco-model: eco-copy
	$(MAKE) --no-print-directory -C $(ECO_SRC) model-test

eco-sim: eco-copy
	$(MAKE) --no-print-directory -C $(ECO_SRC) sim SIM_DIR=$(abspath $(ECO_DIR))/bench

eco-source: eco-model eco-sim
	@echo "eco: model and bench pass on the patched copy"

# Synthesize the patched RTL into the ECO's own folder
eco-synth: eco-copy
	$(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(ECO_BUILD) SYNTH_SDC=$(SYNTH_SDC) synth

# Synthesize the patch logic into the types of the step bound spares
# It holds the decode, the write and read of STEP_BOUND and the clamp. The
# bound registers themselves are spare flip-flops, wired by the layout script.
# ECO_PATCH_TYPES lists the types that the patch may take, one to a line.
SPARE_BOUND_PLACES := flow/spare_bound_places.csv
ECO_PATCH_SDC ?= flow/eco/step_bound_patch.sdc
ECO_PATCH_TYPES ?= $(SPARE_BOUND_PLACES)
ECO_PATCH_EXPECT ?= 175
SPARE_BOUND_TYPES := $(shell sed -n 's/^\(sg13g2_[a-z0-9_]*\),.*/\1/p' $(ECO_PATCH_TYPES) | sort -u)

$(ECO_DIR)/patch/step_bound_patch.v: flow/eco/step_bound_patch.sv $(ECO_PATCH_SDC) tools/tools.mk $(ECO_PATCH_TYPES)
	mkdir -p $(dir $@)
	$(call synthesize_patch,$@,step_bound_patch,$(ECO_PATCH_SDC),$<,$(SPARE_BOUND_TYPES)) 2>&1 \
	    | tee $(ECO_DIR)/patch/synth.log

$(ECO_DIR)/patch/patch_cells.tcl: $(ECO_DIR)/patch/step_bound_patch.v flow/eco/patch_cells.py $(ECO_PATCH_TYPES)
	python3 flow/eco/patch_cells.py $< $@ --types $(ECO_PATCH_TYPES) $(if $(ECO_PATCH_EXPECT),--expect $(ECO_PATCH_EXPECT))

# Patch the routed base
# The patch is wired into free spares of the base, so only metal and vias
# change. The patch spends the correction update's reserve, so the ECO's own
# timing report leaves out the flow's bound on it.
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
    OPENROAD_EXE=$(FLOW_OPENROAD_EXE) WORK_HOME=$(abspath $(ECO_DIR)) PFU_BUILD=$(abspath $(BUILD)) NUM_CORES=8 \
    RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(abspath $(ECO_DIR))/logs \
    REPORTS_DIR=$(abspath $(ECO_DIR))/reports OBJECTS_DIR=$(abspath $(ECO_DIR))/objects

# ECO_SCRIPT wires the patch, ECO_PATCH_TCL lists its cells, and
# ECO_KEEP_RESERVE set keeps the flow's bound on the correction update for an
# ECO that does not use the reserve.
ECO_SCRIPT ?= flow/eco/eco.tcl
ECO_PATCH_TCL ?= $(ECO_DIR)/patch/patch_cells.tcl
ECO_KEEP_RESERVE ?=
ECO_RESERVE_STEP = $(if $(ECO_KEEP_RESERVE),cp,python3 flow/eco/drop_reserve.py)

# ECO_INPUTS lists further files that the ECO script reads.
ECO_INPUTS ?=

$(ECO_RESULTS)/6_0_patch.odb: $(ECO_BASE)/6_final.odb $(ECO_PATCH_TCL) $(ECO_SCRIPT) flow/eco/eco_lib.tcl \
                              flow/fastroute.tcl flow/global_route.tcl flow/eco/drop_reserve.py $(ECO_INPUTS)
	mkdir -p $(ECO_RESULTS) $(ECO_DIR)/logs
	ECO_BASE_ODB=$(abspath $<) ECO_OUT=$(ECO_RESULTS) ECO_PATCH_CELLS=$(abspath $(ECO_PATCH_TCL)) \
	    ECO_INPUTS="$(abspath $(ECO_INPUTS))" \
	    PFU_ROOT=$(CURDIR) $(call layout_script,$(ECO_SCRIPT)) 2>&1 | tee $(ECO_DIR)/logs/6_0_eco.log
	grep -q '^ECO: done' $(ECO_DIR)/logs/6_0_eco.log
	$(ECO_RESERVE_STEP) $(ECO_BASE)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_RESERVE_STEP) $(ECO_BASE)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc

# Repair hold through the patch with spare delay cells, and stop on any miss
ECO_SETUP_MARGIN ?= 0.1

# ECO_PATCH_PATTERN names the patch's own cells, where the patch is not in spares.
ECO_PATCH_PATTERN ?=

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_patch.odb flow/eco/repair.tcl
	ECO_OUT=$(ECO_RESULTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_VIEWS=$(SRAM_VIEWS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	    ECO_PATCH_PATTERN="$(ECO_PATCH_PATTERN)" \
	    $(call layout_script,flow/eco/repair.tcl) 2>&1 | tee $(ECO_DIR)/logs/6_0_repair.log
	grep -q '^ECO repair: done' $(ECO_DIR)/logs/6_0_repair.log

# Report, write the final views and merge the GDS
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_final.sdc do-6_report do-gds

eco: eco-synth $(ECO_RESULTS)/6_final.gds
	@echo "eco: layout in $(ECO_RESULTS)"

# Prove the patched layout equal to the patched RTL
# The copy's own equivalence target runs on the final netlist of the ECO, in
# which the spare flip-flops that hold the bound take the names that synthesis
# gave those registers, so that the proof can pair them.
$(ECO_RESULTS)/6_final_named.v: $(ECO_RESULTS)/6_final.gds flow/eco/name_registers.py
	python3 flow/eco/name_registers.py $(ECO_DIR)/logs/6_0_eco.log $(ECO_BUILD)/synth/pfu.v $(ECO_RESULTS)/6_final.v $@

eco-equiv: eco-synth $(ECO_RESULTS)/6_final_named.v
	$(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(ECO_BUILD) RESULTS=$(ECO_RESULTS) SYNTH_SDC=$(SYNTH_SDC) \
	    EQUIV_STAGE=6_final_named equiv

# Compare the ECO's GDS with the base's, cell instances and layer by layer
report-eco-layers: $(ECO_RESULTS)/6_final.gds scripts/layer_diff.py
	$(PYTHON_EXE) scripts/layer_diff.py $(ECO_BASE)/6_final.gds $< \
	    --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map | tee $(ECO_DIR)/layer_diff.txt

# Hold the ECO to Metal1 to Metal5 and Via1 to Via4
# The fault run allows only the lower three metals, which the patch's wires
# leave, and must fail.
ECO_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

.PHONY: check-eco-layers check-eco-layers-fault

check-eco-layers: $(ECO_RESULTS)/6_final.gds scripts/layer_diff.py
	$(PYTHON_EXE) scripts/layer_diff.py $(ECO_BASE)/6_final.gds $< \
	    --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --allow $(ECO_LAYERS) | tee $(ECO_DIR)/layer_check.txt

check-eco-layers-fault: $(ECO_RESULTS)/6_final.gds scripts/layer_diff.py
	status=0; $(PYTHON_EXE) scripts/layer_diff.py $(ECO_BASE)/6_final.gds $< \
	    --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --allow Metal1 Metal2 Metal3 Via1 Via2 \
	    > $(ECO_DIR)/layer_check_fault.txt || status=$$?; \
	grep '^FAIL' $(ECO_DIR)/layer_check_fault.txt || true; \
	if [ $$status -ne 1 ]; then echo "check-eco-layers-fault: expected FAIL (exit 1), got exit $$status"; exit 1; fi; \
	echo "check-eco-layers-fault: the changed upper layers were caught"

# Sign off the ECO revision
# ECO_SIGNOFF_ARGS=--record writes the figures of a changed ECO layout.
ECO_SIGNOFF_ARGS ?=
ECO_SIGNOFF_CONFIG ?= signoff/pfu_eco.toml

eco-signoff: eco-copy eco-synth $(ECO_RESULTS)/6_final.gds
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_DIR)/signoff $(ECO_SIGNOFF_ARGS)

# Shift through every chain of the patched netlist, and see a cut link caught
eco-scan-shift: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory check-scan-shift check-scan-shift-cut FINAL_NETLIST=$(ECO_RESULTS)/6_final.v \
	    SCAN_REPORT=$(ECO_DIR)/logs/6_0_eco.log CHECKS_OUT=$(ECO_DIR)/checks CHECK_SIM_CACHE=$(ECO_DIR)/sim-cache

# Run the project's own checks on the ECO layout, as on the base
# The four-state run and the workload use the patched copy's RTL, bench and
# cases. Utilization is taken on the final layout, and the ECO adds no cell, so
# its band is the base's final 52.85% (run divide-4).
ECO_CHECKS := $(ECO_DIR)/checks

eco-checks: eco-copy $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -C $(ECO_SRC) xcheck SIM_DIR=$(abspath $(ECO_DIR))/xcheck
	$(MAKE) --no-print-directory check-utilization check-no-topmetal2 check-clock-tree check-scan-shift \
	    check-scan-shift-cut check-idle-power FINAL_DEF=$(ECO_RESULTS)/6_final.def \
	    FINAL_NETLIST=$(ECO_RESULTS)/6_final.v FINAL_GDS=$(ECO_RESULTS)/6_final.gds \
	    PLACED_DEF=$(ECO_RESULTS)/6_final.def UTIL_TARGET=52.85 UTIL_MIN=52.83 UTIL_MAX=52.87 \
	    SCAN_REPORT=$(ECO_DIR)/logs/6_0_eco.log CHECKS_OUT=$(ECO_CHECKS) CHECK_SIM_CACHE=$(ECO_DIR)/sim-cache \
	    CHECK_BENCH=$(ECO_SRC)/tb/pfu_tb.sv CHECK_BENCH_ARGS=+cases_dir=$(ECO_SRC)/tests/cases
	$(MAKE) --no-print-directory check-spares-eco
