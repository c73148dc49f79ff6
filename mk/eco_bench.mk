# Top-level testbench of the eco revision, on the RTL that make eco-rtl patches

ECO_BENCH_DESIGN ?= $(BUILD)/eco/design.json
ECO_BENCH_DIR := $(BUILD)/eco_bench
ECO_BENCH_BIN := $(ECO_BENCH_DIR)/obj/sqm_array_tb
ECO_BENCH_CASES := tests/cases/eco

# Only read once the design file exists, so that other targets never depend on it
ECO_BENCH_RTL = $(if $(wildcard $(ECO_BENCH_DESIGN)),$(shell python3 -c \
  "import json;print(' '.join(json.load(open('$(ECO_BENCH_DESIGN)'))['files']))"))

.PHONY: eco-bench eco-bench-runs eco-bench-demo

eco-bench:
	@test -f $(ECO_BENCH_DESIGN) || \
	  { echo "eco-bench: $(ECO_BENCH_DESIGN) does not exist; make eco-rtl writes it"; exit 1; }
	@$(MAKE) --no-print-directory eco-bench-runs

$(ECO_BENCH_BIN): $(ECO_BENCH_DESIGN) $(ECO_BENCH_RTL) tb/sqm_array_tb.sv $(BENCH_SRAM_MODELS)
	@mkdir -p $(ECO_BENCH_DIR)
	verilator $(BENCH_FLAGS) -Mdir $(ECO_BENCH_DIR)/obj $(ECO_BENCH_RTL) $(BENCH_SRAM_MODELS) $(CELL_MODELS) \
	  tb/sqm_array_tb.sv > $(ECO_BENCH_DIR)/build.log 2>&1 || (grep '%Error' $(ECO_BENCH_DIR)/build.log; exit 1)

# Every base run, each on the eco revision's own case where the revision has one
eco-bench-runs: $(ECO_BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$run; folder=""; \
	  if [ -d $(ECO_BENCH_CASES)/$$run ]; then name=eco/$$run; folder=+case_dir=$(ECO_BENCH_CASES)/$$run; fi; \
	  log=$(ECO_BENCH_DIR)/$$(echo $$name | tr / _).log; \
	  $(ECO_BENCH_BIN) +test=$$run $$folder +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  verdict=$$($(call bench_verdict,$$log)); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  printf '%-18s %-5s %6s s  %s\n' $$name $$verdict "$$seconds" "$$(grep '^FIGURE' $$log)"; \
	  grep '^checked\|BENCH FAIL' $$log | sed 's/^/    /'; \
	  [ $$verdict = pass ] || failed=1; \
	done; \
	exit $$failed

# The eco revision's contention case must fail on the base RTL, whose arbiters keep lane 0 first
eco-bench-demo: $(BENCH_BIN)
	@mkdir -p $(ECO_BENCH_DIR)
	-$(BENCH_BIN) +test=contention +case_dir=$(ECO_BENCH_CASES)/contention +period_ns=$(BENCH_PERIOD) \
	  > $(ECO_BENCH_DIR)/demo.log 2>&1
	@grep 'BENCH FAIL' $(ECO_BENCH_DIR)/demo.log && \
	  [ "$$($(call bench_verdict,$(ECO_BENCH_DIR)/demo.log))" = fail ] && \
	  echo "eco-bench-demo: the eco contention case fails on the base RTL as it should"
