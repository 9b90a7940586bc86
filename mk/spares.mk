# Spare cell inventory and checks

SPARE_OUT := build/spares
SPARE_VIEWS := doc/spares
SPARE_COUNT := 724
SPARE_ECO_LIMIT := 300
SPARE_ECO_FLOPS := 8

.PHONY: spare-inventory check-spares check-spares-eco check-spares-fault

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
