Design review
=============

The plan of TRAMMEL-SRCH was reviewed against TRAMMEL-SRCH implementation requirements before design work started. Every finding was shown with a concrete failing case, and the plan was fixed for each one without easing a requirement. Findings R1 to R10 come from that review. C1 to C4 were found later by reading the plan again and were fixed in the same way. S1 and S2 come from working the spare-cell plan of release 1.2 (Specification, Spare cells) through the floorplan, the library limits and the clock tree in the same way. F1 to F7 come from a review of the plan of release 1.3, the register ``FINGER_LIMIT`` made in the metal layers alone, by a reviewer who had only the requirements and that plan. It found no fault in the function itself for any limit and number of qualifying paths. The fixes are part of the Specification, Interface and Search arithmetic chapters. E1 to E5 come from a review of the power plan of release 1.4 (Specification, Power plan) by a reviewer who had only the requirements and the specification, before the RTL changed. It found the plan's figures consistent and no rejected alternative that should have been taken. G1 to G15 come from a review of the plan of the 157.29 MHz grade (Specification, The 157.29 MHz grade) by a reviewer who had only the requirements, the specification, the interface and the grade's locked limits, before the grade's RTL changed. It recomputed the port budgets, the drift deadline at the new clock, the hold into the early macros and the power target and found them sound, and it found the fault of G1 in the function.

The review also recomputed the following and found them sound: the bus format and word rate, the capture length, the bank layout and 128-bit read, the fixed lane taps at 16 lanes, 130 cycles a round and 16,840 cycles a search, the PN-state table, the energy and peak-list sizes, SRAM clock to output and the read budget, the port budgets of both revisions, the row widths against the core, the pin counts of every edge, the one-cycle 2.8 mm hop, the clock fanout, IR drop with a TopMetal1 feed, the reset values of every port, and about 300 of the 1,500 ECO instances for the pin move.

The last column names the testbench run or the layout run that covers a finding (see Verification and the run records).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The plan let search n+1 wait for report n. With ``dsp_out_ready`` low for 30,000 cycles and the bus at full rate, ``slp_corr_req`` rose about 43,000 cycles after capture end. A 512-entry PN-state packet paced at one word per 50 cycles and open at capture end delayed the search by about 25,600 cycles.
     - high
     - The search always starts on the cycle after capture end. The report reads only the peak list, whose halves serve alternate searches, and does not wait on ``fa_ready``. Table writes after a wake or open at capture end are held by ``dsp_in_ready`` until the search ends.
     - Bench run ``backpressure``.
   * - R2
     - At about 750 cells a lane, reaching 32,000 cells from the planned 29,300 led to 19 or 20 lanes. With round positions ``16r + l``, lanes 16 to 19 repeated positions and the last round ran past 63. At 14 lanes, positions 14, 15, 30, 31 and so on were never searched. The deadline could then not be measured at 16 lanes.
     - high
     - The RTL accepts 14 to 20 lanes (round start ``LANES x r``, window shift, masked lanes, rounds rounded up). ``LANES`` stays 16, since 17 to 20 buy no search time. A cell count away from 32,000 corrects the planned size.
     - Bench runs ``rxbus`` and ``paths`` at 14 and 20 lanes by ``scripts/run_lanes.sh``, outside sign-off, and the first synthesis cell count by unit in run r01.
   * - R3
     - One strong path at half-chip 20 in bin 0 also gives large energies at 19 and 21 and at 20 in bins -1 and +1. The four strongest entries were one path four times, and a second real path 6 dB weaker was lost.
     - high
     - Only local maxima over position and bin are candidates for the peak tracker. The one-cycle insert of two energies is kept.
     - Bench run ``paths``.
   * - R4
     - Capture starts at the next bus word after the synchronized wake, and words come every 48 cycles. Two wakes with the same drift, synchronized one cycle either side of a word boundary, started 47 cycles (0.49 chip) apart, so their corrections differed by 4 units of 1/8 chip.
     - high
     - The capture unit counts the cycles from the wake to the first captured word, and the drift estimator subtracts this count before rounding.
     - Bench run ``phase``.
   * - R5
     - Hold into the SRAMs was planned for the fast corner only. At the slow corner ``A_DIN`` of the 512x64 and 64x64 macros needs 1.03 ns. A write-data register at ``u_energy0`` launching 0.30 ns after its clock has 0.30 - 1.03 - 0.05 = -0.78 ns of slack, and about 750 SRAM inputs needed delay cells.
     - medium
     - The SRAM clock pins take a branch of the tree about 0.7 ns (slow corner) ahead of the registers. The rest is repaired at both corners, with room for delay cells at every macro pin edge.
     - Run r03: the SRAM branch leads the registers by 0.68 ns at the slow corner, and hold repair at both corners left +0.094 ns at the fast corner in the sign-off run. ``scripts/measure/sram_clock_offset.py`` measures the lead.
   * - R6
     - The block holds ``slp_corr_req`` high and the sleep controller resets before acknowledging. At the next slot the controller found ``slp_corr_req`` already high and took the previous slot's correction, about 196,608 cycles before the new capture ended.
     - medium
     - A wake accepted while ``slp_corr_req`` is high drops it and clears the result as ``slp_wake_ack`` rises. Interface gives the outcome in every handshake state.
     - Bench run ``handshake``.
   * - R7
     - The energy memory holds the pilots one after another, so position -1 of pilot p is position 63 of pilot p - 1. A peak at position 0 or 63, the case of largest drift, was interpolated from another pilot's energy.
     - medium
     - Early and late reads stay inside the pilot. A peak at an edge gives the edge position without interpolation, and the result is flagged.
     - Bench run ``paths``.
   * - R8
     - The planned die gave 53.5% and not 53% utilization: (828,000 + 725,000) / (2,420 x 1,200) = 0.535.
     - low
     - The core is sized from the measured area at RTL freeze. The planned die is about 2,452 x 1,226 um.
     - Run r04: the outline 2,658 x 1,329 um comes from the routed cell area of r03 at 53%, and ``scripts/measure/utilization.py`` reads 53.2%. The outline joins the specification's limits at RTL freeze.
   * - R9
     - ``u_offsets`` is mirrored with its pins north, so the bottom of the main band from x = 1,551 to 2,336 um holds its read registers, where the plan ran the sample bus. The route is also 2.8 mm and not 2.6 mm long.
     - low
     - The bus stays above the read registers of ``u_offsets`` and drops to stage 2 east of it.
     - Run r03: global route of the routed layout with its congestion map, no overflow beyond single tracks where real tracks are free, and no router violation.
   * - R10
     - The plan gave one snapshot write per captured bus word. Four decimated samples make one 32-bit word, so a snapshot is 1,024 writes, one per four bus words.
     - low
     - Corrected in the plan.
     - Bench run ``paths``, through the search results.
   * - C1
     - A wake during a search was acknowledged, and its capture started, only after the search's last snapshot read. The capture then began up to about 163 chips after the wake, which is outside a 32-chip search window and beyond the range of the 10-bit correction.
     - high
     - The wake aborts the search and starts the capture at once. The aborted search's correction and fingers are discarded, and its report is marked aborted.
     - Bench run ``handshake``, with one abort point in the search.
   * - C2
     - The drift estimator could finish search A after wake B had been accepted, and then presented A's correction with ``slp_corr_req`` during B's capture.
     - medium
     - Accepting a wake cancels any earlier result still being computed, which then raises neither ``slp_corr_req`` nor ``fa_valid``.
     - Bench run ``handshake``.
   * - C3
     - A report cut short broke the packet framing on the DSP link. The link has no start or last signal and the DSP counts words, so it took the next packet as the rest of the report.
     - high
     - A report always has its full length. After an overwrite the remaining entries are sent as lost entries (``0x0000FFFF``), a word already offered stays unchanged, and the next packet follows.
     - Bench run ``backpressure``.
   * - C4
     - Equal energies at two neighbouring positions or bins (two saturated energies of 65535, for example) were both candidates. One path then took two peak-list entries and pushed out a real path.
     - medium
     - A candidate must lie strictly above its earlier position neighbour and the lower-numbered bins, and not below its later neighbour and the higher-numbered bins.
     - Bench run ``paths``.
   * - S1
     - The spare plan tied every input of a group to one tie cell. A group has 21 tied inputs (the flop's D and 20 gate inputs), and the library's fanout limit is 8, so each group would have broken the sign-off fanout check, and repair would have buffered the tie nets of cells that must stay as placed.
     - medium
     - Each group has three ``sg13g2_tielo`` cells of at most eight loads each, marked ``dont_touch`` with their nets like the logic spares. The spare flops stay free of ``dont_touch``, which would stop the clock tree builder.
     - ``make spares`` on both revisions of run r11 (1,638 inputs on ties), and the sign-off electrical check of run r11.
   * - S2
     - With the 78 spare flops on the free clock, some of them far from other registers, the register tree came out 0.14 ns shallower at the slow corner, and the SRAM clock branch, built as before from the tree's root, led the registers by 0.40 ns. The read paths and the hold into the SRAMs were planned with a lead of 0.65 ns, and the flow requires at least 0.55 ns.
     - medium
     - The SRAM branch starts at the centroid of the SRAM clock pins and is built of ``sg13g2_buf_8`` and ``sg13g2_buf_16`` alone. The lead is 0.62 ns after routing.
     - The clock tree stage's lead check, and ``make measure`` on both revisions of run r11 (lead 0.618 ns, 0.583 to 0.657).
   * - F1
     - A metal-only change can short or open a net, break a spacing or antenna rule, or move the timing, while every logical proof of the changed netlist still passes, since the routed netlist is written from the database's own connections.
     - high
     - Each changed revision has a sign-off configuration of its own with the limits of its revision and a ``[frozen]`` table (base layers, ports, pins, pin order, clock tree and outline against its 1.2 DEF), and the whole sign-off, DRC, LVS, antennas, timing at every corner and IR drop included, runs on both.
     - Sign-off of both change configurations in run r12.3.
   * - F2
     - A new route through metal fill would overlap it or break spacing to it.
     - medium
     - None needed: the block carries no metal fill, which is left to the top (Integration, Fill and density). Its fill cells are base-layer cells and stay, as the frozen base layers require.
     - Sign-off frozen and DRC checks in run r12.3.
   * - F3
     - The frozen check compares DEF files, which hold no mask shapes. A GDS merge that drew a base layer otherwise would pass every listed check.
     - medium
     - ``scripts/base_layer_xor.py`` XORs every front-end layer (NWell to Cont and the device markers) of the release 1.2 and 1.3 GDS and compares the placed cells that draw them. ``make signoff`` runs it on both revisions.
     - ``make base-xor-a``, ``make base-xor-b`` in run r12.3, and ``tests/measure/base_layer_xor_bad_input.sh``.
   * - F4
     - With the model and a new case in the main tree, the frozen release 1.2 configuration would run a case that its RTL fails (0x06 reads back 0).
     - medium
     - The new case runs only in the change's design description (``eco/finger_limit/design.json``), and release 1.2's configurations keep their nine runs. With ``FINGER_LIMIT`` at 0 the model regenerates every earlier case byte for byte.
     - SIGNOFF PASS of both release 1.2 configurations at the release 1.3 commit (run r12.3).
   * - F5
     - Revision B held only to its own 1.2 layout could drift from revision A by more than the ECO's 15 ps.
     - medium
     - ``make eco-check-change`` measures revision B's ECO bars between the two changed revisions, clock arrivals of B against A included, beside each revision against its own 1.2 layout.
     - ``make eco-check-change``, ``make clock-change-a``, ``make clock-change-b`` in run r12.3.
   * - F6
     - The plan did not say which value the copy takes when a write to 0x06 completes on the edge at which a search starts.
     - low
     - Interface states it: such a write is not in that search's copy, as for ``THRESHOLD``.
     - Not tested: the testbench cannot place a register write on that edge (Verification, Known weaknesses).
   * - F7
     - Revision B's DSP link budgets are tighter (4.4 ns in, 4.2 ns out), and a new path from a port would have less room there.
     - low
     - None needed: the data word and the address of a register write are registers (``in_data``, ``reg_addr``), so no new path starts or ends at a port. Revision B's own sign-off times the change.
     - Sign-off slack of the revision B change in run r12.3.
   * - E1
     - A gate that takes one load condition of its bank, or a bank that joins registers with different write conditions, loads a register at another register's write or misses a clear: with ``FINGER_LIMIT`` and ``THRESHOLD`` behind one gate without their multiplexers, a write to ``THRESHOLD`` also loads ``FINGER_LIMIT``.
     - high
     - A gate's enable is the OR of every condition under which the RTL loads a bit of its bank, and a register whose own condition is narrower keeps its multiplexer. The configuration registers, their search copies and the result, which have several write conditions and reset values that a read shows, stay on the free clock.
     - The PN generator, the search controller, the DSP link and the capture unit of release 1.4 proved equal to release 1.3's (``make equivalence-units``, with a gate that misses its step term as bad input), and the ten bench runs.
   * - E2
     - The DSP link's input word loads on ``dsp_in_valid`` and its output word on ``dsp_out_ready``, so a port would drive a gate's enable, under revision B's 4.4 ns input budget, with the gate's clock ahead of its registers and a gate that revision B's ECO cannot touch.
     - high
     - The input word stays on the free clock with its hold multiplexer. The output word's gate opens while a word waits in the slots, and ``dsp_out_ready`` only selects its data. No enable of a new gate comes from a port.
     - The gate-enable class of ``make paths`` and ``make paths-revb``, and the sign-off of revision B.
   * - E3
     - The SRAM read register's assertion could fail or check nothing around a reset in the cycle after a read, a write to the same macro, and the first read after power-up.
     - medium
     - The read flag has no reset and loads at every edge from the wrapper's read request at the macro pins, which is low in reset and in shift. The assertion compares with ``===`` and only after the wrapper's first read. Memories states that the macro's output holds through writes.
     - The assertion in the ten bench runs in the simulator (``make bench-sim``), and a gate that opens one edge late as bad input (``make test-sram-read-gate``). No cover counts the three cases, since the testbench is locked (Verification, Known weaknesses).
   * - E4
     - The search window began 3,000 edges after the search did, so part of the search lay in neither window and a rise there would not be seen.
     - medium
     - The windows follow the bench's events: the capture from the edge that accepts the wake to the last snapshot word, the search from there to the edge that raises ``slp_corr_req``. Release 1.3's figures were measured again on them, on both revisions.
     - The window runs of release 1.3 and 1.4 in run record r13.
   * - E5
     - Nothing in sign-off held the 15.0 mW target or the window figures, so a layout with its gates held open would still pass.
     - medium
     - Each release 1.4 configuration carries a goal ``power_mw`` of at most 15.0, and each window configuration a goal at release 1.3's figure for the same window and revision. The locked limits are unchanged.
     - The sign-off goals check of the record runs and ``make power-windows``.
   * - G1
     - The wake count is in cycles and the correction in 1/8 chip, and the RTL converts one into the other at 96 cycles a chip. At 128 cycles a chip a word comes every 64 cycles and the count runs to 63. Two wakes with the same drift at counts 0 and 63 then got corrections 1 or 2 units apart, because 63 cycles were taken as 63/12 units where the snapshot moved 63/16. The locked testbench drives a word every 48 cycles at any clock, so it cannot show this.
     - high
     - The grade has the register ``CLOCK_RATE`` (Interface, Registers): 0 after reset for 96 cycles a chip, as release 1.4, and 1 for 128. The drift estimator takes a copy at search start and subtracts the count in 1/384 chip, ``m x count`` with ``m`` 4 or 3 (Search arithmetic, Drift result). At 0 the result is release 1.4's for every input, so the locked testbench runs unchanged at 6.357 ns. The DSP must write 1 before the first wake of a modem at 128 times the chip rate.
     - ``make clock-rate`` (the drift estimator's arithmetic at both rates against a reference written from Search arithmetic, counts 0, 1, 47, 48, 63 and 255, and the register) and ``make test-clock-rate`` (broken copies of the RTL).
   * - G2
     - Run r14.3 missed setup at the sleep-controller ports, by 0.026 ns on ``slp_corr_ack`` and 0.057 ns in recovery on ``rst_n``, and hold at the fast corner in shift on ``slp_wake_req``. The 3.0 ns bound counted from the registers' mean clock arrival, which the grade's deeper tree had moved 0.44 ns later, and shift timed the hold of the two asynchronous requests.
     - high
     - The bound counts from the clock edge at the port, in every configuration, and shift treats the two requests as ``func`` does. The bound is derived in Timing budgets. The hold delay cells that shift asked for are gone.
     - The sign-off timing of all three configurations (run record r14).
   * - G3
     - The early branch leads by 1.30 ns, where the 512-word reads and the writes into the same macros keep about 0.1 ns each. A tree that stopped one buffer beyond could break the writes, and no check looks at each macro.
     - medium
     - The flow stops when the early branch's mean lead is more than 0.1 ns off 1.30 ns. The sign-off timing judges every read and write into every macro, and ``make measure-fast`` reports each macro's lead.
     - The record run of the grade, its SRAM read and write classes (``make paths-fast``) and the leads (run record r14).
   * - G4
     - The grade keeps revision A's grid at up to 1.47 times release 1.4's power, and static drop grows with current.
     - medium
     - None needed: release 1.4's drop was 0.033%, so even 1.5 times that lies far under 3%.
     - The sign-off IR check of the grade.
   * - G5
     - The plan took "no pipeline stage" from estimates at the tree and at route, without the sign-off extraction, OCV or hold.
     - high
     - The decision stands or falls on SIGNOFF PASS of the grade, and the routed layout is repaired in place below 0.05 ns (``flow/route_repair.tcl``). Equivalence of the routed netlist with the RTL shows that no register moved across the peak tracker's loop or into the pass-through.
     - The record and release runs of the grade, with the path classes beside release 1.4's (run record r14).
   * - G6
     - The read budgets took 6.42 and 5.13 ns of access, under the 6.6 and 5.3 ns of Memories at the register's load, and left out the derate on the unshared clock paths. They were 0.2 to 0.3 ns kinder than run r14.1 measured.
     - medium
     - The budgets take 6.6 and 5.3 ns and name the derate, and now match run r14.1.
     - Run r14.1.
   * - G7
     - Shared scripts and constraints change, but nothing showed that the 117.96 MHz configurations still meet their bars when built at the new commit.
     - medium
     - Both are built and signed off at the release commit, with every bar of release 1.4 (power, windows, area, the ECO bars of revision B, pins, spares, scan and reset checks). The constraint change of G2 moves their layouts, so they are re-closed rather than kept.
     - ``make signoff`` at the release commit and ``make power-windows`` (run record r14).
   * - G8
     - The repair at 6.357 ns adds area on the same outline, and no utilization was given.
     - low
     - The grade's utilization is measured and held to a band of 50 to 58%.
     - ``make measure-fast``.
   * - G9
     - The 18.4 mW target and the windows had no check, and release 1.4's windows in nanoseconds end after the faster run does.
     - medium
     - The grade's configuration has the goal ``power_mw`` at most 18.4. Its windows come from the bench's events at 6.357 ns (``tools/window_events.sh``), which at 8.477 ns give release 1.4's windows within 66 ns.
     - The sign-off goals check and ``make power-windows``.
   * - G10
     - The deeper tree moves the port registers' clock, and the reference of the port budgets and the grade's insertion delay were not stated for a top.
     - medium
     - Integration gives the grade's insertion delay at each corner and repeats that the budgets count from the registers' mean arrival.
     - The hand-off views of the grade (``make handoff-fast``).
   * - G11
     - The pre-tree latencies of the macro clock pins could reach sign-off or the hand-off constraints and hide a read miss.
     - medium
     - They are set only where the flow's settings name the early macros, which neither sign-off nor the hand-off reads. The constraints that sign-off used (its ``effective.sdc``) hold no clock latency.
     - The sign-off record run of the grade.
   * - G12
     - The plan did not say which of the project's own checks run on the grade.
     - medium
     - ``make signoff`` runs the measurements, spares, path classes, equivalence, scan shift and four-state reset checks on the grade. CI runs its design description and bench; its flow and early sign-off are not in CI, for time.
     - ``make signoff`` and ``make ci``.
   * - G13
     - Both leads were given only at the slow corner, while the tree's buffers and the branch's delay buffers scale differently between corners.
     - low
     - The leads are measured at both corners, and sign-off checks hold into and out of every macro at the fast corner.
     - The sign-off hold of the grade and ``make measure-fast``.
   * - G14
     - Interface and Timing budgets gave only 117.96 MHz figures, and ``PKT_TIMEOUT`` counts cycles, so its reset value is 6.5 us at the grade.
     - low
     - Interface and Timing budgets give the grade's word rate, wake count, budgets and the time of ``PKT_TIMEOUT``.
     - Reading of Interface and Timing budgets.
   * - G15
     - The locked workload bounds the average power of a real capture but not its energy, since a real capture at the grade lasts a third longer than the bench's.
     - low
     - The Power section of the grade gives the energy of a real capture from the measured figures.
     - Run record r14.
