# Project's own layout checks

CHECKS_OUT ?= build/checks
RESULTS ?= build/flow/results/pfu/base
FINAL_DEF ?= $(RESULTS)/6_final.def
FINAL_NETLIST ?= $(RESULTS)/6_final.v
FINAL_GDS ?= $(RESULTS)/6_final.gds
PLACED_DEF ?= $(RESULTS)/3_place.def
SCAN_REPORT ?= $(subst /results/,/logs/,$(RESULTS))/3_3_place_gp.log
CHECK_SRAM_MASTERS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
CHECK_OPENROAD ?= openroad
bench_field = $(shell python3 -c 'import json; v = json.load(open("design.json"))["bench"]["$(1)"]; print(v if isinstance(v, str) else " ".join(v))')
CHECK_BENCH_TOP := $(call bench_field,top)
CHECK_BENCH := $(call bench_field,files)
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CHECK_FUNC_SDC ?= constraints/pfu_func.sdc
CHECK_SHIFT_SDC ?= constraints/pfu_shift.sdc

include tools/checks.mk

.DELETE_ON_ERROR:

# Find the kit's views
CHECK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_CELL_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
CHECK_SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_LEFS = $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(foreach master,$(CHECK_SRAM_MASTERS),$(CHECK_SRAM_VIEWS)/lef/$(master).lef)
corner_libs = $(CHECK_CELL_LIBS)/sg13g2_stdcell_$(1).lib \
    $(foreach master,$(CHECK_SRAM_MASTERS),$(CHECK_SRAM_VIEWS)/lib/$(master)_$(2).lib)
SLOW_LIBS = $(call corner_libs,slow_1p08V_125C,slow_1p08V_125C)
TYP_LIBS = $(call corner_libs,typ_1p20V_25C,typ_1p20V_25C)
FAST_LIBS = $(call corner_libs,fast_1p32V_m40C,fast_1p32V_m55C)

.PHONY: checks check-clock-tree check-idle-power check-scan-shift check-scan-shift-cut \
    check-no-topmetal2 check-utilization

checks: check-utilization check-no-topmetal2 check-clock-tree check-scan-shift check-idle-power check-eco-reserve \
    check-spares check-spares-fault

# Extract the final layout at three corners
SPEF_OUT := $(CHECKS_OUT)/spef

$(SPEF_OUT)/slow.spef $(SPEF_OUT)/typ.spef $(SPEF_OUT)/fast.spef &: $(FINAL_DEF) scripts/extract_spef.tcl
	mkdir -p $(SPEF_OUT)
	DEF=$(FINAL_DEF) LEFS="$(CHECK_LEFS)" RCX_RULES=$(CHECK_PLATFORM)/rcx_patterns.rules SPEF_DIR=$(SPEF_OUT) \
	    $(CHECK_OPENROAD) -no_init -exit scripts/extract_spef.tcl > $(SPEF_OUT)/extract.log 2>&1 \
	    || { tail -20 $(SPEF_OUT)/extract.log; exit 1; }

# Check clock insertion delay and clock-pin slew
check-clock-tree: $(SPEF_OUT)/slow.spef $(SPEF_OUT)/typ.spef $(SPEF_OUT)/fast.spef
	python3 scripts/check_clock_tree.py --def $(FINAL_DEF) --lef $(CHECK_LEFS) \
	    --slow-lib $(SLOW_LIBS) --typ-lib $(TYP_LIBS) --fast-lib $(FAST_LIBS) --spef-dir $(SPEF_OUT) \
	    --mode func $(CHECK_FUNC_SDC) --mode shift $(CHECK_SHIFT_SDC) \
	    --clock clk reg_clk --latency-limit 3.0 --out-dir $(CHECKS_OUT)/clock_tree --openroad $(CHECK_OPENROAD)

# Compare standard-cell power with both streams quiet against the sustained workload
# The busy window's own power is held to 10% below release 1.1's 46.6 mW.
POWER_OUT := $(CHECKS_OUT)/power
BUSY_POWER_LIMIT ?= 41.9

$(POWER_OUT)/workload.log: $(FINAL_NETLIST) $(CHECK_BENCH)
	mkdir -p $(POWER_OUT)
	$(call gate_sim,$(CHECK_BENCH_TOP),$(CHECK_BENCH) $(FINAL_NETLIST),+test=workload $(CHECK_BENCH_ARGS)) > $@ 2>&1 || { tail -20 $@; exit 1; }

$(POWER_OUT)/idle.args $(POWER_OUT)/busy.args &: $(POWER_OUT)/workload.log scripts/check_idle_power.py
	python3 scripts/check_idle_power.py windows --log $< --out-dir $(POWER_OUT)

$(POWER_OUT)/%.vcd: $(POWER_OUT)/%.args scripts/vcd_window.sv
	$(call gate_sim_window,$(CHECK_BENCH_TOP),$(CHECK_BENCH) $(FINAL_NETLIST),+test=workload $(CHECK_BENCH_ARGS) +vcd_file=$@ $$(cat $<),$(CHECK_BENCH_TOP).dut) \
	    > $(POWER_OUT)/$*.log 2>&1 || { tail -20 $(POWER_OUT)/$*.log; exit 1; }

check-idle-power: $(POWER_OUT)/idle.vcd $(POWER_OUT)/busy.vcd $(SPEF_OUT)/typ.spef
	python3 scripts/check_idle_power.py judge --def $(FINAL_DEF) --lef $(CHECK_LEFS) --lib $(TYP_LIBS) \
	    --spef $(SPEF_OUT)/typ.spef --sdc $(CHECK_FUNC_SDC) --scope $(CHECK_BENCH_TOP)/dut --limit 15 \
	    --busy-limit $(BUSY_POWER_LIMIT) \
	    --out-dir $(POWER_OUT) --openroad $(CHECK_OPENROAD)

# Hold the busy window's standard-cell power at the slow corner
# Only the 125 MHz grade has a slow-corner goal, so the limit has no default.
BUSY_POWER_SLOW_LIMIT ?=

.PHONY: check-busy-power-slow
check-busy-power-slow: $(POWER_OUT)/idle.vcd $(POWER_OUT)/busy.vcd $(SPEF_OUT)/slow.spef
	@test -n "$(BUSY_POWER_SLOW_LIMIT)" || { echo "FAIL check-busy-power-slow: BUSY_POWER_SLOW_LIMIT is not set"; exit 2; }
	python3 scripts/check_idle_power.py judge --def $(FINAL_DEF) --lef $(CHECK_LEFS) --lib $(SLOW_LIBS) \
	    --spef $(SPEF_OUT)/slow.spef --sdc $(CHECK_FUNC_SDC) --scope $(CHECK_BENCH_TOP)/dut --limit 15 \
	    --busy-limit $(BUSY_POWER_SLOW_LIMIT) --suffix=-slow \
	    --out-dir $(POWER_OUT) --openroad $(CHECK_OPENROAD)

# Shift through every scan chain of the routed netlist
SCAN_OUT := $(CHECKS_OUT)/scan

$(SCAN_OUT)/bench.sv: $(FINAL_NETLIST) $(SCAN_REPORT) scripts/check_scan_shift.py
	mkdir -p $(SCAN_OUT)
	python3 scripts/check_scan_shift.py bench --netlist $(FINAL_NETLIST) --top pfu --chains $(SCAN_REPORT) \
	    --expect-chains 8 --clock clk reg_clk --period 40 --hold test_mode=1 scan_en=1 rst_n=1 reg_rst_n=1 \
	    --bench $@

$(SCAN_OUT)/shift.log: $(SCAN_OUT)/bench.sv $(FINAL_NETLIST)
	$(call gate_sim,scan_shift_bench,$^) > $@ 2>&1 || { tail -20 $@; exit 1; }

check-scan-shift: $(SCAN_OUT)/shift.log
	python3 scripts/check_scan_shift.py judge --chains $(SCAN_REPORT) --log $<

# Cut one link of chain 3 and expect the shift check to fail
$(SCAN_OUT)/cut.v: $(FINAL_NETLIST) $(SCAN_REPORT) scripts/check_scan_shift.py
	mkdir -p $(SCAN_OUT)
	python3 scripts/check_scan_shift.py cut --netlist $(FINAL_NETLIST) --chains $(SCAN_REPORT) --chain 3 --out $@

$(SCAN_OUT)/cut.log: $(SCAN_OUT)/bench.sv $(SCAN_OUT)/cut.v
	$(call gate_sim,scan_shift_bench,$^) > $@ 2>&1 || { tail -20 $@; exit 1; }

check-scan-shift-cut: $(SCAN_OUT)/cut.log
	status=0; python3 scripts/check_scan_shift.py judge --chains $(SCAN_REPORT) --log $< || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check-scan-shift-cut: expected FAIL (exit 1), got exit $$status"; exit 1; fi; \
	echo "check-scan-shift-cut: the cut link was caught"

# Keep the correction update's reserve for the ECO's clamp
# It is read on the signed-off netlist and parasitics, so sign-off runs first.
RESERVE_SIGNOFF ?= build/signoff/pfu
ECO_RESERVE ?= 2.5
RESERVE_LIBS = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach master,$(CHECK_SRAM_MASTERS),$(CHECK_SRAM_VIEWS)/lib/$(master)_slow_1p08V_125C.lib)

.PHONY: check-eco-reserve
check-eco-reserve:
	LIBS="$(RESERVE_LIBS)" NETLIST=$(RESERVE_SIGNOFF)/layout/final.v \
	    SPEF=$(RESERVE_SIGNOFF)/parasitics/slow_1p08V_125C.spef SDC=$(CHECK_FUNC_SDC) \
	    RESERVE=$(ECO_RESERVE) FROM='u_estimator.step_x*' sta -no_init -exit scripts/check_eco_reserve.tcl

# Look for TopMetal2 and check TopMetal1 wide-line spacing
check-no-topmetal2: $(FINAL_GDS)
	mkdir -p $(CHECKS_OUT)
	$(KLAYOUT_PYTHON) scripts/check_no_topmetal2.py --gds $(FINAL_GDS) \
	    --lyp $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	    --rules $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json \
	    --report $(CHECKS_OUT)/topmetal.txt

# Measure the starting utilization after scan insertion
UTIL_TARGET ?= 52
UTIL_MIN ?= 50
UTIL_MAX ?= 54

check-utilization: $(PLACED_DEF)
	DEF=$(PLACED_DEF) LEFS="$(CHECK_LEFS)" UTIL_TARGET=$(UTIL_TARGET) UTIL_MIN=$(UTIL_MIN) UTIL_MAX=$(UTIL_MAX) \
	    $(CHECK_OPENROAD) -no_init -exit scripts/check_utilization.tcl

# Break the cells that layout adds down by class
# The layout files are read as they stand and are no prerequisites, because
# make would otherwise rerun synthesis and layout into RESULTS to renew them.
CELL_CLASSES_SYNTH ?= $(RESULTS)/1_synth.v
CELL_CLASSES_OUT ?= $(CHECKS_OUT)/cell_classes.txt

.PHONY: report-cell-classes
report-cell-classes: scripts/cell_classes.py
	python3 scripts/cell_classes.py --synth $(CELL_CLASSES_SYNTH) --placed $(PLACED_DEF) --final $(FINAL_DEF) \
	    --lef $(CHECK_LEFS) --out $(CELL_CLASSES_OUT)
