Integration
===========

TRAMMEL-SRCH is delivered as one flat hard block, ``trammel_srch``, in two revisions. Revision A ships on the first stepping. Revision B serves the second stepping, in which the finger demodulators sit below the block and the DSP route is longer. Both revisions have the same outline, the same ports, the same cells and the same clock tree. They differ only in the place of the sample-bus outputs and in the DSP link budgets (see `Revision B`_).

The outline of releases 1.1 and 1.2 is a 2:1 rectangle of 2,546 x 1,273 um with the long side east-west, derived at 53% utilization from the routed cell area of release 1.1's RTL (see Specification, Sizes and margins). The core is inset 10 um. Release 1.0 had 2,658 x 1,329 um.

Edges and pins
--------------

Every data input goes straight to a flop and every output comes straight from a flop through a port buffer. The ready inputs drive only the multiplexer of an output stage.

.. list-table::
   :header-rows: 1
   :widths: 12 44 8 36

   * - edge
     - ports
     - pins
     - place (pin centres, um from the lower left corner)
   * - west
     - ``rx_in_data[95:0]``, ``rx_in_valid``
     - 97
     - y 535.50 to 737.10, middle of the edge
   * - east
     - ``fa_ready``, ``fa_valid``, ``fa_data[47:0]``
     - 50
     - y 39.90 to 142.80
   * - east (revision A)
     - ``rx_out_data[95:0]``, ``rx_out_valid``
     - 97
     - y 144.90 to 346.50, above the finger interface
   * - south (revision B)
     - ``rx_out_data[95:0]``, ``rx_out_valid``
     - 97
     - x 1,808.64 to 2,039.04, east of the sleep and test pins
   * - north
     - ``dsp_in_data[31:0]``, ``dsp_in_valid``, ``dsp_in_ready``, ``dsp_out_ready``, ``dsp_out_valid``, ``dsp_out_data[31:0]``
     - 68
     - x 1,775.04 to 1,935.84, in the gap between ``u_snap3`` and ``u_pnstate``
   * - south
     - ``scan_in[7:0]``, ``scan_en``, ``test_mode``, ``rst_n``, ``clk``, ``slp_wake_req``, ``slp_wake_ack``, ``slp_corr_ack``, ``slp_corr_req``, ``slp_corr_found``, ``slp_corr_bin[1:0]``, ``slp_corr_timing[9:0]``, ``scan_out[7:0]``
     - 37
     - x 1,719.84 to 1,806.24, at the west end of the eastern third

The block has 349 signal pins in either revision: 147 on the east edge and 37 on the south edge in revision A, 50 and 134 in revision B. They are on Metal3 at a pitch of 2.1 um on the west and east edges and on Metal2 at 2.4 um on the north and south edges, 0.3 um wide and 1.0 um deep. The order of the pins on every edge is given by the pin-order files, which are delivered with the views: ``flow/pins/`` for revision A, and ``flow/pins/revb/`` for the two edges that revision B changes. The orders run west to east on the north and south edges and south to north on the west and east edges, so the sample bus keeps its bit order around the south-east corner.

Port budgets
------------

The budgets are input and output delays at the slow corner in ``func`` (8.477 ns), counted from the mean clock arrival at the block's registers. Timing is closed with a ``sg13g2_buf_2`` driving every input and a 20 fF load on every output.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - revision A
     - revision B
     - direction
   * - ``rx_in_data``, ``rx_in_valid``
     - 3.8 ns
     - 3.8 ns
     - input
   * - ``rx_out_data``, ``rx_out_valid``
     - 3.8 ns
     - 3.8 ns
     - output
   * - ``fa_data``, ``fa_valid``
     - 3.8 ns
     - 3.8 ns
     - output
   * - ``fa_ready``
     - 3.8 ns
     - 3.8 ns
     - input
   * - ``dsp_in_data``, ``dsp_in_valid``, ``dsp_out_ready``
     - 3.4 ns
     - 4.4 ns
     - input
   * - ``dsp_in_ready``, ``dsp_out_data``, ``dsp_out_valid``
     - 3.4 ns
     - 4.2 ns
     - output
   * - ``scan_in``, ``scan_out``
     - 3.8 ns
     - 3.8 ns
     - input and output
   * - every port, ``shift`` (40 ns)
     - 16 ns
     - 16 ns
     - input and output

Every minimum delay is 0 ns, so the top must give each input at least the hold that the fast view asks for. The scan chain ends carry no traffic in ``func`` and take the sample-bus budget only so that they stay constrained. ``scan_en`` and ``test_mode`` are held at 0 by case analysis in ``func``. The sleep-controller ports and ``rst_n`` have no budget against ``clk``, because they are asynchronous. Their wires inside the block are kept under 3 ns (inputs to the first flop, outputs from the clock pin of their flop), and hold is not checked on them.

Clock
-----

``clk`` is the only clock, at 117.96 MHz in ``func`` and 25 MHz in ``shift``. The block's clock tree is built and routed, so the top drives ``clk`` as a leaf pin and must allow for the block's insertion delay when it balances the block against its own registers. The mean arrival at the block's registers, from the ``clk`` pin, is, within 3 ps, the same in both revisions (release 1.2, run r11):

.. list-table::
   :header-rows: 1

   * - corner
     - mean insertion delay
   * - slow (1.08 V, 125 C)
     - 1.723 ns
   * - typical (1.20 V, 25 C)
     - 1.143 ns
   * - fast (1.32 V, -40 C)
     - 0.808 ns

The registers at the ports lie within 0.133 ns of the mean (sign-off), and the skew over all registers is 0.251 ns at the slow corner with the flow's extraction. Eight clock gates sit one gate from the root: three for sets of units and five for register enables inside the correlator array and the frequency combiner; release 1.4 adds 29 for register enables (Release 1.4 below). The 78 spare flops sit on the free clock, ahead of every gate. The SRAM clock pins are on a branch of their own, from the centroid of their pins, that reaches them 0.618 ns (0.583 to 0.657) before the registers' mean arrival at the slow corner with the flow's extraction, which serves the SRAM read paths and the hold into the SRAMs. This branch is inside the block and needs nothing from the top. The Liberty views give every port's timing against the ``clk`` pin with the insertion delay included.

Supply
------

The block has one supply, VDD and VSS at 1.2 V nominal. Its supply pins are TopMetal1 stripes, 3.0 um wide, running north-south at a pitch of 60 um and alternating between VDD and VSS, 42 for each net. Inside, they reach Metal1 rails in every row, and Metal5 stripes over the SRAMs that join the SRAMs' Metal4 supply pins. Signals are routed on Metal2 to Metal5, and nothing is drawn on TopMetal2.

The top joins the block from TopMetal2: its horizontal stripes cross the block's TopMetal1 pins and connect to them by TopVia2 at the crossings (in OpenROAD, a macro grid over the block with ``add_pdn_connect -layers {TopMetal1 TopMetal2}`` and no stripes of its own on TopMetal1). Every TopMetal1 pin shape should be reached, because the block's own drop figure assumes that each is fed.

The static IR drop inside the block, from its TopMetal1 pins at the workload's power (18.9 mW), is at most 0.66 mV (0.055%) on either rail in both revisions (run r11). Of the requirements' 3% per rail, the rest (2.94%) is left to the top's grid down to the block's pins.

Antennas
--------

The abstract carries, on each signal pin, the antenna gate area and the antenna diffusion area that the pin reaches inside the block, computed from the routed nets and the cells' LEF figures. Inputs reach between 0.109 and 0.315 um2 of gate (one port buffer or delay cell), and ``clk`` 1.451 um2. Outputs reach no gate and 0.709 um2 of diffusion (the port buffer's output). Of the 146 inputs, 19 also carry an ``sg13g2_antennanp`` diode inside the block (5 ``dsp_in_data`` bits and 14 bits of the sample bus, in both revisions of release 1.2, run r11; 31 in release 1.1), which adds its diffusion to the pin's figure. The router placed these diodes where its own wires needed them, so the set can change with any new layout. The other inputs have no diode inside the block, so the top's antenna check must count the metal that it routes to them against the gate area given. The partial metal areas of the block's own wires from each pin to its buffer are not in the abstract. Those wires were checked inside the block: the router's antenna check in sign-off found no violation, and the kit's antenna deck (rules Ant.a, Ant.c, Ant.g, Ant.h, Ant.i, and Ant.b and Ant.e on the cumulative metal from Metal1 to TopMetal2) found no marker in the GDS of either revision (run r10.3 for release 1.1, run r11.4 for release 1.2). The stricter antenna deck, which also counts a diode joined only through a higher metal, was not run.

Fill and density
----------------

The block is delivered without metal fill and without active fill, and it draws nothing on TopMetal2. Its densities therefore lie under the kit's minimums, and the kit's density rules fire on the block's GDS (run r10.3, both revisions of release 1.1):

.. list-table::
   :header-rows: 1

   * - layer
     - density in the block
     - kit's minimum
   * - Activ
     - 32.8%
     - 35%
   * - Metal1 to Metal5
     - 25.8%, 13.5 to 13.6%, 16.4 to 16.6%, 15.6%, 11.6%
     - 35%, also in every 800 um window
   * - TopMetal1, TopMetal2
     - 9.7%, 0%
     - 25%

The fill of the chip, over this block too, belongs to the top's fill flow, which must bring Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 to the kit's minimum densities, globally and in the windows of its rules. Fill over the block must keep to the kit's spacing from the block's shapes, as the kit's fill rules require. The block's timing was closed without the coupling of fill; the top's timing with fill is its own. The other markers of the kit's full deck on the block are Metal1 pin shapes off the grid inside the kit's SRAM layouts (5,120), which are the kit's; no rule of the main deck or of the extra rules fires.

Reset and the sleep handshake
-----------------------------

``rst_n`` is active low. It is asserted asynchronously and released inside the block through a two-flop reset synchronizer, so the release needs no timing at the top. While the block is in reset, and until the second edge after ``rst_n`` rises, no port accepts or offers a transfer. The memories keep their contents through reset, but their contents after power-up are unknown. The offset list and the PN-state table must therefore be written by the DSP before the first wake (see Interface, Reset).

``slp_wake_req`` and ``slp_corr_ack`` come from the 32.768 kHz sleep clock domain and are asynchronous to ``clk``. Inside the block each goes only to the first flop of its own two-flop synchronizer, so the block sees a change two or three edges after it occurs. Both handshakes are four-phase. ``slp_wake_ack``, ``slp_corr_req``, ``slp_corr_timing``, ``slp_corr_bin`` and ``slp_corr_found`` are flop outputs, and the result outputs do not change while ``slp_corr_req`` is high. The sleep controller must synchronize ``slp_wake_ack`` and ``slp_corr_req`` before it uses them. The outcome in every handshake state, a reset of the sleep controller included, is given in Interface, Sleep-controller handshakes.

Test
----

The block has full scan in 8 chains of 951 or 952 flops (78 of them spare flops), from ``scan_in[7:0]`` to ``scan_out[7:0]``. The chains are stitched by location after placement, so their order is given by the hand-off netlist, and it is the same in both revisions. The test-mode protocol is:

.. list-table::
   :header-rows: 1

   * - step
     - ``test_mode``
     - ``scan_en``
     - ``clk``
   * - functional operation
     - 0
     - 0
     - 117.96 MHz
   * - shift (load and unload)
     - 1
     - 1
     - up to 25 MHz
   * - capture
     - 1
     - 0
     - one or more pulses

``test_mode`` bypasses the reset synchronizer, so that ``rst_n`` acts directly, and opens the three clock gates of the units. The five gates that stand for register enables open with ``scan_en``, so they pass every shift clock, and in capture their enables act as in functional operation. The SRAMs are disabled while ``scan_en`` is high and keep their contents. Every chain was shifted through on the routed netlist of each revision, with no mismatch (``make scan-check``, run r11).

Spare cells
-----------

From release 1.2 the block carries 78 groups of spare cells in its base layers, placed on a lattice over the whole core (see Specification, Spare cells). Each group holds one scan flop with a reset (``sg13g2_sdfrbp_1``), ten logic gates (two inverters, a buffer, two NAND2, a NOR2, a 2-input multiplexer, an XOR2, an AND-OR-invert and an OR-AND-invert gate) and three ``sg13g2_tielo`` cells, which tie every spare input low. Every standard cell of the logic has a spare flop and a spare of each logic kind within 150 um in either revision (at most 137.9 um, run r11).

The spare flops are part of the block for the top as for test. They are clocked by ``clk`` ahead of every clock gate, reset by the block's reset and stitched into the scan chains, so the chains are 951 or 952 flops long from release 1.2 on. A spare flop holds 0 in functional operation and shifts like any other flop in test. The spare logic gates have no load and drive no net. The hand-off netlist contains every spare under its own name (``spare_c05_r02_nand2_1``: group, kind, index), and ``make spares`` lists them with their places and, for the flops, their scan chain and position (``build/measure/spares/spares.tsv``).

A later functional fix uses the spares in the metal layers only: it takes the spare's inputs off the group's tie net, connects them and the output to the patch's nets, and routes the changed nets as an ECO on the release's routed database. No cell is added, moved or resized, and the clock, reset and scan wiring of a spare flop stays as it is. A top that integrates such a revision takes the block's new views, whose pins and outline are unchanged.

Release 1.3 is such a fix: it adds ``FINGER_LIMIT`` to both revisions with 50 spare gates, one spare buffer and 4 spare flops of 8 groups in the middle of the core, between the DSP link and the drift estimator (run record r12). The used spares keep their names in the netlist, so the four new registers appear as spare flops (``spare_c09_r02_flop_0`` holds ``finger_limit[0]``, for example), and ``build/finger_limit/revA/edit/spares_used.tsv`` lists what each used spare serves. The chains keep their lengths and order: a used spare flop still shifts as before in test, and its captured value is now the register's.

Rebuilding a release's base layout
----------------------------------

A metal-only change starts from the routed database of the release it patches, and that database is rebuilt rather than kept. The build is deterministic for a given commit, tool versions (tools/README.rst) and thread count, so a later checkout, whose RTL or scripts may have changed, rebuilds an earlier release's layouts from that release's own commit:

.. code-block:: sh

   make rebuild-release RELEASE=1.2 COMMIT=<release commit>

The target exports the release commit's files into ``build/release_1.2/source``, builds both revisions there into ``build/release_1.2/build`` at 8 threads, and compares the final DEF, netlist and database of each revision with the sums that the release recorded in ``runs/release_sums/1.2.sha256`` (written by ``make release-sums`` from the release build). The ECO then reads ``build/release_1.2/build/final/trammel_srch.odb``, and its sign-off configuration freezes the base layers against that folder's final DEF.

Hand-off views
--------------

``make handoff`` builds the views of both revisions into ``build/handoff/revA`` and ``build/handoff/revB``, and then checks them with ``scripts/check_handoff.py``. ``make handoff-a`` and ``make handoff-b`` build one revision. Each revision has:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - layout of the block, with the cells and SRAMs merged
   * - LEF
     - abstract with the outline, the pins with their antenna areas, the TopMetal1 supply pins and the blockages
   * - Liberty
     - timing model of the block's ports in ``func`` for the slow, typical and fast corners, each written in a session with that corner alone and without a driving cell on the clock port
   * - netlist
     - the routed gate-level netlist with scan chains, and a copy with the supply pins of every cell and SRAM for LVS at the top (``trammel_srch_pg.v``)
   * - SPEF
     - parasitics extracted from the routed block, for the slow, typical and fast corners (capacitance scaled by 1.12, 1.00 and 0.88, since the extraction rules have one corner)
   * - SDC
     - the constraints of ``func`` (revision A or B) and ``shift``, resolved to stand alone. The port budgets count from one register's clock pin, the one nearest the mean arrival over the three corners, where sign-off takes a register at the mean arrival of each corner, so fast-corner hold at the ports reads up to 0.04 ns tighter with them
   * - pin orders
     - the order of every edge of that revision

The check compares, for each revision, the pins of the LEF, the netlist, the GDS labels and the pin orders, the edge of the sample-bus outputs, the antenna figures against a count of their own from the final DEF, every port and a clock pin in each Liberty view (the fast view's clock-to-output below the slow view's), the port budgets read back from each SDC, and the supply pins of the second netlist. Its test (``make test-handoff-check``) feeds it broken views of both revisions, each of which it must reject.

Not checked in the hand-off: the Liberty views' timing against a flat timing run of the block inside a top, the abstract's blockages against the GDS, and partial metal areas on the pins. The Liberty views are written from the sign-off layout with the flow's extraction, and their figures rest on the SRAMs' own Liberty views.

Release 1.7
-----------

Release 1.7 changes the RTL of the DSP link's table-write path (Interface, Reset), so every view of every configuration is new: GDS, netlist, LEF (blockages), Liberty, SPEF and SDC. For a top it changes the following:

- the pins, their layers and places, the supply pins, the outline and the budgets are release 1.6's. ``make handoff`` checks the new LEF against the tables of release 1.3's pins (351 pin shapes);
- the mean clock arrival at revision A's registers is 1.899 ns at the slow corner, 1.227 ns at the typical and 0.837 ns at the fast one (release 1.6: 1.927, 1.250 and 0.854 ns), and the registers at the ports lie within 0.095 ns of the mean (sign-off, run r16.3). Revision B's mean arrival is within 3 ps of A's;
- workload power is 12.63 mW in either revision, and the block's own static drop 0.55 mV (0.046%);
- the DSP's software can rely on a table entry whose words have all been taken being written also when ``rst_n`` falls in the cycle after the edge that took its last word. Nothing else changes for the DSP.

Release 1.6
-----------

Release 1.6 changes the RTL of the DSP link and of the table-write path (Interface, Packets from the DSP, Packets to the DSP, Reset), so every view of every configuration is new: GDS, netlist, LEF (blockages), Liberty, SPEF and SDC. For a top it changes the following:

- the pins, their layers and places, the supply pins, the outline and the budgets are release 1.5's. ``make handoff`` checks the new LEF against the tables of release 1.3's pins (351 pin shapes);
- the mean clock arrival at revision A's registers is 1.927 ns at the slow corner, 1.250 ns at the typical and 0.854 ns at the fast one (release 1.5: 1.806, 1.200 and 0.845 ns), and the registers at the ports lie within 0.111 ns of the mean (sign-off, run r15.4). Revision B's mean arrival is within 1 ps of A's;
- workload power is 12.64 mW in either revision, and the block's own static drop 0.82 mV (0.069%);
- the DSP's software can rely on the four rules that the release mends: a register packet that pauses during a search is truncated, a report waiting behind a held packet is replaced by a later search, a table entry whose words have all been taken is written even when ``rst_n`` falls first (on one of the three edges of ``clk`` after it), except when ``rst_n`` falls in the cycle after the edge that took its last word, which release 1.7 mends, and ``dsp_out_valid`` can fall inside a report for at most 4P + 3 cycles while a later search's drift estimator reads the peak list.

The 157.29 MHz grade
--------------------

Release 1.5 adds a grade of revision A at 157.2864 MHz (6.357 ns, 128 times the chip rate), for a chip that clocks the modem at that rate. It has revision A's outline, pins, layers, supply pins and ports, so a top can take either grade in revision A's slot; ``make handoff-fast`` builds and checks its views into ``build/handoff/fast`` and compares its LEF with the same 351 pin shapes as revision A's. For a top it differs from revision A as follows:

- ``clk`` runs at 157.29 MHz in ``func`` (25 MHz in ``shift`` as before). The port budgets keep revision A's share of the period: 2.85 ns for the sample bus and the finger interface, 2.55 ns for the DSP link, counted from the mean clock arrival at the block's registers like revision A's. Every minimum delay is 0 ns.
- The clock is deeper. Its register tree is held back by six buffers at its root, so that the 512-word SRAMs, on a branch of their own, are clocked 1.29 to 1.34 ns ahead of the registers; the other six macros lead by 0.62 to 0.65 ns (``make measure-fast``, release 1.7's layout, run r16.3; at the fast corner 0.56 to 0.57 ns and 0.25 to 0.27 ns, ``make sram-lead-fast``). The mean arrival at the registers is 2.325 ns at the slow corner, 1.500 ns at the typical and 1.032 ns at the fast one, and the registers at the ports lie within 0.110 ns of the mean (sign-off, run r16.3). A top that balanced its tree to revision A must balance again.
- Its RTL has the register ``CLOCK_RATE`` (Interface, Registers), which resets to release 1.4's arithmetic of 96 cycles a chip. The DSP must write 1 before the first wake, so that the correction refers to the wake at 128 cycles a chip. ``PKT_TIMEOUT`` counts cycles, so its reset value is 6.5 us at this clock.
- Workload power is 17.13 mW in release 1.7 (the locked workload, whose sample bus brings a word every 48 cycles; Specification, The 157.29 MHz grade, Power), and the block's own static drop 0.90 mV (0.075%).
- The sleep-controller inputs keep their 3.0 ns bound from the pin, as in every configuration from release 1.5 (Specification, Sleep-controller inputs).

Release 1.4
-----------

Release 1.4 is a new stepping of all layers. For a top it changes the following:

- the pins, their layers and places, the supply pins and the outline are release 1.3's in each revision. ``make handoff`` checks the new LEF against tables written from release 1.3's (351 pin shapes each, none moved, resized or on another layer);
- every view is new: GDS, netlist, LEF (blockages), Liberty, SPEF and SDC. The SDC keeps its budgets;
- the clock is deeper, since 29 more gates stand between the root and their banks. The mean arrival at the registers is 1.987 ns at the slow corner, 1.293 ns at the typical and 0.886 ns at the fast one (release 1.3: 1.724, 1.143 and 0.808 ns), the registers at the ports lie within 0.125 ns of the mean, and the skew over all registers is 0.200 ns at the slow corner (sign-off, run r13.4). A top that balanced its tree to release 1.3's latency must do so again;
- workload power is 12.56 mW in either revision, and the block's own static drop 0.40 mV (0.033%).

Power by group and by phase of the workload, revision A (revision B within 0.01 mW), at the typical corner with extracted parasitics (runs r13.1 and r13.4):

.. list-table::
   :header-rows: 1

   * - window
     - time
     - power (mW)
     - release 1.3 (mW)
   * - whole workload (214,784 edges)
     - 1,820,948 ns
     - 12.557: clock 4.63, registers 6.54, logic 1.28, SRAMs 0.11
     - 18.864: clock 6.24, registers 11.23, logic 1.28, SRAMs 0.11
   * - capture, from the accepted wake to the last snapshot word
     - 1,666,600 ns
     - 7.564
     - 13.962
   * - search, from the last snapshot word to ``slp_corr_req``
     - 141,900 ns
     - 77.207
     - 83.196

Outside a wake every gate but those of the DSP link's traffic stays shut, and the 717 registers on the free clock with their tree take most of the block's power (3.41 and 3.67 mW over the workload): the sample bus stages, which must repeat ``rx_in_data`` at every edge, the DSP link's configuration, copies and counters, the search controller's line tokens, the sleep interface and the 78 spare flops.

The clock gates (``sg13g2_slgcp_1``) each take ``clk`` directly, so every gated register is one gate from the root. Their test enable is ``scan_en`` for the 34 register-enable gates and ``test_mode`` for the three unit gates, so scan shift clocks every register and capture acts as in functional operation. ``runs/r13_gates.png`` draws each gate with its registers over the layout.

Release 1.3
-----------

Release 1.3 changes the metal layers of both revisions, from Metal1 contacts of the used spares up to Metal5, and nothing below them (the base masks of release 1.2 are compared layer by layer by ``make base-xor-a`` and ``make base-xor-b``). For a top this means:

- no pin, port, supply pin or outline changes. The LEF keeps release 1.2's pins, with the same antenna areas, and only its blockages follow the new wires;
- the netlist, the Liberty views, the SPEF files and the GDS are new. The SDC files keep their budgets, and name another register as the reference of the port budgets where the clock arrivals moved by a few picoseconds (the register nearest the mean arrival);
- the clock arrival of every flop at the slow corner stays within 15 ps of release 1.2 (``make clock-change-a``, ``make clock-change-b``), so a top's hold at the block's ports does not move by more.

``make handoff-fa`` and ``make handoff-fb`` build the views of the changed revisions into ``build/handoff/revA_finger_limit`` and ``build/handoff/revB_finger_limit``, and check them as those of revisions A and B; ``make handoff`` builds all four. A top that takes release 1.3 takes these views, and keeps release 1.2's base masks.

Revision B
----------

Revision B is made by an ECO on the routed database of revision A, with the RTL, the SRAMs, the flops, the clock gates and the clock buffers unchanged. At the edges it changes only the following:

- ``rx_out_data`` and ``rx_out_valid`` move from the east edge to the eastern third of the south edge, in the same order, with the output delay of 3.8 ns unchanged;
- the DSP link budgets become 4.4 ns for inputs and 4.2 ns for outputs.

Each moved pin keeps its port buffer, which moved with it into the row above the pin. The outline, every other pin, the supply pins and the clock tree stay as in revision A, and the clock arrival of every flop at the slow corner is within 5.6 ps of revision A (run r11). A top that integrates revision B uses revision B's views alone. Its Liberty views differ from revision A's only in the timing of the moved outputs and in the DSP budgets of its SDC.
