#!/usr/bin/env python3
# Run as: $PYTHON_EXE scripts/drc_windows.py --window-um 10 RUN_FOLDER [RUN_FOLDER ...]
import argparse
import json
import math
import pathlib
import statistics
import sys

import klayout.db as kdb

BOUNDARY_LAYER = (235, 0)
SMALL_UM = 2.0
MARGIN_UM = 0.6                      # the deck's margin around a window


def fail(text):
    sys.exit(f"drc_windows: {text}")


def window_of(path, pitch_x, pitch_y):
    """The window that a clip of the deck covers. A clip holds every shape that touches the window widened
    by the deck's margin, whole, and the shapes of one tap cell nearby. Of the windows around the middle of
    the small shapes, the one whose widened box touches most of them is taken, since over a macro a window
    holds few cells and most of its shapes lie in the margin."""
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            continue
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if box.width() < SMALL_UM and box.height() < SMALL_UM:
                boxes.append(box)
    if not boxes:
        fail(f"{path} holds no small shapes")
    column = int(statistics.median(box.center().x for box in boxes) // pitch_x)
    line = int(statistics.median(box.center().y for box in boxes) // pitch_y)

    def touching(square):
        zone = kdb.DBox(square[0] * pitch_x, square[1] * pitch_y, (square[0] + 1) * pitch_x,
                        (square[1] + 1) * pitch_y).enlarged(MARGIN_UM, MARGIN_UM)
        return sum(1 for box in boxes if box.touches(zone))

    around = [(column + i, line + j) for i in (-1, 0, 1) for j in (-1, 0, 1) if column + i >= 0 and line + j >= 0]
    return max(around, key=touching)


def die_of(path):
    layout = kdb.Layout()
    layout.read(str(path))
    box = layout.top_cell().dbbox()
    return box.width(), box.height()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--window-um", type=float, default=10.0)
    parser.add_argument("runs", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()

    union = {}
    rows = []
    for run in arguments.runs:
        report = run / "report.json"
        if not report.exists():
            fail(f"{report} is missing")
        data = json.loads(report.read_text())
        drc = data["checks"].get("drc")
        if drc is None:
            fail(f"{report} has no drc check")
        clips = sorted((run / "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
        if not clips:
            fail(f"{run}/drc holds no windows")
        width, height = die_of(clips[0])
        columns = math.ceil(width / arguments.window_um - 1e-6)
        lines = math.ceil(height / arguments.window_um - 1e-6)
        windows = {window_of(clip, width / columns, height / lines) for clip in clips}
        if len(windows) != len(clips):
            fail(f"{run}: {len(clips)} clips fall into {len(windows)} windows, so a window was not told apart")
        figures = drc["figures"]
        level = data["name"]
        union.setdefault(level, (columns * lines, set()))[1].update(windows)
        rows.append((level, run.name, drc["status"], len(windows), columns * lines,
                     figures["drc_violations"]["value"], figures["drc_stock_markers"]["value"]))

    print("level run status windows total judged_markers stock_markers")
    for row in rows:
        print(" ".join(str(item) for item in row))
    for level, (total, windows) in union.items():
        print(f"{level} all_runs windows {len(windows)} of {total}")


main()
