#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser(description="Hold the ECO database's SRAM places and Metal5 straps to the base's.")
parser.add_argument("base", help="frozen layout of the base (flow/eco_common.tcl, write_frozen_layout)")
parser.add_argument("eco", help="frozen layout of an ECO round")
args = parser.parse_args()


def load(path):
    layout = json.load(open(path))
    for key in ("database_units", "die", "macros", "metal5_straps"):
        if key not in layout:
            sys.exit(f"FAIL {path}: no {key}")
    return layout


base = load(args.base)
eco = load(args.eco)
failures = []

# OUTLINE
if base["die"] != eco["die"]:
    failures.append(f"die {eco['die']} against {base['die']}")

# MACROS
base_macros = {macro["name"]: macro for macro in base["macros"]}
eco_macros = {macro["name"]: macro for macro in eco["macros"]}
if not base_macros:
    failures.append("the base has no macro")
for name in sorted(base_macros.keys() - eco_macros.keys()):
    failures.append(f"macro {name} missing")
for name in sorted(eco_macros.keys() - base_macros.keys()):
    failures.append(f"macro {name} added")
for name in sorted(base_macros.keys() & eco_macros.keys()):
    was = base_macros[name]
    now = eco_macros[name]
    for key in ("master", "x", "y", "orient"):
        if was[key] != now[key]:
            failures.append(f"macro {name} {key} {now[key]} against {was[key]}")

# METAL5 STRAPS
base_straps = {tuple(strap) for strap in base["metal5_straps"]}
eco_straps = {tuple(strap) for strap in eco["metal5_straps"]}
if not base_straps:
    failures.append("the base has no Metal5 supply shape")
units = base["database_units"]
for strap in sorted(base_straps - eco_straps):
    failures.append(f"Metal5 {strap[0]} shape at ({strap[1] / units:.3f}, {strap[2] / units:.3f}) um missing")
for strap in sorted(eco_straps - base_straps):
    failures.append(f"Metal5 {strap[0]} shape at ({strap[1] / units:.3f}, {strap[2] / units:.3f}) um added")

print(f"{len(base_macros)} macros and {len(base_straps)} Metal5 supply shapes in the base, "
      f"{len(eco_macros)} and {len(eco_straps)} in {args.eco}")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print("PASS macros and Metal5 straps as in the base")
