import argparse
import os
import sys

import odb

SUPPLIES = ("POWER", "GROUND")

# Wire opcodes (odb's dbWireOpcode.h)
OPCODE_MASK = 0x1F
TOP_LAYER_FLAG = 0x80
PATH, SHORT, JUNCTION, VIA, TECH_VIA, VIRTUAL_WIRE, RECT = 0, 1, 2, 7, 8, 13, 14


class FigureError(Exception):
    pass


def layer_key(layer):
    return (-1, "") if layer is None else (layer.getNumber(), layer.getName())


def add(figures, entries):
    for value, layer in entries:
        figures[layer] = figures.get(layer, 0.0) + value


# FIGURES OF A PORT
# Every instance pin on the port's net counts: gate area from its default
# (OXIDE1) model, diffusion area from the pin itself.
def port_figures(bterm):
    net = bterm.getNet()
    if net is None:
        raise FigureError(f"port {bterm.getName()} has no net")
    gate = {}
    diff = {}
    reached = []
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        where = f"{iterm.getInst().getName()}/{mterm.getName()} ({mterm.getMaster().getName()})"
        if mterm.hasOxide2AntennaModel():
            raise FigureError(f"port {bterm.getName()}: {where} has an OXIDE2 antenna model, which is not written")
        gate_entries = mterm.getDefaultAntennaModel().getGateArea() if mterm.hasDefaultAntennaModel() else []
        diff_entries = mterm.getDiffArea()
        if not gate_entries and not diff_entries:
            raise FigureError(f"port {bterm.getName()}: {where} has no antenna figure in its LEF")
        add(gate, gate_entries)
        add(diff, diff_entries)
        reached.append(where)
    if not gate and not diff:
        raise FigureError(f"port {bterm.getName()}: its net {net.getName()} reaches no instance pin")
    return gate, diff, reached


# WIRE OF A PORT
# Areas are summed over the drawn shapes of the port's routed net, unmerged:
# each segment's width by its length with its end extensions, both metals
# and the cuts of each via, and the router's patches. Overlaps at bends and
# under vias are counted twice, so the metal figure errs high. Every layer
# of the net counts, and the pin's own shape, drawn in the abstract, does not.
def wire_areas(bterm):
    name = bterm.getName()
    net = bterm.getNet()
    wire = net.getWire()
    if wire is None:
        raise FigureError(f"port {name}: its net {net.getName()} has no routed wire")
    metal = {}
    cut = {}

    def count(layer, area, what):
        if layer is None:
            raise FigureError(f"port {name}: {what} has no layer")
        kind = layer.getType()
        if kind == "ROUTING":
            metal[layer] = metal.get(layer, 0) + area
        elif kind == "CUT":
            cut[layer] = cut.get(layer, 0) + area
        else:
            raise FigureError(f"port {name}: {what} on {layer.getName()}, a {kind} layer")

    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via is None:
                    raise FigureError(f"port {name}: a via of net {net.getName()} has no definition")
                for box in via.getBoxes():
                    count(box.getTechLayer(), box.getDX() * box.getDY(), f"via {via.getName()}")
            elif shape.isSegment():
                count(shape.getTechLayer(), shape.getDX() * shape.getDY(), "a segment")
            else:
                raise FigureError(f"port {name}: net {net.getName()} holds a shape of type {shape.getType()}")
    for layer, area in wire_patches(wire, name):
        count(layer, area, "a patch")
    if not metal:
        raise FigureError(f"port {name}: the wire of net {net.getName()} holds no metal")
    scale = net.getBlock().getDbUnitsPerMicron() ** 2
    return ({layer: area / scale for layer, area in metal.items()},
            {layer: area / scale for layer, area in cut.items()})


# dbWirePathItr skips the router's patches, and dbWireDecoder's getRect
# cannot be called from Python, so the patches are read from the wire's own
# opcodes with the layer that each one is drawn on, as flow/wire_shapes.tcl
# does in Tcl.
def wire_patches(wire, name):
    block = wire.getBlock()
    tech = block.getDataBase().getTech()
    patches = []
    layers = []
    layer = None
    index = 0
    while index < wire.length():
        opcode = wire.getOpcode(index)
        data = wire.getData(index)
        kind = opcode & OPCODE_MASK
        if kind == VIRTUAL_WIRE:
            raise FigureError(f"port {name}: a virtual wire is not read")
        if kind in (PATH, SHORT):
            layer = odb.dbTechLayer_getTechLayer(tech, data)
        elif kind == JUNCTION:
            layer = layers[data]
        elif kind in (VIA, TECH_VIA):
            via = odb.dbVia_getVia(block, data) if kind == VIA else odb.dbTechVia_getTechVia(tech, data)
            layer = via.getTopLayer() if opcode & TOP_LAYER_FLAG else via.getBottomLayer()
        elif kind == RECT:
            left = data
            bottom, right, top = (wire.getData(index + step) for step in (1, 2, 3))
            patches.append((layer, (right - left) * (top - bottom)))
            layers += [layer] * 3
            index += 3
        layers.append(layer)
        index += 1
    return patches


def number(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


def on_layer(layer):
    return "" if layer is None else f" LAYER {layer.getName()}"


# LEF LINES
# Written in the kit's SRAM LEF form, ahead of the pin's first PORT.
def by_layer(figures):
    return sorted(figures.items(), key=lambda item: layer_key(item[0]))


def pin_lines(metal, cut, gate, diff):
    lines = [f"    ANTENNAPARTIALMETALAREA {number(value)}{on_layer(layer)} ;" for layer, value in by_layer(metal)]
    lines += [f"    ANTENNAPARTIALCUTAREA {number(value)}{on_layer(layer)} ;" for layer, value in by_layer(cut)]
    lines += [f"    ANTENNADIFFAREA {number(value)}{on_layer(layer)} ;" for layer, value in by_layer(diff)]
    if gate:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines += [f"      ANTENNAGATEAREA {number(value)}{on_layer(layer)} ;"
                  for layer, value in by_layer(gate)]
    return lines


def insert(text, blocks):
    out = []
    pin = None
    done = set()
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
            pin = None
        elif words == ["PORT"] and pin in blocks and pin not in done:
            out += blocks[pin]
            done.add(pin)
        out.append(line)
    missing = sorted(set(blocks) - done)
    if missing:
        raise FigureError(f"no PORT found in the abstract for {len(missing)} ports: {' '.join(missing[:5])}")
    return "\n".join(out) + "\n"


def lef_signal_pins(text):
    pins = {}
    pin = None
    for line in text.splitlines():
        words = line.replace(";", " ; ").split()
        if words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
            pins[pin] = "SIGNAL"
        elif words[:1] == ["USE"] and pin is not None:
            pins[pin] = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
            pin = None
    return {name for name, use in pins.items() if use not in SUPPLIES}


def main():
    parser = argparse.ArgumentParser(description="Antenna figures of the block's signal pins into its abstract")
    parser.add_argument("--database", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    if "ANTENNA" in text:
        print(f"ANTENNA FAIL: {args.lef} already carries antenna figures")
        return 1

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()

    blocks = {}
    totals = {"gate area": [], "diffusion area": [], "partial metal area": [], "partial cut area": []}
    ratios = []
    try:
        for bterm in block.getBTerms():
            if bterm.getSigType() in SUPPLIES:
                continue
            name = bterm.getName()
            gate, diff, reached = port_figures(bterm)
            metal, cut = wire_areas(bterm)
            blocks[name] = pin_lines(metal, cut, gate, diff)
            for label, figures in (("gate area", gate), ("diffusion area", diff),
                                   ("partial metal area", metal), ("partial cut area", cut)):
                if figures:
                    totals[label].append((sum(figures.values()), name))
            if gate and not diff:
                ratios.append((sum(metal.values()) / sum(gate.values()), name, sum(metal.values()), sum(gate.values())))
        in_lef = lef_signal_pins(text)
        if in_lef != set(blocks):
            stray = sorted(in_lef ^ set(blocks))
            raise FigureError(f"signal pins differ between {args.lef} and the database: {' '.join(stray[:5])}")
        text = insert(text, blocks)
    except FigureError as error:
        print(f"ANTENNA FAIL: {error}")
        return 1

    # Written beside the abstract first, so a failed run leaves no half-written file.
    with open(args.lef + ".new", "w") as handle:
        handle.write(text)
    os.replace(args.lef + ".new", args.lef)

    for label, values in totals.items():
        if values:
            low, high = min(values), max(values)
            print(f"antenna {label}: {len(values)} pins, {number(low[0])} um2 ({low[1]}) to "
                  f"{number(high[0])} um2 ({high[1]})")

    # RATIOS
    # Only pins whose net reaches gates and no diffusion, since a driver on
    # the net lifts the kit's limit by its diffusion area. One line a bus.
    worst = {}
    for ratio, name, metal, gate in sorted(ratios, reverse=True):
        worst.setdefault(name.split("[")[0], (ratio, name, metal, gate))
    print("largest ratio of partial metal area (every layer) to gate area, by bus:")
    for ratio, name, metal, gate in sorted(worst.values(), reverse=True):
        print(f"  {name}: {ratio:.1f} ({number(metal)} um2 over {number(gate)} um2)")
    print(f"antenna figures written on {len(blocks)} signal pins of {args.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
