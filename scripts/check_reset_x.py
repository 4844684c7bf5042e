#!/usr/bin/env python3
"""Four-state check of the control outputs after reset"""

import argparse
import pathlib
import re
import sys

from simulation import SimulationError, define_options, run, tail, write_file_list

PATTERNS = {
    "release": re.compile(r"^reset_x: (rst_n|axi_rst_n) released after (\d+) \w+ cycles at [\d.]+ ns$"),
    "unknown": re.compile(r"^reset_x: cycle (\d+): (\w+) is ([01xz]+)$"),
    "checked": re.compile(r"^reset_x: checked (\d+) clk cycles, (\d+) unknown values$"),
    "pass": re.compile(r"^reset_x: PASS$"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--source", nargs="+", required=True, type=pathlib.Path, help="design, models and bench")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for the file list and log")
    parser.add_argument("--define-option", default="", help="simulator option for one define, with {define}")
    parser.add_argument("--define", action="append", default=[], help="RTL define, as NAME=VALUE")
    parser.add_argument("--top", default="zrop_reset_x_tb")
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    file_list = arguments.out / "files.f"
    log_path = arguments.out / "sim.log"
    print(f"check_reset_x: {len(arguments.source)} sources, {arguments.cycles} cycles after reset")

    try:
        write_file_list(file_list, arguments.source, define_options(arguments.define_option, arguments.define))
        lines, seconds, status = run(arguments.simulator, log_path, arguments.timeout, show=("reset_x", "ERROR"),
                                     files=file_list, top=arguments.top, plusargs=f"+cycles={arguments.cycles}")
    except SimulationError as error:
        sys.exit(f"check_reset_x: FAIL, {error}")
    print(f"check_reset_x: simulation took {seconds:.0f} s, exit status {status}")

    # Every bench line must parse, and the summary must cover the cycles asked for
    found = {name: [] for name in PATTERNS}
    for line in lines:
        if not line.startswith("reset_x"):
            continue
        for name, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                found[name].append(match.groups())
                break
        else:
            sys.exit(f"check_reset_x: FAIL, unparsed bench line: {line}")
    released = {groups[0] for groups in found["release"]}
    if released != {"rst_n", "axi_rst_n"}:
        sys.exit(f"check_reset_x: FAIL, the bench released only {sorted(released)}")
    if len(found["checked"]) != 1:
        sys.exit(f"check_reset_x: FAIL, no summary line in {log_path}:\n{tail(lines)}")
    checked, unknown = (int(value) for value in found["checked"][0])
    if checked != arguments.cycles:
        sys.exit(f"check_reset_x: FAIL, {checked} cycles checked of {arguments.cycles}")
    if unknown or found["unknown"] or not found["pass"] or status != 0:
        outputs = sorted({groups[1] for groups in found["unknown"]})
        sys.exit(f"check_reset_x: FAIL, {unknown} unknown values on {', '.join(outputs) or 'no named output'}")
    print(f"check_reset_x: PASS, every control output known in {checked} cycles")


if __name__ == "__main__":
    main()
