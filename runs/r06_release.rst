r06: release 1.0, both revisions from a clean checkout
======================================================

Commit ed4d445, a clean checkout with an empty build folder: ``make signoff`` at 8 threads (49 minutes) built revision A from the RTL on the floorplan with spaced snapshot SRAMs (see run r07), then revision B by the ECO on that routed database, ran the sign-off command on both configurations and the project's own checks on both layouts, and ended with ``12 passed, 0 failed``. ``signoff run --release`` then ran on both configurations, and ``make handoff`` built and checked the views of both revisions. The layouts are the same, bit for bit, as those built in the working tree at the same commit (DEF and netlist compared; the GDS files differ only in their time stamps).

.. image:: r06_revb_layout.png
   :width: 100%

Revision B of r06. The snapshot SRAMs along the north edge now stand apart, the sample-bus outputs are on the south edge beside the sleep and test pins (red pin markers, bottom), and only the finger interface is left on the east edge (green, lower right). Revision A's layout is ``r06_layout.png``.

From the log of ``make signoff``::

   == signoff-a
   SIGNOFF PASS trammel_srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   == signoff-b
   SIGNOFF PASS trammel_srch_revb: 31 passed; not applicable: rebuilt, levels, faults
   == eco-check-signoff
   touched 97 of 1500 (added 0, removed 0, resized 0, moved 97)
   fill removed 61, added 183 (resized 0, moved 0, not counted)
   clock-network cells changed 0 of 1447
   clock nets rerouted 0 of 1448
   largest difference +6.4 ps, late arrival at register u_slp_if.pending$_DFFE_PP0P_/CLK (start 1.995421 ns, final 2.001860 ns)
   above 15 ps 0 of 8762
   12 passed, 0 failed

From the logs of ``signoff run --release`` on the same build::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trammel_srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS trammel_srch_revb: 31 passed; not applicable: rebuilt, levels, faults

Both release runs compared their figures with ``runs/signoff.csv`` as it stood (the figures of runs r04 and r05.2), and every figure lay within 2%. The file was then written again from whole runs with ``--record`` on the same layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup slack, func (slow / typical / fast)
     - +0.084 / +1.149 / +1.767 ns
     - +0.082 / +1.148 / +1.766 ns
   * - hold slack, func (slow / typical / fast)
     - +0.304 / +0.167 / +0.086 ns
     - +0.304 / +0.167 / +0.086 ns
   * - setup and hold slack, shift
     - +16.174 ns, +0.086 ns
     - +16.194 ns, +0.086 ns
   * - clock insertion (slow / typical / fast), skew, registers at ports from the mean
     - 1.860 / 1.191 / 0.800 ns, 0.146 ns, 0.074 ns
     - 1.862 / 1.192 / 0.801 ns, 0.146 ns, 0.074 ns
   * - clock slew (typical)
     - 69 ps
     - 69 ps
   * - SRAM clock lead (own script, slow)
     - 0.692 ns
     - 0.692 ns
   * - utilization, cell area, placed cells
     - 53.25%, 1,003,762 um2, 55,806
     - 53.25%, 1,003,762 um2, 55,806
   * - wire length, vias
     - 3,181,636 um, 423,897
     - 3,205,273 um, 427,105
   * - power, IR drop
     - 19.60 mW, 0.036% (0.43 mV)
     - 19.60 mW, 0.036% (0.43 mV)
   * - DRC (main rules), LVS, antennas, router violations
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - ECO: cells moved, added, removed, resized; nets with new wiring
     - \-
     - 97, 0, 0, 0; 668
   * - ECO: clock arrival against A (slow, sign-off parasitics)
     - \-
     - largest +6.4 ps, none above 15 ps

Against run r04, the worst setup slack fell from +0.123 to +0.084 ns, on the same class of path (the bounded sleep inputs), and the register-to-register margin rose from +0.657 to +1.051 ns. The rebuilt clock tree has 1.860 ns of insertion at the slow corner, against 1.723 ns in r04. The worst paths by class, on the parasitics of each sign-off run (``make paths``, ``make paths-revb``):

.. list-table::
   :header-rows: 1

   * - class
     - setup A (ns)
     - setup B (ns)
     - hold A (ns)
     - hold B (ns)
   * - register to register
     - +1.051
     - +1.051
     - +0.086
     - +0.086
   * - SRAM read
     - +1.674
     - +1.674
     - +1.395
     - +1.395
   * - SRAM write
     - +1.333
     - +1.338
     - +0.102
     - +0.102
   * - reset recovery and removal
     - +0.167
     - +0.163
     - +0.367
     - +0.368
   * - ``rx_in`` inputs
     - +1.802
     - +1.802
     - +0.143
     - +0.143
   * - ``rx_out`` outputs (moved in B)
     - +3.008
     - +2.882
     - +0.211
     - +0.217
   * - finger ports
     - +1.677
     - +1.666
     - +0.183
     - +0.187
   * - DSP inputs (3.4 ns in A, 4.4 ns in B)
     - +1.448
     - +0.448
     - +0.164
     - +0.164
   * - DSP outputs (3.4 ns in A, 4.2 ns in B)
     - +3.170
     - +2.370
     - +0.348
     - +0.348
   * - sleep ports (3 ns bound, no hold check)
     - +0.084
     - +0.082
     - \-
     - \-
   * - scan ports
     - +1.670
     - +1.668
     - +0.171
     - +0.171

The worst register-to-register path runs from the PN generator's ``run_q[4]`` to a correlator lane's sum register (``u_corr_array.g_lane[11].u_lane.sum_i_q[7]``). The worst setup path of each run is a sleep-controller input under its 3 ns bound (``slp_wake_req`` in A, ``slp_corr_ack`` in B).

Not run here: the kit's extra DRC and density rules (run r07) and the strict antenna deck.
