# The kit's extra DRC rules, a few at a time
#
# Sign-off runs the kit's maximal deck in parts, flat and on one thread each,
# and its latch-up rules LU.c and LU.c1 have never finished that way. This
# target runs chosen rules of the kit's maximal deck alone: the deck is cut
# at run time to those rules and the derivations that they need
# (scripts/drc_rule_deck.py; a rule may be a pattern, and DRC_EXCEPT names
# patterns to leave out), and KLayout runs it in the deck's own deep
# (hierarchical) mode, the kit's default, with DRC_THREADS threads. Deep mode
# checks the same rules over the whole layout; it keeps the layout's
# hierarchy instead of flattening it first. The result is a background record
# (runs/full_drc.rst), not part of sign-off.
#
#   make drc-rules DRC_RULES="LU.c" DRC_NAME=lu_c DRC_GDS=path/6_final.gds

KIT_DRC_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
DRC_GDS ?= build/pfu_125/results/pfu/base/6_final.gds
DRC_RULES ?= LU.c LU.c1
DRC_NAME ?= lu_c
DRC_EXCEPT ?=
DRC_MODE ?= deep
DRC_THREADS ?= 4
# DRC_TILES="SIZE BORDER" runs flat in tiles instead, in um
DRC_TILES ?=
DRC_OUT ?= build/drc_rules

.PHONY: drc-rules

drc-rules: scripts/drc_rule_deck.py
	mkdir -p $(DRC_OUT)
	python3 scripts/drc_rule_deck.py $(KIT_DRC_DECK) $(DRC_OUT)/$(DRC_NAME).drc \
	    $(foreach r,$(DRC_RULES),'$(r)') $(if $(DRC_EXCEPT),--except $(foreach r,$(DRC_EXCEPT),'$(r)')) \
	    $(if $(DRC_TILES),--tiles $(DRC_TILES))
	cd $(DRC_OUT) && /usr/bin/time -v klayout -b -r $(abspath $(DRC_OUT))/$(DRC_NAME).drc \
	    -rd input=$(abspath $(DRC_GDS)) -rd topcell=pfu -rd report=$(abspath $(DRC_OUT))/$(DRC_NAME).lyrdb \
	    -rd log=$(abspath $(DRC_OUT))/$(DRC_NAME).log -rd run_mode=$(DRC_MODE) -rd threads=$(DRC_THREADS) \
	    -rd no_recommended=false > $(abspath $(DRC_OUT))/$(DRC_NAME).out 2>&1
	grep -H "^Rule " $(DRC_OUT)/$(DRC_NAME).out

# See LU.c and LU.c1 catch a long abutted tie
# Each tie reaches 12 um past what its neighbour's contact covers, so each
# run must report at least one marker: LU.c in deep mode and LU.c1 in tiles
# with the borders of its run on the block.
.PHONY: drc-rules-fault
drc-rules-fault: scripts/drc_fault_layout.py
	mkdir -p $(DRC_OUT)/fault
	$(PYTHON_EXE) scripts/drc_fault_layout.py $(DRC_OUT)/fault/lu_c_fault.gds 20
	$(PYTHON_EXE) scripts/drc_fault_layout.py $(DRC_OUT)/fault/lu_c1_fault.gds 20 substrate
	$(MAKE) --no-print-directory drc-rules DRC_RULES=LU.c DRC_NAME=lu_c_fault DRC_THREADS=1 \
	    DRC_GDS=$(DRC_OUT)/fault/lu_c_fault.gds DRC_OUT=$(DRC_OUT)/fault
	$(MAKE) --no-print-directory drc-rules DRC_RULES=LU.c1 DRC_NAME=lu_c1_fault DRC_THREADS=2 DRC_MODE=flat \
	    DRC_TILES="200 20" DRC_GDS=$(DRC_OUT)/fault/lu_c1_fault.gds DRC_OUT=$(DRC_OUT)/fault
	grep -q "^Rule LU.c: [1-9][0-9]* error" $(DRC_OUT)/fault/lu_c_fault.out || \
	    { echo "drc-rules-fault: LU.c found no marker on the fault layout"; exit 1; }
	grep -q "^Rule LU.c1: [1-9][0-9]* error" $(DRC_OUT)/fault/lu_c1_fault.out || \
	    { echo "drc-rules-fault: LU.c1 found no marker on the fault layout"; exit 1; }
	echo "drc-rules-fault: LU.c and LU.c1 caught the long ties"
