MODEL_BUILD ?= build/model
MODEL_PYTHON ?= python3

.PHONY: model golden model-test

golden:
	$(MODEL_PYTHON) model/gen_golden.py tests/cases/golden

model-test:
	$(MODEL_PYTHON) -m pytest -q tests/test_model.py

model:
	$(MODEL_PYTHON) model/murphi/check.py --build $(MODEL_BUILD)/murphi
