#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
LIBERTY_CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)")
LIBERTY_AREA = re.compile(r"\barea\s*:\s*([0-9.eE+-]+)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in LIBERTY_CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            area = LIBERTY_AREA.search(text, start, end)
            if area and name not in areas:
                areas[name] = float(area.group(1))
    return areas


PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def flavour(cell):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"), ("_SRAM", "SRAM")):
        if cell.endswith("_ASAP7_75t" + suffix):
            return name
    return "macro"


def main():
    parser = argparse.ArgumentParser(description="Cell count, flops, area and Vt shares of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--max-slvt", type=float, default=25.0, help="largest SLVT share of the cells, percent")
    parser.add_argument("--output", help="report file; standard output if not given")
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    with open(args.netlist) as handle:
        text = handle.read()
    # Fill, taps and decaps hold no logic, so they count in no share.
    counts = Counter(match.group(1) for match in INSTANCE.finditer(text)
                     if match.group(1) not in KEYWORDS and not PHYSICAL.match(match.group(1)))
    unknown = sorted(cell for cell in counts if cell not in areas)
    if unknown:
        sys.exit(f"cell_summary: no Liberty area for {', '.join(unknown[:5])}")

    cells = sum(count for cell, count in counts.items() if flavour(cell) != "macro")
    macros = sum(count for cell, count in counts.items() if flavour(cell) == "macro")
    flops = sum(count for cell, count in counts.items() if re.match(r"(S?DFF|SDF)", cell))
    cell_area = sum(areas[cell] * count for cell, count in counts.items() if flavour(cell) != "macro")
    macro_area = sum(areas[cell] * count for cell, count in counts.items() if flavour(cell) == "macro")
    by_flavour = Counter()
    for cell, count in counts.items():
        by_flavour[flavour(cell)] += count

    lines = [
        f"cells {cells}",
        f"flops {flops}",
        f"cell_area_um2 {cell_area:.1f}",
        f"macros {macros}",
        f"macro_area_um2 {macro_area:.1f}",
    ]
    for name in ("LVT", "RVT", "SLVT"):
        share = 100.0 * by_flavour[name] / cells if cells else 0.0
        lines.append(f"{name.lower()}_pct {share:.1f}")
    report = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(report)
    else:
        sys.stdout.write(report)

    slvt = 100.0 * by_flavour["SLVT"] / cells if cells else 0.0
    if slvt > args.max_slvt:
        sys.exit(f"cell_summary: SLVT is {slvt:.1f}% of the cells, over {args.max_slvt:.0f}%")
    if cells == 0:
        sys.exit("cell_summary: the netlist holds no standard cell")


if __name__ == "__main__":
    main()
