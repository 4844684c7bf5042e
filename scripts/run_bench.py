#!/usr/bin/env python3
"""Testbench runs in the four-state simulator"""

import argparse
import concurrent.futures
import json
import pathlib
import re
import sys

from simulation import SimulationError, run, tail, write_file_list

# Lines that fail a run whatever its last line: the bench's own errors, and the simulator's errors or stops
FAILURE = re.compile(r"^ERROR|BENCH FAIL|\berror:|\bfatal\b", re.IGNORECASE)


def bench_defines(design, overrides):
    """Bench defines of design.json, as NAME=VALUE, with the overrides replacing those of the same name"""
    defines = design["bench"].get("defines") or {}
    if isinstance(defines, list):
        defines = dict(item.split("=", 1) if "=" in item else (item, "") for item in defines)
    defines = {name: str(value) for name, value in defines.items()}
    for item in overrides:
        name, _, value = item.partition("=")
        defines[name] = value
    return defines


def read_pending(path, key):
    """Runs listed as open misses: rows of the pending file whose key is KEY/RUN, with their reasons"""
    listed = {}
    if path is None:
        return listed
    for line in path.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and not line.startswith("#") and fields[0].startswith(f"{key}/"):
            listed[fields[0][len(key) + 1:]] = fields[1].strip() if len(fields) > 1 else ""
    return listed


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def judge(lines, status):
    """Reasons why a run failed, none when it passed"""
    reasons = []
    if status != 0:
        reasons.append(f"exit status {status}")
    failures = [line for line in lines if FAILURE.search(line)]
    if failures:
        reasons.append(f"{len(failures)} error lines, first: {failures[0].strip()}")
    last = next((line.strip() for line in reversed(lines) if line.strip()), "")
    if last != "BENCH PASS":
        reasons.append(f"last line is not BENCH PASS: {last or 'no output'}")
    return reasons


def run_one(arguments, file_list, plusargs, period_ns):
    name = run_name(plusargs)
    log_path = arguments.out / f"{name}.log"
    try:
        lines, seconds, status = run(arguments.simulator, log_path, arguments.timeout, files=file_list,
                                     top=arguments.top, plusargs=f"{plusargs} +period_ns={period_ns}")
    except SimulationError as error:
        return name, [str(error)], 0.0, []
    return name, judge(lines, status), seconds, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--define-option", required=True, help="simulator option for one define, with {define}")
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE, over the bench's own defines")
    parser.add_argument("--models", nargs="*", default=[], type=pathlib.Path, help="cell and SRAM models")
    parser.add_argument("--design", default="design.json", type=pathlib.Path)
    parser.add_argument("--rtl-root", default=".", type=pathlib.Path, help="folder of the RTL files, such as a patched copy")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for the file list and logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    parser.add_argument("--pending", type=pathlib.Path, help="list of open misses, a row each")
    parser.add_argument("--pending-key", default="bench_4state", help="key of this check's rows, before /RUN")
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    arguments.top = design["bench"]["top"]
    defines = bench_defines(design, arguments.define)
    period_ns = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    listed = read_pending(arguments.pending, arguments.pending_key)
    unknown = sorted(set(listed) - {run_name(plusargs) for plusargs in runs})
    if unknown:
        sys.exit(f"run_bench: FAIL, pending rows name no run of the bench: {', '.join(unknown)}")
    sources = (arguments.models + [arguments.rtl_root / name for name in design["files"]]
               + [pathlib.Path(name) for name in design["bench"]["files"]])
    define_text = ", ".join(f"{name}={value}" for name, value in defines.items()) or "none"
    print(f"run_bench: {len(runs)} runs of {arguments.top}, defines {define_text}, {arguments.jobs} at a time", flush=True)

    # Write the defines into the file list ahead of the sources
    arguments.out.mkdir(parents=True, exist_ok=True)
    file_list = arguments.out / "files.f"
    try:
        write_file_list(file_list, sources)
    except SimulationError as error:
        sys.exit(f"run_bench: FAIL, {error}")
    options = [arguments.define_option.format(define=f"{name}={value}" if value else name)
               for name, value in defines.items()]
    file_list.write_text("".join(f"{option}\n" for option in options) + file_list.read_text())

    # Run the bench entries and judge each as it ends
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = [pool.submit(run_one, arguments, file_list, plusargs, period_ns) for plusargs in runs]
        for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
            name, reasons, seconds, lines = future.result()
            if reasons:
                failed.append(name)
                print(f"run_bench: [{done}/{len(runs)}] {name} FAIL after {seconds:.1f} s: {'; '.join(reasons)}",
                      flush=True)
                if lines:
                    print(tail(lines, 4), flush=True)
            else:
                print(f"run_bench: [{done}/{len(runs)}] {name} passed in {seconds:.1f} s", flush=True)

    # A listed miss keeps the check open, an unlisted one fails it, and a listed run that passes must lose its row
    open_misses = sorted(name for name in failed if name in listed)
    new_misses = sorted(name for name in failed if name not in listed)
    stale = sorted(name for name in listed if name not in failed)
    for name in open_misses:
        print(f"run_bench: {name} is a listed miss: {listed[name]}", flush=True)
    if new_misses or stale:
        reasons = []
        if new_misses:
            reasons.append(f"{len(new_misses)} of {len(runs)} runs failed: {', '.join(new_misses)}")
        if stale:
            reasons.append(f"listed runs that passed, whose rows must go: {', '.join(stale)}")
        sys.exit(f"run_bench: FAIL, {'; '.join(reasons)}; logs in {arguments.out}")
    if open_misses:
        print(f"run_bench: OPEN, {len(runs) - len(open_misses)} of {len(runs)} runs ended with BENCH PASS, "
              f"and {', '.join(open_misses)} failed as listed in {arguments.pending}; logs in {arguments.out}")
        return
    print(f"run_bench: PASS, all {len(runs)} runs ended with BENCH PASS; logs in {arguments.out}")


if __name__ == "__main__":
    main()
