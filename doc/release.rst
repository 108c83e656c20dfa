Release notes
=============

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

Both revisions are delivered as the hand-off views of ``make handoff`` (see Integration, Hand-off views) with the pin orders of each revision. The figures of both revisions are in the README and in run r06. Revision A was first signed off on the layout of commit d3d2524 (run r04) and revision B on its ECO at commit cffce5b (run r05). The kit's full DRC deck then found abutted SRAMs that broke rule M1.b (run r07), so release 1.0 spaces them and rebuilds both revisions.

Open at this release:

- The locked planned size of 64,000 cells differs from the requirements' 32,000, and the design has 45,098 logic cells, 40% above the requirements' estimate (``signoff/pending``).
- The kit's extra DRC rules and density rules are not part of the sign-off run. They were run once on each revision's final GDS (run r07). The block carries no metal or active fill, so the density rules fail on it, and the fill is left to the top.
- The sign-off's rtl check rests on 20,000 random cycles for 678 of 28,480 compare points. The equivalence tool proves the whole routed netlist of each revision.
- The abstract carries no partial metal areas on its pins.
