#!/usr/bin/env python3
"""Tap-error ratio of candidate refit changes, on the reference model's first detector pass."""
import argparse
import math
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

SHIFTS = range(13)

# Logic that each candidate adds to the refit
LOGIC = {
    "1.0": "none",
    "held, strong count < 64": "two 7-bit counters of saturated soft symbols",
    "held, burst, strong count < 64": "two 7-bit counters, one hold for both users",
    "held, magnitude sum < 640": "two 10-bit accumulators of soft-symbol magnitudes and compares",
    "held, count of abs(LA) >= 112 < 64": "two 7-bit counters and two 11-bit compares",
    "held, count of abs(LA) >= 112 < 56": "as above, another threshold",
    "held, count of abs(LA) >= 112 < 72": "as above, another threshold",
    "held, even magnitude sum < 640": "two 11-bit magnitudes, clamps and 10-bit accumulators",
    "diagonal from soft energy": "two 13-bit energy sums, a divider for two reciprocals and a 25 x 14-bit multiplier",
    "symbols scaled by the shift": "a shifter of 0 to 12 places on each a-posteriori value",
    "symbols scaled by the shift, soft-energy diagonal": "both of the above",
}


def load_model(source):
    sys.path.insert(0, str(Path(source).resolve()))
    global channel, model
    from model import channel
    from model import tjd_model as model


class ApostTrace:
    def __init__(self):
        self.values = {}

    def write(self, kind, *args):
        if kind == "apost":
            _, burst, position, first, second = args
            self.values[(burst, position)] = (first[0], second[0])


# REFIT ARITHMETIC
def soft_symbol(value, known, is_data, right_shift):
    if not is_data:
        return known
    value = value >> right_shift if right_shift >= 0 else value << -right_shift
    return min(max(value, -7), 7)


def correlations(samples, symbols):
    def symbol(user, n):
        return symbols[user][n] if 0 <= n < model.SYMBOLS else 0

    cross = [[[sum(int(samples[n, part]) * symbol(user, n - tap) for n in range(tap, model.SYMBOLS))
               for tap in range(3)] for user in range(2)] for part in range(2)]
    auto = [[0] + [sum(symbol(user, n) * symbol(user, n - d) for n in range(d, model.SYMBOLS)) for d in (1, 2)]
            for user in range(2)]
    mixed = {d: sum(symbol(0, n) * symbol(1, n - d) for n in range(d, model.SYMBOLS)) for d in (0, 1, 2)}
    mixed.update({-d: sum(symbol(0, n - d) * symbol(1, n) for n in range(d, model.SYMBOLS)) for d in (1, 2)})
    gram = [[0] * 6 for _ in range(6)]
    for user in range(2):
        for first in range(3):
            for second in range(3):
                if first != second:
                    gram[3 * user + first][3 * user + second] = auto[user][abs(first - second)]
    for first in range(3):
        for second in range(3):
            gram[first][3 + second] = gram[3 + second][first] = mixed[second - first]
    return cross, gram


def solve(taps, cross, gram, reciprocals=(2313, 2313), held=(False, False)):
    fitted = np.array(taps).copy()
    for part in range(2):
        h = [int(taps[i // 3, i % 3, part]) for i in range(6)]
        for _ in range(model.REFIT_SWEEPS):
            for i in range(6):
                if held[i // 3]:
                    continue
                t = 7 * cross[part][i // 3][i % 3] - sum(gram[i][j] * h[j] for j in range(6) if j != i)
                h[i] = min(max((reciprocals[i // 3] * t + (1 << 23)) >> 24, -128), 127)
        for i in range(6):
            fitted[i // 3, i % 3, part] = h[i]
    return fitted


def with_diagonal(gram, energy):
    return [[energy[i // 3] if i == j else gram[i][j] for j in range(6)] for i in range(6)]


# CANDIDATES
def candidates(samples, taps, apost, known, is_data, shift):
    symbols = [[soft_symbol(apost[n][u], known[n][u], is_data[n], 4) for n in range(model.SYMBOLS)] for u in range(2)]
    cross, gram = correlations(samples, symbols)
    strong = [sum(1 for n in range(model.SYMBOLS) if is_data[n] and abs(symbols[u][n]) == 7) for u in range(2)]
    magnitude = [sum(abs(symbols[u][n]) for n in range(model.SYMBOLS) if is_data[n]) for u in range(2)]
    energy = [sum(v * v for v in symbols[u]) for u in range(2)]
    confident = [sum(1 for n in range(model.SYMBOLS) if is_data[n] and abs(apost[n][u]) >= 112) for u in range(2)]
    even_magnitude = [sum(min(abs(apost[n][u]) >> 4, 7) for n in range(model.SYMBOLS) if is_data[n]) for u in range(2)]
    results = {
        "1.0": solve(taps, cross, gram),
        "held, strong count < 64": solve(taps, cross, gram, held=tuple(c < 64 for c in strong)),
        "held, burst, strong count < 64": solve(taps, cross, gram, held=(min(strong) < 64,) * 2),
        "held, magnitude sum < 640": solve(taps, cross, gram, held=tuple(m < 640 for m in magnitude)),
        "held, count of abs(LA) >= 112 < 64": solve(taps, cross, gram, held=tuple(c < 64 for c in confident)),
        "held, count of abs(LA) >= 112 < 56": solve(taps, cross, gram, held=tuple(c < 56 for c in confident)),
        "held, count of abs(LA) >= 112 < 72": solve(taps, cross, gram, held=tuple(c < 72 for c in confident)),
        "held, even magnitude sum < 640": solve(taps, cross, gram, held=tuple(m < 640 for m in even_magnitude)),
        "diagonal from soft energy": solve(taps, cross, with_diagonal(gram, energy),
                                           tuple(round(2 ** 24 / e) for e in energy)),
    }
    scaled = [[soft_symbol(apost[n][u], known[n][u], is_data[n], 6 - shift) for n in range(model.SYMBOLS)]
              for u in range(2)]
    scaled_cross, scaled_gram = correlations(samples, scaled)
    scaled_energy = [sum(v * v for v in scaled[u]) for u in range(2)]
    results["symbols scaled by the shift"] = solve(taps, scaled_cross, scaled_gram)
    results["symbols scaled by the shift, soft-energy diagonal"] = solve(
        taps, scaled_cross, with_diagonal(scaled_gram, scaled_energy), tuple(round(2 ** 24 / e) for e in scaled_energy))
    return results


def tap_error(taps, true_taps):
    return float(np.sum(np.abs(taps[..., 0] + 1j * taps[..., 1] - true_taps) ** 2))


def job_ratios(arguments):
    amplitude, shift, seed = arguments
    sent = channel.make_job(seed, noise=amplitude / 9, estimate_error=amplitude / 12, amplitude=amplitude,
                            shift=shift, iterations=2)
    trace = ApostTrace()
    detector = model.JobModel(sent.job, trace=trace)
    start = [taps.copy() for taps in detector.taps]
    is_data = [model.position_kind(n)[0] == "data" for n in range(model.SYMBOLS)]
    before = sum(tap_error(start[b], sent.true_taps[b]) for b in range(model.BURSTS))
    after = {}
    for burst in range(model.BURSTS):
        apriori, _ = detector.apriori(burst, 1)
        detector.detector_burst(1, burst, False)
        apost = [trace.values[(burst, n)] for n in range(model.SYMBOLS)]
        known = [[7 if apriori[n, u] > 0 else -7 for u in range(2)] for n in range(model.SYMBOLS)]
        for name, fitted in candidates(sent.job.bursts[burst].samples, start[burst], apost, known, is_data,
                                       shift).items():
            after[name] = after.get(name, 0.0) + tap_error(fitted, sent.true_taps[burst])
    levels = [math.sqrt(float(np.mean(b.samples.astype(float) ** 2))) for b in sent.job.bursts]
    return amplitude, shift, levels, before, after


def rule_shift(rms):
    return min(max(math.floor(2 * math.log2(rms)) - 6, 0), 12)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default=".")
    parser.add_argument("--amplitudes", type=float, nargs="+", default=[12, 18, 24, 36, 50, 72])
    parser.add_argument("--seeds", type=int, nargs="+", default=[21, 22, 23, 24])
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    load_model(args.source)

    work = [(a, s, seed) for a in args.amplitudes for s in SHIFTS for seed in args.seeds]
    with Pool(args.jobs, initializer=load_model, initargs=(args.source,)) as pool:
        results = pool.map(job_ratios, work, chunksize=1)

    before, after, levels = {}, {}, {}
    for amplitude, shift, job_levels, job_before, job_after in results:
        levels.setdefault(amplitude, []).extend(job_levels)
        before[(amplitude, shift)] = before.get((amplitude, shift), 0.0) + job_before
        for name, value in job_after.items():
            after[(name, amplitude, shift)] = after.get((name, amplitude, shift), 0.0) + value
    names = list(results[0][4])
    rules = {a: rule_shift(sum(levels[a]) / len(levels[a])) for a in args.amplitudes}

    rows = []
    for name in names:
        ratio = {(a, s): after[(name, a, s)] / before[(a, s)] for a in args.amplitudes for s in SHIFTS}
        above = max(ratio[(a, s)] for a in args.amplitudes for s in SHIFTS if s >= rules[a])
        at_rule = max(ratio[(a, rules[a])] for a in args.amplitudes)
        at_default = max(ratio[(a, 8)] for a in args.amplitudes)
        below = max([ratio[(a, s)] for a in args.amplitudes for s in SHIFTS if s < rules[a]] or [0.0])
        meets = "yes" if above <= 1.0 and at_rule < 1.0 else "no"
        rows.append([name, LOGIC[name], f"{at_rule:.2f}", f"{at_default:.2f}", f"{above:.2f}", f"{below:.2f}", meets])
        print(f"refit_candidates: {name}: rule {at_rule:.3f}, shift 8 {at_default:.3f}, rule to 12 {above:.3f}, "
              f"below rule {below:.3f}", flush=True)

    seeds = " ".join(str(s) for s in args.seeds)
    amplitudes = " ".join(f"{a:g}" for a in args.amplitudes)
    lines = [f".. Generated by ``python3 scripts/refit_candidates.py --source {args.source} --seeds {seeds} --out "
             f"{args.out}`` from the reference model. Do not edit.", "",
             f"Worst tap-error ratio over the sample levels of amplitudes {amplitudes}, each level and shift summed over "
             f"the eight bursts of seeds {seeds}, after the first refit, against the supplied taps.", "",
             ".. list-table::", "   :header-rows: 1", ""]
    header = ["Refit", "Added logic", "At the rule's shift", "At shift 8", "Rule's shift to 12", "Below the rule's shift",
              "Meets the targets"]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"refit_candidates: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
