#!/usr/bin/env python3
"""Placed levels and their flow settings against the floorplan and scan targets."""

import argparse
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets of the specification
UTILIZATION = {"dbf_tile": 0.56, "dbf_wsum": 0.62}
FROZEN_DIE = {"dbf_tile": (84.888, 71.280), "dbf_wsum": (237.006, 34.020)}
OUTLINE_TOLERANCE = 1.0   # points, outline against the utilization target
GROWTH_TOLERANCE = 10.0   # points that repair and ties may add by placement
SIGNAL_LAYER = {"dbf_tile": 6, "dbf_wsum": 6, "dbf_top": 7}
SUPPLY_PIN_LAYER = {"dbf_tile": "M6", "dbf_wsum": "M6"}
POWER_LAYERS = ("M8", "M9")
CHAINS = {"dbf_tile": 6, "dbf_wsum": 6, "dbf_top": 4}
FIRST_CHAIN = {"dbf_top": 30}
CHAIN_LENGTH = 800
TILE_ORIENTATIONS = ["R0", "R0", "MY", "MY"]
WSUM_ORIENTATION = "R0"
CHANNEL_WIDTH = 10.0
ASPECT = (2.7, 3.3)
MIN_HALO = 1.0
MACROS = {"dbf_tile": 4, "dbf_wsum": 0, "dbf_top": 5}
REGIONS = {"west": ["u_mbist_ctrl"], "east": ["u_cfg_decoder", "u_commit_ctrl", "u_frame_timer", "u_ratio_accum"]}
REGION_SHARE = 0.9
PIN_ALIGNMENT = 0.1       # um, a south port against the tile pin above it
LANE_ALIGNMENT = 2.0      # um, a weight-and-sum input against the tile pin below it

# Pin plan of the partitions, in their own R0 view
PARTITION_PINS = {
    "dbf_tile": [
        ("south", ["elem_*"]),
        ("north", ["y_*", "phase_*", "cfg_*", "bist_*", "scan_*", "clk", "rst_n"]),
    ],
    "dbf_wsum": [
        ("south", ["tile?_y_*"]),
        ("north", ["beam_*", "clk", "rst_n"]),
        ("east", ["cfg_*"]),
        ("west", ["scan_*"]),
    ],
}


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, level, check, passed, detail):
        if not passed:
            self.failures += 1
        print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {level} {check}: {detail}")


# A buffer that sharpens a partition pin's edge drives a stub of a few um at most
EDGE_REACH = 5.0

# Spare cells: a spare flop waits outside every chain with these pins tied low,
# and the spares' tie nets are the only new nets of a spare cell change
SPARE_PREFIX = "spare_"
SPARE_TIED_PINS = ("CLK", "SE", "SI")
SPARE_TIE_NET = re.compile(r"spare_\d+_low_\d+$")


def plain(name):
    return name.replace("\\", "")


def tcl_match(pattern, name):
    """Tcl's string match: * ? and [chars], with \\ escaping the next character."""
    expression = ""
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == "\\" and index + 1 < len(pattern):
            expression += re.escape(pattern[index + 1])
            index += 2
            continue
        if char == "*":
            expression += ".*"
        elif char == "?":
            expression += "."
        elif char == "[":
            end = pattern.index("]", index)
            expression += "[" + pattern[index + 1:end] + "]"
            index = end
        else:
            expression += re.escape(char)
        index += 1
    return re.fullmatch(expression, name) is not None


# Settings as make sees them, with any overrides from the command line
def read_settings(overrides):
    recipe = "".join(
        f"$(info @@{level} $({variable}))"
        for level, variable in (("dbf_tile", "call flow_env,dbf_tile"),
                                ("dbf_wsum", "call flow_env,dbf_wsum"),
                                ("dbf_top", "top_env")))
    command = ["make", "-s", "--no-print-directory", "-C", ROOT,
               "--eval", f"check_floorplan_settings: ; {recipe}@:"]
    command += overrides + ["check_floorplan_settings"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"make could not report the flow settings: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        if not line.startswith("@@"):
            continue
        level, _, text = line[2:].partition(" ")
        values = settings.setdefault(level, {})
        for word in shlex.split(text):
            name, equals, value = word.partition("=")
            if equals and name not in values:
                values[name] = value
    for level in ("dbf_tile", "dbf_wsum", "dbf_top"):
        if level not in settings:
            raise RuntimeError(f"make reported no settings for {level}")
    return settings


def script_text(name):
    with open(os.path.join(ROOT, "flow", name)) as handle:
        return handle.read()


# Routing layers that the flow's scripts give each level
def signal_layer_settings():
    found = {}
    for level, name in (("dbf_tile", "load.tcl"), ("dbf_wsum", "load.tcl"), ("dbf_top", "top_load.tcl")):
        layers = re.findall(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", script_text(name))
        if not layers:
            raise RuntimeError(f"flow/{name} sets no signal routing layers")
        found[level] = int(layers[-1][1])
    return found


# Pin plan that a partition's floorplan script writes, loops unrolled
def script_pin_plan(level):
    text = script_text(f"floorplan_{level}.tcl").replace("\\\n", " ")
    loops = dict((variable, int(count)) for variable, _, count in
                 re.findall(r"for \{set (\w+) (\d+)\} \{\$\1 < (\d+)\}", text))
    plan = []
    for patterns, edge in re.findall(r"place_pins_along \[ports_matching ([^\]]+)\] (north|south|east|west)", text):
        words = patterns.split()
        variables = [variable for variable in loops if any(f"${variable}" in word or f"${{{variable}}}" in word for word in words)]
        values = range(loops[variables[0]]) if variables else [None]
        for value in values:
            expanded = []
            for word in words:
                if value is not None:
                    word = word.replace(f"${{{variables[0]}}}", str(value)).replace(f"${variables[0]}", str(value))
                expanded.append(word)
            plan.append((edge, expanded))
    return plan


def open_block(path):
    import odb
    if not os.path.exists(path):
        raise FileNotFoundError(path)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def is_physical(master):
    return re.match(r"(TAPCELL|FILLER|DECAP)", master.getName()) is not None


def area_use(block):
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth(), block) * um(master.getHeight(), block)
        if master.isBlock():
            macros += area
        elif not is_physical(master):
            cells += area
    core = block.getCoreArea()
    core_area = um(core.dx(), block) * um(core.dy(), block)
    return cells, macros, core_area


def edge_of(box, die):
    sides = []
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    return sides


def pin_box(bterm):
    pins = bterm.getBPins()
    if not pins or not pins[0].getBoxes():
        return None
    return pins[0].getBoxes()[0]


def centre_x(box):
    return (box.xMin() + box.xMax()) / 2


def centre_y(box):
    return (box.yMin() + box.yMax()) / 2


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


# Utilization of a partition: the outline at the floorplan and growth by placement
def check_utilization(report, level, settings, floorplan, placed):
    target = UTILIZATION[level]
    setting = float(settings[level]["CORE_UTILIZATION"])
    report.item(level, "utilization setting", abs(setting - target) < 1e-6,
                f"CORE_UTILIZATION {setting:.2f}, target {target:.2f}")
    cells, macros, core = area_use(floorplan)
    outline = 100.0 * (cells + macros) / core
    report.item(level, "utilization at floorplan", abs(outline - 100 * target) <= OUTLINE_TOLERANCE,
                f"{outline:.1f}% of {core:.0f} um2 (cells {cells:.0f}, macros {macros:.0f}), "
                f"target {100 * target:.0f}% within {OUTLINE_TOLERANCE} points")
    width, height = FROZEN_DIE[level]
    die = floorplan.getDieArea()
    drawn = (um(die.xMax() - die.xMin(), floorplan), um(die.yMax() - die.yMin(), floorplan))
    report.item(level, "frozen outline", abs(drawn[0] - width) < 1e-3 and abs(drawn[1] - height) < 1e-3,
                f"die {drawn[0]:.3f} x {drawn[1]:.3f} um, frozen at {width:.3f} x {height:.3f} um "
                f"(CORE_SIZE {settings[level].get('CORE_SIZE', '')!r})")
    cells, macros, core = area_use(placed)
    grown = 100.0 * (cells + macros) / core
    report.item(level, "utilization placed", grown <= 100 * target + GROWTH_TOLERANCE,
                f"{grown:.1f}%, at most {100 * target + GROWTH_TOLERANCE:.0f}%")


# No row and no cell inside a macro's halo
def check_keepouts(report, level, settings, block):
    halo_setting = float(settings[level]["MACRO_ROW_HALO"])
    report.item(level, "keep-out setting", halo_setting >= MIN_HALO,
                f"MACRO_ROW_HALO {halo_setting} um, at least {MIN_HALO}")
    halo = int(round(halo_setting * block.getDbUnitsPerMicron())) - 1
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != MACROS[level]:
        report.item(level, "keep-outs", False, f"{len(macros)} macros, expected {MACROS[level]}")
        return
    if not macros:
        report.item(level, "keep-outs", True, "no macro in this level")
        return
    intruders = []
    for macro in macros:
        box = macro.getBBox()
        x0, y0, x1, y1 = box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo
        for row in block.getRows():
            rbox = row.getBBox()
            if rbox.xMin() < x1 and rbox.xMax() > x0 and rbox.yMin() < y1 and rbox.yMax() > y0:
                intruders.append(f"row {row.getName()} at {macro.getName()}")
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or inst.getPlacementStatus() == "NONE":
                continue
            ibox = inst.getBBox()
            if ibox.xMin() < x1 and ibox.xMax() > x0 and ibox.yMin() < y1 and ibox.yMax() > y0:
                intruders.append(f"{inst.getName()} at {macro.getName()}")
    report.item(level, "keep-outs", not intruders,
                f"{len(macros)} macros, halo {halo_setting} um, "
                + (f"{len(intruders)} intrusions, first {intruders[:3]}" if intruders else "no row or cell inside"))


# Tile macros face the centre: MY on the west half, R0 on the east half
def check_tile_macros(report, block):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    wrong = []
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_64x64"]
    for inst in macros:
        expected = "MY" if centre_x(inst.getBBox()) < middle else "R0"
        if inst.getOrient() != expected:
            wrong.append(f"{plain(inst.getName())} {inst.getOrient()} where {expected}")
    report.item("dbf_tile", "macro orientation", len(macros) == 4 and not wrong,
                f"{len(macros)} history macros" + (f", {wrong}" if wrong else ", MY at the west, R0 at the east"))


# Partition pins on the sides of the pin plan, in the architecture and in the script
def check_partition_pins(report, level, block):
    die = block.getDieArea()
    bterms = signal_bterms(block)
    unplaced = [plain(bterm.getName()) for bterm in bterms if pin_box(bterm) is None]
    report.item(level, "pins placed", not unplaced, f"{len(bterms)} signal pins" + (f", unplaced {unplaced[:5]}" if unplaced else ""))
    for source, plan in (("architecture", PARTITION_PINS[level]), ("script", script_pin_plan(level))):
        wrong = []
        covered = 0
        for edge, patterns in plan:
            for bterm in bterms:
                name = plain(bterm.getName())
                if not any(tcl_match(pattern, name) for pattern in patterns):
                    continue
                covered += 1
                box = pin_box(bterm)
                if box is None or edge not in edge_of(box, die):
                    wrong.append(f"{name} not on the {edge} edge")
        report.item(level, f"pin sides ({source})", covered > 0 and not wrong,
                    f"{covered} of {len(bterms)} pins named by its plan"
                    + (f", {len(wrong)} wrong, first {wrong[:3]}" if wrong else ""))
    if level == "dbf_tile":
        middle = (die.xMin() + die.xMax()) / 2
        west = [plain(bterm.getName()) for bterm in bterms
                if tcl_match("y_*", plain(bterm.getName())) and pin_box(bterm) is not None and centre_x(pin_box(bterm)) < middle]
        report.item(level, "lane output in the east part", not west,
                    "y_ pins east of the middle" if not west else f"{len(west)} y_ pins west of the middle, first {west[:3]}")


# Signal layers, and supply layers, of one level
def check_layers(report, level, settings_layer, block):
    target = SIGNAL_LAYER[level]
    report.item(level, "signal layers setting", settings_layer == target,
                f"routing up to M{settings_layer}, target M1 to M{target}")
    report.item(level, "signal layers in the database", block.getMaxRoutingLayer() == target,
                f"the database routes up to routing layer {block.getMaxRoutingLayer()}, target {target}")
    high = []
    for bterm in signal_bterms(block):
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer.getRoutingLevel() > target:
                    high.append(f"{plain(bterm.getName())} on {layer.getName()}")
    report.item(level, "signal pin layers", not high, f"every signal pin up to M{target}" if not high else f"{high[:3]}")
    supply_layers = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                supply_layers.setdefault(box.getTechLayer().getName(), set()).add(net.getName())
    if level in SUPPLY_PIN_LAYER:
        pin_layers = set()
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                for pin in bterm.getBPins():
                    pin_layers.update(box.getTechLayer().getName() for box in pin.getBoxes())
        above = sorted(name for name in supply_layers if int(name[1:]) > 6)
        report.item(level, "supply pins", pin_layers == {SUPPLY_PIN_LAYER[level]} and not above,
                    f"supply pins on {sorted(pin_layers)}, grid on {sorted(supply_layers)}, target pins on M6")
    else:
        missing = [f"{layer} {net}" for layer in POWER_LAYERS for net in ("VDD", "VSS")
                   if net not in supply_layers.get(layer, set())]
        report.item(level, "power mesh", not missing,
                    f"grid on {sorted(supply_layers)}" + (f", missing {missing}" if missing else ", VDD and VSS on M8 and M9"))
    wired = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        if max_wire_level(net.getWire()) > target:
            wired.append(plain(net.getName()))
    report.item(level, "signal wires", not wired,
                f"no signal wire above M{target}" if not wired else f"{len(wired)} nets above M{target}, first {wired[:3]}")


def max_wire_level(wire):
    import odb
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    highest = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > highest:
                highest = layer.getRoutingLevel()
    return highest


# Scan chains: traced from each scan input through buffers and scan flops
def forward(net, seen):
    """Sinks of a net through buffers: (instance, pin) pairs and output ports."""
    sinks = []
    ports = [plain(bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if re.match(r"(BUF|HB)", master):
            output = [other for other in inst.getITerms() if other.isOutputSignal()]
            if output and output[0].getNet() is not None and inst.getName() not in seen:
                seen.add(inst.getName())
                more, more_ports = forward(output[0].getNet(), seen)
                sinks += more
                ports += more_ports
        else:
            sinks.append((inst, iterm.getMTerm().getName()))
    return sinks, ports


def tie_held(iterm):
    net = iterm.getNet() if iterm is not None else None
    if net is None or net.getBTerms():
        return False
    drivers = [other for other in net.getITerms() if other.isOutputSignal()]
    return len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("TIELO")


def check_scan(report, level, settings, block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain_flops = [inst for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
    spares = {inst.getName() for inst in flops if plain(inst.getName()).startswith(SPARE_PREFIX)}

    # Spare flops without scan (the weight-and-sum's) wait with clock and data tied
    plain_spares = [inst for inst in plain_flops if plain(inst.getName()).startswith(SPARE_PREFIX)]
    plain_untied = [f"{plain(inst.getName())} ({' '.join(pin for pin in ('CLK', 'D') if not tie_held(inst.findITerm(pin)))} not tied)"
                    for inst in plain_spares if not all(tie_held(inst.findITerm(pin)) for pin in ("CLK", "D"))]
    plain_flops = [inst for inst in plain_flops if inst not in plain_spares]
    if plain_spares:
        report.item(level, "spare flops without scan", not plain_untied,
                    f"{len(plain_spares)} spare flops without scan, CLK and D on tie cells"
                    + (f", {len(plain_untied)} not tied, first {plain_untied[:3]}" if plain_untied else ""))
    report.item(level, "scan flops", not plain_flops,
                f"{len(flops)} scan flops, {len(spares)} of them spares"
                + (f", {len(plain_flops)} flops without scan" if plain_flops else ""))
    setting = int(settings[level].get("SCAN_CHAINS", "0"))
    target = CHAINS[level]
    report.item(level, "chain setting", setting == target, f"SCAN_CHAINS {setting}, target {target}")
    stitched = [inst for inst in flops if inst.findITerm("SI").getNet() is not None]
    if not stitched:
        report.item(level, "chains", False, f"no chain stitched, target {target} of at most {CHAIN_LENGTH} flops")
        return
    first = FIRST_CHAIN.get(level, 0)
    in_chain = set()
    problems = []
    lengths = []
    for chain in range(first, first + target):
        bterm = next((b for b in block.getBTerms() if plain(b.getName()) == f"scan_in[{chain}]"), None)
        if bterm is None or bterm.getNet() is None:
            problems.append(f"scan_in[{chain}] missing or open")
            continue
        net = bterm.getNet()
        count = 0
        while True:
            sinks, ports = forward(net, set())
            scan = [(inst, pin) for inst, pin in sinks if pin == "SI"]
            ports = [port for port in ports if port.startswith("scan_out[")]
            if ports:
                if ports != [f"scan_out[{chain}]"] or scan:
                    problems.append(f"chain {chain} ends at {ports}")
                break
            if len(scan) != 1:
                problems.append(f"chain {chain} branches or stops after {count} flops: {[(plain(i.getName()), p) for i, p in sinks][:3]}")
                break
            inst = scan[0][0]
            if inst.getName() in in_chain:
                problems.append(f"chain {chain} meets {plain(inst.getName())} twice")
                break
            in_chain.add(inst.getName())
            count += 1
            net = inst.findITerm("QN").getNet()
            if net is None:
                problems.append(f"chain {chain} stops at {plain(inst.getName())}")
                break
        lengths.append(count)
    # Spare flops in no chain are set apart when their clock, scan input and scan enable are tied
    set_apart = 0
    untied = []
    outside = []
    for inst in flops:
        if inst.getName() in in_chain:
            continue
        if inst.getName() in spares:
            pins = [pin for pin in SPARE_TIED_PINS if not tie_held(inst.findITerm(pin))]
            if not pins:
                set_apart += 1
                continue
            untied.append(f"{plain(inst.getName())} ({' '.join(pins)} not tied)")
        outside.append(plain(inst.getName()))
    longest = max(lengths) if lengths else 0
    report.item(level, "chains", not problems and not outside and longest <= CHAIN_LENGTH and len(lengths) == target,
                f"{len(lengths)} chains of {min(lengths) if lengths else 0} to {longest} flops, at most {CHAIN_LENGTH}"
                + (f", {problems[:3]}" if problems else "")
                + (f", {len(outside)} flops in no chain, first {outside[:3]}" if outside else "")
                + (f", of them spares not tied: {untied[:3]}" if untied else ""))
    report.item(level, "spare flops", not untied,
                f"{set_apart} spare flops in no chain with {', '.join(SPARE_TIED_PINS)} on tie cells"
                + (f", {len(untied)} more not tied, first {untied[:3]}" if untied else ""))


# Every released net keeps its wire when spare cells are added, and the only new
# nets are the spares' tie nets. A wire is compared entry by entry as the
# database stores it, with the layer, via, rule and terminal ids read as names,
# since the wire decoder of the Python API cannot return a patch rectangle.
WIRE_OPCODE_MASK = 0x1F
WIRE_PATH, WIRE_RULE, WIRE_VIA, WIRE_TECH_VIA, WIRE_ITERM, WIRE_BTERM = 0, 3, 7, 8, 9, 10
WIRE_BLOCK_RULE = 0x80


def wire_names(block):
    import odb
    tech = block.getDb().getTech()
    rules = {}
    for ndr in list(tech.getNonDefaultRules()) + list(block.getNonDefaultRules()):
        for layer in tech.getLayers():
            rule = ndr.getLayerRule(layer)
            if rule is not None:
                rules[rule.isBlockRule(), rule.getId()] = f"{ndr.getName()}/{layer.getName()}"
    layers = {layer.getId(): layer.getName() for layer in tech.getLayers()}
    vias = {via.getId(): via.getName() for via in block.getVias()}
    tech_vias = {via.getId(): via.getName() for via in tech.getVias()}

    def iterm(number):
        found = odb.dbITerm.getITerm(block, number)
        return f"{found.getInst().getName()}/{found.getMTerm().getName()}"

    return {
        WIRE_PATH: lambda number, opcode: layers[number],
        WIRE_RULE: lambda number, opcode: rules[bool(opcode & WIRE_BLOCK_RULE), number],
        WIRE_VIA: lambda number, opcode: vias[number],
        WIRE_TECH_VIA: lambda number, opcode: tech_vias[number],
        WIRE_ITERM: lambda number, opcode: iterm(number),
        WIRE_BTERM: lambda number, opcode: odb.dbBTerm.getBTerm(block, number).getName(),
    }


def wire_entries(wire, names):
    entries = []
    for index in range(wire.length()):
        opcode = wire.getOpcode(index)
        data = wire.getData(index)
        name = names.get(opcode & WIRE_OPCODE_MASK)
        entries.append((opcode, name(data, opcode) if name else data))
    return entries


def special_wiring(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            via = (box.getTechVia() or box.getBlockVia()) if box.isVia() else None
            shape = via.getName() if via is not None else box.getTechLayer().getName()
            shapes.append((swire.getWireType(), shape, box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                           box.getWireShapeType()))
    return sorted(shapes)


def check_unchanged_wires(report, level, block, start, start_path):
    names, start_names = wire_names(block), wire_names(start)
    nets = {net.getName(): net for net in block.getNets()}
    changed = []
    missing = []
    wired = special = 0
    for old in start.getNets():
        net = nets.pop(old.getName(), None)
        if net is None:
            missing.append(plain(old.getName()))
            continue
        wire, old_wire = net.getWire(), old.getWire()
        wired += old_wire is not None
        special += bool(old.getSWires())
        if (wire is None) != (old_wire is None) or \
                (wire is not None and wire_entries(wire, names) != wire_entries(old_wire, start_names)):
            changed.append(plain(old.getName()))
        elif special_wiring(net) != special_wiring(old):
            changed.append(plain(old.getName()) + " (special wiring)")
    ties = [net for name, net in nets.items() if SPARE_TIE_NET.match(plain(name))]
    others = sorted(plain(name) for name, net in nets.items() if not SPARE_TIE_NET.match(plain(name)))
    routed = sum(1 for net in ties if net.getWire() is not None or net.getSWires())
    compared = len(start.getNets()) - len(missing)
    report.item(level, "unchanged wires", not changed and not missing and not others,
                f"{compared} released nets of {start_path} compared ({wired} with a wire, {special} with special "
                f"wiring), {len(changed)} changed" + (f" ({changed[:3]})" if changed else "")
                + f", {len(missing)} missing" + (f" ({missing[:3]})" if missing else "")
                + f", {len(ties)} new spare tie nets ({routed} routed), {len(others)} other new nets"
                + (f" ({others[:3]})" if others else ""))


# The partitions' chains pass through the top from port to partition pin
def check_partition_chains(report, block, tiles, wsum):
    problems = []
    partitions = [(tile, 6 * index) for index, tile in enumerate(tiles)] + [(wsum, 24)]
    for inst, first in partitions:
        for local in range(6):
            chain = first + local
            bterm = next((b for b in block.getBTerms() if plain(b.getName()) == f"scan_in[{chain}]"), None)
            sinks, _ = forward(bterm.getNet(), set()) if bterm is not None and bterm.getNet() is not None else ([], [])
            if (inst.getName(), f"scan_in[{local}]") not in [(i.getName(), plain(p)) for i, p in sinks]:
                problems.append(f"scan_in[{chain}] does not reach {plain(inst.getName())}/scan_in[{local}]")
            iterm = next((i for i in inst.getITerms() if plain(i.getMTerm().getName()) == f"scan_out[{local}]"), None)
            _, ports = forward(iterm.getNet(), set()) if iterm is not None and iterm.getNet() is not None else ([], [])
            if ports != [f"scan_out[{chain}]"]:
                problems.append(f"{plain(inst.getName())}/scan_out[{local}] reaches {ports}, not scan_out[{chain}]")
    report.item("dbf_top", "partition chains", not problems,
                "chains 0 to 29 run from their ports to the partitions and back" if not problems else f"{len(problems)} wrong, first {problems[:3]}")


# Top floorplan: rows of partitions, channels, orientations and the pin plan
# The timing ECO's buffers: placed, and each one that drives a partition pin beside it
def check_edge_cells(report, block, prefix, reach_um):
    cells = [inst for inst in block.getInsts() if plain(inst.getName()).startswith(prefix)]
    unplaced = [plain(inst.getName()) for inst in cells if inst.getPlacementStatus() == "NONE"]
    report.item("dbf_top", "edge buffers placed", bool(cells) and not unplaced,
                f"{len(cells) - len(unplaced)} of {len(cells)} cells named {prefix}* placed"
                + (f", unplaced {unplaced[:3]}" if unplaced else ""))
    distances = []
    for inst in cells:
        box = inst.getBBox()
        output = next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)
        net = output.getNet() if output else None
        for iterm in net.getITerms() if net else []:
            if iterm.getInst().getMaster().isBlock():
                pin = iterm.getBBox()
                gap = max(0, pin.xMin() - box.xMax(), box.xMin() - pin.xMax()) + \
                    max(0, pin.yMin() - box.yMax(), box.yMin() - pin.yMax())
                distances.append((um(gap, block), f"{plain(inst.getName())} to {plain(iterm.getInst().getName())}/"
                                                  f"{plain(iterm.getMTerm().getName())}"))
    farthest = max(distances) if distances else (None, "none")
    report.item("dbf_top", "edge buffers beside their pins",
                bool(distances) and farthest[0] <= reach_um,
                f"{len(distances)} partition pins driven by {prefix}* cells, farthest "
                + (f"{farthest[0]:.2f} um ({farthest[1]})" if distances else "none") + f", at most {reach_um:.0f} um")


def check_top(report, settings, block, eco_prefix=None):
    die = block.getDieArea()
    width, height = um(die.dx(), block), um(die.dy(), block)
    report.item("dbf_top", "outline", ASPECT[0] <= width / height <= ASPECT[1],
                f"{width:.2f} x {height:.2f} um, {width / height:.2f}:1, target about 3:1")
    tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "dbf_tile"),
                   key=lambda inst: inst.getBBox().xMin())
    sums = [inst for inst in block.getInsts() if inst.getMaster().getName() == "dbf_wsum"]
    if len(tiles) != 4 or len(sums) != 1:
        report.item("dbf_top", "partitions", False, f"{len(tiles)} tiles and {len(sums)} weight-and-sum")
        return
    wsum = sums[0]
    names = [plain(tile.getName()) for tile in tiles]
    report.item("dbf_top", "tile order", names == [f"u_tile{k}" for k in range(4)], f"west to east {names}")

    orientations = [tile.getOrient() for tile in tiles]
    setting = settings["dbf_top"]["TILE_ORIENTATIONS"].split()
    report.item("dbf_top", "tile orientation setting", setting == TILE_ORIENTATIONS,
                f"TILE_ORIENTATIONS {setting}, target {TILE_ORIENTATIONS}")
    report.item("dbf_top", "tile orientation", orientations == setting == TILE_ORIENTATIONS,
                f"{orientations} against the setting {setting}")
    wsum_setting = settings["dbf_top"]["WSUM_ORIENTATION"]
    report.item("dbf_top", "weight-and-sum orientation", wsum.getOrient() == wsum_setting == WSUM_ORIENTATION,
                f"{wsum.getOrient()}, setting {wsum_setting}, target {WSUM_ORIENTATION}")

    boxes = [tile.getBBox() for tile in tiles]
    sbox = wsum.getBBox()
    south = [um(box.yMin() - die.yMin(), block) for box in boxes]
    report.item("dbf_top", "tiles on the south edge", max(south) <= CHANNEL_WIDTH and len(set(box.yMin() for box in boxes)) == 1,
                f"tiles {min(south):.2f} um from the south edge, in one row")
    offset = um(centre_x(sbox) - (die.xMin() + die.xMax()) / 2, block)
    report.item("dbf_top", "weight-and-sum at the centre", abs(offset) <= 1.0 and sbox.yMin() > max(box.yMax() for box in boxes),
                f"{offset:+.2f} um from the centre, above the tiles")
    channels = {
        "row channel": um(sbox.yMin() - max(box.yMax() for box in boxes), block),
        "north edge": um(die.yMax() - sbox.yMax(), block),
        "south edge": um(min(box.yMin() for box in boxes) - die.yMin(), block),
        "west edge": um(boxes[0].xMin() - die.xMin(), block),
        "east edge": um(die.xMax() - boxes[-1].xMax(), block),
    }
    for index in range(3):
        channels[f"gap T{index}-T{index + 1}"] = um(boxes[index + 1].xMin() - boxes[index].xMax(), block)
    wide = {name: value for name, value in channels.items() if value > CHANNEL_WIDTH or value < 0}
    report.item("dbf_top", "channels", not wide,
                ", ".join(f"{name} {value:.2f}" for name, value in channels.items()) + f" um, at most {CHANNEL_WIDTH}")
    row_setting = float(settings["dbf_top"]["TOP_ROW_CHANNEL"])
    report.item("dbf_top", "row channel setting", row_setting <= CHANNEL_WIDTH,
                f"TOP_ROW_CHANNEL {row_setting} um, at most {CHANNEL_WIDTH}")

    bterms = {plain(bterm.getName()): bterm for bterm in signal_bterms(block)}
    unplaced = [name for name, bterm in bterms.items() if pin_box(bterm) is None]
    report.item("dbf_top", "pins placed", not unplaced, f"{len(bterms)} signal pins" + (f", unplaced {unplaced[:5]}" if unplaced else ""))

    # Element ports below the tile pins that they feed
    wrong = []
    count = 0
    for index, tile in enumerate(tiles):
        for iterm in tile.getITerms():
            pin = plain(iterm.getMTerm().getName())
            if not pin.startswith("elem_"):
                continue
            port = bterms.get(pin.replace("elem_", f"s_elem{index}_"))
            box = pin_box(port) if port is not None else None
            count += 1
            if box is None or "south" not in edge_of(box, die):
                wrong.append(f"s_elem{index} {pin} not on the south edge")
            elif abs(um(centre_x(box) - centre_x(iterm.getBBox()), block)) > PIN_ALIGNMENT:
                wrong.append(f"s_elem{index} {pin} {um(centre_x(box) - centre_x(iterm.getBBox()), block):+.2f} um off its tile pin")
    report.item("dbf_top", "element pins", count == 144 and not wrong,
                f"{count} south pins within {PIN_ALIGNMENT} um of tile k's elem_ pins" + (f", {len(wrong)} wrong, first {wrong[:3]}" if wrong else ""))

    # North edge: clock at the centre, beam above the weight-and-sum's centre,
    # configuration and reset above the east region
    middle = (die.xMin() + die.xMax()) / 2
    clock = pin_box(bterms["clk"]) if "clk" in bterms else None
    report.item("dbf_top", "clock pin", clock is not None and "north" in edge_of(clock, die)
                and abs(um(centre_x(clock) - middle, block)) <= 1.0,
                "clk at the north edge's centre" if clock is not None else "clk missing")
    quarter = (sbox.xMax() - sbox.xMin()) / 4
    checks = (
        ("beam pins", lambda name: name.startswith("m_beam_"),
         lambda box: abs(centre_x(box) - centre_x(sbox)) <= quarter, "within a quarter of its width of the weight-and-sum's centre"),
        ("configuration pins", lambda name: name.startswith("s_cfg_") or name == "rst_n",
         lambda box: centre_x(box) >= sbox.xMax(), "above the east region"),
    )
    for check, selects, where, text in checks:
        names = [name for name in bterms if selects(name)]
        wrong = [name for name in names if pin_box(bterms[name]) is None
                 or "north" not in edge_of(pin_box(bterms[name]), die) or not where(pin_box(bterms[name]))]
        report.item("dbf_top", check, names and not wrong,
                    f"{len(names)} on the north edge {text}" + (f", wrong {wrong[:3]}" if wrong else ""))

    # West edge: test pins in chain order from south to north
    chains = len([name for name in bterms if name.startswith("scan_in[")])
    order = ["scan_en"] + [f"scan_{side}[{chain}]" for chain in range(chains) for side in ("in", "out")] \
        + ["mbist_start", "mbist_done", "mbist_fail"]
    missing = [name for name in order if name not in bterms or pin_box(bterms[name]) is None]
    heights = [centre_y(pin_box(bterms[name])) for name in order if name not in missing]
    off_edge = [name for name in order if name not in missing and "west" not in edge_of(pin_box(bterms[name]), die)]
    ordered = all(low < high for low, high in zip(heights, heights[1:]))
    report.item("dbf_top", "test pins", not missing and not off_edge and ordered and chains == 34,
                f"{len(order)} pins on the west edge, {chains} chains, "
                + ("in chain order" if ordered else "out of chain order")
                + (f", missing {missing[:3]}" if missing else "") + (f", off the edge {off_edge[:3]}" if off_edge else ""))

    # Top regions: the units' registers west and east of the weight-and-sum,
    # above the tile row
    for side, units in REGIONS.items():
        inside = outside = 0
        for inst in block.getInsts():
            if plain(inst.getName()).split(".")[0] not in units or inst.getMaster().isBlock():
                continue
            box = inst.getBBox()
            west_of = box.xMax() <= sbox.xMin()
            east_of = box.xMin() >= sbox.xMax()
            above = box.yMin() >= max(tile_box.yMax() for tile_box in boxes)
            if above and (west_of if side == "west" else east_of):
                inside += 1
            else:
                outside += 1
        share = inside / max(1, inside + outside)
        report.item("dbf_top", f"{side} region", inside + outside > 0 and share >= REGION_SHARE,
                    f"{inside} of {inside + outside} registers of {', '.join(units)} in the {side} region, "
                    f"at least {100 * REGION_SHARE:.0f}%")

    # The functional ECO's gates in free sites of the west region, beside the controller
    if eco_prefix:
        cells = [inst for inst in block.getInsts() if plain(inst.getName()).startswith(eco_prefix)]
        outside = [plain(inst.getName()) for inst in cells
                   if inst.getPlacementStatus() == "NONE" or inst.getBBox().xMax() > sbox.xMin()
                   or inst.getBBox().yMin() < max(tile_box.yMax() for tile_box in boxes)]
        report.item("dbf_top", "ECO cells", bool(cells) and not outside,
                    f"{len(cells) - len(outside)} of {len(cells)} cells named {eco_prefix}* in the west region"
                    + (f", outside {outside[:3]}" if outside else ""))

    # Lane outputs under the matching weight-and-sum inputs
    inputs = {plain(iterm.getMTerm().getName()): iterm for iterm in wsum.getITerms()}
    for index, tile in enumerate(tiles):
        offsets = []
        for iterm in tile.getITerms():
            pin = plain(iterm.getMTerm().getName())
            other = inputs.get(f"tile{index}_{pin}")
            if pin.startswith("y_") and other is not None:
                offsets.append(um(centre_x(other.getBBox()) - centre_x(iterm.getBBox()), block))
        worst = max((abs(offset) for offset in offsets), default=0.0)
        report.item("dbf_top", f"lane {index} pins", len(offsets) == 42 and worst <= LANE_ALIGNMENT,
                    f"{len(offsets)} y_ pins, weight-and-sum inputs {min(offsets, default=0):+.1f} to "
                    f"{max(offsets, default=0):+.1f} um from them, at most {LANE_ALIGNMENT}")
    return tiles, wsum


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", nargs="+", default=["dbf_tile", "dbf_wsum", "dbf_top"],
                        choices=["dbf_tile", "dbf_wsum", "dbf_top"])
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override a make setting, as on make's command line")
    parser.add_argument("--top-database", help="top database to judge, in place of the placed one of the top's build")
    parser.add_argument("--tile-database", help="tile database to judge, in place of the placed one of its build")
    parser.add_argument("--wsum-database",
                        help="weight-and-sum database to judge, in place of the placed one of its build")
    parser.add_argument("--unchanged-wires", nargs=2, action="append", default=[], metavar=("LEVEL", "START_ODB"),
                        help="every net of the level's database keeps its wire from the database that the change "
                             "started from, and every new net is a spare tie net")
    parser.add_argument("--eco-cells", metavar="PREFIX", help="name prefix of an ECO's cells, which the west region holds")
    parser.add_argument("--edge-cells", metavar="PREFIX",
                        help="name prefix of the timing ECO's buffers, which stand beside the partition pins they drive")
    arguments = parser.parse_args()
    report = Report()
    try:
        settings = read_settings(arguments.set)
        layers = signal_layer_settings()
    except (RuntimeError, OSError) as error:
        report.item("flow", "settings", False, str(error))
        return 1
    starts = dict(arguments.unchanged_wires)
    unknown = sorted(set(starts) - set(arguments.levels))
    if unknown:
        report.item("flow", "unchanged wires", False, f"levels {unknown} are not judged in this run")
    chosen = {"dbf_tile": arguments.tile_database, "dbf_wsum": arguments.wsum_database,
              "dbf_top": arguments.top_database}
    for level in arguments.levels:
        out = os.path.join(ROOT, settings[level]["OUT_DIR"])
        database = os.path.join(out, "4_place.odb")
        if chosen[level]:
            database = os.path.join(ROOT, chosen[level])
        print(f"check_floorplan: {level} database {os.path.relpath(database, ROOT)}")
        try:
            placed = open_block(database)
            if level in UTILIZATION:
                floorplan = open_block(os.path.join(out, "2_floorplan.odb"))
                check_utilization(report, level, settings, floorplan, placed)
                check_keepouts(report, level, settings, placed)
                check_partition_pins(report, level, placed)
                if level == "dbf_tile":
                    check_tile_macros(report, placed)
            else:
                check_keepouts(report, level, settings, placed)
                found = check_top(report, settings, placed, arguments.eco_cells)
                if arguments.edge_cells:
                    check_edge_cells(report, placed, arguments.edge_cells, EDGE_REACH)
                if found:
                    check_partition_chains(report, placed, *found)
            check_layers(report, level, layers[level], placed)
            check_scan(report, level, settings, placed)
            if level in starts:
                start = open_block(os.path.join(ROOT, starts[level]))
                check_unchanged_wires(report, level, placed, start, starts[level])
        except Exception as error:
            report.item(level, "database", False, f"{type(error).__name__}: {error}")
    print(f"check_floorplan: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-python", os.path.abspath(__file__)] + sys.argv[1:])
    status = main()
    sys.stdout.flush()
    os._exit(status)
