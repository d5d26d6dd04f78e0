# ============================================================================
# prach_model.py: bit-exact reference model of dunefield-prach
# ============================================================================

import cmath
import math

# ============================================================================
# Sizes
# ============================================================================

BINS              = 139
PROFILE_BINS      = 256
ANTENNAS          = 64
PARTITIONS        = 8
LOCAL_ANTENNAS    = 8
SLOTS             = 8
PEAK_REACH        = 7
NOISE_GUARD       = 3
WINDOW_BEFORE     = 4
WINDOW_AFTER      = 3
COVARIANCE_SHIFT  = 4
POWER_STEPS       = 8
EIGEN_MAX         = (1 << 36) - 1
DROPPED_MAX       = 31
METRIC_MANTISSA   = 8
NOISE_MANTISSA    = 6

KIND_MALFORMED = 0
KIND_SAMPLE    = 1
KIND_CONFIG    = 2
KIND_END       = 3

EVENT_START     = 1
EVENT_SAMPLE    = 2
EVENT_END       = 3
EVENT_CANDIDATE = 4

# ============================================================================
# Integer helpers
# ============================================================================


def round_away(x):
    magnitude = math.floor(abs(x) + 0.5)
    return magnitude if x >= 0 else -magnitude


def sat16(x):
    return max(-32768, min(32767, x))


def signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def bitlen(x):
    return x.bit_length()


def magnitude_bits(x):
    return (x if x >= 0 else -x - 1).bit_length()


def bitrev8(n):
    return int(f"{n:08b}"[::-1], 2)


BITREV8 = [bitrev8(n) for n in range(PROFILE_BINS)]

ROOT_COS = [round_away(32767 * math.cos(2 * math.pi * p / BINS)) for p in range(BINS)]
ROOT_SIN = [round_away(32767 * math.sin(2 * math.pi * p / BINS)) for p in range(BINS)]
TW_COS   = [round_away(32767 * math.cos(2 * math.pi * e / 256)) for e in range(128)]
TW_SIN   = [round_away(32767 * math.sin(2 * math.pi * e / 256)) for e in range(128)]

# ============================================================================
# Root reference and profile load
# ============================================================================


def root_inverse(root):
    return pow(root, -1, BINS)


def reference_phases(root):
    inverse = root_inverse(root)
    phases = []
    for k in range(BINS):
        m = inverse * k % BINS
        t = m * (m + 1) // 2 % BINS
        phases.append(root * t % BINS)
    return phases


def load_sample(phase, re, im):
    c = ROOT_COS[phase]
    s = ROOT_SIN[phase]
    zr = re * c + im * s
    zi = im * c - re * s
    return sat16((zr + (1 << 14)) >> 15), sat16((zi + (1 << 14)) >> 15)


# ============================================================================
# Inverse FFT
# ============================================================================


def inverse_fft(memory):
    x_re = [word[0] for word in memory]
    x_im = [word[1] for word in memory]

    for stage in range(8):
        span = 128 >> stage
        for group in range(0, PROFILE_BINS, 2 * span):
            for q in range(span):
                top = group + q
                bottom = top + span
                e = q << stage
                a_re, a_im = x_re[top], x_im[top]
                b_re, b_im = x_re[bottom], x_im[bottom]
                x_re[top] = (a_re + b_re + 1) >> 1
                x_im[top] = (a_im + b_im + 1) >> 1
                d_re = a_re - b_re
                d_im = a_im - b_im
                pr = d_re * TW_COS[e] - d_im * TW_SIN[e]
                pi = d_re * TW_SIN[e] + d_im * TW_COS[e]
                x_re[bottom] = sat16((pr + (1 << 15)) >> 16)
                x_im[bottom] = sat16((pi + (1 << 15)) >> 16)

    return list(zip(x_re, x_im))


def profile_value(memory, n):
    return memory[BITREV8[n % PROFILE_BINS]]


# ============================================================================
# Power stream
# ============================================================================


def power_stream(memories):
    power = []
    for n in range(PROFILE_BINS):
        address = BITREV8[n]
        total = 0
        for memory in memories:
            re, im = memory[address]
            total += re * re + im * im
        power.append(total)
    return power


# ============================================================================
# Candidates and noise
# ============================================================================


def is_peak(power, n):
    if power[n] <= 0:
        return False
    for d in range(1, PEAK_REACH + 1):
        for m in ((n + d) % PROFILE_BINS, (n - d) % PROFILE_BINS):
            if power[n] < power[m] or (power[n] == power[m] and n > m):
                return False
    return True


def pick_candidates(power):
    peaks = [n for n in range(PROFILE_BINS) if is_peak(power, n)]
    peaks.sort(key=lambda n: (-power[n], n))
    chosen = peaks[:SLOTS]
    bins = chosen + [0] * (SLOTS - len(chosen))
    filled = [True] * len(chosen) + [False] * (SLOTS - len(chosen))
    return bins, filled


def noise_estimate(power, bins, filled):
    total = sum(power)
    guarded = 0
    count = 0
    for n, used in zip(bins, filled):
        if used:
            count += 1
            for d in range(-NOISE_GUARD, NOISE_GUARD + 1):
                guarded += power[(n + d) % PROFILE_BINS]
    return (total - guarded) // (PROFILE_BINS - (2 * NOISE_GUARD + 1) * count)


# ============================================================================
# Covariance
# ============================================================================


def covariance(memories, center):
    size = len(memories)
    r_re = [[0] * size for _ in range(size)]
    r_im = [[0] * size for _ in range(size)]

    for offset in range(-WINDOW_BEFORE, WINDOW_AFTER + 1):
        vector = [profile_value(memory, center + offset) for memory in memories]
        for i in range(size):
            re_i, im_i = vector[i]
            r_re[i][i] += (re_i * re_i + im_i * im_i) >> COVARIANCE_SHIFT
            for j in range(i + 1, size):
                re_j, im_j = vector[j]
                r_re[i][j] += (re_i * re_j + im_i * im_j) >> COVARIANCE_SHIFT
                r_im[i][j] += (im_i * re_j - re_i * im_j) >> COVARIANCE_SHIFT

    for i in range(size):
        for j in range(i + 1, size):
            r_re[j][i] = r_re[i][j]
            r_im[j][i] = -r_im[i][j]
    return r_re, r_im


# ============================================================================
# Power method
# ============================================================================


def matrix_vector(r_re, r_im, v_re, v_im):
    size = len(v_re)
    w_re = []
    w_im = []
    for i in range(size):
        acc_re = 0
        acc_im = 0
        for j in range(size):
            acc_re += r_re[i][j] * v_re[j] - r_im[i][j] * v_im[j]
            acc_im += r_re[i][j] * v_im[j] + r_im[i][j] * v_re[j]
        w_re.append(acc_re)
        w_im.append(acc_im)
    return w_re, w_im


def normalize(w_re, w_im):
    length = max(magnitude_bits(x) for x in w_re + w_im)
    if length > 15:
        return [x >> (length - 15) for x in w_re], [x >> (length - 15) for x in w_im]
    return [x << (15 - length) for x in w_re], [x << (15 - length) for x in w_im]


def largest_eigenvalue(r_re, r_im):
    size = len(r_re)
    diagonal = [r_re[i][i] for i in range(size)]
    start = diagonal.index(max(diagonal))
    v_re = [0] * size
    v_im = [0] * size
    v_re[start] = 1 << 14

    for _ in range(POWER_STEPS - 1):
        w_re, w_im = matrix_vector(r_re, r_im, v_re, v_im)
        v_re, v_im = normalize(w_re, w_im)

    w_re, w_im = matrix_vector(r_re, r_im, v_re, v_im)
    numerator = sum(v_re[i] * w_re[i] + v_im[i] * w_im[i] for i in range(size))
    denominator = sum(v_re[i] * v_re[i] + v_im[i] * v_im[i] for i in range(size))
    if denominator == 0 or numerator <= 0:
        return 0
    return min(numerator // denominator, EIGEN_MAX)


# ============================================================================
# Detection and report words
# ============================================================================


# Preamble v of zone width N is the root sequence advanced by v N samples,
# so its profile starts near bin 256 (139 - v N) / 139 and the starts fall as
# v rises. Preamble 0 starts at bin 0.
def preamble_count(zone_width):
    return BINS // zone_width if zone_width else 1


def preamble_start(preamble, zone_width):
    if preamble == 0:
        return 0
    return (512 * (BINS - preamble * zone_width) + BINS) // (2 * BINS)


def preamble_and_advance(n, zone_width):
    starts = [(preamble_start(v, zone_width), v) for v in range(preamble_count(zone_width))]
    start, preamble = max(entry for entry in starts if entry[0] <= n)
    return preamble, n - start


def short_float(x, mantissa_bits):
    if x == 0:
        return 0
    length = bitlen(x)
    if length > mantissa_bits + 1:
        mantissa = (x >> (length - mantissa_bits - 1)) % (1 << mantissa_bits)
    else:
        mantissa = (x << (mantissa_bits + 1 - length)) % (1 << mantissa_bits)
    return (length << mantissa_bits) | mantissa


# F floors the noise term at 2^F. Release 1.0 ignores bits [20:16] of the
# configuration word and floors it at one LSB, which is F = 0.
def is_detection(eigenvalue, factor, noise, floor=0):
    return eigenvalue * 256 > factor * max(noise, 1 << floor)


def detection_word(preamble, advance, eigenvalue):
    return (1 << 30) | (preamble << 22) | (advance << 14) | short_float(eigenvalue, METRIC_MANTISSA)


def trailer_word(unconfigured, tag, count, dropped, noise):
    return ((2 << 30) | (int(unconfigured) << 29) | (tag << 21) | (count << 17)
            | (dropped << 12) | short_float(noise, NOISE_MANTISSA))


def decode_report(word):
    kind = word >> 30
    if kind == 1:
        return {"kind": "detection", "preamble": (word >> 22) & 0xFF,
                "advance": (word >> 14) & 0xFF, "metric": word & 0x3FFF}
    return {"kind": "trailer", "unconfigured": (word >> 29) & 1, "tag": (word >> 21) & 0xFF,
            "count": (word >> 17) & 0xF, "dropped": (word >> 12) & 0x1F, "noise": word & 0xFFF}


# ============================================================================
# Ingress words
# ============================================================================


def sample_word(antenna, k, re, im):
    return ((KIND_SAMPLE << 62) | (antenna << 56) | (k << 48)
            | ((re & 0xFFFF) << 16) | (im & 0xFFFF))


def config_word(root, zone_width, factor, tag, floor=0):
    return ((KIND_CONFIG << 62) | (root << 54) | (zone_width << 46) | (factor << 30) | (tag << 22)
            | (floor << 16))


def end_word():
    return KIND_END << 62


def malformed_word(payload=0):
    return payload & ((1 << 62) - 1)


def decode_ingress(word):
    kind = word >> 62
    if kind == KIND_SAMPLE:
        k = (word >> 48) & 0xFF
        if k >= BINS:
            return ("malformed",)
        return ("sample", (word >> 56) & 0x3F, k,
                signed(word >> 16, 16), signed(word, 16))
    if kind == KIND_CONFIG:
        root = (word >> 54) & 0xFF
        zone_width = (word >> 46) & 0xFF
        if root == 0 or root >= BINS or zone_width >= BINS:
            return ("malformed",)
        return ("config", root, zone_width, (word >> 30) & 0xFFFF, (word >> 22) & 0xFF, (word >> 16) & 0x1F)
    if kind == KIND_END:
        return ("end",)
    return ("malformed",)


# ============================================================================
# Partition
# ============================================================================


class Partition:
    def __init__(self):
        self.memories = [[(0, 0)] * PROFILE_BINS for _ in range(LOCAL_ANTENNAS)]
        self.phases = reference_phases(1)
        self.candidates = []

    def start(self, root):
        self.memories = [[(0, 0)] * PROFILE_BINS for _ in range(LOCAL_ANTENNAS)]
        self.phases = reference_phases(root)
        self.candidates = []

    def sample(self, antenna, k, re, im):
        self.memories[antenna][k] = load_sample(self.phases[k], re, im)

    def end(self):
        self.memories = [inverse_fft(memory) for memory in self.memories]
        return power_stream(self.memories)

    def eigenvalues(self, bins):
        values = []
        for n in bins:
            r_re, r_im = covariance(self.memories, n)
            values.append(largest_eigenvalue(r_re, r_im))
        return values

    def candidate(self, n):
        self.candidates.append(n)
        if len(self.candidates) < SLOTS:
            return []
        bins = self.candidates
        self.candidates = []
        return self.eigenvalues(bins)


def start_event(root):
    return (EVENT_START << 60) | root


def sample_event(antenna, k, re, im):
    return (EVENT_SAMPLE << 60) | (antenna << 48) | (k << 40) | ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def end_event():
    return EVENT_END << 60


def candidate_event(n):
    return (EVENT_CANDIDATE << 60) | n


# Only the beats are listed. Between streams the ports hold the last beat
# (the interface specification, section 7.4), so a testbench compares each
# idle cycle with the beat it saw last.
def run_partition(events):
    partition = Partition()
    power = []
    eigen = []
    for event in events:
        kind = event >> 60
        if kind == EVENT_START:
            partition.start(event & 0xFF)
        elif kind == EVENT_SAMPLE:
            partition.sample((event >> 48) & 7, (event >> 40) & 0xFF,
                             signed(event >> 16, 16), signed(event, 16))
        elif kind == EVENT_END:
            power += partition.end()
        elif kind == EVENT_CANDIDATE:
            eigen += partition.candidate(event & 0xFF)
        else:
            raise ValueError(f"unknown partition event {event:016x}")
    return power, eigen


# ============================================================================
# Block
# ============================================================================


class Block:
    def __init__(self):
        self.partitions = [Partition() for _ in range(PARTITIONS)]
        self.reset()

    def reset(self):
        self.discarding = True
        self.latest = None
        self.open = False
        self.setting = None
        self.dropped = 0
        self.log = []

    # A configuration accepted while an occasion is open waits for the next
    # opening, because the open occasion's partitions already hold its root.
    def open_occasion(self):
        self.open = True
        self.setting = self.latest
        root = self.setting[0] if self.setting else 1
        for partition in self.partitions:
            partition.start(root)

    def accept(self, word):
        fields = decode_ingress(word)
        kind = fields[0]

        if self.discarding:
            if kind == "end":
                self.discarding = False
            return []

        # dropped words never open an occasion
        if kind == "malformed":
            self.dropped = min(self.dropped + 1, DROPPED_MAX)
            return []
        if kind == "config":
            self.latest = fields[1:]
            return []
        if not self.open:
            self.open_occasion()
        if kind == "sample":
            antenna, k, re, im = fields[1:]
            self.partitions[antenna >> 3].sample(antenna & 7, k, re, im)
            return []
        return self.close_occasion()

    def close_occasion(self):
        streams = [partition.end() for partition in self.partitions]
        power = [sum(beats) for beats in zip(*streams)]
        bins, filled = pick_candidates(power)
        noise = noise_estimate(power, bins, filled)

        eigen = [0] * SLOTS
        for partition in self.partitions:
            eigen = [a + b for a, b in zip(eigen, partition.eigenvalues(bins))]

        reports = []
        if self.setting:
            _, zone_width, factor, tag, floor = self.setting
            for n, used, value in zip(bins, filled, eigen):
                if used and is_detection(value, factor, noise, floor):
                    preamble, advance = preamble_and_advance(n, zone_width)
                    reports.append(detection_word(preamble, advance, value))
        else:
            tag = 0

        # An unconfigured trailer still carries the noise of its root 1 profiles,
        # and every trailer the estimate itself, never the floor
        reports.append(trailer_word(self.setting is None, tag, len(reports), self.dropped, noise))

        self.log.append({"power": power, "bins": bins, "filled": filled,
                         "noise": noise, "eigen": eigen, "setting": self.setting})
        self.open = False
        self.dropped = 0
        return reports


# A reset after word reset_after loses the occasion then open. Earlier
# occasions keep their reports, so a testbench takes them before the reset.
def run_block(words, reset_after=None):
    block = Block()
    reports = []
    for index, word in enumerate(words):
        reports += block.accept(word)
        if index == reset_after:
            block.reset()
    return reports


# ============================================================================
# Preamble synthesis
# ============================================================================
# A sequence cyclically delayed by lag samples has the spectrum
# X_u[k] e^{-j 2 pi k lag / 139}, so after the root reference and inverse FFT
# it peaks near profile bin 256 lag / 139. Preamble v of zone width N seen
# with a delay of d samples is x_u((n + v N - d) mod 139), which is the lag
# (d - v N) mod 139. Spectra are scaled to unit magnitude per bin.


def root_sequence(root):
    return [cmath.exp(-1j * math.pi * root * n * (n + 1) / BINS) for n in range(BINS)]


def root_spectrum(root):
    sequence = root_sequence(root)
    return [sum(sequence[n] * cmath.exp(-2j * math.pi * n * k / BINS) for n in range(BINS))
            for k in range(BINS)]


def preamble_lag(zone_width, preamble, delay):
    return (delay - preamble * zone_width) % BINS


_spectra = {}


def delayed_spectrum(root, lag):
    if root not in _spectra:
        _spectra[root] = [x / math.sqrt(BINS) for x in root_spectrum(root)]
    return [x * cmath.exp(-2j * math.pi * k * lag / BINS) for k, x in enumerate(_spectra[root])]


def preamble_spectrum(root, zone_width, preamble, delay):
    return delayed_spectrum(root, preamble_lag(zone_width, preamble, delay))


def quantize(x):
    return (sat16(math.floor(x.real + 0.5)), sat16(math.floor(x.imag + 0.5)))


# Signals are (amplitude, lag), the amplitude in LSB per bin. Every antenna
# sees every signal with its own gain and phase.
def delayed_antenna_spectra(rng, root, antennas, signals, noise):
    shapes = [delayed_spectrum(root, lag) for _, lag in signals]
    spectra = {}
    for antenna in antennas:
        y = [0j] * BINS
        for (amplitude, _), shape in zip(signals, shapes):
            channel = amplitude * rng.uniform(0.7, 1.3) * cmath.exp(2j * math.pi * rng.random())
            y = [a + channel * b for a, b in zip(y, shape)]
        y = [a + complex(rng.gauss(0, noise), rng.gauss(0, noise)) if noise else a for a in y]
        spectra[antenna] = [quantize(a) for a in y]
    return spectra


# Preambles are (amplitude, zone width, preamble, delay)
def antenna_spectra(rng, root, antennas, preambles, noise):
    signals = [(amplitude, preamble_lag(width, preamble, delay)) for amplitude, width, preamble, delay in preambles]
    return delayed_antenna_spectra(rng, root, antennas, signals, noise)
