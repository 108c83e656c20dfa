# TRAMMEL-SRCH

TRAMMEL-SRCH is the idle-mode quick-paging wake searcher of a cdma2000 handset modem. On each slot wake it stores a 2,048-chip snapshot of antenna 0 from the receive sample bus, searches up to 32 pilots at 64 half-chip positions and three frequency bins, and hands the sleep controller a timing and frequency correction, the paging demodulator up to four finger assignments (at most `FINGER_LIMIT` of them), and the DSP a search report. It is one flat block in IHP SG13G2 (top `trammel_srch`) on one clock of 117.96 MHz (8.477 ns), or of 157.29 MHz (6.357 ns) in a speed grade of revision A, with 16 correlator lanes, about 36,800 standard cells, 37 clock gates, 78 groups of spare cells and 10 single-port SRAMs. It also carries the sample bus from its west edge to its east edge (to its south edge in revision B) through two register stages.

![routed layout of the 157.29 MHz grade of revision A, release 1.5 (run r14.8)](runs/r14_fast_layout.png)

Revision A's layout of release 1.4 is drawn in [runs/r13_layout.png](runs/r13_layout.png), the clock gates of release 1.4 with the registers behind each in [runs/r13_gates.png](runs/r13_gates.png), the spare groups of release 1.2 with their 150 um reach in [runs/r11_spares.png](runs/r11_spares.png), and the nets that release 1.3's metal-only change made in [runs/r12_change.png](runs/r12_change.png).

The reference manual is in [doc/](doc/index.rst): the specification with its floorplan, clocking and power plan, the interface (every port, packet and register), the search arithmetic, integration notes, verification and the design review table. Runs that decided something are recorded in [runs/](runs/runs.rst).

## Status

Release 1.5 is commit a2012d3. It adds the 157.29 MHz grade of revision A (`signoff/trammel_srch_fast.toml`, built by `make layout-fast`), which closes at 157.2864 MHz (6.357 ns, 128 times the chip rate) with revision A's outline, pins and SRAM places, beside release 1.4's two 117.96 MHz configurations (`signoff/trammel_srch.toml` and `signoff/trammel_srch_revb.toml`). The grade is the same RTL with the define `TRAMMEL_FAST_GRADE`, which adds the register `CLOCK_RATE` (96 or 128 cycles a chip in the drift correction); without it the RTL gives release 1.4's netlist byte for byte. No pipeline stage was needed: the 512-word SRAMs, whose read is longer than the period, are clocked 1.31 to 1.35 ns ahead of the registers on a branch of their own, and the routed layout is repaired in place (Specification, The 157.29 MHz grade). The sleep-controller inputs' 3.0 ns bound now counts from the port in every configuration, which moved both 117.96 MHz layouts, so they are re-closed at this commit to every bar of release 1.4. All three give SIGNOFF PASS with `--release` from a clean checkout of a2012d3 (run r14.8) and in their record runs (r14.6). How the grade was closed, run by run, is in [runs/r14_release15.rst](runs/r14_release15.rst); the release note, with the figures beside release 1.4's, is in [doc/release.rst](doc/release.rst). The metal-only change flow (`make change`) was not tried on release 1.5's bases and is not part of this release.

Release 1.4 (commit 7b08102, run r13), release 1.3 (27cf88a, r12), release 1.2 (89b1d79, r11), release 1.1 (c2b2b3a, r10) and release 1.0 (ed4d445, r06) keep their figures in the release note. Release 1.4's layouts are rebuilt from their own commit (`make rebuild-release RELEASE=1.4 COMMIT=7b08102`, 6 of 6 sums matched in run r14.10), and release 1.3's change configurations from 27cf88a (`RELEASE_TARGETS="layout layout-revb change"`, all twelve sums matched in run r13.1).

Every figure below is release 1.5's, from the release run r14.8 at a2012d3, whose figures equal those of the record runs r14.6, unless a row names another run.

| target (specification) | revision A, 117.96 MHz | revision B, 117.96 MHz | 157.29 MHz grade of A | check |
|---|---|---|---|---|
| workload power: A and B at most 15.0 mW (release 1.4's bar), the grade at most 18.4 mW | 12.540 mW (1.4: 12.557): clock 4.62, registers 6.54, logic 1.28, SRAMs 0.11 | 12.540 mW | 17.202 mW: clock 6.41, registers 8.78, logic 1.88, SRAMs 0.14 | sign-off power and goal |
| capture and search windows: A and B at most release 1.3's (13.962 and 83.196 mW), the grade's reported | 7.476 and 78.015 mW (r14.6) | 7.476 and 78.016 mW (r14.6) | 10.406 and 105.06 mW (r14.6) | `make power-windows` |
| clock 8.477 ns (A, B) or 6.357 ns (grade); setup at the slow corner with 5% OCV and 0.25 ns uncertainty | +0.829 ns (1.4: +0.035), SRAM write into `u_energy0` | +0.503 ns (1.4: +0.031), DSP input at 4.4 ns | +0.176 ns, PN generator to lane 12's sum | sign-off |
| hold at every corner, 0.05 ns uncertainty | +0.058 ns (fast), SRAM write data | +0.058 ns | +0.098 ns (fast), a scan input | sign-off |
| port budgets: DSP link A 3.4 ns, B 4.4 and 4.2 ns, grade 2.55 ns; sample bus and fingers 3.8 ns, grade 2.85 ns | DSP +1.500 in, +3.379 out | DSP +0.503 in, +2.579 out | DSP +0.685 in, +1.951 out; sample bus +1.390 in, +1.476 out; fingers +0.992 | sign-off, `make paths`, `make paths-revb`, `make paths-fast` |
| ECO of revision B: at most 1,500 cells touched, no clock-network cell changed, clock within 15 ps of A | \- | 97 moved (port buffers), 0 added, removed or resized; 0 of 1,422 clock cells and 0 of 1,423 clock nets changed; largest difference +9.7 ps | \- | sign-off goals, `make eco-check-signoff` |
| drift correction within 22,000 cycles of capture end | largest 16,732 cycles, as release 1.4 | same RTL | 16,732 cycles: no cycle added | bench, sign-off goals |
| about 32,000 standard cells | 35,711 logic cells (sign-off count), 36,779 after synthesis | same | 36,548 and 37,285 | sign-off |
| routed cell area: A and B at most 877,100 um2, the grade at most 935,700 um2 | 871,106 um2, 53.76% | 871,106 um2 | 883,150 um2, 54.15% | sign-off, `make measure-fast` |
| outline 2:1, 2,546 x 1,273 um; locked die area 3,209,000 to 3,273,000 um2 | 3,241,058 um2 (2.000) | same | same | sign-off goals |
| pins of release 1.4 (release 1.3's tables, which release 1.4's LEF equals) | 351 of 351 | 351 of 351 | 351 of 351 of revision A's | `make handoff-a`, `handoff-b`, `handoff-fast` (`scripts/lef_pins.py`) |
| SRAM clock lead | 0.68 to 0.74 ns | 0.68 to 0.74 ns | 512-word macros 1.31 to 1.35 ns, the others 0.63 to 0.68 ns | `make measure`, `make measure-fast` |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met | met | met | sign-off |
| static IR drop at most 3% per rail | 0.036% (0.43 mV) | 0.036% | 0.081% (0.97 mV) | sign-off |
| DRC (kit's main rules), LVS, antennas | 0 markers, clean, 0 violations | same | same | sign-off |
| kit's full DRC deck; kit's antenna deck; strict antenna deck | not run on this layout (1.4's layout: r13.7) | 0 errors of the maximum rule set (density without fill and the SRAMs' pin shapes listed); antenna deck 0 markers; strict 0 markers | the same (r14.9) | `make drc-full-revb`, `drc-full-fast`, `antenna-deck-*`, `antenna-strict-*` (run r14.9) |
| 90% of lines and branches covered | 99.33% of lines, 98.60% of branches | same RTL | 99.25%, 98.38% | sign-off |
| mutants: 85% of 30, 70% of 20 in control logic | 93.3% and 95% (survivors 11, 23, 101) | same RTL | 93.3% and 90% (11, 23, 101, 105) | sign-off |
| routed netlist equal to the RTL | equiv and rtl passed; routed = stitched = RTL | same | same | sign-off, `make equivalence-final`, `-revb`, `-fast` |
| 8 scan chains, flushed on the netlist | 953 or 954 flops each, no mismatch | same | 955 or 956 flops each, no mismatch | `make scan-check-a`, `-b`, `-fast` |
| no control output unknown after reset | met | met | met | `make reset-check-a`, `-b`, `-fast` |
| spare plan: 78 groups, kinds, counts, 150 um reach | 1,092 spares, every logic cell within 150 um | same | same | `make spares`, `-revb`, `-fast` |
| each clock gate's enabled edges in the workload equal to the specification's figures | 37 of 37 | same RTL | 37 of 37 (grade's RTL, 6.357 ns) | `make gate-activity` |
| hand-off views checked | 0 failed | 0 failed | 0 failed | `make handoff-a`, `-b`, `-fast` (run r14.10) |

## What is closed and what is open

Closed in release 1.5:

- The 157.29 MHz grade of revision A at 6.357 ns with revision A's outline, pins (351 of 351) and SRAM places: SIGNOFF PASS with `--release` (run r14.8), setup +0.176 ns and hold +0.098 ns, 17.202 mW against 18.4 mW, 883,150 um2 against 935,700 um2, no cycle added to a search or to the drift correction, its hand-off views and integration notes (Integration, The 157.29 MHz grade). Three attempts were made at the clock, one after another, and the third closed it: a second SRAM clock branch (r14.2), the sleep-controller inputs' bound from the port (r14.4) and a repair of the routed layout in place (r14.5).
- Both 117.96 MHz configurations re-closed at the release commit to every bar of release 1.4: SIGNOFF PASS with `--release`, 12.540 mW, neither window above release 1.3's, 871,106 um2, revision B within the ECO bars, pins, spares, scan and reset checks. Their setup margin rose from +0.035 to +0.829 ns (A) and from +0.031 to +0.503 ns (B), since the sleep inputs no longer carry hold delay cells.
- The open items of release 1.4's review: mutant 11 is answered by the gate activity check (`make gate-activity`, in CI, which fails on every gate's enable held high and on mutant 11's fault alone); mutant 101 is proved to change no output (`make prove-survivors`), as mutant 23 was; the grade's survivor 105 (`CLOCK_RATE` never written) is caught by `make clock-rate`; the sleep inputs' hold cells were asked for by shift's hold and removal checks, which now leave the asynchronous requests unchecked and hold `rst_n` by case analysis, and the 3.0 ns bound is derived in Specification, Sleep-controller inputs; the kit's full DRC, antenna and strict antenna decks ran on the grade's and revision B's GDS (run r14.9); the record rows of removed configurations moved to `runs/signoff_retired.csv`, with a check in CI.
- The release's layout sums (`runs/release_sums/1.5.sha256`, all three configurations), and release 1.4 rebuilt from 7b08102 (run r14.10).

Open:

- The metal-only change flow (`make change`) was not tried on release 1.5's bases and is not part of this release; its targets still take release 1.4's.
- The locked testbench runs the grade at `CLOCK_RATE` = 0 only (96 cycles a chip), so sign-off's coverage and mutants do not reach the 128-cycle branch; `make clock-rate` tests it outside sign-off. The bench drives the sample bus by cycles, so at 6.357 ns the workload runs a third faster than real time, and its power is an upper bound for a real capture (Specification, The 157.29 MHz grade, Power).
- The kit's full DRC deck and antenna deck did not run on revision A's layout of this release (they ran on release 1.4's, r13.7). The block carries no metal or active fill, so the kit's density rules fail on it, which is left to the top (Integration, Fill and density).
- The locked planned size (`cells = 64000`) differs from the requirements' 32,000 cells (listed in `signoff/pending`), and the design is 12% (the grade 14%) above the requirements' estimate.
- The hand-off abstract carries no partial metal areas, and the spare flops stay on the free clock (0.40 mW at 117.96 MHz, 0.53 mW in the grade).
- The weaknesses listed in Verification, Known weaknesses stand.

## Building and testing

The project needs the installed `signoff` command for sign-off: only its verdict SIGNOFF PASS counts as signed off, and it is not wrapped or copied here. Synthesis, place and route, equivalence and four-state simulation run through the tools named in [tools/](tools/README.rst), which also gives their versions and which tool runs each step. The open tools used are Verilator, OpenROAD (pictures), KLayout with the kit's DRC runner, and Yosys with sby and Yices (the survivor proofs), and the PDK is IHP SG13G2 under `$PDK_ROOT`.

The test command is `make ci` (run by `.ci/run` on a clean checkout). It runs the sign-off command's function checks (lock, design, bench of ten runs, mutants, coverage) and the 157.29 MHz grade's design description and bench at 6.357 ns, the flow through the spare cells and scan stitching with the floorplan check and its bad-input test, equivalence of the stitched netlist against the RTL, the early sign-off run on the stitched layout, the scan shift check and the four-state reset check, the bench runs in the simulator with the RTL's assertions checked (the SRAM read registers' among them), the proofs of the changed units against release 1.0 and of the gated units against release 1.3, the proofs behind two surviving mutants (the solver's k-induction), the mutants of the finger limit's lines, the register write on the edge at which a search starts, the clock gates' activity in the workload against the specification's figures, the grade's `CLOCK_RATE` benches, the check that every configuration named in `runs/signoff.csv` exists, and the bad-input tests of the equivalence, survivor, DRC summary, same-edge, SRAM read gate, power breakdown, gate activity, clock rate and strict antenna checks; it ends with a line counting passed and failed steps. It ended `26 passed, 0 failed` in 16 min 30 s at 4 threads on a clean clone of db47752 with an empty HOME, beside other runs (run r14.10); the commits after db47752 change records and documents only. `.ci/run` also checks that the commands it needs are installed (Verilator, the sign-off command, KLayout, OpenROAD, Yosys, sby, Yices, patch). `make signoff` builds the three configurations from a clean checkout (revision A, the ECO of revision B, and the 157.29 MHz grade), runs the whole sign-off on the three side by side (92 minutes in run r14.8, with the layouts at 8 threads; `SIGNOFF_FLAGS=--release` applies the release bars) and the project's own checks on every layout, and ends with a line counting passed and failed steps. A step passes on SIGNOFF OPEN too, since the sign-off command exits 0 when all that fails is on the pending list.

Other targets: `make layout` (flow to the final DEF, netlist and GDS), `make layout-revb` (the ECO of revision B on that database), `make layout-fast` (the 157.29 MHz grade in `build/fast`, with `make place-fast`, `make pictures-fast`, `make measure-fast`, `make spares-fast`, `make paths-fast`, `make equivalence-fast`, `make scan-check-fast`, `make reset-check-fast`, `make handoff-fast`, `make drc-full-fast`, `make antenna-deck-fast`, `make antenna-strict-fast`, `make sram-lead-fast` (the SRAM leads at the fast corner on sign-off's parasitics) and `make signoff-fast`), `make analysis-fast` (release 1.4's settings at the grade's clock, with the worst paths by class and unit, run r14.1), `make gate-activity` and `make clock-rate` (with their bad-input tests), `make antenna-strict` and `make antenna-strict-revb` (the kit's antenna deck made strict at run time), `make records-check`, `make change CHANGE=name` (a metal-only change on release 1.4's routed databases, not tried on release 1.5's bases: the RTL patch `eco/name/rtl.patch`, its synthesis and the spliced reference netlist, and the change on both revisions; `make change-rtl`, `make change-synth`, `make change-revA`, `make change-revB` for parts, and `make spares-change-a`, `make spares-change-b`, `make base-xor-a`, `make base-xor-b`, `make clock-change-a`, `make clock-change-b`, `make eco-check-change`, `make change-picture`, `make handoff-fa`, `make handoff-fb` for its checks and views), `make handoff`, `make handoff-a`, `make handoff-b` (the hand-off views of both revisions or of one, checked at each configuration's clock and budgets, with the pins against release 1.3's; `make test-handoff-check` feeds the checks broken views of A, B and the grade), `make power-breakdown` (power by unit, clock branch and register activity from a sign-off run), `make power-windows` (the capture and search windows of both revisions against release 1.3's, and of the grade), `make gate-picture` (the clock gates and their registers over the layout), `make measure` and `make measure-revb` (utilization, clock skew, SRAM clock lead, revision B's DSP paths), `make eco-check` (instances touched, clock network and clock arrivals of the ECO), `make spares` and `make spares-revb` (the spare cells against the plan, and the list of spares that a metal-only change uses), `make spare-picture` (the map of the spare groups), `make rebuild-release RELEASE=1.4 COMMIT=7b08102` (a release's layouts rebuilt from its commit and compared with its recorded sums, with `RELEASE_TARGETS="layout layout-revb layout-fast"` from release 1.5; `make release-sums` and `make release-sums-change` record them), `make paths` and `make paths-revb` (worst setup and hold path by class on the sign-off parasitics), `make equivalence-revb`, `make drc-full`, `make drc-full-revb`, `make antenna-deck`, `make antenna-deck-revb` (the kit's full DRC deck and its antenna deck on a final GDS, about two hours and 20 minutes each, judged by `scripts/drc_summary.py` against the listed rules), `make test-measure` (the measurement scripts on broken inputs; every test runs and the last line counts them), `make place`, `make timing-revb` (placed timing against revision B's DSP budgets), `make synth-units` (cell counts by unit), `scripts/run_bench.sh` and `scripts/run_lanes.sh` (bench runs at 16, 14 and 20 lanes), `python3 model/gen_cases.py` (regenerates tests/cases). `build/` holds every generated file and may be a link to a cache folder.
