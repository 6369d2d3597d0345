import argparse
import bisect
import re
import statistics
import sys
from collections import defaultdict

# Rows of the occupancy table and the probe's states in each
OCCUPANCY_ROWS = [
    ("BOUND, read outstanding", ("BOUND_READ",)),
    ("BOUND, ready for the grant", ("BOUND_READY",)),
    ("BOUND, idle until ahead == 0", ("BOUND_AHEAD",)),
    ("BOUND, other", ("BOUND_FULL", "BOUND_OTHER")),
    ("BINDING", ("BINDING",)),
    ("UNBINDING", ("UNBINDING",)),
    ("FREE, a queue waiting", ("FREE_WAITING",)),
    ("FREE, no queue waiting", ("FREE_IDLE",)),
]
KNOWN_STATES = {name for _, names in OCCUPANCY_ROWS for name in names}

# Fields of a TURN line after lane and context, and the steps between them
TURN_FIELDS = ["header", "released", "test", "launch", "vacate", "pick", "load", "issue"]
STEPS = [
    ("last header -> last release", "header", "released"),
    ("release -> unbind test", "released", "test"),
    ("test -> launch", "test", "launch"),
    ("launch -> vacate", "launch", "vacate"),
    ("vacate -> pick", "vacate", "pick"),
    ("pick -> load", "pick", "load"),
    ("load -> first issue", "load", "issue"),
]

WARM_CYCLES = 3000
WINDOW_CYCLES = 8000
CLUSTER_CYCLES = 8


def parse_arguments():
    parser = argparse.ArgumentParser(description="Context occupancy and turn changes of a rate_many run.")
    parser.add_argument("log", help="output of the bench run with the rate probe bound in")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--contexts", type=int, default=64)
    return parser.parse_args()


def read_log(path):
    bench = {"figures": {}}
    states = defaultdict(list)
    turns = defaultdict(list)
    ends = {}
    patterns = {
        "queues": re.compile(r"^(\d+) queues, (\d+), (\d+), (\d+) and (\d+) in lanes .* last doorbell at cycle (\d+)"),
        "seed": re.compile(r"^random stream of seed (\d+):"),
        "ended": re.compile(r"^run (\S+) ended at cycle (\d+)"),
        "figure": re.compile(r"^FIGURE (\S+) (-?\d+)"),
    }
    with open(path) as log:
        for line in log:
            fields = line.split()
            if fields[:1] == ["RATE"] and len(fields) >= 4:
                kind, key = fields[1], (int(fields[2]), int(fields[3]))
                if kind == "STATE":
                    states[key].append((int(fields[4]), fields[5]))
                elif kind == "TURN":
                    turns[key].append(dict(zip(TURN_FIELDS, map(int, fields[4:12]))))
                elif kind == "END":
                    ends[key] = tuple(int(field) for field in fields[4:7])
                continue
            if line.startswith("BENCH PASS"):
                bench["pass"] = True
            for name, pattern in patterns.items():
                match = pattern.match(line)
                if not match:
                    continue
                if name == "queues":
                    bench["queues"] = [int(group) for group in match.groups()[:5]]
                    bench["doorbell"] = int(match.group(6))
                elif name == "seed":
                    bench["seed"] = int(match.group(1))
                elif name == "ended":
                    bench["test"], bench["end"] = match.group(1), int(match.group(2))
                else:
                    bench["figures"][match.group(1)] = int(match.group(2))
    return bench, states, turns, ends


def check_input(bench, states, turns, ends, lanes, contexts):
    problems = []
    if "doorbell" not in bench or "end" not in bench:
        problems.append("the bench's queue line or closing line is missing, so there is no window")
    keys = set(states) | set(turns) | set(ends)
    for lane in sorted({lane for lane, _ in keys} - set(range(lanes))):
        problems.append(f"lane {lane}: probe lines from a lane that does not exist")
    for lane in range(lanes):
        if not any(key[0] == lane for key in keys):
            problems.append(f"lane {lane}: no probe lines")
            continue
        missing = [context for context in range(contexts) if (lane, context) not in ends]
        if missing:
            problems.append(f"lane {lane}: no END line from contexts {', '.join(map(str, missing))}")
        for context in range(contexts):
            key = (lane, context)
            if key not in ends:
                continue
            end_cycle, state_lines, turn_lines = ends[key]
            if (len(states[key]), len(turns[key])) != (state_lines, turn_lines):
                problems.append(f"lane {lane} context {context}: {len(states[key])} STATE and {len(turns[key])} TURN "
                                f"lines where its END line counts {state_lines} and {turn_lines}")
            if "end" in bench and end_cycle != bench["end"]:
                problems.append(f"lane {lane} context {context}: the probe ended at cycle {end_cycle}, "
                                f"the bench at cycle {bench['end']}")
            for _, state in states[key]:
                if state not in KNOWN_STATES:
                    problems.append(f"lane {lane} context {context}: unknown state {state}")
                    break
    return problems


def occupancy(states, end_cycle, start, stop):
    cycles = defaultdict(int)
    reads = 0
    bounds = [cycle for cycle, _ in states[1:]] + [end_cycle]
    for (cycle, state), following in zip(states, bounds):
        overlap = min(following, stop) - max(cycle, start)
        if overlap > 0:
            cycles[state] += overlap
        if state == "BOUND_READ" and start <= cycle < stop:
            reads += 1
    return cycles, reads


def spread(values):
    if not values:
        return "-"
    return f"{min(values)}/{statistics.mean(values):.1f}/{max(values)}"


def main():
    arguments = parse_arguments()
    try:
        bench, states, turns, ends = read_log(arguments.log)
    except (OSError, ValueError, IndexError) as error:
        print(f"rate_study: FAIL, cannot read {arguments.log}: {error}", file=sys.stderr)
        return 1
    problems = check_input(bench, states, turns, ends, arguments.lanes, arguments.contexts)
    if problems:
        for problem in problems[:20]:
            print(f"rate_study: FAIL, {problem}", file=sys.stderr)
        if len(problems) > 20:
            print(f"rate_study: FAIL, {len(problems) - 20} more problems", file=sys.stderr)
        return 1

    lanes = list(range(arguments.lanes))
    columns = [f"lane {lane}" for lane in lanes] + ["all"]
    start = bench["doorbell"] + WARM_CYCLES
    stop = start + WINDOW_CYCLES

    # OCCUPANCY
    lane_cycles = {lane: defaultdict(int) for lane in lanes}
    lane_reads = dict.fromkeys(lanes, 0)
    for (lane, context), changes in states.items():
        cycles, reads = occupancy(changes, bench["end"], start, stop)
        for state, count in cycles.items():
            lane_cycles[lane][state] += count
        lane_reads[lane] += reads

    # TURN CHANGES AND TURN ENDS
    changes = defaultdict(list)
    turn_ends = defaultdict(list)
    for (lane, context), records in turns.items():
        for record in records:
            if start <= record["test"] < stop:
                turn_ends[lane].append(record["test"])
            if start <= record["issue"] < stop and min(record.values()) >= 0:
                changes[lane].append(record)
    clustered = {}
    for lane in lanes:
        ends = sorted(turn_ends[lane])
        clustered[lane] = [bisect.bisect_right(ends, cycle + CLUSTER_CYCLES)
                           - bisect.bisect_left(ends, cycle - CLUSTER_CYCLES) - 1 for cycle in ends]

    def per_column(function):
        return [function([lane]) for lane in lanes] + [function(lanes)]

    # REPORT
    queues = bench.get("queues", [0] * 5)
    figures = ", ".join(f"{name} {value}" for name, value in bench["figures"].items()) or "none"
    lines = [
        f"Run {bench['test']}, seed {bench.get('seed', '?')}, {'BENCH PASS' if bench.get('pass') else 'no BENCH PASS'}: "
        f"{queues[0]} queues, {', '.join(map(str, queues[1:]))} in lanes 0 to {len(queues) - 2}",
        f"Window: cycles {start} to {stop}, {WARM_CYCLES} cycles after the last doorbell (cycle {bench['doorbell']}), "
        f"in the bench's cycle numbers",
        f"Bench figures: {figures}",
        "",
        f"Context time in the window, % of {arguments.contexts} contexts x {WINDOW_CYCLES} cycles a lane",
        f"{'state':32s}" + "".join(f"{column:>9s}" for column in columns),
    ]
    for label, names in OCCUPANCY_ROWS:
        shares = per_column(lambda group: 100.0 * sum(lane_cycles[lane][name] for lane in group for name in names)
                            / (len(group) * arguments.contexts * WINDOW_CYCLES))
        lines.append(f"{label:32s}" + "".join(f"{share:9.2f}" for share in shares))
    reads = per_column(lambda group: sum(lane_reads[lane] for lane in group))
    lines.append(f"{'reads issued':32s}" + "".join(f"{count:9d}" for count in reads))
    lines.append(f"{'reads per 1,000 cycles':32s}" + "".join(f"{1000 * count / WINDOW_CYCLES:9.1f}" for count in reads))

    width = 15
    lines += ["", "Turn changes with the first issue of the next turn in the window, cycles min/mean/max",
              f"{'step':32s}" + "".join(f"{column:>{width}s}" for column in columns)]
    counts = per_column(lambda group: len([record for lane in group for record in changes[lane]]))
    lines.append(f"{'turn changes':32s}" + "".join(f"{count:>{width}d}" for count in counts))
    for label, first, second in STEPS + [("total, last header -> issue", "header", "issue")]:
        cells = per_column(lambda group: spread([record[second] - record[first]
                                                 for lane in group for record in changes[lane]]))
        lines.append(f"{label:32s}" + "".join(f"{cell:>{width}s}" for cell in cells))

    lines += ["", f"Turn ends (unbind tests) in the window, with others of the lane within +-{CLUSTER_CYCLES} cycles",
              f"{'':32s}" + "".join(f"{column:>{width}s}" for column in columns)]
    ends = per_column(lambda group: sum(len(clustered[lane]) for lane in group))
    near = per_column(lambda group: sum(1 for lane in group for count in clustered[lane] if count))
    others = per_column(lambda group: [count for lane in group for count in clustered[lane]])
    lines.append(f"{'turn ends':32s}" + "".join(f"{count:>{width}d}" for count in ends))
    lines.append(f"{'with another nearby':32s}" + "".join(
        f"{f'{count} ({100 * count / total:.0f}%)' if total else '-':>{width}s}" for count, total in zip(near, ends)))
    lines.append(f"{'others nearby, mean/max':32s}" + "".join(
        f"{f'{statistics.mean(values):.2f}/{max(values)}' if values else '-':>{width}s}" for values in others))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
