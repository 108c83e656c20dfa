"""Reference model of the TRAMMEL-SRCH search, bit-exact to Search arithmetic."""

import math

import numpy as np

MARKER = 0xA5
CAPTURE_WORDS = 4096
PILOT_SLOTS = 32
POSITIONS = 64
SEGMENTS = 16
WINDOW_CHIPS = 1024
PN_PERIOD = 32767
PN_ENTRIES = 512
OFFSET_ENTRIES = 64
REPORT_ENTRIES = 128
BINS = (-1, 0, 1)
LOST_ENTRY = 0x0000FFFF

# packet types
TYPE_REG_WRITE = 1
TYPE_REG_READ = 2
TYPE_OFFSET_WRITE = 3
TYPE_PN_WRITE = 4
TYPE_REPORT = 8
TYPE_REPLY = 9

# register map
REG_ID = 0x00
REG_THRESHOLD = 0x01
REG_PHASE_STEP = 0x02
REG_ENERGY_SHIFT = 0x03
REG_PKT_TIMEOUT = 0x04
REG_FINGER_LIMIT = 0x06  # release 1.3
REG_STATUS = 0x10
REG_RESULT = 0x11
REG_STATE = 0x12

REGISTER_RESET = {
    REG_ID: 0x54524D01,
    REG_THRESHOLD: 0x00000100,
    REG_PHASE_STEP: 0x00000008,
    REG_ENERGY_SHIFT: 0x0000000C,
    REG_PKT_TIMEOUT: 0x00000400,
    REG_FINGER_LIMIT: 0x00000000,
}
WRITABLE_MASK = {
    REG_THRESHOLD: 0xFFFF,
    REG_PHASE_STEP: 0xFF,
    REG_ENERGY_SHIFT: 0x1F,
    REG_PKT_TIMEOUT: 0xFFFF,
    REG_FINGER_LIMIT: 0x3,
}

# short-PN feedback taps, bit j of the state is the chip j places ahead
PN_TAPS_I = (13, 9, 8, 7, 5, 0)
PN_TAPS_Q = (12, 11, 10, 6, 5, 4, 3, 0)
PN_START_I = 0x0001
PN_START_Q = 0x0001


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# sample bus

def sample_code(i, q):
    return ((int(i) & 0x3F) << 6) | (int(q) & 0x3F)


def pack_word(antenna0, antenna1):
    """Pack four (I, Q) samples of each antenna, oldest first, into a 96-bit bus word."""
    word = 0
    for antenna, samples in enumerate((antenna0, antenna1)):
        for j, (i, q) in enumerate(samples):
            word |= sample_code(i, q) << (48 * antenna + 12 * j)
    return word


def unpack_antenna(word, antenna):
    samples = []
    for j in range(4):
        code = (word >> (48 * antenna + 12 * j)) & 0xFFF
        samples.append((signed(code >> 6, 6), signed(code, 6)))
    return samples


# snapshot

def decimate(antenna0_i, antenna0_q):
    """Antenna-0 samples of shape (words, 4) to 4-bit snapshot samples at chip x2."""
    sum_i = np.asarray(antenna0_i, dtype=np.int64).sum(axis=1)
    sum_q = np.asarray(antenna0_q, dtype=np.int64).sum(axis=1)
    snap_i = np.clip((sum_i + 8) >> 4, -8, 7)
    snap_q = np.clip((sum_q + 8) >> 4, -8, 7)
    return snap_i, snap_q


def snapshot_from_words(words):
    antenna0 = [unpack_antenna(word, 0) for word in words]
    values = np.array(antenna0, dtype=np.int64)
    return decimate(values[:, :, 0], values[:, :, 1])


def snapshot_banks(snap_i, snap_q):
    """Bank contents: banks[b][a] is the 32-bit word of samples 16a + 4b .. 16a + 4b + 3."""
    data = ((np.asarray(snap_i) & 0xF) << 4) | (np.asarray(snap_q) & 0xF)
    banks = []
    for bank in range(4):
        words = []
        for address in range(len(data) // 16):
            word = 0
            for k in range(4):
                word |= int(data[16 * address + 4 * bank + k]) << (8 * k)
            words.append(word)
        banks.append(words)
    return banks


# short PN

def pn_step(state, taps):
    chip = state & 1
    feedback = 0
    for tap in taps:
        feedback ^= (state >> tap) & 1
    return (state >> 1) | (feedback << 14), chip


def pn_sequence(start, taps, length):
    bits = np.zeros(length, dtype=np.int64)
    state = start
    for n in range(length):
        state, bits[n] = pn_step(state, taps)
    return bits


def pn_state_after(start, taps, steps):
    state = start
    for _ in range(steps):
        state, _ = pn_step(state, taps)
    return state


def pn_state_table():
    """PN-state table words: entry i holds the I and Q states at chip 64i from the start states."""
    table = []
    state_i, state_q = PN_START_I, PN_START_Q
    for entry in range(PN_ENTRIES):
        table.append(state_i | (state_q << 16))
        for _ in range(64):
            state_i, _ = pn_step(state_i, PN_TAPS_I)
            state_q, _ = pn_step(state_q, PN_TAPS_Q)
    return table


_SEQUENCES = {}


def m_sequences():
    """One period of the I and Q chip bits from the start states."""
    if not _SEQUENCES:
        _SEQUENCES["i"] = pn_sequence(PN_START_I, PN_TAPS_I, PN_PERIOD)
        _SEQUENCES["q"] = pn_sequence(PN_START_Q, PN_TAPS_Q, PN_PERIOD)
    return _SEQUENCES["i"], _SEQUENCES["q"]


def searched_window(window):
    return min(window, 124)


def pilot_chips(pn_table, pn_index, window):
    """Chips pI(n), pQ(n) (+1 or -1) for n = 0..1023 of a pilot window."""
    entry = (pn_index + (window >> 3)) % PN_ENTRIES
    state_i = pn_table[entry] & 0x7FFF
    state_q = (pn_table[entry] >> 16) & 0x7FFF
    for _ in range(8 * (window % 8)):
        state_i, _ = pn_step(state_i, PN_TAPS_I)
        state_q, _ = pn_step(state_q, PN_TAPS_Q)
    bits_i = pn_sequence(state_i, PN_TAPS_I, WINDOW_CHIPS)
    bits_q = pn_sequence(state_q, PN_TAPS_Q, WINDOW_CHIPS)
    return 1 - 2 * bits_i, 1 - 2 * bits_q


# correlation and energies

def correlate(snap_i, snap_q, chips_i, chips_q, window):
    """Segment sums SI(k, m), SQ(k, m) of shape (64, 16)."""
    positions = np.arange(POSITIONS)[:, None]
    chips = np.arange(WINDOW_CHIPS)[None, :]
    index = 16 * window + positions + 2 * chips
    sample_i = np.asarray(snap_i, dtype=np.int64)[index]
    sample_q = np.asarray(snap_q, dtype=np.int64)[index]
    products_i = sample_i * chips_i + sample_q * chips_q
    products_q = sample_q * chips_i - sample_i * chips_q
    seg_i = products_i.reshape(POSITIONS, SEGMENTS, 64).sum(axis=2)
    seg_q = products_q.reshape(POSITIONS, SEGMENTS, 64).sum(axis=2)
    return seg_i, seg_q


def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


ROTATION_C = [round_away(127 * math.cos(2 * math.pi * a / 256)) for a in range(256)]
ROTATION_S = [round_away(127 * math.sin(2 * math.pi * a / 256)) for a in range(256)]


def rotate(seg_i, seg_q, phase_step):
    """Rotated segment sums per bin: dict bin -> (RI, RQ), each of shape (64, 16)."""
    angle = np.array([((m % 8) * phase_step) % 256 for m in range(SEGMENTS)])
    cos = np.array([ROTATION_C[a] for a in angle], dtype=np.int64)[None, :]
    sin = np.array([ROTATION_S[a] for a in angle], dtype=np.int64)[None, :]
    rotated = {0: (seg_i, seg_q)}
    rotated[1] = ((seg_i * cos - seg_q * sin) >> 7, (seg_i * sin + seg_q * cos) >> 7)
    rotated[-1] = ((seg_i * cos + seg_q * sin) >> 7, (seg_q * cos - seg_i * sin) >> 7)
    return rotated


def energies(seg_i, seg_q, phase_step, energy_shift):
    """E[b + 1, k] for bins b = -1, 0, +1."""
    rotated = rotate(seg_i, seg_q, phase_step)
    result = np.zeros((3, POSITIONS), dtype=np.int64)
    for b in BINS:
        rot_i, rot_q = rotated[b]
        half_i0 = rot_i[:, :8].sum(axis=1)
        half_q0 = rot_q[:, :8].sum(axis=1)
        half_i1 = rot_i[:, 8:].sum(axis=1)
        half_q1 = rot_q[:, 8:].sum(axis=1)
        total = half_i0 ** 2 + half_q0 ** 2 + half_i1 ** 2 + half_q1 ** 2
        result[b + 1] = np.minimum(65535, total >> energy_shift)
    return result


def energy_memory_word(energy, slot, address_in_slot):
    """64-bit word at address 16s + a of one bin's energy memory."""
    word = 0
    for lane in range(4):
        word |= int(energy[4 * address_in_slot + lane]) << (16 * lane)
    return word


# candidates and peaks

def candidates(energy):
    found = []
    for bi, b in enumerate(BINS):
        for k in range(POSITIONS):
            value = energy[bi, k]
            if k > 0 and not value > energy[bi, k - 1]:
                continue
            if k < POSITIONS - 1 and not value >= energy[bi, k + 1]:
                continue
            if any(not value > energy[bj, k] for bj in range(bi)):
                continue
            if any(not value >= energy[bj, k] for bj in range(bi + 1, 3)):
                continue
            found.append((int(value), k, b))
    return found


def peaks(energy):
    ordered = sorted(candidates(energy), key=lambda c: (-c[0], c[1], c[2]))
    return ordered[:4]


def entry_word(list_index, energy, position, bin_):
    return (1 << 31) | (list_index << 25) | ((bin_ & 3) << 23) | (position << 17) | (energy & 0xFFFF)


def decode_entry(word):
    if not word >> 31:
        return None
    return {
        "index": (word >> 25) & 0x3F,
        "bin": signed(word >> 23, 2),
        "position": (word >> 17) & 0x3F,
        "energy": word & 0xFFFF,
    }


# offset list and tables

def offset_entry(pn_index, window, flag):
    return (pn_index & 0x1FF) | ((window & 0x7F) << 9) | ((1 if flag else 0) << 16)


def flagged_pilots(offsets):
    chosen = []
    for index, entry in enumerate(offsets):
        if (entry >> 16) & 1:
            chosen.append(index)
        if len(chosen) == PILOT_SLOTS:
            break
    return chosen


# whole search

class SearchResult:
    pass


def search(snap_i, snap_q, offsets, pn_table, registers, count):
    """Run one complete search on the register values copied at its start.

    registers: dict of THRESHOLD, PHASE_STEP, ENERGY_SHIFT and, optionally, FINGER_LIMIT.
    """
    threshold = registers[REG_THRESHOLD] & 0xFFFF
    phase_step = registers[REG_PHASE_STEP] & 0xFF
    energy_shift = registers[REG_ENERGY_SHIFT] & 0x1F
    finger_limit = registers.get(REG_FINGER_LIMIT, 0) & 0x3
    count = min(count, 255)

    result = SearchResult()
    result.pilots = []
    result.entries = [0] * REPORT_ENTRIES
    result.energies = []

    for slot, index in enumerate(flagged_pilots(offsets)):
        pn_index = offsets[index] & 0x1FF
        window = searched_window((offsets[index] >> 9) & 0x7F)
        chips_i, chips_q = pilot_chips(pn_table, pn_index, window)
        seg_i, seg_q = correlate(snap_i, snap_q, chips_i, chips_q, window)
        energy = energies(seg_i, seg_q, phase_step, energy_shift)
        result.energies.append(energy)
        result.pilots.append((index, pn_index, window))
        for rank, (value, position, bin_) in enumerate(peaks(energy)):
            result.entries[4 * slot + rank] = entry_word(index, value, position, bin_)

    # strongest path
    strongest = None
    for number, word in enumerate(result.entries):
        entry = decode_entry(word)
        if entry and (strongest is None or entry["energy"] > strongest[1]["energy"]):
            strongest = (number, entry)

    result.found = 0
    result.edge = 0
    result.bin = 0
    result.timing = 0
    result.d = 0
    result.t96_base = 0
    result.count = count
    if strongest is not None and strongest[1]["energy"] >= threshold:
        slot = strongest[0] // 4
        position = strongest[1]["position"]
        bin_ = strongest[1]["bin"]
        peak = strongest[1]["energy"]
        if position in (0, POSITIONS - 1):
            d = 0
            result.edge = 1
        else:
            energy = result.energies[slot]
            early = int(energy[bin_ + 1, position - 1])
            late = int(energy[bin_ + 1, position + 1])
            numerator = 24 * (late - early)
            denominator = 2 * peak - early - late
            assert denominator > 0
            d = abs(numerator) // denominator
            d = d if numerator >= 0 else -d
        result.found = 1
        result.bin = bin_
        result.d = d
        result.t96_base = 1536 - 48 * position - d
        result.timing = (result.t96_base - count + 6) // 12

    # fingers
    chosen = []
    for number, word in enumerate(result.entries):
        entry = decode_entry(word)
        if entry and entry["energy"] >= threshold:
            chosen.append((-entry["energy"], number // 4, number % 4, entry))
    chosen.sort(key=lambda c: c[:3])
    # FINGER_LIMIT 0 keeps the four of release 1.2
    chosen = chosen[:finger_limit if finger_limit else 4]
    result.fingers = []
    for finger, (_, slot, _, entry) in enumerate(chosen):
        index, pn_index, window = result.pilots[slot]
        last = 1 if finger == len(chosen) - 1 else 0
        result.fingers.append(
            (finger << 46) | (last << 45) | (index << 39) | (pn_index << 30)
            | ((16 * window + entry["position"]) << 19) | ((entry["bin"] & 3) << 17)
            | entry["energy"])
    return result


def result_register(result):
    return (result.found | (result.edge << 1) | ((result.bin & 3) << 2)
            | ((result.timing & 0x3FF) << 4) | ((result.count & 0xFF) << 14))


def report_header(search_number, pilots, aborted, tables_open, found):
    return ((MARKER << 24) | (TYPE_REPORT << 20) | ((search_number & 0xFF) << 12)
            | ((pilots & 0x3F) << 6) | ((1 if aborted else 0) << 5)
            | ((1 if tables_open else 0) << 4) | ((1 if found else 0) << 3))


def report_packet(search_number, result, aborted=False, tables_open=False, pilots=None):
    if pilots is None:
        pilots = len(result.pilots)
    entries = [word if number // 4 < pilots else 0 for number, word in enumerate(result.entries)]
    found = result.found if not aborted else 0
    return [report_header(search_number, pilots, aborted, tables_open, found)] + entries


def status_register(last_search, lost_reports, bad_packets, truncated_packets):
    return ((last_search & 0xFF) | (min(lost_reports, 255) << 8)
            | (min(bad_packets, 255) << 16) | (min(truncated_packets, 255) << 24))


# DSP packets

def header(packet_type, low_bits):
    return (MARKER << 24) | (packet_type << 20) | (low_bits & 0xFFFFF)


def register_write(address, value):
    return [header(TYPE_REG_WRITE, address & 0xFF), value & 0xFFFFFFFF]


def register_read(address):
    return [header(TYPE_REG_READ, address & 0xFF)]


def register_reply(address, value):
    return [header(TYPE_REPLY, address & 0xFF), value & 0xFFFFFFFF]


def offset_write(first, entries):
    words = [header(TYPE_OFFSET_WRITE, (first & 0x3F) | (((len(entries) - 1) & 0x3F) << 6))]
    for entry in entries:
        words += [entry & 0xFFFFFFFF, (entry >> 32) & 0xFFFFFFFF]
    return words


def pn_write(first, entries):
    words = [header(TYPE_PN_WRITE, (first & 0x1FF) | (((len(entries) - 1) & 0x1FF) << 9))]
    return words + [entry & 0xFFFFFFFF for entry in entries]


def header_is_malformed(word):
    if word >> 24 != MARKER:
        return True
    packet_type = (word >> 20) & 0xF
    if packet_type in (TYPE_REG_WRITE, TYPE_REG_READ):
        return (word >> 8) & 0xFFF != 0
    if packet_type == TYPE_OFFSET_WRITE:
        first, count = word & 0x3F, ((word >> 6) & 0x3F) + 1
        return (word >> 12) & 0xFF != 0 or first + count > OFFSET_ENTRIES
    if packet_type == TYPE_PN_WRITE:
        first, count = word & 0x1FF, ((word >> 9) & 0x1FF) + 1
        return (word >> 18) & 0x3 != 0 or first + count > PN_ENTRIES
    return True


# signal generator

class Path:
    """One propagation path of a pilot.

    delay is the arrival of the pilot's reference chip in 1/96 chip after the
    wake edge, amplitude in 6-bit sample units, phase in turns, and
    phase_fall the carrier phase lost per 64-chip segment in 1/256 turn.
    """

    def __init__(self, pn_index, delay, amplitude, phase=0.0, phase_fall=0.0, antenna1_phase=0.3):
        self.pn_index = pn_index
        self.delay = delay
        self.amplitude = amplitude
        self.phase = phase
        self.phase_fall = phase_fall
        self.antenna1_phase = antenna1_phase


# A sample of word n, place j, of a capture whose first word came `count`
# edges after the wake lies at count + 48n + 12j - 48 in 1/96 chip.
SAMPLE_SPACING = 12
WORD_SPACING = 48


def sample_times(count, samples, first=0):
    index = np.arange(first, first + samples, dtype=np.int64)
    return count + SAMPLE_SPACING * index - WORD_SPACING


def received(times, paths, noise, rng):
    """Quantized antenna samples at the given times: returns (i0, q0, i1, q1) arrays."""
    seq_i, seq_q = m_sequences()
    times = np.asarray(times, dtype=np.float64)
    signal = [np.zeros(len(times), dtype=np.complex128) for _ in range(2)]
    for path in paths:
        chip = np.floor((times - path.delay) / 96.0).astype(np.int64) + 64 * path.pn_index
        chip %= PN_PERIOD
        symbol = (1 - 2 * seq_i[chip]) + 1j * (1 - 2 * seq_q[chip])
        turns = path.phase - path.phase_fall / 256.0 * times / (64 * 96.0)
        signal[0] += path.amplitude * np.exp(2j * np.pi * turns) * symbol
        signal[1] += path.amplitude * 0.8 * np.exp(2j * np.pi * (turns + path.antenna1_phase)) * symbol
    out = []
    for antenna in range(2):
        value = signal[antenna]
        if noise:
            value = value + noise * (rng.standard_normal(len(times)) + 1j * rng.standard_normal(len(times)))
        out.append(np.clip(np.round(value.real), -32, 31).astype(np.int64))
        out.append(np.clip(np.round(value.imag), -32, 31).astype(np.int64))
    return out


def capture_samples(paths, noise, count, rng, samples=4 * CAPTURE_WORDS):
    """Antenna samples of a capture in bus order (word n, place j at 4n + j)."""
    return received(sample_times(count, samples), paths, noise, rng)


def sample_pairs(i0, q0, i1, q1):
    """24-bit sample pairs, antenna 0 in bits 11:0 and antenna 1 in bits 23:12."""
    return [sample_code(a, b) | (sample_code(c, d) << 12) for a, b, c, d in zip(i0, q0, i1, q1)]


def words_from_pairs(pairs, first=0):
    words = []
    for n in range(CAPTURE_WORDS):
        antenna0 = []
        antenna1 = []
        for j in range(4):
            pair = pairs[first + 4 * n + j]
            antenna0.append((signed(pair >> 6, 6), signed(pair, 6)))
            antenna1.append((signed(pair >> 18, 6), signed(pair >> 12, 6)))
        words.append(pack_word(antenna0, antenna1))
    return words


def snapshot_from_pairs(pairs, first=0):
    data = np.asarray(pairs[first:first + 4 * CAPTURE_WORDS], dtype=np.int64)
    if len(data) < 4 * CAPTURE_WORDS:
        raise ValueError("capture runs past the sample store")
    i0 = ((data >> 6) & 0x3F).reshape(CAPTURE_WORDS, 4)
    q0 = (data & 0x3F).reshape(CAPTURE_WORDS, 4)
    i0 = np.where(i0 >= 32, i0 - 64, i0)
    q0 = np.where(q0 >= 32, q0 - 64, q0)
    return decimate(i0, q0)


def delay_for_position(position, count=0):
    """Path delay that centres a path on a position for a capture with this wake count."""
    return 48 * position - 78 + count
