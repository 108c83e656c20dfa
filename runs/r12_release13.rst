r12: release 1.3, FINGER_LIMIT by a metal-only change
======================================================

Release 1.3 adds the register ``FINGER_LIMIT`` (Interface, Registers) to both revisions in the metal layers alone, on the routed databases of release 1.2 (commit 89b1d79). The base RTL, flow and layouts stay as release 1.2 left them: the RTL change is ``eco/finger_limit/rtl.patch``, which make applies to a copy in ``build/finger_limit/source``, and ``make change`` first checks the base layouts against ``runs/release_sums/1.2.sha256`` (6 of 6 sums matched in every run below). Release 1.3 is commit 76b881c.

r12.0: the change and its review
--------------------------------

The plan of the change (the register, its copy at search start, the cap on ``fa_left`` at the drift estimator's FINISH state, the metal-only procedure and its proofs) was reviewed against the requirements alone before the RTL patch was written. The findings and their fixes are rows F1 to F7 of the design review. The function held in every one of the 20 combinations of limit and number of qualifying paths that the review worked through.

The RTL patch touches three files: ``dsp_link`` holds ``finger_limit`` (reset 0, written at 0x06, read back at 0x06) and its copy ``search_finger_limit`` (loaded on ``search_start``, as ``search_threshold`` is), and ``drift_est`` loads ``fa_left`` with ``fa_count``, the smaller of the count of qualifying entries and a non-zero limit. Nothing else changes: the offset reads, the report and the correction still use every entry.

r12.1: deriving the patch
-------------------------

No tool computes a functional patch, so ``eco/derive_patch.py`` does it in three steps, each run by ``make change``:

1. ``difference``: the routed netlist of the release and the patched RTL's netlist (the release's synthesis script) are simulated on the same 65,536 random values of every register output, input port and SRAM output, with ``scan_en`` and ``test_mode`` at 0. Of 17,339 next-state, enable, SRAM-input and output points, 17,326 are equal, 5 differ (the D inputs of ``fa_left[2:0]`` and of ``reply_value[1:0]``, the register-read reply) and 8 are new (D and reset of the four new registers). The two cones of each changed point are written out as one module whose outputs are the difference of the old and the new function, and synthesis reduces it.
2. ``patch``: each difference is sought as a function of a few nets of its old point's own cone, chosen on simulated values (exhaustively where the difference depends on 16 variables or fewer), proved for every input by the SAT solver, and chosen again with each counterexample the solver returns. All five were found: the ``fa_left`` differences as functions of the FINISH select, the entry count and the copy (4 to 7 nets), the reply differences as functions of the reply strobe, the decoded read address and the register (8 nets). The new registers' inputs are walked back to routed nets that are proved equal to them. A routed net at the library's fanout limit of 8 takes no new load. The patch module is each changed point's old function XOR its difference, and the new registers' inputs.
3. The patch module is synthesized onto the spare kinds alone and written as a table for the layout stage (``cells``).

The spares of the release layouts serve as follows (``build/finger_limit/revA/edit/spares_used.tsv``, the same on revision B; a cell that feeds several points is counted once, under all of them):

.. list-table::
   :header-rows: 1

   * - function
     - spares
   * - ``finger_limit[0]``, ``finger_limit[1]``, ``search_finger_limit[0]``, ``search_finger_limit[1]``
     - the flops of ``spare_c09_r02``, ``spare_c10_r02``, ``spare_c09_r01``, ``spare_c09_r00``
   * - write of ``finger_limit``: the strobe of a register write to 0x06, and a MUX2 for each bit
     - 9 gates of ``spare_c10_r02`` and ``spare_c10_r03``, the MUX2 of ``spare_c09_r02`` and ``spare_c10_r02``
   * - copy at search start
     - 6 gates of ``spare_c08_r01`` and ``spare_c09_r02``
   * - read at 0x06, into ``reply_value[1:0]``
     - 11 gates of ``spare_c09_r02``, ``spare_c09_r03`` and ``spare_c10_r03``, 2 of them the XOR2 with the old function
   * - cap on the count, into ``fa_left[2:0]``
     - 22 gates of ``spare_c08_r00``, ``spare_c08_r01``, ``spare_c09_r00`` and ``spare_c09_r01``, 3 of them the XOR2 with the old function, and the buffer of ``spare_c09_r01`` for ``entry_count[2]``

The first derivation (commit 02121de) took a net that was 0 on every random value for a constant, and so dropped the read of ``FINGER_LIMIT`` by a register-read header, whose address match has a chance of about 2^-32 on random values. The sign-off command's rtl check on that layout found it::

   FAIL  rtl          5 of 6 items passed, 437 s
           fail registers: 1 of 7582 registers' next states differ from the RTL: u_dsp_link.reply_value[1]

Since then every match is proved, by exhaustive simulation over at most 20 variables or by the SAT solver, and no net is taken for a constant on simulation.

r12.2: trial layouts and what they showed
-----------------------------------------

``eco/spare_edit.tcl`` puts each cell of the patch on a free spare of a kind that can stand for it (a NOR2 may be an AOI21 with its AND inputs joined, a NAND2 an OAI21 with its OR inputs joined, an inverter any inverting gate with its inputs joined), the flops on spare flops, first at the nearest spare to the mean of its neighbours and then improved by moves and swaps; it connects them, reroutes the touched nets in an incremental global route and leaves the rest to ``eco/spare_route.tcl``. The whole sign-off on the first complete trial (both revisions, with the derivation of 02121de and its matches proved, which d2c9387 then committed with the fixes below) ended::

   SIGNOFF FAIL trammel_srch_finger_limit (not signed off): 27 passed; failed: equiv, slack, electrical, record
   fail setup/func/slow_1p08V_125C: -2.2458 ns (at least 0), u_dsp_link.reg_addr[7]$_DFFE_PP0P_/Q to u_dsp_link.reply_value[1]$_DFFE_PP0P_/D
   fail fanout/func/slow_1p08V_125C: 2 pins over; worst u_dsp_link.rx_state[2]$_DFF_PP0_/Q 10 (at most 8)
   error registers: 56 of 7540 registers' next states are undecided: u_freq_comb.rot[10][0], ...

Lock, design, bench (10 runs), coverage, mutants, gate simulation, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, IR, DRC, LVS and the timing checks but slack passed. Each failure had its own cause:

- Slack: the patch had rebuilt the DSP link's header decode of 32 bits from 2-input spare gates (79 gates over 17 groups), and its worst path crossed nine of them, each driving up to 146 fF of wire with a drive-1 output (1.0 to 1.9 ns a stage). With the differences taken as functions of the old cones' nets the patch fell to 54 gates; mapped for depth (a 2 ns period) and placed with moves and swaps (wire estimate 12.9 mm down to 11.2 mm) to 50 gates over 8 groups, and the sign-off slack check on the trial layouts read +0.147 ns on A and +0.220 ns on B.
- Fanout: the patch had loaded two register outputs already at the limit. The derivation now leaves such nets alone, and the edit gives the patch's loads of a net that would pass the limit to a spare buffer (one, on ``u_drift_est.entry_count[2]``).
- Equiv: the patched RTL synthesized anew builds one rotation lane of the frequency combiner differently from the release (91% of its logic nets have an equal net in the release's netlist, against 99.7% for the release's own routed netlist), and the proof of the routed multiplier against it does not end. A build with the release's choices file (``synthesize -like``) gave the same netlist byte for byte. The change's sign-off therefore proves the layouts against the release's synthesized netlist with the patched netlist's changed cones copied in (``derive_patch.py splice``: 46 cells copied, 4 registers added, 59 nets proved equal to the release's own and taken from it), the netlist that the flow would have made had it synthesized only the change; its rtl check still proves the layouts against the patched RTL.
- Record: the configurations had no row in ``runs/signoff.csv`` yet.

Two more faults showed in the trials before the release commit. A new register reached both as a divisor and by the walk had two ports in the patch, and the edit connected one; a random comparison of the changed layout with the spliced netlist showed 6 changed points, and the edit now checks that every net it adds has one driver. And the router, left free, moved 1,779 other nets of revision A (2,009 of B) to make room; ``eco/spare_route.tcl`` now holds every untouched net with wire type FIXED, leaving free the nets of cells within 1 um of a used spare and, where a spare's pin is still shut in (revision B, DRT-0073 on one multiplexer output), every net whose wires pass within 1 um of a used spare.

.. list-table:: changed revision A at each step (sign-off's slack check, slow corner, func)
   :header-rows: 1

   * - step
     - patch gates, spare groups
     - setup
     - fanout
     - equiv
   * - first derivation (02121de)
     - 40, 8
     - not run
     - not run
     - rtl check fails on ``reply_value[1]``
   * - proved matches, full resynthesis as reference
     - 79, 17
     - -2.246 ns
     - 2 pins over 8
     - 56 registers undecided
   * - differences on the old cones' nets, fanout held, spliced reference (d2c9387, 43d49db)
     - 54, not counted
     - -0.044 ns
     - met
     - pass
   * - mapped for depth, moves and swaps (10420d3, 5995b27)
     - 50, 8
     - +0.147 ns
     - met
     - pass

r12.3: record runs
------------------

In a clean checkout of 76b881c, built from nothing (``make signoff`` at 8 threads: release 1.2's layouts, 6 of 6 sums matched, then the change on both), ``signoff run --record`` on both change configurations side by side at 7 threads each, 32 minutes::

   SIGNOFF PASS trammel_srch_finger_limit: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS trammel_srch_revb_finger_limit: 30 passed; not applicable: rebuilt, levels, faults, record

Frozen: base layers, ports, pins, pin order, clock tree and outline 0 changes each, 0 cells added, removed, resized or moved, ``nets_rerouted`` 221 (A) and 390 (B). Equiv: 7,540 of 7,540 registers' next states and 195 outputs proved equal to the spliced netlist. Rtl: 195 outputs and 7,118 of 7,582 registers proved equal to the patched RTL, 464 of 24,997 compare points (the correlator lanes' sums) on 20,000 random cycles. Gate simulation 20 of 20 items, the bench 10 of 10 runs, mutants 28 of 30 and 19 of 20 (the survivors of release 1.2), coverage 99.32% of lines and 98.64% of branches. Setup at the slow corner +0.14719 ns on A (``fa_ready`` to ``u_drift_est.fa_left[2]``, through the patch) and +0.22018 ns on B (``slp_corr_ack``, as in release 1.2); hold at the fast corner +0.072915 and +0.072664 ns; power 18.864 and 18.861 mW. ``runs/signoff.csv`` gained the 15 figures of each, committed as 27cf88a. The first attempt gave ``--release`` and ``--record`` in one run, which the command refuses (``CI and releases compare figures with the record; write it in a run of your own``).

r12.4: release run
------------------

From a clean clone of 27cf88a (the record figures committed) in a new folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` built everything from nothing and ended ``30 passed, 0 failed`` in 1 h 45 min (the two configurations of a release side by side at 7 threads each):

.. code-block:: text

   SIGNOFF PASS trammel_srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trammel_srch_revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS trammel_srch_revb_finger_limit: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS trammel_srch_finger_limit: 31 passed; not applicable: rebuilt, levels, faults

The changed layouts were those of r12.3 byte for byte (DEF and netlist sums), and ``make release-sums-change RELEASE=1.3`` recorded all twelve sums in ``runs/release_sums/1.3.sha256``; release 1.2's six matched ``runs/release_sums/1.2.sha256`` again. The project's own checks on the changed layouts, all passed:

.. code-block:: text

   utilization     53.68 % (target 53 %, band 50 to 56 %)                  (both)
   SRAM mean arrival 1.060 ns, lead 0.618 ns (target 0.65, range 0.584 to 0.658)   (A)
   used: flop 4, inv 9, mux2 3, xor2 5, buf 1, nand2 11, nor2 7, aoi21 8, oai21 7   (A and B)
   fa ports                      0.1472  fa_ready  u_drift_est.fa_left[2]$_DFFE_PP0P_/D   (A, make paths-fa)
   largest difference +7.3 ps, late arrival at register u_peak_track.rank_out[1]$_DFFE_PP0P_/CLK   (A against 1.2)
   largest difference +5.9 ps, late arrival at register u_drift_est.scan_half$_DFFE_PP0P_/CLK      (B against 1.2)
   touched 97 of 1500 (added 0, removed 0, resized 0, moved 97)          (B against A, both changed)
   clock-network cells changed 0 of 1297
   clock nets rerouted 0 of 1298
   largest difference +6.7 ps, late arrival at register u_rx_pass.rx_out_data[7]$_DFF_PP0_/CLK     (B against A)
   base_layer_xor: PASS 8 front-end layers equal, 20 of the 28 listed drawn in neither file, 163640 placements equal   (A)
   base_layer_xor: PASS 8 front-end layers equal, 20 of the 28 listed drawn in neither file, 163771 placements equal   (B)

The scan shift check flushed the 8 chains of both changed netlists (951 and 952 flops, no mismatch) and the four-state reset check passed on both. Revision A's worst register-to-register path now ends at ``spare_c09_r01_flop_0`` (the copy of the limit), +0.753 ns, and its ``fa_ready`` path through the patch sets the block's setup margin, +0.147 ns.

r12.5: hand-off views, measurement tests and CI
-----------------------------------------------

``make handoff-fa`` and ``make handoff-fb`` built the views of both changed revisions at 1 and 2 threads in a build folder whose changed layouts are those of r12.3 byte for byte, and the check ended ``0 failed`` on each (6 min 42 s for A). Against release 1.2's views of revision A (built in the same folder), the LEF keeps every pin with the same antenna areas and differs only in blockages, and the ``func`` SDC in the register that the port budgets count from.

``make test-measure`` on the work tree ran every test: ``9 passed, 0 failed`` (21 min), among them the SRAM clock offset test, which fails no case since this release, the spare check with the change's list, and the base-layer XOR.

CI: ``.ci/run`` on a clean clone of 27cf88a with an empty HOME, ``CI=true`` and 2 threads, side by side with the release run: ``16 passed, 0 failed`` in 18 min 55 s, the two new steps being the change's function checks (lock, design and the ten bench runs, ``SIGNOFF PARTIAL`` with 3 passed) and the mutants of the change's lines (8 caught, 1 equivalent). Again on a clean clone of a2ecc74 (the release record, documents only since 27cf88a) at 4 threads: ``16 passed, 0 failed`` in 11 min 31 s.

Not run in r12
--------------

- The kit's full DRC deck (extra and density rules) and its antenna deck on the changed GDS. The base layers are release 1.2's (r11.6), and the sign-off command's DRC, LVS and antenna checks ran on the changed layouts.
- The stricter antenna deck, as in every release.
- The hand-off views in the release checkout itself (r12.5 built them in the work tree from identical layouts).
- A proof of the changed layouts against a whole new synthesis of the patched RTL: it did not end for one rotation lane in r12.2, and the spliced netlist stands in.
- A register write on the edge at which a search starts (Verification, Known weaknesses).
