"""Bit-exact reference model of the Marengo-TJD turbo joint detector.

The model follows *Arithmetic of the detector, decoders and refit* and
*Marengo-TJD interface*. The detector and decoder recursions are the
max-log-MAP forward-backward recursions of *Joint Source-Channel Decoding
ASIP Architecture for Sensor Networks*, Section 2.2, with the extrinsic
exchange between soft-in soft-out stages of the same section. The burst
layout is that of 3GPP TS 45.002, Section 5.2.3, and the TCH/FS parity,
reordering, convolutional code and interleaving are those of 3GPP TS 45.003,
Sections 3.1.2 and 3.1.3.

Every value is an integer. Arrays are numpy int64, which holds every
intermediate value exactly.
"""

from dataclasses import dataclass, field

import numpy as np

# PACKET CONSTANTS
HEADER_SYNC = 0x5AC3
RESULT_SYNC = 0xC35A
TYPE_JOB = 1
TYPE_CONFIG = 2
JOB_BEATS = 346
CONFIG_BEATS = 2
BURST_BEATS = 43
RESULT_BEATS = 22

FLAG_HEADER_CHECK = 0
FLAG_LENGTH = 1
FLAG_UNKNOWN_TYPE = 2
FLAG_CONFIG_REJECTED = 3
FLAG_DESCRIPTOR_CHECK = 4
FLAG_JOB_DISCARDED = 5

DEFAULT_ITERATIONS = 4
DEFAULT_RATIO_DB = 0
DEFAULT_SHIFT = 8

# FRAME CONSTANTS
SYMBOLS = 148
DATA_BITS = 114
BURSTS = 8
CODE_BITS = 456
CLASS1_CODE_BITS = 378
DECODER_STEPS = 189
CLASS2_BITS = 78

DETECTOR_BITS = 12
DECODER_BITS = 13
REFIT_DIAGONAL = 7252
REFIT_RECIPROCAL = 2313
REFIT_SWEEPS = 4
REFIT_CONFIDENT = 112
REFIT_STRONG_MIN = 64

RATIO_GAINS = {
    -10: (55, 173), -9: (61, 171), -8: (67, 168), -7: (74, 165), -6: (81, 162),
    -5: (89, 158), -4: (97, 153), -3: (105, 148), -2: (113, 142), -1: (120, 135),
    0: (128, 128), 1: (135, 120), 2: (142, 113), 3: (148, 105), 4: (153, 97),
    5: (158, 89), 6: (162, 81), 7: (165, 74), 8: (168, 67), 9: (171, 61), 10: (173, 55),
}


# HELPERS
def crc8(value, nbytes=7):
    """CRC-8 with polynomial x^8 + x^2 + x + 1, initial 0, most significant bit first."""
    crc = 0
    for bit in range(8 * nbytes - 1, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((value >> bit) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat8(x):
    return np.clip(x, -127, 127)


def mmax(u, v, bits):
    """Modular maximum: v when (v - u) mod 2^bits lies in [1, 2^(bits-1) - 1]."""
    mask = (1 << bits) - 1
    diff = (v - u) & mask
    return np.where((diff >= 1) & (diff <= (1 << (bits - 1)) - 1), v, u)


def modular_max(values, bits):
    """Modular maximum over a vector, checked to lie within half the range."""
    mask = (1 << bits) - 1
    best = values[0]
    for value in values[1:]:
        best = mmax(best, value, bits)
    spread = (best - values) & mask
    assert spread.max() < (1 << (bits - 1)), "metric spread exceeds half the modular range"
    return int(best)


def relative(values, bits):
    """Distance below the step's best metric, saturated to 8 bits."""
    mask = (1 << bits) - 1
    best = modular_max(values, bits)
    return np.minimum((best - values) & mask, 255)


def ratio_gains(ratio_db):
    return RATIO_GAINS[ratio_db]


# BURST POSITIONS
def position_kind(n):
    """Return ('tail'|'flag'|'train'|'data', index) for a burst position."""
    if n <= 2 or n >= 145:
        return ("tail", 0)
    if n in (60, 87):
        return ("flag", 0)
    if 61 <= n <= 86:
        return ("train", n - 61)
    if n <= 59:
        return ("data", n - 3)
    return ("data", n - 31)


def data_position(j):
    return j + 3 if j < 57 else j + 31


def interleave_position(k):
    """Burst and data position of code bit k."""
    burst = k % 8
    return burst, 2 * ((49 * k) % 57) + ((k % 8) // 4)


def frame_code_bit(burst, j):
    """Code bit of this frame at data position j of a burst, or None."""
    if j % 2 != burst // 4:
        return None
    m = j // 2
    q = (8 * (m - 49 * burst)) % 57
    return 8 * q + burst


# TRELLIS TABLES
def _detector_tables():
    forward_pred = np.zeros((16, 4), dtype=np.int64)
    forward_hyp = np.zeros((16, 4), dtype=np.int64)
    backward_succ = np.zeros((16, 4), dtype=np.int64)
    backward_hyp = np.zeros((16, 4), dtype=np.int64)
    for state in range(16):
        s3, s2, s1, s0 = (state >> 3) & 1, (state >> 2) & 1, (state >> 1) & 1, state & 1
        for index, (x, y) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
            forward_pred[state, index] = 8 * s2 + 4 * x + 2 * s0 + y
            forward_hyp[state, index] = 32 * s3 + 16 * s2 + 8 * x + 4 * s1 + 2 * s0 + y
            backward_succ[state, index] = 8 * x + 4 * s3 + 2 * y + s1
            backward_hyp[state, index] = 32 * x + 16 * s3 + 8 * s2 + 4 * y + 2 * s1 + s0
    return forward_pred, forward_hyp, backward_succ, backward_hyp


FWD_PRED, FWD_HYP, BWD_SUCC, BWD_HYP = _detector_tables()

# Hypothesis h = 32 A_n + 16 A_(n-1) + 8 A_(n-2) + 4 B_n + 2 B_(n-1) + B_(n-2)
HYP_SYMBOLS = np.array(
    [[1 - 2 * ((h >> bit) & 1) for bit in (5, 4, 3, 2, 1, 0)] for h in range(64)], dtype=np.int64
)


def _decoder_tables():
    rows = []
    for state in range(16):
        for z in range(2):
            pred = 2 * (state % 8) + z
            t3, t2, t0 = (state >> 3) & 1, (state >> 2) & 1, state & 1
            c0 = t3 ^ t0 ^ z
            c1 = t3 ^ t2 ^ t0 ^ z
            rows.append((pred, state, t3, c0, c1))
    return np.array(rows, dtype=np.int64)


DEC_TRANS = _decoder_tables()  # columns: predecessor, state, input, c0, c1

# Rows of DEC_TRANS leaving each state Q, input 0 first: T(u) = 8u + Q div 2
DEC_SUCC = np.array(
    [[next(r for r in range(32) if DEC_TRANS[r, 0] == q and DEC_TRANS[r, 2] == u) for u in range(2)] for q in range(16)],
    dtype=np.int64,
)


# CHANNEL CODE
def convolutional_encode(u):
    """Rate 1/2, K = 5 code of TS 45.003 Section 3.1.3 on u(0..188)."""
    code = []
    for k in range(len(u)):
        def bit(i):
            return u[i] if i >= 0 else 0
        code.append(bit(k) ^ bit(k - 3) ^ bit(k - 4))
        code.append(bit(k) ^ bit(k - 1) ^ bit(k - 3) ^ bit(k - 4))
    return code


def parity_remainder(class_ia, parity):
    """Remainder of d(0) D^52 + ... + d(49) D^3 + p(0) D^2 + p(1) D + p(2) by D^3 + D + 1."""
    register = 0
    for bit in list(class_ia) + list(parity):
        register = (register << 1) | bit
        if register & 0x8:
            register ^= 0xB
    return register


def parity_holds(u):
    class_ia = [0] * 50
    for i in range(25):
        class_ia[2 * i] = u[i]
        class_ia[2 * i + 1] = u[184 - i]
    return parity_remainder(class_ia, u[91:94]) == 0b111


# DATA CLASSES
@dataclass
class Burst:
    samples: np.ndarray          # (148, 2) signed 8-bit I, Q
    keystream: list               # two lists of 114 bits
    taps: np.ndarray              # (2, 3, 2) signed 8-bit, user, tap, I/Q


@dataclass
class Job:
    tag: int
    training: list                # two 26-bit integers
    iterations: int = DEFAULT_ITERATIONS
    ratio_db: int = DEFAULT_RATIO_DB
    shift: int = DEFAULT_SHIFT
    flags: int = 0
    bursts: list = field(default_factory=list)


# JOB PACKETS
def header_beat(packet_type, count, tag=0, spare=0, sync=HEADER_SYNC, corrupt=0):
    body = (sync << 40) | ((packet_type & 0xF) << 36) | ((count & 0xFFF) << 24) | ((tag & 0xFFFF) << 8) | (spare & 0xFF)
    return (body << 8) | (crc8(body) ^ corrupt)


def descriptor_beat(training, spare=0, corrupt=0):
    body = (training[0] & 0x3FFFFFF) | ((training[1] & 0x3FFFFFF) << 26) | ((spare & 0xF) << 52)
    return (((crc8(body) ^ corrupt) & 0xFF) << 56) | body


def config_beat(iterations, ratio_db, shift, garbage=0):
    word = (iterations & 0x7) | ((ratio_db & 0x1F) << 8) | ((shift & 0xF) << 16)
    ignored = ~(0x7 | (0x1F << 8) | (0xF << 16)) & ((1 << 64) - 1)
    return word | (garbage & ignored)


def burst_beats(burst, garbage=0):
    beats = []
    for w in range(37):
        word = 0
        for i in range(4):
            re, im = burst.samples[4 * w + i]
            word |= ((int(re) & 0xFF) | ((int(im) & 0xFF) << 8)) << (16 * i)
        beats.append(word)
    for user in range(2):
        bits = burst.keystream[user]
        low = sum(bits[j] << j for j in range(64))
        high = sum(bits[j] << (j - 64) for j in range(64, DATA_BITS))
        beats += [low, high]
    for user in range(2):
        word = 0
        for tap in range(3):
            re, im = burst.taps[user, tap]
            word |= ((int(re) & 0xFF) | ((int(im) & 0xFF) << 8)) << (16 * tap)
        beats.append(word | ((garbage & 0xFFFF) << 48))
    return beats


def job_beats(job, spare=0, garbage=0):
    beats = [header_beat(TYPE_JOB, JOB_BEATS, job.tag, spare), descriptor_beat(job.training, spare & 0xF)]
    for burst in job.bursts:
        beats += burst_beats(burst, garbage)
    return beats


def decode_burst_beats(beats):
    samples = np.zeros((SYMBOLS, 2), dtype=np.int64)
    for w in range(37):
        for i in range(4):
            half = (beats[w] >> (16 * i)) & 0xFFFF
            samples[4 * w + i] = (signed(half, 8), signed(half >> 8, 8))
    keystream = []
    for user in range(2):
        low, high = beats[37 + 2 * user], beats[38 + 2 * user]
        keystream.append([((low >> j) & 1) if j < 64 else ((high >> (j - 64)) & 1) for j in range(DATA_BITS)])
    taps = np.zeros((2, 3, 2), dtype=np.int64)
    for user in range(2):
        word = beats[41 + user]
        for tap in range(3):
            half = (word >> (16 * tap)) & 0xFFFF
            taps[user, tap] = (signed(half, 8), signed(half >> 8, 8))
    return Burst(samples, keystream, taps)


# INPUT PARSER
class InputParser:
    """Packet checks, settings and flags of the job input, one taken beat at a time.

    Flags gather until a valid header of type job is taken, which takes them
    along. A job that is dropped afterwards loses the flags that it took,
    following the rule that flags gather from one job header to the next.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.iterations = DEFAULT_ITERATIONS
        self.ratio_db = DEFAULT_RATIO_DB
        self.shift = DEFAULT_SHIFT
        self.pending = 0
        self.state = "header"
        self.packet = None

    def _raise(self, *flags):
        for flag in flags:
            self.pending |= 1 << flag

    def take(self, data, last):
        """Take one beat. Return a loaded Job when this beat completes one, else None."""
        if self.state == "drop":
            if last:
                self.state = "header"
            return None
        if self.state == "header":
            return self._header(data, last)
        return self._body(data, last)

    def _header(self, data, last):
        sync = data >> 48
        if sync != HEADER_SYNC or crc8(data >> 8) != (data & 0xFF):
            self._raise(FLAG_HEADER_CHECK)
            self.state = "header" if last else "drop"
            return None
        packet_type = (data >> 44) & 0xF
        count = (data >> 32) & 0xFFF
        packet = {"type": packet_type, "count": count, "index": 1, "dropped": False, "beats": []}
        if packet_type == TYPE_JOB:
            packet["job"] = Job(tag=(data >> 16) & 0xFFFF, training=[0, 0], iterations=self.iterations,
                                ratio_db=self.ratio_db, shift=self.shift, flags=self.pending)
            self.pending = 0
        expected = {TYPE_JOB: JOB_BEATS, TYPE_CONFIG: CONFIG_BEATS}.get(packet_type)
        if expected is None:
            self._raise(FLAG_UNKNOWN_TYPE)
            packet["dropped"] = True
        elif count != expected:
            self._drop(packet, FLAG_LENGTH)
        self.packet = packet
        return self._end_check(last)

    def _drop(self, packet, *flags):
        if not packet["dropped"]:
            packet["dropped"] = True
            self._raise(*flags)
            if packet["type"] == TYPE_JOB:
                self._raise(FLAG_JOB_DISCARDED)

    def _end_check(self, last):
        """End the packet at its count or at tlast, whichever comes first."""
        packet = self.packet
        at_count = packet["index"] >= packet["count"]
        if not at_count and not last:
            self.state = "packet"
            return None
        self.state = "header"
        self.packet = None
        if at_count and not last:
            self._raise(FLAG_LENGTH)
        if last and not at_count:
            self._drop(packet, FLAG_LENGTH)
            return None
        if packet["dropped"]:
            return None
        if packet["type"] == TYPE_CONFIG:
            self.iterations, self.ratio_db, self.shift = packet["settings"]
            return None
        job = packet["job"]
        beats = packet["beats"]
        job.bursts = [decode_burst_beats(beats[BURST_BEATS * b:BURST_BEATS * (b + 1)]) for b in range(BURSTS)]
        return job

    def _body(self, data, last):
        packet = self.packet
        index = packet["index"]
        if not packet["dropped"]:
            if packet["type"] == TYPE_CONFIG and index == 1:
                iterations = data & 0x7
                ratio_db = signed((data >> 8) & 0x1F, 5)
                shift = (data >> 16) & 0xF
                if 1 <= iterations <= 4 and -10 <= ratio_db <= 10 and shift <= 12:
                    packet["settings"] = (iterations, ratio_db, shift)
                else:
                    self._drop(packet, FLAG_CONFIG_REJECTED)
            elif packet["type"] == TYPE_JOB and index == 1:
                if crc8(data & ((1 << 56) - 1)) != data >> 56:
                    self._drop(packet, FLAG_DESCRIPTOR_CHECK)
                else:
                    packet["job"].training = [data & 0x3FFFFFF, (data >> 26) & 0x3FFFFFF]
            elif packet["type"] == TYPE_JOB:
                packet["beats"].append(data)
        packet["index"] = index + 1
        return self._end_check(last)


# DETECTOR
def scale_taps(taps, ratio_db):
    gains = ratio_gains(ratio_db)
    scaled = np.zeros_like(taps)
    for user in range(2):
        scaled[user] = np.clip((taps[user] * gains[user] + 64) >> 7, -128, 127)
    return scaled


def branch_metrics(samples, taps, shift, apriori):
    """g for all 148 positions and 64 hypotheses, shape (148, 64)."""
    r_i = samples[:, 0]
    r_q = samples[:, 1]
    corr_parts = np.zeros((SYMBOLS, 2, 3), dtype=np.int64)
    for user in range(2):
        for tap in range(3):
            corr_parts[:, user, tap] = r_i * taps[user, tap, 0] + r_q * taps[user, tap, 1]
    sym_a = HYP_SYMBOLS[:, 0:3]
    sym_b = HYP_SYMBOLS[:, 3:6]
    corr = corr_parts[:, 0, :] @ sym_a.T + corr_parts[:, 1, :] @ sym_b.T
    e_i = sym_a @ taps[0, :, 0] + sym_b @ taps[1, :, 0]
    e_q = sym_a @ taps[0, :, 1] + sym_b @ taps[1, :, 1]
    energy = e_i * e_i + e_q * e_q
    s = np.clip((2 * corr - energy[None, :]) >> shift, -256, 255)
    half_a = apriori[:, 0] >> 1
    half_b = apriori[:, 1] >> 1
    return s + HYP_SYMBOLS[None, :, 0] * half_a[:, None] + HYP_SYMBOLS[None, :, 3] * half_b[:, None]


class _NoTrace:
    def write(self, *args, **kwargs):
        pass


class JobModel:
    """One job through all its iterations. Stores mirror the block's memories."""

    def __init__(self, job, trace=None):
        self.job = job
        self.trace = trace or _NoTrace()
        self.llr_det = np.zeros((2, CODE_BITS), dtype=np.int64)
        self.llr_apr = np.zeros((2, CLASS1_CODE_BITS), dtype=np.int64)
        self.taps = [scale_taps(b.taps, job.ratio_db) for b in job.bursts]
        for b, taps in enumerate(self.taps):
            self.trace.write("taps", 1, b, taps_word(taps[0]), taps_word(taps[1]))
        self.decisions = [None, None]
        self.error_counts = [0, 0]
        self.taps_held = [0, 0]

    # A-PRIORI VALUES
    def apriori(self, burst_index, iteration):
        burst = self.job.bursts[burst_index]
        values = np.zeros((SYMBOLS, 2), dtype=np.int64)
        info = []
        for n in range(SYMBOLS):
            kind, index = position_kind(n)
            entry = {"kind": kind, "k": None}
            if kind == "train":
                for user in range(2):
                    values[n, user] = -127 if (self.job.training[user] >> index) & 1 else 127
            elif kind in ("tail", "flag"):
                values[n, :] = 127
            else:
                k = frame_code_bit(burst_index, index)
                entry["k"] = k
                entry["j"] = index
                if k is not None and iteration > 1 and k < CLASS1_CODE_BITS:
                    for user in range(2):
                        value = self.llr_apr[user, k]
                        values[n, user] = -value if burst.keystream[user][index] else value
            info.append(entry)
        return values, info

    # DETECTOR PASS
    def detector_burst(self, iteration, burst_index, refit):
        burst = self.job.bursts[burst_index]
        taps = self.taps[burst_index]
        apriori, info = self.apriori(burst_index, iteration)
        gamma = branch_metrics(burst.samples, taps, self.job.shift, apriori)
        mask = (1 << DETECTOR_BITS) - 1

        for n in range(SYMBOLS):
            self.trace.write("gamma", iteration, burst_index, n, pack_gamma(gamma[n]))

        # Forward recursion
        alpha = np.full(16, (-1024) & mask, dtype=np.int64)
        alpha[0] = 0
        arel = np.zeros((SYMBOLS, 16), dtype=np.int64)
        for n in range(SYMBOLS):
            cand = (alpha[FWD_PRED] + gamma[n][FWD_HYP]) & mask
            alpha = mmax(mmax(cand[:, 0], cand[:, 1], DETECTOR_BITS), mmax(cand[:, 2], cand[:, 3], DETECTOR_BITS), DETECTOR_BITS)
            arel[n] = relative(alpha, DETECTOR_BITS)
            self.trace.write("det_arel", iteration, burst_index, n, pack_bytes(arel[n]))

        # Backward recursion with outputs
        beta = np.zeros(16, dtype=np.int64)
        soft = np.zeros((SYMBOLS, 2), dtype=np.int64)
        apost = np.zeros((SYMBOLS, 2), dtype=np.int64)
        for n in range(SYMBOLS - 1, -1, -1):
            brel = relative(beta, DETECTOR_BITS)
            self.trace.write("det_brel", iteration, burst_index, n, pack_bytes(brel))
            lam = arel[n] + brel
            states = np.arange(16)
            la = lam[(states >> 3) & 1 == 1].min() - lam[(states >> 3) & 1 == 0].min()
            lb = lam[(states >> 1) & 1 == 1].min() - lam[(states >> 1) & 1 == 0].min()
            apost[n] = (la, lb)
            self.trace.write("apost", iteration, burst_index, n, (la, 11), (lb, 11))
            entry = info[n]
            for user, value in enumerate((la, lb)):
                if entry["kind"] == "data":
                    soft[n, user] = min(max(value >> 4, -7), 7)
                else:
                    soft[n, user] = 7 if apriori[n, user] > 0 else -7
            if entry["k"] is not None:
                k = entry["k"]
                for user, value in enumerate((la, lb)):
                    extrinsic = int(sat8(value - apriori[n, user]))
                    if burst.keystream[user][entry["j"]]:
                        extrinsic = -extrinsic
                    self.llr_det[user, k] = extrinsic
                    self.trace.write("det_llr", iteration, user, k, (extrinsic, 8))
            if n > 0:
                cand = (beta[BWD_SUCC] + gamma[n][BWD_HYP]) & mask
                beta = mmax(mmax(cand[:, 0], cand[:, 1], DETECTOR_BITS), mmax(cand[:, 2], cand[:, 3], DETECTOR_BITS), DETECTOR_BITS)

        for n in range(SYMBOLS):
            self.trace.write("soft", iteration, burst_index, n, (int(soft[n, 0]), 4), (int(soft[n, 1]), 4))

        if refit:
            self.taps[burst_index] = self.refit(iteration, burst_index, soft, apost, taps)
        return apost

    # CHANNEL REFIT
    def refit(self, iteration, burst_index, soft, apost, taps):
        samples = self.job.bursts[burst_index].samples
        x = [[int(v) for v in soft[:, 0]], [int(v) for v in soft[:, 1]]]

        def sym(user, n):
            return x[user][n] if 0 <= n < SYMBOLS else 0

        cross = np.zeros((2, 2, 3), dtype=object)  # part, user, tap
        for part in range(2):
            for user in range(2):
                for tap in range(3):
                    cross[part, user, tap] = sum(int(samples[n, part]) * sym(user, n - tap) for n in range(tap, SYMBOLS))
        auto = [[0, 0, 0], [0, 0, 0]]
        for user in range(2):
            for d in (1, 2):
                auto[user][d] = sum(sym(user, n) * sym(user, n - d) for n in range(d, SYMBOLS))
        mixed = {}
        for d in (0, 1, 2):
            mixed[d] = sum(sym(0, n) * sym(1, n - d) for n in range(d, SYMBOLS))
        for d in (1, 2):
            mixed[-d] = sum(sym(0, n - d) * sym(1, n) for n in range(d, SYMBOLS))

        gram = [[0] * 6 for _ in range(6)]
        for i in range(6):
            gram[i][i] = REFIT_DIAGONAL
        for user in range(2):
            for l1 in range(3):
                for l2 in range(3):
                    if l1 != l2:
                        gram[3 * user + l1][3 * user + l2] = auto[user][abs(l1 - l2)]
        for l1 in range(3):
            for l2 in range(3):
                gram[l1][3 + l2] = mixed[l2 - l1]
                gram[3 + l2][l1] = mixed[l2 - l1]

        self.trace.write(
            "refit_sums", iteration, burst_index,
            *[(int(cross[p, u, l]), 24) for p in range(2) for u in range(2) for l in range(3)],
            *[(auto[u][d], 16) for u in range(2) for d in (1, 2)],
            *[(mixed[d], 16) for d in (-2, -1, 0, 1, 2)],
        )

        # A user with few confident data positions keeps the taps that it started from
        strong = [sum(1 for n in range(SYMBOLS)
                      if position_kind(n)[0] == "data" and abs(int(apost[n, user])) >= REFIT_CONFIDENT)
                  for user in range(2)]
        held = [count < REFIT_STRONG_MIN for count in strong]
        self.trace.write("refit_held", iteration, burst_index, (strong[0], 8), (strong[1], 8), int(held[0]), int(held[1]))
        for user in range(2):
            self.taps_held[user] |= int(held[user])

        fitted = np.zeros_like(taps)
        for part in range(2):
            h = [int(taps[i // 3, i % 3, part]) for i in range(6)]
            c = [int(cross[part, i // 3, i % 3]) for i in range(6)]
            for _ in range(REFIT_SWEEPS):
                for i in range(6):
                    if held[i // 3]:
                        continue
                    t = 7 * c[i] - sum(gram[i][j] * h[j] for j in range(6) if j != i)
                    h[i] = min(max((REFIT_RECIPROCAL * t + (1 << 23)) >> 24, -128), 127)
            for i in range(6):
                fitted[i // 3, i % 3, part] = h[i]
        self.trace.write("refit_taps", iteration, burst_index, taps_word(fitted[0]), taps_word(fitted[1]))
        return fitted

    # DECODER
    def decoder(self, iteration, user, last):
        mask = (1 << DECODER_BITS) - 1
        llr = self.llr_det[user]
        l0 = llr[0:2 * DECODER_STEPS:2]
        l1 = llr[1:2 * DECODER_STEPS:2]
        c0 = DEC_TRANS[:, 3]
        c1 = DEC_TRANS[:, 4]
        pred = DEC_TRANS[:, 0]
        state = DEC_TRANS[:, 1]
        branch = np.where(c0[None, :] == 1, -l0[:, None], l0[:, None]) + np.where(c1[None, :] == 1, -l1[:, None], l1[:, None])

        # Forward recursion, continuous over the frame
        alpha = np.full(16, (-1024) & mask, dtype=np.int64)
        alpha[0] = 0
        arel = np.zeros((DECODER_STEPS, 16), dtype=np.int64)
        for k in range(DECODER_STEPS):
            arel[k] = relative(alpha, DECODER_BITS)
            self.trace.write("dec_arel", iteration, user, k, pack_bytes(arel[k]))
            cand = (alpha[pred] + branch[k]) & mask
            alpha = mmax(cand[0::2], cand[1::2], DECODER_BITS)

        def backward_step(beta, k):
            values = (beta[state] + branch[k]) & mask
            return mmax(values[DEC_SUCC[:, 0]], values[DEC_SUCC[:, 1]], DECODER_BITS)

        decisions = [0] * DECODER_STEPS
        apost = np.zeros(2 * DECODER_STEPS, dtype=np.int64)
        for window in range(3):
            first = 64 * window
            last_step = min(64 * window + 63, DECODER_STEPS - 1)
            if window == 2:
                beta = np.full(16, (-1024) & mask, dtype=np.int64)
                beta[0] = 0
            else:
                beta = np.zeros(16, dtype=np.int64)
                for k in range(64 * window + 95, 64 * window + 63, -1):
                    beta = backward_step(beta, k)
            for k in range(last_step, first - 1, -1):
                brel = relative(beta, DECODER_BITS)
                self.trace.write("dec_brel", iteration, user, k, pack_bytes(brel))
                cost = arel[k][pred] + brel[state] - branch[k]
                m = {}
                for b0 in range(2):
                    for b1 in range(2):
                        m[b0, b1] = cost[(c0 == b0) & (c1 == b1)].min()
                u_cost = [cost[DEC_TRANS[:, 2] == v].min() for v in range(2)]
                decisions[k] = 1 if u_cost[0] > u_cost[1] else 0
                p0 = (min(m[1, 0], m[1, 1]) - min(m[0, 0], m[0, 1])) >> 1
                p1 = (min(m[0, 1], m[1, 1]) - min(m[0, 0], m[1, 0])) >> 1
                apost[2 * k] = p0
                apost[2 * k + 1] = p1
                e0 = int(sat8(p0 - l0[k]))
                e1 = int(sat8(p1 - l1[k]))
                self.llr_apr[user, 2 * k] = e0
                self.llr_apr[user, 2 * k + 1] = e1
                self.trace.write("dec_ext", iteration, user, k, (int(p0), 10), (int(p1), 10), (e0, 8), (e1, 8), decisions[k])
                if k > first:
                    beta = backward_step(beta, k)

        if last:
            self.decisions[user] = decisions
            count = int(np.sum((apost[:CLASS1_CODE_BITS] < 0) != (llr[:CLASS1_CODE_BITS] < 0)))
            self.error_counts[user] = count
            for window in range(3):
                word = sum(decisions[64 * window + i] << i for i in range(64) if 64 * window + i < DECODER_STEPS)
                self.trace.write("decisions", user, window, (word, 64))
            self.trace.write("errors", user, (count, 9))

    # WHOLE JOB
    def run(self):
        iterations = self.job.iterations
        for iteration in range(1, iterations + 1):
            refit = iteration < iterations
            for burst_index in range(BURSTS):
                self.detector_burst(iteration, burst_index, refit)
            for user in range(2):
                self.decoder(iteration, user, iteration == iterations)
        class2 = []
        for user in range(2):
            bits = [1 if self.llr_det[user, k] < 0 else 0 for k in range(CLASS1_CODE_BITS, CODE_BITS)]
            class2.append(bits)
            self.trace.write("class2", user, (sum(b << i for i, b in enumerate(bits[:64])), 64),
                             (sum(b << i for i, b in enumerate(bits[64:])), 16))
        self.class2 = class2
        beats = result_beats(self.job, self.decisions, class2, self.error_counts, self.taps_held)
        for index, beat in enumerate(beats):
            self.trace.write("result", index, (beat, 32), 1 if index == RESULT_BEATS - 1 else 0)
        return beats


def result_beats(job, decisions, class2, error_counts, taps_held=(0, 0)):
    beats = [(RESULT_SYNC << 16) | job.tag, ((job.flags & 0xFF) << 16) | job.iterations]
    for user in range(2):
        u = decisions[user]
        parity = 1 if parity_holds(u) else 0
        beats.append((parity << 31) | (taps_held[user] << 30) | error_counts[user])
        bits = list(u[:185]) + list(class2[user]) + [0] * 25
        for w in range(9):
            beats.append(sum(bits[32 * w + i] << i for i in range(32)))
    return beats


def run_job(job, trace=None):
    """Result beats of one loaded job."""
    return JobModel(job, trace).run()


def run_stream(beats):
    """Result beats for a stream of taken (data, last) beats from reset."""
    parser = InputParser()
    results = []
    for data, last in beats:
        job = parser.take(data, last)
        if job is not None:
            results.append(run_job(job))
    return results


# PACKING FOR TRACES
def taps_word(user_taps):
    word = 0
    for tap in range(3):
        word |= ((int(user_taps[tap, 0]) & 0xFF) | ((int(user_taps[tap, 1]) & 0xFF) << 8)) << (16 * tap)
    return (word, 48)


def pack_gamma(values):
    word = 0
    for h, value in enumerate(values):
        word |= (int(value) & 0x3FF) << (10 * h)
    return (word, 640)


def pack_bytes(values):
    word = 0
    for s, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * s)
    return (word, 8 * len(values))
