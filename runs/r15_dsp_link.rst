r15: release 1.6, the DSP link mend
====================================

Four faults of the DSP link and the table-write path broke rules of Interface in every configuration: a register packet that paused during a search was never truncated, a waiting report could no longer be replaced once the packet ahead of it had its last word in a send slot, a complete table entry held at capture end was lost by a reset, and the enables and addresses of the offset list and the PN-state table were combinational in registers that ``rst_n`` clears asynchronously. Release 1.6 mends the RTL once and lays out revision A, revision B (the same ECO on A) and the 157.29 MHz grade again with release 1.5's flow, constraints and limits.

r15.1: the mend and its tests
-----------------------------

The causes, each mended where it lay (commit a5d1051):

- The pause timer was reloaded on every edge at which the link was frozen, and the link stays frozen from capture end until the block is next idle. It now reloads only while a table packet is held, which is also the only hold.
- ``start_report`` fired as soon as the send sequencer was idle, and the sequencer is idle once the last word of the packet ahead has a send slot. It now also waits for the slots and ``dsp_out_valid`` to be empty, so a waiting report is replaceable until the packet ahead has been taken. ``dsp_out_ready`` stays out of the condition, so that no port drives a gate's enable.
- The table-write slot ``wr_pending`` was cleared by ``rst_n``. It now takes the table reset, a reset that ``reset_sync`` makes from ``rst_n`` through three flops without a clear.
- The write request was ``wr_pending & ~frozen`` and the read enables were cleared asynchronously. The write request is now one register, the search's read enables take the table reset, and the drift estimator's offset request and address are registers, the request on the free clock so that a reset that stops the estimator's gated clock still drops it. The registered offset request adds one cycle to every search with a finger.

Tests, each seen to fail on the RTL before the mend:

.. list-table::
   :header-rows: 1

   * - check
     - RTL before the mend
     - RTL after the mend
   * - ``make dsp-link-faults`` (through the ports, 147 checks)
     - 28 fail, each in its fault's cases; side cases pass
     - 147 passed
   * - ``make table-ports`` (macro inputs from registers without asynchronous controls)
     - FAIL, 8 pins can move inside a cycle
     - PASS, 28 pins
   * - ``make prove-survivors``
     - 4 of 4 (old harnesses)
     - 4 of 4 (harnesses with the table reset and the registered requests)
   * - ``make equivalence-units``
     - 6 of 6
     - 6 of 6, against release 1.3 with the mend applied
   * - bench, ten runs, sign-off's Verilator and the simulator with assertions
     - pass
     - pass, every drift count one higher (largest 16,733)

The first fault test runs gave, on the RTL before the mend: ``trunc_search`` "reply header a5900010, expected address 00" (the ``ID`` read lost and ``THRESHOLD`` written with the read header); ``replace_reply`` "report header a58020c8, expected a58040c8"; ``replace_report`` "lost_reports 1, expected 2"; ``held_pn_ce2_new`` "result found 1 bin 0 timing 02c, expected 1 0 3a0" (the old seed's path at +44 where the new seed gives -96). The longest wait between two words of a report while a 32-pilot search's estimator reads the peak list is 128 cycles, against the derived bound 4P + 3 = 131.

r15.2: layouts
--------------

``make layout``, ``make layout-revb`` and ``make layout-fast`` at 8 threads each, from the mended RTL and release 1.5's flow. No setting changed. Stage times were 3 minutes for revision A, 3 minutes for the ECO of B and 5 minutes for the grade. The global routes ended with no edge short of tracks and detailed routing with 0 violations.

.. list-table::
   :header-rows: 1

   * - stage, worst slack (ns)
     - A setup
     - A hold (fast)
     - grade setup
     - grade hold (fast)
   * - global route
     - +0.605
     - +0.100
     - +0.028
     - +0.100
   * - route and repair
     - +0.326
     - +0.057
     - +0.088
     - +0.083

r15.3: first sign-off
---------------------

``make signoff THREADS=8 SIGNOFF_THREADS=3`` in the working tree (commit 0f0845f with the documents being edited). Every check of the three configurations passed but ``record``: the figures had moved from release 1.5's record rows beyond the 2% band.

.. code-block:: text

   trammel_srch       fail excepted_endpoints: 46, recorded as 44 (within 0.02)
                      fail setup_slack_ns: 0.14063, recorded as 0.82934 (within 0.17)
   trammel_srch_revb  fail excepted_endpoints: 46, recorded as 44 (within 0.02)
                      fail setup_slack_ns: 0.14251, recorded as 0.50266 (within 0.17)
   trammel_srch_fast  fail excepted_endpoints: 46, recorded as 44 (within 0.02)

The two new excepted endpoints are the first flop of the table reset's synchronizer, whose input is ``rst_n`` under the sleep inputs' 3.0 ns bound and hold false path, as the two requests' first flops are. The worst setup path of A and B is now the drift estimator's energy read into ``late`` (+0.141 and +0.143 ns), a path that the mend does not touch; in release 1.5's layout it had +0.83 ns. The grade's is a correlator lane sum (+0.106 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - A, 1.5
     - A, this run
     - B, this run
     - grade, 1.5
     - grade, this run
   * - setup (ns)
     - +0.829
     - +0.141
     - +0.143
     - +0.176
     - +0.106
   * - hold, fast corner (ns)
     - +0.058
     - +0.092
     - +0.092
     - +0.098
     - +0.094
   * - workload power (mW)
     - 12.540
     - 12.645
     - 12.643
     - 17.202
     - 16.944
   * - cell area (um2)
     - 871,106
     - 864,700
     - 864,700
     - 883,150
     - 882,060
   * - cells, sign-off count
     - 35,711
     - 35,679
     - 35,679
     - 36,548
     - 36,703
   * - ECO cells touched
     - \-
     - \-
     - 97
     - \-
     - \-

The first run also found ``make eco-check-signoff`` stopping on ``clock_arrival_diff.py``: since db47752 the arrival script reads a corner that this caller did not give (``AttributeError: 'Namespace' object has no attribute 'corner'``). Release 1.5's release run had been made before that commit. The script now names the slow corner (ad600d2), and revision B against A gives a largest clock difference of +8.0 ps, with 0 of 1,408 clock cells and 0 of 1,409 clock nets changed and 97 port buffers moved. Its bad-input test reads arrival tables and never starts a run, so it did not see the fault.

The run was stopped during ``spares-fast``, after the project's checks of A and B had passed (spares, measurements, path classes, routed netlists proved equal to the stitched one, 8 chains of 955 or 956 flops with no mismatch, 7 control outputs known after reset). The new make target of the fault tests had changed ``tools/tools.mk``, which every layout stage hashes, so ``spares-fast`` began to rebuild the grade while the record runs below were reading it. The release run rebuilt all three from the commit, and its DEF and netlists equal these byte for byte.

r15.4: record runs
------------------

``signoff run signoff/NAME.toml --record -j 3`` on the three configurations side by side, each with its own ``--out``, on the layouts of r15.2 (commit 0f0845f to c1aed52 in the tree, none of them a change of the design or flow). SIGNOFF PASS on all three (29, 30 and 29 checks), and ``runs/signoff.csv`` takes their figures (fa8e0bf), which equal those of r15.3.

r15.5: release run
------------------

A clean clone of fa8e0bf, with ``make signoff THREADS=8 SIGNOFF_THREADS=3 SIGNOFF_FLAGS=--release``: the three layouts from the commit, the whole sign-off on the three side by side, and the project's checks on every layout, in 95 minutes.

.. code-block:: text

   SIGNOFF PASS trammel_srch_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trammel_srch_revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS trammel_srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   20 passed, 0 failed

The final DEF and netlists of A and B equal those of r15.2 byte for byte (the GDS files carry their write time), and every figure equals that of the record runs. The project's checks on the three layouts: spares PASS; routed netlists proved equal to the stitched netlist register by register; 8 scan chains of 955 or 956 flops (grade 957 or 958) with no mismatch; 7 control outputs known after reset; ECO of B against A 97 port buffers moved, 0 of 1,408 clock cells and 0 of 1,409 clock nets changed, largest clock difference +8.0 ps; utilization 53.56% (grade 54.11%); register skew 0.183 ns (grade 0.165 ns); SRAM leads 0.607 to 0.672 ns, and in the grade 1.273 to 1.302 ns for the 512-word macros and 0.683 to 0.716 ns for the others. The path classes are in the release note.

r15.6: hand-off, sums, windows and CI
-------------------------------------

In the release checkout after r15.5: ``make handoff-a``, ``handoff-b`` and ``handoff-fast`` built and checked the views of the three configurations at their own clocks and budgets (0 failed each, 76 checks for A; LEF pins PASS, 351 pins equal to release 1.3's tables), and ``make release-sums RELEASE=1.6`` wrote ``runs/release_sums/1.6.sha256`` (the final DEF, netlist and database of all three). ``make test-handoff-check`` was not run again, since the hand-off check did not change.

``make power-windows`` in the working build, whose layouts equal the release checkout's: the capture and search windows are 7.689 and 76.847 mW on A, 7.687 and 76.847 mW on B (under release 1.3's 13.962 and 83.196 mW) and 10.244 and 103.69 mW on the grade.

CI: a clean clone of 3465e46 and ``env HOME= CI=true THREADS=4 bash .ci/run`` ended ``30 passed, 0 failed`` in 19 min 21 s, beside the record runs. The commits after 3465e46 change records and documents only.

Not run: the kit's full DRC deck and antenna decks on release 1.6's layouts, and the metal-only change flow on them.
