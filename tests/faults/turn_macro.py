# deliberate test bug: turns one macro of a placed DEF so that its pins face the other way.
# The floorplan check must fail on the result.
import re
import sys

source, name, target = sys.argv[1:4]
text = open(source).read()
flip = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
pattern = re.compile(r"(- \S*" + re.escape(name) + r"\S* \S+[^;]*?\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)")
text, count = pattern.subn(lambda match: match[1] + flip[match[2]], text, count=1)
if count != 1:
    raise SystemExit(f"no placed component named like {name}")
open(target, "w").write(text)
