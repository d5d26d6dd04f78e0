#!/usr/bin/env python3
# ============================================================================
# eco_source.py: patched copy of the sources for an ECO
# ============================================================================

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model", "tests", "sim", "design.json"]


def relocate(path, source):
    if any(path == name or path.startswith(name + "/") for name in COPIED):
        return f"{source}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("--design", required=True, help="design file to write")
    args = parser.parse_args()

    source = Path(args.out)
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for name in COPIED:
        if Path(name).is_dir():
            shutil.copytree(name, source / name, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(name, source / name)

    # Patches apply in the order given, and each must apply cleanly
    for patch in args.patch:
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch"],
                                    cwd=source, stdin=handle, capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0:
            sys.stderr.write(result.stderr)
            sys.exit(f"eco_source: {patch} does not apply")
        rejects = list(source.rglob("*.rej")) + list(source.rglob("*.orig"))
        if rejects:
            sys.exit(f"eco_source: {patch} left {rejects[0]}")

    # The design file names the copy's sources, and the bench reads its cases
    design = json.loads((source / "design.json").read_text())
    prefix = str(source)
    design["files"] = [relocate(name, prefix) for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [relocate(name, prefix) for name in bench["files"]]
    bench["data"] = [relocate(name, prefix) for name in bench["data"]]
    bench["plusargs"] = [f"{entry} +cases={prefix}/tests/cases" for entry in bench["plusargs"]]
    design["model"] = relocate(design["model"], prefix)
    for macro in design.get("macros", []):
        if "model" in macro:
            macro["model"] = relocate(macro["model"], prefix)
    Path(args.design).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
