#!/usr/bin/env python3
# ============================================================================
# run_stage.py: run a flow stage when its inputs' content changed
# ============================================================================

import argparse
import hashlib
import os
import subprocess
import sys
from pathlib import Path


def digest(inputs, variables, command):
    total = hashlib.sha256()
    for name in sorted(set(inputs)):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"run_stage: input {name} is missing")
        total.update(name.encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    for name in sorted(set(variables)):
        total.update(f"{name}={os.environ.get(name, '')}\0".encode())
    total.update("\0".join(command).encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    stamp = Path(args.stamp)
    key = digest(args.inputs, args.env, command)
    done = all(Path(name).is_file() for name in args.outputs)
    if done and stamp.is_file() and stamp.read_text().strip() == key:
        print(f"{stamp.stem}: inputs unchanged, kept")
        return 0

    stamp.unlink(missing_ok=True)
    Path(args.log).parent.mkdir(parents=True, exist_ok=True)
    with open(args.log, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            sys.stdout.write(line)
        status = process.wait()
    if status != 0:
        print(f"{stamp.stem}: failed with status {status}, log in {args.log}")
        return status
    missing = [name for name in args.outputs if not Path(name).is_file()]
    if missing:
        print(f"{stamp.stem}: did not write {' '.join(missing)}")
        return 1
    stamp.write_text(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
