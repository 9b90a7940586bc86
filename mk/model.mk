# Reference model and test cases

MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PYTHON ?= python3

.PHONY: model-test cases

model-test:
	cd $(MODEL_ROOT) && $(PYTHON) -m pytest -p no:cacheprovider -v -s tests/test_model.py tests/test_fusion_divide.py

cases:
	cd $(MODEL_ROOT) && $(PYTHON) tests/gen_cases.py
