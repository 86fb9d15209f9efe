import os

from model import channel
from model import tjd_model as tm

CASES = os.path.join(os.path.dirname(__file__), "..", "cases")

TAPS_HELD_BIT = 30

# Flags of users 0 and 1 in each result of the taps_held run, by tag
TAPS_HELD_RUN = {
    0x1201: (1, 0), 0x1202: (1, 1), 0x1203: (1, 1), 0x1204: (1, 1), 0x1205: (0, 0),
    0x1206: (1, 0), 0x1207: (0, 0), 0x1208: (0, 1), 0x1209: (0, 0),
    0x120A: (0, 0), 0x120B: (1, 1), 0x120C: (0, 0), 0x120D: (0, 1), 0x120E: (1, 0),
}


# HELPERS
class HoldRecord:
    def __init__(self):
        self.passes = []   # (iteration, burst, user 0 held, user 1 held)

    def write(self, kind, *fields):
        if kind == "refit_held":
            self.passes.append((fields[0], fields[1], fields[4], fields[5]))


def run(seed, iterations, ratio_db, shift, **kwargs):
    transmission = channel.make_job(seed, ratio_db=ratio_db, shift=shift, iterations=iterations, **kwargs)
    record = HoldRecord()
    beats = tm.JobModel(transmission.job, record).run()
    return beats, record.passes


def flags(beats):
    return tuple((beats[beat] >> TAPS_HELD_BIT) & 1 for beat in (2, 12))


def held_iterations(passes, user):
    return sorted({iteration for iteration, _, *held in passes if held[user]})


def read_hex(name):
    with open(os.path.join(CASES, name)) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


# ONE JOB
def test_flag_is_set_by_any_held_pass():
    for seed, ratio_db, noise, expected in ((5007, -6, 14.0, (1, 0)), (5001, 6, 6.0, (0, 1)), (5152, 0, 8.0, (0, 0))):
        beats, passes = run(seed, 2, ratio_db, 4, noise=noise)
        assert len(passes) == tm.BURSTS
        assert flags(beats) == tuple(int(any(p[2 + user] for p in passes)) for user in range(2))
        assert flags(beats) == expected


def test_hold_in_a_later_iteration_sets_the_flag():
    beats, passes = run(7095, 3, 4, 3, noise=12.0, estimate_error=10.0)
    assert held_iterations(passes, 0) == [2]
    assert flags(beats)[0] == 1


def test_hold_in_the_first_iteration_alone_sets_the_flag():
    beats, passes = run(5016, 4, -6, 4, noise=14.0)
    assert held_iterations(passes, 1) == [1]
    assert flags(beats)[1] == 1


def test_one_iteration_job_has_no_flags():
    beats, passes = run(5007, 1, -6, 4, noise=14.0)
    assert passes == []
    assert flags(beats) == (0, 0)
    assert flags(run(5007, 2, -6, 4, noise=14.0)[0]) == (1, 0)


def test_flag_changes_bit_30_alone():
    transmission = channel.make_job(5007, ratio_db=-6, shift=4, iterations=2, noise=14.0)
    model = tm.JobModel(transmission.job)
    model.run()
    job, decisions, class2, errors = model.job, model.decisions, model.class2, model.error_counts
    clear = tm.result_beats(job, decisions, class2, errors, (0, 0))
    for taps_held in ((1, 0), (0, 1), (1, 1)):
        beats = tm.result_beats(job, decisions, class2, errors, taps_held)
        changed = [beat for beat in range(tm.RESULT_BEATS) if beats[beat] != clear[beat]]
        assert changed == [beat for beat, user in ((2, 0), (12, 1)) if taps_held[user]]
        for beat in changed:
            assert beats[beat] ^ clear[beat] == 1 << TAPS_HELD_BIT
    assert tm.result_beats(job, decisions, class2, errors) == clear


# STREAM
def test_flags_belong_to_their_own_job():
    stream = []
    for iterations, ratio_db, seed, noise, tag in ((2, -6, 5007, 14.0, 1), (1, 0, 5007, 14.0, 2), (2, 0, 5152, 8.0, 3),
                                                   (2, 6, 5001, 6.0, 4)):
        stream += [(tm.header_beat(tm.TYPE_CONFIG, 2), False), (tm.config_beat(iterations, ratio_db, 4), True)]
        job = channel.make_job(seed, tag=tag, ratio_db=ratio_db, noise=noise).job
        beats = tm.job_beats(job)
        stream += [(beat, index == len(beats) - 1) for index, beat in enumerate(beats)]
    results = tm.run_stream(stream)
    assert [flags(beats) for beats in results] == [(1, 0), (0, 0), (0, 0), (0, 1)]


# BENCH CASES
def test_taps_held_run_has_every_pattern():
    words = read_hex("taps_held.out.hex")
    results = [words[index:index + tm.RESULT_BEATS] for index in range(0, len(words), tm.RESULT_BEATS)]
    assert {beats[0] & 0xFFFF: flags(beats) for beats in results} == TAPS_HELD_RUN
    assert len(results) == len(TAPS_HELD_RUN)


def test_quality_beats_of_every_run_keep_the_other_bits():
    # Bits 29:9 of a quality beat stay 0
    for name in sorted(os.listdir(CASES)):
        if name.endswith(".out.hex"):
            words = read_hex(name)
            for index in range(0, len(words), tm.RESULT_BEATS):
                for beat in (2, 12):
                    if index + beat < len(words):
                        assert words[index + beat] & 0x3FFFFE00 == 0, name
