import argparse
import math
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("map", help="text written by flow/layout_map.tcl")
parser.add_argument("--units", help="placement picture coloured by unit")
parser.add_argument("--congestion", help="global-route usage picture")
arguments = parser.parse_args()
source = arguments.map

UNITS = [
    ("u_plane_0", "plane u", "#1f5fd0"),
    ("u_plane_1", "plane v", "#2ca02c"),
    ("u_plane_2", "plane x", "#d62728"),
    ("u_ingress", "ingress", "#9467bd"),
    ("u_cuts_0", "cuts u", "#17becf"),
    ("u_cuts_1", "cuts v", "#a0a000"),
    ("u_cuts_2", "cuts x", "#ff7f0e"),
    ("u_coincidence", "coincidence", "#e377c2"),
    ("u_burst", "burst counter", "#8c564b"),
    ("output", "output path", "#202020"),
    ("other", "other", "#b0b0b0"),
]
OUTPUT_UNITS = {"u_arbiter", "u_output_fifo"}
USAGE_STEPS = [(0.5, "50-70%", "#fff0a0"), (0.7, "70-85%", "#ffb000"), (0.85, "85-100%", "#e03000"), (1.0, "over derated tracks", "#600060")]

# READ
die = core = None
macros = []
cells = {}
grid_x = grid_y = None
layers = []
usage = {}
for line in open(source):
    words = line.split()
    if not words:
        continue
    kind = words[0]
    if kind == "die":
        die = [float(value) for value in words[1:5]]
    elif kind == "core":
        core = [float(value) for value in words[1:5]]
    elif kind == "macro":
        macros.append((words[1], words[2], words[3], [float(value) for value in words[4:8]]))
    elif kind == "cell":
        unit = "output" if words[1] in OUTPUT_UNITS else words[1]
        if unit not in dict((name, 0) for name, _, _ in UNITS):
            unit = "other"
        cells.setdefault(unit, []).append([float(value) for value in words[2:6]])
    elif kind == "grid_x":
        grid_x = [float(value) for value in words[1:]]
    elif kind == "grid_y":
        grid_y = [float(value) for value in words[1:]]
    elif kind == "layer":
        layers.append((words[1], words[2], float(words[3]), float(words[4])))
    elif kind == "usage":
        usage[(words[1], int(words[2]), int(words[3]))] = int(words[4])
if die is None or not macros or not cells:
    sys.exit(f"{source} holds no die, macros or cells")


def box(values, dx=0.0, dy=0.0):
    return db.DBox(values[0] + dx, values[1] + dy, values[2] + dx, values[3] + dy)


def add_macros(layout, top, outline, pins, dx=0.0, dy=0.0):
    for name, orient, side, values in macros:
        top.shapes(outline).insert(box(values, dx, dy))
        x0, y0, x1, y1 = values
        edge = {"south": [x0, y0, x1, y0 + 6.0], "north": [x0, y1 - 6.0, x1, y1],
                "west": [x0, y0, x0 + 6.0, y1], "east": [x1 - 6.0, y0, x1, y1]}[side]
        top.shapes(pins).insert(box(edge, dx, dy))


# The legend's texts have no extent, so a hidden box keeps them inside the picture.
def legend(top, swatches, labels, entries, x, y):
    top.shapes(top.layout().layer(99, 0)).insert(db.DBox(x, y - 90.0 * len(entries), x + 650.0, y + 60.0))
    for index, (label, _) in enumerate(entries):
        row = y - index * 90.0
        top.shapes(swatches[index]).insert(db.DBox(x, row, x + 60.0, row + 60.0))
        top.shapes(labels).insert(db.DText(label, x + 90.0, row - 20.0))


def render(layout, top, styles, image, width, height):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("default-text-size", "60")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    for layer_index, (fill, frame, solid) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer_index).layer}/0@{index + 1}"
        properties.fill_color = int(fill[1:], 16) if fill else 0
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = 0 if solid else 1
        properties.width = 1
        properties.text_color = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image, width, height)
    print(f"wrote {image}")


# PLACEMENT BY UNIT
if arguments.units:
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("placement")
    styles = {}
    swatches = []
    number = 1
    for unit, label, colour in UNITS:
        layer = layout.layer(number, 0)
        number += 1
        styles[layer] = (colour, colour, True)
        swatches.append(layer)
        for values in cells.get(unit, []):
            top.shapes(layer).insert(box(values))
    outline = layout.layer(number, 0)
    pins = layout.layer(number + 1, 0)
    frame = layout.layer(number + 2, 0)
    labels = layout.layer(number + 3, 0)
    styles[frame] = (None, "#000000", False)
    styles[outline] = (None, "#000000", False)
    styles[pins] = ("#000000", "#000000", True)
    styles[labels] = (None, "#000000", False)
    top.shapes(frame).insert(box(die))
    top.shapes(frame).insert(box(core))
    add_macros(layout, top, outline, pins)
    legend(top, swatches, labels, [(f"{label} {len(cells.get(unit, []))}", colour) for unit, label, colour in UNITS], die[2] + 80.0, die[3] - 80.0)
    render(layout, top, styles, arguments.units, 1400, 760)

# GLOBAL ROUTE USAGE
# Four panels, Metal2 to Metal5, each gcell coloured by its guides against its derated tracks.
if arguments.congestion:
    if grid_x is None or not layers:
        sys.exit(f"{source} holds no global route guides")
    edges_x = grid_x + [die[2]]
    edges_y = grid_y + [die[3]]
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("congestion")
    styles = {}
    step_layers = []
    for number, (_, _, colour) in enumerate(USAGE_STEPS, start=1):
        layer = layout.layer(number, 0)
        styles[layer] = (colour, colour, True)
        step_layers.append(layer)
    outline = layout.layer(20, 0)
    pins = layout.layer(21, 0)
    frame = layout.layer(22, 0)
    labels = layout.layer(23, 0)
    styles[outline] = (None, "#000000", False)
    styles[pins] = ("#000000", "#000000", True)
    styles[frame] = (None, "#000000", False)
    styles[labels] = (None, "#000000", False)
    panel_width = die[2] - die[0] + 250.0
    panel_height = die[3] - die[1] + 250.0
    summary = []
    for panel, (name, direction, pitch, adjust) in enumerate(layers):
        dx = (panel % 2) * panel_width
        dy = -(panel // 2) * panel_height
        over = 0
        for column in range(len(grid_x)):
            for row in range(len(grid_y)):
                count = usage.get((name, column, row), 0)
                if not count:
                    continue
                span = edges_x[column + 1] - edges_x[column] if direction == "vertical" else edges_y[row + 1] - edges_y[row]
                capacity = math.floor(span / pitch) * (1.0 - adjust)
                ratio = count / capacity if capacity > 0 else float("inf")
                if ratio > 1.0:
                    over += 1
                step = max((index for index, (low, _, _) in enumerate(USAGE_STEPS) if ratio >= low), default=None)
                if step is not None:
                    top.shapes(step_layers[step]).insert(db.DBox(edges_x[column] + dx, edges_y[row] + dy, edges_x[column + 1] + dx, edges_y[row + 1] + dy))
        top.shapes(frame).insert(box(die, dx, dy))
        add_macros(layout, top, outline, pins, dx, dy)
        top.shapes(labels).insert(db.DText(f"{name}, {over} gcells over", die[0] + dx + 20.0, die[3] + dy + 80.0))
        summary.append(f"{name}: {over} gcells over derated capacity")
    legend(top, step_layers, labels, [(label, colour) for _, label, colour in USAGE_STEPS], 2 * panel_width, die[3] - 80.0)
    render(layout, top, styles, arguments.congestion, 1400, 900)
    print("\n".join(summary))
