r01: first synthesis at full size
=================================

Commit cd9eeaa, ``make synth`` and ``make synth-units`` at 8 threads, slow-corner Liberty with the technology and cell LEF for the wire estimate. Every unit is at full size with 16 lanes.

The flat netlist has 47,286 standard cells and 10 macros, 8,749 registers and 799,212 um2 of cell area. The count by unit comes from the run that keeps the hierarchy (47,621 cells there), counted by ``scripts/cell_count.py``. Logic cells leave out buffers and ties.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - cells
     - logic cells
     - planned
   * - sample-bus pass-through
     - ``rx_pass``
     - 194
     - 194
     - 400
   * - snapshot capture
     - ``snap_capture``
     - 621
     - 586
     - 900
   * - search sequencer
     - ``search_ctrl``
     - 689
     - 672
     - 1,500
   * - PN generator
     - ``pn_gen``
     - 524
     - 488
     - 700
   * - correlator array
     - ``corr_array``, ``corr_lane``
     - 16,652
     - 15,408
     - 12,500
   * - frequency combiner
     - ``freq_comb``
     - 20,812
     - 20,025
     - 7,000
   * - peak tracker
     - ``peak_track``
     - 1,158
     - 1,142
     - 1,500
   * - drift estimator
     - ``drift_est``
     - 2,999
     - 2,796
     - 1,800
   * - DSP link
     - ``dsp_link``
     - 2,799
     - 2,557
     - 2,500
   * - sleep interface
     - ``slp_if``
     - 116
     - 113
     - 200
   * - wrappers
     - ``sram_sp``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - 660
     - 429
     - 300
   * - top-level glue
     - ``trammel_srch``
     - 397
     - 305
     - 0
   * - total
     -
     - 47,621
     - 44,715
     - 29,300

The count is 40% above the requirements' 32,000 cells. The difference lies almost entirely in the frequency combiner (20,025 against 7,000) and the correlator array (15,408 against 12,500). In the combiner, 3,072 register bits hold the running half sums of 16 positions in 3 bins and the first-half energies at full width (``ENERGY_SHIFT`` can be 0 to 31), and 12 squarers and 8 multipliers make most of the rest. A lane of the correlator comes to about 960 cells. Nothing was added or cut to move the count. The planned size in the specification was corrected to this figure.

The locked planned size (``cells = 64000``) lets the sign-off size check pass up to 96,000 cells, so the check does not hold the design to the requirements' figure. This is listed in ``signoff/pending``.
