#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_lib.py    Ports and corner order of the block's Liberty views
# ---------------------------------------------------------------------------

import argparse
import re
import statistics
import sys
from pathlib import Path

from check_lef import Unparsed, read_ports

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def get(self, key):
        values = self.attributes.get(key)
        return values[0] if values else None

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# ---------------------------------------------------------------------------
# Reader
# ---------------------------------------------------------------------------

def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unparsed(f"{path}: ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Unparsed(f"{path}: {expected!r} expected, {token!r} found near token {position}")
        position += 1
        return token

    def words(until):
        found = []
        while tokens[position] != until:
            token = take()
            if token != ",":
                found.append(token.strip('"'))
        take(until)
        return found

    def body(group):
        while True:
            token = take()
            if token == "}":
                return group
            name = token
            mark = take()
            if mark == ":":
                value = []
                while tokens[position] != ";":
                    value.append(take().strip('"'))
                take(";")
                group.attributes.setdefault(name, []).append(" ".join(value))
            elif mark == "(":
                arguments = words(")")
                if tokens[position] == "{":
                    take("{")
                    group.groups.append(body(Group(name, arguments)))
                else:
                    if tokens[position] == ";":
                        take(";")
                    group.attributes.setdefault(name, []).append(" ".join(arguments))
            else:
                raise Unparsed(f"{path}: unparsed statement {name} {mark}")

    if take() != "library":
        raise Unparsed(f"{path}: no library group")
    take("(")
    library = Group("library", words(")"))
    take("{")
    body(library)
    return library


def table_values(group):
    values = group.get("values")
    if values is None:
        raise Unparsed(f"table {group.kind} without values")
    return [float(word) for word in re.split(r"[\s,]+", values.strip()) if word]


# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

def read_view(path, top):
    library = read_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.names == [top]]
    if len(cells) != 1:
        raise Unparsed(f"{path}: {len(cells)} cells named {top}")
    cell = cells[0]
    bus_types = {group.names[0]: group for group in library.children("type")}

    ports = {}
    pins = []
    for pin in cell.children("pin"):
        pins.append((pin, pin.get("direction")))
    for bus in cell.children("bus"):
        direction = bus.get("direction")
        bits = bus.children("pin")
        if bits:
            pins.extend((bit, bit.get("direction") or direction) for bit in bits)
            continue
        bus_type = bus_types.get(bus.get("bus_type"))
        if bus_type is None:
            raise Unparsed(f"{path}: bus {bus.names[0]} has no type")
        low, high = sorted(int(bus_type.get(key)) for key in ("bit_from", "bit_to"))
        for bit in range(low, high + 1):
            ports[f"{bus.names[0]}[{bit}]"] = direction
    for pin, direction in pins:
        ports[pin.names[0]] = direction

    # Clock to output: the least and greatest delay of each arc
    arcs = {}
    periods = {}
    for pin, direction in pins:
        for timing in pin.children("timing"):
            kind = timing.get("timing_type")
            if kind in ("rising_edge", "falling_edge") and direction == "output":
                side = "early" if timing.get("sdf_cond") else "late"
                delays = [value for table in timing.groups if table.kind in ("cell_rise", "cell_fall")
                          for value in table_values(table)]
                if not delays:
                    raise Unparsed(f"{path}: arc {pin.names[0]} from {timing.get('related_pin')} has no delay table")
                arcs[(pin.names[0], timing.get("related_pin"), kind, side)] = (min(delays), max(delays))
            elif kind == "minimum_period":
                periods[pin.names[0]] = max(value for table in timing.groups for value in table_values(table))
    return {"library": library.names[0], "ports": ports, "arcs": arcs, "periods": periods}


def order_faults(faster, slower, fast_name, slow_name):
    faults = []
    for key in sorted(set(faster["arcs"]) | set(slower["arcs"])):
        if key not in faster["arcs"] or key not in slower["arcs"]:
            faults.append(f"arc {key[0]} from {key[1]} ({key[3]}) is in one of {fast_name} and {slow_name} only")
            continue
        fast_least, fast_most = faster["arcs"][key]
        slow_least, slow_most = slower["arcs"][key]
        if not (fast_least < slow_least and fast_most < slow_most):
            faults.append(f"clock to {key[0]} from {key[1]} ({key[3]}): {fast_name} {fast_least:.4f} to {fast_most:.4f} ns "
                          f"is not below {slow_name} {slow_least:.4f} to {slow_most:.4f} ns")
    for clock in sorted(set(faster["periods"]) | set(slower["periods"])):
        fast_period = faster["periods"].get(clock)
        slow_period = slower["periods"].get(clock)
        if fast_period is None or slow_period is None or not fast_period < slow_period:
            faults.append(f"minimum period of {clock}: {fast_name} {fast_period} ns is not below {slow_name} {slow_period} ns")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check the Liberty views of a block against its netlist and each other.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--slow", required=True, type=Path)
    parser.add_argument("--typ", required=True, type=Path)
    parser.add_argument("--fast", required=True, type=Path)
    args = parser.parse_args()

    corners = {"slow": args.slow, "typ": args.typ, "fast": args.fast}
    for path in [args.netlist, *corners.values()]:
        if not path.is_file():
            sys.exit(f"check_lib.py: FAIL, {path} not found")
    try:
        top, ports = read_ports(args.netlist)
        views = {name: read_view(path, top) for name, path in corners.items()}
    except (Unparsed, ValueError, IndexError, TypeError) as error:
        sys.exit(f"check_lib.py: FAIL, {error}")

    faults = []
    print(f"{'view':<6}{'library':<28}{'ports':>7}{'arcs':>7}{'clock to output, late (ns)':>30}  minimum period (ns)")
    for name, view in views.items():
        late = [most for (pin, clock, kind, side), (least, most) in view["arcs"].items() if side == "late"]
        if not late:
            faults.append(f"{name}: no clock-to-output arc")
            late = [float("nan")]
        spread = f"{min(late):.3f} / {statistics.median(late):.3f} / {max(late):.3f}"
        periods = ", ".join(f"{clock} {period:.3f}" for clock, period in sorted(view["periods"].items()))
        print(f"{name:<6}{view['library']:<28}{len(view['ports']):>7}{len(view['arcs']):>7}{spread:>30}  {periods}")

        for port in sorted(set(ports) - set(view["ports"])):
            faults.append(f"{name}: port {port} of the netlist is missing")
        for port in sorted(set(view["ports"]) - set(ports)):
            faults.append(f"{name}: pin {port} is no port of the netlist")
        for port in sorted(set(ports) & set(view["ports"])):
            if view["ports"][port] != ports[port]:
                faults.append(f"{name}: port {port} is {view['ports'][port]}, the netlist's is {ports[port]}")
        if not view["periods"]:
            faults.append(f"{name}: no clock has a minimum period")
        timed = {pin for (pin, clock, kind, side) in view["arcs"]}
        for port in sorted(port for port, direction in ports.items() if direction == "output"):
            if port not in timed:
                faults.append(f"{name}: output {port} has no clock-to-output arc")
    print("late clock to output: least / median / greatest of the arcs' greatest delays")

    # A view written with another corner loaded too keeps that corner's figures
    faults += order_faults(views["fast"], views["slow"], "fast", "slow")
    faults += order_faults(views["fast"], views["typ"], "fast", "typ")
    faults += order_faults(views["typ"], views["slow"], "typ", "slow")

    if faults:
        print(f"check_lib.py: FAIL, {len(faults)} faults")
        for fault in faults[:20]:
            print(f"    {fault}")
        sys.exit(1)
    print(f"check_lib.py: PASS, {len(ports)} ports in every view, the fast view below the slow one on "
          f"{len(views['fast']['arcs'])} clock-to-output arcs and {len(views['fast']['periods'])} minimum periods, the typical between")


if __name__ == "__main__":
    main()
