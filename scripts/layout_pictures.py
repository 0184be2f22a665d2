# Placed layout by unit and cell density, drawn with KLayout from the outlines of layout_pictures.tcl
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 1000
BIN_X = 26.40
BIN_Y = 26.46

# unit groups and their colours
GROUPS = [
    ("lanes", ["u_lane"], 0xd62728),
    ("register file", ["u_pilot_rf"], 0xff7f0e),
    ("metric", ["u_metric"], 0xe6c200),
    ("bank scheduler", ["u_bank_sched"], 0x2ca02c),
    ("phasor generator", ["u_phasor_gen"], 0x98df8a),
    ("canceller", ["u_cancel"], 0x1f4fd6),
    ("sequence generator", ["u_seq_gen"], 0x9467bd),
    ("extraction", ["u_pilot_extract"], 0x17becf),
    ("input", ["u_re_in"], 0x1a7a6e),
    ("output", ["u_re_out"], 0xe377c2),
    ("control and ring", ["u_ctrl", "u_ring", "u_grid_ctrl", "u_pic_reset_sync", "u_ring_reset_sync"], 0x8c564b),
    ("SRAM wrappers", ["u_acc_bank", "u_grid"], 0x555555),
    ("top level and flow", ["top"], 0xb0b0b0),
]
DENSITY_COLOURS = [0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xe0f3f8, 0xfee090, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026]


def read_outlines(path):
    die = core = None
    cells = []
    macros = []
    with open(path) as handle:
        for line in handle:
            kind, name, *rest = line.split()
            if kind == "die":
                die = [float(name)] + [float(value) for value in rest]
            elif kind == "core":
                core = [float(name)] + [float(value) for value in rest]
            elif kind == "macro":
                macros.append((name, [float(value) for value in rest]))
            else:
                cells.append((name, [float(value) for value in rest]))
    return die, core, cells, macros


def box(layout, coordinates):
    x1, y1, x2, y2 = coordinates
    return db.DBox(x1, y1, x2, y2).to_itype(layout.dbu)


def draw(path, die, macros, core, shapes, styles, title):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pic")
    for index, boxes in enumerate(shapes):
        layer = layout.layer(index + 1, 0)
        for coordinates in boxes:
            top.shapes(layer).insert(box(layout, coordinates))
    outline = layout.layer(100, 0)
    for name, coordinates in macros:
        top.shapes(outline).insert(box(layout, coordinates))
    frame = layout.layer(101, 0)
    top.shapes(frame).insert(box(layout, die))
    top.shapes(frame).insert(box(layout, core))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (fill, frame_colour) in enumerate(styles):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0"
        node.fill_color = fill
        node.frame_color = frame_colour
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    for source, colour, width in (("100/0", 0x000000, 2), ("101/0", 0x404040, 1)):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 1
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    target = db.DBox(die[0], die[1], die[2], die[3])
    height = round(WIDTH * target.height() / target.width())
    view.save_image_with_options(path, WIDTH, height, 0, 1, 0, target, False)
    print(f"{title}: {path} ({WIDTH} x {height})")


def main():
    outline_file, unit_picture, density_picture = sys.argv[1:4]
    die, core, cells, macros = read_outlines(outline_file)

    # cells by unit
    group_of = {}
    for index, (label, units, colour) in enumerate(GROUPS):
        for unit in units:
            group_of[unit] = index
    shapes = [[] for _ in GROUPS]
    for unit, coordinates in cells:
        shapes[group_of.get(unit, len(GROUPS) - 1)].append(coordinates)
    styles = [(colour, colour) for label, units, colour in GROUPS]
    draw(unit_picture, die, macros, core, shapes, styles, "cells by unit")
    for (label, units, colour), boxes in zip(GROUPS, shapes):
        print(f"  #{colour:06x} {label}: {len(boxes)} cells")

    # cell area per bin
    columns = int((core[2] - core[0]) / BIN_X) + 1
    rows = int((core[3] - core[1]) / BIN_Y) + 1
    area = [[0.0] * columns for _ in range(rows)]
    for unit, (x1, y1, x2, y2) in cells:
        column = int(((x1 + x2) / 2 - core[0]) / BIN_X)
        row = int(((y1 + y2) / 2 - core[1]) / BIN_Y)
        area[row][column] += (x2 - x1) * (y2 - y1)
    shapes = [[] for _ in DENSITY_COLOURS]
    peak = 0.0
    for row in range(rows):
        for column in range(columns):
            density = area[row][column] / (BIN_X * BIN_Y)
            peak = max(peak, density)
            if density <= 0.0:
                continue
            level = min(len(DENSITY_COLOURS) - 1, int(density * len(DENSITY_COLOURS)))
            x = core[0] + column * BIN_X
            y = core[1] + row * BIN_Y
            shapes[level].append((x, y, min(x + BIN_X, core[2]), min(y + BIN_Y, core[3])))
    styles = [(colour, colour) for colour in DENSITY_COLOURS]
    draw(density_picture, die, macros, core, shapes, styles, "cell density")
    print(f"  bins of {BIN_X:.2f} by {BIN_Y:.2f} um (55 sites by 7 rows), colour steps of 10% from blue (0-10%) to dark red (90% and over), peak {100 * peak:.0f}%")


main()
