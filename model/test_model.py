import argparse
import math
import pathlib
import sys
import tempfile
import time
import traceback
import types

import numpy as np

MODEL = pathlib.Path(__file__).resolve().parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(MODEL))

import gen_tables  # noqa: E402
import sfb_model as model  # noqa: E402

RTL = MODEL.parent / "rtl"

FAULTS = ("tables", "rom", "slot", "zeroing", "parity", "packets", "fetch", "loop", "run", "inhibit", "record",
          "once", "floor")

# Model changes that the fault names above put back, each a text replaced in the model's source.
MUTANTS = {
    "record": ("            if not state.ts_valid:\n", "            if True:\n"),
    "once": ("    state.ts_new = False\n    fill_on", "    fill_on"),
    "floor": ("max(sat24(state.integ + (error >> config.ki)), floor)", "sat24(state.integ + (error >> config.ki))"),
}


def model_for(faults):
    """The model, or a copy of it with the changes of the named faults."""
    changes = [MUTANTS[name] for name in sorted(faults) if name in MUTANTS]
    if not changes:
        return model
    source = (MODEL / "sfb_model.py").read_text()
    for old, new in changes:
        if old not in source:
            raise RuntimeError(f"mutant text not found in the model: {old!r}")
        source = source.replace(old, new)
    name = "sfb_model_mutant_" + "_".join(sorted(faults & set(MUTANTS)))
    mutant = types.ModuleType(name)
    sys.modules[name] = mutant
    exec(compile(source, name, "exec"), mutant.__dict__)
    return mutant


# TABLES

def gray_ring(points, symbols):
    ring = sorted(symbols, key=lambda symbol: math.atan2(points[symbol][1], points[symbol][0]))
    return all(bin(ring[index] ^ ring[(index + 1) % len(ring)]).count("1") == 1 for index in range(len(ring)))


def check_tables(faults):
    misses = []
    quarter = list(gen_tables.QUARTER)
    if "tables" in faults:
        quarter[37] += 1
    for phase in range(1024):
        expected = (round(16384 * math.cos(2 * math.pi * phase / 1024)),
                    round(16384 * math.sin(2 * math.pi * phase / 1024)))
        folded = model.cos_sin(phase)
        if folded != expected:
            misses.append(f"cos_sin({phase}) = {folded}, rounding gives {expected}")
        for value in folded:
            if abs(value) not in quarter:
                misses.append(f"cos_sin({phase}) value {value} is no entry of Q")

    for mod, bits in enumerate(gen_tables.BITS_PER_SYMBOL):
        points = gen_tables.MAPPER[mod]
        outer = max(math.hypot(*point) for point in points)
        if abs(outer - 5200) > 1:
            misses.append(f"mapper {mod}: outer radius {outer:.1f}")
        for symbol, (i, q) in enumerate(points):
            if not (-8192 <= i < 8192 and -8192 <= q < 8192):
                misses.append(f"mapper {mod} symbol {symbol} outside 14 bits")
            if symbol >= 1 << bits and (i, q) != (0, 0):
                misses.append(f"mapper {mod} unused symbol {symbol} is not (0, 0)")
        if len(set(points[:1 << bits])) != 1 << bits:
            misses.append(f"mapper {mod}: repeated point")

    rings = {}
    for symbol, point in enumerate(gen_tables.MAPPER[3]):
        rings.setdefault(round(math.hypot(*point) / 100), []).append(symbol)
    if sorted(len(ring) for ring in rings.values()) != [4, 12, 16]:
        misses.append("32APSK rings are not 4 + 12 + 16")
    for mod, symbols in ((0, range(4)), (1, range(8)), (2, range(12))):
        if not gray_ring(gen_tables.MAPPER[mod], symbols):
            misses.append(f"mapper {mod}: ring not Gray coded")

    for phase, taps in enumerate(gen_tables.INTERP):
        if sum(taps) != 16384:
            misses.append(f"interpolator phase {phase} sums to {sum(taps)}")
        if any(not -32768 <= tap < 32768 for tap in taps):
            misses.append(f"interpolator phase {phase} outside 16 bits")

    for overlap, taps in gen_tables.PROTOTYPES.items():
        if len(taps) != 64 * overlap:
            misses.append(f"prototype {overlap}: {len(taps)} taps")
        if any(not -32768 <= tap < 32768 for tap in taps):
            misses.append(f"prototype {overlap} outside 16 bits")
        if taps != taps[::-1]:
            misses.append(f"prototype {overlap} not symmetric")
    return misses


# GENERATED ROM FILES

def check_roms(faults):
    misses = []
    with tempfile.TemporaryDirectory() as folder:
        written = gen_tables.write_modules(folder)
        if "rom" in faults:
            path = pathlib.Path(folder) / "sfb_interp_rom.sv"
            path.write_text(path.read_text().replace("4'd0: tap2 =", "4'd0: tap2 = 1 +", 1))
        for path in written:
            committed = RTL / path.name
            if not committed.exists():
                misses.append(f"{committed} missing")
                continue
            if committed.read_bytes() != path.read_bytes():
                misses.append(f"{committed.name} differs from what gen_tables.py writes now")
            if not committed.read_text().startswith(gen_tables.GENERATED_LINE):
                misses.append(f"{committed.name} lacks the generated-file line")
    return misses


# HISTORY SCHEME (R1)

class ReflectedHistory(model.WolaHistory):
    """Writes the new pair into slot u mod K, a reflection of the ages."""

    def write_slot(self, frame):
        return (frame // 2) % self.overlap


class UnzeroedHistory(model.WolaHistory):
    """Keeps every term, so the start-up content of the memory leaks out."""

    def step(self, spectrum):
        frame = self.frame
        self.frame = 2000 * self.overlap + frame
        outputs = super().step(spectrum)
        self.frame = frame + 1
        return outputs


def check_history(faults, frames=48):
    misses = []
    generator = np.random.default_rng(7)
    history_class = model.WolaHistory
    if "slot" in faults:
        history_class = ReflectedHistory
    if "zeroing" in faults:
        history_class = UnzeroedHistory
    for overlap in gen_tables.OVERLAPS:
        history = history_class(overlap, seed=overlap)
        spectra = []
        wrong = 0
        for frame in range(frames):
            values = generator.integers(-8192, 8192, size=(64, 2))
            spectrum = [(int(a), int(b)) for a, b in values]
            spectra.append(spectrum)
            got = history.step(spectrum)
            expected = model.wola_output(spectra, frame, gen_tables.PROTOTYPES[overlap])
            wrong += sum(1 for a, b in zip(got, expected) if a != b)
        if wrong:
            misses.append(f"K = {overlap}: {wrong} of {32 * frames} outputs differ from the direct sum")
    return misses


# TONES THROUGH ROTATOR, IFFT AND WOLA (R2)

def theta_without_parity(phase, bin_number, frame):
    return phase & 1023


# Worst-case error of one tone through the rotator and IFFT, as a vector
# magnitude in output LSBs.  The rotator rounds (0.5 each part) and its
# table is off by at most 0.5/16384 of the input.  With one bin in, every
# butterfly pair has one nonzero input, so each of stages 0 to 3 halves the
# incoming error and adds its own rounding and twiddle error, and stages 4
# and 5 use only the twiddles 1 and j, which are exact.
ROTATOR_ERROR = math.sqrt(2) * (0.5 + 8486 * 0.5 / 16384)
STAGE_ERROR = 2 * math.sqrt(2) * 0.5 + 6000 * math.sqrt(2) * 0.5 / 16384


def tone_ifft_error():
    error = ROTATOR_ERROR
    for _ in range(4):
        error = error / 2 + STAGE_ERROR
    return error


def tone_bound(overlap):
    taps = np.abs(np.array(gen_tables.PROTOTYPES[overlap]))
    spread = max(taps[n::32].sum() for n in range(32))
    return 0.5 + tone_ifft_error() * spread / 16384


def direct_bank(overlap, bin_number, values, frames):
    """y[m] = sum over frames t of h[m - 32 t] v_t exp(j 2 pi k m / 64), scaled as the IFFT and WOLA."""
    taps = np.array(gen_tables.PROTOTYPES[overlap], dtype=float)
    samples = np.arange(32 * frames)
    output = np.zeros(32 * frames, dtype=complex)
    carrier = np.exp(2j * np.pi * bin_number * samples / 64)
    for frame, value in enumerate(values):
        index = samples - 32 * frame
        inside = (index >= 0) & (index < len(taps))
        output[inside] += taps[index[inside]] * value * carrier[inside]
    return output / (16 * 16384)


def tone(overlap, bin_number, amplitude, fine, frames, theta):
    synthesis = model.WolaHistory(overlap, seed=bin_number)
    phi = 0
    values = []
    output = []
    for frame in range(frames):
        spectrum_in = model.rotate_bins([(bin_number, amplitude[0], amplitude[1], phi >> 6)], frame, theta)
        output.extend(synthesis.step(model.ifft64(spectrum_in)))
        angle = 2 * math.pi * (phi >> 6) / 1024
        values.append(complex(*amplitude) * complex(math.cos(angle), math.sin(angle)))
        phi = (phi + fine) & 0xFFFF
    return np.array([complex(i, q) for i, q in output]), values


def check_tones(faults, overlaps=gen_tables.OVERLAPS):
    misses = []
    theta = theta_without_parity if "parity" in faults else model.bin_theta
    for overlap in overlaps:
        bound = tone_bound(overlap)
        frames = 2 * overlap + 8
        worst = 0.0
        for bin_number in range(64):
            amplitude = (6000, 0) if bin_number % 2 == 0 else (4243, -4243)
            for fine in (0, 5003, 47111):
                got, values = tone(overlap, bin_number, amplitude, fine, frames, theta)
                expected = direct_bank(overlap, bin_number, values, frames)
                error = max(np.max(np.abs(got.real - expected.real)), np.max(np.abs(got.imag - expected.imag)))
                worst = max(worst, error)
                if error > bound:
                    misses.append(f"K = {overlap} bin {bin_number} fine {fine}: error {error:.2f} above {bound:.2f}")
                if fine == 0:
                    steady = got[32 * 2 * overlap:32 * 2 * overlap + 256]
                    power = np.abs(np.fft.fft(steady)[::4]) ** 2
                    peak = int(np.argmax(power))
                    share = power[bin_number] / power.sum()
                    if peak != bin_number or share < 0.999:
                        misses.append(f"K = {overlap} bin {bin_number}: tone lands in bin {peak}, share {share:.4f}")
        print(f"    K = {overlap}: worst tone error {worst:.2f} LSB, bound {bound:.2f}")
    return misses


# PACKETS

def check_packets(faults):
    misses = []
    config = model.Config(overlap=2)
    config.set_carrier(1, mod=0, bin=3)
    config.set_carrier(2, mod=1, bin=4)
    bad_tag = 5 if "packets" in faults else 3
    packets = [
        model.Packet([0x12345678, 1, 2], first=False),
        model.Packet([model.make_header(1, 0, tag=bad_tag), 7, 8]),
        model.Packet([model.make_header(1, 0)]),
        model.Packet([model.make_header(4, 0), 9]),
        model.Packet([model.make_header(1, 0)] + list(range(10)), last=False),
        model.Packet([model.make_header(1, 0)] + list(range(20))),
        model.Packet([model.make_header(2, 0)] + list(range(5)), last=False, reset_after=True),
        model.Packet([model.make_header(2, 0)] + list(range(30))),
        model.Packet([model.make_header(2, 0)] + list(range(30))),
        model.Packet([model.make_header(2, 0)] + list(range(18))),
    ]
    result = model.run(config, packets, frames=1)
    expected = {"CNT_FULL": 1, "CNT_BAD": 2, "CNT_DISABLED": 1, "CNT_CUT": 2, "CNT_UNDERFLOW": 0, "CNT_ALIGN": 0}
    if result.counters != expected:
        misses.append(f"counters {result.counters}, expected {expected}")
    fills = (result.carriers[1].fill, result.carriers[2].fill)
    if fills != (20, 48):
        misses.append(f"fills {fills}, expected (20, 48)")
    if result.carriers[1].buffer[:20] != list(range(20)):
        misses.append("carrier 1 buffer does not hold the completed packet")
    return misses


# SYMBOL FETCH, UNDERFLOW AND TIMESTAMP

def check_fetch(faults):
    misses = []
    for mod, bits in enumerate(gen_tables.BITS_PER_SYMBOL):
        per_word = 32 // bits
        count = 3 * per_word
        generator = np.random.default_rng(mod)
        symbols = [int(v) for v in generator.integers(0, 1 << bits, size=count)]
        config = model.Config(overlap=2)
        config.set_carrier(9, mod=mod, bin=10, rate=1 << 23)
        sent = symbols[1:] + symbols[:1] if "fetch" in faults else symbols
        words = [model.make_header(9, 5)] + model.pack_payload(mod, sent)
        frames = 2 * count + 8
        result = model.run(config, [words], frames=frames, trace=True)
        history = [(0, 0)] * 4
        for frame in range(frames):
            if frame % 2 == 1:
                index = frame // 2
                point = gen_tables.MAPPER[mod][symbols[index]] if index < count else (0, 0)
                history = [point] + history[:3]
            phase = ((frame + 1) % 2) * 8
            expected = model.interpolate(history, phase)
            got = result.trace[frame]["samples"][9]
            if got != expected:
                misses.append(f"mod {mod} frame {frame}: sample {got}, expected {expected}")
                break
        underflows = result.counters["CNT_UNDERFLOW"]
        if underflows != 4:
            misses.append(f"mod {mod}: {underflows} underflows, expected 4")
        state = result.carriers[9]
        if state.ts_error != 1 - 5 or state.state_register() >> 16 != 0xFFFC:
            misses.append(f"mod {mod}: timestamp error {state.ts_error}, expected -4")
    return misses


# LOOPS

def check_loop(faults):
    misses = []
    subject = model_for(faults)
    config = subject.Config()
    config.set_carrier(0, rate=1 << 20)
    config.set_loop_register(24 | (2 << 8) | (4 << 12) | (10 << 16) | (3 << 20) | (1 << 24) | (1 << 25))
    state = subject.CarrierState(rate=1 << 20)
    state.commit_pointer = 31 if "loop" in faults else 30
    state.ts_error = -4
    state.ts_new = True
    first = subject.loop_update(config, 0, state)
    second = subject.loop_update(config, 0, state)
    error_first = (6 << 10) + (-4 << 3)
    error_second = 6 << 10
    integ = (error_first >> 4) + (error_second >> 4)
    expected_first = (1 << 20) + (error_first >> 2) + (error_first >> 4)
    expected_second = (1 << 20) + (error_second >> 2) + integ
    if (first, second) != (expected_first, expected_second):
        misses.append(f"rates {first}, {second}, expected {expected_first}, {expected_second}")
    config.ts_en = False
    config.fill_en = False
    if subject.loop_update(config, 0, state) != 1 << 20 or state.integ != 0:
        misses.append("loops off do not give CARRIER_RATE with a cleared integrator")

    # taken in once, also while both loops are off
    state.ts_new = True
    subject.loop_update(config, 0, state)
    config.ts_en = True
    config.kp = 15
    if subject.loop_update(config, 0, state) != 1 << 20 or state.integ != 0:
        misses.append("a measurement taken in while the loops were off acts again")

    # integrator floor at half of CARRIER_RATE
    config.set_loop_register(24 | (0 << 8) | (0 << 12) | (8 << 20) | (1 << 25))
    config.rate[0] = 0x400000
    state = subject.CarrierState(rate=0x400000)
    rates = []
    for frame in range(6):
        state.ts_error = -20000
        state.ts_new = frame < 3
        rates.append(subject.loop_update(config, 0, state))
    if state.integ != -0x200000:
        misses.append(f"integrator {state.integ} after three large errors, expected {-0x200000}")
    if rates[3:] != [0x200000] * 3:
        misses.append(f"rates {rates[3:]} after the errors, expected half of CARRIER_RATE")
    return misses


# TIMESTAMP RECORD

def record_run(subject, stamps, slot_frame, slot, frames):
    """Carrier 5 in 32APSK at half a symbol a frame: packet A of one word, then packet B of one
    word completed in frame ``slot_frame`` at the fetch cycle of ``slot`` (None: before the frame)."""
    config = subject.Config(overlap=2)
    config.set_carrier(5, mod=3, bin=9, rate=1 << 23)
    packets = [subject.Packet([subject.make_header(5, stamps[0]), 0x12345678], available=0),
               subject.Packet([subject.make_header(5, stamps[1]), 0x0FEDCBA9], available=slot_frame, slot=slot)]
    return subject.run(config, packets, frames).carriers[5]


def check_record(faults):
    misses = []
    subject = model_for(faults)
    # A's symbol 0 is fetched in frame 1 and B's in frame 13.
    stamps = (1 - 14270, 13 + 13737)
    error_a = 14270
    error_b = -13737
    cases = (
        ("before the fetch", 1, 4, error_a),
        ("in the fetch cycle", 1, 5, error_b),
        ("after the fetch", 1, 6, error_b),
        ("in the next frame", 2, None, error_b),
    )
    for name, frame, slot, want in cases:
        early = record_run(subject, stamps, frame, slot, 6)
        late = record_run(subject, stamps, frame, slot, 20)
        if early.ts_error != error_a:
            misses.append(f"B completed {name}: error {early.ts_error} after A's first fetch, expected {error_a}")
        if late.ts_error != want or late.ts_valid or late.ts_new:
            misses.append(f"B completed {name}: error {late.ts_error} after B's first fetch, expected {want}, "
                          f"record taken {late.ts_valid}, measurement unread {late.ts_new}")

    # Several packets in the buffer: the first packet holds the record, and the first packet
    # completed after its measurement takes it next.
    config = subject.Config(overlap=2)
    config.set_carrier(2, mod=3, bin=4, rate=1 << 23)
    packets = [subject.Packet([subject.make_header(2, 1000 + k), k], available=0) for k in range(3)]
    packets += [subject.Packet([subject.make_header(2, 2000 + k), k], available=3 + k) for k in range(2)]
    wants = ((2, 1 - 1000), (36, 1 - 1000), (40, 37 - 2000), (52, 37 - 2000))
    for frames, want in wants:
        state = subject.run(config, packets, frames).carriers[2]
        if state.ts_error != want:
            misses.append(f"several packets, frame {frames}: error {state.ts_error}, expected {want}")
    return misses


# WHOLE RUN

def check_run(faults):
    misses = []
    config = model.Config(overlap=3)
    config.set_carrier(4, mod=0, bin=7, rate=3 << 21, fine=1200)
    config.set_carrier(6, mod=3, bin=7, rate=5 << 20, fine=64000)
    config.set_carrier(8, mod=2, bin=40, rate=1 << 23, fine=333)
    generator = np.random.default_rng(3)
    packets = []
    for carrier, mod in ((4, 0), (6, 3), (8, 2)):
        bits = gen_tables.BITS_PER_SYMBOL[mod]
        symbols = [int(v) for v in generator.integers(0, 1 << bits, size=40)]
        packets.append([model.make_header(carrier, 0)] + model.pack_payload(mod, symbols))
    frames = 30
    result = model.run(config, packets, frames=frames, trace=True)
    direct = model.run(config, packets, frames=frames, wola="direct")
    if result.output != direct.output:
        misses.append("history and direct WOLA disagree in a whole run")

    winner = 4 if "run" in faults else 6
    synthesis = model.WolaDirect(3)
    expected = []
    for frame in range(frames):
        samples = result.trace[frame]["samples"]
        phases = {c: (frame * config.fine[c]) & 0xFFFF for c in (winner, 8)}
        entries = [(config.bin[c], *samples[c], phases[c] >> 6) for c in (winner, 8)]
        expected.extend(synthesis.step(model.ifft64(model.rotate_bins(entries, frame))))
    wrong = sum(1 for a, b in zip(result.output, expected) if a != b)
    if wrong or len(result.output) != 32 * frames:
        misses.append(f"{wrong} of {32 * frames} outputs differ from the composed stages")
    return misses


# MAIN

def check_inhibit(faults):
    misses = []
    config = model.Config()
    config.set_carrier(2, mod=1, bin=9, rate=model.RATE_MAX, fine=0x1357)
    rng = np.random.default_rng(5)
    words = [model.make_header(2, 0)] + [int(value) for value in rng.integers(0, 1 << 32, size=40)]
    frames = 12
    plain = model.run(config, [words], frames)
    starts = [model.HOP * frame for frame in range(frames)]

    # writes two cycles, one cycle and no cycle ahead of a sample 0, a set and clear in
    # consecutive frames, and a write while the data path waits
    plans = (
        ([(model.write_sample(starts[3] - 2), 1)], {3, 4, 5, 6, 7, 8, 9, 10, 11}),
        ([(model.write_sample(starts[3] - 1), 1)], {4, 5, 6, 7, 8, 9, 10, 11}),
        ([(model.write_sample(starts[3]), 1)], {4, 5, 6, 7, 8, 9, 10, 11}),
        ([(model.write_sample(starts[2] - 2), 1), (model.write_sample(starts[3] - 2), 0)], {2}),
        ([(model.write_sample(starts[2] - 5), 1), (model.write_sample(starts[5] - 1), 0)], {2, 3, 4, 5}),
        ([(0, 1), (model.write_sample(starts[1] + 7), 0)], {0, 1}),
    )
    for inhibit, want in plans:
        if "inhibit" in faults:
            inhibit = [(sample - 1, value) for sample, value in inhibit]
        result = model.run(config, [words], frames, inhibit=inhibit)
        got = {frame for frame, blank in enumerate(result.blanked) if blank}
        if got != want:
            misses.append(f"inhibit {inhibit}: frames {sorted(got)} blanked, expected {sorted(want)}")
        for index, sample in enumerate(result.output):
            expected = (0, 0) if index // model.HOP in want else plain.output[index]
            if sample != expected:
                misses.append(f"inhibit {inhibit}: sample {index} is {sample}, expected {expected}")
                break
        if result.counters != plain.counters or result.carriers != plain.carriers:
            misses.append(f"inhibit {inhibit}: state behind the output changed")
    if not any(plain.output[start:start + model.HOP] != [(0, 0)] * model.HOP for start in starts[2:6]):
        misses.append("the unblanked frames are silent, so blanking shows nothing")
    return misses


CHECKS = (
    ("tables", check_tables),
    ("roms", check_roms),
    ("history", check_history),
    ("tones", check_tones),
    ("packets", check_packets),
    ("fetch", check_fetch),
    ("loop", check_loop),
    ("record", check_record),
    ("run", check_run),
    ("inhibit", check_inhibit),
)


def main():
    parser = argparse.ArgumentParser(description="Reference model checks.")
    parser.add_argument("--break", dest="faults", action="append", default=[], choices=FAULTS,
                        help="inject a known fault, to see that the checks catch it")
    parser.add_argument("--only", action="append", default=[], help="run only the named checks")
    arguments = parser.parse_args()
    faults = set(arguments.faults)

    failed = []
    for name, check in CHECKS:
        if arguments.only and name not in arguments.only:
            continue
        start = time.time()
        try:
            misses = check(faults)
        except Exception:
            traceback.print_exc()
            misses = ["crashed"]
        status = "FAIL" if misses else "PASS"
        print(f"{status} {name} ({time.time() - start:.1f} s)")
        for miss in misses[:10]:
            print(f"    {miss}")
        if len(misses) > 10:
            print(f"    and {len(misses) - 10} more")
        if misses:
            failed.append(name)

    if arguments.only and not any(name in arguments.only for name, _ in CHECKS):
        print("FAIL no check matches --only")
        return 1
    print("FAILED: " + ", ".join(failed) if failed else "ALL PASSED")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
