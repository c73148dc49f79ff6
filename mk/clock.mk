# Clock insertion delay, skew and clock slew of the routed design at every corner and mode

BUILD ?= build
CLOCK_DB ?= $(BUILD)/flow/final.odb
CLOCK_SPEF_SLOW ?= $(BUILD)/flow/final_slow.spef
CLOCK_SPEF_TYPICAL ?= $(BUILD)/flow/final_typical.spef
CLOCK_SPEF_FAST ?= $(BUILD)/flow/final_fast.spef
CLOCK_DIR ?= $(BUILD)/clock
CLOCK_DEMO_DIR := $(CLOCK_DIR)/demo
CLOCK_MAX_INSERTION := 3.8
CLOCK_MAX_SKEW := 0.7
CLOCK_THREADS := 4
CLOCK_TIMEOUT := 3600
CLOCK_RUN := timeout $(CLOCK_TIMEOUT) openroad -no_init -no_splash -threads $(CLOCK_THREADS) -exit

.PHONY: clock-insertion clock-insertion-demo

# One session per corner and mode, since the latencies of several corners mix
# in one. A session passes only with exit status 0 and a result line that
# says PASS. $(1) is the database, $(2) to $(4) the SPEF at the slow, typical
# and fast corner, $(5) the folder for the logs.
define clock_check
	rm -rf $(5)
	mkdir -p $(5)
	@echo "Insertion is the late rise arrival of clk, with the SDC's derates, at every flop and macro clock"
	@echo "pin. Its maximum is held to $(CLOCK_MAX_INSERTION) ns, and the skew, maximum minus minimum, to $(CLOCK_MAX_SKEW) ns."
	@echo "In func, reg_clk is a separate clock. Its sinks count toward the total, and its figures follow"
	@echo "the result without limits. In shift its flops are on clk. Slew is checked at every pin of the"
	@echo "clock network against the SDC's transition limits."
	@printf '%-13s %-5s %8s %8s %6s  %-11s  %-11s  %s\n' corner mode maximum minimum skew sinks slew/limit result
	@status=0; \
	for entry in ss_100C_1v60:$(2) tt_025C_1v80:$(3) ff_n40C_1v95:$(4); do \
	    corner=$${entry%%:*}; \
	    spef=$${entry#*:}; \
	    for mode in func shift; do \
	        log=$(5)/$${corner}_$$mode.log; \
	        CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_DB=$(1) CLOCK_SPEF=$$spef CLOCK_DIR=$(5) \
	            CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
	            $(CLOCK_RUN) scripts/clock_insertion.tcl > $$log 2>&1; \
	        code=$$?; \
	        line=$$(grep -E "^$$corner +$$mode .* (PASS|FAIL)( |$$)" $$log | tail -n 1); \
	        if [ $$code -eq 0 ] && echo "$$line" | grep -q ' PASS'; then \
	            echo "$$line"; \
	        else \
	            status=1; \
	            echo "$${line:-$$corner $$mode: no result, exit status $$code}"; \
	            grep -h -E '^(FAIL|Error)' $$log | sed 's/^/    /'; \
	        fi; \
	    done; \
	done; \
	if [ $$status -eq 0 ]; then echo "clock-insertion: PASS"; else echo "clock-insertion: FAIL, logs in $(5)"; fi; \
	exit $$status
endef

clock-insertion:
	$(call clock_check,$(CLOCK_DB),$(CLOCK_SPEF_SLOW),$(CLOCK_SPEF_TYPICAL),$(CLOCK_SPEF_FAST),$(CLOCK_DIR)/check)

# The check must fail on the same database with one flop of clk behind twelve
# delay cells, at every corner and mode, and name that flop. The copy's
# parasitics are estimated from placement, the same file at every corner.
clock-insertion-demo:
	rm -rf $(CLOCK_DEMO_DIR)
	mkdir -p $(CLOCK_DEMO_DIR)
	CLOCK_DB=$(CLOCK_DB) CLOCK_DIR=$(CLOCK_DEMO_DIR) $(CLOCK_RUN) scripts/clock_delay_chain.tcl \
	    > $(CLOCK_DEMO_DIR)/delay_chain.log 2>&1
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-insertion \
	    CLOCK_DB=$(CLOCK_DEMO_DIR)/delay_chain.odb CLOCK_SPEF_SLOW=$(CLOCK_DEMO_DIR)/delay_chain.spef \
	    CLOCK_SPEF_TYPICAL=$(CLOCK_DEMO_DIR)/delay_chain.spef CLOCK_SPEF_FAST=$(CLOCK_DEMO_DIR)/delay_chain.spef \
	    CLOCK_DIR=$(CLOCK_DEMO_DIR); then \
	    echo "clock-insertion passed a flop behind a delay chain"; exit 1; fi
	sink=$$(cat $(CLOCK_DEMO_DIR)/delay_chain_sink.txt); \
	for log in $(CLOCK_DEMO_DIR)/check/*.log; do \
	    grep "^FAIL: .*insertion" $$log | grep -q -F "$$sink" || \
	        { echo "$$log: no insertion failure at $$sink"; exit 1; }; \
	done; \
	echo "clock-insertion fails at every corner and mode on $$sink behind the delay chain"
