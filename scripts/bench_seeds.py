#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

STREAM = re.compile(r"^random stream of seed (-?\d+): (\d+) draws, signature ([0-9a-f]{8})$")
ROW = re.compile(r"^(\d+) (.*)$")
EXIT = re.compile(r"\bEXIT status=(\d+)$")


def listed_runs(design):
    runs = []
    for entry in json.loads(Path(design).read_text())["bench"]["plusargs"]:
        words = dict(word[1:].split("=", 1) for word in entry.split() if word.startswith("+") and "=" in word)
        if "test" not in words:
            sys.exit(f"bench-seeds: '{entry}' in {design} names no test")
        runs.append((words["test"], int(words.get("seed", "1"))))
    return runs


def all_runs(design, seeds, extra):
    runs = listed_runs(design) + [(test, 1) for test in extra]
    for test in dict.fromkeys(test for test, _ in runs):
        runs += [(test, seed) for seed in seeds]
    return [f"{test}.seed{seed}" for test, seed in dict.fromkeys(runs)]


def read_rows(folder):
    """The runs of one batch folder by name, TEST.seedN, with each one's output and exit status."""
    folder = Path(folder)
    rows = {}
    exits = {}
    if not (folder / "rows.txt").exists():
        sys.exit(f"bench-seeds: {folder} holds no rows.txt")
    for line in (folder / "rows.txt").read_text().splitlines():
        match = ROW.match(line)
        if not match:
            sys.exit(f"bench-seeds: unread line in {folder}/rows.txt: {line}")
        words = dict(word[1:].split("=", 1) for word in match[2].split() if word.startswith("+") and "=" in word)
        rows[f"{words.get('test')}.seed{words.get('seed', '1')}"] = match[1]
    if (folder / "records.txt").exists():
        for line in (folder / "records.txt").read_text().splitlines():
            match = ROW.match(line)
            if not match:
                sys.exit(f"bench-seeds: unread line in {folder}/records.txt: {line}")
            status = EXIT.search(match[2])
            exits[match[1]] = int(status[1]) if status else match[2]
    return {run: (folder / "rows" / index / "stdout", exits.get(index)) for run, index in rows.items()}


def read_log(path, exit_status):
    result = {"exit": exit_status, "stream": None, "pass": False, "fail": None, "error": None}
    if path is None or not path.exists():
        result["error"] = "not run"
        return result
    verdicts = []
    for line in path.read_text(errors="replace").splitlines():
        line = line.strip()
        if match := STREAM.match(line):
            result["stream"] = (int(match[1]), int(match[2]), match[3])
        elif line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
            verdicts.append(line)
    failures = [line for line in verdicts if line.startswith("BENCH FAIL")]
    result["pass"] = bool(verdicts) and verdicts[-1] == "BENCH PASS" and not failures
    if failures:
        result["fail"] = failures[0]
    return result


def check(folder, runs, reference):
    name = Path(folder).parent.name
    logs = read_rows(folder)
    others = read_rows(reference) if reference else {}
    problems = []
    streams = {}
    rows = []
    for run in runs:
        test, seed = run.rsplit(".seed", 1)
        seed = int(seed)
        result = read_log(*logs.get(run, (None, None)))
        stream = result["stream"]
        if result["error"]:
            verdict = result["error"]
        elif result["exit"] is None:
            verdict = "no exit status"
        elif isinstance(result["exit"], str):
            verdict = f"ended as '{result['exit']}'"
        elif result["pass"] and result["exit"] == 0:
            verdict = "pass"
        else:
            verdict = result["fail"] or f"no BENCH PASS, exit {result['exit']}"
        if verdict != "pass":
            problems.append(f"{name}: test={test} seed={seed}: {verdict}")
        if stream is None:
            if not result["error"]:
                problems.append(f"{name}: test={test} seed={seed}: no random stream line")
        elif stream[0] != seed:
            problems.append(f"{name}: test={test} seed={seed}: the bench took seed {stream[0]}")
        else:
            streams.setdefault(test, []).append((seed, stream))
        same = ""
        if reference and stream:
            other = read_log(*others.get(run, (None, None)))["stream"]
            same = "same as RTL" if other == stream else "differs from RTL"
        rows.append((test, str(seed), verdict if verdict == "pass" else "FAIL",
                     str(stream[1]) if stream else "-", stream[2] if stream else "-", same))

    for test, entries in streams.items():
        for index, (seed, stream) in enumerate(entries):
            for other_seed, other in entries[:index]:
                if stream[2] == other[2]:
                    problems.append(f"{name}: test={test} seeds {other_seed} and {seed} drew the same random "
                                    f"stream (signature {stream[2]})")

    widths = [max(len(row[column]) for row in rows + [("test", "seed", "result", "draws", "signature", "")])
              for column in range(6)]
    for row in [("test", "seed", "result", "draws", "signature", "")] + rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    for problem in problems:
        print(f"BENCH SEEDS FAIL {problem}")
    if problems:
        return 1
    print(f"BENCH SEEDS PASS {name}: {len(runs)} runs of {len(streams)} tests passed, and every seed of a test "
          f"drew its own random stream")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Runs of the bench on more seeds, and their random streams")
    commands = parser.add_subparsers(dest="command", required=True)
    runs = commands.add_parser("runs", help="print the run names, TEST.seedN")
    runs.add_argument("--design", default="design.json")
    runs.add_argument("--seeds", type=int, nargs="*", default=[])
    runs.add_argument("--extra", nargs="*", default=[], help="tests beyond design.json's, run with seed 1 first")
    plusargs = commands.add_parser("plusargs", help="print each run's plusargs on a line of its own")
    plusargs.add_argument("--runs", nargs="+", required=True)
    checking = commands.add_parser("check", help="judge the runs of one batch folder")
    checking.add_argument("folder")
    checking.add_argument("--runs", nargs="+", required=True)
    checking.add_argument("--reference", help="batch folder of the RTL runs, to compare streams with")
    arguments = parser.parse_args()
    if arguments.command == "runs":
        print(" ".join(all_runs(arguments.design, arguments.seeds, arguments.extra)))
        return 0
    if arguments.command == "plusargs":
        for run in arguments.runs:
            test, seed = run.rsplit(".seed", 1)
            print(f"+test={test} +seed={seed}")
        return 0
    return check(arguments.folder, arguments.runs, arguments.reference)


if __name__ == "__main__":
    sys.exit(main())
