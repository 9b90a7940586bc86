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

# Run a layout script: $(call layout_script,SCRIPT)
layout_script = $(PNR_EXE) -no_splash -exit $(1)

# Layout tool for the stock flow
FLOW_OPENROAD_EXE := $(PNR_EXE)
