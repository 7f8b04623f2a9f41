#!/usr/bin/env python3
# Burst separator reference model

import argparse
import math
import signal
import sys
from pathlib import Path

MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK33 = (1 << 33) - 1

SEGMENT_WORDS = 1028
SAMPLES = 2048
CARRIER_SAMPLES = 512
SAMPLES_PER_BIT = 8
DEVIATION = 2937195
SYNC_WORD = 0xFFFE2F
SYNC_BITS = "000101111"
SYNC_FIRST = 703
SYNC_LAST = 1535
SYNC_TOLERANCE = 2
FRAME_BITS = 120
WINDOW = 512
LEVEL_SCALE = 1149
TRAILER = 0x5EB00012
CONFIG_RESET = 0x040005B6

# x^21+x^18+x^17+x^15+x^14+x^12+x^11+x^8+x^7+x^6+x^5+x+1
BCH1_POLY = 0b1001101101100111100011
# x^12+x^10+x^8+x^5+x^4+x^3+1
BCH2_POLY = 0b1010100111001

SIN = [math.floor(511 * math.sin(2 * math.pi * k / 1024) + 0.5) for k in range(1024)]
COS = [SIN[(k + 256) % 1024] for k in range(1024)]

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


class Config:
    def __init__(self, word):
        self.word = word & MASK32
        self.pass_limit = word & 0x7
        # Read 0 and 7 as 6, which is what the register stores for them
        if self.pass_limit in (0, 7):
            self.pass_limit = 6
        self.kp_shift = (word >> 4) & 0xF
        self.ki_shift = (word >> 8) & 0xF
        self.timing_threshold = (word >> 16) & 0xFFFF


class Burst:
    def __init__(self, name, freq):
        self.name = name
        self.f = freq & MASK24
        self.phi = 0
        self.a = 0
        self.tau = 0
        self.known = 0
        self.found = 0
        self.same = 0
        self.d = [0] * 145

    def frame_int(self):
        value = 0
        for i in range(25, 145):
            value = (value << 1) | self.d[i]
        return value

    def summary(self):
        return (f"{self.name}: f={self.f:06x} phi={self.phi:06x} a={self.a} tau={self.tau} "
                f"known={self.known} found={self.found} same={self.same} "
                f"d={self.frame_int():030x}")


class Segment:
    def __init__(self, words):
        if len(words) != SEGMENT_WORDS:
            raise ValueError(f"segment has {len(words)} words, expected {SEGMENT_WORDS}")
        self.words = [w & MASK32 for w in words]
        self.tag = self.words[0]
        self.freq_a = self.words[1] & MASK24
        self.freq_b = self.words[2] & MASK24
        self.start = self.words[3]
        self.x_i = []
        self.x_q = []
        for j in range(SAMPLES // 2):
            word = self.words[j + 4]
            for half in (word & 0xFFFF, word >> 16):
                self.x_i.append(signed(half, 8))
                self.x_q.append(signed(half >> 8, 8))


# Regeneration

def frame_bit(d, i):
    if i <= 15:
        return 1
    if i <= 24:
        return int(SYNC_BITS[i - 16])
    return d[i]


def regenerate(burst):
    g_i = [0] * SAMPLES
    g_q = [0] * SAMPLES
    if not burst.known:
        return g_i, g_q

    length = 144 if burst.d[25] else 112
    extent = CARRIER_SAMPLES + SAMPLES_PER_BIT * length
    rho = burst.phi
    for n in range(SAMPLES):
        k = n - burst.tau
        if 0 <= k < extent:
            m = 0
            if k >= CARRIER_SAMPLES:
                j = k - CARRIER_SAMPLES
                i = (j >> 3) + 1
                h = (j >> 2) & 1
                m = 1 if frame_bit(burst.d, i) ^ h else -1
            phase = (rho + m * DEVIATION) & MASK24
            q = phase >> 14
            g_i[n] = (burst.a * COS[q]) >> 9
            g_q[n] = (burst.a * SIN[q]) >> 9
        rho = (rho + burst.f) & MASK24
    return g_i, g_q


# Tracker and estimator for one pass

class PassResult:
    def __init__(self):
        self.found = False
        self.n_s = None
        self.d_new = [0] * 145
        self.sc = 0
        self.si = 0
        self.sa = 0


def sync_state(searching, collected, register):
    if searching:
        return f"search R={register:06x}"
    if collected < FRAME_BITS:
        return f"frame {collected:3d} R={register:06x}"
    return f"done R={register:06x}"


def run_pass(segment, tracked, other, config, trace=None):
    g_i, g_q = regenerate(other)
    kp = config.kp_shift
    ki = config.ki_shift
    threshold = config.timing_threshold
    result = PassResult()

    theta = tracked.phi
    integrator = 0
    cacc = 0
    v_history = []
    z_q_history = []
    h_history = []
    d_history = []

    s = None
    s_previous = None
    a_t = 0
    adj = 0

    registers = [0] * 8
    energies = [0] * 8
    register = 0
    best_energy = 0
    searching = True
    run_start = None
    run_length = 0
    collected = 0
    window_end = None
    timing_from = None
    window_phase = None
    cacc_previous = 0

    for n in range(SAMPLES):
        # Subtract the other burst
        r_i = segment.x_i[n] - g_i[n]
        r_q = segment.x_q[n] - g_q[n]

        # Derotate and detect the phase
        t = theta >> 14
        c = COS[t]
        sn = SIN[t]
        z_i = (r_i * c + r_q * sn) >> 9
        z_q = (r_q * c - r_i * sn) >> 9
        e = z_q

        # Filter the phase error
        v = ((e << kp) + integrator) & MASK24
        v_history.append(v)
        v_delayed = v_history[n - 8] if n >= 8 else 0

        # Form the bit metric
        z_q_history.append(z_q)
        h = sum(z_q_history[max(0, n - 3):n + 1])
        h_history.append(h)
        d = (h_history[n - 4] if n >= 4 else 0) - h
        d_history.append(d)

        # Sum the estimator window, using cacc and I before this sample's update
        # The phase follows cacc across its wrap, so that SC averages a continuous phase.
        if window_end is not None and n <= window_end:
            if window_phase is None:
                window_phase = signed(cacc, 24)
            else:
                window_phase += signed(cacc - cacc_previous, 24)
            result.sc = (result.sc + window_phase) & MASK33
            result.si += signed(integrator, 24)
        cacc_previous = cacc

        s_shown = "-" if s is None else s
        decision = None
        if searching:
            # Search the sync on all eight bit phases
            phase = n % 8
            registers[phase] = ((registers[phase] << 1) | (1 if d > 0 else 0)) & MASK24
            energies[phase] = energies[phase] - (energies[phase] >> 2) + abs(d)
            register = registers[phase]
            hit = bin(register ^ SYNC_WORD).count("1") <= SYNC_TOLERANCE
            if run_start is None:
                if hit and SYNC_FIRST <= n <= SYNC_LAST - 7:
                    run_start = n
                    run_length = 1
                    best_n = n
                    best_energy = energies[phase]
            elif hit and run_length < 7:
                run_length += 1
                if energies[phase] > best_energy:
                    best_n = n
                    best_energy = energies[phase]
            else:
                searching = False
                result.found = True
                result.n_s = best_n
                window_end = result.n_s + WINDOW
                s = 7 - (n - result.n_s)
                timing_from = result.n_s + 9
        else:
            # Decide at a symbol end, then update the bit timing
            symbol_end = s == 0
            if symbol_end:
                decision = 1 if d > 0 else 0
                s_next = 7 + adj
                adj = 0
            else:
                s_next = s - 1
            if n >= timing_from and s_previous == 0:
                d_early = d_history[n - 2]
                a_t += abs(d) - abs(d_early)
                if a_t >= threshold:
                    adj = 1
                    a_t = 0
                elif a_t <= -threshold:
                    adj = -1
                    a_t = 0
            if symbol_end:
                if collected < FRAME_BITS:
                    result.d_new[25 + collected] = decision
                    collected += 1
                if n <= window_end:
                    result.sa += abs(d)
            s_previous = s
            s = s_next

        if trace is not None:
            trace(n, segment.x_i[n], segment.x_q[n], g_i[n], g_q[n], r_i, r_q, theta, t,
                  z_i, z_q, e, v, integrator, cacc, h, d, s_shown, decision, a_t, adj,
                  sync_state(searching, collected, register))

        # Advance the loop to sample n + 1
        integrator = (integrator + (e << ki)) & MASK24
        theta = (theta + tracked.f + v_delayed) & MASK24
        cacc = (cacc + v_delayed) & MASK24

    return result


def update_estimates(tracked, result):
    if not result.found:
        tracked.found = 0
        tracked.same = 0
        return

    cm = result.sc >> 9
    im = result.si >> 9
    nc = result.n_s + 256
    tracked.f = (tracked.f + im) & MASK24
    tracked.phi = (tracked.phi + cm - im * nc) & MASK24
    tracked.a = min(255, (result.sa * LEVEL_SCALE) >> 19)
    tracked.tau = result.n_s - SYNC_FIRST
    last = 144 if result.d_new[25] else 112
    tracked.same = 1 if tracked.known and result.d_new[25:last + 1] == tracked.d[25:last + 1] else 0
    tracked.d = list(result.d_new)
    tracked.known = 1
    tracked.found = 1


# Engine

def frame_words(burst):
    value = burst.frame_int() << 8
    return [(value >> (32 * (3 - w))) & MASK32 for w in range(4)]


def run_engine(segment, config, trace=None, pass_end=None, pass_filter=None):
    burst_a = Burst("A", segment.freq_a)
    burst_b = Burst("B", segment.freq_b)
    passes = 0
    converged = 0

    for p in range(1, 7):
        tracked, other = (burst_a, burst_b) if p % 2 else (burst_b, burst_a)
        sample_trace = trace if pass_filter in (None, p) else None
        if sample_trace is not None:
            print(f"# pass {p} tracks {tracked.name}, subtracts {other.name}")
        result = run_pass(segment, tracked, other, config, sample_trace)
        update_estimates(tracked, result)
        passes = p

        converged = 1 if p >= 4 and burst_a.same and burst_b.same else 0
        stop = p == config.pass_limit or converged
        if pass_end is not None and pass_filter in (None, p):
            pass_end(p, tracked, result, burst_a, burst_b, stop, converged)
        if stop:
            break

    record = [converged | (passes << 1) | (burst_a.found << 4) | (burst_b.found << 5)]
    for burst in (burst_a, burst_b):
        record.append((burst.a << 24) | burst.tau)
        record.append(signed(burst.f, 24) & MASK32)
        record.extend(frame_words(burst))
    return record


# Formatter

def poly_remainder(value, width, poly):
    degree = poly.bit_length() - 1
    for bit in range(width - 1, degree - 1, -1):
        if (value >> bit) & 1:
            value ^= poly << (bit - degree)
    return value


def syndromes(frame):
    bch1 = poly_remainder(frame >> 38, 82, BCH1_POLY)
    bch2 = poly_remainder(frame & ((1 << 38) - 1), 38, BCH2_POLY)
    return bch1, bch2


def format_record(engine_record, tag, start):
    summary = engine_record[0]
    converged = summary & 1
    passes = (summary >> 1) & 0x7
    record = [tag & MASK32]
    for index in range(2):
        base = 1 + 6 * index
        found = (summary >> (4 + index)) & 1
        level = engine_record[base] >> 24
        tau = engine_record[base] & 0x7FF
        freq = engine_record[base + 1]
        words = engine_record[base + 2:base + 6]
        frame = 0
        for word in words:
            frame = (frame << 32) | word
        frame >>= 8
        long_frame = (frame >> 119) & 1
        bch1, bch2 = syndromes(frame)
        status = found
        status |= long_frame << 1
        status |= (1 if bch1 else 0) << 2
        status |= (1 if long_frame and bch2 else 0) << 3
        status |= passes << 4
        status |= converged << 7
        record.append(status)
        record.append((start + tau) & MASK32)
        record.append(freq)
        record.append(level)
        record.extend(words)
    record.append(TRAILER)
    return record


def separate(words, config_word, trace=None, pass_end=None, pass_filter=None):
    segment = Segment(words)
    engine_record = run_engine(segment, Config(config_word), trace, pass_end, pass_filter)
    result_record = format_record(engine_record, segment.tag, segment.start)
    return engine_record, result_record


# Case files

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            words.append(int(line, 16))
    return words


def write_hex(path, words, generator):
    with open(path, "w") as handle:
        handle.write(f"// generated by {generator}\n")
        for word in words:
            handle.write(f"{word & MASK32:08x}\n")


def load_case(name, cases_dir):
    words = read_hex(cases_dir / f"{name}.seg.hex")
    config_path = cases_dir / f"{name}.cfg.hex"
    config_word = read_hex(config_path)[0] if config_path.exists() else CONFIG_RESET
    return words, config_word


# Command line

TRACE_HEADER = ("n x_I x_Q g_I g_Q r_I r_Q theta t z_I z_Q e v I cacc H D s dec A_t adj sync")

TRACE_HELP = """\
trace columns, one line per sample n of each pass:
  n          sample index
  x_I x_Q    replayed sample, signed
  g_I g_Q    regenerated other burst
  r_I r_Q    residual
  theta      NCO phase theta[n], hex, 24 bits
  t          table index theta[n] >> 14
  z_I z_Q    derotated residual
  e          phase detector output (z_Q)
  v          loop filter output v[n], hex, 24 bits
  I          integrator I[n] before the update by e[n], hex, 24 bits
  cacc       correction sum cacc[n], hex, 24 bits
  H D        half-bit sum and bit metric
  s          down-counter s[n]
  dec        decision at a symbol end, '-' elsewhere
  A_t adj    timing accumulator and pending adjustment after sample n
  sync       'search', 'frame K' (K frame bits taken) or 'done', with R_k of
             phase n mod 8 while searching

At each pass end the tracked burst's window sums (n_s, SC, SI, SA), the state
of both bursts and the stop decision are printed.
"""


def print_trace_line(n, x_i, x_q, g_i, g_q, r_i, r_q, theta, t, z_i, z_q, e, v, integrator,
                     cacc, h, d, s, decision, a_t, adj, sync):
    dec = "-" if decision is None else str(decision)
    print(f"{n:4d} {x_i:4d} {x_q:4d} {g_i:4d} {g_q:4d} {r_i:4d} {r_q:4d} {theta:06x} {t:4d} "
          f"{z_i:4d} {z_q:4d} {e:4d} {v:06x} {integrator:06x} {cacc:06x} {h:5d} {d:6d} "
          f"{s} {dec} {a_t:6d} {adj:2d} {sync}")


def print_pass_end(p, tracked, result, burst_a, burst_b, stop, converged):
    if result.found:
        print(f"# pass {p} end: {tracked.name} sync at n_s={result.n_s} "
              f"SC={result.sc} SI={result.si} SA={result.sa}")
    else:
        print(f"# pass {p} end: {tracked.name} sync not found")
    print(f"#   {burst_a.summary()}")
    print(f"#   {burst_b.summary()}")
    if not stop:
        decision = "continue"
    elif converged:
        decision = "stop, converged"
    else:
        decision = "stop, pass limit"
    print(f"#   {decision}")


def print_record(label, words):
    print(label)
    for index, word in enumerate(words):
        print(f"  {index:2d}  {word:08x}")


def main():
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("case", help="case name under the cases folder")
    common.add_argument("--cases", type=Path, default=CASES_DIR,
                        help="folder holding the case files (default tests/cases)")

    parser = argparse.ArgumentParser(
        description="Bit-accurate model of the burst separator engine and formatter.",
        epilog=TRACE_HELP,
        formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    trace_parser = commands.add_parser(
        "trace", parents=[common], help="print the per-sample trace of a case",
        epilog=TRACE_HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    trace_parser.add_argument("--pass", dest="pass_number", type=int, help="print only pass P")
    trace_parser.add_argument("--from", dest="first", type=int, default=0, help="first sample")
    trace_parser.add_argument("--to", dest="last", type=int, default=SAMPLES - 1, help="last sample")

    commands.add_parser("record", parents=[common], help="print the engine and result records")

    args = parser.parse_args()

    # Stop quietly when the output is cut short by a pager or head
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    words, config_word = load_case(args.case, args.cases)

    if args.command == "record":
        engine_record, result_record = separate(words, config_word)
        print(f"case {args.case}, CONFIG {config_word:08x}")
        print_record("engine record", engine_record)
        print_record("result record", result_record)
        return 0

    def trace(n, *values):
        if args.first <= n <= args.last:
            print_trace_line(n, *values)

    print(f"# case {args.case}, CONFIG {config_word:08x}")
    print(f"# {TRACE_HEADER}")
    engine_record, result_record = separate(words, config_word, trace, print_pass_end,
                                            args.pass_number)
    print_record("# engine record", engine_record)
    print_record("# result record", result_record)
    return 0


if __name__ == "__main__":
    sys.exit(main())
