import json
import sys

source, check, words, target = sys.argv[1:5]
with open(source) as handle:
    report = json.load(handle)

notes = report["checks"][check]["notes"]
kept = [note for note in notes if words not in note]
if len(kept) == len(notes):
    sys.exit(f"drop_report_note: no note of {check} in {source} holds '{words}'")
report["checks"][check]["notes"] = kept

with open(target, "w") as handle:
    json.dump(report, handle, indent=1)
print(f"drop_report_note: the note of {check} that holds '{words}' is dropped")
