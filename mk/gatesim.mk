# Gate-level simulations of the netlist with Icarus

BUILD ?= build
GATE_NETLIST ?= $(BUILD)/flow/final.v
GATE_DIR ?= $(BUILD)/gate
GATE_FAULT ?=
GATE_TIMEOUT ?= 600

GATE_KIT := $(PDK_ROOT)/sky130A/libs.ref
GATE_CELL_MODELS := $(GATE_KIT)/sky130_fd_sc_hd/verilog/primitives.v $(GATE_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
GATE_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
GATE_SRAM_MODELS := $(GATE_MACROS:%=$(GATE_DIR)/models/%.v)
GATE_MODELS := $(GATE_SRAM_MODELS) $(GATE_CELL_MODELS)
GATE_ICARUS := iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1
GATE_SUBMAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: scan-shift scan-shift-demo four-state four-state-demo gate-placed-netlist

# A netlist of the placed database, for runs before the flow writes final.v
GATE_PLACED_DB ?= $(BUILD)/flow/placed.odb

gate-placed-netlist: $(GATE_PLACED_DB)
	@mkdir -p $(GATE_DIR)
	NETLIST_DB=$< NETLIST_OUT=$(GATE_DIR)/placed.v openroad -no_init -no_splash -threads 3 -exit \
	  scripts/write_netlist.tcl > $(GATE_DIR)/placed_netlist.log 2>&1
	@echo "wrote $(GATE_DIR)/placed.v"

# Kit models
$(GATE_CELL_MODELS) $(GATE_MACROS:%=$(GATE_KIT)/sky130_sram_macros/verilog/%.v):
	@echo "missing kit model $@"; exit 1

# The kit's SRAM models print every access unless VERBOSE is cleared. Icarus
# also needs the memory array declared before the access messages use it.
$(GATE_DIR)/models/%.v: $(GATE_KIT)/sky130_sram_macros/verilog/%.v
	@mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' \
	  -e '/^reg .*mem \[0:RAM_DEPTH-1\];/d' \
	  -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' $< > $@
	@grep -q 'VERBOSE = 0' $@ && [ "$$(grep -c 'mem \[0:RAM_DEPTH-1\]' $@)" = 1 ]

# Simulation copy without physical-only cells, and the traced chain lengths
$(GATE_DIR)/netlist.v $(GATE_DIR)/scan_chains.txt &: $(GATE_NETLIST) scripts/gate_netlist.py
	@mkdir -p $(GATE_DIR)
	python3 scripts/gate_netlist.py $< --out $(GATE_DIR)/netlist.v --chains $(GATE_DIR)/scan_chains.txt \
	  $(GATE_FAULT) > $(GATE_DIR)/netlist.log 2>&1 || (cat $(GATE_DIR)/netlist.log; exit 1)
	@cat $(GATE_DIR)/netlist.log

$(GATE_DIR)/%.vvp: tb/gate/%_tb.v $(GATE_DIR)/netlist.v $(GATE_MODELS)
	$(GATE_ICARUS) -s $*_tb -o $@ $< $(GATE_DIR)/netlist.v $(GATE_MODELS) > $(GATE_DIR)/$*_build.log 2>&1 \
	  || (tail -n 20 $(GATE_DIR)/$*_build.log; exit 1)

# A run passes when vvp exits cleanly within the time limit and the bench printed its PASS line
define gate_run
timeout $(GATE_TIMEOUT) vvp -n $(1) $(2) > $(3) 2>&1; status=$$?; \
grep -v '^\S*: \$$finish called' $(3); \
if [ $$status = 124 ]; then echo "$(4) FAIL: no verdict within $(GATE_TIMEOUT) s"; fi; \
[ $$status = 0 ] && grep -qx '$(4) PASS' $(3)
endef

scan-shift: $(GATE_DIR)/scan_shift.vvp $(GATE_DIR)/scan_chains.txt
	@$(call gate_run,$<,+chains=$(GATE_DIR)/scan_chains.txt,$(GATE_DIR)/scan_shift.log,SCAN SHIFT)

four-state: $(GATE_DIR)/four_state.vvp
	@$(call gate_run,$<,,$(GATE_DIR)/four_state.log,FOUR STATE)

# Chain 3 is cut in the middle by tying one SCD low, and scan-shift must fail on it
scan-shift-demo:
	@rm -rf $(GATE_DIR)/scan_demo
	@if $(GATE_SUBMAKE) scan-shift GATE_DIR=$(GATE_DIR)/scan_demo GATE_FAULT="--break-chain 3"; then \
	  echo "scan-shift passed a broken chain"; exit 1; fi
	@grep -q 'SCAN SHIFT FAIL$$' $(GATE_DIR)/scan_demo/scan_shift.log && \
	  grep -q '^chain 3: pattern not seen' $(GATE_DIR)/scan_demo/scan_shift.log && \
	  echo "scan-shift-demo: the broken chain fails as it should"

# The RESULTS_READY status flop loses its reset, and four-state must fail once
# the bench enables that bit onto irq. The irq flop itself would not do: its D is
# a function of reset registers, so it loads 0 during reset without its own.
FOUR_STATE_DEMO_NET ?= u_register_port/status[0]

four-state-demo:
	@rm -rf $(GATE_DIR)/four_state_demo
	@if $(GATE_SUBMAKE) four-state GATE_DIR=$(GATE_DIR)/four_state_demo GATE_FAULT="--drop-reset $(FOUR_STATE_DEMO_NET)"; then \
	  echo "four-state passed a flop without reset"; exit 1; fi
	@grep -q 'FOUR STATE FAIL$$' $(GATE_DIR)/four_state_demo/four_state.log && \
	  grep -Eq ', [1-9][0-9]* with an unknown control output' $(GATE_DIR)/four_state_demo/four_state.log && \
	  echo "four-state-demo: the flop without reset fails as it should"
