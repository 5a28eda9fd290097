#!/usr/bin/env python3
"""Write the merger testbench cases: partition surfaces and peaks, bench settings and the
result words that the reference model expects."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import caf_model as caf  # noqa: E402

MANT_MAX = 49151
SURFACE_BASE = 1 + caf.PARTITIONS + 128
EXPECTED_BASE = SURFACE_BASE + caf.PARTITIONS * caf.SURFACE_WORDS

# res_ready patterns of the bench
ALWAYS, TOGGLE, RANDOM, STALL, FOLLOW, ALTERNATE = range(6)
# abort points of the bench
(NO_ABORT, ABORT_IDLE, ABORT_MERGE, ABORT_READOUT, ABORT_LATE, ABORT_AT_LAST, ABORT_AFTER_LAST,
 ABORT_TWICE, ABORT_WAITING) = range(9)


def lag_exponents(pair_exp):
    lag = np.arange(caf.LAGS)
    return pair_exp[lag // caf.CHAIN, (lag % caf.CHAIN) // caf.LANES, (lag % caf.LANES) // 2]


def tracker_peaks(mant, lag_exp):
    """Each partition's peak tracker: mant, exp and lag of its largest cell."""
    value = mant.astype(np.int64) << lag_exp[:, None]
    peaks = []
    for part, (top, lag, bin_) in enumerate(caf.partition_peaks(value)):
        if top == 0:
            peaks.append(dict(mant=0, exp=0, lag=caf.LANES * part, bin=0))
        else:
            peaks.append(dict(mant=int(mant[lag, bin_]), exp=int(lag_exp[lag]), lag=lag, bin=bin_))
    return peaks


def expected_words(mant, pair_exp, peaks, readout, misframe, seq):
    lag_exp = lag_exponents(pair_exp)
    value = mant.astype(np.int64) << lag_exp[:, None]
    ranked = [(p["mant"] << p["exp"], p["lag"], p["bin"]) for p in peaks]
    y0, lag, bin_ = caf.merge_peaks(ranked)
    winner = peaks[ranked.index((y0, lag, bin_))]
    fields = dict.fromkeys(caf.RECORD_FIELDS, 0)
    fields.update(lag=lag, bin=bin_, mant=winner["mant"], exp=winner["exp"], readout=readout,
                  misframe=misframe, seq=seq)
    if lag in (0, caf.LAGS - 1):
        fields["lag_edge"] = 1
    else:
        fields["lag_frac"], fields["lag_flat"] = caf.fit(y0, int(value[lag - 1, bin_]),
                                                         int(value[lag + 1, bin_]))
    fields["bin_frac"], fields["bin_flat"] = caf.fit(
        y0, int(value[lag, (bin_ - 1) % caf.BINS]), int(value[lag, (bin_ + 1) % caf.BINS]))
    # The bench holds THRESHOLD at 0, so only a flat fit makes the record weak.
    fields["weak"] = int(fields["lag_flat"] or fields["bin_flat"])
    words = [caf.record_word(fields)]
    if readout:
        words += [int(w) for w in caf.surface_words(mant).reshape(-1)]
        words += caf.exponent_words(pair_exp)
    return words, fields


def random_surface(rng, top=MANT_MAX, exp_top=12):
    mant = rng.randint(0, top + 1, (caf.LAGS, caf.BINS)).astype(np.int64)
    pair_exp = rng.randint(0, exp_top + 1, (caf.PASSES, caf.PARTITIONS, 2)).astype(np.int64)
    return mant, pair_exp


def plant(rng, lag, bin_, low=None, high=None, below=None, above=None):
    """A surface of small cells with one clear peak and chosen neighbour mantissas."""
    mant = rng.randint(0, 8000, (caf.LAGS, caf.BINS)).astype(np.int64)
    pair_exp = rng.randint(0, 3, (caf.PASSES, caf.PARTITIONS, 2)).astype(np.int64)
    # the peak's own pair gets exponent 6, its neighbours' pairs too
    for near in (lag - 1, lag, lag + 1):
        if 0 <= near < caf.LAGS:
            pair_exp[near // caf.CHAIN, (near % caf.CHAIN) // caf.LANES, (near % caf.LANES) // 2] = 6
    mant[lag, bin_] = MANT_MAX
    for (cell, chosen) in (((lag - 1, bin_), low), ((lag + 1, bin_), high),
                           ((lag, (bin_ - 1) % caf.BINS), below),
                           ((lag, (bin_ + 1) % caf.BINS), above)):
        if 0 <= cell[0] < caf.LAGS:
            mant[cell] = rng.randint(0, MANT_MAX + 1) if chosen is None else chosen
    return mant, pair_exp


def cases(count):
    rng = np.random.RandomState(20240611)
    out = []

    def add(name, mant, pair_exp, readout=0, ready=ALWAYS, abort=NO_ABORT, when=0, peaks=None,
            misframe=None):
        seq = len(out) % 16
        mis = int(rng.randint(0, 2)) if misframe is None else misframe
        out.append(dict(name=name, mant=mant, pair_exp=pair_exp, readout=readout, ready=ready,
                        abort=abort, when=when, misframe=mis, seq=seq,
                        peaks=peaks if peaks is not None else
                        tracker_peaks(mant, lag_exponents(pair_exp))))

    # full readouts under every res_ready pattern
    for ready in (ALWAYS, TOGGLE, RANDOM, STALL, FOLLOW, ALTERNATE):
        add(f"readout_ready{ready}", *random_surface(rng), readout=1, ready=ready)

    # peaks at the edges and across partitions and passes
    for lag in (0, 255, 1, 254, 31, 32, 63, 64, 224, 223, 3, 4, 27, 28, 100, 131):
        for bin_ in (0, 63, 17):
            add(f"plant_{lag}_{bin_}", *plant(rng, lag, bin_), ready=RANDOM)

    # all-zero window: lag 0, both axes flat
    add("zero", np.zeros((caf.LAGS, caf.BINS), np.int64),
        np.zeros((caf.PASSES, caf.PARTITIONS, 2), np.int64), readout=1)

    # flat Doppler axis: bins 63, 0 and 1 equal, the peak on bin 0
    add("bin_flat", *plant(rng, 77, 0, below=MANT_MAX, above=MANT_MAX))

    # offsets of -64 and +64: a neighbour equal to the peak on the far side of the tie rule
    add("bin_minus64", *plant(rng, 150, 0, below=MANT_MAX, above=1000))
    add("lag_plus64", *plant(rng, 150, 20, low=1000, high=MANT_MAX))

    # flat lag axis, which the tie rule hides: lag 92 opens partition 7 at pass 2, and the
    # bench shows partition 6 a peak of zero so that lag 92 wins over its equal neighbour 91
    mant, pair_exp = plant(rng, 92, 40, low=MANT_MAX, high=MANT_MAX)
    peaks = tracker_peaks(mant, lag_exponents(pair_exp))
    peaks[6] = dict(mant=0, exp=0, lag=24, bin=0)
    add("lag_flat", mant, pair_exp, peaks=peaks)

    # equal values in two partitions through different exponents: the smaller lag wins
    mant, pair_exp = random_surface(rng, top=1000, exp_top=2)
    pair_exp[5, 2, 1] = 3
    pair_exp[1, 6, 0] = 2
    mant[5 * 32 + 2 * 4 + 2, 9] = 24000
    mant[1 * 32 + 6 * 4 + 0, 44] = 48000
    add("tie", mant, pair_exp)

    # the largest values: every exponent 12
    mant, pair_exp = random_surface(rng)
    pair_exp[:] = 12
    add("largest", mant, pair_exp, readout=1, ready=RANDOM)

    # aborts
    add("abort_idle", *random_surface(rng), abort=ABORT_IDLE)
    add("abort_merge", *random_surface(rng), readout=1, abort=ABORT_MERGE, when=25)
    add("abort_readout", *random_surface(rng), readout=1, ready=RANDOM, abort=ABORT_READOUT,
        when=1500)
    add("after_abort", *random_surface(rng), readout=1, ready=TOGGLE)
    add("abort_late", *random_surface(rng), abort=ABORT_LATE)
    add("abort_late_readout", *random_surface(rng), readout=1, abort=ABORT_LATE)

    # aborts in the cycle in which the last word is offered to the output stage, and in the next
    add("abort_at_last", *random_surface(rng), abort=ABORT_AT_LAST)
    add("abort_at_last_readout", *random_surface(rng), readout=1, abort=ABORT_AT_LAST)
    add("abort_after_last", *random_surface(rng), abort=ABORT_AFTER_LAST)
    add("abort_after_last_readout", *random_surface(rng), readout=1, abort=ABORT_AFTER_LAST)

    # an abort held for two cycles, and one while the last word waits for room in a full stage
    add("abort_twice", *random_surface(rng), abort=ABORT_TWICE, when=25)
    add("abort_waiting", *random_surface(rng), readout=1, abort=ABORT_WAITING)

    # random surfaces, record only
    for index in range(count):
        mant, pair_exp = random_surface(rng, exp_top=int(rng.randint(0, 13)))
        add(f"random_{index}", mant, pair_exp, ready=int(rng.randint(0, 6)))
    return out


def write_case(path, case):
    words, fields = expected_words(case["mant"], case["pair_exp"], case["peaks"],
                                   case["readout"], case["misframe"], case["seq"])
    settings = (case["readout"] | case["misframe"] << 1 | case["seq"] << 4 | case["ready"] << 8
                | case["abort"] << 12 | case["when"] << 16 | len(words) << 40)
    lines = [settings]
    for peak in case["peaks"]:
        lag = peak["lag"]
        lines.append(peak["mant"] << 15 | peak["exp"] << 11 | (lag // 32) << 8
                     | (lag % 4) << 6 | peak["bin"])
    for part in range(caf.PARTITIONS):
        for k in range(16):
            lines.append(int(case["pair_exp"][k // 2, part, k % 2]))
    lines += [int(w) for w in caf.surface_words(case["mant"]).reshape(-1)]
    lines += words
    path.write_text("".join(f"{value:016x}\n" for value in lines))
    return fields


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--random", type=int, default=100, help="record-only random cases")
    args = parser.parse_args()
    args.folder.mkdir(parents=True, exist_ok=True)
    all_cases = cases(args.random)
    for index, case in enumerate(all_cases):
        fields = write_case(args.folder / f"case_{index:03d}.hex", case)
        print(f"case {index:3d} {case['name']:22s} lag {fields['lag']:3d} bin {fields['bin']:2d} "
              f"frac {fields['lag_frac']:4d} {fields['bin_frac']:4d} edge {fields['lag_edge']} "
              f"flat {fields['lag_flat']}{fields['bin_flat']}")
    (args.folder / "count.txt").write_text(f"{len(all_cases)}\n")


if __name__ == "__main__":
    main()
