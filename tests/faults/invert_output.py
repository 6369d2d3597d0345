# deliberate test bug: turns the buffer that drives one output port of a gate netlist
# into an inverter of the same drive. The equivalence check must report that port.
import re
import sys

source, port, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

# The buffer whose Y pin is the port's net
pattern = re.compile(r"(\n\s*)BUF(x\w+)(\s+(?:\\\S+|\w+)\s*\([^;]*?\.Y\(" + re.escape(port) + r"\))")
text, count = pattern.subn(r"\1INV\2\3", text, count=1)
if count != 1:
    sys.exit(f"invert_output: no buffer drives {port} in {source}")

with open(target, "w") as handle:
    handle.write(text)
print(f"invert_output: the buffer on {port} is now an inverter")
