# sqm_array build, test and sign-off

BUILD ?= build
REVISION ?= base
SIGNOFF_CONFIG := signoff/sqm_array.toml
RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

export BUILD

.PHONY: help lint ci signoff-ci early signoff clean

help:
	@echo "lint         Verilator lint of the RTL"
	@echo "bench        top-level testbench, every run"
	@echo "bank-test    accumulation bank unit bench"
	@echo "bank-proof   formal proof of the bank sums"
	@echo "cases        regenerate tests/cases from the reference model"
	@echo "model-test   self-checks of the reference model"
	@echo "synth floorplan place cts global-route detail-route final gds"
	@echo "             physical flow stages, each saving its database"
	@echo "views views-eco"
	@echo "             hand-off views of the base and eco revisions (GDS, LEF, Liberty,"
	@echo "             netlists, SPEF, SDC, timing reports)"
	@echo "scan-shift four-state clock-insertion"
	@echo "             the project's own checks of the final netlist and layout"
	@echo "flow-ci      synthesis to global placement with its checks"
	@echo "signoff-ci   signoff run --only lock,design,bench,mutants,coverage"
	@echo "early        signoff run --early on the placed database"
	@echo "ci           everything CI runs"
	@echo "signoff      the layout to GDS, the views, the sign-off command and the own checks"
	@echo "eco-rtl eco-lint eco-proof eco-bench"
	@echo "             the eco revision's patched RTL, its lint, arbiter proof and testbench"

include $(wildcard mk/*.mk)

# Kit cells that the wrappers instantiate, as port-only declarations for lint
KIT_BLACKBOX := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v
KIT_CELLS := sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__mux2_2
SRAM_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog

$(BUILD)/lint/kit_cells.v: $(KIT_BLACKBOX)
	@mkdir -p $(@D)
	echo '/* verilator lint_off UNUSEDSIGNAL */' > $@
	for cell in $(KIT_CELLS); do sed -n "/^module $$cell (/,/^endmodule/p" $< >> $@; done
	grep -q sdlclkp_2 $@ && grep -q mux2_2 $@

# The kit's SRAM models are behavioural and not ours to lint
$(BUILD)/lint/kit.vlt:
	@mkdir -p $(@D)
	printf '`verilator_config\nlint_off -file "$(SRAM_VERILOG)/*"\nlint_off -file "*/lint/kit_cells.v"\n' > $@

lint: $(BUILD)/lint/kit_cells.v $(BUILD)/lint/kit.vlt
	verilator --lint-only -Wall --top-module sqm_array $(BUILD)/lint/kit.vlt $(RTL_FILES) \
	  -v $(BUILD)/lint/kit_cells.v \
	  -v $(SRAM_VERILOG)/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	  -v $(SRAM_VERILOG)/sky130_sram_1kbyte_1rw1r_32x256_8.v

# Everything CI runs, in order
CI_TARGETS := lint model-test bank-test bank-proof eco-rtl eco-lint eco-proof eco-bench signoff-ci flow-ci early route-check-demo

ci:
	for target in $(CI_TARGETS); do $(MAKE) --no-print-directory $$target || exit 1; done

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out $(BUILD)/signoff/ci

early:
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/placed.odb --out $(BUILD)/signoff/early

# The one target that rebuilds every result from committed files, the eco
# revision included. The base is signed off while the eco layout is built and
# the base's own checks run, and the eco revision beside it while the eco's
# checks run and the views are written, since drc and lvs take most of a
# sign-off run. Every check runs, and the target fails at the end if any of
# them failed. SIGNOFF_RECORD=--record writes the runs' figures to
# runs/signoff.csv.
ECO_GATE_DIR := $(BUILD)/gate_eco
ECO_CLOCK_DIR := $(BUILD)/clock_eco
SIGNOFF_CORES ?= 5
SIGNOFF_RECORD ?=

signoff: gds
	@mkdir -p $(BUILD)/signoff
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(BUILD)/flow -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) \
	    --out $(BUILD)/signoff/full > $(BUILD)/signoff/full.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory eco-synth eco-layout eco-gds > $(BUILD)/signoff/eco_layout.log 2>&1 & layout=$$!; \
	for check in scan-shift four-state clock-insertion check-floorplan-final; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	wait $$layout || { tail -n 40 $(BUILD)/signoff/eco_layout.log; failed="$$failed eco-layout"; }; \
	signoff run signoff/sqm_array_eco.toml -D build=$(BUILD) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) \
	    --out $(BUILD)/signoff/eco > $(BUILD)/signoff/eco.log 2>&1 & eco=$$!; \
	$(MAKE) --no-print-directory check-frozen-grid || failed="$$failed check-frozen-grid"; \
	$(MAKE) --no-print-directory mask-diff || failed="$$failed mask-diff"; \
	$(MAKE) --no-print-directory spare-report || failed="$$failed spare-report"; \
	$(MAKE) --no-print-directory scan-shift GATE_NETLIST=$(BUILD)/eco/flow/final.v \
	    GATE_DIR=$(ECO_GATE_DIR) || failed="$$failed eco-scan-shift"; \
	$(MAKE) --no-print-directory clock-insertion CLOCK_DB=$(BUILD)/eco/flow/final.odb \
	    CLOCK_SPEF_SLOW=$(BUILD)/eco/flow/final_slow.spef CLOCK_SPEF_TYPICAL=$(BUILD)/eco/flow/final_typical.spef \
	    CLOCK_SPEF_FAST=$(BUILD)/eco/flow/final_fast.spef CLOCK_DIR=$(ECO_CLOCK_DIR) \
	    || failed="$$failed eco-clock-insertion"; \
	for views in views views-eco; do \
	  $(MAKE) --no-print-directory -j 4 VIEWS_THREADS=1 $$views || failed="$$failed $$views"; \
	done; \
	wait $$base || failed="$$failed sign-off"; \
	wait $$eco || failed="$$failed eco-sign-off"; \
	tail -n 40 $(BUILD)/signoff/full.log; \
	tail -n 40 $(BUILD)/signoff/eco.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

clean:
	rm -rf $(BUILD)/flow $(BUILD)/bench $(BUILD)/bank $(BUILD)/model $(BUILD)/signoff
