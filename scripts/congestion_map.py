#!/usr/bin/env python3
"""Congestion map of a global route, by layer"""

import argparse
import collections
import pathlib
import re
import subprocess
import sys
import tempfile

# Track pitch in um and direction of each signal layer
LAYERS = {
    "M2": (0.039, "H"), "M3": (0.036, "V"), "M4": (0.048, "H"),
    "M5": (0.048, "V"), "M6": (0.064, "H"), "M7": (0.064, "V"),
}
MACRO_SIZES = {
    "fakeram_256x128": (16.720, 84.000),
    "fakeram7_64x256": (33.250, 46.800),
    "fakeram7_128x64": (16.720, 21.600),
}


class MapError(Exception):
    pass


def read_def(path):
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not units or not die:
        raise MapError(f"{path}: no units or die area")
    dbu = int(units.group(1))
    macros = []
    for master, x, y, orient in re.findall(r"^\s*- \S+ (fakeram\w+) .*?\+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\w+)", text, re.M):
        width, height = MACRO_SIZES[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x) / dbu, int(y) / dbu, width, height))
    if not macros:
        raise MapError(f"{path}: no SRAM placements found")
    return dbu, int(die.group(3)) / dbu, int(die.group(4)) / dbu, macros


def read_guides(path, dbu):
    """Count, in each gcell of each layer, the guide segments that cross it along the layer's direction"""
    demand = {layer: collections.Counter() for layer in LAYERS}
    gcell = None
    net_count = 0
    for line in path.open():
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            net_count += 1
            continue
        if len(fields) != 5:
            continue
        x0, y0, x1, y1 = (int(value) for value in fields[:4])
        layer = fields[4]
        if layer not in LAYERS:
            continue
        size = min(x1 - x0, y1 - y0)
        gcell = size if gcell is None else min(gcell, size)
        direction = LAYERS[layer][1]
        span = (x1 - x0) if direction == "H" else (y1 - y0)
        if span <= size:
            continue
        for i in range(x0 // size, x1 // size):
            for j in range(y0 // size, y1 // size):
                demand[layer][(i, j)] += 1
    if gcell is None or net_count == 0:
        raise MapError(f"{path}: no guides read")
    return gcell / dbu, demand, net_count


def read_overflow(path):
    """Overflow of each gcell edge that the router's congestion report lists"""
    edges = []
    text = path.read_text()
    pattern = re.compile(r"violation type: (\w+) congestion.*?congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    for direction, overflow, x0, y0, x1, y1 in pattern.findall(text):
        edges.append((direction[0], int(overflow), (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2))
    if text.count("violation type:") != len(edges):
        raise MapError(f"{path}: {text.count('violation type:')} entries but {len(edges)} parsed")
    return edges


def colour(usage):
    """Blue through green and yellow to red at full use, white above it"""
    if usage > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 20, 60)), (0.4, (30, 90, 200)), (0.6, (40, 180, 80)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if usage <= high:
            t = (usage - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_panel(path, columns, rows, pixels, macros, gcell, scale):
    """Write a PPM image, y upwards, with the SRAM outlines drawn in grey"""
    image = [[(0, 0, 0)] * columns for _ in range(rows)]
    for (i, j), rgb in pixels.items():
        if 0 <= i < columns and 0 <= j < rows:
            image[j][i] = rgb
    for x, y, width, height in macros:
        i0, j0 = int(x / gcell), int(y / gcell)
        i1, j1 = min(int((x + width) / gcell), columns - 1), min(int((y + height) / gcell), rows - 1)
        for i in range(i0, i1 + 1):
            image[j0][i] = image[j1][i] = (160, 160, 160)
        for j in range(j0, j1 + 1):
            image[j][i0] = image[j][i1] = (160, 160, 160)
    with path.open("wb") as out:
        out.write(f"P6 {columns * scale} {rows * scale} 255\n".encode())
        for j in reversed(range(rows)):
            line = bytearray()
            for rgb in image[j]:
                line += bytes(rgb) * scale
            out.write(bytes(line) * scale)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path, help="placed or routed DEF")
    parser.add_argument("--guides", required=True, type=pathlib.Path, help="global route guides")
    parser.add_argument("--congestion", required=True, type=pathlib.Path, help="router's congestion report")
    parser.add_argument("--adjustment", type=float, default=0.25, help="capacity share that global routing holds back")
    parser.add_argument("--title", required=True)
    parser.add_argument("--png", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    try:
        print(f"congestion_map: reading {arguments.def_file}")
        dbu, die_x, die_y, macros = read_def(arguments.def_file)
        print(f"congestion_map: reading {arguments.guides}")
        gcell, demand, nets = read_guides(arguments.guides, dbu)
        edges = read_overflow(arguments.congestion)
    except (MapError, OSError, KeyError) as error:
        print(f"congestion_map: FAIL, {error}")
        return 1

    columns, rows = int(die_x / gcell) + 1, int(die_y / gcell) + 1
    scale = 2
    print(f"congestion_map: {nets} nets, gcell {gcell:.3f} um, {columns} x {rows} gcells, {len(edges)} edges over capacity")
    with tempfile.TemporaryDirectory() as folder:
        panels = []
        for layer, (pitch, direction) in LAYERS.items():
            capacity = gcell / pitch * (1.0 - arguments.adjustment)
            pixels = {cell: colour(count / capacity) for cell, count in demand[layer].items()}
            full = sum(1 for count in demand[layer].values() if count > capacity)
            panel = pathlib.Path(folder) / f"{layer}.ppm"
            write_panel(panel, columns, rows, pixels, macros, gcell, scale)
            panels.append((panel, f"{layer} ({direction}) use of derated tracks, {full} gcells above"))
            print(f"congestion_map: {layer}, {full} gcells with more guides than derated tracks")

        # Mark each edge over capacity, brighter for more tracks over
        totals = collections.Counter()
        pixels = {}
        for direction, overflow, x, y in edges:
            totals[direction] += overflow
            cell = (int(x / gcell), int(y / gcell))
            pixels[cell] = (255, 60, 60) if direction == "H" else (60, 200, 255)
        panel = pathlib.Path(folder) / "overflow.ppm"
        write_panel(panel, columns, rows, pixels, macros, gcell, scale)
        panels.append((panel, f"overflow: {totals['H']} tracks horizontal (red), {totals['V']} vertical (blue)"))

        command = ["magick", "montage", "-font", "DejaVu-Sans"]
        for panel, label in panels:
            command += ["-label", label, str(panel)]
        command += ["-tile", "2x", "-geometry", "+6+6", "-pointsize", "18", "-background", "white",
                    "-title", arguments.title, str(arguments.png)]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not arguments.png.exists():
            print(f"congestion_map: FAIL, montage: {result.stderr.strip()}")
            return 1
    print(f"congestion_map: wrote {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
