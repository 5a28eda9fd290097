"""Self-checks of the reference model."""

import math
import time
from pathlib import Path

import caf_model as caf
import make_cases

import numpy as np
import pytest

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def clamp(x, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def random_preamble(rng):
    return [int(w) for w in rng.randint(0, 1 << 32, caf.PREAMBLE_WORDS, dtype=np.int64)]


# tables

def test_quarter_wave_table():
    table = caf.TABLE
    assert table[0] == 0 and table[255] == 89
    assert np.all(np.diff(table) >= 0)
    exact = 89 * np.sin(2 * np.pi * (np.arange(256) + 0.5) / 1024)
    assert np.all(np.abs(exact % 1 - 0.5) > 1e-6)


def test_twiddles():
    w_i, w_q = caf.TWIDDLE_I, caf.TWIDDLE_Q
    assert w_i[0] == 16384 and w_q[0] == 0
    assert w_i[8] == 11585 and w_q[8] == -11585
    assert w_i[16] == 0 and w_q[16] == -16384
    assert w_i[24] == -11585 and w_q[24] == -11585
    k = np.arange(32)
    for exact in (16384 * np.cos(2 * np.pi * k / 64), 16384 * np.sin(2 * np.pi * k / 64)):
        assert np.all(np.abs(exact % 1 - 0.5) > 1e-6)


# ingress

@pytest.mark.parametrize("x, shift, expect", [
    (127, 0, 127), (128, 0, 127), (-128, 0, -128), (-129, 0, -128),
    (-1, 1, 0), (-2, 1, -1), (-3, 2, -1), (1, 1, 1), (2, 2, 1),
    (32767, 8, 127), (-32768, 8, -128), (32639, 8, 127), (-384, 8, -1), (-385, 8, -2),
    (32767, 7, 127), (-16384, 7, -128), (-16448, 7, -128), (-16320, 7, -127),
])
def test_ingress_rounding(x, shift, expect):
    assert caf.ingress([x], shift)[0] == expect


def test_ingress_shift_field():
    assert caf.ingress_shift(0x0000) == 0
    assert caf.ingress_shift(0x0701) == 7
    for shift in range(8, 16):
        assert caf.ingress_shift(shift << 8) == 8


# replica

def test_replica_at_phase_zero():
    preamble = [0] * caf.PREAMBLE_WORDS
    preamble[0] = 0b11_10_01_00
    rep_i, rep_q = caf.replica(preamble, 0, 0)
    chips = [(89, 89), (-89, 89), (89, -89), (-89, -89), (89, 89)]
    for c, (r_i, r_q) in enumerate(chips):
        assert (rep_i[2 * c], rep_q[2 * c]) == (r_i, r_q)
        assert (rep_i[2 * c + 1], rep_q[2 * c + 1]) == (r_i, r_q)


def test_replica_phase_recurrence():
    rate, accel = 0x9E3779B9, -12345
    phase, nu = 0, rate & 0xFFFFFFFF
    expect = []
    for _ in range(caf.REPLICA):
        expect.append(phase)
        phase = (phase + nu) & 0xFFFFFFFF
        nu = (nu + accel) & 0xFFFFFFFF
    assert list(caf.replica_phase(rate, accel)) == expect
    assert list(caf.replica_phase(rate - (1 << 32), accel + (1 << 32))) == expect


def test_replica_rotation():
    rng = np.random.RandomState(5)
    preamble = random_preamble(rng)
    rate, accel = 0x0123_4567, 0x89AB
    rep_i, rep_q = caf.replica(preamble, rate, accel)
    assert max(np.abs(rep_i).max(), np.abs(rep_q).max()) <= 126
    chip_i, chip_q = caf.preamble_chips(preamble)
    chip = np.repeat(chip_i + 1j * chip_q, 2)
    index = caf.replica_phase(rate, accel) >> 22
    ideal = chip * 89 * np.exp(2j * np.pi * (index + 0.5) / 1024)
    assert np.abs(rep_i - ideal.real).max() <= 1.0
    assert np.abs(rep_q - ideal.imag).max() <= 1.0


# lanes and corner turn

def test_lanes_against_loop():
    rng = np.random.RandomState(6)
    seg_i = rng.randint(-128, 128, caf.SEGMENT)
    seg_q = rng.randint(-128, 128, caf.SEGMENT)
    rep_i, rep_q = caf.replica(random_preamble(rng), 0x0400_0000, 3)
    dump_i, dump_q = caf.pass_dumps(seg_i, seg_q, rep_i, rep_q)
    for n in (0, 3, 4, 17, 31):
        for t in (0, 1, 40, 63):
            acc_i = acc_q = 0
            for m in range(16 * t, 16 * t + 16):
                s_i, s_q = int(seg_i[m + n]), int(seg_q[m + n])
                r_i, r_q = int(rep_i[m]), int(rep_q[m])
                acc_i += s_i * r_i + s_q * r_q
                acc_q += s_q * r_i - s_i * r_q
            assert abs(acc_i) < 1 << 20 and abs(acc_q) < 1 << 20
            assert (dump_i[n, t], dump_q[n, t]) == (clamp(acc_i >> 4, 16), clamp(acc_q >> 4, 16))


def test_segments_follow_the_window():
    rng = np.random.RandomState(7)
    window_i = rng.randint(-32768, 32768, caf.WINDOW)
    window_q = rng.randint(-32768, 32768, caf.WINDOW)
    preamble = random_preamble(rng)
    result = caf.search(window_i, window_q, preamble, 0x10000, 0, 0x800)
    x_i = caf.ingress(window_i, 8)
    x_q = caf.ingress(window_q, 8)
    for lag in (0, 31, 32, 35, 200, 255):
        prod_i = x_i[lag:lag + 1024] * result.rep_i + x_q[lag:lag + 1024] * result.rep_q
        assert np.array_equal(result.dump_i[lag], prod_i.reshape(64, 16).sum(axis=1) >> 4)


def test_cturn_words_layout():
    dump_i = np.arange(32 * 64).reshape(32, 64) - 1000
    dump_q = -np.arange(32 * 64).reshape(32, 64)
    words = caf.cturn_words(dump_i, dump_q, 5)
    for j in range(4):
        for t in (0, 63):
            word = int(words[64 * (j // 2) + t]) >> (32 * (j % 2))
            assert caf.to_signed(word, 16) == dump_i[20 + j, t]
            assert caf.to_signed(word >> 16, 16) == dump_q[20 + j, t]


# FFT

def fft_scalar(lag_pair, first_max):
    """Straight transcription of the stage rules, one butterfly at a time."""
    a = [list(lag) for lag in lag_pair]
    largest = first_max
    exponent = 0
    for s in range(6):
        shift = 0 if largest < 8192 else 1 if largest < 16384 else 2
        exponent += shift
        a = [[(x[0] >> shift, x[1] >> shift) for x in lag] for lag in a]
        h = 32 >> s
        for lag in a:
            for i in range(64):
                if i % (2 * h) >= h:
                    continue
                (u_i, u_q), (v_i, v_q) = lag[i], lag[i + h]
                k = (i % h) << s
                w_i, w_q = int(caf.TWIDDLE_I[k]), int(caf.TWIDDLE_Q[k])
                d_i, d_q = u_i - v_i, u_q - v_q
                e_i = d_i * w_i - d_q * w_q
                e_q = d_i * w_q + d_q * w_i
                lag[i] = (clamp(u_i + v_i, 16), clamp(u_q + v_q, 16))
                lag[i + h] = (clamp((e_i + 8192) >> 14, 16), clamp((e_q + 8192) >> 14, 16))
        largest = max(max(abs(c) for x in lag for c in x) for lag in a)
    rev = [int(b) for b in caf.BITREV]
    return [[lag[rev[f]] for f in range(64)] for lag in a], exponent


@pytest.mark.parametrize("scale", [100, 8191, 8192, 16383, 16384, 32767])
def test_fft_against_scalar(scale):
    rng = np.random.RandomState(scale)
    pair_i = rng.randint(-scale, scale + 1, (2, 64))
    pair_q = rng.randint(-scale, scale + 1, (2, 64))
    if scale == 32767:
        pair_i[0, :32] = -32768
        pair_q[0, :32] = -32768
    first_max = int(max(np.abs(pair_i).max(), np.abs(pair_q).max()))
    spec_i, spec_q, shifts, _ = caf.fft_pairs(pair_i[None], pair_q[None], [first_max])
    expect, exponent = fft_scalar([list(zip(pair_i[lag], pair_q[lag])) for lag in range(2)],
                                  first_max)
    assert shifts[0].sum() == exponent
    for lag in range(2):
        assert list(zip(spec_i[0, lag], spec_q[0, lag])) == expect[lag]


def test_fft_against_float():
    rng = np.random.RandomState(8)
    pair_i = rng.randint(-20000, 20001, (40, 2, 64))
    pair_q = rng.randint(-20000, 20001, (40, 2, 64))
    first_max = np.maximum(np.abs(pair_i), np.abs(pair_q)).max(axis=(1, 2))
    spec_i, spec_q, shifts, clipped = caf.fft_pairs(pair_i, pair_q, first_max)
    assert clipped == 0
    exact = np.fft.fft(pair_i + 1j * pair_q, axis=-1)
    scale = 2.0 ** shifts.sum(axis=-1)[:, None, None]
    error = np.abs((spec_i + 1j * spec_q) * scale - exact)
    assert error.max() < 0.002 * np.abs(exact).max()


# u = v = 16383 (1 + j) through exp(-j pi/4), which is W^4 of stage 1

REVIEW = 16383


def stage1_pair(u, v):
    """A pair whose stage 1 butterfly at i = 4 meets u and v with the twiddle exp(-j pi/4)."""
    a_i = np.zeros((1, 2, 64), dtype=np.int64)
    a_q = np.zeros((1, 2, 64), dtype=np.int64)
    a_i[0, 0, 4], a_q[0, 0, 4] = u
    a_i[0, 0, 20], a_q[0, 0, 20] = v
    return a_i, a_q


def test_review_twiddle_is_minus_quarter_pi():
    k = (4 % 16) << 1
    assert (caf.TWIDDLE_I[k], caf.TWIDDLE_Q[k]) == (11585, -11585)


def test_review_vector_wraps_without_shift():
    # u + W v, as a decimation-in-time butterfly forms it
    u = v = (REVIEW, REVIEW)
    w_i, w_q = int(caf.TWIDDLE_I[8]), int(caf.TWIDDLE_Q[8])
    rotated_i = (v[0] * w_i - v[1] * w_q + 8192) >> 14
    assert u[0] + rotated_i == 39552
    assert caf.to_signed(u[0] + rotated_i, 16) < 0

    # The DIF difference path meets the same growth when v = -u.
    _, _, low_i, low_q = caf.butterfly(u[0], u[1], -v[0], -v[1], 8)
    assert (low_i, low_q) == (46337, 0)
    assert caf.to_signed(int(low_i), 16) < 0

    for v_sign in (1, -1):
        a_i, a_q = stage1_pair(u, (v_sign * REVIEW, v_sign * REVIEW))
        out_i, out_q, clipped = caf.fft_stage(a_i, a_q, 1, 0)
        assert clipped == (1 if v_sign < 0 else 0)
        if v_sign < 0:
            assert out_i[0, 0, 20] == 32767


def test_review_vector_in_range_with_shift():
    shift = int(caf.block_shift(REVIEW))
    assert shift == 1
    for v_sign in (1, -1):
        a_i, a_q = stage1_pair((REVIEW, REVIEW), (v_sign * REVIEW, v_sign * REVIEW))
        out_i, out_q, clipped = caf.fft_stage(a_i, a_q, 1, shift)
        assert clipped == 0
        u = (REVIEW >> 1) * (1 + 1j)
        v = ((v_sign * REVIEW) >> 1) * (1 + 1j)
        w = np.exp(-1j * np.pi / 4)
        got_top = out_i[0, 0, 4] + 1j * out_q[0, 0, 4]
        got_low = out_i[0, 0, 20] + 1j * out_q[0, 0, 20]
        assert abs(got_top - (u + v)) < 1 and abs(got_low - (u - v) * w) < 1
        assert max(abs(got_top.real), abs(got_low.real)) < 32768


def test_review_vector_whole_fft():
    lag = np.where(np.arange(64) < 32, REVIEW, -REVIEW)
    pair_i = np.stack([lag, -lag])[None]
    pair_q = np.stack([lag, lag])[None]
    spec_i, spec_q, shifts, clipped = caf.fft_pairs(pair_i, pair_q, [REVIEW])
    assert clipped == 0 and shifts[0, 0] == 1
    _, _, clipped = caf.fft_stage(pair_i, pair_q, 0, 0)
    assert clipped > 0


# magnitude

@pytest.mark.parametrize("x_i, x_q, expect", [
    (0, 0, 0), (3, -5, 6), (-5, 3, 6), (-32768, -32768, 49152), (32767, -32768, 49151),
    (-7, 0, 7), (1, 1, 1),
])
def test_magnitude(x_i, x_q, expect):
    assert caf.magnitude(np.array([x_i]), np.array([x_q]))[0] == expect


# merger

def test_fit_truncates_toward_zero():
    assert caf.fit(10, 7, 4) == (-21, 0)
    assert caf.fit(10, 4, 7) == (21, 0)
    assert math.floor(128 * -3 / 18) == -22
    assert caf.fit(1000, 1000, 0) == (-64, 0)
    assert caf.fit(1000, 999, 0) == (-63, 0)
    assert caf.fit(1000, 0, 1000) == (64, 0)
    assert caf.fit(5, 5, 5) == (0, 1)
    assert caf.fit(0, 0, 0) == (0, 1)


def surface_with_peak(lag, bin_, peak=4000, side=1000, exponent=0):
    mant = np.full((caf.LAGS, caf.BINS), 10, dtype=np.int64)
    lag_exp = np.full(caf.LAGS, exponent, dtype=np.int64)
    mant[lag, bin_] = peak
    for lag_n in (lag - 1, lag + 1):
        if 0 <= lag_n < caf.LAGS:
            mant[lag_n, bin_] = side
    mant[lag, (bin_ - 1) % 64] = side
    mant[lag, (bin_ + 1) % 64] = side
    return mant, lag_exp


@pytest.mark.parametrize("lag", [0, 255])
def test_edge_lags(lag):
    mant, lag_exp = surface_with_peak(lag, 20)
    mant[1 if lag == 0 else 254, 20] = 3000
    fields, _, _ = caf.merge(mant, lag_exp)
    assert (fields["lag"], fields["bin"]) == (lag, 20)
    assert fields["lag_edge"] == 1 and fields["lag_frac"] == 0 and fields["lag_flat"] == 0


def test_pass_boundary_neighbours():
    mant, lag_exp = surface_with_peak(31, 7)
    mant[32, 7] = 1500
    lag_exp[32:34] = 1
    fields, _, _ = caf.merge(mant, lag_exp)
    assert fields["lag"] == 31 and fields["lag_frac"] == 32

    mant, lag_exp = surface_with_peak(32, 7)
    mant[31, 7] = 3000
    fields, _, _ = caf.merge(mant, lag_exp)
    assert fields["lag"] == 32 and fields["lag_frac"] == -32


def test_bin_wrap():
    mant, lag_exp = surface_with_peak(100, 63)
    mant[100, 0] = 3000
    fields, _, _ = caf.merge(mant, lag_exp)
    assert fields["bin"] == 63 and fields["bin_frac"] == (128 * 2000) // (2 * 4000)

    mant, lag_exp = surface_with_peak(100, 0)
    mant[100, 63] = 3000
    fields, _, _ = caf.merge(mant, lag_exp)
    assert fields["bin"] == 0 and fields["bin_frac"] == -((128 * 2000) // (2 * 4000))


def test_flat_bin_axis():
    mant, lag_exp = surface_with_peak(50, 0)
    mant[50, :] = 4000
    fields, _, _ = caf.merge(mant, lag_exp)
    assert (fields["lag"], fields["bin"]) == (50, 0)
    assert fields["bin_flat"] == 1 and fields["bin_frac"] == 0 and fields["lag_flat"] == 0


def test_lag_plateau_takes_its_first_lag():
    # A zero denominator needs both neighbours equal to the peak, but the tie rule then
    # moves the peak to the lower neighbour, so the lag axis never comes out flat.
    mant, lag_exp = surface_with_peak(50, 9)
    mant[49:52, 9] = 4000
    fields, _, _ = caf.merge(mant, lag_exp)
    assert (fields["lag"], fields["bin"]) == (49, 9)
    assert fields["lag_flat"] == 0 and fields["lag_frac"] == 64


def test_all_zero_surface():
    fields, peaks, _ = caf.merge(np.zeros((256, 64), dtype=np.int64),
                                 np.full(256, 3, dtype=np.int64))
    assert peaks == [(0, 4 * s, 0) for s in range(8)]
    assert (fields["lag"], fields["bin"], fields["mant"], fields["exp"]) == (0, 0, 0, 0)
    assert fields["lag_edge"] == 1 and fields["bin_flat"] == 1


def test_tie_goes_to_smaller_lag_then_bin():
    mant = np.zeros((256, 64), dtype=np.int64)
    lag_exp = np.zeros(256, dtype=np.int64)
    mant[70, 30] = 4
    mant[45, 40] = 4
    mant[45, 12] = 4
    mant[200, 1] = 2
    lag_exp[200:202] = 1
    fields, peaks, _ = caf.merge(mant, lag_exp)
    assert (fields["lag"], fields["bin"]) == (45, 12)
    assert peaks[caf.partition_of(45)] == (4, 45, 12)
    assert peaks[caf.partition_of(70)] == (4, 70, 30)
    assert peaks[caf.partition_of(200)] == (4, 200, 1)

    # equal values with different exponents still tie
    mant[45, :] = 0
    fields, _, _ = caf.merge(mant, lag_exp)
    assert (fields["lag"], fields["bin"], fields["mant"], fields["exp"]) == (70, 30, 4, 0)
    mant[70, :] = 0
    fields, _, _ = caf.merge(mant, lag_exp)
    assert (fields["lag"], fields["mant"], fields["exp"]) == (200, 2, 1)


def test_value_compares_across_exponents():
    mant = np.zeros((256, 64), dtype=np.int64)
    lag_exp = np.zeros(256, dtype=np.int64)
    mant[10, 5] = 40000
    mant[130, 6] = 20001
    lag_exp[130:132] = 1
    fields, _, _ = caf.merge(mant, lag_exp)
    assert (fields["lag"], fields["bin"], fields["mant"], fields["exp"]) == (130, 6, 20001, 1)


# record and readout

def test_record_packing():
    fields = dict(lag=255, bin=63, lag_frac=-64, bin_frac=64, mant=0xBEEF, exp=12, lag_edge=1,
                  lag_flat=0, bin_flat=1, misframe=0, aborted=0, readout=1, weak=0, seq=0)
    word = caf.record_word(fields)
    assert word == 0x025C_BEEF_40C0_3FFF
    assert caf.decode_record(word) == fields

    fields.update(weak=1)
    word = caf.record_word(fields)
    assert word == 0x065C_BEEF_40C0_3FFF
    assert (word >> 32) >> 26 & 1 == 1
    assert caf.decode_record(word) == fields


# detection threshold

@pytest.mark.parametrize("exponent", [0, 5, 12])
def test_weak_below_equal_above(exponent):
    mant, lag_exp = surface_with_peak(77, 30, peak=40000, exponent=exponent)
    peak = 40000 << exponent
    for threshold, weak in [(0, 0), (1, 0), (peak - 1, 0), (peak, 0), (peak + 1, 1)]:
        fields, _, _ = caf.merge(mant, lag_exp, threshold=threshold)
        assert (fields["lag"], fields["bin"]) == (77, 30)
        assert fields["weak"] == weak, f"THRESHOLD {threshold:#x}"


def test_weak_compare_is_unsigned():
    # The largest peak the engine can give is 49,152 x 2^12. A signed compare would take
    # 0x8000_0000 and above as negative and never mark it weak.
    mant, lag_exp = surface_with_peak(200, 3, peak=49152, exponent=12)
    assert 49152 << 12 == 201_326_592
    for threshold, weak in [(201_326_592, 0), (201_326_593, 1), (0x7FFF_FFFF, 1),
                            (0x8000_0000, 1), (0xFFFF_FFFF, 1), (-1, 1)]:
        fields, _, _ = caf.merge(mant, lag_exp, threshold=threshold)
        assert fields["weak"] == weak, f"THRESHOLD {threshold:#x}"


def test_weak_changes_only_bit_58():
    window_i, window_q, preamble, rate, accel, config = caf.read_case(CASES_DIR / "workload")
    plain = caf.search(window_i, window_q, preamble, rate, accel, config)
    weak = caf.search(window_i, window_q, preamble, rate, accel, config, threshold=0x8000_0000)
    assert plain.fields["weak"] == 0 and weak.fields["weak"] == 1
    plain_words, weak_words = plain.words(), weak.words()
    assert len(weak_words) == len(plain_words) == 4105
    assert weak_words[0] == plain_words[0] | 1 << 58
    assert weak_words[1:] == plain_words[1:]


def test_zero_window_weak():
    # The zero window's Doppler fit is flat, so its record is weak at any THRESHOLD.
    zero = np.zeros(caf.WINDOW, dtype=np.int64)
    for threshold in (0, 1, 0xFFFF_FFFF):
        result = caf.search(zero, zero, [0] * 32, 0, 0, 0x0000, threshold=threshold)
        assert result.record == 0x0450_0000_0000_0000, f"THRESHOLD {threshold:#x}"
        assert result.case_words() == [0x0050_0000_0000_0000]


# flat fits

@pytest.mark.parametrize("threshold", [0, 4000, 4001])
def test_flat_bin_axis_is_weak(threshold):
    mant, lag_exp = surface_with_peak(50, 0)
    mant[50, :] = 4000
    fields, _, _ = caf.merge(mant, lag_exp, threshold=threshold)
    assert fields["bin_flat"] == 1 and fields["lag_flat"] == 0
    assert fields["weak"] == 1


def test_flat_lag_axis_is_weak(monkeypatch):
    # The tie rule keeps the lag fit from coming out flat on a real surface, so the lag axis's
    # fit is forced flat here to check that its flag reaches weak.
    fit = caf.fit
    calls = []

    def lag_flat_fit(y0, ym, yp):
        calls.append(1)
        return (0, 1) if len(calls) == 1 else fit(y0, ym, yp)

    monkeypatch.setattr(caf, "fit", lag_flat_fit)
    mant, lag_exp = surface_with_peak(77, 30)
    fields, _, _ = caf.merge(mant, lag_exp)
    assert fields["lag_flat"] == 1 and fields["bin_flat"] == 0 and fields["lag_frac"] == 0
    assert fields["weak"] == 1


def test_edge_alone_is_not_weak():
    mant, lag_exp = surface_with_peak(0, 20)
    fields, _, _ = caf.merge(mant, lag_exp)
    assert fields["lag_edge"] == 1 and fields["lag_flat"] == 0 and fields["bin_flat"] == 0
    assert fields["weak"] == 0


def test_flat_weak_changes_only_the_record():
    zero = np.zeros(caf.WINDOW, dtype=np.int64)
    result = caf.search(zero, zero, [0xFFFF_FFFF] * 32, 0x1234_5678, 99, 0x0001)
    words = result.words()
    assert words[0] == 0x0650_0000_0000_0000
    assert words[1:] == result.readout()
    assert result.case_words() == [0x0250_0000_0000_0000] + words[1:]


def test_aborted_record_is_never_weak():
    word = caf.aborted_record(seq=9, misframe=1)
    assert word == 0x9180_0000_0000_0000
    fields = caf.decode_record(word)
    assert fields["weak"] == 0 and fields["aborted"] == 1
    assert sum(value != 0 for value in fields.values()) == 3


def test_readout_layout():
    lag = np.arange(256)[:, None]
    bin_ = np.arange(64)[None, :]
    mant = (lag << 6) | bin_
    words = caf.surface_words(mant)
    for s, a in [(0, 0), (3, 37), (7, 511), (5, 300)]:
        p, q, f = a // 64, (a // 32) % 2, a % 32
        base = 32 * p + 4 * s + 2 * q
        word = int(words[s, a])
        fields = [(word >> (16 * i)) & 0xFFFF for i in range(4)]
        assert fields == [mant[base, f], mant[base, f + 32], mant[base + 1, f],
                          mant[base + 1, f + 32]]

    pair_exp = np.arange(128).reshape(8, 8, 2) % 13
    exp_words = caf.exponent_words(pair_exp)
    for s in range(8):
        for k in range(16):
            assert (exp_words[s] >> (4 * k)) & 0xF == pair_exp[k // 2, s, k % 2]


def test_zero_window_record():
    zero = np.zeros(caf.WINDOW, dtype=np.int64)
    result = caf.search(zero, zero, [0xFFFF_FFFF] * 32, 0x1234_5678, 99, 0x0001)
    assert result.record == 0x0650_0000_0000_0000
    assert len(result.words()) == 1 + caf.READOUT_WORDS == 4105


# whole search and cases

def test_search_speed():
    rng = np.random.RandomState(9)
    window_i = rng.randint(-32768, 32768, caf.WINDOW)
    window_q = rng.randint(-32768, 32768, caf.WINDOW)
    start = time.perf_counter()
    result = caf.search(window_i, window_q, random_preamble(rng), 1, 1, 0x801)
    result.words()
    assert time.perf_counter() - start < 2.0


def test_surface_against_float():
    result = caf.search(*caf.read_case(CASES_DIR / "workload"))
    samples = result.sample_i + 1j * result.sample_q
    rep = result.rep_i + 1j * result.rep_q
    dumps = [(samples[lag:lag + 1024] * np.conj(rep)).reshape(64, 16).sum(axis=1) / 16
             for lag in range(256)]
    exact = np.abs(np.fft.fft(np.array(dumps), axis=1))
    strong = exact > 0.05 * exact.max()
    ratio = result.value[strong] / exact[strong]
    # max plus half min overestimates by up to 11.8%
    assert ratio.min() > 0.995 and ratio.max() < 1.125
    assert np.unravel_index(exact.argmax(), exact.shape) == (137, 21)


@pytest.mark.parametrize("case", make_cases.CASES, ids=lambda case: case.name)
def test_cases_are_current(case):
    folder = CASES_DIR / case.name
    files = make_cases.build(case)
    for name, text in files.items():
        assert (folder / name).read_text() == text, f"{case.name}/{name} differs, rerun make_cases"
    result = caf.search(*caf.read_case(folder))
    assert caf.read_hex(folder / "expected.hex") == result.case_words()


# end of a sequence

@pytest.mark.parametrize("readout", [0, 1])
def test_abort_after_the_last_word_is_ignored(readout):
    zero = np.zeros(caf.WINDOW, dtype=np.int64)
    result = caf.search(zero, zero, [0] * 32, 0, 0, readout, threshold=1)
    words = result.words()
    last = len(words) - 1
    assert last == (4104 if readout else 0)

    taken, aborted = result.port_words(abort_at=last + 1, seq=3)
    assert taken == words and aborted == 0
    assert caf.weak_seen(taken) == 1

    taken, aborted = result.port_words(abort_at=last, seq=3)
    assert aborted == 1
    assert taken[:-1] == words[:last]
    assert taken[-1] == caf.aborted_record(3)
    assert caf.weak_seen(taken) == (1 if readout else 0)


def test_weak_seen_ignores_readout_words():
    mant, lag_exp = surface_with_peak(50, 20)
    fields, _, _ = caf.merge(mant, lag_exp, readout=1)
    assert fields["weak"] == 0
    words = [caf.record_word(fields)] + [1 << 58] * 4104
    assert caf.weak_seen(words) == 0
