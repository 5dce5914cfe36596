#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_lef.py    Abstract of the block against its routed layout
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# Pin shapes may differ from the layout by rounding to the LEF's 0.01 um
TOLERANCE_UM = 0.005

# DEF orientations as maps of a pin shape's corner about the pin's origin
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Unparsed(Exception):
    pass


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_lef(path):
    text = path.read_text()
    macros = re.findall(r"^MACRO\s+(\S+)\s*$", text, re.M)
    if len(macros) != 1:
        raise Unparsed(f"{path} holds {len(macros)} macros, not one")
    name = macros[0]
    body = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if not body:
        raise Unparsed(f"{path}: no END {name}")
    body = body.group(1)

    macro = {"name": name, "pins": {}, "obstructions": {}}
    for key, pattern in (("class", r"^\s*CLASS\s+(.+?)\s*;"), ("size", r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;"),
                         ("origin", r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;"), ("foreign", r"^\s*FOREIGN\s+\S+\s+(\S+)\s+(\S+)\s*;")):
        found = re.search(pattern, body, re.M)
        macro[key] = found.groups() if found else None

    pin_pattern = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", re.M | re.S)
    for found in pin_pattern.finditer(body):
        pin_name, pin_body, end_name = found.groups()
        if end_name != pin_name:
            raise Unparsed(f"{path}: PIN {pin_name} ends as {end_name}")
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        macro["pins"][pin_name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": read_shapes(path, pin_body),
        }

    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obstruction:
        for layer, box in read_shapes(path, obstruction.group(1)):
            macro["obstructions"].setdefault(layer, []).append(box)
    return macro


def read_shapes(path, text):
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0] in ("PORT", "END", "DIRECTION", "USE", "SHAPE", "CLASS") or words[0].startswith("ANTENNA"):
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer and len(words) == 5:
            shapes.append((layer, tuple(float(word) for word in words[1:])))
        else:
            raise Unparsed(f"{path}: unparsed line {line.strip()!r}")
    return shapes


def read_def(path):
    units = None
    die = None
    pins = {}
    used = {}
    section = None
    current = None
    with path.open() as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise Unparsed(f"{path}: die area is not a rectangle: {line.strip()}")
                    die = tuple(numbers)
                elif words[0] in ("PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "PINS":
                current = read_def_pin(path, line, words, pins, current)
            else:
                for word in words:
                    if word.startswith(("Metal", "TopMetal")) and re.fullmatch(r"(Top)?Metal\d", word):
                        used[word] = used.get(word, 0) + 1
    if units is None or die is None or not pins:
        raise Unparsed(f"{path}: no units, die area or pins")

    scale = 1.0 / units
    layout = {"die": tuple(value * scale for value in die), "pins": {}, "used": used}
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            layout["pins"][name] = {"use": pin["use"], "direction": pin["direction"], "shapes": []}
            continue
        if pin["place"] is None or len(pin["shapes"]) != 1:
            raise Unparsed(f"{path}: pin {name} has {len(pin['shapes'])} shapes or no placement")
        x, y, orientation = pin["place"]
        layer, (lx, ly, ux, uy) = pin["shapes"][0]
        turn = ORIENTATIONS.get(orientation)
        if turn is None:
            raise Unparsed(f"{path}: pin {name} has orientation {orientation}")
        corners = [turn(lx, ly), turn(ux, uy)]
        xs = sorted(x + corner[0] for corner in corners)
        ys = sorted(y + corner[1] for corner in corners)
        box = (xs[0] * scale, ys[0] * scale, xs[1] * scale, ys[1] * scale)
        layout["pins"][name] = {"use": "SIGNAL", "direction": pin["direction"], "shapes": [(layer, box)]}
    return layout


def read_def_pin(path, line, words, pins, current):
    if words[0] == "-":
        current = words[1]
        use = re.search(r"\+\s*USE\s+(\S+)", line)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", line)
        pins[current] = {"use": use.group(1) if use else "SIGNAL",
                         "direction": direction.group(1) if direction else None,
                         "shapes": [], "place": None}
        return current
    if current is None:
        raise Unparsed(f"{path}: pin line outside a pin: {line.strip()}")
    layer = re.match(r"\s*\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
    place = re.match(r"\s*\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
    if layer:
        pins[current]["shapes"].append((layer.group(1), tuple(float(value) for value in layer.groups()[1:])))
    elif place:
        if pins[current]["use"] == "SIGNAL" and pins[current]["place"] is not None:
            raise Unparsed(f"{path}: signal pin {current} has several ports")
        pins[current]["place"] = (float(place.group(1)), float(place.group(2)), place.group(3))
    elif not re.match(r"\s*\+\s*PORT\s*$", line):
        raise Unparsed(f"{path}: unparsed pin line {line.strip()!r}")
    return current


def read_ports(path):
    text = path.read_text()
    header = re.search(r"^\s*module\s+(\S+)\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not header:
        raise Unparsed(f"{path}: no module header")
    declared = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            declared[name.strip()] = (direction, width)
    ports = {}
    for name in (word.strip() for word in header.group(2).split(",")):
        if name not in declared:
            raise Unparsed(f"{path}: port {name} is not declared")
        direction, width = declared[name]
        if width:
            high, low = (int(value) for value in re.findall(r"\d+", width))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return header.group(1), ports


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def near(one, other):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(one, other))


def covers(boxes, area):
    """True where the union of the boxes holds the whole area."""
    lx, ly, ux, uy = area
    xs = sorted({lx, ux} | {x for box in boxes for x in (box[0], box[2]) if lx < x < ux})
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        reach = ly
        for low, high in spans:
            if low > reach + 1e-9:
                break
            reach = max(reach, high)
        if reach < uy - 1e-9:
            return False
    return True


def edge_of(box, die):
    lx, ly, ux, uy = die
    edges = [name for name, touches in (("west", abs(box[0] - lx) <= TOLERANCE_UM), ("east", abs(box[2] - ux) <= TOLERANCE_UM),
                                        ("south", abs(box[1] - ly) <= TOLERANCE_UM), ("north", abs(box[3] - uy) <= TOLERANCE_UM))
             if touches]
    return edges[0] if len(edges) == 1 else None


def check(lef, layout, top, ports, supplies, supply_layer, free_layers):
    faults = []
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]

    # Outline
    if lef["name"] != top:
        faults.append(f"the macro is {lef['name']}, not {top}")
    if not lef["class"] or lef["class"][0].split()[0] != "BLOCK":
        faults.append(f"class {lef['class']} is not BLOCK")
    if not lef["size"] or not near([float(value) for value in lef["size"]], (width, height)):
        faults.append(f"size {lef['size']} is not the die's {width:.2f} by {height:.2f}")
    for key in ("origin", "foreign"):
        if lef[key] and not near([float(value) for value in lef[key]], (die[0], die[1])):
            faults.append(f"{key} {lef[key]} is not the die's corner")

    # Signal pins
    signal = {name for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    layout_signal = {name for name, pin in layout["pins"].items() if pin["use"] == "SIGNAL"}
    for name in sorted(set(ports) - signal):
        faults.append(f"port {name} has no pin")
    for name in sorted(signal - set(ports)):
        faults.append(f"pin {name} is no port of the netlist")
    for name in sorted(layout_signal ^ set(ports)):
        faults.append(f"the layout and the netlist disagree on port {name}")
    for name in sorted(signal & layout_signal):
        pin = lef["pins"][name]
        expected_layer, expected_box = layout["pins"][name]["shapes"][0]
        if pin["direction"] != layout["pins"][name]["direction"]:
            faults.append(f"pin {name} is {pin['direction']}, the layout's is {layout['pins'][name]['direction']}")
        if len(pin["shapes"]) != 1:
            faults.append(f"pin {name} has {len(pin['shapes'])} shapes, not one")
            continue
        layer, box = pin["shapes"][0]
        if layer != expected_layer:
            faults.append(f"pin {name} is on {layer}, the layout's on {expected_layer}")
        if not near(box, expected_box):
            faults.append(f"pin {name} at {box} stands apart from the layout's {expected_box}")
        expected_edge = edge_of(expected_box, die)
        if edge_of(box, die) is None or edge_of(box, die) != expected_edge:
            faults.append(f"pin {name} is not on the layout's {expected_edge} edge")

    # Supply pins
    for name, use in supplies.items():
        pin = lef["pins"].get(name)
        if pin is None:
            faults.append(f"supply pin {name} is missing")
            continue
        if pin["use"] != use:
            faults.append(f"supply pin {name} has use {pin['use']}, not {use}")
        if not pin["shapes"]:
            faults.append(f"supply pin {name} has no shape")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [supply_layer]:
            faults.append(f"supply pin {name} is on {', '.join(layers) or 'no layer'}, not {supply_layer} alone")
    for name in sorted(set(lef["pins"]) - signal - set(supplies)):
        faults.append(f"pin {name} is neither a port nor a named supply")

    # Obstructions: every metal that the layout routes is closed over the die
    used = {layer for layer in layout["used"] if layer not in free_layers}
    obstructed = set(lef["obstructions"])
    for layer in sorted(used - obstructed):
        faults.append(f"{layer} is used by the layout and not obstructed")
    for layer in sorted(obstructed - used):
        faults.append(f"{layer} is obstructed and not used by the layout")
    for layer in sorted(used & obstructed):
        if not covers(lef["obstructions"][layer], die):
            faults.append(f"the obstruction on {layer} leaves part of the die open")
    for layer in free_layers:
        if layer in obstructed:
            faults.append(f"{layer} is obstructed, and must stay free for the top")
        shapes = [name for name, pin in lef["pins"].items() if any(shape[0] == layer for shape in pin["shapes"])]
        if shapes:
            faults.append(f"{layer} carries pins {', '.join(sorted(shapes)[:5])}")
        if layout["used"].get(layer):
            faults.append(f"the layout routes on {layer}")

    summary = (f"{lef['name']} {width:.2f} x {height:.2f} um, {len(signal)} signal pins, "
               f"supplies {', '.join(supplies)} on {supply_layer}, obstructed {', '.join(sorted(obstructed))}")
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description="Check a block's LEF abstract against its routed DEF and netlist.")
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("--free-layer", nargs="*", default=["TopMetal2"])
    args = parser.parse_args()

    for path in (args.lef, args.def_file, args.netlist):
        if not path.is_file():
            sys.exit(f"check_lef.py: FAIL, {path} not found")
    try:
        lef = read_lef(args.lef)
        layout = read_def(args.def_file)
        top, ports = read_ports(args.netlist)
    except (Unparsed, ValueError) as error:
        sys.exit(f"check_lef.py: FAIL, {error}")

    faults, summary = check(lef, layout, top, ports, {args.power: "POWER", args.ground: "GROUND"},
                            args.supply_layer, args.free_layer)
    print(f"{args.lef}: {summary}")
    if faults:
        print(f"check_lef.py: FAIL, {len(faults)} faults")
        for fault in faults[:20]:
            print(f"    {fault}")
        sys.exit(1)
    print("check_lef.py: PASS")


if __name__ == "__main__":
    main()
