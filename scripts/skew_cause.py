#!/usr/bin/env python3
"""Clock arms of two releases of the top compared: parasitics, wires and arrivals at the partition clock pins."""

import argparse
import re
import sys
from pathlib import Path

PARTITIONS = ("u_tile0", "u_tile1", "u_tile2", "u_tile3", "u_wsum")
CORNERS = ("SS", "FF")
ECO_PREFIXES = ("edge_", "hold_")
# Partners below this sum of coupling are left out of the listing
LISTED_FF = 0.05
# Nets whose total moved by this much get their partners listed
MOVED_FF = 0.2

NUMBER = r"(-?\d+\.\d+|none)"
LINES = {
    "arm": re.compile(r"skew: arm (\S+) stages (\d+) nets (\S+)$"),
    "stage": re.compile(rf"skew: stage corner (\w+) arm (\S+) net (\S+) driver (\S+) (\S+) loads (\d+) "
                        rf"arrival_ps {NUMBER} slew_ps {NUMBER} sink (\S+) arrival_ps {NUMBER} slew_ps {NUMBER}$"),
    "clock_pin": re.compile(r"skew: clock_pin corner (\w+) (\S+) (\w+) arrival_ps (-?\d+\.\d+) slew_ps (-?\d+\.\d+) "
                            r"arrival_min_ps (-?\d+\.\d+)$"),
    "leaf": re.compile(r"skew: leaf corner (\w+) net (\S+) registers (\d+) arrival_ps (-?\d+\.\d+) (-?\d+\.\d+) "
                       r"mean_ps (-?\d+\.\d+)$"),
    "wire": re.compile(r"skew: wire net (\S+) shapes (\d+) decoded (\w+) stream (\w+)$"),
    "wires": re.compile(r"skew: wires (\S+) nets (\d+)$"),
    "corner": re.compile(r"skew: corner (\w+) database (\S+) parasitics (\S+)$"),
}
FLAT = {
    "skew": re.compile(r"flat: clock corner (\w+) boundary_skew_ps (-?\d+\.\d+) insertion_ps (-?\d+\.\d+) (-?\d+\.\d+)$"),
    "pair": re.compile(r"flat: clock corner (\w+) worst_pair (\S+) (\S+) shared_ps (-?\d+\.\d+) "
                       r"unshared_ps (-?\d+\.\d+) (-?\d+\.\d+)$"),
    "spread": re.compile(r"flat: clock corner (\w+) level (\w+) port_registers (\d+) offset_ps (-?\d+\.\d+) "
                         r"(-?\d+\.\d+) mean_ps (-?\d+\.\d+)$"),
}


class Unread(Exception):
    pass


def is_eco(name):
    return name.startswith(ECO_PREFIXES)


# One session of flow/check_skew_cause.tcl: every line that starts with
# "skew:" must match, and each partition must have its arm and clock pin
def read_timing(path, wires_expected):
    figures = {"arms": {}, "stages": {}, "pins": {}, "leaves": {}, "wires": {}, "corner": None}
    for line in Path(path).read_text().splitlines():
        if not line.startswith("skew:"):
            continue
        for kind, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise Unread(f"{path}: unread line: {line[:160]}")
        fields = match.groups()
        if kind == "corner":
            figures["corner"] = fields[0]
            figures["spef"] = fields[2]
        elif kind == "arm":
            figures["arms"][fields[0]] = fields[2].split(",")
        elif kind == "stage":
            sink_arrival = float(fields[9])
            figures["stages"][(fields[1], fields[2])] = {"driver": fields[3], "master": fields[4], "sink": fields[8],
                                                          "arrival": sink_arrival, "slew": float(fields[10])}
        elif kind == "clock_pin":
            figures["pins"][fields[1]] = {"view": fields[2], "arrival": float(fields[3]), "slew": float(fields[4]),
                                          "arrival_min": float(fields[5])}
        elif kind == "leaf":
            figures["leaves"][fields[1]] = {"registers": int(fields[2]), "mean": float(fields[5])}
        elif kind == "wire":
            figures["wires"][fields[0]] = {"shapes": int(fields[1]), "decoded": fields[2], "stream": fields[3]}
        elif kind == "wires":
            figures["wires_file"] = fields[0]
    missing = [partition for partition in PARTITIONS if partition not in figures["arms"] or partition not in figures["pins"]]
    if figures["corner"] is None or missing:
        raise Unread(f"{path}: no corner line or no arm and clock pin for {' '.join(missing) or 'any partition'}")
    if wires_expected and "wires_file" not in figures:
        raise Unread(f"{path}: no wire lines")
    return figures


def arm_nets(figures):
    nets = []
    for end in figures["arms"]:
        for net in figures["arms"][end]:
            if net not in nets:
                nets.append(net)
    return nets


# SPEF: the name map, every pin's net from the *CONN sections, and for the
# nets asked for their total, ground and coupling capacitance by partner node
def read_spef(path, wanted):
    names = {}
    pin_net = {}
    nets = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                _, token, total = line.split()
                current = names.get(token, token)
                section = None
                if current in wanted:
                    nets[current] = {"token": token, "total": float(total), "ground": 0.0, "couplings": []}
                continue
            if line.startswith("*END"):
                current = None
                section = None
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split(None, 1)
                if len(fields) == 2 and re.match(r"^\*\d+$", fields[0]):
                    names[fields[0]] = fields[1].strip()
                    continue
                section = None
            if current is None:
                continue
            if line.startswith(("*CONN", "*CAP", "*RES")):
                section = line.strip()
                continue
            fields = line.split()
            if section == "*CONN" and len(fields) >= 2 and fields[0] in ("*I", "*P"):
                pin_net[fields[1]] = current
            elif section == "*CAP" and current in nets:
                if len(fields) == 3:
                    nets[current]["ground"] += float(fields[2])
                elif len(fields) == 4:
                    nets[current]["couplings"].append((fields[1], fields[2], float(fields[3])))
                else:
                    raise Unread(f"{path}: unread capacitance of {current}: {line.strip()}")
    if not names or not pin_net:
        raise Unread(f"{path}: no name map or no connections")
    absent = [net for net in wanted if net not in nets]
    if absent:
        raise Unread(f"{path}: no *D_NET for {' '.join(absent)}")
    return names, pin_net, nets


# Net of a node: an inner node *N:k is net *N's own, a pin node is the pin's net
def node_net(node, names, pin_net):
    if node in pin_net:
        return pin_net[node]
    prefix = node.split(":")[0]
    return names.get(prefix, prefix)


def partners(net, figures, names, pin_net):
    found = {}
    for first, second, value in figures["couplings"]:
        other = node_net(second, names, pin_net)
        if other == net:
            other = node_net(first, names, pin_net)
        found[other] = found.get(other, 0.0) + value
    return found


def parasitics(options):
    timing = read_timing(options.timing, wires_expected=False)
    wanted = arm_nets(timing)
    names, pin_net, nets = read_spef(options.spef, set(wanted))
    for net in wanted:
        figures = nets[net]
        coupled = partners(net, figures, names, pin_net)
        coupling = sum(coupled.values())
        eco = sum(value for other, value in coupled.items() if is_eco(other))
        listed = sorted(((value, other) for other, value in coupled.items() if value >= LISTED_FF / 1000.0), reverse=True)
        print(f"skew: parasitics net {net} total_ff {figures['total'] * 1000:.3f} ground_ff {figures['ground'] * 1000:.3f} "
              f"coupling_ff {coupling * 1000:.3f} eco_coupling_ff {eco * 1000:.3f} partners "
              + (",".join(f"{other}={value * 1000:.3f}" for value, other in listed) or "none"))


# Sections of a SPEF, each *D_NET to its *END, handed to a rewrite by net name
def rewrite_sections(source, target, rewrite):
    names = {}
    with open(source) as handle, open(target, "w") as out:
        block = None
        in_map = False
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not re.match(r"^\*\d+ ", line):
                in_map = False
            if in_map:
                fields = line.split(None, 1)
                if len(fields) == 2:
                    names[fields[0]] = fields[1].strip()
            if line.startswith("*D_NET"):
                block = [line]
                continue
            if block is None:
                out.write(line)
                continue
            block.append(line)
            if line.startswith("*END"):
                token = block[0].split()[1]
                out.writelines(rewrite(names.get(token, token), block))
                block = None


def cap_lines(block):
    section = None
    for line in block:
        if line.startswith(("*CONN", "*CAP", "*RES")):
            section = line.strip()
        yield section, line


# Copy of the SPEF without the coupling between an arm net and an ECO net.
# OpenSTA keeps each coupling capacitor in the section it was read from, so
# the arm nets' own sections are the ones that count for the arm.
def strip(options):
    timing = read_timing(options.timing, wires_expected=False)
    wanted = set(arm_nets(timing))
    names, pin_net, _ = read_spef(options.spef, wanted)
    dropped = []

    def rewrite(net, block):
        if net not in wanted:
            return block
        kept = []
        lost = 0.0
        for section, line in cap_lines(block):
            fields = line.split()
            if section == "*CAP" and len(fields) == 4:
                other = {node_net(fields[1], names, pin_net), node_net(fields[2], names, pin_net)} - {net}
                if any(is_eco(name) for name in other):
                    lost += float(fields[3])
                    dropped.append(net)
                    continue
            kept.append(line)
        head = kept[0].split()
        kept[0] = f"*D_NET {head[1]} {float(head[2]) - lost:.6g}\n"
        return kept

    rewrite_sections(options.spef, options.out, rewrite)
    print(f"skew: stripped {options.out} capacitors {len(dropped)} nets {len(set(dropped))}")
    if not dropped:
        raise Unread(f"{options.spef}: no coupling between an arm net and an ECO net to strip")


# Copy of the SPEF with the arm nets' sections of another release's SPEF,
# renumbered to this file's name map. Each coupling capacitor goes to ground
# at its own node, which is how OpenSTA reduces it at a coupling factor of 1.
def transplant(options):
    timing = read_timing(options.timing, wires_expected=False)
    wanted = set(arm_nets(timing))
    donor_names, donor_pins, _ = read_spef(options.donor, wanted)
    target_names, _, _ = read_spef(options.spef, wanted)
    tokens = {name: token for token, name in target_names.items()}
    donor_blocks = {}

    def keep(net, block):
        if net in wanted:
            donor_blocks[net] = block
        return []

    rewrite_sections(options.donor, "/dev/null", keep)

    def renumber(node):
        prefix, _, rest = node.partition(":")
        if not re.match(r"^\*\d+$", prefix):
            return node
        name = donor_names[prefix]
        if name not in tokens:
            raise Unread(f"{options.spef}: no {name} of {options.donor}")
        return tokens[name] + (":" + rest if rest else "")

    def rewrite(net, block):
        if net not in wanted:
            return block
        lines = []
        for section, line in cap_lines(donor_blocks[net]):
            fields = line.split()
            if line.startswith("*D_NET"):
                lines.append(f"*D_NET {renumber(fields[1])} {fields[2]}\n")
            elif section == "*CONN" and len(fields) >= 2 and fields[0] in ("*I", "*P"):
                lines.append(" ".join([fields[0], renumber(fields[1])] + fields[2:]) + "\n")
            elif section == "*CAP" and len(fields) == 4:
                mine = fields[1] if node_net(fields[1], donor_names, donor_pins) == net else fields[2]
                lines.append(f"{fields[0]} {renumber(mine)} {fields[3]}\n")
            elif section in ("*CAP", "*RES") and len(fields) >= 3:
                lines.append(" ".join([fields[0]] + [renumber(field) for field in fields[1:-1]] + [fields[-1]]) + "\n")
            else:
                lines.append(line)
        return lines

    rewrite_sections(options.spef, options.out, rewrite)
    print(f"skew: transplanted {options.out} nets {len(donor_blocks)} from {options.donor}")
    if set(donor_blocks) != wanted:
        raise Unread(f"{options.donor}: no section for {' '.join(sorted(wanted - set(donor_blocks)))}")


def parse_parasitics(path):
    found = {}
    pattern = re.compile(r"skew: parasitics net (\S+) total_ff (\S+) ground_ff (\S+) coupling_ff (\S+) "
                         r"eco_coupling_ff (\S+) partners (\S+)$")
    for line in Path(path).read_text().splitlines():
        if not line.startswith("skew: parasitics"):
            continue
        match = pattern.match(line)
        if not match:
            raise Unread(f"{path}: unread line: {line[:160]}")
        net, total, ground, coupling, eco, listed = match.groups()
        found[net] = {"total": float(total), "ground": float(ground), "coupling": float(coupling), "eco": float(eco),
                      "partners": [] if listed == "none" else [item.split("=") for item in listed.split(",")]}
    if not found:
        raise Unread(f"{path}: no parasitics lines")
    return found


def read_flat(folder):
    found = {}
    for corner in CORNERS:
        path = Path(folder) / f"func_{corner}.log"
        figures = {"spread": {}}
        for line in path.read_text().splitlines():
            for kind, pattern in FLAT.items():
                match = pattern.match(line)
                if not match:
                    continue
                fields = match.groups()
                if kind == "skew":
                    figures["skew"] = float(fields[1])
                elif kind == "pair":
                    figures["pair"] = (fields[1], fields[2], float(fields[4]), float(fields[5]))
                else:
                    figures["spread"][fields[1]] = float(fields[5])
        if "skew" not in figures or "pair" not in figures or any(tile not in figures["spread"] for tile in PARTITIONS):
            raise Unread(f"{path}: no boundary skew, worst pair or port register spread of every partition")
        found[corner] = figures
    return found


# Clock tree path of a partition's Liberty view at its clock pin: a scalar,
# or a table on the pin's slew, read at that slew
def view_insertion(library, slew):
    text = Path(library).read_text()
    pin = re.search(r'pin\("clk"\)\s*\{(.*?)\n    \}', text, re.S)
    if not pin:
        raise Unread(f"{library}: no clk pin")
    found = {}
    for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", pin.group(1), re.S):
        kind = re.search(r"timing_type\s*:\s*(\w+)", timing.group(1))
        rise = re.search(r"cell_rise\((\w+)\)\s*\{(.*?)\}", timing.group(1), re.S)
        if not kind or not rise:
            continue
        values = [float(value) for value in re.findall(r"-?\d+\.\d+", re.search(r'values\("([^)]*)"\)', rise.group(2)).group(1))]
        index = re.search(r'index_1\("([^"]*)"\)', rise.group(2))
        if rise.group(1) == "scalar":
            found[kind.group(1)] = (values[0], "scalar")
        elif index:
            points = [float(value) for value in index.group(1).split(",")]
            found[kind.group(1)] = (interpolate(points, values, slew), "table")
        else:
            raise Unread(f"{library}: clk template {rise.group(1)} has no index on the pin's slew here")
    if "max_clock_tree_path" not in found or "min_clock_tree_path" not in found:
        raise Unread(f"{library}: no min and max clock tree path at the clk pin")
    return found


def interpolate(points, values, at):
    for index in range(len(points) - 1):
        if at <= points[index + 1] or index == len(points) - 2:
            low, high = points[index], points[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (at - low) / (high - low)
    return values[0]


def delta(after, before):
    return f"{after - before:+.2f}"


def compare(options):
    releases = {}
    for label, folder, flat in (("before", options.before, options.flat_before), ("after", options.after, options.flat_after)):
        folder = Path(folder)
        release = {"timing": {}, "parasitics": {}, "flat": read_flat(flat)}
        for corner in CORNERS:
            release["timing"][corner] = read_timing(folder / f"{corner}.log", wires_expected=(corner == "SS"))
            release["parasitics"][corner] = parse_parasitics(folder / f"{corner}_parasitics.log")
        release["wires"] = {}
        for line in Path(release["timing"]["SS"]["wires_file"]).read_text().splitlines():
            name, *fingerprint = line.split()
            release["wires"][name] = fingerprint
        releases[label] = release
    variants = {kind: {corner: read_timing(Path(options.after) / f"{corner}_{kind}.log", wires_expected=False)
                       for corner in CORNERS} for kind in ("transplanted", "stripped")}
    before, after = releases["before"], releases["after"]
    names = (options.before_name, options.after_name)

    # Extraction of each release
    for label, release in (("before", before), ("after", after)):
        for corner in CORNERS:
            spef = release["timing"][corner]["spef"]
            with open(spef) as handle:
                header = dict(re.findall(r'^\*(PROGRAM|VERSION|DATE) "([^"]*)"', "".join(next(handle) for _ in range(8)), re.M))
            print(f"skew: extraction {label} corner {corner} {spef} {header.get('PROGRAM')} {header.get('VERSION')} "
                  f"{header.get('DATE')}")

    # Top registers of the flat timing's worst pairs, at the end of their own arms
    registers = [end for end in after["timing"]["SS"]["arms"] if end not in PARTITIONS and end in before["timing"]["SS"]["arms"]]
    ends = list(PARTITIONS) + registers

    # Cells on the arms
    cells = [[(stage["driver"], stage["master"]) for (end, net), stage in sorted(release["timing"]["SS"]["stages"].items())
              if end in ends] for release in (before, after)]
    swapped = sorted(set(cells[0]) ^ set(cells[1]))
    print(f"skew: arm cells {len(set(cells[1]))} changed {len(swapped)}"
          + "".join(f" {driver}:{master}" for driver, master in swapped))

    # Sign-off extracts one corner and copies it, so the arm tables use SS
    for label, release in (("before", before), ("after", after)):
        same = release["parasitics"]["SS"] == release["parasitics"]["FF"]
        print(f"skew: parasitics {label} arm nets at FF {'the same as' if same else 'differ from'} SS")

    # Partition clock pins
    print(f"skew: clock pins, {names[0]} against {names[1]} (ps); view = the partition view's clock tree path, "
          f"max rise; registers = flat timing's mean at the partition's port registers")
    print(f"skew: {names[1]} again with {names[0]}'s arm parasitics (transplanted) and without the arms' coupling "
          f"to ECO nets (stripped), against {names[0]}")
    print("skew:   partition corner   arrival before   after  change   slew before  after   view before   after  "
          "registers before  after  change   transplanted  change   stripped  change")
    for corner in CORNERS:
        for partition in PARTITIONS:
            pins = [release["timing"][corner]["pins"][partition] for release in (before, after)]
            library = Path(options.views) / f"{pins[0]['view']}_{corner}.lib"
            views = [view_insertion(library, pin["slew"])["max_clock_tree_path"] for pin in pins]
            flats = [release["flat"][corner]["spread"][partition] for release in (before, after)]
            moved = [variants[kind][corner]["pins"][partition]["arrival"] for kind in ("transplanted", "stripped")]
            print(f"skew:   {partition:9s} {corner:6s}  {pins[0]['arrival']:15.2f} {pins[1]['arrival']:7.2f} "
                  f"{delta(pins[1]['arrival'], pins[0]['arrival']):>7s}   {pins[0]['slew']:11.2f} {pins[1]['slew']:6.2f}   "
                  f"{views[0][0]:11.2f} {views[1][0]:7.2f}  {flats[0]:16.1f} {flats[1]:6.1f} "
                  f"{delta(flats[1], flats[0]):>7s}   {moved[0]:12.2f} {delta(moved[0], pins[0]['arrival']):>7s}   "
                  f"{moved[1]:8.2f} {delta(moved[1], pins[0]['arrival']):>7s}")
    for corner in CORNERS:
        for register in registers:
            timings = [before["timing"][corner], after["timing"][corner], variants["transplanted"][corner]]
            arrivals = [timing["stages"][(register, timing["arms"][register][-1])]["arrival"] for timing in timings]
            print(f"skew: register corner {corner} pin {register} arrival_ps {arrivals[0]:.2f} {arrivals[1]:.2f} "
                  f"change {delta(arrivals[1], arrivals[0])} transplanted {arrivals[2]:.2f}")
    for partition in ("dbf_tile", "dbf_wsum"):
        for corner in CORNERS:
            paths = view_insertion(Path(options.views) / f"{partition}_{corner}.lib", 0.0)
            latency = float((Path(options.views) / f"{partition}_{corner}.latency").read_text())
            print(f"skew: view {partition} corner {corner} clock_tree_path_ps min {paths['min_clock_tree_path'][0]:.2f} "
                  f"max {paths['max_clock_tree_path'][0]:.2f} ({paths['max_clock_tree_path'][1]}) "
                  f"mean_register_latency_ps {latency:.2f}")

    common = set(before["wires"]) & set(after["wires"])
    changed = sorted(net for net in common if before["wires"][net] != after["wires"][net])

    def kind(net):
        return "eco" if is_eco(net) else "rerouted" if net in changed else "same wire"

    # Arm nets
    print("skew: arm nets (fF), stage = the driving cell and its net, from the driver's input to the arm's next pin, "
          "on the first arm that holds the net (ps)")
    print("skew:   net                                  total before  after  coupling before  after  eco   wire      "
          "stage SS  FF   eco partners")
    seen = []
    for partition in ends:
        for net in before["timing"]["SS"]["arms"][partition]:
            if net in seen:
                continue
            seen.append(net)
            figures = [release["parasitics"]["SS"][net] for release in (before, after)]
            wires = [release["wires"].get(net) for release in (before, after)]
            wire = "same" if wires[0] == wires[1] and wires[0] is not None else "changed"
            changes = []
            for corner in CORNERS:
                stage_delays = []
                for release in (before, after):
                    arm = release["timing"][corner]["arms"][partition]
                    stages = release["timing"][corner]["stages"]
                    position = arm.index(net)
                    start = 0.0 if position == 0 else stages[(partition, arm[position - 1])]["arrival"]
                    stage_delays.append(stages[(partition, net)]["arrival"] - start)
                changes.append(delta(stage_delays[1], stage_delays[0]))
            eco_partners = [f"{other}={value}" for other, value in figures[1]["partners"] if is_eco(other)]
            print(f"skew:   {net:36s} {figures[0]['total']:12.2f} {figures[1]['total']:6.2f} "
                  f"{figures[0]['coupling']:15.2f} {figures[1]['coupling']:6.2f} {figures[1]['eco']:4.2f}  {wire:8s} "
                  f"{changes[0]:>8s} {changes[1]:>6s}   {' '.join(eco_partners) or 'none'}")

    # Partners of the nets whose capacitance moved most
    for net in seen:
        figures = [release["parasitics"]["SS"][net] for release in (before, after)]
        if abs(figures[1]["total"] - figures[0]["total"]) < MOVED_FF:
            continue
        listed = [{other: float(value) for other, value in release["partners"]} for release in figures]
        changes = sorted(((listed[1].get(other, 0.0) - listed[0].get(other, 0.0), other)
                          for other in set(listed[0]) | set(listed[1])), key=lambda item: -abs(item[0]))
        print(f"skew: partners net {net} total {delta(figures[1]['total'], figures[0]['total'])} ground "
              f"{delta(figures[1]['ground'], figures[0]['ground'])} coupling {delta(figures[1]['coupling'], figures[0]['coupling'])} "
              f"by partner " + ",".join(f"{other}={change:+.2f}({kind(other)})" for change, other in changes
                                        if abs(change) >= LISTED_FF))

    # Wires of the whole top
    clocks = [net for net in changed if net.startswith(("clk", "clock_", "clknet_"))]
    arms_changed = [net for net in seen if net in changed]
    print(f"skew: wires nets {len(before['wires'])} and {len(after['wires'])} common {len(common)} changed {len(changed)} "
          f"arm_nets_changed {len(arms_changed)} clock_nets_changed {','.join(clocks) or 'none'}")

    # The top's own registers by clock group
    for corner in CORNERS:
        groups = {}
        for net, figures in before["timing"][corner]["leaves"].items():
            if net not in after["timing"][corner]["leaves"]:
                raise Unread(f"leaf {net} of {names[0]} is not in {names[1]}")
            group = re.sub(r"^clknet_\w*?_leaf_|^clknet_\d+_\d+_\d+_|^clknet_leaf_\d+_", "", net)
            groups.setdefault(group, []).append(after["timing"][corner]["leaves"][net]["mean"] - figures["mean"])
        for group, changes in sorted(groups.items()):
            print(f"skew: top registers corner {corner} group {group} leaves {len(changes)} "
                  f"change_ps {min(changes):+.2f} {max(changes):+.2f}")
        for net in clocks:
            if net in before["timing"][corner]["leaves"]:
                print(f"skew: rerouted leaf corner {corner} net {net} mean_ps "
                      f"{before['timing'][corner]['leaves'][net]['mean']:.2f} {after['timing'][corner]['leaves'][net]['mean']:.2f}")

    # Flat timing
    for corner in CORNERS:
        flats = [release["flat"][corner] for release in (before, after)]
        print(f"skew: flat corner {corner} boundary_skew_ps {flats[0]['skew']:.1f} {flats[1]['skew']:.1f} "
              f"worst_pair {flats[1]['pair'][0]} {flats[1]['pair'][1]} unshared_ps "
              f"{flats[0]['pair'][2]:.1f} {flats[0]['pair'][3]:.1f} to {flats[1]['pair'][2]:.1f} {flats[1]['pair'][3]:.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("parasitics", help="arm nets' capacitance from one SPEF")
    one.add_argument("--timing", required=True, help="log of flow/check_skew_cause.tcl that names the arm nets")
    one.add_argument("--spef", required=True)
    cut = commands.add_parser("strip", help="copy of a SPEF without the arm nets' coupling to ECO nets")
    cut.add_argument("--timing", required=True)
    cut.add_argument("--spef", required=True)
    cut.add_argument("--out", required=True)
    graft = commands.add_parser("transplant", help="copy of a SPEF with another SPEF's arm nets, coupling grounded")
    graft.add_argument("--timing", required=True)
    graft.add_argument("--spef", required=True)
    graft.add_argument("--donor", required=True)
    graft.add_argument("--out", required=True)
    both = commands.add_parser("compare", help="table of two releases")
    both.add_argument("--before", required=True)
    both.add_argument("--after", required=True)
    both.add_argument("--before-name", default="before")
    both.add_argument("--after-name", default="after")
    both.add_argument("--flat-before", required=True, help="flat timing logs (func_SS.log, func_FF.log) of the first")
    both.add_argument("--flat-after", required=True)
    both.add_argument("--views", required=True, help="folder of the partitions' Liberty views")
    options = parser.parse_args()
    try:
        {"parasitics": parasitics, "strip": strip, "transplant": transplant, "compare": compare}[options.command](options)
    except (Unread, OSError, KeyError, ValueError) as error:
        print(f"skew: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
