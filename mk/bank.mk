# Accumulation bank and dump crossbar: unit testbench, proof, lint, synthesis and timing

BUILD ?= build
BANK_BUILD := $(BUILD)/bank
BANK_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
BANK_MACRO_MODEL := $(BANK_SRAM)/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
BANK_MACRO_LIB := $(BANK_SRAM)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
BANK_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# Copies of the bank with one forward path cut. The testbench and the proof must fail on each.
BANK_MUTANTS := recent held

.PHONY: bank-test bank-proof bank-crossbar-proof bank-lint bank-synth bank-timing

$(BANK_BUILD)/waiver.vlt:
	mkdir -p $(BANK_BUILD)
	printf '%s\n' '`verilator_config' \
	    'lint_off -file "*/sky130_sram_2kbyte_1rw1r_32x512_8.v"' \
	    'lint_off -rule PINCONNECTEMPTY -file "*/sram_512x32.v"' > $@

# Build a mutant tree laid out like the repository: $(1) is the forward select to cut
define bank_mutant
	rm -rf $(BANK_BUILD)/mutant_$(1)
	mkdir -p $(BANK_BUILD)/mutant_$(1)/rtl $(BANK_BUILD)/mutant_$(1)/formal
	cp rtl/sram_512x32.v $(BANK_BUILD)/mutant_$(1)/rtl/
	cp formal/accumulation_bank.sby formal/accumulation_bank_check.sv formal/sram_macro_model.sv $(BANK_BUILD)/mutant_$(1)/formal/
	sed "s/^\(    wire forward_$(1) = \).*;/\11'b0;/" rtl/accumulation_bank.v > $(BANK_BUILD)/mutant_$(1)/rtl/accumulation_bank.v
	grep -q "wire forward_$(1) = 1'b0;" $(BANK_BUILD)/mutant_$(1)/rtl/accumulation_bank.v

endef

# Build and run the testbench on the bank in folder $(1), log in folder $(2)
define bank_bench
	rm -rf $(2)
	mkdir -p $(2)
	verilator --binary --timing --assert -j 2 --top-module accumulation_bank_tb -Mdir $(2)/obj -o bench \
	    $(BANK_BUILD)/waiver.vlt tb/unit/accumulation_bank_tb.v $(1)/accumulation_bank.v $(1)/sram_512x32.v \
	    $(BANK_MACRO_MODEL) > $(2)/build.log 2>&1
	$(2)/obj/bench 2>&1 | grep -v -e ' Reading ' -e ' Writing ' -e 'WARNING: Writing and reading' > $(2)/bench.log || true

endef

bank-test: $(BANK_BUILD)/waiver.vlt
	$(call bank_bench,rtl,$(BANK_BUILD)/bench)
	cat $(BANK_BUILD)/bench/bench.log
	grep -q '^BENCH PASS' $(BANK_BUILD)/bench/bench.log
	$(foreach mutant,$(BANK_MUTANTS),$(call bank_mutant,$(mutant)))
	$(foreach mutant,$(BANK_MUTANTS),$(call bank_bench,$(BANK_BUILD)/mutant_$(mutant)/rtl,$(BANK_BUILD)/mutant_$(mutant)/bench))
	for mutant in $(BANK_MUTANTS); do \
	    log=$(BANK_BUILD)/mutant_$$mutant/bench/bench.log; \
	    if grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log; then \
	        echo "forward_$$mutant cut: $$(grep '^BENCH' $$log)"; \
	    else \
	        echo "forward_$$mutant cut: the testbench did not fail"; exit 1; \
	    fi; \
	done

# Proof by k-induction, reach of the forward cases, and a failing proof on each mutant
bank-proof: bank-crossbar-proof
	mkdir -p $(BANK_BUILD)
	cd formal && sby -f -d $(abspath $(BANK_BUILD))/proof_prove accumulation_bank.sby prove > /dev/null || true
	cd formal && sby -f -d $(abspath $(BANK_BUILD))/proof_cover accumulation_bank.sby cover > /dev/null || true
	grep -h 'summary\|DONE' $(BANK_BUILD)/proof_prove/logfile.txt $(BANK_BUILD)/proof_cover/logfile.txt
	grep -q '^PASS' $(BANK_BUILD)/proof_prove/status
	grep -q '^PASS' $(BANK_BUILD)/proof_cover/status
	$(foreach mutant,$(BANK_MUTANTS),$(call bank_mutant,$(mutant)))
	for mutant in $(BANK_MUTANTS); do \
	    (cd $(BANK_BUILD)/mutant_$$mutant/formal && sby -f -d ../proof accumulation_bank.sby prove > /dev/null); \
	    grep 'failed assertion' $(BANK_BUILD)/mutant_$$mutant/proof/logfile.txt | head -2; \
	    if grep -q '^FAIL' $(BANK_BUILD)/mutant_$$mutant/proof/status; then \
	        echo "forward_$$mutant cut: proof fails"; \
	    else \
	        echo "forward_$$mutant cut: the proof did not fail"; exit 1; \
	    fi; \
	done

# Grant assertions of the crossbar, combinational, proved by SAT for every lane count.
# A copy whose arbiter grants every request must fail them.
BANK_CROSSBAR_PROOF = read_verilog -sv rtl/dump_crossbar.v $(1); chparam -set NUM_LANES $(2) dump_crossbar; \
    prep -top dump_crossbar; flatten; async2sync; chformal -lower; sat -tempinduct -prove-asserts -verify -seq 1

bank-crossbar-proof:
	mkdir -p $(BANK_BUILD)/crossbar
	for lanes in 2 3 4; do \
	    yosys -q -l $(BANK_BUILD)/crossbar/proof_$$lanes.log -p "$(call BANK_CROSSBAR_PROOF,rtl/bank_arbiter.v,$$lanes)" || exit 1; \
	    echo "dump_crossbar, $$lanes lanes: grant assertions proved"; \
	done
	sed 's/assign grant = .*;/assign grant = request;/' rtl/bank_arbiter.v > $(BANK_BUILD)/crossbar/bank_arbiter.v
	grep -q 'assign grant = request;' $(BANK_BUILD)/crossbar/bank_arbiter.v
	if yosys -q -l $(BANK_BUILD)/crossbar/mutant.log -p "$(call BANK_CROSSBAR_PROOF,$(BANK_BUILD)/crossbar/bank_arbiter.v,4)"; then \
	    echo "arbiter granting every request: the assertions did not fail"; exit 1; \
	else \
	    echo "arbiter granting every request: assertions fail"; \
	fi

bank-lint: $(BANK_BUILD)/waiver.vlt
	verilator --lint-only -Wall --top-module accumulation_bank $(BANK_BUILD)/waiver.vlt \
	    rtl/accumulation_bank.v rtl/sram_512x32.v $(BANK_MACRO_MODEL)
	for lanes in 2 3 4; do \
	    verilator --lint-only -Wall -GNUM_LANES=$$lanes --top-module dump_crossbar rtl/dump_crossbar.v rtl/bank_arbiter.v || exit 1; \
	done

# Cell counts at ss, with the assertions removed and the macros as black boxes. The
# mapping is timing driven to 8 ns, the cell-delay budget of a register-to-register path.
BANK_ABC_SCRIPT := +strash;&get,-n;&st;&syn2;&if,-g;&st;&synch2;&nf,-D,8000;&put;buffer;upsize,-D,8000;dnsize,-D,8000;stime,-p
BANK_MAP := dfflibmap -liberty $(BANK_CELL_LIB) -dont_use *lpflow*; \
    abc -constr $(BANK_BUILD)/synth/abc.constr -script $(BANK_ABC_SCRIPT) -liberty $(BANK_CELL_LIB) -dont_use *lpflow* -dont_use *probe*; \
    opt_clean -purge

bank-synth:
	mkdir -p $(BANK_BUILD)/synth
	printf '%s\n' 'set_driving_cell sky130_fd_sc_hd__inv_2' 'set_load 0.01' > $(BANK_BUILD)/synth/abc.constr
	yosys -q -l $(BANK_BUILD)/synth/bank.log -p "read_liberty -lib $(BANK_MACRO_LIB); \
	    read_verilog -sv rtl/accumulation_bank.v rtl/sram_512x32.v; chformal -remove; \
	    synth -flatten -top accumulation_bank; $(BANK_MAP); \
	    tee -o $(BANK_BUILD)/synth/bank_stat.txt stat -liberty $(BANK_CELL_LIB); \
	    write_verilog -noattr $(BANK_BUILD)/synth/accumulation_bank.v"
	for lanes in 2 3 4; do \
	    yosys -q -l $(BANK_BUILD)/synth/crossbar_$$lanes.log -p "read_verilog -sv rtl/dump_crossbar.v rtl/bank_arbiter.v; \
	        chparam -set NUM_LANES $$lanes dump_crossbar; chformal -remove; \
	        synth -flatten -top dump_crossbar; $(BANK_MAP); \
	        tee -o $(BANK_BUILD)/synth/crossbar_$${lanes}_stat.txt stat -liberty $(BANK_CELL_LIB)" || exit 1; \
	done
	grep -H 'cells$$\|dfxtp\|dfrtp\|Chip area' $(BANK_BUILD)/synth/*_stat.txt

# Setup at ss with ideal clocks and no wires. The macro data follows the falling edge
# (Liberty of the typical corner), derated by 10 %.
bank-timing: bank-synth
	printf '%s\n' \
	    'read_liberty $(BANK_CELL_LIB)' \
	    'read_liberty $(BANK_MACRO_LIB)' \
	    'read_verilog $(BANK_BUILD)/synth/accumulation_bank.v' \
	    'link_design accumulation_bank' \
	    'create_clock -name clk -period 12.218 [get_ports clk]' \
	    'set_clock_uncertainty -setup 0.35 [get_clocks clk]' \
	    'set_timing_derate -late -cell_delay 1.10 [get_cells *u_macro]' \
	    'puts "Add and forward loop"' \
	    'report_checks -path_delay max -through [get_nets {eu_rdata_i[*] eu_rdata_q[*]}] -to [all_registers -data_pins] -digits 3' \
	    'puts "Macro read data"' \
	    'report_checks -path_delay max -through [get_pins *u_macro/dout1[*]] -digits 3' \
	    'puts "Macro write data"' \
	    'report_checks -path_delay max -to [get_pins *u_macro/din0[*]] -digits 3' \
	    'report_wns' \
	    'report_tns' > $(BANK_BUILD)/synth/timing.tcl
	sta -no_init -exit $(BANK_BUILD)/synth/timing.tcl > $(BANK_BUILD)/synth/timing.txt
	grep -e '^[A-Z]' -e 'slack' -e 'wns' -e 'tns' $(BANK_BUILD)/synth/timing.txt
