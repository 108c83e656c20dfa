# hand-off views of the final layout
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
FINAL := $(BUILD)/final/$(DESIGN)
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift
HANDOFF_COMMON := flow/handoff_load.tcl flow/settings.tcl $(FINAL).def
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib) $(HANDOFF_SPEF) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc) \
    $(patsubst flow/pins/%,$(HANDOFF)/pins/%,$(wildcard flow/pins/*.txt))

.PHONY: handoff check-handoff test-handoff-check

# each session's log and run time, in the work folder
define handoff_run
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@echo "handoff $(1): openroad $(3)"
	@start=$$(date +%s); \
	env THREADS=$(THREADS) HANDOFF_DEF=$(FINAL).def HANDOFF_DIR=$(HANDOFF) $(2) \
	    openroad -no_init -exit $(3) > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -30 $(HANDOFF_WORK)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(HANDOFF_WORK)/$(1).time
endef

$(FINAL).v: $(FINAL).odb ;

$(HANDOFF)/$(DESIGN).gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(FINAL).v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/pins/%.txt: flow/pins/%.txt
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).lef: flow/handoff_abstract.tcl $(HANDOFF_COMMON)
	$(call handoff_run,abstract,,flow/handoff_abstract.tcl)

$(HANDOFF_SPEF) &: flow/handoff_parasitics.tcl $(HANDOFF_COMMON)
	$(call handoff_run,parasitics,,flow/handoff_parasitics.tcl)

$(HANDOFF)/$(DESIGN)_%.sdc: constraints/%.sdc constraints/common.sdc flow/handoff_constraints.tcl $(HANDOFF_SPEF) $(HANDOFF_COMMON)
	$(call handoff_run,constraints_$*,HANDOFF_MODE=$*,flow/handoff_constraints.tcl)

# The timing views are written from func without set_driving_cell, because
# write_timing_model would add the port driver's delay to every arc from clk.
$(HANDOFF_WORK)/views.sdc: $(HANDOFF)/$(DESIGN)_func.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

# Each corner has a session of its own. With several corners loaded, every
# view would get the slow corner's clock-to-output.
define handoff_view
$(HANDOFF)/$(DESIGN)_$(2).lib: $(HANDOFF_WORK)/views.sdc $(HANDOFF)/$(DESIGN)_$(2).spef flow/handoff_timing.tcl $(HANDOFF_COMMON)
	$$(call handoff_run,timing_$(1),HANDOFF_CORNER=$(1) HANDOFF_SDC=$$<,flow/handoff_timing.tcl)
endef
$(eval $(call handoff_view,slow,slow_1p08V_125C))
$(eval $(call handoff_view,typ,typ_1p20V_25C))
$(eval $(call handoff_view,fast,fast_1p32V_m40C))

HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py $(HANDOFF) --final $(BUILD)/final

handoff: $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK)

check-handoff:
	$(HANDOFF_CHECK)

test-handoff-check:
	tests/handoff_bad_input.sh $(HANDOFF)
