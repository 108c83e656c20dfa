# TRAMMEL-SRCH

TRAMMEL-SRCH is the idle-mode quick-paging wake searcher of a cdma2000 handset modem. On each slot wake it stores a 2,048-chip snapshot of antenna 0 from the receive sample bus, searches up to 32 pilots at 64 half-chip positions and three frequency bins, and hands the sleep controller a timing and frequency correction, the paging demodulator up to four finger assignments (at most `FINGER_LIMIT` of them), and the DSP a search report. It is one flat block in IHP SG13G2 (top `trammel_srch`) on one clock of 117.96 MHz (8.477 ns), with 16 correlator lanes, about 36,800 standard cells, 37 clock gates, 78 groups of spare cells and 10 single-port SRAMs. It also carries the sample bus from its west edge to its east edge (to its south edge in revision B) through two register stages.

![routed layout of revision A, release 1.4 (run r13)](runs/r13_layout.png)

The clock gates of release 1.4 with the registers behind each are drawn in [runs/r13_gates.png](runs/r13_gates.png), the spare groups of release 1.2 with their 150 um reach in [runs/r11_spares.png](runs/r11_spares.png), and the nets that release 1.3's metal-only change made in [runs/r12_change.png](runs/r12_change.png).

The reference manual is in [doc/](doc/index.rst): the specification with its floorplan, clocking and power plan, the interface (every port, packet and register), the search arithmetic, integration notes, verification and the design review table. Runs that decided something are recorded in [runs/](runs/runs.rst).

## Status

Release 1.4 is commit 7b08102, a new stepping of all layers of both revisions. `FINGER_LIMIT`, which release 1.3 added by a metal-only change, is now in the RTL, and 29 register banks that held at most of their edges are behind clock gates on their load enables (Specification, Power plan). Workload power fell from 18.86 to 12.56 mW on each revision, 33% lower, against the target of 15.0 mW, and neither the capture nor the search window of the workload rose. Function, clock, outline, pins, spare plan and sign-off limits are release 1.3's. The tree signs off two configurations, `signoff/trammel_srch.toml` and `signoff/trammel_srch_revb.toml`, each with a power goal of 15.0 mW: SIGNOFF PASS on both in the record runs (run r13.4) and with `--release` from a clean checkout of 7b08102 (run r13.6). How the power was found and recovered, step by step, is in [runs/r13_release14.rst](runs/r13_release14.rst); the release note, with the figures beside release 1.3's, is in [doc/release.rst](doc/release.rst).

Release 1.3 (commit 27cf88a, run r12), release 1.2 (89b1d79, r11), release 1.1 (c2b2b3a, r10) and release 1.0 (ed4d445, r06) keep their figures in the release note. Release 1.3's change configurations need release 1.2's base layouts, so they are rebuilt from their own commit (`make rebuild-release RELEASE=1.3 COMMIT=27cf88a RELEASE_TARGETS="layout layout-revb change"`, all twelve sums matched in run r13.1).

Every figure below is release 1.4's, from the record runs of r13.4 (commit e7e663a, whose revision A layout is 7b08102's) and the release run r13.6 at 7b08102, unless a row names another run.

| target (specification) | revision A | revision B | check |
|---|---|---|---|
| workload power at most 15.0 mW (release 1.3: 18.86 mW) | 12.557 mW: clock 4.63, registers 6.54, logic 1.28, SRAMs 0.11 | 12.556 mW (r13.6) | sign-off power and goal |
| neither window above release 1.3's (capture 13.962 and 13.959 mW, search 83.196 and 83.194 mW) | capture 7.564 mW, search 77.207 mW (r13.4) | capture 7.562 mW, search 77.206 mW (r13.8) | `make power-windows` |
| clock 8.477 ns, setup at the slow corner with 5% OCV and 0.25 ns uncertainty | +0.035 ns (func; 1.3: +0.147), on `slp_corr_ack` to its synchronizer (3.0 ns max delay); +16.3 ns (shift, reset recovery) | +0.031 ns (func; 1.3: +0.220; r13.6) | sign-off |
| hold at every corner, 0.05 ns uncertainty | +0.084 ns (fast, func) | +0.084 ns (fast, func) | sign-off |
| DSP budgets: A 3.4 ns in and out, B 4.4 ns in and 4.2 ns out | +1.310 ns (inputs), +3.270 ns (outputs) setup | +0.301 ns (inputs at 4.4 ns), +2.470 ns (outputs at 4.2 ns; r13.6) | sign-off, `make paths`, `make paths-revb` |
| ECO of revision B: at most 1,500 cells touched, no clock-network cell changed, clock within 15 ps of A | \- | 97 moved (port buffers), 0 added, removed or resized; 0 of 1,498 clock cells and 0 of 1,499 clock nets changed; largest clock difference +5.4 ps (r13.6) | sign-off goals (`eco_cells_touched` 97), `make eco-check-signoff` |
| drift correction within 22,000 cycles of capture end | largest 16,732 cycles, every run as in release 1.3 | same RTL | bench, sign-off goals |
| about 32,000 standard cells | 35,711 logic cells (sign-off count), 36,779 after synthesis: 12% over 32,000 | same | sign-off |
| routed cell area at most 877,100 um2 (release 1.3 plus 1%) | 866,389 um2, 53.62% utilization | 866,389 um2 | sign-off |
| outline 2:1, long side east-west; locked die area 3,209,000 to 3,273,000 um2 | 2,546 x 1,273 um = 3,241,058 um2 (2.000) | same outline | sign-off goals |
| pins of release 1.3 | 351 of 351 pin shapes of release 1.3's LEF | 351 of 351 | `make handoff` (`scripts/lef_pins.py`) |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met | met | sign-off |
| static IR drop at most 3% per rail | 0.033% (0.40 mV) | 0.033% | sign-off |
| DRC (kit's main rules), LVS, antennas | 0 markers, clean, 0 violations | 0 markers, clean, 0 violations | sign-off |
| kit's full DRC deck with extra and density rules; kit's antenna deck | 0 errors of the maximum rule set, density (no fill) and the SRAMs' pin shapes listed; antenna deck 0 markers (r13.7) | not run | `make drc-full`, `make antenna-deck` |
| 90% of lines and branches covered | 99.3% of lines, 98.6% of branches | same RTL | sign-off |
| mutants: 85% of 30, 70% of 20 in control logic | 93.3% and 95% (survivors 11, 23 and 101) | same RTL | sign-off |
| routed netlist equal to the RTL | equiv and rtl passed; routed = stitched, stitched = RTL | the same | sign-off, `make equivalence-final`, `make equivalence-revb` |
| gated units equal to release 1.3's | PN generator, search controller, DSP link, capture unit proved | same RTL | `make equivalence-units` |
| 8 scan chains, flushed on the netlist | 953 or 954 flops each, no mismatch | same | `make scan-check-a`, `make scan-check-b` |
| no control output unknown after reset | met | met | `make reset-check-a`, `make reset-check-b` |
| spare plan: 78 groups, kinds, counts, 150 um reach | 1,092 spares, every logic cell within 150 um | same | `make spares`, `make spares-revb` |

## What is closed and what is open

Closed in release 1.4: the power target (12.56 mW on each revision, at most 15.0 mW) with both windows below release 1.3's, SIGNOFF PASS on both revisions with `--release` from one clean checkout, revision B within the ECO bars (97 cells moved, no clock cell or net changed, clocks within +5.4 ps of A), the gated units proved against release 1.3, the SRAM read registers checked by assertion, the register write on the edge at which a search starts tested outside the locked testbench (`make finger-limit-edge`), the hand-off views of both revisions built and checked in the release checkout (0 failed each, every pin as in release 1.3's LEF), the kit's full DRC deck and antenna deck on revision A (no error of the maximum rule set but the listed density and SRAM pin shapes, 0 antenna markers), the release's layout sums recorded (`runs/release_sums/1.4.sha256`, 6 of 6 matched by `make rebuild-release RELEASE=1.4 COMMIT=7b08102`, run r13.8), and release 1.3 rebuilt from its commit.

Open:

- Revision A's setup margin at the slow corner is +0.035 ns (1.3: +0.147), on the sleep controller's asynchronous inputs, whose 3.0 ns paths to their synchronizers carry a hold delay cell.
- Mutant 11 (the correlator lane sums' gate enable held high) survives, and its reason was not analysed. Mutants 23 and 101 are release 1.3's survivors 22 and 101; mutant 101's reason is not proved.
- The metal-only change flow was not tried on release 1.4's base, and the spare flops stay on the free clock (0.40 mW).
- A gate held open by a fault changes power alone, so no function test sees it, and no cover counts the cases of design review E3 (Verification, Known weaknesses).
- The kit's full DRC deck and antenna deck ran on revision A only; the stricter antenna deck was not run. The block carries no metal or active fill, so the kit's density rules fail on it, which is left to the top (Integration, Fill and density).
- The locked planned size (`cells = 64000`) differs from the requirements' 32,000 cells (listed in `signoff/pending`), and the design is 12% above the requirements' estimate.
- The hand-off abstract carries no partial metal areas.

## Building and testing

The project needs the installed `signoff` command for sign-off: only its verdict SIGNOFF PASS counts as signed off, and it is not wrapped or copied here. Synthesis, place and route, equivalence and four-state simulation run through the tools named in [tools/](tools/README.rst), which also gives their versions and which tool runs each step. The open tools used are Verilator, OpenROAD (pictures), KLayout with the kit's DRC runner, and Yosys with sby and Yices (the survivor proofs), and the PDK is IHP SG13G2 under `$PDK_ROOT`.

The test command is `make ci` (run by `.ci/run` on a clean checkout). It runs the sign-off command's function checks (lock, design, bench of ten runs, mutants, coverage), the flow through the spare cells and scan stitching with the floorplan check and its bad-input test, equivalence of the stitched netlist against the RTL, the early sign-off run on the stitched layout, the scan shift check and the four-state reset check, the bench runs in the simulator with the RTL's assertions checked (the SRAM read registers' among them), the proofs of the changed units against release 1.0 and of the gated units against release 1.3, the proofs behind two surviving mutants (the solver's k-induction), the mutants of the finger limit's lines, the register write on the edge at which a search starts, and the bad-input tests of the equivalence, survivor, DRC summary, same-edge, SRAM read gate and power breakdown checks; it ends with a line counting passed and failed steps. It ended `19 passed, 0 failed` in 11 min 47 s at 4 threads on a clean clone of 1897ae3 with an empty HOME (run r13.8); the commits after 1897ae3 change records and documents only. `.ci/run` also checks that the commands it needs are installed (Verilator, the sign-off command, KLayout, OpenROAD, Yosys, sby, Yices, patch). `make signoff` builds both revisions from a clean checkout (revision A, then the ECO), runs the whole sign-off on both configurations side by side (about 40 minutes at 14 cores; `SIGNOFF_FLAGS=--release` applies the release bars) and the project's own checks on both layouts, and ends with a line counting passed and failed steps. A step passes on SIGNOFF OPEN too, since the sign-off command exits 0 when all that fails is on the pending list.

Other targets: `make layout` (flow to the final DEF, netlist and GDS), `make layout-revb` (the ECO of revision B on that database), `make change CHANGE=name` (a metal-only change on release 1.4's routed databases: the RTL patch `eco/name/rtl.patch`, its synthesis and the spliced reference netlist, and the change on both revisions; `make change-rtl`, `make change-synth`, `make change-revA`, `make change-revB` for parts, and `make spares-change-a`, `make spares-change-b`, `make base-xor-a`, `make base-xor-b`, `make clock-change-a`, `make clock-change-b`, `make eco-check-change`, `make change-picture`, `make handoff-fa`, `make handoff-fb` for its checks and views), `make handoff`, `make handoff-a`, `make handoff-b` (the hand-off views of both revisions or of one, checked, with the pins against release 1.3's; `make test-handoff-check` feeds the checks broken views), `make power-breakdown` (power by unit, clock branch and register activity from a sign-off run), `make power-windows` (the capture and search windows of both revisions against release 1.3's), `make gate-picture` (the clock gates and their registers over the layout), `make measure` and `make measure-revb` (utilization, clock skew, SRAM clock lead, revision B's DSP paths), `make eco-check` (instances touched, clock network and clock arrivals of the ECO), `make spares` and `make spares-revb` (the spare cells against the plan, and the list of spares that a metal-only change uses), `make spare-picture` (the map of the spare groups), `make rebuild-release RELEASE=1.4 COMMIT=7b08102` (a release's layouts rebuilt from its commit and compared with its recorded sums; `make release-sums` and `make release-sums-change` record them), `make paths` and `make paths-revb` (worst setup and hold path by class on the sign-off parasitics), `make equivalence-revb`, `make drc-full`, `make drc-full-revb`, `make antenna-deck`, `make antenna-deck-revb` (the kit's full DRC deck and its antenna deck on a final GDS, about two hours and 20 minutes each, judged by `scripts/drc_summary.py` against the listed rules), `make test-measure` (the measurement scripts on broken inputs; every test runs and the last line counts them), `make place`, `make timing-revb` (placed timing against revision B's DSP budgets), `make synth-units` (cell counts by unit), `scripts/run_bench.sh` and `scripts/run_lanes.sh` (bench runs at 16, 14 and 20 lanes), `python3 model/gen_cases.py` (regenerates tests/cases). `build/` holds every generated file and may be a link to a cache folder.
