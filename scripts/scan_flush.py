#!/usr/bin/env python3
import argparse
import re
import sys

# CHAIN MAP OF THE TOP
# Chains 0 to 39 are the lanes' (ten each, lane 0 first), 40 to 47 the reorder
# partition's and 48 to 53 the top's own.
TOP_CHAINS = [("wrw_lane", chain % 10) for chain in range(40)]
TOP_CHAINS += [("wrw_reorder", chain) for chain in range(8)]
TOP_CHAINS += [("wrw_top", chain) for chain in range(48, 54)]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)

# Cells that pass the scan data on within the same cycle, and whether they invert it.
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV|DLL)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")

MODULES = {}
TRACES = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name: (direction, msb, lsb) or (direction, None, None)
        self.buses = {}          # wire or port name: (msb, lsb)
        self.instances = []      # (cell, name, {pin bit: net bit})
        self.loads = {}          # net bit: [(instance index, pin bit)]
        self.aliases = {}        # net bit: [net bits that an assign drives from it]

    def bits(self, name):
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    return TOKEN.findall(COMMENT.sub(" ", text))


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def expression(items, module):
    """Bits of a connection or assign operand, most significant first."""
    bits = []
    position = 0
    while position < len(items):
        item = items[position]
        if item in "{},":
            position += 1
            continue
        if re.match(r"\d", item):
            bits.append(None)
            position += 1
            continue
        name = net_name(item)
        if position + 1 < len(items) and items[position + 1] == "[":
            close = items.index("]", position)
            inside = items[position + 2:close]
            if ":" in inside:
                msb, lsb = int(inside[0]), int(inside[2])
                step = -1 if msb >= lsb else 1
                bits += [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            else:
                bits.append(f"{name}[{inside[0]}]")
            position = close + 1
        else:
            bits += module.bits(name)
            position += 1
    return bits


def parse(path, modules):
    with open(path) as handle:
        words = tokens(handle.read())
    position = 0
    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        module = Module(net_name(words[position + 1]))
        position = words.index(";", position) + 1
        while words[position] != "endmodule":
            end = words.index(";", position)
            statement = words[position:end]
            position = end + 1
            head = statement[0]
            if head in ("input", "output", "inout", "wire"):
                rest = statement[1:]
                msb = lsb = None
                if rest and rest[0] == "[":
                    msb, lsb = int(rest[1]), int(rest[3])
                    rest = rest[5:]
                for word in rest:
                    if word == ",":
                        continue
                    name = net_name(word)
                    if msb is not None:
                        module.buses[name] = (msb, lsb)
                    if head != "wire":
                        module.ports[name] = (head, msb, lsb)
            elif head == "assign":
                equals = statement.index("=")
                left = expression(statement[1:equals], module)
                right = expression(statement[equals + 1:], module)
                for target, source in zip(left, right):
                    if source is not None:
                        module.aliases.setdefault(source, []).append(target)
            else:
                module.instances.append(instance(statement, module))
        modules[module.name] = module
        position += 1


def instance(statement, module):
    cell = statement[0]
    position = 1
    if statement[position] == "#":
        depth = 0
        while True:
            position += 1
            depth += {"(": 1, ")": -1}.get(statement[position], 0)
            if depth == 0:
                break
        position += 1
    name = net_name(statement[position])
    pins = {}
    position += 2
    while position < len(statement):
        if statement[position] == ".":
            pin = statement[position + 1]
            depth = 0
            start = position + 2
            cursor = start
            while True:
                depth += {"(": 1, ")": -1}.get(statement[cursor], 0)
                if depth == 0:
                    break
                cursor += 1
            pins[pin] = expression(statement[start + 1:cursor], module)
            position = cursor + 1
        else:
            position += 1
    return cell, name, pins


def index_loads(module, modules):
    for number, (cell, _, pins) in enumerate(module.instances):
        for pin, bits in pins.items():
            if len(bits) == 1:
                names = [pin]
            elif cell in modules:
                names = modules[cell].bits(pin)
            else:
                continue
            for pin_bit, net in zip(names, bits):
                if net is not None:
                    module.loads.setdefault(net, []).append((number, pin_bit))


def output_net(module, number, pin_bit):
    cell, _, pins = module.instances[number]
    if pin_bit in pins:
        return pins[pin_bit][0]
    match = re.match(r"(\w+)\[(\d+)\]$", pin_bit)
    if match and match.group(1) in pins and cell in MODULES:
        names = MODULES[cell].bits(match.group(1))
        return pins[match.group(1)][names.index(pin_bit)]
    return None


def next_links(module, net, out_port):
    """Scan sinks reached from a net through buffers, inverters, lockup latches and assigns."""
    sinks = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.match(rf"{out_port}\[\d+\]$", net) and net.split("[")[0] in module.ports:
            sinks.append(("port", net, inversions))
        for target in module.aliases.get(net, []):
            queue.append((target, inversions))
        for number, pin_bit in module.loads.get(net, []):
            cell = module.instances[number][0]
            if SCAN_FLOP.match(cell) and pin_bit == "SI":
                sinks.append(("flop", number, inversions))
            elif cell in MODULES and pin_bit.startswith("scan_in["):
                sinks.append(("partition", (number, pin_bit), inversions))
            elif PASS_CELLS.match(cell) and pin_bit in ("A", "D"):
                output = output_net(module, number, "Q" if cell.startswith("DLL") else "Y")
                if output is not None:
                    queue.append((output, inversions + (1 if INVERTING.match(cell) else 0)))
    return sinks


def trace(module_name, chain):
    """Flops and inversions of one chain of a module, from scan_in[chain] to scan_out[chain]."""
    key = (module_name, chain)
    if key in TRACES:
        return TRACES[key]
    module = MODULES[module_name]
    net = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    visited = set()
    result = None
    while result is None:
        sinks = next_links(module, net, "scan_out")
        if len(sinks) != 1:
            result = (length, inversions, f"{len(sinks)} links after {length} flops")
            break
        kind, place, passed = sinks[0]
        inversions += passed
        if kind == "port":
            error = None if place == f"scan_out[{chain}]" else f"ends at {place}"
            result = (length, inversions, error)
        elif kind == "flop":
            if place in visited:
                result = (length, inversions, f"loops after {length} flops")
                break
            visited.add(place)
            length += 1
            inversions += 1
            net = output_net(module, place, "QN")
        else:
            number, pin_bit = place
            cell = module.instances[number][0]
            inner = int(re.search(r"\[(\d+)\]", pin_bit).group(1))
            inner_length, inner_inversions, error = trace(cell, inner)
            if error is not None:
                result = (length, inversions, f"{cell} chain {inner} {error}")
                break
            length += inner_length
            inversions += inner_inversions
            net = output_net(module, number, f"scan_out[{inner}]")
        if result is None and net is None:
            result = (length, inversions, f"open output after {length} flops")
    TRACES[key] = result
    return result


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) length (\d+)", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        sys.exit(f"scan_flush: {path} lists no chain")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--report", action="append", required=True, help="LEVEL=FILE, the stitch report of a level")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    for path in args.netlist:
        parse(path, MODULES)
    if args.level not in MODULES:
        sys.exit(f"scan_flush: no module {args.level} in {' '.join(args.netlist)}")
    for module in MODULES.values():
        index_loads(module, MODULES)
    reports = {}
    for entry in args.report:
        level, path = entry.split("=", 1)
        reports[level] = read_report(path)

    # EXPECTED LENGTHS
    # Lengths come from the stitch reports, so a netlist that lost or crossed a link disagrees with them.
    module = MODULES[args.level]
    chains = len(module.bits("scan_in"))
    plusargs = []
    for chain in range(chains):
        source = TOP_CHAINS[chain] if args.level == "wrw_top" else (args.level, chain)
        if source[0] not in reports or source[1] not in reports[source[0]]:
            sys.exit(f"scan_flush: no stitch report gives chain {source[1]} of {source[0]}")
        length = reports[source[0]][source[1]]

        # The inversion parity comes from the netlist, which may hold inverters as well as the flops' QN.
        traced, inversions, error = trace(args.level, chain)
        if error is not None:
            print(f"scan_flush: chain {chain} trace {error}; its parity is taken from the length alone")
            inversions = length
        elif traced != length:
            print(f"scan_flush: chain {chain} traces {traced} flops where the stitch report has {length}")
        plusargs.append(f"+length{chain}={length} +inverted{chain}={inversions % 2}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    print(f"scan_flush: {args.level}, {chains} chains expected in {args.output}")


if __name__ == "__main__":
    main()
