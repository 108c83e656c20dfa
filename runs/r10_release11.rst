r10: release 1.1, both revisions from a clean checkout
======================================================

Release 1.1 is commit c2b2b3a. At that commit the locked limits name release 1.1's outline (die area 3,209,000 to 3,273,000 um2, commit 8c40b6d), ``signoff/pending`` holds only ``lock_cells_planned_size``, and the design, the flow, the constraints and the sign-off configuration are those of commit 11a9fba (runs r09.3 and r09.4). Every run below ran at commit c2b2b3a in a clean clone with an empty build folder, unless it names another folder.

r10.1: make signoff
-------------------

``make signoff`` at 8 threads (49 minutes, from 05:46 to 06:35 UTC, beside the DRC runs of r10.3) built revision A from the RTL and revision B by the ECO on A's routed database, ran the sign-off command on both configurations and the project's own checks on both layouts::

   == signoff-a
   SIGNOFF PASS trammel_srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   == signoff-b
   SIGNOFF PASS trammel_srch_revb: 31 passed; not applicable: rebuilt, levels, faults
   == eco-check-signoff
   touched 97 of 1500 (added 0, removed 0, resized 0, moved 97)
   fill removed 61, added 179 (resized 0, moved 0, not counted)
   clock-network cells changed 0 of 1290
   clock nets rerouted 0 of 1291
   largest difference +7.3 ps, late arrival at register u_freq_comb.cand_slot[4]$_DFF_P_/CLK (start 1.801541 ns, final 1.808864 ns)
   above 15 ps 0 of 7554
   13 passed, 0 failed

The synthesized netlist, both final DEF files and both final netlists are the same, byte for byte, as those of run r09.3 (commit 11a9fba, working build folder). The GDS files differ only in the date fields of their library and structure records (334 records in each; every other record of the 6.5 million is equal).

r10.2: record and release runs
------------------------------

A first attempt with both flags ended ``SIGNOFF ERROR`` (exit 2): the sign-off command refuses ``--record`` together with ``--release``, since the release bars compare the figures with ``runs/signoff.csv``, which must be written by a run of its own. So ``signoff run --record`` ran first on both configurations (4 cores each, side by side), then ``signoff run --release`` on both (4 cores each, side by side, each with its own ``--out``), all on the build of r10.1::

   SIGNOFF PASS trammel_srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trammel_srch_revb: 30 passed; not applicable: rebuilt, levels, faults, record

The record runs wrote ``runs/signoff.csv`` again, and it came out the same, byte for byte, as the file of r09.3, so the committed file holds the release build's figures. The record runs took 28 minutes (06:36 to 07:04 UTC) and the release runs 29 minutes (07:04 to 07:34 UTC). From the release runs, every check with its time from the run's start (revision A, then B)::

   signoff 1.6d: trammel_srch (block, ihp-sg13g2); logs in build/signoff/release_a
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 26 s
   PASS  bench        12 of 12 items passed, 83 s
   PASS  crossings    4 of 4 items passed, 106 s
   PASS  electrical   19 of 19 items passed, 240 s
   PASS  parasitics   3 of 3 items passed, 240 s
   PASS  slack        42 of 42 items passed, 244 s
   PASS  corners      12 of 12 items passed, 244 s
   PASS  antenna      1 of 1 items passed, 278 s
   PASS  placement    3 of 3 items passed, 324 s
   PASS  equiv        6 of 6 items passed, 459 s
   PASS  grid         7 of 7 items passed, 550 s
   PASS  exceptions   3 of 3 items passed, 649 s
   PASS  constrained  19 of 19 items passed, 649 s
   PASS  clocks       10 of 10 items passed, 652 s
   PASS  sdc          20 of 20 items passed, 656 s
   PASS  power        3 of 3 items passed, 659 s
   PASS  coverage     3 of 3 items passed, 735 s
   PASS  routing      6 of 6 items passed, 741 s
   PASS  ir           2 of 2 items passed, 1185 s
   PASS  rtl          7 of 7 items passed, 1318 s
   PASS  drc          3 of 3 items passed, 1365 s
   PASS  lvs          13 of 13 items passed, 1387 s
   PASS  macros       19 of 19 items passed, 1444 s
   PASS  gatesim      18 of 18 items passed, 1556 s
   PASS  mutants      2 of 2 items passed, 1752 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trammel_srch: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

   signoff 1.6d: trammel_srch_revb (block, ihp-sg13g2); logs in build/signoff/release_b
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  placement    3 of 3 items passed, 52 s
   PASS  crossings    4 of 4 items passed, 131 s
   PASS  bench        12 of 12 items passed, 152 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  grid         7 of 7 items passed, 171 s
   PASS  antenna      1 of 1 items passed, 225 s
   PASS  parasitics   3 of 3 items passed, 344 s
   PASS  electrical   19 of 19 items passed, 345 s
   PASS  slack        42 of 42 items passed, 347 s
   PASS  corners      12 of 12 items passed, 348 s
   PASS  frozen       4 of 4 items passed, 350 s
   PASS  exceptions   3 of 3 items passed, 530 s
   PASS  clocks       10 of 10 items passed, 530 s
   PASS  constrained  19 of 19 items passed, 530 s
   PASS  sdc          20 of 20 items passed, 604 s
   PASS  power        3 of 3 items passed, 798 s
   PASS  coverage     3 of 3 items passed, 798 s
   PASS  routing      6 of 6 items passed, 808 s
   PASS  lvs          13 of 13 items passed, 1196 s
   PASS  drc          3 of 3 items passed, 1319 s
   PASS  ir           2 of 2 items passed, 1438 s
   PASS  macros       19 of 19 items passed, 1460 s
   PASS  gatesim      18 of 18 items passed, 1474 s
   PASS  rtl          7 of 7 items passed, 1490 s
   PASS  mutants      2 of 2 items passed, 1676 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS trammel_srch_revb: 31 passed; not applicable: rebuilt, levels, faults

Goal items of the release runs: die area 3,241,058 um2 (3,209,000 to 3,273,000), aspect 2.000 (1.995 to 2.005), largest drift count 16,732 cycles (22,000), and in revision B ``eco_cells_touched`` 97 (1,500). Both report files carry ``release: true`` and no check that did not run. The drc check notes that the kit's extra rules were not run, as in every release run of over 10,000 cells; run r10.3 ran them.

Timing, both modes at every corner (sign-off, extracted parasitics; setup with 5% OCV and 0.25 ns uncertainty, hold with 0.05 ns):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - A setup (ns)
     - A hold (ns)
     - B setup (ns)
     - B hold (ns)
   * - func, slow (1.08 V, 125 C)
     - +0.261
     - +0.312
     - +0.192
     - +0.312
   * - func, typical (1.20 V, 25 C)
     - +1.250
     - +0.186
     - +1.249
     - +0.186
   * - func, fast (1.32 V, -40 C)
     - +1.824
     - +0.097
     - +1.824
     - +0.097
   * - shift, slow
     - +18.144
     - +0.323
     - +18.141
     - +0.323
   * - shift, typical
     - +20.300
     - +0.186
     - +20.298
     - +0.186
   * - shift, fast
     - +21.539
     - +0.101
     - +21.538
     - +0.101

The worst path of each class (``make paths``, ``make paths-revb``, in r10.1) is the same as in r09.3: register to register +0.351 / +0.101 ns, SRAM read +1.490 / +1.494 ns (B +1.489 / +1.493), SRAM write +0.858 / +0.097 ns (B +0.839 / +0.097), reset recovery and removal +0.501 / +0.324 ns (B +0.494 / +0.326), the sleep input ``slp_corr_ack`` +0.261 ns (B +0.259), DSP inputs +1.192 ns at 3.4 ns (B +0.192 ns at 4.4 ns), DSP outputs +3.369 ns (B +2.570 ns at 4.2 ns).

Figures that moved from r09.3
-----------------------------

One figure moved: the mutant count of the whole-module draw, 28 of 30 (93.3%) in every sign-off run of r10 and in ``make ci`` at the same commit, against 29 of 30 (96.7%) in r09.3 and r09.4. Mutant 22 (the held value of ``rank_out`` in ``peak_track`` with bit 0 stuck at 0) was proved equivalent by the sign-off command in r09.3 and counted as a survivor in r10. What was compared:

- The RTL, the draw and the mutated files are the same: the command's ``mutated.v``, ``rtl15.sv`` and ``models.v`` have the same SHA-256 in r09.3 and in r10.
- The command's own proof of the mutant ends in r09.3 (``Property proved. Time = 12.95 sec``, under a limit of 15 s of CPU time that its log's command line shows). In r10 the problem that its solver logs differs from the first frame on (3 frames and 135 clauses at 0.6 s, against 21 frames at 0.1 s in r09.3), and the log ends without a result.

So the command's proof of this mutant does not repeat between runs on the same inputs, and the difference is the command's own. The bar (85%) is met either way. The reason that the mutant changes nothing is now proved by the project (``make prove-survivors``, commit 097760a): ``rank_out`` is 0 whenever ``writing`` is low, so the bit that the mutant forces to 0 is always 0 when it is used. Nothing else moved: every figure of ``runs/signoff.csv`` is the same, and so are power (17.79 mW), coverage (99.3% of lines, 98.6% of branches), the control-logic draw (19 of 20) and the project's own measurements (utilization 52.91%, skew 0.199 ns, SRAM clock lead 0.572 ns, ECO figures above).

r10.3: the kit's full DRC deck and its antenna deck
---------------------------------------------------

The sign-off command runs the kit's main DRC rules with the SRAMs as black boxes and leaves out the extra rules and the density rules at this size, and it runs the router's antenna check. The kit's own runner ran on each revision's final GDS from 05:43 UTC, four runs side by side:

- the full deck in deep mode, in four parts of two threads each, with extra and density rules (the command of ``make drc-full`` and ``make drc-full-revb``): 1 h 53 min (A) and 1 h 49 min (B);
- the antenna deck (``--antenna_only``, one thread; ``make antenna-deck``, ``make antenna-deck-revb``): 19 min each.

They read the GDS files of the working build of r09.3, whose layouts are those of r10.1 (above). ``scripts/drc_summary.py`` counted the markers of each rule against ``scripts/drc_expected.txt`` and ``scripts/antenna_expected.txt``: PASS on all four.

Antenna deck, both revisions: rules Ant.a and Ant.c, Ant.b and Ant.e on the cumulative metal after each layer from Metal1 to TopMetal2 (with and without a diode on the net), and Ant.g, Ant.h and Ant.i ran, and none fired::

   KLayout DRC Check Passed: No DRC violations detected in the layout.
   drc summary: PASS (0 markers in 0 rules, all listed)

Full deck, both revisions: ``Number of DRC errors for maximum rule set: 0``, and no rule of the main deck or the extra rules fired. What fired:

.. list-table::
   :header-rows: 1

   * - rule
     - markers, A and B
     - figure, A; B
     - cause
   * - metal1_pin_Offgrid
     - 5,120 and 5,120
     - \-
     - Metal1 pin shapes of the kit's SRAM layouts: 2,048 markers are reported in the SRAM cells and 3,072 in the top cell inside an SRAM outline of the final DEF; none lies elsewhere. The kit's, not the block's; the same count as release 1.0 (r07).
   * - M1.j, M2.j, M3.j, M4.j, M5.j (global density, at least 35%)
     - one each
     - 25.8, 13.5, 16.6, 15.6, 11.6%; 25.8, 13.6, 16.4, 15.6, 11.6%
     - no metal fill in the block
   * - TM1.c, TM2.c (global density, at least 25%)
     - one each
     - 9.7% and 0%, in both
     - no fill; nothing is drawn on TopMetal2, which is left to the top
   * - AFil.g (global Activ density, at least 35%)
     - one
     - 32.8%, in both
     - no active fill
   * - M1Fil.h to M5Fil.h (density in 800 um windows)
     - 6, 18, 18, 18, 18
     - lowest window 19.8, 6.1, 9.5, 5.9, 5.9%; 19.8, 6.4, 8.1, 5.9, 5.9%
     - no metal fill

From the runner's log of revision A::

   Number of DRC errors for maximum rule set: 0
   Violated rules are : {'M3Fil.h', 'M5Fil.h', 'AFil.g', 'M4.j', 'M2Fil.h', 'TM1.c', 'M2.j', 'metal1_pin_Offgrid',
                         'M1Fil.h', 'TM2.c', 'M3.j', 'M4Fil.h', 'M1.j', 'M5.j'}
   Total DRC Run time: 6758.59 seconds (including execution, analysis, and reporting)

The density rules fail as in release 1.0 (r07.2), because the block is delivered without metal or active fill; the fill of the chip, over this block too, belongs to the top (Integration, Fill and density). No rule fired whose cause is the block's, so the flow did not change. The place of the off-grid markers was read once from the markers' coordinates against the SRAM outlines of each final DEF, by a reading that is not a committed check.

Not run: the stricter antenna deck that also counts a diode joined only through a higher metal; the kit's deck on a GDS of the top with the block inside.

r10.4: signoff lock at release 1.0's commit
-------------------------------------------

Release 1.0 (commit ed4d445) was signed off against the limits of its time. In a clone of ed4d445 beside today's locked limits, ``signoff lock`` reports::

   fail files: 1 of 22 locked files are missing or changed: signoff/trammel_srch.limits.toml
   pass pending: 0 pending rows are not on the locked list
   LOCK FAIL

The one changed file is the die-area goal: release 1.0's limits name its own outline (3,496,000 to 3,567,000 um2, die 2,658 x 1,329 um), today's name release 1.1's. Release 1.0's sign-off at ed4d445 therefore stands against its own limits file, which that commit holds, and not against today's.

r10.5: make ci and the hand-off views
-------------------------------------

``make ci`` on a clean clone of c2b2b3a with an empty HOME: ``14 passed, 0 failed`` in 7 min 43 s at 4 threads; on a clean clone of 2eb7677 (the record and notes of this run): the same, in 7 min 36 s.

The new targets ran once end to end in the release checkout after r10.3: ``make antenna-deck-revb`` (17 minutes) ended ``drc summary: PASS (0 markers in 0 rules, all listed)``, and ``make drc-full`` on the release build's own GDS of revision A (1 h 48 min, 07:46 to 09:34 UTC) gave the same 14 rules with the same counts and densities as r10.3 and ended ``drc summary: PASS (5206 markers in 14 rules, all listed)``. ``make handoff`` in the release checkout (6.5 minutes, 07:38 to 07:45 UTC) built the views of both revisions (GDS, LEF abstract with pin antenna figures, Liberty and SPEF at three corners, netlists, resolved SDC of func and shift, pin orders) and its check passed every item: 148 ``ok`` lines, ``0 failed`` for each revision.

r10.6: release 1.0 rebuilt
--------------------------

A clean clone of ed4d445 with an empty build folder: ``make layout layout-revb`` at 8 threads built both revisions of release 1.0 without error. Revision A's final DEF and netlist are the same, byte for byte, as those of the build of run r06 kept since (SHA-256 3cd592c8... and 86e02e45...). No kept build of revision B was at hand to compare with. ``make handoff`` then built and checked the views of both revisions: 148 ``ok`` lines, ``0 failed`` for each. The sign-off command was not run there: its lock check compares with today's locked limits and fails (r10.4).

