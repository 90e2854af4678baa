#!/usr/bin/env python3
"""Scan shift simulation through every chain of the three levels' netlists, linked together."""

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import flat_timing

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/scan/dbf_scan_tb.sv"
MACRO_MODEL = ROOT / "tb/fakeregfile_64x64.sv"
EXPORT = ROOT / "flow/check_flat_export.tcl"
LIBERTY = "platforms/asap7/lib/NLDM"
VT_TAGS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
LEVELS = ("dbf_tile", "dbf_wsum", "dbf_top")

# Chains of the specification and the level that holds each
CHAINS = 34
MAX_LENGTH = 800
PATTERN_MIN_BITS = 256
PATTERN_MARGIN = 64
SPARE_PREFIX = "spare_"
SPARE_TIED_PINS = ("CLK", "SE", "SI")


def chain_level(chain):
    if chain < 24:
        return f"u_tile{chain // 6}/"
    if chain < 30:
        return "u_wsum/"
    return ""


# Structural Verilog as OpenROAD writes it
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S))")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.loads = {}

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def direction(self, bit):
        return self.directions.get(bit.split("[")[0] if not bit.startswith("\\") else bit)


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            if text[position:].strip():
                raise ValueError(f"unreadable netlist text {text[position:position + 40]!r}")
            break
        position = match.end()
        escaped, word, constant, number, symbol = match.groups()
        if escaped or word:
            found.append(("id", escaped or word))
        elif constant:
            found.append(("const", constant))
        elif number:
            found.append(("num", int(number)))
        elif symbol:
            found.append(("sym", symbol))
    return found


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else ("end", None)

    def take(self, kind=None, value=None):
        item = self.peek()
        if (kind and item[0] != kind) or (value is not None and item[1] != value):
            raise ValueError(f"netlist: expected {value or kind}, found {item[1]!r}")
        self.index += 1
        return item[1]

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] != ",":
                    self.take("sym", "}")
                    return bits
                self.take()
        if kind == "const":
            self.take()
            width, _, digits = value.partition("'")
            number = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0].lower()])
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
        name = self.take("id")
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take()
        high = self.take("num")
        low = high
        if self.peek()[1] == ":":
            self.take()
            low = self.take("num")
        self.take("sym", "]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def module(self):
        self.take("id", "module")
        module = Module(self.take("id"))
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                module.ports.append(self.take("id"))
                if self.peek()[1] == ",":
                    self.take()
            self.take()
        self.take("sym", ";")
        while True:
            value = self.peek()[1]
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.take()
                width = None
                if self.peek()[1] == "[":
                    self.take()
                    msb = self.take("num")
                    self.take("sym", ":")
                    width = (msb, self.take("num"))
                    self.take("sym", "]")
                while True:
                    name = self.take("id")
                    if width:
                        module.widths[name] = width
                    if value != "wire":
                        module.directions[name] = value
                    if self.peek()[1] != ",":
                        break
                    self.take()
                self.take("sym", ";")
                continue
            if value == "assign":
                raise ValueError(f"netlist: {module.name} has an assign statement, which this check does not read")
            instance = Instance(self.take("id"), self.take("id"))
            self.take("sym", "(")
            while self.peek()[1] != ")":
                self.take("sym", ".")
                pin = self.take("id")
                self.take("sym", "(")
                instance.pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
                self.take("sym", ")")
                if self.peek()[1] == ",":
                    self.take()
            self.take()
            self.take("sym", ";")
            module.instances.append(instance)


def read_netlists(paths):
    modules = {}
    for path in paths:
        parser = Parser(Path(path).read_text())
        while parser.peek()[0] != "end":
            module = parser.module()
            modules[module.name] = module
    return modules


def used_cells(modules):
    return sorted({instance.cell for module in modules.values() for instance in module.instances
                   if instance.cell not in modules and instance.cell != "fakeregfile_64x64"})


def liberty_files(cells):
    """The kit's Liberty files at SS for the flavours that the netlists use."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ValueError("FLOW_HOME is not set")
    tags = {match.group(1) for match in (re.search(r"_ASAP7_75t_(\w+)$", cell) for cell in cells) if match}
    if tags - set(VT_TAGS):
        raise ValueError(f"cells of unknown flavours {sorted(tags - set(VT_TAGS))}")
    paths = []
    for tag in sorted(tags):
        vt = VT_TAGS[tag]
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            date = "220122" if group == "INVBUF" else "211120"
            paths.append(Path(flow_home) / LIBERTY / f"asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib.gz")
        paths.append(Path(flow_home) / LIBERTY / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise ValueError(f"Liberty not found: {missing[:3]}")
    return paths


class Design:
    """Hierarchical netlist with the loads and drivers of every net and the pin directions of every cell."""

    def __init__(self, modules, directions, top):
        self.modules = modules
        self.directions = directions
        self.top = top
        self.drivers = {}
        for module in modules.values():
            drivers = self.drivers.setdefault(module.name, {})
            for instance in module.instances:
                for pin, bits in instance.pins.items():
                    direction = self.pin_direction(instance, pin)
                    if direction == "output" and instance.cell not in self.modules:
                        for bit in bits:
                            drivers.setdefault(bit, []).append(instance)
                    if direction != "input":
                        continue
                    for position, bit in enumerate(bits):
                        module.loads.setdefault(bit, []).append((instance, pin, position))

    def pin_direction(self, instance, pin):
        if instance.cell in self.modules:
            return self.modules[instance.cell].directions.get(pin)
        if instance.cell in self.directions:
            return self.directions[instance.cell].get(pin)
        return "input" if not pin.endswith("out") and not pin.startswith("rdata") else "output"

    def follow(self, frames, net, parity):
        """Scan inputs and top-level ports reached from a net through buffers, inverters and hierarchy."""
        reached = []
        pending = [(frames, net, parity)]
        seen = set()
        while pending:
            frames, net, parity = pending.pop()
            key = (tuple(id(frame[1]) for frame in frames), net)
            if key in seen:
                continue
            seen.add(key)
            module = self.modules[frames[-1][0]]
            path = "".join(frame[2] for frame in frames)
            if module.direction(net) == "output":
                if len(frames) == 1:
                    reached.append(("port", net, None, parity, frames))
                else:
                    parent = frames[-2][0]
                    instance = frames[-1][1]
                    port = net.split("[")[0]
                    outer = instance.pins.get(port, [])
                    inner = module.bits(port)
                    if len(outer) == len(inner):
                        pending.append((frames[:-1], outer[inner.index(net)], parity))
            for instance, pin, position in module.loads.get(net, []):
                cell = instance.cell
                if cell in self.modules:
                    child = self.modules[cell]
                    inner = child.bits(pin)
                    if len(inner) == len(instance.pins[pin]):
                        pending.append((frames + [(cell, instance, instance.name.lstrip("\\") + "/")],
                                        inner[position], parity))
                elif re.match(r"(BUF|HB)", cell) and pin == "A":
                    pending.append((frames, instance.pins["Y"][0], parity))
                elif cell.startswith("INV") and pin == "A":
                    pending.append((frames, instance.pins["Y"][0], parity ^ 1))
                elif cell.startswith("SDF") and pin == "SI":
                    reached.append(("flop", path + instance.name.lstrip("\\"), instance, parity, frames))
        return reached

    def scan_flops(self, frames=None, with_module=False):
        frames = frames or [(self.top, None, "")]
        module = self.modules[frames[-1][0]]
        path = "".join(frame[2] for frame in frames)
        found = []
        for instance in module.instances:
            if instance.cell in self.modules:
                found += self.scan_flops(frames + [(instance.cell, instance, instance.name.lstrip("\\") + "/")],
                                         with_module)
            elif instance.cell.startswith("SDF"):
                name = path + instance.name.lstrip("\\")
                found.append((name, instance, module.name) if with_module else name)
        return found

    def plain_spare_flops(self, frames=None):
        """Spare flops without scan (the weight-and-sum's), with their module."""
        frames = frames or [(self.top, None, "")]
        module = self.modules[frames[-1][0]]
        path = "".join(frame[2] for frame in frames)
        found = []
        for instance in module.instances:
            if instance.cell in self.modules:
                found += self.plain_spare_flops(frames + [(instance.cell, instance, instance.name.lstrip("\\") + "/")])
            elif instance.cell.startswith("DFF") and instance.name.lstrip("\\").startswith(SPARE_PREFIX):
                found.append((path + instance.name.lstrip("\\"), instance, module.name))
        return found

    def untied_pins(self, instance, module, pins=SPARE_TIED_PINS):
        """Pins among CLK, SE and SI (CLK and D of a flop without scan) that
        neither a constant nor a TIELO cell's output holds."""
        untied = []
        for pin in pins:
            bits = instance.pins.get(pin, [])
            drivers = self.drivers[module].get(bits[0], []) if len(bits) == 1 else []
            constant = len(bits) == 1 and bits[0] in ("1'b0", "1'b1")
            if not constant and not (len(drivers) == 1 and drivers[0].cell.startswith("TIELO")):
                untied.append(pin)
        return untied

    def spare_flops(self, used):
        """Spare flops in no chain: those held by tie cells, by level, and those with a pin that is not."""
        tied = {}
        untied = []
        for name, instance, module in self.scan_flops(with_module=True):
            if name in used or not instance.name.lstrip("\\").startswith(SPARE_PREFIX):
                continue
            pins = self.untied_pins(instance, module)
            if pins:
                untied.append((name, pins))
            else:
                tied.setdefault(module, set()).add(name)
        for name, instance, module in self.plain_spare_flops():
            pins = self.untied_pins(instance, module, ("CLK", "D"))
            if pins:
                untied.append((name, pins))
            else:
                tied.setdefault(module, set()).add(name)
        return tied, untied


# Each chain from its scan_in to a scan_out: flops in order, inversions, and problems
def trace_chains(design):
    chains = {}
    used = {}
    problems = []
    for chain in range(CHAINS):
        frames = [(design.top, None, "")]
        net = f"scan_in[{chain}]"
        parity = 0
        flops = []
        end = None
        while True:
            reached = design.follow(frames, net, parity)
            ends = [item for item in reached if item[0] == "flop"
                    or (item[0] == "port" and item[1].startswith("scan_out["))]
            if len(ends) != 1:
                what = "stops" if not ends else f"branches to {[item[1] for item in ends][:3]}"
                problems.append(f"chain {chain} {what} after {len(flops)} flops")
                break
            kind, name, instance, parity, frames = ends[0]
            if kind == "port":
                end = name
                break
            if name in used:
                problems.append(f"chain {chain} meets {name} of chain {used[name]}")
                break
            if len(flops) > 4 * MAX_LENGTH:
                problems.append(f"chain {chain} runs past {4 * MAX_LENGTH} flops")
                break
            used[name] = chain
            flops.append(name)
            parity ^= 1
            net = instance.pins["QN"][0] if instance.pins.get("QN") else None
            if net is None:
                problems.append(f"chain {chain} stops at the open output of {name}")
                break
        chains[chain] = {"flops": flops, "parity": parity, "end": end}
        if end is not None and end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end}")
        level = chain_level(chain)
        strays = [name for name in flops if (name.startswith(level) if level else "/" not in name) is False]
        if strays:
            problems.append(f"chain {chain} leaves its level {level.rstrip('/') or 'dbf_top'} at {strays[0]}")
        if len(flops) > MAX_LENGTH:
            problems.append(f"chain {chain} has {len(flops)} flops, at most {MAX_LENGTH}")
    # Spare flops wait, tied, for a later change to stitch them
    tied, untied = design.spare_flops(used)
    spares = set().union(*tied.values(), (name for name, _ in untied))
    outside = [name for name in design.scan_flops() if name not in used and name not in spares]
    if outside:
        problems.append(f"{len(outside)} scan flops in no chain, first {outside[:3]}")
    if untied:
        problems.append(f"{len(untied)} spare flops in no chain without CLK, SE and SI tied, first "
                        + ", ".join(f"{name} ({' '.join(pins)} not tied)" for name, pins in untied[:3]))
    return chains, problems


# Pseudo-random patterns, one stream a chain
def patterns(seed, bits):
    generator = random.Random(seed)
    return [[generator.getrandbits(1) for _ in range(bits)] for _ in range(CHAINS)]


def run(command, log, timeout, cwd=None):
    with open(log, "w") as out:
        out.write(" ".join(str(part) for part in command) + "\n")
        out.flush()
        try:
            result = subprocess.run([str(part) for part in command], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            out.write(f"time-out after {timeout} s\n")
            return None, ""
        out.write(result.stdout)
    return result.returncode, result.stdout


def export_netlists(options, out, problems, databases=None):
    paths = {}
    databases = databases or {level: getattr(options, level) for level in LEVELS}
    for level, database in databases.items():
        database = Path(database)
        if not database.is_file():
            problems.append(f"{level}: database {database} not found")
            continue
        paths[level] = out / f"{level}.v"
        paths[level].unlink(missing_ok=True)
        environment = dict(os.environ, CHECK_ODB=str(database), CHECK_NETLIST=str(paths[level]), CHECK_SPEF="",
                           CHECK_VIEWS=" ".join(options.views if level == "dbf_top" else []), THREADS="2")
        command = [options.openroad, "-no_init", "-no_splash", "-exit", EXPORT]
        with open(out / f"export_{level}.log", "w") as log:
            try:
                status = subprocess.run([str(part) for part in command], stdout=log, stderr=subprocess.STDOUT,
                                        env=environment, timeout=options.timeout).returncode
            except subprocess.TimeoutExpired:
                status = None
        text = (out / f"export_{level}.log").read_text()
        unread = flat_timing.export_log_problems(level, out / f"export_{level}.log")
        if status != 0 or not paths[level].is_file() or f"check_export: netlist {paths[level]}" not in text:
            problems.append(f"{level}: no netlist from {database}, see {out / f'export_{level}.log'}")
        elif unread:
            problems += unread
        else:
            print(f"scan_shift: {level} netlist from {database}")
    return paths


# Chains against those of a reference top, for an ECO: each chain the same flops in the same
# order, apart from the flops that the ECO adds, each right after the flop that it names
def compare_chains(chains, reference, added):
    problems = []
    placed = {}
    for chain, flop, after in added:
        flops = chains[chain]["flops"]
        if flop not in flops:
            problems.append(f"chain {chain}: the added flop {flop} is not in it")
            continue
        position = flops.index(flop)
        before = flops[position - 1] if position else f"scan_in[{chain}]"
        if before != after:
            problems.append(f"chain {chain}: {flop} follows {before}, expected {after}")
        placed.setdefault(chain, []).append(flop)
        print(f"scan_shift: chain {chain}: {flop} is flop {position + 1}, after {before}")
    for chain in range(CHAINS):
        flops = [name for name in chains[chain]["flops"] if name not in placed.get(chain, [])]
        old = reference[chain]["flops"]
        if flops != old:
            first = next((index for index, pair in enumerate(zip(flops, old)) if pair[0] != pair[1]),
                         min(len(flops), len(old)))
            problems.append(f"chain {chain}: {len(flops)} flops besides the added ones against {len(old)} in the "
                            f"reference, first difference at flop {first + 1}")
        elif chain in placed:
            print(f"scan_shift: chain {chain}: {len(chains[chain]['flops'])} flops, {len(old)} in the reference")
    if not problems:
        print("scan_shift: every other chain holds the same flops as in the reference")
    return problems


# Deliberate damage in a scratch copy: the scan input of a chain's middle flop is tied low
def break_chain(paths, chains, chain, out):
    flops = chains[chain]["flops"]
    if not flops:
        raise ValueError(f"chain {chain} has no flop to break")
    victim = flops[len(flops) // 2]
    level = chain_level(chain)
    module = "dbf_top" if not level else ("dbf_tile" if level.startswith("u_tile") else "dbf_wsum")
    local = victim[len(level):]
    text = paths[module].read_text()
    pattern = re.compile(r"(\s" + re.escape("\\" + local if not re.fullmatch(r"\w+", local) else local)
                         + r"\s*\((?:[^;]*?))\.SI\([^)]*\)", re.S)
    damaged, count = pattern.subn(r"\1.SI(1'b0)", text, count=1)
    if count != 1:
        raise ValueError(f"flop {victim} not found in the {module} netlist")
    scratch = out / f"{module}.damaged.v"
    scratch.write_text(damaged)
    paths = dict(paths)
    paths[module] = scratch
    print(f"scan_shift: deliberate damage, scan input of {victim} (flop {len(flops) // 2} of chain {chain}) tied low")
    return paths


# Cell models from the kit's Liberty functions, which simulate far faster than the kit's Verilog
# models with their timing-check gates. Flops and clock gates come from their ff and
# clock-gating groups; any other sequential cell has no model here and fails the check.
def liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = (gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) in wanted and match.group(1) not in cells:
                cells[match.group(1)] = group_body(text, match.end())
    return cells


def group_body(text, start):
    depth = 1
    for brace in re.finditer(r"[{}]", text[start:]):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[start:start + brace.start()]
    raise ValueError("Liberty: unbalanced braces")


def subgroups(body, kind):
    found = []
    for match in re.finditer(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{", body):
        found.append((match.group(1).replace('"', "").strip(), group_body(body, match.end())))
    return found


def attribute(body, name):
    """A simple attribute of this group, not of the groups inside it."""
    while True:
        flat = re.sub(r"\{[^{}]*\}", "", body)
        if flat == body:
            break
        body = flat
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def verilog_expression(function):
    if re.search(r"[^\w\s!*+^()&|]", function):
        raise ValueError(f"Liberty function {function!r} is not read")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def pin_directions(cells):
    return {cell: {name: attribute(pin, "direction") for name, pin in subgroups(body, "pin")}
            for cell, body in cells.items()}


def cell_models(used, cells, path):
    missing = [cell for cell in used if cell not in cells]
    lines = ["// Generated by scripts/scan_shift.py from the kit's Liberty: cell functions for a zero-delay run"]
    for cell in used:
        if cell not in cells:
            continue
        body = cells[cell]
        pins = {name: pin for name, pin in subgroups(body, "pin")}
        directions = {name: attribute(pin, "direction") for name, pin in pins.items()}
        ports = [name for name, direction in directions.items() if direction in ("input", "output")]
        lines.append(f"module {cell} ({', '.join(ports)});")
        lines += [f"  {directions[name]} {name};" for name in ports]
        flops = subgroups(body, "ff")
        gating = attribute(body, "clock_gating_integrated_cell")
        if flops:
            states, ff = flops[0]
            state, inverse = [name.strip() for name in states.split(",")]
            clock = attribute(ff, "clocked_on")
            if not re.fullmatch(r"\w+", clock or ""):
                missing.append(cell)
                continue
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            lines.append(f"  always @(posedge {clock}) {state} <= {verilog_expression(attribute(ff, 'next_state'))};")
        elif gating == "latch_posedge_precontrol":
            role = {key: next((name for name, pin in pins.items() if attribute(pin, key) == "true"), None)
                    for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin")}
            clock, enable, test, out = role.values()
            if None in role.values():
                missing.append(cell)
                continue
            lines.append("  reg latched;")
            lines.append(f"  always_latch if (!{clock}) latched = {enable} | {test};")
            lines.append(f"  assign {out} = {clock} & latched;")
            directions[out] = "done"
        elif gating or subgroups(body, "latch") or subgroups(body, "statetable"):
            missing.append(cell)
            continue
        for name in ports:
            if directions[name] == "output":
                function = attribute(pins[name], "function")
                if function is None:
                    missing.append(cell)
                    break
                lines.append(f"  assign {name} = {verilog_expression(function)};")
        lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return used, sorted(set(missing))


LINES = {
    "scan": re.compile(r"SCAN (\d+) ([01xXzZ]{34})$"),
    "done": re.compile(r"SCAN DONE (\d+) edges$"),
    "finish": re.compile(r"\S+:\d+: \$finish called at \d+ \(\d+[munpf]?s\)$"),
    "collision": re.compile(r"ERROR: \S+fakeregfile_64x64\.sv:\d+: fakeregfile_64x64: read and write of word \d+ at one edge$"),
    "where": re.compile(r"\s+Time: \d+\s+Scope: \S+$"),
}

# Icarus notes that do not touch a zero-delay run
COMPILE_NOTES = [
    re.compile(r"warning: Some design elements have no explicit time unit and/or"),
    re.compile(r"\s*: This may cause confusing timing results\.\s*Affected design elements are:"),
    re.compile(r"\s*: -- (module|primitive) \S+ declared here: \S+"),
]


def simulate(options, out, paths, chains, cells, problems):
    tools = {"iverilog": shutil.which("iverilog"), "vvp": shutil.which("vvp")}
    missing = [f"{name} not found" for name, path in tools.items() if path is None]
    missing += [f"{path} not found" for path in (BENCH, MACRO_MODEL) if not path.is_file()]
    if missing:
        problems += missing
        return

    modules = read_netlists([paths[level] for level in LEVELS])
    models = out / "cells.v"
    used, missing = cell_models(used_cells(modules), cells, models)
    if missing:
        problems.append(f"no model from the Liberty for {missing[:5]}")
        return
    print(f"scan_shift: {len(used)} cell types from the Liberty, "
          f"{sum(len(module.instances) for module in modules.values())} instances in {len(modules)} modules")

    # Stimulus: pattern A, then pattern B, each longer than the longest chain
    longest = max(len(chain["flops"]) for chain in chains.values())
    bits = max(PATTERN_MIN_BITS, longest + PATTERN_MARGIN)
    first = patterns(options.seed, bits)
    second = patterns(options.seed + 1, bits)
    total = 2 * bits + longest + 2
    stream = [first[chain] + second[chain] + [0] * (total - 2 * bits) for chain in range(CHAINS)]
    with open(out / "stimulus.mem", "w") as handle:
        for edge in range(total):
            handle.write("".join(str(stream[chain][edge]) for chain in reversed(range(CHAINS))) + "\n")

    image = out / "dbf_scan_tb.vvp"
    image.unlink(missing_ok=True)
    command = [tools["iverilog"], "-g2012", "-s", "dbf_scan_tb", "-o", image, BENCH, MACRO_MODEL, models]
    command += [paths[level] for level in LEVELS]
    status, output = run(command, out / "build.log", options.timeout)
    unread = [line for line in output.splitlines() if line.strip() and not any(p.search(line) for p in COMPILE_NOTES)]
    for line in unread[:10]:
        print(f"scan_shift: iverilog: {line}")
    if status != 0 or not image.is_file() or unread:
        problems.append(f"iverilog failed or printed {len(unread)} unread lines, see {out / 'build.log'}")
        return

    started = time.monotonic()
    command = [tools["vvp"], "-n", image, f"+stimulus={out / 'stimulus.mem'}", f"+edges={total}"]
    status, output = run(command, out / "run.log", options.timeout)
    print(f"scan_shift: simulation of {total} shift edges took {time.monotonic() - started:.0f} s")
    if status is None:
        problems.append(f"vvp timed out after {options.timeout} s")
        return
    if status != 0:
        problems.append(f"vvp exit {status}")
    samples = {}
    collisions = 0
    done = None
    for line in output.splitlines():
        if not line.strip():
            continue
        match = next(((key, pattern.match(line)) for key, pattern in LINES.items() if pattern.match(line)), None)
        if match is None:
            problems.append(f"unexpected simulator output: {line.strip()}")
            continue
        key, found = match
        if key == "scan":
            samples[int(found.group(1))] = found.group(2)[::-1]
        elif key == "done":
            done = int(found.group(1))
        elif key == "collision":
            collisions += 1
    if done != total or len(samples) != total:
        problems.append(f"the bench reported {len(samples)} of {total} edges")
        return
    if collisions:
        print(f"scan_shift: note: {collisions} reads and writes of one macro word met during the shift; "
              f"the macro's read data do not reach a scan path")

    # Pattern A teaches each chain's length and inversion, pattern B is checked against them
    for chain in range(CHAINS):
        seen = [samples[edge][chain] for edge in range(total)]
        traced = chains[chain]
        learned = learn(first[chain], seen, bits)
        prediction = (len(traced["flops"]), traced["parity"]) if traced["end"] else None
        if learned is None:
            late = seen[bits:]
            problems.append(f"chain {chain}: pattern A does not come out of scan_out[{chain}] within {bits} edges; "
                            f"from edge {bits} on it shows {late.count('0')} zeros, {late.count('1')} ones and "
                            f"{len(late) - late.count('0') - late.count('1')} unknown values")
            continue
        if prediction is not None and learned != prediction:
            problems.append(f"chain {chain}: the simulation gives {learned[0]} flops with inversion {learned[1]}, "
                            f"the netlist {prediction[0]} with {prediction[1]}")
            continue
        length, inversion = learned
        errors = [edge for edge in range(bits + length - 1, 2 * bits + length - 1)
                  if seen[edge] != str(second[chain][edge - length + 1 - bits] ^ inversion)]
        if errors:
            problems.append(f"chain {chain}: pattern B differs at {len(errors)} of {bits} edges, "
                            f"first after edge {errors[0]}")
        print(f"scan_shift: chain {chain:2d} {chain_level(chain).rstrip('/') or 'dbf_top':8s} {length:4d} flops, "
              f"inversion {inversion}, pattern B {'matches' if not errors else 'differs'}")


def learn(pattern, seen, bits):
    """Length and inversion at which the pattern comes out whole; after edge e, out = in[e - L + 1] ^ p."""
    for length in range(1, bits):
        edges = range(length - 1, bits + length - 1)
        for inversion in (0, 1):
            if all(seen[edge] == str(pattern[edge - length + 1] ^ inversion) for edge in edges):
                return length, inversion
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dbf_tile", required=True, help="tile database")
    parser.add_argument("--dbf_wsum", required=True, help="weight-and-sum database")
    parser.add_argument("--dbf_top", required=True, help="top database")
    parser.add_argument("--views", nargs="*", default=[], help="partition Liberty views for the top's database")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reference-top", help="top database whose chains this top's must equal, apart from --added")
    parser.add_argument("--added", nargs=3, action="append", default=[], metavar=("CHAIN", "FLOP", "AFTER"),
                        help="a flop that the top adds to a chain, right after another")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="tie the scan input of the chain's middle flop low in a scratch netlist")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    options = parser.parse_args()
    os.chdir(ROOT)
    started = time.monotonic()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    problems = []
    paths = export_netlists(options, out, problems)
    added = [(int(chain), flop, after) for chain, flop, after in options.added]
    if options.reference_top:
        (out / "reference").mkdir(exist_ok=True)
        reference_paths = dict(paths)
        reference_paths |= export_netlists(options, out / "reference", problems, {"dbf_top": options.reference_top})
    elif added:
        problems.append("--added needs --reference-top")
    if problems:
        return finish(problems, started)
    try:
        modules = read_netlists([paths[level] for level in LEVELS])
        cells = liberty_cells(liberty_files(used_cells(modules)), set(used_cells(modules)))
        design = Design(modules, pin_directions(cells), "dbf_top")
        chains, _ = trace_chains(design)
        if options.reference_top:
            modules = read_netlists([reference_paths[level] for level in LEVELS])
            reference, reference_problems = trace_chains(Design(modules, design.directions, "dbf_top"))
            compared = [f"reference: {problem}" for problem in reference_problems]
            compared += compare_chains(chains, reference, added)
        if options.break_chain is not None:
            paths = break_chain(paths, chains, options.break_chain, out)
            design = Design(read_netlists([paths[level] for level in LEVELS]), design.directions, "dbf_top")
        chains, problems = trace_chains(design)
        if options.reference_top:
            problems += compared
    except (OSError, ValueError, KeyError) as error:
        return finish([f"netlist: {type(error).__name__}: {error}"], started)
    lengths = [len(chain["flops"]) for chain in chains.values()]
    print(f"scan_shift: traced {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} scan flops, at most {MAX_LENGTH} a chain")
    tied, _ = design.spare_flops({name for chain in chains.values() for name in chain["flops"]})
    copies = {level: sum(1 for module in design.modules.values() for instance in module.instances
                         if instance.cell == level) for level in LEVELS}
    copies["dbf_top"] = 1
    print("scan_shift: spare flops set apart, in no chain with CLK, SE and SI tied: "
          + ", ".join(f"{level} {len(tied.get(level, ())) // max(1, copies[level])}"
                      + (f" in each of {copies[level]} copies" if copies[level] > 1 else "") for level in LEVELS)
          + f", {sum(len(names) for names in tied.values())} in all")
    simulate(options, out, paths, chains, cells, problems)
    return finish(problems, started)


def finish(problems, started):
    seconds = time.monotonic() - started
    for problem in problems[:30]:
        print(f"scan_shift: {problem}")
    if len(problems) > 30:
        print(f"scan_shift: {len(problems) - 30} more problems")
    print(f"SCAN SHIFT {'FAIL' if problems else 'PASS'} ({seconds:.0f} s)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
