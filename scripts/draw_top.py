"""Placement and congestion pictures of the top from the trial route's dumps."""
import csv
import sys

import klayout.db as db
import klayout.lay as lay

DBU = 0.001
WIDTH_PX = 1400

# Colour steps of routing use, in percent of capacity
CONGESTION_STEPS = [
    (0, 0xf2f2f2),
    (40, 0xc6e3b5),
    (60, 0x8cc96a),
    (80, 0xf5d742),
    (90, 0xf29d38),
    (100, 0xe0452b),
    (120, 0x8b0000),
]

# Grey steps of placement density, in percent
DENSITY_STEPS = [(0, 0xffffff), (10, 0xe4e4e4), (25, 0xc4c4c4), (40, 0x9c9c9c), (60, 0x6e6e6e), (80, 0x404040)]

MACRO_COLOURS = {"msd_tile": 0x3a7bd5, "fakeram_256x128": 0x7a4fb5}


def read_rows(path):
    with open(path) as handle:
        return [row for row in csv.reader(handle) if row and row[0][0] != "x"]


def box(x0, y0, x1, y1):
    return db.Box(round(float(x0) / DBU), round(float(y0) / DBU), round(float(x1) / DBU), round(float(y1) / DBU))


def step_of(value, steps):
    chosen = 0
    for index, (start, _) in enumerate(steps):
        if value >= start:
            chosen = index
    return chosen


def draw(folder, heatmap, steps, picture, outline_only):
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("msd_top")
    styles = []

    heat_layers = [layout.layer(10 + index, 0) for index in range(len(steps))]
    for row in read_rows(f"{folder}/{heatmap}"):
        value = float(row[4])
        top.shapes(heat_layers[step_of(value, steps)]).insert(box(*row[:4]))
    for index, (_, colour) in enumerate(steps):
        styles.append((heat_layers[index], colour, colour, 0))

    macro_layers = {}
    for name, master, *corners in read_rows(f"{folder}/outline.csv"):
        if master == "die":
            die_layer = layout.layer(1, 0)
            top.shapes(die_layer).insert(box(*corners))
            styles.append((die_layer, 0x000000, 0x000000, 1))
            continue
        if master not in macro_layers:
            macro_layers[master] = layout.layer(20 + len(macro_layers), 0)
            colour = MACRO_COLOURS.get(master, 0x444444)
            styles.append((macro_layers[master], colour, colour, 1 if outline_only else 0))
        top.shapes(macro_layers[master]).insert(box(*corners))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for layer, fill, frame, hollow in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 1 if hollow else 0
        node.width = 2 if hollow else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    bounds = top.dbbox()
    height_px = round(WIDTH_PX * bounds.height() / bounds.width()) + 20
    view.save_image(picture, WIDTH_PX, height_px)


folder, place_picture = sys.argv[1:3]
draw(folder, "placement.csv", DENSITY_STEPS, place_picture, False)
if len(sys.argv) > 3:
    draw(folder, "routing.csv", CONGESTION_STEPS, sys.argv[3], True)
