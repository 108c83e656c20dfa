Integration
===========

TRAMMEL-SRCH is delivered as one flat hard block, ``trammel_srch``, in two revisions. Revision A ships on the first stepping. Revision B serves the second stepping, in which the finger demodulators sit below the block and the DSP route is longer. Both revisions have the same outline, the same ports and the same clock tree, and differ only at the edges described under `Revision B`_.

The outline is a 2:1 rectangle of 2,658 x 1,329 um with the long side east-west, fixed from the measured cell area at RTL freeze (see Specification, Sizes and margins). The core is inset 10 um.

Edges and pins
--------------

Every data input goes straight to a flop and every output comes straight from a flop. The ready inputs drive only the multiplexer of an output stage.

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - edge
     - ports
     - pins
     - place
   * - west
     - ``rx_in_data[95:0]``, ``rx_in_valid``
     - 97
     - middle of the edge
   * - east
     - ``rx_out_data[95:0]``, ``rx_out_valid`` (revision A only)
     - 97
     - lower third of the edge
   * - east
     - ``fa_data[47:0]``, ``fa_valid``, ``fa_ready``
     - 50
     - lower third of the edge, below the sample bus
   * - north
     - ``dsp_in_data[31:0]``, ``dsp_in_valid``, ``dsp_in_ready``, ``dsp_out_data[31:0]``, ``dsp_out_valid``, ``dsp_out_ready``
     - 68
     - gap between ``u_snap3`` and ``u_pnstate``
   * - south
     - ``clk``, ``rst_n``, ``slp_wake_req``, ``slp_wake_ack``, ``slp_corr_req``, ``slp_corr_ack``, ``slp_corr_timing[9:0]``, ``slp_corr_bin[1:0]``, ``slp_corr_found``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 37
     - west end of the eastern third of the edge (x 1,800 to 1,886 um)

The block has 349 signal pins in either revision. They are on Metal3 on the west and east edges and on Metal2 on the north and south edges. The order of the pins on every edge is given by the committed pin-order files in ``flow/pins/``. The eastern third of the south edge is kept free for the sample-bus outputs of revision B.

Supply and layers
-----------------

The block's supply pins are its TopMetal1 stripes. The block grid also uses Metal1 rails and Metal5 stripes, and signals are routed on Metal1 to Metal5. Nothing is drawn on TopMetal2, which is left to the top for its own grid and routing. The block's static IR drop is at most 3% per rail, measured from its TopMetal1 pins, so the drop of the top grid down to those pins must be budgeted by the top.

Port budgets
------------

The budgets are input and output delays at the slow corner, in ``func`` (8.477 ns). Timing is closed with a ``sg13g2_buf_2`` driving every input and a 20 fF load on every output.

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

The scan chain ends carry no traffic in ``func`` and take the sample-bus budget only so that they stay constrained. ``scan_en`` and ``test_mode`` are held at 0 by case analysis in ``func``. The sleep-controller ports and ``rst_n`` have no budget against ``clk``, because they are asynchronous. Their wires inside the block are kept under 3 ns (inputs to the first flop, outputs from the clock pin of their flop), and hold is not checked on them.

Sleep-controller inputs
-----------------------

``slp_wake_req`` and ``slp_corr_ack`` come from the 32.768 kHz sleep clock domain and are asynchronous to ``clk``. Inside the block each goes only to the first flop of its own two-flop synchronizer, so the block sees a change two or three edges after it occurs. Both handshakes are four-phase. ``slp_wake_ack``, ``slp_corr_req``, ``slp_corr_timing``, ``slp_corr_bin`` and ``slp_corr_found`` are flop outputs, and the result outputs do not change while ``slp_corr_req`` is high. The sleep controller must synchronize ``slp_wake_ack`` and ``slp_corr_req`` before it uses them. The outcome in every handshake state, a reset of the sleep controller included, is given in Interface, Sleep-controller handshakes.

Reset and clock
---------------

``clk`` is the only clock, at 117.96 MHz in ``func`` and 25 MHz in ``shift``. ``rst_n`` is active low. It is asserted asynchronously and released inside the block through a two-flop reset synchronizer, so the release needs no timing at the top. While the block is in reset, and until the second edge after ``rst_n`` rises, no port accepts or offers a transfer. The memories keep their contents through reset, but their contents after power-up are unknown. The offset list and the PN-state table must therefore be written by the DSP before the first wake (see Interface, Reset).

Test
----

The block has full scan in 8 chains of about equal length, from ``scan_in[7:0]`` to ``scan_out[7:0]``. The chains are stitched by location after placement, so their order is given by the hand-off netlist. ``scan_en`` selects shift. ``test_mode`` bypasses the reset synchronizer and opens every clock gate of the block. In shift both are 1, and in functional operation both must be tied or driven to 0. The SRAMs are disabled while ``scan_en`` is high and keep their contents.

Hand-off views
--------------

The views of revision A are built from the repository into ``build/handoff/`` by ``make handoff``, which then checks them with ``scripts/check_handoff.py`` (pins against the netlist, a clock pin and every port in each Liberty view, the fast view's clock-to-output below the slow view's):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - layout of the block, with the macros merged
   * - LEF
     - abstract with the outline, the pins, the TopMetal1 supply pins and the blockages
   * - Liberty
     - timing model of the block's ports in ``func`` for the slow, typical and fast corners, each written in a session with that corner alone and without a driving cell on the clock port
   * - netlist
     - the routed gate-level netlist, with scan chains
   * - SPEF
     - parasitics extracted from the routed block, for the slow, typical and fast corners (capacitance scaled by 1.12, 1.00 and 0.88, since the extraction rules have one corner)
   * - SDC
     - the constraints of ``func`` and ``shift``, resolved to stand alone. The port budgets count from one register's clock pin, the one nearest the mean arrival over the three corners, where sign-off takes a register at the mean arrival of each corner, so fast-corner hold at the ports reads up to 0.04 ns tighter with them

The pin-order files are delivered with the views.

Revision B
----------

Revision B is made by an ECO on the routed database of revision A, with the RTL, the SRAMs, the flops, the clock gates and the clock buffers unchanged. At the edges it changes only the following:

- ``rx_out_data`` and ``rx_out_valid`` move from the lower third of the east edge to the eastern third of the south edge, in the same order;
- the DSP link budgets become 4.4 ns for inputs and 4.2 ns for outputs.

The east edge then holds only the finger interface (50 pins), and the south edge holds 134 pins.

The outline, every other pin, the supply pins and the output delay of ``rx_out`` stay as in revision A. The clock arrival of every flop at the slow corner stays within 15 ps of revision A.
