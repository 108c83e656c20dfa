Release notes
=============

Release 1.7
-----------

Release 1.7 is commit 2228af8. It mends one fault of the DSP link, which broke a rule of Interface in every configuration, and lays out revision A, revision B (the same ECO on A) and the 157.29 MHz grade again with release 1.6's flow, constraints and limits (run record r16):

- A table entry whose last word was taken on the edge just before ``rst_n`` fell was lost, although the DSP had seen the word taken: the entry was loaded into the write slot on the next edge from registers that ``rst_n`` clears. The edge that takes the last word now records the entry in a register on the table reset, so the entry is written within three edges of ``rst_n`` falling, also when it completes on capture end + 2 and is held during a search (Interface, Reset).

Outside reset the entry is loaded on the same edge as before, so the bench's drift counts, the ports' timing, the pause count and the report rules are release 1.6's. Ports, registers, packets, outline, pins, SRAM places and sign-off limits are release 1.6's.

.. list-table::
   :header-rows: 1

   * - configuration
     - sign-off configuration
     - verdict
   * - A, 117.96 MHz
     - ``signoff/trammel_srch.toml``
     - SIGNOFF PASS with ``--release`` (30 checks, run r16.4); SIGNOFF PASS (record run r16.3)
   * - B, 117.96 MHz, ECO on A
     - ``signoff/trammel_srch_revb.toml``
     - SIGNOFF PASS with ``--release`` (31 checks, run r16.4); SIGNOFF PASS (record run r16.3)
   * - A, 157.29 MHz grade
     - ``signoff/trammel_srch_fast.toml``
     - SIGNOFF PASS with ``--release`` (30 checks, run r16.4); SIGNOFF PASS (record run r16.3)

Figures
~~~~~~~

From the release run r16.4 at 2228af8, beside release 1.6 (r15.5). Timing is sign-off's, with extracted parasitics, 5% OCV, 0.25 ns setup and 0.05 ns hold uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.6, A
     - 1.7, A
     - 1.7, B
     - 1.6, grade
     - 1.7, grade
   * - setup, func, slow / typical / fast (ns)
     - +0.141 / +2.509 / +2.705
     - +0.449 / +2.457 / +2.709
     - +0.416 / +1.828 / +2.545
     - +0.106 / +1.817 / +2.409
     - +0.038 / +1.773 / +2.365
   * - worst setup path, func, slow
     - ``u_drift_est.entry_bin`` to ``u_drift_est.late[15]``
     - ``u_peaks.dout[2]`` to ``u_drift_est.entry_bin[0][1]``
     - the same
     - ``u_corr_array.win_b[17]`` to lane 5's ``sum_q_q[7]``
     - ``u_corr_array.win_a[22][4]`` to lane 12's ``sum_i_q[7]``
   * - hold, func, slow / typical / fast (ns)
     - +0.288 / +0.167 / +0.092
     - +0.260 / +0.135 / +0.060
     - +0.260 / +0.134 / +0.060
     - +0.313 / +0.183 / +0.094
     - +0.330 / +0.192 / +0.096
   * - reset recovery and removal, func, slow (ns)
     - +1.175 / +0.965
     - +0.989 / +0.773
     - +0.989 / +0.776
     - +1.045 / +0.927
     - +0.335 / +0.828
   * - workload power (mW)
     - 12.645
     - 12.628
     - 12.628
     - 16.944
     - 17.129
   * - capture and search windows (mW, ``make power-windows``, run r16.3)
     - 7.689, 76.847
     - 7.652, 77.102
     - 7.651, 77.105
     - 10.244, 103.69
     - 10.406, 104.14
   * - clock, registers, logic, SRAMs (mW)
     - 4.65, 6.57, 1.32, 0.11
     - 4.63, 6.58, 1.31, 0.11
     - the same
     - 6.15, 8.78, 1.87, 0.14
     - 6.31, 8.80, 1.87, 0.14
   * - logic cells (sign-off count); synthesized cells
     - 35,679; 36,675
     - 35,358; 36,436
     - the same
     - 36,703; 37,459
     - 36,374; 37,024
   * - routed standard-cell area; utilization
     - 864,699 um2; 53.56%
     - 861,793 um2; 53.47%
     - the same
     - 882,056 um2; 54.11%
     - 880,830 um2; 54.07%
   * - wire length
     - 2,834,693 um
     - 2,747,540 um
     - 2,739,303 um
     - 2,843,883 um
     - 2,846,165 um
   * - static IR drop
     - 0.069% (0.82 mV)
     - 0.046% (0.55 mV)
     - 0.046%
     - 0.065% (0.78 mV)
     - 0.075% (0.90 mV)
   * - function: bench, mutants, coverage
     - 10 of 10; 28 of 30 and 19 of 20; 99.34% and 98.40%
     - 10 of 10; 28 of 30 and 20 of 20; 99.34% and 98.42%
     - the same RTL
     - 10 of 10 at 6.357 ns; 28 of 30 and 18 of 20; 99.26% and 98.18%
     - 10 of 10 at 6.357 ns; 28 of 30 and 19 of 20; 99.26% and 98.21%
   * - largest drift count (cycles)
     - 16,733
     - 16,733
     - 16,733
     - 16,733
     - 16,733
   * - DRC (kit's main rules, sign-off), LVS, antennas
     - 0 markers, clean, 0 violations
     - the same
     - the same
     - the same
     - the same
   * - ECO of revision B against A (``make eco-check-signoff``)
     - \-
     - \-
     - 97 moved, 0 added, removed or resized; 0 of 1,462 clock cells and 0 of 1,463 clock nets changed; largest clock difference +8.3 ps
     - \-
     - \-

The control mutants of A and B are 20 of 20 because the sign-off command now sets mutant 101 (the DSP input register's load condition, release 1.6's survivor) aside by its rule for a RAM's idle pins and redraws it; the redrawn mutant is caught. The grade keeps its survivor 105. The grade's setup margin, +0.038 ns on a correlator lane sum, is the smallest of the three, and its power rose by 0.19 mW, mostly in the clock tree. The mend does not touch that path or the correlator's clock branches: it adds one flop and turns ten flops with an asynchronous clear into plain ones, and the rest moved with the layout of the new netlist, which was not analysed further.

Path classes
~~~~~~~~~~~~

``make paths``, ``make paths-revb`` and ``make paths-fast`` on the sign-off parasitics of the layouts that the release run rebuilt byte for byte (run r16.3): the worst setup path of each class at the slow corner and the worst hold path at the fast corner (ns).

.. list-table::
   :header-rows: 1

   * - class
     - 1.6, A
     - 1.7, A
     - 1.7, B
     - 1.6, grade
     - 1.7, grade
   * - register to register
     - +0.141 / +0.092
     - +0.449 / +0.060
     - +0.416 / +0.060
     - +0.106 / +0.094
     - +0.038 / +0.096
   * - register to clock gate
     - +2.236 / +0.318
     - +2.653 / +0.284
     - +2.649 / +0.284
     - +1.428 / +0.294
     - +1.411 / +0.306
   * - SRAM read
     - +1.621 / +1.429
     - +1.702 / +1.380
     - +1.702 / +1.380
     - +0.176 / +1.437
     - +0.191 / +1.453
   * - SRAM write
     - +1.395 / +0.110
     - +0.620 / +0.104
     - +0.554 / +0.104
     - +0.368 / +0.102
     - +0.475 / +0.100
   * - reset recovery and removal
     - +1.175 / +0.339
     - +0.989 / +0.280
     - +0.989 / +0.281
     - +1.045 / +0.308
     - +0.335 / +0.303
   * - sample bus inputs, outputs
     - +1.995 / +0.118, +1.592 / +0.339
     - +2.152 / +0.098, +2.925 / +0.202
     - +2.152 / +0.097, +2.851 / +0.195
     - +0.862 / +0.140, +1.229 / +0.197
     - +1.139 / +0.121, +1.618 / +0.198
   * - ``fa`` ports
     - +1.209 / +0.135
     - +1.109 / +0.171
     - +1.097 / +0.171
     - +1.050 / +0.189
     - +1.064 / +0.125
   * - DSP inputs, outputs
     - +1.195 / +0.223, +2.910 / +0.291 (3.4 ns)
     - +1.489 / +0.215, +3.345 / +0.343 (3.4 ns)
     - +0.488 / +0.215, +2.545 / +0.343 (4.4 and 4.2 ns)
     - +0.733 / +0.180, +2.009 / +0.355 (2.55 ns)
     - +0.723 / +0.199, +1.933 / +0.322 (2.55 ns)
   * - sleep-controller ports
     - +2.268 / not timed
     - +2.283 / not timed
     - +2.279 / not timed
     - +2.285 / not timed
     - +2.296 / not timed
   * - scan ports
     - +1.836 / +0.202
     - +2.091 / +0.178
     - +2.082 / +0.177
     - +1.328 / +0.158
     - +1.231 / +0.170

Revision B's DSP input margin (+0.488 ns, ``dsp_out_ready`` to the output word register at its 4.4 ns budget) is the smallest port figure; it was +0.194 ns in release 1.6's layout.

SRAM clock lead
~~~~~~~~~~~~~~~

At the slow corner (``make measure``, ``make measure-fast``, flow extraction) revision A's macros lead the registers' mean clock arrival by 0.671 to 0.741 ns, and the grade's 512-word macros by 1.292 to 1.335 ns and its other six by 0.615 to 0.646 ns.

Bench
~~~~~

The ten runs of the locked testbench give the results and drift counts of release 1.6 (largest 16,733 cycles, 5,267 cycles inside the drift deadline of 22,000).

What changed from release 1.6, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- RTL: the fault above, in ``dsp_link``: ``entry_load`` is a register on the table reset, set by the take edge, and the table and entry address have no reset.
- Tests: eight cases of entries cut by a reset in ``make dsp-link-faults`` (199 checks; 18 fail on release 1.6's RTL), with ``tests/dsp_link_faults/before_cut.patch`` in its bad-input test. The survivor proof of the DSP input register, the unit proofs' reference (release 1.3's DSP link with the same change) and the entry gate's unknown edge in the gate activity figures follow the RTL (Verification, DSP link and table writes across a reset).
- Interface's rule is unchanged; Specification, Clocks and resets names the new register.

Open or not run at this release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The metal-only change flow (``make change``, ``eco/finger_limit`` and the spare-cell ECO scripts) runs on release 1.4's bases, from commit 7b08102's layouts, and was not tried on release 1.5's, 1.6's or 1.7's.
- The kit's full DRC and antenna decks did not run on release 1.7's layouts (they ran on release 1.5's revision B and grade, r14.9).
- The open items of release 1.6 stand but the one mended here: the grade's 128-cycle branch outside sign-off's bench, the cell count above the requirements' estimate (``signoff/pending``), no fill, no partial metal areas in the abstract, and the spare flops on the free clock.

Rebuilding
~~~~~~~~~~

Release 1.7: a clean checkout of 2228af8 and ``make signoff SIGNOFF_FLAGS=--release`` (8 threads for the layouts), then ``make handoff-a handoff-b handoff-fast``. ``runs/release_sums/1.7.sha256`` records the sums of the final DEF, netlist and database of all three, and ``make rebuild-release RELEASE=1.7 COMMIT=2228af8 RELEASE_TARGETS="layout layout-revb layout-fast"`` rebuilds them from that commit.

Release 1.6
-----------

Release 1.6 is commit fa8e0bf. It mends four faults of the DSP link and the table-write path, which broke rules of Interface in every configuration, and lays out revision A, revision B (the same ECO on A) and the 157.29 MHz grade again with release 1.5's flow, constraints and limits (run record r15):

- A register packet that paused during a search was never truncated, because the pause timer was held from capture end until the block was next idle. Only a held table packet stops the count now (Interface, Packets from the DSP).
- A waiting report moved into the send sequencer as soon as the last word of the packet ahead had a send slot, so a later search could not replace it. It now waits until the packet ahead has been taken (Interface, Packets to the DSP).
- A complete table entry held at capture end was lost by a reset. The table-write slot now takes a reset that falls on a clock edge three edges after ``rst_n``, so the entry is written first (Interface, Reset).
- The enables and addresses of the offset list and the PN-state table could change inside a cycle when ``rst_n`` fell. They now come from registers on that reset, which ``make table-ports`` checks (Specification, Clocks and resets).

The registered offset request of the drift estimator adds one cycle to every search with a finger: the largest drift count is 16,733 cycles against 16,732. Ports, registers, packets, outline, pins, SRAM places and sign-off limits are release 1.5's.

.. list-table::
   :header-rows: 1

   * - configuration
     - sign-off configuration
     - verdict
   * - A, 117.96 MHz
     - ``signoff/trammel_srch.toml``
     - SIGNOFF PASS with ``--release`` (30 checks, run r15.5); SIGNOFF PASS (record run r15.4)
   * - B, 117.96 MHz, ECO on A
     - ``signoff/trammel_srch_revb.toml``
     - SIGNOFF PASS with ``--release`` (31 checks, run r15.5); SIGNOFF PASS (record run r15.4)
   * - A, 157.29 MHz grade
     - ``signoff/trammel_srch_fast.toml``
     - SIGNOFF PASS with ``--release`` (30 checks, run r15.5); SIGNOFF PASS (record run r15.4)

Figures
~~~~~~~

From the release run r15.5 at fa8e0bf, beside release 1.5 (r14.8). Timing is sign-off's, with extracted parasitics, 5% OCV, 0.25 ns setup and 0.05 ns hold uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5, A
     - 1.6, A
     - 1.6, B
     - 1.5, grade
     - 1.6, grade
   * - setup, func, slow / typical / fast (ns)
     - +0.829 / +2.659 / +2.824
     - +0.141 / +2.509 / +2.705
     - +0.143 / +1.609 / +2.395
     - +0.176 / +1.766 / +2.371
     - +0.106 / +1.817 / +2.409
   * - worst setup path, func, slow
     - ``u_drift_est.entry_pos`` to ``u_energy0``'s address
     - ``u_drift_est.entry_bin`` to ``u_drift_est.late[15]``
     - the same
     - ``u_pn_gen.run_i[6]`` to lane 12's ``sum_i_q[7]``
     - ``u_corr_array.win_b[17]`` to lane 5's ``sum_q_q[7]``
   * - hold, func, slow / typical / fast (ns)
     - +0.256 / +0.135 / +0.058
     - +0.288 / +0.167 / +0.092
     - +0.288 / +0.167 / +0.092
     - +0.323 / +0.185 / +0.098
     - +0.313 / +0.183 / +0.094
   * - reset recovery and removal, func, slow (ns)
     - +1.156 / +0.384
     - +1.175 / +0.965
     - +1.159 / +0.976
     - +1.911 / +0.346
     - +1.045 / +0.927
   * - workload power (mW)
     - 12.540
     - 12.645
     - 12.643
     - 17.202
     - 16.944
   * - capture and search windows (mW, ``make power-windows``, run r15.6)
     - 7.476, 78.015
     - 7.689, 76.847
     - 7.687, 76.847
     - 10.406, 105.06
     - 10.244, 103.69
   * - clock, registers, logic, SRAMs (mW)
     - 4.62, 6.54, 1.28, 0.11
     - 4.65, 6.57, 1.32, 0.11
     - the same
     - 6.41, 8.78, 1.88, 0.14
     - 6.15, 8.78, 1.87, 0.14
   * - logic cells (sign-off count); synthesized cells
     - 35,711; 36,779
     - 35,679; 36,675
     - the same
     - 36,548; 37,285
     - 36,703; 37,459
   * - routed standard-cell area; utilization
     - 871,106 um2; 53.76%
     - 864,699 um2; 53.56%
     - the same
     - 883,150 um2; 54.15%
     - 882,056 um2; 54.11%
   * - wire length
     - 2,817,580 um
     - 2,834,693 um
     - 2,810,939 um
     - 2,900,790 um
     - 2,843,883 um
   * - static IR drop
     - 0.036%
     - 0.069% (0.82 mV)
     - 0.068%
     - 0.081%
     - 0.065% (0.78 mV)
   * - function: bench, mutants, coverage
     - 10 of 10; 28 of 30 and 19 of 20; 99.3% and 98.6%
     - 10 of 10; 28 of 30 and 19 of 20; 99.34% and 98.40%
     - the same RTL
     - 10 of 10 at 6.357 ns; 28 of 30 and 18 of 20; 99.25% and 98.38%
     - 10 of 10 at 6.357 ns; 28 of 30 and 18 of 20; 99.26% and 98.18%
   * - largest drift count (cycles)
     - 16,732
     - 16,733
     - 16,733
     - 16,732
     - 16,733
   * - DRC (kit's main rules, sign-off), LVS, antennas
     - 0 markers, clean, 0 violations
     - the same
     - the same
     - the same
     - the same
   * - ECO of revision B against A (``make eco-check-signoff``)
     - \-
     - \-
     - 97 moved, 0 added, removed or resized; 0 of 1,408 clock cells and 0 of 1,409 clock nets changed; largest clock difference +8.0 ps
     - \-
     - \-

A's and B's worst setup path is now the drift estimator's energy read into ``late``, a path that the mend does not touch, at +0.14 ns where release 1.5's layout had +0.83 ns on A. The mend's registers add little: the table reset's three flops, the write request and the estimator's registered offset request and address (ten flops). The rest of each difference is the layout flow's variation from one netlist to the next.

Path classes
~~~~~~~~~~~~

``make paths``, ``make paths-revb`` and ``make paths-fast`` on the release run's sign-off parasitics: the worst setup path of each class at the slow corner and the worst hold path at the fast corner (ns).

.. list-table::
   :header-rows: 1

   * - class
     - 1.5, A
     - 1.6, A
     - 1.6, B
     - 1.5, grade
     - 1.6, grade
   * - register to register
     - +0.872 / +0.064
     - +0.141 / +0.092
     - +0.143 / +0.092
     - +0.176 / +0.098
     - +0.106 / +0.094
   * - register to clock gate
     - +2.852 / +0.290
     - +2.236 / +0.318
     - +2.263 / +0.318
     - +0.982 / +0.333
     - +1.428 / +0.294
   * - SRAM read
     - +1.685 / +1.379
     - +1.621 / +1.429
     - +1.621 / +1.429
     - +0.194 / +1.463
     - +0.176 / +1.437
   * - SRAM write
     - +0.829 / +0.058
     - +1.395 / +0.110
     - +1.396 / +0.110
     - +0.448 / +0.136
     - +0.368 / +0.102
   * - reset recovery and removal
     - +1.156 / +0.384
     - +1.175 / +0.339
     - +1.159 / +0.343
     - +1.911 / +0.346
     - +1.045 / +0.308
   * - sample bus inputs, outputs
     - +2.609 / +0.148, +1.712 / +0.342
     - +1.995 / +0.118, +1.592 / +0.339
     - +1.995 / +0.119, +1.470 / +0.247
     - +1.390 / +0.113, +1.476 / +0.188
     - +0.862 / +0.140, +1.229 / +0.197
   * - ``fa`` ports
     - +1.466 / +0.130
     - +1.209 / +0.135
     - +1.207 / +0.135
     - +0.992 / +0.180
     - +1.050 / +0.189
   * - DSP inputs, outputs
     - +1.500 / +0.141, +3.379 / +0.297 (3.4 ns)
     - +1.195 / +0.223, +2.910 / +0.291 (3.4 ns)
     - +0.194 / +0.223, +2.114 / +0.291 (4.4 and 4.2 ns)
     - +0.685 / +0.235, +1.951 / +0.336 (2.55 ns)
     - +0.733 / +0.180, +2.009 / +0.355 (2.55 ns)
   * - sleep-controller ports
     - +2.386 / not timed
     - +2.268 / not timed
     - +2.265 / not timed
     - +2.154 / not timed
     - +2.285 / not timed
   * - scan ports
     - +1.338 / +0.204
     - +1.836 / +0.202
     - +1.818 / +0.201
     - +1.202 / +0.188
     - +1.328 / +0.158

Revision B's DSP input margin (+0.194 ns, ``dsp_out_ready`` to the send queue's count at its 4.4 ns budget) is the smallest port figure; it was +0.503 ns in release 1.5's layout.

SRAM clock lead
~~~~~~~~~~~~~~~

At the slow corner (``make measure``, ``make measure-fast``, flow extraction) revision A's macros lead the registers' mean clock arrival by 0.607 to 0.672 ns, and the grade's 512-word macros by 1.273 to 1.302 ns and its other six by 0.683 to 0.716 ns. At the fast corner on sign-off's parasitics (``make sram-lead-fast``) the grade's leads are 0.530 to 0.539 ns and 0.281 to 0.291 ns.

Bench
~~~~~

The ten runs of the locked testbench give the results of release 1.5. The count of cycles from capture end to the result of every search with a finger is one higher, because the drift estimator registers its offset request, and the largest count of each run rose by one. The largest, 16,733 cycles, is 5,267 cycles inside the drift deadline of 22,000.

What changed from release 1.5, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- RTL: the four faults above, in ``dsp_link``, ``search_ctrl``, ``drift_est``, ``reset_sync`` and the top level.
- Tests: ``make dsp-link-faults`` (the faults through the ports, the report replacement at its boundary and the wait between report words, 147 checks) and ``make table-ports`` (the table memories' inputs on the RTL), both in CI with their bad-input tests. The survivor proofs, the unit proofs' reference (release 1.3's units with the same mend), the unit benches of the drift estimator and the DSP link, and the gate activity figures follow the RTL (Verification, DSP link and table writes across a reset).
- ``scripts/measure/clock_arrival_diff.py`` names its corner, which ``make eco-check-signoff`` had lacked since db47752.
- Interface and Specification: capture end and the edges of a search and a table hold, and the other sentences that the review of the two documents asked for.

Open or not run at this release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A word taken on the last edge before ``rst_n`` falls is still in the DSP link's input register, which the reset clears, so an entry that it completes is lost although the DSP saw it taken (Verification, Known weaknesses).
- The metal-only change flow (``make change``, ``eco/finger_limit`` and the spare-cell ECO scripts) runs on release 1.4's bases, from commit 7b08102's layouts, and was not tried on release 1.5's or 1.6's.
- The kit's full DRC and antenna decks did not run on release 1.6's layouts (they ran on release 1.5's revision B and grade, r14.9).
- The open items of release 1.5 stand: the grade's 128-cycle branch outside sign-off's bench, the cell count above the requirements' estimate (``signoff/pending``), no fill, no partial metal areas in the abstract, and the spare flops on the free clock.

Rebuilding
~~~~~~~~~~

Release 1.6: a clean checkout of fa8e0bf and ``make signoff SIGNOFF_FLAGS=--release`` (8 threads for the layouts), then ``make handoff-a handoff-b handoff-fast``. ``runs/release_sums/1.6.sha256`` records the sums of the final DEF, netlist and database of all three, and ``make rebuild-release RELEASE=1.6 COMMIT=fa8e0bf RELEASE_TARGETS="layout layout-revb layout-fast"`` rebuilds them from that commit.

Release 1.5
-----------

Release 1.5 is commit a2012d3. It adds the 157.29 MHz grade of revision A (``signoff/trammel_srch_fast.toml``), which closes at 157.2864 MHz (6.357 ns, 128 times the chip rate) in revision A's outline and pins, so that a top can take either grade in revision A's slot (Specification, The 157.29 MHz grade; Integration, The 157.29 MHz grade). The grade's RTL is the block's RTL with the define ``TRAMMEL_FAST_GRADE``, which adds the register ``CLOCK_RATE``; without the define the RTL synthesizes to release 1.4's netlist byte for byte. No pipeline stage was added, so a search and the drift deadline take release 1.4's cycles. The 512-word SRAMs get a clock branch of their own that leads the registers by 1.31 to 1.35 ns. The sleep-controller inputs' bound now counts from the port in every configuration, which moved the layouts of both 117.96 MHz configurations, so they are re-closed at this commit to every bar of release 1.4. The commits after a2012d3 add the fast-corner SRAM lead measurement, documents, pictures and records; they change no design, flow, constraint or sign-off configuration.

.. list-table::
   :header-rows: 1

   * - configuration
     - sign-off configuration
     - verdict
   * - A, 117.96 MHz
     - ``signoff/trammel_srch.toml``
     - SIGNOFF PASS with ``--release`` (30 checks, run r14.8); SIGNOFF PASS (29 checks, record run r14.6)
   * - B, 117.96 MHz, ECO on A
     - ``signoff/trammel_srch_revb.toml``
     - SIGNOFF PASS with ``--release`` (31 checks, run r14.8); SIGNOFF PASS (30 checks, record run r14.6)
   * - A, 157.29 MHz grade
     - ``signoff/trammel_srch_fast.toml``
     - SIGNOFF PASS with ``--release`` (30 checks, run r14.8); SIGNOFF PASS (29 checks, record run r14.6)

The tree signs off these three configurations. Release 1.4's layouts are rebuilt from its own commit (``make rebuild-release RELEASE=1.4 COMMIT=7b08102``, run r14.10).

Power
~~~~~

The sign-off command's power check on the locked workload (typical corner, extracted parasitics), and the same check in the capture and search windows of the workload (``make power-windows``; record runs r14.6). The split is ``scripts/power_breakdown.py`` on the release run's power files (r14.8).

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - 1.4, A
     - 1.5, A
     - 1.5, B
     - 1.5, grade
   * - workload
     - 12.557
     - 12.540
     - 12.540
     - 17.202 (goal at most 18.4)
   * - clock, registers, logic, SRAMs
     - 4.63, 6.54, 1.28, 0.11
     - 4.62, 6.54, 1.28, 0.11
     - the same
     - 6.41, 8.78, 1.88, 0.14
   * - capture window
     - 7.564
     - 7.476
     - 7.476
     - 10.406
   * - search window
     - 77.207
     - 78.015
     - 78.016
     - 105.06
   * - workload energy (nJ)
     - 22,866
     - 22,835
     - 22,835
     - 23,491

Release 1.3's windows (13.962 and 83.196 mW on A, 13.959 and 83.194 mW on B) bound those of A and B, and both are met. The grade's figures are those of the locked workload, which drives the sample bus by cycles: at 6.357 ns it runs a third faster than real time (1.366 ms for 214,784 edges), so its power per cycle is that of 117.96 MHz and its power 4/3 of it (16.72 mW from A's 12.540 mW); the rest is the grade's deeper clock tree (6.07 against 4.52 mW, with 0.21 mW in the register tree's held-back root and the SRAM branches' delay buffers) and larger repaired logic. A real capture at 128 cycles a chip lasts 262,144 cycles with the same words, so it draws less average power than the bench's capture window and takes between 13.0 and 17.3 uJ (Specification, The 157.29 MHz grade, Power).

Figures
~~~~~~~

From the release run r14.8 at a2012d3, beside release 1.4 (r13). Timing is sign-off's, with extracted parasitics, 5% OCV, 0.25 ns setup and 0.05 ns hold uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4, A
     - 1.5, A
     - 1.5, B
     - 1.5, grade
   * - clock
     - 8.477 ns
     - 8.477 ns
     - 8.477 ns
     - 6.357 ns
   * - setup, func, slow / typical / fast (ns)
     - +0.035 / +1.091 / +1.711
     - +0.829 / +2.659 / +2.824
     - +0.503 / +1.797 / +2.514
     - +0.176 / +1.766 / +2.371
   * - worst setup path, func, slow
     - ``slp_corr_ack`` to its synchronizer, a 3.0 ns max delay
     - ``u_drift_est.entry_pos`` to ``u_energy0``'s address
     - ``dsp_in_valid`` at 4.4 ns to ``u_dsp_link.truncated_packets``
     - ``u_pn_gen.run_i[6]`` to lane 12's ``sum_i_q[7]``
   * - hold, func, slow / typical / fast (ns)
     - +0.274 / +0.152 / +0.084
     - +0.256 / +0.135 / +0.058
     - +0.256 / +0.135 / +0.058
     - +0.323 / +0.185 / +0.098
   * - reset recovery and removal, func (ns)
     - +0.145 / +0.342
     - +1.156 / +0.384
     - +1.154 / +0.385
     - +1.911 / +0.346
   * - clock insertion delay at the port registers, slow / typical / fast (ns); their skew (slow)
     - 1.987 / 1.293 / 0.886; 0.125
     - 1.806 / 1.200 / 0.845; 0.088
     - 1.807 / 1.200 / 0.845; 0.087
     - 2.395 / 1.552 / 1.064; 0.090
   * - register skew, slow (``make measure``)
     - 0.200
     - 0.173
     - 0.172
     - 0.168
   * - logic cells (sign-off count); synthesized cells
     - 35,711; 36,779
     - 35,711; 36,779
     - the same
     - 36,548; 37,285
   * - routed standard-cell area; utilization
     - 866,389 um2; 53.62%
     - 871,106 um2; 53.76%
     - the same
     - 883,150 um2; 54.15%
   * - wire length
     - 2,788,375 um
     - 2,817,580 um
     - 2,800,710 um
     - 2,900,790 um
   * - static IR drop
     - 0.033%
     - 0.036% (0.43 mV)
     - 0.036%
     - 0.081% (0.97 mV)
   * - function: bench, mutants, coverage
     - 10 of 10; 28 of 30 and 19 of 20; 99.3% and 98.6%
     - 10 of 10; 28 of 30 and 19 of 20; 99.3% and 98.6%
     - the same RTL
     - 10 of 10 at 6.357 ns; 28 of 30 and 18 of 20; 99.25% and 98.38%
   * - DRC (kit's main rules, sign-off), LVS, antennas
     - 0 markers, clean, 0 violations
     - the same
     - the same
     - the same
   * - ECO of revision B against A (``make eco-check-signoff``)
     - 97 moved; 0 of 1,498 clock cells; +5.4 ps
     - \-
     - 97 moved, 0 added, removed or resized; 0 of 1,422 clock cells and 0 of 1,423 clock nets changed; largest clock difference +9.7 ps
     - \-

Path classes
~~~~~~~~~~~~

``make paths`` and ``make paths-fast`` on the release run's sign-off parasitics: the worst setup path of each class at the slow corner and the worst hold path at the fast corner (ns).

.. list-table::
   :header-rows: 1

   * - class
     - 1.4, A
     - 1.5, A
     - 1.5, grade
     - the grade's worst setup path
   * - register to register
     - +0.422 / +0.087
     - +0.872 / +0.064
     - +0.176 / +0.098
     - ``u_pn_gen.run_i[6]`` to lane 12's ``sum_i_q[7]``
   * - register to clock gate
     - +1.937 / +0.321
     - +2.852 / +0.290
     - +0.982 / +0.333
     - ``u_dsp_link.in_data[2]`` to the reply gate's enable
   * - SRAM read
     - +1.685 / +1.405
     - +1.685 / +1.379
     - +0.194 / +1.463
     - ``u_energy0`` output to its read register
   * - SRAM write
     - +1.336 / +0.084
     - +0.829 / +0.058
     - +0.448 / +0.136
     - ``u_drift_est.entry_bin`` to ``u_energy0``'s enable
   * - reset recovery and removal
     - +0.145 / +0.342
     - +1.156 / +0.384
     - +1.911 / +0.346
     - the reset synchronizer to a spare flop
   * - sample bus inputs, outputs
     - \-
     - +2.609 / +0.148, +1.712 / +0.342
     - +1.390 / +0.113, +1.476 / +0.188
     - ``rx_in_data[14]`` to the first stage
   * - ``fa`` ports
     - +1.687 / +0.136
     - +1.466 / +0.130
     - +0.992 / +0.180
     - ``fa_ready`` to ``u_drift_est.fa_left[2]``
   * - DSP inputs, outputs
     - +1.310, +3.270 (3.4 ns)
     - +1.500 / +0.141, +3.379 / +0.297 (3.4 ns)
     - +0.685 / +0.235, +1.951 / +0.336 (2.55 ns)
     - ``dsp_out_ready`` to ``u_dsp_link.alloc_count[2]``
   * - sleep-controller ports
     - +0.035 / not timed
     - +2.386 / not timed
     - +2.154 / not timed
     - ``u_slp_if.slp_corr_timing[0]`` to its port (3.0 ns)
   * - scan ports
     - \-
     - +1.338 / +0.204
     - +1.202 / +0.188
     - ``u_dsp_link.table_wr_data[18]`` to ``scan_out[2]``

The only class of the grade under +0.10 ns is the hold of register to register, +0.098 ns at the fast corner from ``u_dsp_link.wait_number[7]`` to the scan input of ``u_dsp_link.reply_value[18]``: a scan-chain hop that the layout flow's hold repair brought to its margin of 0.10 ns (``flow/settings.tcl``) on its own parasitics, and that sign-off's extraction reads 2 ps lower. Its setup classes all keep more than +0.17 ns, the SRAM reads of the 512-word macros +0.19 ns at their 1.31 to 1.35 ns lead. In revision A the classes under +0.10 ns are hold at the fast corner on a scan hop (+0.064 ns) and on the snapshot macros' write data (+0.058 ns), the class that held release 1.4's worst hold (+0.084 ns).

SRAM clock lead
~~~~~~~~~~~~~~~

Lead of each macro's clock over the registers' mean clock arrival, midway between early and late: at the slow corner from ``make measure-fast`` in the release run (flow extraction; register mean 2.322 ns), and at the fast corner from ``make sram-lead-fast`` on the release run's sign-off parasitics (register mean 1.062 ns). Revision A's leads are from ``make measure`` (register mean 1.744 ns).

.. list-table::
   :header-rows: 1

   * - macro
     - size
     - grade branch
     - grade lead, slow (ns)
     - grade lead, fast (ns)
     - revision A lead, slow (ns)
   * - ``u_energy0``, ``u_energy1``, ``u_energy2``
     - 512 x 64
     - early
     - 1.310, 1.341, 1.310
     - 0.573, 0.575, 0.572
     - 0.679, 0.696, 0.678
   * - ``u_pnstate``
     - 512 x 32
     - early
     - 1.348
     - 0.582
     - 0.737
   * - ``u_snap0`` to ``u_snap3``
     - 256 x 32
     - first
     - 0.627, 0.628, 0.656, 0.654
     - 0.274, 0.275, 0.288, 0.287
     - 0.683, 0.684, 0.676, 0.678
   * - ``u_peaks``
     - 256 x 32
     - first
     - 0.675
     - 0.276
     - 0.696
   * - ``u_offsets``
     - 64 x 64
     - first
     - 0.675
     - 0.275
     - 0.726

The early branch keeps the 512-word reads at +0.194 ns of setup and their writes at +0.448 ns; at the fast corner its lead falls to 0.57 ns with the rest of the clock, and the hold of the writes into those macros and of their read registers keeps +0.136 ns or more.

Bench
~~~~~

The ten runs of the locked testbench in sign-off: release 1.4 (the bench check of 7b08102 at 8.477 ns, run r14.10), revision A of 1.5 and the grade at 6.357 ns (run r14.8). Per run: the results given, the smallest and largest count of cycles from the end of capture to the result (the largest is sign-off's drift figure), and the run's length in edges. Revision B has A's RTL.

.. list-table::
   :header-rows: 1

   * - run
     - results
     - cycles, capture end to result
     - edges
   * - ``backpressure``
     - 9
     - 16,725 to 16,725
     - 238,074
   * - ``dsp``
     - 3
     - 2,171
     - 22,668
   * - ``finger_limit``
     - 14
     - 2,139 to 2,173
     - 96,350
   * - ``handshake``
     - 50
     - 1,130 to 16,732
     - 498,628
   * - ``paths``
     - 9
     - 615 to 2,162
     - 50,060
   * - ``phase``
     - 49
     - 607
     - 233,477
   * - ``pilots``
     - 10
     - 76 to 16,727
     - 179,418
   * - ``resets``
     - 8
     - 2,173
     - 61,037
   * - ``rxbus``
     - 4
     - 2,173
     - 39,301
   * - ``workload``
     - 1
     - 16,728
     - 214,784

Every figure of the table is the same in all three: the grade adds no cycle, and the largest, 16,732 cycles, is 5,268 cycles inside the drift deadline of 22,000 (139.9 us at 6.357 ns, 186.5 us at 8.477 ns).

What changed from release 1.4, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The 157.29 MHz grade (run record r14): its locked limits, constraints (``constraints/func_fast.sdc``, which sets the period and budgets before it reads ``constraints/func.sdc``), flow settings (``flow/grade_fast.tcl``), sign-off configuration with a power goal of 18.4 mW and its windows, design description at 6.357 ns, and make targets (``make layout-fast`` and the checks and views of the grade).
- SRAM clocking: a second branch for the 512-word macros, made only where a grade names them, with the register tree held back by buffers at its root (``flow/cts.tcl``); before the tree the layout flow models both leads as clock latency of the macros' pins (Specification, The 157.29 MHz grade, SRAM clocking).
- ``route_repair``: a layout stage that repairs a routed layout in place below a grade's margin or on any hold miss, routing again only the changed cells' nets. It runs in the 117.96 MHz configurations only on a miss, and had none there.
- ``CLOCK_RATE`` in the grade's RTL (define ``TRAMMEL_FAST_GRADE``; design review G1), with its unit benches, a case through the ports and broken copies (``make clock-rate``, ``make test-clock-rate``).
- The sleep-controller inputs: their 3.0 ns bound counts from the port, shift leaves the two requests' hold unchecked and holds ``rst_n`` by case analysis, so no hold delay cell is placed on them; this moved both 117.96 MHz layouts, which are re-closed to every bar of release 1.4.
- Checks added: the clock gates' activity in the workload (``make gate-activity``), the kit's antenna deck made strict at run time (``make antenna-strict*``), the records check (``make records-check``), the proofs behind mutant 101 (``make prove-survivors``), the path depth analysis (``make analysis-fast``), the hand-off check by speed grade (a2012d3), and the SRAM lead at the fast corner (``make sram-lead-fast``).
- Records: the rows of release 1.3's change configurations moved from ``runs/signoff.csv`` to ``runs/signoff_retired.csv``.
- Design review rows G1 to G15 came from the review of the grade's plan.

The open items of release 1.4's review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Mutant 11 (the correlator lane sums' gate enable held at 1) changes no port: outside a group the accumulators take values that no output reads (Verification, Release 1.5). ``make gate-activity`` catches it, as the only gate off its figure (214,785 enabled edges against 16,384). Mutant 23 (peak tracker) and mutant 101 (DSP link input register) are proved by the project's own k-induction proofs to change no output (``make prove-survivors``). The grade's survivor 105 (``CLOCK_RATE`` never written) is caught by ``make clock-rate``, whose bad input runs that fault.
- Clock-gate efficiency: each of the 37 gates' enabled edges in the workload equals the figure that Specification, Gate activity in the workload derives; the check runs in CI and fails on every gate's enable held high (all 37 flagged).
- Sleep inputs: the hold delay cells were asked for by the hold repair of ``shift`` at the fast corner (hold at the two synchronizers' D pins, removal at the reset synchronizer). The fix is at that cause, and the 3.0 ns bound is derived in Specification, Sleep-controller inputs, and kept at the grade.
- Kit decks: the full DRC deck, the antenna deck and the strict antenna deck on the grade's and revision B's GDS (run r14.9).
- Records: done, with ``make records-check`` in CI failing on a row whose configuration is not in the tree.

Open or not run at this release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The metal-only change flow was not tried on release 1.5's bases and is not part of this release.
- The kit's full DRC and antenna decks did not run on revision A's layout of this release; they ran on release 1.4's (r13.7).
- The locked testbench runs the grade at ``CLOCK_RATE`` = 0 only; the 128-cycle branch is tested by ``make clock-rate`` outside sign-off.
- The open items of release 1.4 stand where not answered above: 35,711 logic cells (the grade 36,548), 12% and 14% above the requirements' estimate (``signoff/pending``); no metal or active fill; no partial metal areas in the abstract; the spare flops on the free clock.

Rebuilding
~~~~~~~~~~

Release 1.5: a clean checkout of a2012d3 and ``make signoff SIGNOFF_FLAGS=--release`` (8 threads for the layouts), which builds the three configurations and signs them off, then ``make handoff-a handoff-b handoff-fast``. ``runs/release_sums/1.5.sha256`` records the sums of the final DEF, netlist and database of all three, and ``make rebuild-release RELEASE=1.5 COMMIT=a2012d3 RELEASE_TARGETS="layout layout-revb layout-fast"`` rebuilds them from that commit.

Release 1.4
-----------

Release 1.4 is commit 7b08102. It is a new stepping of all layers: ``FINGER_LIMIT`` moves from release 1.3's metal-only change into the RTL, and the stepping is used to recover workload power. Function, clock, outline, pins, spare plan and sign-off limits are those of release 1.3. 29 register banks that held at most of their edges are now behind clock gates (Specification, Power plan), and the workload power fell from 18.86 to 12.56 mW on each revision, 33% lower, against the target of 15.0 mW (run record r13). The testbench and its 20 case files are release 1.3's, with ``finger_limit`` among the ten runs of ``design.json``. Commit be9af5a adds the record runs' figures to ``runs/signoff.csv``. A first release run at bb89612 found revision B's clock 16.0 ps from A's on six registers, and 7b08102 holds the ECO's untouched nets while it routes (run r13.5); its layout of revision A is the same, and revision B's figures stay within the record's bounds. The commits between add the window runs' checks and the survivor proof's harness for the new capture unit; the commits after 7b08102 add documents, pictures, recorded sums and revision B's new record figures, and change no design, flow, constraint or sign-off configuration.

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off configuration
     - verdict
   * - A, first stepping
     - ``signoff/trammel_srch.toml``
     - SIGNOFF PASS with ``--release`` (30 checks, run r13.6); SIGNOFF PASS (29 checks, record run r13.4)
   * - B, second stepping, ECO on A
     - ``signoff/trammel_srch_revb.toml``
     - SIGNOFF PASS with ``--release`` (31 checks, run r13.6); SIGNOFF PASS (30 checks, record runs r13.4 and r13.6)

The tree signs off these two configurations. Release 1.3's change configurations need release 1.2's base layouts and are rebuilt from commit 27cf88a (``make rebuild-release RELEASE=1.3 COMMIT=27cf88a RELEASE_TARGETS="layout layout-revb change"``, run r13.1).

Power
~~~~~

The sign-off command's power check on the locked workload (typical corner, extracted parasitics), and the same check in the capture and search windows of the workload (``make power-windows``; Specification, Power plan):

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - 1.3, A
     - 1.3, B
     - 1.4, A
     - 1.4, B
   * - workload
     - 18.864
     - 18.861
     - 12.557
     - 12.556
   * - clock, registers, logic, SRAMs
     - 6.24, 11.23, 1.28, 0.11
     - 6.24, 11.23, 1.28, 0.11
     - 4.63, 6.54, 1.28, 0.11
     - 4.63, 6.54, 1.27, 0.11
   * - capture window (edges 1,306 to 197,894)
     - 13.962
     - 13.959
     - 7.564
     - 7.562
   * - search window (edges 197,894 to 214,622)
     - 83.196
     - 83.194
     - 77.207
     - 77.206
   * - workload energy (nJ)
     - 34,351
     - 34,345
     - 22,866
     - 22,867

Each fix was measured one run after another, each on a fresh layout of revision A at 4 threads with the whole power check (run r13.2). The clock tree is built anew at each step, so a step's saving also carries the tree builder's variation; the saving by unit comes from ``scripts/power_breakdown.py`` on the same runs.

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - gates added, bits
     - workload power (mW)
     - saving (mW)
     - of it in the fix's units; in the clock tree
   * - release 1.3 (metal-only change on release 1.2)
     - 27cf88a
     - \-
     - 18.864
     - \-
     - \-
   * - ``FINGER_LIMIT`` in the RTL, fresh layout
     - 3623012
     - \-
     - 19.024
     - -0.160
     - \-
   * - P1, SRAM read registers
     - 9bb02fb
     - 10, 399
     - 17.192
     - 1.832
     - 1.84; 0.04
   * - P2, DSP link
     - e367fed
     - 10, 346
     - 14.563
     - 2.629
     - 1.73; 0.79
   * - P3, PN generator and search controller
     - 26298ff
     - 6, 162
     - 12.871
     - 1.692
     - 0.76; 0.96
   * - P4, capture unit
     - af58a20
     - 3, 86
     - 12.648
     - 0.223
     - 0.29; -0.08
   * - release layout (packed send slots, 8 threads)
     - 7b08102
     - 29, 993
     - 12.557
     - \-
     - \-

The analysis predicted 7.5 mW for the four fixes, and they gave 6.4 mW from the fold (19.02 to 12.65 mW). A first set of layouts for P2 to P4, with the DSP link's input word still gated, gave 3.08, 0.63 and 1.08 mW for the three steps. The 717 registers left on the free clock take 3.41 mW and its tree and gates 3.67 mW: the sample bus (194 registers, 0.77 mW), the DSP link's configuration, copies, counters and input word (1.24 mW in all for the unit), the search controller's line tokens, the 78 spare flops (0.40 mW) and the sleep interface.

Figures
~~~~~~~

From the record runs of r13.4, and for revision B's setup, power and ECO bars the release run r13.6, beside release 1.3 (r12). Timing is sign-off's, with extracted parasitics, 5% OCV, 0.25 ns setup and 0.05 ns hold uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3, A / B
     - 1.4, A
     - 1.4, B
   * - setup, func, slow / typical / fast (ns)
     - +0.147 / +1.196 / +1.757; B +0.220 at slow
     - +0.035 / +1.091 / +1.711
     - +0.031 (r13.6); +0.032 / +1.089 / +1.710 before the ECO route held its nets
   * - worst setup path, func, slow
     - ``fa_ready`` to ``fa_left[2]`` (A), ``slp_corr_ack`` to its synchronizer (B)
     - ``slp_corr_ack`` to its synchronizer, a 3.0 ns max delay
     - the same
   * - hold, func, slow / typical / fast (ns)
     - +0.271 / +0.152 / +0.073
     - +0.274 / +0.152 / +0.084
     - +0.274 / +0.152 / +0.084
   * - recovery, shift, slow / typical / fast (ns)
     - +16.567 / +19.312 / +20.890 (A)
     - +16.293 / +19.136 / +20.717
     - +16.281 / +19.130 / +20.713
   * - clock insertion delay, slow / typical / fast (ns); skew; port-register skew (slow)
     - 1.724 / 1.143 / 0.808; \-; 0.135 ns
     - 1.987 / 1.293 / 0.886; 0.200 ns; 0.125 ns
     - 1.989 / 1.294 / 0.886; 0.201 ns; 0.126 ns
   * - logic cells (sign-off count); registers; synthesized cells
     - 36,468; 7,540; 37,573
     - 35,711; 7,550; 36,779
     - the same
   * - routed standard-cell area; placed cells; utilization
     - 868,415 um2; 46,731; 53.68%
     - 866,389 um2 (-0.2%); 46,771; 53.62%
     - the same
   * - wire length; vias
     - 2,796,256 um; 360,353 (A)
     - 2,788,375 um; 355,019
     - 2,769,869 um; 356,323
   * - static IR drop
     - 0.055% (0.66 mV)
     - 0.033% (0.40 mV)
     - 0.033%
   * - function: bench, mutants, coverage
     - 10 of 10; 28 of 30 and 19 of 20; 99.3% and 98.6%
     - 10 of 10; 28 of 30 and 19 of 20; 99.3% and 98.6%
     - the same RTL
   * - DRC (kit's main rules, sign-off), LVS, antennas
     - 0 markers, clean, 0 violations
     - 0 markers, clean, 0 violations
     - 0 markers, clean, 0 violations
   * - ECO of revision B against A (sign-off, ``make eco-check-signoff``)
     - 97 cells moved (port buffers)
     - \-
     - 97 cells moved, 0 added, removed or resized; 0 clock cells or nets changed; clock arrivals within 15 ps (run r13.6)

The setup margin at the slow corner is now set by the asynchronous inputs of the sleep controller, whose paths to their synchronizers are held to a 3.0 ns maximum delay from the port budget's reference. On both revisions the hold repair put a delay cell (0.32 ns) on each of them, and their margins are +0.035 and +0.058 ns on A. The first synchronous path, the correlator lanes into the combiner's rotation, has +0.422 ns.

What changed from release 1.3, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``eco/finger_limit/rtl.patch`` is part of ``rtl/``, and the bench runs the ``finger_limit`` case (ten runs).
- 29 clock gates on register enables (Specification, Clocks, resets and test, and Power plan), each on the free clock with ``scan_en`` as its test enable; the DSP link's send slots as packed words, so that the mutant check's proofs can model them.
- Sign-off: each revision's configuration carries a power goal of 15.0 mW (``signoff/trammel_srch.toml`` over ``signoff/revision_a.toml``, the same for B); window configurations under ``signoff/power/`` carry release 1.3's window figures as goals; the hand-off LEF pins are checked against release 1.3's (``flow/pins/release13_revA.pins`` and ``_revB.pins``).
- Checks added: the gated units proved against release 1.3, the SRAM read register's assertion and its bad input, the same-edge register write tests, the power breakdown and its bad input, the gate picture, the LEF pin check and its bad input. The metal-only change flow takes ``CHANGE=name`` on release 1.4's base.
- Design review rows E1 to E5 came from the review of the power plan.

Open or not run at this release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The metal-only change flow was not tried on release 1.4's base; its targets take ``CHANGE=name``, and the spare plan, spare check and spare procedure are those of release 1.3, with the spare flops still on the free clock.
- The stricter antenna deck was not run. The kit's full DRC deck (0 errors of the maximum rule set; density and the SRAMs' pin shapes listed) and its antenna deck (0 markers) ran on revision A's GDS only, in the work tree on a layout equal to the release's (run r13.7).
- Mutant 11 (the correlator lane sums' gate enable held high) is a new survivor, whose reason was not analysed; mutants 23 and 101 are release 1.3's survivors 22 and 101.
- The open items of release 1.3 stand: 35,711 logic cells, 12% above the requirements' estimate (``signoff/pending``); no metal or active fill; no partial metal areas in the abstract; mutant 101's reason not proved.

Rebuilding
~~~~~~~~~~

Release 1.4: a clean checkout of 7b08102 and ``make signoff SIGNOFF_FLAGS=--release`` (8 threads), which builds both revisions and signs them off, and ``make handoff``. ``runs/release_sums/1.4.sha256`` records the sums of the final DEF, netlist and database of both, and ``make rebuild-release RELEASE=1.4 COMMIT=7b08102`` rebuilds them from that commit.

Release 1.3
-----------

Release 1.3 is commit 27cf88a. It adds the register ``FINGER_LIMIT`` (Interface, Registers) to both revisions by a metal-only change on the routed databases of release 1.2, as it would be made after the base masks of a stepping are cut: 50 spare gates, one spare buffer and 4 spare flops of 8 spare groups take the patch, and no cell is added, removed, moved or resized (run record r12). The base RTL, flow and layouts are release 1.2's; the RTL change is ``eco/finger_limit/rtl.patch``, and ``make change`` builds the changed layouts after checking the base layouts against release 1.2's recorded sums. Commit 76b881c holds the design, flow and sign-off configurations of the change, and its layouts are those of 27cf88a byte for byte; the commits between add the mutants of the change's lines to CI, the tools notes and documents, and 27cf88a adds the change configurations' figures to ``runs/signoff.csv`` from their record runs. The commits after 27cf88a add documents, the picture and the recorded sums, and change no design, flow, constraint or sign-off file.

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off configuration
     - verdict
   * - A, first stepping, with the change
     - ``signoff/trammel_srch_finger_limit.toml``
     - SIGNOFF PASS with ``--release`` (31 checks passed, run r12.4); SIGNOFF PASS (30 checks, record run r12.3)
   * - B, second stepping, with the change
     - ``signoff/trammel_srch_revb_finger_limit.toml``
     - SIGNOFF PASS with ``--release`` (31 checks passed, run r12.4); SIGNOFF PASS (30 checks, record run r12.3)
   * - A and B of release 1.2, at this commit
     - ``signoff/trammel_srch.toml``, ``signoff/trammel_srch_revb.toml``
     - SIGNOFF PASS with ``--release``, A 30 and B 31 checks passed (run r12.4)

The change
~~~~~~~~~~

``FINGER_LIMIT`` at 0x06 holds bits 1:0, reset 0. At 0 a search sends every finger, up to four, as before; at 1 to 3 it sends at most that many, the strongest first, with the last-word flag on the last word sent. The value is copied at search start, as ``THRESHOLD`` is. In the RTL the DSP link holds the register and its copy, and the drift estimator loads its count of words to send with the smaller of the qualifying entries and a non-zero limit. In the netlist five next-state points change (``fa_left[2:0]`` and the read reply's bits 1:0) and four registers are new. The patch sets each changed point to its old function XOR a difference that is a function of a few nets of the old point's own cone, proved for every input by a SAT solver, and builds the new registers' inputs from nets proved equal to the patched netlist's.

.. list-table:: spares used, both revisions (``make spares-change-a``, ``make spares-change-b``)
   :header-rows: 1

   * - kind
     - used
     - serves
   * - flop (``sg13g2_sdfrbp_1``)
     - 4
     - ``finger_limit[0]`` and ``[1]`` in ``spare_c09_r02`` and ``spare_c10_r02``, ``search_finger_limit[0]`` and ``[1]`` in ``spare_c09_r01`` and ``spare_c09_r00``
   * - MUX2
     - 3
     - the write of each bit of the register, and the cap on bit 0 of the count
   * - XOR2
     - 5
     - the old function of each changed point XOR its difference
   * - NAND2, NOR2, AOI21, OAI21, inverter
     - 11, 7, 8, 7, 9
     - the write strobe of 0x06, the copy at search start, the read at 0x06, and the cap on the count of finger words (NOR2 taken as AOI21 with joined inputs 5 times, NAND2 as OAI21 4 times)
   * - buffer
     - 1
     - three patch loads of ``u_drift_est.entry_count[2]``, whose own fanout would pass the limit of 8
   * - groups
     - 8
     - ``spare_c08_r00``, ``spare_c08_r01``, ``spare_c09_r00`` to ``spare_c09_r03``, ``spare_c10_r02``, ``spare_c10_r03``, in the middle of the core on both sides of the long SRAM between the DSP link and the drift estimator

Each used spare stands at most 171 um from the mean of the other ends of its nets (``eco.rpt`` of the edit stage). Of the spare kinds, 55 of 858 cells are used and 803 stay on their tie nets with their outputs open, every used and unused spare flop on ``clk``, the reset and its chain.

The change touches 109 nets (58 whose connections change and 51 new ones). On revision A they carry 22,455 um of wiring, 99% of it on Metal2 and Metal3 (10,365 and 11,882 um), and the nets that the router moved another 22,479 um, mostly on Metal4 and Metal5; 4,673 vias in all, 2,895 on the touched nets. The router moved 112 other nets of revision A (281 of B) beside the used spares to give their pins access; every other net, the clock nets among them, was held (sign-off's frozen figure ``nets_rerouted``: 221 on A, 390 on B). No clock net was routed again. The router's antenna check and the sign-off antenna check found nothing, so no repair by layer change was needed, and no diode was added. ``runs/r12_change.png`` draws the changed nets of revision A over the used spares.

Figures
~~~~~~~

From the record runs of r12.3 and ``make signoff`` of r12.4, beside release 1.2 (r11). Timing is sign-off's, with extracted parasitics, 5% OCV, 0.25 ns setup and 0.05 ns hold uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2, A / B
     - 1.3, A
     - 1.3, B
   * - setup, func, slow / typical / fast (ns)
     - +0.223 / +1.197 / +1.757; B +0.221 at slow
     - +0.147 / +1.196 / +1.757
     - +0.220 / +1.195 / +1.756
   * - worst setup path, func, slow
     - ``slp_corr_ack`` to its synchronizer
     - ``fa_ready`` to ``u_drift_est.fa_left[2]`` through the patch
     - ``slp_corr_ack`` to its synchronizer
   * - hold, func, slow / typical / fast (ns)
     - +0.271 / +0.152 / +0.073
     - +0.271 / +0.152 / +0.073
     - +0.270 / +0.151 / +0.073
   * - recovery, shift, slow / typical / fast (ns)
     - +16.580 / +19.319 / +20.894 (A)
     - +16.567 / +19.312 / +20.890
     - +16.556 / +19.306 / +20.886
   * - hold, shift, slow / fast (ns)
     - +0.271 / +0.073
     - +0.271 / +0.073
     - +0.270 / +0.073
   * - register to register; SRAM read; SRAM write; reset recovery and removal (ns, setup / hold, ``make paths``)
     - +1.015 / +0.096; +1.530 / +1.442; +0.845 / +0.093; +0.522 / +0.407 (A)
     - +0.753 / +0.096 (into ``spare_c09_r01_flop_0``, the copy of the limit); +1.530 / +1.441; +0.843 / +0.093; +0.520 / +0.408
     - +1.015 / +0.096; +1.530 / +1.441; +0.833 / +0.093; +0.517 / +0.410
   * - DSP inputs and outputs, setup; ``fa`` ports (ns)
     - +1.499 and +3.304 at 3.4 ns (A), +0.498 at 4.4 ns and +2.501 at 4.2 ns (B); hold +0.182 and +0.306
     - +1.495 and +3.301 at 3.4 ns; hold +0.182 and +0.306; ``fa_ready`` +0.147 setup, +0.168 hold
     - +0.495 at 4.4 ns and +2.498 at 4.2 ns; hold +0.182 and +0.306; ``fa_ready`` +0.257
   * - clock insertion delay, slow / typical / fast (ns); port-register skew (slow)
     - 1.723 / 1.143 / 0.808; 0.133 ns (A)
     - 1.724 / 1.143 / 0.808; 0.135 ns
     - 1.725 / 1.144 / 0.809; 0.133 ns
   * - clock arrival of every flop, SRAM and clock gate against the revision's release 1.2 layout (slow, sign-off parasitics, ``make clock-change-a``, ``make clock-change-b``); SRAM clock lead (``make measure-fa``, ``make measure-fb``)
     - \-; 0.618 ns
     - largest +7.3 ps, 0 of 7,632 pins above 15 ps; 0.618 ns (0.584 to 0.658)
     - largest +5.9 ps, 0 of 7,632 above 15 ps; 0.618 ns
   * - logic cells (sign-off count); registers
     - 36,410; 7,536
     - 36,468; 7,540 (the spliced netlist)
     - the same
   * - routed standard-cell area; placed cells; utilization
     - 868,415 um2; 46,731; 53.68%
     - the same cells in the same places
     - the same
   * - wire length; vias
     - 2,776,468 um; 357,854 (A)
     - 2,796,256 um; 360,353
     - 2,766,940 um; 361,442
   * - power, workload, typical corner: total; clock, registers, logic, SRAMs (mW)
     - 18.86; 6.24, 11.23, 1.28, 0.11 (A)
     - 18.86; 6.24, 11.23, 1.28, 0.11
     - 18.86; 6.24, 11.23, 1.28, 0.11
   * - static IR drop
     - 0.055% (0.66 mV)
     - 0.055%
     - 0.055%
   * - function: bench, mutants, coverage
     - 9 of 9; 28 of 30 and 19 of 20; 99.3% and 98.6%
     - 10 of 10; 28 of 30 and 19 of 20; 99.3% and 98.6% (1,174 of 1,182 lines, 436 of 442 branches, every new one reached); the change's own mutants 8 caught, 1 equivalent
     - the same RTL
   * - equivalence
     - routed = stitched, stitched = RTL
     - equiv: 7,540 of 7,540 registers and 195 outputs proved against the spliced netlist; rtl: 195 outputs and 7,118 of 7,582 registers proved against the patched RTL, 464 lane-sum points on 20,000 random cycles
     - the same
   * - frozen against the revision's 1.2 DEF
     - \-
     - base layers, ports, pins, pin order, clock tree, outline: 0 changes; cells added, removed, resized, moved 0
     - the same
   * - base masks against 1.2 (``make base-xor-a``, ``make base-xor-b``)
     - \-
     - 8 front-end layers XOR empty, 163,640 placed cells equal
     - 8 layers empty, 163,771 placed cells equal
   * - ECO of revision B, between the two changed revisions (``make eco-check-change``)
     - 97 moved; clock at most +5.6 ps from A
     - \-
     - 97 cells moved (port buffers), 0 added, removed or resized; fill 62 removed and 193 added (not counted); clock-network cells changed 0 of 1,297, clock nets rerouted 0 of 1,298; clock arrival at most +6.7 ps from the changed A (0 of 7,632 pins above 15 ps)
   * - DRC (kit's main rules, sign-off), LVS, antennas
     - 0, clean, 0
     - 0 markers, clean, 0 violations
     - 0 markers, clean, 0 violations

The power moved by less than 0.01 mW. The four used spare flops were already clocked on the free clock, and the patch gates switch only with register writes and at the end of a search.

What changed from release 1.2, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The RTL patch and its case: ``eco/finger_limit/rtl.patch``, the model's register and copy, the case ``finger_limit`` (Verification, Release 1.3).
- The change flow: ``eco/derive_patch.py`` (difference, patch, cells and splice), ``eco/spare_edit.tcl``, ``eco/spare_route.tcl``, ``eco/spare_settings.tcl``, and the targets ``change``, ``change-synth``, ``change-revA`` and ``change-revB``. Its first layouts failed sign-off on a patch that dropped a rare input, on setup, fanout and equivalence, and the fixes are in run record r12.
- Checks added: the spare check with the change's list (``--uses``), the base-layer XOR, the change picture, the mutants of the change's lines, and the hand-off views of the changed revisions (``make handoff-fa``, ``make handoff-fb``, in ``make handoff``).
- The SRAM clock lead on placement estimates is now read as the flow reads it (0.572 ns on the clock-tree DEF), so ``make test-measure`` passes every test (9 of 9, run r12.5).

Open or not run at this release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The kit's full DRC deck (extra and density rules) and its antenna deck were not run on release 1.3's layouts; the base layers are release 1.2's, on which the full deck ran in r11.6, and the sign-off DRC and antenna checks pass on the new wiring. The stricter antenna deck was never run.
- The change's sign-off proves the layouts against the release's synthesized netlist with the patched cones spliced in, not against a whole new synthesis of the patched RTL, which one rotation lane kept from a proof (run r12.2). The rtl check proves them against the patched RTL, with the correlator lane sums on random cycles as in every release.
- Revision A's setup margin at the slow corner fell from +0.223 to +0.147 ns, on the patch's path from ``fa_ready``.
- A register write on the edge at which a search starts is not tested (Verification, Known weaknesses).
- The open items of release 1.2 stand: 36,468 logic cells, 14% above the requirements' estimate (``signoff/pending``); no metal or active fill in the block; no partial metal areas in the abstract; mutant 101's reason not proved, and the sign-off command's proof of mutant 22 varied between runs in release 1.1.
- The hand-off views of the changed revisions were built and checked (0 failed each) on layouts equal byte for byte to the release's (DEF and netlist sums of 76b881c's build), in the work tree rather than in the release checkout (run r12.5).

Rebuilding
~~~~~~~~~~

Release 1.3: a clean checkout of 27cf88a and ``make signoff SIGNOFF_FLAGS=--release`` (8 threads), which builds release 1.2's layouts, checks them against ``runs/release_sums/1.2.sha256``, makes the change on both and signs off all four configurations. ``runs/release_sums/1.3.sha256`` records the sums of the final DEF, netlist and database of all four layouts, and ``make rebuild-release RELEASE=1.3 COMMIT=27cf88a RELEASE_TARGETS="layout layout-revb change"`` rebuilds them from that commit.

Release 1.2
-----------

Release 1.2 is commit 89b1d79. It adds spare cells to the base layers of revision A, which revision B inherits through its ECO, so that a functional fix found later can be made in the metal layers alone (Specification, Spare cells; run record r11). The RTL, the testbench and its cases, the constraints, the port budgets, the outline and the sign-off configuration are those of release 1.1. From a clean checkout of 89b1d79, ``make signoff`` ended ``15 passed, 0 failed``, and ``signoff run --release`` passed on both configurations after ``signoff run --record`` had written ``runs/signoff.csv`` for the new layouts (run r11). The commits after 89b1d79 add the run record, this note, the README and the integration notes. None of them changes the design, the flow, the constraints or the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off configuration
     - verdict (run r11)
   * - A, first stepping
     - ``signoff/trammel_srch.toml``
     - SIGNOFF PASS (30 checks passed), also with ``--release``
   * - B, second stepping (ECO)
     - ``signoff/trammel_srch_revb.toml``
     - SIGNOFF PASS (31 checks passed), also with ``--release``

Spares
~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - revision A and B (run r11, ``make spares``, ``make spares-revb``)
     - bar
   * - groups; spare flops; spare logic gates
     - 78; 78 ``sg13g2_sdfrbp_1``; 780 of eight kinds (156 inverters, 78 buffers, 156 NAND2, 78 NOR2, 78 MUX2, 78 XOR2, 78 AOI21, 78 OAI21), and 234 tie cells
     - at least 64 flops, 500 gates of six kinds
   * - spare area
     - 14,294 um2 (flops 5,378, gates 7,218, ties 1,698), 1.65% of 868,415 um2 of standard cells
     - 1.0% to 2.0%
   * - largest distance from a cell of the logic to a spare flop; to a spare of each logic kind
     - 132.9 um; 132.8 to 137.9 um (MUX2 137.9 um, at a port buffer on the east edge)
     - 150 um
   * - ties, loads, clock, reset, scan
     - 1,638 spare inputs on tie cells alone, 858 outputs unloaded; every spare flop on ``clk`` ahead of the clock gates, on the block's reset and in a chain
     - the plan
   * - places
     - every spare FIXED, at the master, place and orientation that the spares stage gave it
     - the plan
   * - scan chains
     - 951 or 952 flops (942 in 1.1), no mismatch in the shift check
     - ``make scan-check``

Figures
~~~~~~~

From the release runs and ``make signoff`` of r11, beside release 1.1 (r10). Timing is sign-off's, with extracted parasitics, 5% OCV, 0.25 ns setup and 0.05 ns hold uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1, A / B
     - 1.2, A
     - 1.2, B
   * - setup, func, slow / typical / fast (ns)
     - +0.261 / +1.250 / +1.824; B +0.192 at slow
     - +0.223 / +1.197 / +1.757
     - +0.221 / +1.196 / +1.756
   * - worst setup path, func, slow
     - ``slp_corr_ack`` (A), ``dsp_in_valid`` at 4.4 ns (B)
     - ``slp_corr_ack`` to its synchronizer, within 3.0 ns
     - the same
   * - hold, func, slow / typical / fast (ns)
     - +0.312 / +0.186 / +0.097
     - +0.271 / +0.152 / +0.073
     - +0.271 / +0.152 / +0.073
   * - worst hold path, fast
     - into ``u_pnstate`` (A)
     - ``rx_in_data[88]`` to its first register
     - the same
   * - recovery, shift, slow / typical / fast (ns); worst setup of shift
     - +18.144 / +20.300 / +21.539
     - +16.580 / +19.319 / +20.894 (``rst_n`` to a spare flop)
     - +16.590 / +19.324 / +20.896
   * - hold, shift, slow / typical / fast (ns)
     - +0.323 / +0.186 / +0.101
     - +0.271 / +0.152 / +0.073
     - +0.271 / +0.152 / +0.073
   * - register to register; SRAM read; SRAM write; reset recovery and removal (ns, ``make paths``)
     - +0.351 / +0.101; +1.490 / +1.494; +0.858 / +0.097; +0.501 / +0.324 (A)
     - +1.015 / +0.096; +1.530 / +1.442; +0.845 / +0.093; +0.522 / +0.407 (setup / hold)
     - +1.015 / +0.096; +1.530 / +1.442; +0.835 / +0.093; +0.518 / +0.408
   * - DSP inputs and outputs, setup (ns)
     - +1.192 and +3.369 at 3.4 ns (A); +0.192 at 4.4 ns and +2.570 at 4.2 ns (B)
     - +1.499 and +3.304 at 3.4 ns; hold +0.182 and +0.306
     - +0.498 at 4.4 ns and +2.501 at 4.2 ns; hold +0.183 and +0.306
   * - clock insertion delay, slow / typical / fast (ns)
     - 1.686 / 1.090 / 0.743
     - 1.723 / 1.143 / 0.808
     - 1.725 / 1.144 / 0.808
   * - port-register skew (slow); SRAM clock lead (slow, extraction)
     - 0.122 ns; 0.572 ns
     - 0.129 ns; 0.618 ns (0.583 to 0.657)
     - 0.131 ns; 0.618 ns
   * - logic cells (sign-off count); cells after synthesis; registers
     - 36,410; 37,515; 7,536
     - the same netlist, and the spares of the layout
     - the same
   * - routed standard-cell area
     - 844,119 um2
     - 868,415 um2
     - 868,415 um2
   * - utilization of the rows (``make measure``)
     - 52.91%
     - 53.68%
     - 53.68%
   * - power, workload, typical corner: total; clock, registers, logic, SRAMs (mW)
     - 17.79; 5.56, 10.85, 1.28, 0.11
     - 18.86; 6.24, 11.23, 1.28, 0.11
     - 18.85; 6.24, 11.23, 1.28, 0.11
   * - static IR drop
     - 0.036% (0.43 mV)
     - 0.055% (0.66 mV)
     - 0.055%
   * - drift correction after capture end (bench)
     - largest 16,732 cycles
     - the same RTL
     - the same
   * - ECO
     - 97 moved; clock arrival at most +7.3 ps from A
     - \-
     - 97 cells moved (port buffers), 0 added, removed or resized; fill 62 removed and 193 added (not counted); clock-network cells changed 0 of 1,297, clock nets rerouted 0 of 1,298; clock arrival at most +5.6 ps from A (0 of 7,632 clock pins above 15 ps)
   * - function: bench, mutants, coverage
     - 9 of 9; 93.3% and 95%; 99.3% and 98.6%
     - 9 of 9; 28 of 30 (93.3%) and 19 of 20 (95%); 99.3% of lines and 98.6% of branches
     - the same RTL
   * - equivalence
     - stitched = RTL; routed = stitched
     - stitched netlist with spares = RTL; routed = stitched, register by register (7,622 stores)
     - routed = stitched
   * - DRC (kit's main rules, sign-off), LVS, router antennas
     - 0, clean, 0
     - 0 markers, clean, 0 violations
     - 0 markers, clean, 0 violations

Area by group, revision A (``scripts/area_classes.py`` with the cells' LEF sizes, on the final DEF of r10 and of r11):

.. list-table::
   :header-rows: 1

   * - group
     - 1.1 (um2)
     - 1.2 (um2)
     - of it spares (um2)
   * - scan flops
     - 478,860
     - 484,394
     - 5,378
   * - logic gates (XOR, AND-OR, multiplexers, NAND to OR, inverters, buffers)
     - 276,124
     - 284,006
     - 7,218
   * - tie cells
     - 17,259
     - 18,942
     - 1,698
   * - clock tree and clock gates
     - 26,205
     - 31,863
     -
   * - repair buffers (setup, hold, slew and load)
     - 36,607
     - 40,425
     -
   * - port and scan-enable buffers, antenna diodes
     - 9,063
     - 8,785
     -
   * - standard cells
     - 844,119
     - 868,415
     - 14,294

The standard cells grew by 24,297 um2: 14,294 um2 of spares, 5,657 um2 of clock tree and 3,818 um2 of repair buffers. The clock tree reaches 78 more sinks, several of them in corners of the core that hold no other register, and it was built of larger buffers (1,289 cells against 1,282). Hold repair added 331 buffers and delay cells (1,029 against 698).

Total power rose by 1.06 mW, and the clock cost of the spare flops accounts for it. The 78 spare flops take 0.40 mW themselves (in the registers group), because they sit ahead of every clock gate and see every edge, where most flops of the block sit behind a gate. The clock tree takes 0.68 mW more (6.24 against 5.56 mW) for the reach to them and its larger buffers. The spare gates switch nothing, and the logic group is unchanged at 1.28 mW.

What changed from release 1.1, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A layout stage between global placement and scan stitching creates the spares at their lattice places, so that the clock tree, the reset net and the chains take the spare flops (``flow/spares.tcl``, plan in ``flow/spare_plan.txt``).
- The SRAM clock branch starts at the centroid of the SRAM clock pins and is built of large buffers only. With the spare flops the register tree came out 0.14 ns shallower, and the branch built as before led the registers by only 0.40 ns (r11.0, design review S2).
- Checks added: the spare check on both layouts (``make spares``, ``make spares-revb``, in ``make signoff``) with its bad-input test, the spare map (``make spare-picture``), and the rebuild of a release's layouts from its commit against recorded sums (``make rebuild-release``, ``make release-sums``; ``runs/release_sums/1.2.sha256``).

Open or not run at this release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- No metal-only change has been made with the spares yet; the procedure in the integration notes is the plan for the next one.
- Power is 6% above release 1.1, from the spare flops on the free clock and the tree that reaches them. No power bar applies.
- The open items of release 1.1 stand: 36,410 logic cells, 14% above the requirements' estimate (``signoff/pending``); no single proof of a routed netlist against the RTL; no metal or active fill in the block; the stricter antenna deck not run and no partial metal areas in the abstract; the sign-off command's proof of mutant 22 varies between runs (28 of 30 in every run of r11); mutant 101's reason not proved.
- The kit's full DRC deck ran on the layouts of release 1.2 as rebuilt on a new machine (run r11.6, the same DEF, netlist and database byte for byte), not in the release checkout: no rule of the main deck or of the extra rules fired on either revision, and the same density rules and SRAM pin shapes as in release 1.1 are listed. ``tests/measure/sram_clock_offset_bad_input.sh`` fails its good case on release 1.2 and stays in as a listed miss (Verification, Release 1.2), so ``make test-measure`` ends ``7 passed, 1 failed``.

Rebuilding
~~~~~~~~~~

Release 1.2: a clean checkout of 89b1d79, ``make signoff`` (8 threads), then ``signoff run --release`` on each configuration with its own ``--out``, and ``make handoff``. From any later checkout, ``make rebuild-release RELEASE=1.2 COMMIT=89b1d79`` rebuilds both layouts from that commit's files and compares them with ``runs/release_sums/1.2.sha256`` (see Integration, Rebuilding a release's base layout).

Release 1.1
-----------

Release 1.1 is commit c2b2b3a. It recovers area at the same function and the same ports (run records r08 and r09), on a die derived again from the new routed cell area, and it was signed off from a clean checkout of that commit (run r10): ``make signoff`` ended ``13 passed, 0 failed``, ``signoff run --record`` wrote ``runs/signoff.csv`` (the same file as before), and ``signoff run --release`` passed on both configurations. The commits after c2b2b3a add the run record, this note and the README, and a second proof behind a surviving mutant (``make prove-survivors``). None of them changes the design, the flow, the constraints or the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off configuration
     - verdict (run r10)
   * - A, first stepping
     - ``signoff/trammel_srch.toml``
     - SIGNOFF PASS (30 checks passed), also with ``--release``
   * - B, second stepping (ECO)
     - ``signoff/trammel_srch_revb.toml``
     - SIGNOFF PASS (31 checks passed), also with ``--release``

Both revisions are delivered as the hand-off views of ``make handoff`` (see Integration, Hand-off views), built and checked in the release checkout (run r10.5: 0 failed for each revision). The layouts of r10 are the same, byte for byte in DEF and netlist, as those of runs r09.3 and r09.4.

Figures
~~~~~~~

From the release runs and ``make signoff`` of r10 unless a row names another run. Timing is sign-off's, with extracted parasitics, 5% OCV, 0.25 ns setup and 0.05 ns hold uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
     - bar or limit
   * - setup, func, slow / typical / fast (ns)
     - +0.261 / +1.250 / +1.824
     - +0.192 / +1.249 / +1.824
     - 0
   * - hold, func, slow / typical / fast (ns)
     - +0.312 / +0.186 / +0.097
     - +0.312 / +0.186 / +0.097
     - 0
   * - setup, shift, slow / typical / fast (ns)
     - +18.144 / +20.300 / +21.539
     - +18.141 / +20.298 / +21.538
     - 0
   * - hold, shift, slow / typical / fast (ns)
     - +0.323 / +0.186 / +0.101
     - +0.323 / +0.186 / +0.101
     - 0
   * - worst setup path
     - ``slp_corr_ack`` to its synchronizer, within 3.0 ns
     - ``dsp_in_valid`` at 4.4 ns
     -
   * - register to register, setup / hold (ns)
     - +0.351 / +0.101
     - +0.351 / +0.101
     - ``make paths``
   * - SRAM read, setup / hold (ns)
     - +1.490 / +1.494
     - +1.489 / +1.493
     - ``make paths``
   * - SRAM write, setup / hold (ns)
     - +0.858 / +0.097
     - +0.839 / +0.097
     - ``make paths``
   * - reset recovery / removal (ns)
     - +0.501 / +0.324
     - +0.494 / +0.326
     - ``make paths``
   * - DSP inputs and outputs, setup (ns)
     - +1.192 and +3.369 at 3.4 ns
     - +0.192 at 4.4 ns and +2.570 at 4.2 ns
     - ``make paths``
   * - clock insertion delay, slow / typical / fast (ns)
     - 1.686 / 1.090 / 0.743
     - same tree
     - sign-off
   * - register skew; SRAM clock lead (slow, extraction)
     - 0.199 ns; 0.572 ns
     - 0.200 ns; 0.571 ns
     - ``make measure``
   * - logic cells (sign-off count); cells after synthesis; registers
     - 36,410; 37,515; 7,536
     - same netlist
     - at most 38,000 logic cells (release 1.1's bar)
   * - routed standard-cell area
     - 844,119 um2
     - 844,119 um2
     - at most 920,000 um2
   * - die, utilization of the rows
     - 2,546 x 1,273 um (3,241,058 um2), 52.91%
     - same outline
     - 3,209,000 to 3,273,000 um2, aspect 2:1
   * - power, workload, typical corner
     - 17.79 mW: clock 5.56, registers 10.85, logic 1.28, SRAMs 0.11
     - 17.79 mW: the same groups
     - no higher than release 1.0 (19.60 mW)
   * - static IR drop
     - 0.036% (0.43 mV)
     - 0.036%
     - 3% per rail
   * - drift correction after capture end (bench)
     - largest 16,732 cycles; 16,728 in the 32-pilot workload
     - same RTL
     - 22,000
   * - ECO
     - \-
     - 97 cells moved, 0 added, removed or resized; fill 61 removed and 179 added (not counted); clock-network cells changed 0 of 1,290, clock nets rerouted 0 of 1,291; clock arrival at most +7.3 ps from A (0 of 7,554 pins above 15 ps)
     - 1,500 cells; no clock-network change; 15 ps
   * - function: bench, mutants, coverage
     - 9 of 9 runs; 28 of 30 (93.3%) and 19 of 20 (95%); 99.3% of lines, 98.6% of branches
     - same RTL
     - 85% and 70%; 90%
   * - equivalence
     - stitched netlist = RTL; routed netlist = stitched netlist, register by register
     - routed netlist = stitched netlist
     - ``make equivalence``, ``equivalence-final``, ``equivalence-revb``
   * - scan; reset
     - 8 chains of 942 flops, no mismatch; no control output unknown after reset
     - the same on B's netlist
     - ``make scan-check``, ``make reset-check``
   * - DRC (kit's main rules, sign-off), LVS, router antennas
     - 0 markers, clean, 0 violations
     - 0 markers, clean, 0 violations
     - sign-off
   * - kit's full DRC deck (extra and density rules), run r10.3
     - no rule of the main deck or the extra rules fires; density under the minimums (no fill); 5,120 off-grid pin shapes inside the kit's SRAM layouts
     - the same
     - ``make drc-full``, ``make drc-full-revb``
   * - kit's antenna deck, run r10.3
     - 0 markers (Ant.a to Ant.c, Ant.e, Ant.g to Ant.i)
     - 0 markers
     - ``make antenna-deck``, ``make antenna-deck-revb``

Logic cells by unit (``make synth-units``, run r09 at commit 11a9fba; the RTL of c2b2b3a is the same), against release 1.0:

.. list-table::
   :header-rows: 1

   * - unit
     - 1.0 (ed4d445)
     - 1.1
   * - sample-bus pass-through (``rx_pass``)
     - 194
     - 194
   * - snapshot capture (``snap_capture``)
     - 580
     - 569
   * - search sequencer (``search_ctrl``)
     - 670
     - 664
   * - PN generator (``pn_gen``)
     - 482
     - 486
   * - correlator array (``corr_array``, ``corr_lane``)
     - 15,329
     - 13,426
   * - frequency combiner (``freq_comb``)
     - 20,230
     - 13,658
   * - peak tracker (``peak_track``)
     - 1,168
     - 861
   * - drift estimator (``drift_est``)
     - 2,814
     - 2,863
   * - DSP link (``dsp_link``)
     - 2,572
     - 2,554
   * - sleep interface (``slp_if``)
     - 115
     - 115
   * - wrappers
     - 429
     - 434
   * - top-level glue
     - 294
     - 217
   * - total
     - 44,877
     - 36,041

What changed from release 1.0, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each change takes its cause from the area record of release 1.0 (run record r08) or from the trials of run record r09:

- The frequency combiner squares with six squarers over two passes in place of twelve: the second lane of each pair is read from the running-sum ring one lap later, and the correlator array pairs lanes k and k+8. From the squarers on it handles one position a cycle (three half sums, totals and shifters in place of six). The first-half energies wait in a clock-gated queue without multiplexers, and pipeline stages were merged. The correction comes 4 cycles later in every bench run (r08, r09).
- The peak tracker ranks one candidate a cycle (r08).
- Clock gates replace the correlator array's hold multiplexers for the sample window, the lane sums and the segment chain (r08). The five enable gates gate the free clock with the array's enable, one gate from the root: cascaded behind the array's gate they cost 0.25 ns of insertion delay and left the sleep input at +0.030 ns (r09.1).
- The die was derived again at 53% and 2:1 from the new routed cell area, 2,546 x 1,273 um (r09.0), and the locked limits follow it (commit 8c40b6d).
- Flow: clock trunks at twice the spacing, and the nets that revision B routes again are routed in A under B's rule (Metal2 to Metal3, twice the spacing), since the ECO otherwise moved clock arrivals by 15.9 ps (r09.1, r09.2); the SRAM clock lead is aimed at 0.65 ns, since the shallower tree gave 0.597 ns (r09.2).
- Checks added: the squarer schedule assertion (``make bench-sim``), the unit proofs against release 1.0 (``make equivalence-units``), the register-by-register proofs of the routed netlists (``make equivalence-final``, ``make equivalence-revb``), the proofs behind two surviving mutants (``make prove-survivors``), and the kit's full DRC and antenna decks as make targets judged by ``scripts/drc_summary.py``.

Open or not run at this release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The design has 36,410 logic cells, 14% above the requirements' estimate of about 32,000 standard cells; the locked planned size of 64,000 cells differs from that estimate (``signoff/pending``, ``lock_cells_planned_size``).
- No single proof of a routed netlist against the RTL ended in release 1.1 (stopped after 35 minutes, run r09.3). Each routed netlist is proved against the stitched netlist register by register, and the stitched netlist against the RTL. The sign-off's rtl check rests on 20,000 random cycles for 464 of 24,985 compare points.
- The block has no metal or active fill, so the kit's density rules fail on it (run r10.3); fill is left to the top. The off-grid markers of the full deck lie inside the kit's SRAM layouts.
- The stricter antenna deck that also counts diodes joined only through a higher metal was not run, and the abstract carries no partial metal areas on its pins.
- The sign-off command's proof of mutant 22 did not repeat between runs on the same inputs (r09.3 and r10); the mutant figure of a sign-off run is 28 or 29 of 30. Mutant 101's reason is not proved.

Rebuilding
~~~~~~~~~~

Release 1.1: a clean checkout of c2b2b3a, ``make signoff`` (8 threads, the Makefile's default), then ``signoff run signoff/trammel_srch.toml --release`` and ``signoff run signoff/trammel_srch_revb.toml --release``, each with its own ``--out``, and ``make handoff``. The layouts repeat byte for byte at 8 threads. Release 1.0: a clean checkout of ed4d445; ``make layout`` and ``make layout-revb`` rebuild its layouts, and ``make handoff`` its views (run r10.6: revision A's DEF and netlist byte for byte those of run r06, the views of both revisions checked with 0 failed). Release 1.0 was signed off against the limits of its time, which that commit holds (run r06). Its ``signoff lock`` against today's locked limits reports ``LOCK FAIL`` on one file, ``signoff/trammel_srch.limits.toml``, whose die-area goal now names release 1.1's outline (run r10.4). A sign-off run at ed4d445 today therefore fails its lock check, and release 1.0's verdict stands as recorded in r06, against its own limits file.

Release 1.0
-----------

Release 1.0 is commit ed4d445. From a clean checkout of that commit, ``make signoff`` rebuilt revision A from the RTL and revision B by the ECO on revision A's routed database, ran the sign-off command on both configurations and the project's own checks on both layouts, and ``make handoff`` built and checked the hand-off views of both revisions. ``signoff run --release`` then passed on both configurations (run r06). The commits after ed4d445 add the run records and documentation, and give one test of the project's own scripts (``tests/measure/path_classes_bad_input.sh``) inputs that match the release layout. None of them changes the design, the flow or the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off configuration
     - verdict
   * - A, first stepping
     - ``signoff/trammel_srch.toml``
     - SIGNOFF PASS (30 checks passed), also with ``--release``
   * - B, second stepping (ECO)
     - ``signoff/trammel_srch_revb.toml``
     - SIGNOFF PASS (31 checks passed), also with ``--release``

Both revisions are delivered as the hand-off views of ``make handoff`` (see Integration, Hand-off views) with the pin orders of each revision. The figures of both revisions, from run r06 at commit ed4d445, are in the table below and in run r06. Release 1.0 still builds from commit ed4d445 with ``make signoff``. Revision A was first signed off on the layout of commit d3d2524 (run r04) and revision B on its ECO at commit cffce5b (run r05). The kit's full DRC deck then found abutted SRAMs that broke rule M1.b (run r07), so release 1.0 spaces them and rebuilds both revisions.

.. list-table::
   :header-rows: 1

   * - target (specification)
     - revision A
     - revision B
     - check
   * - clock 8.477 ns, setup at the slow corner with 5% OCV and 0.25 ns uncertainty
     - +0.084 ns (func), +16.2 ns (shift)
     - +0.082 ns (func), +16.2 ns (shift)
     - sign-off
   * - hold at every corner, 0.05 ns uncertainty
     - +0.086 ns (fast, both modes)
     - +0.086 ns (fast, both modes)
     - sign-off
   * - worst register-to-register and SRAM read paths
     - +1.051 ns, +1.674 ns setup; +0.086 ns hold
     - +1.051 ns, +1.674 ns setup; +0.086 ns hold
     - ``make paths``, ``make paths-revb``
   * - sample bus and finger budgets (3.8 ns), registers at ports near the mean arrival
     - met, within 0.074 ns
     - met, within 0.074 ns
     - sign-off
   * - DSP budgets: A 3.4 ns in and out, B 4.4 ns in and 4.2 ns out
     - +1.448 ns (inputs), +3.170 ns (outputs) setup; +0.164 ns hold
     - +0.448 ns (inputs), +2.370 ns (outputs) setup; +0.164 ns hold
     - sign-off, ``make paths``
   * - ECO: at most 1,500 standard cells added, resized or moved
     - \-
     - 97 moved (port buffers), 0 added, removed or resized; fill 61 removed, 183 added (not counted)
     - sign-off frozen, ``make eco-check``
   * - ECO: no clock-network cell changed
     - \-
     - 0 of 1,447 cells, 0 of 1,448 clock nets rerouted
     - ``make eco-check``
   * - ECO: every flop's clock arrival within 15 ps of A (slow)
     - \-
     - largest 6.4 ps, none above 15 ps (8,762 clock pins)
     - ``make eco-check-signoff``
   * - ECO netlist equal to the unchanged RTL
     - \-
     - proved by the equivalence tool; sign-off rtl and equiv passed
     - ``make equivalence-revb``, sign-off
   * - drift correction within 22,000 cycles of capture end
     - largest 16,728 cycles (16,724 in the 32-pilot workload)
     - same RTL
     - bench
   * - about 32,000 standard cells
     - 45,098 logic cells (sign-off count), 47,286 after synthesis: 40% over, see runs/r01
     - same cells
     - r01, sign-off
   * - outline 2:1, long side east-west, 53% utilization
     - 2,658 x 1,329 um (2.000), 53.25%
     - same outline, 53.25%
     - sign-off
   * - signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2
     - met
     - met
     - sign-off
   * - static IR drop at most 3% per rail
     - 0.036% (0.43 mV), every TopMetal1 pin shape fed
     - 0.036% (0.43 mV)
     - sign-off
   * - DRC (kit's main rules), LVS, antennas
     - 0 markers, clean, 0 violations
     - 0 markers, clean, 0 violations
     - sign-off
   * - kit's full DRC deck with extra and density rules
     - no marker of the main rules; density under the minimums (no fill) and off-grid pin shapes inside the kit's SRAMs, listed
     - the same
     - r07
   * - SRAM clock branch about 0.7 ns ahead of the registers (slow)
     - 0.692 ns
     - 0.692 ns
     - ``make measure``, ``make measure-revb``
   * - 90% of lines and branches covered
     - 98.9% of lines, 98.5% of branches
     - same
     - sign-off
   * - mutants: 85% of 30, 70% of 20 in control logic
     - 90% and 95% (4 survivors, see doc/verification.rst)
     - same
     - sign-off
   * - 8 scan chains, flushed on the netlist
     - 1,093 and 1,094 flops, no mismatch
     - same
     - ``make scan-check``
   * - no control output unknown after reset
     - met on the final netlist
     - met on the final netlist
     - ``make reset-check``

In this table ``make equivalence-revb`` proved revision B's routed netlist straight against the RTL, as the equivalence step of release 1.0 did.

Open at this release:

- The locked planned size of 64,000 cells differs from the requirements' 32,000, and the design has 45,098 logic cells, 40% above the requirements' estimate (``signoff/pending``).
- The kit's extra DRC rules and density rules are not part of the sign-off run. They were run once on each revision's final GDS (run r07). The block carries no metal or active fill, so the density rules fail on it, and the fill is left to the top.
- The sign-off's rtl check rests on 20,000 random cycles for 678 of 28,480 compare points. The equivalence tool proves the whole routed netlist of each revision.
- The abstract carries no partial metal areas on its pins.
