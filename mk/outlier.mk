# Outlier column ECO revision

OUTLIER_DIR := build/pfu_outlier
OUTLIER_PATCHES := eco/outlier/rtl.patch eco/outlier/tests.patch
OUTLIER_PATCH := $(OUTLIER_DIR)/patch
OUTLIER_PATTERN := u_eco_outlier_* u_buffer_?.held_* u_buffer_?.undo
OUTLIER_VARS = ECO_DIR=$(OUTLIER_DIR) ECO_PATCHES="$(OUTLIER_PATCHES)" ECO_SIGNOFF_CONFIG=signoff/pfu_outlier.toml \
    ECO_SCRIPT=flow/eco/outlier.tcl ECO_PATCH_TCL=$(OUTLIER_PATCH)/outlier_cells.tcl ECO_KEEP_RESERVE=1 \
    ECO_PATCH_PATTERN="$(OUTLIER_PATTERN)"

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
	sed 's/\.A0(last_x_next\[0\]), \.A1(held_x\[0\])/.A0(held_x[0]), .A1(last_x_next[0])/' $< \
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

# Patch the routed base, repair and finish the layout
outlier: outlier-patch-equiv $(OUTLIER_PATCH)/outlier_cells.tcl
	$(MAKE) --no-print-directory $(OUTLIER_VARS) eco

outlier-signoff: $(OUTLIER_PATCH)/outlier_cells.tcl
	$(MAKE) --no-print-directory $(OUTLIER_VARS) eco-signoff
