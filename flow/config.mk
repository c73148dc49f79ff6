# ORFS synthesis of sqm_array. The later stages are the flow's own Tcl.

export DESIGN_NAME = sqm_array
export PLATFORM = sky130hd

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Lanes stay separate modules, so that synthesis merges no equal registers
export SYNTH_HIERARCHICAL = 1

# ABC's speed script with the platform's full and half adder cells. The
# delay-oriented area script without adder cells gave 101,480 cells at two
# lanes against 42,606, and its placement did not finish (runs/). The target
# is the ss period scaled to the tt Liberty that synthesis reads.
export ABC_CLOCK_PERIOD_IN_PS = 6000

# SRAM macros, with the flow's copies of their Liberty and LEF
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(FLOW_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(FLOW_DIR)/lib/$(m)_slow.lib)

ifneq ($(strip $(NUM_LANES)),)
export VERILOG_TOP_PARAMS = NUM_LANES $(NUM_LANES)
endif
