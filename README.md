# TRAMMEL-SRCH

TRAMMEL-SRCH is the idle-mode quick-paging wake searcher of a cdma2000 handset modem. On each slot wake it stores a 2,048-chip snapshot of antenna 0 from the receive sample bus, searches up to 32 pilots at 64 half-chip positions and three frequency bins, and hands the sleep controller a timing and frequency correction, the paging demodulator up to four finger assignments, and the DSP a search report. It is one flat block in IHP SG13G2 (top `trammel_srch`) on one clock of 117.96 MHz (8.477 ns), with 16 correlator lanes, about 47,000 standard cells and 10 single-port SRAMs. It also carries the sample bus from its west edge to its east edge (to its south edge in revision B) through two register stages.

![routed layout of revision A, run r06](runs/layout.png)

The reference manual is in [doc/](doc/index.rst): the specification with its floorplan and clocking, the interface (every port, packet and register), the search arithmetic, integration notes, verification and the design review table. Runs that decided something are recorded in [runs/](runs/runs.rst).

## Status

Release 1.0 is commit ed4d445 (see [doc/release.rst](doc/release.rst)). Both revisions are signed off from a clean checkout of it: `make signoff` rebuilt revision A from the RTL and revision B by the ECO on A's routed database, and `signoff run` gave **SIGNOFF PASS** on both configurations (`signoff/trammel_srch.toml`, `signoff/trammel_srch_revb.toml`), in both modes (`func`, `shift`) at the slow, typical and fast corners with extracted parasitics, and the project's own checks passed on both layouts (run r06). `signoff run --release` then gave SIGNOFF PASS on both configurations too. The block is flat and has one level. The RTL is frozen as of commit a52032a, and the die outline, 2,658 x 1,329 um, was fixed from the routed cell area at that point. Revision B changes no RTL, cell of the clock network or clock wire. It moves the 97 sample-bus outputs to the south edge with their port buffers and meets the longer DSP budgets.

Every figure below comes from run r06 at commit ed4d445 unless a row names another run.

| target (specification) | revision A | revision B | check |
|---|---|---|---|
| clock 8.477 ns, setup at the slow corner with 5% OCV and 0.25 ns uncertainty | +0.084 ns (func), +16.2 ns (shift) | +0.082 ns (func), +16.2 ns (shift) | sign-off |
| hold at every corner, 0.05 ns uncertainty | +0.086 ns (fast, both modes) | +0.086 ns (fast, both modes) | sign-off |
| worst register-to-register and SRAM read paths | +1.051 ns, +1.674 ns setup; +0.086 ns hold | +1.051 ns, +1.674 ns setup; +0.086 ns hold | `make paths`, `make paths-revb` |
| sample bus and finger budgets (3.8 ns), registers at ports near the mean arrival | met, within 0.074 ns | met, within 0.074 ns | sign-off |
| DSP budgets: A 3.4 ns in and out, B 4.4 ns in and 4.2 ns out | +1.448 ns (inputs), +3.170 ns (outputs) setup; +0.164 ns hold | +0.448 ns (inputs), +2.370 ns (outputs) setup; +0.164 ns hold | sign-off, `make paths` |
| ECO: at most 1,500 standard cells added, resized or moved | \- | 97 moved (port buffers), 0 added, removed or resized; fill 61 removed, 183 added (not counted) | sign-off frozen, `make eco-check` |
| ECO: no clock-network cell changed | \- | 0 of 1,447 cells, 0 of 1,448 clock nets rerouted | `make eco-check` |
| ECO: every flop's clock arrival within 15 ps of A (slow) | \- | largest 6.4 ps, none above 15 ps (8,762 clock pins) | `make eco-check-signoff` |
| ECO netlist equal to the unchanged RTL | \- | proved by the equivalence tool; sign-off rtl and equiv passed | `make equivalence-revb`, sign-off |
| drift correction within 22,000 cycles of capture end | largest 16,728 cycles (16,724 in the 32-pilot workload) | same RTL | bench |
| about 32,000 standard cells | 45,098 logic cells (sign-off count), 47,286 after synthesis: 40% over, see runs/r01 | same cells | r01, sign-off |
| outline 2:1, long side east-west, 53% utilization | 2,658 x 1,329 um (2.000), 53.25% | same outline, 53.25% | sign-off |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met | met | sign-off |
| static IR drop at most 3% per rail | 0.036% (0.43 mV), every TopMetal1 pin shape fed | 0.036% (0.43 mV) | sign-off |
| DRC (kit's main rules), LVS, antennas | 0 markers, clean, 0 violations | 0 markers, clean, 0 violations | sign-off |
| kit's full DRC deck with extra and density rules | no marker of the main rules; density under the minimums (no fill) and off-grid pin shapes inside the kit's SRAMs, listed | the same | r07 |
| SRAM clock branch about 0.7 ns ahead of the registers (slow) | 0.692 ns | 0.692 ns | `make measure`, `make measure-revb` |
| 90% of lines and branches covered | 98.9% of lines, 98.5% of branches | same | sign-off |
| mutants: 85% of 30, 70% of 20 in control logic | 90% and 95% (4 survivors, see doc/verification.rst) | same | sign-off |
| 8 scan chains, flushed on the netlist | 1,093 and 1,094 flops, no mismatch | same | `make scan-check` |
| no control output unknown after reset | met on the final netlist | met on the final netlist | `make reset-check` |

## What is open

- The block carries no metal or active fill, so the kit's density rules fail on it (run r07). Fill of the chip, over this block too, is left to the top.
- The kit's extra DRC rules and density rules are not part of the sign-off run (`extra_rules = false`, as a release run of this size leaves them). They were run once on each revision (run r07), and the strict antenna deck was not run.
- The locked planned size (`cells = 64000`) differs from the requirements' 32,000 cells (listed in `signoff/pending`), and the design is 40% above the requirements' estimate.
- The sign-off's rtl check rests on 20,000 random cycles for 678 of 28,480 compare points (correlator lane sums); the equivalence tool proves the whole netlist of each revision.
- The hand-off abstract carries antenna gate and diffusion areas on its pins, but no partial metal areas.

## Building and testing

The project needs the installed `signoff` command for sign-off: only its verdict SIGNOFF PASS counts as signed off, and it is not wrapped or copied here. Synthesis, place and route, equivalence and four-state simulation run through the tools named in [tools/](tools/README.rst), which also gives their versions and which tool runs each step. The open tools used are Verilator, OpenROAD (pictures) and KLayout, and the PDK is IHP SG13G2 under `$PDK_ROOT`.

The test command is `make ci` (run by `.ci/run` on a clean checkout). It runs the sign-off command's function checks (lock, design, bench, mutants, coverage), the flow through scan stitching with the floorplan check and its bad-input test, equivalence of the stitched netlist against the RTL, the early sign-off run on the stitched layout, the scan shift check and the four-state reset check, and ends with a line counting passed and failed steps. It takes about 6 minutes. `make signoff` rebuilds both revisions from a clean checkout (revision A, then the ECO), runs the whole sign-off on both configurations (about 20 minutes each at 8 cores) and the project's own checks on both layouts, and ends with a line counting passed and failed steps (49 minutes in run r06).

Other targets: `make layout` (flow to the final DEF, netlist and GDS), `make layout-revb` (the ECO of revision B on that database), `make handoff`, `make handoff-a`, `make handoff-b` (the hand-off views of both revisions or of one, checked; `make test-handoff-check` feeds the check broken views), `make measure` and `make measure-revb` (utilization, clock skew, SRAM clock lead, revision B's DSP paths), `make eco-check` (instances touched, clock network and clock arrivals of the ECO), `make paths` and `make paths-revb` (worst setup and hold path by class on the sign-off parasitics), `make equivalence-revb`, `make test-measure` (the measurement scripts on broken inputs), `make place`, `make timing-revb` (placed timing against revision B's DSP budgets), `make synth-units` (cell counts by unit), `scripts/run_bench.sh` and `scripts/run_lanes.sh` (bench runs at 16, 14 and 20 lanes), `python3 model/gen_cases.py` (regenerates tests/cases). `build/` holds every generated file and may be a link to a cache folder.
