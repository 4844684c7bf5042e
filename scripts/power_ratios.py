#!/usr/bin/env python3
"""Idle and quarter-load power against full load"""

import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

from simulation import SimulationError, define_options, run, tail, write_file_list

LIMITS = {"idle": 15.0, "quarter": 40.0}
FULL = "workload"
BENCH_TOP = "zrop_tb"
SCOPE = ("zrop_tb", "dut")
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
NET_LINE = re.compile(r"^\((\S+) ((?:\((?:T0|T1|TX|TZ|TC|IG) \d+\) ?)+)\)$")
COUNTER = re.compile(r"\((T0|T1|TX|TZ|TC|IG) (\d+)\)")
TESTS = ("idle", "quarter", FULL)


class CheckError(Exception):
    pass


def bench_figures(lines, test):
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (window_start_ns|window_end_ns) ([\d.]+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if set(figures) != {"window_start_ns", "window_end_ns"}:
        raise CheckError(f"test={test} printed no measured window:\n{tail(lines)}")
    if "BENCH PASS" not in lines:
        raise CheckError(f"test={test} did not pass on the netlist:\n{tail(lines)}")
    return figures


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def subtract_saif(from_start, from_end):
    """Activity between the two starting points, as (structure lines, activity of each net by scope)."""
    lines_start = open(from_start).read().splitlines()
    lines_end = open(from_end).read().splitlines()
    if len(lines_start) != len(lines_end):
        raise CheckError(f"{from_start} and {from_end} differ in length, so the runs differ")

    structure = []
    activity = {}
    path = []
    opened = []
    duration = None
    for number, (start, end) in enumerate(zip(lines_start, lines_end), 1):
        net = NET_LINE.match(start)
        if net:
            other = NET_LINE.match(end)
            if not other or other.group(1) != net.group(1):
                raise CheckError(f"{from_end}:{number} does not match {from_start}")
            counters = {key: int(value) for key, value in COUNTER.findall(net.group(2))}
            later = {key: int(value) for key, value in COUNTER.findall(other.group(2))}
            window = {key: counters[key] - later.get(key, 0) for key in counters}
            if min(window.values()) < 0 or set(later) - set(counters):
                raise CheckError(f"{from_start}:{number}: the later run counts more than the earlier one")
            activity.setdefault(tuple(path), {})[unescape(net.group(1))] = window
            structure.append(("net", tuple(path), net.group(1)))
            continue

        header = re.match(r"^\(DURATION (\d+)\)$", start)
        if header:
            later = re.match(r"^\(DURATION (\d+)\)$", end)
            if not later:
                raise CheckError(f"{from_end}:{number}: no DURATION beside that of {from_start}")
            duration = int(header.group(1)) - int(later.group(1))
            structure.append(("duration", None, None))
            continue
        if start != end:
            raise CheckError(f"{from_start}:{number} and {from_end}:{number} differ: {start} | {end}")

        instance = re.match(r"^\(INSTANCE (\S+)$", start)
        if instance:
            path.append(unescape(instance.group(1)))
            opened.append("instance")
        elif start == "(NET":
            opened.append("net")
        elif start == ")":
            if not opened:
                raise CheckError(f"{from_start}:{number}: unbalanced parenthesis")
            kind = opened.pop()
            if kind == "instance":
                path.pop()
            elif tuple(path) == SCOPE:
                structure.append(("text", None, start))
                structure.append(("cells", None, None))
                continue
        elif not re.match(r"^\((SAIFILE|SAIFVERSION .*\)|DIRECTION .*\)|DESIGN .*\)|PROGRAM_NAME .*\)|"
                          r"DIVIDER .*\)|TIMESCALE .*\))$", start):
            raise CheckError(f"{from_start}:{number}: unparsed line: {start}")
        if start == "(SAIFILE":
            opened.append("file")
        structure.append(("text", None, start))
    if duration is None or duration <= 0:
        raise CheckError(f"{from_start} gives no window duration")
    if opened:
        raise CheckError(f"{from_start} ends inside a block")
    if SCOPE not in activity:
        raise CheckError(f"{from_start} has no nets under {'.'.join(SCOPE)}")
    return structure, activity, duration


def read_cell_pins(netlist):
    """Pins of every standard cell, with the net on each."""
    text = open(netlist).read()
    text = re.sub(r"//[^\n]*", "", text)
    pins = {}
    for statement in text.split(";"):
        statement = statement.strip()
        head = re.match(r"^(\w+)\s+\\?(\S+)\s*\((.*)\)$", statement, re.S)
        if not head or not CELL.match(head.group(1)):
            continue
        connections = re.findall(r"\.(\w+)\s*\(\s*\\?([^()\s]*)\s*\)", head.group(3))
        pins[head.group(2)] = connections
    if not pins:
        raise CheckError(f"no standard cells in {netlist}")
    return pins


def write_window_saif(path, structure, activity, duration, cell_pins):
    """Write the window's activity, with each net's activity also given to the cell pins on it.

    The simulator writes nets of the flat netlist only, and the power tool gives a SAIF entry to the
    pin that it names, so without the copies only ports and SRAM pins would have activity.
    """
    nets = activity[SCOPE]
    pinned = 0
    with open(path, "w") as out:
        for kind, scope, text in structure:
            if kind == "text":
                out.write(text + "\n")
            elif kind == "duration":
                out.write(f"(DURATION {duration})\n")
            elif kind == "net":
                counters = activity[scope][unescape(text)]
                out.write(f"({text} {' '.join(f'({key} {value})' for key, value in counters.items())})\n")
            elif kind == "cells":
                for cell, connections in cell_pins.items():
                    entries = [(pin, nets[net]) for pin, net in connections if net in nets]
                    if not entries:
                        continue
                    out.write(f"(INSTANCE {escape(cell)}\n(NET\n")
                    for pin, counters in entries:
                        out.write(f"({pin} {' '.join(f'({key} {value})' for key, value in counters.items())})\n")
                    out.write(")\n)\n")
                    pinned += len(entries)
    return pinned


def run_power(arguments, test, saif):
    report = arguments.out / f"{test}_power.json"
    log_path = arguments.out / f"{test}_power.log"
    report.unlink(missing_ok=True)
    environment = dict(os.environ, POWER_DEF=str(arguments.def_file.resolve()), POWER_SDC=str(arguments.sdc.resolve()),
                       POWER_SPEF=str(arguments.spef.resolve()) if arguments.spef else "",
                       POWER_LAYER_RC=str(arguments.layer_rc.resolve()), POWER_SCOPE="/".join(SCOPE),
                       POWER_SAIF=str(saif.resolve()), POWER_REPORT=str(report.resolve()))
    command = shlex.split(arguments.power_tool) + [str(pathlib.Path(__file__).with_name("power.tcl"))]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"power analysis of test={test} did not run: {error}")
    lines = open(log_path).read().splitlines()
    if status != 0 or not report.exists():
        raise CheckError(f"power analysis of test={test} failed with status {status}, log in {log_path}:\n{tail(lines)}")

    # Pins left without activity fall back to a default guess, so they must be few
    annotated = [int(m.group(1)) for line in lines for m in [re.match(r"^saif\s+(\d+)$", line)] if m]
    unannotated = [int(m.group(1)) for line in lines for m in [re.match(r"^unannotated\s+(\d+)$", line)] if m]
    if len(annotated) != 1 or len(unannotated) != 1:
        raise CheckError(f"no activity annotation counts in {log_path}")
    return 100.0 * annotated[0] / (annotated[0] + unannotated[0]), lines


def standard_cell_power(report):
    """Total power less the SRAM macros' internal and leakage power, in watts."""
    groups = json.load(open(report))
    try:
        total = groups["Total"]["total"]
        macros = groups["Macro"]["internal"] + groups["Macro"]["leakage"]
    except (KeyError, TypeError):
        raise CheckError(f"{report} has no Total or Macro group")
    return total - macros, macros


def measure(arguments):
    for path in (arguments.def_file, arguments.sdc, arguments.layer_rc, *([arguments.spef] if arguments.spef else [])):
        if not path.is_file():
            raise CheckError(f"missing {path}")
    print(f"power_ratios: reading {arguments.netlist}")
    cell_pins = read_cell_pins(arguments.netlist)
    file_list = arguments.out / "files.f"
    write_file_list(file_list, [arguments.netlist, *arguments.models, *arguments.bench],
                    define_options(arguments.define_option, arguments.define))

    for test in TESTS:
        # Find the measured window, then count activity from its start and from its end. The simulator
        # counts up to the end of the run only, so the window is the difference of the two.
        print(f"power_ratios: test={test} on the netlist")
        lines, seconds, status = run(arguments.simulator, arguments.out / f"{test}.log", arguments.timeout,
                                     show=("FIGURE", "BENCH"), files=file_list, top=BENCH_TOP, plusargs=f"+test={test}")
        window = bench_figures(lines, test)
        print(f"    {seconds:.0f} s, window {window['window_start_ns']} to {window['window_end_ns']} ns")
        saifs = []
        for edge in ("start", "end"):
            saif = arguments.out / f"{test}_from_{edge}.saif"
            template = f"{arguments.simulator} {arguments.activity}"
            lines, seconds, status = run(template, arguments.out / f"{test}_from_{edge}.log", arguments.timeout,
                                         files=file_list, top=BENCH_TOP, plusargs=f"+test={test}", saif=saif,
                                         scope=".".join(SCOPE), start=round(window[f"window_{edge}_ns"] * 1000))
            if bench_figures(lines, test) != window or not saif.exists():
                raise CheckError(f"test={test} ran differently with activity from the window {edge}")
            print(f"    activity from the window {edge}: {seconds:.0f} s")
            saifs.append(saif)
        structure, activity, duration = subtract_saif(*saifs)
        expected = round(window["window_end_ns"] * 1000) - round(window["window_start_ns"] * 1000)
        if duration != expected:
            raise CheckError(f"test={test}: the window SAIF lasts {duration} ps, the window {expected} ps")
        window_saif = arguments.out / f"{test}_window.saif"
        pinned = write_window_saif(window_saif, structure, activity, duration, cell_pins)
        print(f"    window of {duration / 1000:.1f} ns, {len(activity[SCOPE])} nets, {pinned} cell pins")

        # Analyse the power of the window
        share, lines = run_power(arguments, test, window_saif)
        for line in lines:
            if line.startswith("power: note:"):
                print(f"    {line}")
        print(f"    {share:.1f}% of pins annotated")
        if share < 95.0:
            raise CheckError(f"test={test}: only {share:.1f}% of pins have activity from the run")


def judge(folder):
    results = {}
    failures = []
    for test in TESTS:
        report = folder / f"{test}_power.json"
        if not report.is_file():
            print(f"  FAIL no power report for test={test}")
            failures.append(f"no power report for test={test}")
            continue
        results[test], macros = standard_cell_power(report)
        print(f"  {test:8s} standard cells {results[test] * 1e3:8.3f} mW"
              f" (SRAM internal and leakage {macros * 1e3:.3f} mW left out)")
    for test, limit in LIMITS.items():
        if test not in results or FULL not in results:
            continue
        ratio = 100.0 * results[test] / results[FULL]
        message = f"{test}/full {ratio:.1f}% (limit {limit:.0f}%)"
        print(f"  {'ok  ' if ratio <= limit else 'FAIL'} {message}")
        if ratio > limit:
            failures.append(message)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", help="netlist command with {files}, {top} and {plusargs}")
    parser.add_argument("--activity", help="simulator options with {saif}, {scope} and {start}")
    parser.add_argument("--power-tool", help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--netlist", type=pathlib.Path)
    parser.add_argument("--models", nargs="+", type=pathlib.Path, help="cell and SRAM models")
    parser.add_argument("--bench", nargs="+", type=pathlib.Path, help="testbench sources")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, help="layout of the netlist")
    parser.add_argument("--spef", type=pathlib.Path, help="extracted parasitics, once routed")
    parser.add_argument("--sdc", type=pathlib.Path)
    parser.add_argument("--layer-rc", type=pathlib.Path, help="layer parasitics for the estimate")
    parser.add_argument("--out", type=pathlib.Path, help="folder for runs and reports")
    parser.add_argument("--define-option", default="", help="simulator option for one define, with {define}")
    parser.add_argument("--define", action="append", default=[], help="bench define, as NAME=VALUE")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each run")
    parser.add_argument("--judge", type=pathlib.Path, help="judge the reports of this folder without running")
    arguments = parser.parse_args()

    try:
        if arguments.judge:
            print(f"power_ratios: judging the reports in {arguments.judge}")
        else:
            missing = [name for name in ("simulator", "activity", "power_tool", "netlist", "models", "bench",
                                         "def_file", "sdc", "layer_rc", "out") if not getattr(arguments, name)]
            if missing:
                parser.error(f"measuring needs --{missing[0].replace('_', '-')}")
            arguments.out.mkdir(parents=True, exist_ok=True)
            measure(arguments)
        failures = judge(arguments.judge or arguments.out)
    except (OSError, CheckError, SimulationError) as error:
        sys.exit(f"power_ratios: FAIL, cannot run: {error}")

    if failures:
        print(f"power_ratios: FAIL, {'; '.join(failures)}")
        sys.exit(1)
    print("power_ratios: PASS")


if __name__ == "__main__":
    main()
