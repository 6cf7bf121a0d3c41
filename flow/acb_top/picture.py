# Top pictures
# Run as: openroad -python -no_splash -threads 1 -exit picture.py units|congestion RUN DATABASE PNG

import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as kdb
import klayout.lay as lay
import odb

WIDTH = 3000
PARTITION_MASTER = "acb_link"
SRAM_MASTER = "fakeram_256x128"


class Canvas:
    """A KLayout view in microns that is saved as a PNG of WIDTH pixels."""

    def __init__(self):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.styles = []
        self.images = []

    def layer(self, colour, fill=True, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, colour, fill, width))
        return self.cell.shapes(index)

    def text(self, shapes, string, x, y, size, halign=kdb.HAlign.HAlignLeft, valign=kdb.VAlign.VAlignBottom,
             vertical=False):
        rotation = kdb.DTrans.R90 if vertical else kdb.DTrans.R0
        label = kdb.DText(string, kdb.DTrans(rotation, x, y))
        label.size = size
        label.halign = halign
        label.valign = valign
        shapes.insert(label)

    def image(self, left, bottom, pixel, columns, rows, red, green, blue):
        picture = lay.Image(columns, rows, red, green, blue)
        picture.min_value = 0
        picture.max_value = 255
        # Give the pixel size and the centre in one matrix, which is where KLayout anchors an image
        picture.matrix = kdb.Matrix3d(pixel[0], 0, left + columns * pixel[0] / 2,
                                      0, pixel[1], bottom + rows * pixel[1] / 2, 0, 0, 1)
        self.images.append(picture)

    def save(self, png_file, frame):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, colour, fill, width in self.styles:
            info = self.layout.get_info(index)
            properties = lay.LayerPropertiesNode()
            properties.source = "%d/%d@1" % (info.layer, info.datatype)
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0 if fill else 1
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        for picture in self.images:
            view.insert_image(picture)
        view.max_hier()
        height = int(round(WIDTH * frame.height() / frame.width()))
        view.save_image_with_options(png_file, WIDTH, height, 0, 0, 0, frame, False)
        print("picture: wrote %s, %d x %d pixels" % (png_file, WIDTH, height))


def colour(code):
    return int(code.lstrip("#"), 16)


def read_block(database):
    if not os.path.isfile(database):
        raise SystemExit("picture: no database %s" % database)
    print("picture: reading %s" % database)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    if block is None:
        raise SystemExit("picture: %s holds no block" % database)
    return db, block


def microns(block, box):
    units = block.getDbUnitsPerMicron()
    return kdb.DBox(box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units)


def macros(block):
    partitions = []
    srams = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == PARTITION_MASTER:
            partitions.append((inst.getName(), microns(block, inst.getBBox())))
        elif master == SRAM_MASTER:
            srams.append((inst.getName(), microns(block, inst.getBBox())))
    if len(partitions) != 8 or len(srams) != 8:
        raise SystemExit("picture: expected 8 partitions and 8 SRAMs, found %d and %d" % (len(partitions), len(srams)))
    return sorted(partitions), sorted(srams)


def draw_macros(canvas, block, size, transform=kdb.DCplxTrans(), names=True, width=3):
    """Outline the partitions and SRAMs, with their names inside."""
    partitions, srams = macros(block)
    outline = canvas.layer(colour("#000000"), fill=False, width=width)
    labels = canvas.layer(colour("#000000"))
    for name, box in partitions + srams:
        box = transform * box
        outline.insert(box)
        if names:
            canvas.text(labels, name, box.center().x, box.center().y, size, kdb.HAlign.HAlignCenter,
                        kdb.VAlign.VAlignCenter, vertical=box.height() > box.width())


def title(canvas, die, lines):
    """Write the title lines above the die, and return their top."""
    shapes = canvas.layer(colour("#000000"))
    y = die.top + 3
    for number, line in reversed(list(enumerate(lines))):
        size = 7 if number == 0 else 4.5
        canvas.text(shapes, line, die.left, y, size)
        y += size + 3
    return y


def legend(canvas, die, entries, columns, top):
    """Draw swatches with their labels in rows below the die, and return the bottom."""
    swatch_shapes = {}
    labels = canvas.layer(colour("#000000"))
    pitch = die.width() / columns
    row = 0
    for number, (fill, text) in enumerate(entries):
        row, column = divmod(number, columns)
        x = die.left + column * pitch
        y = top - 8 * row
        if fill not in swatch_shapes:
            swatch_shapes[fill] = canvas.layer(fill)
        swatch_shapes[fill].insert(kdb.DBox(x, y - 4.5, x + 7, y))
        canvas.text(labels, text, x + 9, y - 2.25, 4, valign=kdb.VAlign.VAlignCenter)
    return top - 8 * (row + 1)


# Layout by unit

UNIT_ORDER = ["u_deskew%d" % number for number in range(8)] + ["u_read_path", "u_regs_core", "u_regs_cfg",
                                                               "u_frame_counter"]
UNIT_COLOURS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf",
                "#a6d96a", "#ffd700", "#808000", "#00429d", "#fb9a99", "#6a3d9a"]
CLOCK_COLOUR = "#000000"
OTHER_COLOUR = "#c8c8c8"
SKIPPED_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}
# Nets wider than this (resets, scan enable, configuration fan-out) would pull every cell into one unit.
ATTRIBUTION_FANOUT = 32


def unit_prefix(name):
    match = re.match(r"(u_[A-Za-z_]+?\d*)[./]", name)
    return match.group(1) if match else None


def signal_nets(inst):
    nets = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() not in ("POWER", "GROUND"):
            nets.append((iterm, net))
    return nets


def classify_cells(block):
    """Return {inst: (unit, how it was found)} for every standard cell."""
    cells = []
    for inst in block.getInsts():
        kind = inst.getMaster().getType()
        if kind.startswith("CORE") and kind not in SKIPPED_TYPES:
            cells.append(inst)

    # Take the unit from the cell's name, else from its output net's name
    units = {}
    found = {}
    clock_cells = set()
    for inst in cells:
        nets = signal_nets(inst)
        if nets and all(net.getSigType() == "CLOCK" for _, net in nets):
            clock_cells.add(inst.getName())
            continue
        unit = unit_prefix(inst.getName())
        if unit is None:
            for iterm, net in nets:
                if iterm.isOutputSignal():
                    unit = unit_prefix(net.getName())
                    break
        if unit is not None:
            units[inst.getName()] = unit
            found[inst.getName()] = "name"

    # Give the other cells the unit of the nearest named cell in the netlist
    # Synthesis flattened the units, so most combinational cells, and the buffers that the flow added, have no
    # hierarchical name. A breadth-first search from the named cells gives each one the unit that most of its
    # neighbours at the first reached distance have.
    members = defaultdict(list)
    neighbours = defaultdict(list)
    for inst in cells:
        if inst.getName() in clock_cells:
            continue
        for _, net in signal_nets(inst):
            if net.getSigType() != "CLOCK":
                members[net.getName()].append(inst.getName())
    for net, names in members.items():
        if len(names) <= ATTRIBUTION_FANOUT:
            for name in names:
                neighbours[name].append(net)
    order = sorted(set(units.values()))
    frontier = sorted(units)
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            for net in neighbours[name]:
                for other in members[net]:
                    if other not in units:
                        votes[other][units[name]] += 1
        frontier = []
        for name in sorted(votes):
            counter = votes[name]
            units[name] = max(counter, key=lambda unit: (counter[unit], -order.index(unit)))
            found[name] = "netlist"
            frontier.append(name)

    result = {}
    for inst in cells:
        name = inst.getName()
        if name in clock_cells:
            result[inst] = ("clock tree", "name")
        elif name in units:
            result[inst] = (units[name], found[name])
        else:
            result[inst] = ("others", "none")
    return result


def draw_units(run, database, png_file):
    db, block = read_block(database)
    cells = classify_cells(block)
    found_units = {unit for unit, _ in cells.values()} - {"clock tree", "others"}
    unit_names = [unit for unit in UNIT_ORDER if unit in found_units] + sorted(found_units - set(UNIT_ORDER))
    if len(unit_names) > len(UNIT_COLOURS):
        raise SystemExit("picture: %d units and only %d colours" % (len(unit_names), len(UNIT_COLOURS)))
    if not unit_names:
        raise SystemExit("picture: no cell carries a unit name")
    fills = {unit: colour(code) for unit, code in zip(unit_names, UNIT_COLOURS)}
    fills["others"] = colour(OTHER_COLOUR)
    fills["clock tree"] = colour(CLOCK_COLOUR)

    # Count the cells of each unit
    named = Counter()
    attributed = Counter()
    for unit, how in cells.values():
        (attributed if how == "netlist" else named)[unit] += 1
    for unit in unit_names + ["clock tree", "others"]:
        print("picture: %-18s %6d cells, %6d of them by netlist" % (unit, named[unit] + attributed[unit],
                                                                   attributed[unit]))

    # Draw the cells, others first so that the units stay on top
    canvas = Canvas()
    die = microns(block, block.getDieArea())
    outline = canvas.layer(colour("#808080"), fill=False, width=1)
    outline.insert(die)
    outline.insert(microns(block, block.getCoreArea()))
    shapes = {unit: canvas.layer(fills[unit]) for unit in ["others"] + unit_names + ["clock tree"]}
    for inst, (unit, _) in cells.items():
        shapes[unit].insert(microns(block, inst.getBBox()))
    draw_macros(canvas, block, 3.5)

    # Label the picture
    top = title(canvas, die, ["acb_top, run %s: standard cells by unit" % run,
                              "%s, without fill and tap cells. Cells without a hierarchical name take the unit of "
                              "the nearest named cell in the netlist." % os.path.basename(database)])
    entries = []
    for unit in unit_names + ["clock tree", "others"]:
        text = "%s %d" % (unit, named[unit] + attributed[unit])
        if attributed[unit]:
            text += " (%d by netlist)" % attributed[unit]
        entries.append((fills[unit], text))
    bottom = legend(canvas, die, entries, 4, die.bottom - 5)
    canvas.save(png_file, kdb.DBox(die.left - 6, bottom - 2, die.right + 6, top + 2))


# Global route usage

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
# Usage over capacity to colour, linear between the nodes
RAMP = [(0.0, "#ffffff"), (0.3, "#c6dbef"), (0.6, "#4292c6"), (0.8, "#fdae61"), (0.95, "#e31a1c"), (1.0, "#99000d")]
OVERFLOW_COLOUR = "#ff00ff"
BLOCKED_COLOUR = "#a0a0a0"


def ramp(ratio):
    if ratio > 1.0:
        code = colour(OVERFLOW_COLOUR)
        return code >> 16, (code >> 8) & 255, code & 255
    for (low, low_code), (high, high_code) in zip(RAMP, RAMP[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            a = colour(low_code)
            b = colour(high_code)
            return tuple(((a >> shift) & 255) * (1 - share) + ((b >> shift) & 255) * share for shift in (16, 8, 0))
    return ramp(1.0)


def read_grid(block, grid, layers):
    """Return each layer's capacity and usage by GCell, row by row, with blocked GCells at zero."""
    grid_x = grid.getGridX()
    grid_y = grid.getGridY()

    # Mark the GCells whose centre lies inside a partition or an SRAM
    inside = set()
    units = block.getDbUnitsPerMicron()
    pitch_x = grid_x[1] - grid_x[0]
    pitch_y = grid_y[1] - grid_y[0]
    for _, box in sum(macros(block), []):
        for x, left in enumerate(grid_x):
            if box.left <= (left + pitch_x / 2) / units <= box.right:
                for y, bottom in enumerate(grid_y):
                    if box.bottom <= (bottom + pitch_y / 2) / units <= box.top:
                        inside.add((x, y))

    # Leave out what a macro fills completely
    # The router books a blocked track as used, so a macro would show as a solid block at 100%.
    data = {}
    blocked = 0
    for layer in layers:
        capacity = []
        usage = []
        for y in range(len(grid_y)):
            for x in range(len(grid_x)):
                available = grid.getCapacity(layer, x, y)
                used = grid.getUsage(layer, x, y)
                if (x, y) in inside and used == available:
                    available = used = 0
                    blocked += 1
                capacity.append(available)
                usage.append(used)
        data[layer.getName()] = (capacity, usage)
    return data, blocked


def usage_map(data, names):
    red, green, blue = [], [], []
    blocked = colour(BLOCKED_COLOUR)
    peak = 0.0
    total_usage = total_capacity = 0.0
    overflow = 0
    for cell in range(len(data[names[0]][0])):
        capacity = sum(data[name][0][cell] for name in names)
        usage = sum(data[name][1][cell] for name in names)
        if capacity > 0:
            ratio = usage / capacity
            peak = max(peak, ratio)
            total_usage += usage
            total_capacity += capacity
            overflow += usage > capacity
            r, g, b = ramp(ratio)
        else:
            r, g, b = blocked >> 16, (blocked >> 8) & 255, blocked & 255
        red.append(float(r))
        green.append(float(g))
        blue.append(float(b))
    mean = total_usage / total_capacity if total_capacity else 0.0
    return (red, green, blue), peak, mean, overflow


def draw_congestion(run, database, png_file):
    db, block = read_block(database)
    grid = block.getGCellGrid()
    if grid is None or len(grid.getGridX()) < 2 or len(grid.getGridY()) < 2:
        raise SystemExit("picture: %s holds no GCell grid, so it was not globally routed" % database)
    tech = db.getTech()
    layers = [tech.findLayer(name) for name in LAYERS]
    if None in layers:
        raise SystemExit("picture: the technology lacks one of %s" % " ".join(LAYERS))
    data, blocked = read_grid(block, grid, layers)
    if sum(sum(capacity) for capacity, _ in data.values()) == 0:
        raise SystemExit("picture: the GCell grid of %s holds no capacity" % database)
    print("picture: %d layer GCells left out as filled by a macro" % blocked)
    units = block.getDbUnitsPerMicron()
    grid_x = grid.getGridX()
    grid_y = grid.getGridY()
    pitch = ((grid_x[1] - grid_x[0]) / units, (grid_y[1] - grid_y[0]) / units)
    origin = (grid_x[0] / units, grid_y[0] / units)

    # Map all layers at full width, then each layer at half width
    # Each panel is the die shifted, so that the outlines repeat in every one.
    die = microns(block, block.getDieArea())
    panels = [("M2-M7", LAYERS, 0.0, 0.0)]
    small = (die.width() - 8) / 2 / die.width()
    step_y = die.height() * small + 12
    for number, name in enumerate(LAYERS):
        row, column = divmod(number, 2)
        panels.append((name, [name], column * (die.width() * small + 8), -(row + 1) * step_y))
    canvas = Canvas()
    outline = canvas.layer(colour("#000000"), fill=False, width=2)
    labels = canvas.layer(colour("#000000"))
    for name, names, shift_x, shift_y in panels:
        pixels, peak, mean, overflow = usage_map(data, names)
        caption = "%s: mean %.1f%%, peak %.1f%%, %d GCells over capacity" % (name, mean * 100, peak * 100, overflow)
        print("picture: %s" % caption)
        scale = 1.0 if len(names) > 1 else small
        canvas.image(shift_x + origin[0] * scale, shift_y + origin[1] * scale, (pitch[0] * scale, pitch[1] * scale),
                     len(grid_x), len(grid_y), *pixels)
        transform = kdb.DCplxTrans(scale, 0, False, shift_x, shift_y)
        outline.insert(transform * die)
        draw_macros(canvas, block, 3.5, transform, names=scale == 1.0, width=2)
        if scale == 1.0:
            summary = caption
        else:
            canvas.text(labels, caption, shift_x, shift_y + die.height() * scale + 1.5, 3.5)

    # Draw the colour scale under the panels
    scale_y = -3 * step_y - 4
    for step in range(80):
        r, g, b = ramp(step / 79)
        canvas.layer(int(r) << 16 | int(g) << 8 | int(b)).insert(
            kdb.DBox(die.left + step * 2.0, scale_y - 5, die.left + (step + 1) * 2.0, scale_y))
    canvas.layer(colour(OVERFLOW_COLOUR)).insert(kdb.DBox(die.left + 182, scale_y - 5, die.left + 192, scale_y))
    canvas.layer(colour(BLOCKED_COLOUR)).insert(kdb.DBox(die.left + 215, scale_y - 5, die.left + 225, scale_y))
    for ratio in (0.0, 0.25, 0.5, 0.75, 1.0):
        canvas.text(labels, "%d%%" % (ratio * 100), die.left + ratio * 160, scale_y - 6, 3.5,
                    kdb.HAlign.HAlignCenter, kdb.VAlign.VAlignTop)
    canvas.text(labels, "over 100%", die.left + 187, scale_y - 6, 3.5, kdb.HAlign.HAlignCenter, kdb.VAlign.VAlignTop)
    canvas.text(labels, "blocked", die.left + 220, scale_y - 6, 3.5, kdb.HAlign.HAlignCenter, kdb.VAlign.VAlignTop)
    notes = ["Usage over capacity of %.2f x %.2f um GCells, as the router stored them. Usage counts" % pitch,
             "the tracks that blockages and derating take as well as the wires. GCells that a partition",
             "or an SRAM fills completely are left out (blocked)."]
    for number, note in enumerate(notes):
        canvas.text(labels, note, die.left + 240, scale_y - 0.5 - 5.5 * number, 3.5)

    top = title(canvas, die, ["acb_top, run %s: global route usage over capacity" % run,
                              "%s, partitions and SRAMs outlined. %s" % (os.path.basename(database), summary)])
    canvas.save(png_file, kdb.DBox(die.left - 6, scale_y - 16, die.right + 6, top + 2))


if __name__ == "__main__":
    if len(sys.argv) != 5 or sys.argv[1] not in ("units", "congestion") or not sys.argv[2]:
        raise SystemExit("usage: picture.py units|congestion RUN DATABASE PNG")
    kind, run, database, png_file = sys.argv[1:]
    if kind == "units":
        draw_units(run, database, png_file)
    else:
        draw_congestion(run, database, png_file)
