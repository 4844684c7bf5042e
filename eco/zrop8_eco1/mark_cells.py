#!/usr/bin/env python3
"""Draw a marker round each new cell of the ECO on a layout picture"""

import argparse
import pathlib
import subprocess

parser = argparse.ArgumentParser()
parser.add_argument("--picture", type=pathlib.Path, required=True)
parser.add_argument("--boxes", type=pathlib.Path, required=True, help="new cells' boxes in um, one a line")
parser.add_argument("--area", nargs=4, type=float, required=True, help="x0 y0 x1 y1 of the picture in um")
parser.add_argument("--pad", type=int, default=2, help="marker margin in pixels")
parser.add_argument("--out", type=pathlib.Path, required=True)
arguments = parser.parse_args()

# Map microns to pixels, with y growing downwards in the picture
width, height = (int(value) for value in subprocess.run(
    ["magick", "identify", "-format", "%w %h", str(arguments.picture)],
    check=True, capture_output=True, text=True).stdout.split())
x0, y0, x1, y1 = arguments.area
scale_x = width / (x1 - x0)
scale_y = height / (y1 - y0)

draws = []
for line in arguments.boxes.read_text().splitlines():
    left, bottom, right, top = (float(value) for value in line.split())
    draws.append("rectangle {:d},{:d} {:d},{:d}".format(
        int((left - x0) * scale_x) - arguments.pad, int((y1 - top) * scale_y) - arguments.pad,
        int((right - x0) * scale_x) + arguments.pad, int((y1 - bottom) * scale_y) + arguments.pad))
if not draws:
    raise SystemExit("mark_cells: no new cell to mark")

subprocess.run(["magick", str(arguments.picture), "-fill", "none", "-stroke", "yellow", "-strokewidth", "2",
                "-draw", " ".join(draws), str(arguments.out)], check=True)
print(f"mark_cells: {len(draws)} cells marked in {arguments.out}")
