r11: release 1.2, spare cells in the base layers
=================================================

Release 1.2 puts 78 groups of spare cells into revision A's base layers (Specification, Spare cells) and re-closes both revisions on release 1.1's outline. The RTL, the testbench and its cases, the constraints, the port budgets and the sign-off configuration are those of release 1.1. Release 1.2 is commit 89b1d79.

r11.0: first layouts with spares
--------------------------------

The spares stage (``flow/spares.tcl``, commit 191206d) runs between global placement and scan stitching. On the release floorplan its lattice of 13 x 7 points gives 78 groups: 65 points on free ground, 13 points moved off a macro's clearance, and 13 points dropped because their nearest free place was within 80 um of a group already placed (all of row 0 west of ``u_energy1``'s east edge, four points of row 2 on ``u_energy2``, and one beside ``u_pnstate``). The first run stopped at the clock tree::

   SRAM branch: lead 0.402 ns with 0 delay buffers
   Error: cts.tcl, 66 the SRAM branch leads the registers by 0.402 ns, not 0.650

Release 1.1 built the register tree at 1.742 to 1.841 ns (the builder's estimate) and the SRAM branch at 0.762 to 0.773 ns, from a root buffer that the builder had placed at (1,816, 163) um. With the spares the root stood at the ``clk`` pin, (1,724, 11) um, the register tree came out at 1.627 to 1.695 ns, and the SRAM branch, started from the root's place, took four levels (0.931 to 0.944 ns). The registers' mean arrival at the slow corner fell from 1.783 to 1.640 ns. The branch alone can be changed without touching the register tree, so its root place and buffers were tried on the placed database of this run (one clock tree stage each, the lead as the flow measures it):

.. list-table::
   :header-rows: 1

   * - branch root at (um)
     - buffers
     - branch latency (ns)
     - lead (ns)
   * - the tree's root (1,724, 11)
     - ``buf_2`` to ``buf_16``
     - 0.931 to 0.944
     - 0.402
   * - release 1.1's root place (1,816, 163)
     - ``buf_2`` to ``buf_16``
     - 0.757 to 0.768
     - 0.547
   * - (1,500, 400)
     - ``buf_2`` to ``buf_16``
     - 0.766 to 0.780
     - 0.492
   * - (1,300, 620)
     - ``buf_2`` to ``buf_16``
     - 0.680 to 0.693
     - 0.526
   * - (1,100, 620)
     - ``buf_2`` to ``buf_16``
     - 0.652 to 0.665
     - 0.529
   * - (1,000, 700)
     - ``buf_2`` to ``buf_16``
     - 0.632 to 0.646
     - 0.527
   * - (1,100, 620)
     - ``buf_8``, ``buf_16``
     - 0.603 to 0.616
     - 0.575

Near the middle of the SRAMs the branch loses its extra level, and without the small buffers its leaves no longer limit it. The flow now starts the branch at the centroid of the SRAM clock pins and builds it of ``sg13g2_buf_8`` and ``sg13g2_buf_16`` (``flow/cts.tcl``, ``sram_clock_buffers`` in ``flow/settings.tcl``): lead 0.571 ns after the tree, 0.623 ns after routing, 0.618 ns on the final layout with the flow's extraction (``make measure``).

With that change both revisions were laid out in one pass, with no stage repeated (``make layout layout-revb``, 8 threads, under a minute of tool time). The flow's own extraction after detailed routing gave:

.. code-block:: text

   slow       setup  worst   0.331  tns     0.000
   slow       hold   worst   0.227  tns     0.000
   fast       setup  worst   1.798  tns     0.000
   fast       hold   worst   0.079  tns     0.000
   shift_slow setup  worst  16.692  tns     0.000

with 0 violations in the router's check. Global route ended with no gcell edge short of tracks (481 tracks over the held-back capacity on 402 edges, against 473 on 432 in release 1.1), and the congestion map (``make pictures``) shows the hot spots of release 1.1 (``r09_global_route_congestion.png``) in the same places, under the north gap and between ``u_peaks`` and ``u_offsets``, and no new one. A whole sign-off run on revision A (``build/signoff/try1``) passed every check but the record: cell area 868,420 um2 against the recorded 844,119 (2% allowed), power 18.858 mW against 17.794. Both moved because of the spares, as expected, so the figures were recorded again (r11.1).

r11.1: record runs
------------------

``signoff run --record`` ran on both configurations side by side (7 cores each, 10:37 to 10:58 UTC), on the working build of the layout of r11.0, which the flow of commit 89b1d79 rebuilds byte for byte (r11.2)::

   SIGNOFF PASS trammel_srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trammel_srch_revb: 30 passed; not applicable: rebuilt, levels, faults, record

They wrote ``runs/signoff.csv``, committed as 89b1d79. The figures that moved (A, then B):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r10)
     - release 1.2
   * - cell_area_um2
     - 844,119 / 844,119
     - 868,415 / 868,415
   * - power_mw
     - 17.794 / 17.792
     - 18.858 / 18.855
   * - setup_slack_ns
     - 0.261 / 0.192
     - 0.223 / 0.221
   * - hold_slack_ns
     - 0.097 / 0.097
     - 0.073 / 0.073
   * - timed_endpoints
     - 32,569
     - 32,881
   * - wire_length_um
     - 2,724,490 / 2,695,330
     - 2,776,470 / 2,747,050

r11.2: make signoff
-------------------

A clean clone of 89b1d79 with an empty build folder, ``make signoff`` at 8 threads (53 minutes, 11:02 to 11:56 UTC, beside the kit's decks of r11.4)::

   == signoff-a
   SIGNOFF PASS trammel_srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   == signoff-b
   SIGNOFF PASS trammel_srch_revb: 31 passed; not applicable: rebuilt, levels, faults
   == spares
   counts 1092 of 1092 spares in 78 of 78 groups, 1092 in the netlist
   area 14,293.8 um2 of spares, 1.65 % of 868,415 um2 of standard cells; ties 1,698.3 um2, 0.196 %
   ties 1638 of 1638 inputs on a tie alone, 858 of 858 outputs unloaded (def and netlist)
   flops 78 of 78 on clk, 78 on the reset (_31327_ X, 721 other flops), 78 on scan_en (def and netlist)
   chains 8, lengths 951 952 952 952 951 952 952 952 (7614 flops, 78 spares)
     flop     132.9 um from u_corr_array.win_a[31][0]$_DFF_P_ at (1720.1, 1230.4)
     mux2     137.9 um from output235 at (2534.9, 194.7)
   kept 1092 of 1092 spares with the master, place and orientation of build/spares/trammel_srch.def
   spares: PASS
   == eco-check-signoff
   touched 97 of 1500 (added 0, removed 0, resized 0, moved 97)
   fill removed 62, added 193 (resized 0, moved 0, not counted)
   clock-network cells changed 0 of 1297
   clock nets rerouted 0 of 1298
   largest difference +5.6 ps, late arrival at register u_rx_pass.rx_out_data[7]$_DFF_PP0_/CLK (start 1.895709 ns, final 1.901350 ns)
   above 15 ps 0 of 7632
   15 passed, 0 failed

The final DEF and netlist of both revisions are the same, byte for byte, as those of the working build (r11.0, r11.1). The largest distance to a spare of each kind, in um (A / B; B moved the port buffer ``output235``):

.. list-table::
   :header-rows: 1

   * - flop
     - inv
     - buf
     - nand2
     - nor2
     - mux2
     - xor2
     - aoi21
     - oai21
   * - 132.9 / 132.9
     - 136.5 / 136.5
     - 133.0 / 133.0
     - 133.2 / 133.2
     - 133.3 / 133.3
     - 137.9 / 133.0
     - 134.6 / 132.8
     - 132.8 / 132.8
     - 132.8 / 132.8

Worst path by class on the sign-off parasitics (``make paths``, ``make paths-revb``), setup at the slow corner and hold at the fast one, in ns:

.. list-table::
   :header-rows: 1

   * - class
     - 1.1 A (r10)
     - 1.2 A
     - 1.2 B
   * - register to register
     - +0.351 / +0.101
     - +1.015 / +0.096
     - +1.015 / +0.096
   * - SRAM read
     - +1.490 / +1.494
     - +1.530 / +1.442
     - +1.530 / +1.442
   * - SRAM write
     - +0.858 / +0.097
     - +0.845 / +0.093
     - +0.835 / +0.093
   * - reset recovery and removal
     - +0.501 / +0.324
     - +0.522 / +0.407
     - +0.518 / +0.408
   * - DSP inputs (3.4 ns in A, 4.4 ns in B)
     - +1.192
     - +1.499 / +0.182
     - +0.498 / +0.183
   * - DSP outputs (3.4 ns in A, 4.2 ns in B)
     - +3.369
     - +3.304 / +0.306
     - +2.501 / +0.306
   * - all paths
     - +0.261 / +0.097
     - +0.223 (``slp_corr_ack``) / +0.073 (``rx_in_data[88]``)
     - +0.221 / +0.073

The register-to-register hold of +0.096 ns is a spare flop's Q into the next flop's scan input (``spare_c07_r04_flop_0`` to ``u_corr_array.g_lane[9].u_lane.seg_out[1]``). The worst hold of all is now an input of the sample bus into its first register, at +0.073 ns.

r11.3: release runs
-------------------

``signoff run --release`` on both configurations in the checkout of r11.2, side by side, 5 cores each, each with its own ``--out`` (``build/signoff/release_a``, ``release_b``; 11:56 to 12:22 UTC)::

   signoff 1.6d: trammel_srch (block, ihp-sg13g2); logs in build/signoff/release_a
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  antenna      1 of 1 items passed, 75 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  crossings    4 of 4 items passed, 102 s
   PASS  bench        12 of 12 items passed, 133 s
   PASS  equiv        6 of 6 items passed, 135 s
   PASS  placement    3 of 3 items passed, 440 s
   PASS  parasitics   3 of 3 items passed, 469 s
   PASS  electrical   19 of 19 items passed, 470 s
   PASS  corners      12 of 12 items passed, 543 s
   PASS  slack        42 of 42 items passed, 543 s
   PASS  coverage     3 of 3 items passed, 674 s
   PASS  routing      6 of 6 items passed, 768 s
   PASS  exceptions   3 of 3 items passed, 836 s
   PASS  clocks       10 of 10 items passed, 836 s
   PASS  constrained  19 of 19 items passed, 836 s
   PASS  sdc          20 of 20 items passed, 837 s
   PASS  power        3 of 3 items passed, 1178 s
   PASS  drc          3 of 3 items passed, 1202 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          13 of 13 items passed, 1325 s
   PASS  macros       19 of 19 items passed, 1348 s
   PASS  gatesim      18 of 18 items passed, 1394 s
   PASS  ir           2 of 2 items passed, 1398 s
   PASS  rtl          7 of 7 items passed, 1444 s
   PASS  mutants      2 of 2 items passed, 1552 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trammel_srch: 30 passed; not applicable: frozen, rebuilt, levels, faults

   (revision B, its last lines)
   PASS  frozen       4 of 4 items passed, 280 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS trammel_srch_revb: 31 passed; not applicable: rebuilt, levels, faults

In revision B the frozen items (ports, logic, clock tree, outline against revision A's final DEF) report 0 changes, and the goals give ``eco_cells_touched`` 97 (at most 1,500).

Both reports carry ``release: true``. Mutants: 28 of 30 (93.3%) and 19 of 20 (95%) in every run of r11, with survivors 9, 22 and 101 as in release 1.1 (the command did not prove mutant 22 equivalent in any run of r11). Power by group from the release runs (typical corner, the bench's workload), with the spare flops' share from the command's table of instances (``power/instances.tsv``):

.. list-table::
   :header-rows: 1

   * - group (mW)
     - 1.1 A (r10)
     - 1.2 A
     - 1.2 B
   * - clock (tree buffers, clock gates, their wires)
     - 5.56
     - 6.24
     - 6.24
   * - registers
     - 10.85
     - 11.23, of it 0.40 in the 78 spare flops
     - 11.23
   * - logic
     - 1.28
     - 1.28 (the spare gates and ties: 0.00)
     - 1.28
   * - SRAMs
     - 0.11
     - 0.11
     - 0.11
   * - total
     - 17.79
     - 18.86
     - 18.85

The spare flops cost 0.40 mW in themselves: on the free clock they see every edge, while 6,004 of the block's other 7,536 flops sit behind a clock gate. The clock group rose by 0.68 mW, with the tree's 78 more sinks and its larger buffers (31,616 um2 of clock buffers against 25,959 um2).

.. image:: r11_layout.png

Revision A of r11. ``r11_spares.png`` marks the 78 spare groups (red squares) with their 150 um reach, over the macros (grey) and the cells of the logic (blue); the groups on the west and east fields, where few cells stand, keep every cell of the logic within reach and leave spares for a fix that adds logic there.

r11.4: the kit's decks, hand-off views and the rebuild from the commit
----------------------------------------------------------------------

The kit's decks ran on the GDS of the working build (``make -j3 drc-full antenna-deck antenna-deck-revb``, from 11:03 UTC, beside r11.2 and r11.3), whose DEF files are those of the release checkout byte for byte:

- Antenna deck (``--antenna_only``; Ant.a, Ant.c, Ant.b and Ant.e per metal layer, Ant.g to Ant.i): 0 markers on both revisions, 20 minutes each. ``drc summary: PASS (0 markers in 0 rules, all listed)``.
- Full deck on revision A: started with them, and ended before it finished when the machine stopped. It ran on both revisions in r11.6.

``make handoff`` in the release checkout built and checked the views of both revisions (5 min 25 s): ``0 failed`` for each. The abstract gives inputs 0.109 to 0.315 um2 of gate (``clk`` 1.451 um2) and outputs 0.709 um2 of diffusion, as in release 1.1. Now 19 of the 146 inputs carry a router's antenna diode inside the block (31 in release 1.1): five ``dsp_in_data`` bits and fourteen bits of ``rx_in_data``, the same in both revisions.

``make release-sums RELEASE=1.2`` in the release checkout wrote ``runs/release_sums/1.2.sha256`` (the final DEF, netlist and database of each revision). ``make rebuild-release RELEASE=1.2 COMMIT=89b1d79`` then ran in the working checkout at a later commit: it exported 89b1d79's files into ``build/release_1.2/source``, built both revisions there (1 min 19 s) and found all six files equal to the sums::

   final/trammel_srch.def: OK
   final/trammel_srch.v: OK
   final/trammel_srch.odb: OK
   revb/final/trammel_srch.def: OK
   revb/final/trammel_srch.v: OK
   revb/final/trammel_srch.odb: OK

The comparison was seen to fail once: with one digit of the first sum changed, ``sha256sum`` ended ``WARNING: 1 computed checksum did NOT match`` and exit status 1, and a commit that does not exist ends ``rebuild: no commit nosuchcommit`` with exit status 2. No test in the repository repeats this, since each case rebuilds both layouts.

r11.5: CI
---------

``.ci/run`` on a clean clone of 89b1d79 with an empty HOME, 4 threads: ``14 passed, 0 failed`` in 5 min 15 s. Its flow step runs the spares stage (78 groups, 1,092 cells, 13 lattice points dropped) and stitches 8 chains of 951 and 952 flops.

On the second machine of r11.6, ``.ci/run`` on a clean clone of 9560ea3 (the release 1.2 documents; no design, flow, constraint or sign-off file changed since 89b1d79) with an empty HOME, ``CI=true``, 4 threads and no standard input: ``14 passed, 0 failed`` in 10 min 28 s, with the same spares and chains.

r11.6: the release rebuilt and checked again on new machines
-------------------------------------------------------------

The work moved twice to a new machine with an empty build folder (2026-12-21). Each time the flow rebuilt both revisions from the committed files at 8 threads (``make layout layout-revb``, from nothing: 3 min 48 s of wall time on the first, 3 min 29 s on the second) and compared them with the release's sums (``sha256sum --strict -c runs/release_sums/1.2.sha256`` in the build folder): the final DEF, netlist and database of both revisions, all six ``OK`` on both machines.

On the layouts so rebuilt:

- ``signoff run signoff/trammel_srch.toml -j 6`` on both machines: ``SIGNOFF PASS trammel_srch: 30 passed; not applicable: frozen, rebuilt, levels, faults``, record 17 of 17, with the figures of r11.1 (setup 0.22343 ns, hold 0.072961 ns, power 18.858 mW, cell area 8.6842e5 um2). On the second machine also ``signoff run signoff/trammel_srch_revb.toml -j 6``: ``SIGNOFF PASS trammel_srch_revb: 31 passed; not applicable: rebuilt, levels, faults``, frozen 4 of 4, goals 6 of 6 (``eco_cells_touched`` 97), record 18 of 18 (setup 0.22085 ns, hold 0.073024 ns, power 18.855 mW).
- ``make test-measure`` ran every test for the first time on release 1.2. On the first machine, with the tests run one by one, ``clock_skew_bad_input.sh`` failed its ``no_gate`` case and ``sram_clock_offset_bad_input.sh`` its ``good`` case; the first case had not followed the branch-list check that release 1.1 added to the clock skew script, and it was mended (commit 10f0fb3), and ``make test-measure`` now runs every test and counts them (commit 18443b3; seen to fail with a scratch test set of one passing, one failing and one passing script: ``2 passed, 1 failed``, exit status 2). On the second machine ``make test-measure`` ended ``7 passed, 1 failed`` (17 min): clock arrival difference 8 of 8 cases, clock skew 8 of 8, DSP timing 3 of 3, ECO changes 13 of 13, path classes 11 of 11 (on that machine's sign-off parasitics), spares 14 of 14, utilization 6 of 6, and SRAM clock offset 3 of 4. Its good case reads a lead of 0.482 ns (0.450 to 0.533 by SRAM) on the clock-tree DEF against the 0.5 ns it expects, and stays in as a listed miss (Verification, Release 1.2).
- The kit's full deck in deep mode with its extra and density rules, on both revisions side by side (``make -j2 drc-full drc-full-revb``, four parts of two threads each, 15:07 to 17:58 UTC on the second machine; 2 h 47 min for A and 2 h 51 min for B, against 1 h 53 min and 1 h 49 min in r10.3). ``Number of DRC errors for maximum rule set: 0`` on both: no rule of the main deck or of the extra rules fired. The runner's own verdict fails, as in r10.3, on the density rules of a block without fill, and ``scripts/drc_summary.py`` judged the markers against ``scripts/drc_expected.txt``: ``drc summary: PASS (5206 markers in 14 rules, all listed)`` on each revision. The rules and counts are those of r10.3: ``metal1_pin_Offgrid`` 5,120 (the kit's SRAM pin shapes), one marker each of the global densities (A: Activ 33.0%, Metal1 to Metal5 26.1, 13.6, 16.6, 15.7, 11.8%, TopMetal1 9.7%, TopMetal2 0%; B the same but Metal3 16.3%), and 6, 18, 18, 18, 18 windows of 800 um under the Metal1 to Metal5 fill density (lowest A 19.9, 6.1, 9.5, 5.9, 6.1%; B 19.9, 6.4, 8.1, 6.0, 6.1%). The spares moved the densities by at most 0.3 points from release 1.1's.

Not run in r11
--------------

- The kit's full deck did not run on the release checkout of r11.2 itself: it ran in r11.6 on the layouts rebuilt on a new machine, which are those of the release byte for byte (their DEF, netlist and database against the recorded sums; the GDS files are merged from them).
- The stricter antenna deck, and the kit's decks on a top GDS.
- A metal-only change with the spares: the procedure in the integration notes is written, not tried.
- The clock arrival at the spare flops is judged by the sign-off command's clock checks and by ``make measure`` (earliest register of the block: ``spare_c00_r04_flop_0`` at 1.541 ns against a mean of 1.677 ns), not by a check of its own.
