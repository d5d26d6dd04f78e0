#!/usr/bin/env python3
# ============================================================================
# partition_budgets.py: port budget table from a sign-off configuration
# ============================================================================

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration of the level")
    parser.add_argument("--design", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.config, "rb") as stream:
        config = tomllib.load(stream)
    groups = config.get("timing", {}).get("port", [])
    if not groups:
        sys.exit(f"partition_budgets: no [[timing.port]] table in {args.config}")

    rows = []
    for group in groups:
        try:
            input_min, input_max = group["input_ns"]
            output_min, output_max = group["output_ns"]
            rows.append((group["name"], ",".join(group["modes"]), input_min, input_max,
                         output_min, output_max, group["driver"], group["load_ff"]))
        except (KeyError, ValueError, TypeError) as error:
            sys.exit(f"partition_budgets: port group {group.get('name', '?')} in {args.config}: {error!r}")

    lines = [
        f"{args.design} port budgets, from {args.config}",
        "",
        "Delays are in ns from the mean clock arrival at the partition's port",
        "registers, and hold in every one of the eight placed contexts. In each",
        "mode a port takes the first group whose pattern matches its name.",
        "",
        f"{'ports':<10}{'modes':<13}{'in min':>8}{'in max':>8}{'out min':>9}{'out max':>9}  {'driver':<20}{'load fF':>7}",
    ]
    for name, modes, input_min, input_max, output_min, output_max, driver, load in rows:
        lines.append(f"{name:<10}{modes:<13}{input_min:>8.3f}{input_max:>8.3f}{output_min:>9.3f}{output_max:>9.3f}"
                     f"  {driver:<20}{load:>7g}")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"partition_budgets: wrote {args.output} with {len(rows)} port groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
