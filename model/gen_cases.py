#!/usr/bin/env python3
# Test segment generator

import argparse
import csv
import math
import os
import sys
from collections import namedtuple
from pathlib import Path

# Keep numpy on one thread, because the generator shares the machine
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import separator_model as model

GENERATOR = "model/gen_cases.py"
SAMPLE_RATE = 3200.0
FREQ_UNITS_PER_HZ = 2 ** 24 / SAMPLE_RATE
DEVIATION_RAD = 1.1
CONFIG_LIMIT3 = (model.CONFIG_RESET & ~0x7) | 3
TAG_BASE = 0xC5A00000
COARSE_ERROR_HZ = 3.0
PHASE_WRAP_HEADER = 0x00592BDD
PHASE_WRAP_LEVEL_LIMIT = 160

BurstResult = namedtuple("BurstResult", "equal first freq_hz found")


# Frames

def encode(data, data_bits, poly):
    degree = poly.bit_length() - 1
    parity = model.poly_remainder(data << degree, data_bits + degree, poly)
    return (data << degree) | parity


def make_frame(rng, long_frame, flips=()):
    length = 144 if long_frame else 112
    bits = [0] * (length + 1)
    for i in range(1, 16):
        bits[i] = 1
    for i in range(16, 25):
        bits[i] = int(model.SYNC_BITS[i - 16])

    # Encode BCH-1, bit 25 being the format flag
    data = (1 if long_frame else 0) << 60
    data |= int(rng.integers(0, 1 << 60))
    codeword = encode(data, 61, model.BCH1_POLY)
    for position in range(82):
        bits[25 + position] = (codeword >> (81 - position)) & 1

    # Encode BCH-2, or fill plain bits on a short frame
    if long_frame:
        codeword = encode(int(rng.integers(0, 1 << 26)), 26, model.BCH2_POLY)
        for position in range(38):
            bits[107 + position] = (codeword >> (37 - position)) & 1
    else:
        for i in range(107, 113):
            bits[i] = int(rng.integers(0, 2))

    for i in flips:
        bits[i] ^= 1
    return bits


# Signal

class BurstSpec:
    def __init__(self, amplitude, phase, freq_hz, tau, long_frame, flips=()):
        self.amplitude = amplitude
        self.phase = phase
        self.freq_hz = freq_hz
        self.tau = tau
        self.long_frame = long_frame
        self.flips = tuple(flips)
        self.bits = None

    def length(self):
        return 144 if self.long_frame else 112

    def waveform(self):
        n = np.arange(model.SAMPLES)
        k = n - self.tau
        extent = model.CARRIER_SAMPLES + model.SAMPLES_PER_BIT * self.length()
        present = (k >= 0) & (k < extent)

        # Modulate biphase-L, with no modulation over the carrier
        bits = np.array(self.bits)
        j = np.clip(k - model.CARRIER_SAMPLES, 0, extent - model.CARRIER_SAMPLES - 1)
        bit = bits[(j >> 3) + 1]
        half = (j >> 2) & 1
        symbol = np.where(bit ^ half, 1.0, -1.0)
        symbol[k < model.CARRIER_SAMPLES] = 0.0

        phase = self.phase + 2 * np.pi * self.freq_hz * n / SAMPLE_RATE + DEVIATION_RAD * symbol
        return np.where(present, self.amplitude * np.exp(1j * phase), 0.0)


class CaseSpec:
    def __init__(self, name, description, seed, bursts, noise_sigma, config=model.CONFIG_RESET):
        self.name = name
        self.description = description
        self.seed = seed
        self.bursts = bursts
        self.noise_sigma = noise_sigma
        self.config = config
        self.tag = 0
        self.start = 0
        self.coarse = []
        self.fixed_coarse = None


def build_segment(case):
    rng = np.random.default_rng(case.seed)
    for burst in case.bursts:
        burst.bits = make_frame(rng, burst.long_frame, burst.flips)

    # Add noise, then quantize with saturation
    signal = sum(burst.waveform() for burst in case.bursts)
    noise = rng.normal(0.0, case.noise_sigma, (2, model.SAMPLES))
    samples_i = np.clip(np.round(signal.real + noise[0]), -128, 127).astype(int)
    samples_q = np.clip(np.round(signal.imag + noise[1]), -128, 127).astype(int)

    # Write the header, with coarse frequencies a few hertz off unless the case fixes them
    if case.fixed_coarse is None:
        case.coarse = []
        for burst in case.bursts:
            error = rng.uniform(-COARSE_ERROR_HZ, COARSE_ERROR_HZ)
            case.coarse.append(int(round((burst.freq_hz + error) * FREQ_UNITS_PER_HZ)) & model.MASK24)
    else:
        case.coarse = list(case.fixed_coarse)
    if not case.start:
        case.start = int(rng.integers(0, 1 << 32))

    words = [case.tag, case.coarse[0], case.coarse[1], case.start]
    for j in range(model.SAMPLES // 2):
        low = (samples_i[2 * j] & 0xFF) | ((samples_q[2 * j] & 0xFF) << 8)
        high = (samples_i[2 * j + 1] & 0xFF) | ((samples_q[2 * j + 1] & 0xFF) << 8)
        words.append(int(low | (high << 16)))
    return words


def random_collision(rng, name, description, seed, ratio=(0.3, 1.0), separation=(50.0, 600.0),
                     snr=(15.0, 25.0), long_frames=None, strong=(45.0, 60.0), aligned=False):
    strong_amplitude = rng.uniform(*strong)
    weak_amplitude = strong_amplitude * rng.uniform(*ratio)
    ratio_db = 20 * math.log10(strong_amplitude / weak_amplitude)

    # Draw the weaker burst's SNR so that the stronger one stays in range
    weak_snr = rng.uniform(snr[0], max(snr[0], snr[1] - ratio_db))
    noise_sigma = weak_amplitude / math.sqrt(2 * 10 ** (weak_snr / 10))

    amplitudes = [strong_amplitude, weak_amplitude]
    if rng.integers(0, 2):
        amplitudes.reverse()
    centre = rng.uniform(-600.0, 600.0)
    offset = rng.uniform(*separation) * (1 if rng.integers(0, 2) else -1)
    frequencies = [centre - offset / 2, centre + offset / 2]
    if long_frames is None:
        long_frames = [bool(rng.integers(0, 2)), bool(rng.integers(0, 2))]

    bursts = []
    for index in range(2):
        extent = model.CARRIER_SAMPLES + model.SAMPLES_PER_BIT * (144 if long_frames[index] else 112)
        tau = int(rng.integers(0, model.SAMPLES - extent + 1))
        if aligned:
            # Place the first carrier sample within one sample of a multiple of 8
            tau = 8 * int(rng.integers(1, (model.SAMPLES - extent) // 8)) + int(rng.integers(-1, 2))
        bursts.append(BurstSpec(amplitudes[index], rng.uniform(0, 2 * math.pi), frequencies[index],
                                tau, long_frames[index]))
    return CaseSpec(name, description, seed, bursts, noise_sigma)


# Model run and comparison

def record_frame(record, base):
    frame = 0
    for word in record[base:base + 4]:
        frame = (frame << 32) | word
    frame >>= 8
    return [(frame >> (144 - i)) & 1 for i in range(25, 145)]


class Outcome:
    def __init__(self, case, words):
        self.words = words
        self.pass_log = []
        self.engine_record, self.record = model.separate(words, case.config,
                                                         pass_end=self.log_pass)
        self.passes = (self.engine_record[0] >> 1) & 7
        self.converged = self.engine_record[0] & 1
        self.bursts = []
        for index, burst in enumerate(case.bursts):
            base = 1 + 8 * index
            decoded = record_frame(self.record, base + 4)
            equal = decoded[:burst.length() - 24] == burst.bits[25:burst.length() + 1]
            tau = (self.record[base + 1] - case.start) & model.MASK32
            freq_hz = model.signed(self.record[base + 2], 24) / FREQ_UNITS_PER_HZ
            self.bursts.append(BurstResult(equal, tau, freq_hz, self.record[base] & 1))

    def log_pass(self, p, tracked, result, burst_a, burst_b, stop, converged):
        self.pass_log.append((p, tracked.name, result.found, burst_a.same, burst_b.same))

    def same_after(self, p, name):
        for entry in self.pass_log:
            if entry[0] == p:
                return entry[3] if name == "A" else entry[4]
        return None

    def found_in(self, p):
        return any(entry[0] == p and entry[2] for entry in self.pass_log)

    def all_equal(self):
        return all(burst.equal for burst in self.bursts)

    def both_found(self):
        return all(burst.found for burst in self.bursts)


def run_case(case):
    words = build_segment(case)
    return Outcome(case, words)


# Case list

def fixed_case(name, description, seed, bursts, noise_sigma, config=model.CONFIG_RESET):
    return CaseSpec(name, description, seed, bursts, noise_sigma, config)


def search(name, description, base_seed, tries, predicate, config=model.CONFIG_RESET, **draw):
    for offset in range(tries):
        seed = base_seed + offset
        rng = np.random.default_rng(seed)
        case = random_collision(rng, name, description, seed, **draw)
        case.config = config
        outcome = run_case(case)
        if predicate(outcome):
            return case
    raise RuntimeError(f"{name}: no seed in {base_seed}..{base_seed + tries - 1} fits")


def typical(outcome):
    return outcome.all_equal() and outcome.both_found()


def case_list():
    cases = []

    # Typical collisions
    for index in range(4):
        cases.append(search(f"work{index}", "typical collision, mixed frame lengths",
                            1000 + 100 * index, 50,
                            lambda o: typical(o) and o.converged,
                            long_frames=[index % 2 == 0, index % 2 == 1]))
    cases.append(search("short_pair", "both frames short", 1500, 50,
                        lambda o: typical(o) and o.converged, long_frames=[False, False]))
    cases.append(search("long_pair", "both frames long", 1600, 50,
                        lambda o: typical(o) and o.converged, long_frames=[True, True]))

    # BCH flags on transmitted errors
    bursts = [BurstSpec(55.0, 0.7, -180.0, 33, False, flips=(61,)),
              BurstSpec(40.0, 2.9, 230.0, 200, True, flips=(121,))]
    cases.append(fixed_case("bch_errors",
                            "A has bit 61 flipped (BCH-1), B has bit 121 flipped (BCH-2)",
                            1700, bursts, 2.0))

    # Stop rule scenarios
    cases.append(search("limit6", "six passes without convergence, both syncs found", 1800, 400,
                        lambda o: o.passes == 6 and not o.converged and o.both_found(),
                        ratio=(0.85, 1.0), separation=(50.0, 120.0), snr=(15.0, 17.0)))
    cases.append(search("early4", "converged after pass 4", 1900, 50,
                        lambda o: typical(o) and o.converged and o.passes == 4))
    cases.append(search("r4_late", "B changes at pass 4, separation goes past pass 4", 2000, 400,
                        lambda o: o.same_after(3, "A") == 1 and o.same_after(4, "B") == 0
                        and o.found_in(2) and o.found_in(4),
                        ratio=(0.3, 0.6), snr=(15.0, 18.0)))

    # CONFIG pass limit of 3
    cases.append(search("limit3", "typical collision with pass_limit 3", 2100, 50,
                        lambda o: o.both_found() and o.all_equal(), config=CONFIG_LIMIT3))

    # Time of arrival off a multiple of 8, with the start time wrapping
    bursts = [BurstSpec(50.0, 1.3, 310.0, 153, True),
              BurstSpec(45.0, 4.4, -95.0, 607, False)]
    case = fixed_case("toa_ramp", "first carrier samples 153 and 607, start time wraps",
                      2200, bursts, 2.0)
    case.start = (1 << 32) - 384
    cases.append(case)

    # Spares for the reset, backpressure and queue tests
    for index in range(4):
        cases.append(search(f"spare{index}", "typical collision", 2300 + 100 * index, 50,
                            lambda o: typical(o) and o.converged))

    # One burst whose loop correction wraps past 2^23 inside the estimator window
    bursts = [BurstSpec(110.0, 2.84, 1123.64, 104, False)]
    case = fixed_case("phase_wrap", "one short burst 9 Hz above its header, cacc wraps inside the window",
                      2701, bursts, 2.0)
    case.fixed_coarse = [PHASE_WRAP_HEADER, PHASE_WRAP_HEADER]
    cases.append(case)

    for index, case in enumerate(cases):
        case.tag = TAG_BASE | (index << 4) | 0x5
    return cases


def require(condition, message):
    if not condition:
        raise RuntimeError(message)


def check_case(case, outcome):
    if case.name == "toa_ramp":
        for index, burst in enumerate(case.bursts):
            expected = (case.start + burst.tau) & model.MASK32
            actual = outcome.record[2 + 8 * index]
            require(actual == expected, f"toa_ramp burst {index}: time {actual:08x}, expected {expected:08x}")
    if case.name == "bch_errors":
        require(outcome.all_equal(), "bch_errors: frames differ from the transmitted bits")
        require(outcome.record[1] & 0xC == 0x4, "bch_errors: burst A flags")
        require(outcome.record[9] & 0xC == 0x8, "bch_errors: burst B flags")
    if case.name == "limit3":
        require(outcome.passes == 3 and not outcome.converged, "limit3: pass count")
    if case.name == "phase_wrap":
        level = outcome.record[4] & 0xFF
        frame_a = record_frame(outcome.record, 5)
        frame_b = record_frame(outcome.record, 13)
        length = 144 if frame_a[0] else 112
        copied = frame_a[:length - 24] == frame_b[:length - 24]
        require(level < PHASE_WRAP_LEVEL_LIMIT and not copied,
                f"phase_wrap: burst A level {level} (limit {PHASE_WRAP_LEVEL_LIMIT}), "
                f"burst B {'repeats' if copied else 'differs from'} A's frame bits")


# Segments built sample by sample

CONFIG_ONE_PASS = 0x04000001


def pack_segment(tag, freq_a, freq_b, start, sample_i, sample_q):
    words = [tag, freq_a, freq_b, start]
    for j in range(1024):
        low = ((sample_q[2 * j] & 0xFF) << 8) | (sample_i[2 * j] & 0xFF)
        high = ((sample_q[2 * j + 1] & 0xFF) << 8) | (sample_i[2 * j + 1] & 0xFF)
        words.append((high << 16) | low)
    return words


def long_run_segment(tag):
    # Shape Q so that every bit phase hits for eight samples in a row, and
    # give the eighth sample the largest level with a step at sample 1090
    sample_i = [0] * 2048
    sample_q = [0] * 2048
    for k in range(40):
        sample_q[860 + k] = 126 * (k + 1) // 40
    pattern = [1] * 15 + [int(b) for b in model.SYNC_BITS] + [1]
    level = 126 * 4
    n = 900
    for b, bit in enumerate(pattern):
        slope = 6 if b < 21 else 12
        for _ in range(8):
            level += -slope if bit else slope
            sample_q[n] = int(level / 4)
            n += 1
    value = int(level / 4)
    while value != 0:
        value += 1 if value < 0 else -1
        sample_q[n] = value
        n += 1
    sample_q[1090] += 20
    return pack_segment(tag, 0, 0x0001A2B3, 0x00C00000, sample_i, sample_q)


def strong_segment(tag):
    # Send one clean burst whose centre phase level passes 2,048
    sample_i = [0] * 2048
    sample_q = [0] * 2048
    frame = (0x7FFF << 129) | (0b000101111 << 120) | 0xD3A51C6EF07924B85D16A3C9E0F472
    for k in range(200, 712):
        sample_i[k] = 101
    n = 712
    for b in range(144):
        bit = (frame >> (143 - b)) & 1
        for k in range(8):
            sample_i[n] = 46
            sample_q[n] = 90 if bit ^ (k >= 4) else -90
            n += 1
    return pack_segment(tag, 0, 0x003C00F1, 0xFFFFFF00, sample_i, sample_q)


def built_cases(first_tag):
    return [
        ("long_run", "eight hits on every phase, the strongest last; sync at 1089",
         long_run_segment(first_tag), 1089 - model.SYNC_FIRST),
        ("strong", "one clean burst of amplitude 101; sync at 903",
         strong_segment(first_tag + 1), 903 - model.SYNC_FIRST),
    ]


def write_built_cases(out_dir, first_tag):
    rows = []
    for name, description, words, tau in built_cases(first_tag):
        _, record = model.separate(words, CONFIG_ONE_PASS)
        require((record[2] - words[3]) & 0xFFFFFFFF == tau, f"{name}: burst A time of arrival")
        require(record[1] & 0x1 == 1, f"{name}: burst A sync")
        model.write_hex(out_dir / f"{name}.seg.hex", words, GENERATOR)
        model.write_hex(out_dir / f"{name}.rec.hex", record, GENERATOR)
        model.write_hex(out_dir / f"{name}.cfg.hex", [CONFIG_ONE_PASS], GENERATOR)
        rows.append([name, f"{CONFIG_ONE_PASS:08x}", "1", "0"] + ["-"] * 10 + [description])
        print(f"{name:11s} passes 1 sync at {tau + model.SYNC_FIRST}", flush=True)
    return rows


# Output

def yes_no(flag):
    return "yes" if flag else "no"


def write_cases(out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    rows = []
    for case in case_list():
        outcome = run_case(case)
        check_case(case, outcome)
        model.write_hex(out_dir / f"{case.name}.seg.hex", outcome.words, GENERATOR)
        model.write_hex(out_dir / f"{case.name}.rec.hex", outcome.record, GENERATOR)
        model.write_hex(out_dir / f"{case.name}.cfg.hex", [case.config], GENERATOR)

        row = [case.name, f"{case.config:08x}", str(outcome.passes), str(outcome.converged)]
        for burst, result in zip(case.bursts, outcome.bursts):
            row += [yes_no(result.equal), str(burst.tau), str(result.first),
                    f"{burst.freq_hz:.1f}", f"{result.freq_hz:.1f}"]
        row += ["-"] * (5 * (2 - len(case.bursts)))
        row.append(case.description)
        rows.append(row)
        frames = "/".join(yes_no(result.equal) for result in outcome.bursts)
        print(f"{case.name:11s} passes {outcome.passes} converged {outcome.converged} frames {frames}", flush=True)
    rows += write_built_cases(out_dir, TAG_BASE + 0x100)

    header = ["name", "config", "passes", "converged"]
    for label in ("a", "b"):
        header += [f"{label}_bits_equal", f"{label}_first_truth", f"{label}_first_model",
                   f"{label}_freq_truth_hz", f"{label}_freq_model_hz"]
    header.append("description")
    with open(out_dir / "manifest.csv", "w", newline="") as handle:
        handle.write(f"# generated by {GENERATOR}\n")
        csv.writer(handle, lineterminator="\n").writerows([header] + rows)
    print(f"wrote {len(rows)} cases to {out_dir}")


def evaluate(count, seed, config, aligned):
    rng = np.random.default_rng(seed)
    print("trial ratio  sep_hz  snr_a  snr_b tau8 passes conv  found bits_a bits_b  dtau_a dtau_b  df_a_hz df_b_hz")
    frames_equal = 0
    found_count = 0
    converged_count = 0
    tau_errors = []
    freq_errors = []
    for trial in range(count):
        case = random_collision(rng, "evaluate", "", int(rng.integers(0, 1 << 31)), aligned=aligned)
        case.config = config
        outcome = run_case(case)
        amplitudes = [burst.amplitude for burst in case.bursts]
        snrs = [10 * math.log10(a * a / (2 * case.noise_sigma ** 2)) for a in amplitudes]
        dtau = [outcome.bursts[i].first - case.bursts[i].tau for i in range(2)]
        dfreq = [outcome.bursts[i].freq_hz - case.bursts[i].freq_hz for i in range(2)]
        equal = [outcome.bursts[i].equal for i in range(2)]
        frames_equal += sum(equal)
        converged_count += outcome.converged
        for index in range(2):
            if outcome.bursts[index].found:
                found_count += 1
                tau_errors.append(dtau[index])
                freq_errors.append(dfreq[index])
        separation = abs(case.bursts[1].freq_hz - case.bursts[0].freq_hz)
        print(f"{trial:5d} {min(amplitudes) / max(amplitudes):5.2f} {separation:7.1f} "
              f"{snrs[0]:6.1f} {snrs[1]:6.1f} {case.bursts[0].tau % 8}{case.bursts[1].tau % 8:>3d} "
              f"{outcome.passes:6d} {outcome.converged:4d} {outcome.bursts[0].found}{outcome.bursts[1].found:>3d} "
              f"{yes_no(equal[0]):>6s} {yes_no(equal[1]):>6s} {dtau[0]:7d} {dtau[1]:6d} "
              f"{dfreq[0]:8.2f} {dfreq[1]:7.2f}", flush=True)
    print(f"frames equal to the truth: {frames_equal} of {2 * count}")
    print(f"syncs found in the last pass: {found_count} of {2 * count}")
    print(f"collisions converged: {converged_count} of {count}")
    exact = sum(1 for error in tau_errors if error == 0)
    print(f"time of arrival, found bursts: {exact} of {len(tau_errors)} exact, "
          f"largest error {max([abs(error) for error in tau_errors], default=0)} samples")
    if freq_errors:
        rms = math.sqrt(sum(error * error for error in freq_errors) / len(freq_errors))
        print(f"frequency, found bursts: rms error {rms:.2f} Hz, "
              f"largest {max(abs(error) for error in freq_errors):.2f} Hz")


def main():
    parser = argparse.ArgumentParser(description="Generate the separator's test segments.")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases",
                        help="output folder (default tests/cases)")
    parser.add_argument("--evaluate", type=int, metavar="COUNT",
                        help="run COUNT random collisions and report accuracy instead")
    parser.add_argument("--seed", type=int, default=7, help="seed for --evaluate")
    parser.add_argument("--aligned", action="store_true",
                        help="with --evaluate, draw first carrier samples within one sample of a multiple of 8")
    parser.add_argument("--config", type=lambda text: int(text, 16), default=model.CONFIG_RESET,
                        help="CONFIG word in hex for --evaluate")
    args = parser.parse_args()
    if args.evaluate:
        evaluate(args.evaluate, args.seed, args.config, args.aligned)
    else:
        write_cases(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
