# Reference model: testbench cases and self-checks

PYTHON ?= python3
CASE_LANES ?= $(or $(NUM_LANES),3)
MODEL_ENV := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1

.PHONY: cases model-test model-loop

cases:
	$(MODEL_ENV) $(PYTHON) model/make_cases.py --lanes $(CASE_LANES) --out tests/cases

model-test:
	$(MODEL_ENV) $(PYTHON) model/sqm_model.py --self-test
	$(MODEL_ENV) $(PYTHON) model/sqm_model.py --mutation-test

# delay loop pull-in over 600 epochs of 1 ms, about two minutes
model-loop:
	$(MODEL_ENV) $(PYTHON) model/make_cases.py --lanes $(CASE_LANES) --loop-check 600
