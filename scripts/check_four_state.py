#!/usr/bin/env python3
# ============================================================================
# check_four_state.py: unknown control outputs after reset
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

SUMMARY = re.compile(r"four-state: (\d+) cycles, (\d+) words, (\d+) reports, (\d+) unknown values")
EXPECTED = re.compile(r"four-state: (\d+) of (\d+) words of (\w+), (\d+) reports expected")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--plusargs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("check-four-state: FAIL (no simulator command)")

    files = json.loads(Path(args.design).read_text())["files"] + args.models + [args.bench]
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        print(f"check-four-state: FAIL (missing {' '.join(missing)})")
        return 1

    Path(args.log).parent.mkdir(parents=True, exist_ok=True)
    with open(args.log, "w") as log:
        status = subprocess.run(command + files + args.plusargs, stdout=log, stderr=subprocess.STDOUT).returncode
    text = Path(args.log).read_text()

    summary = SUMMARY.findall(text)
    expected = EXPECTED.findall(text)
    passed = "FOUR-STATE PASS" in text.splitlines()
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]

    lines = ["Four-state run of the top from an unknown start"]
    if expected and summary:
        words, total, case, reports_expected = expected[-1]
        cycles, accepted, reports, unknowns = summary[-1]
        rows = [
            ("case", case),
            ("words sent", f"{accepted} of {words}"),
            ("reports taken", f"{reports} of {reports_expected}"),
            ("cycles", cycles),
            ("unknown values", unknowns),
            ("simulator status", status),
        ]
        lines.extend(f"  {name:<20}{value:>14}" for name, value in rows)
    lines.extend(f"  {line}" for line in errors[:10])
    Path(args.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if not (expected and summary):
        print(f"check-four-state: FAIL (no summary in {args.log}, status {status})")
        return 1
    if status != 0 or not passed or int(unknowns) != 0:
        print(f"check-four-state: FAIL ({unknowns} unknown values, {reports} of {reports_expected} reports, "
              f"status {status})")
        return 1
    print(f"check-four-state: PASS (0 unknown values over {cycles} cycles, {reports} reports)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
