# deliberate test bug: puts an added inverter between one register of a gate netlist and its clock net, so
# that the register's clock pin sees the clock inverted. Flat timing's clock-edge check must name it.
import re
import sys

source, register, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

# The register's instance, written as an escaped name, and the net on its CLK pin
name = re.escape("\\" + register + " ") if not register.startswith("\\") else re.escape(register + " ")
pattern = re.compile(r"(\w+\s+" + name + r"\s*\(\.CLK\()([\w\\\[\].$]+)(\))")
match = pattern.search(text)
if not match:
    sys.exit(f"invert_clock: no register {register} with a CLK pin in {source}")
clock_net = match[2]
# The inverter and its net go just ahead of the register, declared before their first use
inverter = (f"wire fault_clock_n;\n INVx2_ASAP7_75t_R fault_clock_inverter (.A({clock_net}),\n"
            f"    .Y(fault_clock_n));\n ")
text = text[:match.start()] + inverter + match[1] + "fault_clock_n" + match[3] + text[match.end():]

with open(target, "w") as handle:
    handle.write(text)
print(f"invert_clock: {register} is clocked through an added inverter from {clock_net}")
