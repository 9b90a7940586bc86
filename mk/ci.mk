# Continuous integration and sign-off

.PHONY: ci signoff-function signoff signoff-own

# Run every CI check and count them
ci:
	python3 scripts/run_checks.py

# Check the bench, coverage and mutants on the RTL
signoff-function:
	signoff run signoff/pfu.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# Sign off the base revision from its sources
# The sign-off command runs every check on the final layout, then the
# project's own checks cover the targets that it does not measure.
signoff: final
	signoff run signoff/pfu.toml --out build/signoff/pfu
	$(MAKE) signoff-own

signoff-own:
	python3 scripts/run_checks.py model xcheck layout-checks
