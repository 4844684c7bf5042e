#!/usr/bin/env python3
"""AXI readies under a skewed fall of the core reset"""

import argparse
import pathlib
import re
import sys

from simulation import SimulationError, define_options, run, tail, write_file_list

PATTERNS = {
    "plan": re.compile(r"^reset_skew: sweeping (\d+) points in functional operation and (\d+) in test mode$"),
    "first": re.compile(r"^reset_skew: first reset released at \d+ ps, readies open at \d+ ps$"),
    "group": re.compile(r"^reset_skew: test_mode [01]( skew [+-]?\d+ ps)?: \d+ points, \d+ edges in reset, "
                        r"(\d+ late, )?\d+ faults$"),
    "fault": re.compile(r"^reset_skew: FAULT at \d+ ps, point \d+ \(.+\): (.+)$"),
    "summary": re.compile(r"^reset_skew: ran (\d+) points, (\d+) axi_clk edges checked with the core logic in reset, "
                          r"(\d+) points late, (\d+) reads, (\d+) writes, (\d+) faults$"),
    "fail": re.compile(r"^reset_skew: FAIL, (.+)$"),
    "pass": re.compile(r"^reset_skew: PASS, .+$"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--source", nargs="+", required=True, type=pathlib.Path, help="design, models and bench")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for the file list and log")
    parser.add_argument("--define-option", default="", help="simulator option for one define, with {define}")
    parser.add_argument("--define", action="append", default=[], help="define, as NAME=VALUE")
    parser.add_argument("--top", default="zrop_reset_skew_tb")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    file_list = arguments.out / "files.f"
    log_path = arguments.out / "sim.log"
    print(f"check_reset_skew: {len(arguments.source)} sources, log in {log_path}", flush=True)

    try:
        write_file_list(file_list, arguments.source, define_options(arguments.define_option, arguments.define))
        lines, seconds, status = run(arguments.simulator, log_path, arguments.timeout, show=("reset_skew", "ERROR", "FATAL"),
                                     files=file_list, top=arguments.top, plusargs="")
    except SimulationError as error:
        sys.exit(f"check_reset_skew: FAIL, {error}")
    print(f"check_reset_skew: simulation took {seconds:.0f} s, exit status {status}")

    # Parse every bench line
    found = {name: [] for name in PATTERNS}
    for line in lines:
        if not line.startswith("reset_skew"):
            continue
        for name, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                found[name].append(match.groups())
                break
        else:
            sys.exit(f"check_reset_skew: FAIL, unparsed bench line: {line}")

    # Judge the run by its faults, its summary, its closing line and its exit status
    if found["fail"] or found["fault"]:
        reasons = [groups[0] for groups in found["fail"]] or [f"{len(found['fault'])} faults"]
        first = f", first: {found['fault'][0][0]}" if found["fault"] else ""
        sys.exit(f"check_reset_skew: FAIL, {'; '.join(reasons)}{first}")
    if len(found["plan"]) != 1 or len(found["summary"]) != 1:
        sys.exit(f"check_reset_skew: FAIL, no plan or summary line in {log_path}:\n{tail(lines)}")
    planned = sum(int(count) for count in found["plan"][0])
    run_points, edges, late, reads, writes, faults = (int(value) for value in found["summary"][0])
    if faults:
        sys.exit(f"check_reset_skew: FAIL, {faults} faults")
    if run_points != planned:
        sys.exit(f"check_reset_skew: FAIL, {run_points} points run of {planned}")
    if edges == 0 or late == 0 or reads == 0 or writes == 0:
        sys.exit(f"check_reset_skew: FAIL, {edges} edges in reset, {late} late points, {reads} reads, {writes} writes")
    if len(found["pass"]) != 1 or status != 0:
        sys.exit(f"check_reset_skew: FAIL, no PASS line or exit status {status}:\n{tail(lines)}")
    print(f"check_reset_skew: PASS, {run_points} points, {edges} axi_clk edges checked with the core logic in reset, "
          f"{late} points late, {reads} reads and {writes} writes answered")


if __name__ == "__main__":
    main()
