"""Per-unit traces of one job, for the unit testbenches of the RTL.

    python3 -m model.trace OUTDIR [--seed N] [--iterations N] [--ratio DB] [--shift S] [--noise SIGMA]

Each record is one line of hexadecimal fields, so a testbench can read a file
with $readmemh or parse it line by line. model/README.rst lists the files.
"""

import argparse
import os

from model import channel
from model import tjd_model as tm

COLUMNS = {
    "input": "beat[63:0] last",
    "taps": "iteration burst taps0[47:0] taps1[47:0]",
    "gamma": "iteration burst n gamma[639:0]",
    "det_arel": "iteration burst n arel[127:0]",
    "det_brel": "iteration burst n brel[127:0]",
    "apost": "iteration burst n LA[10:0] LB[10:0]",
    "det_llr": "iteration user k value[7:0]",
    "soft": "iteration burst n x0[3:0] x1[3:0]",
    "refit_sums": "iteration burst cI00 cI01 cI02 cI10 cI11 cI12 cQ00 cQ01 cQ02 cQ10 cQ11 cQ12 R01 R02 R11 R12 Xm2 Xm1 X0 X1 X2",
    "refit_held": "iteration burst strong0[7:0] strong1[7:0] held0 held1",
    "refit_taps": "iteration burst taps0[47:0] taps1[47:0]",
    "dec_arel": "iteration user k arel[127:0]",
    "dec_brel": "iteration user k brel[127:0]",
    "dec_ext": "iteration user k P0[9:0] P1[9:0] E0[7:0] E1[7:0] u",
    "decisions": "user window word[63:0]",
    "errors": "user count[8:0]",
    "class2": "user bits0_63[63:0] bits64_77[15:0]",
    "result": "beat tdata[31:0] tlast",
}


def hex_field(field):
    if isinstance(field, tuple):
        value, bits = field
        digits = (bits + 3) // 4
        return format(int(value) & ((1 << bits) - 1), "0{}x".format(digits))
    return format(int(field), "x")


class Trace:
    def __init__(self, folder):
        os.makedirs(folder, exist_ok=True)
        self.folder = folder
        self.files = {}

    def write(self, name, *fields):
        if name not in self.files:
            handle = open(os.path.join(self.folder, name + ".hex"), "w")
            handle.write("// " + COLUMNS[name] + "\n")
            self.files[name] = handle
        self.files[name].write(" ".join(hex_field(f) for f in fields) + "\n")

    def close(self):
        for handle in self.files.values():
            handle.close()


def write_job_traces(folder, job):
    trace = Trace(folder)
    beats = tm.job_beats(job)
    for index, beat in enumerate(beats):
        trace.write("input", (beat, 64), 1 if index == len(beats) - 1 else 0)
    result = tm.JobModel(job, trace).run()
    trace.close()
    return result


def main():
    parser = argparse.ArgumentParser(description="write per-unit traces of one job")
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--iterations", type=int, default=4)
    parser.add_argument("--ratio", type=int, default=0)
    parser.add_argument("--shift", type=int, default=5)
    parser.add_argument("--noise", type=float, default=12.0)
    parser.add_argument("--tag", type=int, default=1)
    args = parser.parse_args()
    transmission = channel.make_job(args.seed, tag=args.tag, ratio_db=args.ratio, noise=args.noise,
                                    iterations=args.iterations, shift=args.shift)
    write_job_traces(args.folder, transmission.job)


if __name__ == "__main__":
    main()
