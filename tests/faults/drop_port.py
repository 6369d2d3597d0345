#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Take a port out of the first get_ports list that names it.")
    parser.add_argument("sdc")
    parser.add_argument("output")
    parser.add_argument("--port", required=True, help="a name as the file writes it, such as db_valid")
    args = parser.parse_args()

    text = open(args.sdc).read()
    for match in re.finditer(r"get_ports \{([^}]*)\}", text):
        names = match.group(1).split()
        if args.port not in names:
            continue
        names.remove(args.port)
        if not names:
            sys.exit(f"drop_port: {args.port} is the only port of its list in {args.sdc}")
        kept = "get_ports {" + " ".join(names) + "}"
        line = text.count("\n", 0, match.start()) + 1
        with open(args.output, "w") as target:
            target.write(text[:match.start()] + kept + text[match.end():])
        print(f"drop_port: {args.port} taken out of line {line} of {args.sdc}, which now reads {kept}")
        return
    sys.exit(f"drop_port: no get_ports list names {args.port} in {args.sdc}")


if __name__ == "__main__":
    main()
