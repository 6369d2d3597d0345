#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict

# A cone beyond these sizes fails unevaluated. One multiplexer has three flops.
MAX_LEAVES = 12
MAX_CONE_CELLS = 400

# Logic levels searched after a read-data pin for a hold multiplexer
HOLD_DEPTH = 4


# LIBERTY

LIBERTY_CHUNK = re.compile(r"([^{};]*)([{};])")
LIBERTY_GROUP = re.compile(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*$")
LIBERTY_ATTRIBUTE = re.compile(r"\s*(\w+)\s*:\s*\"?([^\"]*?)\"?\s*$")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # bit pin name -> input or output
        self.functions = {}     # output pin -> function text
        self.clocks = set()
        self.state = None       # ff, latch, statetable or clock gate
        self.next_state = None
        self.clocked_on = None
        self.data_pin = None
        self.scan_pin = None
        self.memory = False
        self.gate_pins = {}     # clock, enable, test or out -> pin of a clock gate


def read_liberty(path, cells, memory):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S).replace("\\\n", " ")
    types = {}
    stack = []
    cell = None
    for match in LIBERTY_CHUNK.finditer(text):
        body, delimiter = match.groups()
        if delimiter == "{":
            group = LIBERTY_GROUP.match(body)
            kind, name = (group.group(1), group.group(2).strip()) if group else ("", "")
            stack.append([kind, name, {}])
            if kind == "cell" and len(stack) == 2:
                cell = Cell(name)
                cell.memory = memory
        elif delimiter == ";":
            attribute = LIBERTY_ATTRIBUTE.match(body)
            if attribute and stack:
                stack[-1][2][attribute.group(1)] = attribute.group(2).strip()
        elif stack:
            kind, name, values = stack.pop()
            if kind == "type":
                types[name] = (int(values["bit_from"]), int(values["bit_to"]))
            elif kind in ("pin", "bus") and cell is not None and len(stack) == 2:
                add_pin(cell, kind, name, values, types)
            elif kind in ("ff", "latch", "statetable") and cell is not None:
                cell.state = kind
                cell.next_state = values.get("next_state")
                cell.clocked_on = values.get("clocked_on")
            elif kind == "cell" and cell is not None:
                if "clock_gating_integrated_cell" in values:
                    cell.state = "clock gate"
                if cell.name not in cells:
                    cells[cell.name] = cell
                cell = None


def add_pin(cell, kind, name, values, types):
    direction = values.get("direction")
    if direction not in ("input", "output"):
        return
    if kind == "bus":
        first, last = types[values["bus_type"]]
        step = -1 if first > last else 1
        bits = [f"{name}[{index}]" for index in range(first, last + step, step)]
    else:
        bits = [name]
    for bit in bits:
        cell.pins[bit] = direction
        if values.get("clock") == "true":
            cell.clocks.add(bit)
        if direction == "output" and "function" in values:
            cell.functions[bit] = values["function"]
        for role in ("clock", "enable", "test", "out"):
            if values.get(f"clock_gate_{role}_pin") == "true":
                cell.gate_pins[role] = bit


# Liberty functions: ! and ' negate, ^ is exclusive or, * & or a space is and, + | is or.
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_function(text):
    tokens = [match.groups() for match in FUNCTION_TOKEN.finditer(text) if match.group(0).strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None, None)

    def either():
        nonlocal position
        terms = [conjunction()]
        while peek()[2] in ("+", "|"):
            position += 1
            terms.append(conjunction())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def conjunction():
        nonlocal position
        terms = [exclusive()]
        while True:
            name, constant, symbol = peek()
            if symbol in ("*", "&"):
                position += 1
            elif not (name or constant or symbol in ("(", "!")):
                break
            terms.append(exclusive())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def exclusive():
        nonlocal position
        terms = [negation()]
        while peek()[2] == "^":
            position += 1
            terms.append(negation())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def negation():
        nonlocal position
        if peek()[2] == "!":
            position += 1
            return ("not", [negation()])
        term = primary()
        while peek()[2] == "'":
            position += 1
            term = ("not", [term])
        return term

    def primary():
        nonlocal position
        name, constant, symbol = peek()
        position += 1
        if symbol == "(":
            term = either()
            if peek()[2] != ")":
                raise ValueError(f"unbalanced function {text}")
            position += 1
            return term
        if constant is not None:
            return ("const", int(constant))
        if name:
            return ("pin", name)
        raise ValueError(f"cannot read function {text}")

    tree = either()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text}")
    return tree


def evaluate(tree, values, mask):
    kind, operand = tree
    if kind == "pin":
        return values[operand]
    if kind == "const":
        return mask if operand else 0
    results = [evaluate(term, values, mask) for term in operand]
    if kind == "not":
        return ~results[0] & mask
    value = results[0]
    for other in results[1:]:
        if kind == "and":
            value &= other
        elif kind == "or":
            value |= other
        else:
            value ^= other
    return value


def function_pins(tree):
    kind, operand = tree
    if kind == "pin":
        return {operand}
    if kind == "const":
        return set()
    return set().union(*(function_pins(term) for term in operand))


# TRUTH TABLES
# A table over n leaves is an integer of 2^n bits; bit b holds the value for leaf i = (b >> i) & 1.

def leaf_pattern(index, count):
    return sum(1 << bit for bit in range(1 << count) if (bit >> index) & 1)


def cofactor(table, index, value, count):
    pattern = leaf_pattern(index, count)
    shift = 1 << index
    if value:
        part = table & pattern
        return part | (part >> shift)
    part = table & ~pattern & ((1 << (1 << count)) - 1)
    return part | (part << shift)


def support(table, count):
    return {index for index in range(count)
            if cofactor(table, index, 0, count) != cofactor(table, index, 1, count)}


def is_one_multiplexer(table, count):
    leaves = support(table, count)
    if len(leaves) <= 1:
        return True
    if len(leaves) > 3:
        return False
    for select in leaves:
        low = support(cofactor(table, select, 0, count), count)
        high = support(cofactor(table, select, 1, count), count)
        if len(low) <= 1 and len(high) <= 1 and not (low and low == high):
            return True
    return False


# Flops: the pins of next_state are data pins. A scan flop's next_state selects between two pins;
# the one taken while the select pin is low is the functional D, the other the scan input.
def classify_flop(cell):
    tree = parse_function(cell.next_state)
    pins = sorted(function_pins(tree))
    count = len(pins)
    mask = (1 << (1 << count)) - 1
    values = {pin: leaf_pattern(index, count) for index, pin in enumerate(pins)}
    table = evaluate(tree, values, mask)
    if count == 1:
        cell.data_pin = pins[0]
        return
    for index, select in enumerate(pins):
        low = support(cofactor(table, index, 0, count), count)
        high = support(cofactor(table, index, 1, count), count)
        if count == 3 and len(low) == 1 and len(high) == 1 and low != high:
            cell.data_pin = pins[low.pop()]
            cell.scan_pin = pins[high.pop()]
            return
    raise ValueError(f"{cell.name}: next_state {cell.next_state} is neither one pin nor a scan multiplexer")


# NETLIST

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[^\s\w]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # bit -> input or output
        self.port_order = []
        self.vectors = {}       # name -> list of bits, most significant first
        self.instances = {}     # name -> (cell, {pin bit: net bit})


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    modules = {}
    module = None
    statement = []
    for token in tokens:
        if token == "endmodule":
            modules[module.name] = module
            module = None
            continue
        if token != ";":
            statement.append(token)
            continue
        if statement[0] == "module":
            module = Module(statement[1])
        elif module is None:
            raise ValueError(f"{path}: {statement[0]} outside a module")
        else:
            read_statement(module, statement, path)
        statement = []
    return modules


def declared_bits(statement):
    bits = []
    position = 1
    if statement[position] in ("wire", "reg", "logic"):
        position += 1
    width = None
    if statement[position] == "[":
        first, last = int(statement[position + 1]), int(statement[position + 3])
        step = -1 if first > last else 1
        width = list(range(first, last + step, step))
        position += 5
    for name in statement[position:]:
        if name == ",":
            continue
        bits.append((name, [f"{name}[{index}]" for index in width] if width else [name]))
    return bits


def read_statement(module, statement, path):
    keyword = statement[0]
    if keyword in ("input", "output", "inout"):
        for name, bits in declared_bits(statement):
            module.vectors[name] = bits
            module.port_order.append(name)
            for bit in bits:
                module.ports[bit] = keyword
    elif keyword in ("wire", "reg", "logic"):
        for name, bits in declared_bits(statement):
            module.vectors[name] = bits
    elif keyword == "assign":
        raise ValueError(f"{path}: {module.name} holds an assign, which this check does not read")
    else:
        cell, name = statement[0], statement[1]
        if statement[2] != "(":
            raise ValueError(f"{path}: cannot read instance {name} of {cell}")
        connections = {}
        position = 3
        while position < len(statement) and statement[position] == ".":
            pin = statement[position + 1]
            depth = 0
            end = position + 2
            while True:
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            connections[pin] = statement[position + 3:end]
            position = end + 1
            if statement[position] == ",":
                position += 1
        module.instances[name] = (cell, connections)


def expression_bits(module, tokens):
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
        elif "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            bits += [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
            position += 1
        elif position + 1 < len(tokens) and tokens[position + 1] == "[":
            if tokens[position + 3] == "]":
                bits.append(f"{token}[{tokens[position + 2]}]")
                position += 4
            else:
                first, last = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if first > last else 1
                bits += [f"{token}[{index}]" for index in range(first, last + step, step)]
                position += 6
        else:
            bits += module.vectors.get(token, [token])
            position += 1
    return bits


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Drivers and loads of one flat netlist, bit by bit
class Level:

    def __init__(self, name, module, cells, blocks):
        self.name = name
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = {}
        for port, direction in module.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for instance, (cell_name, connections) in module.instances.items():
            # Fill and taps have no Liberty and no connection.
            if not connections and cell_name not in cells:
                continue
            pins = self.cell_pins(cell_name, instance)
            nets = {}
            for pin, tokens in connections.items():
                bits = expression_bits(module, tokens)
                names = pins["vectors"].get(pin)
                if names is None:
                    raise ValueError(f"{name}: {plain(instance)} connects {pin}, which {cell_name} does not have")
                if bits and len(bits) != len(names):
                    raise ValueError(f"{name}: {plain(instance)}/{pin} has {len(bits)} bits, not {len(names)}")
                for pin_bit, net in zip(names, bits):
                    nets[pin_bit] = net
                    if pins["directions"][pin_bit] == "output":
                        if net in self.driver:
                            raise ValueError(f"{name}: net {plain(net)} has two drivers")
                        self.driver[net] = (instance, pin_bit)
                    else:
                        self.loads[net].append((instance, pin_bit))
            self.pins[instance] = nets

    def cell_pins(self, cell_name, instance):
        if cell_name in self.cells:
            cell = self.cells[cell_name]
            vectors = defaultdict(list)
            for bit in cell.pins:
                vectors[bit.split("[")[0]].append(bit)
            return {"vectors": vectors, "directions": cell.pins}
        if cell_name in self.blocks:
            block = self.blocks[cell_name]
            return {"vectors": {port: block.vectors[port] for port in block.port_order}, "directions": block.ports}
        raise ValueError(f"{self.name}: {plain(instance)} is a {cell_name}, which no Liberty or netlist defines")

    def cell_of(self, instance):
        return self.module.instances[instance][0]


# COLLAR RULE
# Read data must reach the D pins of flops with no cell between, buffers included. Every other input but the
# clocks is traced back through combinational cells to the first flops or constants, and its cone is evaluated
# from the Liberty functions. It passes as one 2:1 multiplexer when the cone computes s ? x : y, where s is a
# flop and x and y are flops, their complements or constants, x and y not the same flop. Any mapping of one
# multiplexer gives that function, and a second level brings more flops in. Buffers and inverters select nothing,
# so they pass on these pins.

def describe(level, instance, pin):
    if instance == "port":
        return f"port {plain(pin)}"
    return f"{level.cell_of(instance)} {plain(instance)}/{pin}"


# Logic cells within a few levels after the given instances, and the flop data pins that they reach
def fan_out(level, instances):
    logic = set()
    flops = []
    current = set(instances)
    for _ in range(HOLD_DEPTH):
        following = set()
        for instance in current:
            cell = level.cells[level.cell_of(instance)]
            for pin, net in level.pins[instance].items():
                if cell.pins[pin] != "output":
                    continue
                for load, load_pin in level.loads.get(net, []):
                    load_cell = level.cells.get(level.cell_of(load)) if load != "port" else None
                    if load_cell is None:
                        continue
                    if load_cell.state == "ff" and load_pin == load_cell.data_pin:
                        flops.append((load, load_pin))
                    elif load_cell.state is None and load_cell.functions and load not in logic:
                        logic.add(load)
                        following.add(load)
        current = following
    return logic, flops


# A hold multiplexer: logic after the read data that reaches the D pin of a flop whose own output comes back
def hold_flop(level, instance):
    logic, flops = fan_out(level, [instance])
    logic.add(instance)
    for flop, data_pin in flops:
        feedback, _ = fan_out(level, [flop])
        if feedback & logic:
            return flop, data_pin
    return None


def check_read_data(level, instance, pin, net, failures):
    loads = level.loads.get(net, [])
    if not loads:
        failures.append(f"{plain(instance)}/{pin}: drives no flop")
    count = len(failures)
    for load, load_pin in loads:
        cell = level.cells.get(level.cell_of(load)) if load != "port" else None
        if cell is not None and cell.state == "ff" and load_pin == cell.data_pin:
            continue
        if cell is not None and cell.state == "ff" and load_pin == cell.scan_pin:
            reason = "a scan input, which puts the memory output into a scan chain"
        elif cell is not None and cell.state == "ff":
            reason = "a flop pin other than its data"
        elif cell is not None and cell.functions and cell.state is None:
            held = hold_flop(level, load)
            reason = (f"a hold multiplexer in front of {describe(level, *held)}" if held
                      else "a cell between the read data and its flop")
        else:
            reason = "which is not a capture flop"
        failures.append(f"{plain(instance)}/{pin}: drives {describe(level, load, load_pin)}, {reason}")
    return bool(loads) and len(failures) == count


def input_cone(level, net):
    cone = {}
    leaves = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in ("1'b0", "1'b1"):
            continue
        source = level.driver.get(current)
        if source is None:
            return cone, leaves, f"net {plain(current)} has no driver"
        instance, pin = source
        if instance == "port":
            return cone, leaves, f"reaches {describe(level, instance, pin)}, not a flop"
        cell = level.cells.get(level.cell_of(instance))
        if cell is not None and cell.state == "ff":
            leaves.append(current)
        elif cell is not None and cell.state is None and not cell.memory and pin in cell.functions:
            cone[current] = (instance, cell, pin)
            pending += [level.pins[instance][input_pin] for input_pin in
                        function_pins(parse_function(cell.functions[pin]))]
        else:
            return cone, leaves, f"passes {describe(level, instance, pin)}, which is neither a flop nor logic"
        if len(leaves) > MAX_LEAVES or len(cone) > MAX_CONE_CELLS:
            return cone, leaves, f"more than one 2:1 multiplexer ({len(leaves)} flops, {len(cone)} cells in the cone)"
    return cone, leaves, None


def cone_table(level, net, cone, leaves):
    count = len(leaves)
    mask = (1 << (1 << count)) - 1
    values = {leaf: leaf_pattern(index, count) for index, leaf in enumerate(leaves)}
    values["1'b0"] = 0
    values["1'b1"] = mask

    def value(current):
        if current not in values:
            instance, cell, pin = cone[current]
            tree = parse_function(cell.functions[pin])
            inputs = {input_pin: value(level.pins[instance][input_pin]) for input_pin in function_pins(tree)}
            values[current] = evaluate(tree, inputs, mask)
        return values[current]

    return value(net), count


# Buffers in the chain of single-input cells that drives the pin
def buffered(level, net, cone):
    while net in cone:
        instance, cell, pin = cone[net]
        tree = parse_function(cell.functions[pin])
        if tree[0] == "pin":
            return True
        if tree[0] != "not" or tree[1][0][0] != "pin":
            return False
        net = level.pins[instance][tree[1][0][1]]
    return False


def check_input(level, instance, pin, net, failures, tally):
    cone, leaves, fault = input_cone(level, net)
    if fault:
        failures.append(f"{plain(instance)}/{pin}: {fault}")
        return
    table, count = cone_table(level, net, cone, list(dict.fromkeys(leaves)))
    if not is_one_multiplexer(table, count):
        used = len(support(table, count))
        failures.append(f"{plain(instance)}/{pin}: more than one 2:1 multiplexer ({used} flops in the cone)")
        return
    used = len(support(table, count))
    tally[{0: "tied", 1: "from one flop"}.get(used, "through one 2:1 multiplexer")] += 1
    if buffered(level, net, cone):
        tally["buffered"] += 1


def check_level(level, expected, failures):
    memories = Counter()
    read_pins = 0
    read_passed = 0
    tally = Counter()
    for instance, (cell_name, _) in sorted(level.module.instances.items()):
        cell = level.cells.get(cell_name)
        if cell is None or not cell.memory:
            continue
        memories[cell_name] += 1
        for pin, net in sorted(level.pins[instance].items()):
            if pin in cell.clocks:
                continue
            if cell.pins[pin] == "output":
                read_pins += 1
                read_passed += check_read_data(level, instance, pin, net, failures)
            else:
                check_input(level, instance, pin, net, failures, tally)
        for pin in cell.pins:
            if pin not in level.pins[instance] and pin not in cell.clocks:
                failures.append(f"{plain(instance)}/{pin}: not connected")
    count = sum(memories.values())
    kinds = ", ".join(f"{cell} {number}" for cell, number in sorted(memories.items()))
    print(f"{level.name}: {count} memories{f' ({kinds})' if kinds else ''}, expected {expected}")
    if count != expected:
        failures.append(f"holds {count} memories, not {expected}")
    if count:
        print(f"  read data: {read_pins} pins, {read_passed} straight into the D pins of flops")
        inputs = sum(tally[key] for key in ("tied", "from one flop", "through one 2:1 multiplexer"))
        print(f"  inputs: {inputs} pins, {tally['through one 2:1 multiplexer']} through one 2:1 multiplexer, "
              f"{tally['from one flop']} from one flop, {tally['tied']} tied; "
              f"{tally['buffered']} through buffers after the multiplexer")
    return count


def main():
    parser = argparse.ArgumentParser(description="Collar rule at every memory of flat routed netlists.")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cell Liberty files")
    parser.add_argument("--memory-liberty", nargs="+", required=True, help="Liberty files of the memories")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "NETLIST", "MEMORIES"),
                        help="a level, its flat netlist and the number of memories it must hold")
    parser.add_argument("--total", type=int, help="memories of the whole design, counted through the levels")
    args = parser.parse_args()

    cells = {}
    for path in args.memory_liberty:
        read_liberty(path, cells, memory=True)
    for path in args.liberty:
        read_liberty(path, cells, memory=False)
    for cell in cells.values():
        if cell.state == "ff":
            classify_flop(cell)

    modules = {}
    for name, path, _ in args.level:
        found = read_verilog(path)
        if name not in found:
            sys.exit(f"check_collars: {path} holds no module {name}")
        modules[name] = found[name]

    held = {}
    failed = False
    for name, _, expected in args.level:
        failures = []
        level = Level(name, modules[name], cells, {other: modules[other] for other in modules if other != name})
        held[name] = check_level(level, int(expected), failures)
        blocks = Counter(cell for cell, _ in modules[name].instances.values() if cell in modules)
        if blocks:
            held[name] += sum(held.get(block, 0) * number for block, number in blocks.items())
            parts = ", ".join(f"{number} {block}" for block, number in sorted(blocks.items()))
            print(f"  with {parts}: {held[name]} memories in all")
        for failure in failures:
            print(f"FAIL {name} {failure}")
        failed = failed or bool(failures)

    if args.total is not None:
        top = args.level[-1][0]
        if held[top] != args.total:
            print(f"FAIL {top} holds {held[top]} memories through its levels, not {args.total}")
            failed = True
    print("COLLAR FAIL" if failed else "COLLAR PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"check_collars: {error}")
