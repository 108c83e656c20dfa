# TRAMMEL-SRCH

TRAMMEL-SRCH is the idle-mode quick-paging wake searcher of a cdma2000 handset modem. On each slot wake it stores a 2,048-chip snapshot of antenna 0 from the receive sample bus, searches up to 32 pilots at 64 half-chip positions and three frequency bins, and hands the sleep controller a timing and frequency correction, the paging demodulator up to four finger assignments (at most `FINGER_LIMIT` of them), and the DSP a search report. It is one flat block in IHP SG13G2 (top `trammel_srch`) on one clock of 117.96 MHz (8.477 ns), or of 157.29 MHz (6.357 ns) in a speed grade of revision A, with 16 correlator lanes, about 36,400 standard cells, 37 clock gates, 78 groups of spare cells and 10 single-port SRAMs. It also carries the sample bus from its west edge to its east edge (to its south edge in revision B) through two register stages.

![routed layout of revision A, release 1.7 (run r16.4)](runs/r16_layout.png)

Revision A's layout of release 1.6 is drawn in [runs/r15_layout.png](runs/r15_layout.png), the 157.29 MHz grade's layout of release 1.5 in [runs/r14_fast_layout.png](runs/r14_fast_layout.png), revision A's layout of release 1.4 in [runs/r13_layout.png](runs/r13_layout.png), the clock gates of release 1.4 with the registers behind each in [runs/r13_gates.png](runs/r13_gates.png), the spare groups of release 1.2 with their 150 um reach in [runs/r11_spares.png](runs/r11_spares.png), and the nets that release 1.3's metal-only change made in [runs/r12_change.png](runs/r12_change.png).

The reference manual is in [doc/](doc/index.rst): the specification with its floorplan, clocking and power plan, the interface (every port, packet and register), the search arithmetic, integration notes, verification and the design review table. Runs that decided something are recorded in [runs/](runs/runs.rst).

## Status

Release 1.7 is commit 2228af8. It mends a fault of the DSP link that broke a rule of Interface, Reset in every configuration: a table entry whose last word was taken on the edge just before `rst_n` fell was lost, although the DSP had seen the word taken. The edge that takes an entry's last word now records the entry in a register on the table reset, so the entry is written within three edges of `rst_n` falling. The RTL was mended once, and revision A, revision B (the same ECO on A) and the 157.29 MHz grade were laid out again with release 1.6's flow, constraints and limits. All three give SIGNOFF PASS with `--release` from a clean checkout of 2228af8 (run r16.4) and in their record runs (r16.3). Outside reset the entry loads on the same edge as before, so drift counts, ports, registers, packets, outline, pins and SRAM places are release 1.6's. The mend and its runs are in [runs/r16_dsp_link_cut.rst](runs/r16_dsp_link_cut.rst), and the release note with the figures beside release 1.6's is in [doc/release.rst](doc/release.rst).

Release 1.6 (commit fa8e0bf, run r15), release 1.5 (a2012d3, r14), release 1.4 (7b08102, r13), release 1.3 (27cf88a, r12), release 1.2 (89b1d79, r11), release 1.1 (c2b2b3a, r10) and release 1.0 (ed4d445, r06) keep their figures in the release note. The metal-only change flow (`make change`, with `eco/finger_limit` and the spare-cell ECO scripts `eco/spare_*.tcl` and `eco/derive_patch.py`) runs on release 1.4's routed databases, built from commit 7b08102 (`make rebuild-release RELEASE=1.4 COMMIT=7b08102`, 6 of 6 sums matched in run r14.10); it stays in the tree, outside the build and CI, and was not tried on the layouts of release 1.5, 1.6 or 1.7.

Every figure below is release 1.7's, from the release run r16.4 at 2228af8, whose layouts equal those of the record runs r16.3 byte for byte, unless a row names another run.

| target (specification) | revision A, 117.96 MHz | revision B, 117.96 MHz | 157.29 MHz grade of A | check |
|---|---|---|---|---|
| workload power: A and B at most 15.0 mW (release 1.4's bar), the grade at most 18.4 mW | 12.628 mW (1.6: 12.645): clock 4.63, registers 6.58, logic 1.31, SRAMs 0.11 | 12.628 mW | 17.129 mW (1.6: 16.944): clock 6.31, registers 8.80, logic 1.87, SRAMs 0.14 | sign-off power and goal |
| capture and search windows: A and B at most release 1.3's (13.962 and 83.196 mW), the grade's reported | 7.652 and 77.102 mW (r16.3) | 7.651 and 77.105 mW (r16.3) | 10.406 and 104.14 mW (r16.3) | `make power-windows` |
| clock 8.477 ns (A, B) or 6.357 ns (grade); setup at the slow corner with 5% OCV and 0.25 ns uncertainty | +0.449 ns (1.6: +0.141), the peak list's read into the drift estimator | +0.416 ns, the same path | +0.038 ns (1.6: +0.106), a correlator lane sum | sign-off |
| hold at every corner, 0.05 ns uncertainty | +0.060 ns (fast), a scan input | +0.060 ns | +0.096 ns (fast), a scan input | sign-off |
| port budgets: DSP link A 3.4 ns, B 4.4 and 4.2 ns, grade 2.55 ns; sample bus and fingers 3.8 ns, grade 2.85 ns | DSP +1.489 in, +3.345 out | DSP +0.488 in, +2.545 out | DSP +0.723 in, +1.933 out; sample bus +1.139 in, +1.618 out; fingers +1.064 | sign-off, `make paths`, `make paths-revb`, `make paths-fast` |
| ECO of revision B: at most 1,500 cells touched, no clock-network cell changed, clock within 15 ps of A | \- | 97 moved (port buffers), 0 added, removed or resized; 0 of 1,462 clock cells and 0 of 1,463 clock nets changed; largest difference +8.3 ps | \- | sign-off goals, `make eco-check-signoff` |
| drift correction within 22,000 cycles of capture end | largest 16,733 cycles | same RTL | 16,733 cycles | bench, sign-off goals |
| about 32,000 standard cells | 35,358 logic cells (sign-off count), 36,436 after synthesis | same | 36,374 and 37,024 | sign-off |
| routed cell area: A and B at most 877,100 um2, the grade at most 935,700 um2 | 861,793 um2, 53.47% | 861,793 um2 | 880,830 um2, 54.07% | sign-off, `make measure-fast` |
| outline 2:1, 2,546 x 1,273 um; locked die area 3,209,000 to 3,273,000 um2 | 3,241,058 um2 (2.000) | same | same | sign-off goals |
| pins of release 1.4 (release 1.3's tables, which release 1.4's LEF equals) | 351 of 351 | 351 of 351 | 351 of 351 of revision A's | `make handoff-a`, `handoff-b`, `handoff-fast` (`scripts/lef_pins.py`) |
| SRAM clock lead | 0.67 to 0.74 ns | 0.67 to 0.74 ns | 512-word macros 1.29 to 1.34 ns, the others 0.62 to 0.65 ns | `make measure`, `make measure-fast` |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met | met | met | sign-off |
| static IR drop at most 3% per rail | 0.046% (0.55 mV) | 0.046% | 0.075% (0.90 mV) | sign-off |
| DRC (kit's main rules), LVS, antennas | 0 markers, clean, 0 violations | same | same | sign-off |
| kit's full DRC deck; kit's antenna deck; strict antenna deck | not run on release 1.7's layouts | not run (1.5's layout: 0 errors of the maximum rule set, 0 antenna markers, r14.9) | not run (1.5's layout: the same, r14.9) | `make drc-full*`, `antenna-deck-*`, `antenna-strict-*` |
| 90% of lines and branches covered | 99.34% of lines, 98.42% of branches | same RTL | 99.26%, 98.21% | sign-off |
| mutants: 85% of 30, 70% of 20 in control logic | 93.3% and 100% (survivors 11, 23; 101 set aside by the command's rule and redrawn) | same RTL | 93.3% and 95% (11, 23, 105) | sign-off |
| routed netlist equal to the RTL | equiv and rtl passed; routed = stitched = RTL | same | same | sign-off, `make equivalence-final`, `-revb`, `-fast` |
| 8 scan chains, flushed on the netlist | 955 or 956 flops each, no mismatch | same | 957 or 958 flops each, no mismatch | `make scan-check-a`, `-b`, `-fast` |
| no control output unknown after reset | met | met | met | `make reset-check-a`, `-b`, `-fast` |
| spare plan: 78 groups, kinds, counts, 150 um reach | 1,092 spares, every logic cell within 150 um | same | same | `make spares`, `-revb`, `-fast` |
| each clock gate's enabled edges in the workload equal to the specification's figures | 37 of 37 | same RTL | 37 of 37 (grade's RTL with `TRAMMEL_FAST_GRADE`, r16.3) | `make gate-activity` |
| DSP link rules through the ports (the mends of releases 1.6 and 1.7); table memories' inputs from registers that `rst_n` cannot move inside a cycle | 199 of 199 checks; 28 pins | same RTL | same RTL | `make dsp-link-faults`, `make table-ports` |
| hand-off views checked | 0 failed of 76 | 0 failed of 76 | 0 failed of 76 | `make handoff-a`, `-b`, `-fast` (run r16.5) |

## What is closed and what is open

Closed in release 1.7:

- A table entry whose last word is taken on the edge just before `rst_n` falls is written, while idle and when held during a search, mended in the RTL once and tested through the ports beside the locked testbench: eight cases in `make dsp-link-faults` (199 checks), six of which fail on release 1.6's RTL, with `tests/dsp_link_faults/before_cut.patch` in its bad-input test (47 of 47).
- Revision A, revision B and the 157.29 MHz grade laid out again and signed off: SIGNOFF PASS with `--release` on all three (run r16.4), every bar of release 1.6 met, revision B within the ECO bars.
- The release's layout sums (`runs/release_sums/1.7.sha256`, all three configurations, from the release checkout) and its hand-off views, checked for all three (run r16.5).

Open:

- The metal-only change flow is not part of this release (above).
- The kit's full DRC deck and antenna deck did not run on release 1.7's layouts. The block carries no metal or active fill, so the kit's density rules fail on it, which is left to the top (Integration, Fill and density).
- The locked testbench runs the grade at `CLOCK_RATE` = 0 only (96 cycles a chip), so sign-off's coverage and mutants do not reach the 128-cycle branch; `make clock-rate` tests it outside sign-off. The bench drives the sample bus by cycles, so at 6.357 ns the workload runs a third faster than real time, and its power is an upper bound for a real capture (Specification, The 157.29 MHz grade, Power).
- The locked planned size (`cells = 64000`) differs from the requirements' 32,000 cells (listed in `signoff/pending`), and the design is 10% (the grade 14%) above the requirements' estimate.
- The hand-off abstract carries no partial metal areas, and the spare flops stay on the free clock.
- The weaknesses listed in Verification, Known weaknesses stand.

## Building and testing

The project needs the installed `signoff` command for sign-off: only its verdict SIGNOFF PASS counts as signed off, and it is not wrapped or copied here. Synthesis, place and route, equivalence and four-state simulation run through the tools named in [tools/](tools/README.rst), which also gives their versions and which tool runs each step. The open tools used are Verilator, OpenROAD (pictures), KLayout with the kit's DRC runner, and Yosys with sby and Yices (the survivor proofs), and the PDK is IHP SG13G2 under `$PDK_ROOT`.

The test command is `make ci` (run by `.ci/run` on a clean checkout). It runs the sign-off command's function checks (lock, design, bench of ten runs, mutants, coverage) and the 157.29 MHz grade's design description and bench at 6.357 ns, the flow through the spare cells and scan stitching with the floorplan check and its bad-input test, equivalence of the stitched netlist against the RTL, the early sign-off run on the stitched layout, the scan shift check and the four-state reset check, the bench runs in the simulator with the RTL's assertions checked (the SRAM read registers' among them), the proofs of the changed units against release 1.0 and of the gated units against release 1.3, the proofs behind two surviving mutants (the solver's k-induction), the mutants of the finger limit's lines, the register write on the edge at which a search starts, the clock gates' activity in the workload against the specification's figures, the grade's `CLOCK_RATE` benches, the check that every configuration named in `runs/signoff.csv` exists, the table memories' input check on the RTL, the DSP link's fault cases through the ports, and the bad-input tests of the equivalence, survivor, DRC summary, same-edge, SRAM read gate, power breakdown, gate activity, clock rate, strict antenna, table input and DSP link fault checks; it ends with a line counting passed and failed steps. It ended `30 passed, 0 failed` in 16 min 5 s at 4 threads on a clean clone of 8d996e6 with an empty HOME, beside the release run (run r16.5); the commits after 8d996e6 change records and documents only. `.ci/run` also checks that the commands it needs are installed (Verilator, the sign-off command, KLayout, OpenROAD, Yosys, sby, Yices, patch). `make signoff` builds the three configurations from a clean checkout (revision A, the ECO of revision B, and the 157.29 MHz grade), runs the whole sign-off on the three side by side (72 minutes in run r16.4, with the layouts at 8 threads; `SIGNOFF_FLAGS=--release` applies the release bars) and the project's own checks on every layout, and ends with a line counting passed and failed steps. A step passes on SIGNOFF OPEN too, since the sign-off command exits 0 when all that fails is on the pending list.

Other targets: `make layout` (flow to the final DEF, netlist and GDS), `make layout-revb` (the ECO of revision B on that database), `make layout-fast` (the 157.29 MHz grade in `build/fast`, with `make place-fast`, `make pictures-fast`, `make measure-fast`, `make spares-fast`, `make paths-fast`, `make equivalence-fast`, `make scan-check-fast`, `make reset-check-fast`, `make handoff-fast`, `make drc-full-fast`, `make antenna-deck-fast`, `make antenna-strict-fast`, `make sram-lead-fast` (the SRAM leads at the fast corner on sign-off's parasitics) and `make signoff-fast`), `make analysis-fast` (release 1.4's settings at the grade's clock, with the worst paths by class and unit, run r14.1), `make gate-activity` and `make clock-rate` (with their bad-input tests), `make antenna-strict` and `make antenna-strict-revb` (the kit's antenna deck made strict at run time), `make records-check`, `make change CHANGE=name` (a metal-only change on release 1.4's routed databases, not tried on release 1.5's bases: the RTL patch `eco/name/rtl.patch`, its synthesis and the spliced reference netlist, and the change on both revisions; `make change-rtl`, `make change-synth`, `make change-revA`, `make change-revB` for parts, and `make spares-change-a`, `make spares-change-b`, `make base-xor-a`, `make base-xor-b`, `make clock-change-a`, `make clock-change-b`, `make eco-check-change`, `make change-picture`, `make handoff-fa`, `make handoff-fb` for its checks and views), `make handoff`, `make handoff-a`, `make handoff-b` (the hand-off views of both revisions or of one, checked at each configuration's clock and budgets, with the pins against release 1.3's; `make test-handoff-check` feeds the checks broken views of A, B and the grade), `make power-breakdown` (power by unit, clock branch and register activity from a sign-off run), `make power-windows` (the capture and search windows of both revisions against release 1.3's, and of the grade), `make gate-picture` (the clock gates and their registers over the layout), `make measure` and `make measure-revb` (utilization, clock skew, SRAM clock lead, revision B's DSP paths), `make eco-check` (instances touched, clock network and clock arrivals of the ECO), `make spares` and `make spares-revb` (the spare cells against the plan, and the list of spares that a metal-only change uses), `make spare-picture` (the map of the spare groups), `make rebuild-release RELEASE=1.4 COMMIT=7b08102` (a release's layouts rebuilt from its commit and compared with its recorded sums, with `RELEASE_TARGETS="layout layout-revb layout-fast"` from release 1.5; `make release-sums` and `make release-sums-change` record them), `make paths` and `make paths-revb` (worst setup and hold path by class on the sign-off parasitics), `make equivalence-revb`, `make drc-full`, `make drc-full-revb`, `make antenna-deck`, `make antenna-deck-revb` (the kit's full DRC deck and its antenna deck on a final GDS, about two hours and 20 minutes each, judged by `scripts/drc_summary.py` against the listed rules), `make test-measure` (the measurement scripts on broken inputs; every test runs and the last line counts them), `make place`, `make timing-revb` (placed timing against revision B's DSP budgets), `make synth-units` (cell counts by unit), `scripts/run_bench.sh` and `scripts/run_lanes.sh` (bench runs at 16, 14 and 20 lanes), `python3 model/gen_cases.py` (regenerates tests/cases). `build/` holds every generated file and may be a link to a cache folder.
