#!/usr/bin/env python3
# ============================================================================
# handoff.py: hand-off checks, copies and manifest
# ============================================================================

import argparse
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

ESTIMATE_NOTE = ("/* Estimate: the SRAMs have typical timing only in the PDK, so arcs through "
                 "the memories at this corner are estimates. */\n")


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


# ----------------------------------------------------------------------------
# Layout of a sign-off run
# ----------------------------------------------------------------------------
# The run's export reads the level's final DEF and writes it again, and may
# unescape the slashes in instance and net names. Die area, component count
# and a hash of everything from the die area on (rows, components, pins,
# blockages, special nets and nets), with that escape and the spacing taken
# out, must therefore agree. The export also writes a group's members in
# another order, so each group is compared as a sorted list. The header
# lines are not compared.
def layout_key(path):
    die = None
    count = None
    total = hashlib.sha256()
    groups = False
    statement = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                die = line.strip()
            elif line.startswith("COMPONENTS "):
                count = int(line.split()[1])
            elif line.startswith("GROUPS "):
                groups = True
            elif line.startswith("END GROUPS"):
                groups = False
            elif groups:
                statement += line.replace("\\/", "/").split()
                if statement and statement[-1] == ";":
                    members = statement[2:statement.index("+")] if "+" in statement else statement[2:-1]
                    rest = statement[statement.index("+"):] if "+" in statement else [";"]
                    line = " ".join(statement[:2] + sorted(members) + rest) + "\n"
                    statement = []
                else:
                    continue
            if die is not None:
                total.update(" ".join(line.replace("\\/", "/").split()).encode() + b"\n")
    if die is None or count is None:
        sys.exit(f"handoff: no DIEAREA or COMPONENTS in {path}")
    return die, count, total.hexdigest()


def check_layout(level, build_def, signoff_def):
    for path in (build_def, signoff_def):
        if not Path(path).is_file():
            sys.exit(f"handoff: {path} is missing")
    if sha256(build_def) == sha256(signoff_def):
        print(f"handoff: {level}: the sign-off layout is {build_def}, byte for byte")
        return
    ours = layout_key(build_def)
    theirs = layout_key(signoff_def)
    for label, mine, other in zip(("die area", "components", "content hash"), ours, theirs):
        if mine != other:
            sys.exit(f"handoff: {level}: {signoff_def} is not the layout of {build_def} "
                     f"({label}: {other} against {mine}), so the level's sign-off must run again")
    print(f"handoff: {level}: the sign-off layout matches {build_def} in die area, "
          f"{ours[1]} components and content")


# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------
def check_abstract(path, obstructed, free):
    text = Path(path).read_text()
    faults = []
    pins = re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
    if not pins:
        faults.append("no pins")
    signals = 0
    for name, body in pins:
        if re.search(r"USE\s+(POWER|GROUND)\s*;", body):
            continue
        signals += 1
        rects = re.findall(r"RECT\s+([-\d.]+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+", body)
        if not rects or any(float(left) != 0.0 for left in rects):
            faults.append(f"pin {name} is not on the west edge")
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.S | re.M)
    layers = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))) if obstruction else set()
    for layer in obstructed:
        if layer not in layers:
            faults.append(f"no obstruction on {layer}")
    for layer in free:
        if layer in layers:
            faults.append(f"obstruction on {layer}, which the top routes over the partition")
    if faults:
        sys.exit(f"handoff: {path}: " + "; ".join(faults[:10]))
    print(f"handoff: {path}: {signals} signal pins on the west edge, obstructions on {' '.join(obstructed)}")


# ----------------------------------------------------------------------------
# Copies and manifest
# ----------------------------------------------------------------------------
def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode or status.returncode:
        sys.exit("handoff: git cannot name the commit")
    changed = len(status.stdout.splitlines())
    return head.stdout.strip(), changed


def collect(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "MANIFEST.txt").unlink(missing_ok=True)
    estimates = set(args.estimate or [])

    rows = []
    for name, source, origin in args.view:
        target = out / name
        if not Path(source).is_file():
            sys.exit(f"handoff: {source} is missing")
        if Path(source).resolve() != target.resolve():
            if name in estimates:
                with open(source) as reading, open(target, "w") as writing:
                    writing.write(ESTIMATE_NOTE)
                    shutil.copyfileobj(reading, writing)
            else:
                shutil.copyfile(source, target)
        rows.append((name, origin + (", estimate" if name in estimates else "")))
    unknown = estimates - {name for name, _ in rows}
    if unknown:
        sys.exit(f"handoff: no view {' '.join(sorted(unknown))} to mark")

    head, changed = commit()
    state = f"{changed} files changed or new" if changed else "clean"
    width = max(len(name) for name, _ in rows)
    lines = [
        f"{args.design} hand-off views",
        "",
        f"commit  {head} (tree {state})",
        "",
        f"{'file':<{width}}  {'sha256':<64}  source",
    ]
    for name, origin in rows:
        lines.append(f"{name:<{width}}  {sha256(out / name)}  {origin}")
    if args.note:
        lines.append("")
        lines.extend(f"Note: {note}" for note in args.note)
    (out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff: wrote {out / 'MANIFEST.txt'} with {len(rows)} views")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    verify = commands.add_parser("verify")
    verify.add_argument("--layout", nargs=3, action="append", default=[], metavar=("LEVEL", "BUILD_DEF", "SIGNOFF_DEF"))
    verify.add_argument("--abstract", required=True, help="partition LEF")
    verify.add_argument("--obstructed", nargs="+", required=True)
    verify.add_argument("--free", nargs="*", default=[])

    gather = commands.add_parser("collect")
    gather.add_argument("--out", required=True)
    gather.add_argument("--design", required=True)
    gather.add_argument("--view", nargs=3, action="append", required=True, metavar=("NAME", "SOURCE", "ORIGIN"))
    gather.add_argument("--estimate", action="append", help="Liberty view to mark as an estimate")
    gather.add_argument("--note", action="append")

    args = parser.parse_args()
    if args.command == "verify":
        for level, build_def, signoff_def in args.layout:
            check_layout(level, build_def, signoff_def)
        check_abstract(args.abstract, args.obstructed, args.free)
    else:
        collect(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
