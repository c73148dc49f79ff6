# Reference model: testbench cases and self-checks

PYTHON ?= python3
# the lane count of the RTL top, unless the flow overrides it
RTL_LANES := $(shell sed -n "s/.*parameter NUM_LANES = \([0-9]\).*/\1/p" rtl/sqm_array.v)
CASE_LANES ?= $(or $(NUM_LANES),$(RTL_LANES))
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
