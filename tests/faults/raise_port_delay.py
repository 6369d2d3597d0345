#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Raise the -max delay of the first port delay that names a port.")
    parser.add_argument("sdc")
    parser.add_argument("output")
    parser.add_argument("--command", required=True, help="set_input_delay or set_output_delay")
    parser.add_argument("--port", required=True, help="a name as the file writes it, such as cpl_data[*]")
    parser.add_argument("--by", type=float, required=True, help="ps")
    args = parser.parse_args()

    # A command goes on over lines that end in a backslash.
    commands = []
    for line in open(args.sdc).read().split("\n"):
        if commands and commands[-1].endswith("\\"):
            commands[-1] += "\n" + line
        else:
            commands.append(line)

    raised = None
    for index, command in enumerate(commands):
        words = command.replace("\\\n", " ").replace("{", " ").replace("}", " ").split()
        if raised is None and words[:1] == [args.command] and "-max" in words and args.port in words:
            value = float(words[words.index("-max") + 1])
            commands[index] = re.sub(r"-max\s+\S+", f"-max {value + args.by:g}", command, count=1)
            raised = f"{value:g} to {value + args.by:g} ps"
    if raised is None:
        sys.exit(f"raise_port_delay: no {args.command} -max on {args.port} in {args.sdc}")

    with open(args.output, "w") as target:
        target.write("\n".join(commands))
    print(f"raise_port_delay: {args.command} -max of {args.port} from {raised}")


if __name__ == "__main__":
    main()
