r14: release 1.5, the 157.29 MHz grade of revision A
=====================================================

Release 1.5 adds a grade of revision A that closes at 157.2864 MHz (6.357 ns, 128 times the chip rate) in revision A's outline and pins, beside release 1.4's two 117.96 MHz configurations. The grade's limits are its locked limits (``signoff/trammel_srch_fast.limits.toml``); its plan is Specification, The 157.29 MHz grade, and the findings of the plan's review are design review rows G1 to G15.

r14.1: release 1.4 at 6.357 ns
------------------------------

``make analysis-fast`` (commit 63de569) places release 1.4's RTL with its floorplan and settings at 6.357 ns and builds the clock tree, and ``scripts/measure/path_depth.py`` groups the worst path to every endpoint by class and unit with its logic depth and wire share. 346 of 4,823 timed endpoints failed at the tree:

.. list-table::
   :header-rows: 1

   * - class, units
     - failing
     - worst (ns)
     - depth
     - wire share
   * - SRAM read, 512-word macros (``u_energy0`` to ``u_energy2``, ``u_pnstate``)
     - 222
     - -0.528
     - 1
     - 0%
   * - register to register, correlator array to combiner
     - 25
     - -0.408
     - 26
     - 1%
   * - register to register, correlator array
     - 23
     - -0.335
     - 17
     - 1%
   * - register to register, PN generator to correlator array
     - 46
     - -0.332
     - 19
     - 1%
   * - register to register, combiner
     - 30
     - -0.328
     - 26
     - 1%
   * - SRAM write (all macros)
     - 0
     - +0.694
     - 2
     - 7%
   * - SRAM read, 256- and 64-word macros
     - 0
     - +0.771
     - 1
     - 0%

The 512-word reads miss by the excess of their access time over the period at release 1.4's lead of 0.622 ns. No failing path has more than 3% of its delay in wires, so the failures are logic depth and SRAM access, not the floorplan. The table with the worst path of each class is in Specification, The 157.29 MHz grade, Analysis.

r14.2: a second SRAM branch
---------------------------

First attempt: the four 512-word macros on a clock branch of their own, leading the registers by 1.30 ns, the six others at release 1.4's 0.65 ns. The branch's natural lead is 0.6 to 0.9 ns, so the flow holds the register tree back with ``sg13g2_buf_16`` buffers at its root (six) and slows the first branch with delay buffers (``flow/cts.tcl``). At the tree, 2 endpoints failed (``rst_n``, -0.004 ns), and the register paths went from -0.408 to +0.128 ns: the repair, no longer held back by reads that no sizing reaches, took them by sizing and restructuring. No pipeline stage was needed, and none was added.

r14.3 and r14.4: the sleep-controller inputs
--------------------------------------------

The first routed layout of the grade (commit 63de569, which also gives each macro's clock pin its branch's lead as latency before the tree) met setup everywhere but at the sleep-controller ports: sign-off found -0.026 ns on ``slp_corr_ack`` against its 3.0 ns bound, -0.057 ns in recovery on ``rst_n`` and -0.019 ns of hold in shift at the fast corner. Workload power 17.846 mW, routed cell area 889,070 um2.

Second attempt, at the cause (commit b7cdfdc): the 3.0 ns bound counted from the registers' mean clock arrival, so it held the clock tree's insertion too (2.35 ns at the grade), and shift timed the two requests' hold, which gave each a delay cell of 0.32 ns. The bound now counts from the clock edge at the port in every configuration, shift leaves the requests' hold unchecked as func does, and (commit ef0833a) shift holds ``rst_n`` high by case analysis, as a tester must while test mode clears every flop from it. The derivation is in Specification, Sleep-controller inputs. The sleep ports then met, but two correlator lane sums missed by 0.112 ns in sign-off: their routed delay was 0.25 ns above the global route's estimate, and the router's own repair of the routed layout took its setup changes back.

r14.5: repair in place
----------------------

Third attempt (commit 5c927e2): the repairs after the tree keep 0.25 ns in hand at the grade, and a ``route_repair`` stage repairs the routed layout in place below 0.05 ns, routing again only the nets of the changed and moved cells. The routed layout had -0.071 ns before it, 77 cells were repaired, and sign-off slack passed: +0.089 ns setup, +0.082 ns hold.

r14.6: record runs
------------------

``signoff run --record`` on the three configurations (commit ef0833a, the grade with the RTL of 40db8d7, which adds ``CLOCK_RATE``):

.. code-block:: text

   SIGNOFF PASS trammel_srch: 29 passed
   SIGNOFF PASS trammel_srch_revb: 30 passed
   SIGNOFF PASS trammel_srch_fast: 29 passed

.. list-table::
   :header-rows: 1

   * - figure
     - A
     - B
     - grade
   * - workload power (mW)
     - 12.540
     - 12.540
     - 17.202
   * - capture, search window (mW)
     - 7.476, 78.015
     - 7.476, 78.016
     - 10.406, 105.06
   * - setup at the slow corner, hold (ns)
     - +0.829, +0.058
     - +0.503, +0.058
     - +0.176, +0.098
   * - routed standard-cell area (um2)
     - 871,106
     - 871,106
     - 883,150
   * - static IR drop
     - 0.036%
     - \-
     - 0.081%
   * - line and branch coverage
     - 99.33%, 98.60%
     - same RTL
     - 99.25%, 98.38%

The figures went into ``runs/signoff.csv`` (commits 4189da0 and 589c99b); the rows of release 1.3's change configurations, which no longer exist, moved to ``runs/signoff_retired.csv`` (commit 67e04bd). The grade's mean clock arrival at the registers is 2.395, 1.552 and 1.064 ns at the slow, typical and fast corners, and its port registers lie within 0.090 ns of the mean.

r14.7: first release run
------------------------

From a clean clone of 6d3f0db, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` built the three configurations and ended ``20 passed, 0 failed`` (about two hours, with the mutant check at 1,380 s): SIGNOFF PASS with ``--release`` on revision A (30 checks), revision B (31) and the grade (30), with the figures of r14.6. Its log stayed on a build machine that has since been replaced, so the figures of the release are those of r14.8.

``make handoff-a`` in that checkout then failed: the hand-off check expected every port of the shift constraints at the tester's 16.0 ns, while shift has constrained the sleep controller's two requests at 0.0 ns since b7cdfdc. The check was also blind to the grade: it compared the grade's function constraints with 117.96 MHz's budgets, and ``make handoff-fast`` stopped on the grade's flow-only latency block in its constraints. Commit a2012d3 gives the check the speed grade (its period and budgets), expects the sleep requests at 0.0 ns in shift, and leaves the flow-only block out of the hand-off constraints. Its bad-input test adds the other grade's period and the sleep requests at the tester's budget, and now picks a pin that has a diode from the layout, since ``rx_in_valid``, which the test named, has none in release 1.5's layouts. No layout input changed, so the layouts of a2012d3 are those of 6d3f0db.

r14.8: release run
------------------

From a clean clone of a2012d3, ``make signoff THREADS=8 SIGNOFF_THREADS=3 SIGNOFF_FLAGS=--release`` built the three configurations from nothing (layouts at 8 threads, then the sign-off command on the three side by side at 3 threads each while the kit's decks of r14.9 ran beside it) and ended ``20 passed, 0 failed`` in 92 minutes::

   SIGNOFF PASS trammel_srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trammel_srch_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trammel_srch_revb: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal those of the record runs (r14.6) to the last digit that ``runs/signoff.csv`` keeps. Its final DEF, netlist and database of each configuration have the same sums as the layouts built in the work tree at 6d3f0db's layout inputs, on which the pictures and the decks of r14.9 were made. The own checks, all passed:

.. code-block:: text

   utilization     53.76 % (band 50 to 56 %)  A and B;  54.15 % (band 50 to 58 %)  grade
   skew            0.173 (A), 0.172 (B), 0.168 (grade), extraction, slow corner
   SRAM lead       A 0.693 ns (0.676 to 0.738); grade 512-word 1.310 to 1.348 ns, others 0.627 to 0.675 ns
   touched 97 of 1500 (added 0, removed 0, resized 0, moved 97)
   clock-network cells changed 0 of 1422; clock nets rerouted 0 of 1423
   largest difference +9.7 ps, late arrival at register spare_c04_r01_flop_0/CLK; above 15 ps 0 of 7675
   spares          1092 of 1092 in 78 of 78 groups, every logic cell within 150 um (all three)
   scan shift      PASS, 8 chains of 953 and 954 flops (A, B), 955 and 956 (grade), 0 mismatches
   reset x         PASS (all three)
   equivalence     proved register by register (A, B and grade against their stitched netlists)

The grade's path classes (``make paths-fast``, setup at the slow corner, hold at the fast corner, ns)::

   class                       setup ns  start                                      end                                                    hold ns
   register to register          0.1762  u_pn_gen.run_i[6]$_DFF_P_/Q                u_corr_array.g_lane[12].u_lane.sum_i_q[7]$_DFF_P_/D     0.0984
   register to clock gate        0.9820  u_dsp_link.in_data[2]$_DFFE_PP_/Q          u_dsp_link.u_gate_reply.u_cell/GATE                     0.3332
   sram read                     0.1944  u_energy0.g_macro.u_mem/A_DOUT[2]          u_energy0.dout[2]$_DFF_P_/D                             1.4628
   sram write                    0.4476  u_drift_est.entry_bin[0][0]$_DFFE_PP_/Q    u_energy0.g_macro.u_mem/A_MEN                           0.1363
   reset recovery and removal    1.9111  u_reset_sync.stages[1]$_DFF_PN0_/Q         spare_c08_r06_flop_0/RESET_B                            0.3457
   rx_in inputs                  1.3895  rx_in_data[14]                             u_rx_pass.stage1_data[14]$_DFF_PP0_/D                   0.1127
   rx_out outputs                1.4763  u_rx_pass.rx_out_data[82]$_DFF_PP0_/Q      rx_out_data[82]                                         0.1881
   fa ports                      0.9919  fa_ready                                   u_drift_est.fa_left[2]$_DFFE_PP0P_/D                    0.1795
   dsp inputs                    0.6845  dsp_out_ready                              u_dsp_link.alloc_count[2]$_DFF_PP0_/D                   0.2351
   dsp outputs                   1.9511  u_dsp_link.dsp_out_data[17]$_DFFE_PP_/Q    dsp_out_data[17]                                        0.3357
   slp ports                     2.1540  u_slp_if.slp_corr_timing[0]$_DFFE_PP0P_/Q  slp_corr_timing[0]                                   unchecked
   scan ports                    1.2018  u_dsp_link.table_wr_data[18]$_DFF_P_/Q     scan_out[2]                                             0.1878

The same table beside release 1.4's and revision A's is in the release note (Release 1.5, Path classes). ``make sram-lead-fast`` (commit db47752) on this run's fast-corner parasitics of the grade gave the leads at the fast corner: 0.572 to 0.582 ns for the 512-word macros and 0.274 to 0.288 ns for the others, over a register mean of 1.062 ns.

.. list-table:: SRAM clock lead of the grade over the registers' mean arrival (ns)
   :header-rows: 1

   * - macro
     - size
     - branch
     - slow
     - fast
   * - ``u_energy0``, ``u_energy1``, ``u_energy2``
     - 512 x 64
     - early
     - 1.310, 1.341, 1.310
     - 0.573, 0.575, 0.572
   * - ``u_pnstate``
     - 512 x 32
     - early
     - 1.348
     - 0.582
   * - ``u_snap0`` to ``u_snap3``
     - 256 x 32
     - first
     - 0.627, 0.628, 0.656, 0.654
     - 0.274, 0.275, 0.288, 0.287
   * - ``u_peaks``, ``u_offsets``
     - 256 x 32, 64 x 64
     - first
     - 0.675, 0.675
     - 0.276, 0.275

``scripts/power_breakdown.py`` on the grade's power files: clock tree 6.069 mW (revision A 4.518), of it 0.123 mW in the buffers that hold the register tree back, 0.043 mW in the first SRAM branch's delay buffers and 0.071 mW in the two SRAM branches' roots (A: one root, 0.021 mW); registers 8.776 mW (A 6.544); logic 1.882 mW (A 1.277); SRAMs 0.141 mW (A 0.106).

r14.9: the kit's decks on revision B and the grade
--------------------------------------------------

On copies of the GDS of revision B and of the grade from the work tree, whose final DEF, netlist and database have the sums of the release run (r14.8), run beside it:

- the full deck in deep mode with its extra and density rules (``make drc-full-revb`` and ``make drc-full-fast``, four parts each, 2 h 47 min and 2 h 59 min): ``Number of DRC errors for maximum rule set: 0`` on both. The runner's own verdict fails on the density rules of a block without fill and on the SRAM layouts' pin shapes, as on revision A in r13.7, and ``scripts/drc_summary.py`` judged the markers against the listed rules, the same 14 rules and 5,206 markers on each::

     AFil.g                        1           33.0  listed: global Activ density under 35%: no active fill in the block
     M1.j                          1           26.2  listed: global Metal1 density under 35%: no fill in the block
     M2Fil.h                      18    6.7 to 20.1  listed: Metal2 density in 800 um windows: no fill in the block
     TM2.c                         1            0.0  listed: global TopMetal2 density under 25%: TopMetal2 is left to the top
     metal1_pin_Offgrid         5120                 listed: Metal1 pin shapes inside the kit's SRAM layouts (not the block's)
     drc summary: PASS (5206 markers in 14 rules, all listed)

  (the grade's; the other lines are the Fil.h and .j density rules of Metal1 to Metal5 and TopMetal1);
- the antenna deck (``make antenna-deck-revb``, ``make antenna-deck-fast``, 36 minutes each): ``drc summary: PASS (0 markers in 0 rules, all listed)`` on both;
- the strict antenna deck (``make antenna-strict-revb``, ``make antenna-strict-fast``, 25 minutes each): ``strict antenna: PASS (0 markers)`` on both.

The decks did not run on revision A's layout of this release; they ran on release 1.4's (r13.7).

r14.10: hand-off, sums, release 1.4 rebuilt, CI
-----------------------------------------------

In the release checkout of r14.8, ``make handoff-a handoff-b handoff-fast`` built and checked the views of the three configurations: ``0 failed`` for each (the grade's constraints checked at 6.357 ns and its budgets of 2.85 and 2.55 ns), and ``lef pins: PASS (351 pins equal)`` against release 1.3's table of each revision, the grade against revision A's. ``make test-handoff-check`` there ended 5, 11, 18, 18 and 18 passed with none failed (the abstract's antenna areas, the LEF pins, and broken views of A, B and the grade). ``make release-sums RELEASE=1.5`` there wrote ``runs/release_sums/1.5.sha256`` (nine sums).

``make rebuild-release RELEASE=1.4 COMMIT=7b08102`` in the working checkout rebuilt both revisions of release 1.4 from that commit's files in 6 minutes 8 s, and all six sums matched ``runs/release_sums/1.4.sha256``. The bench check of a checkout of 7b08102 (``signoff run signoff/trammel_srch.toml --only lock,design,bench``) passed its ten runs with the cycle counts of the release note's bench table; its lock check failed, as it must, since that commit does not hold the grade's locked limits, which the specification's lock now lists.

``.ci/run`` with an empty HOME and ``CI=true`` on a clean clone of db47752 (4 threads, beside the decks and the hand-off): ``26 passed, 0 failed`` in 16 min 30 s. The commits after db47752 change records and documents only. At 6d3f0db the same ended ``26 passed, 0 failed`` in an earlier session.
