# Top clock nets picture
# Run as: openroad -python -no_splash -threads 1 -exit clock_picture.py RUN DATABASE PNG

import os
import sys
from collections import Counter

import klayout.db as kdb
import odb

from picture import Canvas, colour, draw_macros, legend, microns, read_block, title

ROOT = "clk_core"
LAYER_COLOURS = [("M1-M3", "#b0b0b0"), ("M4", "#1f77b4"), ("M5", "#2ca02c"), ("M6", "#ff7f0e"), ("M7", "#d62728")]
OTHER_CLOCKS_COLOUR = "#e0e0e0"
MARKER_COLOURS = [("buffer", "#000000"), ("gate", "#7a0177")]
MARKER = 1.2
# Nets and cells this close to the port are drawn heavy, so that the trunk stands out of the local trees
TRUNK_LEVELS = 4


def square(block, inst, size):
    centre = microns(block, inst.getBBox()).center()
    return kdb.DBox(centre.x - size / 2, centre.y - size / 2, centre.x + size / 2, centre.y + size / 2)


def layer_group(name):
    return "M1-M3" if name in ("M1", "M2", "M3") else name


def clock_tree(block, root):
    """Return the nets of the root's tree, its buffers and its clock gates, each with its level from the port."""
    net = block.findNet(root)
    if net is None or net.getSigType() != "CLOCK":
        raise SystemExit("clock picture: no clock net %s" % root)
    nets = []
    buffers = {}
    gates = {}
    levels = {net.getName(): 0}
    queue = [net]
    while queue:
        net = queue.pop(0)
        level = levels[net.getName()]
        nets.append((net, level))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            outputs = [other.getNet() for other in inst.getITerms()
                       if other.isOutputSignal() and other.getNet() is not None
                       and other.getNet().getSigType() == "CLOCK"]
            if not outputs:
                continue
            inputs = [other.getNet() for other in inst.getITerms()
                      if other.isInputSignal() and other.getNet() is not None]
            if all(input_net.getSigType() == "CLOCK" for input_net in inputs):
                buffers.setdefault(inst.getName(), (inst, level))
            else:
                gates.setdefault(inst.getName(), (inst, level))
            for output in outputs:
                if output.getName() not in levels:
                    levels[output.getName()] = level + 1
                    queue.append(output)
    return nets, list(buffers.values()), list(gates.values())


def net_shapes(block, net):
    """Return the net's (layer, box) shapes from its routed wire, else from its guides, and which it was."""
    shapes = []
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if not shape.shape.isVia():
                    shapes.append((shape.shape.getTechLayer().getName(), microns(block, shape.shape.getBox())))
        if shapes:
            return shapes, "wire"
    for guide in net.getGuides():
        shapes.append((guide.getLayer().getName(), microns(block, guide.getBox())))
    return shapes, "guide" if shapes else "none"


def main(run, database, png_file):
    db, block = read_block(database)
    nets, buffers, gates = clock_tree(block, ROOT)
    tree_names = {net.getName() for net, _ in nets}
    others = [net for net in block.getNets() if net.getSigType() == "CLOCK" and net.getName() not in tree_names]
    print("clock picture: %s drives %d nets through %d buffers and %d clock gates; %d other clock nets"
          % (ROOT, len(nets), len(buffers), len(gates), len(others)))

    # Collect the shapes of the tree by layer
    sources = Counter()
    lengths = Counter()
    tree_shapes = []
    for net, level in nets:
        shapes, source = net_shapes(block, net)
        sources[source] += 1
        for layer, box in shapes:
            tree_shapes.append((layer_group(layer), level < TRUNK_LEVELS, box))
            lengths[layer_group(layer)] += max(box.width(), box.height())
    if sources["none"]:
        raise SystemExit("clock picture: %d of the %d nets of %s have neither a wire nor a guide"
                         % (sources["none"], len(nets), ROOT))
    for group, _ in LAYER_COLOURS:
        print("clock picture: %-5s %9.1f um" % (group, lengths[group]))
    unknown = set(lengths) - {group for group, _ in LAYER_COLOURS}
    if unknown:
        raise SystemExit("clock picture: %s carries clock shapes on %s" % (ROOT, " ".join(sorted(unknown))))
    names = {"wire": "routed wires", "guide": "global route guides"}
    source = " and ".join("%s (%d nets)" % (names[kind], count) for kind, count in sorted(sources.items()))
    if len(sources) == 1:
        source = names[next(iter(sources))]

    # Draw the other clocks, the cells of the local trees, the tree by layer and the trunk's cells on top
    canvas = Canvas()
    die = microns(block, block.getDieArea())
    canvas.layer(colour("#808080"), fill=False).insert(die)
    other_shapes = canvas.layer(colour(OTHER_CLOCKS_COLOUR), width=2)
    for net in others:
        for layer, box in net_shapes(block, net)[0]:
            other_shapes.insert(box)
    draw_macros(canvas, block, 3.5, width=2)
    markers = {kind: canvas.layer(colour(code), fill=False, width=1) for kind, code in MARKER_COLOURS}
    for kind, cells in (("buffer", buffers), ("gate", gates)):
        for inst, level in cells:
            if level >= TRUNK_LEVELS:
                markers[kind].insert(square(block, inst, MARKER))
    layers = {}
    for trunk in (False, True):
        for group, code in LAYER_COLOURS:
            layers[group, trunk] = canvas.layer(colour(code), width=5 if trunk else 1)
    for group, trunk, box in tree_shapes:
        layers[group, trunk].insert(box)
    trunk_markers = {kind: canvas.layer(colour(code)) for kind, code in MARKER_COLOURS}
    for kind, cells in (("buffer", buffers), ("gate", gates)):
        for inst, level in cells:
            if level < TRUNK_LEVELS:
                trunk_markers[kind].insert(square(block, inst, 2.5 * MARKER))

    # Mark the clock port
    port = block.findBTerm(ROOT)
    if port is None or not port.getBPins():
        raise SystemExit("clock picture: no placed port %s" % ROOT)
    pin = microns(block, port.getBBox()).center()
    labels = canvas.layer(colour("#000000"))
    canvas.layer(colour("#000000"), fill=False, width=3).insert(
        kdb.DBox(pin.x - 2.5, pin.y - 2.5, pin.x + 2.5, pin.y + 2.5))
    canvas.text(labels, "port %s" % ROOT, pin.x + 4, pin.y + 1, 4)

    # Label the picture
    total = sum(lengths.values())
    top = title(canvas, die, ["acb_top, run %s: clock nets of %s by layer" % (run, ROOT),
                              "%s, %s of %d nets: %.0f um (%s)"
                              % (os.path.basename(database), source, len(nets), total,
                                 ", ".join("%s %.0f" % (group, lengths[group]) for group, _ in LAYER_COLOURS))])
    entries = [(colour(code), group) for group, code in LAYER_COLOURS]
    trunk_nets = sum(level < TRUNK_LEVELS for _, level in nets)
    trunk_cells = sum(level < TRUNK_LEVELS for _, level in buffers + gates)
    entries += [(colour("#000000"), "clock buffer or inverter (%d)" % len(buffers)),
                (colour("#7a0177"), "clock gate (%d)" % len(gates)),
                (colour(OTHER_CLOCKS_COLOUR), "other clock nets (%d)" % len(others)),
                (colour("#000000"), "heavy lines, filled marks: the first %d levels from the port (%d nets, %d cells)"
                 % (TRUNK_LEVELS, trunk_nets, trunk_cells))]
    bottom = legend(canvas, die, entries, 4, die.bottom - 5)
    canvas.save(png_file, kdb.DBox(die.left - 6, bottom - 2, die.right + 6, top + 2))


if __name__ == "__main__":
    if len(sys.argv) != 4 or not sys.argv[1]:
        raise SystemExit("usage: clock_picture.py RUN DATABASE PNG")
    main(*sys.argv[1:])
