#!/usr/bin/env python3
# ============================================================================
# check_picker.py: candidate picker results against the model
# ============================================================================

import argparse
import collections
import subprocess
import sys
from pathlib import Path

SLOTS       = 8
PRINT_LIMIT = 20


def read_expected(path):
    cases = []
    for line in path.read_text().splitlines():
        number, cut, name, bins, flags, noise = line.split("|")
        cases.append({
            "number": int(number),
            "cut": int(cut),
            "name": name,
            "bins": [int(b) for b in bins.split()],
            "filled": [flag == "1" for flag in flags],
            "noise": int(noise),
        })
    return cases


def read_observed(path):
    records = collections.defaultdict(lambda: collections.defaultdict(list))
    end = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "END":
            end = (int(fields[1]), int(fields[2]))
        else:
            records[int(fields[1])][fields[0]].append(fields[2:])
    return records, end


# Slot outputs as "filled bins", slot 7 first in both fields
def slot_errors(tag, row, bins, filled):
    flags, packed = row
    seen_filled = [flag == "1" for flag in reversed(flags)]
    seen_bins = [int(packed[2 * (SLOTS - 1 - slot):2 * (SLOTS - slot)], 16) for slot in range(SLOTS)]
    errors = []
    if seen_filled != filled:
        errors.append(f"{tag} slot_filled {seen_filled}")
    if [b for b, used in zip(seen_bins, seen_filled) if used] != [b for b, used in zip(bins, filled) if used]:
        errors.append(f"{tag} slot_bin {seen_bins}")
    return errors


def reset_errors(stream):
    errors = [f"peak decided on insertion step {row[1]}" for row in stream["E"]]
    if len(stream["R"]) != 1:
        return errors + ["no reset record"]
    released = int(stream["R"][0][0])
    for tag in ("C", "N", "W"):
        if any(int(row[0]) > released for row in stream[tag]):
            errors.append(f"{tag} after the reset")
    return errors


def stream_errors(case, stream, next_start):
    bins, filled, noise = case["bins"], case["filled"], case["noise"]
    errors = [f"peak decided on insertion step {row[1]}" for row in stream["E"]]
    start = int(stream["B"][0][0])

    # Candidate beats
    beats = [int(row[1]) for row in stream["C"]]
    cycles = [int(row[0]) for row in stream["C"]]
    want = [b if used else 0 for b, used in zip(bins, filled)]
    if beats != want:
        errors.append(f"candidate beats {beats}, expected {want}")
    if cycles and cycles != list(range(cycles[0], cycles[0] + len(cycles))):
        errors.append("candidate beats not consecutive")

    # Window and noise
    windows = stream["W"]
    if len(windows) != 1 or int(windows[0][1]) != sum(filled):
        errors.append(f"window counts {[int(row[1]) for row in windows]}, expected [{sum(filled)}]")
    noises = stream["N"]
    if len(noises) != 1:
        errors.append(f"{len(noises)} noise results")
    elif int(noises[0][1]) != noise:
        errors.append(f"noise {noises[0][1]}, expected {noise}")

    # Slots at the noise result and before the next stream
    if len(noises) == 1:
        errors += slot_errors("at noise", noises[0][2:], bins, filled)
    if len(stream["P"]) == 1:
        errors += slot_errors("before next stream", stream["P"][0][1:], bins, filled)
    else:
        errors.append("no slots before the next stream")

    # Outputs inside the stream's own window
    for tag in ("C", "N", "W"):
        if any(not start < int(row[0]) < next_start for row in stream[tag]):
            errors.append(f"{tag} outside the stream's window")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("check-picker: FAIL (no simulation command)")

    work = Path(args.work)
    expected_path = work / "expected.txt"
    observed_path = work / "observed.txt"
    if not expected_path.is_file():
        print(f"check-picker: FAIL (no {expected_path})")
        return 1
    observed_path.unlink(missing_ok=True)

    with open(args.log, "w") as log:
        status = subprocess.run(command + [f"+cases={work}"], stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"check-picker: FAIL (simulation status {status}, see {args.log})")
        return 1
    messages = [line for line in Path(args.log).read_text().splitlines() if line.startswith(("%Warning", "%Error"))]
    if messages:
        print(f"check-picker: FAIL ({messages[0]})")
        return 1
    if not observed_path.is_file():
        print(f"check-picker: FAIL (no {observed_path})")
        return 1

    cases = read_expected(expected_path)
    records, end = read_observed(observed_path)
    if end is None:
        print(f"check-picker: FAIL (simulation stopped early, see {args.log})")
        return 1
    streams, end_cycle = end
    if streams != len(cases):
        print(f"check-picker: FAIL ({streams} streams simulated, {len(cases)} expected)")
        return 1

    early = [tag for tag in ("C", "N", "W", "E") if records[-1][tag]]
    if early:
        print(f"check-picker: FAIL ({' '.join(early)} records before the first stream)")
        return 1

    failed = []
    checked = 0
    for case in cases:
        number = case["number"]
        stream = records[number]
        if len(stream["B"]) != 1:
            errors = [f"{len(stream['B'])} stream starts"]
        elif case["cut"]:
            errors = reset_errors(stream)
        else:
            following = records[number + 1]["B"]
            next_start = int(following[0][0]) if following else end_cycle
            errors = stream_errors(case, stream, next_start)
        checked += 1
        if errors:
            failed.append(number)
            if len(failed) <= PRINT_LIMIT:
                print(f"  stream {number} ({case['name']}): " + "; ".join(errors))

    resets = sum(1 for case in cases if case["cut"])
    if failed:
        print(f"check-picker: FAIL ({len(failed)} of {checked} streams, first {failed[0]})")
        return 1
    if checked != len(cases) or checked == 0:
        print(f"check-picker: FAIL ({checked} of {len(cases)} streams checked)")
        return 1
    print(f"check-picker: PASS ({checked} of {len(cases)} streams, {resets} of them cut by a reset, "
          f"{end_cycle} cycles)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
