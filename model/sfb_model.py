from dataclasses import dataclass, field
from typing import List, NamedTuple, Optional

import numpy as np

import gen_tables

CARRIERS = 32
BINS = 64
HOP = 32
BUFFER_WORDS = 48
POINTER_MODULO = 96
HEADER_TAG = 5
BITS_PER_SYMBOL = gen_tables.BITS_PER_SYMBOL
SYMBOLS_PER_WORD = tuple(32 // bits for bits in BITS_PER_SYMBOL)
PHASE_ONE = 1 << 24
RATE_MAX = 1 << 23
COUNTER_MAX = 0xFFFF
COUNTER_NAMES = ("CNT_FULL", "CNT_BAD", "CNT_DISABLED", "CNT_CUT", "CNT_UNDERFLOW", "CNT_ALIGN")


# ARITHMETIC

def rnd(value, shift):
    """``(value + 2^(shift-1)) >>> shift``, for ints and int64 arrays."""
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    """Clamp to the signed ``bits``-bit range, for ints and int64 arrays."""
    top = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, -top - 1, top)
    return max(-top - 1, min(top, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cos_sin(phase):
    """Cosine and sine of ``phase`` / 1024 of a turn from the folded table."""
    return gen_tables.cos_sin(phase)


def cmul(re, im, phase):
    """Rotate (re, im) by ``phase`` / 1024 of a turn with rounding by 14."""
    c, s = cos_sin(phase)
    return rnd(re * c - im * s, 14), rnd(re * s + im * c, 14)


# PACKETS

def make_header(carrier, timestamp, tag=HEADER_TAG):
    """Header word: carrier in [31:27], tag in [26:24], timestamp in [15:0]."""
    return ((carrier & 31) << 27) | ((tag & 7) << 24) | (timestamp & 0xFFFF)


def pack_payload(mod, symbols):
    """Pack symbol values into payload words, symbol 0 in the low bits.

    A partly used last word is filled with symbol value 0, and those fill
    symbols are played like any other.
    """
    bits = BITS_PER_SYMBOL[mod]
    per_word = SYMBOLS_PER_WORD[mod]
    words = []
    for start in range(0, len(symbols), per_word):
        word = 0
        for index, symbol in enumerate(symbols[start:start + per_word]):
            word |= (symbol & ((1 << bits) - 1)) << (bits * index)
        words.append(word)
    return words


def unpack_symbol(word, mod, index):
    bits = BITS_PER_SYMBOL[mod]
    return (word >> (bits * index)) & ((1 << bits) - 1)


@dataclass
class Packet:
    """One packet as sent on the ingress.

    ``words[0]`` is the header.  ``first`` and ``last`` say whether the
    header carries ``ing_first`` and the last word ``ing_last``, so that
    cut packets and stray words can be described.  ``reset_after`` applies
    an ingress reset after the last word.  ``available`` is the frame at
    the start of which the parser takes the packet.  With ``slot`` set, the
    packet completes in frame ``available`` in the fetch cycle of that slot
    instead: it misses the slot's fill and fetch, and takes a timestamp
    record that the fetch frees.
    """
    words: List[int]
    available: int = 0
    first: bool = True
    last: bool = True
    reset_after: bool = False
    slot: Optional[int] = None


# CONFIGURATION

class Config:
    """Register settings of one run.

    Per carrier ``c`` (lists of 32): ``enable``, ``mod`` (0 QPSK, 1 8PSK,
    2 16APSK, 3 32APSK), ``bin`` (0..63), ``rate`` (symbols per frame times
    2^24, at most 2^23) and ``fine`` (phase step per frame, 2^16 a turn).
    Loop fields: ``fill_target``, ``kp``, ``ki``, ``kf``, ``kt``,
    ``fill_en``, ``ts_en``.  ``overlap`` is the WOLA overlap factor K.
    """

    def __init__(self, overlap=6):
        if overlap not in gen_tables.OVERLAPS:
            raise ValueError(f"overlap {overlap} outside 2..6")
        self.overlap = overlap
        self.enable = [False] * CARRIERS
        self.mod = [0] * CARRIERS
        self.bin = [0] * CARRIERS
        self.rate = [0] * CARRIERS
        self.fine = [0] * CARRIERS
        self.set_loop_register(0x18)

    def set_carrier(self, carrier, enable=True, mod=0, bin=0, rate=0, fine=0):
        if not 0 <= rate <= RATE_MAX:
            raise ValueError(f"rate {rate} above 2^23")
        self.enable[carrier] = bool(enable)
        self.mod[carrier] = mod & 3
        self.bin[carrier] = bin & 63
        self.rate[carrier] = rate
        self.fine[carrier] = fine & 0xFFFF

    def loop_register(self):
        return (self.fill_target | (self.kp << 8) | (self.ki << 12) | (self.kf << 16)
                | (self.kt << 20) | (int(self.fill_en) << 24) | (int(self.ts_en) << 25))

    def set_loop_register(self, value):
        self.fill_target = value & 63
        self.kp = (value >> 8) & 15
        self.ki = (value >> 12) & 15
        self.kf = (value >> 16) & 15
        self.kt = (value >> 20) & 15
        self.fill_en = bool((value >> 24) & 1)
        self.ts_en = bool((value >> 25) & 1)

    def registers(self):
        """Return the register image as {address: value}."""
        image = {0x03: self.loop_register()}
        for carrier in range(CARRIERS):
            image[0x40 + carrier] = (int(self.enable[carrier]) | (self.mod[carrier] << 1)
                                     | (self.bin[carrier] << 8))
            image[0x60 + carrier] = self.rate[carrier]
            image[0x80 + carrier] = self.fine[carrier]
        return image

    @classmethod
    def from_registers(cls, image, overlap=6):
        config = cls(overlap)
        config.set_loop_register(image.get(0x03, 0x18))
        for carrier in range(CARRIERS):
            cfg = image.get(0x40 + carrier, 0)
            config.set_carrier(carrier, enable=cfg & 1, mod=(cfg >> 1) & 3, bin=(cfg >> 8) & 63,
                               rate=image.get(0x60 + carrier, 0) & 0xFFFFFF,
                               fine=image.get(0x80 + carrier, 0))
        return config


# CARRIER STATE

@dataclass
class CarrierState:
    """State of one carrier.

    Pointers count modulo 96.  ``symbol_index`` is the next symbol of the
    word at ``read_pointer``.  ``rate`` is the rate for the next frame and
    ``history`` holds s0 (newest) to s3 as (i, q).  ``ts_valid`` marks a
    taken timestamp record, and ``ts_new`` a measurement that the next
    slot's loop update has still to take in.
    """
    mu: int = 0
    rate: int = 0
    integ: int = 0
    history: List[tuple] = field(default_factory=lambda: [(0, 0)] * 4)
    read_pointer: int = 0
    symbol_index: int = 0
    commit_pointer: int = 0
    phi: int = 0
    ts_valid: bool = False
    ts_time: int = 0
    ts_pointer: int = 0
    ts_error: int = 0
    ts_new: bool = False
    buffer: List[int] = field(default_factory=lambda: [0] * BUFFER_WORDS)

    @property
    def fill(self):
        return (self.commit_pointer - self.read_pointer) % POINTER_MODULO

    def state_register(self):
        """CARRIER_STATE: fill in [6:0], last timestamp error in [31:16]."""
        return self.fill | ((self.ts_error & 0xFFFF) << 16)


# PARSER

class Parser:
    """Packet parser with the outcomes of the interface note."""

    def __init__(self, config, carriers, counters):
        self.config = config
        self.carriers = carriers
        self.counters = counters
        self.in_packet = False
        self.carrier = 0
        self.timestamp = 0
        self.working = 0

    def count(self, name):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + 1)

    def reset(self):
        if self.in_packet:
            self.count("CNT_CUT")
        self.in_packet = False

    def word(self, data, first, last):
        if first:
            if self.in_packet:
                self.count("CNT_CUT")
            self.in_packet = False
            self.header(data, last)
            return
        if not self.in_packet:
            return
        state = self.carriers[self.carrier]
        if (self.working - state.read_pointer) % POINTER_MODULO == BUFFER_WORDS:
            self.count("CNT_FULL")
            self.in_packet = False
            return
        state.buffer[self.working % BUFFER_WORDS] = data & 0xFFFFFFFF
        self.working = (self.working + 1) % POINTER_MODULO
        if last:
            if not state.ts_valid:
                state.ts_valid = True
                state.ts_time = self.timestamp
                state.ts_pointer = state.commit_pointer
            state.commit_pointer = self.working
            self.in_packet = False

    def header(self, data, last):
        carrier = (data >> 27) & 31
        if (data >> 24) & 7 != HEADER_TAG or last:
            self.count("CNT_BAD")
            return
        if not self.config.enable[carrier]:
            self.count("CNT_DISABLED")
            return
        self.in_packet = True
        self.carrier = carrier
        self.timestamp = data & 0xFFFF
        self.working = self.carriers[carrier].commit_pointer

    def packet(self, packet):
        count = len(packet.words)
        for index, data in enumerate(packet.words):
            first = packet.first and index == 0
            last = packet.last and index == count - 1
            self.word(data, first, last)
        if packet.reset_after:
            self.reset()


# LOOPS

def sat24(value):
    return sat(value, 24)


def shift_left_sat(value, amount):
    return sat24(value << amount)


def loop_update(config, carrier, state):
    """Rate of the next frame from the fill and e_new of this slot.

    A measurement is taken in here once, whether or not a loop is on.
    """
    error_new = state.ts_error if state.ts_new else 0
    state.ts_new = False
    fill_on = config.fill_en
    ts_on = config.ts_en
    if not (fill_on or ts_on):
        state.integ = 0
        return config.rate[carrier]
    error_fill = state.fill - config.fill_target
    error = 0
    if fill_on:
        error = sat24(error + shift_left_sat(error_fill, config.kf))
    if ts_on:
        error = sat24(error + shift_left_sat(error_new, config.kt))
    floor = -(config.rate[carrier] >> 1)
    state.integ = max(sat24(state.integ + (error >> config.ki)), floor)
    rate = config.rate[carrier] + (error >> config.kp) + state.integ
    return max(0, min(RATE_MAX, rate))


# RESAMPLER AND MAPPER

def fetch_symbol(config, carrier, state, frame, counters):
    """Take the next symbol from the buffer, or (0, 0) on an underflow."""
    if state.fill == 0:
        counters["CNT_UNDERFLOW"] = min(COUNTER_MAX, counters["CNT_UNDERFLOW"] + 1)
        return (0, 0)
    mod = config.mod[carrier]
    word = state.buffer[state.read_pointer % BUFFER_WORDS]
    if state.symbol_index == 0 and state.ts_valid and state.ts_pointer == state.read_pointer:
        state.ts_error = to_signed(frame - state.ts_time, 16)
        state.ts_valid = False
        state.ts_new = True
    symbol = unpack_symbol(word, mod, state.symbol_index)
    state.symbol_index += 1
    if state.symbol_index == SYMBOLS_PER_WORD[mod]:
        state.symbol_index = 0
        state.read_pointer = (state.read_pointer + 1) % POINTER_MODULO
    return gen_tables.MAPPER[mod][symbol]


def interpolate(history, phase):
    taps = gen_tables.INTERP[phase]
    i = sat(rnd(sum(tap * s[0] for tap, s in zip(taps, history)), 14), 14)
    q = sat(rnd(sum(tap * s[1] for tap, s in zip(taps, history)), 14), 14)
    return i, q


def carrier_slot(config, carrier, state, frame, counters):
    """One slot of an enabled carrier: loop, resampler and interpolator.

    Returns the sample (i, q).  The loop reads the fill and e_ts as they
    stand before this slot's fetch and sets the rate of the next frame.
    """
    rate = state.rate
    state.rate = loop_update(config, carrier, state)
    total = state.mu + rate
    if total >= PHASE_ONE:
        symbol = fetch_symbol(config, carrier, state, frame & 0xFFFF, counters)
        state.history = [symbol] + state.history[:3]
    state.mu = total % PHASE_ONE
    return interpolate(state.history, state.mu >> 20)


# BINS AND ROTATORS

def bin_theta(phase, bin_number, frame):
    """Rotator phase: phi[15:6] plus 512 for an odd bin in an odd frame."""
    return (phase + (512 if (bin_number & 1) and (frame & 1) else 0)) & 1023


def rotate_bins(entries, frame, theta=bin_theta):
    """IFFT input of one frame.

    ``entries`` lists (bin, i, q, phase) in carrier order, phase being
    phi[15:6]; a later entry replaces an earlier one in the same bin.
    Returns 64 (i, q) tuples.
    """
    stored = {}
    for bin_number, i, q, phase in entries:
        stored[bin_number] = (i, q, phase)
    inputs = [(0, 0)] * BINS
    for bin_number, (i, q, phase) in stored.items():
        re, im = cmul(i, q, theta(phase, bin_number, frame))
        inputs[bin_number] = (sat(re, 14), sat(im, 14))
    return inputs


# IFFT

def _bit_reverse6(value):
    return int(f"{value:06b}"[::-1], 2)


BIT_REVERSE = [_bit_reverse6(n) for n in range(BINS)]


def _stage_plan():
    plan = []
    for stage in range(6):
        half = 32 >> stage
        top = np.array([block + i for block in range(0, BINS, 2 * half) for i in range(half)])
        phases = [16 * (i * 32 // half) for block in range(0, BINS, 2 * half) for i in range(half)]
        cosine = np.array([cos_sin(p)[0] for p in phases], dtype=np.int64)
        sine = np.array([cos_sin(p)[1] for p in phases], dtype=np.int64)
        plan.append((stage, top, top + half, cosine, sine))
    return plan


STAGES = _stage_plan()


def ifft64(x):
    """64-point IFFT of the design plan on a list of 64 (re, im) ints.

    Radix-2 decimation in frequency with 18-bit values, rounding by one
    bit on stages 0 to 3, then bit reversal and saturation to 14 bits.
    Returns 64 (re, im) tuples in natural order.
    """
    re = np.array([v[0] for v in x], dtype=np.int64)
    im = np.array([v[1] for v in x], dtype=np.int64)
    for stage, top, bottom, cosine, sine in STAGES:
        sum_re = re[top] + re[bottom]
        sum_im = im[top] + im[bottom]
        diff_re = re[top] - re[bottom]
        diff_im = im[top] - im[bottom]
        if stage < 4:
            sum_re, sum_im = rnd(sum_re, 1), rnd(sum_im, 1)
            diff_re, diff_im = rnd(diff_re, 1), rnd(diff_im, 1)
        re[top] = sat(sum_re, 18)
        im[top] = sat(sum_im, 18)
        re[bottom] = sat(rnd(diff_re * cosine - diff_im * sine, 14), 18)
        im[bottom] = sat(rnd(diff_re * sine + diff_im * cosine, 14), 18)
    out_re = sat(re[BIT_REVERSE], 14)
    out_im = sat(im[BIT_REVERSE], 14)
    return [(int(a), int(b)) for a, b in zip(out_re, out_im)]


# WOLA

def wola_output(spectra, frame, taps):
    """Direct overlap-add sum for output frame ``frame``.

    ``spectra[t]`` is X(t), a list of 64 (re, im), for t = 0 .. frame;
    older frames count as zero.  ``taps`` is the prototype h of 64 K taps.
    Returns 32 (i, q) tuples.
    """
    terms = len(taps) // HOP
    outputs = []
    for n in range(HOP):
        acc_re = 0
        acc_im = 0
        for j in range(terms):
            if j > frame:
                break
            value = spectra[frame - j][(n + HOP * j) % BINS]
            coefficient = taps[n + HOP * j]
            acc_re += coefficient * value[0]
            acc_im += coefficient * value[1]
        outputs.append((sat(rnd(acc_re, 14), 16), sat(rnd(acc_im, 14), 16)))
    return outputs


class WolaDirect:
    """WOLA by the direct sum, keeping the last 2K IFFT outputs."""

    def __init__(self, overlap, taps=None):
        self.taps = taps if taps is not None else gen_tables.PROTOTYPES[overlap]
        self.spectra = []
        self.frame = 0

    def step(self, spectrum):
        self.spectra.append(spectrum)
        outputs = wola_output(self.spectra, self.frame, self.taps)
        self.frame += 1
        return outputs


class WolaHistory:
    """WOLA with the history memory of the design plan.

    Word ``a = n + 32 (t mod 2)`` holds K pairs.  The pair of frame t,
    (X(t)[n], X(t-1)[n+32]), goes into slot ``write_slot(t)`` and slot q
    is weighted with coefficient pair ``(q + t div 2) mod K``.  Terms of
    frames before the start are zeroed by age, so the memory may start
    with any content (``seed`` fills it at random).
    """

    def __init__(self, overlap, taps=None, seed=None):
        self.overlap = overlap
        self.taps = taps if taps is not None else gen_tables.PROTOTYPES[overlap]
        generator = np.random.default_rng(seed) if seed is not None else None

        def start_pair():
            if generator is None:
                return ((0, 0), (0, 0))
            values = [int(v) for v in generator.integers(-8192, 8192, size=4)]
            return (values[0], values[1]), (values[2], values[3])

        self.memory = [[start_pair() for _ in range(overlap)] for _ in range(2 * HOP)]
        self.previous = [start_pair()[0] for _ in range(BINS)]
        self.frame = 0

    def write_slot(self, frame):
        return (-(frame // 2)) % self.overlap

    def coefficient_pair(self, slot, frame):
        return (slot + frame // 2) % self.overlap

    def step(self, spectrum):
        frame = self.frame
        slot_new = self.write_slot(frame)
        outputs = []
        for n in range(HOP):
            address = n + HOP * (frame % 2)
            pairs = list(self.memory[address])
            pairs[slot_new] = (spectrum[n], self.previous[n + HOP])
            acc_re = 0
            acc_im = 0
            for slot, (low, high) in enumerate(pairs):
                age = self.coefficient_pair(slot, frame)
                for offset, value in ((0, low), (1, high)):
                    j = 2 * age + offset
                    if j > frame:
                        continue
                    coefficient = self.taps[n + HOP * j]
                    acc_re += coefficient * value[0]
                    acc_im += coefficient * value[1]
            self.memory[address][slot_new] = pairs[slot_new]
            outputs.append((sat(rnd(acc_re, 14), 16), sat(rnd(acc_im, 14), 16)))
        self.previous = list(spectrum)
        self.frame += 1
        return outputs


# TOP

class RunResult(NamedTuple):
    output: list
    counters: dict
    carriers: list
    trace: Optional[list] = None
    blanked: Optional[list] = None


# TRANSMIT INHIBIT

def write_sample(offset):
    """First output sample whose preceding cycle holds a TX_CTRL write executed ``offset``
    core cycles after output sample 0 appeared, while the output runs without a pause."""
    return offset + 2


def blanked_frames(inhibit, frames):
    """Frames blanked by the inhibit.

    ``inhibit`` lists (sample, value): from the cycle before output sample ``sample`` on,
    TX_CTRL holds ``value``. A write made while the data path waits counts at the first
    sample 0 after the wait. A frame is blanked when the register holds 1 in the cycle
    before its sample 0.
    """
    changes = sorted(inhibit, key=lambda change: change[0])
    blanked = []
    value = 0
    index = 0
    for frame in range(frames):
        while index < len(changes) and changes[index][0] <= HOP * frame:
            value = changes[index][1] & 1
            index += 1
        blanked.append(bool(value))
    return blanked


def apply_inhibit(output, blanked):
    return [(0, 0) if blanked[index // HOP] else sample for index, sample in enumerate(output)]


def run(config, packets, frames, available=None, wola="history", trace=False, inhibit=()):
    """Run the data path for ``frames`` frames.

    The model works frame by frame and has no notion of clock cycles or
    arrival times beyond the availability frames.  Packets are parsed in
    list order at the start of the frame in which they become available,
    before slot 0 of that frame, or right after the fetch of their ``slot``.
    A packet completed before a fetch that frees its carrier's timestamp
    record finds the record taken and gets none, while one completed in the
    cycle of that fetch takes it.  A testbench that compares against the
    model must therefore deliver every packet before the model parses it,
    and pace its packets so that the full-buffer decisions come out the
    same (with all packets at frame 0 a carrier takes at most 48 words).
    The configuration is fixed for the whole run.

    ``packets`` is a list in arrival order.  Each entry is a list of 32-bit
    words starting with the header, or a ``Packet``.  ``available`` may
    give the frame of each entry (it overrides ``Packet.available``); the
    default is frame 0 for a plain list.  ``wola`` selects "history" (the
    memory scheme of the hardware) or "direct".  With ``trace`` set, the
    result also holds per frame a dict with the carrier samples, the IFFT
    input and output, and the CARRIER_STATE value of each enabled carrier at
    the frame end.  ``inhibit`` lists TX_CTRL changes as ``blanked_frames`` takes them;
    blanking zeroes the output alone and leaves every state behind it as it was.

    Returns ``RunResult(output, counters, carriers, trace, blanked)``.  output is a
    list of 32 * frames (i, q) ints in order, counters a dict of the CNT_*
    registers and carriers a list of 32 ``CarrierState``.  For example::

        config = Config(overlap=6)
        config.set_carrier(3, mod=0, bin=5, rate=1 << 22, fine=100)
        words = [make_header(3, 0)] + pack_payload(0, symbols)
        output, counters, carriers, _ = run(config, [words], frames=40)
    """
    entries = []
    for index, item in enumerate(packets):
        packet = item if isinstance(item, Packet) else Packet(list(item))
        if available is not None:
            packet = Packet(packet.words, available[index], packet.first, packet.last,
                            packet.reset_after, packet.slot)
        entries.append(packet)

    counters = {name: 0 for name in COUNTER_NAMES}
    carriers = [CarrierState(rate=config.rate[c]) for c in range(CARRIERS)]
    parser = Parser(config, carriers, counters)
    synthesis = (WolaHistory(config.overlap) if wola == "history" else WolaDirect(config.overlap))
    output = []
    frames_trace = [] if trace else None
    next_packet = 0

    for frame in range(frames):
        at_fetch = {}
        while next_packet < len(entries) and entries[next_packet].available <= frame:
            packet = entries[next_packet]
            if packet.slot is not None and packet.available == frame:
                at_fetch.setdefault(packet.slot, []).append(packet)
            else:
                parser.packet(packet)
            next_packet += 1

        records = []
        samples = {}
        for carrier in range(CARRIERS):
            state = carriers[carrier]
            if not config.enable[carrier]:
                state.ts_valid = False
                state.ts_new = False
                for packet in at_fetch.get(carrier, []):
                    parser.packet(packet)
                continue
            i, q = carrier_slot(config, carrier, state, frame, counters)
            samples[carrier] = (i, q)
            records.append((config.bin[carrier], i, q, state.phi >> 6))
            state.phi = (state.phi + config.fine[carrier]) & 0xFFFF
            for packet in at_fetch.get(carrier, []):
                parser.packet(packet)

        spectrum_in = rotate_bins(records, frame)
        spectrum = ifft64(spectrum_in)
        output.extend(synthesis.step(spectrum))
        if trace:
            states = {carrier: carriers[carrier].state_register() for carrier in samples}
            frames_trace.append({"samples": samples, "ifft_in": spectrum_in, "ifft_out": spectrum,
                                 "states": states})

    blanked = blanked_frames(inhibit, frames)
    return RunResult(apply_inhibit(output, blanked), counters, carriers, frames_trace, blanked)
