# Hand-off views of one revision, from its layout folder: REVISION=base reads
# $(BUILD)/flow and REVISION=eco reads $(BUILD)/eco/flow

VIEWS_DIR := $(abspath $(BUILD)/views/$(REVISION))
ifeq ($(REVISION),base)
VIEWS_LAYOUT := $(FLOW_DIR)
else ifeq ($(REVISION),eco)
VIEWS_LAYOUT := $(ECO_FLOW_DIR)
endif

VIEWS_THREADS ?= 4
VIEWS_OPENROAD := openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_SDC := constraints/func.sdc constraints/shift.sdc constraints/shared.sdc

.PHONY: views views-eco

views-eco:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views REVISION=eco

# Layout record
# A layout that exists is taken as it stands. Through the stage keys make
# would rebuild it after any edit to the flow's inputs, so `make gds` or
# `make eco-gds` brings it up to date, and the record below then changes.
VIEWS_INPUTS := final.odb final.gds final.v final_pg.v final_slow.spef final_typical.spef final_fast.spef \
    $(foreach master,$(SRAM_MASTERS),lib/$(master)_slow.lib lib/$(master)_fast.lib)

VIEWS_GDS := $(if $(VIEWS_LAYOUT),$(if $(wildcard $(VIEWS_LAYOUT)/final.gds),,$(VIEWS_LAYOUT)/final.gds))

$(VIEWS_DIR)/layout.txt: FORCE $(VIEWS_GDS)
	@test -n "$(VIEWS_LAYOUT)" || { echo "REVISION must be base or eco, not $(REVISION)"; exit 1; }
	@mkdir -p $(@D)/log
	@{ realpath $(VIEWS_LAYOUT) && cd $(VIEWS_LAYOUT) && ls -lL --time-style=full-iso $(VIEWS_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One OpenROAD session, which must exit cleanly and log no error. A failed
# session removes its target, which it may have written before the failure.
define views_session
	$(1) FLOW_DIR=$(VIEWS_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/log/$(2).log $(3) \
	    || { rm -f $@; exit 1; }
	! grep -E '\[ERROR|^Error' $(VIEWS_DIR)/log/$(2).log || { rm -f $@; exit 1; }
endef

# Timing models, a corner a session, and the LEF abstract with tt
VIEWS_LIBS := $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(VIEWS_DIR)/sqm_array_$(corner).lib)

$(VIEWS_LIBS): $(VIEWS_DIR)/sqm_array_%.lib: $(VIEWS_DIR)/layout.txt flow/views.tcl $(VIEWS_SDC)
	$(call views_session,CORNER=$(firstword $(subst _, ,$*)),views_$*,flow/views.tcl)

$(VIEWS_DIR)/sqm_array.lef: $(VIEWS_DIR)/sqm_array_tt_025C_1v80.lib
	test -s $@

# Timing reports and the SDC as read, a mode and corner a session
VIEWS_CASES := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(mode)_$(corner)))
VIEWS_TIMING := $(foreach case,$(VIEWS_CASES),$(VIEWS_DIR)/timing_$(case).txt)
VIEWS_RESOLVED_SDC := $(foreach case,$(VIEWS_CASES),$(VIEWS_DIR)/sqm_array_$(case).sdc)

$(VIEWS_TIMING): $(VIEWS_DIR)/timing_%.txt: $(VIEWS_DIR)/layout.txt flow/view_timing.tcl $(VIEWS_SDC)
	$(call views_session,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)),timing_$*,flow/view_timing.tcl)

$(VIEWS_RESOLVED_SDC): $(VIEWS_DIR)/sqm_array_%.sdc: $(VIEWS_DIR)/timing_%.txt
	test -s $@

# Copies of the layout's files and the committed SDC
VIEWS_COPIES := sqm_array.gds:final.gds sqm_array.v:final.v sqm_array_pg.v:final_pg.v \
    sqm_array_slow.spef:final_slow.spef sqm_array_typical.spef:final_typical.spef \
    sqm_array_fast.spef:final_fast.spef

define views_copy
$(VIEWS_DIR)/$(1): $(VIEWS_DIR)/layout.txt
	cp $(VIEWS_LAYOUT)/$(2) $$@
endef
$(foreach copy,$(VIEWS_COPIES),$(eval $(call views_copy,$(word 1,$(subst :, ,$(copy))),$(word 2,$(subst :, ,$(copy))))))

$(VIEWS_DIR)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

VIEWS_FILES := $(VIEWS_LIBS) $(VIEWS_DIR)/sqm_array.lef $(VIEWS_TIMING) $(VIEWS_RESOLVED_SDC) \
    $(foreach copy,$(VIEWS_COPIES),$(VIEWS_DIR)/$(word 1,$(subst :, ,$(copy)))) \
    $(addprefix $(VIEWS_DIR)/,$(VIEWS_SDC))

views: $(VIEWS_FILES)
	ls -l $(VIEWS_DIR) $(VIEWS_DIR)/constraints
