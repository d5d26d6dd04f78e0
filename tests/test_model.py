# ============================================================================
# test_model.py: checks of the bit-exact reference model
# ============================================================================

import pathlib
import random
import sys

import numpy as np
import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPOSITORY / "model"))

import make_cases
import prach_model as model

# ============================================================================
# Helpers
# ============================================================================


def run(words):
    block = model.Block()
    reports = []
    for word in words:
        reports += block.accept(word)
    return block, [model.decode_report(word) for word in reports]


def detections(reports):
    return [report for report in reports if report["kind"] == "detection"]


def trailers(reports):
    return [report for report in reports if report["kind"] == "trailer"]


def window_memories(vectors, center):
    memories = [[(0, 0)] * model.PROFILE_BINS for _ in vectors]
    for a, vector in enumerate(vectors):
        for offset, value in zip(range(-4, 4), vector):
            memories[a][model.BITREV8[(center + offset) % 256]] = value
    return memories


def as_matrix(r_re, r_im):
    return np.array(r_re, dtype=float) + 1j * np.array(r_im, dtype=float)


def integer_vectors(values):
    return [[(int(round(x.real)), int(round(x.imag))) for x in row] for row in values]


SIXTEEN = make_cases.spread_antennas(2)
EIGHT = make_cases.spread_antennas(1)
END = model.end_word()

# ============================================================================
# Root reference and inverse FFT
# ============================================================================


@pytest.mark.parametrize("root", [1, 22, 25, 70, 129, 138])
def test_reference_is_conjugate_root_spectrum(root):
    n = np.arange(model.BINS)
    sequence = np.exp(-1j * np.pi * root * n * (n + 1) / model.BINS)
    spectrum = np.exp(-2j * np.pi * np.outer(n, n) / model.BINS) @ sequence
    phases = model.reference_phases(root)
    reference = np.array([complex(model.ROOT_COS[p], -model.ROOT_SIN[p]) for p in phases])
    ratio = reference / np.conj(spectrum)
    assert np.max(np.abs(ratio - ratio[0])) < 1e-4 * np.abs(ratio[0])


def test_inverse_fft_matches_numpy():
    # The top half rounds up, so about 0.25 LSB of bias builds up a stage and
    # reaches 2 LSB at bin 0
    rng = np.random.default_rng(11)
    for _ in range(4):
        values = rng.integers(-16000, 16000, size=(256, 2))
        memory = [(int(re), int(im)) for re, im in values]
        result = model.inverse_fft(memory)
        expected = np.fft.ifft(values[:, 0] + 1j * values[:, 1])
        got = np.array([complex(*result[model.BITREV8[n]]) for n in range(256)])
        assert np.max(np.abs(got - expected)) < 4


# ============================================================================
# Covariance and power method
# ============================================================================


def test_covariance_matches_outer_products():
    rng = np.random.default_rng(12)
    values = rng.normal(scale=3000, size=(8, 8)) + 1j * rng.normal(scale=3000, size=(8, 8))
    vectors = integer_vectors(values)
    r_re, r_im = model.covariance(window_memories(vectors, 254), 254)
    x = np.array([[complex(*v) for v in row] for row in vectors])
    expected = x @ x.conj().T / 16
    assert np.max(np.abs(as_matrix(r_re, r_im) - expected)) <= 8 * np.sqrt(2)


def test_eigenvalue_random_covariances():
    rng = np.random.default_rng(13)
    for trial in range(16):
        strength = (0, 0.3, 1, 3)[trial % 4]
        steering = np.exp(2j * np.pi * rng.random(8)) * rng.uniform(0.5, 1.5, 8)
        symbols = rng.normal(size=8) + 1j * rng.normal(size=8)
        noise = rng.normal(size=(8, 8)) + 1j * rng.normal(size=(8, 8))
        vectors = integer_vectors(1000 * (strength * np.outer(steering, symbols) + noise))
        r_re, r_im = model.covariance(window_memories(vectors, 100), 100)
        eigenvalues = np.linalg.eigvalsh(as_matrix(r_re, r_im))
        value = model.largest_eigenvalue(r_re, r_im)
        assert value <= eigenvalues[-1] + 1
        tolerance = 1e-5 if eigenvalues[-2] < 0.5 * eigenvalues[-1] else 0.02
        assert value >= eigenvalues[-1] * (1 - tolerance)


def test_eigenvalue_rank_one_alternating_phase():
    # 4000 squared is a multiple of 16, so every entry is exact and R times
    # the all-ones vector is exactly zero
    x = [4000 * (-1) ** a for a in range(8)]
    vectors = [[(value, 0)] * 8 for value in x]
    r_re, r_im = model.covariance(window_memories(vectors, 30), 30)
    expected = np.linalg.eigvalsh(as_matrix(r_re, r_im))[-1]
    assert expected == pytest.approx(8 * 8 * 4000 ** 2 / 16)
    assert model.largest_eigenvalue(r_re, r_im) == pytest.approx(expected, rel=1e-6)


def test_eigenvalue_with_silent_antenna():
    rng = np.random.default_rng(14)
    steering = np.exp(2j * np.pi * rng.random(8))
    steering[0] = 0
    symbols = rng.normal(size=8) + 1j * rng.normal(size=8)
    noise = rng.normal(size=(8, 8)) + 1j * rng.normal(size=(8, 8))
    values = 2000 * np.outer(steering, symbols) + 200 * noise
    values[0] = 0
    r_re, r_im = model.covariance(window_memories(integer_vectors(values), 77), 77)
    expected = np.linalg.eigvalsh(as_matrix(r_re, r_im))[-1]
    assert model.largest_eigenvalue(r_re, r_im) == pytest.approx(expected, rel=1e-4)


def test_silent_partition_gives_zero():
    zero = [[(0, 0)] * 8 for _ in range(8)]
    r_re, r_im = model.covariance(window_memories(zero, 0), 0)
    assert model.largest_eigenvalue(r_re, r_im) == 0


# ============================================================================
# Candidates, noise and report fields
# ============================================================================


def test_candidates_ties_wrap_and_noise():
    power = [0] * 256
    power[255] = power[3] = 7000
    power[20] = power[22] = 5000
    power[100] = 3000
    power[104] = 100
    power[180] = 40
    bins, filled = model.pick_candidates(power)
    assert bins == [3, 20, 100, 180, 0, 0, 0, 0]
    assert filled == [True] * 4 + [False] * 4
    guarded = 7000 + 10000 + 3000 + 40
    assert model.noise_estimate(power, bins, filled) == (sum(power) - guarded) // (256 - 28)


def test_short_float_fields():
    assert model.short_float(0, 8) == 0
    assert model.short_float(1, 8) == 1 << 8
    assert model.short_float(2, 8) == 2 << 8
    assert model.short_float(5, 8) == (3 << 8) | 0x40
    assert model.short_float(300, 8) == (9 << 8) | 44
    assert model.short_float(12, 6) == (4 << 6) | 0x20
    assert model.short_float(0x3FF, 6) == (10 << 6) | 0x3F
    assert model.short_float((1 << 38) - 1, 6) == (38 << 6) | 0x3F


def test_zone_mapping_width_13():
    assert model.preamble_count(13) == 10
    assert [model.preamble_start(v, 13) for v in range(10)] == [0, 232, 208, 184, 160, 136, 112, 88, 64, 41]
    assert model.preamble_and_advance(234, 13) == (1, 2)
    assert model.preamble_and_advance(255, 13) == (1, 23)
    assert model.preamble_and_advance(231, 13) == (2, 23)
    assert model.preamble_and_advance(41, 13) == (9, 0)
    assert model.preamble_and_advance(40, 13) == (0, 40)
    assert model.preamble_and_advance(0, 13) == (0, 0)

    rng = random.Random(21)
    words = [END, model.config_word(22, 13, 1024, 1)]
    words += make_cases.samples(rng, 22, SIXTEEN, [(600, 13, 2, 0.0)], noise=10) + [END]
    block, reports = run(words)
    assert block.log[0]["bins"][0] == 208
    found = detections(reports)
    assert [(d["preamble"], d["advance"]) for d in found] == [(2, 0)]


def test_one_preamble_widths():
    for n in (0, 37, 128, 129, 255):
        assert model.preamble_and_advance(n, 0) == (0, n)
        assert model.preamble_and_advance(n, 70) == (0, n)
        assert model.preamble_and_advance(n, 138) == (0, n)
    assert model.preamble_count(69) == 2
    assert model.preamble_and_advance(128, 69) == (0, 128)
    assert model.preamble_and_advance(129, 69) == (1, 0)


@pytest.mark.parametrize("root, zone_width, preamble, delay", [(101, 13, 1, 1), (13, 15, 8, 1), (22, 20, 5, 4)])
def test_preamble_synthesis_follows_standard(root, zone_width, preamble, delay):
    n = np.arange(model.BINS)
    sequence = np.exp(-1j * np.pi * root * n * (n + 1) / model.BINS)
    shifted = sequence[(n + preamble * zone_width - delay) % model.BINS]
    spectrum = np.exp(-2j * np.pi * np.outer(n, n) / model.BINS) @ shifted / np.sqrt(model.BINS)
    synthesized = np.array(model.preamble_spectrum(root, zone_width, preamble, float(delay)))
    assert np.max(np.abs(synthesized - spectrum)) < 1e-9


# The standard alone gives each preamble of the roots case its lag, the
# nearest bin to its peak and to its start, so the model's report is judged
# against figures that do not pass through its own start function
def test_roots_case_matches_standard():
    _, words = make_cases.case_roots()
    block, reports = run(words)
    assert len(block.log) == len(make_cases.ROOT_OCCASIONS)

    detected = []
    current = []
    for report in reports:
        if report["kind"] == "detection":
            current.append((report["preamble"], report["advance"]))
        else:
            detected.append(sorted(current))
            current = []

    for log, found, ((root, width, *_), preambles) in zip(block.log, detected, make_cases.ROOT_OCCASIONS):
        expected = []
        for _, preamble, delay, lag, peak, start, index, advance in preambles:
            assert lag == (delay - preamble * width) % 139
            exact = 256 * lag / 139
            assert abs(exact % 1 - 0.5) >= 0.2
            assert peak == round(exact)
            assert start == (round(256 * (139 - preamble * width) / 139) if preamble else 0)
            assert (index, advance) == (preamble, peak - start)
            assert peak in [n for n, used in zip(log["bins"], log["filled"]) if used]
            expected.append((index, advance))
        assert found == sorted(expected), f"root {root}, zone width {width}"


# ============================================================================
# Detection
# ============================================================================


@pytest.mark.parametrize("root, preamble, delay", [(1, 2, 3.0), (22, 4, 5.0), (87, 7, 2.0), (138, 1, 9.0)])
def test_delayed_preamble_found_at_its_bin(root, preamble, delay):
    rng = random.Random(root)
    words = [END, model.config_word(root, 13, 1024, 1)]
    words += make_cases.samples(rng, root, SIXTEEN, [(600, 13, preamble, delay)]) + [END]
    block, reports = run(words)
    found = detections(reports)
    assert len(found) == 1
    assert found[0]["preamble"] == preamble
    assert abs(found[0]["advance"] - 256 * delay / 139) <= 1
    expected_bin = 256 * ((delay - 13 * preamble) % 139) / 139
    assert abs(block.log[0]["bins"][0] - expected_bin) <= 1


@pytest.mark.parametrize("count", [2, 3, 4])
def test_unequal_preambles_one_detection_each(count):
    amplitudes = (1000, 700, 500, 350)
    places = ((1, 2.0), (4, 7.5), (7, 0.0), (9, 10.0))
    preambles = [(amplitudes[i], 13, *places[i]) for i in range(count)]
    rng = random.Random(30 + count)
    words = [END, model.config_word(33, 13, 1024, 1)]
    words += make_cases.samples(rng, 33, SIXTEEN, preambles) + [END]
    _, reports = run(words)
    found = sorted((d["preamble"], d["advance"]) for d in detections(reports))
    assert len(found) == count
    for (preamble, advance), (placed, delay) in zip(found, places):
        assert preamble == placed
        assert abs(advance - 256 * delay / 139) <= 1


def test_weak_preamble_beside_strong():
    rng = random.Random(40)
    words = [END, model.config_word(22, 13, 256, 1)]
    words += make_cases.samples(rng, 22, SIXTEEN, [(2000, 13, 1, 3.0), (200, 13, 6, 4.0)]) + [END]
    block, reports = run(words)
    assert sorted(d["preamble"] for d in detections(reports)) == [1, 6]

    # with the candidates' bins left in, the noise estimate would hide the weak one
    log = block.log[0]
    assert abs(log["bins"][1] - 256 * (139 - 13 * 6 + 4.0) / 139) <= 1
    assert log["eigen"][1] * 256 <= 256 * (sum(log["power"]) // 256)


def test_full_scale_does_not_wrap():
    words = [END, model.config_word(22, 13, 1024, 1)]
    words += make_cases.coherent_samples(22, range(64), make_cases.FULL_SCALE, 26.0) + [END]
    block, reports = run(words)
    log = block.log[0]
    center = log["bins"][0]

    for partition in block.partitions:
        r_re, r_im = model.covariance(partition.memories, center)
        expected = np.linalg.eigvalsh(as_matrix(r_re, r_im))[-1]
        assert model.largest_eigenvalue(r_re, r_im) == pytest.approx(expected, rel=1e-4)

    assert log["eigen"][0] >= 1 << 31
    found = detections(reports)
    assert found[0]["metric"] == model.short_float(log["eigen"][0], 8)


# An odd count of filled slots whose last one detects, next to an empty slot
# that does not
def test_multi_case_has_lone_filled_slot():
    _, words = make_cases.case_multi()
    block, reports = run(words)
    lone = []
    for log in block.log:
        filled = sum(log["filled"])
        if log["setting"] is None or filled % 2 == 0:
            continue
        _, _, factor, _, floor = log["setting"]
        last, empty = log["eigen"][filled - 1], log["eigen"][filled]
        if model.is_detection(last, factor, log["noise"], floor) and \
                not model.is_detection(empty, factor, log["noise"], floor):
            lone.append(filled)
    assert lone == [1]
    assert trailers(reports)[-1]["count"] == 1


# ============================================================================
# Noise floor
# ============================================================================


def test_floor_field():
    word = model.config_word(22, 13, 1024, 0x5A, 31)
    assert word == model.config_word(22, 13, 1024, 0x5A) | 0x1F << 16
    assert model.decode_ingress(word) == ("config", 22, 13, 1024, 0x5A, 31)
    assert model.decode_ingress(word | 1 << 21 | 0xFFFF) == model.decode_ingress(word)
    assert model.decode_ingress(model.config_word(22, 13, 1024, 0x5A, 9))[5] == 9


@pytest.mark.parametrize("noise", [0, 1, 2, 777, (1 << 38) - 1])
def test_floor_zero_is_release_rule(noise):
    for factor in (0, 1, 255, 1024, 65535):
        threshold = factor * max(noise, 1)
        for eigenvalue in {0, 1, threshold // 256, threshold // 256 + 1, (1 << 39) - 1}:
            assert model.is_detection(eigenvalue, factor, noise, 0) == (eigenvalue * 256 > threshold)


def test_floor_ties():
    # the floor binds: a tie is no detection, one LSB above is one
    assert not model.is_detection(4096, 256, 700, 12)
    assert model.is_detection(4097, 256, 700, 12)

    # the estimate binds
    assert not model.is_detection(700, 256, 700, 9)
    assert model.is_detection(701, 256, 700, 9)
    assert not model.is_detection(600, 256, 700, 9)

    # floor equal to the estimate
    assert not model.is_detection(512, 256, 512, 9)
    assert model.is_detection(513, 256, 512, 9)

    # largest floor
    assert not model.is_detection(1 << 31, 256, 700, 31)
    assert model.is_detection((1 << 31) + 1, 256, 700, 31)
    assert model.is_detection(1 << 31, 255, 700, 31)


def floor_occasion(seed):
    rng = random.Random(seed)
    occasion = make_cases.samples(rng, 22, EIGHT, [(200, 13, 3, 2.0), (120, 13, 7, 5.0)], noise=12)
    block, _ = run([END, model.config_word(22, 13, 1024, 0)] + occasion + [END])
    log = block.log[0]
    assert log["noise"] < 1 << 8
    return occasion, sorted((e for e, used in zip(log["eigen"], log["filled"]) if used), reverse=True)


def test_floor_per_occasion():
    occasion, values = floor_occasion(56)
    tie = values[1]
    high = model.config_word(22, 13, tie, 0x01, 8)
    low = model.config_word(22, 13, tie, 0x02, 0)
    words = [END, high] + occasion[:1] + [low] + occasion[1:] + [END]
    words += occasion[:1] + [model.config_word(22, 13, tie, 0x03, 8)] + occasion[1:] + [END]
    words += occasion + [END]
    _, reports = run(words)
    assert [(t["tag"], t["count"]) for t in trailers(reports)] == [(1, 1), (2, 2), (3, 1)]


def test_floor_cleared_by_reset():
    occasion, values = floor_occasion(57)
    tie = values[1]
    words = [END, model.config_word(22, 13, tie, 0x01, 8)] + occasion[:1]
    words += [model.config_word(22, 13, tie, 0x02, 31)] + occasion[1:100]
    reset_after = len(words) - 1
    words += occasion[100:] + [END] + occasion + [END]
    words += [model.config_word(22, 13, tie, 0x03, 0)] + occasion + [END]
    reports = [model.decode_report(word) for word in model.run_block(words, reset_after)]
    assert [(t["tag"], t["count"], t["unconfigured"]) for t in trailers(reports)] == [(0, 0, 1), (3, 2, 0)]


def test_trailer_reports_estimate_not_floor():
    occasion, values = floor_occasion(58)
    block, reports = run([END, model.config_word(22, 13, values[1], 1, 31)] + occasion + [END])
    noise = block.log[0]["noise"]
    assert noise < 1 << 31
    assert reports[-1]["noise"] == model.short_float(noise, model.NOISE_MANTISSA)
    assert reports[-1]["count"] == 0


def test_floor_case_corners():
    _, words, reset_after = make_cases.case_floor()
    block = model.Block()
    logs = []
    for index, word in enumerate(words):
        block.accept(word)
        if index == reset_after:
            logs += block.log
            block.reset()
    logs += block.log
    corners = {"below": 0, "equal": 0, "tie": 0, "above": 0, "largest": 0}
    for log in logs:
        if log["setting"] is None:
            continue
        factor, floor = log["setting"][2], log["setting"][4]
        values = [e for e, used in zip(log["eigen"], log["filled"]) if used]
        if 1 << floor < log["noise"] and any(0 < e * 256 - factor * log["noise"] <= log["noise"] for e in values):
            corners["below"] += 1
        if 1 << floor == log["noise"] and any(e * 256 == factor << floor for e in values):
            corners["equal"] += 1
        if 1 << floor > log["noise"] and any(e * 256 == factor << floor for e in values):
            corners["tie"] += 1
        if 1 << floor > log["noise"] and any(e * 256 == (factor << floor) + 256 for e in values):
            corners["above"] += 1
        if floor == 31 and any(e * 256 > factor << floor for e in values):
            corners["largest"] += 1
    assert all(corners.values()), corners


def test_release_cases_leave_floor_clear():
    for name, build in make_cases.TOP_CASES.items():
        if name != "floor":
            configs = [word for word in build()[1] if word >> 62 == model.KIND_CONFIG]
            assert all((word >> 16) & 0x1F == 0 for word in configs), name


# ============================================================================
# Router
# ============================================================================


def test_configuration_applies_to_next_opening():
    rng = random.Random(50)
    first = make_cases.samples(rng, 22, EIGHT, [(600, 13, 3, 0.0)])
    second = make_cases.samples(rng, 61, EIGHT, [(600, 20, 5, 0.0)])
    words = [END, model.config_word(22, 13, 1024, 0x0A)]
    words += first[:1] + [model.config_word(61, 20, 1024, 0x0B)] + first[1:] + [END]
    words += second + [END]
    _, reports = run(words)
    assert [t["tag"] for t in trailers(reports)] == [0x0A, 0x0B]
    assert [(d["preamble"], d["advance"]) for d in detections(reports)] == [(3, 0), (5, 0)]


def test_unconfigured_occasions():
    rng = random.Random(51)
    preamble = make_cases.samples(rng, 1, EIGHT, [(600, 13, 4, 0.0)])
    words = [END] + preamble + [model.malformed_word(0), END]
    words += [END, model.config_word(1, 13, 1024, 0x33)] + preamble + [END]
    block, reports = run(words)
    assert [r["kind"] for r in reports] == ["trailer", "trailer", "detection", "trailer"]
    for trailer in reports[:2]:
        assert trailer["unconfigured"] == 1
        assert trailer["tag"] == 0
        assert trailer["count"] == 0
    assert reports[0]["dropped"] == 1
    assert reports[3]["unconfigured"] == 0
    assert block.log[0]["bins"][0] == block.log[2]["bins"][0] == model.preamble_start(4, 13)


def test_dropped_count():
    malformed = [
        model.malformed_word(12345),
        model.sample_word(3, 139, 1, 1),
        model.config_word(0, 13, 1024, 9),
        model.config_word(139, 13, 1024, 9),
        model.config_word(22, 139, 1024, 9),
    ]
    words = [END, model.config_word(22, 13, 1024, 1)] + malformed
    words += [model.sample_word(0, 0, 10, 10)] + malformed + [END]
    words += [model.malformed_word(1)] * 40 + [END]
    words += [END]
    _, reports = run(words)
    assert [t["dropped"] for t in trailers(reports)] == [10, 31, 0]
    assert [t["tag"] for t in trailers(reports)] == [1, 1, 1]


def test_discard_after_reset():
    rng = random.Random(52)
    tail = make_cases.samples(rng, 5, EIGHT, [(600, 13, 2, 0.0)])
    tail.insert(50, model.config_word(5, 13, 1024, 0x77))
    tail.insert(60, model.malformed_word(7))
    words = tail + [END] + [END]
    _, reports = run(words)
    assert len(reports) == 1
    assert reports[0]["unconfigured"] == 1
    assert reports[0]["dropped"] == 0


def test_repeated_sample_overwrites():
    rng = random.Random(53)
    clean = make_cases.samples(rng, 22, EIGHT, [(600, 13, 2, 0.0)])
    repeated = list(clean)
    for index in (5, 300, 900):
        stale = (clean[index] & ~0xFFFFFFFF) | 0x7FFF8000
        repeated.insert(index, stale)
    head = [END, model.config_word(22, 13, 1024, 1)]
    assert run(head + repeated + [END])[1] == run(head + clean + [END])[1]


def test_missing_bins_hold_zero():
    rng = random.Random(54)
    full = make_cases.samples(rng, 22, EIGHT, [(600, 13, 2, 0.0)])
    sparse = [word for word in full if (word >> 48) & 0xFF < 70]
    zeroed = [word if (word >> 48) & 0xFF < 70 else word & ~0xFFFFFFFF for word in full]
    head = [END, model.config_word(22, 13, 1024, 1)]
    loaded = head + full + [END]
    first = len(run(loaded)[1])
    assert run(loaded + sparse + [END])[1][first:] == run(head + zeroed + [END])[1]


def test_partition_entry_matches_block():
    rng = random.Random(55)
    words = [END, model.config_word(22, 13, 1024, 1)]
    words += make_cases.samples(rng, 22, range(16, 24), [(600, 13, 2, 0.0)]) + [END]
    block, _ = run(words)

    events = [model.start_event(22)]
    for word in words[2:-1]:
        _, antenna, k, re, im = model.decode_ingress(word)
        events.append(model.sample_event(antenna & 7, k, re, im))
    events += [model.end_event()] + [model.candidate_event(n) for n in block.log[0]["bins"]]
    power, eigen = model.run_partition(events)
    assert power == block.log[0]["power"]
    assert eigen == block.log[0]["eigen"]


# ============================================================================
# Generated vectors
# ============================================================================


def test_workload_case_fills_every_slot():
    _, words = make_cases.case_workload()
    configs = [model.decode_ingress(word) for word in words if word >> 62 == model.KIND_CONFIG]
    assert len(configs) >= 3
    assert all(config[2] != 0 and config[3] == 0 for config in configs)
    assert sum(word >> 62 == model.KIND_SAMPLE for word in words) == len(configs) * 64 * 139
    block, reports = run(words)
    assert [t["count"] for t in trailers(reports)] == [8] * len(configs)
    assert min(block.log[0]["bins"]) >= 199 and min(block.log[1]["bins"]) >= 199


def test_cases_are_current():
    case_dir = REPOSITORY / "tests" / "cases"
    for name, text in make_cases.build_cases().items():
        path = case_dir / name
        assert path.exists(), f"{name} is missing, run model/make_cases.py"
        assert path.read_text() == text, f"{name} is stale, run model/make_cases.py"
    for text in (path.read_text() for path in case_dir.glob("*.hex")):
        lines = text.splitlines()
        assert lines[0].startswith("// generated by model/make_cases.py (")
        assert int(lines[1], 16) == len(lines) - 2
        assert len({len(line) for line in lines[1:]}) == 1
    for name in make_cases.TOP_CASES:
        first = int((case_dir / f"{name}.ingress.hex").read_text().splitlines()[2], 16)
        assert model.decode_ingress(first)[0] in ("end", "sample")
