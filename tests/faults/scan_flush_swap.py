#!/usr/bin/env python3
# deliberate test bug: swaps the scan inputs of two scan flops, a third and two
# thirds of the way through the netlist, so that chains cross. scan-flush must fail.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Each scan flop's SI connection, in file order.
pattern = re.compile(r"(\n\s*SDF[HL]\w+\s+(\\\S+|\w+)\s*\(.*?\.SI\()([^)]*)(\))", re.S)
flops = list(pattern.finditer(text))
if len(flops) < 3:
    sys.exit(f"scan_flush_swap: {len(flops)} scan flops in {source}")
first = flops[len(flops) // 3]
second = flops[2 * len(flops) // 3]
if first.group(3).strip() == second.group(3).strip():
    sys.exit("scan_flush_swap: both flops share one scan input")

swapped = (text[:first.start(3)] + second.group(3) + text[first.end(3):second.start(3)]
           + first.group(3) + text[second.end(3):])
with open(target, "w") as handle:
    handle.write(swapped)
print(f"scan_flush_swap: SI of {first.group(2)} and {second.group(2)} swapped")
