#!/usr/bin/env python3
"""Judges and draws a placed partition's routing-congestion heat map.

Reads the heat map that scripts/place_congestion.tcl dumps (one row per global-routing cell: x0, y0, x1, y1
and the router's congestion figure in percent over all layers), the placed DEF for the memories' places and the
LEF views for their sizes. Prints the usage over the core and in a ring round each memory (cells over any memory left out), and fails if the
router's log shows overflow or if any row of the map can't be read. Writes a picture of the map with the
memories outlined, through ImageMagick's convert.
"""
import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"congestion-map: FAIL: {message}")


def macro_sizes(lefs):
    sizes = {}
    blocks = set()
    for lef in lefs:
        name = None
        for line in Path(lef).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return {name: size for name, size in sizes.items() if name in blocks}


def placed_macros(def_path, sizes):
    text = Path(def_path).read_text(errors="replace")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{def_path} gives no units")
    dbu = int(units[1])
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{def_path} has no COMPONENTS")
    macros = []
    for entry in section[1].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if not match or match[2] not in sizes:
            continue
        width, height = sizes[match[2]]
        if match[5] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match[3]) / dbu, int(match[4]) / dbu
        macros.append((match[1], x, y, x + width, y + height))
    return macros


def read_map(path):
    tiles = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or header[0] != "x0":
            fail(f"{path} has no heat-map header")
        for number, row in enumerate(rows, start=2):
            try:
                x0, y0, x1, y1, value = map(float, row)
            except ValueError:
                fail(f"unread line {number} of {path}: {row}")
            tiles.append((x0, y0, x1, y1, value))
    if not tiles:
        fail(f"{path} holds no tiles")
    return tiles


def overflow_of(log):
    text = Path(log).read_text(errors="replace")
    match = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", text, re.M)
    if not match:
        fail(f"{log} holds no total of the global route")
    return tuple(int(value) for value in match.groups())


def colour(value):
    """Blue at 0%, green at 50%, yellow at 80%, red at 100% and above."""
    stops = [(0, (20, 30, 120)), (50, (40, 170, 60)), (80, (240, 220, 40)), (100, (220, 30, 30))]
    value = max(0.0, min(100.0, value))
    for (v0, c0), (v1, c1) in zip(stops, stops[1:]):
        if value <= v1:
            share = (value - v0) / (v1 - v0)
            return tuple(round(a + share * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--log", required=True, help="the global route's log")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--ring", type=float, default=5.0, help="width of the ring round each memory, um")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    horizontal, vertical, total = overflow_of(args.log)
    tiles = read_map(args.map)
    macros = placed_macros(args.def_path, macro_sizes(args.lef))
    if not macros:
        fail(f"no memories found in {args.def_path}")

    values = [tile[4] for tile in tiles]
    print(f"{args.level}: global route at placement, overflow {total} (horizontal {horizontal}, vertical {vertical})")
    print(f"{args.level}: {len(tiles)} routing cells, usage mean {sum(values) / len(values):.1f}%, "
          f"max {max(values):.1f}%, {sum(v >= 90 for v in values)} at 90% or more, {sum(v >= 100 for v in values)} at 100%")
    ring_values = []
    for name, x0, y0, x1, y1 in macros:
        inside = []
        for tx0, ty0, tx1, ty1, value in tiles:
            cx, cy = (tx0 + tx1) / 2, (ty0 + ty1) / 2
            near = x0 - args.ring <= cx <= x1 + args.ring and y0 - args.ring <= cy <= y1 + args.ring
            over = any(mx0 <= cx <= mx1 and my0 <= cy <= my1 for _m, mx0, my0, mx1, my1 in macros)
            if near and not over:
                inside.append(value)
        if not inside:
            fail(f"no routing cells in the ring round {name}")
        ring_values += inside
        print(f"{args.level}: ring of {args.ring:g} um round {name}: mean {sum(inside) / len(inside):.1f}%, "
              f"max {max(inside):.1f}%, {sum(v >= 90 for v in inside)} cells at 90% or more")
    print(f"{args.level}: all rings: mean {sum(ring_values) / len(ring_values):.1f}%, max {max(ring_values):.1f}%")

    # PICTURE: one pixel block per routing cell, north up, memories outlined in white.
    xs = sorted({tile[0] for tile in tiles})
    ys = sorted({tile[1] for tile in tiles})
    step = xs[1] - xs[0] if len(xs) > 1 else 1.0
    scale = 4
    width, height = len(xs) * scale, len(ys) * scale
    column = {x: i for i, x in enumerate(xs)}
    row = {y: i for i, y in enumerate(ys)}
    pixels = bytearray(width * height * 3)
    for x0, y0, _x1, _y1, value in tiles:
        r, g, b = colour(value)
        for dy in range(scale):
            line = (height - 1 - (row[y0] * scale + dy)) * width
            for dx in range(scale):
                offset = (line + column[x0] * scale + dx) * 3
                pixels[offset:offset + 3] = bytes((r, g, b))
    for _name, x0, y0, x1, y1 in macros:
        px0, px1 = int((x0 - xs[0]) / step * scale), min(width - 1, int((x1 - xs[0]) / step * scale))
        py0, py1 = int((y0 - ys[0]) / step * scale), min(height - 1, int((y1 - ys[0]) / step * scale))
        for px in range(px0, px1 + 1):
            for py in (py0, py1):
                offset = ((height - 1 - py) * width + px) * 3
                pixels[offset:offset + 3] = b"\xff\xff\xff"
        for py in range(py0, py1 + 1):
            for px in (px0, px1):
                offset = ((height - 1 - py) * width + px) * 3
                pixels[offset:offset + 3] = b"\xff\xff\xff"
    ppm = Path(args.png).with_suffix(".ppm")
    ppm.write_bytes(f"P6 {width} {height} 255\n".encode() + bytes(pixels))
    subprocess.run(["convert", str(ppm), args.png], check=True)
    ppm.unlink()
    if total:
        fail(f"{args.level}: the global route at placement overflows by {total}")
    print(f"congestion-map: PASS {args.level}: no overflow at placement ({args.png})")


if __name__ == "__main__":
    main()
