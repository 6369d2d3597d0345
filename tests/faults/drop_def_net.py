#!/usr/bin/env python3

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Take one net out of the NETS section of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--net", required=True, help="the net's name as the DEF writes it, such as clk")
    args = parser.parse_args()

    section = False
    dropping = False
    dropped = 0
    with open(args.def_file) as source, open(args.output, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["NETS"]:
                section = True
                target.write(f"NETS {int(words[1]) - 1} ;\n")
                continue
            if section and words[:2] == ["END", "NETS"]:
                section = False
            elif section and words[:2] == ["-", args.net]:
                dropping = True
                dropped += 1
            if dropping:
                if line.rstrip().endswith(";"):
                    dropping = False
                continue
            target.write(line)
    if dropped != 1:
        sys.exit(f"drop_def_net: {dropped} nets named {args.net} in {args.def_file}")
    print(f"drop_def_net: {args.net} taken out of {args.def_file}")


if __name__ == "__main__":
    main()
