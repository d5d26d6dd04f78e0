#!/usr/bin/env python3
# ============================================================================
# make_cases.py: test vectors for the block and partition testbenches
# ============================================================================

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import prach_model as model

CASE_DIR = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))

NOISE      = 100
FACTOR     = 1024
ZONE_WIDTH = 13
FULL_SCALE = 40000

# ============================================================================
# Occasion building blocks
# ============================================================================


def spread_antennas(per_partition, skip=()):
    return [8 * p + (p + 5 * i) % 8 for p in range(8) if p not in skip for i in range(per_partition)]


def ordered(rng, pairs, order):
    if order == "bin":
        return sorted(pairs, key=lambda pair: (pair[1], pair[0]))
    if order == "shuffle":
        pairs = list(pairs)
        rng.shuffle(pairs)
    return pairs


def samples(rng, root, antennas, preambles, noise=NOISE, order="antenna", bins=range(model.BINS)):
    spectra = model.antenna_spectra(rng, root, antennas, preambles, noise)
    pairs = ordered(rng, [(a, k) for a in antennas for k in bins], order)
    return [model.sample_word(a, k, *spectra[a][k]) for a, k in pairs]


# antenna phases alternate 0 and 180 degrees, so an all-ones start vector sees nothing
def coherent_samples(root, antennas, amplitude, lag):
    shape = model.delayed_spectrum(root, lag)
    return [model.sample_word(a, k, *model.quantize((-1) ** a * amplitude * shape[k]))
            for a in antennas for k in range(model.BINS)]


# ignored fields set
def with_junk(rng, word):
    kind = word >> 62
    if kind == model.KIND_SAMPLE:
        return word | (rng.getrandbits(16) << 32)
    if kind == model.KIND_CONFIG:
        return word | (rng.getrandbits(1) << 21) | rng.getrandbits(16)
    if kind == model.KIND_END:
        return word | rng.getrandbits(62)
    return word


END = model.end_word()

# ============================================================================
# Top-level cases
# ============================================================================


# Eight peaks an occasion and factor 0, so that every slot is a detection.
# The first two occasions hold their peaks at the top of the profile, where
# a search for the preamble from bin 0 takes longest.
WORKLOAD_SCENES = [
    # root  width  tag    peak bins
    (22,    55,    0x11,  range(199, 256, 8)),
    (97,    13,    0x12,  range(199, 256, 8)),
    (61,    55,    0x13,  range(12, 256, 32)),
]


def case_workload():
    rng = random.Random(101)
    everyone = range(model.ANTENNAS)
    words = [END]
    for root, zone_width, tag, peaks in WORKLOAD_SCENES:
        signals = [(1500, n * model.BINS / model.PROFILE_BINS) for n in peaks]
        spectra = model.delayed_antenna_spectra(rng, root, everyone, signals, 30)
        words += [model.config_word(root, zone_width, 0, tag)]
        words += [model.sample_word(a, k, *spectra[a][k]) for a in everyone for k in range(model.BINS)]
        words += [END]

    block = model.Block()
    reports = [model.decode_report(report) for word in words for report in block.accept(word)]
    counts = [report["count"] for report in reports if report["kind"] == "trailer"]
    bins = [sorted(log["bins"]) for log in block.log]
    if counts != [model.SLOTS] * len(WORKLOAD_SCENES) or bins != [list(scene[3]) for scene in WORKLOAD_SCENES]:
        raise RuntimeError(f"workload: candidates {bins} and detections {counts} are not the eight peaks")
    return "three occasions of 64 antennas, eight detections each", words


# ============================================================================
# Preamble index and timing advance
# ============================================================================
# Preamble v of zone width N is x_u((n + v N) mod 139) (TS 38.211, section
# 6.3.3.1), so a delay of d samples puts it at lag (d - v N) mod 139, and
# preamble v of 1 or more starts at lag 139 - v N. Each preamble lists the
# figures that follow: its lag, the nearest profile bin to 256 lag / 139, the
# bin nearest its start, and the preamble index and timing advance that the
# report must carry. The delays keep every peak at least 0.2 bin from a half
# bin, so the peak's bin is not in doubt.
ROOT_OCCASIONS = [
    # root  width  factor  tag   antennas  noise
    ((22,   13,    1024,   0x21, 16,       100), [
        # amplitude  v   delay   lag  bin  start  preamble  advance
        (600,        4,  6.0,    93,  171, 160,   4,        11),
        (500,        0,  18.0,   18,  33,  0,     0,        33),
        (400,        9,  3.0,    25,  46,  41,    9,        5),
    ]),
    ((87,   7,     1024,   0x22, 16,       100), [
        (600,        7,  3.0,    93,  171, 166,   7,        5),
        (500,        15, 4.0,    38,  70,  63,    15,       7),
        (400,        1,  6.0,    138, 254, 243,   1,        11),
    ]),
    ((138,  20,    1024,   0x23, 16,       100), [
        (600,        1,  9.0,    128, 236, 219,   1,        17),
        (500,        5,  4.0,    43,  79,  72,    5,        7),
    ]),
    ((101,  13,    64,     0x30, 64,       30), [
        (3000,       1,  1.0,    127, 234, 232,   1,        2),
    ]),
    ((13,   15,    1024,   0x24, 16,       100), [
        (600,        8,  1.0,    20,  37,  35,    8,        2),
        (500,        3,  6.0,    100, 184, 173,   3,        11),
        (400,        0,  11.0,   11,  20,  0,     0,        20),
    ]),
    ((61,   70,    1024,   0x25, 16,       100), [
        (600,        0,  30.0,   30,  55,  0,     0,        55),
        (500,        0,  112.0,  112, 206, 0,     0,        206),
    ]),
]


def standard_figures(zone_width, preamble, delay):
    lag = (delay - preamble * zone_width) % model.BINS
    exact = model.PROFILE_BINS * lag / model.BINS
    start = round(model.PROFILE_BINS * (model.BINS - preamble * zone_width) / model.BINS) if preamble else 0
    return lag, exact, round(exact), start


def check_root_figures(zone_width, preambles):
    for _, preamble, delay, lag, peak, start, index, advance in preambles:
        figures = standard_figures(zone_width, preamble, delay)
        if abs(figures[1] % 1 - 0.5) < 0.2:
            raise RuntimeError(f"preamble {preamble} at delay {delay} peaks {figures[1]:.3f}, too near a half bin")
        if (figures[0], figures[2], figures[3]) != (lag, peak, start) or (index, advance) != (preamble, peak - start):
            raise RuntimeError(f"preamble {preamble} of zone width {zone_width} at delay {delay}: typed figures "
                               f"{(lag, peak, start, index, advance)} disagree with {figures}")


def root_expected(preambles):
    return sorted((index, advance) for *_, index, advance in preambles)


def case_roots():
    rng = random.Random(102)
    words = [END]
    for (root, zone_width, factor, tag, antennas, noise), preambles in ROOT_OCCASIONS:
        check_root_figures(zone_width, preambles)
        antennas = range(model.ANTENNAS) if antennas == model.ANTENNAS else spread_antennas(antennas // 8)
        placed = [(amplitude, zone_width, preamble, delay) for amplitude, preamble, delay, *_ in preambles]
        words += [model.config_word(root, zone_width, factor, tag)]
        words += samples(rng, root, antennas, placed, noise=noise, order="shuffle")
        words += [END]

    reports = [model.decode_report(word) for word in model.run_block(words)]
    found = occasion_detections(reports)
    for (setting, preambles), detected in zip(ROOT_OCCASIONS, found):
        if detected != root_expected(preambles):
            raise RuntimeError(f"roots: occasion of root {setting[0]} reports {detected}, "
                               f"the standard gives {root_expected(preambles)}")
    if len(found) != len(ROOT_OCCASIONS):
        raise RuntimeError(f"roots: {len(found)} trailers for {len(ROOT_OCCASIONS)} occasions")
    return "delayed preambles of several shifts and zone widths on roots 22, 87, 138, 101, 13 and 61", words


def occasion_detections(reports):
    found = []
    current = []
    for report in reports:
        if report["kind"] == "detection":
            current.append((report["preamble"], report["advance"]))
        else:
            found.append(sorted(current))
            current = []
    return found


def case_multi():
    rng = random.Random(103)
    antennas = spread_antennas(2)
    amplitudes = (1000, 700, 500, 350)
    places = ((1, 2.0), (4, 7.5), (7, 0.0), (9, 10.0))
    words = [END, model.config_word(33, ZONE_WIDTH, FACTOR, 0x30)]
    for count in (2, 3, 4):
        preambles = [(amplitudes[i], ZONE_WIDTH, *places[i]) for i in range(count)]
        words += samples(rng, 33, antennas, preambles, order="bin")
        words += [END]

    words += single_peak_occasion(33, 0x31)
    return "two, three and four preambles of unequal power, then a single peak", words


# Two neighbouring bins with one phase step on every antenna leave a profile
# of one cosine period, so exactly one slot is filled and the detector must
# not take the flag of its empty neighbour. Seeds are tried in turn until the
# empty slots' eigenvalue is below a quarter of the peak's, and the factor
# then puts the threshold at half the peak's.
def single_peak_occasion(root, tag):
    for seed in range(1500, 1600):
        rng = random.Random(seed)
        step = cmath.exp(2j * math.pi * rng.random())
        occasion = []
        for antenna in spread_antennas(1):
            gain = 12000 * cmath.exp(2j * math.pi * rng.random())
            occasion += [model.sample_word(antenna, 70, *model.quantize(gain)),
                         model.sample_word(antenna, 71, *model.quantize(gain * step))]
        block = model.Block()
        for word in [END, model.config_word(root, ZONE_WIDTH, FACTOR, tag)] + occasion + [END]:
            block.accept(word)
        result = block.log[-1]
        peak, empty = result["eigen"][:2]
        if sum(result["filled"]) == 1 and 4 * empty < peak:
            factor = peak * 128 // max(result["noise"], 1)
            return [model.config_word(root, ZONE_WIDTH, factor, tag)] + occasion + [END]
    raise RuntimeError("no seed leaves a single peak clear of the empty slots")


def case_configs():
    rng = random.Random(104)
    antennas = spread_antennas(2)
    first = (22, 13, 1024)
    second = (61, 20, 1536)
    words = [END]

    words += [model.config_word(*first, 0xA1)]
    occasion = samples(rng, first[0], antennas, [(500, first[1], 5, 3.0)])
    words += occasion[:1] + [model.config_word(*second, 0xB2)] + occasion[1:] + [END]

    words += samples(rng, second[0], antennas, [(500, second[1], 3, 11.0)], order="bin")
    words += [END]

    words += [model.config_word(*first, 0xA3)]
    occasion = samples(rng, first[0], antennas, [(500, first[1], 8, 1.0)], order="shuffle")
    words += occasion[:1] + [model.config_word(*second, 0xB4)] + occasion[1:] + [END]

    words += samples(rng, second[0], antennas, [(500, second[1], 6, 0.0)])
    words += [END]
    return "alternating configurations, one sent after a first sample", words


def case_short():
    rng = random.Random(105)
    many = [(900 - 60 * i, ZONE_WIDTH, i + 1, 1.0) for i in range(8)]
    words = [END, model.config_word(45, ZONE_WIDTH, 256, 0x50)]

    words += samples(rng, 45, [3, 20, 41, 62], many, noise=20)
    words += [END, END]

    partial = samples(rng, 45, [9], [(800, ZONE_WIDTH, 2, 0.0)], bins=range(40, 50))
    words += partial + [model.sample_word(9, 44, 12000, -12000)] + [END]

    words += samples(rng, 45, spread_antennas(1), many, noise=20, order="shuffle")
    words += [END, END]
    return "short and empty occasions back to back", words


def case_early_words():
    rng = random.Random(106)
    antennas = spread_antennas(2)
    words = [END, model.config_word(22, ZONE_WIDTH, FACTOR, 0x61)]
    words += samples(rng, 22, antennas, [(500, ZONE_WIDTH, 2, 4.0)])
    words += [END]
    occasion = samples(rng, 22, antennas, [(500, ZONE_WIDTH, 6, 8.0)], order="bin")
    words += occasion[:1] + [model.config_word(70, ZONE_WIDTH, FACTOR, 0x62)] + occasion[1:]
    words += [END, END]
    words += samples(rng, 70, spread_antennas(1), [(700, ZONE_WIDTH, 0, 3.0)])
    words += [END]
    return "next occasion's words right after end words", words


def case_edge():
    rng = random.Random(107)
    words = [END, model.config_word(22, ZONE_WIDTH, FACTOR, 0x71)]
    words += samples(rng, 22, spread_antennas(2, skip=(5,)), [(500, ZONE_WIDTH, 3, 6.0)])
    words += [END, END]
    words += [model.config_word(22, 0, FACTOR, 0x72)]
    words += samples(rng, 22, spread_antennas(2), [(500, ZONE_WIDTH, 5, 4.0)], order="bin")
    words += [END, model.config_word(22, ZONE_WIDTH, FACTOR, 0x73)]
    words += coherent_samples(22, spread_antennas(1), FULL_SCALE, 2 * ZONE_WIDTH + 3.0)
    words += [model.sample_word(0, 7, -32768, -32768), model.sample_word(9, 8, 32767, 32767)]
    words += [END]
    words += threshold_occasion(22, 0x74)
    return "silent partition, empty occasion, zone width 0, full scale with alternating phases, " \
           "a candidate exactly on the threshold", words


# The factor puts one candidate exactly on the threshold, which is no
# detection, and the next stronger one just above it. Noise seeds are tried
# in turn until E * 256 is a multiple of the noise estimate.
def threshold_occasion(root, tag):
    for seed in range(1000, 1200):
        rng = random.Random(seed)
        occasion = samples(rng, root, spread_antennas(1), [(150, ZONE_WIDTH, 2, 1.0), (120, ZONE_WIDTH, 6, 4.0)])
        block = model.Block()
        for word in [END, model.config_word(root, ZONE_WIDTH, FACTOR, tag)] + occasion + [END]:
            block.accept(word)
        result = block.log[-1]
        noise = max(result["noise"], 1)
        values = sorted(e for e, used in zip(result["eigen"], result["filled"]) if used)
        for lower, upper in zip(values, values[1:]):
            factor, remainder = divmod(lower * 256, noise)
            if remainder == 0 and lower < upper and factor < 1 << 16 and upper * 256 <= (factor + 64) * noise:
                return [model.config_word(root, ZONE_WIDTH, factor, tag)] + occasion + [END]
    raise RuntimeError("no noise seed puts a candidate on the threshold")


def case_malformed():
    rng = random.Random(108)
    antennas = spread_antennas(1)
    bad = [
        model.malformed_word(rng.getrandbits(62)),
        model.sample_word(4, 139, 100, 100),
        model.sample_word(4, 255, -5, 5),
        model.config_word(0, ZONE_WIDTH, FACTOR, 0xEE),
        model.config_word(139, ZONE_WIDTH, FACTOR, 0xEE),
        model.config_word(255, ZONE_WIDTH, FACTOR, 0xEE),
        model.config_word(22, 139, FACTOR, 0xEE),
        model.config_word(22, 255, FACTOR, 0xEE),
    ]
    words = [with_junk(rng, END), model.config_word(22, ZONE_WIDTH, FACTOR, 0x81)]

    occasion = [with_junk(rng, w) for w in samples(rng, 22, antennas, [(600, ZONE_WIDTH, 4, 2.0)])]
    words += bad[:2]
    for word in bad[2:]:
        occasion.insert(rng.randrange(1, len(occasion)), word)
    words += occasion + [with_junk(rng, END)]

    occasion = samples(rng, 22, antennas, [(600, ZONE_WIDTH, 7, 5.0)], order="shuffle")
    for _ in range(40):
        occasion.insert(rng.randrange(1, len(occasion)), model.malformed_word(rng.getrandbits(62)))
    words += occasion + [END]

    words += samples(rng, 22, antennas, [(600, ZONE_WIDTH, 2, 1.0)]) + [END]
    return "every malformed kind and a dropped count past 31", words


def case_reset_tail():
    rng = random.Random(109)
    antennas = spread_antennas(1)
    tail = samples(rng, 5, range(40, 48), [(600, ZONE_WIDTH, 2, 0.0)], bins=range(60, model.BINS))
    tail.insert(100, model.config_word(5, ZONE_WIDTH, FACTOR, 0x77))
    tail.insert(200, model.malformed_word(rng.getrandbits(62)))
    words = tail + [END]

    words += samples(rng, 1, antennas, [(600, ZONE_WIDTH, 3, 0.0)]) + [END]
    words += [model.config_word(22, ZONE_WIDTH, FACTOR, 0x91)]
    words += samples(rng, 22, antennas, [(600, ZONE_WIDTH, 4, 3.0)], order="bin") + [END]
    words += samples(rng, 22, antennas, [(600, ZONE_WIDTH, 9, 0.0)]) + [END]
    return "interrupted occasion's tail, then normal occasions", words


def case_unconfigured():
    rng = random.Random(110)
    antennas = spread_antennas(2)
    words = [END]
    words += samples(rng, 1, antennas, [(600, ZONE_WIDTH, 2, 5.0)])
    words += [model.malformed_word(0), END]
    occasion = samples(rng, 1, antennas, [(600, ZONE_WIDTH, 6, 1.0)], order="bin")
    words += occasion[:1] + [model.config_word(22, ZONE_WIDTH, FACTOR, 0xA5)] + occasion[1:]
    words += [END]
    words += samples(rng, 22, antennas, [(600, ZONE_WIDTH, 3, 2.0)]) + [END]
    return "occasions before any configuration word", words


# ============================================================================
# Noise floor
# ============================================================================
# The quiet occasion's estimate lies below 256, so the floor binds at F = 8.
# There factor = E[1] puts slot 1 exactly on the tie (E[1] * 256 = factor *
# 2^F), and factor = E[1] - 1 puts it one LSB above. The quiet occasion loads
# all 64 antennas, so that an error in any antenna's path moves E[1] off the
# tie.
FLOOR_ROOT = 22


def floor_config(factor, tag, floor):
    return model.config_word(FLOOR_ROOT, ZONE_WIDTH, factor, tag, floor)


def occasion_values(occasion):
    block = model.Block()
    for word in [END, floor_config(FACTOR, 0, 0)] + occasion + [END]:
        block.accept(word)
    result = block.log[-1]
    return result["noise"], [e for e, used in zip(result["eigen"], result["filled"]) if used]


def floor_samples(seed, noise, antennas=None, preambles=((200, 3, 2.0), (120, 7, 5.0))):
    rng = random.Random(seed)
    preambles = [(amplitude, ZONE_WIDTH, zone, delay) for amplitude, zone, delay in preambles]
    return samples(rng, FLOOR_ROOT, antennas or spread_antennas(1), preambles, noise=noise)


# Noise seeds are tried in turn until the estimate is a power of two
def level_occasion():
    for seed in range(1300, 1400):
        occasion = floor_samples(seed, 25)
        noise, values = occasion_values(occasion)
        if noise > 1 and noise & (noise - 1) == 0 and noise <= 256:
            floor = noise.bit_length() - 1
            factor = values[1] << (8 - floor)
            if factor < 1 << 16 and values[0] > values[1]:
                return occasion, factor, floor
    raise RuntimeError("no noise seed gives an estimate that is a power of two")


def case_floor():
    busy = floor_samples(1401, NOISE, preambles=((600, 3, 2.0), (360, 7, 5.0)))
    noise, values = occasion_values(busy)
    busy_floor = noise.bit_length() - 1
    busy_factor = (values[1] * 256 - 1) // noise
    if noise == 1 << busy_floor:
        raise RuntimeError("busy occasion's estimate is a power of two")

    level, level_factor, level_floor = level_occasion()

    quiet = floor_samples(1402, 4, range(model.ANTENNAS), ((70, 3, 2.0), (42, 7, 5.0)))
    noise, values = occasion_values(quiet)
    if not (noise < 256 and values[1] < values[0] and values[1] < 1 << 16):
        raise RuntimeError("quiet occasion does not suit the floor ties")
    tie = values[1]

    strong = floor_samples(1403, NOISE, spread_antennas(2), ((6000, 2, 1.0), (3000, 6, 4.0)))
    _, values = occasion_values(strong)
    strong_factor = (values[0] * 256 - 1) >> 31
    if not (strong_factor > 0 and values[1] * 256 <= strong_factor << 31):
        raise RuntimeError("strong occasion does not straddle the floor at F = 31")

    words = [END]

    # Floors below the estimate, just below and far below, with E[1] less
    # than one factor LSB above the threshold. The weak candidates stand
    # above the far floor, so the estimate alone must hold them back.
    words += [floor_config(busy_factor, 0xC1, busy_floor)] + busy[:1] + [floor_config(busy_factor, 0xC2, 2)]
    words += busy[1:] + [END] + busy + [END]
    words += [floor_config(level_factor, 0xC3, level_floor)] + level + [END]

    # Each configuration below is sent during the occasion before its own
    words += [floor_config(tie, 0xC4, 8)] + quiet[:1] + [floor_config(tie - 1, 0xC5, 8)] + quiet[1:] + [END]
    junk = with_junk(random.Random(1404), floor_config(strong_factor, 0xC6, 31))
    words += quiet[:1] + [junk] + quiet[1:] + [END]
    words += strong[:1] + [floor_config(tie, 0xC7, 0)] + strong[1:] + [END]
    words += quiet[:1] + [floor_config(tie, 0xC8, 8)] + quiet[1:] + [END]
    words += quiet[:1] + [floor_config(tie, 0xC9, 0)] + quiet[1:] + [END]

    # Reset in the occasion of 0xC9, with the next one's configuration
    # pending. The tail is discarded, configuration word and all, and the
    # occasion after it is unconfigured.
    words += quiet[:1] + [floor_config(tie, 0xD1, 8)]
    reset_after = len(words) + len(quiet) // 2
    tail = quiet[1:]
    tail.insert(len(quiet) * 3 // 4, floor_config(tie, 0xD2, 0))
    words += tail + [END]
    words += quiet + [END]
    words += [floor_config(tie, 0xD3, 8)] + quiet[:1] + [floor_config(tie, 0xD4, 0)] + quiet[1:] + [END]
    words += quiet + [END]
    return "noise floor below, at and above the estimate, ties, F = 31, per-occasion floors, " \
           "a reset with a configuration pending", words, reset_after


TOP_CASES = {
    "workload":     case_workload,
    "roots":        case_roots,
    "multi":        case_multi,
    "configs":      case_configs,
    "short":        case_short,
    "early_words":  case_early_words,
    "edge":         case_edge,
    "malformed":    case_malformed,
    "reset_tail":   case_reset_tail,
    "unconfigured": case_unconfigured,
    "floor":        case_floor,
}

# ============================================================================
# Partition cases
# ============================================================================


def spectrum_entries(spectra, pairs=None):
    if pairs is None:
        pairs = [(a, k) for a in sorted(spectra) for k in range(model.BINS)]
    return [(a, k, *spectra[a][k]) for a, k in pairs]


def partition_occasion(root, entries, bins=None):
    partition = model.Partition()
    partition.start(root)
    for entry in entries:
        partition.sample(*entry)
    power = partition.end()
    if bins is None:
        bins, _ = model.pick_candidates(power)

    events = [model.start_event(root)]
    events += [model.sample_event(*entry) for entry in entries]
    events += [model.end_event()]
    events += [model.candidate_event(n) for n in bins]
    return events


def part_basic():
    rng = random.Random(201)
    antennas = [0, 3, 7]
    spectra = model.delayed_antenna_spectra(rng, 22, antennas, [(900, 0.0), (600, 100.0)], NOISE)
    events = partition_occasion(22, spectrum_entries(spectra))

    antennas = [1, 2, 5]
    spectra = model.delayed_antenna_spectra(rng, 1, antennas, [(800, 67.0)], NOISE)
    pairs = [(a, k) for a in antennas for k in range(model.BINS) if (a, k) != (2, 17)]
    entries = spectrum_entries(spectra, ordered(rng, pairs, "shuffle"))
    entries.insert(200, (5, 64, -20000, 15000))
    events += partition_occasion(1, entries)
    return "two occasions on a few antennas", events


def part_full():
    shape = model.delayed_spectrum(22, 31.0)
    spectra = {a: [model.quantize((-1) ** a * FULL_SCALE * x) for x in shape] for a in range(8)}
    return "eight antennas at full scale, phases alternating 0 and 180 degrees", partition_occasion(22, spectrum_entries(spectra))


def part_silent():
    return "an occasion without samples", partition_occasion(22, [])


def part_overlap():
    rng = random.Random(202)
    spectra = model.delayed_antenna_spectra(rng, 22, range(8), [(700, 55.0)], NOISE)
    events = partition_occasion(22, spectrum_entries(spectra))

    events += partition_occasion(97, [])

    entries = [(3, k, 9000, -4000) for k in range(20, 28)] + [(6, 90, -12000, 7000), (0, 5, 300, 300)]
    events += partition_occasion(97, entries)
    return "full occasion, an empty one whose candidates meet the first eigen phase, a short one", events


# each odd antenna is its even partner turned by 90 degrees
def quadrature_spectra(rng, root, signals, noise):
    signal = {a: [0j] * model.BINS for a in range(8)}
    for amplitude, lag in signals:
        shape = model.delayed_spectrum(root, lag)
        for pair in range(4):
            gain = amplitude * rng.uniform(0.7, 1.3) * cmath.exp(2j * math.pi * rng.random())
            for a, channel in ((2 * pair, gain), (2 * pair + 1, 1j * gain)):
                signal[a] = [y + channel * x for y, x in zip(signal[a], shape)]
    return {a: [model.quantize(y + complex(rng.gauss(0, noise), rng.gauss(0, noise))) for y in signal[a]]
            for a in range(8)}


def part_quadrature():
    rng = random.Random(203)
    events = []
    for scale in (1.0, 1.4, 0.7):
        preambles = [(60 * scale * 1.25 ** i, 3 + 16 * i) for i in range(8)]
        events += partition_occasion(22, spectrum_entries(quadrature_spectra(rng, 22, preambles, 2)))

    # Two equal preambles 1.5 samples apart leave the power method unsettled
    # after its eight products, so the eigenvalue moves with every bit that
    # the normalization keeps. The products in the windows across the two
    # peaks are 28 to 31 bits long.
    spectra = model.delayed_antenna_spectra(random.Random(331), 22, range(8), [(400, 20.0), (400, 21.5)], 20)
    events += partition_occasion(22, spectrum_entries(spectra), list(range(35, 43)))
    return "antenna pairs in quadrature, eight magnitudes an occasion, then two close preambles " \
           "with candidates on eight consecutive bins", events


def part_reset():
    rng = random.Random(204)
    spectra = model.delayed_antenna_spectra(rng, 22, range(8), [(800, 31.0)], NOISE)
    events = partition_occasion(22, spectrum_entries(spectra))

    antennas = [1, 4, 6]
    spectra = model.delayed_antenna_spectra(rng, 70, antennas, [(600, 79.0)], NOISE)
    events += partition_occasion(70, spectrum_entries(spectra))
    return "occasion cut by a reset, then a smaller one on another root", events


# ============================================================================
# Partition limit cases
# ============================================================================


# Per-stage count of saturated butterfly outputs
def ifft_saturations(memory):
    x_re = [word[0] for word in memory]
    x_im = [word[1] for word in memory]
    counts = []
    for stage in range(8):
        span = 128 >> stage
        count = 0
        for group in range(0, model.PROFILE_BINS, 2 * span):
            for q in range(span):
                top = group + q
                bottom = top + span
                e = q << stage
                d_re = x_re[top] - x_re[bottom]
                d_im = x_im[top] - x_im[bottom]
                x_re[top] = (x_re[top] + x_re[bottom] + 1) >> 1
                x_im[top] = (x_im[top] + x_im[bottom] + 1) >> 1
                pr = (d_re * model.TW_COS[e] - d_im * model.TW_SIN[e] + (1 << 15)) >> 16
                pi = (d_re * model.TW_SIN[e] + d_im * model.TW_COS[e] + (1 << 15)) >> 16
                x_re[bottom] = model.sat16(pr)
                x_im[bottom] = model.sat16(pi)
                count += (x_re[bottom] != pr) + (x_im[bottom] != pi)
        counts.append(count)
    return counts


# Normalization lengths of the seven products, then the quotient's terms
def power_method_terms(r_re, r_im, start=None):
    size = len(r_re)
    diagonal = [r_re[i][i] for i in range(size)]
    if start is None:
        start = diagonal.index(max(diagonal))
    v_re = [0] * size
    v_im = [0] * size
    v_re[start] = 1 << 14
    lengths = []
    for _ in range(model.POWER_STEPS - 1):
        w_re, w_im = model.matrix_vector(r_re, r_im, v_re, v_im)
        lengths.append(max(model.magnitude_bits(x) for x in w_re + w_im))
        v_re, v_im = model.normalize(w_re, w_im)
    w_re, w_im = model.matrix_vector(r_re, r_im, v_re, v_im)
    numerator = sum(v_re[i] * w_re[i] + v_im[i] * w_im[i] for i in range(size))
    denominator = sum(v_re[i] * v_re[i] + v_im[i] * v_im[i] for i in range(size))
    return lengths, numerator, denominator


def quotient(numerator, denominator):
    if denominator == 0 or numerator <= 0:
        return 0
    return min(numerator // denominator, model.EIGEN_MAX)


# Windows grouped by the corner of the power method that they reach
def window_corners(memories):
    corners = {}
    for n in range(model.PROFILE_BINS):
        r_re, r_im = model.covariance(memories, n)
        lengths, numerator, denominator = power_method_terms(r_re, r_im)
        eigenvalue = quotient(numerator, denominator)
        diagonal = [r_re[i][i] for i in range(len(r_re))]
        tied = [i for i, x in enumerate(diagonal) if x == max(diagonal)]
        found = []
        if denominator == 0 and (any(map(any, r_re)) or any(map(any, r_im))):
            found.append("zero denominator")
        if denominator > 0 and numerator <= 0:
            found.append("numerator not positive")
        if eigenvalue > 0 and min(lengths) < 15:
            found.append("left shift")
        if eigenvalue > 0 and 15 in lengths:
            found.append("length 15")
        if eigenvalue > 0 and 16 in lengths:
            found.append("length 16")
        if len(tied) > 1 and max(diagonal) > 0 and quotient(*power_method_terms(r_re, r_im, tied[-1])[1:]) != eigenvalue:
            found.append("diagonal tie")
        for corner in found:
            corners.setdefault(corner, []).append(n)
    return corners


def loaded_partition(root, entries):
    partition = model.Partition()
    partition.start(root)
    for entry in entries:
        partition.sample(*entry)
    return partition


# Edge points of the input square around a direction, and its corners
def edge_points(angle):
    c = math.cos(angle)
    s = math.sin(angle)
    scale = 32767 / max(abs(c), abs(s))
    points = {(32767, 32767), (32767, -32768), (-32768, 32767), (-32768, -32768)}
    for step_re in (-600, 0, 600):
        for step_im in (-600, 0, 600):
            points.add((model.sat16(round(c * scale) + step_re), model.sat16(round(s * scale) + step_im)))
    return sorted(points)


# The input whose loaded value reaches furthest along a direction
def furthest_sample(phase, direction):
    def reach(point):
        re, im = model.load_sample(phase, *point)
        return re * math.cos(direction) + im * math.sin(direction)
    return max(edge_points(direction + 2 * math.pi * phase / model.BINS), key=reach)


# Every antenna carries the strongest tone that lands on profile bin n
def tone_entries(root, n, turns):
    phases = model.reference_phases(root)
    entries = []
    for antenna, turn in enumerate(turns):
        for k in range(model.BINS):
            direction = turn - 2 * math.pi * k * n / model.PROFILE_BINS
            entries.append((antenna, k, *furthest_sample(phases[k], direction)))
    return entries


# Inputs whose product before saturation is exactly the limit or one past it
def loader_limit_sample(phase, imaginary, target):
    c = model.ROOT_COS[phase]
    s = model.ROOT_SIN[phase]
    across, along = (-s, c) if imaginary else (c, s)
    low = target * (1 << 15) - (1 << 14)
    high = low + (1 << 15) - 1
    if along == 0:
        return None
    for re in range(32767, -32769, -251):
        bounds = sorted(((low - re * across) / along, (high - re * across) / along))
        im = math.ceil(bounds[0])
        if im <= bounds[1] and -32768 <= im <= 32767:
            return re, im
    return None


LOADER_LIMITS = [(False, 32767), (False, 32768), (True, -32768), (True, -32769),
                 (False, -32768), (False, -32769), (True, 32767), (True, 32768)]


def first_stage_saturations(a, b, q):
    d_re = a[0] - b[0]
    d_im = a[1] - b[1]
    pr = (d_re * model.TW_COS[q] - d_im * model.TW_SIN[q] + (1 << 15)) >> 16
    pi = (d_re * model.TW_SIN[q] + d_im * model.TW_COS[q] + (1 << 15)) >> 16
    return (model.sat16(pr) != pr) + (model.sat16(pi) != pi)


# Bins 0 to 10 and 128 to 138 meet in the first IFFT stage, where opposite
# corners saturate the difference branch. The other bins carry the root
# multiply's limits.
def saturating_entries(rng, root):
    phases = model.reference_phases(root)
    points = sorted({point for i in range(16) for point in edge_points(2 * math.pi * i / 16)})
    pairs = []
    for q in range(11):
        tops = [(point, model.load_sample(phases[q], *point)) for point in points]
        bottoms = [(point, model.load_sample(phases[q + 128], *point)) for point in points]
        scored = [(first_stage_saturations(a_value, b_value, q), a, b) for a, a_value in tops for b, b_value in bottoms]
        most = max(count for count, _, _ in scored)
        pairs.append([(a, b) for count, a, b in scored if count == most and most > 0])

    entries = []
    for antenna in range(model.LOCAL_ANTENNAS):
        for q, choices in enumerate(pairs):
            if choices:
                a, b = rng.choice(choices)
                entries += [(antenna, q, *a), (antenna, q + 128, *b)]
        for k in range(11, 128):
            limit = loader_limit_sample(phases[k], *LOADER_LIMITS[(k + antenna) % len(LOADER_LIMITS)])
            if limit:
                entries.append((antenna, k, *limit))
    rng.shuffle(entries)
    return entries


# Sparse small samples leave windows of a few LSB. Seeds are tried in turn
# until every wanted corner of the power method has a window, and each
# corner then takes one slot.
def quiet_occasion(root, first_seed, wanted, scale, per_antenna):
    for seed in range(first_seed, first_seed + 200):
        rng = random.Random(seed)
        entries = [(antenna, k, rng.randint(-scale, scale), rng.randint(-scale, scale))
                   for antenna in range(model.LOCAL_ANTENNAS) for k in rng.sample(range(model.BINS), per_antenna)]
        partition = loaded_partition(root, entries)
        partition.end()
        corners = window_corners(partition.memories)
        if all(corner in corners for corner in wanted):
            bins = []
            for corner in wanted:
                bins.append(next((n for n in corners[corner] if n not in bins), corners[corner][0]))
            spare = [n for corner in sorted(corners) for n in corners[corner] if n not in bins]
            bins += spare[:model.SLOTS - len(bins)]
            return entries, bins + [0] * (model.SLOTS - len(bins))
    raise RuntimeError(f"no seed reaches {wanted}")


SMALL_CORNERS = ["zero denominator", "numerator not positive", "left shift", "length 15", "length 16"]
TIE_CORNERS   = ["diagonal tie"]


# The strongest tone keeps the power near its largest reachable value and
# the normalization at its largest shifts
def tone_occasion(root, n, bins, seed):
    rng = random.Random(seed)
    turns = [2 * math.pi * rng.random() for _ in range(model.LOCAL_ANTENNAS)]
    entries = tone_entries(root, n, turns)
    rng.shuffle(entries)
    if max(loaded_partition(root, entries).end()).bit_length() < 32:
        raise RuntimeError(f"tone on bin {n} leaves bit 31 of the power clear")
    return partition_occasion(root, entries, bins)


def saturating_occasion(root, seed):
    entries = saturating_entries(random.Random(seed), root)
    if not all(ifft_saturations(memory)[0] for memory in loaded_partition(root, entries).memories):
        raise RuntimeError(f"root {root} leaves an antenna without a saturated first stage")
    return partition_occasion(root, entries)


def quiet_limits_occasion(root, seed, wanted, scale, per_antenna):
    entries, bins = quiet_occasion(root, seed, wanted, scale, per_antenna)
    return partition_occasion(root, entries, bins)


# The first occasion of each case is the one that the reset cuts, so the
# limits that must be judged come after it
def part_limit_power():
    events = tone_occasion(22, 254, None, 401)
    events += saturating_occasion(22, 402)
    events += tone_occasion(97, 1, [1, 0, 255, 2, 254, 1, 0, 0], 403)
    return "a cut occasion, then the root multiply and first IFFT stage saturating, " \
           "and the strongest tone with windows across bin 0", events


def part_limit_stream():
    events = saturating_occasion(61, 411)
    events += quiet_limits_occasion(61, 1000, SMALL_CORNERS, 200, 2)
    events += tone_occasion(61, 128, [128, 129, 127, 130, 126, 0, 0, 0], 412)
    return "a cut occasion, then small windows at every corner of the power method, " \
           "and the strongest tone on five neighbouring windows", events


def part_limit_covariance():
    events = tone_occasion(138, 3, None, 421)
    events += quiet_limits_occasion(138, 2000, TIE_CORNERS, 600, 4)
    events += saturating_occasion(138, 422)
    return "a cut occasion, then tied diagonals, and saturation", events


def part_limit_eigen():
    events = tone_occasion(5, 200, None, 431)
    events += tone_occasion(5, 255, [255, 254, 0, 253, 1, 2, 252, 3], 432)
    events += quiet_limits_occasion(5, 3000, SMALL_CORNERS, 100, 4)
    return "a cut occasion, then the strongest tone on windows across bin 0, " \
           "and small windows at every corner of the power method", events


def part_limit_late():
    events = saturating_occasion(33, 441)
    events += quiet_limits_occasion(33, 4000, TIE_CORNERS, 600, 4)
    events += tone_occasion(33, 64, [64, 64, 65, 63, 0, 0, 0, 0], 442)
    events += saturating_occasion(33, 443)
    return "a cut occasion, then tied diagonals, a repeated slot and empty ones, " \
           "and saturation", events


PARTITION_CASES = {
    "basic":            part_basic,
    "full":             part_full,
    "silent":           part_silent,
    "overlap":          part_overlap,
    "quadrature":       part_quadrature,
    "reset":            part_reset,
    "limit_power":      part_limit_power,
    "limit_stream":     part_limit_stream,
    "limit_covariance": part_limit_covariance,
    "limit_eigen":      part_limit_eigen,
    "limit_late":       part_limit_late,
}

# ============================================================================
# Files
# ============================================================================


def hex_text(description, words, digits):
    lines = [f"// generated by model/make_cases.py ({description}); do not edit", f"{len(words):0{digits}x}"]
    lines += [f"{word:0{digits}x}" for word in words]
    return "\n".join(lines) + "\n"


def build_cases():
    files = {}
    for name, build in TOP_CASES.items():
        description, words, *reset_after = build()
        files[f"{name}.ingress.hex"] = hex_text(description, words, 16)
        files[f"{name}.report.hex"] = hex_text(description, model.run_block(words, *reset_after), 8)
        if reset_after:
            files[f"{name}.reset.hex"] = hex_text(description, reset_after, 8)
    for name, build in PARTITION_CASES.items():
        description, events = build()
        power, eigen = model.run_partition(events)
        files[f"part_{name}.in.hex"] = hex_text(description, events, 16)
        files[f"part_{name}.power.hex"] = hex_text(description, power, 9)
        files[f"part_{name}.eigen.hex"] = hex_text(description, eigen, 9)
    return files


def main():
    os.makedirs(CASE_DIR, exist_ok=True)
    for name, text in sorted(build_cases().items()):
        with open(os.path.join(CASE_DIR, name), "w") as handle:
            handle.write(text)
        print(f"{name:28s} {int(text.splitlines()[1], 16):6d} words")


if __name__ == "__main__":
    main()
