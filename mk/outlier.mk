# Outlier column ECO revision

OUTLIER_DIR := build/pfu_outlier
OUTLIER_PATCHES := eco/outlier/rtl.patch eco/outlier/tests.patch
OUTLIER_PATCH := $(OUTLIER_DIR)/patch
OUTLIER_PATTERN := u_eco_outlier* u_buffer_?.held_* u_buffer_?.undo*
OUTLIER_VARS = ECO_DIR=$(OUTLIER_DIR) ECO_PATCHES="$(OUTLIER_PATCHES)" ECO_SIGNOFF_CONFIG=signoff/pfu_outlier.toml \
    ECO_SCRIPT=flow/eco/outlier.tcl ECO_PATCH_TCL=$(OUTLIER_PATCH)/outlier_cells.tcl ECO_KEEP_RESERVE=1 \
    ECO_PATCH_PATTERN="$(OUTLIER_PATTERN)" ECO_INPUTS=$(OUTLIER_PATCH)/leaf_slack.csv

.PHONY: outlier-copy outlier-model outlier-sim outlier-source outlier-synth outlier outlier-signoff \
    outlier-patch-equiv outlier-patch-equiv-fault

# Build the patched copy, its model tests, bench and synthesis in the revision's folder
outlier-copy outlier-model outlier-sim outlier-source outlier-synth: outlier-%:
	$(MAKE) --no-print-directory $(OUTLIER_VARS) eco-$*

# Write the patch netlist for one camera, mapped by hand
$(OUTLIER_PATCH)/outlier_patch_cells.v: flow/eco/outlier_cells.py
	mkdir -p $(dir $@)
	python3 $< $@

# Prove the patch netlist equal to the patch module
outlier-patch-equiv: $(OUTLIER_PATCH)/outlier_patch_cells.v flow/eco/outlier_patch.sv
	$(call equiv_patch,$(OUTLIER_PATCH)/equiv,outlier_patch,flow/eco/outlier_patch.sv,$<)

# See the proof fail on a netlist whose take-back of L picks the wrong input
outlier-patch-equiv-fault: $(OUTLIER_PATCH)/outlier_patch_cells.v flow/eco/outlier_patch.sv
	sed 's/\.A0(held_x\[0\]), \.A1(last_x_next\[0\])/.A0(last_x_next[0]), .A1(held_x[0])/' $< \
	    > $(OUTLIER_PATCH)/outlier_patch_fault.v
	! cmp -s $< $(OUTLIER_PATCH)/outlier_patch_fault.v
	status=0; $(call equiv_patch,$(OUTLIER_PATCH)/equiv_fault,outlier_patch,flow/eco/outlier_patch.sv,$(OUTLIER_PATCH)/outlier_patch_fault.v) \
	    || status=$$?; \
	if [ $$status -eq 0 ]; then echo "outlier-patch-equiv-fault: the swapped inputs were not caught"; exit 1; fi; \
	echo "outlier-patch-equiv-fault: the swapped inputs were caught (exit $$status)"

# List the patch cells for the layout script
$(OUTLIER_PATCH)/types.csv: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
	mkdir -p $(dir $@)
	printf '%s,\n' $(PATCH_LIB_CELLS) > $@

$(OUTLIER_PATCH)/outlier_cells.tcl: $(OUTLIER_PATCH)/outlier_patch_cells.v flow/eco/patch_cells.py $(OUTLIER_PATCH)/types.csv
	python3 flow/eco/patch_cells.py $< $@ --types $(OUTLIER_PATCH)/types.csv --expect 122

# Time the base's clock leaves under the functional mode's constraints
$(OUTLIER_PATCH)/leaf_slack.csv: $(ECO_BASE)/6_final.odb flow/eco/leaf_slack.tcl constraints/pfu_func.sdc constraints/pfu.sdc
	mkdir -p $(dir $@)
	BASE_ODB=$(abspath $<) BASE_SDC=constraints/pfu_func.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    SRAM_VIEWS=$(SRAM_VIEWS) LEAF_SLACK=$(abspath $@).tmp $(call layout_script,flow/eco/leaf_slack.tcl) \
	    2>&1 | tee $(OUTLIER_PATCH)/leaf_slack.log
	mv $@.tmp $@

# Hold every path of the repaired layout to the margins, in both modes
# The patch adds cells and wires, so the base's own paths are checked too.
# The margins are the repair stage's: ECO_SETUP_MARGIN for setup and
# OUTLIER_HOLD_MARGIN for hold.
OUTLIER_HOLD_MARGIN ?= 0.0

.PHONY: outlier-check-paths
outlier-check-paths:
	for mode in func shift; do \
	    CHECK_ODB=$(OUTLIER_RESULTS)/6_1_fill.odb CHECK_SDC=constraints/pfu_$$mode.sdc CHECK_MODE=$$mode \
	    CHECK_SETUP_MARGIN=$(ECO_SETUP_MARGIN) CHECK_HOLD_MARGIN=$(OUTLIER_HOLD_MARGIN) \
	    CHECK_REPORT=$(OUTLIER_DIR)/logs/check_paths_$$mode.rpt PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    SRAM_VIEWS=$(SRAM_VIEWS) $(call layout_script,flow/eco/check_paths.tcl) \
	    2>&1 | tee $(OUTLIER_DIR)/logs/check_paths_$$mode.log; \
	    grep -q "^check_paths: mode $$mode passes" $(OUTLIER_DIR)/logs/check_paths_$$mode.log || exit 1; \
	done

# Patch the routed base, repair, check every path and finish the layout
outlier: outlier-patch-equiv $(OUTLIER_PATCH)/outlier_cells.tcl $(OUTLIER_PATCH)/leaf_slack.csv
	$(MAKE) --no-print-directory $(OUTLIER_VARS) eco-synth $(abspath $(OUTLIER_RESULTS))/6_1_fill.odb
	$(MAKE) --no-print-directory $(OUTLIER_VARS) outlier-check-paths
	$(MAKE) --no-print-directory $(OUTLIER_VARS) eco

outlier-signoff: $(OUTLIER_PATCH)/outlier_cells.tcl
	$(MAKE) --no-print-directory $(OUTLIER_VARS) eco-signoff

# Prove the outlier layout equal to the patched RTL
# The patch's registers carry the names of the RTL's, so the final netlist
# goes to the copy's own proof as it is.
.PHONY: outlier-equiv
outlier-equiv: outlier-synth
	$(MAKE) --no-print-directory -C $(OUTLIER_DIR)/src BUILD=$(abspath $(OUTLIER_DIR))/flow \
	    RESULTS=$(abspath $(OUTLIER_DIR))/results SYNTH_SDC=$(SYNTH_SDC) EQUIV_STAGE=6_final equiv

# Shift through every chain of the patched netlist
outlier-scan-shift:
	$(MAKE) --no-print-directory $(OUTLIER_VARS) eco-scan-shift

# Run the project's own checks on the outlier layout, as on the base
# The four-state run and the workload use the patched copy's RTL, bench and
# cases. The patch adds cells, so utilization is held near the final
# layout's own figure, and busy power to the base's goal. The spare check
# counts the base's spares that the patch took, all gates.
OUTLIER_RESULTS = $(OUTLIER_DIR)/results
OUTLIER_SRC = $(OUTLIER_DIR)/src
OUTLIER_UTIL ?= 53.15
OUTLIER_CHECKS = FINAL_DEF=$(OUTLIER_RESULTS)/6_final.def FINAL_NETLIST=$(OUTLIER_RESULTS)/6_final.v \
    FINAL_GDS=$(OUTLIER_RESULTS)/6_final.gds PLACED_DEF=$(OUTLIER_RESULTS)/6_final.def \
    UTIL_TARGET=$(OUTLIER_UTIL) UTIL_MIN=$(shell echo "$(OUTLIER_UTIL) - 0.02" | bc) \
    UTIL_MAX=$(shell echo "$(OUTLIER_UTIL) + 0.02" | bc) SCAN_REPORT=$(OUTLIER_DIR)/logs/6_0_eco.log \
    CHECKS_OUT=$(OUTLIER_DIR)/checks CHECK_SIM_CACHE=$(OUTLIER_DIR)/sim-cache \
    CHECK_BENCH=$(OUTLIER_SRC)/tb/pfu_tb.sv CHECK_BENCH_ARGS=+cases_dir=$(abspath $(OUTLIER_SRC))/tests/cases

.PHONY: outlier-checks outlier-report-patch-paths outlier-image outlier-views outlier-check-views \
    outlier-check-views-damaged outlier-check-views-drivers

outlier-checks: outlier-copy
	$(MAKE) --no-print-directory -C $(OUTLIER_SRC) xcheck SIM_DIR=$(abspath $(OUTLIER_DIR))/xcheck
	$(MAKE) --no-print-directory check-utilization check-no-topmetal2 check-clock-tree check-scan-shift \
	    check-scan-shift-cut check-idle-power $(OUTLIER_CHECKS)
	$(MAKE) --no-print-directory check-spares-eco $(OUTLIER_VARS) SPARE_OUT=$(OUTLIER_DIR)/spares SPARE_ECO_FLOPS=0

# Report the worst setup and hold paths through the patch on its sign-off
outlier-report-patch-paths:
	$(MAKE) --no-print-directory report-patch-paths $(OUTLIER_VARS) SPARE_OUT=$(OUTLIER_DIR)/spares \
	    PATCH_PATTERN="$(OUTLIER_PATTERN)"

# Draw the outlier layout with the patch's cells marked
outlier-image:
	$(MAKE) --no-print-directory eco-image $(OUTLIER_VARS) SPARE_OUT=$(OUTLIER_DIR)/spares \
	    PATCH_PATTERN="$(OUTLIER_PATTERN)" LAYOUT_IMAGE=doc/pfu_outlier_layout.png

# Hand off the outlier revision's views
outlier-views:
	$(MAKE) --no-print-directory views-eco $(OUTLIER_VARS)

outlier-check-views outlier-check-views-damaged outlier-check-views-drivers: outlier-%:
	$(MAKE) --no-print-directory $* $(OUTLIER_VARS) $(ECO_VIEWS) ECO_DIR=$(OUTLIER_DIR) \
	    ECO_RESULTS=$(abspath $(OUTLIER_DIR))/results

# Run the patched bench's outlier cases on the base RTL, where they must fail
# The copy takes the patched bench, model and cases with the RTL of HEAD, and
# runs the heights run, which holds the outlier cases. Each outlier prints the
# grid points that it takes; on the base RTL they exceed the bounds.
OUTLIER_BASE_BENCH := $(OUTLIER_DIR)/base_rtl_bench

.PHONY: outlier-bench-base
outlier-bench-base: SHELL := /bin/bash
outlier-bench-base: outlier-copy
	rm -rf $(OUTLIER_BASE_BENCH)
	mkdir -p $(OUTLIER_BASE_BENCH)
	cp -r $(OUTLIER_SRC)/. $(OUTLIER_BASE_BENCH)/
	git archive HEAD rtl | tar -x -C $(OUTLIER_BASE_BENCH)
	! cmp -s $(OUTLIER_BASE_BENCH)/rtl/point_buffer.sv $(OUTLIER_SRC)/rtl/point_buffer.sv
	$(MAKE) --no-print-directory -C $(OUTLIER_BASE_BENCH) sim-build SIM_DIR=$(abspath $(OUTLIER_BASE_BENCH))/bench
	status=0; cd $(OUTLIER_BASE_BENCH) && bench/verilator/bench +test=heights +period_ns=$(SIM_PERIOD_NS) \
	    > bench/heights.log 2>&1 || status=$$?; \
	grep "^outlier: " bench/heights.log | sed 's/^/    /'; \
	grep -m 8 -E "ERROR|MISMATCH" bench/heights.log | sed 's/^/    /'; \
	if [ $$status -eq 0 ] && grep -q "^BENCH PASS" bench/heights.log && ! grep -q "BENCH FAIL" bench/heights.log; then \
	    echo "outlier-bench-base: the outlier cases passed on the base RTL"; exit 1; \
	fi; \
	echo "outlier-bench-base: the outlier cases failed on the base RTL, as they must (exit $$status)"
