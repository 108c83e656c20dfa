# hand-off views of both revisions
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SCRIPTS := flow/handoff_load.tcl flow/settings.tcl

# revision A, from the signed-off layout
HANDOFF_A := $(HANDOFF)/revA
HANDOFF_A_WORK := $(HANDOFF_WORK)/revA
LAYOUT_A := $(BUILD)/final
FUNC_SDC_A := constraints/func.sdc
PIN_ORDERS_A := $(addprefix flow/pins/,west.txt east.txt north.txt south.txt)

# Revision B is the ECO on revision A's routed database. Its layout is made by
# the ECO's own rules, so only the files are named here.
HANDOFF_B ?= $(HANDOFF)/revB
HANDOFF_B_WORK ?= $(HANDOFF_WORK)/revB
LAYOUT_B ?= $(BUILD)/revb/final
REVB_PINS ?= flow/pins/revb
FUNC_SDC_B := constraints/func_revb_dsp.sdc
PIN_ORDERS_B := flow/pins/west.txt $(REVB_PINS)/east.txt flow/pins/north.txt $(REVB_PINS)/south.txt

# each revision after a metal-only change (make change CHANGE=name)
HANDOFF_FA := $(HANDOFF)/revA_$(CHANGE)
HANDOFF_FA_WORK := $(HANDOFF_WORK)/revA_$(CHANGE)
LAYOUT_FA := $(BUILD)/$(CHANGE)/revA/final
FUNC_SDC_FA := $(FUNC_SDC_A)
PIN_ORDERS_FA := $(PIN_ORDERS_A)
HANDOFF_FB := $(HANDOFF)/revB_$(CHANGE)
HANDOFF_FB_WORK := $(HANDOFF_WORK)/revB_$(CHANGE)
LAYOUT_FB := $(BUILD)/$(CHANGE)/revB/final
FUNC_SDC_FB := $(FUNC_SDC_B)
PIN_ORDERS_FB := $(PIN_ORDERS_B)

# the 157.29 MHz grade of revision A, with revision A's pins
HANDOFF_FAST := $(HANDOFF)/fast
HANDOFF_FAST_WORK := $(HANDOFF_WORK)/fast
LAYOUT_FAST := $(BUILD)/fast/final
FUNC_SDC_FAST := constraints/func_fast.sdc
PIN_ORDERS_FAST := $(PIN_ORDERS_A)
# the speed grade that each folder's constraints are checked at (MHz)
GRADE_OF_A := 117.96
GRADE_OF_B := 117.96
GRADE_OF_FAST := 157.29
GRADE_OF_FA := 117.96
GRADE_OF_FB := 117.96
PORTS_OF_A := A
PORTS_OF_B := B
PORTS_OF_FAST := A
PORTS_OF_FA := A
PORTS_OF_FB := B

.PHONY: handoff handoff-a handoff-b handoff-fa handoff-fb handoff-fast check-handoff check-handoff-a check-handoff-b check-handoff-fa check-handoff-fb \
    check-handoff-fast test-handoff-check

# one openroad session at a time, since each reads the whole routed block
.NOTPARALLEL: handoff handoff-a handoff-b handoff-fa handoff-fb handoff-fast

# one openroad session: name, environment, script, revision
define handoff_run
	@mkdir -p $(HANDOFF_$(4)) $(HANDOFF_$(4)_WORK)
	@echo "handoff $(4) $(1): openroad $(3)"
	@start=$$(date +%s); \
	env THREADS=$(THREADS) HANDOFF_DEF=$(LAYOUT_$(4))/$(DESIGN).def HANDOFF_DIR=$(HANDOFF_$(4)) HANDOFF_WORK=$(HANDOFF_$(4)_WORK) $(2) \
	    openroad -no_init -exit $(3) > $(HANDOFF_$(4)_WORK)/$(1).log 2>&1 || { tail -30 $(HANDOFF_$(4)_WORK)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(HANDOFF_$(4)_WORK)/$(1).time
endef

define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

define handoff_revision
HANDOFF_VIEWS_$(1) := $(addprefix $(HANDOFF_$(1))/$(DESIGN),.gds .v _pg.v .lef _func.sdc _shift.sdc) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_$(1))/$(DESIGN)_$(corner).lib $(HANDOFF_$(1))/$(DESIGN)_$(corner).spef) \
    $(addprefix $(HANDOFF_$(1))/pins/,$(notdir $(PIN_ORDERS_$(1))))
HANDOFF_SPEF_$(1) := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_$(1))/$(DESIGN)_$(corner).spef)
HANDOFF_COMMON_$(1) := $(HANDOFF_SCRIPTS) $(LAYOUT_$(1))/$(DESIGN).def

$(HANDOFF_$(1))/$(DESIGN)_pg.v: flow/handoff_netlist.tcl $$(HANDOFF_COMMON_$(1))
	$$(call handoff_run,netlist,,flow/handoff_netlist.tcl,$(1))

# The router's abstract has no antenna areas on its pins, so they are added
# from the routed nets before the abstract is delivered.
$(HANDOFF_$(1)_WORK)/$(DESIGN)_abstract.lef: flow/handoff_abstract.tcl $$(HANDOFF_COMMON_$(1))
	$$(call handoff_run,abstract,,flow/handoff_abstract.tcl,$(1))

$(HANDOFF_$(1))/$(DESIGN).lef: $(HANDOFF_$(1)_WORK)/$(DESIGN)_abstract.lef scripts/lef_antenna.py $(LAYOUT_$(1))/$(DESIGN).def
	@echo "handoff $(1) antenna: $(PYTHON) scripts/lef_antenna.py"
	@$(PYTHON) scripts/lef_antenna.py $$< --def $(LAYOUT_$(1))/$(DESIGN).def --output $$@ \
	    --report $(HANDOFF_$(1)_WORK)/antenna.tsv > $(HANDOFF_$(1)_WORK)/antenna.log 2>&1 || { cat $(HANDOFF_$(1)_WORK)/antenna.log; exit 1; }
	@grep -v '^  ' $(HANDOFF_$(1)_WORK)/antenna.log

$$(HANDOFF_SPEF_$(1)) &: flow/handoff_parasitics.tcl $$(HANDOFF_COMMON_$(1))
	$$(call handoff_run,parasitics,,flow/handoff_parasitics.tcl,$(1))

$(HANDOFF_$(1))/$(DESIGN)_func.sdc: $(wildcard constraints/*.sdc) flow/handoff_constraints.tcl $$(HANDOFF_SPEF_$(1)) $$(HANDOFF_COMMON_$(1))
	$$(call handoff_run,constraints_func,HANDOFF_MODE=func HANDOFF_SOURCE=$(FUNC_SDC_$(1)),flow/handoff_constraints.tcl,$(1))

$(HANDOFF_$(1))/$(DESIGN)_shift.sdc: $(wildcard constraints/*.sdc) flow/handoff_constraints.tcl $$(HANDOFF_SPEF_$(1)) $$(HANDOFF_COMMON_$(1))
	$$(call handoff_run,constraints_shift,HANDOFF_MODE=shift HANDOFF_SOURCE=constraints/shift.sdc,flow/handoff_constraints.tcl,$(1))

# The timing views are written from func without set_driving_cell, because
# write_timing_model would add the port driver's delay to every arc from clk.
$(HANDOFF_$(1)_WORK)/views.sdc: $(HANDOFF_$(1))/$(DESIGN)_func.sdc
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@

HANDOFF_CHECK_$(1) = $(PYTHON) scripts/check_handoff.py $(HANDOFF_$(1)) --revision $(PORTS_OF_$(1)) --grade $(GRADE_OF_$(1)) --final $(LAYOUT_$(1)) \
    --pins $(PIN_ORDERS_$(1))
endef

# Each corner has a session of its own. With several corners loaded, every
# view would get the slow corner's clock-to-output.
define handoff_view
$(HANDOFF_$(1))/$(DESIGN)_$(3).lib: $(HANDOFF_$(1)_WORK)/views.sdc $(HANDOFF_$(1))/$(DESIGN)_$(3).spef flow/handoff_timing.tcl $$(HANDOFF_COMMON_$(1))
	$$(call handoff_run,timing_$(2),HANDOFF_CORNER=$(2) HANDOFF_SDC=$$<,flow/handoff_timing.tcl,$(1))
endef

$(foreach revision,A B FA FB FAST,\
    $(eval $(call handoff_revision,$(revision)))\
    $(eval $(call handoff_copy,$(HANDOFF_$(revision))/$(DESIGN).gds,$(LAYOUT_$(revision))/$(DESIGN).gds))\
    $(eval $(call handoff_copy,$(HANDOFF_$(revision))/$(DESIGN).v,$(LAYOUT_$(revision))/$(DESIGN).v))\
    $(foreach order,$(PIN_ORDERS_$(revision)),\
        $(eval $(call handoff_copy,$(HANDOFF_$(revision))/pins/$(notdir $(order)),$(order)))))
$(foreach revision,A B FA FB FAST,\
    $(eval $(call handoff_view,$(revision),slow,slow_1p08V_125C))\
    $(eval $(call handoff_view,$(revision),typ,typ_1p20V_25C))\
    $(eval $(call handoff_view,$(revision),fast,fast_1p32V_m40C)))

$(LAYOUT_A)/$(DESIGN).v: $(LAYOUT_A)/$(DESIGN).odb ;

# Each revision keeps release 1.3's pins: places, sizes and layers of the
# abstract against the table written from release 1.3's hand-off LEF.
LEF_PINS_A := flow/pins/release13_revA.pins
LEF_PINS_B := flow/pins/release13_revB.pins
LEF_PINS_CHECK_A = $(PYTHON) scripts/lef_pins.py compare $(LEF_PINS_A) $(HANDOFF_A)/$(DESIGN).lef
LEF_PINS_CHECK_B = $(PYTHON) scripts/lef_pins.py compare $(LEF_PINS_B) $(HANDOFF_B)/$(DESIGN).lef
LEF_PINS_CHECK_FAST = $(PYTHON) scripts/lef_pins.py compare $(LEF_PINS_A) $(HANDOFF_FAST)/$(DESIGN).lef

handoff-a: $(HANDOFF_VIEWS_A)
	$(HANDOFF_CHECK_A)
	$(LEF_PINS_CHECK_A)

handoff-b: $(HANDOFF_VIEWS_B)
	$(HANDOFF_CHECK_B)
	$(LEF_PINS_CHECK_B)

handoff-fast: $(HANDOFF_VIEWS_FAST)
	$(HANDOFF_CHECK_FAST)
	$(LEF_PINS_CHECK_FAST)

handoff-fa: $(HANDOFF_VIEWS_FA)
	$(HANDOFF_CHECK_FA)

handoff-fb: $(HANDOFF_VIEWS_FB)
	$(HANDOFF_CHECK_FB)

handoff: handoff-a handoff-b

check-handoff-a:
	$(HANDOFF_CHECK_A)
	$(LEF_PINS_CHECK_A)

check-handoff-b:
	$(HANDOFF_CHECK_B)
	$(LEF_PINS_CHECK_B)

check-handoff-fast:
	$(HANDOFF_CHECK_FAST)
	$(LEF_PINS_CHECK_FAST)

check-handoff-fa:
	$(HANDOFF_CHECK_FA)

check-handoff-fb:
	$(HANDOFF_CHECK_FB)

check-handoff: check-handoff-a check-handoff-b

test-handoff-check:
	tests/lef_antenna_bad_input.sh $(HANDOFF_A_WORK)/$(DESIGN)_abstract.lef $(LAYOUT_A)/$(DESIGN).def
	tests/lef_pins_bad_input.sh $(HANDOFF_A)/$(DESIGN).lef $(LEF_PINS_A)
	tests/handoff_bad_input.sh A $(HANDOFF_A) $(LAYOUT_A) $(PIN_ORDERS_A)
	tests/handoff_bad_input.sh B $(HANDOFF_B) $(LAYOUT_B) $(PIN_ORDERS_B)
	GRADE=$(GRADE_OF_FAST) tests/handoff_bad_input.sh A $(HANDOFF_FAST) $(LAYOUT_FAST) $(PIN_ORDERS_FAST)
