#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# find_nets.py    Start nets that carry given control functions
# ---------------------------------------------------------------------------
"""Lists the nets of a gate-level netlist whose value depends only on a
given set of register outputs, with each such net written as a cube of
those signals where it is one.

Registers, latches, clock gates and macros cut the logic: their outputs are
free inputs. The support signals are walked through every assignment, while
the other free inputs take random values in two independent draws; a net
whose pattern differs between the draws reads something else and is left
out."""

import argparse
import random
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------


def read_liberty(path):
    """Returns {cell: (outputs {pin: function or None}, inputs, sequential)}."""
    cells = {}
    name = None
    pin = None
    text = open(path).read()
    for line in text.splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            name = match.group(1)
            cells[name] = [{}, [], False]
            pin = None
            continue
        if name is None:
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r'\s*(ff|latch|statetable|clock_gating_integrated_cell)\b', line):
            cells[name][2] = True
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and pin is not None:
            if match.group(1) == "output":
                cells[name][0].setdefault(pin, None)
            elif match.group(1) == "input":
                cells[name][1].append(pin)
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and pin is not None:
            cells[name][0][pin] = match.group(1)
    return cells


def compile_function(function):
    """Turns a Liberty function into a Python expression on pin names."""
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b1\b", "ONES", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return compile(expression.strip(), function, "eval")


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[[^\]]*\]|\S")


def read_netlist(path):
    """Returns the instances [(cell, name, {pin: net})] and assigns."""
    instances = []
    assigns = []
    statement = []
    for line in open(path):
        line = line.split("//")[0]
        if not line.strip():
            continue
        statement.append(line)
        if ";" not in line:
            continue
        text = " ".join(statement).strip()
        statement = []
        if re.match(r"(module|endmodule|input|output|wire|inout)\b", text):
            continue
        match = re.match(r"assign\s+(\S+(?:\s*\[[^\]]*\])?)\s*=\s*(.+?)\s*;", text)
        if match:
            assigns.append((match.group(1).replace(" ", ""), match.group(2).replace(" ", "")))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;", text, re.S)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s*|[^()]*?)\s*\)", body):
            net = net.strip()
            if net:
                pins[pin] = net
        instances.append((cell, name.strip(), pins))
    return instances, assigns


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:]
    return net.replace(" ", "")


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------


def simulate(instances, assigns, library, support, width, seed):
    """Returns {net: pattern} with the support walked and the rest random."""
    ones = (1 << width) - 1
    generator = random.Random(seed)
    values = {}
    for index, net in enumerate(support):
        pattern = 0
        for bit in range(width):
            if (bit >> index) & 1:
                pattern |= 1 << bit
        values[net] = pattern

    drivers = {}
    loads = defaultdict(list)
    combinational = []
    for cell, name, pins in instances:
        outputs, inputs, sequential = library.get(cell, ({}, [], True))
        is_logic = not sequential and all(outputs.get(pin) for pin in outputs) and outputs
        for pin, net in pins.items():
            net = clean(net)
            if pin in outputs:
                drivers[net] = (cell, name, pin)
                if not is_logic and net not in values:
                    values[net] = generator.getrandbits(width)
            else:
                loads[net].append((cell, name, pin))
        if is_logic:
            combinational.append((cell, name, pins))

    functions = {}
    for cell, (outputs, _, _) in library.items():
        for pin, function in outputs.items():
            if function:
                functions[(cell, pin)] = compile_function(function)

    # Levelized evaluation by repeated sweeps
    pending = combinational
    for left, right in assigns:
        left, right = clean(left), clean(right)
        if right in ("1'b0", "1'h0"):
            values[left] = 0
        elif right in ("1'b1", "1'h1"):
            values[left] = ones
    while pending:
        remaining = []
        for cell, name, pins in pending:
            outputs, inputs, _ = library[cell]
            known = {}
            ready = True
            for pin in inputs:
                net = clean(pins.get(pin, "1'b0"))
                if net in ("1'b0", "1'h0"):
                    known[pin] = 0
                elif net in ("1'b1", "1'h1"):
                    known[pin] = ones
                elif net in values:
                    known[pin] = values[net]
                elif net not in drivers:
                    known[pin] = generator.getrandbits(width)
                    values[net] = known[pin]
                else:
                    ready = False
                    break
            if not ready:
                remaining.append((cell, name, pins))
                continue
            for pin in outputs:
                if pin in pins:
                    values[clean(pins[pin])] = eval(functions[(cell, pin)], {"v": known, "ONES": ones}) & ones
        if len(remaining) == len(pending):
            for cell, name, pins in remaining:
                for pin in library[cell][0]:
                    if pin in pins:
                        values.setdefault(clean(pins[pin]), generator.getrandbits(width))
            break
        pending = remaining
        for left, right in assigns:
            left, right = clean(left), clean(right)
            if right in values:
                values[left] = values[right]
    return values, drivers, loads


def describe(pattern, support, width):
    """Writes a pattern as a cube or the complement of one, else its support."""
    ones = (1 << width) - 1
    for inverted, target in ((False, pattern), (True, ~pattern & ones)):
        if target == 0:
            continue
        literals = []
        cube = ones
        for index, net in enumerate(support):
            mask = 0
            for bit in range(width):
                if (bit >> index) & 1:
                    mask |= 1 << bit
            if target & mask == target:
                literals.append(net)
                cube &= mask
            elif target & ~mask & ones == target:
                literals.append("~" + net)
                cube &= ~mask & ones
        if cube == target:
            text = " & ".join(literals) if literals else "1"
            return ("~(" + text + ")") if inverted else text
    depends = []
    for index, net in enumerate(support):
        shift = 1 << index
        mask = 0
        for bit in range(width):
            if not (bit >> index) & 1:
                mask |= 1 << bit
        if ((pattern & mask) << shift) != (pattern & (mask << shift)):
            depends.append(net)
    return "f(" + ", ".join(depends) + ")"


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--support", nargs="+", required=True)
    parser.add_argument("--prefix", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    instances, assigns = read_netlist(arguments.netlist)

    # A register's name stands for the net on its Q pin
    outputs = {}
    for cell, name, pins in instances:
        if "Q" in pins:
            outputs[clean(name).split("$")[0]] = clean(pins["Q"])
    driven = {clean(net) for _, _, pins in instances for pin, net in pins.items()}
    support = [outputs.get(name, name) if name in outputs else name for name in arguments.support]
    labels = dict(zip(support, arguments.support))
    if len(support) > 14:
        sys.exit("at most 14 support signals")
    width = 1 << len(support)
    first, drivers, loads = simulate(instances, assigns, library, support, width, 1)
    second, _, _ = simulate(instances, assigns, library, support, width, 2)

    missing = [net for net in support if net not in drivers]
    if missing:
        sys.exit("support nets without a driver: " + " ".join(missing))

    rows = []
    for net, pattern in first.items():
        if net in support or second.get(net) != pattern or net not in drivers:
            continue
        cell, name, pin = drivers[net]
        if arguments.prefix and not name.startswith(arguments.prefix):
            continue
        function = describe(pattern, support, width)
        for net_name, label in labels.items():
            function = re.sub(re.escape(net_name) + r"(?![\w\]])", label, function)
        rows.append((function, net, name, cell, len(loads[net])))
    with open(arguments.out, "w") as out:
        out.write("net\tdriver\tcell\tloads\tfunction\n")
        for function, net, name, cell, count in sorted(rows):
            out.write(f"{net}\t{name}\t{cell}\t{count}\t{function}\n")
    print(f"{len(rows)} nets depend only on the {len(support)} support signals; written to {arguments.out}")


if __name__ == "__main__":
    main()
