import os

import numpy as np
import pytest

from model import channel
from model import gen_cases
from model import tjd_model as tm

CASES = os.path.join(os.path.dirname(__file__), "..", "cases")

# Model's figure for the refit_shift8 job: release 1.0's refit gave 10.262, and the held taps keep the
# supplied ones
RELEASE_RATIO = 1.000


# HELPERS
def tap_error(taps, true_taps):
    return float(np.sum(np.abs(taps[..., 0] + 1j * taps[..., 1] - true_taps) ** 2))


def unpack_taps(word):
    return np.array([[tm.signed(word >> (16 * tap + 8 * part), 8) for part in range(2)] for tap in range(3)])


def read_hex(name):
    with open(os.path.join(CASES, name)) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def model_refit():
    """Taps before and after the first refit of every burst, and the true taps, for the bench's job."""
    job = dict(gen_cases.REFIT_SHIFT8_JOB)
    transmission = channel.make_job(job.pop("seed"), shift=tm.DEFAULT_SHIFT, iterations=2, **job)
    model = tm.JobModel(transmission.job)
    supplied = [taps.copy() for taps in model.taps]
    for burst in range(tm.BURSTS):
        model.detector_burst(1, burst, True)
    return supplied, model.taps, transmission.true_taps


def ratio(supplied, refitted, true_taps):
    before = sum(tap_error(supplied[b], true_taps[b]) for b in range(tm.BURSTS))
    after = sum(tap_error(refitted[b], true_taps[b]) for b in range(tm.BURSTS))
    return after / before


def case_refit():
    """The same three sets of taps, read back from the bench's case files."""
    words = read_hex("refit_shift8.in.hex")
    header = next(i for i, w in enumerate(words) if not (w >> 65) & 1 and (w >> 66) & 1 and (w >> 44) & 0xF == tm.TYPE_JOB)
    taps_file = read_hex("refit_shift8.taps.hex")
    assert len(taps_file) == 112
    supplied, refitted, true_taps = [], [], []
    for burst in range(tm.BURSTS):
        beats = [words[header + 2 + tm.BURST_BEATS * burst + 41 + user] & ((1 << 64) - 1) for user in range(2)]
        supplied.append(np.array([unpack_taps(beat) for beat in beats]))
        refitted.append(np.array([unpack_taps(taps_file[96 + 2 * burst + user]) for user in range(2)]))
        parts = [tm.signed(w, 64) / gen_cases.TRUE_TAP_SCALE for w in taps_file[12 * burst:12 * burst + 12]]
        true_taps.append(np.array(parts[0::2]).reshape(2, 3) + 1j * np.array(parts[1::2]).reshape(2, 3))
    return supplied, refitted, true_taps


# FIGURE
def test_refit_shift8_case_matches_model():
    supplied, refitted, true_taps = model_refit()
    case_supplied, case_refitted, case_true = case_refit()
    for burst in range(tm.BURSTS):
        assert (case_supplied[burst] == supplied[burst]).all()
        assert (case_refitted[burst] == refitted[burst]).all()
        assert np.abs(case_true[burst] - true_taps[burst]).max() < 1.0 / gen_cases.TRUE_TAP_SCALE
    model_ratio = ratio(supplied, refitted, true_taps)
    print(f"refit_shift8: model ratio {model_ratio:.3f}")
    assert ratio(case_supplied, case_refitted, case_true) == pytest.approx(model_ratio, abs=5e-4)


def test_refit_shift8_ratio_recorded():
    # Updated together with the case files whenever the refit's arithmetic changes
    model_ratio = ratio(*model_refit())
    print(f"refit_shift8: model ratio {model_ratio:.3f}")
    assert round(model_ratio, 3) == RELEASE_RATIO


# BOUND
def test_refit_shift8_not_worse():
    # The refit must not make the supplied taps worse at the default shift with small samples
    model_ratio = ratio(*model_refit())
    print(f"refit_shift8: model ratio {model_ratio:.3f}")
    assert model_ratio <= 1.00
