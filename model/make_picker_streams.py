#!/usr/bin/env python3
# ============================================================================
# make_picker_streams.py: power streams for the candidate picker testbench
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import prach_model as model

BINS      = model.PROFILE_BINS
FULL      = (1 << 38) - 1
WRAP_BINS = list(range(BINS - 20, BINS)) + list(range(0, 20))

# Schedule
LONG_GAP    = (8480, 9000)
SHORT_GAP   = (120, 400)
SHORT_SHARE = 0.2
RESET_SHARE = 0.03
RESET_LAST  = 340

# ============================================================================
# Directed streams
# ============================================================================


def zeros():
    return [0] * BINS


def stream(pairs, base=None):
    values = list(base) if base else zeros()
    for bin_index, value in pairs:
        values[bin_index % BINS] = value
    return values


def directed():
    cases = []

    def add(name, values, cut=0):
        cases.append((name, values, cut))

    # Neighbours across the wrap, after tails that leave state behind
    add("peaks 253 and 4", stream([(253, 200), (4, 100)]))
    add("large tail 250 to 255", stream([(n, 5000 + n) for n in range(250, 256)] + [(100, 7)]))
    add("peaks 253 and 4 after a large tail", stream([(253, 200), (4, 100)]))
    add("full tail 250 to 255", stream([(n, FULL) for n in range(250, 256)]))
    add("peaks 253 and 4 after a full tail", stream([(253, 200), (4, 100)]))
    add("248 above 0", stream([(248, 100), (0, 90)]))
    add("0 above 248", stream([(248, 90), (0, 100)]))
    add("250 ties 2", stream([(250, 100), (2, 100)]))
    add("249 ties 1, 241 ties 9", stream([(249, 100), (1, 100), (241, 100), (9, 100)]))
    add("254 ties 2", stream([(254, 100), (2, 100)]))

    # Slot order and overflow
    add("nine equal at 3 and 16 to 72", stream([(3, 50)] + [(b, 50) for b in range(16, 73, 8)]))
    add("32 peaks rising", stream([(b, 1000 + b) for b in range(0, 256, 8)]))
    add("peak 100 over a plateau at 104", stream([(100, 10000)] + [(b, 6050) for b in range(104, 108)]))
    add("eight peaks", stream([(b, 10 + b) for b in range(3, 256, 32)]))
    add("one peak after eight", stream([(77, 5)]))

    # Flat streams
    add("all zeros", zeros())
    add("all zeros again", zeros())
    add("all equal", [9] * BINS)
    add("all full scale", [FULL] * BINS)

    # Edge bins
    for bin_index in (0, 1, 254, 255):
        add(f"single peak at {bin_index}", stream([(bin_index, 1000)]))
        add(f"single full peak at {bin_index}", stream([(bin_index, FULL)]))
    for first, second in ((0, 255), (1, 254), (0, 248), (255, 7), (255, 6), (254, 6)):
        add(f"{first} ties {second}", stream([(first, 100), (second, 100)]))
    add("0, 1, 254, 255 falling", stream([(0, 4), (1, 3), (254, 2), (255, 1)]))
    add("0, 1, 254, 255 equal", stream([(0, 4), (1, 4), (254, 4), (255, 4)]))

    # Peaks eight apart across the wrap
    for offset in range(8):
        bins = [(252 + offset + 8 * i) % BINS for i in range(8)]
        add(f"eight across the wrap at {offset}, falling", stream([(b, 1000 - i) for i, b in enumerate(bins)]))
        add(f"eight across the wrap at {offset}, equal", stream([(b, 1000) for b in bins]))
        add(f"eight across the wrap at {offset}, rising", stream([(b, 1000 + i) for i, b in enumerate(bins)]))
    for offset in range(8):
        bins = [(240 + offset + 8 * i) % BINS for i in range(10)]
        add(f"ten across the wrap at {offset}, equal", stream([(b, 77) for b in bins]))

    # Plateaus and near neighbours
    add("plateau across the wrap", stream([(b, 50) for b in WRAP_BINS]))
    add("plateau 250 to 5 with a bump at 3",
        stream([(b, 50) for b in list(range(250, 256)) + list(range(0, 6))] + [(3, 51)]))
    add("4 against 11 and 12", stream([(4, 100), (11, 100), (12, 101)]))
    add("6 ties 13", stream([(6, 100), (13, 100)]))
    add("6 below 13", stream([(6, 100), (13, 101)]))
    add("6 below 14", stream([(6, 100), (14, 101)]))
    add("0 below 249", stream([(0, 100), (249, 101)]))
    add("0 below 248", stream([(0, 100), (248, 101)]))
    add("3 over 252 and 10", stream([(3, 100), (252, 99), (10, 99)]))

    # Resets in the stream, the replay and the broadcast
    eight = stream([((252 + 8 * i) % BINS, 1000 - i) for i in range(8)])
    for cut in (100, 256, 258, 263, 266, 270, 274, 278, 282, 286, 290, 300, 330):
        add(f"reset {cut} cycles into a stream", eight, cut)
        add(f"250 ties 2 after a reset at {cut}", stream([(250, 100), (2, 100)]))
    return cases


# ============================================================================
# Random streams
# ============================================================================
# Most values fall near the wrap, where the replay and its flags do their
# work, and half the streams use values of 1 to 5 so that ties are common.


def random_stream(rng):
    kind = rng.randrange(8)
    small = rng.random() < 0.5

    def pick():
        return rng.choice(WRAP_BINS) if rng.random() < 0.7 else rng.randrange(BINS)

    def value():
        if small:
            return rng.randrange(1, 6)
        return rng.choice([rng.randrange(1, 1 << rng.randrange(1, 39)), FULL, 100])

    # Sparse peaks
    if kind == 0:
        values = zeros()
        for _ in range(rng.randrange(1, 24)):
            values[pick()] = value()
        return values

    # Peaks over a low floor
    if kind == 1:
        values = [rng.randrange(0, 3) for _ in range(BINS)]
        for _ in range(rng.randrange(0, 16)):
            values[pick()] = value()
        return values

    # Uniform noise
    if kind == 2:
        top = rng.choice([2, 4, 16, FULL])
        return [rng.randrange(0, top) for _ in range(BINS)]

    # Combs near the peak spacing
    if kind == 3:
        values = zeros()
        spacing = rng.choice([7, 8, 8, 9, 10])
        start = rng.randrange(230, 256)
        common = value()
        for i in range(rng.randrange(6, 14)):
            values[(start + spacing * i) % BINS] = common if rng.random() < 0.6 else value()
        return values

    # Plateaus
    if kind == 4:
        values = zeros()
        for _ in range(rng.randrange(1, 5)):
            start = pick()
            level = value()
            for i in range(rng.randrange(2, 16)):
                values[(start + i) % BINS] = level
        for _ in range(rng.randrange(0, 6)):
            values[pick()] = value()
        return values

    # Full-width noise with repeats
    if kind == 5:
        values = [rng.randrange(0, 1 << 38) for _ in range(BINS)]
        for _ in range(rng.randrange(1, 12)):
            values[pick()] = FULL if rng.random() < 0.3 else rng.choice(values)
        return values

    # Wrap region only
    if kind == 6:
        values = zeros()
        for b in WRAP_BINS:
            if rng.random() < 0.5:
                values[b] = value()
        return values

    # Dense small values
    values = zeros()
    for b in range(BINS):
        if rng.random() < 0.25:
            values[b] = rng.randrange(1, 4)
    return values


# ============================================================================
# Files
# ============================================================================
# streams.hex holds 256 words a stream. schedule.hex holds one word a stream,
# the idle cycles after it in bits [31:16] and the cycle of a reset in bits
# [15:0] (0 for none). expected.txt holds the model's slots and noise.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = directed()
    for number in range(args.count):
        cut = rng.randrange(1, RESET_LAST) if rng.random() < RESET_SHARE else 0
        name = f"random {number}" + (f", reset at {cut}" if cut else "")
        cases.append((name, random_stream(rng), cut))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "streams.hex"), "w") as handle:
        for _, values, _ in cases:
            handle.writelines(f"{value:010x}\n" for value in values)

    with open(os.path.join(args.out, "schedule.hex"), "w") as handle:
        for _, _, cut in cases:
            gap = rng.randrange(*SHORT_GAP) if rng.random() < SHORT_SHARE else rng.randrange(*LONG_GAP)
            handle.write(f"{gap:04x}{cut:04x}\n")

    with open(os.path.join(args.out, "expected.txt"), "w") as handle:
        for number, (name, values, cut) in enumerate(cases):
            bins, filled = model.pick_candidates(values)
            noise = model.noise_estimate(values, bins, filled)
            slots = " ".join(map(str, bins))
            flags = "".join("1" if used else "0" for used in filled)
            handle.write(f"{number}|{cut}|{name}|{slots}|{flags}|{noise}\n")

    print(f"{len(cases)} streams in {args.out}")


if __name__ == "__main__":
    main()
