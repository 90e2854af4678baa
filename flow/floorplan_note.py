# Floorplan tables from the final databases, run by openroad -python
import argparse
import collections
import re
import sys
from pathlib import Path

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="final database of dbf_top")
parser.add_argument("--tile", required=True, help="final database of dbf_tile")
parser.add_argument("--wsum", required=True, help="final database of dbf_wsum")
parser.add_argument("--out", required=True, help="reStructuredText tables to write")
options = parser.parse_args(sys.argv[1:])

SUPPLY = ("POWER", "GROUND")
EDGES = ("north", "east", "south", "west")
# A pin is moved onto a track of its layer after the even spread, so one step
# may differ from the run's mean pitch by up to a track.
TRACK_TOLERANCE = 1.01


def load(path):
    # odb aborts the process on a missing file
    if not Path(path).is_file():
        sys.exit(f"floorplan_note: database {path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"floorplan_note: {path} holds no block")
    return chip.getBlock()


# Instance names as the netlist writes them, without odb's escapes
def name_of(inst):
    return inst.getName().replace("\\", "")


def um(value, dbu):
    return value / dbu


def text(value):
    return f"{value:.3f}"


def box_text(box, dbu):
    return f"{text(um(box.xMin(), dbu))}, {text(um(box.yMin(), dbu))} to {text(um(box.xMax(), dbu))}, {text(um(box.yMax(), dbu))}"


# Grid table of reStructuredText, from a header row and body rows of strings
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    head = "+" + "+".join("=" * (width + 2) for width in widths) + "+"

    def line(row):
        return "| " + " | ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) + " |"

    lines = [rule, line(header), head]
    for row in rows:
        lines += [line(row), rule]
    return lines


# The note's parts, each between begin and end markers that the document's
# include directives select
class Note:
    def __init__(self):
        self.lines = []

    def section(self, name, header, rows):
        self.sections(name, [(None, header, rows)])

    def sections(self, name, parts):
        self.lines += [f".. begin {name}", ""]
        for title, header, rows in parts:
            if not rows:
                sys.exit(f"floorplan_note: table {name} {title or ''} is empty")
            if title:
                self.lines += [f".. rubric:: {title}", ""]
            self.lines += table(header, rows) + [""]
        self.lines += [f".. end {name}", ""]

    def paragraph(self, name, text):
        self.lines += [f".. begin {name}", "", text, "", f".. end {name}", ""]


def edge_of(box, die):
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return None


# Signal pins of a block: name, direction, edge, layer, position along the edge
# (from the west end of north and south, from the south end of east and west)
def block_pins(block):
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY:
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            sys.exit(f"floorplan_note: {block.getName()} port {bterm.getName()} has {len(boxes)} pin shapes")
        box = boxes[0]
        edge = edge_of(box, die)
        if edge is None:
            sys.exit(f"floorplan_note: {block.getName()} port {bterm.getName()} is not on the die edge")
        along = (box.xMin() + box.xMax()) / 2 if edge in ("north", "south") else (box.yMin() + box.yMax()) / 2
        pins.append({"name": bterm.getName(), "direction": bterm.getIoType().lower(), "edge": edge,
                     "layer": box.getTechLayer().getName(), "along": along,
                     "track": box.getTechLayer().getPitch()})
    return pins


def split_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# Runs of one bus along an edge: consecutive bits in one direction, one layer,
# with every step within a track of the run's mean pitch
def bus_runs(pins):
    runs = []
    for pin in sorted(pins, key=lambda pin: pin["along"]):
        if runs:
            run = runs[-1]
            last = run[-1]
            step = None if len(run) < 2 else run[1]["bit"] - run[0]["bit"]
            bit_ok = abs(pin["bit"] - last["bit"]) == 1 and (step is None or pin["bit"] - last["bit"] == step)
            if bit_ok and pin["layer"] == last["layer"] and pin["direction"] == last["direction"]:
                trial = run + [pin]
                mean = (trial[-1]["along"] - trial[0]["along"]) / (len(trial) - 1)
                steps = [b["along"] - a["along"] for a, b in zip(trial, trial[1:])]
                if all(abs(value - mean) <= TRACK_TOLERANCE * pin["track"] for value in steps):
                    run.append(pin)
                    continue
        runs.append([pin])
    return runs


# Rows of the pin table of one edge: buses as name[first:last] in position order
def pin_rows(pins, dbu, mirror_width=None):
    groups = collections.defaultdict(list)
    singles = []
    for pin in pins:
        base, bit = split_bit(pin["name"])
        if bit is None:
            singles.append([pin])
        else:
            groups[base].append(dict(pin, bit=bit))
    runs = singles + [run for base in groups for run in bus_runs(groups[base])]
    runs.sort(key=lambda run: run[0]["along"])
    spans = [(run[0]["along"], run[-1]["along"]) for run in runs]
    rows = []
    for index, run in enumerate(runs):
        first, last = run[0], run[-1]
        if len(run) == 1:
            label = first["name"]
        else:
            label = f"{split_bit(first['name'])[0]}[{first['bit']}:{last['bit']}]"
        pitch = text(um((last["along"] - first["along"]) / (len(run) - 1), dbu)) if len(run) > 1 else ""
        others = [split_bit(runs[other][0]["name"])[0] for other, span in enumerate(spans)
                  if other != index and span[0] < last["along"] and span[1] > first["along"]]
        row = [f"``{label}``", first["direction"], str(len(run)), first["layer"],
               text(um(first["along"], dbu)), text(um(last["along"], dbu)), pitch]
        if mirror_width is not None:
            row += [text(um(mirror_width - first["along"], dbu)), text(um(mirror_width - last["along"], dbu))]
        row.append(", ".join(f"``{name}``" for name in sorted(set(others))))
        rows.append(row)
    return rows


def pin_tables(note, name, block, mirrored=False):
    dbu = block.getDbUnitsPerMicron()
    pins = block_pins(block)
    header = ["Pins", "Dir", "Count", "Layer", "First", "Last", "Pitch"]
    if mirrored:
        header += ["First (MY)", "Last (MY)"]
    header.append("Interleaved with")
    parts = []
    for edge in EDGES:
        on_edge = [pin for pin in pins if pin["edge"] == edge]
        if not on_edge:
            continue
        # MY keeps north and south pins on their edge at the mirrored x
        if mirrored and edge in ("east", "west"):
            sys.exit(f"floorplan_note: {name} has pins on its {edge} edge, which MY moves to the other side")
        width = block.getDieArea().xMax() if mirrored else None
        parts.append((f"{edge.capitalize()} edge", header, pin_rows(on_edge, dbu, width)))
    note.sections(f"pins {name}", parts)
    return pins


# Strap and rail lines of the supply nets by layer, shape and width. A line
# that lies over a macro (inside its outline grown by a micron) belongs to that
# macro's grid and is kept apart, relative to the macro's west or south edge.
def supply_lines(block, macros):
    dbu = block.getDbUnitsPerMicron()
    grow = dbu
    lines = collections.defaultdict(set)
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            sys.exit(f"floorplan_note: {block.getName()} has no net {net_name}")
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia() or shape.getWireShapeType() not in ("STRIPE", "FOLLOWPIN"):
                    continue
                layer = shape.getTechLayer().getName()
                vertical = shape.getDX() < shape.getDY()
                width = min(shape.getDX(), shape.getDY())
                centre = (shape.xMin() + shape.xMax()) // 2 if vertical else (shape.yMin() + shape.yMax()) // 2
                over = [index for index, macro in enumerate(macros)
                        if macro.xMin() - grow <= shape.xMin() and shape.xMax() <= macro.xMax() + grow
                        and macro.yMin() - grow <= shape.yMin() and shape.yMax() <= macro.yMax() + grow]
                kind = "rail" if shape.getWireShapeType() == "FOLLOWPIN" else "strap"
                region = None
                if over:
                    region = over[0]
                    macro = macros[region]
                    centre -= macro.xMin() if vertical else macro.yMin()
                key = (layer, region, "vertical" if vertical else "horizontal", width, kind)
                lines[key, net_name].add(centre)
    return lines


# Pitch of a set of lines, the number on it, and the lines off it
def pitch_of(centres):
    steps = collections.Counter(b - a for a, b in zip(centres, centres[1:]))
    if not steps:
        return 0, len(centres), []
    pitch = steps.most_common(1)[0][0]
    residue = collections.Counter(centre % pitch for centre in centres).most_common(1)[0][0]
    on = [centre for centre in centres if centre % pitch == residue]
    return pitch, len(on), [centre for centre in centres if centre % pitch != residue]


def grid_rows(level, block, macros):
    dbu = block.getDbUnitsPerMicron()
    lines = supply_lines(block, macros)

    # Macro grids alike in every macro share one row
    patterns = collections.defaultdict(dict)
    for (key, net), centres in lines.items():
        layer, region, direction, width, kind = key
        patterns[layer, region is not None, direction, width, kind].setdefault(region, {})[net] = tuple(sorted(centres))
    rows = []
    for (layer, over, direction, width, kind), regions in sorted(patterns.items(), key=lambda item: (int(item[0][0][1:]), item[0][1])):
        alike = len({tuple(sorted(nets.items())) for nets in regions.values()}) == 1
        groups = [(sorted(regions), regions[min(regions, key=str)])] if (alike or not over) else \
            [([region], regions[region]) for region in sorted(regions)]
        for members, nets in groups:
            names = sorted(nets)
            pitches, counts, off_pitch = [], [], []
            for net in names:
                pitch, count, off = pitch_of(list(nets[net]))
                pitches.append(pitch)
                counts.append(count)
                off_pitch += off
            spacing = ""
            if len(names) == 2:
                nearest = min(abs(a - b) for a in nets[names[0]] for b in nets[names[1]])
                spacing = text(um(nearest - width, dbu))
            if not over:
                region_text = "core"
            elif len(members) == len(macros):
                region_text = "over each macro"
            else:
                region_text = f"over macro {members[0]}"
            first = min(min(nets[net]) for net in names)
            first_text = text(um(first, dbu)) if not over else f"{text(um(first, dbu))} from the macro's edge"
            other = ""
            if off_pitch:
                values = sorted(set(off_pitch))
                other = ", ".join(text(um(value, dbu)) for value in values) if len(values) <= 6 else f"{len(values)} lines"
            pitch_text = " / ".join(sorted({text(um(pitch, dbu)) for pitch in pitches if pitch})) or "one line"
            rows.append([level, layer, region_text, f"{kind}, {direction}", text(um(width, dbu)), pitch_text, spacing,
                         first_text, " / ".join(str(count) for count in counts), ", ".join(names), other])
    return rows


# Supply pin shapes of a level: straps that run across most of the die, stubs
# where a rail or strap ends at the die edge, and shorter segments inside. A
# stub's width is its side along the edge.
def supply_pin_rows(level, block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    rows = []
    for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
        if bterm.getSigType() not in SUPPLY:
            continue
        shapes = collections.Counter()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                vertical = box.getDX() < box.getDY()
                length = box.getDY() if vertical else box.getDX()
                edge = edge_of(box, die)
                if length > (die.dy() if vertical else die.dx()) / 2:
                    kind, width = "strap", min(box.getDX(), box.getDY())
                elif edge is not None:
                    kind, width = f"stub at the {edge} edge", box.getDX() if edge in ("north", "south") else box.getDY()
                else:
                    kind, width = "segment", min(box.getDX(), box.getDY())
                shapes[box.getTechLayer().getName(), kind, width] += 1
        for (layer, kind, width), count in sorted(shapes.items(), key=lambda item: (int(item[0][0][1:]), item[0][1])):
            rows.append([level, f"``{bterm.getName()}``", layer, kind, text(um(width, dbu)), str(count)])
    return rows


# Layers that a block's abstract closes to the level above, and the box
def obstruction_rows(block):
    dbu = block.getDbUnitsPerMicron()
    routing = {layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"}
    rows = []
    masters = sorted({inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()
                      if inst.getMaster().isBlock()}.items())
    for name, master in masters:
        boxes = collections.defaultdict(list)
        for obstruction in master.getObstructions():
            layer = obstruction.getTechLayer()
            if layer is not None and layer.getName() in routing:
                boxes[box_text(obstruction, dbu)].append(layer.getName())
        for box, layers in sorted(boxes.items()):
            layers = sorted(layers, key=lambda layer: int(layer[1:]))
            rows.append([f"``{name}``", f"{layers[0]} to {layers[-1]}" if len(layers) > 1 else layers[0], box,
                         f"{text(um(master.getWidth(), dbu))} by {text(um(master.getHeight(), dbu))}"])
    return rows


# Rows that lie beside a placed block, and their distance from its edges
def row_clearance(block, target):
    box = target.getBBox()
    nearest = {edge: None for edge in EDGES}
    for row in block.getRows():
        rbox = row.getBBox()
        beside_y = rbox.yMin() < box.yMax() and rbox.yMax() > box.yMin()
        beside_x = rbox.xMin() < box.xMax() and rbox.xMax() > box.xMin()
        if beside_y and rbox.xMax() <= box.xMin():
            gap = box.xMin() - rbox.xMax()
            nearest["west"] = gap if nearest["west"] is None else min(gap, nearest["west"])
        if beside_y and rbox.xMin() >= box.xMax():
            gap = rbox.xMin() - box.xMax()
            nearest["east"] = gap if nearest["east"] is None else min(gap, nearest["east"])
        if beside_x and rbox.yMax() <= box.yMin():
            gap = box.yMin() - rbox.yMax()
            nearest["south"] = gap if nearest["south"] is None else min(gap, nearest["south"])
        if beside_x and rbox.yMin() >= box.yMax():
            gap = rbox.yMin() - box.yMax()
            nearest["north"] = gap if nearest["north"] is None else min(gap, nearest["north"])
        if beside_x and beside_y:
            sys.exit(f"floorplan_note: row {row.getName()} runs under {target.getName()}")
    dbu = block.getDbUnitsPerMicron()
    return [text(um(nearest[edge], dbu)) if nearest[edge] is not None else "no row" for edge in ("west", "east", "south", "north")]


def macro_instances(block):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())


# Side of a macro that its signal pins lie on, from their shapes in place
def pin_side(inst):
    box = inst.getBBox()
    xs = []
    ys = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in SUPPLY:
            continue
        pin_box = iterm.getBBox()
        xs.append((pin_box.xMin() + pin_box.xMax()) / 2)
        ys.append((pin_box.yMin() + pin_box.yMax()) / 2)
    if not xs:
        return "none"
    distances = {"west": max(x - box.xMin() for x in xs), "east": max(box.xMax() - x for x in xs),
                 "south": max(y - box.yMin() for y in ys), "north": max(box.yMax() - y for y in ys)}
    return min(distances, key=distances.get)


def stored_keepouts(level, block):
    halos = sum(1 for inst in block.getInsts() if inst.getHalo() is not None)
    return [level, str(len(block.getBlockages())), str(len(block.getObstructions())), str(halos),
            str(len(block.getRegions()))]


# Freed at the end of main, while the binding still knows the types; a
# Rect left to the interpreter's exit is reported as a leak
def main():
    top = load(options.top)
    tile = load(options.tile)
    wsum = load(options.wsum)
    levels = {"dbf_top": top, "dbf_tile": tile, "dbf_wsum": wsum}
    for name, block in levels.items():
        if block.getName() != name:
            sys.exit(f"floorplan_note: expected block {name}, found {block.getName()}")
    dbu = top.getDbUnitsPerMicron()
    if any(block.getDbUnitsPerMicron() != dbu for block in levels.values()):
        sys.exit("floorplan_note: the databases have different units")

    note = Note()
    sources = ", ".join(str(path) for path in (options.top, options.tile, options.wsum))
    note.lines += [f".. Generated by flow/floorplan_note.py from {sources}. Do not edit.", ""]
    databases = ", ".join(f"``{path}``" for path in (options.top, options.tile, options.wsum))
    note.paragraph("source", f"The tables were generated by ``flow/floorplan_note.py`` from {databases}.")

    # Outline of each level
    rows = []
    for name, block in levels.items():
        die = block.getDieArea()
        core = block.getCoreArea()
        rows.append([f"``{name}``", f"{text(um(die.dx(), dbu))} by {text(um(die.dy(), dbu))}",
                     f"{text(um(core.dx(), dbu))} by {text(um(core.dy(), dbu))}", box_text(core, dbu),
                     str(len(block.getRows()))])
    note.section("outline", ["Level", "Die (um)", "Core (um)", "Core box (um)", "Rows"], rows)

    # Partitions in the top
    partitions = macro_instances(top)
    masters = collections.Counter(inst.getMaster().getName() for inst in partitions)
    if masters != {"dbf_tile": 4, "dbf_wsum": 1}:
        sys.exit(f"floorplan_note: the top holds {dict(masters)}, expected 4 dbf_tile and 1 dbf_wsum")
    tiles = sorted((inst for inst in partitions if inst.getMaster().getName() == "dbf_tile"),
                   key=lambda inst: inst.getBBox().xMin())
    sum_inst = next(inst for inst in partitions if inst.getMaster().getName() == "dbf_wsum")
    rows = []
    for inst in tiles + [sum_inst]:
        label = f"T{tiles.index(inst)}" if inst in tiles else ""
        rows.append([f"``{inst.getName()}``", label, f"``{inst.getMaster().getName()}``", inst.getOrient(),
                     box_text(inst.getBBox(), dbu), inst.getPlacementStatus().lower()])
    note.section("partitions", ["Instance", "Copy", "Master", "Orientation", "Box (um)", "Status"], rows)

    # Channels of the top between the partitions and the die edges
    die = top.getDieArea()
    sum_box = sum_inst.getBBox()
    tile_boxes = [inst.getBBox() for inst in tiles]
    rows = [
        ["south edge", "die edge to the tiles", text(um(min(box.yMin() for box in tile_boxes) - die.yMin(), dbu))],
        ["west edge", f"die edge to ``{tiles[0].getName()}``", text(um(tile_boxes[0].xMin() - die.xMin(), dbu))],
        ["east edge", f"``{tiles[-1].getName()}`` to die edge", text(um(die.xMax() - tile_boxes[-1].xMax(), dbu))],
    ]
    for left, right, left_box, right_box in zip(tiles, tiles[1:], tile_boxes, tile_boxes[1:]):
        rows.append(["between tiles", f"``{left.getName()}`` to ``{right.getName()}``",
                     text(um(right_box.xMin() - left_box.xMax(), dbu))])
    rows += [
        ["between the rows", "tiles to the weight-and-sum", text(um(sum_box.yMin() - max(box.yMax() for box in tile_boxes), dbu))],
        ["north edge", "weight-and-sum to die edge", text(um(die.yMax() - sum_box.yMax(), dbu))],
        ["west top region", f"die edge to ``{sum_inst.getName()}``, north row", text(um(sum_box.xMin() - die.xMin(), dbu))],
        ["east top region", f"``{sum_inst.getName()}`` to die edge, north row", text(um(die.xMax() - sum_box.xMax(), dbu))],
    ]
    note.section("channels", ["Channel", "Between", "Width (um)"], rows)

    # Macros in the tile
    banks = macro_instances(tile)
    rows = []
    for inst in banks:
        rows.append([f"``{name_of(inst)}``", f"``{inst.getMaster().getName()}``", inst.getOrient(),
                     box_text(inst.getBBox(), dbu), pin_side(inst), inst.getPlacementStatus().lower()])
    note.section("macros", ["Instance", "Master", "Orientation", "Box (um)", "Signal pins", "Status"], rows)

    # Keep-outs: stored objects, and the rows cut back around each block
    note.section("stored keep-outs", ["Level", "Placement blockages", "Routing obstructions", "Instance halos", "Regions"],
                 [stored_keepouts(name, block) for name, block in levels.items()])
    rows = [["``dbf_top``", f"``{inst.getName()}``"] + row_clearance(top, inst) for inst in tiles + [sum_inst]]
    rows += [["``dbf_tile``", f"``{name_of(inst)}``"] + row_clearance(tile, inst) for inst in banks]
    note.section("row clearance", ["Level", "Block", "West", "East", "South", "North"], rows)
    rows = obstruction_rows(top) + obstruction_rows(tile)
    note.section("obstructions", ["Master", "Layers", "Box in the master (um)", "Outline (um)"], rows)

    # Power grid of each level
    rows = []
    rows += grid_rows("``dbf_top``", top, [inst.getBBox() for inst in partitions])
    rows += grid_rows("``dbf_tile``", tile, [inst.getBBox() for inst in banks])
    rows += grid_rows("``dbf_wsum``", wsum, [])
    note.section("power grid", ["Level", "Layer", "Region", "Shape", "Width", "Pitch", "Spacing", "First",
                                "Lines (VDD / VSS)", "Nets", "Off the pitch"], rows)
    rows = []
    for name, block in levels.items():
        rows += supply_pin_rows(f"``{name}``", block)
    note.section("supply pins", ["Level", "Net", "Layer", "Shape", "Width", "Count"], rows)

    # Pin order of each level
    top_pins = pin_tables(note, "dbf_top", top)
    tile_pins = pin_tables(note, "dbf_tile", tile, mirrored=True)
    sum_pins = pin_tables(note, "dbf_wsum", wsum)

    # The placed copies against the abstract: every tile pin where its orientation
    # puts it, and the facing pins of the neighbours straight above or below
    tile_width = tile.getDieArea().dx()
    abstract = {pin["name"]: pin for pin in tile_pins}
    rows = []
    placed_tile_pins = {}
    for index, inst in enumerate(tiles):
        box = inst.getBBox()
        orientation = inst.getOrient()
        worst = 0
        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            if name not in abstract:
                continue
            pin_box = iterm.getBBox()
            x = (pin_box.xMin() + pin_box.xMax()) / 2 - box.xMin()
            expected = abstract[name]["along"] if orientation == "R0" else tile_width - abstract[name]["along"]
            if orientation not in ("R0", "MY"):
                sys.exit(f"floorplan_note: {inst.getName()} is placed {orientation}, expected R0 or MY")
            worst = max(worst, abs(x - expected))
            placed_tile_pins[index, name] = (pin_box.xMin() + pin_box.xMax()) / 2
        if worst > 1:
            sys.exit(f"floorplan_note: {inst.getName()} pins lie up to {worst} dbu from where {orientation} puts them")
        rows.append([f"``{inst.getName()}``", orientation, "x" if orientation == "R0" else f"{text(um(tile_width, dbu))} - x",
                     text(um(worst, dbu))])
    note.section("tile copies", ["Instance", "Orientation", "Pin at x in the tile lies at", "Largest miss (um)"], rows)

    sum_x = sum_inst.getBBox().xMin()
    sum_along = {pin["name"]: sum_x + pin["along"] for pin in sum_pins}
    top_along = {pin["name"]: pin["along"] for pin in top_pins}
    rows = []
    for index, inst in enumerate(tiles):
        offsets = []
        for pin in tile_pins:
            if pin["name"].startswith("y_"):
                offsets.append(sum_along[f"tile{index}_{pin['name']}"] - placed_tile_pins[index, pin["name"]])
        rows.append([f"``{inst.getName()}`` ``y_``", f"``{sum_inst.getName()}`` ``tile{index}_y_``", str(len(offsets)),
                     text(um(min(offsets), dbu)), text(um(max(offsets), dbu))])
        offsets = []
        for pin in tile_pins:
            if pin["name"].startswith("elem_"):
                offsets.append(top_along[pin["name"].replace("elem_", f"s_elem{index}_", 1)] - placed_tile_pins[index, pin["name"]])
        rows.append([f"``{inst.getName()}`` ``elem_``", f"port ``s_elem{index}_``", str(len(offsets)),
                     text(um(min(offsets), dbu)), text(um(max(offsets), dbu))])
    note.section("alignment", ["Pins", "Facing pins", "Pairs", "Smallest x offset (um)", "Largest x offset (um)"], rows)

    out = Path(options.out)
    scratch = out.with_suffix(".tmp")
    scratch.write_text("\n".join(note.lines).rstrip() + "\n")
    scratch.rename(out)
    print(f"floorplan_note: {out} from {sources}")


main()
