# Physical flow of sqm_array through global placement: ORFS synthesis, then
# the flow's own OpenROAD stages. Each stage writes $(FLOW_DIR)/STAGE.odb and
# runs again only when the content of its inputs changes.

BUILD ?= build
FLOW_DIR := $(abspath $(BUILD)/flow)
# Two lanes come nearest the planned cell count (runs/README.rst)
NUM_LANES ?= 2

FLOW_THREADS := 8
OPENROAD_RUN := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(foreach m,$(SRAM_MASTERS),$(FLOW_DIR)/lib/$(m)_slow.lib $(FLOW_DIR)/lib/$(m)_fast.lib)
ORFS_WORK := $(FLOW_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/sqm_array/base

SYNTH_INPUTS := $(sort $(wildcard rtl/*.v)) flow/config.mk constraints/func.sdc constraints/shared.sdc
FLOORPLAN_INPUTS := $(FLOW_DIR)/synth.key flow/common.tcl flow/floorplan.tcl
PLACE_INPUTS := $(FLOW_DIR)/floorplan.key flow/common.tcl flow/scan.tcl flow/reports.tcl flow/place.tcl \
    constraints/func.sdc constraints/shared.sdc

export FLOW_DIR
export PROJECT_DIR := $(CURDIR)

.PHONY: synth floorplan place flow-ci check-floorplan check-floorplan-demo FORCE

synth: $(FLOW_DIR)/synth.odb
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/placed.odb

# A key holds the hash of a stage's inputs and is rewritten only when it changes
define stage_key
	@mkdir -p $(@D)
	@{ echo "$(1)"; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The SRAMs' 0.04 ns slew limit on address and mask pins stops repair at the
# slow corner; the flow reads a copy without it and the SDC sets its own. The
# typical view serves both corners, under a name for each.
$(FLOW_DIR)/lib/%_slow.lib $(FLOW_DIR)/lib/%_fast.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' -e '1s/_lib)/_slow_lib)/' $< > $(FLOW_DIR)/lib/$*_slow.lib
	sed -e '/max_transition *: *0.04 *;/d' -e '1s/_lib)/_fast_lib)/' $< > $(FLOW_DIR)/lib/$*_fast.lib

$(FLOW_DIR)/synth.key: FORCE
	$(call stage_key,lanes=$(NUM_LANES),$(SYNTH_INPUTS))

$(FLOW_DIR)/synth.odb: $(FLOW_DIR)/synth.key $(SRAM_LIBS)
	rm -rf $(ORFS_WORK)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	$(OPENROAD_RUN) -log $(FLOW_DIR)/synth_cells.txt flow/cell_count.tcl

# A stage's key holds its scripts and the key of the stage before it, so a
# change anywhere upstream reaches it by content
$(FLOW_DIR)/floorplan.key: $(FLOW_DIR)/synth.key FORCE
	$(call stage_key,floorplan,$(FLOORPLAN_INPUTS))

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.key $(FLOW_DIR)/synth.odb
	$(OPENROAD_RUN) -log $(FLOW_DIR)/floorplan.log flow/floorplan.tcl

$(FLOW_DIR)/placed.key: $(FLOW_DIR)/floorplan.key FORCE
	$(call stage_key,place,$(PLACE_INPUTS))

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/placed.key $(FLOW_DIR)/floorplan.odb
	$(OPENROAD_RUN) -log $(FLOW_DIR)/place.log flow/place.tcl

# CI: the whole flow through global placement, then its checks
flow-ci: $(FLOW_DIR)/placed.odb
	MODE=func $(OPENROAD_RUN) -log $(FLOW_DIR)/check_func.log flow/check_constraints.tcl
	MODE=shift $(OPENROAD_RUN) -log $(FLOW_DIR)/check_shift.log flow/check_constraints.tcl
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-floorplan

check-floorplan:
	$(OPENROAD_RUN) -log $(FLOW_DIR)/check_floorplan.log scripts/check_floorplan.tcl

# The check must fail on a placed database with one pin moved to the north edge
check-floorplan-demo: $(FLOW_DIR)/placed.odb
	$(OPENROAD_RUN) flow/move_pin_north.tcl
	if CHECK_DB=$(FLOW_DIR)/pin_north.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/check_floorplan_demo.log 2>&1; then \
	    echo "check_floorplan passed a pin on the north edge"; exit 1; fi
	grep -h "FAIL" $(FLOW_DIR)/check_floorplan_demo.log
