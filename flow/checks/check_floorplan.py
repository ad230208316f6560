#!/usr/bin/env python3
import argparse
import glob
import json
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PLANES = {0: "u", 1: "v", 2: "x"}
WEST_PINS = re.compile(r"^tp_(valid|ready|data\[\d+\])$")
EAST_PINS = re.compile(r"^link_(clk|valid|ready|data\[\d+\])$")
SOUTH_PINS = re.compile(r"^(core_clk|core_rst_n|link_rst_n|test_mode|scan_en|scan_in\[\d\]|scan_out\[\d\])$")
SCAN_FLOP = re.compile(r"^sg13g2_(sdfrbpq|sdfbbp)_\d$")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl])")
PIN_SIDES = {"R0": "south", "MX": "north", "R90": "east", "R270": "west", "MY": "south", "R180": "north"}
BAND_CLEARANCE = 100.0
TARGETS = {"utilization": 0.52, "aspect_ratio": 1.6, "max_signal_layer": "Metal5", "region_density_limit": 0.65,
           "track_pitch_x": 0.48, "track_pitch_y": 0.42, "scan_chains": 8, "link_chain": 7}

failures = []
misses = []


def fail(message):
    failures.append(message)


def frozen_outline(paths):
    for path in paths:
        for line in open(path):
            match = re.match(r"^set frozen_die \{([\d.]*) ?([\d.]*)\}", line)
            if match:
                return (float(match.group(1)), float(match.group(2))) if match.group(1) else None
    raise ValueError(f"{' '.join(paths)} set no frozen_die")


def read_settings(paths):
    settings = {}
    tables = {}
    table = None
    for path in paths:
        for line in open(path):
            if table is not None:
                if line.strip() == "}":
                    table = None
                    continue
                if table not in ("regions", "macro_places"):
                    continue
                match = re.match(r"^\s*(\S+) \{([^}]*)\}", line)
                if not match:
                    raise ValueError(f"unparsed line in table {table}: {line.strip()}")
                tables[table][match.group(1)] = match.group(2).split()
                continue
            match = re.match(r"^set (\w+) \{$", line)
            if match:
                table = match.group(1)
                tables[table] = {}
                continue
            match = re.match(r"^set (\w+) (\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
            match = re.match(r"^set (\w+) \{([\d. ]+)\}", line)
            if match:
                tables[match.group(1)] = [float(value) for value in match.group(2).split()]
    for name in ("core_area", "regions", "macro_places"):
        if name not in tables:
            raise ValueError(f"{' '.join(paths)} set no {name}")
    settings["regions"] = {name: [float(value) for value in box] for name, box in tables["regions"].items()}
    settings["macro_places"] = {name: (float(x), float(y), orient) for name, (x, y, orient) in tables["macro_places"].items()}
    settings["core_area"] = tables["core_area"]
    return settings


def width(box):
    return box[2] - box[0]


def height(box):
    return box[3] - box[1]


def area(box):
    return width(box) * height(box)


def overlaps(a, b, margin=0.0):
    return a[0] < b[2] + margin and b[0] < a[2] + margin and a[1] < b[3] + margin and b[1] < a[3] + margin


def inside(inner, outer, tolerance=0.001):
    return inner[0] >= outer[0] - tolerance and inner[1] >= outer[1] - tolerance and inner[2] <= outer[2] + tolerance and inner[3] <= outer[3] + tolerance


def find_macro(macros, master, pattern):
    found = [macro for macro in macros if macro["master"] == master and re.search(pattern, macro["name"])]
    if len(found) != 1:
        fail(f"expected one {master} matching {pattern}, found {len(found)}")
        return None
    return found[0]


def check_settings(settings):
    for key, target in TARGETS.items():
        if key not in settings:
            fail(f"flow setting {key} is missing")
        elif isinstance(target, str):
            if settings[key] != target:
                fail(f"flow setting {key} is {settings[key]}, the plan needs {target}")
        elif abs(float(settings[key]) - target) > 1e-6:
            fail(f"flow setting {key} is {settings[key]}, the plan needs {target}")
    if LAYERS.index(settings.get("max_signal_layer", "TopMetal2")) > LAYERS.index("Metal5"):
        fail("signals may route above Metal5")
    if float(settings.get("macro_halo", 0)) <= 0:
        fail("macros have no halo")


# The outline is derived at the planned starting utilization until the RTL freeze, and frozen after it.
# On the frozen outline the die must be exactly the frozen one, and a starting utilization off the plan
# is reported as a miss of its own, since the outline no longer follows the synthesized area.
def check_outline(floorplan, frozen, settings):
    die = floorplan["die"]
    core = floorplan["core"]
    ratio = width(die) / height(die)
    if abs(ratio - TARGETS["aspect_ratio"]) > 0.01:
        fail(f"outline is {ratio:.3f}:1, the plan needs {TARGETS['aspect_ratio']}:1")
    used = sum(area(cell["box"]) for cell in floorplan["cells"]) + sum(area(macro["box"]) for macro in floorplan["macros"])
    utilization = used / area(core)
    off_plan = abs(utilization - TARGETS["utilization"]) > 0.005
    message = f"starting utilization is {100 * utilization:.1f}%, the plan needs {100 * TARGETS['utilization']:.0f}%"
    if max(abs(value - fixed) for value, fixed in zip(core, settings["core_area"])) > 0.001:
        fail(f"core is {core}, the fixed core is {settings['core_area']}")
    if frozen is None:
        if off_plan:
            fail(message)
    else:
        if abs(width(die) - frozen[0]) > 0.001 or abs(height(die) - frozen[1]) > 0.001:
            fail(f"die is {width(die):.2f} x {height(die):.2f} um, the frozen outline is {frozen[0]:.2f} x {frozen[1]:.2f} um")
        if off_plan:
            misses.append(f"{message}, on the outline frozen at {frozen[0]:.2f} x {frozen[1]:.2f} um")
    return ratio, utilization


def check_macros(placed, settings):
    macros = placed["macros"]
    core = placed["core"]
    grid = placed["manufacturing_grid"]
    halo = float(settings["macro_halo"])
    counts = {}
    for macro in macros:
        counts[macro["master"]] = counts.get(macro["master"], 0) + 1
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macro {macro['name']} is {macro['status']}, not fixed")
        if not inside(macro["box"], core):
            fail(f"macro {macro['name']} lies outside the core")
        for value in macro["box"]:
            if abs(value / grid - round(value / grid)) > 1e-3:
                fail(f"macro {macro['name']} is off the manufacturing grid")
                break
        for name, supply in macro["supplies"].items():
            if not supply["net"]:
                fail(f"supply pin {macro['name']}/{name} is on no net")
            elif supply["vias"] == 0:
                fail(f"supply pin {macro['name']}/{name} reaches no strap")
    expected = {"RM_IHPSG13_1P_64x64_c2_bm_bist": 6, "RM_IHPSG13_1P_256x48_c2_bm_bist": 6,
                "RM_IHPSG13_1P_256x16_c2_bm_bist": 1, "RM_IHPSG13_2P_256x32_c2_bm_bist": 1}
    if counts != expected:
        fail(f"macro count by master is {counts}, the plan has {expected}")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlaps(first["box"], second["box"]):
                fail(f"macros {first['name']} and {second['name']} overlap")

    # Each macro stands where the fixed table puts it. Whatever the table says, a plane's macros must lie
    # in its band with their pins facing their own unit's cells, channel tables west of accumulators, and
    # no two bands' macros may stand back to back. The placer puts plane v's units on the far side of its
    # rows from the band's middle, so the side is taken from the placement, not from the band.
    for macro in macros:
        place = settings["macro_places"].get(macro["name"])
        if place is None:
            fail(f"macro {macro['name']} is not in the table of macro places")
        elif abs(macro["box"][0] - place[0]) > 0.01 or abs(macro["box"][1] - place[1]) > 0.01 or macro["orient"] != place[2]:
            fail(f"macro {macro['name']} is at {macro['box'][0]:.2f} {macro['box'][1]:.2f} {macro['orient']}, the table has {place[0]:.2f} {place[1]:.2f} {place[2]}")
    bands = {}
    for plane, name in PLANES.items():
        band = settings["regions"][name]
        rows = {}
        for key, master, pattern in (
                ("even", "RM_IHPSG13_1P_64x64_c2_bm_bist", "u_channel_table.u_bank_even.u_macro"),
                ("odd", "RM_IHPSG13_1P_64x64_c2_bm_bist", "u_channel_table.u_bank_odd.u_macro"),
                ("low", "RM_IHPSG13_1P_256x48_c2_bm_bist", "u_accumulator.u_bank_low.u_macro"),
                ("high", "RM_IHPSG13_1P_256x48_c2_bm_bist", "u_accumulator.u_bank_high.u_macro")):
            macro = find_macro(macros, master, rf"u_plane_{plane}\W" + pattern.replace(".", r"\W"))
            if macro is None:
                continue
            rows[key] = macro
            centre = (macro["box"][1] + macro["box"][3]) / 2.0
            if not band[1] <= centre <= band[3]:
                fail(f"{macro['name']} lies outside the {name} band")
            facing = PIN_SIDES.get(macro["orient"])
            unit = f"u_plane_{plane}.{pattern.split('.')[0]}."
            above = sum(1 for cell in placed["cells"] if cell["name"].startswith(unit) and cell["box"][1] >= macro["box"][3])
            below = sum(1 for cell in placed["cells"] if cell["name"].startswith(unit) and cell["box"][3] <= macro["box"][1])
            if above + below == 0:
                fail(f"no cell of {unit[:-1]} is placed beside {macro['name']}")
            elif facing not in ("south", "north") or (facing == "north") != (above > below):
                fail(f"{macro['name']} ({macro['orient']}) has its pins facing away from its own logic "
                     f"({above} cells of {unit[:-1]} above, {below} below)")
        if len(rows) == 4 and max(rows["even"]["box"][2], rows["odd"]["box"][2]) > max(rows["low"]["box"][2], rows["high"]["box"][2]):
            fail(f"plane {name}: the channel table is not west of the accumulator")
        bands[plane] = rows
    for first_plane in PLANES:
        for second_plane in PLANES:
            if second_plane <= first_plane:
                continue
            for first in bands[first_plane].values():
                for second in bands[second_plane].values():
                    upper, lower = (first["box"], second["box"]) if first["box"][1] > second["box"][1] else (second["box"], first["box"])
                    if upper[0] < lower[2] and lower[0] < upper[2] and upper[1] - lower[3] < BAND_CLEARANCE:
                        fail(f"{first['name']} and {second['name']} stand back to back, {upper[1] - lower[3]:.1f} um apart")

    fifo = find_macro(macros, "RM_IHPSG13_2P_256x32_c2_bm_bist", r"u_output_fifo\Wu_ram\Wu_macro")
    if fifo is not None:
        if fifo["orient"] != "R270":
            fail(f"output FIFO is {fifo['orient']}, the plan needs it upright with pins facing west (R270)")
        if abs(fifo["box"][2] - core[2]) > 0.5:
            fail("output FIFO does not stand against the east edge")
    ring = find_macro(macros, "RM_IHPSG13_1P_256x16_c2_bm_bist", r"u_burst\Wu_ring\Wu_macro")
    if ring is not None and not inside(ring["box"], settings["regions"]["east"]):
        fail("burst ring is not in the east region")

    for cell in placed["cells"]:
        for macro in macros:
            if overlaps(cell["box"], macro["box"], halo - 0.01):
                fail(f"cell {cell['name']} lies within the halo of {macro['name']}")
                break
    return bands, fifo


def check_pins(placed, fifo):
    die = placed["die"]
    south_macros = [macro["box"] for macro in placed["macros"] if macro["box"][1] - placed["core"][1] < 1.0]
    seen = set()
    for pin in placed["pins"]:
        name = pin["name"]
        box = pin["box"]
        seen.add(name)
        if LAYERS.index(pin["layer"]) > LAYERS.index("Metal5"):
            fail(f"pin {name} is on {pin['layer']}, above Metal5")
        sides = [side for side, touch in (("west", box[0] <= die[0] + 0.01), ("east", box[2] >= die[2] - 0.01),
                                          ("south", box[1] <= die[1] + 0.01), ("north", box[3] >= die[3] - 0.01)) if touch]
        if WEST_PINS.match(name):
            middle = (box[1] + box[3]) / 2.0
            if sides != ["west"] or not die[1] + height(die) / 3.0 <= middle <= die[3] - height(die) / 3.0:
                fail(f"pin {name} is not in the middle of the west edge")
        elif EAST_PINS.match(name):
            if sides != ["east"]:
                fail(f"pin {name} is not on the east edge")
            elif fifo is not None and box[1] < fifo["box"][3] and box[3] > fifo["box"][1]:
                fail(f"pin {name} lies beside the output FIFO")
        elif SOUTH_PINS.match(name):
            if sides != ["south"]:
                fail(f"pin {name} is not on the south edge")
            elif any(box[0] < macro[2] and box[2] > macro[0] for macro in south_macros):
                fail(f"pin {name} lies under a macro, not in a gap")
        else:
            fail(f"pin {name} is not in the plan's port table")
    for name in placed["port_nets"]:
        if name not in seen:
            fail(f"port {name} has no pin")
    for net in ("VDD", "VSS"):
        if placed["supply_pins"].get(net) != ["TopMetal1"]:
            fail(f"supply pins of {net} are on {placed['supply_pins'].get(net)}, the plan has TopMetal1 straps")


def check_scan(placed, settings):
    cells = placed["cells"]
    flops = [cell for cell in cells if SEQUENTIAL.match(cell["master"])]
    plain = [cell["name"] for cell in flops if not SCAN_FLOP.match(cell["master"])]
    if plain:
        fail(f"{len(plain)} flops are not scan flops, first {plain[0]}")
    scan = {cell["name"]: cell for cell in flops if SCAN_FLOP.match(cell["master"])}
    if not scan:
        fail("the design has no scan flops")
        return {}
    buffers = {}
    for cell in cells:
        if "in" in cell and cell["master"].startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            buffers.setdefault(cell["in"], []).append(cell["out"])
    by_scan_input = {}
    for cell in scan.values():
        by_scan_input.setdefault(cell["pins"].get("SCD", ""), []).append(cell["name"])

    def reach(net):
        nets = [net]
        frontier = [net]
        while frontier:
            for output in buffers.get(frontier.pop(), []):
                nets.append(output)
                frontier.append(output)
        return nets

    enable = set(reach(placed["port_nets"].get("scan_en", "")))
    stray = [name for name, cell in scan.items() if cell["pins"].get("SCE") not in enable]
    if stray:
        fail(f"{len(stray)} scan flops take their scan enable from elsewhere than scan_en, first {stray[0]}")

    chains = int(settings["scan_chains"])
    link_chain = int(settings["link_chain"])
    visited = set()
    lengths = {}
    for chain in range(chains):
        start = placed["port_nets"].get(f"scan_in[{chain}]")
        end = placed["port_nets"].get(f"scan_out[{chain}]")
        if start is None or end is None:
            fail(f"scan chain {chain} has no ports")
            continue
        net = start
        length = 0
        while True:
            nets = reach(net)
            if end in nets:
                break
            following = [name for each in nets for name in by_scan_input.get(each, [])]
            if len(following) != 1:
                fail(f"scan chain {chain} forks or breaks after {length} flops ({len(following)} successors)")
                break
            name = following[0]
            if name in visited:
                fail(f"scan chain {chain} loops at {name}")
                break
            visited.add(name)
            length += 1
            clock = scan[name]["clock"]
            wanted = "link_clk" if chain == link_chain else "core_clk"
            if clock != wanted:
                fail(f"scan chain {chain} holds {name} on {clock or 'no clock'}, not {wanted}")
            net = scan[name]["pins"].get("Q", "")
        lengths[chain] = length
    missing = set(scan) - visited
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, first {sorted(missing)[0]}")
    return lengths


def check_regions(placed, settings):
    core = placed["core"]
    halo = float(settings["macro_halo"])
    limit = float(settings["region_density_limit"])
    step = 1.0
    columns = int(np.ceil(width(core) / step))
    rows = int(np.ceil(height(core) / step))
    blocked = np.zeros((rows, columns), dtype=bool)

    def cells_of(box):
        x0 = int(max(0, np.floor((box[0] - core[0]) / step)))
        y0 = int(max(0, np.floor((box[1] - core[1]) / step)))
        x1 = int(min(columns, np.ceil((box[2] - core[0]) / step)))
        y1 = int(min(rows, np.ceil((box[3] - core[1]) / step)))
        return slice(y0, y1), slice(x0, x1)

    for macro in placed["macros"]:
        box = macro["box"]
        blocked[cells_of([box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo])] = True
    for blockage in placed["blockages"]:
        if not blockage["soft"]:
            blocked[cells_of(blockage["box"])] = True

    names = {"ingress": "ingress column", "u": "u band", "v": "v band", "x": "x band", "east": "east region"}
    regions = {label: settings["regions"][name] for name, label in names.items()}

    densities = {}
    for name, box in regions.items():
        free = (~blocked[cells_of(box)]).sum() * step * step
        used = 0.0
        for cell in placed["cells"]:
            cx = (cell["box"][0] + cell["box"][2]) / 2.0
            cy = (cell["box"][1] + cell["box"][3]) / 2.0
            if box[0] <= cx < box[2] and box[1] <= cy < box[3]:
                used += area(cell["box"])
        density = used / free if free > 0 else float("inf")
        densities[name] = (used, free, density)
        if density > limit:
            fail(f"region {name} holds {100 * density:.1f}% cell area, over {100 * limit:.0f}%")
    return densities


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="dump of the floorplan database")
    parser.add_argument("--placed", required=True, help="dump of the placed database")
    parser.add_argument("--settings", nargs="+", default=sorted(glob.glob("flow/settings/*.tcl")))
    parser.add_argument("--report", help="write the figures here")
    arguments = parser.parse_args()
    try:
        floorplan = json.load(open(arguments.floorplan))
        placed = json.load(open(arguments.placed))
        settings = read_settings(arguments.settings)
        check_settings(settings)
        ratio, utilization = check_outline(floorplan, frozen_outline(arguments.settings), settings)
        bands, fifo = check_macros(placed, settings)
        check_pins(placed, fifo)
        lengths = check_scan(placed, settings)
        densities = check_regions(placed, settings)
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        print(f"FLOORPLAN CHECK ERROR: {type(error).__name__}: {error}")
        return 2

    lines = [f"outline {ratio:.3f}:1, starting utilization {100 * utilization:.2f}%",
             "scan chains " + ", ".join(f"{chain}: {length}" for chain, length in lengths.items())]
    lines += [f"region {name}: {used:.0f} of {free:.0f} um2, {100 * density:.1f}%" for name, (used, free, density) in densities.items()]
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines + [f"MISS {message}" for message in misses] + [f"FAIL {message}" for message in failures]) + "\n")
    print("\n".join(lines))
    for message in misses:
        print(f"MISS {message}")
    for message in failures[:50]:
        print(f"FAIL {message}")
    if len(failures) > 50:
        print(f"... and {len(failures) - 50} more")
    print("FLOORPLAN CHECK " + ("FAILED" if failures else "PASSED"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
