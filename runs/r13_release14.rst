r13: release 1.4, power recovery on a new stepping
==================================================

Release 1.4 cuts all layers again. ``FINGER_LIMIT`` moves from release 1.3's metal-only change into the RTL, and register banks that hold at most of their edges go behind clock gates, to lower the workload power that the handset's standby time pays for. Release 1.4 is commit bb89612.

r13.1: where release 1.3's power goes
-------------------------------------

The sign-off power check of release 1.3's revision A (its release run, r12.4) and ``scripts/power_breakdown.py`` on its ``power/instances.tsv``, the final netlist and the workload's activity::

   total 18.864 mW from 163640 instances; clock 117.95 MHz
   by clock branch: branch, registers, edges/cycle per register, changing share, register mW, tree+gate mW
     clk                               1610  1.000    0.5%    7.945    4.987
     u_gate_array.u_cell (from clk)    2461  0.077   37.3%    1.626    0.507
     u_gate_capture.u_cell (from clk)   120  0.915    0.4%    0.455    0.308
   registers: 7614; power split by their edges: holding 10.181 mW, changing 1.053 mW

The capture takes 91.5% of the workload, and in it the free clock's registers and tree take 12.93 of the 13.96 mW. The windows were first set at fixed times that began the search window 3,000 edges late; the review of the plan found that (design review E4), and they now follow the bench's events. Each window is an analysis configuration of its own, run with the power check (``signoff/power/release13/`` in a checkout of 27cf88a):

.. list-table::
   :header-rows: 1

   * - window
     - A (mW)
     - B (mW)
   * - capture, 11,100 to 1,677,700 ns
     - 13.962
     - 13.959
   * - search, 1,677,700 to 1,819,600 ns
     - 83.196
     - 83.194
   * - first search window, 1,703,100 to 1,819,400 ns
     - 83.302
     - not run

The windows' energies add up to 2% more than the whole run's (35,075 against 34,351 nJ on A), since each window's power is computed from its own activity, so the time outside them cannot be had by subtraction. The plan (Specification, Power plan) was reviewed from the requirements and the specification alone before the RTL changed; its findings are design review rows E1 to E5.

``make rebuild-release RELEASE=1.3 COMMIT=27cf88a RELEASE_TARGETS="layout layout-revb change"`` in the working checkout rebuilt release 1.2's layouts and the change on both from 27cf88a's files in 10 minutes, and all twelve sums matched ``runs/release_sums/1.3.sha256``::

   finger_limit/revA/final/trammel_srch.def: OK
   finger_limit/revB/final/trammel_srch.odb: OK
   exit 0

r13.2: the fixes, one run after another
---------------------------------------

Each step is a tree of the RTL at that commit, laid out afresh at 4 threads and measured with the sign-off power and slack checks (``--only power,slack``):

.. list-table::
   :header-rows: 1

   * - step
     - power (mW)
     - setup, slow (ns)
     - hold, fast (ns)
   * - ``FINGER_LIMIT`` in the RTL (3623012)
     - 19.024
     - -0.009
     - +0.094
   * - P1 (9bb02fb)
     - 17.192
     - +0.141
     - +0.092
   * - P2 (e367fed)
     - 14.563
     - +0.135
     - +0.071
   * - P3 (26298ff)
     - 12.871
     - +0.167
     - +0.071
   * - P4 (af58a20)
     - 12.648
     - +0.177
     - +0.087

By unit (``scripts/power_breakdown.py``), the SRAM wrappers fell from 2.155 to 0.311 mW with P1, the DSP link from 2.985 to 1.260 mW with P2, the PN generator and the search controller from 1.572 to 0.813 mW with P3 and the capture unit from 0.453 to 0.161 mW with P4. The clock tree fell from 6.322 to 4.609 mW, most of it with P2 and P3. A first set of layouts for P2 to P4, with the DSP link's input word gated on ``dsp_in_valid`` and the output word on ``dsp_out_ready``, gave 14.113, 13.481 and 12.404 mW; the review found those enables fed from ports (E2), and the table is the set after the fix. The fold's layout missed setup by 9 ps on ``slp_corr_ack``'s path to its synchronizer, which the later layouts met; that path sets the margin of the release too (r13.4).

The first window runs on the P4 layout gave 7.378 mW for the capture and 77.544 mW for the first search window.

r13.3: first sign-off of the release layouts
--------------------------------------------

The whole sign-off on both revisions (``make signoff-release``) failed three ways::

   SIGNOFF FAIL trammel_srch_revb (not signed off): 25 passed; failed: mutants, gatesim, size, equiv, rtl, record
   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model
   error synth/build: files.synth: there is no file build/synth/trammel_srch.v

- Mutants: the four send slots of the DSP link, an unpacked array written under four gated clocks, became a memory with four write clocks in the mutant check's synthesis, which its prover cannot read (``Cannot find the model for subcircuit $mem_v2``). No survivor was tried for equivalence, and 25 of 30 fell short of 26. The slots are now a packed array of words, which gives no memory (commit e7e663a); the bench, the simulator's runs and the unit proof against release 1.3 passed again.
- Gatesim, size, equiv and rtl: a kit DRC run started beside the sign-off found the flow's inputs changed (a new make target in the tools include, which the stages hash) and ran the flow again from synthesis, which removes its netlist before writing it. Every stage gave the same files, and the final layout was not rewritten, but the sign-off runs found no synthesized netlist at that moment. Nothing is started on the build folder while a sign-off runs on it since.
- Record: ``runs/signoff.csv`` held release 1.3's figures.

r13.4: record runs
------------------

The release layouts (commit e7e663a, 8 threads), ``signoff run --record`` on both configurations side by side at 5 threads each, 38 minutes::

   SIGNOFF PASS trammel_srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trammel_srch_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Power 12.557 mW on A and 12.558 mW on B (clock 4.63, registers 6.54, logic 1.28, SRAMs 0.11 mW), against the goal of 15.0 mW. Setup at the slow corner +0.0348 ns on A and +0.0323 ns on B, on ``slp_corr_ack`` to ``u_slp_if.u_ack_sync.meta``, a path held to 3.0 ns from the port budget's reference, on which hold repair placed a delay cell::

   2.0868 v input external delay
   2.4219 v hold9500/X (sg13g2_dlygate4sd2_1)
   2.6339 v u_slp_if.u_ack_sync.meta$_DFF_PP0_/D (sg13g2_sdfrbpq_2)
   3.0000   max_delay, -0.3313 library setup time
   0.0348   slack (MET)

Hold +0.084 ns at the fast corner; mutants 28 of 30 and 19 of 20 (survivors 11, 23 and 101; 8 set aside by rule); coverage 99.33% of lines and 98.60% of branches; equiv and rtl passed; IR drop 0.033%; routed standard-cell area 866,389 um2 at 53.62% utilization. ``runs/signoff.csv`` took the figures of both, committed as be9af5a.

The window runs on the same layouts, each against release 1.3's figure for its window and revision::

   power_capture       7.564 mW (at most 13.962)
   power_search       77.207 mW (at most 83.196)
   power_revb_capture  7.564 mW (at most 13.959)
   power_revb_search  77.213 mW (at most 83.194)

Run with ``--only power,goals`` they failed the goals check on the locked goals, whose figures come from the bench and placement checks; the window's own goal passed. ``make power-windows`` now runs ``--only bench,placement,power,goals`` (commit bb89612).

The own checks on the same layouts: ``make spares`` PASS (1,092 spares in 78 groups, 78 flops on ``clk``, the reset and ``scan_en``, every logic cell within 150 um), scan shift PASS on both netlists (8 chains of 953 and 954 flops), the four-state reset check PASS on both, and ``make equivalence-final`` and ``make equivalence-revb`` proved.

r13.5: first release run, and revision B's clock
------------------------------------------------

From a clean clone of bb89612, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` (50 minutes) gave SIGNOFF PASS on both configurations, and its layouts equal those of r13.4 (DEF sums; the GDS files differ only in the date fields of their records)::

   SIGNOFF PASS trammel_srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trammel_srch_revb: 31 passed; not applicable: rebuilt, levels, faults
   13 passed, 1 failed

The step that failed was ``eco-check-signoff``, the ECO's clock bar of revision B against A on the sign-off parasitics::

   largest difference +16.0 ps, late arrival at register u_drift_est.late[15]$_DFFE_PP_/CLK (start 2.132652 ns, final 2.148699 ns)
   above 15 ps 6 of 7675
   FAIL 6 clock pins moved by more than 15 ps

No clock cell or clock net had changed (0 of 1,498 and 0 of 1,499). The six registers share the leaf net ``clknet_leaf_35__00455_`` behind the peak gate, whose capacitance rose from 11.8 to 17.7 fF: the ECO's router, free to move every net but the clock nets, had moved a fanout net of the drift estimator (``net3292``) beside it to make room for the moved outputs. The route stage of the ECO now holds every net that kept its wires, but those of the cells within 1 um of a cell on a touched net, as the metal-only change does (commit 7b08102). It held 45,130 nets, routed with 0 violations, and the largest clock difference against A fell from +14.3 to +4.9 ps with the flow's extraction. The cells touched are as before (97 moved, 0 added, removed or resized).

The path classes of that run (``make paths``, revision A, slow corner setup and fast corner hold, ns), beside release 1.3's:

.. list-table::
   :header-rows: 1

   * - class
     - 1.3, setup / hold
     - 1.4, setup / hold
     - 1.4 worst setup path
   * - register to register
     - +0.753 / +0.096
     - +0.422 / +0.087
     - ``u_corr_array`` lane 0 segment output to the combiner's rotation
   * - register to clock gate (new)
     - \-
     - +1.937 / +0.321
     - ``u_dsp_link.in_data[1]`` to the reply gate's enable
   * - SRAM read
     - +1.530 / +1.441
     - +1.685 / +1.405
     - ``u_energy0`` output to its read register
   * - SRAM write
     - +0.843 / +0.093
     - +1.336 / +0.084
     - ``u_drift_est.entry_pos`` to ``u_energy0`` address
   * - reset recovery and removal
     - +0.520 / +0.408
     - +0.145 / +0.342
     - ``rst_n`` to the reset synchronizer
   * - ``fa`` ports
     - +0.147 / +0.168
     - +1.687 / +0.136
     - ``fa_ready`` to ``fa_data``
   * - DSP inputs, outputs (3.4 ns)
     - +1.495, +3.301
     - +1.310, +3.270
     - ``dsp_out_ready`` to ``alloc_count[2]``
   * - sleep-controller ports
     - +0.220 (B)
     - +0.035 / not timed
     - ``slp_corr_ack`` to its synchronizer

The sleep-controller class is the only one below +0.10 ns in setup: the asynchronous inputs are held to 3.0 ns from the port budget's reference, and hold repair put a delay cell of 0.32 ns on each, which leaves +0.035 and +0.058 ns. The hold margins under +0.10 ns are repaired paths at the fast corner, as in release 1.3 (0.084 to 0.096 ns). The gate-enable class starts at no port.

r13.6: release run
------------------

From a clean clone of 7b08102, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` (49 minutes) built both revisions from nothing and ended ``14 passed, 0 failed``::

   SIGNOFF PASS trammel_srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trammel_srch_revb: 31 passed; not applicable: rebuilt, levels, faults

Revision A's layout is that of r13.4 and r13.5 (DEF sum); revision B's is that of the fixed ECO route in the work tree (DEF sum), with 428 nets routed again against A (1,870 before), power 12.556 mW and setup +0.031 ns. ``signoff run --record`` on that layout of B gave SIGNOFF PASS with 30 checks, and its figures went into ``runs/signoff.csv`` (commit 8d856be). The project's own checks, all passed:

.. code-block:: text

   utilization     53.62 % (target 53 %, band 50 to 56 %)                                      (A and B)
   skew          0.200 (A), 0.201 (B), extraction, slow corner
   SRAM mean arrival 1.231 ns, lead 0.682 ns (target 0.65, range 0.660 to 0.731)              (A; B 0.682)
   touched 97 of 1500 (added 0, removed 0, resized 0, moved 97)
   clock-network cells changed 0 of 1498
   clock nets rerouted 0 of 1499
   largest difference +5.4 ps, late arrival at register u_drift_est.difference[6]$_DFFE_PP_/CLK
   above 15 ps 0 of 7675
   dsp inputs   setup 0.3013  dsp_out_ready -> u_dsp_link.alloc_count[2]   (B, 4.4 ns, make paths-revb)
   dsp outputs  setup 2.4699  u_dsp_link.dsp_out_data[0] -> dsp_out_data[0] (B, 4.2 ns)
   spares: PASS (both); scan shift: PASS, 8 chains of 953 and 954 flops (both); reset x: PASS (both)
   equivalence: proved register by register (A and B against the stitched netlist)

The power check's figures of revision A in the release run::

   figures: power_mw=12.5575 internal 9.238, switching 3.307, leakage 0.012 (mW)
   clock 4.633, sequential 6.544, combinational 1.275, macro 0.106 (mW); workload 1,820,948 ns, 22,866 nJ

r13.7: the kit's decks on revision A
------------------------------------

On revision A's GDS of r13.4 (the same layout as the release's; its GDS differs from the release checkout's only in the date fields), in the work tree, beside the other runs:

- the full deck in deep mode with its extra and density rules (``make drc-full``, four parts, 2 h 46 min): ``Number of DRC errors for maximum rule set: 0``. The runner's own verdict fails on the density rules of a block without fill and on the SRAM layouts' pin shapes, as in releases 1.1 and 1.2, and ``scripts/drc_summary.py`` judged the markers against the listed rules::

     AFil.g                        1           32.9  listed: global Activ density under 35%: no active fill in the block
     M2Fil.h                      18    6.8 to 19.9  listed: Metal2 density in 800 um windows: no fill in the block
     metal1_pin_Offgrid         5120                 listed: Metal1 pin shapes inside the kit's SRAM layouts (not the block's)
     drc summary: PASS (5206 markers in 14 rules, all listed)

- the antenna deck (``make antenna-deck``, 20 minutes): ``drc summary: PASS (0 markers in 0 rules, all listed)``.

The stricter antenna deck was not run, and neither deck ran on revision B.

r13.8: hand-off, windows of revision B, CI
------------------------------------------

``make handoff`` in the release checkout of r13.6 built and checked the views of both revisions (12 minutes): ``0 failed`` for each, and ``lef pins: PASS (351 pins equal)`` against release 1.3's tables on each. ``make test-handoff-check`` there ended 5, 11, 16 and 16 passed with none failed (the abstract's antenna areas, the LEF pins on broken copies, and the views of A and B). ``make release-sums RELEASE=1.4`` there wrote ``runs/release_sums/1.4.sha256``. ``make rebuild-release RELEASE=1.4 COMMIT=7b08102`` in the working checkout then rebuilt both revisions from that commit's files (about 7 minutes) and matched all six sums.

The window runs of revision B on the layout of 7b08102 gave 7.562 mW for the capture and 77.206 mW for the search, against 13.959 and 83.194 mW (goals passed).

``.ci/run`` with an empty HOME and ``CI=true`` on clean clones:

- bb89612 (2 threads): ``17 passed, 2 failed``. The survivor proof of the capture gate and its bad-input test did not elaborate the capture unit's new ports; commit 6a79adf gives the proof the unit's gates under a latch model of the cell, on several clocks (depth 8).
- f95d70e (2 threads): ``19 passed, 0 failed``.
- 1897ae3, the release record (4 threads): ``19 passed, 0 failed`` in 11 min 47 s. The commits after it change records and documents only.
