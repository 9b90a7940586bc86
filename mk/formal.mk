# Formal proofs

PROOF_DIR ?= build/proof
PROOF_JOBS ?= 4
RESAMPLER_PROOF := formal/resampler.sby
RESAMPLER_PROOF_FILES := $(RESAMPLER_PROOF) formal/resampler_miter.sv formal/resampler_before.sv \
    formal/clock_gate_cell.sv rtl/resampler.sv rtl/pfu_pkg.sv rtl/clock_gate.sv

.PHONY: check-resampler-proof check-resampler-proof-planted

# Prove the resampler equal to its copy from before commit 99ae62b
# Both cameras' configurations are proved, and the cover runs show that the
# proof's constraints still reach a full queue, an advance from the queue and
# a re-read into it. Only PASS of every task passes.
check-resampler-proof: $(RESAMPLER_PROOF_FILES)
	mkdir -p $(PROOF_DIR)
	RESAMPLER_SV=rtl/resampler.sv sby -f -j $(PROOF_JOBS) --prefix $(PROOF_DIR)/resampler $(RESAMPLER_PROOF) \
	    camera_a camera_b cover_a cover_b > $(PROOF_DIR)/resampler.log 2>&1 \
	    || { grep -E 'DONE|failed assertion|ERROR' $(PROOF_DIR)/resampler.log; exit 1; }
	grep -E 'summary: (successful proof|  reached cover)|DONE' $(PROOF_DIR)/resampler.log
	echo "check-resampler-proof: every output of both configurations is equal in every cycle"

# Plant a change in a copy of the resampler and expect the proof to fail
# The queue head takes the current pair's lower X in place of its upper X.
# The proof of camera A's configuration must not pass, and a run from reset
# must reach a cycle in which an output differs. The comparison is checked
# from cycle 11 on, where this change first reaches the ports, because
# showing the earlier cycles equal without the proof's invariants is slow.
PLANTED_DIR := $(PROOF_DIR)/planted

check-resampler-proof-planted: $(RESAMPLER_PROOF_FILES)
	mkdir -p $(PLANTED_DIR)
	sed 's/^    queued\[0\]\.x_low = current\.x_high;$$/    queued[0].x_low = current.x_low;/' rtl/resampler.sv \
	    > $(PLANTED_DIR)/resampler.sv
	test "$$(diff rtl/resampler.sv $(PLANTED_DIR)/resampler.sv | grep -c '^>')" -eq 1 \
	    || { echo "check-resampler-proof-planted: the change was not planted"; exit 1; }
	diff rtl/resampler.sv $(PLANTED_DIR)/resampler.sv || true
	status=0; RESAMPLER_SV=$(PLANTED_DIR)/resampler.sv sby -f --prefix $(PLANTED_DIR)/run $(RESAMPLER_PROOF) camera_a \
	    > $(PLANTED_DIR)/prove.log 2>&1 || status=$$?; \
	grep -E 'DONE' $(PLANTED_DIR)/prove.log; \
	if [ $$status -ne 2 ] && [ $$status -ne 4 ]; then \
	  echo "check-resampler-proof-planted: expected the proof to fail (exit 2 or 4), got exit $$status"; exit 1; \
	fi
	status=0; RESAMPLER_SV=$(PLANTED_DIR)/resampler.sv sby -f --prefix $(PLANTED_DIR)/run $(RESAMPLER_PROOF) planted \
	    > $(PLANTED_DIR)/planted.log 2>&1 || status=$$?; \
	grep -E 'failed assertion|DONE' $(PLANTED_DIR)/planted.log; \
	if [ $$status -ne 2 ] || ! grep -q 'failed assertion resampler_miter\.same_' $(PLANTED_DIR)/planted.log; then \
	  echo "check-resampler-proof-planted: expected an output to differ (exit 2), got exit $$status"; exit 1; \
	fi
	echo "check-resampler-proof-planted: the planted change was caught"
