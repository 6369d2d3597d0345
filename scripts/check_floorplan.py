#!/usr/bin/env python3
# Run as: openroad -python -exit scripts/check_floorplan.py LEVEL DEF[:ROUTED_DEF] [LEVEL DEF[:ROUTED_DEF] ...]
import glob
import os
import re
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")

# TARGETS
UTILIZATION = {"wrw_lane": 62.0, "wrw_reorder": 60.0}
UTILIZATION_TOLERANCE = 2.0          # points either side of the target
TOP_LAYER = {"wrw_lane": "M6", "wrw_reorder": "M6", "wrw_top": "M7"}
CHAIN_LIMIT = 1200
CHAIN_BALANCE = 0.10
PIN_SIDES = {
    "wrw_lane": [(r".*", "S")],
    "wrw_reorder": [(r"wqe_.*", "E"), (r".*", "W")],
    "wrw_top": [(r"db_.*", "N"), (r"(cpl|rreq)_.*", "W"), (r"wqe_.*", "E"), (r".*", "S")],
}
PIN_ORIENTS = {"R0", "MY", "MX", "R180"}
PIN_ROOM_UM = 5.0                    # free width in front of a macro's pin edge
SETTINGS = "flow/partition/{level}.tcl"

PENDING = "signoff/pending"

failures = []
open_items = []


def fail(level, text):
    failures.append(f"{level}: {text}")


# OPEN ITEMS
# A miss listed in the open items under floorplan-KIND-LEVEL is printed as open, and a listed item that
# passes fails, as the sign-off treats its own rows.
def pending_keys():
    keys = set()
    for line in open(PENDING):
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.add(words[0])
    return keys


def miss(level, kind, text):
    key = f"floorplan-{kind}-{level}"
    if key in pending_keys():
        open_items.append((key, f"{level}: {text}"))
    else:
        fail(level, text)


def passed(level, kind):
    key = f"floorplan-{kind}-{level}"
    if key in pending_keys():
        fail(level, f"{key} is listed in {PENDING}, but nothing under it fails")


def setting(level, name):
    path = SETTINGS.format(level=level)
    if not os.path.exists(path):
        return None
    match = re.search(rf"^\s*set\s+{name}\s+(.+)$", open(path).read(), re.M)
    return match[1].strip().strip("{}\"") if match else None


def load(path):
    db = odb.dbDatabase.create()
    odb.read_lef(db, f"{PLATFORM}/lef/asap7_tech_1x_201209.lef")
    for lef in sorted(glob.glob(f"{PLATFORM}/lef/asap7sc7p5t_28_[LR]*_1x_220121a.lef")) + sorted(
            glob.glob(f"{PLATFORM}/lef/asap7sc7p5t_28_SL_1x_220121a.lef")) + [
            f"{PLATFORM}/lef/{name}.lef" for name in ("fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64")]:
        odb.read_lef(db, lef)
    for lef in glob.glob("build/wrw_lane/wrw_lane.lef") + glob.glob("build/wrw_reorder/wrw_reorder.lef"):
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), path)
    block = db.getChip().getBlock()
    if block is None:
        raise SystemExit(f"cannot read {path}")
    return db, block


def is_filler(master):
    name = master.getName()
    return bool(re.match(r"(FILLER|TAPCELL|DECAP)", name))


# UTILIZATION
def check_utilization(level, block, units):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units ** 2
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_filler(master):
            continue
        used += master.getWidth() * master.getHeight() / units ** 2
    percent = 100.0 * used / core_area
    print(f"{level}: utilization {percent:.1f}% of {core_area:.0f} um2")
    target = UTILIZATION.get(level)
    if target is None:
        return
    if abs(percent - target) > UTILIZATION_TOLERANCE:
        miss(level, "utilization", f"utilization {percent:.1f}% is not within {UTILIZATION_TOLERANCE} points of {target}%")
    else:
        passed(level, "utilization")


# MACROS: ORIENTATION AND KEEP-OUTS
def overlaps(box, area):
    return box.xMin() < area[2] and box.xMax() > area[0] and box.yMin() < area[3] and box.yMax() > area[1]


def check_macros(level, block, units):
    halo = setting(level, "macro_halo")
    halo_x, halo_y = (float(value) for value in halo.split()) if halo else (0.0, 0.0)
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    for macro in macros:
        orient = macro.getOrient()
        box = macro.getBBox()
        if orient not in PIN_ORIENTS:
            fail(level, f"macro {macro.getName()} placed {orient}")
        # Pins of every memory are on the edge that is west in R0 and MX. That edge must face room for
        # logic, not the core's edge or the back of another macro.
        pins_west = orient in ("R0", "MX")
        edge = box.xMin() if pins_west else box.xMax()
        limit = core.xMin() if pins_west else core.xMax()
        for other in macros:
            other_box = other.getBBox()
            if other is macro or other_box.yMax() <= box.yMin() or other_box.yMin() >= box.yMax():
                continue
            if pins_west and other_box.xMax() <= edge:
                limit = max(limit, other_box.xMax())
            if not pins_west and other_box.xMin() >= edge:
                limit = min(limit, other_box.xMin())
        room = abs(edge - limit) / units
        if room < PIN_ROOM_UM:
            fail(level, f"macro {macro.getName()} ({orient}) has {room:.1f} um in front of its pins")
        keep_out = (box.xMin() - int(halo_x * units), box.yMin() - int(halo_y * units),
                    box.xMax() + int(halo_x * units), box.yMax() + int(halo_y * units))
        inside = [cell.getName() for cell in cells if not is_filler(cell.getMaster()) and overlaps(cell.getBBox(), keep_out)]
        if inside:
            fail(level, f"{len(inside)} cells inside the keep-out of {macro.getName()}, e.g. {inside[0]}")
    print(f"{level}: {len(macros)} macros")


# PIN SIDES
def side_of(box, die):
    distances = {"W": box.xMin() - die.xMin(), "E": die.xMax() - box.xMax(),
                 "S": box.yMin() - die.yMin(), "N": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def check_pins(level, block):
    die = block.getDieArea()
    rules = PIN_SIDES.get(level, [])
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            fail(level, f"pin {term.getName()} is not placed")
            continue
        side = side_of(boxes[0], die)
        wanted = next(side for pattern, side in rules if re.fullmatch(pattern, term.getName()))
        if side != wanted:
            fail(level, f"pin {term.getName()} on side {side}, planned {wanted}")


# ROUTING LAYERS
def check_layers(level, block, tech):
    top = TOP_LAYER[level]
    limit = tech.findLayer(top).getRoutingLevel()
    flow_top = setting(level, "max_routing_layer")
    if flow_top is not None and flow_top != top:
        fail(level, f"flow routes up to {flow_top}, planned {top}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while (kind := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > limit:
                fail(level, f"net {net.getName()} routed on {layer.getName()}")
                return


# SCAN CHAINS
def next_hop(net, seen):
    """The next scan flop, or the scan output, behind a net: breadth first through buffers,
    inverters and lockup latches, since a flop's output also feeds its functional loads.
    Repair can put a string of buffers between the last flop and its port, so the search
    goes 16 cells deep."""
    frontier = [net]
    for _ in range(16):
        following = []
        for current in frontier:
            for term in current.getITerms():
                inst = term.getInst()
                if term.getMTerm().getName() == "SI" and inst.getMaster().getName().startswith("SDF") and inst.getName() not in seen:
                    return inst, None
            ends = [bterm.getName() for bterm in current.getBTerms()
                    if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out")]
            if ends:
                return None, ends
            for term in current.getITerms():
                master = term.getInst().getMaster().getName()
                if re.match(r"(CK)?(BUF|INV)|HB|DLL", master) and term.isInputSignal():
                    output = next((t for t in term.getInst().getITerms() if t.isOutputSignal()), None)
                    if output is not None and output.getNet() is not None:
                        following.append(output.getNet())
        frontier = following
    return None, []


def follow(net, seen):
    """The scan flops of one chain, from the net of its scan input on."""
    flops = []
    while True:
        flop, ends = next_hop(net, seen)
        if flop is None:
            return flops, ends
        seen.add(flop.getName())
        flops.append(flop)
        output = next(t for t in flop.getITerms() if t.getMTerm().getName() in ("QN", "Q"))
        net = output.getNet()
        if net is None:
            return flops, []


def planned_chains(level):
    package = open("rtl/common/wrw_pkg.sv").read()
    names = {"wrw_lane": "LANE_CHAINS", "wrw_reorder": "REORDER_CHAINS", "wrw_top": "TOP_CHAINS"}
    return int(re.search(rf"{names[level]}\s*=\s*(\d+)", package)[1])


def total_chains():
    return sum(planned_chains(level) * copies for level, copies in (("wrw_lane", 4), ("wrw_reorder", 1), ("wrw_top", 1)))


def chains_of(level, block):
    lengths = {}
    for term in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", term.getName())
        if not match:
            continue
        index = int(match[1])
        if level == "wrw_top" and index < total_chains() - planned_chains(level):
            continue
        flops, ends = follow(term.getNet(), set())
        if ends != [f"scan_out[{index}]"]:
            fail(level, f"chain {index} ends at {ends or 'nothing'}, not scan_out[{index}]")
        lengths[index] = len(flops)
    wanted = planned_chains(level)
    if len(lengths) != wanted:
        fail(level, f"{len(lengths)} chains, planned {wanted}")
    total = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF"))
    if sum(lengths.values()) != total:
        fail(level, f"chains hold {sum(lengths.values())} of {total} scan flops")
    print(f"{level}: chains {sorted(lengths.values())}")
    return lengths


def main(arguments):
    if len(arguments) < 2 or len(arguments) % 2:
        raise SystemExit("usage: check_floorplan.py LEVEL DEF[:ROUTED_DEF] [LEVEL DEF[:ROUTED_DEF] ...]")
    everything = []
    for level, paths in zip(arguments[::2], arguments[1::2]):
        # Utilization counts the routed cells, tree and repair buffers included, so it and the chains
        # are read from the routed layout where one is given.
        path, _, routed_path = paths.partition(":")
        db, block = load(path)
        units = block.getDbUnitsPerMicron()
        routed_block = load(routed_path)[1] if routed_path else block
        if level != "wrw_top":
            check_utilization(level, routed_block, units)
        check_macros(level, block, units)
        check_pins(level, block)
        check_layers(level, block, db.getTech())
        lengths = chains_of(level, routed_block)
        everything += [length for length in lengths.values() if length]
    if everything:
        longest, shortest = max(everything), min(everything)
        if longest > CHAIN_LIMIT:
            failures.append(f"longest chain {longest} flops, limit {CHAIN_LIMIT}")
        if longest > shortest * (1 + CHAIN_BALANCE):
            failures.append(f"chains from {shortest} to {longest} flops, more than {CHAIN_BALANCE:.0%} apart")
    for key, line in open_items:
        print("OPEN", line, f"(listed as {key})")
    for line in failures:
        print("FAIL", line)
    print("FLOORPLAN CHECK", "FAIL" if failures else "OPEN" if open_items else "PASS")
    sys.exit(1 if failures else 0)


main(sys.argv[1:])
