#!/usr/bin/env python3
"""Scan shift simulation through every chain of a netlist"""

import argparse
import pathlib
import re
import sys

from simulation import SimulationError, run, tail, write_file_list

CHAINS = 16
MAX_LENGTH = 4096
BENCH_TOP = "zrop_scan_shift_tb"

PATTERNS = {
    "plan": re.compile(r"^scan_shift: (\d+) loads of (\d+) shift cycles, and one more to unload$"),
    "mismatch": re.compile(r"^scan_shift: chain (\d+): (scan_out|flop) .*, expected [01]$"),
    "chain": re.compile(r"^scan_shift: chain (\d+): (\d+) flops, (\d+) load errors, (\d+) of (\d+) outputs wrong$"),
    "pass": re.compile(r"^scan_shift: PASS$"),
}


class CheckError(Exception):
    pass


def read_chains(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        header = re.match(r"^chain (\d+) (\w+) (\d+)$", line.rstrip())
        if header:
            if int(header.group(1)) != len(chains):
                raise CheckError(f"{path}:{number}: chain {header.group(1)} out of order")
            chains.append({"clock": header.group(2), "count": int(header.group(3)), "flops": []})
        elif re.match(r"^  \S+$", line.rstrip()) and chains:
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if len(chains) != CHAINS:
        raise CheckError(f"{path} lists {len(chains)} chains, expected {CHAINS}")
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["count"]:
            raise CheckError(f"chain {index} lists {len(chain['flops'])} flops under a count of {chain['count']}")
        if not 0 < chain["count"] <= MAX_LENGTH:
            raise CheckError(f"chain {index} has {chain['count']} flops, the bench takes 1 to {MAX_LENGTH}")
    return chains


def read_scan_flops(path):
    text = open(path).read()
    return set(re.findall(r"^\s*SDFH\w+\s+\\?(\S+)\s*\(", text, re.M))


def write_probes(path, chains, source):
    lines = [f"// Scan flop probes of {source}", "", "module zrop_scan_probes (",
             f"  output wire [{MAX_LENGTH - 1}:0] state [{CHAINS}],", f"  output wire [31:0] length [{CHAINS}]", ");", ""]
    for index, chain in enumerate(chains):
        lines.append(f"  assign length[{index}] = 32'd{chain['count']};")
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"  assign state[{index}][{position}] = {BENCH_TOP}.dut.\\{flop} .QN;")
    lines += ["", "endmodule", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path, help="stitched netlist")
    parser.add_argument("--chains", required=True, type=pathlib.Path, help="chain order that the flow wrote")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--models", nargs="+", required=True, type=pathlib.Path, help="cell and SRAM models")
    parser.add_argument("--bench", default=pathlib.Path(__file__).with_name("scan_shift_tb.sv"), type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for the probes, file list and log")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Match the chain order with the scan flops of the netlist
    try:
        print(f"check_scan_shift: reading {arguments.chains}")
        chains = read_chains(arguments.chains)
        print(f"check_scan_shift: reading {arguments.netlist}")
        scan_flops = read_scan_flops(arguments.netlist)
    except (OSError, CheckError) as error:
        sys.exit(f"check_scan_shift: FAIL, cannot run: {error}")
    chained = [flop for chain in chains for flop in chain["flops"]]
    if len(set(chained)) != len(chained):
        sys.exit("check_scan_shift: FAIL, a flop is listed twice in the chains")
    if set(chained) - scan_flops:
        sys.exit(f"check_scan_shift: FAIL, {len(set(chained) - scan_flops)} chained flops are not scan flops of the"
                 f" netlist, such as {sorted(set(chained) - scan_flops)[0]}")
    if scan_flops - set(chained):
        sys.exit(f"check_scan_shift: FAIL, {len(scan_flops - set(chained))} scan flops are in no chain,"
                 f" such as {sorted(scan_flops - set(chained))[0]}")
    for index, chain in enumerate(chains):
        print(f"    chain {index:2d} on {chain['clock']}: {chain['count']} flops")

    # Simulate the shift with a probe on every flop
    probes = arguments.out / "probes.sv"
    write_probes(probes, chains, arguments.netlist)
    file_list = arguments.out / "files.f"
    log_path = arguments.out / "sim.log"
    print(f"check_scan_shift: simulating {len(chained)} flops")
    try:
        write_file_list(file_list, [arguments.netlist, *arguments.models, probes, arguments.bench])
        lines, seconds, status = run(arguments.simulator, log_path, arguments.timeout, show=("scan_shift", "ERROR"),
                                     files=file_list, top=BENCH_TOP, plusargs="")
    except SimulationError as error:
        sys.exit(f"check_scan_shift: FAIL, {error}")
    print(f"check_scan_shift: simulation took {seconds:.0f} s, exit status {status}")

    # Every bench line must parse, and each chain must report its own length with no error
    found = {name: [] for name in PATTERNS}
    for line in lines:
        if not line.startswith("scan_shift"):
            continue
        for name, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                found[name].append(match.groups())
                break
        else:
            sys.exit(f"check_scan_shift: FAIL, unparsed bench line: {line}")
    if len(found["plan"]) != 1 or len(found["chain"]) != CHAINS:
        sys.exit(f"check_scan_shift: FAIL, the bench did not report every chain, log in {log_path}:\n{tail(lines)}")
    failed = []
    for chain, length, load_errors, out_errors, checked in found["chain"]:
        chain, length = int(chain), int(length)
        if length != chains[chain]["count"]:
            failed.append(f"chain {chain} ran with {length} flops of {chains[chain]['count']}")
        elif int(load_errors) or int(out_errors) or not int(checked):
            failed.append(f"chain {chain}: {load_errors} load errors, {out_errors} of {checked} outputs wrong")
    if failed or not found["pass"] or status != 0:
        sys.exit(f"check_scan_shift: FAIL, {'; '.join(failed) or 'the bench failed'}")
    print(f"check_scan_shift: PASS, {CHAINS} chains of {len(chained)} flops loaded and unloaded")


if __name__ == "__main__":
    main()
