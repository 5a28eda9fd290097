#!/usr/bin/env python3
"""Stimulus and expected results for the lag-slice testbench."""

import argparse
import math
import os
import random

PASSES = 8
SEGMENT = 1055
WINDOW = 1024
DUMPS = 64


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def bit_reverse(value, bits):
    result = 0
    for bit in range(bits):
        if value >> bit & 1:
            result |= 1 << (bits - 1 - bit)
    return result


# replica

QUARTER_WAVE = [math.floor(89 * math.sin(2 * math.pi * (k + 0.5) / 1024) + 0.5) for k in range(256)]


def make_replica(chips, rate, accel):
    replica = []
    phase = 0
    step = rate & 0xFFFFFFFF
    for m in range(WINDOW):
        index = phase >> 22
        quadrant = index >> 8
        k = index & 0xFF
        low = QUARTER_WAVE[k]
        high = QUARTER_WAVE[255 - k]
        sine, cosine = [(low, high), (high, -low), (-low, -high), (-high, low)][quadrant]
        chip = chips[m // 2]
        sign_i = -1 if chip & 1 else 1
        sign_q = -1 if chip & 2 else 1
        replica.append((sign_i * cosine - sign_q * sine, sign_i * sine + sign_q * cosine))
        phase = (phase + step) & 0xFFFFFFFF
        step = (step + accel) & 0xFFFFFFFF
    return replica


# lanes

def lane_dumps(segment, replica, position):
    dumps = []
    for t in range(DUMPS):
        sum_i = 0
        sum_q = 0
        for m in range(16 * t, 16 * t + 16):
            x_i, x_q = segment[m + position]
            r_i, r_q = replica[m]
            sum_i += x_i * r_i + x_q * r_q
            sum_q += x_q * r_i - x_i * r_q
        dumps.append((saturate(sum_i >> 4, 16), saturate(sum_q >> 4, 16)))
    return dumps


# FFT with block floating point

TWIDDLE_I = [math.floor(16384 * math.cos(2 * math.pi * k / 64) + 0.5) for k in range(32)]
TWIDDLE_Q = [-math.floor(16384 * math.sin(2 * math.pi * k / 64) + 0.5) for k in range(32)]


def largest(arrays):
    return max(max(abs(i), abs(q)) for array in arrays for i, q in array)


def fft_pair(first, second):
    arrays = [list(first), list(second)]
    exponent = 0
    peak = largest(arrays)
    for stage in range(6):
        shift = 0 if peak < 8192 else 1 if peak < 16384 else 2
        exponent += shift
        span = 32 >> stage
        for array in arrays:
            for i in range(64):
                array[i] = (array[i][0] >> shift, array[i][1] >> shift)
            for i in range(64):
                if i % (2 * span) >= span:
                    continue
                k = (i % span) << stage
                u_i, u_q = array[i]
                v_i, v_q = array[i + span]
                d_i = u_i - v_i
                d_q = u_q - v_q
                e_i = d_i * TWIDDLE_I[k] - d_q * TWIDDLE_Q[k]
                e_q = d_i * TWIDDLE_Q[k] + d_q * TWIDDLE_I[k]
                array[i] = (saturate(u_i + v_i, 16), saturate(u_q + v_q, 16))
                array[i + span] = (saturate((e_i + 8192) >> 14, 16), saturate((e_q + 8192) >> 14, 16))
        peak = largest(arrays)
    bins = [[array[bit_reverse(f, 6)] for f in range(64)] for array in arrays]
    return bins, exponent


def magnitude(value):
    a = abs(value[0])
    b = abs(value[1])
    return max(a, b) + (min(a, b) >> 1)


# scenarios

def quantize(value):
    return (saturate(round(value.real), 8), saturate(round(value.imag), 8))


def make_search(rng, kind, partition):
    chips = [rng.randrange(4) for _ in range(512)]
    rate = rng.randrange(-(1 << 22), 1 << 22)
    accel = rng.randrange(-(1 << 10), 1 << 10)
    replica = make_replica(chips, rate, accel)
    length = 32 * (PASSES - 1) + SEGMENT
    window = [0j] * length
    if kind == "zero":
        samples = [(0, 0)] * length
    elif kind == "constant":
        replica = [(126, -126)] * WINDOW
        samples = [(117, -43)] * length
    else:
        amplitude, noise = {"burst": (0.35, 24.0), "full": (1.0, 0.0), "quiet": (0.1, 6.0)}[kind]
        lag = 32 * rng.randrange(PASSES) + 4 * partition + rng.randrange(4)
        doppler = rng.randrange(64) + rng.random() * 0.2
        for n in range(length):
            value = complex(rng.gauss(0, noise), rng.gauss(0, noise))
            if 0 <= n - lag < WINDOW:
                r_i, r_q = replica[n - lag]
                value += amplitude * complex(r_i, r_q) * complex(math.cos(2 * math.pi * doppler * n / 1024),
                                                                  math.sin(2 * math.pi * doppler * n / 1024))
            window[n] = value
        samples = [quantize(v) for v in window]
    segments = [samples[32 * p:32 * p + SEGMENT] for p in range(PASSES)]
    return segments, replica


def expected_results(segments, replica, partition):
    writes = []
    maxima = []
    surface = [0] * 512
    exponents = [0] * 16
    best = (0, 0, 0, 0, 0, 0)
    best_key = (0, 0, 0, 0)
    running = []
    for p in range(PASSES):
        dumps = [lane_dumps(segments[p], replica, 4 * partition + lane) for lane in range(4)]
        order = sorted((16 * t + 15 + lane, lane, t) for lane in range(4) for t in range(DUMPS))
        for _, lane, t in order:
            d_i, d_q = dumps[lane][t]
            writes.append((p & 1, 64 * (lane // 2) + t, lane & 1, (d_q & 0xFFFF) << 16 | (d_i & 0xFFFF)))
        pair_max = [largest(dumps[2 * q:2 * q + 2]) for q in range(2)]
        maxima.append((p & 1, pair_max[0], pair_max[1]))
        for q in range(2):
            bins, exponent = fft_pair(dumps[2 * q], dumps[2 * q + 1])
            exponents[2 * p + q] = exponent
            mags = [[magnitude(bins[l][f]) for f in range(64)] for l in range(2)]
            for f in range(32):
                surface[64 * p + 32 * q + f] = (mags[0][f] | mags[0][f + 32] << 16
                                                | mags[1][f] << 32 | mags[1][f + 32] << 48)
            for l in range(2):
                for f in range(64):
                    value = mags[l][f] << exponent
                    key = (value, -p, -(2 * q + l), -f)
                    if key > best_key:
                        best_key = key
                        best = (value, mags[l][f], exponent, p, 2 * q + l, f)
        running.append(best)
    return writes, maxima, surface, exponents, running


class Stream:
    """Cycle-by-cycle port stimulus, with a model of the replica chain."""

    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.chain = [None] * 4
        self.counting = False
        self.checking = False

    def garbage(self):
        rng = self.rng
        return (rng.randrange(2), rng.randrange(2), rng.randrange(2), rng.randrange(-128, 128), rng.randrange(-128, 128))

    def step(self, reset_n=1, clear=0, valid=0, sample=None, replica=None):
        if sample is None:
            sample = (self.rng.randrange(-128, 128), self.rng.randrange(-128, 128))
        if replica is None:
            replica = self.garbage()
        flush = clear or not reset_n
        if valid or flush:
            shifted = [replica] + self.chain[:3]
            self.chain = [None if s is None else ((0, 0, 0) + s[3:] if flush else s) for s in shifted]
        expected = self.chain[3]
        self.cycles.append(dict(reset_n=reset_n, clear=clear, valid=valid, sample=sample, replica=replica,
                                counting=self.counting, checking=self.checking and expected is not None,
                                expected=expected or (0, 0, 0, 0, 0)))

    def idle(self, cycles, **kwargs):
        for _ in range(cycles):
            self.step(**kwargs)

    def gap(self, probability):
        rng = self.rng
        if rng.random() < probability:
            self.idle(rng.choice([1, 1, 1, 2, 3, 7, 20]))

    def stream(self, segments, replica, partition, gaps, passes=PASSES, stop_at=None):
        for p in range(passes):
            for k in range(SEGMENT):
                if stop_at is not None and (p, k) == stop_at:
                    return
                self.gap(gaps)
                m = k - 4 * partition
                if 0 <= m < WINDOW:
                    marker = (1, int(m == 0), p & 1) + replica[m]
                else:
                    marker = (0, 0, p & 1) + replica[self.rng.randrange(WINDOW)]
                self.step(valid=1, sample=segments[p][k], replica=marker)
            self.idle(1 + (self.rng.randrange(4) if gaps else 0))

    def words(self):
        result = []
        for c in self.cycles:
            word = c["reset_n"] | c["clear"] << 1 | c["valid"] << 2
            word |= (c["sample"][0] & 0xFF) << 3 | (c["sample"][1] & 0xFF) << 11
            v, s, p, i, q = c["replica"]
            word |= v << 19 | s << 20 | p << 21 | (i & 0xFF) << 22 | (q & 0xFF) << 30
            word |= int(c["counting"]) << 38 | int(c["checking"]) << 39
            v, s, p, i, q = c["expected"]
            word |= v << 40 | s << 41 | p << 42 | (i & 0xFF) << 43 | (q & 0xFF) << 51
            result.append(word)
        return result


def write_hex(path, words, digits=16):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("scenario", choices=["burst", "full", "constant", "zero", "abort", "reset", "fft_abort"])
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--partition", type=int, choices=range(8), help="partition index, else drawn")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    partition = rng.randrange(8)
    if args.partition is not None:
        partition = args.partition
    stream = Stream(rng)

    stream.idle(6, reset_n=0)
    stream.idle(8, clear=1)
    stream.checking = True
    stream.idle(3)

    kind = {"abort": "quiet", "reset": "quiet", "fft_abort": "quiet"}.get(args.scenario, args.scenario)
    gaps = 0.0 if args.scenario in ("constant", "zero") else 0.3

    # an aborted search with a stronger peak, which must leave nothing behind
    if args.scenario in ("abort", "reset"):
        segments, replica = make_search(rng, "full", partition)
        stream.stream(segments, replica, partition, gaps, stop_at=(2, 600))
        if args.scenario == "abort":
            stream.idle(8, clear=1)
        else:
            stream.idle(5, reset_n=0)
            stream.idle(8, clear=1)

    # The FFT of pass 1 is in its fourth stage when this abort comes, so reads are in flight.
    if args.scenario == "fft_abort":
        segments, replica = make_search(rng, "full", partition)
        stream.stream(segments, replica, partition, 0.0, stop_at=(2, 200))
        stream.idle(8, clear=1)

    segments, replica = make_search(rng, kind, partition)
    stream.counting = True
    stream.stream(segments, replica, partition, gaps)
    stream.idle(4)

    writes, maxima, surface, exponents, running = expected_results(segments, replica, partition)

    os.makedirs(args.folder, exist_ok=True)
    cycles = stream.words()
    write_hex(os.path.join(args.folder, "stimulus.hex"), cycles)
    write_hex(os.path.join(args.folder, "writes.hex"),
              [b << 40 | a << 33 | u << 32 | d for b, a, u, d in writes])
    write_hex(os.path.join(args.folder, "maxima.hex"), [b << 32 | m1 << 16 | m0 for b, m0, m1 in maxima])
    write_hex(os.path.join(args.folder, "surface.hex"), surface)
    packed_exponents = sum(e << 4 * k for k, e in enumerate(exponents))
    write_hex(os.path.join(args.folder, "results.hex"),
              [len(cycles), len(writes), packed_exponents]
              + [mant | exponent << 16 | p << 20 | lane << 23 | f << 25 for _, mant, exponent, p, lane, f in running])
    value, mant, exponent, p, lane, f = running[-1]
    ties = sum(1 for w in range(512) for k in range(4)
               if (surface[w] >> 16 * k & 0xFFFF) << exponents[w // 32] == value)
    print(f"{args.scenario}: partition {partition}, {len(cycles)} cycles, peak value {value} "
          f"(mant {mant} exp {exponent}) at pass {p} lane {lane} bin {f}, {ties} cells at that value, "
          f"exponents {sorted(set(exponents))}")


if __name__ == "__main__":
    main()
