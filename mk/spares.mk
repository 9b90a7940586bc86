# Spare cell inventory and checks

SPARE_OUT := build/spares
SPARE_VIEWS := doc/spares
SPARE_COUNT := 724
SPARE_ECO_LIMIT := 300
SPARE_ECO_FLOPS := 8

.PHONY: spare-inventory check-spares check-spares-eco check-spares-fault report-patch-paths

# List each revision's spares from its final layout
$(SPARE_OUT)/pfu_spares.csv: $(RESULTS)/6_final.def scripts/spare_inventory.py
	mkdir -p $(dir $@)
	python3 scripts/spare_inventory.py write $< $@ --source "the base layout by make spare-inventory"

$(SPARE_OUT)/pfu_eco_spares.csv: $(ECO_RESULTS)/6_final.def scripts/spare_inventory.py
	mkdir -p $(dir $@)
	python3 scripts/spare_inventory.py write $< $@ --source "the ECO layout by make spare-inventory"

# Copy both lists to the hand-off views
spare-inventory: $(SPARE_OUT)/pfu_spares.csv $(SPARE_OUT)/pfu_eco_spares.csv
	mkdir -p $(SPARE_VIEWS)
	cp $^ $(SPARE_VIEWS)/

# Hold the base to free spares, each flip-flop on a clock leaf and a chain, and both clocks to a spare flip-flop
check-spares: $(SPARE_OUT)/pfu_spares.csv
	python3 scripts/spare_inventory.py check $< --min-spares $(SPARE_COUNT) --max-used 0 --used-flops 0 \
	    --clocks clk reg_clk

# Hold the ECO to its limit of used spares and its eight bound registers
check-spares-eco: $(SPARE_OUT)/pfu_eco_spares.csv
	python3 scripts/spare_inventory.py check $< --min-spares $(SPARE_COUNT) --max-used $(SPARE_ECO_LIMIT) \
	    --used-flops $(SPARE_ECO_FLOPS) --clocks clk reg_clk

# See the check fail on the base held to the ECO's eight used flip-flops
check-spares-fault: $(SPARE_OUT)/pfu_spares.csv
	status=0; python3 scripts/spare_inventory.py check $< --min-spares $(SPARE_COUNT) \
	    --used-flops $(SPARE_ECO_FLOPS) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check-spares-fault: expected FAIL (exit 1), got exit $$status"; exit 1; fi; \
	echo "check-spares-fault: the unused flip-flops were caught"

# Report the worst setup and hold paths through the patch on the ECO's sign-off
ECO_SIGNOFF_DIR := $(ECO_DIR)/signoff
patch_corner_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
    $(foreach master,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(master)_$(2).lib)

report-patch-paths: $(SPARE_OUT)/pfu_eco_spares.csv scripts/patch_paths.tcl
	LIBS="$(call patch_corner_libs,slow_1p08V_125C,slow_1p08V_125C)" NETLIST=$(ECO_SIGNOFF_DIR)/layout/final.v \
	    SPEF=$(ECO_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef SDC=$(SYNTH_SDC) DELAY=max \
	    SPARES=$< $(if $(PATCH_PATTERN),PATCH_PATTERN="$(PATCH_PATTERN)") sta -no_init -exit scripts/patch_paths.tcl \
	    > $(ECO_DIR)/patch_paths_setup.txt
	LIBS="$(call patch_corner_libs,fast_1p32V_m40C,fast_1p32V_m55C)" NETLIST=$(ECO_SIGNOFF_DIR)/layout/final.v \
	    SPEF=$(ECO_SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef SDC=$(SYNTH_SDC) DELAY=min \
	    SPARES=$< $(if $(PATCH_PATTERN),PATCH_PATTERN="$(PATCH_PATTERN)") sta -no_init -exit scripts/patch_paths.tcl \
	    > $(ECO_DIR)/patch_paths_hold.txt
	grep -h '^patch-paths' $(ECO_DIR)/patch_paths_setup.txt $(ECO_DIR)/patch_paths_hold.txt

# Draw the ECO's layout with the used spares marked
.PHONY: eco-image
eco-image: $(SPARE_OUT)/pfu_eco_spares.csv scripts/mark_image.py
	awk -F, '$$7 == "used" { print $$1 }' $< > $(ECO_DIR)/marked_cells.txt
	$(if $(PATCH_PATTERN),python3 scripts/def_cells.py $(ECO_RESULTS)/6_final.def $(foreach pattern,$(PATCH_PATTERN),'$(pattern)') >> $(ECO_DIR)/marked_cells.txt)
	test -s $(ECO_DIR)/marked_cells.txt
	$(call draw_layout,$(ECO_RESULTS)/6_final.def,$(LAYOUT_IMAGE),$(ECO_DIR)/marked_cells.txt)
	python3 scripts/mark_image.py $(LAYOUT_IMAGE) $(LAYOUT_IMAGE).marks
	rm $(LAYOUT_IMAGE).marks
