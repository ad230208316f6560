#!/usr/bin/env python3
import copy
import json
import os
import shutil
import sys

eco_dir, folder = sys.argv[1], sys.argv[2]
os.makedirs(folder, exist_ok=True)


def write(name, content):
    with open(os.path.join(folder, name), "w") as handle:
        json.dump(content, handle)


# LAYOUT
layout = json.load(open(os.path.join(eco_dir, "eco_0_layout.json")))

spoiled = copy.deepcopy(layout)
spoiled["macros"][0]["x"] += 2000
write("layout_macro_moved.json", spoiled)

spoiled = copy.deepcopy(layout)
fifo = next(macro for macro in spoiled["macros"] if "u_output_fifo" in macro["name"])
fifo["orient"] = "R90"
write("layout_macro_turned.json", spoiled)

spoiled = copy.deepcopy(layout)
del spoiled["metal5_straps"][0]
write("layout_strap_missing.json", spoiled)

# CELLS TOUCHED
# Each spoiled folder holds the real base figures and round 1, with one round changed.
rounds = sorted(name for name in os.listdir(eco_dir) if name.endswith("_changes.json"))
base = json.load(open(os.path.join(eco_dir, "eco_0_timing.json")))


def cells_folder(name, change):
    target = os.path.join(folder, name)
    os.makedirs(target, exist_ok=True)
    for file in os.listdir(target):
        os.remove(os.path.join(target, file))
    shutil.copy(os.path.join(eco_dir, "eco_0_timing.json"), target)
    for file in rounds:
        shutil.copy(os.path.join(eco_dir, file), target)
        timing = file.replace("_changes", "_timing")
        if os.path.exists(os.path.join(eco_dir, timing)):
            shutil.copy(os.path.join(eco_dir, timing), target)
    first = json.load(open(os.path.join(target, rounds[0])))
    change(first)
    with open(os.path.join(target, rounds[0]), "w") as handle:
        json.dump(first, handle)


cells_folder("cells_over_cap", lambda changes: changes.update(added=changes["added"] + int(0.061 * base["standard_cells"])))
cells_folder("cells_flop_added", lambda changes: changes.update(flops_after=changes["flops_before"] + 1))
