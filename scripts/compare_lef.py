#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path


class LefError(Exception):
    pass


# READER
def lef_tokens(path):
    text = Path(path).read_text()
    for match in re.finditer(r'"[^"]*"|;|[^\s;]+', re.sub(r"#[^\n]*", "", text)):
        yield match.group(0)


class Tokens:
    def __init__(self, path):
        self.path = path
        self.words = list(lef_tokens(path))
        self.position = 0

    def next(self):
        if self.position >= len(self.words):
            raise LefError(f"{self.path}: ends inside a statement")
        word = self.words[self.position]
        self.position += 1
        return word

    def more(self):
        return self.position < len(self.words)

    def statement(self):
        """The words up to the next ';'."""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        while True:
            if self.next() == "END" and self.more() and self.words[self.position] == name:
                self.position += 1
                return


def shape_statement(keyword, words, layer, path):
    if layer is None:
        raise LefError(f"{path}: {keyword} without a layer")
    if words[:1] == ["MASK"]:
        words = words[2:]
    if keyword == "RECT":
        if len(words) != 4:
            raise LefError(f"{path}: RECT with {len(words)} values")
        x0, y0, x1, y1 = map(float, words)
        return ("RECT", layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return (keyword, layer, tuple(float(word) for word in words if word not in ("(", ")")))


def read_shapes(tokens, path):
    """LAYER, RECT and POLYGON statements up to a bare END, as (kind, layer, numbers)."""
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return shapes
        words = tokens.statement()
        if word == "LAYER":
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            shapes.append(shape_statement(word, words, layer, path))
        elif word in ("PATH", "VIA"):
            raise LefError(f"{path}: {word} in a port or obstruction is not read")


def read_macro(tokens, name, path):
    macro = {"name": name, "class": "", "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                raise LefError(f"{path}: macro {name} ends with another name")
            return macro
        if word == "PIN":
            pin_name = tokens.next()
            pin = {"name": pin_name, "direction": "", "use": "SIGNAL", "ports": []}
            while True:
                key = tokens.next()
                if key == "END":
                    if tokens.next() != pin_name:
                        raise LefError(f"{path}: pin {pin_name} of {name} ends with another name")
                    break
                if key == "PORT":
                    pin["ports"].append(read_shapes(tokens, path))
                    continue
                words = tokens.statement()
                if key == "DIRECTION":
                    pin["direction"] = " ".join(words)
                elif key == "USE":
                    pin["use"] = words[0]
            if pin_name in macro["pins"]:
                raise LefError(f"{path}: pin {pin_name} of {name} is given twice")
            macro["pins"][pin_name] = pin
        elif word == "OBS":
            macro["obstructions"].extend(read_shapes(tokens, path))
        else:
            words = tokens.statement()
            if word == "CLASS":
                macro["class"] = " ".join(words)
            elif word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise LefError(f"{path}: SIZE of {name} is not read: {' '.join(words)}")
                macro["size"] = (float(words[0]), float(words[2]))
            elif word == "ORIGIN":
                macro["origin"] = (float(words[0]), float(words[1]))


def read_via(tokens, name, path):
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                raise LefError(f"{path}: via {name} ends with another name")
            return shapes
        words = tokens.statement()
        if word == "LAYER":
            layer = words[0]
        elif word == "RECT":
            shapes.append(shape_statement(word, words, layer, path))


def read_lef(path, macros=None, vias=None):
    """Macros and fixed vias of a LEF file, added to the given dictionaries."""
    macros = {} if macros is None else macros
    vias = {} if vias is None else vias
    if not Path(path).is_file():
        raise LefError(f"missing LEF {path}")
    tokens = Tokens(path)
    while tokens.more():
        word = tokens.next()
        if word == "END":
            if tokens.next() == "LIBRARY":
                break
            continue
        if word == "MACRO":
            name = tokens.next()
            macros[name] = read_macro(tokens, name, path)
        elif word == "VIA":
            name = tokens.next()
            while tokens.words[tokens.position] in ("DEFAULT", "Default", "GENERATED"):
                tokens.position += 1
            vias[name] = read_via(tokens, name, path)
        elif word in ("LAYER", "VIARULE", "SITE", "UNITS", "PROPERTYDEFINITIONS", "SPACING", "NONDEFAULTRULE",
                      "BEGINEXT"):
            name = tokens.next()
            if name == ";":
                continue
            tokens.skip_block(word if word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else name)
        else:
            tokens.statement()
    return macros, vias


# COMPARISON
def grid(value):
    """Microns to nanometres, the grid on which two views are compared."""
    return round(value * 1000)


def shape_key(shape):
    kind, layer, numbers = shape
    return (kind, layer, tuple(grid(value) for value in numbers))


def show(shape):
    kind, layer, numbers = shape
    return f"{layer} {kind.lower()} " + " ".join(f"{value / 1000:.3f}" for value in numbers)


def port_keys(pin):
    return sorted(tuple(sorted(shape_key(shape) for shape in port)) for port in pin["ports"])


def shift_between(old_keys, new_keys):
    """The offset in nanometres that moves every shape of one pin onto the other, if a single one does."""
    old_shapes = sorted(key for port in old_keys for key in port)
    new_shapes = sorted(key for port in new_keys for key in port)
    if len(old_shapes) != len(new_shapes) or not old_shapes:
        return None
    offsets = set()
    for (kind, layer, old_numbers), (new_kind, new_layer, new_numbers) in zip(old_shapes, new_shapes):
        if (kind, layer) != (new_kind, new_layer) or len(old_numbers) != len(new_numbers):
            return None
        offsets |= {(new_numbers[index] - old_numbers[index], new_numbers[index + 1] - old_numbers[index + 1])
                    for index in range(0, len(old_numbers), 2)}
    return offsets.pop() if len(offsets) == 1 else None


def compare_macro(reference, new, findings, notes):
    if reference["class"] != new["class"]:
        findings.append(f"class {new['class']}, reference {reference['class']}")
    for key in ("size", "origin"):
        old_value, new_value = reference[key], new[key]
        if old_value is None or new_value is None:
            if old_value != new_value:
                findings.append(f"{key} {'not given' if new_value is None else 'given'} in the new view only")
        elif tuple(map(grid, old_value)) != tuple(map(grid, new_value)):
            findings.append(f"{key} {new_value[0]:.3f} by {new_value[1]:.3f} um, "
                            f"reference {old_value[0]:.3f} by {old_value[1]:.3f} um")

    for pin_name in sorted(set(reference["pins"]) - set(new["pins"])):
        findings.append(f"pin {pin_name} is missing")
    for pin_name in sorted(set(new["pins"]) - set(reference["pins"])):
        findings.append(f"pin {pin_name} is not in the reference")

    for pin_name in sorted(set(reference["pins"]) & set(new["pins"])):
        old, pin = reference["pins"][pin_name], new["pins"][pin_name]
        for key in ("direction", "use"):
            if old[key] != pin[key]:
                findings.append(f"pin {pin_name} {key} {pin[key] or 'not given'}, reference {old[key] or 'not given'}")
        old_keys, new_keys = port_keys(old), port_keys(pin)
        if old_keys == new_keys:
            continue
        if len(old["ports"]) != len(pin["ports"]):
            findings.append(f"pin {pin_name} has {len(pin['ports'])} ports, reference {len(old['ports'])}")
            continue
        offset = shift_between(old_keys, new_keys)
        if offset is not None:
            findings.append(f"pin {pin_name} moved by ({offset[0] / 1000:+.3f}, {offset[1] / 1000:+.3f}) um")
            continue
        old_shapes = Counter(key for port in old_keys for key in port)
        new_shapes = Counter(key for port in new_keys for key in port)
        gone = sorted((old_shapes - new_shapes).elements())
        added = sorted((new_shapes - old_shapes).elements())
        detail = []
        if gone:
            detail.append(f"{len(gone)} shapes gone, the first {show(gone[0])}")
        if added:
            detail.append(f"{len(added)} shapes added, the first {show(added[0])}")
        findings.append(f"pin {pin_name} port shapes differ: {'; '.join(detail) or 'grouped into other ports'}")

    old_obstructions = Counter(shape_key(shape) for shape in reference["obstructions"])
    new_obstructions = Counter(shape_key(shape) for shape in new["obstructions"])
    gone = old_obstructions - new_obstructions
    added = new_obstructions - old_obstructions
    if gone or added:
        layers = sorted({key[1] for key in gone + added})
        text = f"obstructions differ on {', '.join(layers)}: {sum(gone.values())} shapes only in the reference, " \
               f"{sum(added.values())} only in the new view"
        old_layers = {key[1] for key in old_obstructions}
        new_layers = {key[1] for key in new_obstructions}
        if old_layers - new_layers:
            text += f"; layers only in the reference: {', '.join(sorted(old_layers - new_layers))}"
        if new_layers - old_layers:
            text += f"; layers only in the new view: {', '.join(sorted(new_layers - old_layers))}"
        notes.append(text)


def pin_edge(pin, size):
    """The edge that a pin's shapes touch (north, south, east or west), and its bounding box."""
    shapes = [shape for port in pin["ports"] for shape in port if shape[0] == "RECT"]
    if not shapes:
        raise LefError(f"pin {pin['name']} has no rectangle")
    x0 = min(shape[2][0] for shape in shapes)
    y0 = min(shape[2][1] for shape in shapes)
    x1 = max(shape[2][2] for shape in shapes)
    y1 = max(shape[2][3] for shape in shapes)
    width, height = size
    distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    edge = min(distances, key=distances.get)
    if distances[edge] > 0.001:
        raise LefError(f"pin {pin['name']} touches no edge")
    return edge, (x0, y0, x1, y1)


def shape_forms(pin):
    """Each shape's layer and its width and height, which a move along the outline keeps."""
    return sorted((shape[1], grid(shape[2][2] - shape[2][0]), grid(shape[2][3] - shape[2][1]))
                  for port in pin["ports"] for shape in port if shape[0] == "RECT")


def compare_moved(reference, new, findings, notes, placer_pins=False):
    """For an outline that changed: the same pins with the same direction, use, layers and shapes, each on its
    reference edge and in its reference order along that edge; the size and the moves are reported. With
    placer_pins, where a pin placer chose each pin's slot and layer inside its edge's region, a pin's layer and
    its order along the edge are counted in the notes instead of failing."""
    changed_layer = []
    if reference["class"] != new["class"]:
        findings.append(f"class {new['class']}, reference {reference['class']}")
    notes.append(f"size {new['size'][0]:.3f} by {new['size'][1]:.3f} um, reference "
                 f"{reference['size'][0]:.3f} by {reference['size'][1]:.3f} um")
    for pin_name in sorted(set(reference["pins"]) - set(new["pins"])):
        findings.append(f"pin {pin_name} is missing")
    for pin_name in sorted(set(new["pins"]) - set(reference["pins"])):
        findings.append(f"pin {pin_name} is not in the reference")
    common = sorted(set(reference["pins"]) & set(new["pins"]))
    places = {}
    for pin_name in common:
        old, pin = reference["pins"][pin_name], new["pins"][pin_name]
        for key in ("direction", "use"):
            if old[key] != pin[key]:
                findings.append(f"pin {pin_name} {key} {pin[key] or 'not given'}, reference {old[key] or 'not given'}")
        if old["use"] in ("POWER", "GROUND"):
            # Supply straps follow the outline, so only their layers are compared.
            old_layers = sorted({shape[1] for port in old["ports"] for shape in port})
            new_layers = sorted({shape[1] for port in pin["ports"] for shape in port})
            if old_layers != new_layers:
                findings.append(f"supply pin {pin_name} on {', '.join(new_layers)}, reference {', '.join(old_layers)}")
            else:
                notes.append(f"supply pin {pin_name} on {', '.join(new_layers)} as in the reference, "
                             f"{sum(map(len, pin['ports']))} shapes against {sum(map(len, old['ports']))}")
            continue
        if shape_forms(old) != shape_forms(pin):
            if placer_pins and len(shape_forms(old)) == len(shape_forms(pin)):
                changed_layer.append(pin_name)
            else:
                findings.append(f"pin {pin_name} shapes or layers differ from the reference")
        old_edge, old_box = pin_edge(old, reference["size"])
        new_edge, new_box = pin_edge(pin, new["size"])
        if old_edge != new_edge:
            findings.append(f"pin {pin_name} on the {new_edge} edge, reference {old_edge}")
            continue
        places[pin_name] = (new_edge, old_box, new_box)
    # Scan ports sit beside the band of their chain, which moves with the outline, so their order is judged
    # among themselves and the other ports' order among the others.
    scan = re.compile(r"^scan_(in|out)\b")
    groups = [(edge, kind) for edge in ("south", "north", "west", "east") for kind in ("ports", "scan ports")]
    for edge, kind in groups:
        pins = [name for name, place in places.items()
                if place[0] == edge and bool(scan.match(name)) == (kind == "scan ports")]
        if not pins:
            continue
        along = 0 if edge in ("south", "north") else 1
        centre = lambda box: (box[along] + box[along + 2]) / 2
        old_order = sorted(pins, key=lambda name: (centre(places[name][1]), name))
        new_order = sorted(pins, key=lambda name: (centre(places[name][2]), name))
        if old_order != new_order and placer_pins:
            unmoved = sum(a == b for a, b in zip(old_order, new_order))
            notes.append(f"{kind} on the {edge} edge in the pin placer's order: {len(pins) - unmoved} of "
                         f"{len(pins)} at another place in the order than in the reference")
        elif old_order != new_order:
            first = next(index for index, (a, b) in enumerate(zip(old_order, new_order)) if a != b)
            findings.append(f"{kind} on the {edge} edge change order, the first at place {first}: "
                            f"{new_order[first]} where the reference has {old_order[first]}")
        moves = [centre(places[name][2]) - centre(places[name][1]) for name in pins]
        notes.append(f"{len(pins)} {kind} on the {edge} edge{' in the reference order' if old_order == new_order else ''}, "
                     f"moved along it by {min(moves):+.3f} to {max(moves):+.3f} um")
    if changed_layer:
        notes.append(f"{len(changed_layer)} pins on another layer of their edge than in the reference, the pin "
                     f"placer's choice, the first {changed_layer[0]}")


def main():
    parser = argparse.ArgumentParser(description="Compare a block's abstract LEF with a reference pin for pin")
    parser.add_argument("--level", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--outline-moved", action="store_true",
                        help="the outline changed: compare edges, order and shapes, and report the moves")
    parser.add_argument("--placer-pins", action="store_true",
                        help="with --outline-moved: a pin placer chose the slots, so report order and layer changes")
    arguments = parser.parse_args()

    lines = []
    findings = []
    notes = []

    def note(text):
        lines.append(text)
        print(text)

    note(f"abstract of {arguments.level} against its reference")
    note(f"reference: {arguments.reference}")
    note(f"new: {arguments.new}")
    try:
        reference, _ = read_lef(arguments.reference)
        new, _ = read_lef(arguments.new)
        for label, macros in (("reference", reference), ("new view", new)):
            if arguments.level not in macros:
                raise LefError(f"the {label} holds no macro {arguments.level}: {', '.join(sorted(macros)) or 'none'}")
            if not macros[arguments.level]["pins"]:
                raise LefError(f"the {label} of {arguments.level} has no pin")
        old_macro, new_macro = reference[arguments.level], new[arguments.level]
        if arguments.outline_moved:
            compare_moved(old_macro, new_macro, findings, notes, arguments.placer_pins)
        else:
            compare_macro(old_macro, new_macro, findings, notes)
        shapes = sum(len(port) for pin in new_macro["pins"].values() for port in pin["ports"])
        note(f"{len(new_macro['pins'])} pins with {shapes} port shapes, size {new_macro['size'][0]:.3f} by "
             f"{new_macro['size'][1]:.3f} um, class {new_macro['class']}")
    except (LefError, OSError, ValueError, IndexError) as error:
        findings.append(str(error))

    for text in notes:
        note(f"note, not failed: {text}")
    for text in findings:
        note(f"LEF COMPARE FAIL {arguments.level}: {text}")
    if not findings and arguments.outline_moved:
        note(f"LEF COMPARE PASS {arguments.level}: class and every pin's direction and use match, each pin on its "
             f"reference edge" + (", layers and order as the notes give" if arguments.placer_pins else
                                  ", with its layers and shapes and in the reference order"))
    elif not findings:
        note(f"LEF COMPARE PASS {arguments.level}: size, class and every pin's direction, use and port shapes match"
             f"{'; obstructions differ' if notes else ''}")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
