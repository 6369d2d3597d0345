#!/usr/bin/env python3

import argparse
import os
import re
import sys
import textwrap
from collections import defaultdict

BEGIN = ".. {} written by scripts/budget_table.py (make budget-table). Edit the script, not the note."
END = ".. End of the {} written by scripts/budget_table.py."

# PARTITION BUDGETS
# The budgets of doc/budgets.rst, where they are derived. Delays count from the mean clock arrival, and the inside
# of a port has what the period leaves after the outside and the setup uncertainty. The minimum delay is that of the
# SDC, so an input may change that long after the mean, and an output holds its data for minus that long past it.
SETUP_UNCERTAINTY = 30.0
SHIFT_MODES = ("shift",)
GROUPS = {
    "partition": "partition ports, ``rst_n`` included",
    "scan": "``scan_in``, ``scan_out``",
    "wqe": "reorder ``wqe_*``",
}
DIRECTIONS = ("input", "output")


def port_group(instance, port):
    if instance == "u_reorder" and port.startswith("wqe_"):
        return "wqe"
    if port.startswith(("scan_in", "scan_out")):
        return "scan"
    return "partition"


# Outside delay of a port group in ps, for each direction: (share of the period or None, ps).
def outside_budget(group, direction, mode, period):
    if group == "wqe":
        # The top's own 430 ps (20% of the period in shift) and 80 ps for its port buffer, wire and clock offset
        return None, (0.2 * period if mode in SHIFT_MODES else 430.0) + 80.0
    share = 0.72 if group == "scan" and direction == "output" else 0.70
    return share, share * period


def minimum_delay(group, direction):
    return {("scan", "input"): -5.0, ("wqe", "input"): -15.0, ("wqe", "output"): -10.0}.get((group, direction), 0.0)


SIDES = (("inside", "setup"), ("inside", "hold"), ("outside", "setup"), ("outside", "hold"))
HEADERS = ("partition side, setup", "partition side, hold", "top side, setup", "top side, hold")

ARRIVAL = re.compile(r"^\s+(\S+)\s+\d+ registers, mean [-\d.]+ ps, ([-+][\d.]+) ps from the top's$")
PIN = re.compile(r"^pin (\S+) (\S+) (input|output) (rise|fall) (\S+) (\S+) (\S+) (\S+)$")


def fail(text):
    sys.exit(f"budget_table: {text}")


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"no report {path}")
    with open(path) as handle:
        return handle.read().splitlines()


def field(lines, name, path):
    for line in lines:
        if line.startswith(name + ": "):
            return line[len(name) + 2:]
    fail(f"{path} has no {name} line")


# Every netlist and parasitics file that a report names must be older than the report.
def check_inputs(path, lines):
    netlists = field(lines, "netlists", path).split()
    parasitics = field(lines, "parasitics", path).split()[1::2]
    for source in netlists + parasitics:
        if not os.path.isfile(source):
            fail(f"{path} was run on {source}, which is gone")
        if os.path.getmtime(source) > os.path.getmtime(path):
            fail(f"{path} is older than its input {source}")
    return netlists, parasitics


def read_flat(path):
    lines = read_lines(path)
    verdict = [line for line in lines if line.startswith("FLAT TIMING ")]
    if not verdict:
        fail(f"{path} has no verdict")
    if not any(line.startswith("unannotated drivers: 0 ") for line in lines):
        fail(f"{path} has drivers without parasitics")
    arrivals = {match.group(1): float(match.group(2)) for match in map(ARRIVAL.match, lines) if match}
    if not arrivals:
        fail(f"{path} gives no clock arrival of a partition")
    return {"inputs": check_inputs(path, lines), "passed": verdict[0].startswith("FLAT TIMING PASS"),
            "arrivals": arrivals}


def time_or_none(text):
    return None if text == "-" else float(text)


def read_boundary(path):
    lines = read_lines(path)
    if not any(line.startswith("BOUNDARY SLACK DONE ") for line in lines):
        fail(f"{path} is not complete")
    period = re.search(r"period ([\d.]+) ps", "\n".join(lines))
    if not period:
        fail(f"{path} gives no period")
    pins = [(match.group(1), match.group(2), match.group(3), *map(time_or_none, match.groups()[4:]))
            for match in map(PIN.match, lines) if match]
    if not pins:
        fail(f"{path} times no boundary pin")
    return {"inputs": check_inputs(path, lines), "commit": field(lines, "commit", path),
            "period": float(period.group(1)), "pins": pins}


# MARGINS
# A setup margin is what is left of a side's budget. Hold splits at the minimum delay: the launching side must not
# change its data earlier, and the capturing side must take data that changes then.
def pin_margins(mode, period, pin):
    instance, port, direction, late, needed, early, held = pin
    group = port_group(instance, port)
    outside = outside_budget(group, direction, mode, period)[1]
    change = minimum_delay(group, direction) * (1 if direction == "input" else -1)
    margins = []
    if late is not None and needed is not None:
        if direction == "input":
            margins += [("outside", "setup", outside - late), ("inside", "setup", needed - outside)]
        else:
            launch = period - outside - SETUP_UNCERTAINTY
            margins += [("inside", "setup", launch - late), ("outside", "setup", needed - launch)]
    if early is not None and held is not None:
        launching, capturing = ("outside", "inside") if direction == "input" else ("inside", "outside")
        margins += [(launching, "hold", early - change), (capturing, "hold", change - held)]
    return group, [(side, check, margin, f"{instance}/{port}") for side, check, margin in margins]


def list_table(headers, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def number(value):
    return f"{value:.1f}".removesuffix(".0")


# The budgets of each group and period, with each direction's figure where they differ
def budget_table(periods):
    rows = []
    for group, label in GROUPS.items():
        for period, modes in periods.items():
            cells = {"outside": [], "inside": [], "minimum": []}
            for direction in DIRECTIONS:
                share, outside = outside_budget(group, direction, modes[0], period)
                cells["outside"].append(number(outside) + (f" ({share:.0%})" if share else ""))
                cells["inside"].append(number(period - outside - SETUP_UNCERTAINTY))
                cells["minimum"].append(number(minimum_delay(group, direction)))
            row = [label, ", ".join(modes), number(period)]
            for values in cells.values():
                row.append(values[0] if values[0] == values[1] else " / ".join(values))
            rows.append(row)
    return list_table(("ports", "mode", "period (ps)", "outside (ps)", "inside (ps)", "minimum delay (ps)"), rows,
                      (26, 12, 12, 18, 14, 18))


def main():
    parser = argparse.ArgumentParser(description="Budget and measured tables of the partition budgets.")
    parser.add_argument("--flat", required=True, help="folder of the flat timing reports")
    parser.add_argument("--boundary", required=True, help="folder of the boundary reports")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--update", help="note whose tables are replaced; the tables are printed if not given")
    args = parser.parse_args()

    # REPORTS
    flat = {}
    boundary = {}
    for mode in args.modes:
        for corner in args.corners:
            name = f"{mode}_{corner}.rpt"
            flat[mode, corner] = read_flat(os.path.join(args.flat, name))
            boundary[mode, corner] = read_boundary(os.path.join(args.boundary, name))
            if flat[mode, corner]["inputs"] != boundary[mode, corner]["inputs"]:
                fail(f"the flat timing and boundary reports of {mode} {corner} were run on different files")
    commits = sorted({report["commit"] for report in boundary.values()})
    if len(commits) != 1:
        fail(f"the boundary reports come from several commits: {', '.join(commits)}")

    # WORST MARGINS
    # Modes of one period share a budget, so they share a row.
    periods = defaultdict(list)
    for mode in args.modes:
        periods[boundary[mode, args.corners[0]]["period"]].append(mode)
    worst = {}
    for (mode, corner), report in boundary.items():
        for pin in report["pins"]:
            group, margins = pin_margins(mode, report["period"], pin)
            for side, check, margin, name in margins:
                key = (group, report["period"], side, check, corner)
                if key not in worst or margin < worst[key][0]:
                    worst[key] = (margin, name, mode)
    rows = []
    missed = []
    for group, label in GROUPS.items():
        for period, modes in periods.items():
            row = [label, ", ".join(modes)]
            for side, check in SIDES:
                values = []
                for corner in args.corners:
                    key = (group, period, side, check, corner)
                    if key not in worst:
                        fail(f"no {check} margin on the {side} of {group} ports in {', '.join(modes)} {corner}")
                    margin, name, mode = worst[key]
                    print(f"budget_table: {group} {side} {check} {mode} {corner}: {margin:.1f} ps at {name}",
                          file=sys.stderr)
                    if margin < 0:
                        missed.append((margin, f"{name} ({side} {check}, {mode} {corner}, {margin:.1f} ps)"))
                    values.append(f"{margin:.1f}")
                row.append(" / ".join(values))
            rows.append(row)
    text = list_table(("ports", "mode") + HEADERS, rows, (24, 12, 16, 16, 16, 16))

    # CLOCK ARRIVAL
    instances = sorted(flat[args.modes[0], args.corners[0]]["arrivals"])
    rows = []
    for instance in instances:
        row = [f"``{instance}``"]
        for corner in args.corners:
            skews = [flat[mode, corner]["arrivals"][instance] for mode in args.modes]
            row.append(f"{max(skews, key=abs):+.1f}")
        rows.append(row)
    text += [""] + list_table(("partition",) + tuple(f"{corner} (ps)" for corner in args.corners), rows,
                              (40, 30, 30))

    # RUN
    failed = [f"{mode} {corner}" for (mode, corner), report in flat.items() if not report["passed"]]
    if len(failed) > 1:
        failed[-2:] = [" and ".join(failed[-2:])]
    verdict = (f"Flat timing failed in {', '.join(failed)}." if failed
               else "Flat timing passed in every mode and corner.")
    budgets = ("Every side of every row meets its budget." if not missed
               else f"{len(missed)} figures miss their budget, the worst at {min(missed)[1]}.")
    commit = commits[0].removesuffix("-dirty")
    changes = " with changes not yet committed" if commits[0].endswith("-dirty") else ""
    corners = " and ".join(args.corners)
    run = (f"These figures come from ``make flat-timing`` and ``make boundary-slack`` on commit ``{commit}``"
           f"{changes}. Each cell gives the {corners} corners in that order, in ps. {verdict} {budgets}")
    blocks = {"budget table": budget_table(periods), "measured tables": textwrap.wrap(run, 79) + [""] + text}

    if not args.update:
        print("\n\n".join("\n".join(lines) for lines in blocks.values()))
        return
    with open(args.update) as handle:
        note = handle.read().splitlines()
    for name, lines in blocks.items():
        begin = BEGIN.format(name.capitalize())
        end = END.format(name)
        if begin not in note or end not in note:
            fail(f"{args.update} has no place marked for the {name}")
        note = note[:note.index(begin) + 1] + [""] + lines + [""] + note[note.index(end):]
    with open(args.update, "w") as handle:
        handle.write("\n".join(note) + "\n")
    print("\n\n".join("\n".join(lines) for lines in blocks.values()))


if __name__ == "__main__":
    main()
