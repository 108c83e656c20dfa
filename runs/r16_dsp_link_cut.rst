r16: release 1.7, a table entry cut by a reset on the edge after its last word
==============================================================================

Release 1.6 wrote a table entry whose words had all been taken even when ``rst_n`` fell before its write, but only from the edge after the one that took the entry's last word. An entry whose last word was taken on the edge just before ``rst_n`` fell was lost, although the DSP had seen the word taken (Interface, Reset). Release 1.7 mends the RTL once and lays out revision A, revision B (the same ECO on A) and the 157.29 MHz grade again with release 1.6's flow, constraints and limits.

r16.1: the mend and its tests
-----------------------------

The cause lay in ``dsp_link``. A word taken on edge E is held in the input register during the cycle after E, and in that cycle the entry load was formed from ``in_valid``, ``rx_state``, ``table_pn`` and ``second_word``; the write slot ``wr_pending`` and the entry register loaded on edge E + 1. ``rst_n`` clears those four registers and ``table_addr`` asynchronously, so when it fell in that cycle the load never rose and the entry was dropped. The table reset protected the slot only from edge E + 1. The same held for an entry completed on the second or third edge after capture end, held during a search.

The mend (commit 11d536f) decides the entry on the take edge itself: ``entry_load`` is now a register, set by the edge that takes a word completing an entry in a table packet, and it takes the table reset as the slot does. The table and entry address (``table_pn``, ``table_addr``) lose their reset, since every header loads them before a table word reads them and the entry register loads them on the edge after the take. The input register never had a reset. With ``rst_n`` falling in the cycle after the take, the entry register and the slot load on the first edge after the fall and the write is made on the second, as for an entry already in the slot. Outside reset the entry loads on the same edge as before, so no port's timing, the pause count and the report rules do not change, and the bench's drift counts equal release 1.6's.

The slot is always free on the take edge: a pending write is granted in its own cycle (proved on the top level by ``table_write_grant``), and a frozen link takes no word. A word that completes an entry therefore never waits in the input register behind a pending write, which would be a second place for the fault.

.. list-table::
   :header-rows: 1

   * - check
     - RTL of release 1.6
     - RTL after the mend
   * - ``make dsp-link-faults`` (through the ports, 199 checks)
     - 18 fail: results, replies and bench of the six cases with ``rst_n`` falling in the cycle after the last word; the other cases pass, the ``_e1`` cases among them
     - 199 passed
   * - ``make test-dsp-link-faults``
     - \-
     - 47 of 47 as expected (release 1.6's RTL and release 1.5's among the inputs)
   * - ``make prove-survivors``
     - \-
     - 4 of 4, with ``entry_load`` tied to a held word that completes an entry as an invariant of ``dsp_take_hold``
   * - ``make equivalence-units``
     - \-
     - 6 of 6, release 1.3's DSP link with the same change in ``tests/equivalence/release13_mend.patch``
   * - ``make table-ports``
     - PASS
     - PASS, 28 pins
   * - ``make gate-activity``
     - \-
     - 37 of 37 after the entry gate's figure gained one unknown edge at power-up (its enable is now a register on the table reset); ``make test-gate-activity`` 15 of 15
   * - ``make bench-sim``, ``make reset-check``, ``make clock-rate``, ``make finger-limit-edge``
     - \-
     - 10 of 10 runs with the drift counts of release 1.6; PASS; 5 of 5; 8 of 8

The new cases, run by the locked testbench on case files from the reference model (``tests/dsp_link_faults/gen_faults.py``):

- ``cut_pn_e0``: while idle, the PN-state packet 0xA540012C with the true seed of entry 300, which held the seed XOR 0x01230457. Its data word was taken on edge 1343, and ``rst_n`` fell 6,167 ps after that edge and was low on three edges. No table was written again, and the wake that followed gave, on release 1.6's RTL, "result found 1 bin 0 timing 02c, expected 1 0 3a0": pilot 1's path, since pilot 0 was correlated with the old seed. ``cut_pn_e0_low1`` is the same with ``rst_n`` low on one edge, with the same outcome.
- ``cut_offset_e0`` and ``cut_offset_e0_low1``: the offset-list packet 0xA5300000, 0x0001012C, 0x00000000 for entry 0, which held ``pn_index`` 200, with its second word taken on edge 1365 and ``rst_n`` falling 7,377 ps later. Release 1.6's RTL searched ``pn_index`` 200 and gave the same wrong result.
- ``cut_pn_e1`` and ``cut_offset_e1``: ``rst_n`` falls in the cycle after the next edge. Both pass on release 1.6's RTL and after the mend.
- ``held_pn_ce2_cut`` and ``held_offset_ce2_cut``: the last word taken on the second edge after capture end and ``rst_n`` first low on the edge after it, during the search. Release 1.6's RTL gave the old entry's result; the mend gives the new one. The word of capture end + 1 could not be cut so, because the testbench's wait for capture end returns too late to place the reset (run 1 asked for an idle of 0 cycles).

On the RTL before release 1.6's mend 52 of the 199 checks fail: the 28 of release 1.6's suite and the 24 of the eight cases that a reset cuts, since that RTL loses an entry also a cycle later.

The sign-off command's mutants on the mended RTL (``make ci-function``): 28 of 30 caught (survivors 11 and 23, as in release 1.6) and 20 of 20 in control logic. Mutant 101, the DSP input register's load condition stuck at 1, which survived in release 1.6, was set aside by the command's rule ("changes only a RAM's idle pins, unused reads or order of words, or scan mode") and redrawn; its replacement, 111 (the SRAM read register's ``macro_men & macro_ren`` inverted), is caught by the ``dsp`` run. The project's proof of mutant 101's reason (``dsp_take_hold``) stays in CI.

r16.2: layouts
--------------

``make layout`` and ``make layout-revb`` at 8 threads and ``make layout-fast`` at 6, from the mended RTL (11d536f) and release 1.6's flow. No setting changed. Stage times were 3 minutes for revision A and 6 minutes for the grade. In the global routes the tightest window was at 102% (A) and 105% (grade) of what detailed routing can fill, with 0.0% and 0.2% of the die above 100%, and detailed routing ended with 0 violations on both.

.. list-table::
   :header-rows: 1

   * - stage, worst slack (ns)
     - A setup
     - A hold (fast)
     - grade setup
     - grade hold (fast)
   * - global route
     - +0.684
     - +0.101
     - +0.098
     - +0.100
   * - route and repair
     - +0.556
     - +0.052
     - +0.053
     - +0.093

Synthesis gives 36,436 cells for A and B (release 1.6: 36,675) and 37,024 for the grade (37,459). The mend itself adds one flop and turns ten flops with an asynchronous clear into plain ones; the rest of the difference is synthesis's and the layout flow's variation from one netlist to the next.

r16.3: record runs and the project's checks
-------------------------------------------

``signoff run signoff/NAME.toml --record -j 3`` on the three configurations side by side, each in its own folder, on the layouts of r16.2 (tree at 8ccacac to cd855b5, none of the commits in between a change of the design or flow). SIGNOFF PASS on all three (29, 30 and 29 checks), and ``runs/signoff.csv`` takes their figures (2228af8).

.. code-block:: text

   SIGNOFF PASS trammel_srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trammel_srch_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS trammel_srch_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - A, 1.6
     - A, this run
     - B, this run
     - grade, 1.6
     - grade, this run
   * - setup (ns)
     - +0.141
     - +0.449
     - +0.416
     - +0.106
     - +0.038
   * - hold, fast corner (ns)
     - +0.092
     - +0.060
     - +0.060
     - +0.094
     - +0.096
   * - workload power (mW)
     - 12.645
     - 12.628
     - 12.628
     - 16.944
     - 17.129
   * - cell area (um2)
     - 864,699
     - 861,793
     - 861,793
     - 882,056
     - 880,830
   * - cells, sign-off count
     - 35,679
     - 35,358
     - 35,358
     - 36,703
     - 36,374
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20

A's and B's worst setup path is now the peak list's read register into the drift estimator's ``entry_bin`` (+0.449 and +0.416 ns). The grade's is again a correlator lane sum, ``win_a`` into lane 12's ``sum_i_q`` (+0.038 ns, release 1.6: +0.106 ns on the same kind of path); the mend does not touch either. The grade's workload power rose by 0.19 mW, mostly in its clock tree (6.31 mW against 6.15 mW).

In every configuration's control draw the sign-off command set mutant 101 aside by its rule and redrew it (111, caught by the ``dsp`` run), so the control figure of A and B is 20 of 20 and the grade's 19 of 20, with its survivor 105 (``CLOCK_RATE`` never written), which ``make clock-rate`` catches.

The project's checks on these layouts, in the working build: ``make measure`` (utilization 53.47%, register skew 0.233 ns, SRAM leads 0.671 to 0.741 ns), ``measure-revb`` (53.47%, 0.232 ns, and B's DSP inputs at +0.527 ns under its budgets with the flow's extraction), ``spares`` and ``spares-revb`` (1,092 spares, PASS), ``paths`` and ``paths-revb``, ``eco-check-signoff`` (97 cells moved, 0 added, removed or resized; 0 of 1,462 clock cells and 0 of 1,463 clock nets changed; largest clock difference +8.3 ps), ``equivalence-final`` and ``equivalence-revb`` (proved register by register), ``scan-check-a`` and ``-b`` (8 chains of 955 or 956 flops, no mismatch), ``reset-check-a`` and ``-b`` (7 control outputs known); and on the grade ``measure-fast`` (54.07%, 512-word macros 1.292 to 1.335 ns ahead, the others 0.615 to 0.646 ns), ``spares-fast``, ``paths-fast``, ``equivalence-fast``, ``scan-check-fast`` (957 or 958 flops a chain) and ``reset-check-fast``. All 19 passed. ``make sram-lead-fast`` gives the grade's leads at the fast corner on sign-off's parasitics: 0.556 to 0.570 ns for the 512-word macros and 0.253 to 0.270 ns for the others. ``make gate-activity`` on the grade's RTL (``GATE_ACTIVITY_DEFINES=TRAMMEL_FAST_GRADE``, the script's 8.477 ns period, which the counts do not depend on) gives 37 of 37.

r16.4: release run
------------------

A clean clone of 2228af8 next to the specification's folder, with ``make signoff THREADS=8 SIGNOFF_THREADS=3 SIGNOFF_FLAGS=--release``: the three layouts from the commit, the whole sign-off on the three side by side, and the project's checks on every layout, in 72 minutes.

.. code-block:: text

   SIGNOFF PASS trammel_srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trammel_srch_revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS trammel_srch_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   20 passed, 0 failed

The final DEF, netlist and database of all three equal those of r16.2 byte for byte (``runs/release_sums/1.7.sha256`` checked against the working build, 9 of 9), and every figure of the three reports equals that of the record runs but the simulators' run times. The project's checks gave the figures of r16.3: spares PASS; routed netlists proved equal to the stitched netlist register by register; 8 scan chains of 955 or 956 flops (grade 957 or 958) with no mismatch; 7 control outputs known after reset; ECO of B against A 97 cells moved, 0 clock cells changed, largest clock difference +8.3 ps; utilization 53.47% (grade 54.07%); register skew 0.233 ns; SRAM leads 0.671 to 0.741 ns, and in the grade 1.292 to 1.335 ns for the 512-word macros and 0.615 to 0.646 ns for the others.

r16.5: hand-off, sums, windows and CI
-------------------------------------

In the release checkout after r16.4: ``make handoff-a``, ``handoff-b`` and ``handoff-fast`` built and checked the views of the three configurations at their own clocks and budgets (0 failed of 76 checks each; LEF pins PASS, 351 pins equal to release 1.3's tables), and ``make release-sums RELEASE=1.7`` wrote ``runs/release_sums/1.7.sha256`` (the final DEF, netlist and database of all three), which equal the working build's. A first try started ``make release-sums`` beside the three hand-off targets in the same checkout; ``release-sums`` and ``handoff-a`` stopped at once on the build's hash files, which both rewrote, the hand-off targets that followed were stopped by hand, and all four were then run one after the other. ``make test-handoff-check`` was not run again, since the hand-off check did not change.

``make power-windows`` in the working build, whose layouts equal the release checkout's: the capture and search windows are 7.652 and 77.102 mW on A, 7.651 and 77.105 mW on B (under release 1.3's 13.962 and 83.196 mW) and 10.406 and 104.14 mW on the grade.

CI: a clean clone of 8d996e6 and ``env HOME= CI=true THREADS=4 bash .ci/run`` ended ``30 passed, 0 failed`` in 16 min 5 s, beside the release run. The commits after 8d996e6 change records and documents only. A first CI clone of cd855b5 was started while an earlier start in the same folder was still running; its ``ci-function`` failed at the bench's link step ("error adding symbols: no more archived files") and the log mixed the two runs, so it counts for nothing. ``make ci-function`` alone in that clone then passed.

Not run: the kit's full DRC deck and antenna decks on release 1.7's layouts, and the metal-only change flow on them.
