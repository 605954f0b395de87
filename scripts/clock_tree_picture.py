import re
import sys

import klayout.db as db
import klayout.lay as lay

WIRE_COLOURS = {"Metal1": 0xD9D9D9, "Metal2": 0x9ECAE1, "Metal3": 0xA1D99B, "Metal4": 0xF4A259, "Metal5": 0x8E63B5,
                "TopMetal1": 0x8C510A, "TopMetal2": 0x543005, "flight": 0xE15759}
CELL_COLOURS = {"buffer": 0x08306B, "delay": 0xD01C8B, "gate": 0xE31A1C}
MARKER_PX = {"buffer": 2.0, "delay": 3.0, "gate": 3.0}
SINK_COLOUR = 0x969696
SINK_PX = 0.5
MACRO_COLOUR = 0x737373
WIDTH_PX = 1000
LEGEND_PX = 210
MARGIN_PX = 10
ROW_PX = 16


def read(path):
    die = None
    macros = []
    cells = []
    wires = []
    sinks = []
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "die":
                die = [float(value) for value in words[1:5]]
            elif kind == "macro":
                macros.append([float(value) for value in words[2:6]])
            elif kind == "cell":
                cells.append((words[1], words[2], float(words[3]), float(words[4])))
            elif kind == "wire":
                wires.append((words[1], [float(value) for value in words[2:6]]))
            elif kind == "flight":
                wires.append(("flight", [float(value) for value in words[1:5]]))
            elif kind == "sink":
                sinks.append((float(words[1]), float(words[2])))
    return die, macros, cells, wires, sinks


def legend_order(entry):
    (kind, master), _ = entry
    return list(CELL_COLOURS).index(kind), [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", master)]


def main(listing, picture):
    die, macros, cells, wires, sinks = read(listing)
    if die is None:
        raise SystemExit(f"clock_tree_picture: {listing} has no die line")
    pixel = (die[2] - die[0]) / (WIDTH_PX - LEGEND_PX - 2 * MARGIN_PX)
    scale = 1000
    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("clock_tree")

    def point(x, y):
        return db.Point(int(round(x * scale)), int(round(y * scale)))

    def square(x, y, size):
        return db.Box(point(x - size / 2, y - size / 2), point(x + size / 2, y + size / 2))

    # The view draws layers in the order they are made, the last on top.
    styles = {}

    def layer(name, colour, filled, width=1):
        styles[name] = (layout.layer(len(styles) + 1, 0), colour, filled, width)
        return styles[name][0]

    # WIRES
    lengths = {}
    for name, (x0, y0, x1, y1) in wires:
        lengths[name] = lengths.get(name, 0.0) + abs(x1 - x0) + abs(y1 - y0)
    wire_layers = [name for name in WIRE_COLOURS if name in lengths]
    for name in wire_layers:
        layer(name, WIRE_COLOURS[name], False)
    for name, (x0, y0, x1, y1) in wires:
        top.shapes(styles[name][0]).insert(db.Edge(point(x0, y0), point(x1, y1)))

    # SINKS, SRAMS AND OUTLINE
    sink_layer = layer("sinks", SINK_COLOUR, True)
    for x, y in sinks:
        top.shapes(sink_layer).insert(square(x, y, SINK_PX * pixel))
    macro_layer = layer("srams", MACRO_COLOUR, False)
    for box in macros:
        top.shapes(macro_layer).insert(db.Box(point(box[0], box[1]), point(box[2], box[3])))
    outline_layer = layer("outline", 0x000000, False, 2)
    top.shapes(outline_layer).insert(db.Box(point(die[0], die[1]), point(die[2], die[3])))

    # CLOCK CELLS
    counts = {}
    for kind, colour in CELL_COLOURS.items():
        layer(kind, colour, True)
    for kind, master, x, y in cells:
        top.shapes(styles[kind][0]).insert(square(x, y, MARKER_PX[kind] * pixel))
        counts[(kind, master)] = counts.get((kind, master), 0) + 1

    # LEGEND
    # The text layer is white and the labels take their colour from the view's
    # text-color, which hides the dot the view draws at each label's origin.
    text_layer = layer("text", 0xFFFFFF, True)
    rows = [(kind, f"{master} {count}") for (kind, master), count in sorted(counts.items(), key=legend_order)]
    rows.append(("sinks", f"flop clock pins {len(sinks)}"))
    rows.append(("srams", f"SRAMs {len(macros)}"))
    rows += [(name, f"{name} {lengths[name] / 1000:.1f} mm") for name in wire_layers]
    left = die[2] + 2 * MARGIN_PX * pixel
    for row, (name, label) in enumerate(rows):
        y = die[3] - (row + 0.5) * ROW_PX * pixel
        if name in wire_layers:
            top.shapes(styles[name][0]).insert(db.Edge(point(left, y), point(left + 10 * pixel, y)))
        else:
            size = {"sinks": 2, "srams": 7}.get(name, 2 * MARKER_PX.get(name, 0))
            top.shapes(styles[name][0]).insert(square(left + 5 * pixel, y, size * pixel))
        text = db.Text(label, db.Trans(point(left + 16 * pixel, y)))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)

    # PICTURE
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, colour, filled, width in styles.values():
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(number).layer}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if filled else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    height = int(round((die[3] - die[1]) / pixel)) + 2 * MARGIN_PX
    view.zoom_box(db.DBox(die[0] - MARGIN_PX * pixel, die[1] - MARGIN_PX * pixel,
                          die[0] + (WIDTH_PX - MARGIN_PX) * pixel, die[3] + MARGIN_PX * pixel))
    view.save_image(picture, WIDTH_PX, height)
    print(f"clock_tree_picture: {len(cells)} clock cells, {len(sinks)} flop clock pins, "
          f"{sum(lengths.values()) / 1000:.1f} mm of clock wire")


if __name__ == "__main__":
    main(*sys.argv[1:3])
