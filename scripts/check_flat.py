#!/usr/bin/env python3
# ============================================================================
# check_flat.py: flat setup and hold across the hierarchy
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

FIGURES = re.compile(
    r"^FLAT mode (\w+) corner (\w+) setup_wns (-?[\d.]+) setup_tns (-?[\d.]+) setup_violations (\d+) "
    r"hold_wns (-?[\d.]+) hold_tns (-?[\d.]+) hold_violations (\d+)$")
UNANNOTATED = re.compile(r"^Found (\d+) unannotated drivers\.$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", nargs="+", required=True, help="MODE:CORNER=LOG")
    parser.add_argument("--table", required=True)
    parser.add_argument("--source", default="")
    args = parser.parse_args()

    failures = []
    rows = []
    for entry in args.logs:
        name, _, path = entry.partition("=")
        mode, _, corner = name.partition(":")
        path = Path(path)
        if not path.is_file():
            failures.append(f"{name}: log {path} is missing")
            continue
        figures = None
        unannotated = None
        for line in path.read_text().splitlines():
            if match := FIGURES.match(line.strip()):
                figures = match.groups()
            elif match := UNANNOTATED.match(line.strip()):
                unannotated = int(match.group(1))
        if figures is None or unannotated is None:
            failures.append(f"{name}: no slack figures or annotation count in {path}")
            continue
        if figures[:2] != (mode, corner):
            failures.append(f"{name}: {path} holds mode {figures[0]} corner {figures[1]}")
            continue
        setup_wns, setup_tns, setup_count, hold_wns, hold_tns, hold_count = figures[2:]
        rows.append((mode, corner, float(setup_wns), float(setup_tns), int(setup_count),
                     float(hold_wns), float(hold_tns), int(hold_count), unannotated))
        if float(setup_wns) < 0:
            failures.append(f"{mode} {corner}: setup {setup_wns} ps, {setup_count} endpoints")
        if float(hold_wns) < 0:
            failures.append(f"{mode} {corner}: hold {hold_wns} ps, {hold_count} endpoints")

    lines = [f"Flat timing of the hierarchy, ps{', ' + args.source if args.source else ''}"]
    lines.append(f"  {'mode':<7}{'corner':<8}{'setup WNS':>11}{'setup TNS':>14}{'fail':>7}"
                 f"{'hold WNS':>11}{'hold TNS':>14}{'fail':>7}{'unannotated':>13}")
    for mode, corner, setup_wns, setup_tns, setup_count, hold_wns, hold_tns, hold_count, unannotated in rows:
        lines.append(f"  {mode:<7}{corner:<8}{setup_wns:>11.1f}{setup_tns:>14.1f}{setup_count:>7}"
                     f"{hold_wns:>11.1f}{hold_tns:>14.1f}{hold_count:>7}{unannotated:>13}")
    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    Path(args.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if rows:
        worst_setup = min(row[2] for row in rows)
        worst_hold = min(row[5] for row in rows)
        summary = f"worst setup {worst_setup:.1f} ps, worst hold {worst_hold:.1f} ps over {len(rows)} runs"
    else:
        summary = "no runs read"
    if failures or len(rows) != len(args.logs):
        print(f"check-flat: FAIL ({summary}; {failures[0] if failures else ''})")
        return 1
    print(f"check-flat: PASS ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
