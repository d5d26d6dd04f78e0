#!/usr/bin/env python3
# ============================================================================
# strip_port.py: turn an output port of a netlist into a wire
# ============================================================================

import re
import sys


def strip(text, top, port):
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\);)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"strip_port: no module {top}")
    names = [name.strip() for name in match.group(2).split(",")]
    if port not in names:
        sys.exit(f"strip_port: {top} has no port {port}")
    names.remove(port)
    text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"strip_port: no output declaration of {port}")
    return text


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: strip_port.py TOP PORT IN.v OUT.v")
    top, port, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, top, port))
