#!/usr/bin/env python3
"""SLVT share and utilization at the first placement"""

import argparse
import os
import re
import sys

SLVT_LIMIT = 35.0
UTILIZATION = 54.0

# The outline is solved for 54% from the synthesized cells and rounded up to whole row pairs, which
# lowers the figure by up to 0.4 points. Placement then adds repair buffers and upsizing, about 1.4
# points on this design, so the first placement may lie 1.5 points either side.
UTILIZATION_TOLERANCE = 1.5
MACROS = ("fakeram7_128x64", "fakeram_256x128", "fakeram7_64x256")
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")

# Physical cells carry no logic and are left out of the threshold count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

DECLARATION = re.compile(r"^(input|output|inout|wire|reg|assign|module|endmodule|supply[01]|tri)\b")


class CheckError(Exception):
    pass


def read_netlist_cells(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;]", text)
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules, expected one flat module")

    counts = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    macros = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or DECLARATION.match(statement):
            continue
        master = statement.split()[0]
        match = CELL.match(master)
        if master in MACROS:
            macros += 1
        elif match and PHYSICAL.match(master):
            physical += 1
        elif match:
            counts[match.group(1)] += 1
        else:
            raise CheckError(f"unparsed statement in {path}: {statement[:80]}")
    return counts, physical, macros


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(
                r"^(?:MACRO|SITE) (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        raise CheckError("no cell sizes in the LEF files")
    return sizes


def read_placed_def(path, sizes):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS line")
    units = float(units.group(1))

    # Take the core as the box around every row and macro, as the floorplan leaves it
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
    if not rows:
        raise CheckError(f"{path} has no rows")
    site_height = {}
    for site in {row[0] for row in rows}:
        if site not in sizes:
            raise CheckError(f"no LEF size for the site {site}")
        site_height[site] = sizes[site][1]
    boxes = [(int(x) / units, int(y) / units,
              int(x) / units + int(count) * int(step) / units, int(y) / units + site_height[site])
             for site, x, y, count, step in rows]

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise CheckError(f"{path} declares {section.group(1)} components and lists {len(entries)}")

    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    counts = {"cells": 0, "taps": 0, "macros": 0}
    unplaced = []
    for entry in entries:
        match = re.match(r"^- (\S+) (\S+)", entry)
        if not match:
            raise CheckError(f"unparsed component in {path}: {entry[:80]}")
        name, master = match.groups()
        if master not in sizes:
            raise CheckError(f"no LEF size for {master} ({name})")
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            unplaced.append(name)
            continue
        width, height = sizes[master]
        kind = "macros" if master in MACROS else "taps" if master.startswith("TAPCELL") else "cells"
        areas[kind] += width * height
        counts[kind] += 1
        if master in MACROS:
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x, y, x + width, y + height))
    if unplaced:
        raise CheckError(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    return areas, counts, core


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist of the block")
    parser.add_argument("--placed", required=True, help="DEF of the first placement")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    arguments = parser.parse_args()
    failures = []

    try:
        # Count threshold flavours in the netlist
        print(f"check_vt_utilization: reading {arguments.netlist}")
        flavours, physical, macros = read_netlist_cells(arguments.netlist)
        total = sum(flavours.values())
        if total == 0:
            raise CheckError(f"no standard cells in {arguments.netlist}")
        share = 100.0 * flavours["SL"] / total
        print(f"  {total} logic cells: {flavours['L']} LVT, {flavours['R']} RVT, {flavours['SL']} SLVT"
              f" ({physical} physical cells and {macros} macros left out)")
        message = f"SLVT share {share:.2f}% (limit {SLVT_LIMIT:.0f}%)"
        print(f"  {'ok  ' if share <= SLVT_LIMIT else 'FAIL'} {message}")
        if share > SLVT_LIMIT:
            failures.append(message)

        # Sum cells, taps and macros over the core
        lefs = [os.path.join(arguments.platform, "lef", name) for name in (
            "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7_tech_1x_201209.lef")]
        lefs += [os.path.join(arguments.platform, "lef", f"{macro}.lef") for macro in MACROS]
        print(f"check_vt_utilization: reading {len(lefs)} LEF files")
        sizes = read_lef_sizes(lefs)
        print(f"check_vt_utilization: reading {arguments.placed}")
        areas, counts, core = read_placed_def(arguments.placed, sizes)
    except (OSError, CheckError) as error:
        sys.exit(f"check_vt_utilization: FAIL, cannot run: {error}")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * sum(areas.values()) / core_area
    print(f"  core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.1f} um2")
    for kind in ("cells", "taps", "macros"):
        print(f"  {counts[kind]:6d} {kind:6s} {areas[kind]:9.1f} um2")
    message = f"utilization {utilization:.2f}% (target {UTILIZATION:.0f}% +- {UTILIZATION_TOLERANCE}%)"
    inside = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
    print(f"  {'ok  ' if inside else 'FAIL'} {message}")
    if not inside:
        failures.append(message)

    if failures:
        print(f"check_vt_utilization: FAIL, {'; '.join(failures)}")
        sys.exit(1)
    print("check_vt_utilization: PASS")


if __name__ == "__main__":
    main()
