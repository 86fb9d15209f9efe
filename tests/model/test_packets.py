import pytest

from model import channel
from model import tjd_model as tm


# STREAM HELPERS
def job_packet(seed=1, tag=1, **corrupt):
    job = channel.make_job(seed, tag=tag).job
    beats = tm.job_beats(job)
    if corrupt.get("descriptor"):
        beats[1] ^= 1 << 60
    return [(b, i == len(beats) - 1) for i, b in enumerate(beats)]


def config_packet(iterations=2, ratio_db=0, shift=5):
    return [(tm.header_beat(tm.TYPE_CONFIG, 2), False), (tm.config_beat(iterations, ratio_db, shift), True)]


def parse(stream):
    parser = tm.InputParser()
    jobs = []
    for data, last in stream:
        job = parser.take(data, last)
        if job is not None:
            jobs.append(job)
    return jobs, parser


def flags(*bits):
    return sum(1 << b for b in bits)


# CRC
def test_crc_matches_hand_computed_values():
    # One byte 0x01 leaves the register zero for seven bits, then feeds back x^2 + x + 1 once
    assert tm.crc8(0x01, 1) == 0x07
    # 0x02 shifts that value once more
    assert tm.crc8(0x02, 1) == 0x0E
    # Catalogue check value of this CRC (no reflection, no final inversion) over "123456789"
    assert tm.crc8(int.from_bytes(b"123456789", "big"), 9) == 0xF4


def test_crc_check_fails_on_a_wrong_register():
    # The check value rejects a CRC with another start value, so the test above can fail
    def crc_start_ff(value, nbytes):
        return tm.crc8(value ^ (0xFF << (8 * nbytes - 8)), nbytes)
    assert crc_start_ff(int.from_bytes(b"123456789", "big"), 9) != 0xF4


# GOOD STREAM
def test_good_job_is_loaded_without_flags():
    jobs, _ = parse(job_packet())
    assert len(jobs) == 1 and jobs[0].flags == 0 and jobs[0].iterations == 4


def test_configuration_applies_to_later_jobs():
    jobs, _ = parse(job_packet(tag=1) + config_packet(2, -3, 6) + job_packet(tag=2))
    assert [(j.iterations, j.ratio_db, j.shift) for j in jobs] == [(4, 0, 8), (2, -3, 6)]


# ERROR RULES, each checked against the flag that a good stream does not raise
HEADER_FAIL = [(tm.header_beat(tm.TYPE_JOB, 346, corrupt=0x01), False)] + job_packet(tag=3)[1:]
BAD_SYNC = [(tm.header_beat(tm.TYPE_CONFIG, 2, sync=0x5AC2), True)]
EARLY_TLAST = job_packet(tag=3)[:200]
EARLY_TLAST[-1] = (EARLY_TLAST[-1][0], True)
WRONG_COUNT = [(tm.header_beat(tm.TYPE_CONFIG, 3), False), (tm.config_beat(2, 0, 5), False), (0, True)]
UNKNOWN_TYPE = [(tm.header_beat(3, 4), False), (0, False), (0, False), (0, True)]
DESCRIPTOR = job_packet(tag=3, descriptor=True)


@pytest.mark.parametrize("case, expected", [
    (HEADER_FAIL, flags(0)),
    (BAD_SYNC, flags(0)),
    (EARLY_TLAST, flags(1, 5)),
    (WRONG_COUNT, flags(1)),
    (UNKNOWN_TYPE, flags(2)),
    (config_packet(0), flags(3)),
    (config_packet(5), flags(3)),
    (config_packet(2, 11), flags(3)),
    (config_packet(2, -11), flags(3)),
    (config_packet(2, 0, 13), flags(3)),
    (DESCRIPTOR, flags(4, 5)),
    (config_packet(2), 0),
])
def test_error_rule_flags_next_job(case, expected):
    jobs, _ = parse(case + job_packet(tag=9))
    assert [j.tag for j in jobs] == [9]
    assert jobs[0].flags == expected


def test_rejected_configuration_keeps_settings():
    jobs, _ = parse(config_packet(1, 2, 6) + config_packet(5, 0, 4) + job_packet())
    assert (jobs[0].iterations, jobs[0].ratio_db, jobs[0].shift) == (1, 2, 6)


def test_job_without_tlast_is_processed_and_flags_the_next():
    packet = job_packet(tag=4)
    packet[-1] = (packet[-1][0], False)
    jobs, _ = parse(packet + job_packet(tag=5))
    assert [(j.tag, j.flags) for j in jobs] == [(4, 0), (5, flags(1))]


def test_packet_one_beat_longer_then_good_packet():
    packet = job_packet(tag=4)
    packet[-1] = (packet[-1][0], False)
    jobs, _ = parse(packet + [(0x1234, True)] + job_packet(tag=5))
    assert [(j.tag, j.flags) for j in jobs] == [(4, 0), (5, flags(0, 1))]


def test_header_failure_with_tlast_ends_dropping_at_once():
    jobs, _ = parse([(0x55, True)] + job_packet(tag=6))
    assert [(j.tag, j.flags) for j in jobs] == [(6, flags(0))]


def test_flags_stop_at_the_next_job_header():
    jobs, _ = parse(config_packet(0) + job_packet(tag=1) + job_packet(tag=2))
    assert [j.flags for j in jobs] == [flags(3), 0]


def test_reset_restores_defaults():
    _, parser = parse(config_packet(1, 4, 6))
    parser.reset()
    assert (parser.iterations, parser.ratio_db, parser.shift, parser.pending) == (4, 0, 8, 0)


def test_beats_after_a_failed_header_are_dropped_through_tlast():
    # A valid configuration inside the dropped stretch must not be taken
    stream = [(0x55, False)] + config_packet(1, 3, 6) + job_packet(tag=7)
    jobs, _ = parse(stream)
    assert [(j.tag, j.flags, j.iterations) for j in jobs] == [(7, flags(0), 4)]
