#!/usr/bin/env python3

import argparse
import fnmatch
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_collars import Level, describe, parse_function, plain, read_liberty, read_verilog  # noqa: E402

# Gates of the BIST engines, by instance path at each level. They take test_mode as test enable, and every
# other gate takes scan_en.
BIST_ENGINE_GATES = {
    "wrw_lane": ["u_bist.*"],
    "wrw_reorder": ["u_bist.*"],
    "wrw_top": ["u_bist_ctl.*"],
}

# Instance of the cell inside the clock gate wrapper
GATE_CELL_SUFFIX = ".u_cell"

CLOCK_PORT = "clk"
SCAN_ENABLE_PORT = "scan_en"
TEST_MODE_PORT = "test_mode"


# TRACE TO THE SOURCE
# Walks back from a net through cells whose Liberty function is one input pin, plain or negated. It stops at a
# port, at the output of a clock gate or at anything else, which is the fault.

class Source:
    def __init__(self):
        self.port = None
        self.gate = None
        self.fault = None
        self.buffers = 0
        self.inversions = 0


def trace(level, net):
    source = Source()
    seen = set()
    while True:
        if net is None:
            source.fault = "not connected"
            return source
        if net in ("1'b0", "1'b1"):
            source.fault = f"tied to {net}"
            return source
        if net in seen:
            source.fault = f"a loop through net {plain(net)}"
            return source
        seen.add(net)
        driver = level.driver.get(net)
        if driver is None:
            source.fault = f"net {plain(net)} has no driver"
            return source
        instance, pin = driver
        if instance == "port":
            source.port = pin
            return source
        cell = level.cells.get(level.cell_of(instance))
        if cell is None:
            source.fault = f"from {describe(level, instance, pin)}, an output of a partition"
            return source
        if cell.state == "clock gate" and pin == cell.gate_pins.get("out"):
            source.gate = instance
            return source
        tree = parse_function(cell.functions[pin]) if pin in cell.functions and cell.state is None else None
        if tree is not None and tree[0] == "const":
            source.fault = f"tied to {tree[1]} by {describe(level, instance, pin)}"
            return source
        if tree is not None and tree[0] == "pin":
            source.buffers += 1
            net = level.pins[instance].get(tree[1])
        elif tree is not None and tree[0] == "not" and tree[1][0][0] == "pin":
            source.inversions += 1
            net = level.pins[instance].get(tree[1][0][1])
        else:
            source.fault = f"passes {describe(level, instance, pin)}, which is neither a buffer nor an inverter"
            return source


# Test enable: the named port through buffers and an even number of inverters, since repair buffers a long net
# with inverter pairs
def inverters(count):
    return f"{count} inverter{'' if count == 1 else 's'}"


def test_fault(source, port):
    if source.fault:
        return source.fault
    if source.gate:
        return f"from the clock gate {plain(source.gate)}, not port {port}"
    if source.port != port:
        return f"from port {plain(source.port)}, not {port}"
    if source.inversions % 2:
        return f"from port {port} through {inverters(source.inversions)}, an odd number"
    return None


# Clock: the clock port through buffers and an even number of inverters. No gate in the RTL is fed by another,
# so a gate behind a gate fails.
def clock_fault(source):
    if source.fault:
        return source.fault
    if source.gate:
        return f"from the clock gate {plain(source.gate)}, a gate behind a gate"
    if source.port != CLOCK_PORT:
        return f"from port {plain(source.port)}, not {CLOCK_PORT}"
    if source.inversions % 2:
        return f"from port {CLOCK_PORT} through {inverters(source.inversions)}, an odd number"
    return None


def is_bist_engine_gate(level, instance):
    return any(fnmatch.fnmatchcase(plain(instance), pattern) for pattern in BIST_ENGINE_GATES.get(level.name, []))


def check_gates(level, failures):
    tally = Counter()
    depth = Counter()
    for instance, (cell_name, _) in sorted(level.module.instances.items()):
        cell = level.cells.get(cell_name)
        if cell is None or cell.state != "clock gate":
            continue
        if not plain(instance).endswith(GATE_CELL_SUFFIX):
            failures.append(f"{plain(instance)}: {cell_name} outside a clock gate wrapper, its name does not "
                            f"end in {GATE_CELL_SUFFIX}")
        missing = {"clock", "test", "out"} - set(cell.gate_pins)
        if missing:
            raise ValueError(f"{cell_name}: the Liberty names no clock gate {' or '.join(sorted(missing))} pin")

        engine = is_bist_engine_gate(level, instance)
        port = TEST_MODE_PORT if engine else SCAN_ENABLE_PORT
        tally[port] += 1
        test_pin = cell.gate_pins["test"]
        source = trace(level, level.pins[instance].get(test_pin))
        fault = test_fault(source, port)
        if fault:
            failures.append(f"{plain(instance)}/{test_pin}: {fault}")
        depth["test"] = max(depth["test"], source.buffers)

        clock_pin = cell.gate_pins["clock"]
        source = trace(level, level.pins[instance].get(clock_pin))
        fault = clock_fault(source)
        if fault:
            failures.append(f"{plain(instance)}/{clock_pin}: {fault}")
        depth["clock"] = max(depth["clock"], source.buffers + source.inversions)

    count = tally[SCAN_ENABLE_PORT] + tally[TEST_MODE_PORT]
    patterns = " ".join(BIST_ENGINE_GATES.get(level.name, [])) or "none"
    print(f"{level.name}: {count} clock gates, {tally[SCAN_ENABLE_PORT]} on {SCAN_ENABLE_PORT}, "
          f"{tally[TEST_MODE_PORT]} on {TEST_MODE_PORT} (BIST engines {patterns})")
    if count:
        print(f"  at most {depth['test']} buffers before a test enable pin, "
              f"{depth['clock']} buffers and inverters before a clock pin")
    else:
        failures.append("no clock gate found")


# The test and clock ports of every partition come from the same ports of the top, as the gates inside assume.
def check_partitions(level, failures):
    partitions = 0
    for instance, (cell_name, _) in sorted(level.module.instances.items()):
        if cell_name not in level.blocks:
            continue
        partitions += 1
        for port in (SCAN_ENABLE_PORT, TEST_MODE_PORT, CLOCK_PORT):
            if port not in level.blocks[cell_name].ports:
                failures.append(f"{plain(instance)}: {cell_name} has no port {port}")
                continue
            source = trace(level, level.pins[instance].get(port))
            fault = clock_fault(source) if port == CLOCK_PORT else test_fault(source, port)
            if fault:
                failures.append(f"{plain(instance)}/{port}: {fault}")
    if partitions:
        print(f"  {partitions} partitions, each with {SCAN_ENABLE_PORT}, {TEST_MODE_PORT} and {CLOCK_PORT} "
              f"from the same port of {level.name}")


def main():
    parser = argparse.ArgumentParser(description="Test enable and clock of every clock gate of flat netlists.")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cell Liberty files")
    parser.add_argument("--memory-liberty", nargs="+", required=True, help="Liberty files of the memories")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "NETLIST"),
                        help="a level and its flat netlist")
    args = parser.parse_args()

    cells = {}
    for path in args.memory_liberty:
        read_liberty(path, cells, memory=True)
    for path in args.liberty:
        read_liberty(path, cells, memory=False)

    modules = {}
    for name, path in args.level:
        found = read_verilog(path)
        if name not in found:
            sys.exit(f"check_clock_gates: {path} holds no module {name}")
        modules[name] = found[name]

    failed = False
    for name, _ in args.level:
        failures = []
        level = Level(name, modules[name], cells, {other: modules[other] for other in modules if other != name})
        for port in (CLOCK_PORT, SCAN_ENABLE_PORT, TEST_MODE_PORT):
            if level.module.ports.get(port) != "input":
                failures.append(f"has no input port {port}")
        check_gates(level, failures)
        check_partitions(level, failures)
        for failure in failures:
            print(f"FAIL {name} {failure}")
        failed = failed or bool(failures)

    print("CLOCK GATES FAIL" if failed else "CLOCK GATES PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"check_clock_gates: {error}")
