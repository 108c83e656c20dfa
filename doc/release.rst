Release notes
=============

Release 1.1, in preparation
---------------------------

Release 1.1 recovers area at the same function and ports (run records r08 and r09): 36,410 logic cells in place of 45,098, 844,119 um2 of routed cells in place of 1,003,762, 17.79 mW in place of 19.60 mW, on a die of 2,546 x 1,273 um derived again at 53% and 2:1. On the layouts of commit 11a9fba both configurations end SIGNOFF OPEN with only the locked die-area goal open, which still names release 1.0's outline (``signoff/pending``). The release run and this note follow once the limits name the new outline. The README gives the current figures.

Release 1.0
-----------

Release 1.0 is commit ed4d445. From a clean checkout of that commit, ``make signoff`` rebuilt revision A from the RTL and revision B by the ECO on revision A's routed database, ran the sign-off command on both configurations and the project's own checks on both layouts, and ``make handoff`` built and checked the hand-off views of both revisions. ``signoff run --release`` then passed on both configurations (run r06). The commits after ed4d445 add the run records and documentation, and give one test of the project's own scripts (``tests/measure/path_classes_bad_input.sh``) inputs that match the release layout. None of them changes the design, the flow or the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off configuration
     - verdict
   * - A, first stepping
     - ``signoff/trammel_srch.toml``
     - SIGNOFF PASS (30 checks passed), also with ``--release``
   * - B, second stepping (ECO)
     - ``signoff/trammel_srch_revb.toml``
     - SIGNOFF PASS (31 checks passed), also with ``--release``

Both revisions are delivered as the hand-off views of ``make handoff`` (see Integration, Hand-off views) with the pin orders of each revision. The figures of both revisions, from run r06 at commit ed4d445, are in the table below and in run r06. Release 1.0 still builds from commit ed4d445 with ``make signoff``. Revision A was first signed off on the layout of commit d3d2524 (run r04) and revision B on its ECO at commit cffce5b (run r05). The kit's full DRC deck then found abutted SRAMs that broke rule M1.b (run r07), so release 1.0 spaces them and rebuilds both revisions.

.. list-table::
   :header-rows: 1

   * - target (specification)
     - revision A
     - revision B
     - check
   * - clock 8.477 ns, setup at the slow corner with 5% OCV and 0.25 ns uncertainty
     - +0.084 ns (func), +16.2 ns (shift)
     - +0.082 ns (func), +16.2 ns (shift)
     - sign-off
   * - hold at every corner, 0.05 ns uncertainty
     - +0.086 ns (fast, both modes)
     - +0.086 ns (fast, both modes)
     - sign-off
   * - worst register-to-register and SRAM read paths
     - +1.051 ns, +1.674 ns setup; +0.086 ns hold
     - +1.051 ns, +1.674 ns setup; +0.086 ns hold
     - ``make paths``, ``make paths-revb``
   * - sample bus and finger budgets (3.8 ns), registers at ports near the mean arrival
     - met, within 0.074 ns
     - met, within 0.074 ns
     - sign-off
   * - DSP budgets: A 3.4 ns in and out, B 4.4 ns in and 4.2 ns out
     - +1.448 ns (inputs), +3.170 ns (outputs) setup; +0.164 ns hold
     - +0.448 ns (inputs), +2.370 ns (outputs) setup; +0.164 ns hold
     - sign-off, ``make paths``
   * - ECO: at most 1,500 standard cells added, resized or moved
     - \-
     - 97 moved (port buffers), 0 added, removed or resized; fill 61 removed, 183 added (not counted)
     - sign-off frozen, ``make eco-check``
   * - ECO: no clock-network cell changed
     - \-
     - 0 of 1,447 cells, 0 of 1,448 clock nets rerouted
     - ``make eco-check``
   * - ECO: every flop's clock arrival within 15 ps of A (slow)
     - \-
     - largest 6.4 ps, none above 15 ps (8,762 clock pins)
     - ``make eco-check-signoff``
   * - ECO netlist equal to the unchanged RTL
     - \-
     - proved by the equivalence tool; sign-off rtl and equiv passed
     - ``make equivalence-revb``, sign-off
   * - drift correction within 22,000 cycles of capture end
     - largest 16,728 cycles (16,724 in the 32-pilot workload)
     - same RTL
     - bench
   * - about 32,000 standard cells
     - 45,098 logic cells (sign-off count), 47,286 after synthesis: 40% over, see runs/r01
     - same cells
     - r01, sign-off
   * - outline 2:1, long side east-west, 53% utilization
     - 2,658 x 1,329 um (2.000), 53.25%
     - same outline, 53.25%
     - sign-off
   * - signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2
     - met
     - met
     - sign-off
   * - static IR drop at most 3% per rail
     - 0.036% (0.43 mV), every TopMetal1 pin shape fed
     - 0.036% (0.43 mV)
     - sign-off
   * - DRC (kit's main rules), LVS, antennas
     - 0 markers, clean, 0 violations
     - 0 markers, clean, 0 violations
     - sign-off
   * - kit's full DRC deck with extra and density rules
     - no marker of the main rules; density under the minimums (no fill) and off-grid pin shapes inside the kit's SRAMs, listed
     - the same
     - r07
   * - SRAM clock branch about 0.7 ns ahead of the registers (slow)
     - 0.692 ns
     - 0.692 ns
     - ``make measure``, ``make measure-revb``
   * - 90% of lines and branches covered
     - 98.9% of lines, 98.5% of branches
     - same
     - sign-off
   * - mutants: 85% of 30, 70% of 20 in control logic
     - 90% and 95% (4 survivors, see doc/verification.rst)
     - same
     - sign-off
   * - 8 scan chains, flushed on the netlist
     - 1,093 and 1,094 flops, no mismatch
     - same
     - ``make scan-check``
   * - no control output unknown after reset
     - met on the final netlist
     - met on the final netlist
     - ``make reset-check``

In this table ``make equivalence-revb`` proved revision B's routed netlist straight against the RTL, as the equivalence step of release 1.0 did.

Open at this release:

- The locked planned size of 64,000 cells differs from the requirements' 32,000, and the design has 45,098 logic cells, 40% above the requirements' estimate (``signoff/pending``).
- The kit's extra DRC rules and density rules are not part of the sign-off run. They were run once on each revision's final GDS (run r07). The block carries no metal or active fill, so the density rules fail on it, and the fill is left to the top.
- The sign-off's rtl check rests on 20,000 random cycles for 678 of 28,480 compare points. The equivalence tool proves the whole routed netlist of each revision.
- The abstract carries no partial metal areas on its pins.
