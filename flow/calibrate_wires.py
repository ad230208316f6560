#!/usr/bin/env python3
"""Summarizes the CSV of flow/calibrate_wires.tcl: wire capacitance of the routed SPEF against the
placement estimate, by class of net span (half perimeter of the pins). Fails on an empty or
unreadable file."""
import csv
import statistics
import sys

CLASSES = [(0, 20), (20, 50), (50, 100), (100, 200), (200, 400), (400, float("inf"))]


def main(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"{path}: no nets")
    nets = []
    for row in rows:
        try:
            nets.append((float(row["span_um"]), float(row["estimate_pf"]), float(row["spef_pf"])))
        except (KeyError, ValueError) as error:
            sys.exit(f"{path}: unparsed line {row}: {error}")
    print(f"{'span um':>12} {'nets':>6} {'estimate pF':>12} {'SPEF pF':>9} {'ratio':>6} {'median':>7} "
          f"{'SPEF fF/um':>11} {'est. fF/um':>11}")
    total_estimate = total_spef = 0.0
    for low, high in CLASSES:
        chosen = [n for n in nets if low <= n[0] < high]
        if not chosen:
            continue
        estimate = sum(n[1] for n in chosen)
        spef = sum(n[2] for n in chosen)
        span = sum(n[0] for n in chosen)
        ratios = [n[2] / n[1] for n in chosen if n[1] > 0]
        label = f"{low}-{high:g}" if high != float("inf") else f"{low}+"
        print(f"{label:>12} {len(chosen):>6} {estimate:>12.3f} {spef:>9.3f} {spef / estimate:>6.2f} "
              f"{statistics.median(ratios):>7.2f} {1000 * spef / span:>11.3f} {1000 * estimate / span:>11.3f}")
        total_estimate += estimate
        total_spef += spef
    print(f"{'all':>12} {len(nets):>6} {total_estimate:>12.3f} {total_spef:>9.3f} {total_spef / total_estimate:>6.2f}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: calibrate_wires.py CSV")
    main(sys.argv[1])
