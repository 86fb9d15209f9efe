import numpy as np

from model import channel
from model import tjd_model as tm


# HELPERS
def bit_errors(beats, transmission):
    return [sum(a != b for a, b in zip(channel.expected_bits(transmission.frames[user]), channel.result_bits(beats, user)))
            for user in range(2)]


def decoded_errors_per_iteration(transmission):
    """Decoded u(0..184) errors of both users after each iteration."""
    job = transmission.job
    model = tm.JobModel(job)
    errors = []
    for iteration in range(1, job.iterations + 1):
        for burst in range(tm.BURSTS):
            model.detector_burst(iteration, burst, iteration < job.iterations)
        for user in range(2):
            model.decoder(iteration, user, True)
        errors.append(sum(sum(a != b for a, b in zip(transmission.frames[user].u[:185], model.decisions[user][:185]))
                          for user in range(2)))
    return errors


def tap_error(taps, true_taps):
    return float(np.sum(np.abs(taps[..., 0] + 1j * taps[..., 1] - true_taps) ** 2))


def refit_gain(seed, shift):
    """Squared tap error before and after the first refit, over all bursts."""
    transmission = channel.make_job(seed, noise=4.0, estimate_error=3.0, shift=shift, iterations=2)
    model = tm.JobModel(transmission.job)
    before = sum(tap_error(model.taps[b], transmission.true_taps[b]) for b in range(tm.BURSTS))
    for burst in range(tm.BURSTS):
        model.detector_burst(1, burst, True)
    after = sum(tap_error(model.taps[b], transmission.true_taps[b]) for b in range(tm.BURSTS))
    return before, after


# HIGH SNR
def test_high_snr_decodes_every_bit():
    for seed, ratio in ((11, 0), (12, 4)):
        transmission = channel.make_job(seed, tag=seed, ratio_db=ratio, noise=2.0, estimate_error=1.0, shift=5)
        beats = tm.run_job(transmission.job)
        assert bit_errors(beats, transmission) == [0, 0]
        assert beats[2] >> 31 == 1 and beats[12] >> 31 == 1
        assert beats[0] == (tm.RESULT_SYNC << 16) | seed


def test_bit_check_sees_a_flipped_bit():
    transmission = channel.make_job(11, tag=11, noise=2.0, estimate_error=1.0, shift=5, iterations=1)
    beats = tm.run_job(transmission.job)
    beats[3 + 10 + 6] ^= 1 << 9
    assert bit_errors(beats, transmission) == [0, 1]


def test_parity_check_fails_on_a_changed_bit():
    frame = channel.encode_frame([int(b) for b in np.random.default_rng(3).integers(0, 2, 260)])
    assert tm.parity_holds(frame.u)
    broken = list(frame.u)
    broken[184] ^= 1
    assert not tm.parity_holds(broken)


# TURBO GAIN
def test_iterations_reduce_errors_at_moderate_snr():
    first, last = 0, 0
    for seed in range(4):
        errors = decoded_errors_per_iteration(channel.make_job(seed, noise=20.0, estimate_error=3.0, shift=5))
        first += errors[0]
        last += errors[-1]
    assert first > 0
    assert last < first


# CHANNEL REFIT
def test_refit_brings_taps_closer_to_the_channel():
    before, after = refit_gain(21, 4)
    assert after < 0.5 * before


def test_refit_at_default_shift_holds_taps():
    # At the default metric shift of 8 and samples of about 40 LSB the a-posteriori values stay
    # below 112, so both users are held and the refit returns its start taps. This also shows the
    # check above failing on such an input.
    before, after = refit_gain(21, 8)
    assert after == before


# HELD TAPS
def held_refit(confident):
    """Refit of one burst whose user 0 has the given number of confident data positions."""
    transmission = channel.make_job(5, shift=4, iterations=2)
    model = tm.JobModel(transmission.job)
    taps = model.taps[0].copy()
    data = [n for n in range(tm.SYMBOLS) if tm.position_kind(n)[0] == "data"]
    soft = np.full((tm.SYMBOLS, 2), 7, dtype=np.int64)
    apost = np.zeros((tm.SYMBOLS, 2), dtype=np.int64)
    apost[:, 1] = 112
    for index, n in enumerate(data):
        apost[n, 0] = (-112 if index % 2 else 112) if index < confident else 111
    return taps, model.refit(1, 0, soft, apost, taps)


def test_held_below_64_confident_positions():
    taps, fitted = held_refit(63)
    assert (fitted[0] == taps[0]).all()
    assert not (fitted[1] == taps[1]).all()


def test_refitted_from_64_confident_positions():
    taps, fitted = held_refit(64)
    assert not (fitted[0] == taps[0]).all()
