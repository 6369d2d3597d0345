# deliberate test bug: ties the test enable pin of one clock gate of a gate netlist to
# another net, such as the test_mode port. The clock gate check must name that gate.
import re
import sys

source, place, net, target = sys.argv[1:5]
instance, pin = place.rsplit("/", 1)
text = open(source).read()

start = re.search(r"\n\s*\w+\s+" + re.escape("\\" + instance) + r"\s+\(", text)
if start is None:
    raise SystemExit(f"clock_gate_fault: no instance {instance}")
end = text.index(");", start.end())
connection = re.compile(r"\." + re.escape(pin) + r"\(\s*([^()]*?)\s*\)")
match = connection.search(text, start.end(), end)
if match is None:
    raise SystemExit(f"clock_gate_fault: {instance} has no connection on {pin}")
if match.group(1) == net:
    raise SystemExit(f"clock_gate_fault: {instance}/{pin} is on {net} already")

text = text[:match.start()] + f".{pin}({net})" + text[match.end():]
open(target, "w").write(text)
print(f"clock_gate_fault: {instance}/{pin} moved from {match.group(1)} to {net} in {target}")
