#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
GDS_PIN = 2
GDS_LABEL = 25
EDGE_LAYERS = {"west": "Metal3", "east": "Metal3", "north": "Metal4", "south": "Metal4"}

# Pin sides by name (doc/integration.rst, Outline and pins); the rest are south.
SIDES = [(r"^spec_", "west"), (r"^cap_", "north"), (r"^res_", "east")]
CLOCK_PIN = "clk"
CLOCK_OFFSET = 20.0  # um from the centre of the south edge

ANTENNA_MODEL = "OXIDE1"
ANTENNA_TOLERANCE = 0.001  # um2


class CheckError(Exception):
    pass


failures = 0


def report(good, message):
    global failures
    print(f"{'PASS' if good else 'FAIL'} {message}")
    if not good:
        failures += 1


def rounded(box):
    return tuple(round(value, 3) for value in box)


def shown(shapes):
    return ", ".join(f"{layer} {' '.join(f'{value:g}' for value in box)}" for layer, box in shapes) or "none"


# LEF
# Gate area counts under the OXIDE1 model only, the model of every pin in
# the kit's LEFs. A figure without LAYER is kept under the layer None.
FIGURES = {"ANTENNAGATEAREA": "gate", "ANTENNADIFFAREA": "diff",
           "ANTENNAPARTIALMETALAREA": "metal", "ANTENNAPARTIALCUTAREA": "cut"}


def read_antenna(words, pin, path, number):
    keyword = words[0]
    if keyword == "ANTENNAMODEL":
        pin["model"] = words[1]
        return
    if keyword not in FIGURES:
        raise CheckError(f"{path}:{number}: {keyword} is not read by this check")
    if keyword == "ANTENNAGATEAREA" and pin["model"] != ANTENNA_MODEL:
        raise CheckError(f"{path}:{number}: gate area under ANTENNAMODEL {pin['model']} is not read by this check")
    layer = None
    if len(words) == 5 and words[2] == "LAYER" and words[4] == ";":
        layer = words[3]
    elif len(words) != 3 or words[2] != ";":
        raise CheckError(f"{path}:{number}: cannot read '{' '.join(words)}'")
    figures = pin[FIGURES[keyword]]
    if layer in figures:
        raise CheckError(f"{path}:{number}: a second {keyword} on {layer}")
    figures[layer] = float(words[1])


def new_pin():
    return {"direction": None, "use": "SIGNAL", "shapes": [], "model": ANTENNA_MODEL,
            "gate": {}, "diff": {}, "metal": {}, "cut": {}}


def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    section = None
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise CheckError(f"{path}:{number}: a second MACRO {words[1]}")
            macro = words[1]
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and macro is not None:
            pin = new_pin()
            pins[words[1]] = pin
            section = "pin"
        elif keyword.startswith("ANTENNA") and section == "pin":
            read_antenna(words, pin, path, number)
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif keyword == "RECT" and section in ("pin", "obs"):
            values = [float(word) for word in words[1:] if word not in ("MASK", ";")][-4:]
            if len(values) != 4 or layer is None:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            box = rounded(values)
            if section == "pin":
                pin["shapes"].append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
        elif keyword in ("POLYGON", "VIA"):
            raise CheckError(f"{path}:{number}: {keyword} in an abstract is not read by this check")
        elif keyword == "END" and len(words) > 1 and section == "pin" and words[1] in pins:
            section = None
        elif keyword == "END" and len(words) == 1 and section == "obs":
            section = None
    if macro is None or size is None:
        raise CheckError(f"{path}: no MACRO with a SIZE")
    return macro, size, pins, obstructions


# The kit's cell and SRAM LEFs: antenna figures of every macro pin.
def read_cell_lef(path, cells):
    macro = None
    pin = None
    inside = None
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = cells.setdefault(words[1], {})
        elif macro is None:
            continue
        elif keyword == "PIN":
            pin = new_pin()
            macro[words[1]] = pin
        elif keyword in ("PORT", "OBS"):
            inside = keyword
        elif keyword == "END" and len(words) == 1:
            inside = None
        elif keyword == "END" and pin is not None and len(words) == 2 and macro.get(words[1]) is pin:
            pin = None
        elif keyword.startswith("ANTENNA") and pin is not None and inside is None:
            # Partial metal and cut areas and maximum ratios describe the
            # cell's own wiring, not what a port's net reaches.
            if keyword in ("ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                read_antenna(words, pin, path, number)
    if not cells:
        raise CheckError(f"{path}: no MACRO")


# The technology LEF: each layer's type and default width, and the shapes
# of every fixed via, in um. Other blocks are passed over to their END.
LEF_BLOCKS = ("VIARULE", "NONDEFAULTRULE", "SITE", "MACRO", "SPACING", "UNITS", "PROPERTYDEFINITIONS", "ARRAY")


def read_tech_lef(path):
    layers = {}
    vias = {}
    unread = {}
    block = None
    layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0].upper()
        if block is None:
            if keyword in ("LAYER", "VIA"):
                block = (keyword, words[1])
                layer = None
                if keyword == "LAYER":
                    layers[words[1]] = {"type": None, "width": None}
                else:
                    vias[words[1]] = []
            elif keyword in LEF_BLOCKS:
                block = (keyword, words[1] if keyword in ("VIARULE", "NONDEFAULTRULE", "SITE", "MACRO") else keyword)
            continue
        kind, name = block
        if keyword == "END" and len(words) >= 2 and words[1] == name:
            block = None
        elif kind == "LAYER" and keyword == "TYPE":
            layers[name]["type"] = words[1]
        elif kind == "LAYER" and keyword == "WIDTH" and len(words) == 3 and layers[name]["width"] is None:
            layers[name]["width"] = float(words[1])
        elif kind == "VIA" and keyword == "LAYER":
            layer = words[1]
        elif kind == "VIA" and keyword == "RECT":
            values = [float(word) for word in words[1:] if word not in ("MASK", ";")][-4:]
            if layer is None or len(values) != 4:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            vias[name].append((layer, values))
        elif kind == "VIA" and keyword in ("POLYGON", "VIARULE"):
            unread[name] = f"{keyword} in the technology LEF's via {name} is not read by this check"
    routing = [name for name, layer in layers.items() if layer["type"] == "ROUTING"]
    if not routing or any(layers[name]["width"] is None for name in routing) or not vias:
        raise CheckError(f"{path}: no routing layers with a WIDTH, or no VIA")
    return layers, vias, unread


# DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    units = None
    die = None
    pins = {}
    text = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise CheckError(f"{path}: DIEAREA is not a rectangle")
                die = numbers
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                text.append(line)
    if units is None or die is None or not inside:
        raise CheckError(f"{path}: UNITS, DIEAREA or PINS missing")
    for entry in " ".join(text).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: cannot read pin '{entry.strip()[:60]}'")
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = []
        position = 2
        while position < len(words):
            word = words[position]
            if word == "DIRECTION":
                pin["direction"] = words[position + 1]
            elif word == "USE":
                pin["use"] = words[position + 1]
            elif word == "PORT":
                ports.append({"layers": [], "place": None})
            elif word == "LAYER":
                if not ports:
                    ports.append({"layers": [], "place": None})
                coordinates = words[position + 2:position + 10]
                if coordinates[0] != "(" or coordinates[3] != ")":
                    raise CheckError(f"{path}: pin {name}: cannot read its LAYER")
                ports[-1]["layers"].append((words[position + 1],
                                            [int(coordinates[k]) for k in (1, 2, 5, 6)]))
                position += 9
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                if not ports:
                    ports.append({"layers": [], "place": None})
                ports[-1]["place"] = (int(words[position + 2]), int(words[position + 3]), words[position + 5])
                position += 6
                continue
            position += 1
        for port in ports:
            if port["place"] is None:
                raise CheckError(f"{path}: pin {name} is not placed")
            x, y, orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, (x1, y1, x2, y2) in port["layers"]:
                (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                box = (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)
                pin["shapes"].append((layer, rounded(value / units for value in box)))
        pins[name] = pin
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    return size, (die[0] / units, die[1] / units), pins


# The instance pins and the routed wire of each port's net, from COMPONENTS
# and NETS, with the DEF's own vias and non-default rules.
DEF_SECTIONS = ("COMPONENTS", "VIAS", "NONDEFAULTRULES", "NETS")


def read_nets(path):
    found = {"units": None, "components": {}, "port_pins": {}, "port_wires": {}, "vias": {}, "rules": {}}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if section is None:
                if words[0] in DEF_SECTIONS:
                    section = words[0]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    found["units"] = int(words[3])
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                statement = []
                continue
            if ";" not in words:
                statement += words
                continue
            for word in words:
                if word != ";":
                    statement.append(word)
                elif statement:
                    if statement[0] != "-" or len(statement) < 2:
                        raise CheckError(f"{path}: {section}: cannot read '{' '.join(statement)[:60]}'")
                    DEF_READERS[section](statement, found, path)
                    statement = []
    if found["units"] is None or not found["components"] or not found["port_pins"]:
        raise CheckError(f"{path}: no UNITS, no COMPONENTS or no NETS with a pin")
    return found


def read_component(words, found, path):
    found["components"][words[1]] = words[2]


def read_net(words, found, path):
    name = words[1]
    ports = []
    pins = []
    position = 2
    while position < len(words) and words[position] != "+":
        if words[position] != "(" or position + 3 >= len(words) or words[position + 3] != ")":
            raise CheckError(f"{path}: net {name}: cannot read '{' '.join(words[position:position + 6])}'")
        owner, terminal = words[position + 1:position + 3]
        if owner == "PIN":
            ports.append(terminal)
        else:
            pins.append((owner, terminal))
        position += 4
    for port in ports:
        found["port_pins"][port] = pins
        found["port_wires"][port] = (name, words[position:])


# A via of the VIAS section: area by layer in database units squared, and
# its bottom and top metal. A generated via is an array of cuts with an
# enclosure on each metal.
def read_via(words, found, path):
    name = words[1]
    fields = attributes(words[2:])
    if "VIARULE" in fields:
        missing = sorted({"CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"} - set(fields))
        if missing or "PATTERN" in fields:
            found["vias"][name] = (f"the DEF's via {name} has a cut PATTERN" if not missing else
                                   f"the DEF's via {name} has no {' '.join(missing)}") + ", which this check cannot read"
            return
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"][0])
        bottom, cut, top = fields["LAYERS"][0]
        space_x, space_y = (int(value) for value in fields["CUTSPACING"][0])
        enclosure = [int(value) for value in fields["ENCLOSURE"][0]]
        rows, columns = (int(value) for value in fields.get("ROWCOL", [("1", "1")])[0])
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        found["vias"][name] = {"metals": (bottom, top), "areas": {
            bottom: (width + 2 * enclosure[0]) * (height + 2 * enclosure[1]),
            cut: rows * columns * cut_x * cut_y,
            top: (width + 2 * enclosure[2]) * (height + 2 * enclosure[3])}}
    elif set(fields) == {"RECT"}:
        areas = {}
        for values in fields["RECT"]:
            if len(values) != 9 or values[1] != "(" or values[4:6] != [")", "("] or values[8] != ")":
                raise CheckError(f"{path}: via {name}: cannot read RECT {' '.join(values)}")
            x1, y1, x2, y2 = (int(value) for value in values[2:4] + values[6:8])
            areas[values[0]] = areas.get(values[0], 0) + abs(x2 - x1) * abs(y2 - y1)
        found["vias"][name] = {"metals": None, "areas": areas}
    else:
        found["vias"][name] = f"the DEF's via {name} ({' '.join(sorted(fields))}) is not read by this check"


def read_rule(words, found, path):
    widths = {}
    for values in attributes(words[2:]).get("LAYER", []):
        if "WIREEXT" in values:
            widths[values[0]] = f"WIREEXT on {values[0]} in rule {words[1]} is not read by this check"
        elif values[1:2] == ["WIDTH"]:
            widths[values[0]] = int(values[2])
    found["rules"][words[1]] = widths


DEF_READERS = {"COMPONENTS": read_component, "NETS": read_net, "VIAS": read_via, "NONDEFAULTRULES": read_rule}


def attributes(words):
    fields = {}
    values = None
    for word in words:
        if word == "+":
            values = None
        elif values is None:
            values = []
            fields.setdefault(word, []).append(values)
        else:
            values.append(word)
    return fields


# WIRE AREAS
# The metal and cut areas of a port's routed net, summed over its drawn
# shapes as flow/abstract_antenna.py takes them: each segment's width by its
# length with an extension of half the width at each end unless the point
# gives its own, the via shapes on every layer, and the patches (RECT).
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SHAPELESS = ("USE", "SOURCE", "WEIGHT", "PROPERTY", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP")


class WireError(Exception):
    pass


class Technology:
    def __init__(self, layers, lef_vias, unread, nets):
        self.layers = layers
        self.order = list(layers)
        self.units = nets["units"]
        self.rules = nets["rules"]
        self.vias = dict(unread)
        for name, shapes in lef_vias.items():
            if name in unread:
                continue
            areas = {}
            for layer, values in shapes:
                x1, y1, x2, y2 = (round(value * self.units) for value in values)
                areas[layer] = areas.get(layer, 0) + abs(x2 - x1) * abs(y2 - y1)
            self.vias[name] = {"metals": None, "areas": areas}
        self.vias.update(nets["vias"])

    def kind(self, layer):
        if layer not in self.layers:
            raise WireError(f"layer {layer} is not in the technology LEF")
        return self.layers[layer]["type"]

    def width(self, layer, rule):
        if self.kind(layer) != "ROUTING":
            raise WireError(f"a wire on {layer}, a {self.kind(layer)} layer")
        if rule is None:
            return round(self.layers[layer]["width"] * self.units)
        if rule not in self.rules:
            raise WireError(f"rule {rule} is not in the DEF's NONDEFAULTRULES")
        width = self.rules[rule].get(layer)
        if width is None:
            raise WireError(f"rule {rule} gives no width on {layer}")
        if isinstance(width, str):
            raise WireError(width)
        return width

    def via(self, name):
        via = self.vias.get(name)
        if via is None:
            raise WireError(f"via {name} is in neither the technology LEF nor the DEF's VIAS")
        if isinstance(via, str):
            raise WireError(via)
        metals = via["metals"] or sorted((layer for layer in via["areas"] if self.kind(layer) == "ROUTING"),
                                         key=self.order.index)
        if len(metals) != 2:
            raise WireError(f"via {name} has metal on {' '.join(metals) or 'no layer'}")
        return via["areas"], metals


def wire_areas(net, words, technology):
    fields = attributes(words)
    unknown = sorted(set(fields) - set(WIRING) - set(SHAPELESS) - {"NONDEFAULTRULE"})
    if unknown:
        raise WireError(f"net {net}: + {' '.join(unknown)} is not read by this check")
    net_rule = fields["NONDEFAULTRULE"][0][0] if "NONDEFAULTRULE" in fields else None
    areas = {}
    paths = [path for key in WIRING for wiring in fields.get(key, []) for path in split_paths(wiring)]
    if not paths:
        raise WireError(f"net {net} has no routed wire in the DEF")
    for path in paths:
        wire_path(path, net_rule, technology, areas)
    scale = technology.units ** 2
    metal = {layer: area / scale for layer, area in areas.items() if technology.kind(layer) == "ROUTING"}
    cut = {layer: area / scale for layer, area in areas.items() if technology.kind(layer) == "CUT"}
    others = sorted(set(areas) - set(metal) - set(cut))
    if others:
        raise WireError(f"net {net}: shapes on {' '.join(others)}, neither routing nor cut layers")
    return metal, cut


def split_paths(words):
    paths = [[]]
    for word in words:
        if word == "NEW":
            paths.append([])
        else:
            paths[-1].append(word)
    return [path for path in paths if path]


def wire_path(words, net_rule, technology, areas):
    layer = words[0]
    rule = net_rule
    position = 1
    if words[position:position + 1] == ["TAPER"]:
        rule = None
        position += 1
    elif words[position:position + 1] == ["TAPERRULE"]:
        rule = words[position + 1]
        position += 2
    point = None
    while position < len(words):
        word = words[position]
        if word == "(":
            end = words.index(")", position)
            values = words[position + 1:end]
            if len(values) not in (2, 3) or ("*" in values[:2] and point is None):
                raise WireError(f"cannot read the point ( {' '.join(values)} ) on {layer}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            here = (x, y, int(values[2]) if len(values) == 3 else None)
            if point is not None:
                width = technology.width(layer, rule)
                areas[layer] = areas.get(layer, 0) + segment_area(point, here, width, layer)
            point = here
            position = end + 1
        elif word == "RECT":
            values = words[position + 1:position + 7]
            if len(values) != 6 or values[0] != "(" or values[5] != ")":
                raise WireError(f"cannot read RECT {' '.join(values)} on {layer}")
            x1, y1, x2, y2 = (int(value) for value in values[1:5])
            if technology.kind(layer) != "ROUTING":
                raise WireError(f"a patch on {layer}, a {technology.kind(layer)} layer")
            areas[layer] = areas.get(layer, 0) + abs(x2 - x1) * abs(y2 - y1)
            position += 7
        elif word == "MASK":
            position += 2
        elif word in ("VIRTUAL", "STYLE"):
            raise WireError(f"{word} on {layer} is not read by this check")
        else:
            via_areas, metals = technology.via(word)
            if layer not in metals or point is None:
                raise WireError(f"via {word} ({' to '.join(metals)}) placed on {layer}" if point is not None
                                else f"via {word} on {layer} has no point")
            for via_layer, area in via_areas.items():
                areas[via_layer] = areas.get(via_layer, 0) + area
            layer = metals[1] if layer == metals[0] else metals[0]
            position += 2 if words[position + 1:position + 2] and words[position + 1] in ORIENTS else 1


def segment_area(start, end, width, layer):
    if start[0] != end[0] and start[1] != end[1]:
        raise WireError(f"a diagonal segment on {layer} from {start[0]} {start[1]} to {end[0]} {end[1]}")
    length = abs(end[0] - start[0]) + abs(end[1] - start[1])
    extension = sum(width / 2 if point[2] is None else point[2] for point in (start, end))
    return (length + extension) * width


# GDS
def read_gds(path, macro):
    layout = kdb.Layout()
    layout.read(str(path))
    cell = layout.cell(macro)
    if cell is None:
        raise CheckError(f"{path}: no cell {macro}")
    top = [top.name for top in layout.top_cells()]
    box = cell.bbox().to_dtype(layout.dbu)
    shapes = {}
    labels = {}
    used = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        iterator = cell.begin_shapes_rec(index)
        if not iterator.at_end():
            used.add((info.layer, info.datatype))
        for shape in cell.shapes(index).each():
            if info.datatype == GDS_PIN and (shape.is_box() or shape.is_polygon()):
                shapes.setdefault(info.layer, []).append(rounded(
                    (shape.dbox.left, shape.dbox.bottom, shape.dbox.right, shape.dbox.top)))
            elif info.datatype == GDS_LABEL and shape.is_text():
                point = shape.dtext.trans.disp
                labels.setdefault(shape.text_string, []).append((info.layer, point.x, point.y))
    return top, rounded((box.left, box.bottom, box.right, box.top)), shapes, labels, used


# CHECKS
def side_of(box, width, height):
    x1, y1, x2, y2 = box
    touches = [name for name, hit in (("west", x1 <= 0.0), ("east", x2 >= width),
                                      ("south", y1 <= 0.0), ("north", y2 >= height)) if hit]
    return touches[0] if len(touches) == 1 else None


def wanted_side(name):
    for pattern, side in SIDES:
        if re.search(pattern, name):
            return side
    return "south"


def inside(point, box):
    x, y = point
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# Figures of one kind, layer by layer, against those wanted.
def differences(keyword, ours, theirs):
    faults = []
    for layer in sorted(set(ours) | set(theirs), key=str):
        mine = ours.get(layer)
        wanted = theirs.get(layer)
        if mine is None or wanted is None or abs(mine - wanted) > ANTENNA_TOLERANCE:
            where = f"on {layer}" if layer else "without LAYER"
            faults.append(f"{keyword} {where} {'none' if mine is None else f'{mine:g}'} in the "
                          f"abstract, {'none' if wanted is None else f'{wanted:g}'} from the DEF")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Abstract against the DEF and the GDS")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="the kit's LEFs of every cell and SRAM in the DEF")
    args = parser.parse_args()

    try:
        for path in (args.lef, args.def_file, args.gds, args.tech_lef, *args.cell_lef):
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
        macro, size, lef_pins, obstructions = read_lef(args.lef)
        def_size, def_origin, def_pins = read_def(args.def_file)
        top, gds_box, gds_shapes, gds_labels, gds_used = read_gds(args.gds, macro)
        cells = {}
        for path in args.cell_lef:
            read_cell_lef(path, cells)
        nets = read_nets(args.def_file)
        components, port_pins = nets["components"], nets["port_pins"]
        technology = Technology(*read_tech_lef(args.tech_lef), nets)
    except (CheckError, OSError, ValueError, IndexError, KeyError, RuntimeError) as error:
        print(f"ABSTRACT FAIL: {error}")
        return 1
    width, height = size

    # OUTLINE
    report(top == [macro], f"GDS top cell {', '.join(top)} (the abstract's macro {macro})")
    report(def_size == size and def_origin == (0.0, 0.0),
           f"outline {width} x {height} um in the abstract, {def_size[0]} x {def_size[1]} um at "
           f"{def_origin[0]}, {def_origin[1]} in the DEF")
    report(gds_box == (0.0, 0.0, width, height),
           f"GDS extent {gds_box[0]}, {gds_box[1]} to {gds_box[2]}, {gds_box[3]} um (the outline {width} x {height})")

    # PIN LIST
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    report(not missing and not extra, f"pins: {len(lef_pins)} in the abstract, {len(def_pins)} in the DEF"
           + (f", not in the abstract: {' '.join(missing[:5])}" if missing else "")
           + (f", not in the DEF: {' '.join(extra[:5])}" if extra else ""))

    # SIGNAL PINS
    signals = sorted(name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND"))
    by_side = {}
    wrong = []
    for name in signals:
        pin = lef_pins[name]
        faults = []
        if len(pin["shapes"]) != 1:
            faults.append(f"{len(pin['shapes'])} shapes in the abstract")
        else:
            layer, box = pin["shapes"][0]
            side = side_of(box, width, height)
            by_side.setdefault((side, layer), []).append(name)
            if side is None:
                faults.append(f"{shown([(layer, box)])} is on no single edge")
            else:
                if side != wanted_side(name):
                    faults.append(f"on the {side} edge, wanted {wanted_side(name)}")
                if layer != EDGE_LAYERS[side]:
                    faults.append(f"on {layer}, the {side} edge takes {EDGE_LAYERS[side]}")
            if name in def_pins:
                theirs = def_pins[name]
                if theirs["shapes"] != pin["shapes"]:
                    faults.append(f"DEF has {shown(theirs['shapes'])}, the abstract {shown(pin['shapes'])}")
                if theirs["direction"] != pin["direction"]:
                    faults.append(f"direction {pin['direction']} in the abstract, {theirs['direction']} in the DEF")
            number = GDS_LAYERS.get(layer)
            found = [label for label in gds_labels.get(name, []) if label[0] == number]
            if len(found) != 1 or not inside(found[0][1:], box):
                faults.append(f"GDS label on {number}/{GDS_LABEL}: "
                              + (f"{len(found)} found" if len(found) != 1 else f"at {found[0][1]}, {found[0][2]}, outside the pin"))
            if box not in gds_shapes.get(number, []):
                faults.append(f"no GDS pin shape {number}/{GDS_PIN} at {shown([(layer, box)])}")
            if name == CLOCK_PIN:
                offset = abs((box[0] + box[2]) / 2 - width / 2)
                if side != "south" or offset > CLOCK_OFFSET:
                    faults.append(f"{offset:.2f} um from the centre of the south edge (at most {CLOCK_OFFSET})")
        if faults:
            wrong.append(name)
            report(False, f"pin {name}: " + "; ".join(faults))
    summary = ", ".join(f"{len(names)} {side or 'off the edges'} on {layer}"
                        for (side, layer), names in sorted(by_side.items(), key=str))
    report(not wrong, f"signal pins: {len(signals)} ({summary}), {len(wrong)} wrong")

    # ANTENNA FIGURES
    # Each signal pin must carry the sum of the cell LEF figures of every
    # instance pin on its net in the DEF, layer by layer.
    totals = {"gate": [], "diff": []}
    wrong = []
    for name in signals:
        pin = lef_pins[name]
        wanted = {"gate": {}, "diff": {}}
        reached = []
        faults = []
        for instance, terminal in port_pins.get(name, []):
            master = components.get(instance)
            figures = cells.get(master, {}).get(terminal)
            if figures is None:
                faults.append(f"{instance} {terminal} ({master or 'not in COMPONENTS'}) has no pin in the cell LEFs")
                continue
            if not figures["gate"] and not figures["diff"]:
                faults.append(f"{master} {terminal} has no antenna figure in the cell LEFs")
            for kind in wanted:
                for layer, value in figures[kind].items():
                    wanted[kind][layer] = wanted[kind].get(layer, 0.0) + value
            reached.append(f"{instance}/{terminal} {master}")
        if not reached:
            faults.append("its net reaches no instance pin in the DEF")
        if not pin["gate"] and not pin["diff"]:
            faults.append("no antenna figure in the abstract")
        else:
            for kind, keyword in (("gate", "ANTENNAGATEAREA"), ("diff", "ANTENNADIFFAREA")):
                faults += differences(keyword, pin[kind], wanted[kind])
        for kind in totals:
            if pin[kind]:
                totals[kind].append((sum(pin[kind].values()), name))
        if faults:
            wrong.append(name)
            report(False, f"antenna {name}: " + "; ".join(faults) + f" (net reaches {', '.join(reached) or 'nothing'})")
    ranges = []
    for label, values in (("gate area", totals["gate"]), ("diffusion area", totals["diff"])):
        if values:
            (low, low_pin), (high, high_pin) = min(values), max(values)
            ranges.append(f"{label} {low:g} ({low_pin}) to {high:g} um2 ({high_pin}) on {len(values)} pins")
    report(not wrong, f"antenna figures: {len(signals)} signal pins against their nets in the DEF within "
           f"{ANTENNA_TOLERANCE} um2, {len(wrong)} wrong; {', '.join(ranges) or 'no figures'}")

    # PARTIAL AREAS
    # Each signal pin must carry the metal and cut areas of its net's routed
    # wire in the DEF, layer by layer.
    totals = {"metal": [], "cut": []}
    wrong = []
    for name in signals:
        pin = lef_pins[name]
        faults = []
        wanted = None
        if name not in nets["port_wires"]:
            faults.append("no net of the DEF reaches the pin")
        else:
            net, words = nets["port_wires"][name]
            try:
                wanted = dict(zip(("metal", "cut"), wire_areas(net, words, technology)))
            except WireError as error:
                faults.append(str(error))
            except (ValueError, IndexError) as error:
                faults.append(f"cannot read the wire of net {net} in the DEF ({error})")
        if not pin["metal"] and not pin["cut"]:
            faults.append("no partial metal or cut area in the abstract")
        elif wanted is not None:
            for kind, keyword in (("metal", "ANTENNAPARTIALMETALAREA"), ("cut", "ANTENNAPARTIALCUTAREA")):
                faults += differences(keyword, pin[kind], wanted[kind])
        for kind in totals:
            if pin[kind]:
                totals[kind].append((sum(pin[kind].values()), name))
        if faults:
            wrong.append(name)
            report(False, f"partial {name}: " + "; ".join(faults))
    ranges = []
    for label, values in (("metal", totals["metal"]), ("cut", totals["cut"])):
        if values:
            (low, low_pin), (high, high_pin) = min(values), max(values)
            ranges.append(f"{label} {low:g} ({low_pin}) to {high:g} um2 ({high_pin}) on {len(values)} pins")
    report(not wrong, f"partial areas: {len(signals)} signal pins against their routed nets in the DEF within "
           f"{ANTENNA_TOLERANCE} um2, {len(wrong)} wrong; {', '.join(ranges) or 'no figures'}")

    # SUPPLY PINS
    supplies = sorted(name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND"))
    report(len(supplies) >= 2, f"supply pins: {' '.join(supplies) or 'none'}")
    for name in supplies:
        pin = lef_pins[name]
        layers = sorted({layer for layer, _ in pin["shapes"]})
        report(layers == [SUPPLY_LAYER], f"supply pin {name}: {len(pin['shapes'])} shapes on {' '.join(layers)}")
        ours = sorted(pin["shapes"])
        theirs = sorted(def_pins.get(name, {}).get("shapes", []))
        report(ours == theirs, f"supply pin {name}: {len(theirs)} shapes in the DEF, the same as the abstract's"
               if ours == theirs else f"supply pin {name}: {len(theirs)} shapes in the DEF differ from the abstract's {len(ours)}")
        number = GDS_LAYERS[SUPPLY_LAYER]
        found = [box for layer, box in ours if layer == SUPPLY_LAYER and box in gds_shapes.get(number, [])]
        labelled = [label for label in gds_labels.get(name, []) if label[0] == number
                    and any(inside(label[1:], box) for _, box in ours)]
        report(len(found) == len(ours) and labelled,
               f"supply pin {name}: {len(found)} of {len(ours)} shapes and {len(labelled)} labels on "
               f"{number}/{GDS_PIN} and {number}/{GDS_LABEL} in the GDS")

    # OBSTRUCTIONS AND FREE LAYER
    for layer in SIGNAL_LAYERS:
        boxes = obstructions.get(layer, [])
        whole = (0.0, 0.0, width, height) in boxes
        report(bool(boxes), f"obstruction on {layer}: {len(boxes)} shapes" + (", the whole outline" if whole else ""))
    others = sorted(set(obstructions) - set(SIGNAL_LAYERS))
    if others:
        print(f"NOTE obstruction also on {' '.join(others)}")
    on_free = [name for name, pin in lef_pins.items() if any(layer == FREE_LAYER for layer, _ in pin["shapes"])]
    found = ([f"{len(obstructions[FREE_LAYER])} obstruction shapes"] if FREE_LAYER in obstructions else []) + \
        [f"pin {name}" for name in sorted(on_free)]
    report(not found, f"nothing of the abstract on {FREE_LAYER}" if not found
           else f"{FREE_LAYER} in the abstract: {', '.join(found)}")
    free = sorted(f"{layer}/{datatype}" for layer, datatype in gds_used if layer == GDS_LAYERS[FREE_LAYER])
    report(not free, f"nothing on {FREE_LAYER} in the GDS" if not free else f"GDS shapes on {' '.join(free)}")

    print(f"ABSTRACT {'PASS' if not failures else f'FAIL ({failures})'} {args.lef}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
