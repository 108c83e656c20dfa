Interface
=========

TRAMMEL-SRCH has one clock, ``clk`` (117.96 MHz, 8.477 ns, or 157.29 MHz, 6.357 ns, in the 157.29 MHz grade), and one reset, ``rst_n``. Every port except the two sleep-controller inputs is synchronous to the rising edge of ``clk``. Every data input is captured by a flip-flop and every output comes straight from a flip-flop. A cycle below means one period of ``clk``, and an edge means a rising edge of ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock, 117.96 MHz in ``func``, 25 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously, released through a two-flop reset synchronizer
   * - ``rx_in_data``
     - in
     - 96
     - receive sample bus word from the RF front-end (west edge)
   * - ``rx_in_valid``
     - in
     - 1
     - ``rx_in_data`` holds a word in this cycle
   * - ``rx_out_data``
     - out
     - 96
     - the sample bus word, two register stages after ``rx_in_data`` (east edge)
   * - ``rx_out_valid``
     - out
     - 1
     - ``rx_in_valid`` delayed by the same two stages
   * - ``fa_data``
     - out
     - 48
     - finger assignment word
   * - ``fa_valid``
     - out
     - 1
     - ``fa_data`` holds a word
   * - ``fa_ready``
     - in
     - 1
     - the paging demodulator takes the word on an edge where ``fa_valid`` and ``fa_ready`` are both high
   * - ``dsp_in_data``
     - in
     - 32
     - packet word from the DSP (north edge)
   * - ``dsp_in_valid``
     - in
     - 1
     - ``dsp_in_data`` holds a word
   * - ``dsp_in_ready``
     - out
     - 1
     - the block takes the word on an edge where ``dsp_in_valid`` and ``dsp_in_ready`` are both high
   * - ``dsp_out_data``
     - out
     - 32
     - packet word to the DSP
   * - ``dsp_out_valid``
     - out
     - 1
     - ``dsp_out_data`` holds a word
   * - ``dsp_out_ready``
     - in
     - 1
     - the DSP takes the word on an edge where ``dsp_out_valid`` and ``dsp_out_ready`` are both high
   * - ``slp_wake_req``
     - in
     - 1
     - wake request from the sleep controller, asynchronous
   * - ``slp_wake_ack``
     - out
     - 1
     - wake acknowledge
   * - ``slp_corr_req``
     - out
     - 1
     - a drift result is presented on ``slp_corr_timing``, ``slp_corr_bin`` and ``slp_corr_found``
   * - ``slp_corr_ack``
     - in
     - 1
     - result acknowledge from the sleep controller, asynchronous
   * - ``slp_corr_timing``
     - out
     - 10
     - timing correction, two's complement, in 1/8 chip
   * - ``slp_corr_bin``
     - out
     - 2
     - frequency bin of the path, two's complement (-1, 0, +1)
   * - ``slp_corr_found``
     - out
     - 1
     - a path above the threshold was found
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - test mode: bypasses the reset synchronizer and enables every clock gate, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

The valid/ready ports follow the usual rule: once ``fa_valid`` or ``dsp_out_valid`` is high, it stays high and the data stays unchanged until the word is taken. The block never waits for ``dsp_in_valid`` to be taken back, and ``dsp_in_ready`` may fall while ``dsp_in_valid`` is high. ``dsp_in_ready``, ``fa_valid`` and ``dsp_out_valid`` are flip-flop outputs, and ``fa_ready`` and ``dsp_out_ready`` drive only the select of an output register stage. The block takes at most one word every second edge: ``dsp_in_ready`` is low in the cycle after each word that it takes.

Sample bus
----------

A bus word carries four consecutive samples of each antenna at chip x8. Sample ``j`` (0 is the oldest) of antenna ``a`` lies at bits ``[48a + 12j + 11 : 48a + 12j]``, with I in the upper six bits and Q in the lower six, both two's complement. At the nominal rate a word arrives every 48 cycles, but the block takes a word in any cycle in which ``rx_in_valid`` is high.

``rx_out_data`` and ``rx_out_valid`` repeat ``rx_in_data`` and ``rx_in_valid`` exactly two edges later, whatever the block is doing. Both stages are reset with the block, so ``rx_out_valid`` is low while the block is in reset, and words sampled up to the second edge after ``rst_n`` rises are not passed on.

Sleep-controller handshakes
---------------------------

``slp_wake_req`` and ``slp_corr_ack`` are asynchronous and pass through two-flop synchronizers, so the block sees a change two or three edges after it occurs. Both handshakes are four-phase. The outputs ``slp_corr_timing``, ``slp_corr_bin`` and ``slp_corr_found`` are registers that do not change while ``slp_corr_req`` is high. While ``slp_corr_req`` is low their values carry no meaning.

Wake
~~~~

A wake is accepted on the first edge at which the synchronized ``slp_wake_req`` is high while ``slp_wake_ack`` is low. ``slp_wake_ack`` rises on that edge, and falls on the first edge at which the synchronized request is low. The sleep controller raises a new request only after it has seen ``slp_wake_ack`` low, so a request that returns to zero and rises again before the acknowledge has fallen is the same wake.

Accepting a wake has these effects, all on the edge that raises ``slp_wake_ack``:

- a capture starts, and any capture or search in progress is abandoned (see `Wake during capture or search`_);
- if ``slp_corr_req`` is high it falls, ``slp_corr_found`` is cleared, and ``slp_corr_timing`` and ``slp_corr_bin`` are cleared;
- a result that the drift estimator is still computing is discarded, and can raise neither ``slp_corr_req`` nor ``fa_valid``;
- a result that waits for the acknowledge of the previous result is discarded, and never raises ``slp_corr_req``;
- finger assignment words not yet presented on ``fa_data`` are discarded. A word already presented stays until it is taken.

Result
~~~~~~

When a search completes, the block loads the result registers and raises ``slp_corr_req`` on the same edge, provided the synchronized ``slp_corr_ack`` is low. If the acknowledge of the previous result is still high, the result waits until it falls. ``slp_corr_req`` falls on the first edge at which the synchronized ``slp_corr_ack`` is high. A search that finds no path above the threshold still raises ``slp_corr_req``, with ``slp_corr_found`` low and ``slp_corr_timing`` and ``slp_corr_bin`` zero.

Outcome in each handshake state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of the sleep controller returns both of its outputs to zero at any point. The block keeps no state of the sleep controller apart from the two synchronizers, so the outcome follows from the rules above:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - state when the sleep controller resets
     - outcome
   * - idle, no wake pending
     - nothing changes
   * - wake requested, not yet acknowledged
     - the request may or may not be seen, depending on how long it was high. If it was seen, the wake is accepted and the acknowledge falls again once the low request is synchronized
   * - wake acknowledged, request still high
     - ``slp_wake_ack`` falls, and the capture or search that the wake started goes on
   * - result presented (``slp_corr_req`` high), not yet acknowledged
     - ``slp_corr_req`` stays high. The next accepted wake drops it and clears ``slp_corr_found``, so the controller never reads the old result as the new one
   * - result acknowledged, ``slp_corr_req`` already low, acknowledge still high
     - the synchronized acknowledge falls, and the next result can be raised

Wake during capture or search
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A wake accepted while a capture is running restarts the capture: the words already stored are overwritten, and the wake count is measured again from the new wake. A wake accepted while a search is running aborts the search on the same edge and starts the new capture at once. The aborted search's correction and finger assignments are discarded, and its report is sent with the aborted flag and the number of pilots it completed. A wake accepted while the drift estimator is computing discards its result in the same way, and the report of that search is not marked aborted, since its peak list is complete. This includes a wake accepted on the edge that would have raised ``slp_corr_req``: the result is discarded, no finger is sent, and the report's found flag is clear.

Search timing
-------------

Capture takes the first word sampled from ``rx_in_data`` with ``rx_in_valid`` high on or after the edge that raises ``slp_wake_ack``, and the 4,095 words that follow. The wake count is the number of edges from the edge that raises ``slp_wake_ack`` to the edge that samples the first captured word (0 to 47 at the nominal rate of 117.96 MHz and 0 to 63 at that of 157.29 MHz, held at 255 if it would be larger). The wake count and its field of ``RESULT`` stay in cycles at either rate.

Capture end is the edge that samples the last (4,096th) captured word at ``rx_in_data``. The search starts on the fourth edge after capture end, and on that edge it copies the registers that it uses (see `Table writes and searches`_). A wake accepted on or before that edge restarts the capture, and a wake accepted later aborts the search.

The drift deadline counts edges from capture end to the edge that raises ``slp_corr_req``. It is at most 22,000 cycles in every case: a search starts as soon as the last snapshot word is written, whatever the DSP link, ``fa_ready`` or a table-write packet are doing, and nothing between capture end and ``slp_corr_req`` waits on them. The count assumes that the sleep controller has lowered the acknowledge of the previous result, since only an acknowledge that is still high delays ``slp_corr_req``. Within the deadline, the length of a search is free.

The 157.29 MHz grade
~~~~~~~~~~~~~~~~~~~~

The 157.29 MHz grade has the ports, packets and behaviour of revision A, counted in cycles of its own clock, 128 to a chip. At the nominal rate the sample bus brings a word every 64 cycles, so a capture lasts 262,144 cycles (1.667 ms as at 117.96 MHz) and the wake count runs from 0 to 63. The drift deadline stays 22,000 cycles, which is 139.9 us at this clock. ``PKT_TIMEOUT`` counts cycles, so its reset value of 1,024 cycles is 6.5 us here, against 8.7 us at 117.96 MHz.

The drift estimator subtracts the wake count at the rate that ``CLOCK_RATE`` names (`Registers`_). It resets to 96 cycles a chip, which is release 1.4's arithmetic, and the DSP must write 1 (128 cycles a chip) before the first wake of a modem clocked at 128 times the chip rate. Left at its reset value, a correction would come out smaller than it should by up to 63/12 - 63/16 = 1.3 units of ``slp_corr_timing`` (0.16 chip), the more the later the first word follows the wake.

Finger assignments
------------------

After a completed search, the block sends one finger assignment word on ``fa_data`` for each of the fingers, the strongest paths at or above the threshold (see Search arithmetic, Fingers), strongest first. If ``FINGER_LIMIT`` was 0 when the search started, it sends every finger, up to four. If it was 1 to 3, it sends at most that many, the strongest ones, so a search with fewer fingers than the limit sends all of them. The last word of a search's list has bit 45 set. When a wake discards the rest of the list, no word of that search carries it. A search with no path at or above the threshold sends none. The words do not wait for ``slp_corr_req`` or its acknowledge, and nothing else waits for them.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 47:46
     - finger index, 0 for the strongest
   * - 45
     - last word sent for this search
   * - 44:39
     - offset-list index of the pilot
   * - 38:30
     - PN-state table index of the pilot (``pn_index`` of its offset-list entry)
   * - 29:19
     - path position in half-chips from the first snapshot sample, ``16 * window + position``, with the window start as searched (at most 124)
   * - 18:17
     - frequency bin, two's complement
   * - 16
     - 0
   * - 15:0
     - energy

DSP link
--------

The DSP link carries packets of 32-bit words. A packet starts with a header word, whose upper byte is the marker ``0xA5`` and whose bits 23:20 give its type.

Packets from the DSP
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 40 34

   * - packet
     - type
     - header bits 19:0
     - words after the header
   * - register write
     - 1
     - 7:0 register address, 19:8 zero
     - one data word
   * - register read
     - 2
     - 7:0 register address, 19:8 zero
     - none; the block replies
   * - offset-list write
     - 3
     - 5:0 first entry, 11:6 entry count less one, 19:12 zero
     - two words an entry, bits 31:0 first
   * - PN-state write
     - 4
     - 8:0 first entry, 17:9 entry count less one, 19:18 zero
     - one word an entry

A header is malformed when its marker is not ``0xA5``, its type is none of the above, a bit that must be zero is set, or a table write runs past the end of its table (64 offset-list entries, 512 PN-state entries). A malformed header is taken and discarded alone, the ``bad_packets`` counter is incremented, and the next word is taken as a header. The block cannot tell data words from headers, so a DSP that sends more data words than its header announced will have each surplus word judged as a header.

A packet is truncated when, between two of its words, ``dsp_in_ready`` is high and ``dsp_in_valid`` low for more than ``PKT_TIMEOUT`` cycles. The packet is then closed, the ``truncated_packets`` counter is incremented, and the next word is taken as a header. The count runs in every state of the block, and stops only while a table-write packet is held (see below). A hold starts the count again. Table entries whose words all arrived are written, and a partly received entry is not. A register write whose data word does not arrive is not made.

Table writes and searches
~~~~~~~~~~~~~~~~~~~~~~~~~

The offset list and the PN-state table are read by the search, so table writes are ordered against it as follows.

- A table-write packet whose header arrives while the block is idle (no capture, search or result computation in progress) is written as its words arrive, also when a wake is accepted before the packet ends.
- A table-write packet whose header arrives while the block is not idle is held: its header is taken, and ``dsp_in_ready`` stays low until the block is next idle.
- A table-write packet that is still open at capture end is held from the second edge after capture end until the block is next idle. An entry whose last word is taken on or before the first edge after capture end is written before the search reads the tables. ``dsp_in_ready`` falls on the third edge after capture end, and an entry completed by a word taken on the second or third edge waits, with the rest of the packet, until the block is next idle. The search runs on the tables as they stand when it starts, and its report has the ``tables_open`` flag set.

A held packet cannot time out. Register packets are never held. A register write is made on the edge after the one that takes its data word. A write to ``THRESHOLD``, ``PHASE_STEP``, ``ENERGY_SHIFT`` or ``FINGER_LIMIT`` (and ``CLOCK_RATE`` in the 157.29 MHz grade) during a search takes effect at the next search, because the search copies these registers when it starts. A write made on the edge at which a search starts is not in that search's copy, so a data word taken on the second edge after capture end is in the copy and one taken on the third is not. A read returns the register as written, not the copy. A register read whose header is taken while the reply of the previous read has not yet been sent waits: ``dsp_in_ready`` stays low after its header until that reply has been sent, and the words after it wait with it.

Packets to the DSP
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 40 34

   * - packet
     - type
     - header bits 19:0
     - words after the header
   * - register reply
     - 9
     - 7:0 register address, 19:8 zero
     - the register's value
   * - search report
     - 8
     - 19:12 search number, 11:6 pilots searched, 5 aborted, 4 ``tables_open``, 3 found, 2:0 zero
     - exactly 128 entry words

Packets leave whole and in the order in which they became ready. When a reply and a report become ready together, the reply goes first. A search report becomes ready when the result computation of its search ends, when a wake cancels that computation, or when a wake aborts the search. Its found flag is ``slp_corr_found`` of that search, and is 0 when the search was aborted or its result cancelled. At most one report waits behind the packet being sent. A search that ends while a report is already waiting replaces the waiting report, and the replaced report is counted in ``lost_reports``. A waiting report can be replaced up to the edge on which the last word of the packet ahead of it is taken, that edge included, and leaves the wait on the next edge.

A report always holds 128 entry words, the peak-list half of its search in order: entry ``4s + r`` is rank ``r`` of the ``s``-th searched pilot. Entries of pilots that were not searched (``s`` at or above the pilots-searched count) are empty words.

A report's entries are read from the peak list after the peak tracker's writes and the drift estimator's reads of a later search, so ``dsp_out_valid`` can be low between the words of a report that is still being sent when that search runs. The peak tracker writes for four cycles at the end of each pilot. After a search of P pilots the estimator reads the peak list for 4P cycles, so ``dsp_out_valid`` can be low for at most 4P + 3 cycles (131 at 32 pilots), the three being the edges from a read to ``dsp_out_data``. The longest wait measured at 32 pilots is 128 cycles (Verification, DSP link and table writes across a reset).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - entry word field
   * - 31
     - valid
   * - 30:25
     - offset-list index of the pilot
   * - 24:23
     - frequency bin, two's complement
   * - 22:17
     - position in half-chips within the window (0 to 63)
   * - 16
     - 0
   * - 15:0
     - energy

An empty entry (fewer than four candidates, or a pilot not searched) is ``0x00000000``. A lost entry is ``0x0000FFFF``. The peak list holds two halves, used by alternate searches, so a report is overtaken when the search after next starts writing its half before the report has read it all. The block then keeps sending, so that the packet keeps its length: every entry read before the overwrite is sent as read, a word already presented on ``dsp_out_data`` stays unchanged until taken, and every later entry is sent as a lost entry. Once a lost entry has been sent, the rest of that report is lost entries. The report of an overtaken search is counted in ``lost_reports``.

Registers
---------

Registers are 32 bits wide. Bits not listed read as zero and ignore writes. A write to a read-only or unused address and a read of an unused address are not errors: the write does nothing, and the read returns zero.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - address
     - name
     - access
     - reset value
     - function
   * - 0x00
     - ``ID``
     - RO
     - 0x54524D01
     - block identification
   * - 0x01
     - ``THRESHOLD``
     - RW
     - 0x00000100
     - 15:0 energy threshold for the drift result and the fingers
   * - 0x02
     - ``PHASE_STEP``
     - RW
     - 0x00000008
     - 7:0 rotation per 64-chip segment of bin +1, in 1/256 turn
   * - 0x03
     - ``ENERGY_SHIFT``
     - RW
     - 0x0000000C
     - 4:0 right shift of the energy sum
   * - 0x04
     - ``PKT_TIMEOUT``
     - RW
     - 0x00000400
     - 15:0 cycles a packet may pause before it counts as truncated
   * - 0x05
     - ``CLOCK_RATE``
     - RW
     - 0x00000000
     - 0 cycles of ``clk`` per chip, by which the wake count is converted: 0 for 96 (117.96 MHz), 1 for 128 (157.29 MHz). In the 157.29 MHz grade only
   * - 0x06
     - ``FINGER_LIMIT``
     - RW
     - 0x00000000
     - 1:0 largest number of finger assignment words that a search sends, 0 for up to four (see `Finger assignments`_)
   * - 0x10
     - ``STATUS``
     - RO, write clears
     - 0
     - 7:0 number of the last search started, 15:8 ``lost_reports``, 23:16 ``bad_packets``, 31:24 ``truncated_packets``. The counters stop at 255. Any write clears the three counters
   * - 0x11
     - ``RESULT``
     - RO
     - 0
     - last completed search: 0 found, 1 edge, 3:2 bin, 13:4 timing, 21:14 wake count
   * - 0x12
     - ``STATE``
     - RO
     - 0
     - 1:0 activity (0 idle, 1 capture, 2 search, 3 result computation)

The search number is 1 for the first search after reset and counts up by one at each search start, wrapping from 255 to 0.

``CLOCK_RATE`` exists in the 157.29 MHz grade, whose RTL is elaborated with ``TRAMMEL_FAST_GRADE``. At its reset value the grade computes as release 1.4. In the 117.96 MHz configurations address 0x05 is unused: writes do nothing and reads return zero.

``FINGER_LIMIT`` was added in release 1.3, in revision A and revision B alike, by a metal-only change; from release 1.4 it is part of the RTL, with the same behaviour.

Offset list and PN-state table
------------------------------

The offset list has 64 entries of 64 bits. Bits 8:0 hold ``pn_index``, bits 15:9 the window start in units of 8 chips, bit 16 the search flag, and bits 63:17 are unused. A window start above 124 is searched as 124. The search takes the entries whose flag is set, in list order, up to 32 of them.

The PN-state table has 512 entries. Entry ``i`` holds in bits 14:0 the I register and in bits 30:16 the Q register of the short-PN generators at chip ``64i`` of the pilot sequence, as defined in Search arithmetic. Bits 15 and 31 are unused.

Reset
-----

``rst_n`` resets the whole block. While the block is in reset, and until the second edge after ``rst_n`` rises, ``dsp_in_ready``, ``dsp_out_valid``, ``fa_valid``, ``rx_out_valid``, ``slp_wake_ack`` and ``slp_corr_req`` are low, so no port accepts or offers a transfer. Reset ends any capture, search, report or packet in progress. The registers return to their reset values, the counters to zero, and the search number to zero.

The memories keep their contents through reset. The offset list and the PN-state table therefore need not be written again, except for entries of a table-write packet that the reset cut short, which must be sent again. An entry whose words have all been taken is written even when ``rst_n`` falls before its write, also while it is held during a search, within three edges of ``rst_n`` falling. No input of these two memories changes inside a cycle when ``rst_n`` falls. Their contents after power-up are unknown, so both must be written before the first wake. The snapshot, energy memories and peak list are rewritten by the next capture and search.

A reset of the sleep controller alone is described under Sleep-controller handshakes. A reset of the DSP alone appears to the block as a packet that stops (truncated after ``PKT_TIMEOUT``) and as ``dsp_out_ready`` held low. A report in progress then resumes when ``dsp_out_ready`` rises again. A DSP that has lost count of the words of a packet in progress resets the block. The paging demodulator's reset appears as ``fa_ready`` held low.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - offset-list or PN-state write against a search's read of the same entry
     - never meet: writes are held from the second edge after capture end until the block is next idle, and the search reads the tables as they stand when it starts
   * - report read against a peak-list write of the same half
     - the entries read before the write are sent, the rest as lost entries
   * - report read against the drift estimator's or peak tracker's access to the peak list
     - the order is free, and neither changes the other's data
   * - wake against a capture, search, result computation or result handshake
     - see `Wake during capture or search`_ and Wake
   * - write to ``THRESHOLD``, ``PHASE_STEP``, ``ENERGY_SHIFT``, ``FINGER_LIMIT`` or ``CLOCK_RATE`` against a search
     - takes effect at the next search
   * - reply against report on ``dsp_out``
     - whole packets in the order they became ready, the reply first when both became ready together
   * - ``STATUS`` write against a counter event on the edge of the write
     - the event is counted after the clear
   * - ``rst_n`` in any state
     - everything stops, and the ports stay idle until the second edge after ``rst_n`` rises
