#!/usr/bin/env python3
"""Partition budget tables: port constraints from the partition SDCs, and the slack that flat timing measured."""

import argparse
import csv
import fnmatch
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import flat_timing

ROOT = Path(__file__).resolve().parent.parent
PARTITIONS = ("dbf_tile", "dbf_wsum")
MODES = flat_timing.MODES
CORNERS = flat_timing.CORNERS

# Port groups of each partition, as flat timing reports them: pattern and direction
GROUP_PORTS = {
    "dbf_tile.elem_in": ("elem_*", "input"),
    "dbf_tile.phase_in": ("phase_*", "input"),
    "dbf_tile.cfg_in": ("cfg_*", "input"),
    "dbf_tile.bist_in": ("bist_*", "input"),
    "dbf_tile.bist_out": ("bist_*", "output"),
    "dbf_tile.y_out": ("y_*", "output"),
    "dbf_tile.rst_n": ("rst_n", "input"),
    "dbf_tile.scan_en": ("scan_en", "input"),
    "dbf_tile.scan_in": ("scan_in*", "input"),
    "dbf_tile.scan_out": ("scan_out*", "output"),
    "dbf_wsum.tile0_y_in": ("tile0_y_*", "input"),
    "dbf_wsum.tile1_y_in": ("tile1_y_*", "input"),
    "dbf_wsum.tile2_y_in": ("tile2_y_*", "input"),
    "dbf_wsum.tile3_y_in": ("tile3_y_*", "input"),
    "dbf_wsum.cfg_in": ("cfg_*", "input"),
    "dbf_wsum.beam_out": ("beam_*", "output"),
    "dbf_wsum.rst_n": ("rst_n", "input"),
    "dbf_wsum.scan_en": ("scan_en", "input"),
    "dbf_wsum.scan_in": ("scan_in*", "input"),
    "dbf_wsum.scan_out": ("scan_out*", "output"),
}
LABELS = {
    "elem_in": "``elem_`` in", "phase_in": "``phase_`` in", "cfg_in": "``cfg_`` in", "bist_in": "``bist_`` in",
    "bist_out": "``bist_fail`` out", "y_out": "``y_`` out", "rst_n": "``rst_n`` in", "scan_en": "``scan_en`` in",
    "scan_in": "``scan_in`` in", "scan_out": "``scan_out`` out", "tile0_y_in": "``tile0_y_`` in",
    "tile1_y_in": "``tile1_y_`` in", "tile2_y_in": "``tile2_y_`` in", "tile3_y_in": "``tile3_y_`` in",
    "beam_out": "``beam_`` out",
}

# Constraints of one partition in one mode, as OpenSTA reads them and writes them back
SESSION = r"""set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
  }
  read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $libdir/fakeregfile_64x64.lib
read_verilog $::env(BUDGET_NETLIST)
link_design $::env(BUDGET_DESIGN)
set ::SIGNOFF_MODE $::env(BUDGET_MODE)
read_sdc $::env(BUDGET_SDC)
write_sdc -no_timestamp $::env(BUDGET_WRITTEN)
foreach port [get_ports *] {
  puts "budget: port [get_full_name $port] [get_property $port direction]"
}
puts "budget: written $::env(BUDGET_WRITTEN)"
"""
SESSION_LINES = [
    re.compile(r"budget: port (\S+) (input|output)$"),
    re.compile(r"budget: written \S+$"),
    flat_timing.LINES["kit"],
]

NUMBER = r"(-?\d+(?:\.\d+)?)"
PORTS = r"\[get_ports \{([^}]+)\}\]"
WRITTEN = {
    "clock": re.compile(rf"create_clock -name (\S+) -period {NUMBER} "),
    "uncertainty": re.compile(rf"set_clock_uncertainty -(setup|hold) {NUMBER} (\S+)$"),
    "delay": re.compile(rf"set_(input|output)_delay {NUMBER} (.*){PORTS}$"),
    "driver": re.compile(rf"set_driving_cell -lib_cell (\S+) -pin \{{(\S+)\}} .*{PORTS}$"),
    "load": re.compile(rf"set_load -pin_load {NUMBER} {PORTS}$"),
    "case": re.compile(rf"set_case_analysis (\S+) {PORTS}$"),
}


def number(value):
    value = float(value)
    return f"{value:.0f}" if value == round(value) else f"{value:.1f}"


# Grid table of reStructuredText from a header and rows of strings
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


def section(name, header, rows):
    return [f".. begin {name}", ""] + table(header, rows) + ["", f".. end {name}", ""]


def run_session(job):
    level, mode, driver, netlist, work, timeout = job
    tag = f"{level}_{mode}_{'views' if driver == 'none' else 'flow'}"
    script = work / "constraints.tcl"
    written = work / f"{tag}.sdc"
    log = work / f"{tag}.log"
    written.unlink(missing_ok=True)
    environment = dict(os.environ, BUDGET_NETLIST=str(netlist), BUDGET_DESIGN=level, BUDGET_MODE=mode,
                       BUDGET_SDC=str(ROOT / "constraints" / f"{level}.sdc"), BUDGET_WRITTEN=str(written))
    environment.pop("SIGNOFF_MODE", None)
    environment.pop("PORT_DRIVER", None)
    if driver == "none":
        environment["PORT_DRIVER"] = "none"
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    problems = []
    ports = {}
    for line in log.read_text().splitlines():
        if not line.strip():
            continue
        match = SESSION_LINES[0].match(line)
        if match:
            ports[match.group(1)] = match.group(2)
        elif not any(pattern.match(line) for pattern in SESSION_LINES[1:]):
            problems.append(f"{tag}: unexpected output: {line.strip()[:160]}")
    if status != 0 or not written.is_file():
        problems.append(f"{tag}: sta {'timed out' if status is None else f'exit {status}'}, see {log}")
        return (level, mode, driver), None, problems
    constraints, found = read_written(tag, written, ports)
    return (level, mode, driver), constraints, problems + found


# The written SDC, port by port; every line that sets a port is read or refused
def read_written(tag, path, ports):
    problems = []
    clock = {}
    port = {name: {"direction": direction, "max": None, "min": None, "driver": None, "load": None, "case": None}
            for name, direction in ports.items()}

    def known(name):
        if name not in port:
            problems.append(f"{tag}: {path} names a port {name} that the netlist lacks")
            return False
        return True

    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#") or line.startswith("current_design"):
            continue
        match = WRITTEN["clock"].match(line)
        if match:
            clock["name"], clock["period"] = match.group(1), float(match.group(2))
            continue
        match = WRITTEN["uncertainty"].match(line)
        if match:
            clock[match.group(1)] = float(match.group(2))
            continue
        match = WRITTEN["delay"].match(line)
        if match:
            kind, value, options, name = match.groups()
            words = options.split()
            if not known(name):
                continue
            if "-rise" in words or "-fall" in words or "-clock_fall" in words:
                problems.append(f"{tag}: edge-specific delay on {name}: {line}")
            if "-clock" not in words:
                problems.append(f"{tag}: delay on {name} without a clock: {line}")
            sides = [side for side in ("max", "min") if f"-{side}" in words] or ["max", "min"]
            for side in sides:
                port[name][side] = float(value)
            continue
        match = WRITTEN["driver"].match(line)
        if match:
            if known(match.group(3)):
                port[match.group(3)]["driver"] = f"{match.group(1)}/{match.group(2)}"
            continue
        match = WRITTEN["load"].match(line)
        if match:
            if known(match.group(2)):
                port[match.group(2)]["load"] = float(match.group(1))
            continue
        match = WRITTEN["case"].match(line)
        if match:
            if known(match.group(2)):
                port[match.group(2)]["case"] = match.group(1)
            continue
        if "get_ports" in line:
            problems.append(f"{tag}: a port constraint that this table does not read: {line.strip()[:160]}")
    for key in ("name", "period", "setup", "hold"):
        if key not in clock:
            problems.append(f"{tag}: {path} has no clock {key}")
    return {"clock": clock, "ports": port}, problems


def group_of(level, name, direction):
    found = [group for group, (pattern, side) in GROUP_PORTS.items()
             if group.startswith(level + ".") and side == direction and fnmatch.fnmatchcase(name, pattern)]
    return found


def joined(values):
    values = sorted(set(values), key=str)
    return values[0] if len(values) == 1 else " or ".join(str(value) for value in values)


def constraint_tables(results, problems):
    lines = []

    # Clock of each mode
    rows = []
    for level in PARTITIONS:
        for mode in MODES:
            clock = results[level, mode, "flow"]["clock"]
            held = [f"``{name}`` = {port['case']}" for name, port in sorted(results[level, mode, "flow"]["ports"].items())
                    if port["case"] is not None]
            rows.append([f"``{level}``", mode, number(clock["period"]), number(clock["setup"]), number(clock["hold"]),
                         number(clock["period"] - clock["setup"]), ", ".join(held) or "none"])
    lines += section("clocks", ["Partition", "Mode", "Period", "Setup uncertainty", "Hold uncertainty",
                                "Left after uncertainty", "Ports held by case analysis"], rows)

    # Port delays of each group in each mode
    rows = []
    for group in GROUP_PORTS:
        level, short = group.split(".", 1)
        cells = []
        count = None
        for mode in MODES:
            ports = results[level, mode, "flow"]["ports"]
            members = [port for name, port in ports.items() if group_of(level, name, port["direction"]) == [group]]
            if not members:
                problems.append(f"{group}: no port of {level} in mode {mode}")
                cells.append("none")
                continue
            count = len(members)
            maxima = [number(port["max"]) if port["max"] is not None else "none" for port in members]
            minima = [number(port["min"]) if port["min"] is not None else "none" for port in members]
            if "none" in maxima or "none" in minima:
                problems.append(f"{group}: a port of {level} without input or output delay in mode {mode}")
            cell = f"{joined(maxima)} / {joined(minima)}"
            held = {port["case"] for port in members if port["case"] is not None}
            if held:
                cell += f", held at {joined(held)}"
            cells.append(cell)
        rows.append([f"``{level}``", LABELS[short], str(count or 0)] + cells)
    lines += section("port delays", ["Partition", "Ports", "Count"] + [f"{mode} max / min" for mode in MODES], rows)

    # Every port in exactly one group, the clock aside
    for level in PARTITIONS:
        for name, port in results[level, "func", "flow"]["ports"].items():
            found = group_of(level, name, port["direction"])
            if name != "clk" and len(found) != 1:
                problems.append(f"{level}: port {name} lies in {len(found)} groups")

    # Drivers and loads, as the flow and sign-off read the SDC and as the views do
    rows = []
    for level in PARTITIONS:
        for driver, use in (("flow", "implementation and sign-off"), ("none", "timing views (PORT_DRIVER = none)")):
            ports = results[level, "func", driver]["ports"]
            inputs = [port for port in ports.values() if port["direction"] == "input"]
            outputs = [port for port in ports.values() if port["direction"] == "output"]
            drivers = {port["driver"] for port in inputs}
            loads = {port["load"] for port in outputs}
            driver_text = joined(["no driving cell" if value is None else f"``{value}``" for value in drivers])
            load_text = joined(["no load" if value is None else f"{number(value)} fF" for value in loads])
            rows.append([f"``{level}``", use, f"{driver_text} ({len(inputs)} inputs with ``clk``)",
                         f"{load_text} ({len(outputs)} outputs)"])
    lines += section("drivers", ["Partition", "Use", "Inputs driven by", "Outputs loaded with"], rows)
    return lines


# Flat timing figures: the group table and, from the session logs, the boundary and skew lines
def flat_figures(timing, problems):
    table_path = timing / "groups.csv"
    if not table_path.is_file():
        problems.append(f"{table_path} not found; run make flat-timing first")
        return None
    text = table_path.read_text().splitlines()
    header = [line[2:] for line in text if line.startswith("# ")]
    if len(header) != 2 or "verdict" not in header[0]:
        problems.append(f"{table_path}: no run description in its first two lines")
        return None
    if "DELIBERATE DAMAGE" in header[0]:
        problems.append(f"{table_path} comes from a run on deliberately damaged parasitics")
    figures = {}
    for row in csv.DictReader(line for line in text if not line.startswith("#")):
        key = (row["mode"], row["corner"], row["group"])
        if key in figures:
            problems.append(f"{table_path}: {key} twice")
        figures[key] = row
    for mode in MODES:
        for corner in CORNERS:
            for group in flat_timing.GROUPS:
                if (mode, corner, group) not in figures:
                    problems.append(f"{table_path}: no figures of {group} in mode {mode} at {corner}")
    if set(flat_timing.GROUPS) != set(GROUP_PORTS):
        problems.append("the groups of flat timing and of this table differ")

    sessions = {}
    written = table_path.stat().st_mtime
    for mode in MODES:
        for corner in CORNERS:
            log = timing / f"{mode}_{corner}.log"
            if not log.is_file():
                problems.append(f"{log} not found")
                continue
            if log.stat().st_mtime > written:
                problems.append(f"{log} is newer than {table_path}, so they come from different runs")
            found = {"boundary": [], "skew": []}
            for line in log.read_text().splitlines():
                for key in found:
                    match = flat_timing.LINES[key].match(line)
                    if match:
                        found[key].append(match.groups())
            if len(found["boundary"]) != 1 or len(found["skew"]) != 1:
                problems.append(f"{log}: {len(found['boundary'])} boundary and {len(found['skew'])} skew lines, "
                                f"expected one each")
                continue
            sessions[mode, corner] = {"boundary": found["boundary"][0], "skew": found["skew"][0]}
    return {"header": header, "figures": figures, "sessions": sessions, "path": table_path, "written": written}


def slack_tables(flat):
    lines = []
    columns = [(mode, corner) for mode in MODES for corner in CORNERS]
    for kind, field, boundary_index in (("setup", "setup_wns_ps", 2), ("hold", "hold_wns_ps", 4)):
        rows = []
        for group in flat_timing.GROUPS:
            level, short = group.split(".", 1)
            cells = []
            for mode, corner in columns:
                value = flat["figures"][mode, corner, group][field]
                cells.append("not timed" if value == "none" else value)
            counts = [flat["figures"][mode, corner, group]["endpoints"] for mode, corner in columns]
            by_mode = [flat["figures"][mode, CORNERS[0], group]["endpoints"] for mode in MODES]
            endpoints = counts[0] if len(set(counts)) == 1 else " / ".join(by_mode)
            rows.append([f"``{level}``", LABELS[short]] + cells + [endpoints])
        cells = [flat["sessions"][mode, corner]["boundary"][boundary_index] for mode, corner in columns]
        counts = [flat["sessions"][mode, CORNERS[0]]["boundary"][6] for mode in MODES]
        endpoints = counts[0] if len(set(counts)) == 1 else " / ".join(counts)
        rows.append(["all levels", "register to register"] + cells + [endpoints])
        lines += section(f"{kind} slack", ["Partition", "Ports"] + [f"{mode} {corner}" for mode, corner in columns]
                         + ["Endpoints"], rows)
    rows = []
    for corner in CORNERS:
        skews = {mode: flat["sessions"][mode, corner]["skew"][1:] for mode in MODES}
        if len(set(skews.values())) == 1:
            rows.append([corner, "every mode"] + list(skews[MODES[0]]))
        else:
            rows += [[corner, mode] + list(skew) for mode, skew in skews.items()]
    lines += section("skew", ["Corner", "Modes", "Boundary skew", "Lowest clock arrival", "Highest clock arrival"],
                     rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dbf_tile", required=True, help="final netlist of the tile")
    parser.add_argument("--dbf_wsum", required=True, help="final netlist of the weight-and-sum")
    parser.add_argument("--timing", required=True, help="output folder of the flat timing check")
    parser.add_argument("--work", required=True, help="folder for the constraint sessions")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each session")
    options = parser.parse_args()
    os.chdir(ROOT)
    started = time.monotonic()
    problems = []
    if not os.environ.get("FLOW_HOME"):
        return finish(["FLOW_HOME is not set"], started)
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "constraints.tcl").write_text(SESSION)
    netlists = {"dbf_tile": Path(options.dbf_tile), "dbf_wsum": Path(options.dbf_wsum)}
    for level, netlist in netlists.items():
        if not netlist.is_file():
            problems.append(f"{level}: netlist {netlist} not found")
    flat = flat_figures(Path(options.timing), problems)
    if problems:
        return finish(problems, started)

    jobs = [(level, mode, "flow", netlists[level], work, options.timeout) for level in PARTITIONS for mode in MODES]
    jobs += [(level, "func", "none", netlists[level], work, options.timeout) for level in PARTITIONS]
    results = {}
    with ThreadPoolExecutor(max_workers=max(1, min(2, options.jobs))) as pool:
        for (level, mode, driver), constraints, found in pool.map(run_session, jobs):
            problems += found
            results[level, mode, driver] = constraints
    if problems or any(value is None for value in results.values()):
        return finish(problems or ["a constraint session gave no constraints"], started)

    lines = constraint_tables(results, problems)
    lines += slack_tables(flat)
    if problems:
        return finish(problems, started)
    stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(flat["written"]))
    sources = ", ".join(str(path) for path in netlists.values())
    run = flat["header"][0].removeprefix("flat timing, ")
    title = (f".. Generated by scripts/budget_tables.py from the flat timing run in {options.timing} ({run}, "
             f"table written {stamp}; {flat['header'][1]}) and from constraints/dbf_tile.sdc and "
             f"constraints/dbf_wsum.sdc read on {sources}. Do not edit.")
    out = Path(options.out)
    scratch = out.with_suffix(".tmp")
    views = []
    for view in flat["header"][1].removeprefix("views: ").split("; "):
        match = re.fullmatch(r"(\w+) (\S+) \((.+)\)", view)
        if not match:
            return finish([f"{flat['path']}: unreadable view {view}"], started)
        views.append(f"``{match.group(1)}`` from ``{match.group(2)}`` with parasitics {match.group(3)}")
    source = [".. begin source", "",
              f"The slack tables come from the flat timing run in ``{options.timing}`` ({run}, table written {stamp}). "
              f"It timed {', '.join(views[:-1])} and {views[-1]}. The constraint tables come from the partition "
              f"constraints read on {' and '.join(f'``{path}``' for path in netlists.values())}.", "", ".. end source", ""]
    scratch.write_text("\n".join([title, ""] + source + lines).rstrip() + "\n")
    scratch.rename(out)
    print(f"budget_tables: {out} from {flat['path']} and the partition constraints")
    return finish([], started)


def finish(problems, started):
    for problem in problems[:30]:
        print(f"budget_tables: {problem}")
    print(f"BUDGET TABLES {'FAIL' if problems else 'PASS'} ({time.monotonic() - started:.0f} s)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
