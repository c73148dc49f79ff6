# Top-level testbench of sqm_array, built with Verilator

BUILD ?= build
RTL_FILES ?= $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

BENCH_DIR := $(BUILD)/bench
BENCH_BIN := $(BENCH_DIR)/obj/sqm_array_tb
BENCH_PERIOD := 12.218
BENCH_RUNS := workload slot_start reprogram aiding strobe_edges timeout contention core_reset late_read lag_overwrite reg_reset core_reset_sweep scan_hold
FAIL_DEMO_CASE ?= slot_start

SRAM_MODEL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
CELL_MODEL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
BENCH_SRAM_MODELS := $(SRAM_MACROS:%=$(BENCH_DIR)/models/%.v)
CELL_MODELS := $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v

BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module sqm_array_tb -o sqm_array_tb

# A run passes when its last line, apart from Verilator's report, is BENCH PASS
define bench_verdict
if grep -q "BENCH FAIL\|%Error\|%Fatal" $(1); then echo fail; \
elif [ "$$(grep -v '^- \|^FIGURE \|^[[:space:]]*$$' $(1) | tail -n 1)" = "BENCH PASS" ]; then echo pass; \
else echo fail; fi
endef

.PHONY: bench bench-build bench-fail-demo bench-fault-demo chain-free-demo square-first-demo

bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  $(BENCH_BIN) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  verdict=$$($(call bench_verdict,$$log)); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  printf '%-18s %-5s %6s s  %s\n' $$run $$verdict "$$seconds" "$$(grep '^FIGURE' $$log)"; \
	  grep '^checked\|BENCH FAIL' $$log | sed 's/^/    /'; \
	  [ $$verdict = pass ] || failed=1; \
	done; \
	exit $$failed

bench-build: $(BENCH_BIN)

# The kit's SRAM models print every access unless VERBOSE is cleared
$(BENCH_DIR)/models/%.v: $(SRAM_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' $< > $@

$(BENCH_BIN): $(RTL_FILES) tb/sqm_array_tb.sv $(BENCH_SRAM_MODELS)
	verilator $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/obj $(RTL_FILES) $(BENCH_SRAM_MODELS) $(CELL_MODELS) \
	  tb/sqm_array_tb.sv > $(BENCH_DIR)/build.log 2>&1 || (grep '%Error' $(BENCH_DIR)/build.log; exit 1)

# Bit 0 of the first record's prompt power is flipped, and the bench must fail on it
bench-fail-demo: $(BENCH_BIN)
	@rm -rf $(BENCH_DIR)/fail_demo
	@mkdir -p $(BENCH_DIR)/fail_demo
	cp -r tests/cases/$(FAIL_DEMO_CASE) $(BENCH_DIR)/fail_demo/case
	python3 -c "import sys; path = sys.argv[1]; lines = open(path).read().split('\n'); \
	  lines[2] = '%08x' % (int(lines[2], 16) ^ 1); open(path, 'w').write('\n'.join(lines))" \
	  $(BENCH_DIR)/fail_demo/case/expected.hex
	-$(BENCH_BIN) +test=$(FAIL_DEMO_CASE) +case_dir=$(BENCH_DIR)/fail_demo/case +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/fail_demo/run.log 2>&1
	@grep 'BENCH FAIL' $(BENCH_DIR)/fail_demo/run.log && \
	  [ "$$($(call bench_verdict,$(BENCH_DIR)/fail_demo/run.log))" = fail ] && echo "bench-fail-demo: the corrupted case fails as it should"

# A design fault outside rtl/: bit 0 of every write into a 256x32 memory word 3 mod 8 is inverted
bench-fault-demo: $(BENCH_SRAM_MODELS)
	@rm -rf $(BENCH_DIR)/fault_demo
	@mkdir -p $(BENCH_DIR)/fault_demo
	sed 's/\.din0   (wr_data),/.din0   (wr_data ^ {31'"'"'d0, wr_addr[2:0] == 3'"'"'d3}),/' rtl/sram_256x32.v \
	  > $(BENCH_DIR)/fault_demo/sram_256x32.v
	@grep -q "wr_addr\[2:0\] == 3'd3" $(BENCH_DIR)/fault_demo/sram_256x32.v
	verilator $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/fault_demo/obj \
	  $(filter-out rtl/sram_256x32.v,$(RTL_FILES)) $(BENCH_DIR)/fault_demo/sram_256x32.v \
	  $(BENCH_SRAM_MODELS) $(CELL_MODELS) tb/sqm_array_tb.sv > $(BENCH_DIR)/fault_demo/build.log 2>&1
	-$(BENCH_DIR)/fault_demo/obj/sqm_array_tb +test=$(FAIL_DEMO_CASE) +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/fault_demo/run.log 2>&1
	@grep 'BENCH FAIL' $(BENCH_DIR)/fault_demo/run.log && \
	  [ "$$($(call bench_verdict,$(BENCH_DIR)/fault_demo/run.log))" = fail ] && echo "bench-fault-demo: the faulty design fails as it should"

# Mutants that only an RTL assertion catches. The copy of $(2) in folder $(1)
# takes the sed edit $(3), and run $(6) must stop first at the assertion whose
# line holds $(4), in instance $(5). Another error, a bench failure or a pass
# fails the target.
define assertion_demo
	@rm -rf $(1)
	@mkdir -p $(1)
	sed '$(3)' rtl/$(2) > $(1)/$(2)
	@! cmp -s rtl/$(2) $(1)/$(2)
	verilator $(BENCH_FLAGS) -Mdir $(1)/obj $(filter-out rtl/$(2),$(RTL_FILES)) $(1)/$(2) \
	  $(BENCH_SRAM_MODELS) $(CELL_MODELS) tb/sqm_array_tb.sv > $(1)/build.log 2>&1 || (grep '%Error' $(1)/build.log; exit 1)
	-$(1)/obj/sqm_array_tb +test=$(6) +period_ns=$(BENCH_PERIOD) > $(1)/run.log 2>&1
	@line=$$(grep -n '$(4)' $(1)/$(2) | cut -d: -f1); \
	first=$$(grep -m 1 '%Error\|BENCH FAIL' $(1)/run.log); \
	echo "$${first:-no error in $(6)}"; \
	case "$$first" in \
	  *"%Error: $(2):$$line: Assertion failed in $(5):"*) ;; \
	  *) echo "$@: $(6) did not stop at the assertion on line $$line of $(2)"; exit 1;; \
	esac
endef

# Lane 0 takes its restart's first chain read in the clock of the zero carrier phase
CHAIN_FREE_EDIT := s/(!fetch_restart || fetch_filled/(LANE == 0 || !fetch_restart || fetch_filled/
CHAIN_FREE_ASSERTION := assert (!write_busy &&

chain-free-demo: $(BENCH_SRAM_MODELS)
	$(call assertion_demo,$(BENCH_DIR)/chain_free_demo,correlator_lane.v,$(CHAIN_FREE_EDIT),$(CHAIN_FREE_ASSERTION),sqm_array_tb.dut.gen_lane[0].u_lane,workload)
	@echo "chain-free-demo: the early chain read fails as it should"

# The squarer takes a stray lag in the clock in which the epoch unit finishes
SQUARE_FIRST_EDIT := s/square_first <= read_flight\[2\];/square_first <= read_flight[2] | (phase == PHASE_PROCESS \&\& processing_done);/
SQUARE_FIRST_ASSERTION := assert (!(square_first && read_done

square-first-demo: $(BENCH_SRAM_MODELS)
	$(call assertion_demo,$(BENCH_DIR)/square_first_demo,epoch_unit.v,$(SQUARE_FIRST_EDIT),$(SQUARE_FIRST_ASSERTION),sqm_array_tb.dut.u_epoch_unit,workload)
	@echo "square-first-demo: the stray lag at the finish fails as it should"
