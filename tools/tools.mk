# Tools of the team

# Programs
SYNTH_EXE := gatesyn
PNR_EXE := $(shell command -v laypnr)
SIM_EXE := poppy
EQUIV_EXE := eqcheck

# Run synthesis: $(call synthesize,OUTPUT_FOLDER,SDC)
# Only exit 0 counts, and the run record says why a run ended.
synthesize = $(SYNTH_EXE) --run-record $(1)/run.json tools/synth.tcl $(1) $(2)

# Write the reference for equivalence: $(call equiv_reference,OUTPUT)
# Scan outputs are not in the RTL's function, so the reference leaves them out.
equiv_reference = $(SYNTH_EXE) ref --top pfu $(foreach folder,$(RTL_INCLUDE),-I $(folder)) \
    --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach master,$(SRAM_MASTERS),--lib $(SRAM_VIEWS)/lib/$(master)_slow_1p08V_125C.lib) \
    --remove-port scan_out --findings $(1).findings -o $(1) $(RTL_FILES)

# Prove a netlist equal to the RTL: $(call equiv_check,FOLDER)
# The folder holds in/ref.v, in/net.v and the synthesis hints in in/hints.
equiv_check = EQUIV_LIBERTY="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach master,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(master)_slow_1p08V_125C.lib)" tools/equiv.sh $(1)

# Prove a patch netlist equal to its module: $(call equiv_patch,FOLDER,TOP,MODULE,NETLIST)
equiv_patch = PATCH_LIBERTY=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    tools/equiv_patch.sh $(1) $(2) $(3) $(4)

# Run a layout script: $(call layout_script,SCRIPT)
layout_script = $(PNR_EXE) -no_splash -exit $(1)

# Layout tool for the stock flow
FLOW_OPENROAD_EXE := $(PNR_EXE)

# Repair on the detailed routes, sourced by flow/post_route.tcl
export ROUTE_REPAIR_TCL := $(CURDIR)/tools/route_repair.tcl

# Synthesize the logic of a functional ECO alone: $(call synthesize_patch,OUTPUT,TOP,SDC,FILES,CELLS)
# It takes only the listed cells, the types of the spares that it will use.
# Drive-1 cells are barred unless PATCH_DRIVE_ONE is set, since the general
# spare kits are the only ones to hold them.
PATCH_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
PATCH_LIB_CELLS = $(shell sed -n 's/^ *cell *( *"\{0,1\}\(sg13g2_[a-z0-9_]*\)"\{0,1\} *).*/\1/p' \
    $(PATCH_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib)
synthesize_patch = $(SYNTH_EXE) --top $(2) --lib $(PATCH_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    --lef $(PATCH_PLATFORM)/lef/sg13g2_tech.lef --lef $(PATCH_PLATFORM)/lef/sg13g2_stdcell.lef --threads 8 --same-polarity \
    --dont-use 'sg13g2_dfrbp*' --dont-use 'sg13g2_sdf*' --dont-use 'sg13g2_dlygate*' --dont-use sg13g2_antennanp \
    --dont-use 'sg13g2_slgcp*' --dont-use 'sg13g2_lgcp*' --dont-use 'sg13g2_dl*' $(if $(PATCH_DRIVE_ONE),,--dont-use 'sg13g2_*_1') \
    $(foreach cell,$(filter-out $(5),$(PATCH_LIB_CELLS)),--dont-use $(cell)) --sdc $(3) -o $(1) $(4)
