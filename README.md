# TRAMMEL-SRCH

TRAMMEL-SRCH is the idle-mode quick-paging wake searcher of a cdma2000 handset modem. On each slot wake it stores a 2,048-chip snapshot of antenna 0 from the receive sample bus, searches up to 32 pilots at 64 half-chip positions and three frequency bins, and hands the sleep controller a timing and frequency correction, the paging demodulator up to four finger assignments, and the DSP a search report. It is one flat block in IHP SG13G2 (top `trammel_srch`) on one clock of 117.96 MHz (8.477 ns), with 16 correlator lanes, about 47,000 standard cells and 10 single-port SRAMs. It also carries the sample bus from its west edge to its east edge through two register stages.

![routed layout of revision A, run r04](runs/layout.png)

The reference manual is in [doc/](doc/index.rst): the specification with its floorplan and clocking, the interface (every port, packet and register), the search arithmetic, integration notes, verification and the design review table. Runs that decided something are recorded in [runs/](runs/runs.rst).

## Status

Both revisions are signed off. `signoff run` gave **SIGNOFF PASS** on revision A (`signoff/trammel_srch.toml`, layout of commit d3d2524, run r04) and on revision B (`signoff/trammel_srch_revb.toml`, the ECO on A's routed database at commit cffce5b, run r05.2), in both modes (`func`, `shift`) at the slow, typical and fast corners with extracted parasitics. The block is flat and has one level. The RTL is frozen as of commit a52032a, and the die outline, 2,658 x 1,329 um, was fixed from the routed cell area at that point. Revision B changes no RTL, cell of the clock network or clock wire. It moves the 97 sample-bus outputs to the south edge with their port buffers and meets the longer DSP budgets.

Each figure names its run: r04 is the layout of commit d3d2524, r05.2 that of commit cffce5b (revision A's layout is rebuilt bit for bit there).

| target (specification) | revision A | revision B | run |
|---|---|---|---|
| clock 8.477 ns, setup at the slow corner with 5% OCV and 0.25 ns uncertainty | +0.123 ns (func), +16.9 ns (shift) | +0.121 ns (func), +16.9 ns (shift) | r04, r05.2 sign-off |
| hold at every corner, 0.05 ns uncertainty | +0.060 ns (fast, both modes) | +0.060 ns (fast, both modes) | r04, r05.2 sign-off |
| sample bus and finger budgets (3.8 ns), registers at ports near the mean arrival | met, within 0.075 ns | met, within 0.074 ns | r04, r05.2 sign-off |
| DSP budgets: A 3.4 ns in and out, B 4.4 ns in and 4.2 ns out | +1.665 ns (inputs), +3.264 ns (outputs) setup; +0.209 ns hold | +0.663 ns (inputs), +2.464 ns (outputs) setup; +0.208 ns hold | r04, r05.2 sign-off parasitics, `make paths`, `make paths-revb` |
| register to register, SRAM read (worst by class, see runs/r05) | +0.657 ns, +1.726 ns setup; +0.088 ns hold | +0.657 ns, +1.725 ns setup; +0.087 ns hold | r04, r05.2, `make paths` |
| ECO: at most 1,500 standard cells added, resized or moved | \- | 97 moved (port buffers), 0 added, removed or resized; fill 61 removed, 180 added (not counted) | r05.2, sign-off frozen and `make eco-check` |
| ECO: no clock-network cell changed | \- | 0 of 1,477 cells, 0 of 1,478 clock nets rerouted | r05.2, `make eco-check` |
| ECO: every flop's clock arrival within 15 ps of A (slow) | \- | largest 8.1 ps, none above 15 ps (8,762 clock pins) | r05.2, `make eco-check-signoff` |
| ECO netlist equal to the unchanged RTL | \- | proved (equivalence tool, 53 s); sign-off rtl and equiv passed | r05.2 |
| drift correction within 22,000 cycles of capture end | largest 16,728 cycles (16,724 in the 32-pilot workload) | same RTL | r04, r05.2 bench |
| about 32,000 standard cells | 45,098 logic cells (sign-off count), 47,286 after synthesis: 40% over, see runs/r01 | same cells | r01, r04 |
| outline 2:1, long side east-west, 53% utilization | 2,658 x 1,329 um (2.000), 53.2% | same outline, 53.2% | r04, r05.2 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met | met | r04, r05.2 sign-off |
| static IR drop at most 3% per rail | 0.03% (0.40 mV), every TopMetal1 pin shape fed | 0.03% (0.40 mV) | r04, r05.2 sign-off |
| DRC (kit's main rules), LVS, antennas | 0 markers, clean, 0 violations | 0 markers, clean, 0 violations | r04, r05.2 sign-off |
| SRAM clock branch about 0.7 ns ahead of the registers (slow) | 0.758 ns | 0.758 ns | r04 `make measure`, r05.2 `make measure-revb` |
| 90% of lines and branches covered | 98.9% of lines, 98.5% of branches | same | r04, r05.2 sign-off |
| mutants: 85% of 30, 70% of 20 in control logic | 90% and 95% (4 survivors, see doc/verification.rst) | same | r04, r05.2 sign-off |
| 8 scan chains, flushed on the netlist | 1,093 and 1,094 flops, no mismatch | same | r04, r05.2 `make scan-check` |
| no control output unknown after reset | met on the final netlist | met on the final netlist | r04, r05.2 `make reset-check` |

## What is open

- The kit's extra DRC rules and density rules were not run in sign-off (`extra_rules = false`, as a release run of this size leaves them), nor the strict antenna deck for the SRAM inputs.
- The locked planned size (`cells = 64000`) differs from the requirements' 32,000 cells (listed in `signoff/pending`), and the design is 40% above the requirements' estimate.
- The sign-off's rtl check rests on 20,000 random cycles for 678 of 28,480 compare points (correlator lane sums); the equivalence tool proves the whole netlist of each revision.

## Building and testing

The project needs the installed `signoff` command for sign-off: only its verdict SIGNOFF PASS counts as signed off, and it is not wrapped or copied here. Synthesis, place and route, equivalence and four-state simulation run through the tools named in [tools/](tools/README.rst), which also gives their versions and which tool runs each step. The open tools used are Verilator, OpenROAD (pictures) and KLayout, and the PDK is IHP SG13G2 under `$PDK_ROOT`.

The test command is `make ci` (run by `.ci/run` on a clean checkout). It runs the sign-off command's function checks (lock, design, bench, mutants, coverage), the flow through scan stitching with the floorplan check and its bad-input test, equivalence of the stitched netlist against the RTL, the early sign-off run on the stitched layout, the scan shift check and the four-state reset check, and ends with a line counting passed and failed steps. It takes about 6 minutes. `make signoff` rebuilds both revisions from a clean checkout (revision A, then the ECO), runs the whole sign-off on both configurations (about 20 minutes each at 8 cores) and the project's own checks on both layouts, and ends with a line counting passed and failed steps.

Other targets: `make layout` (flow to the final DEF, netlist and GDS), `make layout-revb` (the ECO of revision B on that database), `make handoff` (the hand-off views of both revisions, checked), `make measure` and `make measure-revb` (utilization, clock skew, SRAM clock lead, revision B's DSP paths), `make eco-check` (instances touched, clock network and clock arrivals of the ECO), `make equivalence-revb`, `make place`, `make timing-revb` (placed timing against revision B's DSP budgets), `make synth-units` (cell counts by unit), `scripts/run_bench.sh` and `scripts/run_lanes.sh` (bench runs at 16, 14 and 20 lanes), `python3 model/gen_cases.py` (regenerates tests/cases). `build/` holds every generated file and may be a link to a cache folder.
