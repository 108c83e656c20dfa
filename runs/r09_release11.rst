r09: release 1.1, area recovery on a new outline
================================================

Release 1.1 takes the area that the function does not need out of release 1.0 (reasons in run record r08), derives the outline again from the new routed cell area, and closes both revisions on it. Four runs decided the result. All ran at 8 threads.

.. image:: r09_layout.png
   :width: 100%

Revision A of r09.3. The die is 2,546 x 1,273 um. The macro rows keep their sides, orientations and spacing; the eastern third of the south edge holds the sleep and test pins at its west end (red, bottom) and is otherwise free. Revision B (``r09_revb_layout.png``) has the sample-bus outputs beside them on the south edge, and only the finger interface is left on the east edge. ``r09_global_route_congestion.png`` is the congestion map of A at global route (no overflow).

r09.0: the new RTL on release 1.0's outline
-------------------------------------------

Commit 0e82a25 (six squarers over two passes, gated queues, clock gates in the correlator array), laid out on the die of 2,658 x 1,329 um in a build folder of its own. Synthesis gave 37,369 cells (36,224 logic cells without buffers and ties) and 7,536 registers. The routed layout measured 847,550 um2 of cells at 49% utilization, against 1,003,762 um2 in release 1.0, and the flow's own timing at route was +0.169 ns setup (slow) and +0.067 ns hold (fast). The outline was derived from this area as at RTL freeze:

.. code-block:: text

   A = (827,959 + 847,550) / 0.53 = 3,161,338 um2
   H = 15 + sqrt(25 + A / 2) = 1,272.3 um, so 2,546 x 1,273 um

r09.1: first sign-off on the new outline
----------------------------------------

Commit 1eab525, ``signoff run signoff/trammel_srch.toml`` (18 minutes)::

   SIGNOFF FAIL trammel_srch (not signed off): 28 passed; failed: record; open: goals

The record check failed because ``runs/signoff.csv`` still held release 1.0's figures, and the die-area goal is open as listed in ``signoff/pending``. Setup was +0.030 ns at the slow corner, on the bounded sleep input ``slp_corr_ack`` (3.0 ns from the pin to its synchronizer, counted from the registers' mean clock arrival). The five gates that stand for register enables were cascaded behind the array's clock gate, which put a gate and a buffer level more on their branches, and the tree builder balanced every register to them: insertion delay rose from 1.89 to 2.13-2.20 ns, and the sleep budget lost the difference.

The ECO of revision B on this layout moved 30 register clock pins by 15.4 to 15.9 ps (flow extraction), above the 15 ps bar. A sample-bus output net that the ECO routes again had run beside the clock trunk ``clknet_4_7_0_clk`` in A with 19 fF of coupling, and its removal made the trunk faster.

r09.2: trials on the clock network
---------------------------------

Both trials ran in a build folder of their own and were judged by the ECO's clock-arrival check with flow extraction.

.. list-table::
   :header-rows: 1

   * - change to revision A
     - largest clock-arrival change of the ECO
   * - none (r09.1)
     - 15.9 ps, 30 pins above 15 ps
   * - clock nets above the leaves at twice the spacing
     - 13.6 ps
   * - and the nets that B routes again routed in A under B's rule (Metal2-Metal3, twice the spacing)
     - 13.0 ps, now on nets that the router moved and the ECO did not touch
   * - and the enable gates on the free clock (r09.3)
     - 6.5 ps

The last change (commit b473af2) gates the free clock with the array's enable and each register enable, so every gate is one gate from the root: insertion delay 1.74-1.84 ns. The SRAM branch can only be slowed, so its lead over the shallower register tree fell to 0.597 ns, outside the 0.7 +- 0.1 ns of the clock-tree stage, which stopped. The aim was set to 0.65 ns (commit 11a9fba).


Count by unit
-------------

Logic cells (without buffers and ties) by unit, from synthesis with the hierarchy kept, counted by ``scripts/cell_count.py`` as in run r01 (``make synth-units``). The release 1.0 column is the same count at commit ed4d445, taken from run r08's build; release 1.1 is that of commit 11a9fba. Units that were not changed move by a few cells, because the count of each depends on the timing at its ports.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - r01 (cd9eeaa)
     - 1.0 (ed4d445)
     - 1.1 (11a9fba)
   * - sample-bus pass-through
     - ``rx_pass``
     - 194
     - 194
     - 194
   * - snapshot capture
     - ``snap_capture``
     - 586
     - 580
     - 569
   * - search sequencer
     - ``search_ctrl``
     - 672
     - 670
     - 664
   * - PN generator
     - ``pn_gen``
     - 488
     - 482
     - 486
   * - correlator array
     - ``corr_array``, ``corr_lane``
     - 15,408
     - 15,329
     - 13,426
   * - frequency combiner
     - ``freq_comb``
     - 20,025
     - 20,230
     - 13,658
   * - peak tracker
     - ``peak_track``
     - 1,142
     - 1,168
     - 861
   * - drift estimator
     - ``drift_est``
     - 2,796
     - 2,814
     - 2,863
   * - DSP link
     - ``dsp_link``
     - 2,557
     - 2,572
     - 2,554
   * - sleep interface
     - ``slp_if``
     - 113
     - 115
     - 115
   * - wrappers
     - ``sram_sp``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - 429
     - 429
     - 434
   * - top-level glue
     - ``trammel_srch``
     - 305
     - 294
     - 217
   * - total
     -
     - 44,715
     - 44,877
     - 36,041

r09.3: both revisions signed off against the limits
---------------------------------------------------

Commit 11a9fba, revision A and the ECO built in the shared build folder, then ``signoff run --record`` on each configuration (21 and 20 minutes)::

   SIGNOFF OPEN trammel_srch (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN trammel_srch_revb (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The only open item of each is ``goals: die_area_um2/min`` (3,241,058 um2 against release 1.0's 3,496,000), listed in ``signoff/pending``. ``--record`` wrote the figures of both runs to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (r06)
     - 1.1 revision A
     - 1.1 revision B
     - bar
   * - frequency combiner, logic cells by unit
     - 20,025 (r01), 20,230 at ed4d445
     - 13,658
     - same RTL
     - at most 14,000
   * - logic cells (sign-off)
     - 45,098
     - 36,410
     - 36,410
     - at most 38,000
   * - routed cell area (sign-off)
     - 1,003,762 um2
     - 844,119 um2
     - 844,119 um2
     - at most 920,000 um2
   * - registers
     - 8,749
     - 7,536
     - 7,536
     -
   * - power, workload, typical corner
     - 19.60 mW
     - 17.79 mW
     - 17.79 mW
     - no higher
   * - of it: clock, registers, logic, SRAMs
     - 5.65, 12.30, 1.54, 0.11 mW
     - 5.56, 10.85, 1.28, 0.11 mW
     - 5.56, 10.85, 1.28, 0.11 mW
     -
   * - largest drift count (bench)
     - 16,728 cycles
     - 16,732 cycles
     - same RTL
     - 22,000
   * - setup, slow corner, func
     - +0.084 ns
     - +0.261 ns (``slp_corr_ack``)
     - +0.192 ns (``dsp_in_valid`` at 4.4 ns)
     - 0
   * - hold, fast corner
     - +0.086 ns
     - +0.097 ns
     - +0.097 ns
     - 0
   * - mutants, all and control
     - 90%, 95%
     - 96.7%, 95%
     - same RTL
     - 85%, 70%
   * - lines and branches covered
     - 98.9%, 98.5%
     - 99.3%, 98.6%
     - same RTL
     - 90%
   * - die
     - 2,658 x 1,329 um
     - 2,546 x 1,273 um
     - same
     - 53%, 2:1
   * - utilization (rows)
     - 53.25%
     - 52.91%
     - 52.91%
     - 50 to 56%
   * - static IR drop
     - 0.036%
     - 0.036%
     - 0.036%
     - 3%

The correction comes 4 cycles later than in release 1.0 in every bench run (16,728 to 16,732 cycles at most, 16,724 to 16,728 in the 32-pilot workload). The second lane of each pair is squared one lap of the ring (8 cycles) after the first, and the merged pipeline stages take back part of that.

The power groups are sign-off's clock, sequential, combinational and macro figures. The register group fell most (12.30 to 10.85 mW), from 1,213 fewer flops and the gated queues, which shift only when a position arrives.

Worst path by class on the sign-off parasitics (``make paths``, ``make paths-revb``), against release 1.0 (r06):

.. list-table::
   :header-rows: 1

   * - class
     - 1.0 setup / hold (ns)
     - 1.1 A setup / hold (ns)
     - 1.1 B setup / hold (ns)
   * - register to register
     - +1.051 / +0.086
     - +0.351 / +0.101
     - +0.351 / +0.101
   * - register to clock gate
     - \-
     - +3.343 / +0.564
     - +3.337 / +0.564
   * - SRAM read
     - +1.674
     - +1.490 / +1.494
     - +1.489 / +1.493
   * - SRAM write
     - +1.333 / +1.338
     - +0.858 / +0.097
     - +0.839 / +0.097
   * - reset recovery and removal
     - +0.167 / +0.163
     - +0.501 / +0.324
     - +0.494 / +0.326
   * - all paths
     - +0.084 / +0.086
     - +0.261 / +0.097
     - +0.192 / +0.097

The worst register-to-register path now runs from the PN generator into a lane's despreader (+0.351 ns); register skew is 0.199 ns with extraction (``make measure``), against 0.146 ns in release 1.0, with the eight gated branches' means within 0.072 ns of the free registers. The SRAM clock pins lead the registers' mean arrival by 0.572 ns with extraction (0.535 to 0.622), which the SRAM read class pays for. Mean insertion delay is 1.628 ns with extraction (sign-off: 1.686, 1.090 and 0.743 ns at the slow, typical and fast corners).

Revision B, the ECO on A's layout (``make eco-check-signoff``, sign-off parasitics)::

   touched 97 of 1500 (added 0, removed 0, resized 0, moved 97)
   fill removed 61, added 179 (resized 0, moved 0, not counted)
   clock-network cells changed 0 of 1290
   clock nets rerouted 0 of 1291
   largest difference +7.3 ps, late arrival at register u_freq_comb.cand_slot[4]$_DFF_P_/CLK
   above 15 ps 0 of 7554

Revision B's DSP paths on A's layout, at B's budgets (``make measure``): +0.096 ns into the inputs with flow extraction, +0.192 ns in B's sign-off run.

The project's own checks on the layouts of r09.3 all passed: ``make measure`` and ``make measure-revb`` (utilization 52.91%, skew 0.199 ns, SRAM lead 0.572 ns), ``make paths`` and ``make paths-revb``, ``make eco-check-signoff``, ``make scan-check-a`` and ``-b`` (8 chains of 942 flops, no mismatch), ``make reset-check-a`` and ``-b``, ``make equivalence`` and ``make equivalence-units``. ``make equivalence-revb`` as it stood, a proof of revision B's routed netlist straight against the RTL, had not ended after 35 minutes and was stopped; so had the same proof of revision A's netlist, with and without the setup repair's rebuilt cones (a trial layout with ``-skip_remap``). Each routed netlist is now proved register by register against the stitched netlist, which is proved against the RTL: both proofs passed in about 2 s (commit ef30476). ``make handoff`` built and checked the views of both revisions (8 minutes, 0 failed), and ``make test-handoff-check`` saw every broken view rejected.

r09.4: from a clean checkout
----------------------------

Commit 7fd557c, a clean clone with an empty build folder: ``make signoff`` at 8 threads (43 minutes) built revision A and the ECO, ran the sign-off command on both configurations and the project's own checks on both layouts. Both layouts are the same, bit for bit, as those of r09.3 (DEF compared)::

   == signoff-a
   SIGNOFF OPEN trammel_srch (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   == signoff-b
   SIGNOFF OPEN trammel_srch_revb (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
   == eco-check-signoff
   touched 97 of 1500 (added 0, removed 0, resized 0, moved 97)
   largest difference +7.3 ps, late arrival at register u_freq_comb.cand_slot[4]$_DFF_P_/CLK (start 1.801541 ns, final 1.808864 ns)
   13 passed, 0 failed

The record check now passes on both (the figures of r09.3), and the only open item of each is ``goals: die_area_um2/min``. ``make ci`` passed on a clean clone of the same commit with an empty HOME: 11 passed, 0 failed in 8 minutes at 4 threads.
