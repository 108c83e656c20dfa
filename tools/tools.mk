SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck
SIMULATOR_TOOL := poppy

# synthesis: file list, SDC, output folder, threads
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# place and route: one script, the stage's variables in the environment, and
# the tool's own options to OpenROAD's commands
PNR_OPTIONS = tools/pnr_options.tcl
PNR_RUN = env PNR_OPTIONS=$(PNR_OPTIONS) $(PNR_TOOL) -exit

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(EQUIVALENCE_TOOL) --version; $(SIMULATOR_TOOL) --version

# equivalence of the stitched netlist against the RTL
EQUIVALENCE_DIR = $(abspath $(BUILD))/equivalence

.PHONY: equivalence
equivalence: $(BUILD)/scan_stitch/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v
	RTL_DEFINES="$(RTL_DEFINES)" tools/equivalence.sh $(EQUIVALENCE_DIR) $(RTL_LIST) $(BUILD)/scan_stitch/$(DESIGN).v $(BUILD)/synth/stages $(THREADS)

.PHONY: tool-versions
tool-versions:
	@$(TOOL_VERSIONS)

# The routed netlists are proved register by register against the stitched
# netlist, which equivalence proves against the RTL. A proof of a routed
# netlist straight against the RTL did not end within 35 minutes in release 1.1.
.PHONY: equivalence-final equivalence-revb
equivalence-final: equivalence $(BUILD)/final/$(DESIGN).v
	tools/equivalence_paired.sh $(EQUIVALENCE_DIR)_final $(BUILD)/scan_stitch/$(DESIGN).v $(BUILD)/final/$(DESIGN).v $(THREADS)

equivalence-revb: equivalence $(BUILD)/revb/final/$(DESIGN).v
	tools/equivalence_paired.sh $(EQUIVALENCE_DIR)_revb $(BUILD)/scan_stitch/$(DESIGN).v $(BUILD)/revb/final/$(DESIGN).v $(THREADS)

# the router's own commands that the ECO stages call
ECO_HOOKS = tools/eco_hooks.tcl

# the bench runs in the simulator, with the RTL's assertions checked
.PHONY: bench-sim test-bench-sim
bench-sim:
	tools/bench_sim.sh rtl

test-bench-sim:
	tests/bench_sim_bad_input.sh

# the changed units against those of release 1.0, and the gated units of
# release 1.4 against those of release 1.3
.PHONY: equivalence-units test-equivalence-units
equivalence-units:
	UNIT_EQUIVALENCE_DIR=$(abspath $(BUILD))/equivalence_units THREADS=$(THREADS) tools/unit_equivalence.sh rtl

test-equivalence-units:
	tests/equivalence/bad_input.sh

# a register write on the edge at which a search starts, in a unit bench of the
# DSP link and through the ports
.PHONY: finger-limit-edge test-finger-limit-edge test-sram-read-gate
finger-limit-edge:
	FINGER_LIMIT_EDGE_DIR=$(abspath $(BUILD))/tests/finger_limit_edge tools/finger_limit_edge.sh rtl
	FINGER_LIMIT_EDGE_TOP_DIR=$(abspath $(BUILD))/tests/finger_limit_edge_top tools/finger_limit_edge_top.sh rtl

test-finger-limit-edge:
	FINGER_LIMIT_EDGE_DIR=$(abspath $(BUILD))/tests/finger_limit_edge tests/finger_limit_edge_bad_input.sh

# the SRAM read register's assertion on a gate that opens one edge late
test-sram-read-gate:
	SRAM_READ_GATE_BAD_DIR=$(abspath $(BUILD))/tests/sram_read_gate tests/sram_read_gate_bad_input.sh

# CLOCK_RATE of the 157.29 MHz grade: unit benches of the drift estimator's
# timing and of the DSP link's register, with and without the grade's define,
# and a case of its own in the locked testbench on the grade's RTL
.PHONY: clock-rate test-clock-rate
clock-rate:
	CLOCK_RATE_DIR=$(abspath $(BUILD))/tests/clock_rate tools/clock_rate.sh rtl

test-clock-rate:
	CLOCK_RATE_DIR=$(abspath $(BUILD))/tests/clock_rate tests/clock_rate_bad_input.sh

# the DSP link's faults through the ports: a register packet paused during a
# search, a waiting report behind a held packet, and a complete table entry
# across a reset (Interface, Packets from the DSP, Packets to the DSP, Reset)
.PHONY: dsp-link-faults test-dsp-link-faults
dsp-link-faults:
	DSP_LINK_FAULTS_DIR=$(abspath $(BUILD))/tests/dsp_link_faults tools/dsp_link_faults.sh rtl

test-dsp-link-faults:
	DSP_LINK_FAULTS_DIR=$(abspath $(BUILD))/tests/dsp_link_faults tests/dsp_link_faults_bad_input.sh
