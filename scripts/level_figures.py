#!/usr/bin/env python3
"""Figures of every level against the targets that sign-off does not judge."""

import argparse
import csv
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
# Partition input transition at SS, clock pins aside; reported here and judged
# by flat timing
PIN_TRANSITION = 40.0
# Every register within this Manhattan distance of a spare cluster's centre
SPARE_REACH = 20.0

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
    "spares": re.compile(r"figures: spares cells (\d+) ties (\d+) clusters (\d+) misnamed (\d+)$"),
    "reach": re.compile(rf"figures: spare_reach registers (\d+) (?:distance_um {NUMBER} from (\S+) to cluster (\d+)|none)$"),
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


# The top alone in one mode, with the partitions as their Liberty views
def view_session(mode, corner, netlist, spef, libraries, out, timeout):
    paths = out / f"views_{mode}_{corner}.jsonl"
    paths.unlink(missing_ok=True)
    environment = dict(os.environ, PROJECT_DIR=str(ROOT), CHECK_MODE=mode, CHECK_CORNER=corner,
                       CHECK_NETLIST=str(netlist), CHECK_SPEF=str(spef),
                       CHECK_VIEWS=" ".join(str(library) for library in libraries), CHECK_PATHS=str(paths))
    log = out / f"views_{mode}_{corner}.log"
    started = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(VIEW_TIMING)], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.monotonic() - started
    name = f"views {mode} {corner}"
    problems = [] if status == 0 else [f"{name}: sta {'timed out' if status is None else f'exit {status}'}, see {log}"]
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
            problems.append(f"{name}: unexpected output: {line.strip()[:160]}")
        elif line.startswith("views: level"):
            levels += 1
            if int(match.group(2)) == 0 or int(match.group(3)) == 0:
                problems.append(f"{name}: level {match.group(1)} has no clock or no data pins")
    if levels != len(flat_timing.INSTANCES):
        problems.append(f"{name}: {levels} levels, expected {len(flat_timing.INSTANCES)}, see {log}")
    return paths, problems, seconds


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


def describe(key):
    launch, pin = key
    return f"{launch} to {pin}"


# One figure a boundary key, where a larger value is worse. Paths or modes that
# share a key keep the worst.
def keep_worst(figures, key, record):
    if key not in figures or record["value"] > figures[key]["value"]:
        figures[key] = record


def union(per_mode):
    merged = {}
    for figures in per_mode:
        for key, record in figures.items():
            keep_worst(merged, key, record)
    return merged


# The views' slack against flat timing on the same boundary paths; positive where
# the views see more slack than the flat design has
def view_errors(flat, views, mode, corner, kind, problems):
    check = "setup" if kind == "max" else "hold"
    flat_worst = worst_by_key(flat, f"flat {mode} {corner} {check}", problems)
    view_worst = worst_by_key(views, f"views {mode} {corner} {check}", problems)
    missing = sorted(set(flat_worst) - set(view_worst))
    extra = sorted(set(view_worst) - set(flat_worst))
    if missing:
        problems.append(f"views {mode} {corner} {check}: {len(missing)} boundary paths of flat timing are not timed on the "
                        f"views, for example {describe(missing[0])}")
    if extra:
        problems.append(f"views {mode} {corner} {check}: {len(extra)} boundary paths on the views are not in flat timing, "
                        f"for example {describe(extra[0])}")
    return {key: {"value": view_worst[key]["slack"] - flat_worst[key]["slack"], "mode": mode}
            for key in flat_worst if key in view_worst}


def route_figures(checks, mode, corner, problems):
    figures = {}
    for check in checks:
        if level_of(check["startpoint"]) == "top":
            continue
        route = top_route(check)
        key = boundary_key(check)
        if route is None or key is None:
            problems.append(f"flat {mode} {corner}: no partition pins found on the path from {check['startpoint']} "
                            f"to {check['endpoint']}")
            continue
        keep_worst(figures, key, {"value": route[0], "from": route[1], "to": route[2], "mode": mode})
    return figures


def part_figures(checks, mode, corner, problems):
    figures = {}
    for check in checks:
        if level_of(check["startpoint"]) != "top" or level_of(check["endpoint"]) == "top":
            continue
        part = top_part(check)
        key = boundary_key(check)
        if part is None or key is None:
            problems.append(f"flat {mode} {corner}: no launching clock pin or partition pin on the path from "
                            f"{check['startpoint']} to {check['endpoint']}")
            continue
        keep_worst(figures, key, {"value": part[0], "from": part[1], "to": part[2], "mode": mode})
    return figures


# Clock path that the two ends of one path do not share. Both clock paths run
# from the clock port, and the common point is the last pin that both list at
# the same place from there. Each side keeps the path's own arrivals (early on
# one, late on the other), so their sum is close to the delay without derate.
def unshared_clock(check):
    launch = check["source_clock_path"]
    capture = check["target_clock_path"]
    if not launch or not capture or launch[-1]["instance"] != check["startpoint"].rpartition("/")[0] \
            or capture[-1]["instance"] != check["endpoint"].rpartition("/")[0]:
        return None
    common = None
    for index, (launch_pin, capture_pin) in enumerate(zip(launch, capture)):
        if launch_pin["pin"] != capture_pin["pin"]:
            break
        common = index
    if common is None or common == len(launch) - 1 or common == len(capture) - 1:
        return None
    unshared = launch[-1]["arrival"] - launch[common]["arrival"] + capture[-1]["arrival"] - capture[common]["arrival"]
    return unshared, launch[common]["pin"]


# Hold minimum of each boundary path from its own unshared clock path, against
# its data delay from the launching clock pin to the capturing data pin; the
# value is the shortfall
def hold_figures(checks, mode, corner, problems):
    figures = {}
    for check in checks:
        key = boundary_key(check)
        clock = unshared_clock(check)
        if key is None or clock is None:
            problems.append(f"flat {mode} {corner}: {'no clock path to compare' if clock is None else 'no boundary pin'} "
                            f"on the hold path from {check['startpoint']} to {check['endpoint']}")
            continue
        unshared, common = clock
        delay = check["data_arrival_time"] - check["source_clock_path"][-1]["arrival"]
        minimum = BOUNDARY_SKEW + DERATE * unshared + HOLD_UNCERTAINTY
        keep_worst(figures, key, {"value": minimum - delay, "delay": delay, "minimum": minimum, "unshared": unshared,
                                  "common": common, "slack": check["slack"], "startpoint": check["startpoint"],
                                  "endpoint": check["endpoint"], "pin": key[1], "mode": mode, "corner": corner})
    return figures


def hold_reason(record):
    reasons = ["negative flat hold slack"] if record["slack"] < 0 else []
    if record["delay"] < BOUNDARY_SKEW + HOLD_UNCERTAINTY:
        reasons.append(f"data delay under the skew limit and hold uncertainty alone "
                       f"({BOUNDARY_SKEW + HOLD_UNCERTAINTY:.0f} ps)")
    else:
        reasons.append(f"data delay short of the OCV on {record['unshared']:.1f} ps of unshared clock path "
                       f"({DERATE * record['unshared']:.1f} ps)")
    return ", ".join(reasons)


HOLD_FIELDS = ("mode", "corner", "startpoint", "endpoint", "boundary_pin", "data_delay_ps", "minimum_ps",
               "shortfall_ps", "flat_hold_slack_ps", "unshared_ps")


def write_hold_table(path, under):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=HOLD_FIELDS, lineterminator="\n")
        writer.writeheader()
        for record in under:
            writer.writerow({"mode": record["mode"], "corner": record["corner"], "startpoint": record["startpoint"],
                             "endpoint": record["endpoint"], "boundary_pin": record["pin"],
                             "data_delay_ps": f"{record['delay']:.1f}", "minimum_ps": f"{record['minimum']:.1f}",
                             "shortfall_ps": f"{record['value']:.1f}", "flat_hold_slack_ps": f"{record['slack']:.1f}",
                             "unshared_ps": f"{record['unshared']:.1f}"})


# One line a partition input pin and session, printed by flat timing. The
# fields are read by name, so the check needs only the line's own pattern.
TRANSITION_LINE = ("mode", "corner", "pin", "slew_ps", "kit_max_ps", "net", "driver")


def read_transitions(log, mode, corner, problems):
    name = f"flat {mode} {corner}"
    pattern = flat_timing.LINES.get("transition")
    if pattern is None:
        problems.append(f"{name}: flat timing reads no partition input transition lines")
        return None
    pins = {}
    for line in log.read_text().splitlines():
        if not line.startswith("flat: transition"):
            continue
        words = line.split()[2:]
        fields = dict(zip(words[0::2], words[1::2]))
        if not pattern.match(line) or tuple(words[0::2]) != TRANSITION_LINE or len(words) != 2 * len(TRANSITION_LINE):
            problems.append(f"{name}: unread transition line: {line.strip()[:160]}")
            continue
        if (fields["mode"], fields["corner"]) != (mode, corner):
            problems.append(f"{name}: a transition line reports mode {fields['mode']} corner {fields['corner']}")
        if fields["pin"] in pins:
            problems.append(f"{name}: transition of {fields['pin']} reported twice")
        try:
            fields["slew"] = None if fields["slew_ps"] == "none" else float(fields["slew_ps"])
            fields["kit_max"] = None if fields["kit_max_ps"] == "none" else float(fields["kit_max_ps"])
        except ValueError:
            problems.append(f"{name}: unread transition line: {line.strip()[:160]}")
            continue
        pins[fields["pin"]] = fields
    if not pins:
        problems.append(f"{name}: no partition input transition lines, see {log}")
        return None
    return pins


# Worst partition input transition of one mode at each corner, reported only,
# since flat timing judges it. The partitions' clock port clk is left out,
# because the budget holds for data pins.
def report_transitions(report, mode, transitions):
    for corner in flat_timing.CORNERS:
        pins = transitions.get((mode, corner))
        if pins is None:
            continue
        data = [fields for pin, fields in pins.items() if pin.rpartition("/")[2] != "clk"]
        measured = [fields for fields in data if fields["slew"] is not None]
        over = sum(fields["slew"] > PIN_TRANSITION for fields in measured)
        unmeasured = len(data) - len(measured)
        name = f"{mode}: worst partition input transition, {corner}"
        if not measured:
            report.measure(name, f"no value on any of {len(data)} pins")
            continue
        worst = max(measured, key=lambda fields: fields["slew"])
        counted = (f"{over} of {len(data)} pins over {PIN_TRANSITION:.0f} ps" if corner == "SS"
                   else f"budget of {PIN_TRANSITION:.0f} ps at SS, {over} of {len(data)} pins over it here")
        limit = "none" if worst["kit_max"] is None else f"{worst['kit_max']:.0f} ps"
        report.measure(name, f"{worst['slew']:.1f} ps at {worst['pin']} (net {worst['net']}, driver {worst['driver']}, "
                             f"kit limit {limit}), {counted}{f', no value on {unmeasured}' if unmeasured else ''}")


# The figures of the boundary budget in one set of modes
def budget_figures(flat, on_views, modes, problems):
    figures = {}
    for corner in flat_timing.CORNERS:
        figures["route", corner] = union(route_figures(flat[mode][corner]["max"], mode, corner, problems) for mode in modes)
        figures["hold", corner] = union(hold_figures(flat[mode][corner]["min"], mode, corner, problems) for mode in modes)
    figures["part", "SS"] = union(part_figures(flat[mode]["SS"]["max"], mode, "SS", problems) for mode in modes)
    for corner, kind in (("SS", "max"), ("FF", "min"), ("FF", "max")):
        figures["error", corner, kind] = union(view_errors(flat[mode][corner][kind], on_views[mode][corner][kind], mode,
                                                           corner, kind, problems) for mode in modes)
    return figures


# Boundary budget from the built design, in one mode or judged over the union
# of all three. The reserve holds the skew limit, OCV on the longest unshared
# clock path and the views' optimistic error, and the top route gets what is
# left of the path. The hold side asks every path for a data delay of the skew
# limit, OCV on its own unshared clock path and the hold uncertainty.
def report_budget(report, scope, figures, unshared, problems):
    judged = scope == "all modes"
    prefix = "" if judged else f"{scope}: "
    suffix = ", all modes" if judged else ""

    def tag(record):
        return f" in {record['mode']}" if judged else ""

    def compare(name, value, target, passed):
        if judged:
            report.figure(name, value, target, passed)
        else:
            report.measure(f"{prefix}{name}", f"{value}, budget {target}")

    def budget(name, value):
        (report.budget if judged else report.measure)(f"{prefix}{name}", value)

    missing = [name for name, values in figures.items() if not values]
    if missing:
        problems.append(f"{scope}: the boundary budget lacks a measured part ({', '.join(' '.join(name) for name in missing)})")
        return

    # Views against flat timing
    errors = {}
    for corner, kind, check in (("SS", "max", "setup"), ("FF", "min", "hold"), ("FF", "max", "setup")):
        differences = figures["error", corner, kind]
        lowest = min(differences, key=lambda key: differences[key]["value"])
        highest = max(differences, key=lambda key: differences[key]["value"])
        errors[corner, kind] = max(0.0, differences[highest]["value"])
        report.measure(f"{prefix}view error on the boundary paths, {check} {corner}{suffix}",
                       f"views {differences[highest]['value']:+.1f} ps ({describe(highest)}{tag(differences[highest])}) "
                       f"to {differences[lowest]['value']:+.1f} ps ({describe(lowest)}{tag(differences[lowest])}) "
                       f"against flat slack over {len(differences)} paths")

    # Reserve and top route, late at SS, then the same lines at FF. The budget
    # keeps the functional period in shift too, because the same boundary paths
    # run at speed in func and mbist.
    reserve = {}
    for corner in flat_timing.CORNERS:
        length, source = unshared[corner]
        error = errors[corner, "max"]
        reserve[corner] = BOUNDARY_SKEW + DERATE * length + error
        budget(f"boundary reserve, {corner}",
               f"{reserve[corner]:.1f} ps ({BOUNDARY_SKEW:.0f} ps skew limit, {DERATE * length:.1f} ps OCV on "
               f"{length:.1f} ps of unshared clock path{f' in {source}' if judged else ''}, {error:.1f} ps view error)")
        routes = figures["route", corner]
        key = max(routes, key=lambda key: routes[key]["value"])
        route = routes[key]
        left = BOUNDARY_PATH - 2 * PARTITION_SIDE - reserve[corner]
        compare(f"longest top route on a boundary path, {corner}",
                f"{route['value']:.1f} ps from {route['from']} to {route['to']}{tag(route)}, over {len(routes)} paths "
                f"launched in a partition",
                f"at most {BOUNDARY_PATH:.0f} - 2 x {PARTITION_SIDE:.0f} - {reserve[corner]:.1f} = {left:.1f} ps",
                route["value"] <= left)

    # Top-launched paths into a partition, late at SS: the top keeps everything
    # but the capturing partition's side and the reserve
    parts = figures["part", "SS"]
    key = max(parts, key=lambda key: parts[key]["value"])
    part = parts[key]
    share = BOUNDARY_PATH - PARTITION_SIDE - reserve["SS"]
    compare("longest top part of a boundary path launched in the top, SS",
            f"{part['value']:.1f} ps from {part['from']} to {part['to']}{tag(part)}, over {len(parts)} paths "
            f"launched in the top",
            f"at most {BOUNDARY_PATH:.0f} - {PARTITION_SIDE:.0f} - {reserve['SS']:.1f} = {share:.1f} ps",
            part["value"] <= share)

    # Hold minimum of every path, early at FF and at SS
    listed = []
    for corner in ("FF", "SS"):
        holds = figures["hold", corner]
        under = sorted((record for record in holds.values() if record["value"] > 0), key=lambda record: -record["value"])
        minimums = [record["minimum"] for record in holds.values()]
        lengths = [record["unshared"] for record in holds.values()]
        budget(f"boundary hold minimum of each path, {corner}",
               f"{min(minimums):.1f} to {max(minimums):.1f} ps of data delay over {len(holds)} paths "
               f"({BOUNDARY_SKEW:.0f} ps skew limit, 5% of the path's own {min(lengths):.1f} to {max(lengths):.1f} ps "
               f"of unshared clock path, {HOLD_UNCERTAINTY:.0f} ps hold uncertainty)")
        shortest = min(holds.values(), key=lambda record: record["delay"])
        report.measure(f"{prefix}shortest boundary data delay, {corner}{suffix}",
                       f"{shortest['delay']:.1f} ps from {shortest['startpoint']} to {shortest['endpoint']}{tag(shortest)}, "
                       f"minimum {shortest['minimum']:.1f} ps")
        name = f"flat hold slack of the boundary paths under their own hold minimum, {corner}"
        if not under:
            compare(name, f"none of {len(holds)} paths", "at least 0 ps", True)
            continue
        worst = under[0]
        if judged:
            for record in under:
                report.miss(f"boundary path under its own hold minimum, {corner}",
                            f"mode {record['mode']}, {record['startpoint']} to {record['endpoint']} at {record['pin']}, "
                            f"data delay {record['delay']:.1f} ps, minimum {record['minimum']:.1f} ps, shortfall "
                            f"{record['value']:.1f} ps, flat hold slack {record['slack']:+.1f} ps, reason: "
                            f"{hold_reason(record)}")
            listed += under
        else:
            report.measure(f"{prefix}boundary paths under their own hold minimum, {corner}",
                           f"{len(under)} of {len(holds)} paths, worst {worst['value']:.1f} ps short "
                           f"({worst['delay']:.1f} against {worst['minimum']:.1f} ps, {worst['startpoint']} to "
                           f"{worst['endpoint']}, {worst['unshared']:.1f} ps of clock path after {worst['common']}, "
                           f"flat hold slack {worst['slack']:+.1f} ps)")
        lowest = min(record["slack"] for record in under)
        compare(name, f"{len(under)} of {len(holds)} paths, worst {lowest:+.1f} ps", "at least 0 ps", lowest >= 0)
    return listed


# Clock lines of one flat session: the skew between boundary registers, the
# worst pair's clock paths, the longest unshared clock path and each partition's
# port registers; returns the longest unshared path
def clock_lines(report, mode, corner, log, clock, problems):
    lines = log.read_text().splitlines() if log.is_file() else []
    name = f"flat {mode} {corner}"
    skews = [flat_timing.LINES["skew"].match(line) for line in lines]
    skews = [match for match in skews if match]
    if len(skews) != 1:
        problems.append(f"{name}: {len(skews)} clock lines, expected one, see {log}")
        return None
    _, skew, earliest, latest = skews[0].groups()
    figure = f"clock skew between boundary registers, {mode} {corner}"
    if clock == "ideal":
        report.figure(figure, "not measurable, ideal clock: the databases hold no clock tree",
                      f"at most {BOUNDARY_SKEW:.0f} ps", False)
        return None
    report.figure(figure, f"{float(skew):.1f} ps, insertion {float(earliest):.1f} to {float(latest):.1f} ps",
                  f"at most {BOUNDARY_SKEW:.0f} ps", float(skew) <= BOUNDARY_SKEW)
    pairs = [flat_timing.LINES["pair"].match(line) for line in lines]
    pairs = [match for match in pairs if match]
    if len(pairs) != 1:
        problems.append(f"{name}: {len(pairs)} worst pair lines, expected one, see {log}")
    else:
        _, launch, capture, shared, unshared_launch, unshared_capture = pairs[0].groups()
        report.measure(f"{mode}: clock path of the worst boundary pair, {corner}",
                       f"{launch} to {capture}, {float(shared):.1f} ps shared, {float(unshared_launch):.1f} "
                       f"and {float(unshared_capture):.1f} ps unshared")
    spreads = [flat_timing.LINES["spread"].match(line) for line in lines]
    spreads = [match for match in spreads if match]
    if len(spreads) != len(flat_timing.INSTANCES) - 1:
        problems.append(f"{name}: {len(spreads)} port register lines, expected {len(flat_timing.INSTANCES) - 1}, see {log}")
    for match in spreads:
        _, level, count, lowest, highest, mean = match.groups()
        report.measure(f"{mode}: {level} port registers about the level's mean, {corner}",
                       f"{float(lowest):+.1f} to {float(highest):+.1f} ps on {count} registers, mean {float(mean):.1f} ps")
    longest = [flat_timing.LINES["unshared"].match(line) for line in lines]
    longest = [match for match in longest if match]
    if len(longest) != 1:
        problems.append(f"{name}: {len(longest)} longest unshared clock path lines, expected one, see {log}")
        return None
    _, launch, capture, shared, unshared_launch, unshared_capture, count, unread = longest[0].groups()
    if int(unread):
        problems.append(f"{name}: {unread} of {count} boundary pairs have no clock path to compare")
    unshared = float(unshared_launch) + float(unshared_capture)
    report.measure(f"{mode}: longest clock path not shared by the ends of a boundary path, {corner}",
                   f"{unshared:.1f} ps ({float(unshared_launch):.1f} and {float(unshared_capture):.1f}) from {launch} "
                   f"to {capture}, {float(shared):.1f} ps shared, over {count} paths")
    return unshared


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
    parser.add_argument("--spares", action="store_true",
                        help="every level carries spare clusters, so a level without them fails the reach figure")
    parser.add_argument("--jobs", type=int, default=2, choices=(1, 2, 3), help="timing sessions in parallel")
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
                found[key] += matches if key not in ("cells", "spares", "reach", "fan_in", "damage", "macros") \
                    or corner == "SS" else []
        for match in found["damage"]:
            print(f"level_figures: deliberate damage, {match.group(1)} cells of {level} swapped to SLVT in the session")
        levels[level] = found

    # Spare cells and their reach, apart from the function's cells
    spares = {}
    for level, found in levels.items():
        if len(found["spares"]) != 1 or len(found["reach"]) != 1:
            problems.append(f"{level}: {len(found['spares'])} spare count and {len(found['reach'])} spare reach lines, "
                            f"expected one each")
            continue
        cells, ties, clusters, misnamed = (int(value) for value in found["spares"][0].groups())
        spares[level] = (cells, ties, clusters)
        report.measure(f"{level} spare cells", f"{cells} spares and {ties} tie cells in {clusters} clusters")
        if misnamed:
            problems.append(f"{level}: {misnamed} cells named spare_* without a cluster number, spare_NN_KIND_I")
        registers, distance, register, cluster = found["reach"][0].groups()
        name = f"{level} register to the nearest spare cluster centre"
        target = f"at most {SPARE_REACH:.0f} um (Manhattan)"
        if distance is not None:
            report.figure(name, f"{float(distance):.1f} um, from {register} to cluster {cluster}, over {registers} "
                          f"registers and {clusters} clusters", target, float(distance) <= SPARE_REACH)
        elif options.spares:
            report.figure(name, f"no spare clusters, {registers} registers", target, False)
        else:
            report.measure(name, f"no spare clusters, {registers} registers")

    # Cells, flavours and utilization, on the function's cells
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
        if len(spares) == len(LEVELS):
            added, ties, clusters = (sum(COPIES[level] * spares[level][index] for level in LEVELS) for index in range(3))
            report.measure("spare cells of all levels, the tile counted 4 times",
                           f"{added} spares and {ties} tie cells in {clusters} clusters, "
                           f"{100.0 * (added + ties) / total:.2f}% of the function's {total} cells")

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
    # every boundary path in full, flat and on the partitions' views, in every mode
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
        jobs = [(kind, mode, corner) for mode in flat_timing.MODES for kind in ("flat", "views")
                for corner in flat_timing.CORNERS]

        def run(job):
            kind, mode, corner = job
            if kind == "flat":
                return flat_timing.session(mode, corner, views, options.clock, out, options.timeout,
                                           out / f"flat_{mode}_{corner}.jsonl")
            return view_session(mode, corner, views["dbf_top"]["netlist"], views["dbf_top"]["spef"][corner],
                                libraries[corner], out, options.timeout)

        with ThreadPoolExecutor(max_workers=options.jobs) as pool:
            results = dict(zip(jobs, pool.map(run, jobs)))
        print("level_figures: session times, " + ", ".join(f"{kind} {mode} {corner} {result[-1]:.0f} s"
                                                            for (kind, mode, corner), result in results.items()))
        unshared = {mode: {} for mode in flat_timing.MODES}
        transitions = {}
        unread_transitions = []
        for mode in flat_timing.MODES:
            for corner in flat_timing.CORNERS:
                _, _, status, log, _ = results["flat", mode, corner]
                _, failed = flat_timing.judge(mode, corner, status, log, options.clock)
                problems += [problem for problem in failed if "negative slack" not in problem]
                transitions[mode, corner] = read_transitions(log, mode, corner, unread_transitions)
                measured = clock_lines(report, mode, corner, log, options.clock, problems)
                if measured is not None:
                    unshared[mode][corner] = measured
        found = [pins for pins in transitions.values() if pins]
        if any(pins.keys() != found[0].keys() for pins in found):
            unread_transitions.append("the flat sessions report transitions on different partition input pins")
        flat, on_views = {}, {}
        for mode in flat_timing.MODES:
            flat[mode], on_views[mode] = {}, {}
            for corner in flat_timing.CORNERS:
                flat[mode][corner], failed = read_paths(out / f"flat_{mode}_{corner}.jsonl", f"flat {mode} {corner}")
                problems += failed
                view_paths, failed, _ = results["views", mode, corner]
                problems += failed
                on_views[mode][corner], failed = read_paths(view_paths, f"views {mode} {corner}")
                problems += failed
        table = out / "hold_under.csv"
        table.unlink(missing_ok=True)
        if options.clock == "ideal":
            report.figure("boundary budget", "not measurable, ideal clock: the databases hold no clock tree",
                          "reserve, top route and hold minimum from the built design", False)
        elif all(len(unshared[mode]) == len(flat_timing.CORNERS) for mode in flat_timing.MODES):
            for mode in flat_timing.MODES:
                report_transitions(report, mode, transitions)
                report_budget(report, mode, budget_figures(flat, on_views, [mode], problems),
                              {corner: (unshared[mode][corner], mode) for corner in flat_timing.CORNERS}, problems)
            longest = {}
            for corner in flat_timing.CORNERS:
                mode = max(flat_timing.MODES, key=lambda mode: unshared[mode][corner])
                longest[corner] = unshared[mode][corner], mode
            # The per-mode figures above already listed every problem of the paths
            print("level_figures: boundary budget over the union of all modes, the worst of each boundary path")
            listed = report_budget(report, "all modes", budget_figures(flat, on_views, flat_timing.MODES, []),
                                   longest, problems)
            if listed is not None and not problems:
                write_hold_table(table, listed)
                print(f"level_figures: {len(listed)} boundary paths under their own hold minimum in {table}")
            else:
                problems.append(f"no {table.name}, since the boundary budget is incomplete")
        problems += unread_transitions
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
