#!/usr/bin/env python3
"""Memory self-test on the linked final netlists of the three levels, from a random start state."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import scan_shift

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/mbist_gate/dbf_mbist_gate_tb.sv"
MACRO_MODEL = ROOT / "tb/fakeregfile_64x64.sv"
TESTBENCH = ROOT / "tb/dbf_tb.sv"
MACRO = "fakeregfile_64x64"
LEVELS = ("dbf_top", "dbf_tile", "dbf_wsum")
TILES = ("u_tile0", "u_tile1", "u_tile2", "u_tile3")
KIT_MODELS = "platforms/asap7/verilog/stdcell"
LIBERTY = "platforms/asap7/lib/NLDM"

# Cases by their +memory_fault value, and whether mbist_fail must rise with mbist_done
CASES = {
    "clean": (0, 0),
    "fault1": (1, 1),
    "fault2": (2, 1),
    "fault3": (3, 1),
    "rerun": (0, 0),
    "rerun_first": (0, 0),
    "rerun_early": (0, 0),
    "rerun_held": (0, 0),
    "rerun_fault1": (1, 1),
    "rerun_reset": (0, 0),
}
DEFAULT_CASES = ["clean", "fault1", "fault2", "fault3"]

# A second start after the first run (release 1.2 on): its edge after the first start t, as an
# offset from the first done edge t + N, whether it stays high from then on, and whether the
# controller must take it. The first edge that can take one is t + N - 1.
RERUN_GAP = 16
RERUNS = {
    "rerun": (RERUN_GAP, False, True),
    "rerun_first": (-1, False, True),
    "rerun_early": (-2, False, False),
    "rerun_held": (-2, True, False),
    "rerun_fault1": (RERUN_GAP, False, True),
    "rerun_reset": (RERUN_GAP, False, True),
}

# A reset at its minimum length in the middle of an accepted rerun at s, then one start. The
# start waits until a run that the reset failed to stop (done at s + N), or one that the end of
# the reset started by itself (done at s + R + 4 + 2 + N), would have been seen, so the outputs
# must stay low from s + 2 up to its own done.
RESET_EDGES = 4
RERUN_RESETS = {"rerun_reset"}


def rerun_reset(length):
    """Edges of the reset and of the start after it, from the rerun's start s."""
    reset = length // 2
    return reset, reset + RESET_EDGES + 2 + length + RERUN_GAP

# Random start content of a macro holds about half ones, 2048 of its 4096 bits
MEMORY_ONES = (1536, 2560)

# Each corner's SDF is read at the matching end of its min::max triples
CORNER_DELAYS = {"SS": "max", "FF": "min"}

LINES = {
    "start": re.compile(r"START seed (\d+): scan_out ([0-9a-fxz]{9}), mbist_done ([01xz]), mbist_fail ([01xz]), "
                        r"m_beam_tvalid ([01xz])$"),
    "memory": re.compile(r"MEMORY (\S+) ones (\d+) fold ([0-9a-f]{16})$"),
    "reset": re.compile(r"RESET rst_n low at edges 0 to (\d+), mbist_start high at edge (\d+)$"),
    "done": re.compile(r"MBIST mbist_done first high at edge (\d+) \(t \+ (\d+)\), mbist_fail ([01xz]), "
                       r"expected t \+ (\d+) and ([01])$"),
    "never": re.compile(r"MBIST mbist_done never high up to edge (\d+), expected at edge (\d+)$"),
    "rerun": re.compile(r"RERUN mbist_start high at edge (\d+) \(t \+ (\d+)\)( and after)?, expected (accepted|ignored)$"),
    "stayed": re.compile(r"RERUN mbist_done stayed high from edge (\d+) to (\d+)$"),
    "lost": re.compile(r"RERUN mbist_done low from edge (\d+) \(s \+ (\d+)\), never high again up to edge (\d+)$"),
    "again": re.compile(r"RERUN mbist_done low from edge (\d+) \(s \+ (\d+)\), high again at edge (\d+) "
                        r"\(s \+ (\d+)\), mbist_fail ([01xz])$"),
    "restart": re.compile(r"RESTART rst_n low at edges (\d+) to (\d+) \(s \+ (\d+) to s \+ (\d+)\), "
                          r"mbist_start high at edge (\d+) \(s \+ (\d+)\)$"),
    "low": re.compile(r"RESTART mbist_done and mbist_fail low from edge (\d+) \(s \+ (\d+)\) to "
                      r"(edge (\d+) \(s \+ (\d+)\)|the last edge (\d+))$"),
    "never_low": re.compile(r"RESTART mbist_done and mbist_fail never both low from edge (\d+) to (\d+)$"),
    "delay": re.compile(r"DELAY mbist_done rose (\d+) ps after the clock edge$"),
    "result": re.compile(r"RESULT (\d+) edges, (\d+) errors$"),
    "pass": re.compile(r"MBIST BENCH PASS$"),
    "fail": re.compile(r"MBIST BENCH FAIL: (.+)$"),
    "error": re.compile(r"ERROR (.+)$"),
    "model": re.compile(rf"{MACRO}: (.+?) (reads bit|has write mask bit) .+$"),
    "verilator": re.compile(r"- (S i m u l a t i o n|Verilator: |\S+\.sv:\d+: Verilog \$finish$)"),
    "icarus": re.compile(r"\S+\.sv:\d+: \$finish called at \d+ \(1ps\)$"),
}

# Tool notes that do not touch the result
STA_NOTES = [re.compile(r"Warning 1212: \S+\.lib(\.gz)? line \d+, timing group from output port\.$")]
ICARUS_NOTES = [re.compile(r"\S+: warning: Timing checks are not supported\.( Delayed reference and data signals "
                           r"become copies of the original reference and data signals\.)?$")]


def bench_length(testbench):
    """The mbist_done edge after the start, as the top-level testbench expects it."""
    text = testbench.read_text()
    found = re.findall(r"localparam\s+int\s+BistLength\s*=\s*(\d+)\s*;", text)
    if len(found) != 1:
        raise ValueError(f"{shown(testbench)} gives {len(found)} BistLength values")
    return int(found[0])


def shown(path):
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def run(command, log, timeout, cwd=ROOT):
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


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise ValueError(f"{name} not found")
    return path


# The hierarchy that the bench expects: four tiles and one weight-and-sum, four macros a tile
def macro_paths(modules):
    problems = [f"no module {name} in the netlists" for name in LEVELS if name not in modules]
    if problems:
        return [], problems
    top = {instance.name: instance.cell for instance in modules["dbf_top"].instances
           if instance.cell in ("dbf_tile", "dbf_wsum")}
    expected = {name: "dbf_tile" for name in TILES} | {"u_wsum": "dbf_wsum"}
    if top != expected:
        problems.append(f"dbf_top holds the blocks {sorted(top.items())}, expected {sorted(expected.items())}")
    macros = [instance.name for instance in modules["dbf_tile"].instances if instance.cell == MACRO]
    if len(macros) != 4:
        problems.append(f"dbf_tile holds {len(macros)} {MACRO} macros, expected 4")
    strays = [name for name in ("dbf_top", "dbf_wsum") for instance in modules[name].instances
              if instance.cell == MACRO]
    if strays:
        problems.append(f"{MACRO} outside the tiles, in {sorted(set(strays))}")
    return [(tile, macro) for tile in TILES for macro in macros], problems


# The top's register that takes rst_n first, through buffers only
def reset_register(module):
    loads = {}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            for bit in bits:
                loads.setdefault(bit, []).append((instance, pin))
    found = []
    pending = ["rst_n"]
    while pending:
        for instance, pin in loads.get(pending.pop(), []):
            if re.match(r"(BUF|HB)", instance.cell) and pin == "A":
                pending += instance.pins["Y"]
            elif instance.cell.startswith("SDF") and pin == "D":
                found.append(instance.name)
    if len(found) != 1:
        raise ValueError(f"rst_n reaches {len(found)} registers through buffers at the top, expected one")
    return found[0]


# Start content of every macro, printed by the bench before the first edge
def write_probe(macros, path, inner=""):
    lines = ["initial begin", "  #0.05;"]
    for tile, macro in macros:
        separator = " " if macro.startswith("\\") else ""
        reference = f"dut.{tile}.{macro}{separator}{inner}.memory"
        label = f"{tile}/{macro.lstrip(chr(92))}"
        lines += [
            "  begin",
            "    int ones;",
            "    logic [63:0] fold;",
            "    ones = 0;",
            "    fold = '0;",
            "    for (int word = 0; word < 64; word++) begin",
            f"      ones += $countones({reference}[word]);",
            f"      fold ^= {reference}[word];",
            "    end",
            f'    $display("MEMORY {label} ones %0d fold %016h", ones, fold);',
            "  end",
        ]
    lines.append("end")
    path.write_text("\n".join(lines) + "\n")


def parse(output):
    found = {key: [] for key in LINES}
    unread = []
    for line in output.splitlines():
        if not line.strip():
            continue
        for key, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                found[key].append(match)
                break
        else:
            unread.append(line.strip())
    return found, unread


def simulate(command, log, timeout, case, seed, length, macros):
    fault, expect_fail = CASES[case]
    command = command + [f"+seed={seed}", f"+length={length}", f"+expect_fail={expect_fail}"]
    if fault:
        command.append(f"+memory_fault={fault}")
    rerun = RERUNS.get(case)
    if rerun:
        offset, held, accepted = rerun
        command += [f"+rerun={length + offset}", f"+rerun_held={int(held)}", f"+rerun_accepted={int(accepted)}"]
    reset = rerun_reset(length) if case in RERUN_RESETS else None
    if reset:
        command += [f"+rerun_reset={reset[0]}", f"+restart={reset[1]}"]
    started = time.monotonic()
    status, output = run(command, log, timeout)
    seconds = time.monotonic() - started
    found, unread = parse(output)
    problems = [f"unexpected simulator output: {line}" for line in unread[:5]]
    if len(unread) > 5:
        problems.append(f"{len(unread) - 5} more unexpected lines, see {log}")
    if status is None:
        problems.append(f"time-out after {timeout} s")
    elif status != 0:
        problems.append(f"simulator exit {status}")

    # the bench's own judgement and the lines it must print
    for key in ("start", "reset", "result"):
        if len(found[key]) != 1:
            problems.append(f"{len(found[key])} {key.upper()} lines, expected one")
    if len(found["pass"]) + len(found["fail"]) != 1:
        problems.append("no single bench verdict")
    for match in found["error"][:3]:
        problems.append(match.group(1))
    if found["fail"]:
        problems.append(f"bench: {found['fail'][0].group(1)}")
    if found["start"] and int(found["start"][0].group(1)) != seed:
        problems.append(f"the bench ran seed {found['start'][0].group(1)}, not {seed}")

    # first mbist_done at the specified edge, with mbist_fail as the case expects
    done = None
    if found["never"]:
        problems.append(f"mbist_done never high, expected at t + {length}")
    elif len(found["done"]) != 1:
        problems.append("no MBIST line")
    else:
        match = found["done"][0]
        done = (int(match.group(2)), match.group(3))
        if int(match.group(4)) != length or int(match.group(5)) != expect_fail:
            problems.append("the bench ran with other expectations")
        if done[0] != length:
            problems.append(f"mbist_done first high at t + {done[0]}, specified t + {length}")
        if done[1] != str(expect_fail):
            problems.append(f"mbist_fail {done[1]} with mbist_done, expected {expect_fail}")

    # random start content in all 16 macros, and the fault announced by the model
    memories = {match.group(1): (int(match.group(2)), match.group(3)) for match in found["memory"]}
    if len(memories) != len(macros):
        problems.append(f"{len(memories)} MEMORY lines, expected {len(macros)}")
    flat = [name for name, (ones, _) in memories.items() if not MEMORY_ONES[0] <= ones <= MEMORY_ONES[1]]
    if flat:
        problems.append(f"start content of {flat[0]} is not random ({memories[flat[0]][0]} ones in 4096 bits)")
    if len({fold for _, fold in memories.values()}) != len(memories):
        problems.append("two macros start with the same content")
    faults = [match.group(0) for match in found["model"]]
    if fault and not faults:
        problems.append(f"the macro model announces no fault for +memory_fault={fault}")
    if not fault and faults:
        problems.append(f"the macro model announces a fault in the clean run: {faults[0]}")
    # a rerun clears both outputs at s + 2 and is done again at s + N; an ignored start changes nothing
    again = None
    if rerun:
        offset, held, accepted = rerun
        heads = found["rerun"]
        if len(heads) != 1 or int(heads[0].group(2)) != length + offset or bool(heads[0].group(3)) != held \
                or heads[0].group(4) != ("accepted" if accepted else "ignored"):
            problems.append("the bench ran without the rerun of this case")
        elif accepted and found["again"]:
            match = found["again"][0]
            again = (int(match.group(2)), int(match.group(4)), match.group(5))
            finish = reset[1] + length if reset else length
            if len(found["again"]) != 1 or again[0] != 2 or again[1] != finish or again[2] != str(expect_fail):
                problems.append(f"rerun at t + {length + offset}: mbist_done low from s + {again[0]}, high again at "
                                f"s + {again[1]} with mbist_fail {again[2]}, specified s + 2, s + {finish} and "
                                f"{expect_fail}")
        elif accepted and found["lost"]:
            problems.append(f"rerun at t + {length + offset}: mbist_done low from s + {found['lost'][0].group(2)}, "
                            f"never high again, specified at s + {length}")
        elif accepted:
            problems.append(f"rerun at t + {length + offset} not taken: mbist_done stayed high, specified low "
                            f"from s + 2")
        elif not found["stayed"]:
            problems.append(f"start at t + {length + offset} taken, specified ignored")
        else:
            again = "ignored"
    elif found["rerun"] or found["stayed"] or found["lost"] or found["again"]:
        problems.append("RERUN lines in a case without a rerun")

    # the reset stops the rerun, so both outputs stay low from s + 2 to the done of the next start
    low = None
    if reset:
        heads = found["restart"]
        expected = (reset[0], reset[0] + RESET_EDGES - 1, reset[1])
        if len(heads) != 1 or tuple(int(heads[0].group(index)) for index in (3, 4, 6)) != expected:
            problems.append("the bench ran without the reset and start of this case")
        elif int(heads[0].group(2)) - int(heads[0].group(1)) + 1 != RESET_EDGES:
            problems.append(f"rst_n low for {int(heads[0].group(2)) - int(heads[0].group(1)) + 1} edges, "
                            f"expected {RESET_EDGES}")
        finish = reset[1] + length - 1
        if found["never_low"] or len(found["low"]) != 1:
            problems.append(f"mbist_done and mbist_fail not low from s + 2, specified low from s + 2 to s + {finish}")
        else:
            match = found["low"][0]
            low = (int(match.group(2)), int(match.group(5)) if match.group(5) else None)
            if low != (2, finish):
                until = f"s + {low[1]}" if low[1] is not None else "the last edge"
                problems.append(f"reset at s + {reset[0]}: mbist_done and mbist_fail low from s + {low[0]} to "
                                f"{until}, specified s + 2 to s + {finish}")
    elif found["restart"] or found["low"] or found["never_low"]:
        problems.append("RESTART lines in a case without a reset in the rerun")
    delays = [int(match.group(1)) for match in found["delay"]]
    rises = 2 if rerun and rerun[2] else 1
    if done and len(delays) != rises:
        problems.append(f"{len(delays)} DELAY lines, expected {rises}")
    return {"case": case, "seed": seed, "seconds": seconds, "done": done, "problems": problems,
            "delay": delays[0] if delays else None, "again": again, "rerun": rerun, "length": length,
            "reset": reset, "low": low,
            "start": found["start"][0].groups() if found["start"] else None, "faults": faults}


def report(results, label):
    problems = []
    for result in results:
        done = result["done"]
        outcome = f"mbist_done at t + {done[0]}, mbist_fail {done[1]}" if done else "no mbist_done"
        start = result["start"]
        state = f"start scan_out {start[1]} done {start[2]} fail {start[3]}" if start else "no start state"
        if result["delay"]:
            outcome += f" ({result['delay']} ps after the edge)"
        if result["rerun"]:
            edge = f"t + {result['length'] + result['rerun'][0]}"
            again = result["again"]
            if again == "ignored":
                outcome += f"; start at {edge}{' and after' if result['rerun'][1] else ''} ignored"
            elif again:
                outcome += f"; rerun at {edge}: done low from s + {again[0]}, again at s + {again[1]}, fail {again[2]}"
            else:
                outcome += f"; rerun at {edge}: not as specified"
        if result["reset"]:
            low = result["low"]
            reset, restart = result["reset"]
            outcome += f"; rst_n low at s + {reset} to s + {reset + RESET_EDGES - 1}, start at s + {restart}"
            if low and low[1] is not None:
                outcome += f", done and fail low from s + {low[0]} to s + {low[1]}"
            else:
                outcome += ", done and fail not as specified"
        verdict = "pass" if not result["problems"] else "FAIL"
        print(f"mbist_gate: {label}{result['case']:6s} seed {result['seed']}: {outcome}, {state}, "
              f"{result['seconds']:.1f} s, {verdict}")
        for line in result["faults"]:
            print(f"mbist_gate:   {line}")
        problems += [f"{label}{result['case']} seed {result['seed']}: {problem}" for problem in result["problems"]]
    return problems


# Zero-delay run in Verilator on cell functions from the Liberty. Every variable, so every
# flop, latch and macro word, starts from the seeded random reset of the simulator.
VERILATOR_FLAGS = ["--binary", "--timescale", "1ns/1ps", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                   "--no-sched-zero-delay", "--x-initial", "unique", "--x-assign", "unique",
                   "--output-split-cfuncs", "1000", "-DMEMORY_PROBE"]


def zero_delay(options, out, netlists, modules, macros, length):
    used = scan_shift.used_cells(modules)
    cells = scan_shift.liberty_cells(scan_shift.liberty_files(used), set(used))
    models = out / "cells.v"
    used, missing = scan_shift.cell_models(used, cells, models)
    if missing:
        return [f"no model from the Liberty for {missing[:5]}"]
    models.write_text(models.read_text().replace("scripts/scan_shift.py", "scripts/mbist_gate.py", 1))
    write_probe(macros, out / "memory_probe.svh")
    print(f"mbist_gate: {len(used)} cell types from the Liberty, "
          f"{sum(len(module.instances) for module in modules.values())} instances in {len(modules)} modules, "
          f"{len(macros)} macros")

    # build
    image = out / "obj/bench"
    image.unlink(missing_ok=True)
    command = [tool(options.verilator)] + VERILATOR_FLAGS + [
        "-j", str(options.jobs), "--top-module", "dbf_mbist_gate_tb", "-Mdir", out / "obj", "-o", "bench",
        f"-I{out}", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", BENCH, options.model, models] + netlists
    started = time.monotonic()
    status, output = run(command, out / "build.log", options.timeout)
    notes = [line for line in output.splitlines() if re.match(r"%(Warning|Error)", line)]
    for line in notes[:10]:
        print(f"mbist_gate: verilator: {line}")
    print(f"mbist_gate: Verilator build took {time.monotonic() - started:.0f} s")
    if status != 0 or not image.is_file():
        return [f"Verilator build failed ({'time-out' if status is None else f'exit {status}'}), "
                f"see {out / 'build.log'}"]
    if notes:
        return [f"Verilator printed {len(notes)} warnings or errors, see {out / 'build.log'}"]

    # one simulation for each case and seed
    def one(item):
        case, seed = item
        command = [image, f"+verilator+seed+{seed}", "+verilator+rand+reset+2", f"+period_ns={options.period_ns}"]
        return simulate(command, out / f"run_{case}_seed{seed}.log", options.timeout, case, seed, length, macros)

    runs = [(case, seed) for case in options.cases for seed in options.seeds]
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(one, runs))
    return report(results, "")


# SDF of one level from its netlist and sign-off parasitics; the top reads the partitions' views
def write_sdf(options, out, level, corner, netlist):
    spef = Path(options.signoff) / level / "parasitics" / f"{corner}.spef"
    views = [Path(options.views) / f"{block}_{corner}.lib" for block in ("dbf_tile", "dbf_wsum")]
    views = views if level == "dbf_top" else []
    missing = [f"{path} not found" for path in [spef] + views if not path.is_file()]
    if missing:
        return None, missing
    sdf = out / f"{level}_{corner}.sdf"
    sdf.unlink(missing_ok=True)
    script = out / f"{level}_{corner}_sdf.tcl"
    script.write_text("\n".join([
        f"set libdir $::env(FLOW_HOME)/{LIBERTY}",
        "foreach vt {LVT SLVT RVT} {",
        "  foreach group {AO INVBUF OA SIMPLE} {",
        '    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]',
        f"    read_liberty $libdir/asap7sc7p5t_${{group}}_${{vt}}_{corner}_nldm_$date.lib.gz",
        "  }",
        f"  read_liberty $libdir/asap7sc7p5t_SEQ_${{vt}}_{corner}_nldm_220123.lib",
        "}",
        f"read_liberty $libdir/{MACRO}.lib",
        *[f"read_liberty {view}" for view in views],
        f"read_verilog {netlist}",
        f"link_design {level}",
        f"read_spef {spef}",
        f"write_sdf -divider . -no_timestamp -no_version {sdf}",
        'puts "mbist_gate: sdf written"',
        "exit",
    ]) + "\n")
    status, output = run([tool(options.sta), "-no_init", "-no_splash", "-threads", "1", script],
                         out / f"{level}_{corner}_sdf.log", options.timeout)
    unread = [line for line in output.splitlines()[1:] if line.strip() and line != "mbist_gate: sdf written"
              and not any(pattern.match(line) for pattern in STA_NOTES)]
    if status != 0 or not sdf.is_file() or unread:
        return None, [f"{level} {corner}: no clean SDF from OpenSTA ({unread[0] if unread else f'exit {status}'}), "
                      f"see {out / f'{level}_{corner}_sdf.log'}"]
    return sdf, []


# Icarus splits a port path at every dot, escaped or not, so the copies for it carry plain
# names. The macros keep theirs, since the macro model places its faults by instance name,
# and their SDF entries go: the model has no timing of its own.
ESCAPED = re.compile(r"\\(\S+)")


def plain_names(text, keep):
    taken = set(re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", ESCAPED.sub(" ", text)))
    names = {}
    for name in sorted({match.group(1) for match in ESCAPED.finditer(text)} - keep):
        base = re.sub(r"\W", "_", name)
        base = base if not base[0].isdigit() else f"n_{base}"
        plain = base
        suffix = 0
        while plain in taken:
            suffix += 1
            plain = f"{base}_{suffix}"
        taken.add(plain)
        names[name] = plain
    return names


def sdf_parts(reference):
    return [re.sub(r"\\(.)", r"\1", part) for part in re.split(r"(?<!\\)\.", reference)]


def delay_values(text):
    return [value[1:-1] for value in re.findall(r"\([^()]*\)", text)]


# Icarus rejects the COND expressions that OpenSTA writes (~B, (A1 & ~A2)), so every arc
# between two pins becomes one unconditional IOPATH that spans all of its conditions, with
# the lowest min and the highest max
def merged_iopath(source, sink, triples):
    fields = []
    for position in range(max(len(values) for values in triples)):
        present = [values[position].split(":") for values in triples if position < len(values) and values[position]]
        if present:
            fields.append(f"({min(float(low) for low, _, _ in present):.3f}::"
                          f"{max(float(high) for _, _, high in present):.3f})")
        else:
            fields.append("()")
    return f"    (IOPATH {source} {sink} {' '.join(fields)})"


def icarus_cell(body, names, keep, counts):
    lines = body.split("\n")
    kept = []
    arcs = {}
    index = 0
    while index < len(lines):
        line = lines[index]

        # timing checks, which Icarus does not support
        if line.strip() == "(TIMINGCHECK":
            indent = line[:len(line) - len(line.lstrip())]
            while lines[index] != indent + ")":
                index += 1
            index += 1
            counts["timing checks"] += 1
            continue

        instance = re.match(r"(\s*\(INSTANCE )(.+)\)$", line)
        conditional = re.match(r"\s*\(COND ", line)
        path = re.match(r"\s*\(IOPATH (\S+) (\S+) (.*)\)$", lines[index + 1] if conditional else line)
        wire = re.match(r"(\s*\(INTERCONNECT )(\S+) (\S+)( .*)$", line)
        if instance:
            name = sdf_parts(instance.group(2))[0]
            kept.append(f"{instance.group(1)}{names.get(name, name)})")
        elif path:
            key = (path.group(1), path.group(2))
            if key not in arcs:
                arcs[key] = []
                kept.append(key)
            arcs[key].append(delay_values(path.group(3)[:-1] if conditional else path.group(3)))
            counts["conditional arcs" if conditional else "arcs"] += 1
            index += 1 if conditional else 0
        elif wire:
            ends = [sdf_parts(reference) for reference in (wire.group(2), wire.group(3))]
            if any(len(parts) == 2 and parts[0] in keep for parts in ends):
                counts["macro wires"] += 1
            else:
                ends = [".".join([names.get(parts[0], parts[0])] + parts[1:]) for parts in ends]
                kept.append(f"{wire.group(1)}{ends[0]} {ends[1]}{wire.group(4)}")
                counts["wires"] += 1
        else:
            kept.append(line)
        index += 1
    return "\n".join(merged_iopath(*item, arcs[item]) if isinstance(item, tuple) else item for item in kept)


def icarus_sdf(text, names, keep):
    head, *cells = text.split("\n (CELL\n")
    counts = {key: 0 for key in ("arcs", "conditional arcs", "wires", "macro wires", "timing checks", "blocks")}
    reads = []
    kept = []
    for cell in cells:
        if re.match(rf'\s*\(CELLTYPE "(dbf_tile|dbf_wsum|{MACRO})"\)\s*\(INSTANCE \S', cell):
            counts["blocks"] += 1
            for values in re.findall(r"\(IOPATH rclk rdata_out\[\d+\] (.*)\)", cell):
                reads += [[float(number) / 1000 for number in value.split("::")] for value in delay_values(values)]
            continue
        kept.append(icarus_cell(cell, names, keep, counts))
    # Icarus takes SDF values in the cells' time unit whatever the TIMESCALE, so they go to ns
    if "(TIMESCALE 1ps)" not in head:
        raise ValueError("SDF from OpenSTA without TIMESCALE 1ps")
    head = head.replace("(TIMESCALE 1ps)", "(TIMESCALE 1ns)")
    body = re.sub(r"\((-?[0-9.]+)::(-?[0-9.]+)\)",
                  lambda match: f"({float(match.group(1)) / 1000:.6f}::{float(match.group(2)) / 1000:.6f})",
                  "".join("\n (CELL\n" + cell for cell in kept))
    text = head + body
    if text.count("(") != text.count(")"):
        raise ValueError("SDF for Icarus: unbalanced parentheses")
    return text, counts, reads


# The macro model gives its read data at the clock edge. With SDF the capture registers see
# their clock after the macro's, so the model is wrapped with the read delay of the macro's
# Liberty, taken from the SDF, and keeps its own name inside for the fault placement.
def timed_macro(source, path):
    text = source.read_text()
    name = source.relative_to(ROOT) if source.is_relative_to(ROOT) else source
    header = re.search(rf"\bmodule\s+{MACRO}\s*\((.*?)\);", text, re.S)
    if header is None:
        raise ValueError(f"no ANSI header of {MACRO} in {name}")
    ports = re.findall(r"(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", header.group(1))
    outputs = [name for direction, _, name in ports if direction == "output"]
    if outputs != ["rdata_out"]:
        raise ValueError(f"{MACRO} has the outputs {outputs}, expected rdata_out")
    width = next(width for _, width, name in ports if name == "rdata_out")
    connections = ",\n".join(f"    .{name} ({'untimed_rdata' if name == 'rdata_out' else name})"
                            for _, _, name in ports)
    lines = [
        f"// Generated by scripts/mbist_gate.py: {name} with its read delay",
        "`timescale 1ns/1ps",
        text.replace(header.group(0), header.group(0).replace(MACRO, f"{MACRO}_untimed", 1), 1),
        f"module {MACRO} ({header.group(1)});",
        f"  logic {width} untimed_rdata;",
        f"  {MACRO}_untimed untimed (",
        connections,
        "  );",
        "  assign #(`MACRO_READ_NS) rdata_out = untimed_rdata;",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


# The kit has Verilog models for RVT only; the LVT and SLVT cells get copies under their
# own names, which have the same function. The delays come from the SDF.
def kit_models(used, path):
    kit = Path(os.environ["FLOW_HOME"]) / KIT_MODELS
    modules = {}
    primitives = {}
    for source in sorted(kit.glob("asap7sc7p5t_*_RVT_TT_*.v")):
        text = source.read_text()
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
    lines = ["// Generated by scripts/mbist_gate.py from the kit's RVT Verilog models", "`timescale 1ns/1ps"]
    lines += primitives.values()
    missing = []
    for cell in used:
        rvt = re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)
        if rvt not in modules:
            missing.append(cell)
            continue
        lines += ["`celldefine", re.sub(r"^module\s+\w+", f"module {cell}", modules[rvt], count=1), "`endcelldefine"]
    path.write_text("\n".join(lines) + "\n")
    return missing


def annotated(options, out, netlists, modules, macros, length):
    keep = {macro.lstrip("\\") for _, macro in macros}
    models = out / "kit_cells.v"
    missing = kit_models(scan_shift.used_cells(modules), models)
    if missing:
        return [f"no kit Verilog model for {missing[:5]}"]
    write_probe(macros, out / "memory_probe.svh", inner=".untimed")
    macro_model = out / f"{MACRO}_timed.sv"
    timed_macro(options.model, macro_model)
    register = reset_register(modules["dbf_top"]).lstrip("\\")

    # SDF from OpenSTA, then plain-named copies of netlists and SDF for Icarus
    problems = []
    plain = {}
    top_names = {}
    reads = {}
    for level, netlist in zip(LEVELS, netlists):
        text = netlist.read_text()
        names = plain_names(text, keep)
        top_names = names if level == "dbf_top" else top_names
        plain[level] = out / f"{level}.v"
        plain[level].write_text(ESCAPED.sub(lambda match: names.get(match.group(1), match.group(0)), text))
        for corner in options.sdf:
            started = time.monotonic()
            sdf, missing = write_sdf(options, out, level, corner, netlist)
            problems += missing
            if sdf is None:
                continue
            text_sdf, counts, macro_reads = icarus_sdf(sdf.read_text(), names, keep)
            reads[corner] = reads.get(corner, []) + macro_reads
            (out / f"{level}_{corner}.icarus.sdf").write_text(text_sdf)
            print(f"mbist_gate: {level} {corner} SDF in {time.monotonic() - started:.0f} s, "
                  + ", ".join(f"{value} {key}" for key, value in counts.items()))
    if problems:
        return problems
    (out / "clock_probe.svh").write_text(f"assign register_clock = dut.{top_names.get(register, register)}.CLK;\n")
    print(f"mbist_gate: outputs read and inputs driven at the clock pin of {register}")
    delays = {}
    for corner in options.sdf:
        if not reads.get(corner):
            return [f"no macro read delay in the tile's {corner} SDF"]
        delays[corner] = (min(low for low, _ in reads[corner]) if CORNER_DELAYS[corner] == "min"
                          else max(high for _, high in reads[corner]))
        print(f"mbist_gate: macro read delay at {corner} {delays[corner] * 1000:.0f} ps")

    # one build a corner, since Icarus takes min or max when it compiles
    images = {}
    for corner in options.sdf:
        image = out / f"bench_{corner}.vvp"
        image.unlink(missing_ok=True)
        command = [tool(options.iverilog), "-g2012", "-gspecify", "-ginterconnect", f"-T{CORNER_DELAYS[corner]}",
                   "-DSDF", "-DMEMORY_PROBE", "-DCLOCK_PROBE", f"-DMACRO_READ_NS={delays[corner]:.6f}", f"-I{out}",
                   "-s", "dbf_mbist_gate_tb", "-o", image, BENCH, macro_model, models]
        command += [plain[level] for level in LEVELS]
        status, output = run(command, out / f"build_{corner}.log", options.timeout)
        unread = [line for line in output.splitlines() if line.strip()
                  and not any(pattern.match(line) for pattern in ICARUS_NOTES)]
        notes = len(output.splitlines()) - len(unread)
        print(f"mbist_gate: Icarus build at {corner}, {notes} notes that timing checks are not supported")
        if status != 0 or not image.is_file() or unread:
            problems.append(f"Icarus build at {corner} failed or printed {len(unread)} unread lines, "
                            f"see {out / f'build_{corner}.log'}")
        images[corner] = image
    if problems:
        return problems

    def one(item):
        corner, case, seed = item
        command = [tool(options.vvp), "-n", images[corner], f"+period_ns={options.period_ns}"]
        command += [f"+sdf_{level.removeprefix('dbf_')}={out / f'{level}_{corner}.icarus.sdf'}" for level in LEVELS]
        result = simulate(command, out / f"run_{corner}_{case}_seed{seed}.log", options.timeout, case, seed,
                          length, macros)
        if result["delay"] == 0:
            result["problems"].append("mbist_done rose at the clock edge, so no delay was annotated")
        return corner, result

    runs = [(corner, case, seed) for corner in options.sdf for case in options.cases for seed in options.seeds]
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(one, runs))
    for corner in options.sdf:
        problems += report([result for other, result in results if other == corner], f"SDF {corner} ")
    return problems


# A fault patch of the macro model is applied to a copy, and runs as the only case, which
# must end with mbist_fail. The model announces nothing, since no +memory_fault is given.
def patched_model(patch, source, out):
    targets = re.findall(r"^\+\+\+ b/(\S+)", patch.read_text(), re.M)
    expected = str(MACRO_MODEL.relative_to(ROOT))
    if targets != [expected]:
        raise ValueError(f"{patch} changes {targets}, expected {expected} alone")
    model = out / MACRO_MODEL.name
    model.unlink(missing_ok=True)
    status, _ = run([tool("patch"), "--batch", "--fuzz=0", "-o", model, source, patch], out / "patch.log", 60)
    if status != 0 or not model.is_file():
        raise ValueError(f"{patch} does not apply to {expected}, see {out / 'patch.log'}")
    return model


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dbf_top", required=True, help="top netlist with the partitions as blocks")
    parser.add_argument("--dbf_tile", required=True, help="tile netlist")
    parser.add_argument("--dbf_wsum", required=True, help="weight-and-sum netlist")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    parser.add_argument("--cases", nargs="+", choices=list(CASES),
                        help=f"cases to run, {' '.join(DEFAULT_CASES)} unless given")
    parser.add_argument("--patch", help="fault patch of the macro model, run alone in place of the cases")
    parser.add_argument("--length", type=int, help="mbist_done edge after the start, in place of the testbench's")
    parser.add_argument("--model", default=str(MACRO_MODEL), help="macro model")
    parser.add_argument("--testbench", default=str(TESTBENCH), help="top-level testbench that gives BistLength")
    parser.add_argument("--sdf", nargs="+", choices=sorted(CORNER_DELAYS),
                        help="run in Icarus on the kit's models with SDF at these corners")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off runs with each level's parasitics")
    parser.add_argument("--views", default="build/flow/abstract", help="partition Liberty views for the top")
    parser.add_argument("--period-ns", type=float, default=0.889)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--vvp", default="vvp")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    options = parser.parse_args()
    if options.patch and options.cases:
        parser.error("--patch runs its own case, so --cases cannot be given with it")
    options.cases = options.cases or list(DEFAULT_CASES)
    os.chdir(ROOT)
    started = time.monotonic()
    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    label = "MBIST GATE SDF" if options.sdf else "MBIST GATE"

    # inputs
    netlists = [Path(getattr(options, level)).resolve() for level in LEVELS]
    patch = [Path(options.patch)] if options.patch else []
    model = ROOT / options.model
    testbench = ROOT / options.testbench
    problems = [f"{path} not found" for path in netlists + patch + [BENCH, model, testbench]
                if not path.is_file()]
    if not os.environ.get("FLOW_HOME"):
        problems.append("FLOW_HOME is not set")
    if problems:
        return finish(label, problems, started)
    try:
        length = options.length if options.length is not None else bench_length(testbench)
        options.model = model
        if patch:
            options.model = patched_model(patch[0], model, out)
            options.cases = [patch[0].stem]
            CASES[patch[0].stem] = (0, 1)
            print(f"mbist_gate: macro model {options.model} with {patch[0]}")
        modules = scan_shift.read_netlists(netlists)
        macros, problems = macro_paths(modules)
        if problems:
            return finish(label, problems, started)
        source = "--length" if options.length is not None else f"BistLength of {shown(testbench)}"
        print(f"mbist_gate: netlists {' '.join(str(path) for path in netlists)}")
        print(f"mbist_gate: mbist_done expected at t + {length} ({source})")
        if options.sdf:
            problems = annotated(options, out, netlists, modules, macros, length)
        else:
            problems = zero_delay(options, out, netlists, modules, macros, length)
    except (OSError, ValueError, KeyError) as error:
        problems = [f"{type(error).__name__}: {error}"]
    return finish(label, problems, started)


def finish(label, problems, started):
    seconds = time.monotonic() - started
    for problem in problems[:30]:
        print(f"mbist_gate: {problem}")
    if len(problems) > 30:
        print(f"mbist_gate: {len(problems) - 30} more problems")
    if problems:
        print(f"{label} FAIL: {problems[0]}" + (f" and {len(problems) - 1} more" if len(problems) > 1 else "")
              + f" ({seconds:.0f} s)")
        return 1
    print(f"{label} PASS ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
