#!/usr/bin/env python3
"""Four-state reset check of dbf_top in Icarus."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ["tests/reset/dbf_reset_tb.sv", "tests/reset/ICGx1_ASAP7_75t_L.v"]
KIT_CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Icarus ignores the kit's conditional specify paths and says so. Before version 13 it also leaves the
# delayed signals of the timing checks undriven, so every clock gate would give X.
KIT_NOTE = re.compile(r"sorry: ifnone with an edge-sensitive path is not supported")
UNDRIVEN = re.compile(r'delayed signal "\w+" will not be driven')

LINES = {
    "reset": re.compile(r"RESET seed (\d+): rst_n low at edges (\d+) to (\d+), out of reset from edge (\d+)$"),
    "traffic": re.compile(r"TRAFFIC edges (\d+) to (\d+): (\d+) frames, (\d+) configuration words in (\d+) packets, "
                          r"(\d+) beam samples$"),
    "mbist": re.compile(r"MBIST started at edge (\d+), done at edge (\d+), mbist_fail ([01])$"),
    "rerun": re.compile(r"RERUN started at edge (\d+), done low at edge (\d+), done again at edge (\d+), "
                        r"mbist_fail ([01])$"),
    "known": re.compile(r"KNOWN control outputs (known from edge (\d+)|unknown at the end)$"),
    "result": re.compile(r"RESULT (\d+) edges, (\d+) checked, (\d+) beam samples, (\d+) errors$"),
    "pass": re.compile(r"RESET XCHECK PASS$"),
    "fail": re.compile(r"RESET XCHECK FAIL: (\d+) errors$"),
    "error": re.compile(r"ERROR edge (\d+): (.+)$"),
    "finish": re.compile(r"\S+:\d+: \$finish called at \d+ \(1ps\)$"),
}


def run(command, log, timeout):
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            out.write(f"time-out after {timeout} s\n")
            return None, ""
        out.write(result.stdout)
    return result.returncode, result.stdout


def parse(output):
    found = {key: [] for key in LINES}
    problems = []
    for line in output.splitlines():
        if not line.strip():
            continue
        for key, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                found[key].append(match)
                break
        else:
            problems.append(f"unexpected output: {line.strip()}")
    return found, problems


def judge(found, rerun):
    problems = []
    if len(found["rerun"]) != (1 if rerun else 0):
        problems.append(f"{len(found['rerun'])} RERUN lines, expected {1 if rerun else 0}")
    for key in ("reset", "traffic", "mbist", "known", "result"):
        if len(found[key]) != 1:
            problems.append(f"{len(found[key])} {key.upper()} lines, expected one")
    verdicts = len(found["pass"]) + len(found["fail"])
    if verdicts != 1:
        problems.append(f"{verdicts} verdict lines, expected one")
    if found["fail"]:
        problems.append(f"the bench failed with {found['fail'][0].group(1)} errors")
    if found["error"]:
        first = found["error"][0]
        problems.append(f"{len(found['error'])} ERROR lines printed, the first at edge {first.group(1)}: "
                        f"{first.group(2)}")
    if found["result"]:
        edges, checked, beams, errors = (int(value) for value in found["result"][0].groups())
        if errors:
            problems.append(f"RESULT counts {errors} errors")
        if checked == 0:
            problems.append("no edge was checked")
        if beams == 0:
            problems.append("no beam sample came out, so m_beam_tdata was never checked")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--traffic-edges", type=int, default=600)
    parser.add_argument("--design", default="design.json", help="design file with the RTL file list")
    parser.add_argument("--macro-model", default="tb/fakeregfile_64x64.sv")
    parser.add_argument("--rerun", action="store_true", help="a second memory self-test run from done, no reset")
    parser.add_argument("--out", default="build/reset_xcheck", help="work folder")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    options = parser.parse_args()
    os.chdir(ROOT)
    started = time.monotonic()

    # inputs
    problems = []
    tools = {"iverilog": shutil.which("iverilog")}
    sibling = Path(tools["iverilog"]).with_name("vvp") if tools["iverilog"] else None
    tools["vvp"] = str(sibling) if sibling and sibling.is_file() else shutil.which("vvp")
    problems += [f"{name} not found" for name, path in tools.items() if path is None]
    flow_home = os.environ.get("FLOW_HOME")
    kit = Path(flow_home) / KIT_CELLS if flow_home else None
    if kit is None:
        problems.append("FLOW_HOME is not set")
    elif not kit.is_file():
        problems.append(f"{kit} not found")
    try:
        rtl = json.load(open(options.design))["files"]
    except (OSError, ValueError, KeyError) as error:
        problems.append(f"{options.design} gives no file list: {error}")
        rtl = []
    bench = BENCH + [options.macro_model]
    problems += [f"{name} not found" for name in bench + rtl if not Path(name).is_file()]
    if problems:
        return finish(problems, started)

    # build: the bench comes first for its timescale and the kit file is a library read last.
    # Immediate assertions of the macro model stay in, the RTL's concurrent ones are left out.
    build = Path(options.out)
    build.mkdir(parents=True, exist_ok=True)
    print(f"reset-xcheck: RTL of {options.design}, macro model {options.macro_model}")
    image = build / "dbf_reset_tb.vvp"
    image.unlink(missing_ok=True)
    command = [tools["iverilog"], "-g2012", "-gsupported-assertions", "-s", "dbf_reset_tb", "-o", str(image)]
    command += bench + rtl + ["-l", str(kit)]
    status, output = run(command, build / "build.log", options.timeout)
    version = subprocess.run([tools["iverilog"], "-V"], stdout=subprocess.PIPE, stderr=subprocess.DEVNULL,
                             text=True).stdout.splitlines()
    print(f"{tools['iverilog']}: {version[0] if version else 'no version'}")
    undriven = [line for line in output.splitlines() if UNDRIVEN.search(line)]
    for line in output.splitlines():
        if not KIT_NOTE.search(line) and not UNDRIVEN.search(line):
            print(line)
    if status != 0 or not image.is_file():
        return finish([f"iverilog failed ({'time-out' if status is None else f'exit {status}'}), "
                       f"see {build / 'build.log'}"], started)
    if undriven:
        return finish([f"this Icarus leaves {len(undriven)} delayed signals of the kit's cell models undriven, "
                       f"see {build / 'build.log'}"], started)

    # run
    command = [tools["vvp"], "-n", str(image), f"+seed={options.seed}", f"+traffic_edges={options.traffic_edges}",
               f"+rerun={int(options.rerun)}"]
    status, output = run(command, build / "run.log", options.timeout)
    print(output, end="")
    if status is None:
        return finish([f"vvp timed out after {options.timeout} s"], started)
    found, problems = parse(output)
    problems += judge(found, options.rerun)
    if status != 0:
        problems.append(f"vvp exit {status}")
    return finish(problems, started)


def finish(problems, started):
    seconds = time.monotonic() - started
    if problems:
        for problem in problems[:20]:
            print(f"reset-xcheck: {problem}")
        if len(problems) > 20:
            print(f"reset-xcheck: {len(problems) - 20} more problems")
        print(f"reset-xcheck FAIL ({seconds:.1f} s)")
        return 1
    print(f"reset-xcheck PASS ({seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
