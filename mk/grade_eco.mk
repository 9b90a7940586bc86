# Step bound ECO on the 125 MHz grade

GRADE_ECO_DIR := build/pfu_125_eco
GRADE_ECO_RESULTS := $(GRADE_ECO_DIR)/results
GRADE_ECO_VARS = ECO_DIR=$(GRADE_ECO_DIR) BUILD=$(GRADE_BUILD) SYNTH_SDC=constraints/pfu_125_func.sdc \
    FLOW_SDC=constraints/pfu_125_flow.sdc FLOW_CONFIG=flow/config_125.mk ECO_SIGNOFF_CONFIG=signoff/pfu_125_eco.toml \
    ECO_GRADE_ARGS='--clock clk --period 8.0 --sdc constraints/pfu_125_func.sdc --flow-config flow/config_125.mk' \
    SPARE_OUT=$(GRADE_ECO_DIR)/spares SIM_PERIOD_NS=8.0 ECO_SETUP_MARGIN=0.25

.PHONY: grade-eco-copy grade-eco-source grade-eco-synth grade-eco grade-eco-equiv grade-eco-signoff \
    grade-eco-scan-shift grade-eco-checks grade-eco-report-layers grade-eco-report-patch-paths grade-eco-image

# Patch, build and sign off the grade's ECO in its own folder
# The patch netlist is the ECO revision's, mapped for 1.0 ns into the step
# bound pool (runs/eco.rst, release 1.5).
grade-eco-copy grade-eco-source grade-eco-synth grade-eco grade-eco-equiv grade-eco-signoff grade-eco-scan-shift: grade-%:
	$(MAKE) --no-print-directory $(GRADE_ECO_VARS) $*

grade-eco-report-layers:
	$(MAKE) --no-print-directory $(GRADE_ECO_VARS) report-eco-layers

grade-eco-report-patch-paths:
	$(MAKE) --no-print-directory $(GRADE_ECO_VARS) report-patch-paths

grade-eco-image:
	$(MAKE) --no-print-directory $(GRADE_ECO_VARS) eco-image LAYOUT_IMAGE=doc/pfu_125_eco_layout.png

# Run the project's own checks on the grade's ECO
# The bench runs at 8.0 ns from the patched copy. Utilization is taken on the
# final layout, and the ECO adds no cell, so its band is the grade's final
# 53.31% (ports-125-3). Busy power is held to the grade's goals at the typical and
# the slow corner.
GRADE_ECO_SRC := $(GRADE_ECO_DIR)/src
GRADE_ECO_CHECKS = FINAL_DEF=$(GRADE_ECO_RESULTS)/6_final.def \
    FINAL_NETLIST=$(GRADE_ECO_RESULTS)/6_final.v FINAL_GDS=$(GRADE_ECO_RESULTS)/6_final.gds \
    PLACED_DEF=$(GRADE_ECO_RESULTS)/6_final.def UTIL_TARGET=53.31 UTIL_MIN=53.29 UTIL_MAX=53.33 \
    SCAN_REPORT=$(GRADE_ECO_DIR)/logs/6_0_eco.log CHECKS_OUT=$(GRADE_ECO_DIR)/checks \
    CHECK_SIM_CACHE=$(GRADE_ECO_DIR)/sim-cache CHECK_FUNC_SDC=constraints/pfu_125_func.sdc \
    CHECK_SHIFT_SDC=constraints/pfu_125_shift.sdc CHECK_BENCH=$(GRADE_ECO_SRC)/tb/pfu_tb.sv \
    CHECK_BENCH_ARGS='+period_ns=8.0 +cases_dir=$(abspath $(GRADE_ECO_SRC))/tests/cases' \
    BUSY_POWER_LIMIT=44.6 BUSY_POWER_SLOW_LIMIT=43.9

grade-eco-checks: grade-eco-copy
	$(MAKE) --no-print-directory -C $(GRADE_ECO_SRC) xcheck SIM_DIR=$(abspath $(GRADE_ECO_DIR))/xcheck
	$(MAKE) --no-print-directory check-utilization check-no-topmetal2 check-clock-tree check-scan-shift \
	    check-scan-shift-cut check-idle-power check-busy-power-slow $(GRADE_ECO_VARS) $(GRADE_ECO_CHECKS)
	$(MAKE) --no-print-directory check-spares-eco check-eco-layers check-eco-layers-fault $(GRADE_ECO_VARS)

# Hand off the grade's ECO views
# The constraints are the grade's mode files under the base's names.
GRADE_ECO_VIEWS = VIEW_RESULTS=$(GRADE_ECO_RESULTS) VIEW_DIR=$(GRADE_ECO_DIR)/views \
    VIEW_SIGNOFF=$(GRADE_ECO_DIR)/signoff VIEW_SDC_DIR=$(GRADE_SDC_DIR) FINAL_DEF=$(GRADE_ECO_RESULTS)/6_final.def \
    VIEW_DRIVER_DIR=$(GRADE_ECO_DIR)/views_drivers

.PHONY: grade-eco-views grade-eco-check-views grade-eco-check-views-damaged grade-eco-check-views-drivers

grade-eco-views: grade-constraints
	$(MAKE) --no-print-directory views $(GRADE_VARS) $(GRADE_ECO_VIEWS)

grade-eco-check-views grade-eco-check-views-damaged grade-eco-check-views-drivers: grade-eco-%: grade-constraints
	$(MAKE) --no-print-directory $* $(GRADE_VARS) $(GRADE_ECO_VIEWS)
