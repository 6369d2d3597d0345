#!/usr/bin/env python3

import os
import sys

source, target = sys.argv[1:3]
if not os.path.isfile(source):
    sys.exit(f"drop_power_row: missing {source}")
with open(source) as handle:
    lines = handle.readlines()
if len(lines) < 3:
    sys.exit(f"drop_power_row: {source} holds too few rows")

largest = max(range(1, len(lines)), key=lambda index: float(lines[index].split("\t")[5]))
instance, cell, *_, total = lines[largest].rstrip("\n").split("\t")
with open(target, "w") as handle:
    handle.writelines(lines[:largest] + lines[largest + 1:])
print(f"drop_power_row: {instance} ({cell}, {float(total) * 1e3:.2f} mW) is dropped")
