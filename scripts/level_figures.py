#!/usr/bin/env python3
"""Figures of every level against the targets that sign-off does not judge."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import flat_timing

ROOT = Path(__file__).resolve().parent.parent
FIGURES = ROOT / "flow/check_level_figures.tcl"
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

    def figure(self, name, value, target, passed):
        self.failures += 0 if passed else 1
        print(f"level_figures: {'PASS' if passed else 'FAIL'} {name}: {value}, target {target}")

    def measure(self, name, value):
        print(f"level_figures: MEASURED {name}: {value}")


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for level in LEVELS:
        parser.add_argument(f"--{level}", required=True, help="database of the level")
    parser.add_argument("--views", nargs="*", default=[], help="partition Liberty views for the top's database")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--clock", choices=("ideal", "propagated"), default="propagated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--damage-slvt", choices=LEVELS,
                        help="swap every second logic cell of the level to SLVT, in the session's copy alone")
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
    for level in LEVELS if not problems else []:
        database = Path(getattr(options, level))
        if not database.is_file():
            problems.append(f"{level}: database {database} not found")
            continue
        extracted = flat_timing.signoff_views(level, database, options.signoff)
        if extracted and "problem" in extracted:
            problems.append(f"{level}: {extracted['problem']}")
            continue
        # The tile is timed in one session a corner, the other levels are counted once
        found = {key: [] for key in LINES}
        for corner in flat_timing.CORNERS if level == "dbf_tile" else ["SS"]:
            session, failed = run_level(level, database, corner, extracted["spef"] if extracted else None,
                                        options.clock, out, options.timeout, options.damage_slvt == level)
            problems += failed
            for key, matches in session.items():
                found[key] += matches if key not in ("cells", "fan_in", "damage", "macros") or corner == "SS" else []
        for match in found["damage"]:
            print(f"level_figures: deliberate damage, {match.group(1)} cells of {level} swapped to SLVT in the session")
        levels[level] = found
        if extracted:
            views[level] = extracted
        else:
            view, problem = flat_timing.export(level, database, options.views, out, options.timeout)
            if problem:
                problems.append(problem)
            else:
                views[level] = view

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

    # Boundary registers, flat, at both ends of every path between levels
    if len(views) == len(LEVELS):
        for corner in flat_timing.CORNERS:
            mode, _, status, log, _ = flat_timing.session("func", corner, views, options.clock, out, options.timeout)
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
    elif not problems:
        problems.append("views of some levels are missing, so the boundary clocks were not measured")

    for problem in problems[:30]:
        print(f"level_figures: {problem}")
    failed = report.failures + len(problems)
    print(f"LEVEL FIGURES {'FAIL' if failed else 'PASS'} ({report.failures} figures failed, {len(problems)} problems, "
          f"{time.monotonic() - started:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
