r02: placement on the planned floorplan
=======================================

Commit cd9eeaa, ``make place`` at 6 threads, on the plan's die of 2,452 x 1,226 um with the core inset 10 um, the macro rows of the specification and the committed pin orders. Scan flops were swapped in after the floorplan and stitched into 8 chains of 1,093 and 1,094 flops after global placement. Timing is with ideal clocks at the slow corner, 5% derates and 0.25 ns of setup uncertainty.

.. image:: r02_placement.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS
     - 0.00 / 0.00 ns (worst slack +1.13 ns)
   * - worst paths
     - 512-word SRAM reads into their output flops (``u_energy2``, ``u_energy1``)
   * - hold (ideal clocks)
     - -0.71 ns at the write data of the energy memories
   * - cells
     - 53,054 with 10 macros, 4,899 of them repair buffers and inverters
   * - standard-cell area
     - 966,699 um2
   * - utilization
     - 61.3% (plan 53%)
   * - DSP ports at revision B's budgets (input 4.4 ns, output 4.2 ns), ``make timing-revb``
     - WNS 0.00 ns, worst slack +0.71 ns (``dsp_out_ready`` to the output register's enable)

The worst path is the read of a 512-word macro::

   6.76    6.76 ^ u_energy2.g_macro.u_mem/A_DOUT[41] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   0.00    6.76 ^ u_energy2.dout[41]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  -0.25    8.23   clock uncertainty
  -0.34    7.89   library setup time
           1.13   slack (MET)

An earlier placement of the same netlist left the SRAM output flops where global placement put them, and its worst slack was +0.76 ns with three over-capacitance violations on ``u_snap0`` outputs and a slow transition on a ``u_energy2`` input. Moving each output flop to its pin after global placement gave +1.13 ns and cleared all four.

Hold at the energy memories' data inputs misses by 0.71 ns with ideal clocks, as the plan expects (design review R5). It is repaired by the SRAM clock branch and hold repair after the clock tree, which this run does not reach.

The utilization is 61.3% against the plan's 53%, because the netlist is 40% larger than planned (r01). The die that 53% gives is derived from the measured cell area once the tree and hold repair have been added.
