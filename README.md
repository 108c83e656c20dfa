# TRAMMEL-SRCH

TRAMMEL-SRCH is the idle-mode quick-paging wake searcher of a cdma2000 handset modem. On each slot wake it stores a 2,048-chip snapshot of antenna 0 from the receive sample bus, searches up to 32 pilots at 64 half-chip positions and three frequency bins, and hands the sleep controller a timing and frequency correction, the paging demodulator up to four finger assignments (at most `FINGER_LIMIT` of them from release 1.3), and the DSP a search report. It is one flat block in IHP SG13G2 (top `trammel_srch`) on one clock of 117.96 MHz (8.477 ns), with 16 correlator lanes, about 37,500 standard cells, 78 groups of spare cells (release 1.2, 8 of them used by the metal-only change of release 1.3) and 10 single-port SRAMs. It also carries the sample bus from its west edge to its east edge (to its south edge in revision B) through two register stages.

![routed layout of revision A, release 1.2 (run r11)](runs/r11_layout.png)

The spare groups of release 1.2, each with its 150 um reach, are marked in [runs/r11_spares.png](runs/r11_spares.png), and the nets that release 1.3 changed, over the spares that it used, are drawn in [runs/r12_change.png](runs/r12_change.png).

The reference manual is in [doc/](doc/index.rst): the specification with its floorplan and clocking, the interface (every port, packet and register), the search arithmetic, integration notes, verification and the design review table. Runs that decided something are recorded in [runs/](runs/runs.rst).

## Status

Release 1.3 is commit 27cf88a. It adds the register `FINGER_LIMIT` (0x06, the most finger words a search sends) to both revisions by a metal-only change on release 1.2's routed databases: 50 spare gates, one spare buffer and 4 spare flops of 8 spare groups, no cell added, removed, moved or resized, and the base masks of release 1.2 unchanged. From a clean checkout of 27cf88a, `make signoff SIGNOFF_FLAGS=--release` ended `30 passed, 0 failed` (run r12.4, 1 h 45 min at 8 threads): **SIGNOFF PASS** with `--release` on all four configurations, revision A and B of release 1.3 (31 checks each) and of release 1.2 (30 and 31), and every check of the project's own on the four layouts. The change configurations are `signoff/trammel_srch_finger_limit.toml` and `signoff/trammel_srch_revb_finger_limit.toml`, whose record runs (run r12.3) gave SIGNOFF PASS with 30 checks each. How the patch was derived, and what its first layouts got wrong, is in [runs/r12_release13.rst](runs/r12_release13.rst); the release note, with the figures by mode, corner and group beside release 1.2's, is in [doc/release.rst](doc/release.rst).

Release 1.2 (commit 89b1d79, run r11), release 1.1 (commit c2b2b3a, run r10) and release 1.0 (commit ed4d445, run r06) keep their figures in the release note. Release 1.0's `signoff lock` fails against today's locked limits on the die-area goal, which names release 1.1's outline (run r10.4).

Every figure below is release 1.3's, from run r12 at commit 27cf88a (the layouts are those of 76b881c byte for byte), unless a row names another run.

| target (specification) | revision A | revision B | check |
|---|---|---|---|
| clock 8.477 ns, setup at the slow corner with 5% OCV and 0.25 ns uncertainty | +0.147 ns (func; 1.2: +0.223), +16.6 ns (shift, reset recovery) | +0.220 ns (func; 1.2: +0.221), +16.6 ns (shift) | sign-off |
| hold at every corner, 0.05 ns uncertainty | +0.073 ns (fast, func) | +0.073 ns (fast, func) | sign-off |
| worst paths by class, setup / hold (release 1.2: register to register +1.015 / +0.096, SRAM read +1.530 / +1.442 ns) | register to register +0.753 / +0.096 (into the spare flop of the copy), SRAM read +1.530 / +1.441, the `fa_ready` path through the patch +0.147 ns | +1.015 / +0.096, +1.530 / +1.441, `fa_ready` +0.257 ns | `make paths-fa`, `make paths-fb` |
| DSP budgets: A 3.4 ns in and out, B 4.4 ns in and 4.2 ns out | +1.495 ns (inputs), +3.301 ns (outputs) setup; +0.182 ns hold | +0.495 ns (inputs), +2.498 ns (outputs) setup; +0.182 ns hold | sign-off, `make paths-fa`, `make paths-fb` |
| metal-only change: no cell added, removed, moved or resized; base masks unchanged | 0 of each; 8 front-end layers XOR empty, 163,640 placed cells equal | 0 of each; 8 layers empty, 163,771 placed cells equal | sign-off frozen, `make base-xor-a`, `make base-xor-b` |
| metal-only change: spares of the plan's kinds, near the logic they join | 4 flops, 50 gates (9 inverters, 3 MUX2, 5 XOR2, 11 NAND2, 7 NOR2, 8 AOI21, 7 OAI21), 1 buffer, in 8 groups; each at most 171 um from the mean of its nets' other ends | the same spares | `make spares-change-a`, `make spares-change-b` |
| metal-only change: unused spares as planned; used flops on the clock, the reset and their chain | 803 unused spares on their tie nets with open outputs; 78 of 78 flops on `clk`, the reset and `scan_en` | the same | `make spares-change-a`, `make spares-change-b` |
| metal-only change: only the changed nets routed, no clock net routed again | 109 nets touched, 112 others moved beside the used spares, every clock net held | 109 touched, 281 moved | sign-off frozen (`nets_rerouted` 221 and 390) |
| metal-only change: every flop's clock arrival within 15 ps of the revision's release 1.2 layout (slow) | largest +7.3 ps, none above 15 ps (7,632 clock pins) | largest +5.9 ps, none above 15 ps | `make clock-change-a`, `make clock-change-b` |
| ECO of revision B, between the two changed revisions: at most 1,500 cells touched, no clock-network cell changed, clock within 15 ps of A | \- | 97 moved (port buffers), 0 added, removed or resized; 0 of 1,297 clock cells, 0 of 1,298 clock nets rerouted; largest +6.7 ps | `make eco-check-change`, sign-off goals (`eco_cells_touched` 0 against release 1.2's B) |
| drift correction within 22,000 cycles of capture end | largest 16,732 cycles | same RTL | bench, sign-off goals |
| about 32,000 standard cells; release 1.1: at most 38,000 logic cells | 36,468 logic cells (sign-off count of the spliced netlist), 37,573 after synthesis of the patched RTL: 14% over 32,000 | same | sign-off |
| routed cell area (release 1.2: 868,415 um2) | 868,415 um2, of it 14,294 um2 spares | 868,415 um2 | sign-off |
| power by group (release 1.2: 18.86 mW; clock 6.24, registers 11.23, logic 1.28, SRAMs 0.11) | 18.86 mW: clock 6.24, registers 11.23, logic 1.28, SRAMs 0.11 | 18.86 mW | sign-off |
| outline 2:1, long side east-west, 53% utilization; locked die area 3,209,000 to 3,273,000 um2 | 2,546 x 1,273 um = 3,241,058 um2 (2.000), 53.68% | same outline | sign-off goals, `make measure` |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met | met | sign-off |
| static IR drop at most 3% per rail | 0.055% (0.66 mV) | 0.055% | sign-off |
| DRC (kit's main rules), LVS, antennas | 0 markers, clean, 0 violations (no diode added) | 0 markers, clean, 0 violations | sign-off |
| kit's full DRC deck with extra and density rules; kit's antenna deck | release 1.2 only: no rule fires but density (no fill) and the SRAMs' pin shapes (r11.6); antenna deck 0 markers (r11.4) | the same | `make drc-full`, `make antenna-deck` (not run on 1.3) |
| SRAM clock branch about 0.65 ns ahead of the registers (slow) | 0.618 ns (extraction) | 0.618 ns | `make measure-fa`, `make measure-fb` |
| 90% of lines and branches covered | 99.3% of lines, 98.6% of branches, every new line reached | same RTL | sign-off |
| mutants: 85% of 30, 70% of 20 in control logic | 93.3% and 95% (survivors 9, 22 and 101 of release 1.2); the change's own lines: 8 of 8 caught, 1 equivalent | same RTL | sign-off, `make test-change-mutants` |
| changed routed netlist equal to the patched RTL | equiv: 7,540 registers and 195 outputs against the spliced netlist; rtl: 195 outputs, 7,118 of 7,582 registers proved, the lane sums on random cycles | the same | sign-off |
| 8 scan chains, flushed on the netlist | 951 or 952 flops each, no mismatch | same | `make scan-check-fa`, `make scan-check-fb` |
| no control output unknown after reset | met on the changed netlist | met | `make reset-check-fa`, `make reset-check-fb` |
| a release's layouts rebuilt byte for byte from its commit | release 1.2's base layouts equal to their sums before every change build | | `make change`, `make rebuild-release` |

## What is closed and what is open

Closed in release 1.3: `FINGER_LIMIT` in both revisions by a metal-only change on release 1.2's base layers, signed off with SIGNOFF PASS (also with `--release`) on all four configurations from one clean checkout; the spare check, the base-layer XOR, the scan and reset checks on the changed layouts; the hand-off views of both changed revisions; `tests/measure/sram_clock_offset_bad_input.sh` passes (the script now reads the SRAM lead on the router's estimates, as the flow's check does), so `make test-measure` passes every test (9 of 9, run r12.5).

Open:

- Revision A's setup margin at the slow corner fell from +0.223 to +0.147 ns; its worst path now runs through the patch (`fa_ready` to `fa_left[2]`, over spare gates 100 to 170 um apart).
- The change's sign-off proves the layouts against the release's synthesized netlist with the patched cones spliced in, since the proof against a whole new synthesis of the patched RTL did not end for one rotation lane (run r12.2). The rtl check proves them against the patched RTL, the correlator lane sums on random cycles.
- The block carries no metal or active fill, so the kit's density rules fail on it (run r10.3). Fill of the chip, over this block too, is left to the top (doc/integration.rst, Fill and density). The kit's full DRC deck and its antenna deck were not run on release 1.3's layouts (its base layers are release 1.2's, run r11.6); the stricter antenna deck was never run.
- The hand-off views of the changed revisions were built and checked (0 failed each) on layouts equal byte for byte to the release's, in the work tree, not in the release checkout (run r12.5).
- The locked planned size (`cells = 64000`) differs from the requirements' 32,000 cells (listed in `signoff/pending`), and the design is 14% above the requirements' estimate.
- For releases 1.1 and 1.2 no proof of a routed netlist straight against the RTL ended; the project's chain through the stitched netlist stands in. For release 1.3 the sign-off command's rtl check proves the changed layouts against the patched RTL, but for the correlator lane sums, which rest on random cycles.
- Mutant 101's reason is not proved; mutant 22's proof by the sign-off command has varied between runs.
- A register write on the edge at which a search starts is not tested, and the hand-off abstract carries no partial metal areas.

## Building and testing

The project needs the installed `signoff` command for sign-off: only its verdict SIGNOFF PASS counts as signed off, and it is not wrapped or copied here. Synthesis, place and route, equivalence and four-state simulation run through the tools named in [tools/](tools/README.rst), which also gives their versions and which tool runs each step. The open tools used are Verilator, OpenROAD (pictures), KLayout with the kit's DRC runner, and Yosys with sby and Yices (the survivor proofs), and the PDK is IHP SG13G2 under `$PDK_ROOT`.

The test command is `make ci` (run by `.ci/run` on a clean checkout). It runs the sign-off command's function checks (lock, design, bench, mutants, coverage), the flow through the spare cells and scan stitching with the floorplan check and its bad-input test, equivalence of the stitched netlist against the RTL, the early sign-off run on the stitched layout, the scan shift check and the four-state reset check, the bench runs in the simulator with the RTL's assertions checked, the proof of the changed units against release 1.0, the proofs behind two surviving mutants (the solver's k-induction), the bad-input tests of those three and of the DRC summary, and for release 1.3 the sign-off command's lock, design and bench checks of the revision A change on the patched RTL (ten runs) and the mutants of the change's own lines; it ends with a line counting passed and failed steps. It ended `16 passed, 0 failed` in 18 min 55 s at 2 threads, beside the release run, on a clean clone of the release commit 27cf88a with an empty HOME, and `16 passed, 0 failed` in 11 min 31 s at 4 threads on a clean clone of a2ecc74, the release record (run r12.5); the commits after 27cf88a change documents and records only. `.ci/run` also checks that the commands it needs are installed (Verilator, the sign-off command, KLayout, OpenROAD, Yosys, sby, Yices, patch). `make signoff` rebuilds both revisions of release 1.2 from a clean checkout (revision A, then the ECO) and checks them against release 1.2's sums, makes the change on both, runs the whole sign-off on the four configurations (two at a time, about 40 minutes a pair at 14 cores; `SIGNOFF_FLAGS=--release` applies the release bars) and the project's own checks on all four layouts, and ends with a line counting passed and failed steps. A step passes on SIGNOFF OPEN too, since the sign-off command exits 0 when all that fails is on the pending list.

Other targets: `make layout` (flow to the final DEF, netlist and GDS), `make layout-revb` (the ECO of revision B on that database), `make change` (release 1.3: the RTL patch, its synthesis and the spliced reference netlist, and the metal-only change on both revisions; `make change-rtl`, `make change-synth`, `make change-revA`, `make change-revB` for parts), `make handoff`, `make handoff-a`, `make handoff-b`, `make handoff-fa`, `make handoff-fb` (the hand-off views of all four layouts or of one, checked; `make test-handoff-check` feeds the check broken views), `make spares-change-a`, `make spares-change-b`, `make base-xor-a`, `make base-xor-b`, `make clock-change-a`, `make clock-change-b`, `make eco-check-change`, `make change-picture` (release 1.3's own checks and its picture), `make measure` and `make measure-revb` (utilization, clock skew, SRAM clock lead, revision B's DSP paths), `make eco-check` (instances touched, clock network and clock arrivals of the ECO), `make spares` and `make spares-revb` (the spare cells against the plan, and the list of spares that a metal-only change uses), `make spare-picture` (the map of the spare groups), `make rebuild-release RELEASE=1.2 COMMIT=89b1d79` (a release's layouts rebuilt from its commit and compared with its recorded sums; `make release-sums` and `make release-sums-change` record them), `make paths` and `make paths-revb` (worst setup and hold path by class on the sign-off parasitics), `make equivalence-revb`, `make drc-full`, `make drc-full-revb`, `make antenna-deck`, `make antenna-deck-revb` (the kit's full DRC deck and its antenna deck on a final GDS, about two hours and 20 minutes each, judged by `scripts/drc_summary.py` against the listed rules), `make test-measure` (the measurement scripts on broken inputs; every test runs and the last line counts them), `make place`, `make timing-revb` (placed timing against revision B's DSP budgets), `make synth-units` (cell counts by unit), `scripts/run_bench.sh` and `scripts/run_lanes.sh` (bench runs at 16, 14 and 20 lanes), `python3 model/gen_cases.py` (regenerates tests/cases). `build/` holds every generated file and may be a link to a cache folder.
