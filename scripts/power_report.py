#!/usr/bin/env python3

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE_MW = 0.1
KINDS = ("internal", "switching", "leakage", "assumed")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Names that the flow gives the cells of its clock trees: the tree builder's buffers and dummy loads, and the
# buffer that the partition flow puts in front of each memory's clock pin.
TREE_NAMES = re.compile(r"^(clkbuf_|clkload|memory_clock)")
OWN_RUN_NOTE = re.compile(r"^each (\S+) counts with the (\S+) mW of its own run$")


class Failure(Exception):
    pass


class Group:
    def __init__(self):
        self.cells = 0
        self.milliwatts = dict.fromkeys(KINDS, 0.0)

    def add(self, **milliwatts):
        for kind, value in milliwatts.items():
            self.milliwatts[kind] += value

    @property
    def total(self):
        return sum(self.milliwatts.values())


# SIGN-OFF OUTPUT

def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Failure(f"missing {path}")
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path} is no sign-off report ({error})")
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            raise Failure(f"{path} holds no figure {name}, so its power check did not finish")
    notes = ((report.get("checks") or {}).get("power") or {}).get("notes") or []
    return report, figures, notes


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        raise Failure(f"missing {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}:1: the header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER):
                    raise ValueError
                internal, switching, leakage, total = (float(field) * 1e3 for field in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line.rstrip()}")
            rows.append((fields[0], fields[1], internal, switching, leakage))
    if not rows:
        raise Failure(f"{path} holds no instance")
    return rows


def read_clock_network(folder):
    """Instances whose outputs carry a clock, as the sign-off's clock session lists them."""
    path = folder / "power" / "clocks.log"
    if not path.is_file():
        raise Failure(f"missing {path}")
    names = set()
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP":
            if fields[1] == "clock":
                names.add(fields[2])
        elif (fields[:1] == ["CLOCK"] and len(fields) == 4) or line.startswith(("[WARNING", "[INFO")):
            continue
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
    if not finished:
        raise Failure(f"{path} does not end with SCRIPT FINISHED, so the clock session stopped early")
    return names


def read_assumed(limits):
    if not limits.is_file():
        raise Failure(f"missing {limits}")
    with open(limits, "rb") as handle:
        try:
            assumed = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        except tomllib.TOMLDecodeError as error:
            raise Failure(f"{limits}: {error}")
    for cell, milliwatts in assumed.items():
        if not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
            raise Failure(f"{limits}: power.macro_mw.{cell} must be a number of mW above zero")
    return assumed


# PARTITIONS
# A hardened block counts at the top with the power of its own run, which its Liberty view lacks. The top's
# report names that figure in a note to four digits, so the full figures and their kinds are read from the
# block's own report, which must be the run of the very layout that the top holds.

def own_run_notes(notes):
    counted = {}
    for note in notes:
        if match := OWN_RUN_NOTE.match(note):
            counted[match[1]] = match[2]
    return counted


def read_partition(cell, folder, counted, top_report):
    report, figures, _ = read_report(folder)
    if report.get("top") != cell:
        raise Failure(f"{folder}/report.json is a run of {report.get('top')}, not of {cell}")
    inputs = top_report.get("inputs") or {}
    for name, digest in (report.get("inputs") or {}).items():
        if name.endswith(".gds") and inputs.get(name) != digest:
            raise Failure(f"{folder}/report.json is a run on another {name} than the one in the top's run")
    if f"{figures['power_mw']:.4g}" != counted:
        raise Failure(f"the top counts each {cell} with {counted} mW, but {folder}/report.json gives "
                      f"{figures['power_mw']:.4g} mW")
    own = {kind: figures[f"{kind}_power_mw"] for kind in KINDS[:3]}
    own["assumed"] = figures["power_mw"] - sum(own.values())
    if own["assumed"] < -TOLERANCE_MW:
        raise Failure(f"{folder}/report.json: power_mw is below the sum of its kinds")
    return own


# GROUPS

# A generate block's copies count as one unit, so that the reorder's 256 slot groups give one row.
def unit_of(instance):
    if "." not in instance:
        return "(level)"
    return re.sub(r"\\?\[\d+\\?\]$", "[*]", instance.split(".", 1)[0])


def group_rows(rows, clock_network, assumed, partitions):
    groups = {}
    counted_by_liberty = set()

    def group(name):
        return groups.setdefault(name, Group())

    for instance, cell, internal, switching, leakage in rows:
        kit = {"internal": internal, "switching": switching, "leakage": leakage}
        if not STANDARD_CELL.search(cell):
            if cell in partitions:
                target = group(f"partition {instance} ({cell})")
                if partitions[cell] is None:
                    counted_by_liberty.add(cell)
                else:
                    target.add(**partitions[cell])
            else:
                target = group(f"memory {cell}")
            target.add(assumed=assumed.get(cell, 0.0))
        elif CLOCK_GATE.match(cell):
            target = group("clock gates")
        elif FLOP.match(cell):
            target = group(f"flops {unit_of(instance)}")
        elif TREE_NAMES.match(instance) or (instance in clock_network and BUFFER.match(cell)):
            target = group("clock tree")
        else:
            target = group("other logic")
        target.add(**kit)
        # Fill and tap cells carry no power, and are left out of the counts so that these stay readable.
        if not FILL.match(cell):
            target.cells += 1
    return groups, counted_by_liberty


def ordered(groups):
    def rank(name):
        order = ("memory", "partition", "flops", "clock tree", "clock gates", "other logic")
        first = next(index for index, prefix in enumerate(order) if name.startswith(prefix))
        if name.startswith("flops"):
            return (first, name == "flops (level)", -groups[name].total, name)
        return (first, 0, 0, name)
    return sorted(groups, key=rank)


def subtotal(groups, names):
    total = Group()
    for name in names:
        total.cells += groups[name].cells
        total.add(**groups[name].milliwatts)
    return total


# OUTPUT

def text_table(level, folder, groups, figures, counted_by_liberty):
    names = ordered(groups)
    lines = []
    width = max(len(name) for name in names) + 4
    columns = ["cells", *KINDS, "total"]

    def line(label, group):
        values = [f"{group.milliwatts[kind]:11.2f}" for kind in KINDS]
        lines.append(f"{label:<{width}}{group.cells:>9}" + "".join(values) + f"{group.total:11.2f}")

    lines.append(f"Power of {level} (mW) from {folder}")
    lines.append("")
    lines.append(f"{'group':<{width}}{columns[0]:>9}" + "".join(f"{column:>11}" for column in columns[1:]))
    for prefix, title in (("memory", "memories"), ("partition", "partitions"), ("flops", "flops")):
        members = [name for name in names if name.startswith(prefix)]
        if members:
            line(title, subtotal(groups, members))
            for name in members:
                line("  " + name[len(prefix) + 1:], groups[name])
    for name in ("clock tree", "clock gates", "other logic"):
        if name in groups:
            line(name, groups[name])
    own = [name for name in names if not name.startswith("partition")]
    if len(own) < len(names):
        line("own cells", subtotal(groups, own))
    line("total", subtotal(groups, names))
    lines.append("")
    lines.append(f"The sign-off gives {figures['power_mw']:.2f} mW (clock {figures['clock_power_mw']:.2f}, sequential "
                 f"{figures['sequential_power_mw']:.2f}, combinational {figures['combinational_power_mw']:.2f}, "
                 f"macro {figures['macro_power_mw']:.2f}).")
    lines.append("The assumed column is the memory power that power.macro_mw adds to the kit's memory views.")
    for cell in sorted(counted_by_liberty):
        lines.append(f"The sign-off found no run of {cell}, so it counts {cell} by its Liberty view alone.")
    return "\n".join(lines) + "\n"


def write_table(path, groups):
    names = ordered(groups)
    with open(path, "w") as handle:
        handle.write("\t".join(["group", "cells", *(f"{kind}_mw" for kind in KINDS), "total_mw"]) + "\n")
        for name, group in [(name, groups[name]) for name in names] + [("total", subtotal(groups, names))]:
            values = [f"{group.milliwatts[kind]:.4f}" for kind in KINDS] + [f"{group.total:.4f}"]
            handle.write("\t".join([name, str(group.cells), *values]) + "\n")


def before_table(path, label, level, groups):
    """The level's groups beside an earlier release's, as given in a TOML file of totals by group."""
    try:
        earlier = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    if level not in earlier:
        raise Failure(f"{path} gives no figures of {level}")
    earlier = earlier[level]
    names = ordered(groups)
    now = {}
    for prefix, title in (("memory", "memories"), ("partition", "partitions"), ("flops", "flops")):
        members = [name for name in names if name.startswith(prefix)]
        if members:
            now[title] = subtotal(groups, members).total
    for name in ("clock tree", "clock gates", "other logic"):
        if name in groups:
            now[name] = groups[name].total
    now["total"] = subtotal(groups, names).total
    if unknown := sorted(set(earlier) - set(now)):
        raise Failure(f"{path} gives {', '.join(unknown)} for {level}, which this run has no group for")
    lines = ["", f"Beside {label} (mW, from {path})", "",
             f"{'group':<16}{label:>12}{'now':>12}{'change':>12}"]
    for name, value in now.items():
        if name in earlier:
            lines.append(f"{name:<16}{earlier[name]:12.2f}{value:12.2f}{value - earlier[name]:+12.2f}")
        else:
            lines.append(f"{name:<16}{'-':>12}{value:12.2f}{'':>12}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Power of one level by group and kind, from its sign-off output.")
    parser.add_argument("signoff", type=Path, help="the level's sign-off output folder")
    parser.add_argument("--limits", type=Path, required=True, help="the level's limits file")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=FOLDER",
                        help="sign-off output folder of a hardened block that the level holds")
    parser.add_argument("--output", type=Path, required=True, help="table written as TSV")
    parser.add_argument("--before", type=Path, help="TOML of an earlier release's groups, printed beside these")
    parser.add_argument("--before-label", default="before", help="the earlier release's name in the table")
    args = parser.parse_args()

    try:
        report, figures, notes = read_report(args.signoff)
        level = report.get("top") or args.signoff.name
        rows = read_instances(args.signoff)
        clock_network = read_clock_network(args.signoff)
        assumed = read_assumed(args.limits)

        folders = {}
        for entry in args.partition:
            cell, _, folder = entry.partition("=")
            if not cell or not folder:
                raise Failure(f"--partition takes CELL=FOLDER, not {entry}")
            folders[cell] = Path(folder)
        counted = own_run_notes(notes)
        if missing := sorted(set(counted) - set(folders)):
            raise Failure(f"the top counts {', '.join(missing)} with the power of its own run; give that run's "
                          f"folder with --partition")
        cells = {row[1] for row in rows}
        if absent := sorted(set(folders) - cells):
            raise Failure(f"{level} holds no instance of {', '.join(absent)}")
        partitions = {cell: read_partition(cell, folder, counted[cell], report) if cell in counted else None
                      for cell, folder in folders.items()}

        groups, counted_by_liberty = group_rows(rows, clock_network, assumed, partitions)
        total = sum(group.total for group in groups.values())
        if abs(total - figures["power_mw"]) > TOLERANCE_MW:
            raise Failure(f"the groups add up to {total:.2f} mW, but the sign-off's power_mw is "
                          f"{figures['power_mw']:.2f} mW ({total - figures['power_mw']:+.2f} mW, at most "
                          f"{TOLERANCE_MW} mW either way)")
    except Failure as failure:
        sys.exit(f"power_report: FAIL: {failure}")

    try:
        beside = before_table(args.before, args.before_label, level, groups) if args.before else ""
    except Failure as failure:
        sys.exit(f"power_report: FAIL: {failure}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    write_table(args.output, groups)
    sys.stdout.write(text_table(level, args.signoff, groups, figures, counted_by_liberty) + beside)


if __name__ == "__main__":
    main()
