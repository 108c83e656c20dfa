r05: revision B, the ECO on revision A's routed database
=========================================================

``make layout-revb`` at 8 threads on revision A's final database (commit d3d2524 layout, rebuilt bit for bit from a clean build folder before the run), then ``signoff run signoff/trammel_srch_revb.toml`` at 8 cores and the ECO's own checks (``make eco-check``, ``make measure-revb``, scan and reset checks on the new netlist). The ECO moves the 97 sample-bus output pins from the east edge to the south edge, moves each port buffer with its pin, and routes the touched nets again. Nothing needed repair: the DSP ports met revision B's budgets in revision A's layout already.

Three attempts decided the method. Each was judged on its global route and on the touched-instance and clock-arrival figures before the whole sign-off run.

.. image:: r05_revb_layout.png
   :width: 100%

The pin markers show the sample-bus outputs on the south edge beside the sleep and test pins (red, bottom) and only the finger interface left on the east edge (green, lower right).

r05.0: clock nets under dont_touch (scripts not committed)
----------------------------------------------------------

The first trial held the clock nets and their driving cells with dont_touch and took the fill out of a window of six rows under the new pins (376 fill cells). The router moved two clock nets anyway: ``clknet_7_10__f_clk`` had a Metal5 segment split round four new vias, and ``clknet_leaf_296__000456_`` had a Metal4 segment cut and joined again through Metal3. Its antenna repair also put decap cells beside a new diode, and the kit's decap cells break rule M1.b. The next attempt fixed the clock nets' wire type, which the router never moves, replaced the router's decap cells by fill, and took out only the fill under the moved buffers (61 cells).

r05.1: commit 96240d9
---------------------

No clock-network cell and no clock wire changed, 97 cells moved, and 3 antenna diodes were added (24 antenna violations at the end of detailed routing, cured by 22 metal bridges and 3 diodes). The whole sign-off run passed every check but record, which had no row for revision B yet: setup +0.115 ns (slow), hold +0.044 ns (fast).

The clock arrival check failed. 772 of 8,762 clock pins arrived more than 15 ps later than in revision A, the worst by 55.6 ps (``u_rx_pass.rx_out_data[37]``, 1.801 to 1.856 ns). The clock cells and wires were those of revision A, so the cause lay in the neighbours. The new nets from the stage 2 registers to their port buffers ran up to 1.1 mm on Metal4 and Metal5, beside the clock trunks of the south-east quarter, which are routed on the same layers. The router could not keep the trunks' non-default spacing at 13 places beside the fixed wires (DRT-9933). From the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - clock net
     - total capacitance A (pF)
     - r05.1 (pF)
     - coupling of r05.1 from new nets
   * - ``clknet_4_3_0_clk``
     - 0.199
     - 0.231
     - 8.8 fF from ``net275``, 7.0 from ``net321``, 5.7 from ``net323``
   * - ``clknet_5_8_0_clk``
     - 0.115
     - 0.128
     - 8.6 fF from ``net321``, 4.7 from ``net308``
   * - ``clknet_7_11__f_clk``
     - 0.115
     - 0.127
     - 18.1 fF from ``net274``

r05.2: commit cffce5b
---------------------

The nets that the ECO routes again now keep to Metal2 and Metal3, below the clock trunks, through a routing-layer setting for those nets alone, and they get a non-default rule of twice the spacing. At global route 1,217 gcell edges on Metal2 and Metal3 exceeded the held-back capacity, all with free tracks, and the estimated slack was +0.104 ns setup (slow) and +0.099 ns hold (fast). The detailed route ended with 2 antenna violations, cured by 2 metal bridges, and no diode or decap cell. The clock-arrival figure can only be judged after detailed routing, because the coupling comes from the new wires. It fell to 7.2 ps.

.. image:: r05_edit_congestion.png
   :width: 100%

The congestion picture is a global route of the edit stage's layout, with the same held-back capacity. The south-east quarter, where the moved nets run, stays below the crowded band under the PN-state table and the second tier.

.. list-table::
   :header-rows: 1

   * - figure
     - r05.1
     - r05.2
     - bound
   * - cells moved (port buffers)
     - 97
     - 97
     -
   * - cells added (antenna diodes)
     - 3
     - 0
     -
   * - cells removed or resized
     - 0
     - 0
     -
   * - instances touched
     - 100
     - 97
     - at most 1,500
   * - fill cells removed, added (not counted)
     - 65, 190
     - 61, 180
     -
   * - clock-network cells changed, clock nets routed again
     - 0, 0
     - 0, 0
     - 0
   * - largest clock arrival difference (slow, own extraction)
     - +55.6 ps
     - -7.2 ps
     - 15 ps
   * - clock pins above 15 ps
     - 772 of 8,762
     - 0 of 8,762
     - 0
   * - nets whose wiring differs from revision A (sign-off figure)
     - 211
     - 644
     -

The sign-off command's frozen figures count the netlist's cells and leave fill and diodes out: cells_moved 97, cells_added, cells_removed and cells_resized 0 in both attempts.

Sign-off of r05.2
~~~~~~~~~~~~~~~~~

The whole run gave SIGNOFF PASS, 30 checks passed, and record wrote revision B's rows into ``runs/signoff.csv``. From the sign-off log::

   PASS  slack        42 of 42 items passed, 178 s
   PASS  frozen       4 of 4 items passed, 284 s
   PASS  clocks       10 of 10 items passed, 319 s
   PASS  routing      6 of 6 items passed, 740 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          7 of 7 items passed, 1059 s
           note: not a full proof: 678 of 28480 compare points rest on 20000 random cycles (u_corr_array.g_lane[0].u_lane.sum_i_q[1], ...)
   PASS  lvs          13 of 13 items passed, 1126 s
   PASS  drc          3 of 3 items passed, 1145 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS trammel_srch_revb: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - revision A (r04)
     - revision B (r05.2)
   * - setup slack, func (slow / typical / fast)
     - +0.123 / +1.154 / +1.749 ns
     - +0.121 / +1.153 / +1.748 ns
   * - hold slack, func (slow / typical / fast)
     - +0.294 / +0.171 / +0.060 ns
     - +0.293 / +0.171 / +0.060 ns
   * - setup and hold slack, shift
     - +16.945 ns, +0.060 ns
     - +16.932 ns, +0.060 ns
   * - clock latency, skew, registers at ports from the mean (slow)
     - 1.723 ns, 0.138 ns, 0.075 ns
     - 1.723 ns, 0.138 ns, 0.074 ns
   * - wire length, vias
     - 3,192,820 um
     - 3,212,587 um, 426,759
   * - power, IR drop
     - 19.49 mW, 0.03%
     - 19.49 mW, 0.03%
   * - cells moved (sign-off frozen figure), cells touched (own count)
     - \-
     - 97, 97

With the sign-off's slow-corner parasitics of both runs, the largest clock-arrival difference is 8.1 ps, and none is above 15 ps (``make eco-check-signoff``).

Worst paths by class
~~~~~~~~~~~~~~~~~~~~

The worst setup path of the sign-off run is the sleep input ``slp_wake_req`` under its 3 ns bound, and its report lists the reset recovery paths first, so neither shows the margin of the logic. ``make paths`` and ``make paths-revb`` time every class of path on the parasitics of each sign-off run (setup at the slow corner, hold at the fast corner, ``func``), and their worst over all classes equals the sign-off's to 0.1 ps. Revision A is timed against its own budgets and revision B against its own (DSP link 4.4 ns in, 4.2 ns out).

.. list-table::
   :header-rows: 1

   * - class
     - setup A (ns)
     - setup B (ns)
     - hold A (ns)
     - hold B (ns)
     - worst path of B (setup)
   * - register to register
     - +0.657
     - +0.657
     - +0.088
     - +0.087
     - ``u_pn_gen.run_i[6]`` to ``u_corr_array.g_lane[2].u_lane.sum_q_q[7]``
   * - SRAM read
     - +1.726
     - +1.725
     - +1.343
     - +1.342
     - ``u_energy2`` ``A_DOUT[6]`` to ``u_energy2.dout[6]``
   * - SRAM write
     - +1.669
     - +1.676
     - +0.108
     - +0.108
     - ``u_drift_est.entry_bin[0][1]`` to ``u_energy0`` ``A_REN``
   * - reset recovery and removal
     - +0.199
     - +0.196
     - +0.311
     - +0.312
     - ``rst_n`` to ``u_reset_sync.stages[0]``
   * - ``rx_in`` inputs
     - +1.643
     - +1.641
     - +0.060
     - +0.060
     - ``rx_in_data[87]`` to ``u_rx_pass.stage1_data[87]``
   * - ``rx_out`` outputs (moved in B)
     - +3.016
     - +2.927
     - +0.259
     - +0.235
     - ``u_rx_pass.rx_out_valid`` to ``rx_out_valid``
   * - finger ports
     - +1.688
     - +1.724
     - +0.173
     - +0.171
     - ``fa_ready`` to ``u_drift_est.fa_data[6]``
   * - DSP inputs
     - +1.665
     - +0.663
     - +0.209
     - +0.208
     - ``dsp_in_valid`` to ``u_dsp_link.truncated_packets[4]``
   * - DSP outputs
     - +3.264
     - +2.464
     - +0.322
     - +0.322
     - ``u_dsp_link.dsp_in_ready`` to ``dsp_in_ready``
   * - sleep ports (3 ns bound, no hold check)
     - +0.123
     - +0.121
     - \-
     - \-
     - ``slp_wake_req`` to ``u_slp_if.u_wake_sync.meta``
   * - scan ports
     - +1.735
     - +1.730
     - +0.194
     - +0.194
     - ``u_freq_comb.half_sum[3][17]`` to ``scan_out[5]``

The DSP inputs lose exactly the 1.0 ns that their budget grows, and the DSP outputs 0.8 ns, so the ports met revision B's budgets without repair. The moved sample-bus outputs keep 2.9 ns of setup. The DSP figures of ``make measure-revb`` (+0.570 ns setup, +0.744 ns hold) are lower than these, because that script reads the kit's Liberty with its capacitance ranges and its own extraction, where sign-off reads the flow platform's views.

The own checks on the layout of r05.2: utilization 53.19%, register clock skew 0.129 ns with 1.673 ns mean insertion and the SRAM clock lead 0.758 ns (unchanged from revision A), DSP paths at revision B's budgets +0.570 ns setup and +0.744 ns hold on the script's own timing basis, scan shift through all 8 chains (1,093 and 1,094 flops, no mismatch), no control output unknown after reset, and the routed netlist proved equal to the RTL (``make equivalence-revb``, 53 s).

Not run on revision B: the kit's extra DRC and density rules, and the strict antenna deck.

Revision A was later rebuilt with the snapshot SRAMs spaced apart (run r07), and the same ECO scripts ran again on that routed database for release 1.0 (run r06): 97 cells moved, none added, removed or resized, no clock cell or wire changed, and the largest clock arrival difference 6.4 ps.
