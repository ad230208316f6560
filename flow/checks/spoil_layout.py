#!/usr/bin/env python3
import copy
import json
import os
import sys

source, folder = sys.argv[1], sys.argv[2]
layout = json.load(open(source))
os.makedirs(folder, exist_ok=True)


def write(name, spoiled):
    with open(os.path.join(folder, f"{name}.json"), "w") as handle:
        json.dump(spoiled, handle)


spoiled = copy.deepcopy(layout)
fifo = next(macro for macro in spoiled["macros"] if "u_output_fifo" in macro["name"])
fifo["orient"] = "R90"
write("fifo_pins_east", spoiled)

spoiled = copy.deepcopy(layout)
record = next(macro for macro in spoiled["macros"] if "u_plane_1" in macro["name"] and "u_bank_high" in macro["name"])
record["orient"] = "MX" if record["orient"] == "R0" else "R0"
write("accumulator_flipped", spoiled)

spoiled = copy.deepcopy(layout)
table = next(macro for macro in spoiled["macros"] if "u_plane_1" in macro["name"] and "u_bank_even" in macro["name"])
middle = (table["box"][1] + table["box"][3]) / 2.0
for cell in spoiled["cells"]:
    if cell["name"].startswith("u_plane_1.u_channel_table."):
        box = cell["box"]
        cell["box"] = [box[0], 2.0 * middle - box[3], box[2], 2.0 * middle - box[1]]
write("table_logic_mirrored", spoiled)

spoiled = copy.deepcopy(layout)
table = next(macro for macro in spoiled["macros"] if "u_plane_1" in macro["name"] and "u_bank_even" in macro["name"])
box = table["box"]
table["box"] = [box[0], box[1] + 60.0, box[2], box[3] + 60.0]
write("channel_table_moved", spoiled)

spoiled = copy.deepcopy(layout)
pin = next(pin for pin in spoiled["pins"] if pin["name"].startswith("tp_data"))
die = spoiled["die"]
pin["box"] = [die[2] - 0.3, pin["box"][1], die[2], pin["box"][3]]
write("ingress_pin_east", spoiled)

spoiled = copy.deepcopy(layout)
flop = next(cell for cell in spoiled["cells"] if cell["master"].startswith("sg13g2_sdfrbpq"))
flop["master"] = "sg13g2_dfrbpq_1"
write("plain_flop", spoiled)

spoiled = copy.deepcopy(layout)
macro = spoiled["macros"][0]
name = next(iter(macro["supplies"]))
macro["supplies"][name]["vias"] = 0
write("unconnected_supply", spoiled)

spoiled = copy.deepcopy(layout)
macro = spoiled["macros"][0]
cell = spoiled["cells"][0]
cell["box"] = [macro["box"][0] - 2.0, macro["box"][1] - 2.0, macro["box"][0] - 1.0, macro["box"][1] + 1.78]
write("cell_in_halo", spoiled)

spoiled = copy.deepcopy(layout)
box = spoiled["macros"][1]["box"]
spoiled["macros"][0]["box"] = [box[0] + 1.0, box[1] + 1.0, box[0] + 1.0 + box[2] - box[0], box[3] + 1.0]
write("macro_overlap", spoiled)

spoiled = copy.deepcopy(layout)
core = spoiled["core"]
filler = [cell for cell in spoiled["cells"]][:20000]
for cell in filler:
    cell["box"] = [core[0] + 20.0, core[1] + 600.0, core[0] + 30.0, core[1] + 610.0]
write("dense_ingress", spoiled)
print(f"wrote spoiled layouts to {folder}")
