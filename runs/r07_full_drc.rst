r07: the kit's full DRC deck on both revisions
==============================================

The sign-off run leaves out the kit's extra DRC rules and its density rules at this size (``extra_rules = false``), and it treats the SRAMs as black boxes. The whole deck was therefore run once on each revision's final GDS, outside ``make signoff``, with the kit's own runner in deep mode, four parts side by side, about two hours each::

   python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=GDS --topcell=trammel_srch --run_dir=DIR --mp=4

r07.1: revision A of commit d3d2524
-----------------------------------

The deck found four kinds of marker.

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - where
     - cause and action
   * - M1.b (Metal1 space 0.18 um)
     - 303
     - along the three shared edges of the abutted snapshot SRAMs (x 426.72, 843.36 and 1,260.00 um)
     - The SRAMs carry Metal1 up to their boundary, so abutted banks put edge shapes 0.12 um apart. Sign-off's DRC did not see them, because it masks the inside of every macro. Fixed in the floorplan at commit ed4d445: every two facing macros now stand at least 9.6 um apart, and the floorplan check holds that spacing.
   * - metal1_pin_Offgrid
     - 5,120
     - inside the kit's SRAM layouts (the Metal1 pin shapes of all four SRAM kinds)
     - The kit's macros, not the block. Listed, not changed.
   * - M1.j to M5.j, TM1.c, TM2.c, AFil.g (global density)
     - one each
     - the whole block
     - The block carries no metal or active fill, so its densities lie under the minimums. Listed below.
   * - M1Fil.h to M5Fil.h (density in 800 um windows)
     - 6, 18, 18, 18, 18
     - windows across the block
     - as above

r07.2: both revisions of commit ed4d445
---------------------------------------

Revision A and revision B of the release layouts (run r06) were checked in the same way, side by side, in about two hours each. The M1.b markers are gone, and no rule of the main deck fires. What is left in both revisions is the same:

.. list-table::
   :header-rows: 1

   * - rule
     - markers, A and B
     - figure
   * - metal1_pin_Offgrid
     - 5,120 and 5,120
     - inside the kit's SRAM layouts, as in r07.1
   * - M1.j, M2.j, M3.j, M4.j, M5.j (min. 35%)
     - one each
     - 26.0, 13.1, 15.8, 14.8, 11.7% in A; 26.0, 13.3, 16.0, 14.7, 11.5% in B
   * - TM1.c, TM2.c (min. 25%)
     - one each
     - 9.8% and 0% (TopMetal2 is left to the top)
   * - AFil.g (min. 35%)
     - one
     - 33.0% of Activ
   * - M1Fil.h to M5Fil.h (800 um windows)
     - 6, 18, 18, 18, 18
     - the same windows as in r07.1

From the runner's log of revision A::

   Number of DRC errors for maximum rule set: 0
   Violated rules are : {'M3Fil.h', 'M5Fil.h', 'TM2.c', 'M2.j', 'M4Fil.h', 'AFil.g', 'M1Fil.h', 'M2Fil.h',
                         'metal1_pin_Offgrid', 'M4.j', 'M5.j', 'TM1.c', 'M1.j', 'M3.j'}
   Total DRC Run time: 7129.43 seconds (including execution, analysis, and reporting)

Open
----

The density rules are for a filled layout. The block is delivered without metal and active fill. The fill of the chip, over this block too, belongs to the top's fill flow, which must reach the kit's minimum densities on Metal1 to Metal5, TopMetal1, TopMetal2 and Activ. The markers inside the kit's SRAM layouts are the kit's.
