Search arithmetic
=================

This chapter defines every number that the block computes, bit for bit. The reference model (``model/``) follows it, and the testbench compares the block's ports with the model. Integers are two's complement. ``x >>> n`` is an arithmetic right shift (floor division by 2^n), ``trunc`` rounds toward zero, and ``sat(lo, hi, x)`` clamps ``x`` to the range.

Snapshot
--------

Capture takes 4,096 bus words (see Interface, Search timing). For word ``n`` of the capture, the four antenna-0 samples are summed, separately for I and Q, and requantized to 4 bits:

.. code-block:: text

   sum_I = I0 + I1 + I2 + I3                  (6-bit samples, -128 to 124)
   d_I   = sat(-8, 7, (sum_I + 8) >>> 4)

and likewise for Q. The result is snapshot sample ``n`` (0 to 4,095) at chip x2, so that sample ``n`` lies ``n / 2`` chips after the first captured word. It is stored as one byte, with ``d_I`` in bits 7:4 and ``d_Q`` in bits 3:0. Byte ``k`` of a 32-bit snapshot word holds sample ``4m + k`` of the word's group ``m``. Bank ``b`` (``u_snap0`` to ``u_snap3``) holds at address ``a`` the word of samples ``16a + 4b`` to ``16a + 4b + 3``, so one address of all four banks is one line of 16 samples (8 chips).

Short PN
--------

Each of the I and Q generators holds a 15-bit state ``x`` whose bit ``j`` is the chip ``j`` places ahead, so bit 0 is the next chip. One step emits bit 0, shifts the state down by one, and sets bit 14 to:

.. code-block:: text

   I:  x[13] ^ x[9] ^ x[8] ^ x[7] ^ x[5] ^ x[0]
   Q:  x[12] ^ x[11] ^ x[10] ^ x[6] ^ x[5] ^ x[4] ^ x[3] ^ x[0]

These are the short-PN polynomials x^15 + x^13 + x^9 + x^8 + x^7 + x^5 + 1 and x^15 + x^12 + x^11 + x^10 + x^6 + x^5 + x^4 + x^3 + 1. A chip bit of 0 is taken as +1 and a bit of 1 as -1. The generators produce the (2^15 - 1)-chip sequences. The extra zero chip that extends the short code to 2^15 chips is not inserted, so a window that spans that point is correlated against a sequence that lacks it.

For a pilot with ``pn_index`` ``p`` and window start ``w`` (in 8 chips), the generators are loaded from PN-state entry ``(p + (w >>> 3)) mod 512``, stepped ``8 * (w mod 8)`` times, and then give the pilot's chips ``pI(n)`` and ``pQ(n)`` for ``n`` = 0 to 1,023.

Correlation
-----------

Each pilot is searched at 64 positions ``k`` (0 to 63) in half-chips after its window start. Position ``k`` takes snapshot sample ``s(k, n) = 16w + k + 2n`` for chip ``n``. The coherent segment sums over the 16 segments ``m`` of 64 chips are

.. code-block:: text

   SI(k, m) = sum over n = 64m .. 64m + 63 of  I(s) * pI(n) + Q(s) * pQ(n)
   SQ(k, m) = sum over n = 64m .. 64m + 63 of  Q(s) * pI(n) - I(s) * pQ(n)

Each fits in 12 bits.

Frequency bins
--------------

Three bins, -1, 0 and +1, are searched. Segment ``m`` is rotated by the angle index ``a = ((m mod 8) * PHASE_STEP) mod 256``, using the tables

.. code-block:: text

   C(a) = round(127 * cos(2 pi a / 256)),   S(a) = round(127 * sin(2 pi a / 256))

with halves rounded away from zero. The rotated sums are

.. code-block:: text

   bin  0:  RI = SI,                          RQ = SQ
   bin +1:  RI = (SI*C(a) - SQ*S(a)) >>> 7,   RQ = (SI*S(a) + SQ*C(a)) >>> 7
   bin -1:  RI = (SI*C(a) + SQ*S(a)) >>> 7,   RQ = (SQ*C(a) - SI*S(a)) >>> 7

so that bin +1 compensates a carrier whose phase falls by ``PHASE_STEP`` per segment. Segments 0 to 7 form the first half and 8 to 15 the second. For each position and bin, the rotated sums of a half are added (``HI``, ``HQ``, 16 bits each), and the energy is

.. code-block:: text

   E(b, k) = min(65535, (HI0^2 + HQ0^2 + HI1^2 + HQ1^2) >> ENERGY_SHIFT)

The energy of position ``k`` and bin ``b`` of the ``s``-th searched pilot is written to the energy memory of its bin (``u_energy0`` for -1, ``u_energy1`` for 0, ``u_energy2`` for +1) at address ``16s + (k >>> 2)``, bits ``16 (k mod 4) + 15 : 16 (k mod 4)``.

Candidates
----------

An energy ``E(b, k)`` is a candidate when it is a local maximum over its position and bin neighbours, with ties broken toward the lower position and the lower bin:

- ``E(b, k) > E(b, k - 1)`` (strictly above the earlier position), where ``k > 0``;
- ``E(b, k) >= E(b, k + 1)``, where ``k < 63``;
- ``E(b, k) > E(b', k)`` for each bin ``b' < b``;
- ``E(b, k) >= E(b', k)`` for each bin ``b' > b``.

So one path that spreads equal energy over two positions or two bins gives exactly one candidate, and positions 0 and 63 are compared with their one neighbour.

Peak list
---------

The candidates of a pilot are ordered by energy, highest first, then by lower position, then by lower bin. The first four are the pilot's peaks, rank 0 to 3, and are written to the peak list at address ``128h + 4s + r``, where ``h`` is the search's half, ``s`` the pilot's place among the searched pilots and ``r`` the rank, in the entry format of Interface, Packets to the DSP. Ranks with no candidate are written as empty entries. The first search after reset uses half 0, and each later search, completed or aborted, uses the other half.

Drift result
------------

The strongest path is the valid peak-list entry of the search with the highest energy, the lower pilot place first on equal energy. If there is none, or its energy is below ``THRESHOLD``, the result has ``found`` low and timing, bin and edge zero. Otherwise, with ``k`` its position, ``b`` its bin and ``P`` its energy, the early and late energies ``e = E(b, k - 1)`` and ``l = E(b, k + 1)`` of the same pilot are read from the energy memory and

.. code-block:: text

   d      = trunc(24 * (l - e) / (2P - e - l))       (in 1/96 chip, -24 to 24)
   t384   = 4 * (1536 - 48k - d) - m * count         (in 1/384 chip)
   timing = floor((t384 + 24) / 48)

where ``count`` is the wake count and ``m`` the length of one cycle in 1/384 chip: 4 at 96 cycles a chip and 3 at 128, as ``CLOCK_RATE`` stood when the search started (Interface, Registers). In the 117.96 MHz configurations ``m`` is 4, and with ``m`` = 4 the result equals ``floor((t96 + 6) / 12)`` with ``t96 = 1536 - 48k - d - count``, the form of release 1.4, for every ``k``, ``d`` and ``count``. A path at position 0 or 63 is an edge: ``d`` is 0 and the edge flag of ``RESULT`` is set. The denominator is positive for every other position, because a candidate lies strictly above its earlier neighbour and not below its later one.

``timing`` is the time by which the path arrived ahead of its window's centre (position 32), measured from the wake, in 1/8 chip. It lies between -145 and 128 at 96 cycles a chip and between -140 and 128 at 128, and is presented on ``slp_corr_timing`` with the path's bin on ``slp_corr_bin`` and ``slp_corr_found`` high.

Fingers
-------

The fingers are the four strongest valid entries of the search's peak-list half whose energy is at least ``THRESHOLD``, ordered by energy, highest first, then by lower pilot place, then by lower rank. Their words are given in Interface, Finger assignments.
