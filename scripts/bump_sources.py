#!/usr/bin/env python3
# ============================================================================
# bump_sources.py: supply feed points of the top from its bump array
# ============================================================================

import argparse
import sys
from pathlib import Path

BEGIN = "# begin generated feed points"
END = "# end generated feed points"


def pair(text):
    name, values = text.split("=")
    return name, [float(value) for value in values.split(",")]


def centres(first, pitch, low, high):
    position = first
    while position <= high:
        if position >= low:
            yield position
        position += pitch


def feed_points(args, first_bump, first_strap):
    half_pad = args.pad / 2
    half_strap = args.strap_width / 2
    width, height = args.die
    points = []
    for y in centres(first_bump[1], args.pitch, half_pad, height - half_pad):
        for x in centres(first_bump[0], args.pitch, half_pad, width - half_pad):

            # Straps of the rail that lie wholly under the pad
            straps = [strap for strap in centres(first_strap, args.strap_pitch, x - half_pad + half_strap,
                                                 x + half_pad - half_strap)]
            line = [(strap, y + step * args.point_step) for strap in straps
                    for step in range(-(args.points // 2), args.points // 2 + 1)]
            points.append(line)
    return points


def section(args):
    bumps = dict(pair(text) for text in args.bump)
    straps = dict((name, values[0]) for name, values in (pair(text) for text in args.strap))
    lines = [BEGIN]
    for net in bumps:
        lines.append(f"sources.{net} = [")
        for line in feed_points(args, bumps[net], straps[net]):
            lines.append("    " + ", ".join(f'["{args.layer}", {x:.1f}, {y:.1f}]' for x, y in line) + ",")
        lines.append("]")
    lines.append(END)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, help="die width and height, um")
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, required=True, help="bump pad size, um")
    parser.add_argument("--bump", nargs="+", required=True, help="NET=X,Y of the first bump centre, um")
    parser.add_argument("--strap", nargs="+", required=True, help="NET=X of the rail's first strap centre, um")
    parser.add_argument("--strap-pitch", type=float, required=True)
    parser.add_argument("--strap-width", type=float, required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--points", type=int, default=3, help="feed points on each strap")
    parser.add_argument("--point-step", type=float, default=5.0, help="distance between feed points, um")
    parser.add_argument("--config", nargs="+", required=True, help="sign-off configurations that hold the section")
    parser.add_argument("--write", action="store_true", help="replace the section in place")
    args = parser.parse_args()

    generated = section(args)
    total = sum(line.count('["') for line in generated)
    failed = 0
    for name in args.config:
        failed |= check(Path(name), generated, total, args.write)
    return failed


def check(config, generated, total, write):
    text = config.read_text().splitlines()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"bump_sources: {config} must hold one '{BEGIN}' and one '{END}' line")
    start, stop = text.index(BEGIN), text.index(END)

    if write:
        config.write_text("\n".join(text[:start] + generated + text[stop + 1:]) + "\n")
        print(f"bump_sources: wrote {total} feed points into {config}")
        return 0
    if text[start:stop + 1] != generated:
        differing = next(index for index, (old, new) in enumerate(zip(text[start:stop + 1], generated))
                         if old != new) if len(text[start:stop + 1]) == len(generated) else None
        where = f"first difference at line {start + differing + 1}" if differing is not None else \
            f"{stop - start + 1} lines committed against {len(generated)} generated"
        print(f"bump_sources: FAIL, {config} differs from the bump array ({where})")
        return 1
    print(f"bump_sources: PASS, {config} holds the {total} feed points of the bump array")
    return 0


if __name__ == "__main__":
    sys.exit(main())
