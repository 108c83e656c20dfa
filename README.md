# TRAMMEL-SRCH

TRAMMEL-SRCH is the idle-mode quick-paging wake searcher of a cdma2000 handset modem. On each slot wake it stores a 2,048-chip snapshot of antenna 0 from the receive sample bus, searches up to 32 pilots at 64 half-chip positions and three frequency bins, and hands the sleep controller a timing and frequency correction, the paging demodulator up to four finger assignments, and the DSP a search report. It is one flat block in IHP SG13G2 (top `trammel_srch`) on one clock of 117.96 MHz (8.477 ns), with 16 correlator lanes, about 37,500 standard cells, 78 groups of spare cells (release 1.2) and 10 single-port SRAMs. It also carries the sample bus from its west edge to its east edge (to its south edge in revision B) through two register stages.

![routed layout of revision A, release 1.2 (run r11)](runs/r11_layout.png)

The spare groups of release 1.2, each with its 150 um reach, are marked in [runs/r11_spares.png](runs/r11_spares.png).

The reference manual is in [doc/](doc/index.rst): the specification with its floorplan and clocking, the interface (every port, packet and register), the search arithmetic, integration notes, verification and the design review table. Runs that decided something are recorded in [runs/](runs/runs.rst).

## Status

Release 1.2 is commit 89b1d79, signed off from a clean checkout of that commit with **SIGNOFF PASS** on both revisions, also with `--release` (run r11): `signoff/trammel_srch.toml` (revision A, 30 checks passed) and `signoff/trammel_srch_revb.toml` (revision B, the ECO, 31 checks passed). `make signoff` there ended `15 passed, 0 failed`. Release 1.2 adds 78 groups of spare cells to the base layers (one scan flop with a reset and ten logic gates of eight kinds in each), spread over the whole core so that a functional fix can later be made in the metal layers alone. The RTL, the testbench, the constraints, the port budgets and the outline are those of release 1.1. The release note, with the figures by mode, corner, path class and group beside release 1.1's, is in [doc/release.rst](doc/release.rst).

Release 1.1 (commit c2b2b3a, run r10) and release 1.0 (commit ed4d445, run r06) keep their figures in the release note. Release 1.0's `signoff lock` fails against today's locked limits on the die-area goal, which names release 1.1's outline (run r10.4).

Every figure below comes from run r11 at commit 89b1d79 unless a row names another run.

| target (specification) | revision A | revision B | check |
|---|---|---|---|
| clock 8.477 ns, setup at the slow corner with 5% OCV and 0.25 ns uncertainty | +0.223 ns (func), +16.6 ns (shift, reset recovery) | +0.221 ns (func), +16.6 ns (shift) | sign-off |
| hold at every corner, 0.05 ns uncertainty | +0.073 ns (fast, func) | +0.073 ns (fast, func) | sign-off |
| worst register-to-register and SRAM read paths | +1.015 ns, +1.530 ns setup; +0.096 ns hold | +1.015 ns, +1.530 ns setup; +0.096 ns hold | `make paths`, `make paths-revb` |
| DSP budgets: A 3.4 ns in and out, B 4.4 ns in and 4.2 ns out | +1.499 ns (inputs), +3.304 ns (outputs) setup; +0.182 ns hold | +0.498 ns (inputs), +2.501 ns (outputs) setup; +0.183 ns hold | sign-off, `make paths` |
| ECO: at most 1,500 standard cells added, resized or moved | \- | 97 moved (port buffers), 0 added, removed or resized; fill 62 removed, 193 added (not counted) | sign-off frozen and goals, `make eco-check` |
| ECO: no clock-network cell changed | \- | 0 of 1,297 cells, 0 of 1,298 clock nets rerouted | `make eco-check` |
| ECO: every flop's clock arrival within 15 ps of A (slow) | \- | largest 5.6 ps, none above 15 ps (7,632 clock pins) | `make eco-check-signoff` |
| spares: 1.0% to 2.0% of the standard-cell area; at least 64 flops and 500 gates of six kinds | 14,294 um2, 1.65%; 78 flops, 780 gates of eight kinds, 234 ties | the same spares | `make spares`, `make spares-revb` |
| spares: every cell of the logic within 150 um of a spare flop and of a spare of each kind | 132.9 um (flop), at most 137.9 um (MUX2) | the same | `make spares`, `make spares-revb` |
| spare flops on the free clock, the reset and a scan chain; spare inputs tied, outputs unloaded | 78 of 78; 1,638 inputs, 858 outputs | the same | `make spares`, `make spares-revb` |
| drift correction within 22,000 cycles of capture end | largest 16,732 cycles (16,728 in the 32-pilot workload) | same RTL | bench, sign-off goals |
| about 32,000 standard cells; release 1.1: at most 38,000 logic cells | 36,410 logic cells (sign-off count, spares aside), 37,515 after synthesis: 14% over 32,000 | same cells | sign-off |
| routed cell area (release 1.1: 844,119 um2) | 868,415 um2, of it 14,294 um2 spares | 868,415 um2 | sign-off |
| power by group (release 1.1: 17.79 mW; clock 5.56, registers 10.85, logic 1.28, SRAMs 0.11) | 18.86 mW: clock 6.24, registers 11.23, logic 1.28, SRAMs 0.11; the spare flops' clock cost 0.40 mW in the flops and 0.68 mW in the tree | 18.85 mW | sign-off |
| outline 2:1, long side east-west, 53% utilization; locked die area 3,209,000 to 3,273,000 um2 | 2,546 x 1,273 um = 3,241,058 um2 (2.000), 53.68% (1.1: 52.91%) | same outline | sign-off goals, `make measure` |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met | met | sign-off |
| static IR drop at most 3% per rail | 0.055% (0.66 mV), every TopMetal1 pin shape fed | 0.055% | sign-off |
| DRC (kit's main rules), LVS, antennas | 0 markers, clean, 0 violations | 0 markers, clean, 0 violations | sign-off |
| kit's full DRC deck with extra and density rules | no rule of the main deck or extra rules fires; density under the minimums (no fill) and 5,120 off-grid pin shapes inside the kit's SRAMs, listed (r11.6) | the same (r11.6) | `make drc-full`, `make drc-full-revb` |
| kit's antenna deck | 0 markers (r11.4) | 0 markers (r11.4) | `make antenna-deck`, `make antenna-deck-revb` |
| SRAM clock branch about 0.65 ns ahead of the registers (slow) | 0.618 ns (extraction) | 0.618 ns | `make measure` |
| 90% of lines and branches covered | 99.3% of lines, 98.6% of branches | same RTL | sign-off |
| mutants: 85% of 30, 70% of 20 in control logic | 93.3% and 95% (3 survivors, 2 with proofs of their reasons; see doc/verification.rst) | same RTL | sign-off, `make prove-survivors` |
| routed netlist equal to the RTL | routed = stitched (register by register), stitched = RTL, spares included | routed = stitched | `make equivalence-final`, `make equivalence-revb`, `make equivalence` |
| 8 scan chains, flushed on the netlist | 951 or 952 flops each (spare flops included), no mismatch | same | `make scan-check` |
| no control output unknown after reset | met on the final netlist | met on the final netlist | `make reset-check` |
| a release's layouts rebuilt byte for byte from its commit | DEF, netlist and database of both revisions equal to the recorded sums | | `make rebuild-release` |

## What is closed and what is open

Closed in release 1.2: spare cells in the base layers of both revisions, within every bar of the spare plan; both revisions signed off again with SIGNOFF PASS and `--release` from one clean checkout on release 1.1's outline; the ECO of revision B within its bars on the new revision A; a release's base layout rebuilds byte for byte from its commit (`make rebuild-release`), which a later metal-only change starts from.

Open:

- No metal-only change has used the spares yet; the procedure is in doc/integration.rst (Spare cells).
- Power is 6% above release 1.1 (18.86 against 17.79 mW), from the spare flops on the free clock and the tree that reaches them.
- The block carries no metal or active fill, so the kit's density rules fail on it (run r10.3). Fill of the chip, over this block too, is left to the top (doc/integration.rst, Fill and density).
- The locked planned size (`cells = 64000`) differs from the requirements' 32,000 cells (listed in `signoff/pending`), and the design is 14% above the requirements' estimate.
- No single proof of a routed netlist against the RTL ended; the chain through the stitched netlist stands in. The sign-off's rtl check rests on 20,000 random cycles for the correlator lane sums.
- The sign-off command's proof of mutant 22 did not repeat between runs on the same inputs (r09.3 and r10; not proved in any run of r11); the project's proof of its reason passes. Mutant 101's reason is not proved.
- `tests/measure/sram_clock_offset_bad_input.sh` fails its good case on release 1.2 and stays in as a listed miss: on the clock-tree DEF with placement estimates the script reads an SRAM lead of 0.482 ns against the 0.5 ns that the case expects, while the flow's check after the tree read 0.571 ns and the final layout reads 0.618 ns (doc/verification.rst, Release 1.2; run r11.6). `make test-measure` therefore ends with one failed test.
- The stricter antenna deck (diodes joined only through a higher metal) was not run, and the hand-off abstract carries antenna gate and diffusion areas on its pins, but no partial metal areas.

## Building and testing

The project needs the installed `signoff` command for sign-off: only its verdict SIGNOFF PASS counts as signed off, and it is not wrapped or copied here. Synthesis, place and route, equivalence and four-state simulation run through the tools named in [tools/](tools/README.rst), which also gives their versions and which tool runs each step. The open tools used are Verilator, OpenROAD (pictures), KLayout with the kit's DRC runner, and Yosys with sby and Yices (the survivor proofs), and the PDK is IHP SG13G2 under `$PDK_ROOT`.

The test command is `make ci` (run by `.ci/run` on a clean checkout). It runs the sign-off command's function checks (lock, design, bench, mutants, coverage), the flow through the spare cells and scan stitching with the floorplan check and its bad-input test, equivalence of the stitched netlist against the RTL, the early sign-off run on the stitched layout, the scan shift check and the four-state reset check, the bench runs in the simulator with the RTL's assertions checked, the proof of the changed units against release 1.0, the proofs behind two surviving mutants (the solver's k-induction), the bad-input tests of those three and of the DRC summary, and ends with a line counting passed and failed steps. It ended `14 passed, 0 failed` in 5 min 15 s at 4 threads on a clean clone of the release commit 89b1d79 with an empty HOME (run r11.5), and `14 passed, 0 failed` in 10 min 28 s on a clean clone of commit 9560ea3 on a new machine (r11.5); the commit after 9560ea3 changes only this line and the run record; `.ci/run` also checks that the commands it needs are installed (Verilator, the sign-off command, KLayout, OpenROAD, Yosys, sby, Yices). `make signoff` rebuilds both revisions from a clean checkout (revision A, then the ECO), runs the whole sign-off on both configurations (about 20 minutes each at 8 cores) and the project's own checks on both layouts, and ends with a line counting passed and failed steps. A step passes on SIGNOFF OPEN too, since the sign-off command exits 0 when all that fails is on the pending list.

Other targets: `make layout` (flow to the final DEF, netlist and GDS), `make layout-revb` (the ECO of revision B on that database), `make handoff`, `make handoff-a`, `make handoff-b` (the hand-off views of both revisions or of one, checked; `make test-handoff-check` feeds the check broken views), `make measure` and `make measure-revb` (utilization, clock skew, SRAM clock lead, revision B's DSP paths), `make eco-check` (instances touched, clock network and clock arrivals of the ECO), `make spares` and `make spares-revb` (the spare cells against the plan, and the list of spares that a metal-only change uses), `make spare-picture` (the map of the spare groups), `make rebuild-release RELEASE=1.2 COMMIT=89b1d79` (a release's layouts rebuilt from its commit and compared with its recorded sums; `make release-sums` records them), `make paths` and `make paths-revb` (worst setup and hold path by class on the sign-off parasitics), `make equivalence-revb`, `make drc-full`, `make drc-full-revb`, `make antenna-deck`, `make antenna-deck-revb` (the kit's full DRC deck and its antenna deck on a final GDS, about two hours and 20 minutes each, judged by `scripts/drc_summary.py` against the listed rules), `make test-measure` (the measurement scripts on broken inputs; every test runs and the last line counts them), `make place`, `make timing-revb` (placed timing against revision B's DSP budgets), `make synth-units` (cell counts by unit), `scripts/run_bench.sh` and `scripts/run_lanes.sh` (bench runs at 16, 14 and 20 lanes), `python3 model/gen_cases.py` (regenerates tests/cases). `build/` holds every generated file and may be a link to a cache folder.
