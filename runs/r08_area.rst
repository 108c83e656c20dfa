r08: area of release 1.0 by unit and by cell class
===================================================

Release 1.0 (commit ed4d445, the build of sign-off run r06) has 799,213 um2 of standard cells after synthesis and 1,003,762 um2 in the routed layout, 25.6% more, beside 827,959 um2 of SRAMs. No tool was run again for this record. Every table below was printed by ``scripts/area_classes.py`` from the files of run r06, with the typical-corner Liberty views of the kit and of the four SRAMs::

   lib=$PDK_ROOT/ihp-sg13g2/libs.ref
   libs="--liberty $lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
   for size in 256x32 512x64 512x32 64x64; do
       libs="$libs --liberty $lib/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib"
   done
   r06=build    # the build folder of run r06
   python3 scripts/area_classes.py $libs --units $r06/synth_units/cells_by_module.rpt
   python3 scripts/area_classes.py $libs --units $r06/final/trammel_srch.v
   python3 scripts/area_classes.py $libs --label synthesis --label routed \
       $r06/synth/trammel_srch.v $r06/final/trammel_srch.def
   python3 scripts/area_classes.py $libs --growth --reported 799212.666 1003762.368 \
       $r06/synth/trammel_srch.v $r06/final/trammel_srch.def
   python3 scripts/area_classes.py $libs --holds $r06/synth/trammel_srch.v

Each command takes about 5 s. The script stops with exit status 1 and names the instance when a master is missing from the Liberty files or falls in no class, so every instance is counted exactly once. ``tests/area_classes_bad_input.sh`` feeds it such inputs (7 passed, 0 failed on the files of run r06).

By unit
-------

The units come from the synthesis run that keeps the hierarchy (47,827 cells, 541 more than the flat run, because nothing is optimized across module boundaries there), with the unit mapping of ``scripts/cell_count.py``. Area excludes the SRAMs, which are listed apart.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - flops
     - flop area (um2)
     - flop share of area
     - a22oi
   * - sample-bus pass-through
     - 194
     - 9,504
     - 194
     - 9,504
     - 100.0%
     - 0
   * - snapshot capture
     - 612
     - 10,320
     - 120
     - 5,879
     - 57.0%
     - 95
   * - search sequencer
     - 693
     - 15,373
     - 227
     - 11,128
     - 72.4%
     - 59
   * - PN generator
     - 525
     - 9,027
     - 90
     - 4,409
     - 48.8%
     - 89
   * - correlator array
     - 16,627
     - 220,322
     - 1,429
     - 70,005
     - 31.8%
     - 2,519
   * - frequency combiner
     - 21,018
     - 401,669
     - 5,081
     - 248,943
     - 62.0%
     - 2,673
   * - peak tracker
     - 1,202
     - 17,700
     - 156
     - 7,642
     - 43.2%
     - 190
   * - drift estimator
     - 3,020
     - 45,137
     - 431
     - 21,114
     - 46.8%
     - 578
   * - DSP link
     - 2,794
     - 48,570
     - 587
     - 28,756
     - 59.2%
     - 520
   * - sleep interface
     - 117
     - 2,135
     - 29
     - 1,421
     - 66.6%
     - 26
   * - wrappers
     - 660
     - 21,813
     - 405
     - 19,842
     - 91.0%
     - 0
   * - top-level glue
     - 365
     - 2,959
     - 0
     - 0
     - 0.0%
     - 55
   * - total
     - 47,827
     - 804,527
     - 8,749
     - 428,643
     - 53.3%
     - 6,804
   * - macros (SRAMs), apart
     - 10
     - 827,959
     -
     -
     -
     -

The frequency combiner holds 401,669 um2, half of the standard-cell area, and 62% of it is flops (5,081 of them). It has 2,673 of the block's 6,804 a22oi cells in this run.

The routed netlist has 6,513 a22oi cells, which confirms the figure given for the release. Of them, 6,448 keep their synthesis names and 65 (instances named ``remap``) come from cones of logic that setup repair rebuilt at placement and after the clock tree, while 24 a22oi cells of synthesis are gone. Combinational cells of a flat netlist carry no unit in their names, so each is given the unit of the nearest named cell that its output reaches. Cells that reach no named cell (the clock tree, the output port buffers and the diodes) are counted apart. The two synchronizers of the sleep interface (4 flops) count under the wrappers above and under the sleep interface here.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - flops
     - flop area (um2)
     - flop share of area
     - a22oi
   * - sample-bus pass-through
     - 463
     - 15,040
     - 194
     - 12,592
     - 83.7%
     - 0
   * - snapshot capture
     - 646
     - 12,284
     - 120
     - 7,702
     - 62.7%
     - 95
   * - search sequencer
     - 784
     - 19,390
     - 227
     - 14,424
     - 74.4%
     - 56
   * - PN generator
     - 650
     - 11,322
     - 90
     - 5,752
     - 50.8%
     - 87
   * - correlator array
     - 17,532
     - 245,412
     - 1,429
     - 90,765
     - 37.0%
     - 2,346
   * - frequency combiner
     - 22,871
     - 486,291
     - 5,081
     - 323,154
     - 66.5%
     - 2,606
   * - peak tracker
     - 1,399
     - 21,204
     - 156
     - 9,916
     - 46.8%
     - 217
   * - drift estimator
     - 3,280
     - 52,810
     - 431
     - 27,524
     - 52.1%
     - 535
   * - DSP link
     - 3,229
     - 60,065
     - 587
     - 37,386
     - 62.2%
     - 496
   * - sleep interface
     - 131
     - 2,909
     - 33
     - 2,096
     - 72.0%
     - 25
   * - wrappers
     - 3,123
     - 50,315
     - 401
     - 25,665
     - 51.0%
     - 50
   * - no named cell downstream
     - 1,698
     - 27,577
     - 0
     - 0
     - 0.0%
     - 0
   * - total
     - 55,806
     - 1,004,619
     - 8,749
     - 556,975
     - 55.4%
     - 6,513
   * - macros (SRAMs), apart
     - 10
     - 827,959
     -
     -
     -
     -

The frequency combiner has 2,606 of the 6,513 a22oi cells and the correlator array 2,346, so the two units hold 76% of them.

By cell class
-------------

The table sets the flat synthesis netlist against the routed DEF. Cells inserted by the layout stages are told apart by the instance names that these stages give them (``clkbuf_`` and ``sram_clock_`` for the clock tree, ``rebuffer`` for setup repair, ``hold`` for hold repair, ``load_slew``, ``max_cap`` and ``fanout`` for electrical repair, ``input`` and ``output`` for port buffers, ``scan_en_buffer_`` for the scan-enable tree). The kit has no full or half adder cells, the design uses no latch, and the clock tree is built of plain buffers. The three clock gates are those of the RTL.

.. list-table::
   :header-rows: 1

   * - class
     - synthesis cells
     - synthesis area (um2)
     - routed cells
     - routed area (um2)
   * - flip-flops, plain
     - 8,749
     - 428,632
     - 0
     - 0
   * - flip-flops, scan
     - 0
     - 0
     - 8,749
     - 556,975
   * - clock gates
     - 3
     - 93
     - 3
     - 93
   * - latches
     - 0
     - 0
     - 0
     - 0
   * - full and half adders
     - 0
     - 0
     - 0
     - 0
   * - XOR and XNOR
     - 5,446
     - 79,050
     - 5,460
     - 79,253
   * - AND-OR and OR-AND (a21o, a21oi, a22oi, a221oi, o21ai)
     - 14,492
     - 149,725
     - 14,505
     - 149,669
   * - multiplexers (mux2, mux4)
     - 3
     - 54
     - 3
     - 56
   * - NAND, NOR, AND and OR
     - 12,052
     - 97,270
     - 12,033
     - 97,145
   * - inverters
     - 4,353
     - 23,870
     - 3,855
     - 21,334
   * - buffers
     - 2,186
     - 20,505
     - 0
     - 0
   * - delay cells
     - 0
     - 0
     - 0
     - 0
   * - clock tree buffers and inverters
     - 0
     - 0
     - 1,444
     - 25,786
   * - setup repair buffers and inverters
     - 0
     - 0
     - 1,651
     - 10,485
   * - hold repair buffers and delay cells
     - 0
     - 0
     - 606
     - 7,602
   * - slew, capacitance and fanout repair buffers
     - 0
     - 0
     - 3,588
     - 27,735
   * - port buffers
     - 0
     - 0
     - 348
     - 2,703
   * - scan-enable buffers
     - 0
     - 0
     - 992
     - 7,200
   * - tie cells
     - 2
     - 15
     - 2,535
     - 18,398
   * - antenna diodes
     - 0
     - 0
     - 34
     - 185
   * - tap and decap cells
     - 0
     - 0
     - 0
     - 0
   * - standard cells
     - 47,286
     - 799,213
     - 55,806
     - 1,004,619
   * - scan share of flop area
     -
     - 0.0%
     -
     - 100.0%
   * - fill cells, apart
     - 0
     - 0
     - 130,464
     - 1,539,451
   * - macros (SRAMs), apart
     - 10
     - 827,959
     - 10
     - 827,959

The synthesis total, 799,212.7 um2, is the figure of the synthesis report (1,627,171.4 um2 with the 10 SRAMs of 827,958.7 um2). Synthesis had 47,286 cells, of which 2,186 buffers and 2 ties, which leaves the 45,098 logic cells and 8,749 registers that sign-off reports. From the sign-off report of revision A::

   "synth_cells": 47286,
   "logic_cells": 45098,
   "registers": 8749,
   "placed_cells": 55806,
   "cell_area_um2": 1003762.368,
   "macro_area_um2": 827958.736,

The growth, each instance of the routed layout counted up and each of the netlist counted down:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - scan replacement of flops (scan flop less its plain twin)
     - +128,097
   * - flop drive strength
     - +247
   * - clock gates
     - 0
   * - clock tree buffers and inverters
     - +25,786
   * - setup repair buffers and inverters
     - +10,485
   * - hold repair buffers and delay cells
     - +7,602
   * - slew, capacitance and fanout repair buffers
     - +27,735
   * - port buffers
     - +2,703
   * - scan-enable buffers
     - +7,200
   * - antenna diodes
     - +185
   * - tie cells
     - +18,384
   * - tap and decap cells
     - 0
   * - buffers of synthesis (removed before placement, or kept)
     - -20,505
   * - delay cells
     - 0
   * - logic resized (same instance)
     - +192
   * - logic added by repair
     - +3,107
   * - logic removed by repair
     - -5,812
   * - growth by the cells
     - +205,407
   * - growth as reported
     - +204,550
   * - remainder
     - -857

The scan replacement is 128,097 um2 of the 204,550 um2 (63%), because each ``sg13g2_sdfrbpq_1`` is 14.5 um2 larger than its plain twin ``sg13g2_dfrbpq_1``. Repair buffers of all kinds add 45,822 um2, the clock tree 25,786 um2 and the scan-enable tree 7,200 um2. The placement stage splits the two tie nets of synthesis into 2,535 tie cells (18,384 um2). The 2,186 synthesis buffers are removed before global placement (-20,505 um2), and repair changes the logic by -2,513 um2 in all.

The remainder of -857 um2 is not a missing item. Synthesis and the script take cell areas from the Liberty files, while the layout and sign-off take the cell sizes of the LEF, and two masters differ: ``sg13g2_sdfrbpq_2`` (152 cells, 65.32 um2 in the LEF against 72.58) and ``sg13g2_a22oi_1`` (6,513 cells, 10.886 against 10.849). With the LEF sizes (``--lef $lib/sg13g2_stdcell/lef/sg13g2_stdcell.lef``) the script gives 1,003,762.368 um2 for the routed layout, the same as sign-off's ``cell_area_um2``. Nothing is left unexplained.

Inside the frequency combiner
-----------------------------

Stand-alone synthesis of ``freq_comb`` was measured before this run and was not repeated here. The figures, as measured:

.. list-table::
   :header-rows: 1

   * - trial
     - cells
   * - ``freq_comb`` alone
     - 20,860
   * - the 12 squarers replaced by wiring
     - 5,569 fewer
   * - the 8 rotation multipliers replaced by XOR
     - 2,735 fewer
   * - the 6 barrel shifters (``ENERGY_SHIFT``) replaced
     - 1,163 fewer

Each trial removes one kind of block from the whole unit, so the savings are not meant to be added. Of the 5,081 register bits, two rings of 1,536 bits each (``acc``, the running half sums, and ``part``, the first-half energies) make up 3,072, as the flop names of the netlist confirm. Neither ring holds a value, because each shifts on every cycle and ``part`` takes either a new first half or its own oldest entry.

The registers of ``rtl/freq_comb.sv`` at commit ed4d445 that hold their value through logic, 237 bits in all:

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - held while
   * - ``angle``
     - 8
     - ``dump_next`` is low (also cleared by reset and ``flush``)
   * - ``cos_q``, ``sin_q``
     - 16
     - ``dump_next`` is low
   * - ``held`` (3 bins by 3 positions of 16 bits)
     - 144
     - ``f7_valid`` is low, or the lane does not write that position
   * - ``pend_tag``, ``pend_e``, ``pend_best``, ``pend_above``, ``pend_pos``
     - 68
     - ``f8_valid`` is low
   * - ``pend_valid``
     - 1
     - neither ``f8_valid`` nor ``last_pend`` is asserted (also cleared by reset and ``flush``)

Synthesis built exactly these 237 flops with an enable, and the search below finds all 237 fed back through logic.

The enable question
-------------------

A flop is held by a multiplexer when an a22oi or a mux cell within one gate of its D input (buffers and inverters not counted) has an input driven by the flop's own Q, directly or through buffers and inverters. The search runs on the flat synthesis netlist (``--holds``). The multiplexer cells of each unit are attributed as in the routed table above.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - enable flops of synthesis
     - flops fed back through logic
     - flops held by a multiplexer
     - a22oi/mux2/mux4 cells
     - hold multiplexers
   * - sample-bus pass-through
     - 194
     - 0
     - 0
     - 0
     - 0
     - 0
   * - snapshot capture
     - 120
     - 116
     - 116
     - 93
     - 95
     - 93
   * - search sequencer
     - 227
     - 109
     - 115
     - 44
     - 56
     - 44
   * - PN generator
     - 90
     - 90
     - 90
     - 26
     - 87
     - 26
   * - correlator array
     - 1,429
     - 1,135
     - 1,123
     - 607
     - 2,349
     - 607
   * - frequency combiner
     - 5,081
     - 237
     - 237
     - 30
     - 2,601
     - 30
   * - peak tracker
     - 156
     - 110
     - 110
     - 34
     - 188
     - 34
   * - drift estimator
     - 431
     - 412
     - 411
     - 132
     - 528
     - 132
   * - DSP link
     - 587
     - 546
     - 574
     - 210
     - 492
     - 210
   * - sleep interface
     - 33
     - 28
     - 28
     - 12
     - 26
     - 12
   * - wrappers
     - 401
     - 0
     - 0
     - 0
     - 53
     - 0
   * - total
     - 8,749
     - 2,783
     - 2,804
     - 1,188
     - 6,475
     - 1,188

Of the 6,472 a22oi cells of synthesis, 1,188 (18%) are hold multiplexers, one for each of 1,188 flops, and none of the 3 mux2 cells is one. In the frequency combiner only 30 of its 2,601 a22oi and mux cells hold a value, so its a22oi count comes from the datapath and not from enables. Of the 1,188 flops, 1,186 are among the 2,783 that synthesis built with an enable, and the other 2 are DSP-link counter and state bits. The remaining enable flops hold through o21ai, a21o or NAND forms. With the multiplexer at D only (``--hold-depth 0``) the count is 1,103, and with two gates allowed it is 1,200.

A trial synthesis with clock gating turned on (not repeated here) found only about 420 register bits whose enable it could gate: 32 bits under 6 clock gates, and 388 whose enable arrives late or is untimed. Even if every hold multiplexer were removed, the a22oi area would fall by 12,888 um2 (1,188 x 10.849 um2), 1.3% of the routed standard-cell area.

Not measured here: the stand-alone synthesis of the frequency combiner and the clock-gating trial, whose figures are quoted as given. The units of anonymous cells in the flat netlists are attributed by connection, which is an estimate, and they were not compared against a hierarchical netlist.

Changes for release 1.1
-----------------------

Each change below takes its cause from the tables above. The figures after each change are those of the synthesis runs that follow (flat, and with the hierarchy kept for the unit count); the run record of the layout gives the routed figures.

.. list-table::
   :header-rows: 1

   * - cause in this record
     - change
   * - The combiner's 12 squarers make 5,569 of its cells, and they work only in the 8 cycles of every 64 in which a coherent half ends.
     - Six squarers serve both lanes of a pair. The first lane of a pair is squared as its half ends; the second one lap of the running-sum ring later, when its finished sums come round to the head of the ring while the next half starts from zero. The combiner then carries one position a cycle (three bins) from the squarers on, so the half sums, totals and barrel shifters halve as well (3 each in place of 6).
   * - The second lane's pass needs the pair's lanes to be k and k + 8 for positions to leave in order.
     - The correlator array shifts its segment sums out along two chains (lanes 0 to 7 and 8 to 15), so pair k holds lanes k and k + 8 in place of 2k and 2k + 1.
   * - The first-half energies (1,536 bits) circulated every cycle through a multiplexer on each bit (keep or load).
     - They wait in a queue of 16 positions that a clock gate shifts only when a position leaves the squarers; each half pushes the same order, so the second half finds its partners at the head. No multiplexer is left on them.
   * - Pipeline registers of the products (160 bits), squares (372), totals (198) and of the second lane of each stage were kept for timing that the stand-alone synthesis showed met with room.
     - The products and their sums share one stage, the squares and their half sums one, the totals and the shift one, and the energy memory's write data come straight from the held positions and the newest energy.
   * - The peak tracker ranked two candidates a cycle.
     - It ranks one, as the combiner now sends one position a cycle.
   * - The correlator array holds 607 flops through a22oi multiplexers (sample window 320 bits, lane sums 384, segment chain 384, by the hold count above).
     - Three clock gates stand for these enables (sample window on each line, lane sums on each group, segment chain on a dump or shift), with scan_en as their test enable so that the enables still act in capture.
