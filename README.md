# TRAMMEL-SRCH

TRAMMEL-SRCH is the idle-mode quick-paging wake searcher of a cdma2000 handset modem. On each slot wake it stores a 2,048-chip snapshot of antenna 0 from the receive sample bus, searches up to 32 pilots at 64 half-chip positions and three frequency bins, and hands the sleep controller a timing and frequency correction, the paging demodulator up to four finger assignments, and the DSP a search report. It is one flat block in IHP SG13G2 (top `trammel_srch`) on one clock of 117.96 MHz (8.477 ns), with 16 correlator lanes, about 47,000 standard cells and 10 single-port SRAMs. It also carries the sample bus from its west edge to its east edge through two register stages.

![routed layout, run r04](runs/layout.png)

The reference manual is in [doc/](doc/index.rst): the specification with its floorplan and clocking, the interface (every port, packet and register), the search arithmetic, integration notes, verification and the design review table. Runs that decided something are recorded in [runs/](runs/runs.rst).

## Status

Revision A is signed off: `signoff run signoff/trammel_srch.toml` gave **SIGNOFF PASS** on the layout built from commit d3d2524 (run r04), in both modes (`func`, `shift`) at the slow, typical and fast corners with extracted parasitics. The block is flat and has one level. The RTL is frozen as of commit a52032a, and the die outline, 2,658 x 1,329 um, was fixed from the routed cell area at that point. Revision B (the ECO) has not been started.

Figures come from run r04 at commit d3d2524 unless a row names another run.

| target (specification) | measured | run |
|---|---|---|
| clock 8.477 ns, setup at the slow corner with 5% OCV and 0.25 ns uncertainty | +0.123 ns (func), +16.9 ns (shift) | r04, sign-off |
| hold at every corner, 0.05 ns uncertainty | +0.060 ns (fast corner, both modes) | r04, sign-off |
| sample bus, finger and DSP budgets of revision A | met (part of the slack check), registers at ports within 0.075 ns of the mean clock arrival | r04, sign-off |
| DSP ports at revision B's budgets (4.4 ns in, 4.2 ns out) | +0.572 ns setup, +0.747 ns hold (extracted, slow) | r04, `make measure` |
| drift correction within 22,000 cycles of capture end | largest 16,728 cycles (16,724 in the 32-pilot workload) | r04, bench |
| about 32,000 standard cells | 45,098 logic cells (sign-off count), 47,286 after synthesis: 40% over, see runs/r01 | r01, r04 |
| outline 2:1, long side east-west, 53% utilization | 2,658 x 1,329 um (2.000), 53.2% | r04 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met (routing check; no wire on TopMetal2) | r04, sign-off |
| static IR drop at most 3% per rail | 0.03% (0.40 mV), every TopMetal1 pin shape fed | r04, sign-off |
| DRC (kit's main rules), LVS, antennas | 0 markers, clean, 0 violations | r04, sign-off |
| SRAM clock branch about 0.7 ns ahead of the registers (slow) | 0.758 ns | r04, `make measure` |
| 90% of lines and branches covered | 98.9% of lines, 98.5% of branches | r04, sign-off |
| mutants: 85% of 30, 70% of 20 in control logic | 90% and 95% (4 survivors, see doc/verification.rst) | r04, sign-off |
| 8 scan chains, flushed on the netlist | 1,093 and 1,094 flops, no mismatch | r04, `make scan-check` |
| no control output unknown after reset | met on the final netlist | r04, `make reset-check` |

## What is open

- Revision B, the ECO on this routed database, and its own sign-off configuration.
- The kit's extra DRC rules and density rules were not run (`extra_rules = false`, as a release run of this size leaves them), nor the strict antenna deck for the SRAM inputs.
- The locked planned size (`cells = 64000`) differs from the requirements' 32,000 cells (listed in `signoff/pending`), and the design is 40% above the requirements' estimate.
- The hand-off views (`make handoff`) cover revision A in `func` only: no shift-mode timing view, and no resistance corners in the SPEF.

## Building and testing

The project needs the installed `signoff` command for sign-off: only its verdict SIGNOFF PASS counts as signed off, and it is not wrapped or copied here. Synthesis, place and route, equivalence and four-state simulation run through the tools named in [tools/](tools/README.rst), which also gives their versions and which tool runs each step. The open tools used are Verilator, OpenROAD (pictures) and KLayout, and the PDK is IHP SG13G2 under `$PDK_ROOT`.

The test command is `make ci` (run by `.ci/run` on a clean checkout). It runs the sign-off command's function checks (lock, design, bench, mutants, coverage), the flow through scan stitching with the floorplan check and its bad-input test, equivalence of the stitched netlist against the RTL, the early sign-off run on the stitched layout, the scan shift check and the four-state reset check, and ends with a line counting passed and failed steps. It takes about 6 minutes. `make signoff` rebuilds the layout from a clean checkout, runs the whole sign-off (about 16 minutes at 12 cores) and the project's own checks on the final layout.

Other targets: `make layout` (flow to the final DEF, netlist and GDS), `make handoff` (GDS, LEF, Liberty and SPEF for three corners, netlist, SDC and pin orders, checked), `make measure` (utilization, clock skew, SRAM clock lead, revision B's DSP paths), `make place`, `make timing-revb` (placed timing against revision B's DSP budgets), `make synth-units` (cell counts by unit), `scripts/run_bench.sh` and `scripts/run_lanes.sh` (bench runs at 16, 14 and 20 lanes), `python3 model/gen_cases.py` (regenerates tests/cases). `build/` holds every generated file and may be a link to a cache folder.
