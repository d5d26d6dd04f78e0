#!/usr/bin/env python3
# ============================================================================
# design_files.py: print the RTL file list of a design file
# ============================================================================

import json
import sys

if len(sys.argv) != 2:
    sys.exit("usage: design_files.py DESIGN.json")
try:
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
except FileNotFoundError:
    sys.exit(0)
print(" ".join(design["files"]))
