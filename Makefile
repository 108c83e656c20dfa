DESIGN := trammel_srch
BUILD ?= build
THREADS ?= 8
SDC ?= constraints/func.sdc
RTL_LIST ?= $(BUILD)/rtl.f
PYTHON ?= python3
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/handoff.mk
include tools/patch.mk

# A speed grade other than 117.96 MHz gives its settings file (flow/grade_*.tcl).
GRADE_SETTINGS ?=
COMMON_INPUTS := flow/load.tcl flow/settings.tcl $(wildcard constraints/*.sdc) tools/tools.mk $(PNR_OPTIONS) $(GRADE_SETTINGS)

.PHONY: all synth synth-units floorplan scan_swap pdn global_place spares scan_stitch place cts global_route route route_repair final layout layout-revb pictures pictures-revb timing-revb ci-flow check-floorplan test-floorplan-check clean FORCE
all: place

# A stage runs again only when the hash of its inputs changes. The hash file
# is rewritten only then, so file dates alone never start a stage.
define update_hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define timed_run
	@echo "$(1): $(2)"
	@start=$$(date +%s); $(2) > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(BUILD)/$(1)/time.txt
endef

# RTL file list from rtl/, unless one is given
$(BUILD)/rtl.f: FORCE
	@mkdir -p $(@D)
	@ls rtl/*.sv > $@.new 2>/dev/null || { echo "no RTL in rtl/"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# defines that a speed grade gives its RTL, in a file so that a change starts synthesis
RTL_DEFINES ?=
$(BUILD)/rtl_defines.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(RTL_DEFINES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
$(BUILD)/synth/inputs.sha256: $(RTL_LIST) $(BUILD)/rtl_defines.txt FORCE
	$(call update_hash,$(RTL_LIST) $$(grep -v '^ *#' $(RTL_LIST)) $(BUILD)/rtl_defines.txt tools/synth.tcl $(COMMON_INPUTS))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256
	@rm -f $@
	$(call timed_run,synth,env RTL_DEFINES="$(RTL_DEFINES)" $(SYNTH_RUN) $(RTL_LIST) $(SDC) $(BUILD)/synth $(THREADS))

synth: $(BUILD)/synth/$(DESIGN).v

# cell counts by unit, from a build that keeps the hierarchy
synth-units: $(RTL_LIST)
	@mkdir -p $(BUILD)/synth_units
	$(call timed_run,synth_units,$(SYNTH_RUN) $(RTL_LIST) $(SDC) $(BUILD)/synth_units $(THREADS) units)
	@cat $(BUILD)/synth_units/cells_by_module.rpt | grep -E '^===|cells$$'

# layout stages, each from the database of the one before
define layout_stage
$(BUILD)/$(1)/inputs.sha256: $(2) FORCE
	$$(call update_hash,$(2) flow/$(1).tcl $(COMMON_INPUTS) $(3))

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha256
	@rm -f $$@
	$$(call timed_run,$(1),env THREADS=$(THREADS) SDC=$(SDC) GRADE_SETTINGS=$(GRADE_SETTINGS) STAGE_INPUT=$(2) STAGE_DIR=$(BUILD)/$(1) ECO_HOOKS=$(ECO_HOOKS) $(PNR_RUN) flow/$(1).tcl)

$(1): $(BUILD)/$(1)/$(DESIGN).odb
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth/$(DESIGN).v,$(wildcard flow/pins/*.txt)))
$(eval $(call layout_stage,scan_swap,$(BUILD)/floorplan/$(DESIGN).odb))
$(eval $(call layout_stage,pdn,$(BUILD)/scan_swap/$(DESIGN).odb))
$(eval $(call layout_stage,global_place,$(BUILD)/pdn/$(DESIGN).odb))
$(eval $(call layout_stage,spares,$(BUILD)/global_place/$(DESIGN).odb,flow/spare_plan.txt))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/spares/$(DESIGN).odb))
$(eval $(call layout_stage,place,$(BUILD)/scan_stitch/$(DESIGN).odb))
$(eval $(call layout_stage,cts,$(BUILD)/place/$(DESIGN).odb))
$(eval $(call layout_stage,global_route,$(BUILD)/cts/$(DESIGN).odb,eco/settings.tcl $(ECO_HOOKS) $(wildcard flow/pins/revb/*.txt)))
$(eval $(call layout_stage,route,$(BUILD)/global_route/$(DESIGN).odb))
$(eval $(call layout_stage,route_repair,$(BUILD)/route/$(DESIGN).odb))
$(eval $(call layout_stage,final,$(BUILD)/route_repair/$(DESIGN).odb))

$(BUILD)/%/$(DESIGN).def: $(BUILD)/%/$(DESIGN).odb ;

# GDS of the final DEF, with the drawn cells and SRAMs
$(BUILD)/final/gds.sha256: $(BUILD)/final/$(DESIGN).def FORCE
	$(call update_hash,$(BUILD)/final/$(DESIGN).def flow/merge_gds.py)

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/gds.sha256
	@rm -f $@
	@echo "gds: $(PYTHON) flow/merge_gds.py"
	@$(PYTHON) flow/merge_gds.py $(BUILD)/final/$(DESIGN).def $@ > $(BUILD)/final/gds.log 2>&1 || { tail -5 $(BUILD)/final/gds.log; exit 1; }

final: $(BUILD)/final/$(DESIGN).gds
layout: final

# revision B: the ECO on revision A's routed database, in stages of its own
REVB := $(BUILD)/revb
REVB_SDC := constraints/func_revb_dsp.sdc
REVB_INPUTS := eco/settings.tcl $(ECO_HOOKS) $(wildcard flow/pins/revb/*.txt) $(COMMON_INPUTS)

define eco_stage
$(REVB)/$(1)/inputs.sha256: $(2) FORCE
	$$(call update_hash,$(2) $(3) $(REVB_INPUTS))

$(REVB)/$(1)/$(DESIGN).odb: $(REVB)/$(1)/inputs.sha256
	@rm -f $$@
	@echo "revb $(1): $(3)"
	@start=$$$$(date +%s); env THREADS=$(THREADS) ECO_HOOKS=$(ECO_HOOKS) SDC=$(REVB_SDC) STAGE_INPUT=$(2) STAGE_DIR=$(REVB)/$(1) \
	    $(PNR_RUN) $(3) > $(REVB)/$(1)/$(1).log 2>&1 || { tail -30 $(REVB)/$(1)/$(1).log; exit 1; }; \
	echo "revb $(1) $$$$(( $$$$(date +%s) - start )) s" > $(REVB)/$(1)/time.txt
endef

$(eval $(call eco_stage,edit,$(BUILD)/final/$(DESIGN).odb,eco/revb_edit.tcl))
$(eval $(call eco_stage,route,$(REVB)/edit/$(DESIGN).odb,eco/revb_route.tcl))
$(eval $(call eco_stage,final,$(REVB)/route/$(DESIGN).odb,flow/final.tcl))

$(REVB)/%/$(DESIGN).def: $(REVB)/%/$(DESIGN).odb ;
$(REVB)/final/$(DESIGN).v: $(REVB)/final/$(DESIGN).odb ;

$(REVB)/final/gds.sha256: $(REVB)/final/$(DESIGN).def FORCE
	$(call update_hash,$(REVB)/final/$(DESIGN).def flow/merge_gds.py)

$(REVB)/final/$(DESIGN).gds: $(REVB)/final/gds.sha256
	@rm -f $@
	@echo "revb gds: $(PYTHON) flow/merge_gds.py"
	@$(PYTHON) flow/merge_gds.py $(REVB)/final/$(DESIGN).def $@ > $(REVB)/final/gds.log 2>&1 || { tail -5 $(REVB)/final/gds.log; exit 1; }

layout-revb: $(REVB)/final/$(DESIGN).gds

# pictures of the global routes and of the final layout
pictures: $(BUILD)/global_route/$(DESIGN).def $(BUILD)/final/$(DESIGN).def
	@for stage in global_route final; do \
	    env QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$$stage/$(DESIGN).def STAGE_DIR=$(BUILD)/$$stage \
	        openroad -exit flow/picture.tcl > $(BUILD)/$$stage/picture.log 2>&1 || { tail -5 $(BUILD)/$$stage/picture.log; exit 1; }; \
	    echo "$(BUILD)/$$stage/layout.png $(BUILD)/$$stage/congestion.png"; \
	done

pictures-revb: $(REVB)/edit/$(DESIGN).def $(REVB)/final/$(DESIGN).def
	@for stage in edit final; do \
	    env QT_QPA_PLATFORM=offscreen DEF=$(REVB)/$$stage/$(DESIGN).def STAGE_DIR=$(REVB)/$$stage \
	        openroad -exit flow/picture.tcl > $(REVB)/$$stage/picture.log 2>&1 || { tail -5 $(REVB)/$$stage/picture.log; exit 1; }; \
	    echo "$(REVB)/$$stage/layout.png $(REVB)/$$stage/congestion.png"; \
	done

$(BUILD)/scan_stitch/$(DESIGN).v: $(BUILD)/scan_stitch/$(DESIGN).odb ;

# floorplan and scan targets on a layout
CHECK_DEF ?= $(BUILD)/scan_stitch/$(DESIGN).def
check-floorplan: $(CHECK_DEF)
	$(PYTHON) scripts/check_floorplan.py $(CHECK_DEF)

test-floorplan-check: $(BUILD)/scan_stitch/$(DESIGN).def
	tests/floorplan_bad_input.sh $(BUILD)/scan_stitch/$(DESIGN).def

# placed timing against the revision B DSP budgets
timing-revb: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(BUILD)/timing_revb
	$(call timed_run,timing_revb,env THREADS=$(THREADS) SDC=constraints/func_revb_dsp.sdc STAGE_INPUT=$< STAGE_DIR=$(BUILD)/timing_revb $(PNR_RUN) flow/timing.tcl)
	@cat $(BUILD)/timing_revb/slack.rpt

ci-flow: scan_stitch check-floorplan test-floorplan-check

clean:
	rm -rf $(BUILD)/rtl.f $(BUILD)/synth $(BUILD)/synth_units $(BUILD)/timing_revb $(BUILD)/floorplan $(BUILD)/scan_swap $(BUILD)/pdn \
	    $(BUILD)/global_place $(BUILD)/spares $(BUILD)/scan_stitch $(BUILD)/place $(BUILD)/cts $(BUILD)/global_route $(BUILD)/route $(BUILD)/route_repair \
	    $(BUILD)/final $(BUILD)/handoff $(BUILD)/handoff_work $(EQUIVALENCE_DIR)

# checks of the project's own on netlists
SCAN_NETLIST ?= $(BUILD)/scan_stitch/$(DESIGN).v
scan-check: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_shift_check.py $(SCAN_NETLIST)

test-scan-check: $(SCAN_NETLIST)
	tests/scan/bad_input.sh $(SCAN_NETLIST)

RESET_TARGET ?= rtl
reset-check:
	tools/reset_x_check.sh $(RESET_TARGET)

test-reset-check:
	tests/reset_x/bad_input.sh

# every input of the offset list and the PN-state table comes from registers
# that rst_n cannot move inside a cycle (Interface, Reset)
.PHONY: table-ports test-table-ports \
    dsp-link-faults test-dsp-link-faults
table-ports:
	scripts/table_ports.sh rtl

test-table-ports:
	tests/table_ports_bad_input.sh

# k-induction proofs behind the reasons of surviving mutants (9: the capture
# gate's test enable; 22: the held write rank of the peak tracker; 101: the DSP
# input register's load condition, with the table write grant on the top level)
prove-survivors:
	scripts/prove_survivor.sh capture_gate_hold
	scripts/prove_survivor.sh peak_rank_hold
	scripts/prove_survivor.sh dsp_take_hold
	scripts/prove_survivor.sh table_write_grant

test-prove-survivors:
	tests/prove_survivor_bad_input.sh

.PHONY: prove-survivors test-prove-survivors

# sign-off runs of CI, each in its own folder
SIGNOFF_CONFIG := signoff/trammel_srch.toml
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_function -j $(THREADS)

# the 157.29 MHz grade's design description and bench at 6.357 ns
ci-function-fast:
	signoff run $(SIGNOFF_CONFIG_FAST) --only lock,design,bench --out $(BUILD)/signoff/ci_function_fast -j $(THREADS)

ci-early: $(BUILD)/scan_stitch/$(DESIGN).def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/scan_stitch/$(DESIGN).def --out $(BUILD)/signoff/ci_early -j $(THREADS)

# the test command of the README: every step runs, and the last line counts them
CI_STEPS := ci-function ci-function-fast bench-sim test-bench-sim equivalence-units test-equivalence-units \
    prove-survivors test-prove-survivors test-drc-summary ci-flow equivalence \
    test-equivalence-paired ci-early scan-check reset-check test-change-mutants finger-limit-edge \
    test-finger-limit-edge test-sram-read-gate test-power-breakdown gate-activity test-gate-activity test-strict-antenna \
    records-check clock-rate test-clock-rate table-ports test-table-ports \
    dsp-link-faults test-dsp-link-faults
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: scan-check test-scan-check reset-check test-reset-check ci-function ci-function-fast ci-early ci

# figures that the sign-off command does not measure, on a final layout
FINAL_DEF := $(BUILD)/final/$(DESIGN).def
REVB_DEF := $(REVB)/final/$(DESIGN).def
MEASURE_DEF ?= $(FINAL_DEF)
MEASURE_WORK ?= $(BUILD)/measure
measure: $(MEASURE_DEF)
	$(PYTHON) scripts/measure/utilization.py $(MEASURE_DEF) --band 50 56
	$(PYTHON) scripts/measure/clock_skew.py $(MEASURE_DEF) --parasitics extract --work $(MEASURE_WORK)/clock
	$(PYTHON) scripts/measure/sram_clock_offset.py --arrivals $(MEASURE_WORK)/clock/arrivals.tsv --min-lead 0.5
	$(PYTHON) scripts/measure/dsp_timing.py $(MEASURE_DEF) --work $(MEASURE_WORK)/dsp

measure-revb:
	$(MAKE) --no-print-directory measure MEASURE_DEF=$(REVB_DEF) MEASURE_WORK=$(REVB)/measure

# spare cells against the plan: counts, ties, clock, reset, scan and reach
SPARES_DEF ?= $(FINAL_DEF)
SPARES_WORK ?= $(BUILD)/measure/spares
SPARES_USES ?=
spares: $(SPARES_DEF)
	@mkdir -p $(SPARES_WORK)
	$(PYTHON) scripts/measure/spares.py $(SPARES_DEF) $(basename $(SPARES_DEF)).v --plan flow/spare_plan.txt --limit 150 \
	    --placed $(BUILD)/spares/$(DESIGN).def --table $(SPARES_WORK)/spares.tsv $(SPARES_USES)

spares-revb:
	$(MAKE) --no-print-directory spares SPARES_DEF=$(REVB_DEF) SPARES_WORK=$(REVB)/measure/spares

spare-picture: $(FINAL_DEF)
	$${PYTHON_EXE:-python3} scripts/spare_picture.py $(FINAL_DEF) $(BUILD)/final/spares.png

# instances touched, clock network and clock arrivals of the ECO against revision A;
# make signoff gives it the slow-corner parasitics of both sign-off runs
ECO_PARASITICS ?= --parasitics extract
eco-check: $(FINAL_DEF) $(REVB_DEF)
	@mkdir -p $(REVB)/measure
	$(PYTHON) scripts/measure/eco_changes.py $(FINAL_DEF) $(REVB_DEF) --limit 1500 --list $(REVB)/measure/changes.tsv
	$(PYTHON) scripts/measure/clock_arrival_diff.py $(FINAL_DEF) $(REVB_DEF) $(ECO_PARASITICS) --limit 0.015 \
	    --work $(REVB)/measure/clock_diff

# worst setup and hold paths by class, on the parasitics of a sign-off run
PATHS_DEF ?= $(FINAL_DEF)
PATHS_SDC ?= constraints/func.sdc
PATHS_RUN ?= trammel_srch
PATHS_WORK ?= $(BUILD)/measure/paths
paths:
	$(PYTHON) scripts/measure/path_classes.py $(PATHS_DEF) --sdc $(PATHS_SDC) \
	    --spef-slow $(BUILD)/signoff/$(PATHS_RUN)/parasitics/slow_1p08V_125C.spef \
	    --spef-fast $(BUILD)/signoff/$(PATHS_RUN)/parasitics/fast_1p32V_m40C.spef \
	    --output $(PATHS_WORK)/classes.tsv --work $(PATHS_WORK) --threads 4

paths-revb:
	$(MAKE) --no-print-directory paths PATHS_DEF=$(REVB_DEF) PATHS_SDC=$(REVB_SDC) PATHS_RUN=trammel_srch_revb \
	    PATHS_WORK=$(REVB)/measure/paths

# the register-by-register proof on a netlist with one gate changed
.PHONY: test-equivalence-paired
test-equivalence-paired: $(BUILD)/scan_stitch/$(DESIGN).v
	tests/equivalence_paired_bad_input.sh

# every test runs, and the last line counts them
test-measure:
	@passed=0; failed=0; \
	for test in tests/measure/*.sh; do \
	    echo "== $$test"; \
	    if $$test; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "test failed: $$test"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The kit's full DRC deck (its extra rules and density) and its antenna deck on
# a final GDS, outside the sign-off command (which leaves out the extra rules
# and density at this size and black-boxes the SRAMs). About two hours each at
# four parts; the runner's own verdict fails on the density rules of an
# unfilled block, so the summary judges the markers against the listed rules.
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
define kit_drc
	rm -rf $(2) && mkdir -p $(2)
	-python3 $(KIT_DRC) --path=$(abspath $(1)) --topcell=$(DESIGN) --run_dir=$(abspath $(2))/run $(3) > $(2)/drc.log 2>&1
	$(PYTHON) scripts/drc_summary.py $(2)/run $(2)/drc.log --expect $(4) --csv $(2)/summary.csv
endef
.PHONY: drc-full drc-full-revb drc-full-fast antenna-deck antenna-deck-revb antenna-deck-fast test-drc-summary
drc-full: $(BUILD)/final/$(DESIGN).gds
	$(call kit_drc,$<,$(BUILD)/drc_full/revA,--mp=4 --density_thr=2,scripts/drc_expected.txt)

drc-full-revb: $(REVB)/final/$(DESIGN).gds
	$(call kit_drc,$<,$(BUILD)/drc_full/revB,--mp=4 --density_thr=2,scripts/drc_expected.txt)

antenna-deck: $(BUILD)/final/$(DESIGN).gds
	$(call kit_drc,$<,$(BUILD)/antenna_deck/revA,--antenna_only --density_thr=1,scripts/antenna_expected.txt)

antenna-deck-revb: $(REVB)/final/$(DESIGN).gds
	$(call kit_drc,$<,$(BUILD)/antenna_deck/revB,--antenna_only --density_thr=1,scripts/antenna_expected.txt)

drc-full-fast:
	$(call kit_drc,$(FAST)/final/$(DESIGN).gds,$(BUILD)/drc_full/fast,--mp=4 --density_thr=2,scripts/drc_expected.txt)

antenna-deck-fast:
	$(call kit_drc,$(FAST)/final/$(DESIGN).gds,$(BUILD)/antenna_deck/fast,--antenna_only --density_thr=1,scripts/antenna_expected.txt)

test-drc-summary:
	tests/drc_summary_bad_input.sh

# A release's base layout, rebuilt from its commit in a folder of its own and
# compared with the sums that the release recorded (runs/release_sums/*.sha256).
RELEASE_SUMS = runs/release_sums/$(RELEASE).sha256
# a release with a metal-only change rebuilds it too: RELEASE_TARGETS="layout layout-revb change";
# from release 1.5 a release rebuilds its grade: RELEASE_TARGETS="layout layout-revb layout-fast"
RELEASE_TARGETS ?= layout layout-revb
.PHONY: rebuild-release release-sums
rebuild-release:
	@test -n "$(RELEASE)" -a -n "$(COMMIT)" || { echo "usage: make rebuild-release RELEASE=1.2 COMMIT=<commit>"; exit 2; }
	scripts/rebuild_release.sh $(COMMIT) $(BUILD)/release_$(RELEASE) $(RELEASE_SUMS) "$(RELEASE_TARGETS)"

release-sums: layout layout-revb layout-fast
	@test -n "$(RELEASE)" || { echo "usage: make release-sums RELEASE=1.5"; exit 2; }
	@mkdir -p $(dir $(RELEASE_SUMS))
	@{ echo "# release $(RELEASE): written by make release-sums from a build of the release commit"; \
	    cd $(BUILD) && sha256sum final/$(DESIGN).def final/$(DESIGN).v final/$(DESIGN).odb \
	        revb/final/$(DESIGN).def revb/final/$(DESIGN).v revb/final/$(DESIGN).odb \
	        fast/final/$(DESIGN).def fast/final/$(DESIGN).v fast/final/$(DESIGN).odb; } > $(abspath $(RELEASE_SUMS))
	@cat $(RELEASE_SUMS)

# The whole sign-off: both revisions from a clean checkout, the command on
# each, and the own checks on each layout. Every step runs, and the last line
# counts them.
SIGNOFF_CONFIG_REVB := signoff/trammel_srch_revb.toml
# a release run gives SIGNOFF_FLAGS="--release --record"
SIGNOFF_FLAGS ?=
SIGNOFF_SPEF = $(BUILD)/signoff/$(1)/parasitics/slow_1p08V_125C.spef
SIGNOFF_STEPS := signoff-release measure measure-revb spares spares-revb paths paths-revb eco-check-signoff equivalence-final equivalence-revb \
    scan-check-a scan-check-b reset-check-a reset-check-b measure-fast spares-fast paths-fast equivalence-fast scan-check-fast reset-check-fast
signoff: layout layout-revb layout-fast
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "sign-off step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the configurations of a release side by side, each with its share of the cores
SIGNOFF_THREADS ?= 5
signoff-release:
	$(MAKE) --no-print-directory -j3 signoff-a signoff-b signoff-fast THREADS=$(SIGNOFF_THREADS)

signoff-a:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-b:
	signoff run $(SIGNOFF_CONFIG_REVB) -j $(THREADS) $(SIGNOFF_FLAGS)

eco-check-signoff:
	$(MAKE) --no-print-directory eco-check ECO_PARASITICS="--spef-start $(call SIGNOFF_SPEF,trammel_srch) \
	    --spef-final $(call SIGNOFF_SPEF,trammel_srch_revb)"

scan-check-a:
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(BUILD)/final/$(DESIGN).v

scan-check-b:
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(REVB)/final/$(DESIGN).v

reset-check-a:
	$(MAKE) --no-print-directory reset-check RESET_TARGET=$(BUILD)/final/$(DESIGN).v

reset-check-b:
	$(MAKE) --no-print-directory reset-check RESET_TARGET=$(REVB)/final/$(DESIGN).v

.PHONY: measure measure-revb spares spares-revb spare-picture paths paths-revb eco-check eco-check-signoff test-measure signoff signoff-a signoff-b \
    scan-check-a scan-check-b reset-check-a reset-check-b

# A metal-only change on the routed databases of both revisions of the base
# release: make change CHANGE=name, with the RTL change in eco/name/rtl.patch
# and its design description in eco/name/design.json. The patch is applied to
# a copy, and the base layouts must still match the release's recorded sums.
# Release 1.3 made the finger limit so on release 1.2 (eco/finger_limit, from
# commit 27cf88a); its patch is part of rtl/ since release 1.4.
CHANGE ?=
CHANGE_DIR := $(BUILD)/$(CHANGE)
CHANGE_BASE ?= 1.4
CHANGE_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CHANGE_RTL := $(CHANGE_DIR)/source/rtl

$(CHANGE_DIR)/base.ok: $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).v $(REVB)/final/$(DESIGN).odb runs/release_sums/$(CHANGE_BASE).sha256
	@mkdir -p $(@D)
	@cd $(BUILD) && sha256sum --strict -c $(abspath runs/release_sums/$(CHANGE_BASE).sha256) > $(abspath $@).log 2>&1 || \
	    { cat $(abspath $@).log; echo "the base layouts differ from release $(CHANGE_BASE)"; exit 1; }
	@cp $@.log $@
	@echo "base layouts of release $(CHANGE_BASE): $$(grep -c ': OK$$' $@) of 6 sums match"

$(CHANGE_DIR)/source/inputs.sha256: FORCE
	$(call update_hash,rtl/*.sv eco/$(CHANGE)/rtl.patch)

$(CHANGE_DIR)/source/rtl.f: $(CHANGE_DIR)/source/inputs.sha256
	@test -n "$(CHANGE)" -a -f eco/$(CHANGE)/rtl.patch || { echo "usage: make change CHANGE=name, with eco/name/rtl.patch"; exit 2; }
	@rm -rf $(CHANGE_RTL) && mkdir -p $(CHANGE_RTL) && cp rtl/*.sv $(CHANGE_RTL)/
	@patch --quiet -d $(CHANGE_DIR)/source -p1 --no-backup-if-mismatch < eco/$(CHANGE)/rtl.patch
	@ls $(abspath $(CHANGE_RTL))/*.sv > $@

change-rtl: $(CHANGE_DIR)/source/rtl.f

$(CHANGE_DIR)/synth/inputs.sha256: $(CHANGE_DIR)/source/rtl.f FORCE
	$(call update_hash,$$(cat $(CHANGE_DIR)/source/rtl.f) tools/synth.tcl $(COMMON_INPUTS))

$(CHANGE_DIR)/synth/$(DESIGN).v: $(CHANGE_DIR)/synth/inputs.sha256
	@rm -f $@
	@echo "change synth: $(SYNTH_RUN)"
	@$(SYNTH_RUN) $(CHANGE_DIR)/source/rtl.f $(SDC) $(CHANGE_DIR)/synth $(THREADS) > $(CHANGE_DIR)/synth/synth.log 2>&1 || \
	    { tail -20 $(CHANGE_DIR)/synth/synth.log; exit 1; }

# The netlist that sign-off proves the changed layouts against: the release's
# synthesized netlist with the changed cones of the patched netlist copied in.
# A whole new synthesis builds some unchanged arithmetic anew, which the
# equivalence proof of a routed netlist against it cannot decide.
$(CHANGE_DIR)/splice/inputs.sha256: $(BUILD)/synth/$(DESIGN).v $(CHANGE_DIR)/synth/$(DESIGN).v FORCE
	$(call update_hash,$(BUILD)/synth/$(DESIGN).v $(CHANGE_DIR)/synth/$(DESIGN).v eco/derive_patch.py $(PATCH_SAT))

$(CHANGE_DIR)/splice/$(DESIGN).v: $(CHANGE_DIR)/splice/inputs.sha256
	@rm -f $@
	@echo "change splice: eco/derive_patch.py splice"
	@$(PYTHON) eco/derive_patch.py splice $(BUILD)/synth/$(DESIGN).v $(CHANGE_DIR)/synth/$(DESIGN).v --liberty $(CHANGE_LIBERTY) \
	    --sat $(PATCH_SAT) --out $(CHANGE_DIR)/splice > $(CHANGE_DIR)/splice/splice.log 2>&1 || { tail -20 $(CHANGE_DIR)/splice/splice.log; exit 1; }
	@cat $(CHANGE_DIR)/splice/splice.rpt

change-synth: $(CHANGE_DIR)/splice/$(DESIGN).v

# the patch of each revision: the difference of the two netlists, reduced by
# synthesis, put on the routed netlist's nets and mapped onto spare kinds
define change_patch
$(CHANGE_DIR)/$(1)/patch/inputs.sha256: $(CHANGE_DIR)/base.ok $(CHANGE_DIR)/synth/$(DESIGN).v FORCE
	$$(call update_hash,$(2) $(CHANGE_DIR)/synth/$(DESIGN).v eco/derive_patch.py tools/synth_patch.tcl tools/patch.mk $(PATCH_SAT) flow/spare_plan.txt)

$(CHANGE_DIR)/$(1)/patch/cells.tsv: $(CHANGE_DIR)/$(1)/patch/inputs.sha256
	@rm -f $$@
	@echo "change $(1) patch: eco/derive_patch.py"
	@cd $(CHANGE_DIR)/$(1)/patch && rm -f *.sv *.v *.json points.tsv && cd $(CURDIR) && \
	$(PYTHON) eco/derive_patch.py difference $(2) $(CHANGE_DIR)/synth/$(DESIGN).v --liberty $(CHANGE_LIBERTY) \
	    --out $(CHANGE_DIR)/$(1)/patch > $(CHANGE_DIR)/$(1)/patch/derive.log 2>&1 && \
	$(PATCH_SYNTH_RUN) $(CHANGE_DIR)/$(1)/patch/difference.sv patch_difference $(CHANGE_DIR)/$(1)/patch/difference_mapped.v any \
	    >> $(CHANGE_DIR)/$(1)/patch/derive.log 2>&1 && \
	$(PYTHON) eco/derive_patch.py patch $(2) $(CHANGE_DIR)/$(1)/patch/difference_mapped.v --liberty $(CHANGE_LIBERTY) \
	    --sat $(PATCH_SAT) --out $(CHANGE_DIR)/$(1)/patch >> $(CHANGE_DIR)/$(1)/patch/derive.log 2>&1 && \
	$(PATCH_SYNTH_RUN) $(CHANGE_DIR)/$(1)/patch/patch.sv spare_patch $(CHANGE_DIR)/$(1)/patch/patch_mapped.v spares flow/spare_plan.txt \
	    >> $(CHANGE_DIR)/$(1)/patch/derive.log 2>&1 && \
	$(PYTHON) eco/derive_patch.py cells $(2) $(CHANGE_DIR)/$(1)/patch/patch_mapped.v --liberty $(CHANGE_LIBERTY) \
	    --out $(CHANGE_DIR)/$(1)/patch >> $(CHANGE_DIR)/$(1)/patch/derive.log 2>&1 || \
	    { tail -20 $(CHANGE_DIR)/$(1)/patch/derive.log; exit 1; }
	@cat $(CHANGE_DIR)/$(1)/patch/difference.rpt $(CHANGE_DIR)/$(1)/patch/patch.rpt

CHANGE_INPUTS_$(1) := $(CHANGE_DIR)/$(1)/patch/cells.tsv eco/settings.tcl eco/spare_settings.tcl $(ECO_HOOKS) $(COMMON_INPUTS)

$(CHANGE_DIR)/$(1)/edit/inputs.sha256: $(CHANGE_DIR)/$(1)/patch/cells.tsv FORCE
	$$(call update_hash,$(3) eco/spare_edit.tcl $(CHANGE_DIR)/$(1)/patch/points.tsv $$(CHANGE_INPUTS_$(1)))

$(CHANGE_DIR)/$(1)/edit/$(DESIGN).odb: $(CHANGE_DIR)/$(1)/edit/inputs.sha256
	@rm -f $$@
	$$(call change_stage,$(1),edit,$(3),eco/spare_edit.tcl,$(4))

$(CHANGE_DIR)/$(1)/route/inputs.sha256: $(CHANGE_DIR)/$(1)/edit/$(DESIGN).odb FORCE
	$$(call update_hash,$(CHANGE_DIR)/$(1)/edit/$(DESIGN).odb $(CHANGE_DIR)/$(1)/edit/touched_nets.txt eco/spare_route.tcl $$(CHANGE_INPUTS_$(1)))

$(CHANGE_DIR)/$(1)/route/$(DESIGN).odb: $(CHANGE_DIR)/$(1)/route/inputs.sha256
	@rm -f $$@
	$$(call change_stage,$(1),route,$(CHANGE_DIR)/$(1)/edit/$(DESIGN).odb,eco/spare_route.tcl,$(4))

$(CHANGE_DIR)/$(1)/final/inputs.sha256: $(CHANGE_DIR)/$(1)/route/$(DESIGN).odb FORCE
	$$(call update_hash,$(CHANGE_DIR)/$(1)/route/$(DESIGN).odb flow/final.tcl $$(CHANGE_INPUTS_$(1)))

$(CHANGE_DIR)/$(1)/final/$(DESIGN).odb: $(CHANGE_DIR)/$(1)/final/inputs.sha256
	@rm -f $$@
	$$(call change_stage,$(1),final,$(CHANGE_DIR)/$(1)/route/$(DESIGN).odb,flow/final.tcl,$(4))

$(CHANGE_DIR)/$(1)/final/$(DESIGN).def $(CHANGE_DIR)/$(1)/final/$(DESIGN).v: $(CHANGE_DIR)/$(1)/final/$(DESIGN).odb ;

$(CHANGE_DIR)/$(1)/final/gds.sha256: $(CHANGE_DIR)/$(1)/final/$(DESIGN).def FORCE
	$$(call update_hash,$(CHANGE_DIR)/$(1)/final/$(DESIGN).def flow/merge_gds.py)

$(CHANGE_DIR)/$(1)/final/$(DESIGN).gds: $(CHANGE_DIR)/$(1)/final/gds.sha256
	@rm -f $$@
	@echo "change $(1) gds: $(PYTHON) flow/merge_gds.py"
	@$(PYTHON) flow/merge_gds.py $(CHANGE_DIR)/$(1)/final/$(DESIGN).def $$@ > $(CHANGE_DIR)/$(1)/final/gds.log 2>&1 || \
	    { tail -5 $(CHANGE_DIR)/$(1)/final/gds.log; exit 1; }

change-$(1): $(CHANGE_DIR)/$(1)/final/$(DESIGN).gds
endef

define change_stage
	@echo "change $(1) $(2): $(4)"
	@start=$$(date +%s); env THREADS=$(THREADS) ECO_HOOKS=$(ECO_HOOKS) SDC=$(5) STAGE_INPUT=$(3) STAGE_DIR=$(CHANGE_DIR)/$(1)/$(2) \
	    PATCH_DIR=$(CHANGE_DIR)/$(1)/patch $(PNR_RUN) $(4) > $(CHANGE_DIR)/$(1)/$(2)/$(2).log 2>&1 || \
	    { tail -30 $(CHANGE_DIR)/$(1)/$(2)/$(2).log; exit 1; }; \
	echo "change $(1) $(2) $$(( $$(date +%s) - start )) s" > $(CHANGE_DIR)/$(1)/$(2)/time.txt
endef

$(eval $(call change_patch,revA,$(BUILD)/final/$(DESIGN).v,$(BUILD)/final/$(DESIGN).odb,$(SDC)))
$(eval $(call change_patch,revB,$(REVB)/final/$(DESIGN).v,$(REVB)/final/$(DESIGN).odb,$(REVB_SDC)))

change: change-synth change-revA change-revB

.PHONY: change change-rtl change-synth change-revA change-revB

# the project's own checks on the changed layouts
CHANGE_A := $(CHANGE_DIR)/revA/final/$(DESIGN)
CHANGE_B := $(CHANGE_DIR)/revB/final/$(DESIGN)
SIGNOFF_CONFIG_FA := signoff/trammel_srch_$(CHANGE).toml
SIGNOFF_CONFIG_FB := signoff/trammel_srch_revb_$(CHANGE).toml

spares-change-a:
	$(MAKE) --no-print-directory spares SPARES_DEF=$(CHANGE_A).def SPARES_WORK=$(CHANGE_DIR)/revA/measure/spares \
	    SPARES_USES="--uses $(CHANGE_DIR)/revA/edit/spares_used.tsv"

spares-change-b:
	$(MAKE) --no-print-directory spares SPARES_DEF=$(CHANGE_B).def SPARES_WORK=$(CHANGE_DIR)/revB/measure/spares \
	    SPARES_USES="--uses $(CHANGE_DIR)/revB/edit/spares_used.tsv"

scan-check-fa:
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(CHANGE_A).v

scan-check-fb:
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(CHANGE_B).v

reset-check-fa:
	$(MAKE) --no-print-directory reset-check RESET_TARGET=$(CHANGE_A).v

reset-check-fb:
	$(MAKE) --no-print-directory reset-check RESET_TARGET=$(CHANGE_B).v

measure-fa:
	$(MAKE) --no-print-directory measure MEASURE_DEF=$(CHANGE_A).def MEASURE_WORK=$(CHANGE_DIR)/revA/measure

measure-fb:
	$(MAKE) --no-print-directory measure MEASURE_DEF=$(CHANGE_B).def MEASURE_WORK=$(CHANGE_DIR)/revB/measure

paths-fa:
	$(MAKE) --no-print-directory paths PATHS_DEF=$(CHANGE_A).def PATHS_RUN=trammel_srch_$(CHANGE) \
	    PATHS_WORK=$(CHANGE_DIR)/revA/measure/paths

paths-fb:
	$(MAKE) --no-print-directory paths PATHS_DEF=$(CHANGE_B).def PATHS_SDC=$(REVB_SDC) PATHS_RUN=trammel_srch_revb_$(CHANGE) \
	    PATHS_WORK=$(CHANGE_DIR)/revB/measure/paths

# every clock pin of a changed revision against the same revision of the base
# release, and revision B's ECO bars between the two changed revisions, on the
# slow-corner parasitics of the sign-off runs
clock-change-a:
	@mkdir -p $(CHANGE_DIR)/revA/measure
	$(PYTHON) scripts/measure/clock_arrival_diff.py $(FINAL_DEF) $(CHANGE_A).def --limit 0.015 \
	    --spef-start $(call SIGNOFF_SPEF,trammel_srch) --spef-final $(call SIGNOFF_SPEF,trammel_srch_$(CHANGE)) \
	    --work $(CHANGE_DIR)/revA/measure/clock_diff

clock-change-b:
	@mkdir -p $(CHANGE_DIR)/revB/measure
	$(PYTHON) scripts/measure/clock_arrival_diff.py $(REVB_DEF) $(CHANGE_B).def --limit 0.015 \
	    --spef-start $(call SIGNOFF_SPEF,trammel_srch_revb) --spef-final $(call SIGNOFF_SPEF,trammel_srch_revb_$(CHANGE)) \
	    --work $(CHANGE_DIR)/revB/measure/clock_diff

eco-check-change:
	@mkdir -p $(CHANGE_DIR)/eco_check
	$(PYTHON) scripts/measure/eco_changes.py $(CHANGE_A).def $(CHANGE_B).def --limit 1500 --list $(CHANGE_DIR)/eco_check/changes.tsv
	$(PYTHON) scripts/measure/clock_arrival_diff.py $(CHANGE_A).def $(CHANGE_B).def --limit 0.015 \
	    --spef-start $(call SIGNOFF_SPEF,trammel_srch_$(CHANGE)) --spef-final $(call SIGNOFF_SPEF,trammel_srch_revb_$(CHANGE)) \
	    --work $(CHANGE_DIR)/eco_check/clock_diff

signoff-fa:
	signoff run $(SIGNOFF_CONFIG_FA) -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-fb:
	signoff run $(SIGNOFF_CONFIG_FB) -j $(THREADS) $(SIGNOFF_FLAGS)

# mutants of the finger limit's lines, each run in its case
test-change-mutants:
	tests/finger_limit_mutants.sh rtl

.PHONY: spares-change-a spares-change-b scan-check-fa scan-check-fb reset-check-fa reset-check-fb measure-fa measure-fb \
    paths-fa paths-fb clock-change-a clock-change-b eco-check-change signoff-fa signoff-fb test-change-mutants signoff-release

# the base masks of each changed revision against the base release, and the picture
# of the changed nets over the spares used
base-xor-a:
	@mkdir -p $(CHANGE_DIR)/revA/measure
	$${PYTHON_EXE:-python3} scripts/base_layer_xor.py $(BUILD)/final/$(DESIGN).gds $(CHANGE_A).gds \
	    --report $(CHANGE_DIR)/revA/measure/base_layer_xor.txt

base-xor-b:
	@mkdir -p $(CHANGE_DIR)/revB/measure
	$${PYTHON_EXE:-python3} scripts/base_layer_xor.py $(REVB)/final/$(DESIGN).gds $(CHANGE_B).gds \
	    --report $(CHANGE_DIR)/revB/measure/base_layer_xor.txt

change-picture:
	$${PYTHON_EXE:-python3} scripts/change_picture.py $(BUILD)/final/$(DESIGN).def $(CHANGE_A).def \
	    $(CHANGE_DIR)/revA/change.png --uses $(CHANGE_DIR)/revA/edit/spares_used.tsv

test-change-picture:
	tests/change_picture_bad_input.sh

# the changed layouts' sums, for a release that carries the change
release-sums-change: change
	@test -n "$(RELEASE)" || { echo "usage: make release-sums-change RELEASE=1.3"; exit 2; }
	@mkdir -p $(dir $(RELEASE_SUMS))
	@{ echo "# release $(RELEASE): written by make release-sums-change from a build of the release commit"; \
	    cd $(BUILD) && sha256sum final/$(DESIGN).def final/$(DESIGN).v final/$(DESIGN).odb \
	        revb/final/$(DESIGN).def revb/final/$(DESIGN).v revb/final/$(DESIGN).odb \
	        $(CHANGE)/revA/final/$(DESIGN).def $(CHANGE)/revA/final/$(DESIGN).v $(CHANGE)/revA/final/$(DESIGN).odb \
	        $(CHANGE)/revB/final/$(DESIGN).def $(CHANGE)/revB/final/$(DESIGN).v $(CHANGE)/revB/final/$(DESIGN).odb; } \
	    > $(abspath $(RELEASE_SUMS))
	@cat $(RELEASE_SUMS)

.PHONY: base-xor-a base-xor-b change-picture test-change-picture release-sums-change

# power by unit, clock branch and register activity, from a sign-off run's
# power check (Specification, Power plan)
POWER_RUN ?= trammel_srch
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py $(BUILD)/signoff/$(POWER_RUN) --json $(BUILD)/signoff/$(POWER_RUN)/power/breakdown.json

# the workload's capture and search windows on both revisions, each against
# release 1.3's figure for the same window
POWER_WINDOWS := capture search revb_capture revb_search fast_capture fast_search
power-windows:
	@passed=0; failed=0; \
	for window in $(POWER_WINDOWS); do \
	    if signoff run signoff/power/$$window.toml --only bench,placement,frozen,power,goals -j 2 > $(BUILD)/power_$$window.log 2>&1; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    tail -n 3 $(BUILD)/power_$$window.log; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

test-power-breakdown:
	POWER_BREAKDOWN_BAD_DIR=$(abspath $(BUILD))/tests/power_breakdown tests/power/bad_input.sh

# the clock gates and the registers behind each, over revision A's layout
gate-picture: $(FINAL_DEF)
	$${PYTHON_EXE:-python3} scripts/gate_picture.py $(FINAL_DEF) $(BUILD)/final/$(DESIGN).v $(BUILD)/final/gates.png \
	    --table $(BUILD)/final/gates.tsv

.PHONY: power-breakdown power-windows test-power-breakdown gate-picture

# The 157.29 MHz grade of revision A (Specification, The 157.29 MHz grade): the
# same flow in a build folder of its own, with the grade's constraints and
# settings. Its sign-off configuration reads build/fast/.
FAST := $(BUILD)/fast
FAST_MAKE := $(MAKE) --no-print-directory BUILD=$(FAST) SDC=constraints/func_fast.sdc GRADE_SETTINGS=flow/grade_fast.tcl \
    RTL_DEFINES=TRAMMEL_FAST_GRADE
SIGNOFF_CONFIG_FAST := signoff/trammel_srch_fast.toml
.PHONY: layout-fast place-fast signoff-fast measure-fast spares-fast paths-fast equivalence-fast scan-check-fast reset-check-fast \
    pictures-fast sram-lead-fast
layout-fast:
	$(FAST_MAKE) layout

place-fast:
	$(FAST_MAKE) place

pictures-fast:
	$(FAST_MAKE) pictures

signoff-fast:
	signoff run $(SIGNOFF_CONFIG_FAST) -j $(THREADS) $(SIGNOFF_FLAGS)

measure-fast:
	$(PYTHON) scripts/measure/utilization.py $(FAST)/final/$(DESIGN).def --band 50 58
	$(PYTHON) scripts/measure/clock_skew.py $(FAST)/final/$(DESIGN).def --sdc constraints/func_fast.sdc --parasitics extract \
	    --work $(FAST)/measure/clock
	$(PYTHON) scripts/measure/sram_clock_offset.py --arrivals $(FAST)/measure/clock/arrivals.tsv --min-lead 0.5

# the grade's SRAM leads at the fast corner, on sign-off's fast-corner
# parasitics of the grade (run make signoff-fast first); design review G13
sram-lead-fast:
	$(PYTHON) scripts/measure/sram_clock_offset.py $(FAST)/final/$(DESIGN).def --sdc constraints/func_fast.sdc --corner fast \
	    --parasitics $(BUILD)/signoff/trammel_srch_fast/parasitics/fast_1p32V_m40C.spef --min-lead 0 --work $(FAST)/measure/clock_fast

spares-fast:
	$(FAST_MAKE) spares

paths-fast:
	$(MAKE) --no-print-directory paths PATHS_DEF=$(FAST)/final/$(DESIGN).def PATHS_SDC=constraints/func_fast.sdc \
	    PATHS_RUN=trammel_srch_fast PATHS_WORK=$(FAST)/measure/paths

equivalence-fast:
	$(FAST_MAKE) equivalence-final

scan-check-fast:
	$(FAST_MAKE) scan-check-a

reset-check-fast:
	$(FAST_MAKE) reset-check-a

# release 1.4's flow settings at the grade's clock, to the clock tree, and the
# worst paths by class and unit with their depth and wire share (run r14.1)
analysis-fast:
	$(MAKE) --no-print-directory BUILD=$(BUILD)/fast_analysis SDC=constraints/func_fast.sdc cts
	$(PYTHON) scripts/measure/path_depth.py $(BUILD)/fast_analysis/cts/$(DESIGN).def --sdc constraints/func_fast.sdc \
	    --work $(BUILD)/fast_analysis/paths --paths 5000 > $(BUILD)/fast_analysis/paths.txt
	@head -n 40 $(BUILD)/fast_analysis/paths.txt

.PHONY: analysis-fast

# The kit's antenna deck made strict: a gate's ratio counts at each step where
# no diode of over 0.16 um2 joins its net, so no gate is exempt for a driver
# that a higher metal joins. About 22 minutes on one thread; the copy of the
# deck stays in the run folder with its report.
.PHONY: antenna-strict antenna-strict-revb antenna-strict-fast test-strict-antenna records-check test-records-check
antenna-strict: $(BUILD)/final/$(DESIGN).gds
	$(PYTHON) scripts/strict_antenna_deck.py $< $(BUILD)/antenna_strict/revA

antenna-strict-revb: $(REVB)/final/$(DESIGN).gds
	$(PYTHON) scripts/strict_antenna_deck.py $< $(BUILD)/antenna_strict/revB

antenna-strict-fast:
	$(PYTHON) scripts/strict_antenna_deck.py $(FAST)/final/$(DESIGN).gds $(BUILD)/antenna_strict/fast

test-strict-antenna:
	tests/strict_antenna_bad_input.sh

# every configuration named in runs/signoff.csv still has its file
records-check:
	$(PYTHON) scripts/signoff_rows.py --check

test-records-check:
	tests/signoff_rows_bad_input.sh

# clock-gate activity of the workload against the power plan's figures, and
# of another RTL folder or a speed grade's defines (NAME or NAME=VALUE)
GATE_ACTIVITY_DIR = $(abspath $(BUILD))/gate_activity
GATE_ACTIVITY_RTL ?= rtl
GATE_ACTIVITY_DEFINES ?=
GATE_ACTIVITY_EXPECTED ?= tests/gate_activity/expected.tsv

# The check runs whatever the simulation's exit, because it reads that exit
# from the counts and fails a run that crashed or was cut short.
.PHONY: gate-activity test-gate-activity
gate-activity:
	rm -f $(GATE_ACTIVITY_DIR)/counts.tsv
	GATE_ACTIVITY_DIR=$(GATE_ACTIVITY_DIR) tools/gate_activity.sh $(GATE_ACTIVITY_RTL) $(GATE_ACTIVITY_DEFINES); \
	$(PYTHON) scripts/gate_activity.py $(GATE_ACTIVITY_DIR)/counts.tsv $(GATE_ACTIVITY_EXPECTED)

test-gate-activity:
	GATE_ACTIVITY_BAD_DIR=$(abspath $(BUILD))/tests/gate_activity tests/gate_activity_bad_input.sh
