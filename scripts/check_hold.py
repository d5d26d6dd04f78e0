#!/usr/bin/env python3
# ============================================================================
# check_hold.py: worst hold endpoints of each level by class
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from check_netlist import CheckError

CLASSES = ["port path", "memory", "register to register", "scan"]
PARTITION = re.compile(r"^(u_partition_\d+)/")
SCAN_PORT = re.compile(r"^scan_(in|out)\[\d+\]$")
COUNT = 20


def read_paths(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"hold path file {path} is missing")
    paths = []
    end = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if end is not None:
            raise CheckError(f"{path}:{number}: line after the end")
        if words[:1] == ["end"] and len(words) == 2 and words[1].isdigit():
            end = int(words[1])
            continue
        if len(words) != 7:
            raise CheckError(f"{path}:{number}: line not understood")
        try:
            slack = float(words[0])
        except ValueError:
            raise CheckError(f"{path}:{number}: slack {words[0]} is not a number")
        paths.append((slack, *words[1:]))
    if end is None or end != len(paths):
        raise CheckError(f"{path} ends early")
    if not paths:
        raise CheckError(f"{path} holds no paths")
    return paths


def unit(pin):
    match = PARTITION.match(pin)
    return match.group(1) if match else "spine"


# Scan is judged first, because a chain's first flop is also a port path
def classify(path, top):
    _, start, start_master, _, end, end_master, end_pin = path
    if end_pin == "SI" or (start_master == "port" and SCAN_PORT.match(start)) or \
            (end_master == "port" and SCAN_PORT.match(end)):
        return "scan"
    if start_master.startswith("fake") or end_master.startswith("fake"):
        return "memory"
    if start_master == "port" or end_master == "port" or (top and unit(start) != unit(end)):
        return "port path"
    return "register to register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", nargs="+", required=True, help="LEVEL=FILE")
    parser.add_argument("--top", default="dunefield_prach")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    lines = [f"Worst {COUNT} hold endpoints of each level at {args.corner}, func, slack in ps"]
    failures = []
    verdicts = []
    for entry in args.paths:
        level, _, path = entry.partition("=")
        top = level == args.top
        try:
            paths = read_paths(path)
        except CheckError as error:
            failures.append(str(error))
            continue

        # The top lists what the partition's own run cannot see
        if top:
            paths = [item for item in paths if unit(item[4]) == "spine" or unit(item[1]) != unit(item[4])]
            lines.append("")
            lines.append(f"{level}, flat: endpoints in the spine, and partition endpoints reached from outside")
        else:
            lines.append("")
            lines.append(f"{level}, alone on its own constraints")
        if len(paths) < COUNT:
            failures.append(f"{level}: {len(paths)} hold paths listed, {COUNT} needed")
        paths = sorted(paths, key=lambda item: item[0])
        first = {}
        for item in paths:
            first.setdefault(classify(item, top), item[0])

        lines.append(f"  {'rank':>4}{'slack':>8}  {'class':<22}endpoint, startpoint")
        counts = dict.fromkeys(CLASSES, 0)
        for rank, item in enumerate(paths[:COUNT], 1):
            kind = classify(item, top)
            counts[kind] += 1
            slack, start, start_master, _, end, end_master, _ = item
            lines.append(f"  {rank:>4}{slack:>8.2f}  {kind:<22}{end} ({end_master}), from {start} ({start_master})")
            if slack < 0:
                failures.append(f"{level}: hold {slack:.2f} ps at {end}")
        lines.append("  count: " + ", ".join(f"{kind} {counts[kind]}" for kind in CLASSES))
        lines.append(f"  worst of each class among the {len(paths)} worst endpoints: "
                     + ", ".join(f"{kind} {first[kind]:.2f}" if kind in first else f"{kind} none" for kind in CLASSES))
        paths = paths[:COUNT]
        if paths:
            verdicts.append(f"{level} worst {paths[0][0]:.1f} ps")

    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    Path(args.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    summary = ", ".join(verdicts) or "no paths read"
    if failures or len(verdicts) != len(args.paths):
        print(f"check-hold: FAIL ({summary}; {failures[0] if failures else ''})")
        return 1
    print(f"check-hold: PASS ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
