# Profile fusion unit

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/sim.mk

# Sources from the design description
DESIGN_JSON := design.json
design_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))' 2>/dev/null)
RTL_FILES := $(call design_field,files)
RTL_INCLUDE := $(call design_field,inc)
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
CONSTRAINTS := $(wildcard constraints/*.sdc)

# Speed grade
# The 125 MHz grade overrides these from mk/grade.mk.
SYNTH_SDC ?= constraints/pfu_func.sdc
FLOW_SDC ?= constraints/pfu_flow.sdc
FLOW_CONFIG ?= flow/config.mk
SIGNOFF_CONFIG ?= signoff/pfu.toml

# Build folders
BUILD ?= build/flow
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/pfu.v
FLOORPLAN_DIR := $(BUILD)/floorplan
RESULTS := $(BUILD)/results/pfu/base
CHECK_DIR := $(BUILD)/checks
EQUIV_DIR := $(BUILD)/equiv
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
    OPENROAD_EXE=$(FLOW_OPENROAD_EXE) WORK_HOME=$(abspath $(BUILD)) PFU_BUILD=$(abspath $(BUILD)) NUM_CORES=8 \
    RESULTS_DIR=$(abspath $(RESULTS)) LOG_DIR=$(abspath $(BUILD)/logs/pfu/base) \
    REPORTS_DIR=$(abspath $(BUILD)/reports/pfu/base) OBJECTS_DIR=$(abspath $(BUILD)/objects/pfu/base)
stage_def = STAGE_ODB=$(RESULTS)/$(1).odb STAGE_DEF=$(RESULTS)/$(1).def $(call layout_script,flow/odb_to_def.tcl)
FLOW_SETTINGS := flow/config.mk $(FLOW_CONFIG) $(CONSTRAINTS)

.PHONY: all synth floorplan place cts route final ci-flow check-floorplan equiv early report-place feed-points image clean-flow

all: final

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(wildcard $(DESIGN_JSON)) $(RTL_FILES) constraints/pfu.sdc $(SYNTH_SDC) tools/synth.tcl
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) names no RTL files"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	RTL_FILES="$(abspath $(RTL_FILES))" RTL_INCLUDE="$(abspath $(RTL_INCLUDE))" \
	    $(call synthesize,$(SYNTH_DIR),$(SYNTH_SDC)) 2>&1 | tee $(SYNTH_DIR)/synth.log
	mkdir -p $(RESULTS)
	cp $@ $(RESULTS)/1_synth.v

# Floorplan: outline, macros, pins, scan swap and power grid
# The outline follows the synthesized area until RTL freeze, when it is
# fixed here.
FLOORPLAN_ARGS ?= --core 2354.40 1572.48
floorplan: $(RESULTS)/2_floorplan.def

$(FLOORPLAN_DIR)/outline.mk: $(NETLIST) flow/floorplan.py
	openroad -python -exit flow/floorplan.py $(NETLIST) $(FLOORPLAN_DIR) $(FLOORPLAN_ARGS) 2>&1 \
	    | grep -v '^\[INFO' | tee $(BUILD)/floorplan.log
	grep -q '^export CORE_AREA' $@

$(RESULTS)/2_floorplan.odb: $(NETLIST) $(FLOORPLAN_DIR)/outline.mk $(FLOW_SETTINGS) flow/tracks.tcl \
                            flow/fastroute.tcl flow/scan_swap.tcl flow/share_ties.tcl flow/pdn.tcl
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(abspath $(FLOW_SDC))" > $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan

$(RESULTS)/2_floorplan.def: $(RESULTS)/2_floorplan.odb
	$(call stage_def,2_floorplan)

# Placement, with the scan chains stitched after global placement
place: $(RESULTS)/3_place.def

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/share_reset_ties.tcl \
                              flow/spares.tcl flow/spare_bound_places.csv flow/port_buffers.tcl
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/3_place.def: $(RESULTS)/3_place.odb
	$(call stage_def,3_place)

# Clock tree
cts: $(RESULTS)/4_cts.def

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/pre_cts.tcl flow/post_cts.tcl
	$(FLOW) do-cts

$(RESULTS)/4_cts.def: $(RESULTS)/4_cts.odb
	$(call stage_def,4_cts)

# Routing
route: $(RESULTS)/5_route.def

$(RESULTS)/5_2_route.odb: $(RESULTS)/4_cts.odb flow/global_route.tcl flow/post_route.tcl $(ROUTE_REPAIR_TCL)
	$(FLOW) do-5_1_grt do-5_2_route

# Port buffers to their ports on the routes, then fill
$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb flow/port_eco.tcl flow/fastroute.tcl
	$(FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/5_route.def: $(RESULTS)/5_route.odb
	$(call stage_def,5_route)

# Final database and GDS
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(FLOW) do-finish do-gds

# CI: the flow through placement and its checks
# Supply connections are judged on legal rows, so the checks read the
# database after detailed placement, which follows global placement at once.
ci-flow: $(CHECK_DIR)/layout.ok
check-floorplan: $(CHECK_DIR)/floorplan.ok

$(RESULTS)/%.v: $(RESULTS)/%.odb
	STAGE_ODB=$< STAGE_NETLIST=$@ $(call layout_script,flow/odb_to_verilog.tcl)

$(CHECK_DIR)/layout.ok: $(RESULTS)/3_place.odb flow/check_layout.tcl flow/check_log.py $(CONSTRAINTS)
	mkdir -p $(CHECK_DIR)
	rm -f $@
	STAGE_ODB=$< PFU_SDC=$(abspath $(FLOW_SDC)) \
	    $(call layout_script,flow/check_layout.tcl) 2>&1 | tee $(CHECK_DIR)/layout.log
	python3 flow/check_log.py $(CHECK_DIR)/layout.log
	touch $@

$(CHECK_DIR)/floorplan.ok: $(RESULTS)/3_place.def flow/check_floorplan.py $(FLOW_CONFIG)
	mkdir -p $(CHECK_DIR)
	rm -f $@
	openroad -python -exit flow/check_floorplan.py $< 2>&1 | grep -v '^\[INFO' | tee $(CHECK_DIR)/floorplan.log
	touch $@

# Equivalence of the placed netlist with the RTL
# EQUIV_STAGE=5_route proves a later stage instead.
EQUIV_STAGE ?= 3_place
equiv: $(RESULTS)/$(EQUIV_STAGE).v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call equiv_reference,$(EQUIV_DIR)/in/ref.v)
	cp $< $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	$(call equiv_check,$(EQUIV_DIR))

# Early sign-off on the placed design
early: $(RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# Slack, channel density and global route overflow after placement
report-place: $(BUILD)/reports/place_summary.txt

$(BUILD)/reports/place_summary.txt: $(RESULTS)/3_place.odb flow/report_place.tcl
	mkdir -p $(dir $@)
	STAGE_ODB=$< PFU_SDC=$(abspath $(FLOW_SDC)) PFU_ROOT=$(CURDIR) REPORT_DIR=$(dir $@) \
	    $(call layout_script,flow/report_place.tcl) > $@ 2>&1
	grep '^REPORT done' $@ > /dev/null
	grep -E '^(REPORT|worst|tns|\[INFO GRT-90)' $@

# Supply feed points for the drop analysis of sign-off
feed-points: $(BUILD)/feed_points.toml

$(BUILD)/feed_points.toml: $(RESULTS)/3_place.def flow/feed_points.py
	openroad -python -exit flow/feed_points.py $< $@ 2>&1 | grep '^feed points'
	grep -q '^sources.VSS' $@

# Picture of the placed layout
# The picture carries a note that names its generator.
LAYOUT_IMAGE ?= doc/pfu_layout.png
MARK_FILE ?=

# Draw a layout: $(call draw_layout,DEF,IMAGE,MARKED_CELLS_FILE)
draw_layout = QT_QPA_PLATFORM=offscreen STAGE_DEF=$(1) IMAGE=$(2) MARK_FILE=$(3) openroad -no_splash -exit flow/layout_image.tcl; \
    python3 -c 'import struct, sys, zlib; path = sys.argv[1]; data = open(path, "rb").read(); text = b"Comment\0Generated by make image (flow/layout_image.tcl)"; chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text)); open(path, "wb").write(data[:33] + chunk + data[33:])' $(2)

image: $(RESULTS)/6_final.def
	$(call draw_layout,$<,$(LAYOUT_IMAGE),$(MARK_FILE))

clean-flow:
	rm -rf $(BUILD)

# Targets of other areas (sim, model, signoff)
-include mk/*.mk
