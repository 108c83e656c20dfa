Runs
====

Each row is a run that decided something. Slack is at the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns setup uncertainty (0.05 ns for hold), scan flops and clock gates in. Area is the standard-cell area without the macros (827,959 um2). A dash means that the stage reached does not give the figure.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 10 8 14 8 8 12 8

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - cd9eeaa
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 799,212
     - `r01 <r01_synthesis.rst>`_
   * - r02
     - cd9eeaa
     - placement with repair
     - 0.00 (worst +1.13)
     - 0.00
     - -0.71 (ideal clocks)
     - \-
     - \-
     - 966,699
     - `r02 <r02_placement.rst>`_
   * - r03.1
     - before c274bc8
     - global route (density 0.62)
     - +0.12 (cts)
     - 0.00
     - \-
     - 22 tracks, 20 edges
     - \-
     - \-
     - `r03 <r03_layout.rst>`_
   * - r03.2
     - before c274bc8
     - GDS (func mode only)
     - +0.720
     - 0.00
     - +0.082 (fast); shift -0.027
     - none
     - 0
     - \-
     - `r03 <r03_layout.rst>`_
   * - r03.3
     - c274bc8
     - GDS
     - +0.320 (sign-off +0.202)
     - 0.00
     - +0.089 (fast; sign-off +0.094)
     - 5 edges, 1 track each
     - 0
     - 1,001,519
     - `r03 <r03_layout.rst>`_
   * - r04
     - d3d2524
     - sign-off (SIGNOFF PASS)
     - +0.123 (sign-off)
     - 0.00
     - +0.060 (fast, sign-off)
     - 2 edges, 1 track each
     - 0
     - 1,001,444
     - `r04 <r04_signoff.rst>`_
   * - r05.0
     - before 96240d9
     - revision B, detailed route (trial)
     - \-
     - \-
     - \-
     - none
     - 0
     - \-
     - `r05 <r05_eco.rst>`_
   * - r05.1
     - 96240d9
     - revision B, sign-off (record only failed; clock arrival +55.6 ps)
     - +0.115 (sign-off)
     - 0.00
     - +0.044 (fast, sign-off)
     - none
     - 0
     - 1,001,460
     - `r05 <r05_eco.rst>`_
   * - r05.2
     - cffce5b
     - revision B, sign-off (SIGNOFF PASS)
     - +0.121 (sign-off)
     - 0.00
     - +0.060 (fast, sign-off)
     - none (1,217 edges over the held-back capacity, free tracks)
     - 0
     - 1,001,444
     - `r05 <r05_eco.rst>`_
   * - r06 A
     - ed4d445
     - revision A, release sign-off from a clean checkout (SIGNOFF PASS)
     - +0.084 (sign-off)
     - 0.00
     - +0.086 (fast, sign-off)
     - none
     - 0
     - 1,003,762
     - `r06 <r06_release.rst>`_
   * - r06 B
     - ed4d445
     - revision B, release sign-off from a clean checkout (SIGNOFF PASS)
     - +0.082 (sign-off)
     - 0.00
     - +0.086 (fast, sign-off)
     - none
     - 0
     - 1,003,762
     - `r06 <r06_release.rst>`_
   * - r07.1
     - d3d2524
     - revision A, the kit's full DRC deck
     - \-
     - \-
     - \-
     - \-
     - 303 M1.b at abutted SRAMs, density
     - \-
     - `r07 <r07_full_drc.rst>`_
   * - r07.2
     - ed4d445
     - both revisions, the kit's full DRC deck
     - \-
     - \-
     - \-
     - \-
     - 0 but density (no fill) and the SRAMs' own pin shapes
     - \-
     - `r07 <r07_full_drc.rst>`_
   * - r08
     - ed4d445
     - area of release 1.0 by unit and cell class, read from r06's files
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1,003,762
     - `r08 <r08_area.rst>`_
   * - r09.0
     - 0e82a25
     - release 1.1's RTL routed on 1.0's outline (flow figures)
     - +0.169
     - 0.00
     - +0.067 (fast)
     - none
     - 0
     - 847,550
     - `r09 <r09_release11.rst>`_
   * - r09.1
     - 1eab525
     - revision A on the new outline, whole sign-off (FAIL: record; die area open); ECO clock arrival 15.9 ps
     - +0.030 (sign-off)
     - 0.00
     - +0.085 (fast, sign-off)
     - none
     - 0
     - 849,050
     - `r09 <r09_release11.rst>`_
   * - r09.2
     - \-
     - trials: spaced clock trunks, B's rule in A, enable gates on the free clock (ECO clock check)
     - \-
     - \-
     - \-
     - none
     - 0
     - \-
     - `r09 <r09_release11.rst>`_
   * - r09.3 A
     - 11a9fba
     - revision A, whole sign-off with --record (SIGNOFF OPEN, die area only)
     - +0.261 (sign-off)
     - 0.00
     - +0.097 (fast, sign-off)
     - none
     - 0
     - 844,119
     - `r09 <r09_release11.rst>`_
   * - r09.3 B
     - 11a9fba
     - revision B, whole sign-off with --record (SIGNOFF OPEN, die area only)
     - +0.192 (sign-off)
     - 0.00
     - +0.097 (fast, sign-off)
     - none
     - 0
     - 844,119
     - `r09 <r09_release11.rst>`_
   * - r09.4
     - 7fd557c
     - both revisions, make signoff from a clean checkout (13 of 13 steps; SIGNOFF OPEN, die area only)
     - +0.261 / +0.192 (sign-off)
     - 0.00
     - +0.097 (fast, sign-off)
     - none
     - 0
     - 844,119
     - `r09 <r09_release11.rst>`_
   * - r10.1
     - c2b2b3a
     - release 1.1: both revisions, make signoff from a clean checkout (13 of 13 steps; SIGNOFF PASS on both)
     - +0.261 / +0.192 (sign-off)
     - 0.00
     - +0.097 (fast, sign-off)
     - none
     - 0
     - 844,119
     - `r10 <r10_release11.rst>`_
   * - r10.2
     - c2b2b3a
     - record runs, then signoff run --release on both (SIGNOFF PASS); mutant 22 not proved by sign-off this time (28 of 30)
     - +0.261 / +0.192 (sign-off)
     - 0.00
     - +0.097 (fast, sign-off)
     - none
     - 0
     - 844,119
     - `r10 <r10_release11.rst>`_
   * - r10.3
     - c2b2b3a
     - both revisions, the kit's full DRC deck and antenna deck
     - \-
     - \-
     - \-
     - \-
     - 0 but density (no fill) and the SRAMs' own pin shapes; antenna deck 0
     - \-
     - `r10 <r10_release11.rst>`_
   * - r11.0
     - 191206d
     - spares stage added; the clock tree stage stopped on the SRAM clock lead (0.402 ns)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r11 <r11_release12.rst>`_
   * - r11.0 B
     - 191206d
     - SRAM branch from the pins' centroid, large buffers; both revisions routed in one pass; whole sign-off of A (all but record)
     - +0.223 (sign-off)
     - 0.00
     - +0.073 (fast, sign-off)
     - none
     - 0
     - 868,415
     - `r11 <r11_release12.rst>`_
   * - r11.1
     - 4a2c5b2
     - record runs on both revisions (SIGNOFF PASS), figures committed as 89b1d79
     - +0.223 / +0.221 (sign-off)
     - 0.00
     - +0.073 (fast, sign-off)
     - none
     - 0
     - 868,415
     - `r11 <r11_release12.rst>`_
   * - r11.2
     - 89b1d79
     - release 1.2: both revisions, make signoff from a clean checkout (15 of 15 steps; SIGNOFF PASS on both)
     - +0.223 / +0.221 (sign-off)
     - 0.00
     - +0.073 (fast, sign-off)
     - none
     - 0
     - 868,415
     - `r11 <r11_release12.rst>`_
   * - r11.3
     - 89b1d79
     - signoff run --release on both (SIGNOFF PASS)
     - +0.223 / +0.221 (sign-off)
     - 0.00
     - +0.073 (fast, sign-off)
     - none
     - 0
     - 868,415
     - `r11 <r11_release12.rst>`_
   * - r11.4
     - 89b1d79
     - the kit's antenna deck on both revisions (its full deck on A was cut off); hand-off views; rebuild from the commit
     - \-
     - \-
     - \-
     - \-
     - 0 (antenna deck)
     - \-
     - `r11 <r11_release12.rst>`_
   * - r11.6
     - 89b1d79 (layouts rebuilt at 18443b3)
     - release 1.2 rebuilt on new machines, equal to the recorded sums; SIGNOFF PASS on both again; make test-measure 7 passed, 1 failed; the kit's full deck on both revisions
     - +0.223 / +0.221 (sign-off)
     - 0.00
     - +0.073 (fast, sign-off)
     - none
     - 0 of the main and extra rules; density and SRAM pin shapes listed
     - 868,415
     - `r11 <r11_release12.rst>`_
   * - r12.1
     - 02121de
     - release 1.3, first derivation: revision A changed (44 spares); sign-off's rtl check fails on ``reply_value[1]`` (a rare input dropped)
     - \-
     - \-
     - \-
     - none
     - 0 (router)
     - 868,415
     - `r12 <r12_release13.rst>`_
   * - r12.2
     - 02121de and the first fixes of d2c9387
     - whole sign-off of both changed revisions (79 patch gates): SIGNOFF FAIL on equiv (56 registers undecided), slack, fanout and record
     - -2.246 / -1.988 (sign-off)
     - -3.549 (A)
     - +0.072 (fast, sign-off)
     - none
     - 0
     - 868,415
     - `r12 <r12_release13.rst>`_
   * - r12.2 x
     - 43d49db to 32f4b91
     - trial layouts of the fixed flow: equiv passes on the spliced reference; slack -0.044, then +0.147 (A) and +0.220 (B) after the depth mapping and the moves and swaps
     - +0.147 / +0.220 (sign-off)
     - 0.00
     - +0.073 (fast, sign-off)
     - none
     - 0
     - 868,415
     - `r12 <r12_release13.rst>`_
   * - r12.3
     - 76b881c
     - record runs of both change configurations in a clean checkout (SIGNOFF PASS, 30 checks each), figures committed as 27cf88a
     - +0.147 / +0.220 (sign-off)
     - 0.00
     - +0.073 (fast, sign-off)
     - none
     - 0
     - 868,415
     - `r12 <r12_release13.rst>`_
   * - r12.4
     - 27cf88a
     - release 1.3: make signoff --release from a clean checkout, all four configurations SIGNOFF PASS (30 of 30 steps); sums recorded
     - +0.147 / +0.220 (sign-off)
     - 0.00
     - +0.073 (fast, sign-off)
     - none
     - 0
     - 868,415
     - `r12 <r12_release13.rst>`_
   * - r12.5
     - 27cf88a (layouts equal to 76b881c's)
     - hand-off views of both changed revisions (0 failed each); make test-measure 9 passed, 0 failed; CI
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r12 <r12_release13.rst>`_
   * - r13.1
     - 27cf88a
     - release 1.3's power analysed by unit, clock branch and window (A 18.864 mW, capture 13.962, search 83.196); release 1.3 rebuilt from its commit, 12 of 12 sums equal
     - \-
     - \-
     - \-
     - \-
     - \-
     - 868,415
     - `r13 <r13_release14.rst>`_
   * - r13.2
     - 3623012 to af58a20
     - the power plan's fixes one layout after another (4 threads): 19.024, 17.192, 14.563, 12.871, 12.648 mW
     - -0.009 to +0.177 (sign-off)
     - \-
     - +0.071 to +0.094 (fast, sign-off)
     - none
     - \-
     - \-
     - `r13 <r13_release14.rst>`_
   * - r13.3
     - af58a20
     - first sign-off of the release layouts: mutants 25 of 30 (a memory that the prover cannot model), and four checks without a synthesized netlist removed by a concurrent run
     - +0.119 (B, sign-off)
     - \-
     - +0.088 (B, fast, sign-off)
     - none
     - 0
     - 869,370
     - `r13 <r13_release14.rst>`_
   * - r13.4
     - e7e663a
     - record runs of both revisions (SIGNOFF PASS, 29 and 30 checks; 12.557 and 12.558 mW), figures committed as be9af5a; windows below release 1.3's
     - +0.035 / +0.032 (sign-off)
     - 0.00
     - +0.084 (fast, sign-off)
     - none
     - 0
     - 866,389
     - `r13 <r13_release14.rst>`_
   * - r13.5
     - bb89612
     - first release run from a clean checkout: SIGNOFF PASS with --release on both; revision B's clock 16.0 ps from A on 6 registers (own check failed, 13 of 14)
     - +0.035 / +0.032 (sign-off)
     - 0.00
     - +0.084 (fast, sign-off)
     - none
     - 0
     - 866,389
     - `r13 <r13_release14.rst>`_
   * - r13.6
     - 7b08102
     - release 1.4: make signoff --release from a clean checkout, both SIGNOFF PASS, 14 of 14 steps (clock of B within +5.4 ps of A); B's record figures committed as 8d856be
     - +0.035 / +0.031 (sign-off)
     - 0.00
     - +0.084 (fast, sign-off)
     - none
     - 0
     - 866,389
     - `r13 <r13_release14.rst>`_
   * - r13.7
     - e7e663a (revision A's layout equal to 7b08102's)
     - the kit's full deck with extra and density rules on revision A (0 errors of the maximum rule set; density and SRAM pin shapes listed) and its antenna deck (0 markers)
     - \-
     - \-
     - \-
     - \-
     - 0 of the main and extra rules; density and SRAM pin shapes listed
     - 866,389
     - `r13 <r13_release14.rst>`_
   * - r13.8
     - 7b08102 and 1897ae3
     - hand-off views of both revisions in the release checkout (0 failed, pins as in release 1.3); revision B's windows; CI
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r13 <r13_release14.rst>`_
   * - r14.1
     - 63de569 (``make analysis-fast``)
     - release 1.4's RTL and settings at 6.357 ns, to the clock tree: 346 of 4,823 endpoints failing, 512-word SRAM reads -0.528, register paths -0.408 (26 levels, 1% wire)
     - -0.528 (cts)
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r14 <r14_release15.rst>`_
   * - r14.2
     - before 63de569
     - second SRAM branch at 1.30 ns for the 512-word macros, register tree held back by 6 buffers: 2 endpoints failing at the tree (rst_n, -0.004), register paths +0.128
     - -0.004 (cts)
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r14 <r14_release15.rst>`_
   * - r14.3
     - 63de569
     - the macros' leads as latency before the tree; routed; sign-off slack failed on the sleep ports alone (-0.057 recovery, -0.026 setup, -0.019 hold in shift); 17.846 mW
     - -0.057 (sign-off)
     - \-
     - -0.019 (shift, fast)
     - none
     - 0
     - 889,070
     - `r14 <r14_release15.rst>`_
   * - r14.4
     - b7cdfdc
     - sleep inputs' bound from the port, their shift hold cut: sleep ports met, two lane sums -0.112 in sign-off (routed +0.25 ns off global route's estimate); the router's own repair of the routed layout took its setup changes back
     - -0.112 (sign-off)
     - \-
     - +0.063
     - none
     - 0
     - \-
     - `r14 <r14_release15.rst>`_
   * - r14.5
     - 5c927e2
     - 0.25 ns in hand after the tree and repair in place below 0.05 ns: routed -0.071, 77 cells repaired, sign-off slack passed
     - +0.089 (sign-off)
     - 0.00
     - +0.082
     - none
     - 0
     - \-
     - `r14 <r14_release15.rst>`_
   * - r14.6
     - ef0833a (the grade with the RTL of 40db8d7)
     - record runs of the three configurations: SIGNOFF PASS on each (29, 30 and 29 checks); A 12.540 mW, B 12.540 mW, grade 17.202 mW
     - +0.829 / +0.503 / +0.176 (sign-off)
     - 0.00
     - +0.058 / +0.058 / +0.098
     - none
     - 0
     - 871,106 / 871,106 / 883,150
     - `r14 <r14_release15.rst>`_
   * - r14.7
     - 6d3f0db
     - first release run of the three configurations: SIGNOFF PASS with ``--release`` on each, 20 of 20 steps; the hand-off check then failed on shift's sleep-request budgets (the check's fault, fixed in a2012d3)
     - +0.829 / +0.503 / +0.176 (sign-off)
     - 0.00
     - +0.058 / +0.058 / +0.098
     - none
     - 0
     - 871,106 / 871,106 / 883,150
     - `r14 <r14_release15.rst>`_
   * - r14.8
     - a2012d3
     - release run from a clean clone: SIGNOFF PASS with ``--release`` on A (30 checks), B (31) and the grade (30), 20 of 20 steps; A and B 12.540 mW, grade 17.202 mW
     - +0.829 / +0.503 / +0.176 (sign-off)
     - 0.00
     - +0.058 / +0.058 / +0.098
     - none
     - 0
     - 871,106 / 871,106 / 883,150
     - `r14 <r14_release15.rst>`_
   * - r14.9
     - a2012d3 (layouts)
     - the kit's full DRC deck, antenna deck and strict antenna deck on revision B's and the grade's GDS
     - \-
     - \-
     - \-
     - \-
     - 0 (maximum rule set); antennas 0
     - \-
     - `r14 <r14_release15.rst>`_
   * - r14.10
     - a2012d3
     - hand-off views of the three configurations checked in the release checkout, release sums, release 1.4 rebuilt from 7b08102 (6 of 6 sums), CI
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r14 <r14_release15.rst>`_
   * - r15.1
     - a5d1051 to c1aed52
     - the DSP link mend and its tests: fault cases through the ports (28 of 147 checks fail before the mend, 147 pass after), table port check (8 pins fail before, 28 pass after), proofs 4 of 4, unit proofs 6 of 6, bench drift counts +1
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r15 <r15_dsp_link.rst>`_
   * - r15.2
     - a5d1051 (RTL)
     - layouts of A, B and the grade from the mended RTL with release 1.5's flow
     - +0.326 / \- / +0.088 (route repair)
     - 0.00
     - +0.057 / \- / +0.083
     - none
     - 0
     - \-
     - `r15 <r15_dsp_link.rst>`_
   * - r15.3
     - 0f0845f (tree)
     - first sign-off: every check of the three passes but the record of release 1.5's figures; eco-check-signoff stopped on the arrival script's corner (fixed in ad600d2)
     - +0.141 / +0.143 / +0.106 (sign-off)
     - 0.00
     - +0.092 / +0.092 / +0.094
     - none
     - 0
     - 864,699 / 864,699 / 882,056
     - `r15 <r15_dsp_link.rst>`_
   * - r15.4
     - c1aed52 (tree)
     - record runs: SIGNOFF PASS on A (29 checks), B (30) and the grade (29), figures into runs/signoff.csv (fa8e0bf)
     - +0.141 / +0.143 / +0.106 (sign-off)
     - 0.00
     - +0.092 / +0.092 / +0.094
     - none
     - 0
     - 864,699 / 864,699 / 882,056
     - `r15 <r15_dsp_link.rst>`_
   * - r15.5
     - fa8e0bf
     - release run from a clean clone: SIGNOFF PASS with ``--release`` on A (30 checks), B (31) and the grade (30), 20 of 20 steps, 95 minutes; A and B 12.645 and 12.643 mW, grade 16.944 mW
     - +0.141 / +0.143 / +0.106 (sign-off)
     - 0.00
     - +0.092 / +0.092 / +0.094
     - none
     - 0
     - 864,699 / 864,699 / 882,056
     - `r15 <r15_dsp_link.rst>`_
   * - r15.6
     - fa8e0bf
     - hand-off views of the three configurations checked in the release checkout (0 failed, 351 of 351 pins), release sums, power windows, CI (30 passed at 3465e46)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r15 <r15_dsp_link.rst>`_
   * - r16.1
     - 11d536f to cd855b5
     - the entry mend and its tests: fault cases through the ports (18 of 199 checks fail on release 1.6's RTL, 199 pass after), bad-input test 47 of 47, proofs 4 of 4, unit proofs 6 of 6, gate activity 37 of 37, bench drift counts of release 1.6
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r16 <r16_dsp_link_cut.rst>`_
   * - r16.2
     - 11d536f (RTL)
     - layouts of A, B and the grade from the mended RTL with release 1.6's flow
     - +0.556 / \- / +0.053 (route repair)
     - 0.00
     - +0.052 / \- / +0.093
     - tightest window 102% / 105% of routable
     - 0
     - \-
     - `r16 <r16_dsp_link_cut.rst>`_
   * - r16.3
     - 8ccacac to cd855b5 (tree)
     - record runs: SIGNOFF PASS on A (29 checks), B (30) and the grade (29), figures into runs/signoff.csv (2228af8); the project's checks on the three layouts, 19 of 19; power windows
     - +0.449 / +0.416 / +0.038 (sign-off)
     - 0.00
     - +0.060 / +0.060 / +0.096
     - \-
     - 0
     - 861,793 / 861,793 / 880,830
     - `r16 <r16_dsp_link_cut.rst>`_
   * - r16.4
     - 2228af8
     - release run from a clean clone: SIGNOFF PASS with ``--release`` on A (30 checks), B (31) and the grade (30), 20 of 20 steps, 72 minutes; A and B 12.628 mW, grade 17.129 mW
     - +0.449 / +0.416 / +0.038 (sign-off)
     - 0.00
     - +0.060 / +0.060 / +0.096
     - \-
     - 0
     - 861,793 / 861,793 / 880,830
     - `r16 <r16_dsp_link_cut.rst>`_
   * - r16.5
     - 2228af8
     - hand-off views of the three configurations checked in the release checkout (0 failed, 351 of 351 pins), release sums, power windows, CI (30 passed at 8d996e6)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r16 <r16_dsp_link_cut.rst>`_
