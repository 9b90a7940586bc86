# 125 MHz grade

GRADE_BUILD := build/pfu_125
GRADE_RESULTS := $(GRADE_BUILD)/results/pfu/base
GRADE_VARS = BUILD=$(GRADE_BUILD) SYNTH_SDC=constraints/pfu_125_func.sdc FLOW_SDC=constraints/pfu_125_flow.sdc \
    FLOW_CONFIG=flow/config_125.mk SIGNOFF_CONFIG=signoff/pfu_125.toml

.PHONY: grade-synth grade-place grade-route grade-final grade-ci-flow grade-equiv grade-check-floorplan \
    grade-early grade-signoff grade-signoff-function grade-timing-classes

# Build and check the grade's layout stage by stage in its own folder
grade-synth grade-place grade-route grade-final grade-ci-flow grade-equiv grade-check-floorplan: grade-%:
	$(MAKE) --no-print-directory $(GRADE_VARS) $*

# Draw the grade's final layout
.PHONY: grade-image
grade-image:
	$(MAKE) --no-print-directory $(GRADE_VARS) image LAYOUT_IMAGE=doc/pfu_125_layout.png

grade-early: $(GRADE_BUILD)/design.json
	$(MAKE) --no-print-directory $(GRADE_VARS) early

# Describe the design at the grade's clock
$(GRADE_BUILD)/design.json: design.json scripts/grade_design_json.py
	mkdir -p $(dir $@)
	python3 scripts/grade_design_json.py $< $@ --clock clk --period 8.0 --sdc constraints/pfu_125_func.sdc \
	    --flow-config flow/config_125.mk

# Sign off the grade
# GRADE_SIGNOFF_ARGS=--only slack,electrical times a layout between runs.
GRADE_SIGNOFF_ARGS ?=
GRADE_SIGNOFF_OUT ?= $(GRADE_BUILD)/signoff

grade-signoff: $(GRADE_BUILD)/design.json
	signoff run signoff/pfu_125.toml --out $(GRADE_SIGNOFF_OUT) $(GRADE_SIGNOFF_ARGS)

# Check the bench at 8.0 ns, coverage and mutants on the RTL
grade-signoff-function: $(GRADE_BUILD)/design.json
	signoff run signoff/pfu_125.toml --only lock,design,bench,coverage,mutants --out $(GRADE_BUILD)/function

# Sort the setup endpoints of a signed-off layout by class
# TIMING_SIGNOFF names the sign-off folder, TIMING_SDC the constraints.
TIMING_SIGNOFF ?= $(GRADE_SIGNOFF_OUT)
TIMING_SDC ?= constraints/pfu_125_func.sdc
TIMING_OUT ?= $(GRADE_BUILD)/timing_classes

grade-timing-classes:
	LIBS="$(RESERVE_LIBS)" NETLIST=$(TIMING_SIGNOFF)/layout/final.v \
	    SPEF=$(TIMING_SIGNOFF)/parasitics/slow_1p08V_125C.spef SDC=$(TIMING_SDC) OUT=$(TIMING_OUT) \
	    sta -no_init -exit scripts/timing_classes.tcl

# Run the project's own checks on the grade's layout
# The workload runs at 8.0 ns, and busy power is held to release 1.2's goals
# scaled by 8.51/8.0, at the typical and the slow corner.
GRADE_CHECKS = RESULTS=$(GRADE_RESULTS) FINAL_DEF=$(GRADE_RESULTS)/6_final.def FINAL_NETLIST=$(GRADE_RESULTS)/6_final.v \
    FINAL_GDS=$(GRADE_RESULTS)/6_final.gds PLACED_DEF=$(GRADE_RESULTS)/3_place.def \
    SCAN_REPORT=$(GRADE_BUILD)/logs/pfu/base/3_3_place_gp.log CHECKS_OUT=$(GRADE_BUILD)/own_checks \
    CHECK_SIM_CACHE=$(GRADE_BUILD)/sim-cache CHECK_FUNC_SDC=constraints/pfu_125_func.sdc \
    CHECK_SHIFT_SDC=constraints/pfu_125_shift.sdc CHECK_BENCH_ARGS=+period_ns=8.0 BUSY_POWER_LIMIT=44.6 \
    BUSY_POWER_SLOW_LIMIT=43.9 \
    RESERVE_SIGNOFF=$(GRADE_SIGNOFF_OUT) SPARE_OUT=$(GRADE_BUILD)/spares

.PHONY: grade-checks grade-constraints grade-views grade-check-views grade-check-views-damaged grade-check-views-drivers

grade-checks:
	$(MAKE) --no-print-directory checks check-busy-power-slow $(GRADE_VARS) $(GRADE_CHECKS)

# Hand off the grade's views
# The views' constraints are the mode files at 8.0 ns under the base's names,
# beside pfu.sdc, which they source.
GRADE_SDC_DIR := $(GRADE_BUILD)/constraints
GRADE_VIEWS = VIEW_RESULTS=$(GRADE_RESULTS) VIEW_DIR=$(GRADE_BUILD)/views VIEW_SIGNOFF=$(GRADE_SIGNOFF_OUT) \
    VIEW_SDC_DIR=$(GRADE_SDC_DIR) FINAL_DEF=$(GRADE_RESULTS)/6_final.def VIEW_DRIVER_DIR=$(GRADE_BUILD)/views_drivers

grade-constraints:
	mkdir -p $(GRADE_SDC_DIR)
	cp constraints/pfu.sdc $(GRADE_SDC_DIR)/pfu.sdc
	cp constraints/pfu_125_func.sdc $(GRADE_SDC_DIR)/pfu_func.sdc
	cp constraints/pfu_125_shift.sdc $(GRADE_SDC_DIR)/pfu_shift.sdc

grade-views: grade-constraints
	$(MAKE) --no-print-directory views $(GRADE_VARS) $(GRADE_VIEWS)

grade-check-views grade-check-views-damaged grade-check-views-drivers: grade-%: grade-constraints
	$(MAKE) --no-print-directory $* $(GRADE_VARS) $(GRADE_VIEWS)
