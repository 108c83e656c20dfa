# TRAMMEL-SRCH

TRAMMEL-SRCH is the idle-mode quick-paging wake searcher of a cdma2000 handset modem. On each slot wake it stores a 2,048-chip snapshot of antenna 0 from the receive sample bus, searches up to 32 pilots at 64 half-chip positions and three frequency bins, and hands the sleep controller a timing and frequency correction, the paging demodulator up to four finger assignments, and the DSP a search report. It is one flat block in IHP SG13G2 (top `trammel_srch`) on one clock of 117.96 MHz (8.477 ns), with 16 correlator lanes, about 37,500 standard cells (release 1.1) and 10 single-port SRAMs. It also carries the sample bus from its west edge to its east edge (to its south edge in revision B) through two register stages.

![routed layout of revision A, release 1.1 (run r09.3; r10 built the same layout)](runs/layout.png)

The reference manual is in [doc/](doc/index.rst): the specification with its floorplan and clocking, the interface (every port, packet and register), the search arithmetic, integration notes, verification and the design review table. Runs that decided something are recorded in [runs/](runs/runs.rst).

## Status

Release 1.1 is commit c2b2b3a, signed off from a clean checkout of that commit with **SIGNOFF PASS** on both revisions, also with `--release` (run r10): `signoff/trammel_srch.toml` (revision A, 30 checks passed) and `signoff/trammel_srch_revb.toml` (revision B, the ECO, 31 checks passed). `make signoff` there ended `13 passed, 0 failed`. Release 1.1 takes out the area that the function does not need (run records r08 and r09): six squarers over two passes in place of twelve, one position a cycle from the squarers on, the first-half energies in a gated queue, and clock gates in place of the correlator array's hold multiplexers. The ports, their values and order, the testbench, the constraints and the SRAMs are those of release 1.0; the die was derived again at 53% and 2:1, and the locked limits name it. The release note, with the figures by mode, corner, path class and unit, is in [doc/release.rst](doc/release.rst).

Release 1.0 is commit ed4d445, signed off with SIGNOFF PASS on both revisions against the limits of its time (run r06); its figures stay in the release note. Against today's locked limits its `signoff lock` fails on the die-area goal, which now names release 1.1's outline (run r10.4).

Every figure below comes from run r10 at commit c2b2b3a unless a row names another run. The layouts of r10 are byte for byte those of r09.3 and r09.4.

| target (specification) | revision A | revision B | check |
|---|---|---|---|
| clock 8.477 ns, setup at the slow corner with 5% OCV and 0.25 ns uncertainty | +0.261 ns (func), +18.1 ns (shift) | +0.192 ns (func), +18.1 ns (shift) | sign-off |
| hold at every corner, 0.05 ns uncertainty | +0.097 ns (fast, func) | +0.097 ns (fast, func) | sign-off |
| worst register-to-register and SRAM read paths | +0.351 ns, +1.490 ns setup; +0.101 ns hold | +0.351 ns, +1.489 ns setup; +0.101 ns hold | `make paths`, `make paths-revb` |
| DSP budgets: A 3.4 ns in and out, B 4.4 ns in and 4.2 ns out | +1.192 ns (inputs), +3.369 ns (outputs) setup; +0.237 ns hold | +0.192 ns (inputs), +2.570 ns (outputs) setup; +0.237 ns hold | sign-off, `make paths` |
| ECO: at most 1,500 standard cells added, resized or moved | \- | 97 moved (port buffers), 0 added, removed or resized; fill 61 removed, 179 added (not counted) | sign-off frozen and goals, `make eco-check` |
| ECO: no clock-network cell changed | \- | 0 of 1,290 cells, 0 of 1,291 clock nets rerouted | `make eco-check` |
| ECO: every flop's clock arrival within 15 ps of A (slow) | \- | largest 7.3 ps, none above 15 ps (7,554 clock pins) | `make eco-check-signoff` |
| drift correction within 22,000 cycles of capture end | largest 16,732 cycles (16,728 in the 32-pilot workload) | same RTL | bench, sign-off goals |
| about 32,000 standard cells; release 1.1: at most 38,000 logic cells | 36,410 logic cells (sign-off count), 37,515 after synthesis: 14% over 32,000 | same cells | sign-off, r09 |
| frequency combiner at most 14,000 logic cells (count by unit) | 13,658 (20,025 in r01) | same RTL | `make synth-units`, r09 |
| routed cell area at most 920,000 um2 | 844,119 um2 (1,003,762 in 1.0) | 844,119 um2 | sign-off |
| power no higher than 1.0 (19.60 mW), by group | 17.79 mW: clock 5.56, registers 10.85, logic 1.28, SRAMs 0.11 | 17.79 mW | sign-off |
| outline 2:1, long side east-west, 53% utilization; locked die area 3,209,000 to 3,273,000 um2 | 2,546 x 1,273 um = 3,241,058 um2 (2.000), 52.91% | same outline | sign-off goals |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met | met | sign-off |
| static IR drop at most 3% per rail | 0.036% (0.43 mV), every TopMetal1 pin shape fed | 0.036% | sign-off |
| DRC (kit's main rules), LVS, antennas | 0 markers, clean, 0 violations | 0 markers, clean, 0 violations | sign-off |
| kit's full DRC deck with extra and density rules | no rule of the main deck or extra rules fires; density under the minimums (no fill) and 5,120 off-grid pin shapes inside the kit's SRAMs, listed | the same | `make drc-full`, `make drc-full-revb` (r10.3) |
| kit's antenna deck | 0 markers | 0 markers | `make antenna-deck`, `make antenna-deck-revb` (r10.3) |
| SRAM clock branch about 0.65 ns ahead of the registers (slow) | 0.572 ns (extraction), 0.597 ns in the tree stage | 0.571 ns | `make measure` |
| 90% of lines and branches covered | 99.3% of lines, 98.6% of branches | same RTL | sign-off |
| mutants: 85% of 30, 70% of 20 in control logic | 93.3% and 95% (3 survivors, 2 with proofs of their reasons; see doc/verification.rst) | same RTL | sign-off, `make prove-survivors` |
| changed units equal to release 1.0 where their cycles are unchanged | peak tracker and correlator lane proved | same RTL | `make equivalence-units` |
| shared squarers never asked twice in a cycle | assertion holds in the nine runs; a broken schedule is caught | same RTL | `make bench-sim`, `make test-bench-sim` |
| routed netlist equal to the RTL | routed = stitched (register by register), stitched = RTL | routed = stitched | `make equivalence-final`, `make equivalence-revb`, `make equivalence` |
| 8 scan chains, flushed on the netlist | 942 flops each, no mismatch | same | `make scan-check` |
| no control output unknown after reset | met on the final netlist | met on the final netlist | `make reset-check` |

## What is closed and what is open

Closed in release 1.1: both revisions signed off with SIGNOFF PASS and `--release` from one clean checkout; every bar of the area recovery; the locked outline goal; the kit's full DRC deck and antenna deck on both layouts with only the fill densities and the SRAMs' own pin shapes firing; the proofs behind the reasons of two surviving mutants stand in the project.

Open:

- The block carries no metal or active fill, so the kit's density rules fail on it (run r10.3). Fill of the chip, over this block too, is left to the top (doc/integration.rst, Fill and density).
- The locked planned size (`cells = 64000`) differs from the requirements' 32,000 cells (listed in `signoff/pending`), and the design is 14% above the requirements' estimate.
- No single proof of a routed netlist against the RTL ended in release 1.1; the chain through the stitched netlist stands in. The sign-off's rtl check rests on 20,000 random cycles for 464 of 24,985 compare points (correlator lane sums).
- The sign-off command's proof of mutant 22 did not repeat between runs on the same inputs (r09.3 and r10); the project's proof of its reason passes. Mutant 101's reason is not proved.
- The stricter antenna deck (diodes joined only through a higher metal) was not run, and the hand-off abstract carries antenna gate and diffusion areas on its pins, but no partial metal areas.

## Building and testing

The project needs the installed `signoff` command for sign-off: only its verdict SIGNOFF PASS counts as signed off, and it is not wrapped or copied here. Synthesis, place and route, equivalence and four-state simulation run through the tools named in [tools/](tools/README.rst), which also gives their versions and which tool runs each step. The open tools used are Verilator, OpenROAD (pictures), KLayout with the kit's DRC runner, and Yosys with sby and Yices (the survivor proofs), and the PDK is IHP SG13G2 under `$PDK_ROOT`.

The test command is `make ci` (run by `.ci/run` on a clean checkout). It runs the sign-off command's function checks (lock, design, bench, mutants, coverage), the flow through scan stitching with the floorplan check and its bad-input test, equivalence of the stitched netlist against the RTL, the early sign-off run on the stitched layout, the scan shift check and the four-state reset check, the bench runs in the simulator with the RTL's assertions checked, the proof of the changed units against release 1.0, the proofs behind two surviving mutants (the solver's k-induction), the bad-input tests of those three and of the DRC summary, and ends with a line counting passed and failed steps. It ended `14 passed, 0 failed` in 7 min 43 s at 4 threads on a clean clone of commit c2b2b3a with an empty HOME (run r10.5); `.ci/run` also checks that the commands it needs are installed (Verilator, the sign-off command, KLayout, OpenROAD, Yosys, sby, Yices). `make signoff` rebuilds both revisions from a clean checkout (revision A, then the ECO), runs the whole sign-off on both configurations (about 20 minutes each at 8 cores) and the project's own checks on both layouts, and ends with a line counting passed and failed steps. A step passes on SIGNOFF OPEN too, since the sign-off command exits 0 when all that fails is on the pending list.

Other targets: `make layout` (flow to the final DEF, netlist and GDS), `make layout-revb` (the ECO of revision B on that database), `make handoff`, `make handoff-a`, `make handoff-b` (the hand-off views of both revisions or of one, checked; `make test-handoff-check` feeds the check broken views), `make measure` and `make measure-revb` (utilization, clock skew, SRAM clock lead, revision B's DSP paths), `make eco-check` (instances touched, clock network and clock arrivals of the ECO), `make paths` and `make paths-revb` (worst setup and hold path by class on the sign-off parasitics), `make equivalence-revb`, `make drc-full`, `make drc-full-revb`, `make antenna-deck`, `make antenna-deck-revb` (the kit's full DRC deck and its antenna deck on a final GDS, about two hours and 20 minutes each, judged by `scripts/drc_summary.py` against the listed rules), `make test-measure` (the measurement scripts on broken inputs), `make place`, `make timing-revb` (placed timing against revision B's DSP budgets), `make synth-units` (cell counts by unit), `scripts/run_bench.sh` and `scripts/run_lanes.sh` (bench runs at 16, 14 and 20 lanes), `python3 model/gen_cases.py` (regenerates tests/cases). `build/` holds every generated file and may be a link to a cache folder.
