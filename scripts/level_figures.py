#!/usr/bin/env python3
"""Figures of every level against the targets that sign-off does not judge."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import flat_timing

ROOT = Path(__file__).resolve().parent.parent
FIGURES = ROOT / "flow/check_level_figures.tcl"
VIEW_TIMING = ROOT / "flow/check_view_timing.tcl"
LEVELS = ("dbf_tile", "dbf_wsum", "dbf_top")
COPIES = {"dbf_tile": 4, "dbf_wsum": 1, "dbf_top": 1}

# Targets of the specification
UTILIZATION = {"dbf_tile": 56.0, "dbf_wsum": 62.0}
# The outline is set at the target from the synthesized area, and repair and
# hold buffers add to it later; 5 points either way keep the plan's die cost.
UTILIZATION_TOLERANCE = 5.0
SLVT_SHARE = 32.0
CELLS = 114000
# The size is an estimate of the plan, so 15% either way counts as about
CELLS_TOLERANCE = 0.15
MACRO_SLACK = 40.0
# Without the macro clock lead the plan counted 2,840 hold buffers a tile; the
# lead must replace most of them, so at most half may remain.
HOLD_BUFFERS = 1420
BOUNDARY_SKEW = 30.0
# The lead that gives the macro inputs 40 ps of hold at FF: the macro's hold
# time (50 ps) and the hold uncertainty (8 ps), less the shortest launch path
# from a register (about 53 ps at FF), plus the 40 ps
MACRO_LEAD = 45.0
# Boundary budget of the specification: what is left of the period after the
# setup uncertainty, each partition's side, the derate, and the hold uncertainty
BOUNDARY_PATH = 864.0
PARTITION_SIDE = 150.0
DERATE = 0.05
HOLD_UNCERTAINTY = 8.0

NUMBER = r"(-?\d+(?:\.\d+)?)"
LINES = {
    "cells": re.compile(rf"figures: (\w+) cells (\d+) slvt (\d+) partitions (\d+) cell_area_um2 {NUMBER} core_um2 {NUMBER}$"),
    "parasitics": re.compile(r"figures: parasitics (extracted|estimated from placement)$"),
    "clock": re.compile(r"figures: clock (ideal|propagated)$"),
    "macros": re.compile(r"figures: macros (\d+) inputs (\d+) clock_pins (\d+)$"),
    "path": re.compile(rf"figures: macro_path (into|out_of) (setup|hold) corner (SS|FF) "
                       rf"(?:slack_ps {NUMBER} from (\S+) to (\S+)|none)$"),
    "fan_in": re.compile(r"figures: macro_fan_in cells (\d+) buffers (\d+)$"),
    "lead": re.compile(rf"figures: macro_clock corner (SS|FF) (?:pins (\d+) lead_ps {NUMBER} {NUMBER} "
                       rf"insertion_ps {NUMBER} {NUMBER}|none)$"),
    "damage": re.compile(r"figures: damage (\d+) cells swapped to SLVT$"),
    "threads": re.compile(r"\[INFO ORD-0030\] Using \d+ thread\(s\)\.$"),
    # One typical view of the macro serves both corners
    "macro_view": re.compile(r"\[WARNING STA-1140\] \S+/fakeregfile_64x64\.lib line 1, library fakeregfile_64x64 already exists\.$"),
}


class Report:
    def __init__(self):
        self.failures = 0
        self.misses = 0

    def figure(self, name, value, target, passed):
        self.failures += 0 if passed else 1
        print(f"level_figures: {'PASS' if passed else 'FAIL'} {name}: {value}, target {target}")

    def measure(self, name, value):
        print(f"level_figures: MEASURED {name}: {value}")

    def budget(self, name, value):
        print(f"level_figures: BUDGET {name}: {value}")

    def miss(self, name, value):
        self.misses += 1
        print(f"level_figures: LISTED MISS {name}: {value}")


def run_level(level, database, corner, spef, clock, out, timeout, damage):
    environment = dict(os.environ, PROJECT_DIR=str(ROOT), CHECK_DESIGN=level, CHECK_ODB=str(database),
                       CHECK_SLVT_DAMAGE="1" if damage else "0", CHECK_CORNER=corner,
                       CHECK_SPEF=str(spef[corner]) if spef else "",
                       CHECK_PROPAGATED="1" if clock == "propagated" else "0")
    log = out / f"{level}_{corner}.log"
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(FIGURES)], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    found = {key: [] for key in LINES}
    problems = [] if status == 0 else [f"{level}: openroad {'timed out' if status is None else f'exit {status}'}, see {log}"]
    for line in log.read_text().splitlines():
        if not line.strip():
            continue
        for key, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                found[key].append(match)
                break
        else:
            problems.append(f"{level}: unexpected output: {line.strip()[:160]}")
    return found, problems


# The top alone in mode func, with the partitions as their Liberty views
def view_session(corner, netlist, spef, libraries, out, timeout):
    paths = out / f"views_func_{corner}.jsonl"
    paths.unlink(missing_ok=True)
    environment = dict(os.environ, PROJECT_DIR=str(ROOT), CHECK_MODE="func", CHECK_CORNER=corner,
                       CHECK_NETLIST=str(netlist), CHECK_SPEF=str(spef),
                       CHECK_VIEWS=" ".join(str(library) for library in libraries), CHECK_PATHS=str(paths))
    log = out / f"views_func_{corner}.log"
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(VIEW_TIMING)], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    problems = [] if status == 0 else [f"views {corner}: sta {'timed out' if status is None else f'exit {status}'}, see {log}"]
    expected = [re.compile(r"views: clock propagated$"),
                re.compile(r"views: level (\w+) clock pins (\d+) data pins (\d+)$"),
                re.compile(r"views: paths (\S+) setup (\d+) hold (\d+)$"),
                flat_timing.LINES["kit"]]
    levels = 0
    for line in log.read_text().splitlines():
        if not line.strip():
            continue
        match = next((pattern.match(line) for pattern in expected if pattern.match(line)), None)
        if match is None:
            problems.append(f"views {corner}: unexpected output: {line.strip()[:160]}")
        elif line.startswith("views: level"):
            levels += 1
            if int(match.group(2)) == 0 or int(match.group(3)) == 0:
                problems.append(f"views {corner}: level {match.group(1)} has no clock or no data pins")
    if levels != len(flat_timing.INSTANCES):
        problems.append(f"views {corner}: {levels} levels, expected {len(flat_timing.INSTANCES)}, see {log}")
    return paths, problems


# One JSON report of OpenSTA a line, each holding one path
def read_paths(path, name):
    reports = {"max": [], "min": []}
    problems = []
    if not path.is_file():
        return reports, [f"{name}: no path reports in {path}"]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        try:
            checks = json.loads(line)["checks"]
            if len(checks) != 1:
                raise ValueError(f"{len(checks)} paths")
            check = checks[0]
            for pin in check["source_path"]:
                pin["arrival"] *= 1e12
            for key in ("source_clock_path", "target_clock_path"):
                for pin in check[key]:
                    pin["arrival"] *= 1e12
            check["slack"] *= 1e12
            check["data_arrival_time"] *= 1e12
            reports[check["path_type"]].append(check)
        except (ValueError, KeyError, TypeError) as error:
            problems.append(f"{name}: line {number} of {path} is not one path ({error})")
    if not reports["max"] or not reports["min"]:
        problems.append(f"{name}: {len(reports['max'])} setup and {len(reports['min'])} hold paths in {path}")
    return reports, problems


# A pin's level: the partition copy that it lies in, else the top
def level_of(name):
    head, _, rest = name.partition("/")
    return head if rest and head in flat_timing.INSTANCES and head != "top" else "top"


# A boundary path is known at both levels by its launching level and the pin where
# it ends in the top's own timing: the receiving partition's input pin, or the
# top register's data pin
def boundary_key(check):
    launch = level_of(check["startpoint"])
    capture = level_of(check["endpoint"])
    if capture == "top":
        return launch, check["endpoint"]
    for pin in check["source_path"]:
        if pin["instance"] == capture:
            return launch, pin["pin"]
        if pin["instance"].startswith(capture + "/"):
            return launch, pin["net"]
    return None


# The top's part of a path launched in a partition: from the output of the
# partition's last cell to the input of the receiving partition's first cell, or
# to the top register's data pin
def top_route(check):
    launch = level_of(check["startpoint"])
    capture = level_of(check["endpoint"])
    if launch == "top":
        return None
    pins = check["source_path"]
    inside = [index for index, pin in enumerate(pins) if pin["instance"].startswith(launch + "/")]
    if not inside:
        return None
    last = inside[-1]
    if capture == "top":
        first = len(pins) - 1
    else:
        entered = [index for index in range(last + 1, len(pins)) if pins[index]["instance"].startswith(capture + "/")]
        if not entered:
            return None
        first = entered[0]
    return pins[first]["arrival"] - pins[last]["arrival"], pins[last]["pin"], pins[first]["pin"]


# The top's part of a path that a top register launches into a partition: from
# the register's clock pin, through its clock to output and the route, to the
# input of the partition's first cell
def top_part(check):
    capture = level_of(check["endpoint"])
    launch_clock = check["source_clock_path"][-1] if check["source_clock_path"] else None
    if launch_clock is None or launch_clock["instance"] != check["startpoint"].rpartition("/")[0]:
        return None
    entered = [pin for pin in check["source_path"] if pin["instance"].startswith(capture + "/")]
    if not entered:
        return None
    return entered[0]["arrival"] - launch_clock["arrival"], launch_clock["pin"], entered[0]["pin"]


def worst_by_key(reports, name, problems):
    worst = {}
    for check in reports:
        key = boundary_key(check)
        if key is None:
            problems.append(f"{name}: no boundary pin on the path from {check['startpoint']} to {check['endpoint']}")
            continue
        if key not in worst or check["slack"] < worst[key]["slack"]:
            worst[key] = check
    return worst


# The views' slack against flat timing on the same boundary paths; positive where
# the views see more slack than the flat design has
def view_error(flat, views, corner, kind, problems):
    flat_worst = worst_by_key(flat[kind], f"flat {corner}", problems)
    view_worst = worst_by_key(views[kind], f"views {corner}", problems)
    missing = sorted(set(flat_worst) - set(view_worst))
    extra = sorted(set(view_worst) - set(flat_worst))
    if missing:
        problems.append(f"views {corner}: {len(missing)} boundary paths of flat timing are not timed on the views, "
                        f"for example {missing[0][0]} to {missing[0][1]}")
    if extra:
        problems.append(f"views {corner}: {len(extra)} boundary paths on the views are not in flat timing, "
                        f"for example {extra[0][0]} to {extra[0][1]}")
    differences = sorted((view_worst[key]["slack"] - flat_worst[key]["slack"], key) for key in flat_worst if key in view_worst)
    return differences


def describe(key):
    launch, pin = key
    return f"{launch} to {pin}"


# Boundary budget from the built design. The reserve holds the skew limit, OCV on
# the longest unshared clock path at SS and the views' optimistic error, and the
# top route gets what is left of the path. The hold side asks a minimum data
# delay at FF of the skew limit, OCV on the unshared path and the uncertainty.
def boundary_budget(report, flat, on_views, unshared):
    problems = []

    # Longest top route, late at SS
    routes = []
    for check in flat["SS"]["max"]:
        if level_of(check["startpoint"]) == "top":
            continue
        route = top_route(check)
        if route is None:
            problems.append(f"flat SS: no partition pins found on the path from {check['startpoint']} to {check['endpoint']}")
        else:
            routes.append(route)

    # Views against flat timing
    errors = {}
    for corner, kind, check in (("SS", "max", "setup"), ("FF", "min", "hold")):
        differences = view_error(flat[corner], on_views[corner], corner, kind, problems)
        if not differences:
            problems.append(f"views {corner}: no boundary path to compare with flat timing")
            continue
        (lowest, lowest_key), (highest, highest_key) = differences[0], differences[-1]
        errors[corner] = max(0.0, highest)
        report.measure(f"view error on the boundary paths, {check} {corner}",
                       f"views {highest:+.1f} ps ({describe(highest_key)}) to {lowest:+.1f} ps ({describe(lowest_key)}) "
                       f"against flat slack over {len(differences)} paths")
    if not routes or len(errors) != 2:
        return problems + ["the boundary budget lacks a measured part"]

    route, route_from, route_to = max(routes)
    report.measure("longest top route on a boundary path, SS",
                   f"{route:.1f} ps from {route_from} to {route_to}, over {len(routes)} paths launched in a partition")
    reserve = BOUNDARY_SKEW + DERATE * unshared["SS"] + errors["SS"]
    report.budget("boundary reserve, SS",
                  f"{reserve:.1f} ps ({BOUNDARY_SKEW:.0f} ps skew limit, {DERATE * unshared['SS']:.1f} ps OCV on "
                  f"{unshared['SS']:.1f} ps of unshared clock path, {errors['SS']:.1f} ps view error)")
    top_budget = BOUNDARY_PATH - 2 * PARTITION_SIDE - reserve
    report.figure("longest top route on a boundary path, SS", f"{route:.1f} ps",
                  f"at most {BOUNDARY_PATH:.0f} - 2 x {PARTITION_SIDE:.0f} - {reserve:.1f} = {top_budget:.1f} ps",
                  route <= top_budget)

    # Top-launched paths into a partition, late at SS: the top keeps everything
    # but the capturing partition's side and the reserve
    parts = []
    for check in flat["SS"]["max"]:
        if level_of(check["startpoint"]) != "top" or level_of(check["endpoint"]) == "top":
            continue
        part = top_part(check)
        if part is None:
            problems.append(f"flat SS: no launching clock pin or partition pin on the path from {check['startpoint']} "
                            f"to {check['endpoint']}")
        else:
            parts.append(part)
    if not parts:
        problems.append("flat SS: no boundary path launched in the top")
    else:
        part, part_from, part_to = max(parts)
        report.measure("longest top part of a boundary path launched in the top, SS",
                       f"{part:.1f} ps from {part_from} to {part_to}, over {len(parts)} paths launched in the top")
        top_share = BOUNDARY_PATH - PARTITION_SIDE - reserve
        report.figure("longest top part of a boundary path launched in the top, SS", f"{part:.1f} ps",
                      f"at most {BOUNDARY_PATH:.0f} - {PARTITION_SIDE:.0f} - {reserve:.1f} = {top_share:.1f} ps",
                      part <= top_share)

    # Hold side, early at FF
    minimum = BOUNDARY_SKEW + DERATE * unshared["FF"] + HOLD_UNCERTAINTY
    report.budget("boundary hold minimum, FF",
                  f"{minimum:.1f} ps of data delay ({BOUNDARY_SKEW:.0f} ps skew limit, {DERATE * unshared['FF']:.1f} ps "
                  f"OCV on {unshared['FF']:.1f} ps of unshared clock path, {HOLD_UNCERTAINTY:.0f} ps hold uncertainty)")
    if not hold_screen(report, flat, "FF", minimum, problems):
        return problems + ["flat FF: no boundary hold path"]

    # The same lines at the other corner: the hold minimum early at SS, the
    # reserve and the top route late at FF
    minimum = BOUNDARY_SKEW + DERATE * unshared["SS"] + HOLD_UNCERTAINTY
    report.budget("boundary hold minimum, SS",
                  f"{minimum:.1f} ps of data delay ({BOUNDARY_SKEW:.0f} ps skew limit, {DERATE * unshared['SS']:.1f} ps "
                  f"OCV on {unshared['SS']:.1f} ps of unshared clock path, {HOLD_UNCERTAINTY:.0f} ps hold uncertainty)")
    if not hold_screen(report, flat, "SS", minimum, problems):
        problems.append("flat SS: no boundary hold path")
    differences = view_error(flat["FF"], on_views["FF"], "FF", "max", problems)
    if differences:
        (lowest, lowest_key), (highest, highest_key) = differences[0], differences[-1]
        error = max(0.0, highest)
        report.measure("view error on the boundary paths, setup FF",
                       f"views {highest:+.1f} ps ({describe(highest_key)}) to {lowest:+.1f} ps ({describe(lowest_key)}) "
                       f"against flat slack over {len(differences)} paths")
        error_source = "view error at FF"
    else:
        error = errors["SS"]
        error_source = "view error at SS, since the views gave none at FF"
        print("level_figures: the view error for setup at FF was not measured, so the reserve at FF takes the one at SS")
    routes = []
    for check in flat["FF"]["max"]:
        if level_of(check["startpoint"]) == "top":
            continue
        route = top_route(check)
        if route is None:
            problems.append(f"flat FF: no partition pins found on the path from {check['startpoint']} to {check['endpoint']}")
        else:
            routes.append(route)
    if not routes:
        return problems + ["flat FF: no boundary path launched in a partition"]
    route, route_from, route_to = max(routes)
    report.measure("longest top route on a boundary path, FF",
                   f"{route:.1f} ps from {route_from} to {route_to}, over {len(routes)} paths launched in a partition")
    reserve_fast = BOUNDARY_SKEW + DERATE * unshared["FF"] + error
    report.budget("boundary reserve, FF",
                  f"{reserve_fast:.1f} ps ({BOUNDARY_SKEW:.0f} ps skew limit, {DERATE * unshared['FF']:.1f} ps OCV on "
                  f"{unshared['FF']:.1f} ps of unshared clock path, {error:.1f} ps {error_source})")
    top_budget = BOUNDARY_PATH - 2 * PARTITION_SIDE - reserve_fast
    report.figure("longest top route on a boundary path, FF", f"{route:.1f} ps",
                  f"at most {BOUNDARY_PATH:.0f} - 2 x {PARTITION_SIDE:.0f} - {reserve_fast:.1f} = {top_budget:.1f} ps",
                  route <= top_budget)
    return problems


# Data delay of every boundary hold path at one corner, from the launching clock
# pin to the capturing data pin, with the paths under the minimum listed
def hold_screen(report, flat, corner, minimum, problems):
    delays = []
    for check in flat[corner]["min"]:
        launch_clock = check["source_clock_path"][-1] if check["source_clock_path"] else None
        if launch_clock is None or launch_clock["instance"] != check["startpoint"].rpartition("/")[0]:
            problems.append(f"flat {corner}: no launching clock pin on the path from {check['startpoint']}")
            continue
        delays.append((check["data_arrival_time"] - launch_clock["arrival"], check["startpoint"], check["endpoint"],
                       check["slack"]))
    if not delays:
        return False
    delays.sort()
    report.measure(f"shortest boundary data delay, {corner}",
                   f"{delays[0][0]:.1f} ps from {delays[0][1]} to {delays[0][2]}, over {len(delays)} paths")
    under = [delay for delay in delays if delay[0] < minimum]
    for delay, start, end, slack in under:
        report.miss(f"boundary data delay under the hold minimum, {corner}",
                    f"{delay:.1f} ps from {start} to {end}, flat hold slack {slack:+.1f} ps, minimum {minimum:.1f} ps")
    name = f"flat hold slack of the boundary paths under the hold minimum, {corner}"
    if under:
        worst = min(slack for *_, slack in under)
        report.figure(name, f"{len(under)} of {len(delays)} paths, worst {worst:+.1f} ps", "at least 0 ps", worst >= 0)
    else:
        report.figure(name, f"none of {len(delays)} paths under {minimum:.1f} ps", "at least 0 ps", True)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for level in LEVELS:
        parser.add_argument(f"--{level}", required=True, help="database of the level")
    parser.add_argument("--views", nargs="*", default=[], help="partition Liberty views for the top's database")
    parser.add_argument("--abstracts", default="build/flow/abstract",
                        help="folder of the partitions' Liberty views at each corner, as the top's sign-off reads them")
    flat_timing.add_signoff_options(parser)
    parser.add_argument("--clock", choices=("ideal", "propagated"), default="propagated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--damage-slvt", choices=LEVELS,
                        help="swap every second logic cell of the level to SLVT, in the session's copy alone")
    parser.add_argument("--damage-top-parasitics", action="store_true",
                        help="time scratch copies of the top's parasitics with every resistance 40 times larger")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    options = parser.parse_args()
    os.chdir(ROOT)
    started = time.monotonic()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    report = Report()
    problems = []
    if not os.environ.get("FLOW_HOME"):
        problems.append("FLOW_HOME is not set")

    # Each level alone
    levels = {}
    views = {}
    if not problems:
        views, problems = flat_timing.level_views(options, out, "level_figures")
    for level in LEVELS if not problems else []:
        database = Path(getattr(options, level))
        extracted = views[level]["spef"] if "run" in views[level] else None
        # The tile is timed in one session a corner, the other levels are counted once
        found = {key: [] for key in LINES}
        for corner in flat_timing.CORNERS if level == "dbf_tile" else ["SS"]:
            session, failed = run_level(level, database, corner, extracted,
                                        options.clock, out, options.timeout, options.damage_slvt == level)
            problems += failed
            for key, matches in session.items():
                found[key] += matches if key not in ("cells", "fan_in", "damage", "macros") or corner == "SS" else []
        for match in found["damage"]:
            print(f"level_figures: deliberate damage, {match.group(1)} cells of {level} swapped to SLVT in the session")
        levels[level] = found

    # Cells, flavours and utilization
    counts = {}
    for level, found in levels.items():
        if len(found["cells"]) != 1:
            problems.append(f"{level}: {len(found['cells'])} cell count lines, expected one")
            continue
        _, cells, slvt, partitions, area, core = found["cells"][0].groups()
        counts[level] = (int(cells), int(slvt))
        report.figure(f"{level} SLVT share", f"{100.0 * int(slvt) / max(1, int(cells)):.1f}% of {cells} cells",
                      f"at most {SLVT_SHARE:.0f}%", 100.0 * int(slvt) <= SLVT_SHARE * int(cells))
        if level in UTILIZATION:
            utilization = 100.0 * float(area) / float(core)
            report.figure(f"{level} utilization", f"{utilization:.1f}% ({float(area):.0f} of {float(core):.0f} um2)",
                          f"{UTILIZATION[level]:.0f}% within {UTILIZATION_TOLERANCE:.0f} points",
                          abs(utilization - UTILIZATION[level]) <= UTILIZATION_TOLERANCE)
        elif int(partitions) != 5:
            problems.append(f"{level}: {partitions} partition instances, expected 5")
    if len(counts) == len(LEVELS):
        total = sum(COPIES[level] * counts[level][0] for level in LEVELS)
        slvt = sum(COPIES[level] * counts[level][1] for level in LEVELS)
        report.figure("all levels SLVT share", f"{100.0 * slvt / total:.1f}% of {total} cells", f"at most {SLVT_SHARE:.0f}%",
                      100.0 * slvt <= SLVT_SHARE * total)
        parts = " + ".join(f"{COPIES[level]} x {counts[level][0]}" if COPIES[level] > 1 else str(counts[level][0])
                           for level in LEVELS)
        report.figure("placed cells", f"{total} ({parts})",
                      f"about {CELLS} (within {100 * CELLS_TOLERANCE:.0f}%)", abs(total - CELLS) <= CELLS_TOLERANCE * CELLS)

    # Tile macros: functional paths, buffers in their fan-in and the clock lead
    tile = levels.get("dbf_tile")
    if tile is not None:
        for key, count in (("parasitics", 2), ("clock", 2), ("macros", 1), ("path", 8), ("fan_in", 1), ("lead", 2)):
            if len(tile[key]) != count:
                problems.append(f"dbf_tile: {len(tile[key])} '{key}' lines, expected {count}")
        if tile["parasitics"]:
            print(f"level_figures: dbf_tile parasitics {tile['parasitics'][0].group(1)}")
        if any(match.group(1) != options.clock for match in tile["clock"]):
            problems.append(f"dbf_tile: clock not {options.clock} in every session")
        if tile["macros"] and tile["macros"][0].groups() != ("4", "568", "8"):
            problems.append(f"dbf_tile: macros, inputs and clock pins {tile['macros'][0].groups()}, expected 4, 568 and 8")
        for match in tile["path"]:
            kind, check, corner, slack, start, end = match.groups()
            name = f"macro paths {'into' if kind == 'into' else 'out of'} the macros, {check}, func {corner}"
            if slack is None:
                report.figure(name, "no path found", f"at least {MACRO_SLACK:.0f} ps", False)
            else:
                report.figure(name, f"{float(slack):.1f} ps ({start} to {end})", f"at least {MACRO_SLACK:.0f} ps",
                              float(slack) >= MACRO_SLACK)
        for match in tile["fan_in"]:
            cells, buffers = match.groups()
            report.figure("buffers in the fan-in of the macro inputs", f"{buffers} of {cells} cells in a tile",
                          f"at most {HOLD_BUFFERS}", int(buffers) <= HOLD_BUFFERS)
        for match in tile["lead"]:
            corner, pins, lowest, highest, earliest, latest = match.groups()
            name = f"macro clock lead over the launching registers, {corner}"
            target = f"at least {MACRO_LEAD:.0f} ps on every pin"
            if pins is None:
                report.figure(name, "no path found", target, False)
            elif options.clock == "ideal":
                report.figure(name, "not measurable, ideal clock: the database holds no clock tree", target, False)
            else:
                report.figure(name, f"{float(lowest):.1f} to {float(highest):.1f} ps on {pins} pins, macro clock "
                              f"insertion {float(earliest):.1f} to {float(latest):.1f} ps", target,
                              float(lowest) >= MACRO_LEAD)

    # Boundary registers, flat, at both ends of every path between levels, and
    # every boundary path in full, flat and on the partitions' views
    if len(views) == len(LEVELS):
        if options.damage_top_parasitics:
            views["dbf_top"]["spef"] = {corner: flat_timing.damage_spef(views["dbf_top"]["spef"][corner], out, corner)
                                        for corner in flat_timing.CORNERS}
        libraries = {corner: [Path(options.abstracts) / f"{partition}_{corner}.lib" for partition in ("dbf_tile", "dbf_wsum")]
                     for corner in flat_timing.CORNERS}
        judged = views["dbf_top"].get("judged", {})
        for library in sum(libraries.values(), []):
            if not library.is_file():
                problems.append(f"timing view {library} not found")
            elif flat_timing.sha256(library) not in judged.values():
                problems.append(f"timing view {library} is not one that the top's sign-off judged")
        jobs = [("flat", corner) for corner in flat_timing.CORNERS] + [("views", corner) for corner in flat_timing.CORNERS]

        def run(job):
            kind, corner = job
            if kind == "flat":
                return flat_timing.session("func", corner, views, options.clock, out, options.timeout,
                                           out / f"flat_func_{corner}.jsonl")
            return view_session(corner, views["dbf_top"]["netlist"], views["dbf_top"]["spef"][corner],
                                libraries[corner], out, options.timeout)

        with ThreadPoolExecutor(max_workers=2) as pool:
            results = dict(zip(jobs, pool.map(run, jobs)))
        unshared = {}
        for corner in flat_timing.CORNERS:
            mode, _, status, log, _ = results["flat", corner]
            _, failed = flat_timing.judge(mode, corner, status, log, options.clock)
            problems += [problem for problem in failed if "negative slack" not in problem]
            skews = [line for line in log.read_text().splitlines() if flat_timing.LINES["skew"].match(line)]
            name = f"clock skew between boundary registers, {corner}"
            if len(skews) != 1:
                problems.append(f"flat {corner}: {len(skews)} clock lines, expected one, see {log}")
                continue
            _, skew, earliest, latest = flat_timing.LINES["skew"].match(skews[0]).groups()
            if options.clock == "ideal":
                report.figure(name, "not measurable, ideal clock: the databases hold no clock tree",
                              f"at most {BOUNDARY_SKEW:.0f} ps", False)
            else:
                report.figure(name, f"{float(skew):.1f} ps, insertion {float(earliest):.1f} to {float(latest):.1f} ps",
                              f"at most {BOUNDARY_SKEW:.0f} ps", float(skew) <= BOUNDARY_SKEW)
                lines = log.read_text().splitlines()
                pairs = [flat_timing.LINES["pair"].match(line) for line in lines]
                pairs = [match for match in pairs if match]
                if len(pairs) != 1:
                    problems.append(f"flat {corner}: {len(pairs)} worst pair lines, expected one, see {log}")
                else:
                    _, launch, capture, shared, unshared_launch, unshared_capture = pairs[0].groups()
                    report.measure(f"clock path of the worst boundary pair, {corner}",
                                   f"{launch} to {capture}, {float(shared):.1f} ps shared, {float(unshared_launch):.1f} "
                                   f"and {float(unshared_capture):.1f} ps unshared")
                longest = [flat_timing.LINES["unshared"].match(line) for line in lines]
                longest = [match for match in longest if match]
                if len(longest) != 1:
                    problems.append(f"flat {corner}: {len(longest)} longest unshared clock path lines, expected one, see {log}")
                else:
                    _, launch, capture, shared, unshared_launch, unshared_capture, count, unread = longest[0].groups()
                    if int(unread):
                        problems.append(f"flat {corner}: {unread} of {count} boundary pairs have no clock path to compare")
                    unshared[corner] = float(unshared_launch) + float(unshared_capture)
                    report.measure(f"longest clock path not shared by the ends of a boundary path, {corner}",
                                   f"{unshared[corner]:.1f} ps ({float(unshared_launch):.1f} and {float(unshared_capture):.1f}) "
                                   f"from {launch} to {capture}, {float(shared):.1f} ps shared, over {count} paths")
                spreads = [flat_timing.LINES["spread"].match(line) for line in lines]
                spreads = [match for match in spreads if match]
                if len(spreads) != len(flat_timing.INSTANCES) - 1:
                    problems.append(f"flat {corner}: {len(spreads)} port register lines, expected "
                                    f"{len(flat_timing.INSTANCES) - 1}, see {log}")
                for match in spreads:
                    _, level, count, lowest, highest, mean = match.groups()
                    report.measure(f"{level} port registers about the level's mean, {corner}",
                                   f"{float(lowest):+.1f} to {float(highest):+.1f} ps on {count} registers, "
                                   f"mean {float(mean):.1f} ps")
        flat, on_views = {}, {}
        for corner in flat_timing.CORNERS:
            flat[corner], failed = read_paths(out / f"flat_func_{corner}.jsonl", f"flat {corner}")
            problems += failed
            view_paths, failed = results["views", corner]
            problems += failed
            on_views[corner], failed = read_paths(view_paths, f"views {corner}")
            problems += failed
        if options.clock == "ideal":
            report.figure("boundary budget", "not measurable, ideal clock: the databases hold no clock tree",
                          "reserve, top route and hold minimum from the built design", False)
        elif len(unshared) == len(flat_timing.CORNERS):
            problems += boundary_budget(report, flat, on_views, unshared)
    elif not problems:
        problems.append("views of some levels are missing, so the boundary clocks were not measured")

    for problem in problems[:30]:
        print(f"level_figures: {problem}")
    failed = report.failures + len(problems)
    print(f"LEVEL FIGURES {'FAIL' if failed else 'PASS'} ({report.failures} figures failed, {len(problems)} problems, "
          f"{report.misses} listed misses, {time.monotonic() - started:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
