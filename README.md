# TRAMMEL-SRCH

TRAMMEL-SRCH is the idle-mode quick-paging wake searcher of a cdma2000 handset modem. On each slot wake it stores a 2,048-chip snapshot of antenna 0 from the receive sample bus, searches up to 32 pilots at 64 half-chip positions and three frequency bins, and hands the sleep controller a timing and frequency correction, the paging demodulator up to four finger assignments, and the DSP a search report. It is one flat block in IHP SG13G2 (top `trammel_srch`) on one clock of 117.96 MHz (8.477 ns), with 16 correlator lanes, about 47,000 standard cells and 10 single-port SRAMs. It also carries the sample bus from its west edge to its east edge through two register stages.

![placed layout, run r02](runs/layout.png)

The reference manual is in [doc/](doc/index.rst): the specification with its floorplan and clocking, the interface (every port, packet and register), the search arithmetic, integration notes, verification and the design review table. Runs that decided something are recorded in [runs/](runs/runs.rst).

## Status

The RTL, the reference model and the testbench are complete, and the flow reaches placement with repair on the designed floorplan. The block is **not signed off**: clock tree, routing, GDS and the whole sign-off run have not been done yet. The RTL is not frozen.

Figures below come from commit cd9eeaa (runs r01 and r02) unless a row names another.

| target (specification) | measured | run |
|---|---|---|
| clock 8.477 ns at the slow corner, 5% OCV, 0.25 ns uncertainty | placed with ideal clocks: WNS 0.00 ns, worst slack +1.13 ns (SRAM reads) | r02 |
| placed WNS no worse than -0.42 ns (5% of the period) before routing | met, with scan flops and clock gates in | r02 |
| DSP ports at revision B's budgets (4.4 ns in, 4.2 ns out) | placed: worst slack +0.71 ns | r02, `make timing-revb` |
| drift correction within 22,000 cycles of capture end | largest 16,728 cycles (16,724 in the 32-pilot workload) | bench, `signoff run --only bench` |
| about 32,000 standard cells | 47,286 after synthesis, 44,715 logic cells without buffers and ties (40% over, see runs/r01) | r01 |
| outline 2:1, long side east-west, 53% utilization | plan's die 2,452 x 1,226 um at 61.3%; 53% needs about 2,634 x 1,317 um at the placed area | r02 |
| 90% of lines and branches covered | 98.9% of lines, 98.5% of branches | `signoff run --only coverage` |
| mutants: 85% of 30, 70% of 20 in control logic | 90% and 95% (4 survivors, see doc/verification.rst) | `signoff run --only mutants` |
| stitched netlist equal to the RTL | proved (12 s) | `make equivalence` |
| 8 scan chains of about equal length | 1,093 and 1,094 flops, pattern flushed through each | `make scan-check` |
| setup and hold at slow and fast, both modes, with extracted parasitics | not run (needs a routed layout) | |
| static IR drop 3% per rail, DRC, LVS, antennas | not run | |
| revision B (ECO) | not started | |

## What is open

- Clock tree with the early SRAM branch, hold repair, routing, GDS, and the first full `signoff run`.
- The outline: it is re-derived from the cell area measured after routing, and fixed at RTL freeze.
- The locked planned size (`cells = 64000`) differs from the requirements' 32,000 cells (listed in `signoff/pending`).
- Revision B, the ECO.

## Building and testing

The project needs the installed `signoff` command for sign-off: only its verdict SIGNOFF PASS counts as signed off, and it is not wrapped or copied here. Synthesis, place and route, equivalence and four-state simulation run through the tools named in [tools/](tools/README.rst), which also gives their versions and which tool runs each step. The open tools used are Verilator, OpenROAD (pictures) and KLayout, and the PDK is IHP SG13G2 under `$PDK_ROOT`.

The test command is `make ci` (run by `.ci/run` on a clean checkout). It runs the sign-off command's function checks (lock, design, bench, mutants, coverage), the flow through scan stitching with the floorplan check and its bad-input test, equivalence of the stitched netlist against the RTL, the early sign-off run on the stitched layout, the scan shift check and the four-state reset check, and ends with a line counting passed and failed steps. It takes about 6 minutes.

Other targets: `make place` (flow through placement), `make timing-revb` (placed timing against revision B's DSP budgets), `make synth-units` (cell counts by unit), `scripts/run_bench.sh` and `scripts/run_lanes.sh` (bench runs at 16, 14 and 20 lanes), `python3 model/gen_cases.py` (regenerates tests/cases). `build/` holds every generated file and may be a link to a cache folder.
