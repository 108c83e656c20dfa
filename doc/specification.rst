Specification
=============

TRAMMEL-SRCH is the idle-mode quick-paging wake searcher of a cdma2000 handset modem. At every slot wake it stores a 2,048-chip snapshot of antenna 0 from the receive sample bus and searches up to 32 pilots in it, to measure how far the sleep clock has drifted before paging demodulation starts. The sleep controller receives a timing correction in 1/8 chip and a frequency bin, the paging demodulator up to four finger assignments, and the DSP a search report. The block also carries the sample bus from its west edge to its east edge through exactly two register stages.

The block is one flat module, ``trammel_srch``, in IHP SG13G2. It runs on one clock of 117.96 MHz (96 times the chip rate of 1.2288 Mcps, a period of 8.477 ns) and contains about 47,000 standard cells after synthesis (the requirements estimated 32,000, see Units) and 10 single-port SRAM macros. The behaviour at the ports is specified in Interface and every number that the block computes in Search arithmetic. This chapter describes how the block is built.

Normal operation
----------------

Idle
~~~~

Between wakes the DSP sends configuration packets on its link. They fill the offset list (the pilots, each with its PN-state index, window start and search flag), the PN-state table (short-PN register states at every 64-chip offset) and the registers. The correlator array, the combiner, the peak tracker and the drift estimator have their clocks stopped.

Wake and capture
~~~~~~~~~~~~~~~~

The sleep controller raises ``slp_wake_req``. After its synchronizer the block raises ``slp_wake_ack`` and captures the next 4,096 words of the sample bus from register stage 1. A word holds four chip x8 samples per antenna, so 4,096 words are 2,048 chips. The four antenna-0 samples of a word are summed and requantized to one 4-bit I and Q sample at chip x2, and four such samples are written as one 32-bit snapshot word. A snapshot therefore takes 1,024 writes, 256 to each of the four banks. At the nominal rate of one word every 48 cycles a capture lasts 196,608 cycles, but the block takes a word in any cycle.

The capture unit counts the cycles from the accepted wake to the first captured word (the wake count, 0 to 47 at the nominal rate). The drift estimator subtracts this count before it rounds the correction, so that the correction refers to the wake and not to the word grid of the bus.

Search
~~~~~~

The search starts on the cycle after the last snapshot write. The search sequencer takes the flagged entries of the offset list in list order, at most 32 of them. For each pilot it reads one PN-state entry, seeds the PN generator and runs four rounds of 16 lanes. Lane ``l`` of round ``r`` correlates position ``16r + l`` of the pilot's 64 half-chip positions over 1,024 chips at 8 chips a cycle, so a round takes 129 cycles, one fill line and 128 compute lines.

The snapshot words of a round are read once, 128 bits at a time from one address of all four banks, and shared by all lanes through a 256-bit sample window. All lanes use one PN sequence and differ only in the samples of the window that they take. A window starts on an 8-chip boundary, so each lane's slice of the window is fixed wiring. Every lane delivers a 64-chip segment sum (I and Q) every 8 cycles.

Combining
~~~~~~~~~

The frequency combiner rotates each segment sum for bins -1, 0 and +1, adds 8 segments coherently in each half of the 1,024 chips, squares, and adds the two halves. The correlator array hands over lanes ``k`` and ``k + 8`` together, and the running half sums circulate in a ring one segment long. Six squarers serve both lanes: the first lane of a pair is squared as its half ends, and the second one lap later, when its finished sums come round to the head of the ring while the next half starts from zero. From the squarers on, the combiner carries one position a cycle in position order. The first-half energies wait in a queue of one round's positions until the second half ends. The combiner writes one 16-bit energy per position and bin into the energy memory of that bin, a whole word of four positions at a time. It also streams the energies to the peak tracker, one position per cycle, and marks an energy as a candidate only where it is a local maximum over its position and bin neighbours. The last position of a round is held until the first position of the next round is known.

Peaks
~~~~~

The peak tracker keeps the four strongest candidates (energy, position, bin) of the current pilot in a sorted list. It inserts one candidate per cycle, and each insert completes in one cycle. At the end of a pilot the four entries are written to the peak list. Alternate searches use alternate halves of the peak list, so that a report can still read one search's half while the next search writes the other.

Drift
~~~~~

After the last pilot, the drift estimator takes the strongest path at or above ``THRESHOLD`` and reads its early and late energies (one half-chip either side, same bin, same pilot) from the energy memory. It interpolates the path's position, subtracts the wake count and rounds the correction to 1/8 chip. A path at position 0 or 63 is reported at the edge position without interpolation, and the result says so. The correction and bin are presented on the south pins with ``slp_corr_req``, and up to four finger assignments, or at most ``FINGER_LIMIT`` of them, are sent on ``fa_data``.

Report
~~~~~~

The search report is read from the peak list alone and sent to the DSP on ``dsp_out_data``. It does not wait on ``fa_ready``. Nothing between capture end and ``slp_corr_req`` waits on the DSP link, on ``fa_ready`` or on a table-write packet.

Changes from the design review
------------------------------

Four rules were added after the plan was reviewed (Design review, C1 to C4). Their exact outcomes are given in the chapters named below.

- A wake accepted during a search aborts the search on the same edge and starts the new capture at once (Interface, Wake during capture or search).
- An accepted wake cancels a result that the drift estimator is still computing, which then raises neither ``slp_corr_req`` nor ``fa_valid`` (Interface, Wake).
- A report that a later search overtakes keeps its full length, and the entries it could not read are sent as lost entries (Interface, Packets to the DSP).
- A candidate must lie strictly above its earlier position neighbour and the lower-numbered bins, and not below its later neighbour and the higher-numbered bins (Search arithmetic, Candidates).

Units
-----

The block has the units below. The planned counts are the estimates of the plan. The measured counts are the logic cells (without buffers and ties) of the first synthesis at full size with 16 lanes (run r01), and they replace the plan's figure as the block's size: about 45,000 logic cells, 40% above the 32,000 of the requirements. Most of the difference lies in the frequency combiner, whose running half sums and first-half energies take 3,072 register bits and whose 12 squarers and 8 multipliers make most of the rest, and in the correlator array at about 960 cells a lane. No cell was added or removed to move the count. Release 1.1 recovered area at the same function, with the correction 4 cycles later (run records r08 and r09): six squarers over two passes in place of twelve, one position a cycle from the squarers on, the first-half energies in a gated queue, and clock gates in place of the correlator array's hold multiplexers. Its counts are in the last column, by the same method.

.. list-table::
   :header-rows: 1
   :widths: 16 18 38 10 9 9

   * - unit
     - module
     - function
     - planned cells
     - first synthesis
     - release 1.1
   * - sample-bus pass-through
     - ``rx_pass``
     - two register stages from west to east, and the antenna-0 tap from stage 1
     - 400
     - 194
     - 194
   * - snapshot capture
     - ``snap_capture``
     - wake count, decimation to chip x2, 4-bit requantization, snapshot writes
     - 900
     - 586
     - 569
   * - search sequencer
     - ``search_ctrl``
     - pilot, round, half and segment order, memory addresses, phases of every unit
     - 1,500
     - 672
     - 664
   * - PN generator
     - ``pn_gen``
     - I and Q short-PN generators at 8 chips per cycle, seeded from the PN-state table
     - 700
     - 488
     - 486
   * - correlator array
     - ``corr_array``, ``corr_lane``
     - the 256-bit sample window and ``LANES`` lanes, each with 8 complex despreaders and an accumulator
     - 12,500
     - 15,408
     - 13,426
   * - frequency combiner
     - ``freq_comb``
     - rotation per bin, coherent half sums, energies, candidates
     - 7,000
     - 20,025
     - 13,658
   * - peak tracker
     - ``peak_track``
     - sorted four-entry list per pilot with one insert per cycle
     - 1,500
     - 1,142
     - 861
   * - drift estimator
     - ``drift_est``
     - strongest path, early and late interpolation with a divider, fingers
     - 1,800
     - 2,796
     - 2,863
   * - DSP link
     - ``dsp_link``
     - packet receive and send, configuration decode, report, registers
     - 2,500
     - 2,557
     - 2,554
   * - sleep interface
     - ``slp_if``
     - wake and result four-phase handshakes, result registers
     - 200
     - 113
     - 115
   * - wrappers
     - ``sram_sp``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - SRAMs, clock gates (``sg13g2_slgcp_1``), synchronizers
     - 300
     - 429
     - 434
   * - top-level glue
     - ``trammel_srch``
     - memory arbitration and wiring
     -
     - 305
     - 217
   * - total
     -
     -
     - 29,300
     - 44,715
     - 36,041

Memories
--------

All ten memories are single-port macros of the PDK, each behind an ``sram_sp`` wrapper.

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 22 20

   * - instance
     - macro (width x height, um)
     - use
     - contents
     - access
   * - ``u_snap0`` to ``u_snap3``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (416.64 x 118.78)
     - snapshot
     - bank ``b`` holds samples ``16a + 4b`` to ``16a + 4b + 3`` at address ``a``
     - one 32-bit write per four captured words. During a search all four banks are read together (128 bits)
   * - ``u_energy0`` to ``u_energy2``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34)
     - energies of bins -1, 0 and +1
     - four 16-bit energies a word
     - combiner writes, drift estimator reads
   * - ``u_pnstate``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (416.64 x 191.34)
     - PN-state table
     - I and Q generator states at every 64-chip offset
     - configuration writes, one read per pilot
   * - ``u_offsets``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist`` (784.48 x 64.36)
     - offset list
     - PN-state index, window start and flag of every pilot
     - configuration writes, one read per pilot
   * - ``u_peaks``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (416.64 x 118.78)
     - peak list
     - four paths per pilot, in two halves of 32 pilots used by alternate searches
     - peak tracker writes, drift estimator and report read

Every memory has one owner in each phase of operation. The peak list is the one memory with several users at once. There the peak tracker's writes come first, then the drift estimator's reads, then the report's. No transfer on the DSP link or the finger interface can hold a capture or a search.

The ``sram_sp`` wrapper follows these rules:

- the BIST port is tied off, and ``A_DLY`` is tied high;
- ``A_BM`` is all ones where no bit mask is used;
- ``A_MEN`` is held low while ``scan_en`` is high, so that scan shift never accesses a macro;
- ``A_DOUT`` is registered in a flop placed at the macro's pins, with no logic before it, and a read requested in cycle ``t`` is in that register in cycle ``t + 2``;
- ``A_REN`` is ``A_MEN`` without ``A_WEN``, so a write never reads. The macro's output changes only at an edge that reads, and holds through writes and idle cycles. From release 1.4 the read register is clocked only at the edge after such an edge (Power plan, P1).

Clock to output at the slow corner is 5.3 ns for the 256- and 64-word macros and 6.6 ns for the 512-word macros. The 512-word read leaves only 1.30 ns, less setup, for wire and skew (see `Timing budgets`_). The inputs need up to 1.03 ns of hold at the slow corner (``A_DIN`` of the 512x64 and 64x64 macros, 0.85 ns for ``A_ADDR``) and about 0.4 ns at the fast corner. A write-data register at ``u_energy0`` that launches 0.30 ns after its clock would have 0.30 - 1.03 - 0.05 = -0.78 ns of hold slack at the slow corner, and about 750 switching SRAM inputs would each need one or two delay cells.

The SRAM clock pins are therefore driven from their own branch of the clock tree, about 0.65 ns (slow corner) ahead of the registers. The same register then has 0.30 + 0.65 - 1.03 - 0.05 = -0.13 ns of hold slack, and the 512-word read path gains 0.65 ns. The address and write-data paths into a macro lose the same 0.65 ns, which leaves them 8.477 - 0.25 - 0.65 = 7.58 ns less the macro's setup. The SRAM branch can only be slowed, by buffers at its root, so the lead follows the depth of the register tree: 0.7 ns in release 1.0 and 0.6 ns in release 1.1, whose tree is about 0.1 ns shallower. The remaining hold is repaired at both corners, and room is left along every macro pin edge for delay cells.

Clocks, resets and test
-----------------------

The block has one clock domain, ``clk``. The sleep controller runs on an asynchronous 32.768 kHz clock, and its two inputs (``slp_wake_req``, ``slp_corr_ack``) enter only through ``sync_2ff`` two-flop synchronizers. The outputs to the sleep controller are registers, and the result registers are held stable while ``slp_corr_req`` is high.

``rst_n`` resets the whole block. It is asserted asynchronously and released through ``reset_sync``, a two-flop reset synchronizer. The port behaviour during and after reset is given in Interface, Reset. The memories keep their contents through reset.

The registers that drive the offset list and the PN-state table take a reset of their own, which ``reset_sync`` makes from ``rst_n`` through three flops without a clear, so it is asserted and released on clock edges, three edges after ``rst_n``. These are, in the DSP link, the table-write slot, its request and ``entry_load``, which the edge that takes an entry's last word sets, and the search's offset and PN-state read enables and the drift estimator's offset request and address. The DSP link's table and entry address, which the entry register loads on the edge after that take, have no reset: every header loads them before a table word reads them. Every input of the two memories therefore comes from registers that change only on a clock edge, and a table entry whose words have all been taken is written in the edges between ``rst_n`` falling and this reset, also when its last word was taken on the edge before ``rst_n`` fell, since the block's own reset has already cleared the search reads and the freeze that held it. ``make table-ports`` checks the first point on the RTL, and the second is tested through the ports (Verification).

Full scan uses the scan flops of the PDK. They are swapped in after the floorplan and stitched by location after the first global placement into 8 chains of about equal length, from ``scan_in[7:0]`` to ``scan_out[7:0]``. ``scan_en`` selects shift. ``test_mode`` bypasses the reset synchronizer, so that reset is controlled from ``rst_n`` during test, and opens the test enable of the three unit clock gates.

Three sets of units sit behind their own clock gates (``clock_gate`` around ``sg13g2_slgcp_1``): the snapshot capture, the correlator array with the frequency combiner, and the peak tracker with the drift estimator. Each enable is a flop output on the free-running clock. The array is stopped during the 196,608 capture cycles, and the capture unit outside a capture.

Five more gates stand for register enables: the sample window (on each line read), the lane sums (on each group), the segment chain (on a dump or a shift), the combiner's first-half queue (on each position that leaves the squarers) and its held positions (on each energy of the second half). Each gates the free-running clock with the array's enable and its own, so that it lies one gate from the root of the clock tree like the others. Their test enable is ``scan_en`` rather than ``test_mode``, so that in capture the enables still hold their registers and scan shift clocks them all.

Release 1.4 adds 29 gates of the same kind for register enables on the free clock (Power plan): the read register of each of the ten SRAM wrappers, ten banks of the DSP link, three of the PN generator, three of the search controller and three of the capture unit. Each takes the free-running clock directly, the capture unit's with the unit's enable in its own, and each has ``scan_en`` as its test enable.

.. list-table::
   :header-rows: 1
   :widths: 22 40 12 26

   * - unit
     - bank
     - bits
     - enable
   * - ``sram_sp`` (10)
     - read register
     - 17 to 64
     - read at the previous edge
   * - ``dsp_link``
     - table entry (``table_wr_*``)
     - 74
     - last word of an entry taken
   * - ``dsp_link``
     - low word of a table entry
     - 32
     - first word of an entry taken
   * - ``dsp_link``
     - send slot 0 to 3 (data and reply end), each
     - 33
     - slot allocated with a constant, or its peak-list read returns
   * - ``dsp_link``
     - output word ``dsp_out_data``
     - 32
     - a word waits in the slot at the pop pointer
   * - ``dsp_link``
     - register reply (address and value)
     - 40
     - new register read
   * - ``dsp_link``
     - waiting report fields
     - 18
     - report event (abort, result, cancel)
   * - ``dsp_link``
     - sending report fields
     - 18
     - report started
   * - ``pn_gen``
     - next pilot's generators
     - 30
     - table entry loaded, or a step
   * - ``pn_gen``
     - seed
     - 30
     - pilot switch
   * - ``pn_gen``
     - running generators
     - 30
     - round start, or a group step
   * - ``search_ctrl``
     - next pilot (index, window, slot, PN address)
     - 27
     - pilot captured from the offset list
   * - ``search_ctrl``
     - current pilot and line address
     - 32
     - pilot switch, round end, or a line issued
   * - ``search_ctrl``
     - search copies of the phase step and energy shift
     - 13
     - search start
   * - ``snap_capture``
     - sample byte and index
     - 20
     - bus word taken
   * - ``snap_capture``
     - pack register
     - 24
     - sample valid
   * - ``snap_capture``
     - snapshot word, bank and address
     - 42
     - fourth sample of a word

The block is timed in two modes, each with its own constraint set:

.. list-table::
   :header-rows: 1
   :widths: 14 18 20 48

   * - mode
     - period
     - case analysis
     - ports
   * - ``func``
     - 8.477 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
     - budgets of `Timing budgets`_
   * - ``shift``
     - 40 ns (25 MHz)
     - ``scan_en`` = 1, ``test_mode`` = 1
     - input and output delay 16 ns on every port

The setup uncertainty is 0.25 ns and the hold uncertainty 50 ps in both modes. Setup and hold are checked at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also at the fast corner.

Power plan
----------

Release 1.4 keeps the function, the clock, the outline, the pins and the sign-off limits of release 1.3, and spends its new base masks on workload power: at most 15.0 mW on each revision, 20% below release 1.3's 18.86 mW, with neither phase of the workload, capture or search, above release 1.3's figure for the same window. Power is only what the sign-off command's power check gives, on the locked workload, with the final netlist and extracted parasitics at the typical corner.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Analysis of release 1.3's revision A layout (run r13.1): the sign-off power check of the release configuration, the same check in analysis configurations with a time window of the workload run (``signoff/power/release13/``, for both revisions), and ``scripts/power_breakdown.py``, which splits ``power/instances.tsv`` by unit and by clock branch (the free clock, or the clock gate whose network reaches a register's clock pin) and each register's power by the share of its edges at which Q changes.

The workload runs 214,784 edges (1.821 ms). The capture takes the bench's edges 1,306 to 197,894, 91.5% of the run, and the search the edges from there to 214,622, at which ``slp_corr_req`` rises, 7.8%. The first windows below began the search at edge 200,895, where the bench's script moves on; after design review E4 the windows follow the block's events, capture 11,100 to 1,677,700 ns and search 1,677,700 to 1,819,600 ns, which give 13.962 and 83.196 mW on revision A and 13.959 and 83.194 mW on revision B (run r13.1). These are the figures that release 1.4 must not exceed.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - window
     - time
     - power
     - clock
     - registers
     - logic
     - SRAMs
   * - whole workload
     - 1,820,948 ns
     - 18.864 mW
     - 6.243
     - 11.234
     - 1.281
     - 0.106
   * - capture, 11,100 to 1,677,400 ns
     - 1,666,300 ns
     - 13.962 mW
     - 5.323
     - 8.442
     - 0.191
     - 0.006
   * - search, 1,703,100 to 1,819,400 ns (first windows)
     - 116,300 ns
     - 83.302 mW
     - 17.172
     - 39.903
     - 14.068
     - 12.159

The capture gives 68% of the workload's energy (23,265 of 34,351 nJ) and the search 28% (9,688 nJ). In the capture the correlator array, the combiner, the peak tracker and the drift estimator are stopped by their unit gates (0.016 mW together), and 12.93 mW of the 13.96 go to the free-running clock: 7.94 mW in its 1,610 registers and 4.99 mW in its tree and gates.

By clock branch, over the whole workload:

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 12 12 12

   * - branch
     - registers
     - edges a cycle
     - changing edges
     - registers (mW)
     - tree and gate (mW)
   * - free clock ``clk`` (and 10 SRAM clock pins)
     - 1,610
     - 1.000
     - 0.5%
     - 7.945
     - 4.987
   * - array gate
     - 2,461
     - 0.077
     - 37.3%
     - 1.626
     - 0.507
   * - capture gate
     - 120
     - 0.915
     - 0.4%
     - 0.455
     - 0.308
   * - peak gate
     - 587
     - 0.078
     - 0.1%
     - 0.233
     - 0.134
   * - window, lane sum and segment gates
     - 1,088
     - 0.077
     - 29 to 50%
     - 0.743
     - 0.228
   * - combiner's queue and held positions
     - 1,748
     - 0.010 to 0.019
     - 12 to 22%
     - 0.232
     - 0.079

Registers: 10.18 mW of their 11.23 are spent at edges at which they hold, 1.05 mW at edges at which they change. A register on the free clock costs about 5.07 uW while it holds (the 78 spare flops: 0.398 mW), and each sink of the free clock's tree about 3.05 uW of tree (4.99 mW over about 1,640 sinks).

The free clock's 1,610 registers by unit: DSP link 587 (2.96 mW), search controller 227 (1.12 mW), SRAM read registers 399 in the ten ``sram_sp`` wrappers (2.07 mW), sample bus 194 (0.78 mW), PN generator 90 (0.45 mW), spare flops 78 (0.40 mW), sleep interface 33 (0.17 mW) and the reset synchronizer 2. All but the sample bus change at under 1% of their edges.

Causes and fixes
~~~~~~~~~~~~~~~~

Each fix below is a change of the RTL. The saving is the analysis' prediction for the whole workload: a gated register saves its holding power and its share of the free tree at the edges that its gate stops, less the gate's own clock pin (about 1.9 uW) and any register that the enable needs. The measured savings, one run after another, are in the release note (Release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 5 30 43 12

   * - fix
     - cause
     - change
     - predicted
   * - P1
     - The read register of each SRAM wrapper (399 bits) loads the macro's output at every edge, though that output moves only at an edge that reads.
     - A clock gate for each wrapper's read register (10 gates, 17 to 64 bits), opened at the edge after a read (one new register a wrapper). The old register loaded at every edge, so an assertion in ``sram_sp`` checks in every bench run that an edge which the gate stops would have loaded the value that the register holds.
     - 3.0 mW
   * - P2
     - The DSP link's registers whose load enable comes from inside the block (346 of its 587 bits: the table entry and its low word, the four send slots, the output word, the reply, and the waiting and sending report fields) see every edge and load at under 1% of them.
     - One clock gate for each such bank, its enable the OR of every condition under which the RTL loads a bit of the bank (10 gates, 18 to 74 bits). The output word's gate opens while a word waits in the slots, and the ready input only selects its data.
     - 2.8 mW
   * - P3
     - The PN generator's three 30-bit banks and the search controller's next-pilot, current-pilot and search-copy banks (72 bits) have load enables and see every edge.
     - One clock gate for each bank (6 gates, 13 to 32 bits), enable as the RTL writes it.
     - 1.2 mW
   * - P4
     - The capture unit's sample, pack and snapshot-word registers (86 bits) see every edge of the capture gate, 91.5% of the run, and load once a bus word (every 48 edges).
     - One clock gate for each of the three banks (20, 24 and 42 bits), enabled by the capture gate's enable and the bank's own, on the free clock.
     - 0.5 mW

Predicted together: 7.5 mW, 18.86 to about 11.4 mW, most of it in the capture window.

Weighed and not taken:

- The sample bus stages (194 bits, 0.78 mW): Interface requires ``rx_out_data`` to repeat ``rx_in_data`` two edges later in every cycle, whatever ``rx_in_valid`` is, so a gate on the valid bit would change the port.
- The spare flops (78 bits, 0.40 mW, and their share of the tree): a gate for each group with its enable on a tie cell saves the flop's clock pin but not the gate's (5.07 against about 1.9 uW) nor the tree to the gates, about 0.25 mW in all, and needs a new spare plan, spare check and procedure. The plan keeps the spare flops on the free clock; it is the first fix to take if the measured power misses 15.0 mW.
- The search controller's line-token pipeline (about 90 bits) loads at every edge with no enable: a gate would hold it under another condition than the RTL's and need a proof. About 0.6 mW.
- The combiner's accumulators (1,536 bits on the array gate, changing at 41% of their edges in the search): at most 0.4 mW of the workload, on the paths that set the clock.
- Operand isolation in the correlator array and the combiner: their gates stop them in the capture (0.016 mW); in the search their logic works at every edge.
- SRAM enables: the ten macros take 0.11 mW in all; the enables are already the reads and writes.
- The clock tree: the gates take their banks' leaves off the free tree, which the tree builder then builds anew; no own trunk.
- The status counters and the packet idle timer: their enables are open at most edges or are not written as enables.
- The input word of the DSP link (32 bits), whose load enable contains ``dsp_in_valid``, and the configuration registers, their search copies and the result (95 bits), which have several write conditions and reset values that a register read shows. They stay on the free clock with their hold multiplexers (design review E1 and E2).

Rules for the new clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Each is a ``clock_gate`` (``sg13g2_slgcp_1``) on the free clock, one gate from the root of the tree like the eight gates before it; a bank inside a unit gate takes that unit's enable into its own.
- Its enable is the OR of every condition under which the RTL loads a bit of its bank, and a register whose own condition is narrower keeps its multiplexer. Where a bank's registers had another load condition (P1 alone), an assertion checks the two against each other in every bench run. The gated units are proved equal to release 1.3's (Verification).
- No enable comes from a port, so no port budget reaches a gate.
- Its test enable is ``scan_en``: shift clocks every register, and in capture the enables hold their registers as in functional operation.
- A bank has at least 13 bits but for the SRAM read registers' own read flag; the gate drives only its bank, so placement puts it among its registers, and the tree builder builds the bank's tree behind it.
- The enable paths into the gates are timed as a class of their own (``make paths``).

Gate activity in the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every one of the 37 clock gates passes the clock at a number of edges of the workload test that follows from the test's parameters and from the enable as the RTL writes it. A gate passes an edge when its enable or its test enable is high as the latch of ``sg13g2_slgcp_1`` closes at the rising edge. ``scan_en`` and ``test_mode`` stay low throughout the workload, so the enable alone decides. A gate held open by a fault changes power alone, and only the count of its edges shows it.

The 37 gates are the instances of ``clock_gate`` in the hierarchy of ``trammel_srch``:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - module
     - gates
     - instances
   * - ``trammel_srch``
     - 3
     - ``u_gate_capture``, ``u_gate_array``, ``u_gate_peak``
   * - ``snap_capture``
     - 3
     - ``u_gate_sample``, ``u_gate_pack``, ``u_gate_word``
   * - ``search_ctrl``
     - 3
     - ``u_gate_next``, ``u_gate_current``, ``u_gate_copy``
   * - ``pn_gen``
     - 3
     - ``u_gate_next``, ``u_gate_seed``, ``u_gate_run``
   * - ``corr_array``
     - 3
     - ``u_gate_window``, ``u_gate_acc``, ``u_gate_seg``
   * - ``freq_comb``
     - 2
     - ``u_gate_part``, ``u_gate_word``
   * - ``dsp_link``
     - 10
     - ``u_gate_low_word``, ``u_gate_entry``, ``u_gate_reply``, ``u_gate_wait``, ``u_gate_report``, ``u_gate_out_data``, and ``g_slot[0]`` to ``g_slot[3]`` of the slot loop, each with its ``u_gate_slot``
   * - ``sram_sp``
     - 1 in each of 10
     - ``u_gate_dout`` in ``u_snap0`` to ``u_snap3``, ``u_energy0`` to ``u_energy2``, ``u_offsets``, ``u_pnstate`` and ``u_peaks``

Each of these modules but ``sram_sp`` is instantiated once. The simulation finds the same 37 instances.

Workload
^^^^^^^^

The workload test loads the tables, reads the identity register, wakes the block once and runs one search to its result, its finger words and its report. The figures use these quantities of the test:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - symbol
     - quantity
     - value
   * - ``P``
     - pilots searched, the flagged entries of the offset list (all 64 entries are written, and 32 carry the flag)
     - 32
   * - ``R``
     - rounds per pilot at 16 lanes
     - 4
   * - ``N``
     - snapshot lines issued, ``P x R x 129``. A round issues one fill line and 128 compute lines (``LAST_LINE`` is 128 at 16 lanes), and the next pilot is always ready when a pilot ends, so the lines follow one another without a gap
     - 16,512
   * - ``f0``, ``w0``
     - offset-list index of the first flagged entry, and the low three bits of its window start (26)
     - 1, 2
   * - ``fL``
     - index of the last flagged entry
     - 58
   * - ``S``
     - sum over the 32 pilots of the low three bits of the window start (the window start is limited to 124 first)
     - 87
   * - ``F``
     - finger words of the result, with ``fa_ready`` high throughout
     - 4
   * -
     - bus words of the capture, one every 48 edges, the first 29 edges after the accepting edge
     - 4,096
   * -
     - table entries: 512 PN-state entries of one word, 64 offset entries of two words
     - 576
   * -
     - register reads (addresses 0x00, 0x12 twice, 0x11 and 0x10), each answered by a reply of two words
     - 5
   * -
     - search reports, each a header and 128 entries read from the peak list
     - 1
   * -
     - strongest path: bin +1 and off the edge positions (result register 0x00077BA5), so the drift estimator interpolates
     -

``f0``, ``w0``, ``fL`` and ``S`` are read from the offset-list packets of the test, the rest from its commands and expected results.

Figures
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 20 16 28 22 14

   * - gate
     - bank
     - enable
     - formula
     - edges
   * - ``u_gate_capture``
     - capture unit
     - wake accepted, or capturing, sample valid, snapshot write, capture end or search start
     - ``29 + 48 x 4,095 + 5``
     - 196,594
   * - ``u_gate_array``
     - correlator array, frequency combiner
     - search start or search busy, registered
     - ``N + f0 + w0 + 42``
     - 16,557
   * - ``u_gate_peak``
     - peak tracker, drift estimator
     - the array's enable, or the drift estimator's clock request
     - ``N + f0 + w0 + 42 + 4P + 2F + 37``
     - 16,730
   * - ``u_snap_capture.u_gate_sample``
     - sample byte and index
     - bus word taken
     - ``4,096``
     - 4,096
   * - ``u_snap_capture.u_gate_pack``
     - pack register
     - sample valid
     - ``4,096``
     - 4,096
   * - ``u_snap_capture.u_gate_word``
     - snapshot word, bank and address
     - fourth sample of a word
     - ``4,096 / 4``
     - 1,024
   * - ``u_search_ctrl.u_gate_next``
     - next pilot
     - flagged entry captured from the offset list
     - ``P``
     - 32
   * - ``u_search_ctrl.u_gate_current``
     - current pilot and line address
     - pilot switch, round end or line issued
     - ``N + 1``
     - 16,513
   * - ``u_search_ctrl.u_gate_copy``
     - search copies
     - search start
     - ``1``
     - 1
   * - ``u_pn_gen.u_gate_next``
     - next pilot's generators
     - PN-state entry loaded, or a step toward the window start
     - ``P + S``
     - 119
   * - ``u_pn_gen.u_gate_seed``
     - seed
     - pilot switch
     - ``P``
     - 32
   * - ``u_pn_gen.u_gate_run``
     - running generators
     - round start or group step, one of them for every line
     - ``N``
     - 16,512
   * - ``u_corr_array.u_gate_window``
     - sample window
     - line valid
     - ``N``
     - 16,512
   * - ``u_corr_array.u_gate_acc``
     - lane sums
     - compute line, two edges later
     - ``P x R x 128``
     - 16,384
   * - ``u_corr_array.u_gate_seg``
     - segment chain
     - dump, or a shift out
     - ``N``
     - 16,512
   * - ``u_freq_comb.u_gate_part``
     - first-half queue
     - position leaving the squarers, in both halves
     - ``P x 64 x 2``
     - 4,096
   * - ``u_freq_comb.u_gate_word``
     - held positions
     - energy of the second half
     - ``P x 64``
     - 2,048
   * - ``u_dsp_link.u_gate_low_word``
     - low word of a table entry
     - first word of an offset entry
     - ``64``
     - 64
   * - ``u_dsp_link.u_gate_entry``
     - table entry
     - last word of an entry
     - ``512 + 64``
     - 576
   * - ``u_dsp_link.u_gate_reply``
     - register reply
     - new register read
     - ``5``
     - 5
   * - ``u_dsp_link.u_gate_wait``
     - waiting report fields
     - abort, result or cancel
     - ``1``
     - 1
   * - ``u_dsp_link.u_gate_report``
     - sending report fields
     - report started
     - ``1``
     - 1
   * - ``u_dsp_link.g_slot[0]`` to ``[3]``
     - send slots
     - slot allocated with a constant, or its peak-list read returns
     - ``5 x 2 + 129 = 139`` words, dealt in turn from slot 0
     - 35, 35, 35, 34
   * - ``u_dsp_link.u_gate_out_data``
     - output word
     - a word waits in the slot at the pop pointer
     - ``139``
     - 139
   * - ``u_snap0`` to ``u_snap3``, ``u_gate_dout``
     - read register
     - read at the previous edge
     - ``N``
     - 16,512 each
   * - ``u_energy0``, ``u_energy1``, ``u_gate_dout``
     - read register
     - read at the previous edge
     - ``0``
     - 0 each
   * - ``u_energy2.u_gate_dout``
     - read register
     - read at the previous edge
     - ``2``
     - 2
   * - ``u_offsets.u_gate_dout``
     - read register
     - read at the previous edge
     - ``fL + 1 + 2P + F``
     - 127
   * - ``u_pnstate.u_gate_dout``
     - read register
     - read at the previous edge
     - ``P``
     - 32
   * - ``u_peaks.u_gate_dout``
     - read register
     - read at the previous edge
     - ``4P + 4P``
     - 256

Every figure is exact, and the check demands each one exactly. The run's length is not a figure. It depends on the testbench's pacing of the DSP link and is 214,786 edges. Every gate must see the same number of edges, and every figure must lie below it.

The event counts need no comment. The others follow from the register stages of the RTL:

- Capture gate. The gate passes the accepting edge and every edge up to the one at which the last bus word enters register stage 1, ``29 + 48 x 4,095`` edges later. Four more follow: the edge that takes the word, and one edge each for sample valid, the last snapshot write with capture end, and search start.
- Array gate. Its enable is a register loaded with search start or search busy, so it opens one edge after search start and closes one edge after busy falls. It passes ``8 + f0 + w0`` edges before the first line (the scan of the offset list to its first flagged entry, the PN-state read and ``w0`` generator steps), the ``N`` lines, and 34 edges after the last line. Of these, 32 take the last line through the window, the dump, the combiner's second squarer pass and the peak tracker to the pilot's last peak write, one counts the pilot in ``pilots_done``, and one ends the search.
- Peak gate. The drift estimator keeps its clock request from search done until its last finger word is taken. After search done it scans ``4P`` peak-list entries in ``4P + 3`` edges, spends 28 edges from PICK to the timing result (four energy steps, the set-up and load, the timing step and two divisions of ten edges), reads ``F`` offset entries in ``F + 4`` edges (one to register the first request, then one a read and two for the last read's data), spends one edge in FINISH and ``F + 1`` edges sending the finger words. These add ``4P + 2F + 37`` edges to the array gate's.
- Search controller's current pilot. At 16 lanes ``gap_cnt`` stays at zero, so the enable is high at every issued line. Only the first pilot switch falls on an edge without an active pilot. Every later switch falls on the last line of the previous pilot, because the next pilot is ready within about 80 edges of the switch before, against the 516 edges of a pilot.
- Segment chain. A dump opens the gate for itself and the eight edges of its shift out. Dumps follow every eight lines within a pilot, and the fill line and the first seven compute lines of a round cover the eight edges after the last dump of the round before, so the gate stays open for ``N`` edges in one stretch, from the first dump to eight edges after the last.
- Send slots and output word. Every word of a reply or a report takes the slot at the allocation pointer once, and the pointer steps from slot 0 after reset. With ``dsp_out_ready`` high throughout, each word waits at the pop pointer for exactly one edge.
- Offset list. A flagged entry is captured two edges after its read, when the reads of the two entries after it are already made, and the scan reads those two again for the next pilot. The scan thus reads entries 0 to ``fL + 2`` once and two entries a second time for each pilot, and the drift estimator adds ``F`` reads for the fingers.
- Energy memories. The drift estimator reads the early and late word of the strongest path's bin, here +1, so only ``u_energy2`` reads.

The enable of each SRAM read register's gate (``read_q``) has no reset, so the first edge of the run finds it unknown, and the four-state simulation passes an unknown clock edge there. The offset list's and the PN-state table's requests come from registers that the table reset clears on the fourth edge, so these two gates pass five unknown edges. The DSP link's entry gate (``u_gate_entry``) takes its enable from ``entry_load``, a register on the table reset that the first edge finds unknown and loads with a take, which reset holds low, so that gate passes one unknown edge. The check demands exactly five such edges at the two table gates, one at each of the other eight SRAM gates and at the entry gate, and none at the other 26.

``make gate-activity`` runs the workload in the simulator with a counting module bound to every ``clock_gate`` (``tests/gate_activity/``), and ``scripts/gate_activity.py`` compares each count with ``tests/gate_activity/expected.tsv``. The check fails on any gate off its figure, on a gate missing from the measurement or the table, and on a line it cannot read, and it cannot pass a run that crashed, ran out of time, was cut short or failed the testbench. ``make test-gate-activity`` holds every gate's enable high, then only ``u_corr_array.u_gate_acc`` (the surviving mutant of the lane sums' enable), and breaks the counts and the table, and each case must fail on the gates at fault.

A speed grade that adds pipeline stages by a define is measured with the same command on its RTL folder and defines (``GATE_ACTIVITY_RTL``, ``GATE_ACTIVITY_DEFINES``), and its figures must be derived again. Figures that count events (words, entries, pilots, lines, positions, reads and packets) stay as they are while each event still happens once. A stage moves the figures that measure a stretch of edges: the capture gate (a stage between the last bus word and search start), the array and peak gates (any stage from the offset-list and PN-state reads through the line pipeline, the combiner and the peak tracker to ``pilots_done``, and in the drift estimator's sequence), and the offset list's reads (a longer read latency drops more reads in flight at each capture). A stage that adds a line to every round moves every figure built on ``N`` as well: the current pilot, the running generators, the sample window, the segment chain and the four snapshot read registers. The counts do not depend on the clock period, because the testbench paces the workload in edges. The current-pilot gate, the segment chain and the output word hold their figures only while the next pilot is ready at a pilot's end, the dumps come every eight edges and each word leaves the slots one edge after it is written.

Floorplan
---------

The SRAMs block Metal1 to Metal4, so a signal can cross a macro only on Metal5 and only east-west. Every macro is therefore placed with its pin edge toward the logic that uses it. The macros are never rotated, because their supply pins run north-south on Metal4 and are joined by Metal5 stripes. They are placed in three rows:

.. list-table::
   :header-rows: 1
   :widths: 16 40 24 20

   * - row
     - macros, west to east
     - orientation
     - place
   * - north row
     - ``u_snap0`` to ``u_snap3``, 9.6 um apart, a gap of about 300 um for the DSP pins, ``u_pnstate``
     - R0, pins south
     - along the north edge
   * - south row
     - ``u_energy0``, ``u_energy1``
     - MX, pins north
     - along the south edge, from the core's west edge to about x = 1,590 um
   * - second tier
     - ``u_energy2``, a gap of 170 um, ``u_peaks``, a gap of 170 um, ``u_offsets``
     - ``u_energy2`` and ``u_peaks`` R0 (pins south), ``u_offsets`` MX (pins north)
     - 160 um above the south row

The rows are 2,412 um (north), 1,580 um (south) and 2,325 um (second tier) wide against a core width of 2,526 um in release 1.1. They leave three logic regions:

- The main band lies between the second tier and the north row and is about 1,142 - 554 = 587 um tall (the snapshot row's lower edge less the second tier's upper edge). It holds the capture unit at its west end, the snapshot read registers and the sample window under the snapshot banks, the lanes, the combiner above the gap next to ``u_energy2``, the sequencer and the PN generator in the east, and the DSP link under the north gap.
- The energy channel (160 um, between the south row and the second tier) holds the energy and peak-list interfaces and the peak tracker.
- The south-east region, east of the south row and below the second tier, holds the drift estimator, the sleep interface, the finger output and pass-through stage 2.

The gaps in the second tier carry the combiner's writes and the report traffic between the regions.

No two macros abut. The kit's SRAMs carry Metal1 up to their boundary, and abutted snapshot banks broke rule M1.b at 303 places along their shared edges (run r07), so every pair of facing macros stands at least 9.6 um (20 sites) apart. The sign-off DRC treats the macros as black boxes and does not see such faults, so the floorplan check holds the spacing.

The sample bus enters at the middle of the west edge into stage 1. It runs east along the bottom of the main band, above the pinless edges of ``u_energy2`` and ``u_peaks``, stays above the read registers of ``u_offsets`` (whose pins face north), and drops to stage 2 in the south-east corner, east of ``u_offsets``. The route is about 2.7 mm long and is made in one cycle on buffered Metal3 and Metal5. It never crosses the snapshot fanout, which runs from the north row down into the lanes.

The ports are placed as follows:

- west edge, middle: ``rx_in_data``, ``rx_in_valid``;
- east edge: ``rx_out_data`` and ``rx_out_valid`` on the lower third (revision A only), and the finger interface;
- north edge, in the gap between ``u_snap3`` and ``u_pnstate``: the DSP link;
- south edge: the clock, reset, sleep-controller and test pins, at the west end of the eastern third, and in revision B ``rx_out_data`` and ``rx_out_valid`` east of them.

The eastern third of the south edge is kept free of macros, and the other south pins sit at its west end, so that revision B can place ``rx_out_data`` and ``rx_out_valid`` there in the same order, beside the frozen stage 2 registers. The pin order of every edge is a committed file.

The block grid has Metal1 rails, Metal5 stripes over the SRAMs only (crossing their Metal4 supply pins) and TopMetal1 stripes, which are the block's supply pins. Signals are routed on Metal1 to Metal5. Nothing is drawn on TopMetal2, which belongs to the top. Static IR drop is at most 3% per rail.

Spare cells
~~~~~~~~~~~

From release 1.2 the base layers carry spare cells, so that a functional fix found after tapeout can be made in the metal layers alone. The fixes this block is likely to need are a control or register bit in any unit: a missing qualifier on an enable, a counter or comparison bit, a field bit of a report or of the DSP link. Such a fix takes one to four flops and ten to forty gates, and it may fall anywhere from the DSP link under the north gap to the finger output in the south-east. The spares are therefore spread evenly over the whole core, in small identical groups, rather than gathered for one planned fix.

Each group holds one flop and ten logic gates of eight kinds, with three tie cells:

.. list-table::
   :header-rows: 1
   :widths: 14 26 10 16 34

   * - kind
     - cell
     - count
     - area (um2)
     - connection
   * - flop
     - ``sg13g2_sdfrbp_1``
     - 1
     - 68.95
     - D tied low, CLK on ``clk`` ahead of every clock gate, RESET_B on the block's reset, SCD and SCE in a scan chain, Q to the next flop's SCD, Q_N open
   * - inverter
     - ``sg13g2_inv_1``
     - 2
     - 10.89
     - inputs tied low, output open
   * - buffer
     - ``sg13g2_buf_2``
     - 1
     - 9.07
     - as above
   * - NAND2
     - ``sg13g2_nand2_1``
     - 2
     - 14.52
     - as above
   * - NOR2
     - ``sg13g2_nor2_1``
     - 1
     - 7.26
     - as above
   * - 2-input multiplexer
     - ``sg13g2_mux2_1``
     - 1
     - 18.14
     - as above
   * - XOR2
     - ``sg13g2_xor2_1``
     - 1
     - 14.52
     - as above
   * - AND-OR-invert
     - ``sg13g2_a21oi_1``
     - 1
     - 9.07
     - as above
   * - OR-AND-invert
     - ``sg13g2_o21ai_1``
     - 1
     - 9.07
     - as above
   * - tie
     - ``sg13g2_tielo``
     - 3
     - 21.77
     - each drives at most eight spare inputs (the library's fanout limit)
   * - group
     -
     - 14
     - 183.25
     -

The flop has both outputs, so a fix can take either polarity, and a flop that must reset to 1 is made from Q_N with an inverted D. The flop is a scan flop with a reset on the free clock, so a flop that a fix uses is already clocked, reset and scan-tested, and the fix touches no clock or reset wiring.

The groups stand on a lattice of 13 columns by 7 rows over the core, at a pitch of 194.3 um by 179.0 um, so that every point of the core is within about 132 um of a lattice point. A group is centred on the nearest free place to its lattice point: two stacked rows, clear of every placement blockage and at least 20 um from every macro, so that the SRAM read flops keep their places at the pins. A lattice point whose nearest free place is more than 10 um away (it lies on a macro) is moved there only if no group already stands within 80 um, and dropped otherwise. On the release outline this gives 78 groups, which the plan file fixes (the flow stops if the lattice gives another count): 78 flops, 780 logic gates and 234 tie cells, 14,294 um2 in all, or 1.65% of the routed standard-cell area of release 1.2 (868,415 um2, run r11). A second flop in every group would take the spares to 2.3% of the standard-cell area, above the 2% that the spares may take, so the flops come one a group, and a fix that needs more takes them from the neighbouring groups. Every cell of the logic then has a spare of every kind within 150 um (at most 137.9 um, run r11). A fix finds one flop and ten gates within that distance, and within 300 um of a cell stand 2 to 10 groups, 8 for the median cell (run r11, every 20th cell counted), which give a fix of a few flops and a few tens of gates its spares at one lattice pitch or so.

The groups are named after their lattice point (``spare_c05_r02``), and each cell after its group, kind and index (``spare_c05_r02_nand2_1``, ``spare_c05_r02_flop_0``). The tie nets are ``<group>_lo_0`` to ``_lo_2``. The spare check of the project lists every spare with its place, and every spare flop with its scan chain and position, for the change that uses them.

The spares are created after the first global placement, before the scan chains are stitched and before the clock tree is built, so the tree, the reset net and the chains include the spare flops. Their places are held fixed through legalization, repair and routing. The logic spares, their tie cells and tie nets are marked ``dont_touch``, so that repair and buffer removal leave them as placed. The spare flops are left free of ``dont_touch``, because the clock tree builder cannot connect a cell that carries it.

A later metal-only change picks, for each gate of its patch, a nearby spare of the kind or of a kind that can stand for it (a NOR2 is an AND-OR-invert gate with its AND inputs joined, a NAND2 an OR-AND-invert gate with its OR inputs joined, an inverter any inverting gate with its inputs joined), disconnects the inputs it needs from the group's tie net and connects them to the patch's nets, and gives the output a new net. A spare flop is used by moving its D from the tie net to the patch and loading Q or Q_N. Its clock, reset and scan connections stay as they are, and so does its Q connection to the next flop's SCD. Inputs that a patch leaves unused stay on the tie net. The change is then routed as an ECO on the routed database (incremental global route of the touched nets, and a detailed route with every other net held), and no cell, fill included, is added, moved or resized.

Release 1.3 is the first such change: ``FINGER_LIMIT`` (Interface, Registers) in 50 spare gates, one spare buffer and 4 spare flops of 8 groups, on both revisions (run record r12; Integration, Release 1.3).

Timing budgets
--------------

All budgets are for ``func`` at the slow corner. The period is 8.477 ns and the setup uncertainty 0.25 ns, and the SRAM clock to output is derated by the 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - path
     - budget
     - plan
   * - 512-word SRAM read to its register
     - 8.477 - 0.25 - 6.6 x 1.05 = 1.30 ns, less setup
     - register at the macro pins, SRAM clock 0.65 ns early
   * - 256- and 64-word SRAM read to its register
     - 8.477 - 0.25 - 5.3 x 1.05 = 2.66 ns, less setup
     - register at the macro pins, SRAM clock 0.65 ns early
   * - register to SRAM input, hold
     - 1.03 ns at slow and about 0.4 ns at fast, plus 0.05 ns
     - SRAM clock branch early, then delay cells
   * - ``rx_in`` to stage 1, stage 2 to ``rx_out``, finger ports
     - 8.477 - 3.8 - 0.25 = 4.43 ns
     - stage 2 under 0.5 mm from its pins in revision A and under 1.0 mm in revision B
   * - stage 1 to stage 2
     - 8.477 - 0.25 = 8.23 ns over about 2.7 mm
     - buffered Metal3 and Metal5
   * - DSP input and output, revision A
     - 8.477 - 3.4 - 0.25 = 4.83 ns
     - one register or ready multiplexer at the pins
   * - DSP input, revision B
     - 8.477 - 4.4 - 0.25 = 3.83 ns
     - as revision A
   * - DSP output, revision B
     - 8.477 - 4.2 - 0.25 = 4.03 ns
     - as revision A
   * - peak tracker insert
     - one cycle, 8.23 ns
     - four comparators in parallel, then a select

Every data input goes straight to a flop and every output comes straight from a flop. Every valid/ready interface has a skid buffer, so that a ready output is a flop and a ready input drives only the multiplexer of its output stage. Every port path is then far inside the budgets of revision B from revision A on.

Placed timing at the slow corner, with scan flops, clock gates, OCV and uncertainty, must be within about 5% of the period (0.42 ns) before routing starts. Longer paths are fixed in the RTL.

Sleep-controller inputs
~~~~~~~~~~~~~~~~~~~~~~~

``slp_wake_req`` and ``slp_corr_ack`` come from the sleep controller's 32.768 kHz clock, and ``rst_n`` is asserted asynchronously. None of them has a timing relation to ``clk``, so they have no port budget. Each goes through its port buffer to the first flop of a synchronizer, ``sync_2ff`` for the two handshake inputs and ``reset_sync`` for the release of ``rst_n``. A change can arrive at any point of the cycle, and a first flop that samples it inside its setup and hold window is resolved by the second flop, so hold is not checked on these paths, in ``func`` or, for the two handshake inputs, in ``shift``, where the scan flops take their scan input and a tester holds the two requests.

The interface asks one thing of these paths. The block sees a change of a handshake input two or three edges after it occurs (Interface, Sleep-controller handshakes), so a change just before an edge must reach the first flop before the edge that follows:

.. code-block:: text

   d + t_su + u <= T

where ``d`` is the delay from the pin to the first flop, ``t_su`` the flop's setup time (0.33 ns for ``sg13g2_sdfrbpq_2`` at the slow corner) and ``u`` the setup uncertainty of 0.25 ns. That is 7.90 ns at 117.96 MHz and 5.78 ns at 157.29 MHz. No other rule limits ``d``: each handshake is a single bit with four phases, so no skew between inputs matters, and the sleep controller reads the result outputs only after its own synchronizer has passed ``slp_corr_req``. One edge of synchronizer uncertainty is 1/96 chip at 117.96 MHz and 1/128 chip at 157.29 MHz, and 3 ns on the pin is 0.03 of the correction's 1/8-chip step.

The constraints bound ``d`` tighter, to 3.0 ns from the clock edge at the port (``set_max_delay 3.0 -ignore_clock_latency`` with an input delay of 0 against ``clk`` itself), which leaves the path 3.0 - 0.33 = 2.67 ns with the flop's setup. The bound is a choice, not a figure that the interface derives: it keeps each first flop beside its pin, with the port buffer as the only cell between them, so that the net that a synchronizer samples stays short. It is the same at both grades, because the sleep controller and its handshakes are, and it lies well inside the interface's limit at both.

Up to release 1.4 the input delay of these inputs counted from the registers' mean clock arrival, so the 3.0 ns held the tree's insertion too (about 2.0 ns at the slow corner) and left the path about 0.6 ns. The shift constraints also timed the two requests' hold against that arrival, which gave each a hold delay cell of about 0.32 ns at the fast corner, and release 1.4's worst setup path (+0.035 ns) was ``slp_corr_ack`` through that cell. The 157.29 MHz grade's deeper tree (about 2.35 ns) left 0.2 ns, and run r14.3 missed the bound by 0.026 ns. The delay cells were asked for by the hold repair in ``shift`` at the fast corner: hold at the D pins of the two synchronizers' first flops (-0.073 and -0.071 ns before repair) and removal at the reset synchronizer's clear (-0.055 ns). None of these checks stands for a real case. While shifting every scan flop takes its scan input, and the kit's Liberty puts no condition on its D checks, so the timer checks the unused D pins anyway. In test mode ``rst_n`` clears every flop directly, so the tester holds it high for the whole shift. From release 1.5 the bound counts from the port in every configuration, ``shift`` leaves the two requests' hold unchecked, as ``func`` does, and holds ``rst_n`` high by case analysis. In ``func`` the 3.0 ns maximum delay bounds ``rst_n`` with the two requests in place of a recovery check, and its hold check, with removal, is left out as theirs is.

Sizes and margins
-----------------

Core area
~~~~~~~~~

The ten macros cover 5 x 49,489 + 3 x 150,102 + 79,720 + 50,489 = 827,958 um2, taken as 828,000 um2. The cells are planned at about 725,000 um2 after scan, clock tree, hold repair and timing repair. At 53% utilization the core area is

.. code-block:: text

   A = (828,000 + 725,000) / 0.53 = 2,930,189 um2

The outline is a 2:1 rectangle with the long side east-west and the core inset 10 um on every side. For a die height ``H`` the core is ``(2H - 20) x (H - 20)``, so

.. code-block:: text

   (2H - 20)(H - 20) = A   gives   H = 15 + sqrt(25 + A / 2) = 1,225.4 um

Rounded up, the plan's die was 2,452 x 1,226 um with a core of 2,432 x 1,206 um, and the outline was to be fixed from the measured cell area at RTL freeze.

The first placement (run r02) measured 966,699 um2 of cells before the clock tree and hold repair, 33% above the plan's 725,000 um2, because the netlist is larger than planned (see Units). The routed layout of the first full pass (run r03) measured 1,001,519 um2 after scan, tree, hold and timing repair, and the same formula then gives

.. code-block:: text

   A = (827,959 + 1,001,519) / 0.53 = 3,451,845 um2
   H = 15 + sqrt(25 + A / 2) = 1,328.8 um

The die was therefore 2,658 x 1,329 um, fixed at RTL freeze, and release 1.0 was built on it. The rows of its core hold 3,439,694 um2, of which cells and macros fill 53.2% in the rebuilt layout (run r04) and 53.25% in the release layout with spaced SRAMs (run r06).

Release 1.1 needs less area. Its cells measured 847,550 um2 routed on release 1.0's outline (run r09.0), and the same derivation gives

.. code-block:: text

   A = (827,959 + 847,550) / 0.53 = 3,161,338 um2
   H = 15 + sqrt(25 + A / 2) = 1,272.3 um

so the die of release 1.1 is 2,546 x 1,273 um (3,241,058 um2), with a core of 2,526 x 1,253 um. The eastern third of the south edge starts at x = 1,697 um, and the south-edge pins other than ``rx_out`` lie from x = 1,720 um on. The locked die-area goal of the sign-off limits names this outline: 3,209,000 to 3,273,000 um2, within 1% of it (release 1.0's limits named 3,496,000 to 3,567,000 um2). Rows utilization is 52.91% (run r10).

Drift deadline
~~~~~~~~~~~~~~

The correction must reach the south pins within 22,000 cycles of capture end, because the paging indicators follow. Capture end and the count are defined in Interface, Search timing. At 16 lanes a search of 32 pilots takes

.. code-block:: text

   32 pilots x 4 rounds x 129 cycles + about 220 cycles = 16,730 cycles

where the 220 cycles cover the four edges from capture end to the search start, the end of the last round and the drift result. This leaves 5,270 cycles (24%) of margin. The testbench counts every completed search from capture end to the rising edge of ``slp_corr_req``, and each run prints ``FIGURE drift_cycles N`` once, with its largest count.

Lane count
~~~~~~~~~~

``LANES`` is a parameter of ``trammel_srch``, and the RTL accepts 14 to 20. Round ``r`` of a pilot starts at position ``LANES x r``, the sample window shifts by that start modulo 16 samples, and lanes past position 63 are masked. A pilot thus takes 64 / ``LANES`` rounds, rounded up, and the results at the ports are the same for every value.

With 14 or 15 lanes a pilot takes five rounds, and a search about 32 x 5 x 129 + 220 = 20,860 cycles, which is 95% of the deadline. With 16 to 20 lanes it takes four rounds. Only 16 lanes fill four rounds on 8-chip boundaries with no window shift, and each lane beyond 16 adds about 750 cells that buy no search time. ``LANES`` therefore stays 16, which is the value at which the deadline is measured. A first synthesis count away from 32,000 cells corrects the planned size and not the lane count. The other values are built and run once by a short testbench run outside sign-off.

Sign-off level
--------------

The block is flat and is signed off as one level. Revision A signs off from make. The 3% IR-drop limit applies to the block's own grid, measured from its TopMetal1 supply pins.

The specification's sign-off limits set ``cells = 64000``, whereas the TRAMMEL-SRCH implementation requirements ask for about 32,000 standard cells, and this difference is an open item.

RTL freeze
----------

The RTL was frozen as of commit a52032a for release 1.0, and the whole sign-off run on the layout built from it (run r04) found nothing that called for an RTL change. The die outline was fixed from that layout's cell area at the same point. A later change to the RTL needs its reason from a report, a review finding or a failing test.

Release 1.1 changed the RTL for area. Each change takes its reason from the area record of release 1.0 (run record r08), keeps every port's values and their order, and passes the unchanged testbench. The units whose cycle behaviour did not change are proved equal to those of release 1.0 (peak tracker, correlator lane), and the combiner's shared squarers are held to their schedule by an assertion. The outline was derived again from the new routed cell area, as at RTL freeze.

Release 1.3 adds one register, ``FINGER_LIMIT`` (Interface, Registers), which caps the number of finger assignment words that a search sends at one to three. The DSP link holds the register and copies it at search start, as it copies ``THRESHOLD``, and the drift estimator sends no more finger words than the copy allows. With ``FINGER_LIMIT`` at its reset value of 0 the ports behave as in release 1.2. Revision A and revision B both carry the change.

Revision B
----------

Revision B serves the second stepping, in which the finger demodulators move below the block and the DSP route grows longer. Revision A ships on the first stepping, and both revisions are delivered. Revision B changes two things at the edges:

- the DSP link input delay becomes 4.4 ns and the output delay 4.2 ns;
- ``rx_out_data`` and ``rx_out_valid`` move, in the same order, to the eastern third of the south edge, with the output delay of 3.8 ns unchanged.

Revision B is an ECO script on the routed database of revision A, proved equivalent to the unchanged RTL. The RTL, the SRAMs, the flops, the clock gates and the clock buffers are frozen, and at most 1,500 standard-cell instances may be added, resized or moved. The ECO's own scripts count the instances touched, check that no clock-network cell is changed and no clock net is routed again, and check that the clock arrival of every flop at the slow corner is within 15 ps of revision A. Revision B has its own sign-off configuration with the same limits, its DSP budgets and a table of frozen objects.

Revision A is closed against the DSP budgets of revision B as well. Stage 2 is placed in the south-east corner and the eastern third of the south edge is kept free, so that the moved pins can be reached from the frozen stage 2 registers within the budget.

Pin places
~~~~~~~~~~

Both revisions use the same layers and pitches: Metal3 at 2.1 um (five tracks) on the west and east edges and Metal2 at 2.4 um on the north and south edges. Places are pin centres in um from the lower left corner of the die of release 1.1 (2,546 x 1,273 um). Revision B's orders for the two edges that change are committed beside those of revision A, under ``flow/pins/revb/``.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and layer
     - Revision A
     - Revision B
   * - ``rx_in_data[0:95]``, ``rx_in_valid``
     - west, Metal3
     - y 535.50 to 737.10
     - unchanged
   * - ``dsp_in_data``, ``dsp_in_valid``, ``dsp_in_ready``, ``dsp_out_ready``, ``dsp_out_valid``, ``dsp_out_data``
     - north, Metal2
     - x 1,775.04 to 1,935.84
     - unchanged
   * - ``scan_in`` to ``scan_out`` (37 pins)
     - south, Metal2
     - x 1,719.84 to 1,806.24
     - unchanged
   * - ``rx_out_data[0:95]``, ``rx_out_valid``
     - east, Metal3 in A, south, Metal2 in B
     - y 144.90 to 346.50
     - x 1,808.64 to 2,039.04
   * - ``fa_ready``, ``fa_valid``, ``fa_data[0:47]``
     - east, Metal3
     - y 39.90 to 142.80
     - unchanged

The order runs west to east on the south and north edges and south to north on the west and east edges, so the sample bus keeps its order around the south-east corner. Revision B's ``rx_out`` pins lie above x 1,697 um, the start of the eastern third.

The ECO
~~~~~~~

``make layout-revb`` runs the ECO in three stages on a copy of revision A's final database, each saving its own database under ``build/revb``:

- Edit. The sample-bus pins are moved to the places of revision B's order. A pin that keeps its edge must already stand exactly where the order puts it, or the stage stops. Each moved pin's port buffer follows it into the first row above the pin, the fill cells under the moved buffers are removed, and the moved cells are legalised with every other cell locked. The nets of the moved pins and cells lose their wires and are routed again globally, in an incremental session opened before the first edit.
- Route. The clock nets take the wire type FIXED, which the router never moves, and the touched nets are routed in detail. The router's antenna repair adds metal bridges and diodes. The decap cells that it puts beside its diodes are replaced by fill cells, because the kit's decap cells break rule M1.b. Fill takes the gaps under the prefix ``ECO_FILL_``, so that no name of revision A's fill is reused. The stage ends with extraction and the timing reports.
- Final. The netlist and DEF are written as for revision A, and the GDS is merged from the DEF.

Nothing is repaired unless revision B's budgets break it. The DSP ports already meet the budgets of revision B in revision A's layout, and the moved pins are driven by their port buffers, so the ECO adds no logic.

Instances touched are counted by class between revision A's final DEF and revision B's. Every standard cell that is added, removed, resized or moved counts, antenna diodes included. Fill cells (``sg13g2_fill_*``) are not counted against the 1,500. They carry no signal and are taken out only where a moved or new cell needs room, and the gaps are filled again. The run record reports the fill cells removed and added on a line of their own. The sign-off command's own figures of the frozen check count the cells of the netlist and leave fill and diodes out.

The 157.29 MHz grade
--------------------

The next chip clocks the modem at 128 times the chip rate, 157.2864 MHz (6.357 ns), and places the block in revision A's slot. The 157.29 MHz grade is revision A at that clock: the same function, outline, pins, SRAM places and spare plan, so that a top can take either grade. Its RTL is the block's RTL elaborated with the define ``TRAMMEL_FAST_GRADE``, which adds one register (`Clock rate`_); without the define the RTL synthesizes to release 1.4's netlist byte for byte. It has its own locked limits (6.357 ns with 0.25 ns of setup and 0.05 ns of hold uncertainty, port budgets of 2.85 ns for the sample bus and the finger interface and 2.55 ns for the DSP link, the same drift deadline of 22,000 cycles) and its own sign-off configuration, ``signoff/trammel_srch_fast.toml``, whose bench runs at 6.357 ns. Its constraints are ``constraints/func_fast.sdc``, which sets the period and budgets and reads ``constraints/func.sdc``, and its flow settings are ``flow/grade_fast.tcl``, which the flow reads after ``flow/settings.tcl``. ``make layout-fast`` builds it in ``build/fast``.

Analysis
~~~~~~~~

Release 1.4's RTL, floorplan and flow settings were placed and given their clock tree at 6.357 ns (``make analysis-fast``, run r14.1). ``scripts/measure/path_depth.py`` groups the worst path to every endpoint by class and by unit, with its logic depth (cells other than buffers and inverters) and the share of its delay that lies in wires.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 10 10 26

   * - class, units
     - endpoints failing
     - worst slack (ns)
     - depth
     - wire share
     - worst path
   * - SRAM read, 512-word macros
     - 222
     - -0.528
     - 1
     - 0%
     - ``u_energy2`` to its read register
   * - register to register, correlator array to combiner
     - 25
     - -0.408
     - 26
     - 1%
     - lane 8's segment output to a rotation register
   * - register to register, correlator array
     - 23
     - -0.335
     - 17
     - 1%
     - sample window to lane 13's sum
   * - register to register, PN generator to correlator array
     - 46
     - -0.332
     - 19
     - 1%
     - running generator to lane 7's sum
   * - register to register, combiner
     - 30
     - -0.328
     - 26
     - 1%
     - rotation sine to a rotation register
   * - SRAM write
     - 0
     - +0.694
     - 2
     - 7%
     - the search controller's line valid to ``u_snap0``'s enable
   * - SRAM read, 256- and 64-word macros
     - 0
     - +0.771
     - 1
     - 0%
     - ``u_peaks`` to its read register

Everything else met at the tree. The 512-word reads fail by about their excess of access time over the period, and they bound the rest: the repair judges a target that no sizing reaches as out of reach and takes fewer steps on every path. No failing path has more than 3% of its delay in wires, so the failures are logic depth and the SRAMs' access, and nothing is to be gained from moving macros or logic.

SRAM clocking
~~~~~~~~~~~~~

The SRAM read budget at the slow corner is the period plus the macro's clock lead, less the uncertainty, the derated clock to output at the read register's load (Memories) and the register's setup:

.. code-block:: text

   512-word read:  6.357 + lead - 0.25 - 6.6 x 1.05 - 0.33 = lead - 1.15 ns
   256-word read:  6.357 + lead - 0.25 - 5.3 x 1.05 - 0.33 = lead + 0.21 ns

so a 512-word macro needs a lead of at least 1.15 ns and the others need none, while every address and write-data path loses whatever lead its macro has. Run r14.1 measured -0.528 ns at 0.622 ns of lead and +0.77 to +0.90 ns on the other macros, as these give. The 5% derate on the clock paths that the branch and the register tree do not share takes a few hundredths more. Four schemes were judged against the reads and writes at both corners:

- One longer lead for all ten macros. At 1.3 ns the writes into the snapshot banks (+0.69 ns at 0.65 ns of lead in run r14.1) keep about 0.05 ns.
- Two branches (chosen): the 512-word macros (``u_energy0`` to ``u_energy2`` and ``u_pnstate``) lead by 1.30 ns on a branch of their own, which leaves their reads about 0.15 ns, and the other six keep release 1.4's 0.65 ns. The energy and PN-state writes come from the combiner, the drift estimator's addresses and the DSP link, and had +0.71 ns or more in run r14.1, so they keep about 0.06 ns more than the snapshot writes would in the first scheme. Hold into the early macros improves by the same 0.65 ns (0.30 + 1.30 - 1.03 - 0.05 = +0.52 ns at the slow corner), and the read registers' hold at the fast corner keeps the macro's clock to output less a lead of about 0.57 ns.
- Two-cycle reads of the 512-word macros, with a multicycle path from the macro to its read register. The register would load at the second edge after a read, and no read may follow at the edge between. That needs a proof or an assertion and one cycle more in the drift estimator's energy reads and in the PN seed read. It is not needed while the lead meets.
- Other macros: each 512 x 64 energy memory as two 256 x 64 macros and the PN-state table as two 256 x 32. The reads then meet at today's lead, but five macros more change the floorplan, the rows and the SRAM places. Rejected.

The branch of the early macros starts at their centroid like the first. A branch can only be slowed by buffers at its root, and its natural lead is 0.6 to 0.9 ns, so the flow holds the register tree back instead: it puts ``sg13g2_buf_16`` buffers in front of the tree's first level until the early branch leads by 1.30 ns (six in run r14.3, about 0.55 ns at the slow corner), and then slows the first branch to 0.65 ns with delay buffers at its root (``flow/cts.tcl``). The register tree's insertion grows from about 2.0 to 2.35 ns at the slow corner. Port budgets count from the registers' mean arrival, so the deeper tree costs them nothing. Before the tree is built, ``constraints/func_fast.sdc`` gives each macro's clock pin its branch's lead as a negative latency, so that placement and its repair see the reads as they will be after the tree; it does so only inside the flow, which names ``sram_early_masters``, and never in sign-off.

Pipeline
~~~~~~~~

With both leads in place the same RTL met at the tree: the repair, no longer held back by the reads, took the register-to-register paths from -0.41 ns to +0.13 ns by sizing and restructuring (run r14.2), and the routed layout of run r14.3 met setup everywhere but at the sleep-controller ports. The routed register paths then moved by up to 0.25 ns against the global route's estimate from one layout to the next (runs r14.3 and r14.4), so the repairs after the tree keep 0.25 ns in hand at this grade, and the routed layout is repaired in place below 0.05 ns (``flow/route_repair.tcl``, run r14.5). No unit gets a pipeline stage, so the grade adds no cycle to a search, the drift deadline keeps the margin derived in `Drift deadline`_, and the bench's cycle counts are those of revision A at 117.96 MHz. The peak tracker's insertion stays within one cycle, and the pass-through keeps exactly two register stages.

Should a later RTL change lengthen a path beyond what the repair reaches, the first stages to add are, in this order: a register between the rotation's products and their sums in the combiner (one cycle more per segment pair, 64 in a search), and one between the despreaders and the accumulator of each lane (one cycle more per round, 128 in a search).

Clock rate
~~~~~~~~~~

The wake count is in cycles, and the drift estimator subtracts it from the path's time before it rounds the correction (Search arithmetic, Drift result). Release 1.4 takes a cycle as 1/96 chip. At 128 cycles a chip a word comes every 64 cycles and the count runs to 63, so a count of 63 would be taken as 5.25 units of the correction where the snapshot moved 3.94, and two wakes with the same drift could be reported 1 or 2 units apart (design review G1). The grade therefore has the register ``CLOCK_RATE`` (Interface, Registers), which names 96 or 128 cycles a chip, and the drift estimator converts in 1/384 chip, where one cycle is 4 or 3 units. The register resets to 96 cycles a chip, at which the grade computes exactly as release 1.4, so the locked testbench, which drives a word every 48 cycles at any clock, runs the grade unchanged. The DSP writes 1 before the first wake of a modem at 128 times the chip rate. The estimator sums the position, count and rate terms into a register of its own while it picks the path, so that the divider's first step takes one subtraction as before.

Floorplan and pins
~~~~~~~~~~~~~~~~~~

The outline (2,546 x 1,273 um), the pin places of revision A, the SRAM places and orientations, the rows, the power grid and the 78 spare groups are revision A's. The paths are logic-bound (wire shares of 3% or less), so nothing in the floorplan was changed.

Sleep-controller ports
~~~~~~~~~~~~~~~~~~~~~~

The sleep inputs are bounded to 3.0 ns from their port to their first flop at this grade too, derived in `Sleep-controller inputs`_. With the bound counted from the port, the deeper tree costs these paths nothing.

Power
~~~~~

The power target of the grade is release 1.4's 12.557 mW scaled by 128/96, plus 10%: 18.4 mW on the locked workload, with the capture and search windows reported. The locked bench drives the sample bus by cycles, one word every 48 cycles, so at 157.29 MHz the workload runs a third faster than at 117.96 MHz (1.365 ms for 214,784 edges, against 1.821 ms) and the capture takes 196,608 cycles as before. A modem at 128 times the chip rate delivers a word every 64 cycles, so a real capture lasts 262,144 cycles, a third longer than the bench's, with the same number of words. Energy per word and per cycle are the bench's, so the real capture draws less average power than the bench's capture window: its free-running clock and registers keep their power per cycle, while the capture unit's and the sample bus's switching spread over a third more cycles. The figure of the locked workload is therefore an upper bound for the capture.

In energy the bound goes the other way (design review G15). The bench's capture window of the grade draws 10.406 mW for 1.2499 ms, 13.0 uJ (run r14.6). A real capture has the same words and a third more cycles, so it takes at least those 13.0 uJ and at most 10.406 mW over its 1.6665 ms, 17.3 uJ, the figure if every cycle cost what a bench cycle costs. In release 1.4 the free-running clock's tree, gates and registers took about 7.1 mW of the 7.56 mW capture window (run record r13), and their energy grows with the cycles, so a real capture lies near the upper figure.

The 117.96 MHz configurations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both 117.96 MHz configurations keep their RTL (the define is not set), settings and sign-off configurations. ``constraints/func.sdc`` takes the period and the budgets only where a grade has not set them, the second SRAM branch and the register-tree buffers are made only where a grade names ``sram_early_masters``, the grade's pre-tree latencies live in its own constraint file, and the routed layout is repaired in place only on a miss. The sleep-controller constraints changed for every configuration (`Sleep-controller inputs`_), so their layouts change too, and they are re-closed to every bar of release 1.4 at the release commit, beside the grade.
