"""Bit-exact reference model of the Camogli-EQ datapath.

Every function works on Python integers and gives exactly the values that the RTL
holds in its registers. The device-level class at the end adds scheduling,
contexts and counters, as the specification describes them at the ports.
"""

import math

SAMPLES = 170
TAPS = 5
BRANCHES = 4
TSC_START = 61
EST_START = 66
EST_LEN = 16
DATA_RANGES = ((3, 61), (87, 145))
SOFT_PER_BURST = 116
METRIC_BITS = 31
METRIC_INIT = -(1 << 28)
PIVOT_MIN = 1024
RECIP_BITS = 20

# GSM normal-burst training sequences, bit 0 first
TSC = (
    (0, 0, 1, 0, 0, 1, 0, 1, 1, 1, 0, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 1, 0, 1, 1, 1),
    (0, 0, 1, 0, 1, 1, 0, 1, 1, 1, 0, 1, 1, 1, 1, 0, 0, 0, 1, 0, 1, 1, 0, 1, 1, 1),
    (0, 1, 0, 0, 0, 0, 1, 1, 1, 0, 1, 1, 1, 0, 1, 0, 0, 1, 0, 0, 0, 0, 1, 1, 1, 0),
    (0, 1, 0, 0, 0, 1, 1, 1, 1, 0, 1, 1, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 1, 1, 1, 0),
    (0, 0, 0, 1, 1, 0, 1, 0, 1, 1, 1, 0, 0, 1, 0, 0, 0, 0, 0, 1, 1, 0, 1, 0, 1, 1),
    (0, 1, 0, 0, 1, 1, 1, 0, 1, 0, 1, 1, 0, 0, 0, 0, 0, 1, 0, 0, 1, 1, 1, 0, 1, 0),
    (1, 0, 1, 0, 0, 1, 1, 1, 1, 1, 0, 1, 1, 0, 0, 0, 1, 0, 1, 0, 0, 1, 1, 1, 1, 1),
    (1, 1, 1, 0, 1, 1, 1, 1, 0, 0, 0, 1, 0, 0, 1, 0, 1, 1, 1, 0, 1, 1, 1, 1, 0, 0),
)

# CORDIC arctangents in 1/65536 of a turn
ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)


def _round_half_up(value):
    return int(math.floor(value + 0.5))


COS = tuple(_round_half_up(4096 * math.cos(2 * math.pi * k / 256)) for k in range(256))
SIN = tuple(_round_half_up(4096 * math.sin(2 * math.pi * k / 256)) for k in range(256))


# Integer helpers

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def isqrt(value):
    return math.isqrt(value)


def symbol(bit):
    return 1 - 2 * bit


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= to_unsigned(value, bits) << (bits * index)
    return word


def unpack(word, bits, count):
    return [wrap(word >> (bits * index), bits) for index in range(count)]


# Word formats

def sample_word(branches):
    return pack(branches, 12)


def sample_values(word):
    return unpack(word, 12, 4)


def header_words(chan, cov):
    """Ten 48-bit words: channel taps 0..4, then covariance pairs."""
    words = [pack([chan[b][k] for b in range(4)], 12) for k in range(TAPS)]
    for pair in range(5):
        words.append(pack(cov[2 * pair:2 * pair + 2], 24))
    return words


def header_values(words):
    chan = [[0] * TAPS for _ in range(4)]
    for k in range(TAPS):
        values = unpack(words[k], 12, 4)
        for b in range(4):
            chan[b][k] = values[b]
    cov = []
    for pair in range(5):
        cov += unpack(words[5 + pair], 24, 2)
    return chan, cov


# Covariance term order and index helpers
COV_TERMS = ((0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3))


def cov_matrix(cov):
    matrix = [[0] * 4 for _ in range(4)]
    for (i, j), value in zip(COV_TERMS, cov):
        matrix[i][j] = value
        matrix[j][i] = value
    return matrix


def training_symbols(tsc):
    """a[n] for n = 61..86, as a dict keyed by burst index."""
    return {TSC_START + i: symbol(bit) for i, bit in enumerate(TSC[tsc])}


# Staging

def estimate_channel(samples, tsc):
    """h[b][k] = floor(sum_{i<16} r_b[66+i+k] a[66+i] / 16)."""
    a = training_symbols(tsc)
    chan = [[0] * TAPS for _ in range(4)]
    for b in range(4):
        for k in range(TAPS):
            total = 0
            for i in range(EST_LEN):
                total += samples[EST_START + i + k][b] * a[EST_START + i]
            chan[b][k] = total >> 4
    return chan


def residuals(samples, chan, tsc):
    a = training_symbols(tsc)
    errors = []
    for i in range(EST_LEN):
        n = EST_START + i
        row = []
        for b in range(4):
            predicted = sum(chan[b][k] * a[n - k] for k in range(TAPS))
            row.append(sat(samples[n][b] - predicted, 12))
        errors.append(row)
    return errors


def estimate_covariance(samples, chan, tsc):
    errors = residuals(samples, chan, tsc)
    cov = []
    for i, j in COV_TERMS:
        total = sum(e[i] * e[j] for e in errors)
        cov.append(sat(total >> 4, 24))
    return cov


# Combining

def angle8(re, im):
    """Angle of re + j*im in 1/256 of a turn, by 14 CORDIC steps."""
    if re == 0 and im == 0:
        return 0
    x, y, z = re, im, 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(14):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return ((z + 128) >> 8) & 255


def combine_angle(ctx_chan, chan):
    """Phase of the context's channel against the new one: angle of sum(ctx * conj(new))."""
    re = 0
    im = 0
    for antenna in range(2):
        for k in range(TAPS):
            ci = ctx_chan[2 * antenna][k]
            cq = ctx_chan[2 * antenna + 1][k]
            ni = chan[2 * antenna][k]
            nq = chan[2 * antenna + 1][k]
            re += ci * ni + cq * nq
            im += cq * ni - ci * nq
    return angle8(re, im)


def rotate_pair(i, q, theta):
    c = COS[theta]
    s = SIN[theta]
    ri = sat((i * c - q * s + 2048) >> 12, 12)
    rq = sat((i * s + q * c + 2048) >> 12, 12)
    return ri, rq


def rotate_branches(values, theta):
    i0, q0 = rotate_pair(values[0], values[1], theta)
    i1, q1 = rotate_pair(values[2], values[3], theta)
    return [i0, q0, i1, q1]


def rotate_channel(chan, theta):
    out = [[0] * TAPS for _ in range(4)]
    for k in range(TAPS):
        rotated = rotate_branches([chan[b][k] for b in range(4)], theta)
        for b in range(4):
            out[b][k] = rotated[b]
    return out


def _round12(value):
    return (value + 2048) >> 12


def _rotate_block(m00, m01, m10, m11, theta):
    c = COS[theta]
    s = SIN[theta]
    t00 = _round12(c * m00 - s * m10)
    t01 = _round12(c * m01 - s * m11)
    t10 = _round12(s * m00 + c * m10)
    t11 = _round12(s * m01 + c * m11)
    r00 = sat(_round12(c * t00 - s * t01), 24)
    r01 = sat(_round12(s * t00 + c * t01), 24)
    r10 = sat(_round12(c * t10 - s * t11), 24)
    r11 = sat(_round12(s * t10 + c * t11), 24)
    return r00, r01, r10, r11


def rotate_covariance(cov, theta):
    """G R G^T for G = diag(rot, rot), on the ten terms, block by block."""
    r00, r01, r02, r03, r11, r12, r13, r22, r23, r33 = cov
    a00, a01, _, a11 = _rotate_block(r00, r01, r01, r11, theta)
    b00, b01, b10, b11 = _rotate_block(r02, r03, r12, r13, theta)
    d00, d01, _, d11 = _rotate_block(r22, r23, r23, r33, theta)
    return [a00, a01, b00, b01, a11, b10, b11, d00, d01, d11]


class Context:
    def __init__(self):
        self.samples = [[0] * 4 for _ in range(SAMPLES)]
        self.chan = [[0] * TAPS for _ in range(4)]
        self.cov = [0] * 10


def combine_first(ctx, samples, chan, cov):
    ctx.samples = [list(row) for row in samples]
    ctx.chan = [list(row) for row in chan]
    ctx.cov = list(cov)


def _sums(ctx, samples, chan, cov):
    theta = combine_angle(ctx.chan, chan)
    rot_chan = rotate_channel(chan, theta)
    rot_cov = rotate_covariance(cov, theta)
    sum_samples = []
    for n in range(SAMPLES):
        rotated = rotate_branches(samples[n], theta)
        sum_samples.append([sat(ctx.samples[n][b] + rotated[b], 16) for b in range(4)])
    sum_chan = [[sat(ctx.chan[b][k] + rot_chan[b][k], 16) for k in range(TAPS)] for b in range(4)]
    sum_cov = [sat(ctx.cov[t] + rot_cov[t], 32) for t in range(10)]
    return theta, sum_samples, sum_chan, sum_cov


def combine_add(ctx, samples, chan, cov):
    theta, ctx.samples, ctx.chan, ctx.cov = _sums(ctx, samples, chan, cov)
    return theta


def combine_last(ctx, samples, chan, cov, shift):
    """Adds the last repetition and returns the scaled burst, channel and covariance."""
    _, sum_samples, sum_chan, sum_cov = _sums(ctx, samples, chan, cov)
    out_samples = [[sat(v >> shift, 12) for v in row] for row in sum_samples]
    out_chan = [[sat(v >> shift, 12) for v in row] for row in sum_chan]
    out_cov = [sat(v >> (2 * shift), 24) for v in sum_cov]
    return out_samples, out_chan, out_cov


# Solver

def normalization(cov):
    """q such that the largest loaded diagonal times 4^q lies in [2^20, 2^22), at most 10."""
    diag = max(cov_matrix(cov)[i][i] + 16 for i in range(4))
    if diag >= 1 << 22:
        return -1
    q = 0
    while q < 10 and (diag << (2 * q)) < (1 << 20):
        q += 1
    return q


def solve(cov):
    """Cholesky factor of the loaded, normalized covariance and its inverse.

    Returns W (lower triangle, ten terms W00,W10,W11,W20,W21,W22,W30,W31,W32,W33)
    and the whitening shift sh.
    """
    q = normalization(cov)
    matrix = cov_matrix(cov)
    for i in range(4):
        matrix[i][i] += 16
    scaled = [[0] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(4):
            value = matrix[i][j]
            scaled[i][j] = sat(value << (2 * q) if q >= 0 else value >> 2, 26)
    low = [[0] * 4 for _ in range(4)]
    inv = [0] * 4
    for j in range(4):
        d = scaled[j][j] - sum(low[j][k] * low[j][k] for k in range(j))
        if d < PIVOT_MIN:
            d = PIVOT_MIN
        low[j][j] = isqrt(d)
        inv[j] = (1 << RECIP_BITS) // low[j][j]
        for i in range(j + 1, 4):
            a = scaled[i][j] - sum(low[i][k] * low[j][k] for k in range(j))
            low[i][j] = sat((a * inv[j]) >> RECIP_BITS, 13)
    w = [[0] * 4 for _ in range(4)]
    for i in range(4):
        w[i][i] = min(inv[i], 32767)
    for j in range(4):
        for i in range(j + 1, 4):
            acc = sum(low[i][k] * w[k][j] for k in range(j, i))
            w[i][j] = sat((-(acc * inv[i])) >> RECIP_BITS, 16)
    terms = [w[i][j] for i in range(4) for j in range(i + 1)]
    return terms, 16 - q


def w_matrix(terms):
    w = [[0] * 4 for _ in range(4)]
    index = 0
    for i in range(4):
        for j in range(i + 1):
            w[i][j] = terms[index]
            index += 1
    return w


# Multiply-accumulate stage

def _whiten(w, sh, vector):
    out = []
    for b in range(4):
        total = sum(w[b][j] * vector[j] for j in range(b + 1))
        out.append(sat((total + (1 << (sh - 1))) >> sh, 12))
    return out


def whiten_channel(terms, sh, chan):
    w = w_matrix(terms)
    g = [[0] * TAPS for _ in range(4)]
    for k in range(TAPS):
        column = _whiten(w, sh, [chan[b][k] for b in range(4)])
        for b in range(4):
            g[b][k] = column[b]
    return g


def whiten_samples(terms, sh, samples):
    w = w_matrix(terms)
    return [_whiten(w, sh, samples[n]) for n in range(SAMPLES)]


def autocorrelation(g):
    """s[m] for m = 1..4."""
    out = []
    for m in range(1, TAPS):
        total = sum(g[b][k] * g[b][k + m] for b in range(4) for k in range(TAPS - m))
        out.append(sat(total >> 6, 24))
    return out


def matched_filter(g, y):
    z = []
    for n in range(SAMPLES):
        total = 0
        for k in range(TAPS):
            if n + k < SAMPLES:
                total += sum(g[b][k] * y[n + k][b] for b in range(4))
        z.append(sat(total >> 6, 24))
    return z


# Trellis

def _greater(candidate, incumbent):
    """Modulo comparison of two path metrics."""
    return wrap(candidate - incumbent, METRIC_BITS) > 0


def _tree_max(values, indices):
    """Pairwise maximum tree; a tie keeps the lower index."""
    level = list(zip(values, indices))
    while len(level) > 1:
        nxt = []
        for pos in range(0, len(level), 2):
            left, right = level[pos], level[pos + 1]
            nxt.append(right if _greater(right[0], left[0]) else left)
        level = nxt
    return level[0]


def state_bias(s):
    """B[state] = sum_m s[m] a[n-m], state bit m-1 holding b[n-m]."""
    return [sum(s[m - 1] * symbol((state >> (m - 1)) & 1) for m in range(1, TAPS)) for state in range(16)]


def mlse(z, s):
    """Forward pass and traceback. Returns hard bits b[n] and metric differences for n-3."""
    bias = state_bias(s)
    metrics = [0] + [wrap(METRIC_INIT, METRIC_BITS)] * 15
    decisions = []
    deltas = [0] * SAMPLES
    for n in range(SAMPLES):
        new = [0] * 16
        word = 0
        for state in range(16):
            a = symbol(state & 1)
            cands = []
            for oldest in (0, 1):
                prev = (state >> 1) | (oldest << 3)
                branch = a * (z[n] - bias[prev])
                cands.append(wrap(metrics[prev] + branch, METRIC_BITS))
            if _greater(cands[1], cands[0]):
                new[state] = cands[1]
                word |= 1 << state
            else:
                new[state] = cands[0]
        metrics = new
        decisions.append(word)
        if n >= 3:
            zero, _ = _tree_max(metrics[0:8], range(0, 8))
            one, _ = _tree_max(metrics[8:16], range(8, 16))
            deltas[n - 3] = wrap(zero - one, METRIC_BITS)
    _, state = _tree_max(metrics, range(16))
    bits = [0] * SAMPLES
    for n in range(SAMPLES - 1, -1, -1):
        bits[n] = state & 1
        oldest = (decisions[n] >> state) & 1
        state = (state >> 1) | (oldest << 3)
    return bits, deltas


def data_positions():
    positions = []
    for start, stop in DATA_RANGES:
        positions += list(range(start, stop))
    return positions


def soft_bits(bits, deltas, soft_shift):
    out = []
    for n in data_positions():
        magnitude = abs(deltas[n]) >> soft_shift
        magnitude = max(1, min(127, magnitude))
        out.append(magnitude if bits[n] == 0 else -magnitude)
    return out


def soft_words(soft):
    return [pack(soft[4 * beat:4 * beat + 4], 8) for beat in range(SOFT_PER_BURST // 4)]


def equalize(samples, chan, cov, soft_shift):
    """From a staged (or combined) burst to its 29 output words; also returns internals."""
    terms, sh = solve(cov)
    g = whiten_channel(terms, sh, chan)
    s = autocorrelation(g)
    y = whiten_samples(terms, sh, samples)
    z = matched_filter(g, y)
    bits, deltas = mlse(z, s)
    soft = soft_bits(bits, deltas, soft_shift)
    internals = {"w": terms, "sh": sh, "g": g, "s": s, "y": y, "z": z, "bits": bits, "deltas": deltas, "soft": soft}
    return soft_words(soft), internals


# Ingress

def buffer_from_beats(beats):
    """Burst buffer contents after ingress: beats 0..169, zeros beyond the last beat."""
    samples = [sample_values(word) for word in beats[:SAMPLES]]
    while len(samples) < SAMPLES:
        samples.append([0, 0, 0, 0])
    return samples


# Device level

OP_FIRST = 0
OP_ADD = 1
OP_LAST = 2


class ScheduleEntry:
    def __init__(self, enable=False, carrier=0, reps=1, shift=0):
        self.enable = enable
        self.carrier = carrier
        self.reps = reps
        self.shift = shift

    def word(self):
        return int(self.enable) | (self.carrier << 4) | ((self.reps - 1) << 12) | (self.shift << 16)

    @classmethod
    def from_word(cls, word):
        return cls(bool(word & 1), (word >> 4) & 31, ((word >> 12) & 15) + 1, (word >> 16) & 15)


class Device:
    """Burst-by-burst behaviour at the ports, with the combining domain on or off between bursts."""

    def __init__(self):
        self.schedule = [ScheduleEntry() for _ in range(24)]
        self.valid = [False] * 24
        self.contexts = [Context() for _ in range(24)]
        self.tsc = 0
        self.soft_shift = 2
        self.cmb_on = False
        self.counters = {
            "bursts_in": 0, "bursts_out": 0, "blocks_combined": 0, "cmb_off_bursts": 0,
            "invalid_context": 0, "dropped": 0, "overlong": 0, "abrupt_offs": 0,
        }

    def write_schedule(self, context, entry):
        self.schedule[context] = entry
        self.valid[context] = False

    def power_off(self):
        """The partition's reset clears every context's valid bit."""
        self.cmb_on = False
        self.valid = [False] * 24

    def power_on(self):
        self.cmb_on = True
        self.valid = [False] * 24

    def lookup(self, tuser):
        carrier = tuser & 31
        timeslot = (tuser >> 5) & 7
        for slot in range(3):
            context = 3 * timeslot + slot
            entry = self.schedule[context]
            if entry.enable and entry.carrier == carrier:
                return context
        return None

    def decide(self, tuser):
        """Returns (op or None, context)."""
        context = self.lookup(tuser)
        rep = (tuser >> 8) & 15
        if context is None or self.schedule[context].reps == 1:
            return None, context
        reps = self.schedule[context].reps
        if rep >= reps:
            self.counters["invalid_context"] += 1
            return None, context
        if not self.cmb_on:
            self.counters["cmb_off_bursts"] += 1
            return None, context
        if rep == 0:
            return OP_FIRST, context
        if not self.valid[context]:
            self.counters["invalid_context"] += 1
            return None, context
        if rep < reps - 1:
            return OP_ADD, context
        return OP_LAST, context

    def burst(self, beats, tuser):
        """One input burst (list of 48-bit words up to TLAST). Returns (words, tuser) or None."""
        self.counters["bursts_in"] += 1
        if len(beats) > SAMPLES:
            self.counters["overlong"] += 1
        samples = buffer_from_beats(beats)
        chan = estimate_channel(samples, self.tsc)
        cov = estimate_covariance(samples, chan, self.tsc)
        op, context = self.decide(tuser)
        if op == OP_FIRST:
            combine_first(self.contexts[context], samples, chan, cov)
            self.valid[context] = True
            return None
        if op == OP_ADD:
            combine_add(self.contexts[context], samples, chan, cov)
            return None
        if op == OP_LAST:
            shift = self.schedule[context].shift
            samples, chan, cov = combine_last(self.contexts[context], samples, chan, cov, shift)
            self.valid[context] = False
            self.counters["blocks_combined"] += 1
        words, _ = equalize(samples, chan, cov, self.soft_shift)
        self.counters["bursts_out"] += 1
        return words, tuser
