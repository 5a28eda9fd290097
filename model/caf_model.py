"""Bit-exact reference model of the fundao-caf search."""

import argparse
import math
import os
import sys
from dataclasses import dataclass
from pathlib import Path

# The model uses no BLAS, so its thread pool is kept to one thread.
for _name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import numpy as np  # noqa: E402

LAGS = 256
BINS = 64
LANES = 4
PARTITIONS = 8
PASSES = 8
CHAIN = PARTITIONS * LANES
REPLICA = 1024
DUMP = 16
DUMPS = REPLICA // DUMP
SEGMENT = REPLICA + CHAIN - 1
WINDOW = (PASSES - 1) * CHAIN + SEGMENT
PREAMBLE_WORDS = 32
SURFACE_WORDS = 512
READOUT_WORDS = PARTITIONS * SURFACE_WORDS + PARTITIONS
STAGES = 6

RECORD_FIELDS = {
    "lag": (0, 8),
    "bin": (8, 6),
    "lag_frac": (16, 8),
    "bin_frac": (24, 8),
    "mant": (32, 16),
    "exp": (48, 4),
    "lag_edge": (52, 1),
    "lag_flat": (53, 1),
    "bin_flat": (54, 1),
    "misframe": (55, 1),
    "aborted": (56, 1),
    "readout": (57, 1),
    "weak": (58, 1),
    "seq": (60, 4),
}


def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(x, -top - 1, top)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ingress scaling

def ingress_shift(config):
    return min((config >> 8) & 0xF, 8)


def ingress(x, shift):
    x = np.asarray(x, dtype=np.int64)
    half = 0 if shift == 0 else 1 << (shift - 1)
    return sat((x + half) >> shift, 8)


# tables

def quarter_wave_table():
    return np.array([math.floor(89 * math.sin(2 * math.pi * (k + 0.5) / 1024) + 0.5)
                     for k in range(256)], dtype=np.int64)


def twiddles():
    w_i = [math.floor(16384 * math.cos(2 * math.pi * k / 64) + 0.5) for k in range(32)]
    w_q = [-math.floor(16384 * math.sin(2 * math.pi * k / 64) + 0.5) for k in range(32)]
    return np.array(w_i, dtype=np.int64), np.array(w_q, dtype=np.int64)


TABLE = quarter_wave_table()
TWIDDLE_I, TWIDDLE_Q = twiddles()


def bitrev6(i):
    i = np.asarray(i)
    out = np.zeros_like(i)
    for bit in range(6):
        out |= ((i >> bit) & 1) << (5 - bit)
    return out


BITREV = bitrev6(np.arange(BINS))


# replica

def replica_phase(rate, accel):
    m = np.arange(REPLICA, dtype=np.int64)
    rate &= 0xFFFFFFFF
    accel &= 0xFFFFFFFF
    phase = m * rate + (m * (m - 1) // 2) * accel
    return phase & 0xFFFFFFFF


def preamble_chips(preamble):
    chips = np.arange(REPLICA // 2)
    words = np.array([preamble[c // 16] for c in chips], dtype=np.int64)
    shift = 2 * (chips % 16)
    chip_i = 1 - 2 * ((words >> shift) & 1)
    chip_q = 1 - 2 * ((words >> (shift + 1)) & 1)
    return chip_i, chip_q


def replica(preamble, rate, accel):
    index = replica_phase(rate, accel) >> 22
    quadrant = index >> 8
    k = index & 0xFF
    low = TABLE[k]
    high = TABLE[255 - k]
    sin = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [low, high, -low], -high)
    cos = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [high, -low, -high], low)

    chip_i, chip_q = preamble_chips(preamble)
    ci = np.repeat(chip_i, 2)
    cq = np.repeat(chip_q, 2)
    return ci * cos - cq * sin, ci * sin + cq * cos


# lanes

def pass_dumps(seg_i, seg_q, rep_i, rep_q):
    """Dumps D[n][t] of the 32 chain positions for one segment."""
    seg_i = np.asarray(seg_i, dtype=np.int64)
    seg_q = np.asarray(seg_q, dtype=np.int64)
    view_i = np.lib.stride_tricks.sliding_window_view(seg_i, REPLICA)[:CHAIN]
    view_q = np.lib.stride_tricks.sliding_window_view(seg_q, REPLICA)[:CHAIN]
    prod_i = view_i * rep_i + view_q * rep_q
    prod_q = view_q * rep_i - view_i * rep_q
    acc_i = prod_i.reshape(CHAIN, DUMPS, DUMP).sum(axis=2)
    acc_q = prod_q.reshape(CHAIN, DUMPS, DUMP).sum(axis=2)
    return sat(acc_i >> 4, 16), sat(acc_q >> 4, 16)


# corner turn

def cturn_words(dump_i, dump_q, partition):
    """Image of one partition's corner-turn bank after a pass, 128 words."""
    words = np.zeros(2 * DUMPS, dtype=np.uint64)
    for j in range(LANES):
        n = LANES * partition + j
        half = ((dump_q[n] & 0xFFFF) << 16) | (dump_i[n] & 0xFFFF)
        base = DUMPS * (j // 2)
        words[base:base + DUMPS] |= half.astype(np.uint64) << np.uint64(32 * (j % 2))
    return words


def pair_maxima(dump_i, dump_q):
    """Largest abs component of each lane pair, pairs in chain order."""
    both = np.maximum(np.abs(dump_i), np.abs(dump_q))
    return both.reshape(-1, 2 * DUMPS).max(axis=1)


# FFT and block floating point

def block_shift(largest):
    largest = np.asarray(largest)
    return np.where(largest < 8192, 0, np.where(largest < 16384, 1, 2))


def butterfly(u_i, u_q, v_i, v_q, k):
    """One radix-2 DIF butterfly; returns the upper and lower outputs before saturation."""
    sum_i = u_i + v_i
    sum_q = u_q + v_q
    d_i = u_i - v_i
    d_q = u_q - v_q
    w_i = TWIDDLE_I[k]
    w_q = TWIDDLE_Q[k]
    e_i = d_i * w_i - d_q * w_q
    e_q = d_i * w_q + d_q * w_i
    return sum_i, sum_q, (e_i + 8192) >> 14, (e_q + 8192) >> 14


def fft_stage(a_i, a_q, stage, shift):
    """Stage `stage` over arrays of shape (..., 64), the shift broadcast over the leading axes."""
    span = 32 >> stage
    shape = a_i.shape
    shift = np.asarray(shift)[..., None]
    a_i = (a_i >> shift).reshape(shape[:-1] + (BINS // (2 * span), 2, span))
    a_q = (a_q >> shift).reshape(shape[:-1] + (BINS // (2 * span), 2, span))
    k = np.arange(span) << stage
    top_i, top_q, low_i, low_q = butterfly(a_i[..., 0, :], a_q[..., 0, :],
                                           a_i[..., 1, :], a_q[..., 1, :], k)
    raw_i = np.stack([top_i, low_i], axis=-2).reshape(shape)
    raw_q = np.stack([top_q, low_q], axis=-2).reshape(shape)
    out_i = sat(raw_i, 16)
    out_q = sat(raw_q, 16)
    clipped = (out_i != raw_i) | (out_q != raw_q)
    return out_i, out_q, int(clipped.sum())


def fft_pairs(pair_i, pair_q, first_max):
    """Block-floating-point FFT of lag pairs, shape (pairs, 2, 64), bins in natural order.

    Returns the spectra, the shift of every stage (pairs, 6) and the count of saturated
    butterfly outputs.
    """
    a_i = np.asarray(pair_i, dtype=np.int64)
    a_q = np.asarray(pair_q, dtype=np.int64)
    largest = np.asarray(first_max, dtype=np.int64)
    shifts = []
    clipped = 0
    for stage in range(STAGES):
        shift = block_shift(largest)
        shifts.append(shift)
        a_i, a_q, count = fft_stage(a_i, a_q, stage, shift[..., None])
        clipped += count
        largest = np.maximum(np.abs(a_i), np.abs(a_q)).max(axis=(-2, -1))
    return a_i[..., BITREV], a_q[..., BITREV], np.stack(shifts, axis=-1), clipped


def magnitude(x_i, x_q):
    abs_i = np.abs(x_i)
    abs_q = np.abs(x_q)
    return np.maximum(abs_i, abs_q) + (np.minimum(abs_i, abs_q) >> 1)


# merger

def fit(y0, ym, yp):
    """Parabolic offset in 1/128 cell and the flat flag."""
    num = yp - ym
    den = 2 * (2 * y0 - ym - yp)
    if den == 0:
        return 0, 1
    quotient = abs(128 * num) // den
    return (-quotient if num < 0 else quotient), 0


def partition_of(lag):
    return (lag % CHAIN) // LANES


def partition_peaks(value):
    """Peak tracker of each partition: (value, lag, bin) with ties to the smaller lag, then bin."""
    peaks = []
    for part in range(PARTITIONS):
        lags = np.array([p * CHAIN + part * LANES + j for p in range(PASSES) for j in range(LANES)])
        cells = value[lags]
        flat = int(np.argmax(cells))
        lag = int(lags[flat // BINS])
        peaks.append((int(cells.flat[flat]), lag, flat % BINS))
    return peaks


def merge_peaks(peaks):
    return min(peaks, key=lambda peak: (-peak[0], peak[1], peak[2]))


def is_weak(mant, exp, threshold):
    """The peak magnitude against the search's copy of THRESHOLD, unsigned and strict."""
    return int((int(mant) << int(exp)) < (int(threshold) & 0xFFFFFFFF))


def merge(mant, lag_exp, readout=0, threshold=0):
    """Record fields from the surface mantissas (256, 64) and the exponent of each lag."""
    value = np.asarray(mant, dtype=np.int64) << np.asarray(lag_exp, dtype=np.int64)[:, None]
    peaks = partition_peaks(value)
    y0, lag, bin_ = merge_peaks(peaks)
    fields = dict.fromkeys(RECORD_FIELDS, 0)
    fields.update(lag=lag, bin=bin_, readout=readout)
    # The trackers start at mant 0, exp 0, and a cell of value 0 never replaces that start.
    if y0 > 0:
        fields.update(mant=int(mant[lag, bin_]), exp=int(lag_exp[lag]))

    if lag == 0 or lag == LAGS - 1:
        fields["lag_edge"] = 1
    else:
        fields["lag_frac"], fields["lag_flat"] = fit(y0, int(value[lag - 1, bin_]),
                                                     int(value[lag + 1, bin_]))
    fields["bin_frac"], fields["bin_flat"] = fit(y0, int(value[lag, (bin_ - 1) % BINS]),
                                                 int(value[lag, (bin_ + 1) % BINS]))
    # Release 1.5: a flat fit's offset of 0 is not exact, so it marks the record weak too.
    fields["weak"] = is_weak(fields["mant"], fields["exp"], threshold) \
        | fields["lag_flat"] | fields["bin_flat"]
    return fields, peaks, value


# readout

def surface_words(mant):
    words = np.zeros((PARTITIONS, SURFACE_WORDS), dtype=np.uint64)
    address = np.arange(SURFACE_WORDS)
    p = address // 64
    q = (address // 32) % 2
    f = address % 32
    m = mant.astype(np.uint64)
    for part in range(PARTITIONS):
        lag = CHAIN * p + LANES * part + 2 * q
        words[part] = (m[lag, f] | (m[lag, f + 32] << np.uint64(16))
                       | (m[lag + 1, f] << np.uint64(32)) | (m[lag + 1, f + 32] << np.uint64(48)))
    return words


def exponent_words(pair_exp):
    words = []
    for part in range(PARTITIONS):
        word = 0
        for k in range(16):
            word |= int(pair_exp[k // 2, part, k % 2]) << (4 * k)
        words.append(word)
    return words


def record_word(fields):
    word = 0
    for name, (low, width) in RECORD_FIELDS.items():
        word |= (int(fields.get(name, 0)) & ((1 << width) - 1)) << low
    return word


def aborted_record(seq, misframe=0):
    """Record word of an aborted search. Only seq and misframe survive, so weak is 0."""
    return record_word(dict(seq=seq, misframe=misframe, aborted=1))


def decode_record(word):
    fields = {}
    for name, (low, width) in RECORD_FIELDS.items():
        value = (word >> low) & ((1 << width) - 1)
        if name in ("lag_frac", "bin_frac"):
            value = to_signed(value, width)
        fields[name] = value
    return fields


# whole search

@dataclass
class Search:
    rate: int
    accel: int
    config: int
    sample_i: np.ndarray
    sample_q: np.ndarray
    rep_i: np.ndarray
    rep_q: np.ndarray
    dump_i: np.ndarray
    dump_q: np.ndarray
    pair_max: np.ndarray
    stage_shift: np.ndarray
    pair_exp: np.ndarray
    spec_i: np.ndarray
    spec_q: np.ndarray
    mant: np.ndarray
    lag_exp: np.ndarray
    value: np.ndarray
    peaks: list
    clipped: int
    fields: dict
    threshold: int = 0

    @property
    def record(self):
        return record_word(self.fields)

    def readout(self):
        words = [int(w) for w in surface_words(self.mant).reshape(-1)]
        return words + exponent_words(self.pair_exp)

    def words(self):
        out = [self.record]
        if self.fields["readout"]:
            out += self.readout()
        return out

    def case_words(self):
        """The words as a case's expected.hex holds them, with weak at 0 in the record."""
        words = self.words()
        words[0] &= ~(1 << RECORD_FIELDS["weak"][0])
        return words

    def port_words(self, abort_at=None, seq=0, misframe=0):
        """Words taken on the result port, with res_ready held high, when an ABORT acts in the
        cycle in which the merger offers word abort_at to the output stage. The words before it
        go out, the rest are dropped and the aborted record follows. An ABORT after the last
        word has entered the stage (abort_at at or beyond the sequence's length) is ignored.
        Returns the words and ABORTED."""
        words = self.words()
        if abort_at is None or abort_at >= len(words):
            return words, 0
        return words[:abort_at] + [aborted_record(seq, misframe)], 1


def weak_seen(words):
    """WEAK_SEEN after the sequence's words are taken: only the first word, the record or the
    aborted record, can set it; surface and exponent words carry data in bit 58."""
    return (words[0] >> RECORD_FIELDS["weak"][0]) & 1 if words else 0


def search(window_i, window_q, preamble, rate, accel, config, threshold=0):
    window_i = np.asarray(window_i, dtype=np.int64)
    window_q = np.asarray(window_q, dtype=np.int64)
    if window_i.shape != (WINDOW,) or window_q.shape != (WINDOW,):
        raise ValueError(f"window must hold {WINDOW} samples")
    shift = ingress_shift(config)
    x_i = ingress(window_i, shift)
    x_q = ingress(window_q, shift)
    rep_i, rep_q = replica(preamble, rate, accel)

    # passes: segment p starts at window sample 32p
    dump_i = np.zeros((LAGS, DUMPS), dtype=np.int64)
    dump_q = np.zeros((LAGS, DUMPS), dtype=np.int64)
    for p in range(PASSES):
        seg = slice(CHAIN * p, CHAIN * p + SEGMENT)
        lags = slice(CHAIN * p, CHAIN * (p + 1))
        dump_i[lags], dump_q[lags] = pass_dumps(x_i[seg], x_q[seg], rep_i, rep_q)

    # FFT of every lane pair, pair index L // 2 = 16p + 2s + q
    pair_max = pair_maxima(dump_i, dump_q)
    pair_i = dump_i.reshape(LAGS // 2, 2, DUMPS)
    pair_q = dump_q.reshape(LAGS // 2, 2, DUMPS)
    spec_i, spec_q, stage_shift, clipped = fft_pairs(pair_i, pair_q, pair_max)
    exponent = stage_shift.sum(axis=-1)
    spec_i = spec_i.reshape(LAGS, BINS)
    spec_q = spec_q.reshape(LAGS, BINS)
    lag_exp = np.repeat(exponent, 2)

    mant = magnitude(spec_i, spec_q)
    fields, peaks, value = merge(mant, lag_exp, config & 1, threshold)

    return Search(rate=rate, accel=accel, config=config, sample_i=x_i, sample_q=x_q,
                  rep_i=rep_i, rep_q=rep_q,
                  dump_i=dump_i, dump_q=dump_q, pair_max=pair_max, stage_shift=stage_shift,
                  pair_exp=exponent.reshape(PASSES, PARTITIONS, 2), spec_i=spec_i, spec_q=spec_q,
                  mant=mant, lag_exp=lag_exp, value=value, peaks=peaks, clipped=clipped,
                  fields=fields, threshold=threshold & 0xFFFFFFFF)


# case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def read_case(folder):
    folder = Path(folder)
    rate, accel, config = read_hex(folder / "config.hex")
    preamble = read_hex(folder / "preamble.hex")
    window = np.array(read_hex(folder / "window.hex"), dtype=np.int64)
    window_i = (window >> 16) & 0xFFFF
    window_q = window & 0xFFFF
    window_i = np.where(window_i >= 0x8000, window_i - 0x10000, window_i)
    window_q = np.where(window_q >= 0x8000, window_q - 0x10000, window_q)
    return window_i, window_q, preamble, rate, accel, config


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the model on a case folder.")
    parser.add_argument("case", help="folder with config.hex, preamble.hex and window.hex")
    parser.add_argument("--check", action="store_true", help="compare with expected.hex")
    parser.add_argument("--threshold", type=lambda text: int(text, 0), default=0,
                        help="THRESHOLD copied at START (default 0)")
    args = parser.parse_args(argv)

    result = search(*read_case(args.case), threshold=args.threshold)
    fields = result.fields
    print(f"record {result.record:016x}")
    print(" ".join(f"{name}={value}" for name, value in fields.items()))
    print("exponents " + " ".join(f"{w:016x}" for w in exponent_words(result.pair_exp)))
    if args.check:
        expected = read_hex(Path(args.case) / "expected.hex")
        words = result.case_words()
        if expected != words:
            bad = next(i for i, (a, b) in enumerate(zip(expected, words)) if a != b) \
                if len(expected) == len(words) else "length"
            print(f"MISMATCH against expected.hex at word {bad}")
            return 1
        print(f"expected.hex matches, {len(words)} word{'s' if len(words) > 1 else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
