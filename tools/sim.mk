# Testbench simulation in Verilator and Poppy

SIM_DIR ?= build/bench
SIM_PERIOD_NS ?= 8.51
SIM_THREADS ?= 8

# Read the design's and the bench's files and runs from design.json
sim_json = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
SIM_RTL = $(call sim_json,d["files"])
SIM_RTL_INC = $(call sim_json,["-I" + p for p in d.get("inc") or []])
SIM_TB_TOP = $(call sim_json,[d["bench"]["top"]])
SIM_TB = $(call sim_json,d["bench"]["files"])
SIM_TB_INC = $(call sim_json,["-I" + p for p in d["bench"].get("inc") or []])
# The kit's memory and cell models stand in for the macros and the clock gate cells
SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS = -DFUNCTIONAL $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
# The register port monitor reaches into the RTL, so only these targets bind it
SIM_MONITOR = +define+PORT_MONITOR tb/register_port_monitor.sv
SIM_RUNS = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

# Run every plusargs entry of the bench with one simulator command, $(1), logging to $(2).*.log
# A run passes on exit status 0 and a BENCH PASS line, as in sign-off.
define sim_each_run
	@mkdir -p $(SIM_DIR)/logs
	@passed=0; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(SIM_DIR)/logs/$(2).$$name.log; \
	  start=$$(date +%s.%N); \
	  status=0; $(1) $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$name ($$seconds s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name ($$seconds s), see $$log"; { grep -m 5 -E "ERROR|MISMATCH|%Error|Assertion" $$log || true; } | sed 's/^/    /'; \
	  fi; \
	  { grep "^FIGURE" $$log || true; } | sed 's/^/    /'; \
	done < <($(SIM_RUNS)); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
endef

.PHONY: sim sim-build sim-poppy sim-reset-short xcheck xcheck-no-reset

sim-build:
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(SIM_TB_TOP) -o bench --Mdir $(SIM_DIR)/verilator -j $(SIM_THREADS) \
	  --output-split-cfuncs 1000 -CFLAGS -O1 $(SIM_RTL_INC) $(SIM_TB_INC) $(SIM_MODELS) $(SIM_RTL) $(SIM_TB) $(SIM_MONITOR) > $(SIM_DIR)/verilator.log 2>&1 \
	  || (tail -20 $(SIM_DIR)/verilator.log; false)

sim: SHELL := /bin/bash
sim: sim-build
	$(call sim_each_run,$(SIM_DIR)/verilator/bench,verilator)

# Each run compiles again; the cache folder keeps what can be kept between them
sim-poppy: SHELL := /bin/bash
sim-poppy:
	@mkdir -p $(SIM_DIR)/poppy-cache
	$(call sim_each_run,poppy sim --top $(SIM_TB_TOP) --timescale 1ns/1ps --threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy-cache $(SIM_RTL_INC) $(SIM_TB_INC) $(SIM_MODELS) $(SIM_RTL) $(SIM_TB) $(SIM_MONITOR),poppy)

# The read reset sweep with an 8-cycle core reset, half the minimum, must fail on the register
# port monitor
sim-reset-short: SHELL := /bin/bash
sim-reset-short: sim-build
	@mkdir -p $(SIM_DIR)/logs
	@log=$(SIM_DIR)/logs/verilator.reset-short.log; \
	$(SIM_DIR)/verilator/bench +test=read_reset +core_reset_cycles=8 +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 || true; \
	if grep -q "^BENCH PASS" $$log; then \
	  echo "read_reset passed with an 8-cycle core reset, so the monitor misses the port's loads"; false; \
	elif grep -E "^ERROR register port monitor: [0-9]+ reg_rdata loads within" $$log; then \
	  grep -E "^(port resets|register port monitor):" $$log; \
	  echo "read_reset failed with an 8-cycle core reset, as it must"; \
	else \
	  tail -5 $$log; echo "read_reset failed with an 8-cycle core reset, but not on the register port monitor"; false; \
	fi

# Four-state run in which no control output may be unknown once the resets have acted
xcheck:
	@mkdir -p $(SIM_DIR)/logs
	poppy sim --top pfu_xcheck_tb --timescale 1ns/1ps --cache $(SIM_DIR)/poppy-cache $(SIM_RTL_INC) $(SIM_MODELS) $(SIM_RTL) tb/pfu_xcheck_tb.sv \
	  > $(SIM_DIR)/logs/xcheck.log 2>&1 || (tail -20 $(SIM_DIR)/logs/xcheck.log; false)
	@grep -E "^xcheck|XCHECK" $(SIM_DIR)/logs/xcheck.log

# The same run without any reset must fail
xcheck-no-reset:
	@mkdir -p $(SIM_DIR)/logs
	@if poppy sim --top pfu_xcheck_tb --timescale 1ns/1ps --cache $(SIM_DIR)/poppy-cache $(SIM_RTL_INC) $(SIM_MODELS) $(SIM_RTL) tb/pfu_xcheck_tb.sv +no_reset \
	  > $(SIM_DIR)/logs/xcheck-no-reset.log 2>&1; then \
	  echo "xcheck passed without a reset, so it cannot see unknown outputs"; false; \
	else \
	  grep -E "^xcheck|^unknown|XCHECK" $(SIM_DIR)/logs/xcheck-no-reset.log | head -8; echo "xcheck failed without a reset, as it must"; \
	fi
