r04: whole sign-off of revision A
=================================

Commit d3d2524, ``make layout`` at 8 threads on the die of 2,658 x 1,329 um (Specification, Sizes and margins), then ``signoff run signoff/trammel_srch.toml --record`` at 12 cores (16 minutes) and ``make measure``, ``make scan-check`` and ``make reset-check`` on the final layout and netlist. The block is flat, so the run has one level.

The verdict is SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels, faults and record had nothing to judge (record wrote ``runs/signoff.csv``). An earlier whole run on the layout of c274bc8, with the die of 2,670 x 1,335 um, passed every check but record, which then had no file to compare with.

.. image:: r04_final_layout.png
   :width: 100%

From the sign-off log::

   PASS  bench        12 of 12 items passed, 12 s
   PASS  slack        42 of 42 items passed, 123 s
   PASS  gatesim      18 of 18 items passed, 404 s
   PASS  rtl          7 of 7 items passed, 835 s
           note: not a full proof: 677 of 28480 compare points rest on 20000 random cycles (u_corr_array.g_lane[0].u_lane.sum_i_q[1], ...)
   PASS  lvs          13 of 13 items passed, 930 s
   PASS  drc          3 of 3 items passed, 959 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   SIGNOFF PASS trammel_srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func (slow / typical / fast)
     - +0.123 / +1.154 / +1.749 ns
   * - hold slack, func (slow / typical / fast)
     - +0.294 / +0.171 / +0.060 ns
   * - setup and hold slack, shift
     - +16.945 ns setup (slow), +0.060 ns hold (fast)
   * - clock latency and skew (slow)
     - 1.723 ns, 0.138 ns; registers at ports within 0.075 ns of the mean
   * - clock slew (typical)
     - 68 ps
   * - logic cells (sign-off count), placed cells, registers
     - 45,098, 55,823, 8,749
   * - utilization, cell area
     - 53.2%, 1,001,444 um2
   * - wire length, vias, router violations, DRC markers
     - 3,192,817 um, 423,783, 0, 0
   * - power (workload run, typical corner)
     - 19.49 mW, of which clock 5.58 mW
   * - static IR drop
     - 0.40 mV (0.03%), each rail fed over its 44 TopMetal1 pin shapes
   * - drift deadline, coverage, mutants
     - 16,728 cycles, 98.9% of lines and 98.5% of branches, 90% and 95%

The worst setup path at the slow corner is the 3 ns bound on the asynchronous sleep inputs, and the worst hold path is a write-data bit into an energy memory at the fast corner.

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/measure/utilization.py``
     - 53.19% of the rows' area, die 2,658 x 1,329 um (aspect 2.000); the 53% outline at this cell area is 2,657.5 x 1,328.7 um
   * - ``scripts/measure/clock_skew.py`` (extracted, slow)
     - insertion 1.673 ns mean, 1.745 ns longest, skew 0.129 ns; gated branches within 0.014 ns of the free registers' mean
   * - ``scripts/measure/sram_clock_offset.py``
     - SRAM clock pins 0.758 ns ahead of the registers (0.745 to 0.767)
   * - ``scripts/measure/dsp_timing.py`` (revision B budgets, extracted, slow)
     - inputs +0.572 ns setup, +0.747 ns hold; outputs +2.589 ns setup, +0.844 ns hold
   * - ``scripts/scan_shift_check.py`` on the final netlist
     - 8 chains of 1,093 and 1,094 flops, 0 mismatches; no chain ends on a synchronizer's first stage
   * - four-state reset check on the final netlist
     - 7 control outputs known in each of 500 cycles after reset

What this run leaves out: the kit's extra DRC rules and the density rules (the configuration sets ``extra_rules = false``, as a release run of this size does), the inside of the SRAM macros (black boxes), the strict antenna deck that the kit's notes describe for macro inputs, and glitch power. The IR drop assumes that the top feeds every TopMetal1 pin shape of the block. The RTL-to-netlist comparison rests on 20,000 random cycles for 677 of its 28,480 points, all in the correlator lanes' sums.
