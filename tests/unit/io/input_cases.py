#!/usr/bin/env python3
"""Writes the job input's test stream and the jobs that the reference model loads from it.

Generated into a build folder at test time, never committed:
  input_beats.hex  one taken beat a line, {ends a packet, checked as a header, reset before it, tlast, data}
  input_count.hex  number of beats
  input_jobs.hex   one loaded job a line, {tag, flags, iterations, ratio, shift, training0, training1}
  input_data.hex   the 344 burst beats of each loaded job, in order
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import tjd_model as tm  # noqa: E402

MASK64 = (1 << 64) - 1


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.beats = []          # (reset_before, last, data)
        self.job_data = {}       # tag -> burst beats
        self.next_tag = 1
        self.reset_next = False

    def beat(self, data, last):
        self.beats.append((self.reset_next, last, data & MASK64))
        self.reset_next = False

    def reset(self):
        self.reset_next = True

    def tag(self):
        tag = self.next_tag
        self.next_tag += 1
        return tag

    def junk(self):
        return self.rng.getrandbits(64)

    def job(self, count=tm.JOB_BEATS, last_at=None, header_last=False, descriptor_corrupt=0,
            header_corrupt=0, sync=tm.HEADER_SYNC, cut_before=None, data_header_at=None):
        """A job packet of `count` beats in its header; tlast on beat `last_at` (None: the last beat)."""
        tag = self.tag()
        training = [self.rng.getrandbits(26), self.rng.getrandbits(26)]
        spare = self.rng.getrandbits(8)
        beats = [tm.header_beat(tm.TYPE_JOB, count, tag, spare, sync=sync, corrupt=header_corrupt),
                 tm.descriptor_beat(training, spare & 0xF, corrupt=descriptor_corrupt)]
        data = [self.junk() for _ in range(tm.JOB_BEATS - 2)]
        if data_header_at is not None:
            # A data beat that reads as a valid job header, which only the header state may take
            data[data_header_at] = tm.header_beat(tm.TYPE_JOB, tm.JOB_BEATS, self.rng.getrandbits(16), spare ^ 0xFF)
        beats += data
        self.job_data[tag] = data
        last_index = tm.JOB_BEATS - 1 if last_at is None else last_at
        if header_last:
            last_index = 0
        sent = last_index + 1
        if cut_before is not None:
            sent = cut_before
            last_index = None
        for index in range(sent):
            self.beat(beats[index], index == last_index)

    def job_without_last(self):
        """A whole job whose last beat has no tlast."""
        tag = self.tag()
        training = [self.rng.getrandbits(26), self.rng.getrandbits(26)]
        beats = [tm.header_beat(tm.TYPE_JOB, tm.JOB_BEATS, tag), tm.descriptor_beat(training)]
        data = [self.junk() for _ in range(tm.JOB_BEATS - 2)]
        self.job_data[tag] = data
        for data_beat in beats + data:
            self.beat(data_beat, False)

    def config(self, iterations, ratio_db, shift, count=tm.CONFIG_BEATS, last_at=1, garbage=True):
        beats = [tm.header_beat(tm.TYPE_CONFIG, count, self.rng.getrandbits(16), self.rng.getrandbits(8))]
        beats.append(tm.config_beat(iterations, ratio_db, shift, self.junk() if garbage else 0))
        while len(beats) <= last_at:
            beats.append(self.junk())
        for index in range(last_at + 1):
            self.beat(beats[index], index == last_at)

    def config_without_last(self, iterations, ratio_db, shift):
        self.beat(tm.header_beat(tm.TYPE_CONFIG, tm.CONFIG_BEATS, 0), False)
        self.beat(tm.config_beat(iterations, ratio_db, shift), False)

    def unknown(self, packet_type, count, last_at):
        """Beats 0 .. last_at of a packet of unknown type; tlast on last_at unless it is None."""
        self.beat(tm.header_beat(packet_type, count, self.rng.getrandbits(16)), last_at == 0)
        end = last_at if last_at is not None else max(count, 1) - 1
        for index in range(1, end + 1):
            self.beat(self.junk(), index == last_at)

    def bad_header(self, beats_after, last_on_header=False):
        header = tm.header_beat(tm.TYPE_JOB, tm.JOB_BEATS, self.rng.getrandbits(16), corrupt=1 << self.rng.randrange(8))
        self.beat(header, last_on_header)
        for index in range(beats_after):
            self.beat(self.junk(), index == beats_after - 1)


def directed(stream):
    s = stream
    s.config(2, -3, 5)
    s.job()
    s.bad_header(3)
    s.bad_header(0, last_on_header=True)
    s.config(3, 10, 12)
    s.unknown(7, 3, 2)
    s.unknown(0, 1, None)
    s.unknown(15, 5, 1)
    s.unknown(3, 0, 0)
    s.unknown(4, 1, 0)
    s.config(5, 0, 8)
    s.config(0, 0, 8)
    s.config(4, 11, 8)
    s.config(4, -11, 8)
    s.config(4, 0, 13)
    s.job()
    s.job_without_last()
    s.job(descriptor_corrupt=0x10)
    s.job(descriptor_corrupt=0x01, last_at=1)
    s.job(descriptor_corrupt=0x80, last_at=40)
    s.job()
    s.job(last_at=100)
    s.job(last_at=1)
    s.job(header_last=True)
    s.job()
    s.job(count=345, last_at=344)
    s.job(count=347)
    s.job(count=1)
    s.job()
    # Packets that end by their count alone, each followed by a job that takes their length flag. Forty of them
    # give the source's random gaps room to fall right after some headers.
    for count in [2, 3, 4, 5] * 10:
        s.unknown(9, count, None)
        s.job()
    s.job(count=300)
    s.job()
    s.job(data_header_at=0)
    s.job(data_header_at=57)
    s.config(1, 0, 0, count=3, last_at=2)
    s.config(1, 0, 0, count=1, last_at=0)
    s.config(1, 0, 0, last_at=0)
    s.config_without_last(1, -10, 0)
    s.job()
    s.job(sync=0x5AC2)
    s.beat(0, True)
    s.job(header_corrupt=0x40)
    s.beat(0, True)
    s.job()
    # Reset in the middle of a job, of a dropped packet and of a configuration
    s.job(cut_before=200)
    s.reset()
    s.job()
    s.config(2, 4, 3, last_at=3, count=5)
    s.reset()
    s.job()
    s.job(cut_before=1)
    s.reset()
    s.beat(s.junk(), False)
    s.beat(s.junk(), True)
    s.job()
    s.config_without_last(3, 1, 2)
    s.job_without_last()
    s.reset()
    s.job()


def random_packets(stream, count):
    s = stream
    rng = s.rng
    for _ in range(count):
        choice = rng.randrange(12)
        if choice < 4:
            s.job()
        elif choice == 4:
            s.job(last_at=rng.randrange(1, tm.JOB_BEATS - 1))
        elif choice == 5:
            s.job_without_last()
        elif choice == 6:
            s.config(rng.randrange(0, 8), rng.randrange(-16, 16), rng.randrange(16))
        elif choice == 7:
            s.config(rng.randrange(1, 5), rng.randrange(-10, 11), rng.randrange(13))
        elif choice == 8:
            s.bad_header(rng.randrange(0, 5), last_on_header=rng.random() < 0.3)
        elif choice == 9:
            s.unknown(rng.choice([0, 3, 9, 15]), rng.randrange(0, 6), rng.choice([None, 0, 1, 2]))
        elif choice == 10:
            s.job(descriptor_corrupt=1 << rng.randrange(8), last_at=rng.choice([None, 1, 50]))
        else:
            s.job(count=rng.choice([0, 2, 300, 346, 400]), last_at=rng.choice([None, 0, 5, 345]))
        if rng.random() < 0.05:
            s.reset()


def model_jobs(stream):
    """Jobs that the model loads, and for each beat whether it is checked as a header and whether it ends a packet."""
    parser = tm.InputParser()
    jobs = []
    marks = []
    for reset_before, last, data in stream.beats:
        if reset_before:
            parser.reset()
        header = parser.state == "header"
        job = parser.take(data, last)
        marks.append((header, parser.state == "header"))
        if job is not None:
            jobs.append(job)
    return jobs, marks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=60)
    args = parser.parse_args()

    stream = Stream(random.Random(args.seed))
    directed(stream)
    random_packets(stream, args.random)
    jobs, marks = model_jobs(stream)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "input_beats.hex"), "w") as f:
        for (reset_before, last, data), (header, ends) in zip(stream.beats, marks):
            flags = (int(ends) << 3) | (int(header) << 2) | (int(reset_before) << 1) | int(last)
            f.write(f"{(flags << 64) | data:017x}\n")
    with open(os.path.join(args.out, "input_count.hex"), "w") as f:
        f.write(f"{len(stream.beats):08x}\n{len(jobs):08x}\n")
    with open(os.path.join(args.out, "input_jobs.hex"), "w") as f:
        for job in jobs:
            word = (job.tag << 96) | (job.flags << 88) | (job.iterations << 80) | ((job.ratio_db & 0xFF) << 72)
            word |= (job.shift << 64) | (job.training[0] << 32) | job.training[1]
            f.write(f"{word:028x}\n")
    with open(os.path.join(args.out, "input_data.hex"), "w") as f:
        for job in jobs:
            for data in stream.job_data[job.tag]:
                f.write(f"{data:016x}\n")
    print(f"{len(stream.beats)} beats, {len(jobs)} jobs loaded")


if __name__ == "__main__":
    main()
