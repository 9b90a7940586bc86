# Continuous integration

.PHONY: ci signoff-function
ci:
	python3 scripts/run_checks.py

signoff-function:
	signoff run signoff/pfu.toml --only lock,design,bench,mutants --out build/signoff/function
