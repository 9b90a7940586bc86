# Continuous integration and sign-off

.PHONY: ci signoff-function signoff signoff-own

# Run every CI check and count them
ci:
	python3 scripts/run_checks.py

# Check the bench, coverage and mutants on the RTL
signoff-function:
	signoff run signoff/pfu.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# Sign off every configuration from its sources
# The sign-off command runs every check on each final layout, then the
# project's own checks cover the targets that it does not measure. The ECO
# revision is patched onto the base's routed layout and signed off against the
# same limits, and its own checks and both revisions' hand-off views follow.
# The 125 MHz grade and its ECO revision share no build folder with them, so
# they run beside them in a shell of their own, with their output in
# build/signoff_grade.log. A make job server would run the stock flow's
# stages out of order.
.PHONY: signoff-revisions signoff-grade

signoff:
	mkdir -p build
	$(MAKE) --no-print-directory signoff-grade > build/signoff_grade.log 2>&1 & \
	grade=$$!; \
	status=0; \
	$(MAKE) --no-print-directory signoff-revisions || status=1; \
	wait $$grade || { echo "signoff: the 125 MHz grade failed"; status=1; }; \
	echo "signoff: last lines of build/signoff_grade.log"; \
	tail -n 30 build/signoff_grade.log; \
	exit $$status

# SIGNOFF_ARGS, GRADE_SIGNOFF_ARGS and ECO_SIGNOFF_ARGS (both ECO revisions)
# pass options to the sign-off runs, such as --release or --record.
SIGNOFF_ARGS ?=

signoff-revisions: final
	signoff run signoff/pfu.toml --out build/signoff/pfu $(SIGNOFF_ARGS)
	$(MAKE) signoff-own
	$(MAKE) eco-source eco-signoff
	python3 scripts/run_checks.py eco-checks views view-checks

signoff-own:
	python3 scripts/run_checks.py model xcheck layout-checks

signoff-grade: grade-final
	$(MAKE) grade-signoff
	python3 scripts/run_checks.py grade-checks grade-views grade-view-checks
	$(MAKE) grade-eco-source grade-eco-signoff
	python3 scripts/run_checks.py grade-eco-checks grade-eco-views grade-eco-view-checks

# Digest each configuration's final layout
# A GDS stream carries its creation and modification dates, so its digest
# is taken with them cleared, and a rebuild compares byte for byte otherwise.
LAYOUT_DIGEST_DIRS := build/flow/results/pfu/base build/eco/results build/pfu_125/results/pfu/base \
    build/pfu_125_eco/results

.PHONY: layout-digests
layout-digests:
	sha256sum $(foreach dir,$(LAYOUT_DIGEST_DIRS),$(dir)/6_final.def)
	python3 scripts/gds_digest.py $(foreach dir,$(LAYOUT_DIGEST_DIRS),$(dir)/6_final.gds)
