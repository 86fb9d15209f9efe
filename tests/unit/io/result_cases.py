#!/usr/bin/env python3
"""Writes result-output cases with the result beats that the reference model sends for them.

Generated into a build folder at test time, never committed:
  result_cases.hex  one case a line, {tag, flags, iterations, error counts, taps held bits, ten buffer words}
  result_beats.hex  the 22 beats of each case
  result_count.hex  number of cases
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import tjd_model as tm  # noqa: E402


def user_words(rng, parity):
    """Five buffer words of one user; with parity the class Ia check holds."""
    words = [rng.getrandbits(64) for _ in range(5)]
    u = [(words[k // 64] >> (k % 64)) & 1 for k in range(tm.DECODER_STEPS)]
    if parity:
        for guess in range(8):
            for i in range(3):
                u[91 + i] = (guess >> i) & 1
            if tm.parity_holds(u):
                break
        for i in range(3):
            words[1] = (words[1] & ~(1 << (27 + i))) | (u[91 + i] << (27 + i))
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=40)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    cases = []
    beats = []
    for n in range(args.cases):
        words = user_words(rng, n % 2 == 0) + user_words(rng, n % 3 != 1)
        job = tm.Job(tag=rng.getrandbits(16), training=[0, 0], iterations=rng.randrange(1, 5),
                     flags=rng.getrandbits(6))
        error_counts = [rng.randrange(0, 379), rng.randrange(0, 379)]
        taps_held = [rng.getrandbits(1), rng.getrandbits(1)]
        decisions = []
        class2 = []
        for user in range(2):
            w = words[5 * user:5 * user + 5]
            decisions.append([(w[k // 64] >> (k % 64)) & 1 for k in range(tm.DECODER_STEPS)])
            class2.append([((w[3] >> i) & 1) if i < 64 else ((w[4] >> (i - 64)) & 1) for i in range(tm.CLASS2_BITS)])
        beats.append(tm.result_beats(job, decisions, class2, error_counts, taps_held))
        packed = ((job.tag << 31) | (job.flags << 23) | (job.iterations << 20) | (error_counts[0] << 11)
                  | (error_counts[1] << 2) | (taps_held[1] << 1) | taps_held[0])
        for word in words:
            packed = (packed << 64) | word
        cases.append(packed)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "result_cases.hex"), "w") as f:
        for packed in cases:
            f.write(f"{packed:0176x}\n")
    with open(os.path.join(args.out, "result_beats.hex"), "w") as f:
        for case in beats:
            for beat in case:
                f.write(f"{beat:08x}\n")
    with open(os.path.join(args.out, "result_count.hex"), "w") as f:
        f.write(f"{len(cases):08x}\n")
    print(f"{len(cases)} result cases")


if __name__ == "__main__":
    main()
