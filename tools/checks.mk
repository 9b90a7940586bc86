# Simulator runs of the project's own checks

SIM_EXE ?= poppy
CHECK_SIM_THREADS ?= 4
CHECK_SIM_CACHE ?= build/checks/sim-cache

# Find the kit's cell and memory models
# The memories take their functional model, since timing is off in these runs.
CHECK_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GATE_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(CHECK_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach master,$(CHECK_SRAM_MASTERS),$(CHECK_SRAM_MODELS)/$(master).v)

# Run a netlist with the kit's models: $(call gate_sim,TOPS,FILES,PLUSARGS)
# Specify blocks are off, so the run has no delays and starts from unknown values.
# The netlist sets no time scale of its own.
gate_sim = $(SIM_EXE) sim -nospecify -D FUNCTIONAL --timescale 1ns/1ps --threads $(CHECK_SIM_THREADS) \
    --cache $(CHECK_SIM_CACHE) $(foreach top,$(1),--top $(top)) $(2) $(GATE_MODELS) $(3)

# Dump one window of a run: $(call gate_sim_window,TOPS,FILES,PLUSARGS,SCOPE)
gate_sim_window = $(call gate_sim,$(1) vcd_window,-D VCD_SCOPE=$(4) scripts/vcd_window.sv $(2),$(3))
