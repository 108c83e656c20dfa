Verification
============

The RTL of TRAMMEL-SRCH is checked at its ports in simulation. A reference model of Search arithmetic comes first and computes every result bit for bit. A case generator turns the model's results into command scripts with the expected port traffic, and a self-checking top-level testbench, written from the Specification and Interface chapters, drives ``trammel_srch`` from those scripts and checks its outputs in every cycle. The testbench never reads a signal inside the block, so the snapshot, the energy memories and the peak list are checked only through the correction, the finger words and the reports that they produce.

The sign-off command builds the testbench named in the design description (``design.json``, top ``trammel_srch_tb``) in Verilator with the default parameters, and runs its ten runs (nine before release 1.4, which added ``finger_limit``):

.. code-block:: text

   signoff run signoff/trammel_srch.toml --only lock,design,bench

In the sign-off run at commit 36372de this passes, with all nine runs reporting ``BENCH PASS``. The same run also confirms that the testbench overrides no parameter of the design, reaches nowhere inside it, calls nothing outside SystemVerilog and writes no file.

Reference model and cases
-------------------------

``model/trammel_model.py`` follows Search arithmetic bit for bit. It also holds the bus, packet, register and report formats of Interface, and a signal generator that places paths (PN index, delay, amplitude, phase and frequency) with noise into the two antennas of the sample bus.

``model/gen_cases.py`` writes the cases into ``tests/cases``. Each run has a command script (``NAME.txt``) and a sample store (``NAME.hex``, 24-bit sample pairs read with ``$readmemh``). Both files start with a line that names the generator. Every run has its own fixed seed, so the generator writes the same files each time, and the cases are committed with it. The generator also asserts the properties a run depends on, for example that the two paths of the R3 case land at positions 20 and 41 and that the tie case has exactly one candidate.

The commands of a script are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - command
     - action
   * - ``samples``, ``limit``
     - load the sample store, and set the run's cycle limit (the watchdog)
   * - ``rx``
     - traffic on the sample bus outside captures: one word every 48 cycles, every cycle, random gaps, or random gaps with random data while ``rx_in_valid`` is low
   * - ``wake``
     - raise ``slp_wake_req`` and stream a capture from the store, with the first word the given wake count of edges after the acknowledge edge, in one of three request styles (normal, dropped before the acknowledge, dropped at the acknowledge)
   * - ``wake_late``
     - a wake whose accepting edge lies a given number of edges before or after the result edge of the previous search
   * - ``glitch``, ``sleep_reset``, ``corr_ack``
     - a request pulse that no edge samples, a reset of the sleep controller, and the acknowledge behaviour (never, after a delay, or raised and left high)
   * - ``dsp``, ``dsp_wait``
     - queue a packet with a pause before each word, and wait until every queued word is taken
   * - ``fa_ready``, ``out_ready``
     - ready held low, held high, high two cycles in three, or high one cycle in four
   * - ``reset``, ``test_mode``
     - ``rst_n`` low for a number of cycles, and the level of ``test_mode``
   * - ``expect_corr``, ``expect_fa``, ``expect_report``, ``expect_reply``
     - queue an expected correction, finger words, report (with a check mode) or register reply
   * - ``idle``, ``wait_capture``, ``wait_corr``, ``wait_idle``, ``end``
     - pacing of the script

Testbench
---------

The testbench is ``trammel_srch_bench`` (all drivers, a model of the sleep controller, and every check). ``trammel_srch_tb`` instantiates it with ``trammel_srch`` as ``dut``. The testbench samples every port half a cycle after each edge and drives the synchronous inputs at 0.6 of the cycle. ``slp_wake_req``, ``slp_corr_ack`` and ``rst_n`` change at a random point between 0.62 and 0.92 of the cycle, away from the edge, so that the two-flop synchronizers have one correct outcome and the testbench can predict it to the cycle. The stimulus after a wake is placed relative to the observed edge of ``slp_wake_ack``, so the wake count of every capture is exactly the one the model used. A wake count of 0 is made by holding the first word on the bus until the acknowledge.

The following are checked in every run and every cycle:

- ``rx_out_data`` and ``rx_out_valid`` equal ``rx_in_data`` and ``rx_in_valid`` two edges earlier, from the third edge after reset release;
- ``slp_wake_ack`` matches a two-flop synchronizer model exactly;
- ``slp_corr_req`` rises only when a result is expected and the synchronized acknowledge is low, and falls exactly on the synchronized acknowledge or an accepted wake;
- ``slp_corr_timing``, ``slp_corr_bin`` and ``slp_corr_found`` do not change while ``slp_corr_req`` is high, and an accepted wake clears them;
- ``dsp_out_data`` and ``fa_data`` stay unchanged, with their valid high, until the word is taken;
- the six outputs named in Interface, Reset are low in reset and until the second edge after release;
- every packet header and register-write data word is taken within 16 cycles of being offered, except behind a register read that waits for an earlier reply;
- no word after a register read header is taken while an earlier reply is unsent, and no table word is taken while its packet is held;
- every register reply, report entry, finger word and correction equals the model's, and a wake finds no expected result still unraised;
- every counted result meets the drift deadline.

The random data on ``dsp_in_data`` while ``dsp_in_valid`` is low also shows in every run that the block ignores the link when no word is offered. A run stops after 20 errors by default and ends with ``FIGURE drift_cycles N`` and ``BENCH PASS`` or ``BENCH FAIL``. The plusargs ``+cases=DIR``, ``+verbose`` (every transfer is printed) and ``+max_errors=N`` are for debugging.

``scripts/run_bench.sh`` builds the same testbench in Verilator with the PDK's SRAM and standard-cell models and runs all ten runs, or those named on its command line. It prints one line per run and ends with the numbers passed and failed.

A copy of the ``paths`` case with one correction, one finger word and one report entry altered failed with exactly those three errors, and the mutants below show the checks failing on faulty RTL.

Runs
----

The drift counts are the largest of each run in the sign-off run at commit 36372de.

.. list-table::
   :header-rows: 1
   :widths: 14 62 8 16

   * - run
     - content
     - wakes
     - largest drift count
   * - ``workload``
     - One search of 32 flagged pilots with one to three paths each and noise, bus at one word every 48 cycles, wake count 29. Correction, four fingers, report, ``STATE`` in capture (1) and search (2), ``RESULT`` and ``STATUS``.
     - 1
     - 16,724
   * - ``phase``
     - One pilot with two paths at a fixed delay from the wake, wake counts 0 to 47 (words every cycle after the first), and a count of 300 that ``RESULT`` holds at 255. The model's correction is 6 or 7 at every count.
     - 49
     - 603
   * - ``paths``
     - Two paths 6 dB apart (ranks 0 and 1 at positions 20 and 41), a path between two positions, exact ties over two positions and two bins, peaks at positions 0 and 63 next to another pilot's strong edge, ``THRESHOLD`` at the third and at the strongest energy and one above it, noise only, and a snapshot case with saturated and rounding-edge samples, windows in every bank and a window start of 127.
     - 9
     - 2,158
   * - ``resets``
     - ``rst_n`` in capture, in search, in a report with fingers waiting, with a result presented and not acknowledged, and inside a 512-word PN-state packet that is sent again afterwards. Each reset is followed at once by a register read or a wake. Idle outputs, search number back to 1, registers at their reset values.
     - 10
     - 2,169
   * - ``handshake``
     - A sleep-controller reset in every state of the handshake table in Interface, and a request glitch. A wake during a 32-pilot search (aborted report, pilots completed, and the new capture's result). A wake 6 edges before the result. A wake that drops fingers not yet presented. Wakes on every edge from 36 before to 4 after the result edge of an identical search.
     - 89
     - 16,728
   * - ``backpressure``
     - ``fa_ready`` low across two searches. ``dsp_out_ready`` low across three searches (first report overtaken with lost entries, second replaced, ``lost_reports`` 2). A report cut after about 30 entries. A 512-word PN-state packet at one word per 100 cycles open at capture end (``tables_open``).
     - 9
     - 16,721
   * - ``pilots``
     - An empty offset list, all 64 entries flagged (the first 32 searched), window starts 125 to 127, PN-state entries that wrap past 511, energies saturated at 65535 (``ENERGY_SHIFT`` 3, ``PHASE_STEP`` 0x13), register writes during a capture and during a search, PN-state words of any content including zero, and table packets arriving during capture and search.
     - 10
     - 16,723
   * - ``dsp``
     - Reset values of every register and unused address, write masks, writes to read-only and unused addresses, 14 malformed headers and a surplus data word, pauses of exactly ``PKT_TIMEOUT`` (20) and one cycle more, a truncated register write, table packets cut inside an entry, a second read waiting for the first reply, a ``STATUS`` write, counters stopping at 255, and two reports and a reply released at one cycle in four.
     - 3
     - 2,167
   * - ``rxbus``
     - Random gaps and random data while ``rx_in_valid`` is low, captures with gaps and with a word every cycle, and a last search with ``test_mode`` at 1, so every clock gate is open (switched only while ``rst_n`` is high).
     - 4
     - 2,169

Drift deadline
--------------

The testbench measures the deadline as Interface, Search timing defines it. Capture end is the edge that samples the 4,096th captured word, and the count ends at the edge at which ``slp_corr_req`` is first seen high. Every counted result is checked against 22,000 cycles, and the run prints its largest count. The one result that waits for an acknowledge left high by the sleep controller (``handshake``) is not counted, because the deadline assumes that acknowledge has fallen.

In the sign-off run at commit 36372de the ``workload`` run, a 32-pilot search at the nominal bus rate, gives 16,724 cycles. The largest count of any run is 16,728 cycles, in ``handshake``. This leaves 5,272 cycles of the 22,000. Specification, Sizes and margins plans 16,840 cycles for a 32-pilot search.

Review cases
------------

The findings of Design review are covered as follows. R5, R8 and R9 concern the layout and will be covered by flow runs that have not yet been made.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - id
     - run
     - case
   * - R1
     - ``backpressure``
     - ``fa_ready`` and ``dsp_out_ready`` held low across searches, and a slow PN-state packet open at capture end, each result within 22,000 cycles
   * - R2
     - ``scripts/run_lanes.sh``
     - ``rxbus`` and ``paths`` at 14 and 20 lanes (see `Lane counts`_). The first synthesis cell count is not yet recorded
   * - R3
     - ``paths``
     - two paths 6 dB apart at ranks 0 and 1, and a path between two positions
   * - R4
     - ``phase``
     - every wake count from 0 to 47 with one expected correction each
   * - R6
     - ``handshake``
     - sleep-controller reset in every handshake state
   * - R7
     - ``paths``
     - peaks at positions 0 and 63 beside another pilot's strong edge, with the edge flag
   * - R10
     - ``paths``
     - snapshot case, checked through the search results
   * - C1
     - ``handshake``
     - wake during a 32-pilot search, with the aborted report, the pilots completed, the new wake count and the new search's deadline
   * - C2
     - ``handshake``
     - wakes during result computation, on the result edge and after it, with no ``slp_corr_req`` or finger word for a discarded result
   * - C3
     - ``backpressure``
     - overtaken and replaced reports, full report length, lost entries and the next header
   * - C4
     - ``paths``
     - equal energies over two positions and over two bins, one candidate

Lane counts
-----------

``scripts/run_lanes.sh`` builds ``trammel_srch_lanes_tb``, which sets ``LANES`` from the define of the same name, at 14 and at 20 lanes, and runs ``rxbus`` and ``paths`` on each against the same expected results. It is not part of sign-off, and ``trammel_srch_lanes_tb.sv`` stays out of the bench file list of the design description, because it overrides a parameter. All four runs pass with results identical to 16 lanes.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``LANES``
     - largest drift count, ``rxbus``
     - result
   * - 14
     - 2,701
     - pass
   * - 16 (sign-off)
     - 2,169
     - pass
   * - 20
     - 2,705
     - pass

At 20 lanes these searches take as long as at 14, whereas Specification, Lane count gives four rounds a pilot at 20 lanes and five at 14. The specification fixes only the results for these values, so this is not a failure, but the deadline is measured at 16 lanes only.

Findings
--------

The peak list came out empty in a four-state simulation of the whole block, while Verilator gave valid entries. The peak tracker ranked entries on the whole key {valid, energy, inverted position}, and the energy and position fields of an empty entry are not reset. In four-state simulation their x made every rank x, so no entry was ever stored. ``peak_track`` now tests the valid bits ahead of the keys. Silicon behaviour is unchanged, and the four-state simulation then gives the same entries as Verilator. The testbench runs in Verilator, which is two-state, and cannot show a fault of this kind.

Four of the nine runs failed at first, because the block took the header of a register read while the reply of the previous read was still unsent. The block registers every input word before it decodes it, so it cannot refuse a header it has not yet seen. Interface, Table writes and searches now lets that header be taken and holds ``dsp_in_ready`` low after it until the earlier reply has been sent, and the testbench checks this rule.

Mutants
-------

The sign-off command draws single mutants of the RTL and runs the testbench against each (``--only mutants``). A mutant counts as caught when some run fails on it. Mutants proved equivalent to the design are not counted.

.. list-table::
   :header-rows: 1
   :widths: 24 20 28 28

   * - draw
     - proved equivalent
     - caught
     - limit
   * - all modules
     - 2 (1 set aside)
     - 28 of 30 (93.3%)
     - at least 85%
   * - control logic
     - 1
     - 19 of 20 (95%)
     - at least 70%

Both figures are from the release runs of release 1.1 (run r10, commit c2b2b3a; the same in both revisions and in every sign-off run of r10). The draw follows the RTL, so its numbers differ from release 1.0's, whose run at commit 36372de caught 28 of 30 and 19 of 20. In run r09.3, on the same RTL and the same draw, the sign-off command proved mutant 22 equivalent and the figure was 29 of 30 (96.7%). In the runs of r10 its proof of that mutant did not end within the command's own limit, so mutant 22 counted as a survivor. The mutated netlists and models that the command wrote were the same, byte for byte, in r09.3 and r10; the problem that its solver logged differed from the first frames on. The project's own proof of the reason (below) passes.

Three mutants survive. They change internal state that never reaches a port, and the testbench, which sees only ports, cannot catch them. Each keeps the reason that it had in release 1.0 under its old number, given in brackets. All three reasons are proved by ``make prove-survivors`` (``scripts/prove_survivor.sh``): a k-induction proof with the solver (base case and induction step) on the unit's own RTL file, with reset low in the first cycle and high after it and every other input free but where a proof names an assumption, which a further proof on the top level then shows (mutant 101, from release 1.5). ``make test-prove-survivors`` shows each proof failing on a changed copy of its unit that breaks the property (two for the capture unit, one for the peak tracker, two for the DSP link and two for the top level's grant) and passing on the unchanged units, and the script failing when the solver or the source is missing or the proof name is unknown (14 cases). Both targets run in ``make ci``.

.. list-table::
   :header-rows: 1
   :widths: 8 27 65

   * - number
     - mutant
     - reason it survives
   * - 9 (7)
     - test enable (``SCE``) of the capture clock gate stuck at 1
     - The capture clock then runs on every edge. On an edge that the real gate blocks, ``wake_accept`` and the clock hold were low in the cycle before, so the capture unit loads nothing and its wake count holds. No register of ``snap_capture`` can change on such an edge. Proved (``formal/capture_gate_hold.sv``): with ``rtl/snap_capture.sv`` on the free clock, on every edge after a cycle in which neither ``wake_accept`` nor ``clock_hold`` was high, all 120 register bits of the unit keep their values. The gate's enable in the top level is ``wake_accept | capture_clock_hold``, the same two terms. The proof covers the unit, not the gate cell: that the kit's latch-based gate passes an edge only when its enable was high before that edge is the cell's own function and is taken as given. Until release 1.1 a k-induction proof of this kind had been run only on a copy of the unit outside the repository; it now stands in the project. From release 1.4 the capture unit has clock gates of its own. The proof gives them the unit's clock with the unit's enable high, models the gate cell as a latch on the clock's low phase (``formal/clock_gate_model.sv``), and runs on several clocks at depth 8.
   * - 22 (22)
     - the held value of ``rank_out`` in ``peak_track`` with bit 0 stuck at 0
     - ``rank_out`` counts the four writes of a pilot's peaks and is held only on an edge without ``cand_end``, ``flush`` or ``writing``. Proved (``formal/peak_rank_hold.sv``): in ``rtl/peak_track.sv``, ``rank_out`` is 0 whenever ``writing`` is low. Bit 0 of the held value is therefore 0 whenever it is selected, and the mutant changes nothing. The sign-off command proved the mutant itself equivalent in r09.3 but not in r10 (above).
   * - 101 (102)
     - load condition of the DSP input data register (``take``) stuck at 1
     - The register then loads on every edge and always holds the word that ``dsp_in_data`` carried at the edge before. Every reader of ``in_data`` in ``dsp_link`` (header decode, register write, the low word and table entry through ``consume``, the reply address through ``reply_new``) acts only while ``in_valid`` is high. Proved (``formal/dsp_take_hold.sv``): in ``rtl/dsp_link.sv`` a valid word is consumed in its first cycle, so ``in_valid`` is high only after an edge that took a word, and ``in_data`` then holds the word of the edge before. Wherever the register is read the mutant gives it the same value, and the mutant changes no output. The proof assumes that a table write request is granted in its own cycle; without that assumption a completed entry can meet a pending write and its word waits. The assumption is proved on the top level (``formal/table_write_grant.sv``): the grant yields only to the search's offset and PN-state reads and to the drift estimator's offset reads, and each of them falls in a cycle in which the link is frozen and requests no write. That proof keeps the RTL of the capture unit, search controller, drift estimator, DSP link, sleep interface and reset synchronizer with the clock gates modelled, and leaves the outputs of the other units and of the SRAMs free. Both proofs run on several clocks at depth 8 with ``scan_en`` low, as the testbench holds it, and pass with ``TRAMMEL_FAST_GRADE`` defined too (run by hand, not in the script).

The sign-off command set aside mutant 8 (read enable of the PN-state macro stuck at 1, release 1.0's survivor 9) by its rule for a RAM's idle pins. From release 1.7 it sets mutant 101 aside by the same rule and redraws it (DSP link and table writes across a reset, below); its proof stays in ``make prove-survivors``. Two more mutants of release 1.0, the energy step of the drift estimator (all modules) and the condition that keeps a result from loading on the edge of an accepted wake (control logic), survived until the ``handshake`` run gained its wakes around the result edge.

Coverage
--------

The sign-off command measures line and branch coverage of the RTL over the nine runs (``--only coverage``). In the sign-off runs of release 1.1 (runs r09.3 and r10, the same figures):

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - measure
     - covered
     - limit
   * - lines
     - 99.3% (1,169 of 1,177)
     - at least 90%
   * - branches
     - 98.6% (433 of 439)
     - at least 90%

Release 1.0 measured 98.9% of lines and 98.4% of branches (commit 36372de). Six branches are never taken:

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - module
     - branch
     - reason
   * - ``drift_est``
     - ``denominator_zero`` guard
     - a candidate always gives a positive denominator (Search arithmetic, Drift result)
   * - ``drift_est``
     - ``default`` arm of the state case
     - the state encoding is fully decoded
   * - ``dsp_link``
     - ``default`` arm of the receive state case
     - the state encoding is fully decoded
   * - ``dsp_link``
     - ``default`` arm of the send state case
     - the state encoding is fully decoded
   * - ``dsp_link``
     - stall of a completed table entry behind a pending write
     - unreachable, as given for mutant 101
   * - ``search_ctrl``
     - idle cycles between segments
     - ``GAP`` is 0 at 16 lanes, the only lane count at which coverage is measured

The 8 lines not reached are the bodies of these branches. None of these points is excluded in the sign-off configuration, so all of them count against the figures. Release 1.0's unreached branch for a lane pair with one lane is gone, because the combiner now carries one position at a time.

Netlists
--------

The sign-off command runs every bench run on the synthesized netlist and on the final routed netlist, from three random start states and from all ones (gatesim). All 18 items passed in the whole sign-off run r04. The same run compares the final netlist with the RTL (rtl), by proof for 27,803 of its 28,480 points and over 20,000 random cycles for the 677 points of the correlator lanes' sums.

Two checks of the project's own run on netlists. ``scripts/scan_shift_check.py`` traces the 8 scan chains from ``scan_in`` to ``scan_out``, checks that none ends on a synchronizer's first stage, and flushes a pattern through every chain in simulation with cell models generated from the kit's Liberty. On the final netlist of r04 the chains hold 1,093 and 1,094 flops and no bit differs. ``tests/scan/bad_input.sh`` shows it failing on a cut chain, two swapped scan inputs, a chain ending on a synchronizer and a flop with its clock tied low. The four-state reset check (``tests/reset_x/reset_x_tb.sv``) starts from all X, applies ``rst_n`` for 5 cycles and requires the seven control outputs to be known in each of the 500 idle cycles that follow. It passes on the RTL, the synthesized netlist and the final netlist, and ``tests/reset_x/bad_input.sh`` shows it failing on a flop without reset. Capture cycles in test mode and shift timing are not simulated.

In the sign-off runs of release 1.1 (runs r09.3 and r10, release runs included), gatesim passed its 18 items again, and rtl proved all 195 outputs and 7,114 of the 7,578 registers' next states, with 464 of 24,985 compare points (the correlator lanes' sums) resting on 20,000 random cycles. ``make equivalence`` proves the stitched netlist equal to the RTL with the equivalence tool (14 s), and ``make equivalence-final`` proves the routed netlist equal to the stitched one register by register (2 s). A proof of the routed netlist straight against the RTL, as release 1.0 had for revision B, did not end within 35 minutes in release 1.1 and was stopped. The scan chains hold 942 flops each, with no mismatch, and the reset check passes on the final netlist.

Mutants and coverage are measured at 16 lanes only.

Release 1.1
-----------

Release 1.1 changes the RTL of the correlator array, the frequency combiner and the peak tracker for area (run record r08), and no test. The testbench, the cases and the bench list are those of release 1.0, which the sign-off lock compares. The nine runs pass (largest drift count 16,732 cycles, 4 more than release 1.0), and so do the short runs at 14 and 20 lanes (``scripts/run_lanes.sh rxbus paths``).

Three checks cover what the changes share in time or leave unchanged:

- The combiner's six squarers take the first lane of a pair as its half ends and the second one lap of the running-sum ring later. An assertion in ``rtl/freq_comb.sv`` (outside synthesis) fails if both passes ever fall in one cycle. The sign-off bench runs in Verilator without assertions, so ``make bench-sim`` runs the nine runs in the simulator with the assertion checked, in four states (9 of 9 pass). ``make test-bench-sim`` starts the second pass six cycles after the first in a copy of the RTL and passes only when the assertion stops the run.
- The peak tracker now ranks one candidate a cycle. ``make equivalence-units`` proves it equal to release 1.0's peak tracker with the second candidate held invalid, and proves the correlator lane, whose enables became clock gates, equal to release 1.0's lane behind clock gates built from those enables. Both proofs keep the equivalence tool's control rule on. ``make test-equivalence-units`` shows the proof failing on a peak tracker whose comparison takes ties.
- The correlator array's new lane order and the combiner's one position a cycle change cycle behaviour inside the block, so they are covered by the bench alone, at the ports.

Release 1.2
-----------

Release 1.2 adds spare cells to the layout and changes no RTL, test, case or constraint, so the bench, mutants and coverage are those of release 1.1. The sign-off command's equivalence checks (rtl and equiv) and ``make equivalence`` pass with the spares in the netlist, because with ``scan_en`` held at 0 a spare flop loads only the next flop's scan input and a spare gate loads nothing. ``make equivalence-final`` pairs 7,622 stores of the routed netlist with those of the stitched netlist, 78 more than in release 1.1 (the spare flops).

The spares are checked by ``scripts/measure/spares.py`` (``make spares``, ``make spares-revb``, both in ``make signoff``) on the final DEF and netlist against the plan file ``flow/spare_plan.txt``:

- the groups and the cells of each, by kind and master, and the same spares in the DEF and the netlist;
- every spare logic input and every spare flop's D on a net driven by a tie cell alone, and every spare output without a load, in both views;
- every spare flop's clock traced through the tree to ``clk`` without a clock gate, its reset to the same source as the block's other reset flops, its SCE to ``scan_en``, and each on exactly one of the 8 scan chains, traced from ``scan_in`` to ``scan_out``;
- the distance from every standard cell of the logic (fill and decap aside) to the nearest spare flop and to the nearest spare of each logic kind, against 150 um;
- every spare placed FIXED, each group within 40 x 10 um, and with ``--placed`` every spare at the master, place and orientation that the spares stage gave it.

``tests/measure/spares_bad_input.sh`` (in ``make test-measure``) shows it failing on a floating input (in both views, and in the netlist alone), an output that drives a net, a missing group, a spare flop clocked behind a clock gate, a spare flop reset by a tie cell, a spare flop taken out of its chain, a spare moved by one site since it was placed and a distance limit of 50 um, and stopping with exit 2 on a missing DEF, a missing netlist and an unknown plan entry. It does not see the following: distances are straight lines between cell centres and ignore the detours around macros; any tie cell is accepted, not only the group's own, and the limit of eight loads a tie is left to the sign-off command's fanout check; a clock path of buffers and inverters from ``clk`` passes whatever its depth, and the spare flops' clock arrival is judged only by the sign-off command; the reset source is the one that most flops share; a chain with an odd number of inverters passes; and cells are recognised by the kit's master names.

Two tests of ``make test-measure`` failed when the whole set first ran on release 1.2 (run r11.6):

- ``tests/measure/clock_skew_bad_input.sh``, case ``no_gate``, had failed since release 1.1. Release 1.1 added a check that every clock gate of the layout is on a branch list, and the case, which renames ``u_gate_peak`` in the layout, now stops there instead of at the missing gate that it expected. ``make test-measure`` stopped at the first failing test, so the tests after it had not run either. The case now expects the branch-list error, a new case ``gate_removed`` takes the gate out of the layout and reaches the missing-gate error, and ``make test-measure`` runs every test and counts them. The test passes, 8 of 8 cases.
- ``tests/measure/sram_clock_offset_bad_input.sh``, case ``good``, failed on release 1.2. The case measures the clock-tree DEF with placement estimates and expects the SRAMs at least 0.5 ns ahead of the registers. The script read 0.482 ns there (0.450 to 0.533 by SRAM), while the flow's own check after the tree read 0.571 ns on the same database. The two estimates priced the clock wires differently. The flow sets its routing layers, and the router then prices the clock trunks by the layers that it will route them on (Metal4 and Metal5 carry 97% of the trunk length in the final DEF). The script set no routing layers and timed the DEF in OpenROAD, which prices every clock wire at the platform's ``set_wire_rc -clock`` value whatever the layers. Since release 1.2 the SRAM branch starts at the centroid of the SRAM clock pins, 1.36 mm along x and y from the tree's root buffer, so that value delayed the SRAMs more than the registers. The script read a mean arrival of 1.534 ns at the SRAMs and 2.015 ns at the registers, where the router reads 1.186 and 1.758 ns. The script now sets the flow's routing layers and takes placement estimates in the router, while extraction and SPEF files are still timed in OpenROAD. On the clock-tree DEF it reads 0.572 ns (0.566 to 0.578), and the test passes, 4 of 4 cases (run r12). The remaining 0.001 ns lies in the flow's register mean, which counts the 10 SRAM clock pins as registers, because in the router the sign-off command's clock procedures do not take the SRAMs for macros. With those pins in the mean, the script's arrival table gives the flow's 0.5714 ns. The final layout still reads 0.618 ns with extraction (``make measure``, in ``make signoff``), and its arrival table is the same as before the change (run r12). The ``timeout`` case of ``tests/measure/clock_skew_bad_input.sh`` now stops its run after 0.3 s, because the router times the clock-tree DEF in under 2 s.

Release 1.3
-----------

Release 1.3 adds ``FINGER_LIMIT`` by a metal-only change on both revisions (run record r12). The model gains the register and its copy at search start, and with the register at 0 it regenerates every earlier case byte for byte. The new case ``finger_limit`` (four pilots, five paths at or above the default threshold and one below it, 15 wakes, about 96,000 edges) covers:

- the reset value, read-back, and the unused bits (0xFFFFFFFF written reads 3, 0xFFFFFFFC reads 0);
- limits 0, 1, 2 and 3 with five qualifying paths (4, 1, 2 and 3 words), a limit of 3 with two qualifying paths, and a limit of 2 on a search with none;
- a write during a search, between two ``STATE`` reads that both return 2, which acts only from the next search, and a write during a capture;
- finger words under ``fa_ready`` high one cycle in four, and held low across the next wake with a limit of 1;
- ``rst_n`` in a report with a finger waiting and in a search, each followed at once by a read or a write of ``FINGER_LIMIT``.

It fails on the release 1.2 RTL (a reply of 0 where 3 is expected, then a finger word without the last-word flag) and passes on the patched RTL in Verilator and in the simulator. The change's sign-off configurations run the ten runs (the nine of release 1.2 and ``finger_limit``) on the patched RTL from ``eco/finger_limit/design.json``; release 1.2's configurations keep their nine. CI runs the ten in the sign-off command (``make ci-change``).

The sign-off command draws 30 mutants from the whole design, and none of its draw fell on the new lines. ``tests/finger_limit_mutants.sh`` (``make test-change-mutants``, in CI) runs nine mutants of those lines in the new case: ignoring the limit, a limit of 0 that sends none, the comparison turned round, the copy never taken, a read that returns the copy, the wrong data bits or address written, and a reset value of 1 are each caught. The ninth compares the limit with ``<=`` where the RTL has ``<`` and survives, as it must: where the limit equals the number of entries both choose the same count. Coverage on the patched RTL counts every new line and branch as reached, and the points it misses are those of release 1.2.

The changed layouts are proved as follows:

- sign-off's equiv against the release's synthesized netlist with the patched netlist's changed cones spliced in (``derive_patch.py splice``: every net that it takes from the release's netlist is proved equal to the patched one), and sign-off's rtl against the patched RTL;
- ``[frozen]`` in each change configuration: base layers (the same cells in the same places, fill included), ports, pins, pin order, clock tree and outline against the revision's release 1.2 DEF;
- ``scripts/base_layer_xor.py`` (``make base-xor-a``, ``make base-xor-b``): the XOR of every front-end layer of the release 1.2 and 1.3 GDS is empty, and every placed cell that draws one is the same. ``tests/measure/base_layer_xor_bad_input.sh`` shows it failing on one Activ box added at the top or inside a cell, a moved cell, a cell stacked on another, and stopping on a missing or unreadable file;
- ``scripts/measure/spares.py --uses`` (``make spares-change-a``, ``make spares-change-b``): the used spares by kind and group against the change's list, which the edit stage writes, and every unused spare held to the plan as before. ``tests/measure/spares_bad_input.sh`` shows it failing on a used spare that the list does not name, a listed spare that is not used or does not exist, an unparsed list and a used flop moved off the reset;
- the scan shift check on the changed netlists (chains of 951 and 952 flops, the used spare flops in their places) and the four-state reset check.

The patch derivation proves every equality that it takes from simulation, and the edit checks that every net it adds has one driver. A comparison of a changed netlist with the spliced one on 65,536 random values (``derive_patch.py difference`` with ``--same`` for the spare flops) found a fault of the edit once (a new register whose second port was left open), which sign-off's equiv check then also showed; it is a debugging aid, not a check of the flow.

Release 1.4
-----------

Release 1.4 folds ``FINGER_LIMIT`` into the RTL and puts 29 register banks behind clock gates (Specification, Power plan). The testbench and all 20 files of ``tests/cases`` are those of release 1.3, and the ``finger_limit`` case is now one of the ten runs of ``design.json``. The ten runs pass in Verilator and in the simulator with the RTL's assertions (``make bench-sim``), and every run gives the drift count of release 1.3 (workload 16,728, phase 607, paths 2,162, resets 2,173, handshake 16,732, backpressure 16,725, pilots 16,727, dsp 2,171, rxbus 2,173, finger_limit 2,173 cycles).

What the gates may change is checked as follows:

- ``make equivalence-units`` proves the PN generator, the search controller, the DSP link and the capture unit of release 1.4 equal to release 1.3's (its commit with the metal-only change's patch applied), each in seconds with the control rule on. Each unit stands in a wrapper with release 1.3's ports, ``scan_en`` tied low, and the capture unit's gates take the unit's clock with the unit's enable high. ``make test-equivalence-units`` removes the step term from the PN generator's next-pilot gate and the proof finds the unit not equivalent.
- The SRAM read registers cannot be proved so, because the macros are black boxes to the proof and the old register loaded at every edge. An assertion in ``sram_sp`` checks in every run of ``make bench-sim`` that an edge which the gate stops would have loaded the value that the register holds, from the wrapper's first read on. ``make test-sram-read-gate`` opens the gate one edge late in a copy of the RTL and passes only when the assertion stops the run.
- Scan: each new gate's test enable is ``scan_en``, so shift clocks every register. The scan shift check flushes the 8 chains of both final netlists, and the four-state reset check passes on both.
- Pins: ``scripts/lef_pins.py`` compares every pin shape of a hand-off LEF (name, direction, layer, rectangle) with a table written from release 1.3's LEF of the same revision (``flow/pins/release13_revA.pins``, ``release13_revB.pins``, 351 pins each), and ``make handoff`` runs it on both revisions. ``tests/lef_pins_bad_input.sh`` (in ``make test-handoff-check``) shows it failing on a pin moved by one track, a pin on another layer, a pin removed, a cut LEF, no macro, no pin, a polygon pin, a missing LEF and an empty or missing table, and passing on the unchanged LEF (11 of 11).

``tools/finger_limit_edge.sh`` (``make finger-limit-edge``, in CI) tests the write of a register on the edge at which a search starts, which the testbench cannot place. A unit bench of the DSP link sends a register-write packet whose data word is taken one edge before ``search_start`` rises, checks that the write and the start fall on one edge, and checks for ``FINGER_LIMIT`` and ``THRESHOLD`` that the search's copy keeps the old value, the register takes the new one, a read returns it, and the next search copies it (28 checks). ``tools/finger_limit_edge_top.sh`` makes the same write through the ports: the testbench runs case files of its own, a probe module reports the edges of writes and starts, a first run measures how far the data word lands from the start, and each run is checked to put the write on the intended edge (8 checks). ``make test-finger-limit-edge`` shows both failing on copies of the RTL whose search copy takes the value being written (6 of 6 cases as expected).

Release 1.5
-----------

Release 1.5 adds the 157.29 MHz grade. The testbench and the case files are release 1.4's.

The grade's RTL is elaborated with ``TRAMMEL_FAST_GRADE``, which ``design_fast.json`` names, and ``CLOCK_RATE`` is 0 after reset. The locked testbench therefore runs the grade as release 1.4: its ten runs pass in the sign-off command at 6.357 ns and in the simulator with the RTL's assertions, with the drift counts of release 1.4. Without the define the RTL synthesizes to release 1.4's netlist byte for byte.

``tools/clock_rate.sh`` (``make clock-rate``) tests ``CLOCK_RATE`` outside the locked testbench. A unit bench of the drift estimator reads 236 cases from ``tests/clock_rate/drift_cases.txt``, each a peak-list entry with its early and late energies, a wake count and a clock rate, and compares ``finish_found``, ``finish_edge``, ``finish_bin`` and ``finish_timing`` with the reference of ``model/gen_clock_rate_cases.py``, which follows Search arithmetic, Drift result. The cases cover wake counts 0, 1, 47, 48, 63 and 255 at both rates, edge positions 0 and 63, the extremes of ``d`` and of the correction, both sides of a rounding step for positive and negative ``t384``, a path below the threshold, and 120 random cases. Three pairs place one path at a fixed time after the wake in a world of 128 cycles a chip and capture it at wake counts 0 and 63. The bench checks that each pair gives one correction at 128 cycles a chip and two different ones at 96. The same bench runs the cases at 96 cycles a chip on the RTL without the define. A unit bench of the DSP link checks the reset value, bit 0 alone, a read during a search, the copy taken at search start, a write during the search and on the start edge, and the decode of 0x05 against its neighbours and its aliases, and without the define that 0x05 reads zero. The locked testbench then runs a case of its own (``tests/clock_rate/cases``) on the grade's RTL at 6.357 ns. It writes ``CLOCK_RATE`` to 1, captures one path at wake counts 0, 1, 47, 48, 63, 255 and 300 in a world of 128 cycles a chip (correction 6 at every count up to 255, and 9 at 300, which the wake count holds at 255), writes 0 while a search runs, and captures the path at counts 0 and 63 at the new rate (corrections 6 and 5).

``make test-clock-rate`` (``tests/clock_rate_bad_input.sh``) runs the same script on broken copies of the RTL and of the case file: a count step held at 4 or swapped between the rates, a rounding offset, a copy that follows writes, that takes a write on the start edge or is never taken, the register written at 0x07 or read at 0x15, a write of any bit, a read with another bit set, a reset value of 1, address 0x05 read without the define, the release's rounding changed, the rate not wired to the drift estimator, an expected correction changed, a short case line, a missing case file and a missing simulator. Each must fail the runs named for it while the others pass (19 of 19 as expected).

The clock gates' activity is checked in the workload (``make gate-activity``, in CI). ``tests/gate_activity/gate_activity.sv`` is bound to every ``clock_gate`` and counts the edges at which its enable or test enable is high as the cell's latch closes, and ``scripts/gate_activity.py`` compares each of the 37 counts with the figure that Specification, Gate activity in the workload derives from the workload's parameters and the enables as the RTL writes them. Every figure is exact, and the check fails on a gate off its figure, a gate missing on either side, an unreadable line, a count file without the simulator's exit line, a non-zero exit or a run that did not pass. ``make test-gate-activity`` holds every gate's enable high (all 37 are flagged; the testbench also fails, at its watchdog), holds only the correlator lane sums' gate high (that gate alone is flagged while the testbench passes), and feeds the check missing, cut and broken files (15 of 15 cases as expected). Held open one at a time, 26 of the 37 gates pass the testbench, so those faults change power alone, and the count is the only test that sees them. The figures were also met with two other simulator seeds and on the grade's RTL at 6.357 ns.

The three configurations draw the same 30 and 20 mutants, with one exception in the grade's control draw. Revisions A and B keep release 1.4's survivors 11, 23 and 101 (run r14.6); 23 and 101 are proved to change no output (below), and 11 is answered by the gate activity check. The grade has them too, and a fourth, 105: the case match of ``CLOCK_RATE``'s write stuck at 0, so that the register is never written. The locked testbench never writes the register and cannot see it; ``make clock-rate`` does, and ``make test-clock-rate`` runs that fault (``write_never_taken``), which the DSP link's unit bench and the case through the ports both catch. With it the grade's control draw catches 18 of 20 (90%, against 70%).

Mutant 11 of release 1.4 holds the correlator lane sums' gate enable (``u_corr_array.u_gate_acc``) at 1. The lane accumulators then load at every edge instead of at each group. Outside a group the despread input holds its last sum, so the accumulators take values that no output reads: within a round the groups of a segment come on consecutive edges, and the first group of each segment loads the accumulator afresh (``acc_first``) before the segment's sum is dumped. The mutant therefore changes no port and survives the testbench, which sees only ports. ``make gate-activity`` catches it: the gate passes all 214,785 edges of the workload against its figure of 16,384, and ``make test-gate-activity`` runs that case.

DSP link and table writes across a reset
----------------------------------------

Four rules of Interface are tested beside the locked testbench, which cannot take cases for them: a register packet that pauses during a search is truncated, a waiting report can be replaced until the packet ahead of it has been taken, a table entry whose words have all been taken survives a reset, and no input of the offset list or the PN-state table changes inside a cycle when ``rst_n`` falls. The RTL of release 1.5 and earlier broke all four (run record r15). The RTL of release 1.6 still lost an entry when ``rst_n`` fell in the cycle after the edge that took the entry's last word (run record r16).

``tools/dsp_link_faults.sh`` (``make dsp-link-faults``, in CI) runs the locked testbench on case files that ``tests/dsp_link_faults/gen_faults.py`` writes from the reference model, with ``tests/dsp_link_faults/link_probe.sv`` as a second top that prints the ports' events by edge. A case whose event must fall on a given edge is run, measured and run again with its timing moved until it does, and ``tests/dsp_link_faults/check_faults.py`` checks the last run. The cases are:

- ``trunc_search``: ``PKT_TIMEOUT`` 40, a register-write header taken 200 edges after capture end and a pause of 200 cycles. The packet is truncated (a word after 40 idle cycles is still data, one after 41 is a header), ``truncated_packets`` is 1, ``THRESHOLD`` keeps its value, and an ``ID`` read and a ``STATUS`` read are answered in order. The same pause while idle, capturing and with a result waiting for its acknowledge is truncated the same way.
- ``replace_reply``: a reply held by ``dsp_out_ready`` low while three searches end, and ``dsp_out_ready`` high 100 edges after the last result. The reply is followed by the last report alone, and ``lost_reports`` is 2.
- ``replace_report``: a report held while a second search ends, and released so that its last word is taken two edges after the third search raises ``slp_corr_req``. The held report is followed by the third, the second is replaced, and ``lost_reports`` counts it. ``replace_report_on_result`` takes the last word on the edge that raises ``slp_corr_req``, with the same outcome, and ``keep_report_before_result`` one edge before it, where the second report is sent and ``lost_reports`` is one lower. The report event falls on the edge that raises ``slp_corr_req`` when the previous acknowledge is low.
- ``report_wait``: a report held at its header while a search of 32 pilots runs, with ``dsp_out_ready`` rising 8 to 320 edges before that search's ``slp_corr_req`` in steps of 8, so that the report drains while the drift estimator reads the peak list. The check measures the longest run of cycles with ``dsp_out_valid`` low between two words of a report while ``dsp_out_ready`` is high, and passes when it is above 0 and at most 4P + 3. It measures 128 cycles, from every release point from 168 to 288 edges.
- ``held_pn`` and ``held_offset``: a PN-state or offset-list entry whose last word is taken on the first, second or third edge after capture end, then ``rst_n`` low for three cycles during the search and no table written again. The next search gives the model's result, fingers and report for the new entry. In ``held_pn_ce2_cut`` and ``held_offset_ce2_cut`` the word is taken on the second edge after capture end and ``rst_n`` falls in the next cycle, so that the edge after the word's is the first that samples it low.
- ``cut_pn`` and ``cut_offset``: while idle, a one-entry PN-state packet (header 0xA540012C and the true seed of entry 300, which held a wrong one) or offset-list packet (header 0xA5300000 and the words 0x0001012C and 0x00000000 for entry 0, which held ``pn_index`` 200), each word after 20 idle cycles. ``rst_n`` falls in the cycle after the edge that takes the last word and is low on three edges (``_e0``) or on one (``_e0_low1``), or falls one cycle later (``_e1``). No table is written again, and the wake that follows finds pilot 0's path only with the new entry (result 1/0/3a0; without it, pilot 1's 1/0/02c). The check places the reset from the probe, which prints each fall of ``rst_n`` with its delay after the edge before it (5.7 to 7.4 ns into the 8.477 ns cycle in these cases, where the testbench's reset task puts it).

The suite has 199 checks. On the RTL before release 1.6's mend 52 of them fail: 28 in the first three faults' own cases, the boundary check among them, and the 24 checks of the results, replies and bench of the eight cases that a reset cuts (that RTL loses the entry also a cycle later); the side cases pass. On the RTL of release 1.6 18 fail, the results, replies and bench of the six cases with ``rst_n`` falling in the cycle after the last word, and the rest pass, the ``_e1`` cases among them. ``make test-dsp-link-faults`` runs both RTLs (``tests/dsp_link_faults/before_mend.patch`` and ``before_cut.patch``, each written by ``git diff`` as its first line says), a copy whose report reads also wait for the whole estimate (the wait check alone fails, at 174 cycles), a missing RTL folder, no simulator, RTL that does not build and a time-out, and each must fail with its named cases failing and its side cases passing (47 of 47 as expected).

``scripts/table_ports.sh`` (``make table-ports``, in CI) elaborates the RTL with Yosys, flattened and with the kit's cells and SRAMs as black boxes, and traces every input of ``u_offsets`` and ``u_pnstate`` but the clock back through combinational cells. The trace must end on constants, on registers without an asynchronous reset, set or load, or on ``scan_en``. On the RTL before the mend it finds 8 pins fed by asynchronously reset registers. ``make test-table-ports`` shows it failing on a combinational write request, an asynchronously reset read enable, RTL that does not elaborate, a missing folder, a missing Yosys, a missing instance and ``scan_en`` left off the list (8 of 8 as expected).

The proofs follow the RTL. ``dsp_take_hold`` holds the table reset low with ``rst_n`` in its first cycle and adds, as invariants, that the registered write request equals the slot and the freeze, and that ``entry_load``, the register that the edge taking an entry's last word sets, equals a held table word that completes an entry. ``table_write_grant`` starts from an empty table synchronizer, as after ``rst_n`` has been low for three edges, and adds the synchronizers' fill and the registered requests as invariants. Both pass, with the other two (``make prove-survivors``). ``make equivalence-units`` compares the search controller and the DSP link with release 1.3's units after the same mends (``tests/equivalence/release13_mend.patch``, which also records the entry in ``entry_load`` and takes the reset off the table and entry address), so it keeps proving that release 1.4's gates change nothing.

The drift estimator's offset request is a register, which adds one cycle to every search with a finger against release 1.5. The ten runs pass in the sign-off command and in the simulator with the RTL's assertions, each with a drift count one higher than release 1.5's (workload 16,729, phase 608, paths 2,163, resets 2,174, handshake 16,733, backpressure 16,726, pilots 16,728, dsp 2,172, rxbus 2,174, finger_limit 2,174 cycles). The mutants of the sign-off command left survivors 11, 23 and 101 in release 1.6, as in release 1.5.

Release 1.7's mend records a completed entry in ``entry_load`` on the take edge and leaves the bench's results and drift counts as they were (ten runs in the sign-off command and in the simulator with the RTL's assertions). On its RTL the sign-off command sets mutant 101, the same load condition of the input register, aside by its rule for a RAM's idle pins, unused reads or order of words, and redraws it; the redrawn mutant (111, the SRAM read register's ``macro_men & macro_ren`` inverted) is caught by the ``dsp`` run. The figures are 28 of 30 with survivors 11 and 23, and 20 of 20 in control logic for A and B and 19 of 20 for the grade, with its survivor 105 (run r16.3). ``make prove-survivors`` still proves mutant 101's reason.

Revision B
----------

Revision B changes no RTL and no test, so the bench, the mutants and the coverage of its sign-off run (r05.2) are those of revision A, and they passed again there. Its routed netlist is checked as revision A's is: gatesim (18 items), rtl and equiv against the synthesized netlist, all passed in runs r09.3 and r10, and ``make equivalence-revb`` proves it equal to the stitched netlist register by register, which ``make equivalence`` proves equal to the RTL. The scan shift check (942 flops a chain, no mismatch) and the four-state reset check pass on it too.

The ECO's own checks compare revision B's final layout with revision A's. ``scripts/measure/eco_changes.py`` counts the standard cells added, removed, resized and moved by class, with fill on a line of its own, and fails when the count is above 1,500 or when any cell or net of the clock network, any flop, clock gate or SRAM changed. ``scripts/measure/clock_arrival_diff.py`` times both layouts at the slow corner and fails when any register, SRAM or clock-gate clock pin arrives more than 15 ps away from revision A. Their tests (``tests/measure/eco_changes_bad_input.sh``, ``tests/measure/clock_arrival_diff_bad_input.sh``) show each failing on broken inputs: a moved clock buffer, a resized flop, a clock wire shifted, a count over the limit, a missing or cut file, a register 20 ps late, a pin missing from one layout and an unparsed line. ``eco_changes.py`` does not see a logic cell that is rewired in place, a change of placement status alone, or signal nets that are routed again.

Known weaknesses
----------------

- The order of a register reply and a report that become ready together is not checked. Replies and reports are each checked in their own order.
- A held table packet is checked directly only for a header taken during capture (no data word before capture end plus 64 cycles) and for a packet open at capture end (no data word from 8 to 64 cycles after capture end). A hold during the search is checked only through the results, and the exact end of a hold is not checked.
- The 16-cycle bound within which a register packet word must be taken is the testbench's own reading of "never held". Interface gives no figure.
- The wake 6 edges before the result, and the wakes around the result edge, are placed from the result edge of an identical earlier search. They rely on the block taking the same number of cycles for the same search. If the result came earlier, the single wake would land in the search and the run would fail on the aborted flag. The length of the result computation (about 45 cycles for the two-pilot search of the result-edge wakes) is not specified.
- The report check for an aborted search fails a report that claims all pilots. A wake after the last pilot's peaks are written and before the search ends may legally give such a report. No current case reaches that edge.
- The found flag of the report of the single wake 6 edges before the result is not checked. The wakes around the result edge do check it. ``tables_open`` is not checked for a packet held since its header, only for a packet open at capture end.
- The synchronizer model assumes that both synchronizers are cleared by reset. No case holds ``slp_wake_req`` high across ``rst_n``, so neither behaviour is exercised.
- The asynchronous inputs never change near an edge, so the uncertainty of two or three edges through a synchronizer is not exercised.
- ``fa_data`` and ``dsp_out_data`` are not checked while their valid is low, and ``scan_out`` is not checked.
- A search is aborted at one point only (``handshake``).
- Sign-off runs the testbench in Verilator, which is two-state. The same runs pass in four states in the simulator (``make bench-sim``), and the reset check runs in four states.
- The proofs behind mutants 9, 22 and 101 prove properties of one unit each, and mutant 101's assumption is proved on a top level whose correlator array, combiner, PN generator, peak tracker, sample pass and SRAMs are cut out with free outputs; they do not run the mutant through the whole block. Whether the sign-off command proves mutant 22 equivalent varied between runs on the same inputs (r09.3 and r10), so the mutant figure of a sign-off run is 28 or 29 of 30.
- The combiner's schedule assertion is checked in the simulator's runs only, not in sign-off's Verilator runs. It checks that the two squarer passes never meet; that the second pass reads the right lap of the ring is checked only through the energies at the ports.
- The proof of each routed netlist goes through the stitched netlist. No single proof of a routed netlist against the RTL ended in release 1.1.
- ``tests/measure/sram_clock_offset_bad_input.sh`` reads the SRAM lead on the router's placement estimates of the clock-tree DEF, 0.046 ns below the 0.618 ns of the final layout with extraction (run r12). The lead of the final layout is held to 0.5 ns by ``make measure`` alone. The flow's own lead check counts the SRAM clock pins in its register mean, which lowers its reading by 0.001 ns.
- A register write on the edge at which a search starts is tested outside the testbench only (``make finger-limit-edge``). The unit bench drives ``search_start`` itself, and the run through the ports finds the edge by a probe inside the design, since Interface does not name the edge at which a search starts.
- A gate held open by a fault changes power alone, so the testbench does not see it (26 of the 37 gates pass it held open). ``make gate-activity`` sees each of them in the workload; a gate that opens too often only in a state that the workload never reaches is not seen.
- The locked testbench runs the 157.29 MHz grade at ``CLOCK_RATE`` = 0 only, so the sign-off command's coverage and mutants of that grade do not reach the 128-cycle branch; ``make clock-rate`` tests it outside sign-off.
- No cover counts the three cases of design review E3 (an edge that the read register's gate stops after a write to the same macro, a reset in the cycle after a read, a read in the first cycle after reset), because the testbench is locked. The assertion was checked in the ten runs, and whether those cases occurred there is not known.
- An entry whose last word is taken on the first edge after capture end and cut by ``rst_n`` in the next cycle is not tested: the testbench's wait for capture end returns too late to place that reset. The cases cut the word of capture end + 2 and a word taken while idle.
- That no table word is taken before the table reset has released rests on the receive sequence (after ``rst_n`` rises, a header is taken on the second edge at the earliest and its first data word on the fourth, and the table reset is high from the third) and on the testbench's runs that write the tables after a reset. No proof starts from the release of ``rst_n`` with a word offered.
- The cut cases put the fall of ``rst_n`` where the testbench's reset task puts it in its cycle; the RTL simulation does not depend on the point, and no gate-level run of these cases was made.
- A register whose input changes near the edge at which ``rst_n`` falls can take either value on that edge, as with any asynchronous assertion. ``make table-ports`` shows only that no input of the two table memories changes between edges. It reads the RTL, and the netlists are tied to it by the equivalence proofs.
- The wait between the words of a report is measured in one setting only: one seed, 32 pilots, ``fa_ready`` high and the acknowledge low. The RTL before the mend meets the bound too, so the check's failure is shown only on a constructed fault.
- The DSP link fault cases check that a table entry survived a reset through the next search's result, fingers and report, not by reading the memory. The truncation is seen at the ports only: a word after 40 idle cycles is taken as data and one after 41 as a header. In the offset-list case the entry's first word arrives during the capture, not while idle.
- The report wait sweep covers 8 to 320 edges before ``slp_corr_req``, a window that rests on the drift estimator's timing (its scan ends about 37 edges before the result). The case writer uses the internals of ``model/gen_cases.py``'s case builder, so a change there can break it.
- The savings of the power plan's fixes were measured one run after another on fresh layouts (run r13.2), so each step also carries the clock tree builder's variation between layouts: a first set of the same steps gave 0.63 and 1.08 mW where the table gives 1.69 and 0.22 mW for P3 and P4. The total from the fold to all four fixes agreed within 0.3 mW.
- The finger words of successive searches are checked as one queue. Every search of the ``finger_limit`` case uses the same snapshot, so a word is tied to its search only by its index and the last-word flag.
- The patch derivation finds the nets of a difference on simulated values and keeps them only where the SAT solver proves the result for every input, so a difference whose every form misses a rare input (an address match of 32 bits, say) is built from its registers instead. No check of the project's own proves the changed layouts against the patched RTL; sign-off's equiv and rtl checks do.
