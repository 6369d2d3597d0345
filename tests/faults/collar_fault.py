# deliberate test bug: breaks the collar rule at one memory pin of a gate netlist.
# "buffer" puts a buffer on a read-data net, "mux" puts a second 2:1 multiplexer in
# front of an input pin, fed by two new flops, and "hold" puts a 2:1 multiplexer of the
# read data and the capture flop's own output, selected by a new flop, in front of the
# D pin of that flop. The collar check must fail on each.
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
place_cells = start.start() + 1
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
elif kind == "hold":
    loads = list(re.finditer(r"\.D\(\s*" + re.escape(old) + r"\s*\)", text))
    if len(loads) != 1:
        raise SystemExit(f"collar_fault: {len(loads)} D pins on {old}, not one")
    load = loads[0]
    place_cells = text.rfind(";", 0, load.start()) + 2
    flop = text[place_cells:text.index(";", load.end())]
    flop_pins = {name: net.strip() for name, net in re.findall(r"\.(\w+)\(([^()]*)\)", flop)}
    wires = ["fault_select_q", "fault_select_n", "fault_hold_d"]
    cells = (f" DFFHQNx1_ASAP7_75t_R fault_select (.CLK({flop_pins['CLK']}),\n    .D(1'b0),\n"
             f"    .QN(fault_select_q));\n"
             f" INVx1_ASAP7_75t_R fault_select_inverter (.A(fault_select_q),\n    .Y(fault_select_n));\n")
    if "Q" in flop_pins:
        own = flop_pins["Q"]
    else:
        own = "fault_hold_q"
        wires.append(own)
        cells += f" INVx1_ASAP7_75t_R fault_output_inverter (.A({flop_pins['QN']}),\n    .Y({own}));\n"
    cells += (f" AO22x1_ASAP7_75t_R fault_hold (.A1(fault_select_n),\n    .A2({old}),\n    .B1(fault_select_q),\n"
              f"    .B2({own}),\n    .Y(fault_hold_d));\n")
else:
    raise SystemExit(f"collar_fault: no fault kind {kind}")

# EDITS, LAST FIRST
if kind == "hold":
    edits = [(load.start(), load.end(), ".D(fault_hold_d)")]
else:
    joined = ", ".join(nets)
    edits = [(match.start(), match.end(), f".{base}({{{joined}}})" if index is not None else f".{base}({joined})")]
edits.append((place_cells, place_cells, cells))
for first, last, replacement in sorted(edits, reverse=True):
    text = text[:first] + replacement + text[last:]
first_wire = re.search(r"\n\s*wire ", text).start()
text = text[:first_wire] + "".join(f"\n wire {wire};" for wire in wires) + text[first_wire:]
open(target, "w").write(text)
print(f"collar_fault: {kind} at {instance}/{pin} (net {old}) in {target}")
