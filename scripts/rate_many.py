#!/usr/bin/env python3
# Run as: python3 scripts/rate_many.py RUNS_FOLDER [--pending FILE]
import argparse
import re
import sys
from pathlib import Path

# REQUIREMENT
# One WQE every two cycles with a 512-cycle host round trip, however many queues are active.
RATE_MIN = 500
RUN = ("rate_many", "1")
KEY = "rate-many-queues"
FIGURE = re.compile(r"^FIGURE (wqe_per_kcycle_many_queues(?:_worst)?) (\d+)$")
ROW = re.compile(r"^(\d+) (.*)$")

parser = argparse.ArgumentParser()
parser.add_argument("runs", help="batch folder of the bench's runs on the RTL")
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()


def fail(text):
    sys.exit(f"rate-many-queues: FAIL, {text}")


# THE RUN
folder = Path(args.runs)
index = None
if not (folder / "rows.txt").exists():
    fail(f"{folder} holds no rows.txt")
for line in (folder / "rows.txt").read_text().splitlines():
    match = ROW.match(line)
    if not match:
        fail(f"unread line in {folder}/rows.txt: {line}")
    words = dict(word[1:].split("=", 1) for word in match[2].split() if word.startswith("+") and "=" in word)
    if (words.get("test"), words.get("seed", "1")) == RUN:
        index = match[1]
if index is None:
    fail(f"{folder} has no run of test {RUN[0]} with seed {RUN[1]}")
log = folder / "rows" / index / "stdout"
if not log.exists():
    fail(f"{log} is missing")
text = log.read_text(errors="replace")
lines = [line.strip() for line in text.splitlines()]
if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
    fail(f"{log} holds no BENCH PASS, or a BENCH FAIL")
figures = {}
for line in text.splitlines():
    match = FIGURE.match(line.strip())
    if match:
        figures[match[1]] = int(match[2])
if "wqe_per_kcycle_many_queues" not in figures or "wqe_per_kcycle_many_queues_worst" not in figures:
    fail(f"{log} gives no rate")
rate = figures["wqe_per_kcycle_many_queues"]
worst = figures["wqe_per_kcycle_many_queues_worst"]

# JUDGEMENT
listed = False
with open(args.pending) as source:
    for line in source:
        words = line.split()
        if words and words[0] == KEY:
            listed = True
summary = f"{rate} WQEs per 1,000 cycles with 80 to 99 active queues a lane (worst 1,000 cycles {worst}), " \
          f"against {RATE_MIN}"
if rate >= RATE_MIN:
    if listed:
        fail(f"{KEY} is listed in {args.pending}, but {summary}")
    print(f"rate-many-queues: PASS, {summary}")
elif listed:
    print(f"rate-many-queues: OPEN, {summary}, listed in {args.pending}")
else:
    fail(summary)
