PYTHON ?= python3

.PHONY: model model-check

model:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m model --out tests/cases

model-check:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m model.selfcheck tests/cases
