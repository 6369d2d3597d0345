#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Move every shape of one pin of a LEF by an offset in x.")
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dx", type=float, required=True, help="microns")
    args = parser.parse_args()

    inside = False
    moved = 0
    lines = []
    for line in open(args.lef):
        words = line.split()
        if words[:2] == ["PIN", args.pin]:
            inside = True
        elif words[:2] == ["END", args.pin]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            indent = re.match(r"\s*", line).group(0)
            line = f"{indent}RECT  {x0 + args.dx:.7g} {y0:.7g} {x1 + args.dx:.7g} {y1:.7g} ;\n"
            moved += 1
        lines.append(line)
    if moved == 0:
        sys.exit(f"shift_lef_pin: no shape of pin {args.pin} in {args.lef}")
    open(args.output, "w").writelines(lines)
    print(f"shift_lef_pin: {moved} shapes of {args.pin} moved by {args.dx} um in x")


if __name__ == "__main__":
    main()
