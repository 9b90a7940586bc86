# Power and area breakdown of a layout

RESULTS ?= build/flow/results/pfu/base
CHECKS_OUT ?= build/checks
POWER_OUT ?= $(CHECKS_OUT)/power
RECOVERY_OUT ?= build/recovery/base
RECOVERY_SPEF ?= $(CHECKS_OUT)/spef
RECOVERY_VCD ?= $(POWER_OUT)/busy.vcd
RECOVERY_SYNTH ?= $(RESULTS)/1_synth.v
RECOVERY_LABEL ?= $(notdir $(RESULTS))
RECOVERY_ARGS ?=

.PHONY: report-recovery

# Break the busy window's power and the area down by class and unit
# The layout, its extraction and its dump are read as they stand and are no
# prerequisites, because make would otherwise rerun layout and simulation.
report-recovery: scripts/power_breakdown.py scripts/instance_power.tcl scripts/cell_classes.py
	mkdir -p $(RECOVERY_OUT)
	python3 scripts/power_breakdown.py --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) --synth $(RECOVERY_SYNTH) \
	    --lef $(CHECK_LEFS) \
	    --corner typ $(RECOVERY_SPEF)/typ.spef $(TYP_LIBS) \
	    --corner slow $(RECOVERY_SPEF)/slow.spef $(SLOW_LIBS) \
	    --sdc constraints/pfu_func.sdc --vcd $(RECOVERY_VCD) --scope $(CHECK_BENCH_TOP)/dut \
	    --out-dir $(RECOVERY_OUT) --run-label "$(RECOVERY_LABEL)" --openroad "$(CHECK_OPENROAD)" --threads 4 \
	    $(RECOVERY_ARGS) 2>&1 | tee $(RECOVERY_OUT)/breakdown.log
