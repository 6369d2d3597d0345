#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import subprocess
import sys

from target_table import Missing, Runs, drc_facts, drc_statement, lvs_facts, lvs_statement

LEVELS = ("wrw_lane", "wrw_reorder", "wrw_top")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "bist", "shift")
STAMP_LINE = re.compile(r"^([0-9a-f]{32})\s+(\S+)$")
VERDICT = re.compile(r"^HANDOFF SDC (PASS|FAIL) \S+ \S+ \S+: (.*)$", re.M)
THROUGH = re.compile(r"^\S+ \S+ \S+ through the memories: (.*)$", re.M)
# Commits searched back from HEAD for the sources of a view.
HISTORY_DEPTH = 400


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def md5_of_file(path):
    with open(path, "rb") as source:
        return hashlib.md5(source.read()).hexdigest()


class Sources:
    """Finds the newest commit whose files have given MD5 sums."""

    def __init__(self):
        self.tracked = set(git("ls-files").split("\n"))
        self.commits = git("log", "--format=%H", "-n", str(HISTORY_DEPTH)).split()
        self.blob_sums = {}
        self.trees = {}

    def blob_md5(self, blob):
        if blob not in self.blob_sums:
            content = subprocess.run(["git", "cat-file", "blob", blob], check=True, capture_output=True).stdout
            self.blob_sums[blob] = hashlib.md5(content).hexdigest()
        return self.blob_sums[blob]

    def tree(self, commit, paths):
        key = (commit, tuple(paths))
        if key not in self.trees:
            blobs = {}
            for line in git("ls-tree", "-r", commit, "--", *paths).split("\n"):
                if line:
                    mode_type_blob, path = line.split("\t", 1)
                    blobs[path] = mode_type_blob.split()[2]
            self.trees[key] = blobs
        return self.trees[key]

    def commit_of(self, sums):
        """sums: {repository path: md5}; the short hash of the newest commit that holds them all."""
        sums = {path: digest for path, digest in sums.items() if path in self.tracked}
        if not sums:
            return "no tracked sources"
        paths = sorted(sums)
        for commit in self.commits:
            blobs = self.tree(commit, paths)
            if all(path in blobs and self.blob_md5(blobs[path]) == sums[path] for path in paths):
                return commit[:12]
        if all(os.path.exists(path) and md5_of_file(path) == sums[path] for path in paths):
            return "uncommitted sources"
        head = self.tree(self.commits[0], paths)
        differing = [path for path in paths if path not in head or self.blob_md5(head[path]) != sums[path]]
        verb = "differs" if len(differing) == 1 else "differ"
        return f"no commit of the last {HISTORY_DEPTH}; as built, {', '.join(differing[:3])} {verb} from HEAD"


def stamp_sums(folder):
    """The MD5 sums of repository files that the build stamps of a level record."""
    sums = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".stamp"):
            continue
        for line in open(os.path.join(folder, name)):
            match = STAMP_LINE.match(line.strip())
            if match and not match.group(2).startswith(("build/", "/")):
                sums[match.group(2)] = match.group(1)
    return sums


def file_sums(paths):
    return {path: md5_of_file(path) for path in paths}


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description="The manifest of the hand-off views.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--verdicts", required=True, help="folder of the constraint checks' logs")
    parser.add_argument("--signoff", help="folder of the whole sign-off runs, by default under --build")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # LAYOUT CHECKS
    runs = Runs(args.signoff or os.path.join(args.build, "signoff"))
    decks = []
    try:
        for level in LEVELS:
            decks.append([level, drc_statement(drc_facts(runs, level)), lvs_statement(lvs_facts(runs, level))])
    except Missing as error:
        sys.exit(f"write_handoff_manifest: missing {error}")

    sources = Sources()
    rows = []
    checks = []
    estimates = []
    for level in LEVELS:
        layout = sources.commit_of(stamp_sums(os.path.join(args.build, level)))
        spef = sources.commit_of(file_sums(["scripts/extract_handoff_spef.tcl"]))
        views = [
            (f"{level}.gds", "layout" + (", with the partitions' own GDS merged in" if level == "wrw_top" else ""),
             layout),
            (f"{level}.lef", "abstract for placement and routing above this level", layout),
            (f"{level}.v", "routed netlist, physical cells included", layout),
            (f"{level}.spef", "parasitics of the routed layout; the kit has one RC corner, so this file serves "
             "the slow, typical and fast corners", f"{layout} (layout), {spef} (extraction)"),
        ]
        views += [(f"{level}_{corner}.lib", f"timing view at the {corner} corner", layout) for corner in CORNERS]
        for mode in MODES:
            generator = sources.commit_of(file_sums([f"constraints/mode_{mode}.sdc", f"constraints/{level}.sdc",
                                                     "scripts/write_handoff_sdc.tcl"]))
            views += [(f"{level}_{mode}_{corner}.sdc",
                       f"constraints of the {mode} mode at the {corner} corner, standing alone",
                       f"{layout} (layout), {generator} (constraints)") for corner in CORNERS]
        for name, purpose, commit in views:
            path = os.path.join(args.handoff, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                sys.exit(f"write_handoff_manifest: {path} is missing or empty")
            rows.append([f"``{name}``", purpose, commit, f"{os.path.getsize(path) / 1e6:.1f}"])

        # CHECKS OF THE CONSTRAINTS
        for mode in MODES:
            for corner in CORNERS:
                log = os.path.join(args.verdicts, f"{level}_{mode}_{corner}.log")
                text = open(log).read() if os.path.exists(log) else ""
                verdict = VERDICT.search(text)
                result = f"{verdict.group(1)}: {verdict.group(2)}" if verdict else "no verdict"
                checks.append([level, mode, corner, result])
                through = THROUGH.search(text)
                if through and corner != "typical":
                    estimates.append([level, mode, corner, through.group(1)])

    lines = ["Hand-off views", "==============", "",
             "Generated by scripts/write_handoff_manifest.py beside the views that it lists. Each commit is the",
             "newest whose sources match what the view's build recorded.", ""]
    lines += table(["file", "purpose", "built from", "MB"], rows)
    lines += ["", "Layout checks", "-------------", "",
              "The whole sign-off run of each level checked its GDS as below. The DRC deck ran on a sample of the",
              "die's windows, and LVS traced the wiring without extracting devices.", ""]
    lines += table(["level", "DRC", "LVS"], decks)
    lines += ["", "Constraint checks", "-----------------", "",
              "Each constraint file was read with the netlist, the parasitics and the Liberty views alone, at",
              "its corner, and its worst slacks compared with sign-off's.", ""]
    lines += table(["level", "mode", "corner", "result"], checks)
    lines += ["", "Estimates", "---------", "",
              "The memories have typical Liberty views only, taken at every corner with a 10% derate. Every",
              "timing figure of a path to or from a memory at the slow or fast corner is therefore an estimate:",
              "the slacks below, and those of the same paths in sign-off's reports. The timing views of the",
              "partitions and of the top hold no path through a memory, since every partition port is driven",
              "and received by a flop, but their clock arrival includes the memories' typical clock pin load.", ""]
    if estimates:
        lines += table(["level", "mode", "corner", "worst slack through the memories"], estimates)
    else:
        lines += ["No check reported a path through the memories."]
    with open(args.output, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"write_handoff_manifest: {len(rows)} views, {len(checks)} checks")


if __name__ == "__main__":
    main()
