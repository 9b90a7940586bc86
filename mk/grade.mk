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

grade-early: $(GRADE_BUILD)/design.json
	$(MAKE) --no-print-directory $(GRADE_VARS) early

# Describe the design at the grade's clock
$(GRADE_BUILD)/design.json: design.json scripts/grade_design_json.py
	mkdir -p $(dir $@)
	python3 scripts/grade_design_json.py $< $@ --clock clk --period 8.0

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
