#!/usr/bin/env python3
"""Flat timing of the top and its partitions, linked, in every mode at SS and FF, with the transition at
every partition input pin."""

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
EXPORT = ROOT / "flow/check_flat_export.tcl"
TIMING = ROOT / "flow/check_flat_timing.tcl"
NETS = ROOT / "flow/check_flat_nets.tcl"
LEVELS = ("dbf_tile", "dbf_wsum", "dbf_top")
MODES = ("func", "mbist", "shift")
CORNERS = ("SS", "FF")
INSTANCES = {"u_tile0": "dbf_tile", "u_tile1": "dbf_tile", "u_tile2": "dbf_tile", "u_tile3": "dbf_tile",
             "u_wsum": "dbf_wsum", "top": "dbf_top"}

# Boundary groups that flow/check_flat_timing.tcl reports, one line each in every session
GROUPS = ("dbf_tile.elem_in", "dbf_tile.phase_in", "dbf_tile.cfg_in", "dbf_tile.bist_in", "dbf_tile.bist_out",
          "dbf_tile.y_out", "dbf_tile.rst_n", "dbf_tile.scan_en", "dbf_tile.scan_in", "dbf_tile.scan_out",
          "dbf_wsum.tile0_y_in", "dbf_wsum.tile1_y_in", "dbf_wsum.tile2_y_in", "dbf_wsum.tile3_y_in",
          "dbf_wsum.cfg_in", "dbf_wsum.beam_out", "dbf_wsum.rst_n", "dbf_wsum.scan_en", "dbf_wsum.scan_in",
          "dbf_wsum.scan_out")
# Case analysis holds scan_en at 0 outside shift, so nothing is timed through it
UNTIMED_GROUPS = {("func", "dbf_tile.scan_en"), ("mbist", "dbf_tile.scan_en"),
                  ("func", "dbf_wsum.scan_en"), ("mbist", "dbf_wsum.scan_en")}
GROUP_FIELDS = ("mode", "corner", "group", "pins", "setup_wns_ps", "hold_wns_ps", "endpoints")

# Partition input pins: the most transition at SS, clock pins aside
PIN_TRANSITION_SS = 40.0
CLOCK_PORTS = {"clk"}
TRANSITION_FIELDS = ("mode", "corner", "pin", "slew_ps", "kit_max_ps", "net", "driver", "wire_um")

SLACK = r"(-?\d+\.\d+|none)"
LINES = {
    "clock": re.compile(r"flat: clock (ideal|propagated)$"),
    "level": re.compile(r"flat: level (\w+) registers (\d+) data pins (\d+)$"),
    "boundary": re.compile(rf"flat: mode (\w+) corner (\w+) boundary setup_wns_ps {SLACK} setup_tns_ps (-?\d+\.\d+) "
                           rf"hold_wns_ps {SLACK} hold_tns_ps (-?\d+\.\d+) endpoints (\d+)$"),
    "overall": re.compile(r"flat: mode (\w+) corner (\w+) overall setup_wns_ps (-?\d+\.\d+) setup_tns_ps (-?\d+\.\d+) "
                          r"hold_wns_ps (-?\d+\.\d+) hold_tns_ps (-?\d+\.\d+)$"),
    "report": re.compile(r"flat: report \S+$"),
    "skew": re.compile(r"flat: clock corner (\w+) boundary_skew_ps (-?\d+\.\d+) insertion_ps (-?\d+\.\d+) (-?\d+\.\d+)$"),
    "pair": re.compile(r"flat: clock corner (\w+) worst_pair (\S+) (\S+) shared_ps (-?\d+\.\d+) "
                       r"unshared_ps (-?\d+\.\d+) (-?\d+\.\d+)$"),
    "unshared": re.compile(r"flat: clock corner (\w+) longest_unshared (\S+) (\S+) shared_ps (-?\d+\.\d+) "
                           r"unshared_ps (-?\d+\.\d+) (-?\d+\.\d+) pairs (\d+) unread (\d+)$"),
    "paths": re.compile(r"flat: paths (\S+) setup (\d+) hold (\d+)$"),
    "spread": re.compile(r"flat: clock corner (\w+) level (\w+) port_registers (\d+) offset_ps (-?\d+\.\d+) "
                         r"(-?\d+\.\d+) mean_ps (-?\d+\.\d+)$"),
    "group": re.compile(rf"flat: mode (\w+) corner (\w+) group (\S+) pins (\d+) setup_wns_ps {SLACK} "
                        rf"hold_wns_ps {SLACK} endpoints (\d+)$"),
    "transition": re.compile(r"flat: transition mode (\w+) corner (\w+) pin (\S+) slew_ps (\d+\.\d|none) "
                             r"kit_max_ps (\d+\.\d|none) net (\S+) driver (\S+)$"),
    # The kit's Liberty has timing groups on some output pins, which OpenSTA skips
    "kit": re.compile(r"Warning 1212: \S+\.lib(\.gz)? line \d+, timing group from output port\.$"),
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Netlist and extracted parasitics of the sign-off run that judged this
# database, known by the database's hash among the files that its report judged
def signoff_views(level, database, run):
    run = Path(run)
    try:
        report = json.loads((run / "report.json").read_text())
        judged = report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return {"problem": f"no sign-off report with judged files in {run} ({error})"}
    digest = sha256(database)
    if digest not in judged.values():
        return {"problem": f"the sign-off run in {run} did not judge {database} (sha256 {digest[:16]}), "
                           f"so it has no extraction of this layout"}
    extraction = report.get("checks", {}).get("parasitics", {}).get("status", "not run")
    if extraction != "pass":
        return {"problem": f"the extraction of the sign-off run in {run} is {extraction}, not pass"}
    netlist = run / "layout/final.v"
    spef = {corner: run / "parasitics" / f"{corner}.spef" for corner in CORNERS}
    missing = [str(path) for path in [netlist, *spef.values()] if not path.is_file()]
    if missing:
        return {"problem": f"the sign-off run in {run} lacks {', '.join(missing)}"}
    return {"run": run, "netlist": netlist, "spef": spef, "verdict": report.get("verdict"), "judged": judged}


# Sign-off folder of each level: its own option, else the level's name under --signoff
def signoff_folders(options):
    return {level: Path(getattr(options, f"signoff_{level}") or Path(options.signoff) / level) for level in LEVELS}


def add_signoff_options(parser):
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs, one per level")
    for level in LEVELS:
        parser.add_argument(f"--signoff-{level}", help=f"sign-off run of {level}, instead of SIGNOFF/{level}")
    parser.add_argument("--estimate-parasitics", action="store_true",
                        help="estimate every level's parasitics from placement, for stages that sign-off never judged")


# Lines that a netlist export may print: notes, its own lines, and the macro's
# Liberty in a level that has no macro
EXPORT_LINES = [
    re.compile(r"\[INFO [A-Z]+-\d+\] .*$"),
    re.compile(r"check_export: (netlist|placement parasitics) \S+$"),
    re.compile(r"\[WARNING ORD-2056\] The following 1 liberty cell\(s\) do not have LEF masters and will be marked as dont-use:$"),
    re.compile(r"\s+fakeregfile_64x64$"),
]


def export_log_problems(level, log):
    unread = [line for line in log.read_text().splitlines()
              if line.strip() and not any(pattern.match(line) for pattern in EXPORT_LINES)]
    return [f"{level}: unexpected output of the export: {line.strip()[:160]}" for line in unread]


def export(level, database, views, out, timeout):
    netlist = out / f"{level}.v"
    spef = out / f"{level}.spef"
    for path in (netlist, spef):
        path.unlink(missing_ok=True)
    environment = dict(os.environ, CHECK_ODB=str(database), CHECK_NETLIST=str(netlist), CHECK_SPEF=str(spef),
                       CHECK_VIEWS=" ".join(views if level == "dbf_top" else []), THREADS="1")
    log = out / f"export_{level}.log"
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(EXPORT)], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    text = log.read_text()
    if status != 0 or f"check_export: placement parasitics {spef}" not in text or not netlist.is_file():
        return None, f"{level}: no netlist or parasitics from {database}, see {log}"
    unread = export_log_problems(level, log)
    if unread:
        return None, "; ".join(unread[:3])
    return {"netlist": netlist, "spef": {"SS": spef, "FF": spef}}, None


# Deliberate damage in a scratch copy: every resistance of the top's parasitics 40 times larger
def damage_spef(path, out, corner="SS"):
    scratch = out / f"dbf_top_{corner}.damaged.spef"
    section = None
    lines = []
    for line in path.read_text().splitlines():
        if line.startswith("*"):
            section = line.split()[0]
        elif section == "*RES" and line.strip():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * 40:g}"
            line = " ".join(fields)
        lines.append(line)
    scratch.write_text("\n".join(lines) + "\n")
    print(f"flat_timing: deliberate damage, the top's net resistances times 40 in {scratch}")
    return scratch


def session(mode, corner, views, clock, out, timeout, paths=None):
    environment = dict(os.environ, PROJECT_DIR=str(ROOT), CHECK_MODE=mode, CHECK_CORNER=corner,
                       CHECK_NETLISTS=" ".join(str(views[level]["netlist"]) for level in LEVELS),
                       CHECK_PROPAGATED="1" if clock == "propagated" else "0",
                       CHECK_REPORT=str(out / f"{mode}_{corner}.rpt"), CHECK_PATHS=str(paths or ""))
    for level in LEVELS:
        environment[f"CHECK_SPEF_{level}"] = str(views[level]["spef"][corner])
    log = out / f"{mode}_{corner}.log"
    started = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(TIMING)], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    return mode, corner, status, log, time.monotonic() - started


def judge(mode, corner, status, log, clock):
    problems = []
    found = {key: [] for key in LINES}
    for line in log.read_text().splitlines():
        if not line.strip():
            continue
        for key, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                found[key].append(match)
                break
        else:
            problems.append(f"{mode} {corner}: unexpected output: {line.strip()[:160]}")
    if status != 0:
        problems.append(f"{mode} {corner}: sta {'timed out' if status is None else f'exit {status}'}, see {log}")
    for key in ("clock", "boundary", "overall", "report"):
        if len(found[key]) != 1:
            problems.append(f"{mode} {corner}: {len(found[key])} '{key}' lines, expected one, see {log}")
    if len(found["level"]) != len(INSTANCES):
        problems.append(f"{mode} {corner}: registers of {len(found['level'])} levels, expected {len(INSTANCES)}")
    empty = [match.group(1) for match in found["level"] if int(match.group(2)) == 0]
    if empty:
        problems.append(f"{mode} {corner}: no registers in {empty}")
    if found["clock"] and found["clock"][0].group(1) != clock:
        problems.append(f"{mode} {corner}: clock {found['clock'][0].group(1)}, expected {clock}")
    figures = None
    if len(found["boundary"]) == 1 and len(found["overall"]) == 1:
        boundary = found["boundary"][0].groups()
        overall = found["overall"][0].groups()
        if boundary[0:2] != (mode, corner) or overall[0:2] != (mode, corner):
            problems.append(f"{mode} {corner}: the session reports another mode or corner")
        figures = {"boundary": boundary[2:], "overall": overall[2:]}
        if boundary[2] == "none" or int(boundary[6]) == 0:
            problems.append(f"{mode} {corner}: no boundary path found")
        slacks = [value for value in (boundary[2], boundary[4], overall[2], overall[4]) if value != "none"]
        totals = (boundary[3], boundary[5], overall[3], overall[5])
        if any(float(value) < 0 for value in slacks) or any(float(value) < 0 for value in totals):
            problems.append(f"{mode} {corner}: negative slack")
    groups, group_problems = judge_groups(mode, corner, found["group"], log)
    problems += group_problems
    if figures is not None:
        figures["groups"] = groups
    return figures, problems


# Every boundary group exactly once, for this session, on pins that exist, and
# with timed paths wherever case analysis leaves them
def judge_groups(mode, corner, matches, log):
    problems = []
    rows = {}
    for match in matches:
        line_mode, line_corner, group, pins, setup, hold, endpoints = match.groups()
        if group not in GROUPS:
            problems.append(f"{mode} {corner}: unknown boundary group {group}, see {log}")
            continue
        if group in rows:
            problems.append(f"{mode} {corner}: boundary group {group} reported twice, see {log}")
            continue
        if (line_mode, line_corner) != (mode, corner):
            problems.append(f"{mode} {corner}: boundary group {group} reports mode {line_mode} corner {line_corner}")
        if int(pins) == 0:
            problems.append(f"{mode} {corner}: boundary group {group} matches no partition pin")
        elif int(endpoints) == 0 and (mode, group) not in UNTIMED_GROUPS:
            problems.append(f"{mode} {corner}: boundary group {group} has no timed path")
        rows[group] = {"mode": mode, "corner": corner, "group": group, "pins": pins, "setup_wns_ps": setup,
                       "hold_wns_ps": hold, "endpoints": endpoints}
    missing = [group for group in GROUPS if group not in rows]
    if missing:
        problems.append(f"{mode} {corner}: no line for boundary group{'s' if len(missing) > 1 else ''} "
                        f"{', '.join(missing)}, see {log}")
    return (rows if not problems else None), problems


# Input pins of every partition copy, from the ports that its netlist declares
def partition_input_pins(views):
    pins = set()
    problems = []
    declaration = re.compile(r"\s*input\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    for level in ("dbf_tile", "dbf_wsum"):
        netlist = views[level]["netlist"]
        text = Path(netlist).read_text()
        body = re.search(rf"^module\s+{level}\b(.*?)^endmodule", text, re.S | re.M)
        if not body:
            problems.append(f"{level}: no module {level} in {netlist}")
            continue
        ports = []
        for line in body.group(1).splitlines():
            match = declaration.match(line)
            if not match:
                continue
            first, last, names = match.groups()
            for name in (name.strip() for name in names.split(",")):
                if first is None:
                    ports.append(name)
                else:
                    step = 1 if int(last) >= int(first) else -1
                    ports += [f"{name}[{bit}]" for bit in range(int(first), int(last) + step, step)]
        ports = [port for port in ports if port not in CLOCK_PORTS]
        if not ports:
            problems.append(f"{level}: no input ports in {netlist}")
        for instance, instance_level in INSTANCES.items():
            if instance_level == level:
                pins.update(f"{instance}/{port}" for port in ports)
    return pins, problems


# Driver, loads and routed length of the top nets into the partitions, from the
# top's database, once for every check
NET_LINES = {
    "net": re.compile(r"flat_nets: net (\S+) driver (\S+) wire_um (\d+\.\d+|none) loads (\S+(?: \S+)*)$"),
    "summary": re.compile(r"flat_nets: database (\S+) nets (\d+) partition_pins (\d+)$"),
    "unconnected": re.compile(r"flat_nets: unconnected (\S+)$"),
}


def top_nets(database, out, timeout, routed):
    log = out / "nets.log"
    environment = dict(os.environ, CHECK_ODB=str(database))
    started = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(NETS)], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    problems = []
    if status != 0:
        problems.append(f"nets: openroad {'timed out' if status is None else f'exit {status}'}, see {log}")
    pins = {}
    summaries = []
    for line in log.read_text().splitlines():
        if not line.strip():
            continue
        match = NET_LINES["net"].match(line)
        if match:
            net, driver, wire, loads = match.groups()
            if wire == "none" and routed:
                problems.append(f"nets: {net} has no routed wire in {database}")
            for load in loads.split():
                if load.split("/")[0] in INSTANCES:
                    if load in pins:
                        problems.append(f"nets: partition pin {load} on two nets, see {log}")
                    pins[load] = {"net": net, "driver": driver, "wire_um": None if wire == "none" else float(wire)}
            continue
        match = NET_LINES["summary"].match(line)
        if match:
            summaries.append(match.groups())
            continue
        match = NET_LINES["unconnected"].match(line)
        if match:
            problems.append(f"nets: partition pin {match.group(1)} has no net in {database}")
            continue
        problems.append(f"nets: unexpected output: {line.strip()[:160]}")
    if len(summaries) != 1:
        problems.append(f"nets: {len(summaries)} summary lines, expected one, see {log}")
    elif int(summaries[0][2]) != len(pins):
        problems.append(f"nets: {summaries[0][2]} partition input pins in {database}, {len(pins)} on its nets")
    return pins, problems, time.monotonic() - started


# OpenSTA prints names without the escapes that the database keeps
def plain(name):
    return name.replace("\\", "")


# Every partition input pin once in every session, at most 40 ps at SS and the
# kit's maximum at both corners, with an edge in some mode, on the net and
# driver that the top's database gives it
def judge_transitions(results, expected, nets):
    problems = []
    rows = []
    timed = {}
    for mode, corner, status, log, seconds in results:
        seen = {}
        for line in log.read_text().splitlines():
            match = LINES["transition"].match(line)
            if not match:
                continue
            line_mode, line_corner, pin, slew, limit, net, driver = match.groups()
            if (line_mode, line_corner) != (mode, corner):
                problems.append(f"{mode} {corner}: transition line of mode {line_mode} corner {line_corner}")
                continue
            if pin not in expected:
                problems.append(f"{mode} {corner}: transition of {pin}, which is no partition input pin")
                continue
            if pin in seen:
                problems.append(f"{mode} {corner}: transition of {pin} reported twice")
                continue
            row = {"mode": mode, "corner": corner, "pin": pin, "slew_ps": slew, "kit_max_ps": limit, "net": net,
                   "driver": driver, "wire_um": ""}
            seen[pin] = row
            rows.append(row)
            layout = nets.get(pin)
            if layout is None:
                problems.append(f"{mode} {corner}: {pin} is on no net of the top's database")
            else:
                if layout["wire_um"] is not None:
                    row["wire_um"] = f"{layout['wire_um']:.1f}"
                layout_driver = plain(layout["driver"])
                partition = layout_driver.split("/")[0]
                same_driver = driver == layout_driver or (partition in INSTANCES
                                                          and driver.startswith(partition + "/"))
                if plain(layout["net"]) != net or not same_driver:
                    problems.append(f"{mode} {corner}: {pin} on net {net} from {driver} in the netlist, on "
                                    f"{plain(layout['net'])} from {layout_driver} in the database")
            if net == "none" or driver == "none" or "," in driver:
                problems.append(f"{mode} {corner}: {pin} has net {net} and driver {driver}, expected one of each")
            if limit == "none":
                problems.append(f"{mode} {corner}: {pin} reaches no cell inside its partition")
            if slew != "none":
                timed.setdefault(corner, set()).add(pin)
        missing = sorted(expected - set(seen))
        if missing:
            problems.append(f"{mode} {corner}: no transition line for {len(missing)} of {len(expected)} partition "
                            f"input pins ({', '.join(missing[:5])}{', ...' if len(missing) > 5 else ''}), see {log}")
        edges = [row for row in seen.values() if row["slew_ps"] != "none"]
        over_kit = [row for row in edges
                    if row["kit_max_ps"] != "none" and float(row["slew_ps"]) > float(row["kit_max_ps"])]
        over_budget = [row for row in edges if corner == "SS" and float(row["slew_ps"]) > PIN_TRANSITION_SS]
        if over_budget:
            problems.append(f"{mode} {corner}: {len(over_budget)} partition input pins over {PIN_TRANSITION_SS:.0f} ps")
        if over_kit:
            problems.append(f"{mode} {corner}: {len(over_kit)} partition input pins over the kit's maximum transition")
    for corner in {corner for _, corner, _, _, _ in results}:
        untimed = sorted(expected - timed.get(corner, set()))
        if untimed:
            problems.append(f"{corner}: {len(untimed)} partition input pins have no edge in any mode "
                            f"({', '.join(untimed[:5])}{', ...' if len(untimed) > 5 else ''})")
    return rows, problems


def write_transitions(rows, out, clock, damaged, verdict):
    table = out / "transitions.csv"
    with open(table, "w", newline="") as handle:
        handle.write(f"# partition input pins, flat timing, clock {clock}, verdict {verdict}"
                     f"{', DELIBERATE DAMAGE' if damaged else ''}\n")
        writer = csv.DictWriter(handle, fieldnames=TRANSITION_FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    return table


# Per session: pins, pins with an edge, the worst, and the pins over each limit;
# then every pin over 40 ps at SS, worst first, with its top net
def print_transitions(rows, sessions):
    print(f"{'mode':6} {'corner':6} {'pins':>5} {'with edge':>9} {'worst ps':>9} "
          f"{'over ' + format(PIN_TRANSITION_SS, '.0f') + ' ps':>11} {'over kit max':>12}")
    for mode, corner in sessions:
        session_rows = [row for row in rows if (row["mode"], row["corner"]) == (mode, corner)]
        edges = [row for row in session_rows if row["slew_ps"] != "none"]
        worst = max((float(row["slew_ps"]) for row in edges), default=None)
        over_budget = sum(float(row["slew_ps"]) > PIN_TRANSITION_SS for row in edges) if corner == "SS" else "-"
        over_kit = sum(row["kit_max_ps"] != "none" and float(row["slew_ps"]) > float(row["kit_max_ps"])
                       for row in edges)
        print(f"{mode:6} {corner:6} {len(session_rows):>5} {len(edges):>9} "
              f"{'none' if worst is None else format(worst, '.1f'):>9} {over_budget:>11} {over_kit:>12}")

    worst = {}
    for row in rows:
        if row["corner"] != "SS" or row["slew_ps"] == "none" or float(row["slew_ps"]) <= PIN_TRANSITION_SS:
            continue
        entry = worst.setdefault(row["pin"], {"row": row, "modes": []})
        entry["modes"].append(row["mode"])
        if float(row["slew_ps"]) > float(entry["row"]["slew_ps"]):
            entry["row"] = row
    if not worst:
        return
    print(f"flat_timing: partition input pins over {PIN_TRANSITION_SS:.0f} ps at SS, worst first")
    print(f"  {'pin':24} {'slew ps':>8} {'kit max':>8} {'wire um':>8}  {'modes':16} net, driver")
    for entry in sorted(worst.values(), key=lambda entry: -float(entry["row"]["slew_ps"])):
        row = entry["row"]
        print(f"  {row['pin']:24} {row['slew_ps']:>8} {row['kit_max_ps']:>8} {row['wire_um'] or 'none':>8}  "
              f"{' '.join(entry['modes']):16} {row['net']}, {row['driver']}")
    over_kit = [entry for entry in worst.values() if entry["row"]["kit_max_ps"] != "none"
                and float(entry["row"]["slew_ps"]) > float(entry["row"]["kit_max_ps"])]
    print(f"flat_timing: {len(worst)} distinct partition input pins over {PIN_TRANSITION_SS:.0f} ps at SS, "
          f"{len(over_kit)} of them over the kit's maximum")


# Views of each level: the netlist and extraction of the sign-off run that judged
# its database, or with --estimate-parasitics our own estimate from placement
def level_views(options, out, tool):
    views = {}
    problems = []
    folders = signoff_folders(options)
    for level in LEVELS:
        database = Path(getattr(options, level))
        if not database.is_file():
            problems.append(f"{level}: database {database} not found")
            continue
        if options.estimate_parasitics:
            view, problem = export(level, database, options.views, out, options.timeout)
            if problem:
                problems.append(problem)
                continue
            views[level] = view
            print(f"{tool}: {level} netlist from {database}; PARASITICS ESTIMATED FROM PLACEMENT "
                  f"(estimate_parasitics -placement), as asked")
            continue
        extracted = signoff_views(level, database, folders[level])
        if "problem" in extracted:
            problems.append(f"{level}: {extracted['problem']}")
            continue
        views[level] = extracted
        print(f"{tool}: {level} database {database} judged by the sign-off run in {extracted['run']} "
              f"(verdict {extracted['verdict']}): netlist {extracted['netlist']}, extracted parasitics "
              f"{', '.join(str(path) for path in extracted['spef'].values())}")
    return views, problems


# The groups of every session in one table; a missing session leaves no table
def write_groups(results, out, views, clock, damaged, verdict):
    table = out / "groups.csv"
    table.unlink(missing_ok=True)
    if any(figures is None or figures.get("groups") is None for figures in results):
        return None
    sources = []
    for level in LEVELS:
        view = views[level]
        parasitics = "extracted" if "run" in view else "estimated from placement"
        sources.append(f"{level} {view['netlist']} ({parasitics})")
    with open(table, "w", newline="") as handle:
        handle.write(f"# flat timing, clock {clock}, verdict {verdict}{', DELIBERATE DAMAGE' if damaged else ''}\n")
        handle.write(f"# views: {'; '.join(sources)}\n")
        writer = csv.DictWriter(handle, fieldnames=GROUP_FIELDS, lineterminator="\n")
        writer.writeheader()
        for figures in results:
            for group in GROUPS:
                writer.writerow(figures["groups"][group])
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for level in LEVELS:
        parser.add_argument(f"--{level}", required=True, help="database of the level")
    parser.add_argument("--views", nargs="*", default=[], help="partition Liberty views for the top's database")
    add_signoff_options(parser)
    parser.add_argument("--clock", choices=("ideal", "propagated"), default="propagated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--damage-top-parasitics", action="store_true",
                        help="time a scratch copy of the top's parasitics with every resistance 40 times larger")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    options = parser.parse_args()
    os.chdir(ROOT)
    started = time.monotonic()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = []
    if not os.environ.get("FLOW_HOME"):
        return finish(["FLOW_HOME is not set"], started)

    views, problems = level_views(options, out, "flat_timing")
    if problems:
        return finish(problems, started)
    if options.damage_top_parasitics:
        scratch = damage_spef(views["dbf_top"]["spef"]["SS"], out)
        views["dbf_top"]["spef"] = {corner: scratch for corner in CORNERS}
    if options.clock == "ideal":
        print("flat_timing: clocks ideal, since the databases hold no clock tree")

    expected, found = partition_input_pins(views)
    problems += found
    nets, found, seconds = top_nets(options.dbf_top, out, options.timeout, not options.estimate_parasitics)
    problems += found
    layout_pins = {pin for pin in nets if pin.split("/", 1)[1] not in CLOCK_PORTS}
    if layout_pins != expected:
        problems.append(f"the top's database has {len(layout_pins - expected)} partition input pins that the "
                        f"netlists lack and lacks {len(expected - layout_pins)} of theirs")
    print(f"flat_timing: {len(expected)} partition input pins, clock pins aside; their top nets from "
          f"{options.dbf_top} ({seconds:.0f} s)")

    jobs = [(mode, corner) for mode in options.modes for corner in options.corners]
    with ThreadPoolExecutor(max_workers=max(1, min(2, options.jobs))) as pool:
        results = list(pool.map(lambda job: session(*job, views, options.clock, out, options.timeout), jobs))

    print(f"{'mode':6} {'corner':6} {'boundary setup WNS':>18} {'TNS':>8} {'hold WNS':>9} {'overall setup WNS':>18} "
          f"{'TNS':>8} {'hold WNS':>9}  (ps)")
    judged = []
    for mode, corner, status, log, seconds in results:
        figures, found = judge(mode, corner, status, log, options.clock)
        problems += found
        judged.append(figures)
        if figures:
            boundary, overall = figures["boundary"], figures["overall"]
            verdict = "PASS" if not found else "FAIL"
            print(f"{mode:6} {corner:6} {boundary[0]:>18} {boundary[1]:>8} {boundary[2]:>9} {overall[0]:>18} "
                  f"{overall[1]:>8} {overall[2]:>9}  {verdict} ({boundary[4]} boundary endpoints, {seconds:.0f} s)")

    rows, found = judge_transitions(results, expected, nets)
    problems += found
    print_transitions(rows, jobs)
    verdict = "FAIL" if problems else "PASS"
    table = write_transitions(rows, out, options.clock, options.damage_top_parasitics, verdict)
    print(f"flat_timing: transitions at {len(expected)} partition input pins in {len(results)} sessions in {table}")
    table = write_groups(judged, out, views, options.clock, options.damage_top_parasitics, verdict)
    if table:
        print(f"flat_timing: boundary groups of {len(judged)} sessions in {table}")
    else:
        problems.append("no table of boundary groups, since a session lacks them")
    return finish(problems, started)


def finish(problems, started):
    for problem in problems[:30]:
        print(f"flat_timing: {problem}")
    print(f"FLAT TIMING {'FAIL' if problems else 'PASS'} ({time.monotonic() - started:.0f} s)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
