# deliberate test bug: breaks the collar rule at one memory pin of a routed netlist.
# "buffer" puts a buffer on a read-data net, "mux" puts a second 2:1 multiplexer in
# front of an input pin, fed by two new flops. The collar check must fail on either.
import re
import sys

kind, source, place, target = sys.argv[1:5]
instance, pin = place.rsplit("/", 1)
text = open(source).read()

# CONNECTION OF THE PIN
start = re.search(r"\n\s*\w+\s+" + re.escape("\\" + instance) + r"\s+\(", text)
if start is None:
    raise SystemExit(f"collar_fault: no instance {instance}")
end = text.index(");", start.end())
base, index = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", pin).groups()
connection = re.compile(r"\.(\w+)\(\{?([^()]*?)\}?\)")
pins = {match.group(1): match for match in connection.finditer(text, start.end(), end)}
if base not in pins:
    raise SystemExit(f"collar_fault: {instance} has no connection on {base}")
match = pins[base]
nets = [net.strip() for net in match.group(2).split(",")]
if index is not None and int(index) >= len(nets):
    raise SystemExit(f"collar_fault: {instance}/{base} is not connected bit by bit")
position = len(nets) - 1 - int(index) if index is not None else 0
old = nets[position]

# NEW CELLS
if kind == "buffer":
    nets[position] = "fault_read_data"
    wires = ["fault_read_data"]
    cells = f" BUFx2_ASAP7_75t_R fault_buffer (.A(fault_read_data),\n    .Y({old}));\n"
elif kind == "mux":
    clock = next(pins[name].group(2) for name in pins if "clk" in name)
    nets[position] = "fault_pin"
    wires = ["fault_select_q", "fault_select_n", "fault_other_q", "fault_pin"]
    cells = (f" DFFHQNx1_ASAP7_75t_R fault_select (.CLK({clock}),\n    .D({old}),\n    .QN(fault_select_q));\n"
             f" DFFHQNx1_ASAP7_75t_R fault_other (.CLK({clock}),\n    .D({old}),\n    .QN(fault_other_q));\n"
             f" INVx1_ASAP7_75t_R fault_select_inverter (.A(fault_select_q),\n    .Y(fault_select_n));\n"
             f" AO22x1_ASAP7_75t_R fault_mux (.A1(fault_select_n),\n    .A2({old}),\n    .B1(fault_select_q),\n"
             f"    .B2(fault_other_q),\n    .Y(fault_pin));\n")
else:
    raise SystemExit(f"collar_fault: no fault kind {kind}")

joined = ", ".join(nets)
replacement = f".{base}({{{joined}}})" if index is not None else f".{base}({joined})"
text = text[:match.start()] + replacement + text[match.end():]
line = start.start() + 1
text = text[:line] + cells + text[line:]
first_wire = text.index("\n wire ")
text = text[:first_wire] + "".join(f"\n wire {wire};" for wire in wires) + text[first_wire:]
open(target, "w").write(text)
print(f"collar_fault: {kind} at {instance}/{pin} (net {old}) in {target}")
