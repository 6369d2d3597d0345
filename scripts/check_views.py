#!/usr/bin/env python3

import argparse
import os
import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
LEF_SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)
DEF_DIE = re.compile(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DEF_UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
LIB_TYPE = re.compile(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", re.S)
LIB_GROUP = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", re.M)
LIB_DIRECTION = re.compile(r"direction\s*:\s*\"?(\w+)\"?")


def fail(message):
    print(f"FAIL {message}")
    return 1


def netlist_ports(path, module):
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        sys.exit(f"check_views: no module {module} in {path}")
    end = text.index("endmodule", start.end())
    ports = {}
    for direction, high, low, name in PORT.findall(text[start.end():end]):
        if high:
            step = 1 if int(low) <= int(high) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        sys.exit(f"check_views: module {module} in {path} has no ports")
    return ports


def lef_view(path, module):
    text = open(path).read()
    start = re.search(rf"^MACRO\s+{re.escape(module)}\s*$", text, re.M)
    if not start:
        sys.exit(f"check_views: no MACRO {module} in {path}")
    end = re.search(rf"^END\s+{re.escape(module)}\s*$", text[start.end():], re.M)
    body = text[start.end():start.end() + end.start()]
    size = LEF_SIZE.search(body)
    if not size:
        sys.exit(f"check_views: MACRO {module} in {path} has no SIZE")
    pins = {}
    for name, pin in LEF_PIN.findall(body):
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin, re.M)
        pins[name] = direction.group(1).lower() if direction else "none"
    return (float(size.group(1)), float(size.group(2))), pins


def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    sys.exit("check_views: unbalanced braces in a Liberty file")


def liberty_view(path):
    text = open(path).read()
    widths = {}
    for name, body in LIB_TYPE.findall(text):
        low = re.search(r"bit_from\s*:\s*(\d+)", body)
        high = re.search(r"bit_to\s*:\s*(\d+)", body)
        if low and high:
            widths[name] = (int(low.group(1)), int(high.group(1)))
    pins = {}
    rise = {}
    for match in LIB_GROUP.finditer(text):
        kind, name = match.group(1), match.group(2)
        if kind == "pin" and "[" in name:
            continue
        body = group_body(text, match.end() - 1)
        direction = LIB_DIRECTION.search(body)
        direction = direction.group(1) if direction else "none"
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", body)
            if not bus_type or bus_type.group(1) not in widths:
                sys.exit(f"check_views: bus {name} in {path} has no known type")
            low, high = widths[bus_type.group(1)]
            step = 1 if low <= high else -1
            names = [f"{name}[{bit}]" for bit in range(low, high + step, step)]
        else:
            names = [name]
        for bit in names:
            pins[bit] = direction
        delay = re.search(r"cell_rise\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"\s*([-\d.eE+]+)", body, re.S)
        if direction == "output" and delay:
            rise[name] = float(delay.group(1))
    return pins, rise

HANDOFF_CORNERS = ("slow", "typical", "fast")
HANDOFF_MODES = ("func", "bist", "shift")
PARTITIONS = ("wrw_lane", "wrw_reorder")
SPEF_DESIGN = re.compile(r'^\*DESIGN\s+"?([^"\s]+)"?', re.M)


def check_handoff(module, folder, verdicts):
    """Every hand-off view of the module: present, of this module, and its constraints checked."""
    import klayout.db as db

    failures = 0
    names = [f"{module}{suffix}" for suffix in (".gds", ".lef", ".v", ".spef")]
    names += [f"{module}_{corner}.lib" for corner in HANDOFF_CORNERS]
    names += [f"{module}_{mode}_{corner}.sdc" for mode in HANDOFF_MODES for corner in HANDOFF_CORNERS]
    paths = {name: f"{folder}/{name}" for name in names}
    for name, path in paths.items():
        try:
            size = os.path.getsize(path)
        except OSError:
            failures += fail(f"{module}: no hand-off view {name}")
            continue
        if size == 0:
            failures += fail(f"{module}: the hand-off view {name} is empty")
    if failures:
        print(f"VIEWS FAIL {module}: {failures} hand-off views missing or empty")
        return 1

    # GDS
    # The top's GDS must hold each partition's own layout under the top cell, not an empty placeholder.
    layout = db.Layout()
    layout.read(paths[f"{module}.gds"])
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [module]:
        failures += fail(f"{module}: the GDS has the top cells {tops}")
    if module == "wrw_top" and tops == [module]:
        below = {layout.cell(index).name for index in layout.top_cell().called_cells()}
        for partition in PARTITIONS:
            cell = layout.cell(partition)
            if partition not in below or cell is None:
                failures += fail(f"{module}: the GDS holds no cell {partition}")
            elif cell.bbox().empty() or not any(not cell.shapes(layer).is_empty() for layer in layout.layer_indexes()):
                failures += fail(f"{module}: the GDS cell {partition} has no shapes of its own")

    # NETLIST, ABSTRACT AND PARASITICS
    netlist_ports(paths[f"{module}.v"], module)
    lef_view(paths[f"{module}.lef"], module)
    with open(paths[f"{module}.spef"]) as source:
        design = SPEF_DESIGN.search(source.read(4096))
    if not design or design.group(1) != module:
        failures += fail(f"{module}: the SPEF describes {design.group(1) if design else 'no design'}")

    # CONSTRAINTS
    # Each file is generated, and its check at its corner passed.
    for mode in HANDOFF_MODES:
        for corner in HANDOFF_CORNERS:
            first = open(paths[f"{module}_{mode}_{corner}.sdc"]).readline()
            if not first.startswith("# Generated by "):
                failures += fail(f"{module}: {module}_{mode}_{corner}.sdc does not say that it is generated")
            verdict_path = f"{verdicts}/{module}_{mode}_{corner}.verdict"
            verdict = open(verdict_path).read().strip() if os.path.exists(verdict_path) else ""
            if not verdict.startswith("HANDOFF SDC PASS"):
                failures += fail(f"{module}: the constraints of {mode} at {corner}: {verdict or 'never checked'}")

    print(f"{module}: {len(names)} hand-off views, GDS top cell {tops[0] if tops else 'none'}, "
          f"SPEF of {design.group(1) if design else 'none'}, constraints checked in {len(HANDOFF_MODES)} modes "
          f"at {len(HANDOFF_CORNERS)} corners")
    if failures:
        print(f"VIEWS FAIL {module}: {failures} problems in the hand-off views")
        return 1
    print(f"VIEWS PASS {module} hand-off")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Pins and sizes of a block's abstract views against its layout.")
    parser.add_argument("module")
    parser.add_argument("--netlist")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef")
    parser.add_argument("--slow")
    parser.add_argument("--typical")
    parser.add_argument("--fast")
    parser.add_argument("--handoff", help="the hand-off folder, whose views of the module are checked instead")
    parser.add_argument("--verdicts", help="the folder of the constraint checks' verdicts, with --handoff")
    args = parser.parse_args()
    if args.handoff:
        if not args.verdicts:
            parser.error("--handoff needs --verdicts")
        return check_handoff(args.module, args.handoff, args.verdicts)
    missing = [name for name in ("netlist", "def_file", "lef", "slow", "typical", "fast") if not getattr(args, name)]
    if missing:
        parser.error(f"the views need {', '.join('--' + name.replace('_file', '') for name in missing)}")

    # PORTS
    ports = netlist_ports(args.netlist, args.module)
    failures = 0
    size, lef_pins = lef_view(args.lef, args.module)
    if set(lef_pins) != set(ports):
        missing = sorted(set(ports) - set(lef_pins))[:5]
        extra = sorted(set(lef_pins) - set(ports))[:5]
        failures += fail(f"{args.module}: LEF pins differ from the netlist's ports (missing {missing}, extra {extra})")
    for name, direction in ports.items():
        if name in lef_pins and lef_pins[name] != direction:
            failures += fail(f"{args.module}: LEF pin {name} is {lef_pins[name]}, the netlist's port is {direction}")

    # OUTLINE
    text = open(args.def_file).read()
    die = DEF_DIE.search(text)
    units = DEF_UNITS.search(text)
    if not die or not units:
        sys.exit(f"check_views: no DIEAREA or UNITS in {args.def_file}")
    scale = float(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    if abs(width - size[0]) > 0.001 or abs(height - size[1]) > 0.001:
        failures += fail(f"{args.module}: LEF size {size[0]} x {size[1]} differs from the die {width} x {height}")

    # LIBERTY
    views = {}
    for corner, path in (("slow", args.slow), ("typical", args.typical), ("fast", args.fast)):
        pins, rise = liberty_view(path)
        views[corner] = rise
        if set(pins) != set(ports):
            missing = sorted(set(ports) - set(pins))[:5]
            extra = sorted(set(pins) - set(ports))[:5]
            failures += fail(f"{args.module}: {corner} Liberty pins differ from the netlist's ports "
                             f"(missing {missing}, extra {extra})")
        for name, direction in ports.items():
            if name in pins and pins[name] != direction:
                failures += fail(f"{args.module}: {corner} Liberty pin {name} is {pins[name]}, the port is {direction}")
        if not rise:
            failures += fail(f"{args.module}: the {corner} Liberty has no output delay")

    # A view written with several corners loaded takes the slow delays at every corner.
    for name, slow in views["slow"].items():
        typical = views["typical"].get(name)
        fast = views["fast"].get(name)
        if typical is None or fast is None:
            failures += fail(f"{args.module}: output {name} has no delay at every corner")
        elif not fast < typical < slow:
            failures += fail(f"{args.module}: output {name} is not fastest at the fast corner "
                             f"(slow {slow}, typical {typical}, fast {fast})")

    print(f"{args.module}: {len(ports)} port bits in the netlist, LEF and three Liberty views; "
          f"{len(views['slow'])} outputs slower at each slower corner; size {size[0]} x {size[1]} um")
    if failures:
        print(f"VIEWS FAIL {args.module}: {failures} problems")
        return 1
    print(f"VIEWS PASS {args.module}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
