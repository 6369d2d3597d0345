#!/usr/bin/env python3
import argparse
import gzip
import re
import subprocess
import sys

# Liberty gives a clock gate no function, so its latch and AND are written here.
# The latch is open while CLK is low, so an enable that changes after the rising
# edge reaches GCLK only at the next one.
CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enabled;

  always @*
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule
"""


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def clock_gates(text, path):
    names = []
    cells = re.split(r"\n\s*cell\s*\(", text)[1:]
    for cell in cells:
        name = re.match(r'\s*"?([\w]+)"?\s*\)', cell).group(1)
        kind = re.search(r'clock_gating_integrated_cell\s*:\s*"?(\w+)"?', cell)
        if kind is None:
            continue
        if kind.group(1) != "latch_posedge_precontrol":
            sys.exit(f"reset_xcheck_cells: {path}: {name} is a {kind.group(1)} clock gate, which has no model")
        names.append(name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    # LOGIC CELLS
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in args.liberty)
    script += f" write_verilog -noattr {args.output}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)

    # CLOCK GATES
    gates = []
    for path in args.liberty:
        gates += clock_gates(read_liberty(path), path)
    if not gates:
        sys.exit("reset_xcheck_cells: no clock gate found in the Liberty files")
    with open(args.output, "a") as output:
        for name in sorted(set(gates)):
            output.write("\n" + CLOCK_GATE.format(name=name))
    print(f"reset_xcheck_cells: {args.output} with {len(set(gates))} clock gates")


if __name__ == "__main__":
    main()
