"""Stimulus for the joint detector: two TCH/FS speech frames sent as VAMOS paired users.

Speech frames are coded as 3GPP TS 45.003, Sections 3.1.2 and 3.1.3 define
(class Ia parity, reordering into u(0..188), the rate 1/2 K = 5 code,
diagonal interleaving over eight bursts) and mapped onto normal bursts of
3GPP TS 45.002, Section 5.2.3. Each user is ciphered with its own keystream,
carries its own training sequence and sees its own three-tap channel.
"""

import math
from dataclasses import dataclass

import numpy as np

from model import tjd_model as tm

SPEECH_BITS = 260


@dataclass
class Frame:
    speech: list      # d(0..259)
    u: list           # u(0..188), tails included
    code: list        # c(0..455)


@dataclass
class Transmission:
    job: tm.Job
    frames: list      # one Frame per user
    true_taps: list   # per burst, complex array (2, 3), the channel the samples went through
    unit_taps: list   # per burst, complex array (2, 3), the channel at unit power


def encode_frame(speech):
    """TCH/FS channel coding of one 260-bit speech frame."""
    class_ia = speech[:50]
    remainder = tm.parity_remainder(class_ia, [0, 0, 0])
    parity = [((remainder >> 2) & 1) ^ 1, ((remainder >> 1) & 1) ^ 1, (remainder & 1) ^ 1]
    u = [0] * tm.DECODER_STEPS
    for k in range(91):
        u[k] = speech[2 * k]
        u[184 - k] = speech[2 * k + 1]
    for k in range(3):
        u[91 + k] = parity[k]
    code = tm.convolutional_encode(u) + list(speech[182:260])
    assert len(code) == tm.CODE_BITS
    return Frame(list(speech), u, code)


def burst_bits(frame_code, burst_index, keystream, training, rng):
    """Bits at positions 0..147 of one burst, with the neighbouring frame's half random."""
    data = list(rng.integers(0, 2, tm.DATA_BITS))
    for k in range(tm.CODE_BITS):
        b, j = tm.interleave_position(k)
        if b == burst_index:
            data[j] = frame_code[k]
    ciphered = [int(bit) ^ key for bit, key in zip(data, keystream)]
    bits = []
    for n in range(tm.SYMBOLS):
        kind, index = tm.position_kind(n)
        if kind == "data":
            bits.append(ciphered[index])
        elif kind == "train":
            bits.append((training >> index) & 1)
        else:
            bits.append(0)
    return bits


def random_channel(rng, amplitude):
    """Three complex taps with a falling power profile, total power amplitude^2."""
    profile = np.array([1.0, 0.5, 0.25])
    taps = (rng.normal(size=3) + 1j * rng.normal(size=3)) * np.sqrt(profile / 2)
    return taps * amplitude / np.sqrt(np.sum(np.abs(taps) ** 2))


def quantize(values):
    return np.clip(np.round(values), -128, 127).astype(np.int64)


def make_job(seed, tag=0, ratio_db=0, noise=2.0, estimate_error=3.0, amplitude=36.0,
             iterations=4, shift=8, training=None, speech=None):
    """Build one job's bursts and the job descriptor from a seed.

    noise is the standard deviation of each sample part, and estimate_error
    that of each part of the supplied taps, both in LSB of the 8-bit values.
    """
    rng = np.random.default_rng(seed)
    if speech is None:
        speech = [list(rng.integers(0, 2, SPEECH_BITS)) for _ in range(2)]
    frames = [encode_frame([int(b) for b in s]) for s in speech]
    if training is None:
        training = [int(rng.integers(0, 1 << 26)) for _ in range(2)]
    x = 10 ** (ratio_db / 10)
    gains = [math.sqrt(2 * x / (1 + x)), math.sqrt(2 / (1 + x))]

    bursts, true_taps, unit_taps = [], [], []
    for b in range(tm.BURSTS):
        keystream = [[int(v) for v in rng.integers(0, 2, tm.DATA_BITS)] for _ in range(2)]
        bits = [burst_bits(frames[user].code, b, keystream[user], training[user], rng) for user in range(2)]
        unit = np.array([random_channel(rng, amplitude) for _ in range(2)])
        actual = unit * np.array(gains)[:, None]

        # Symbols before the burst are +1, as the detector's start state takes them
        symbols = [np.array([1.0, 1.0] + [1.0 - 2.0 * v for v in bits[user]]) for user in range(2)]
        received = np.zeros(tm.SYMBOLS, dtype=complex)
        for user in range(2):
            for tap in range(3):
                received += actual[user, tap] * symbols[user][2 - tap:2 - tap + tm.SYMBOLS]
        received += noise * (rng.normal(size=tm.SYMBOLS) + 1j * rng.normal(size=tm.SYMBOLS))
        samples = np.stack([quantize(received.real), quantize(received.imag)], axis=1)

        estimate = unit + estimate_error * (rng.normal(size=(2, 3)) + 1j * rng.normal(size=(2, 3)))
        taps = np.stack([quantize(estimate.real), quantize(estimate.imag)], axis=2)
        bursts.append(tm.Burst(samples, keystream, taps))
        true_taps.append(actual)
        unit_taps.append(unit)

    job = tm.Job(tag=tag, training=training, iterations=iterations, ratio_db=ratio_db, shift=shift, bursts=bursts)
    return Transmission(job, frames, true_taps, unit_taps)


def expected_bits(frame):
    """The 263 bits that a correct result carries for one user: u(0..184), then class II."""
    return list(frame.u[:185]) + list(frame.code[tm.CLASS1_CODE_BITS:])


def result_bits(beats, user):
    """The 263 decoded bits of one user from a result packet."""
    words = beats[3 + 10 * user:12 + 10 * user]
    bits = [(words[i // 32] >> (i % 32)) & 1 for i in range(288)]
    return bits[:263]
