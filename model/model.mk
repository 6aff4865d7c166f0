# Reference model and case files

PYTHON ?= python3

# SOURCE_ROOT names a folder that holds a patched copy of model/; by default the committed one is tested.
SOURCE_ROOT ?=
MODEL_DIR := $(if $(SOURCE_ROOT),$(SOURCE_ROOT)/)model
CASE_DIR := tests/cases
MODEL_BUILD ?= build/model

# Bytecode and the test cache go to build/, so the source folder stays clean.
MODEL_ENV := PYTHONPYCACHEPREFIX=$(MODEL_BUILD)/pycache

.PHONY: model-test cases cases-check

model-test:
	$(MODEL_ENV) $(PYTHON) -m pytest -q -o cache_dir=$(MODEL_BUILD)/pytest-cache $(MODEL_DIR)

cases:
	$(MODEL_ENV) $(PYTHON) $(MODEL_DIR)/gen_cases.py --out $(CASE_DIR)

cases-check:
	rm -rf $(MODEL_BUILD)/cases
	$(MODEL_ENV) $(PYTHON) $(MODEL_DIR)/gen_cases.py --out $(MODEL_BUILD)/cases
	@status=0; \
	for generated in $(MODEL_BUILD)/cases/*.hex; do \
	  committed=$(CASE_DIR)/$$(basename $$generated); \
	  if ! cmp -s $$generated $$committed; then echo "$$committed differs from the model, run make cases"; status=1; fi; \
	done; \
	exit $$status
