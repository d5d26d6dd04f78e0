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
UNANNOTATED = re.compile(r"^FLAT unannotated drivers (\d+) loaded (\d+)$")
REFERENCE = re.compile(r"^FLAT reference (\S+)$")
PICKED = re.compile(r"^REFERENCE mode (\w+) corner (\w+) pin (\S+) ")
PICKED_ANNOTATION = re.compile(r"^REFERENCE unannotated drivers (\d+) loaded (\d+)$")


def read_reference(name, path, failures):
    """The pin of the reference file, which must be the one that the top's
    own session picked (its log lies beside the file), or None."""
    path = Path(path)
    log = path.with_suffix(".log")
    if not path.is_file():
        failures.append(f"{name}: reference file {path} is missing")
        return None
    fields = path.read_text().split()
    if len(fields) != 4 or fields[0] != "reference" or ":".join(fields[1:3]) != name:
        failures.append(f"{name}: {path} does not hold 'reference {name.replace(':', ' ')} PIN'")
        return None
    text = log.read_text().splitlines() if log.is_file() else []
    picked = [m for m in map(PICKED.match, text) if m]
    annotation = [m for m in map(PICKED_ANNOTATION.match, text) if m]
    if len(picked) != 1 or len(annotation) != 1:
        failures.append(f"{name}: no pin or annotation count in the top's reference session ({log})")
        return None
    if int(annotation[0].group(2)):
        failures.append(f"{name}: {annotation[0].group(2)} loaded nets without parasitics in {log}")
        return None
    if picked[0].group(3) != fields[3]:
        failures.append(f"{name}: the top's reference session picked {picked[0].group(3)}, "
                        f"the reference file names {fields[3]}")
        return None
    return fields[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", nargs="+", required=True, help="MODE:CORNER=LOG")
    parser.add_argument("--references", nargs="+", required=True,
                        help="MODE:CORNER=FILE from check_reference.tcl, its log beside it")
    parser.add_argument("--table", required=True)
    parser.add_argument("--source", default="")
    args = parser.parse_args()

    failures = []
    references = {}
    for entry in args.references:
        name, _, path = entry.partition("=")
        references[name] = read_reference(name, path, failures)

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
        reference = None
        for line in path.read_text().splitlines():
            if match := FIGURES.match(line.strip()):
                figures = match.groups()
            elif match := UNANNOTATED.match(line.strip()):
                unannotated = (int(match.group(1)), int(match.group(2)))
            elif match := REFERENCE.match(line.strip()):
                reference = match.group(1)
        if figures is None or unannotated is None or reference is None:
            failures.append(f"{name}: no slack figures, annotation count or reference pin in {path}")
            continue
        if figures[:2] != (mode, corner):
            failures.append(f"{name}: {path} holds mode {figures[0]} corner {figures[1]}")
            continue
        setup_wns, setup_tns, setup_count, hold_wns, hold_tns, hold_count = figures[2:]
        rows.append((mode, corner, float(setup_wns), float(setup_tns), int(setup_count),
                     float(hold_wns), float(hold_tns), int(hold_count), *unannotated, reference))
        if unannotated[1]:
            failures.append(f"{mode} {corner}: {unannotated[1]} loaded nets without parasitics")
        if name not in references:
            failures.append(f"{mode} {corner}: no reference file given")
        elif references[name] is not None and reference != references[name]:
            failures.append(f"{mode} {corner}: port delays count from {reference}, "
                            f"the top's sign-off session from {references[name]}")
        if float(setup_wns) < 0:
            failures.append(f"{mode} {corner}: setup {setup_wns} ps, {setup_count} endpoints")
        if float(hold_wns) < 0:
            failures.append(f"{mode} {corner}: hold {hold_wns} ps, {hold_count} endpoints")

    lines = [f"Flat timing of the hierarchy, ps{', ' + args.source if args.source else ''}"]
    lines.append(f"  {'mode':<7}{'corner':<8}{'setup WNS':>11}{'setup TNS':>14}{'fail':>7}"
                 f"{'hold WNS':>11}{'hold TNS':>14}{'fail':>7}{'unannotated':>13}{'loaded':>8}  reference")
    for (mode, corner, setup_wns, setup_tns, setup_count, hold_wns, hold_tns, hold_count,
         unannotated, loaded, reference) in rows:
        lines.append(f"  {mode:<7}{corner:<8}{setup_wns:>11.1f}{setup_tns:>14.1f}{setup_count:>7}"
                     f"{hold_wns:>11.1f}{hold_tns:>14.1f}{hold_count:>7}{unannotated:>13}{loaded:>8}  {reference}")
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
