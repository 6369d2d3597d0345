#!/usr/bin/env python3

import argparse
import os
import re
import sys
import textwrap
from collections import defaultdict

BEGIN = ".. Written by scripts/budget_table.py (make budget-table). Edit the script, not the tables."
END = ".. End of the tables written by scripts/budget_table.py."
GROUPS = {"partition": "partition ports, ``rst_n`` included", "wqe": "reorder ``wqe_*``"}
SIDES = (("inside", "setup"), ("inside", "hold"), ("outside", "setup"), ("outside", "hold"))
HEADERS = ("partition side, setup", "partition side, hold", "top side, setup", "top side, hold")

ARRIVAL = re.compile(r"^\s+(\S+)\s+\d+ registers, mean [-\d.]+ ps, ([-+][\d.]+) ps from the top's$")
WORST = re.compile(r"^worst\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\S+)$")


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


def read_boundary(path):
    lines = read_lines(path)
    if not any(line.startswith("BOUNDARY SLACK DONE ") for line in lines):
        fail(f"{path} is not complete")
    period = re.search(r"period ([\d.]+) ps", "\n".join(lines))
    worst = defaultdict(list)
    for match in map(WORST.match, lines):
        if match:
            instance, group, direction, side, check, margin, budget, port = match.groups()
            worst[(group, side, check)].append(float(margin))
    return {"inputs": check_inputs(path, lines), "commit": field(lines, "commit", path),
            "period": float(period.group(1)), "worst": worst}


def list_table(headers, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Measured tables of the partition budgets.")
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

    # MARGINS
    # Modes of one period share a budget, so they share a row, as in the budget table.
    periods = defaultdict(list)
    for mode in args.modes:
        periods[boundary[mode, args.corners[0]]["period"]].append(mode)
    rows = []
    for group, label in GROUPS.items():
        for modes in periods.values():
            row = [label, ", ".join(modes)]
            for side, check in SIDES:
                values = []
                for corner in args.corners:
                    margins = [margin for mode in modes for margin in boundary[mode, corner]["worst"][(group, side, check)]]
                    if not margins:
                        fail(f"no {check} margin on the {side} of {group} ports in {', '.join(modes)} {corner}")
                    values.append(f"{min(margins):.1f}")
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
    commit = commits[0].removesuffix("-dirty")
    changes = " with changes not yet committed" if commits[0].endswith("-dirty") else ""
    corners = " and ".join(args.corners)
    run = (f"These figures come from ``make flat-timing`` and ``make boundary-slack`` on commit ``{commit}``"
           f"{changes}. Each cell gives the {corners} corners in that order, in ps. {verdict}")
    block = [BEGIN, ""] + textwrap.wrap(run, 79) + [""] + text + ["", END]

    if not args.update:
        print("\n".join(block))
        return
    with open(args.update) as handle:
        note = handle.read().splitlines()
    if BEGIN not in note or END not in note:
        fail(f"{args.update} has no place marked for the tables")
    note = note[:note.index(BEGIN)] + block + note[note.index(END) + 1:]
    with open(args.update, "w") as handle:
        handle.write("\n".join(note) + "\n")
    print("\n".join(block))


if __name__ == "__main__":
    main()
