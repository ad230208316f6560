#!/usr/bin/env python3
"""Compare global-route estimates at several Metal5 factors with the extracted detailed route."""
import argparse
import re
import statistics
import sys
from pathlib import Path


LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")


def endpoints(path):
    slacks = {}
    for line in path.read_text().splitlines():
        match = ENDPOINT.match(line)
        if match:
            slacks[match.group(1)] = float(match.group(4))
    if not slacks:
        sys.exit(f"FAIL no endpoints read from {path}")
    return slacks


def nets(path):
    rows = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 + len(LAYERS):
            sys.exit(f"FAIL unparsed line in {path}: {line}")
        rows[fields[0]] = (float(fields[1]), [float(value) for value in fields[2:]])
    return rows


def least_squares(rows, values):
    """Solves the normal equations by Gaussian elimination with partial pivoting."""
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] +
              [sum(row[i] * value for row, value in zip(rows, values))] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(matrix[r][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            sys.exit("FAIL the guide lengths do not determine every layer")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        for row in range(size):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[column])]
    return [matrix[i][size] / matrix[i][i] for i in range(size)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="reports/estimate_check of one build")
    parser.add_argument("--worst", type=int, default=100, help="worst routed endpoints to compare")
    args = parser.parse_args()

    routed = endpoints(args.folder / "setup_routed.txt")
    routed_nets = nets(args.folder / "nets_routed.txt")
    factors = sorted(path.stem.removeprefix("setup_groute_") for path in args.folder.glob("setup_groute_*.txt"))
    if not factors:
        sys.exit("FAIL no global-route timing in the folder")
    failing = [name for name, slack in routed.items() if slack < 0]
    worst = sorted(routed, key=routed.get)[: args.worst]
    print(f"routed: WNS {min(routed.values()):.3f} ns, {len(failing)} failing endpoints, "
          f"TNS {sum(routed[name] for name in failing):.1f} ns")

    # Capacitance fit against the guides, which are the same at every factor
    estimate_nets = nets(args.folder / f"nets_groute_{factors[0]}.txt")
    names = [name for name in routed_nets if name in estimate_nets]
    guides = [estimate_nets[name][1] for name in names]
    for label, capacitance in (("routed", [routed_nets[name][0] for name in names]),
                               (f"estimate at {factors[0]}", [estimate_nets[name][0] for name in names])):
        fit = least_squares(guides, capacitance)
        print(f"fit over {len(names)} nets, {label}: fF per guide um " +
              " ".join(f"{layer} {value * 1000:.3f}" for layer, value in zip(LAYERS, fit)))

    estimate_capacitance = {name: estimate_nets[name][0] for name in names}
    for label, chosen in (("under 100 um of guides", [n for n in names if sum(estimate_nets[n][1]) < 100]),
                          ("over 300 um of Metal5 guides", [n for n in names if estimate_nets[n][1][4] > 300])):
        ratio = sum(routed_nets[n][0] for n in chosen) / sum(estimate_capacitance[n] for n in chosen)
        print(f"nets with {label}: {len(chosen)}, routed over estimate at {factors[0]} {ratio:.2f}")

    print("factor  WNS      failing  TNS       median offset  worst offset  routed failing seen passing")
    for factor in factors:
        estimate = endpoints(args.folder / f"setup_groute_{factor}.txt")
        # An endpoint left out of a list has more than 0.3 ns of slack there.
        offsets = [estimate.get(name, 0.3) - routed[name] for name in routed]
        worst_offsets = [estimate.get(name, 0.3) - routed[name] for name in worst]
        estimate_failing = [slack for slack in estimate.values() if slack < 0]
        missed = sum(1 for name in failing if estimate.get(name, 0.3) >= 0)
        print(f"{factor:6}  {min(estimate.values()):7.3f}  {len(estimate_failing):7d}  {sum(estimate_failing):8.1f}  "
              f"{statistics.median(offsets):13.3f}  {statistics.median(worst_offsets):12.3f}  {missed:d}")


if __name__ == "__main__":
    main()
