#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from compare_lef import LefError, read_lef

CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 2000  # database units, 2 um at 1000 a micron

# A DEF pin's shapes turn about the pin's own origin.
PIN_TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


class InputError(Exception):
    pass


# DEF
def def_statements(handle, section):
    words = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            if words:
                raise InputError(f"DEF section {section} ends inside a statement")
            return
        for word in stripped.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)
    raise InputError(f"DEF ends inside section {section}")


def parse_point(words, index, last):
    if words[index] != "(":
        raise InputError(f"expected a point at '{' '.join(words[index:index + 4])}'")
    end = words.index(")", index)
    values = words[index + 1:end]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), end + 1


def generated_via(words):
    settings = {}
    index = 0
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1]
            index += 2
            values = []
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            settings[key] = values
        else:
            index += 1
    cut_x, cut_y = map(int, settings["CUTSIZE"])
    bottom, _, top = settings["LAYERS"]
    space_x, space_y = map(int, settings["CUTSPACING"])
    enclosure = list(map(int, settings["ENCLOSURE"]))
    rows, columns = map(int, settings.get("ROWCOL", ["1", "1"]))
    origin = list(map(int, settings.get("ORIGIN", ["0", "0"])))
    offset = list(map(int, settings.get("OFFSET", ["0", "0", "0", "0"])))
    if "PATTERN" in settings:
        raise InputError(f"via with a cut pattern is not read: {' '.join(words[:2])}")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    boxes = []
    for layer, (grow_x, grow_y), (shift_x, shift_y) in (
            (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        center_x = origin[0] + shift_x
        center_y = origin[1] + shift_y
        boxes.append((layer, (center_x - width // 2 - grow_x, center_y - height // 2 - grow_y,
                              center_x + (width + 1) // 2 + grow_x, center_y + (height + 1) // 2 + grow_y)))
    return boxes


def def_vias(statements):
    vias = {}
    for words in statements:
        if words[0] != "-":
            continue
        name = words[1]
        if "VIARULE" in words:
            vias[name] = generated_via(words[2:])
            continue
        boxes = []
        index = 2
        while index < len(words):
            if words[index] == "RECT":
                layer = words[index + 1]
                if words[index + 2] == "+":  # + MASK n
                    index += 3
                first, index = parse_point(words, index + 2, (0, 0))
                second, index = parse_point(words, index, first)
                boxes.append((layer, (min(first[0], second[0]), min(first[1], second[1]),
                                      max(first[0], second[0]), max(first[1], second[1]))))
            elif words[index] == "POLYGON":
                raise InputError(f"polygon in via {name} is not read")
            else:
                index += 1
        vias[name] = boxes
    return vias


def transform(orientation, size, x, y):
    width, height = size
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (height - y, width - x), "FE": (y, x),
    }[orientation]


def placed_box(orientation, size, location, box):
    x0, y0 = transform(orientation, size, box[0], box[1])
    x1, y1 = transform(orientation, size, box[2], box[3])
    return (location[0] + min(x0, x1), location[1] + min(y0, y1), location[0] + max(x0, x1), location[1] + max(y0, y1))


def special_wiring(words, vias, shapes):
    index = 0
    count = 0
    while index < len(words):
        if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            index += 2
            if words[index - 1] == "SHIELD":
                index += 1
        elif words[index] == "NEW":
            index += 1
        else:
            index += 1
            continue
        layer = words[index]
        width = int(words[index + 1])
        index += 2
        while index < len(words) and words[index] == "+":
            option = words[index + 1]
            if option in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif option == "RECT":
                first, index = parse_point(words, index + 2, (0, 0))
                second, index = parse_point(words, index, first)
                shapes[layer].append((min(first[0], second[0]), min(first[1], second[1]),
                                      max(first[0], second[0]), max(first[1], second[1])))
                count += 1
            elif option == "POLYGON":
                raise InputError("polygon in special wiring is not read")
            else:
                break
        last = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            if words[index] == "(":
                point, index = parse_point(words, index, last or (0, 0))
                if last is not None and width > 0:
                    half = width // 2
                    shapes[layer].append((min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                                          max(last[0], point[0]) + half, max(last[1], point[1]) + half))
                    count += 1
                last = point
            elif words[index] == "MASK":
                index += 2
            else:
                name = words[index]
                if last is None:
                    raise InputError(f"via {name} placed before any point")
                if name not in vias:
                    raise InputError(f"via {name} has no definition in the DEF or the LEF files")
                for via_layer, box in vias[name]:
                    shapes[via_layer].append((last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]))
                    count += 1
                index += 1
    return count


def pin_shapes(words, net, shapes):
    if "NET" not in words or words[words.index("NET") + 1] != net:
        return 0
    ports = []
    current = {"boxes": [], "place": None}
    index = 0
    while index < len(words):
        if words[index] == "+" and words[index + 1] == "PORT":
            if current["boxes"] or current["place"]:
                ports.append(current)
            current = {"boxes": [], "place": None}
            index += 2
        elif words[index] == "+" and words[index + 1] == "LAYER":
            layer = words[index + 2]
            index += 3
            while words[index] != "(":
                index += 2  # MASK or SPACING or DESIGNRULEWIDTH with a value
            first, index = parse_point(words, index, (0, 0))
            second, index = parse_point(words, index, first)
            current["boxes"].append((layer, (first[0], first[1], second[0], second[1])))
        elif words[index] == "+" and words[index + 1] == "POLYGON":
            raise InputError(f"polygon in pin {words[1]} is not read")
        elif words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
            location, index = parse_point(words, index + 2, (0, 0))
            current["place"] = (location, words[index])
            index += 1
        else:
            index += 1
    ports.append(current)
    count = 0
    for port in ports:
        if port["place"] is None:
            raise InputError(f"pin {words[1]} of {net} has a port without a placement")
        (x, y), orientation = port["place"]
        for layer, box in port["boxes"]:
            x0, y0 = PIN_TURNS[orientation](box[0], box[1])
            x1, y1 = PIN_TURNS[orientation](box[2], box[3])
            shapes[layer].append((x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1)))
            count += 1
    return count


def read_def(path, nets, lef_vias, macros):
    shapes = {net: defaultdict(list) for net in nets}
    counts = {net: defaultdict(int) for net in nets}
    units = None
    vias = {}
    placements = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "VIAS":
                vias = def_vias(def_statements(handle, "VIAS"))
            elif words[0] == "COMPONENTS":
                for statement in def_statements(handle, "COMPONENTS"):
                    if len(statement) > 2 and statement[2] in macros:
                        for index, word in enumerate(statement):
                            if word in ("PLACED", "FIXED"):
                                location, after = parse_point(statement, index + 1, (0, 0))
                                placements.append((statement[1], statement[2], location, statement[after]))
            elif words[0] == "PINS":
                for statement in def_statements(handle, "PINS"):
                    for net in nets:
                        counts[net]["pins"] += pin_shapes(statement, net, shapes[net])
            elif words[0] == "SPECIALNETS":
                if units is None:
                    raise InputError(f"{path}: no UNITS line ahead of SPECIALNETS")
                every_via = {name: [(layer, tuple(round(value * units) for value in box)) for _, layer, box in metal]
                             for name, metal in lef_vias.items()}
                every_via.update(vias)
                for statement in def_statements(handle, "SPECIALNETS"):
                    if statement[0] == "-" and statement[1] in nets:
                        counts[statement[1]]["wiring"] += special_wiring(statement, every_via, shapes[statement[1]])
                break
    if units is None:
        raise InputError(f"{path}: no UNITS line")
    # A macro's supply pin joins the net of its own name, as the special nets' '( * VDD )' says.
    for instance, master, location, orientation in placements:
        macro = macros[master]
        size = tuple(round(value * units) for value in macro["size"])
        origin = tuple(round(value * units) for value in macro["origin"])
        for net in nets:
            pin = macro["pins"].get(net)
            if pin is None or pin["use"] not in ("POWER", "GROUND"):
                continue
            for kind, layer, numbers in (shape for port in pin["ports"] for shape in port):
                if kind != "RECT":
                    raise InputError(f"{master}: {kind.lower()} in supply pin {net} is not read")
                x0, y0, x1, y1 = (round(value * units) for value in numbers)
                local = (x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])
                shapes[net][layer].append(placed_box(orientation, size, location, local))
                counts[net]["macro pins"] += 1
    return units, shapes, counts


# SHAPE INDEX
class ShapeIndex:
    def __init__(self, boxes):
        self.boxes = boxes
        self.buckets = defaultdict(list)
        for number, (x0, y0, x1, y1) in enumerate(boxes):
            for column in range(x0 // BUCKET, x1 // BUCKET + 1):
                for row in range(y0 // BUCKET, y1 // BUCKET + 1):
                    self.buckets[(column, row)].append(number)

    def width(self, start, end):
        # The widest shape that runs along the segment and holds both its ends carries it. A segment that runs
        # across a shape, as from a strap's middle to a via beside it, is taken at the shape's narrow side, which can
        # only overstate its density.
        middle = ((start[0] + end[0]) // 2, (start[1] + end[1]) // 2)
        horizontal = abs(end[0] - start[0]) >= abs(end[1] - start[1])
        along = []
        crossing = []
        for number in self.buckets.get((middle[0] // BUCKET, middle[1] // BUCKET), ()):
            x0, y0, x1, y1 = self.boxes[number]
            if not (x0 <= start[0] <= x1 and x0 <= end[0] <= x1 and y0 <= start[1] <= y1 and y0 <= end[1] <= y1):
                continue
            length, across = (x1 - x0, y1 - y0) if horizontal else (y1 - y0, x1 - x0)
            if length >= across:
                along.append(across)
            else:
                crossing.append(length)
        if along:
            return max(along), True
        if crossing:
            return min(crossing), False
        return None, False


# SOLVER RESULTS
def analysis_log(path):
    text = Path(path).read_text()
    resistors = re.search(r"Number of resistors\s*:\s*(\d+)", text)
    largest = re.search(r"Maximum current\s*:\s*(\S+)\s*A", text)
    if not resistors or not largest:
        raise InputError(f"{path}: no resistor count or maximum current")
    return int(resistors.group(1)), float(largest.group(1))


def read_currents(path, units):
    """Wire segments as (layer, start, end, amperes), and the via count; every line must parse."""
    raw = Path(path).read_bytes()
    if not raw:
        raise InputError(f"{path}: empty file")
    if not raw.endswith(b"\n"):
        lines = raw.count(b"\n") + 1
        raise InputError(f"{path}: ends inside line {lines}, the file is cut short")
    segments = []
    vias = 0
    rows = 0
    largest = 0.0
    lines = raw.decode().splitlines()
    header = next(csv.reader(lines[:1]), [])
    if header != CSV_HEADER:
        raise InputError(f"{path}: header {header}, expected {CSV_HEADER}")
    for number, fields in enumerate(csv.reader(lines[1:]), start=2):
        if len(fields) != 7:
            raise InputError(f"{path}: line {number} has {len(fields)} fields, expected 7")
        try:
            start = (round(float(fields[1]) * units), round(float(fields[2]) * units))
            end = (round(float(fields[4]) * units), round(float(fields[5]) * units))
            amperes = float(fields[6])
        except ValueError:
            raise InputError(f"{path}: line {number} is not read: {','.join(fields)}") from None
        if not math.isfinite(amperes) or amperes < 0:
            raise InputError(f"{path}: line {number} has the current {fields[6]}")
        rows += 1
        largest = max(largest, amperes)
        if fields[0] != fields[3]:
            vias += 1
            continue
        if start == end:
            raise InputError(f"{path}: line {number} is a segment of no length")
        segments.append((fields[0], start, end, amperes))
    return segments, vias, rows, largest


# DENSITY
def densities(segments, shapes):
    """The segment of largest current per micron of width on each layer."""
    indexes = {layer: ShapeIndex(boxes) for layer, boxes in shapes.items()}
    worst = {}
    counted = defaultdict(int)
    crossing = defaultdict(int)
    unplaced = defaultdict(list)
    for layer, start, end, amperes in segments:
        index = indexes.get(layer)
        width, runs_along = index.width(start, end) if index else (None, False)
        if width is None or width <= 0:
            unplaced[layer].append((amperes, start, end))
            continue
        counted[layer] += 1
        if not runs_along:
            crossing[layer] += 1
        density = amperes / width
        if layer not in worst or density > worst[layer][0]:
            worst[layer] = (density, amperes, width, start, end)
    return worst, counted, crossing, unplaced


def main():
    parser = argparse.ArgumentParser(description="Largest current per unit width on each layer of the supply grid")
    parser.add_argument("--level", required=True)
    parser.add_argument("--ir", required=True, help="the sign-off's folder of grid analysis results")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the technology LEF and the LEF of every block macro")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lines = []
    failures = []

    def note(text):
        lines.append(text)
        print(text)

    try:
        vias, macros = {}, {}
        for lef in arguments.lef:
            read_lef(lef, macros, vias)
        blocks = {name: macro for name, macro in macros.items() if macro["class"].startswith("BLOCK")}
        if not Path(arguments.def_file).is_file():
            raise InputError(f"missing DEF {arguments.def_file}")
        units, shapes, counts = read_def(arguments.def_file, arguments.nets, vias, blocks)

        note(f"current density of the supply grid of {arguments.level}")
        note(f"layout: {arguments.def_file}")
        note(f"currents: {arguments.ir}")
        for net in arguments.nets:
            csv_path = Path(arguments.ir) / f"{net}.current.csv"
            log_path = Path(arguments.ir) / f"{net}.log"
            for path in (csv_path, log_path):
                if not path.is_file():
                    raise InputError(f"missing {path}")
            logged_resistors, logged_largest = analysis_log(log_path)
            segments, via_count, rows, largest = read_currents(csv_path, units)
            if rows != logged_resistors:
                raise InputError(f"{csv_path}: {rows} resistors, the analysis log gives {logged_resistors}")
            if abs(largest - logged_largest) > 0.006 * logged_largest:
                raise InputError(f"{csv_path}: largest current {largest:.3e} A, the analysis log gives {logged_largest:.3e} A")
            if not shapes[net]:
                raise InputError(f"{arguments.def_file}: no supply shapes of {net}")
            worst, counted, crossing, unplaced = densities(segments, shapes[net])
            if not worst:
                raise InputError(f"{csv_path}: no wire segment on any layer")

            note("")
            note(f"net {net}: {rows} resistors, {len(segments)} wire segments and {via_count} via resistors; "
                 f"shapes from {counts[net]['wiring']} wiring rectangles, {counts[net]['pins']} pin rectangles "
                 f"and {counts[net]['macro pins']} macro pin rectangles")
            note(f"  {'layer':6} {'segments':>9} {'mA/um':>9} {'current mA':>11} {'width um':>9} {'x um':>10} {'y um':>10}")
            for layer in sorted(worst, key=lambda name: (len(name), name)):
                density, amperes, width, start, end = worst[layer]
                x = (start[0] + end[0]) / 2 / units
                y = (start[1] + end[1]) / 2 / units
                note(f"  {layer:6} {counted[layer]:9d} {1000 * density * units:9.3f} {1000 * amperes:11.4f} "
                     f"{width / units:9.3f} {x:10.3f} {y:10.3f}")
            for layer, count in sorted(crossing.items()):
                note(f"  {layer}: {count} segments run across a shape and are taken at its narrow side")
            for layer, missed in sorted(unplaced.items()):
                amperes, start, end = max(missed)
                failures.append(f"{net} {layer}: {len(missed)} segments lie on no supply shape, the largest "
                                f"{1000 * amperes:.4f} mA from ({start[0] / units:.3f}, {start[1] / units:.3f}) "
                                f"to ({end[0] / units:.3f}, {end[1] / units:.3f})")
            for layer in sorted(worst, key=lambda name: (len(name), name)):
                density, amperes, width, start, end = worst[layer]
                note(f"CURRENT DENSITY {arguments.level} {net} {layer}: {1000 * density * units:.3f} mA/um, "
                     f"{1000 * amperes:.4f} mA in {width / units:.3f} um at "
                     f"({(start[0] + end[0]) / 2 / units:.3f}, {(start[1] + end[1]) / 2 / units:.3f})")
    except (InputError, LefError, OSError, KeyError, IndexError, ValueError) as error:
        failures.append(str(error) or type(error).__name__)

    for failure in failures:
        note(f"CURRENT DENSITY FAIL {arguments.level}: {failure}")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
