#!/usr/bin/env python3
"""Summarizes a detailed-route violation report by type, layer and source, with a map of the die."""
import argparse
import collections
import re
import sys

BOX = re.compile(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\) on Layer (\S+)")
LEVELS = " .:-=+*#%@"


def read_report(path):
    violations = []
    kind = None
    sources = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                sources = []
            elif "srcs:" in line:
                sources = line.split("srcs:", 1)[1].split()
            elif "bbox" in line:
                match = BOX.search(line)
                if not match or kind is None:
                    raise SystemExit(f"{path}: unparsed line: {line.strip()}")
                x = (float(match.group(1)) + float(match.group(3))) / 2
                y = (float(match.group(2)) + float(match.group(4))) / 2
                violations.append((kind, match.group(5), x, y, tuple(sources)))
    return violations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--bin", type=float, default=100.0)
    parser.add_argument("--supply", nargs="*", default=["VDD", "VSS"])
    args = parser.parse_args()

    violations = read_report(args.report)
    if not violations:
        print(f"{args.report}: no violations")
        return 0

    # TYPES
    supply = {f"net:{net}" for net in args.supply}
    kinds = collections.Counter()
    for kind, layer, _, _, sources in violations:
        side = "supply" if supply & set(sources) else "signal"
        kinds[(kind, layer, side)] += 1
    print(f"{len(violations)} violations in {args.report}")
    for (kind, layer, side), count in kinds.most_common(12):
        print(f"{count:8d}  {kind:15s} {layer:8s} {side}")

    # MAP
    columns = int(args.die[0] // args.bin) + 1
    rows = int(args.die[1] // args.bin) + 1
    grid = collections.Counter((int(x // args.bin), int(y // args.bin)) for _, _, x, y, _ in violations)
    peak = max(grid.values())
    print(f"map in {args.bin:g} um bins, north up, '@' = {peak}")
    for row in reversed(range(rows)):
        line = ""
        for column in range(columns):
            count = grid[(column, row)]
            line += LEVELS[min(9, -(-9 * count // peak))] if count else " "
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
