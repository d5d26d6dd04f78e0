#!/usr/bin/env python3
# ============================================================================
# noise_margin.py: DC noise margins of the kit's gates
# ============================================================================
"""DC noise margins of the kit's receiving gates at one corner.

Input A of each cell's transistor netlist is ramped from 0 to VDD in
100 ns, the other inputs held at their non-controlling level, with the
kit's BSIM-CMG models of the corner at the Liberty's voltage and
temperature. VIL and VIH are the unity-gain points of the transfer curve,
and the corner's margins are the least over the cells.
"""

import argparse
import gzip
import os
import re
import subprocess
import sys

import numpy


def die(message):
    print(f"noise_margin: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        die(f"can't read {path}: {error}")


def operating_point(liberty):
    text = read_text(liberty)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not voltage or not temperature:
        die(f"{liberty} gives no nom_voltage or nom_temperature")
    return float(voltage.group(1)), float(temperature.group(1))


# The kit's cell netlists open each cell with a '* Design:' line. The
# simulator takes a compiled model only on an instance whose name starts
# with N, and BSIM-CMG has no W, so both are rewritten in the copy.
def cell_netlist(library, cell):
    lines = []
    inside = False
    for line in read_text(library).splitlines():
        if line.startswith("* Design:"):
            inside = line.split(":", 1)[1].strip() == cell
        if inside:
            if line.startswith("M"):
                line = "N" + line[1:]
                line = re.sub(r"\sW=\S+", "", line)
            lines.append(line)
    if not lines:
        die(f"no cell {cell} in {library}")
    header = re.search(rf"^\.subckt\s+{re.escape(cell)}\s+(.*)$", "\n".join(lines), re.M | re.I)
    if not header:
        die(f"no .subckt line for {cell} in {library}")
    return "\n".join(lines) + "\n", header.group(1).split()


def transfer(cell, ports, netlist, models, osdi, vdd, temperature, work, command):
    stem = os.path.join(work, cell)
    with open(stem + "_cell.sp", "w") as handle:
        handle.write(netlist)

    # Inputs other than A sit at the level that lets A alone switch the gate
    quiet = "0" if cell.startswith(("NOR", "OR")) else "vdd"
    nodes = []
    for port in ports:
        name = port.upper()
        nodes.append({"VSS": "0", "VDD": "vdd", "A": "a", "Y": "y"}.get(name, quiet))
    # A slow ramp in place of a DC sweep, whose operating points did not
    # converge for NOR2x1, nor for NAND2x1 at FF
    with open(stem + ".sp", "w") as handle:
        handle.write(f"Transfer curve of {cell}\n")
        handle.write(f".include {models}\n")
        handle.write(f".include {stem}_cell.sp\n")
        handle.write(f".option temp={temperature}\n")
        handle.write(f"VSUPPLY vdd 0 {vdd}\n")
        handle.write(f"VINPUT a 0 PWL(0 0 100n {vdd})\n")
        handle.write(f"XGATE {' '.join(nodes)} {cell}\n")
        handle.write(".control\n")
        handle.write(f"pre_osdi {osdi}\n")
        handle.write("tran 0.1n 100n\n")
        handle.write(f"wrdata {stem}.dat v(a) v(y)\n")
        handle.write(".endc\n.end\n")
    if os.path.exists(stem + ".dat"):
        os.remove(stem + ".dat")
    with open(stem + ".log", "w") as log:
        try:
            result = subprocess.run(command + [stem + ".sp"], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=120)
        except subprocess.TimeoutExpired:
            die(f"sweep of {cell} did not finish in 120 s, see {stem}.log")
    if result.returncode != 0 or not os.path.exists(stem + ".dat"):
        die(f"sweep of {cell} failed, see {stem}.log")
    data = numpy.loadtxt(stem + ".dat")
    if data.ndim != 2 or len(data) < 100:
        die(f"sweep of {cell} gave {len(data)} points")
    vin, first = numpy.unique(data[:, 1], return_index=True)
    vout = data[first, 3]
    gain = numpy.gradient(vout, vin)
    steep = numpy.where(gain < -1)[0]
    if not len(steep) or steep[0] == 0 or steep[-1] == len(vin) - 1:
        die(f"transfer curve of {cell} has no unity-gain points inside the sweep")
    vil, vih = vin[steep[0]], vin[steep[-1]]
    voh, vol = vout[0], vout[-1]
    return vil, vih, vol, voh


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corner", required=True)
    parser.add_argument("--liberty", required=True, help="a library of the corner, for its voltage and temperature")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--flavors", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("command", nargs="+")
    args = parser.parse_args()

    vdd, temperature = operating_point(args.liberty)
    models = os.path.join(args.kit, "models", "ngspice", f"7nm_{args.corner}.pm")
    osdi = os.path.join(args.kit, "models", "osdi", "bsimcmg.osdi")
    for path in (models, osdi):
        if not os.path.exists(path):
            die(f"missing {path}")
    os.makedirs(args.work, exist_ok=True)

    rows = []
    for flavor in args.flavors:
        library = os.path.join(args.kit, "netlist", f"asap7sc7p5t_28_{flavor}.sp")
        for base in args.cells:
            cell = f"{base}_ASAP7_75t_{flavor}"
            netlist, ports = cell_netlist(library, cell)
            vil, vih, vol, voh = transfer(cell, ports, netlist, models, osdi, vdd, temperature,
                                          args.work, args.command)
            rows.append((cell, vil, vih, vol, voh, vil - vol, voh - vih))

    low = min(rows, key=lambda row: row[5])
    high = min(rows, key=lambda row: row[6])
    with open(args.out, "w") as handle:
        handle.write(f"corner {args.corner} vdd {vdd} temperature {temperature}\n")
        for cell, vil, vih, vol, voh, margin_low, margin_high in rows:
            handle.write(f"cell {cell} vil {vil:.4f} vih {vih:.4f} vol {vol:.4f} voh {voh:.4f} "
                         f"low {margin_low:.4f} high {margin_high:.4f}\n")
        handle.write(f"margin {args.corner} low {low[5]:.4f} {low[0]} high {high[6]:.4f} {high[0]}\n")
    print(f"noise_margin: {args.corner} at {vdd} V and {temperature} C: low {low[5] * 1000:.0f} mV "
          f"({low[0]}), high {high[6] * 1000:.0f} mV ({high[0]})")


if __name__ == "__main__":
    main()
