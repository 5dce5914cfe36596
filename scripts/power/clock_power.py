#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_power.py    Clock power of a power run by tree level
# ---------------------------------------------------------------------------

import argparse
import collections
import json
import math
import re
import sys
import textwrap
import time
from pathlib import Path

from power import (MODES, UNITS, PowerError, fail, need_file, number, read_instances, read_structure, read_table,
                   rst_table, sha256_prefix, unit_of)

# ---------------------------------------------------------------------------
# Tree levels and bins
# ---------------------------------------------------------------------------

ROOT_GATE     = "u_clock.u_root_gate.u_cell"
RTL_GATE      = re.compile(r"^u_clock\.u_\w+_gate\.u_cell$|^u_\w+_clock_gate$")
REGISTER_GATE = "clockgate$"
SPARE         = re.compile(r"^spare_g\d+_")
GATE_CLOCK    = "CLK"
GATE_ENABLE   = "GATE"

LEVELS = {
    "root_gate":      "root gate",
    "branch_gates":   "branch gates",
    "upper_tree":     "upper tree",
    "leaf_buffers":   "leaf buffers",
    "register_gates": "register-level gates",
    "gate_buffers":   "buffers behind register-level gates",
    "register_pins":  "register clock pins",
    "wires":          "wires",
}
CELL_LEVELS = ["root_gate", "branch_gates", "upper_tree", "leaf_buffers", "register_gates", "gate_buffers"]
NOT_APPLICABLE = {("register_pins", "switching"), ("register_pins", "leakage"), ("wires", "internal"),
                  ("wires", "leakage")}

LOAD_KINDS = {
    "register":   "register clock pins",
    "clock_gate": "gate clock pins",
    "clock_tree": "tree cell inputs",
    "macro":      "SRAM clock pins",
}

OPEN_BINS  = ["clock stopped", "0", "< 1%", "1-10%", "10-50%", "50-90%", "90-99%", ">= 99%"]
OPEN_EDGES = [(0.01, "< 1%"), (0.10, "1-10%"), (0.50, "10-50%"), (0.90, "50-90%"), (0.99, "90-99%")]
SIZE_BINS  = [(1, 1), (2, 2), (3, 3), (4, 4), (5, 5), (6, 6), (7, 7), (8, 8), (9, 16), (17, 32), (33, 64),
              (65, None)]

# The flop's clock pin energy is read out of reset and scan with D equal to Q,
# so that no data edge is charged to the clock
QUIET_STATE = {"RESET_B": True, "SCE": False}
QUIET_EQUAL = ("D", "Q")

# The power tool gives no slews, so the energy is read at a stated slew near
# that of the sinks in the timing reports, and at the constraints' clock limit
TYPICAL_SLEW_NS   = 0.1
MAX_CLOCK_SLEW_NS = 0.3

# A tree cell with one tree cell as its load and less wire than this only adds delay
SHORT_WIRE_PF = 0.010

# Switching power that the tool gives against 0.5 C V^2 per toggle, summed over the clock nets
MODEL_TOLERANCE = 0.03

# Digits of the power tool's figures, and of the summary's mW
POWER_DIGITS   = 6
SUMMARY_DIGITS = 6


def modes():
    return [mode for mode, _, _ in MODES]


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
PUNCTUATION = set("(){}:;,")


def parse_liberty(path):
    """Groups of a Liberty file as nested dicts of name, args, attributes, complex attributes and groups."""
    text = need_file(path, "Liberty").read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    count = len(tokens)

    def at(position):
        return tokens[position] if position < count else ""

    def unparsed(position):
        fail(f"unparsed Liberty in {path} near: {' '.join(tokens[max(0, position - 3):position + 6])}")

    root = {"name": "", "args": [], "attributes": {}, "complex": {}, "groups": []}
    stack = [root]
    index = 0
    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                unparsed(index)
            stack.pop()
            index += 1
            if at(index) == ";":
                index += 1
            continue
        if token in PUNCTUATION:
            unparsed(index)

        if at(index + 1) == ":":
            value = at(index + 2)
            if not value or value in PUNCTUATION:
                unparsed(index)
            stack[-1]["attributes"][token] = value.strip('"')
            index += 3
            if at(index) == ";":
                index += 1
            continue

        if at(index + 1) != "(":
            unparsed(index)
        end = index + 2
        args, parts = [], []
        while at(end) != ")":
            if end >= count:
                unparsed(index)
            if at(end) == ",":
                args.append("".join(parts))
                parts = []
            else:
                parts.append(at(end).strip('"'))
            end += 1
        if parts:
            args.append("".join(parts))
        index = end + 1
        if at(index) == "{":
            group = {"name": token, "args": args, "attributes": {}, "complex": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1]["complex"][token] = args
            if at(index) == ";":
                index += 1
    if len(stack) != 1:
        fail(f"{path} ends inside the Liberty group {stack[-1]['name']} ({', '.join(stack[-1]['args'])})")
    return root


def bus_bits(name):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    high, low = int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{match.group(1)}[{bit}]" for bit in range(high, low + step, step)]


def cell_pins(cell_group):
    pins = {}

    def add(group, inherited):
        attributes = dict(inherited)
        attributes.update(group["attributes"])
        if group["name"] == "bus":
            for member in group["groups"]:
                if member["name"] == "pin":
                    add(member, attributes)
            return
        internal = [item for item in group["groups"] if item["name"] == "internal_power"]
        for arg in group["args"]:
            for name in bus_bits(arg):
                pins[name] = {"attributes": attributes, "internal": internal}

    for group in cell_group["groups"]:
        if group["name"] in ("pin", "bus"):
            add(group, {})
    return pins


def read_liberty(paths):
    """Cells with their pins, and the supply voltage, of the typical-corner libraries."""
    cells = {}
    voltage = None
    for path in paths:
        libraries = [group for group in parse_liberty(path)["groups"] if group["name"] == "library"]
        if len(libraries) != 1:
            fail(f"{path} holds {len(libraries)} library groups")
        library = libraries[0]
        if library["complex"].get("capacitive_load_unit") not in (["1", "pf"], ["1", "pF"]):
            fail(f"{path} has capacitive_load_unit {library['complex'].get('capacitive_load_unit')}, not (1,pf)")
        if library["attributes"].get("time_unit") != "1ns":
            fail(f"{path} has time_unit {library['attributes'].get('time_unit')}, not 1ns")
        nominal = liberty_number(library["attributes"].get("nom_voltage", ""), f"nom_voltage of {path}")
        if voltage is not None and abs(nominal - voltage) > 1e-9:
            fail(f"{path} is at {nominal} V and the other libraries at {voltage} V")
        voltage = nominal
        for group in library["groups"]:
            if group["name"] == "cell":
                cells[group["args"][0]] = cell_pins(group)
    if not cells:
        fail("no cells in the Liberty files")
    return cells, voltage


def cell_function(pins):
    """buffer, inverter or None, from the one input and one output of a cell."""
    inputs = [name for name, pin in pins.items() if pin["attributes"].get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin["attributes"].get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = pins[outputs[0]]["attributes"].get("function")
    if not function or {token for token in when_tokens(function) if PIN_NAME.fullmatch(token)} != {inputs[0]}:
        return None
    values = [evaluate_when(function, {inputs[0]: value}) for value in (False, True)]
    return {(False, True): "buffer", (True, False): "inverter"}.get(tuple(values))


def liberty_number(text, what):
    try:
        value = float(text)
    except ValueError:
        value = None
    if value is None or not math.isfinite(value):
        fail(f"unparsed {what} '{text}' in the Liberty files")
    return value


def pin_capacitance(library, reference, pin):
    pins = library.get(reference)
    if pins is None:
        fail(f"cell {reference} is not in the Liberty files")
    if pin not in pins or "capacitance" not in pins[pin]["attributes"]:
        fail(f"pin {reference}/{pin} has no capacitance in the Liberty files")
    return liberty_number(pins[pin]["attributes"]["capacitance"], f"capacitance of {reference}/{pin}")


# ---------------------------------------------------------------------------
# Clock pin energy of the flops
# ---------------------------------------------------------------------------

WHEN_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!()*&|+^'])")
PIN_NAME = re.compile(r"[A-Za-z_][\w\[\]]*")


def when_tokens(text):
    tokens = []
    position = 0
    while position < len(text.rstrip()):
        match = WHEN_TOKEN.match(text, position)
        if not match:
            fail(f"unparsed when condition '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


def evaluate_when(text, state):
    """Value of a Liberty when condition, with ! and ' for not, * & or a space for and, + | for or, ^ for xor."""
    tokens = when_tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                fail(f"unbalanced parenthesis in when condition '{text}'")
        elif token == "!":
            value = not primary()
        elif token in ("0", "1"):
            value = token == "1"
        elif PIN_NAME.fullmatch(token):
            if token not in state:
                fail(f"when condition '{text}' names {token}, which the quiet state does not set")
            value = state[token]
        else:
            fail(f"unparsed when condition '{text}'")
        while peek() == "'":
            take()
            value = not value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = value != primary()
        return value

    def both():
        value = exclusive()
        while peek() in ("*", "&") or (peek() and peek() not in (")", "+", "|", "'", "^")):
            if peek() in ("*", "&"):
                take()
            value = exclusive() and value
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = both() or value
        return value

    result = either()
    if position != len(tokens):
        fail(f"unparsed when condition '{text}'")
    return result


def table_value(group, slew, where):
    """One-dimensional Liberty table at an input slew, linear between points and held at the ends."""
    values = group["complex"].get("values")
    if not values or len(values) != 1:
        fail(f"{where} is not a one-dimensional table")
    points = [liberty_number(text, f"value of {where}") for text in values[0].split(",")]
    if len(points) == 1:
        return points[0]
    index = group["complex"].get("index_1")
    if not index or len(index) != 1:
        fail(f"{where} has no index_1")
    slews = [liberty_number(text, f"index of {where}") for text in index[0].split(",")]
    if len(slews) != len(points) or slews != sorted(slews):
        fail(f"{where} has {len(slews)} slews for {len(points)} values")
    if slew <= slews[0]:
        return points[0]
    for left, right, low, high in zip(slews, slews[1:], points, points[1:]):
        if slew <= right:
            return low + (high - low) * (slew - left) / (right - left)
    return points[-1]


def clock_pin_energy(library, reference, pin, slew):
    """Mean energy in pJ of one toggle of a flop's clock pin in the quiet state."""
    groups = library.get(reference, {}).get(pin, {}).get("internal")
    if not groups:
        fail(f"clock pin {reference}/{pin} has no internal_power in the Liberty files")
    names = set()
    for group in groups:
        if "when" in group["attributes"]:
            names |= {token for token in when_tokens(group["attributes"]["when"]) if PIN_NAME.fullmatch(token)}
    free = sorted(names - set(QUIET_STATE) - set(QUIET_EQUAL))

    energies = []
    for value in (False, True):
        for combination in range(1 << len(free)):
            state = dict(QUIET_STATE)
            state.update({name: value for name in QUIET_EQUAL})
            state.update({name: bool(combination >> bit & 1) for bit, name in enumerate(free)})
            chosen = [group for group in groups
                      if "when" in group["attributes"] and evaluate_when(group["attributes"]["when"], state)]
            if not chosen:
                chosen = [group for group in groups if "when" not in group["attributes"]]
            if len(chosen) != 1:
                fail(f"{len(chosen)} internal_power groups of {reference}/{pin} match the quiet state {state}")
            edges = []
            for edge in ("rise_power", "fall_power"):
                tables = [item for item in chosen[0]["groups"] if item["name"] in (edge, "power")]
                if len(tables) != 1:
                    fail(f"internal_power of {reference}/{pin} has no single {edge} table")
                edges.append(table_value(tables[0], slew, f"{edge} of {reference}/{pin}"))
            energies.append(sum(edges) / 2)
    return sum(energies) / len(energies)


# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

SPEF_UNITS = {"PF": 1.0, "FF": 1e-3}


def read_spef(path, nets):
    """Total capacitance in pF and the connections of the given nets, and the file's PIN_CAP setting."""
    names = {}
    found = {}
    pin_cap = "INPUT_OUTPUT"
    scale = None
    delimiter = ":"
    current = None
    in_names = False

    def resolve(name):
        return names.get(name, name).replace("\\", "")

    with open(need_file(path, "parasitics")) as stream:
        for line_number, line in enumerate(stream, 1):
            if line.startswith("*D_NET"):
                in_names = False
                words = line.split()
                if len(words) != 3:
                    fail(f"unparsed line {line_number} of {path}: {line.strip()}")
                net = resolve(words[1])
                current = None
                if net in nets:
                    if net in found:
                        fail(f"net {net} has two *D_NET sections in {path}")
                    if scale is None:
                        fail(f"{path} has no *C_UNIT before its first net")
                    total = number(words[2], f"capacitance of {net}", path, line_number) * scale
                    current = found[net] = {"total": total, "pins": set(), "ports": set(), "types": {}}
                continue
            if current is not None:
                if line.startswith("*I "):
                    words = line.split()
                    instance, _, pin = words[1].rpartition(delimiter)
                    if not instance or len(words) < 3:
                        fail(f"unparsed line {line_number} of {path}: {line.strip()}")
                    current["pins"].add((resolve(instance), pin))
                    if "*D" in words[:-1]:
                        current["types"][resolve(instance)] = words[words.index("*D") + 1]
                elif line.startswith("*P "):
                    current["ports"].add(resolve(line.split()[1]))
                elif line.startswith("*END"):
                    current = None
                continue
            if in_names:
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
                    continue
                in_names = False
            if line.startswith("*NAME_MAP"):
                in_names = True
            elif line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2].upper() not in SPEF_UNITS:
                    fail(f"unparsed line {line_number} of {path}: {line.strip()}")
                scale = number(words[1], "capacitance unit", path, line_number) * SPEF_UNITS[words[2].upper()]
            elif line.startswith("*DELIMITER"):
                delimiter = line.split()[1]
            elif line.startswith("*DESIGN_FLOW"):
                match = re.search(r'"PIN_CAP\s+(\w+)"', line)
                if match:
                    pin_cap = match.group(1)
    if pin_cap not in ("NONE", "INPUT_OUTPUT", "INPUT_ONLY"):
        fail(f"{path} has PIN_CAP {pin_cap}, which the wire split does not know")
    missing = sorted(nets - set(found))
    if missing:
        fail(f"{len(missing)} clock nets have no *D_NET in {path}, {missing[0]} among them")
    return found, pin_cap


# ---------------------------------------------------------------------------
# Power run
# ---------------------------------------------------------------------------

def read_toggles(path):
    toggles = {}
    for line_number, line in enumerate(need_file(path, "net toggle list").read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0] or not fields[1].isdigit() or fields[0] in toggles:
            fail(f"unparsed line {line_number} of {path}: {line}")
        toggles[fields[0]] = int(fields[1])
    if not toggles:
        fail(f"net toggle list {path} is empty")
    return toggles


def read_signatures(path):
    signatures = {}
    for line_number, line in enumerate(need_file(path, "clock net list").read_text().splitlines(), 1):
        fields = line.split("\t")
        if (len(fields) != 3 or not fields[0] or not fields[1].isdigit()
                or not re.fullmatch(r"[0-9a-f]{16}", fields[2]) or fields[0] in signatures):
            fail(f"unparsed line {line_number} of {path}: {line}")
        signatures[fields[0]] = (int(fields[1]), fields[2])
    if not signatures:
        fail(f"clock net list {path} is empty")
    return signatures


def read_summary(path):
    try:
        summary = json.loads(need_file(path, "power run summary").read_text())
    except json.JSONDecodeError as error:
        fail(f"unparsed power run summary {path}: {error}")
    for mode in modes():
        run = summary.get("runs", {}).get(mode, {})
        if not all(key in run for key in ("start_ns", "end_ns", "cycles")):
            fail(f"{path} has no window for the {mode} run")
        if run["end_ns"] <= run["start_ns"]:
            fail(f"the {mode} window of {path} is empty")
        classes = summary.get("classes_mw", {}).get(mode, {})
        if "clock tree" not in classes or "clock gates" not in classes:
            fail(f"{path} has no clock tree or clock gate power for the {mode} run")
    if "clock" not in summary or "parasitics_sha256" not in summary:
        fail(f"{path} names no clock or parasitics")
    return summary


# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

class Tree:
    """Connectivity of the clock nets and the tree level of every clock cell."""

    def __init__(self, structure_dir, library):
        self.cells, self.ports, self.clocks, self.clock_nets = read_structure(structure_dir)
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pin_net = {}
        self.clock_flags = set()
        clock_pins = collections.defaultdict(list)
        for cell, pin, direction, net, clock in read_table(structure_dir / "pins.tsv", 5, "pin list"):
            self.pin_net[cell, pin] = net
            if direction == "output":
                self.driver[net] = (cell, pin)
            else:
                self.loads[net].append((cell, pin))
                if clock == "1":
                    clock_pins[cell].append(pin)
                    self.clock_flags.add((cell, pin))
        self.port_of = {net: port for port, (direction, net) in self.ports.items() if direction == "input"}

        self.gates = [name for name, cell in self.cells.items() if cell["class"] == "clock_gate"]
        self.tree_cells = [name for name, cell in self.cells.items() if cell["class"] == "clock_tree"]
        self.registers = [name for name, cell in self.cells.items() if cell["class"] == "register"]

        # Idle spare flops and gates have their clock tied low and are left
        # out, once it is seen that a tie drives each clock pin. A spare that
        # a metal-only change took into use is clocked and counted as a
        # register or gate.
        spares = [name for name in self.gates + self.registers if SPARE.match(name)]
        self.spares = []
        self.used_spares = []
        for name in spares:
            driver = self.driver.get(self.pin_net.get((name, GATE_CLOCK)))
            if driver is None:
                fail(f"spare {name} has its clock pin on a net without a driver")
            if self.cells[driver[0]]["ref"].startswith("sg13g2_tie"):
                self.spares.append(name)
            else:
                self.used_spares.append(name)
        self.gates = [name for name in self.gates if name not in self.spares]
        self.registers = [name for name in self.registers if name not in self.spares]
        self.clock_pin = {}
        for name in self.gates + self.registers:
            if len(clock_pins[name]) != 1:
                fail(f"{name} has {len(clock_pins[name])} clock pins ({', '.join(clock_pins[name])}), not one")
            self.clock_pin[name] = clock_pins[name][0]
        if ROOT_GATE not in self.cells or self.cells[ROOT_GATE]["class"] != "clock_gate":
            fail(f"the root gate {ROOT_GATE} is not a clock gate of the netlist")
        for name in self.gates:
            if REGISTER_GATE not in name and not RTL_GATE.match(name):
                fail(f"clock gate {name} is neither an RTL gate nor a register-level gate")
            if self.clock_pin[name] != GATE_CLOCK or (name, GATE_ENABLE) not in self.pin_net:
                fail(f"clock gate {name} has no {GATE_CLOCK} and {GATE_ENABLE} pins")
        for name in self.tree_cells:
            if len(self.cells[name]["inputs"]) != 1 or len(self.cells[name]["outputs"]) != 1:
                fail(f"clock tree cell {name} has {len(self.cells[name]['inputs'])} inputs")

        self.sources = {}
        for net in self.clock_nets:
            if net in self.port_of:
                self.sources[net] = "port"
            elif net not in self.driver:
                fail(f"clock net {net} has no driver")
            else:
                kind = self.cells[self.driver[net][0]]["class"]
                self.sources[net] = kind if kind in ("clock_tree", "clock_gate") else "tied"

        self.level = {}
        for name in self.gates:
            if name == ROOT_GATE:
                self.level[name] = "root_gate"
            elif REGISTER_GATE in name:
                self.level[name] = "register_gates"
            else:
                self.level[name] = "branch_gates"
        for name in self.tree_cells:
            top = self.top(name)
            if top in self.cells and REGISTER_GATE in top:
                self.level[name] = "gate_buffers"
            elif any(self.cells[load]["class"] == "clock_tree" for load, _ in self.loads[self.output(name)]):
                self.level[name] = "upper_tree"
            else:
                self.level[name] = "leaf_buffers"

    def output(self, name):
        return self.cells[name]["outputs"][0]

    def clock_input(self, name):
        if self.cells[name]["class"] == "clock_tree":
            return self.cells[name]["inputs"][0]
        return self.pin_net[name, self.clock_pin[name]]

    def top(self, name):
        """Gate or port above a clock cell or register, walking up through the tree cells."""
        for _ in range(256):
            net = self.clock_input(name)
            if net in self.port_of:
                return "port " + self.port_of[net]
            if net not in self.driver:
                fail(f"clock input {net} of {name} has no driver")
            name = self.driver[net][0]
            if self.cells[name]["class"] != "clock_tree":
                return name
        fail(f"the clock of {name} passes more than 256 tree cells")

    def behind(self, name):
        """Tree cells and sinks below the output of a clock cell, down to the next gates."""
        cells, sinks = [], []
        nets = [self.output(name)]
        while nets:
            for load, _ in self.loads[nets.pop()]:
                if self.cells[load]["class"] == "clock_tree":
                    cells.append(load)
                    nets.append(self.output(load))
                else:
                    sinks.append(load)
        return cells, sinks

    def path(self, name):
        """Port at the top of a register's clock, with the buffers and inverters and the gates on the way."""
        buffers = gates = 0
        for _ in range(256):
            net = self.clock_input(name)
            if net in self.port_of:
                return self.port_of[net], buffers, gates
            name = self.driver[net][0]
            kind = self.cells[name]["class"]
            if kind == "clock_tree":
                buffers += 1
            elif kind == "clock_gate":
                gates += 1
            else:
                fail(f"the clock of a register passes {name}, which is neither a tree cell nor a gate")
        fail(f"the clock path above {name} is deeper than 256 cells")

    def enable_source(self, gate):
        """Net of the first driver of a gate's enable that is not a buffer."""
        net = self.pin_net[gate, GATE_ENABLE]
        for _ in range(256):
            if net in self.port_of or net not in self.driver:
                return net
            cell = self.driver[net][0]
            if cell_function(self.library.get(self.cells[cell]["ref"], {})) != "buffer":
                return net
            net = self.cells[cell]["inputs"][0]
        fail(f"the enable of {gate} passes more than 256 buffers")


# ---------------------------------------------------------------------------
# Power by level
# ---------------------------------------------------------------------------

def level_power(tree, rows, toggles, caps, wires, energy, window_s, voltage):
    """Internal, switching and leakage of each level in W, and the switching of the clock nets by load.

    The nets that each level drives also carry their wire part, and the tool's
    switching beside 0.5 C V^2 per toggle.
    """
    power = {level: {"internal": 0.0, "switching": 0.0, "leakage": 0.0} for level in LEVELS}
    loads = dict.fromkeys(LOAD_KINDS, 0.0)
    nets = {level: {"tool": 0.0, "model": 0.0, "wire": 0.0} for level in CELL_LEVELS}
    for name, level in tree.level.items():
        if name not in rows:
            fail(f"clock cell {name} has no row in the per-instance power")
        internal, switching, leakage = rows[name]
        net = tree.output(name)
        pin_cap = caps[net]["pins"]
        total_cap = pin_cap + wires[net]
        if total_cap <= 0:
            fail(f"clock net {net} has no capacitance")
        power[level]["internal"] += internal
        power[level]["leakage"] += leakage
        power[level]["switching"] += switching * pin_cap / total_cap
        power["wires"]["switching"] += switching * wires[net] / total_cap
        nets[level]["wire"] += switching * wires[net] / total_cap
        for kind, cap in caps[net]["kinds"].items():
            loads[kind] += switching * cap / total_cap
        nets[level]["tool"] += switching
        nets[level]["model"] += 0.5 * total_cap * 1e-12 * voltage ** 2 * toggles[net] / window_s

    for name in tree.registers:
        cell = tree.cells[name]
        power["register_pins"]["internal"] += (energy[cell["ref"], tree.clock_pin[name]] * 1e-12
                                               * toggles[tree.clock_input(name)] / window_s)
    return power, loads, nets


def quiet_registers(tree, rows, toggles, energy, window_s):
    """Tool internal power against the estimate for flops whose only toggling pin is the clock."""
    tool = estimate = 0.0
    count = 0
    for name in tree.registers:
        clock = tree.clock_input(name)
        cell = tree.cells[name]
        if toggles[clock] == 0 or any(toggles[net] for net in cell["inputs"] + cell["outputs"] if net != clock):
            continue
        count += 1
        tool += rows[name][0]
        estimate += energy[cell["ref"], tree.clock_pin[name]] * 1e-12 * toggles[clock] / window_s
    return {"registers": count, "tool_mw": tool * 1e3, "estimate_mw": estimate * 1e3}


def cell_mw(rows, names):
    return sum(sum(rows[name]) for name in names) * 1e3


# ---------------------------------------------------------------------------
# Register-level gates
# ---------------------------------------------------------------------------

def open_bin(ratio):
    if ratio is None:
        return "clock stopped"
    if ratio == 0:
        return "0"
    for edge, label in OPEN_EDGES:
        if ratio < edge:
            return label
    return ">= 99%"


def size_bin(count):
    for low, high in SIZE_BINS:
        if count >= low and (high is None or count <= high):
            return f"{low}" if low == high else (f"{low}-{high}" if high else f"{low} or more")
    fail(f"a gate drives {count} registers")


def gate_records(tree, activity):
    """Each clock gate with its branch, registers, enable source and activity in every run."""
    records = {}
    for name in tree.gates:
        buffers, sinks = tree.behind(name)
        registers = [sink for sink in sinks if tree.cells[sink]["class"] == "register"]
        record = {
            "name": name,
            "level": tree.level[name],
            "unit": unit_of(name),
            "branch": tree.top(name),
            "buffers": buffers,
            "sinks": sinks,
            "registers": len(registers),
            "enable": tree.enable_source(name),
            "runs": {},
        }
        if record["level"] == "register_gates" and record["unit"] is None:
            fail(f"register-level gate {name} lies in no unit of the report")
        clock_in, clock_out = tree.clock_input(name), tree.output(name)
        for mode in modes():
            toggles, signatures = activity[mode]
            if toggles[clock_out] > toggles[clock_in]:
                fail(f"{mode}: gate {name} toggles {toggles[clock_out]} times on its output and "
                     f"{toggles[clock_in]} on its clock")
            ratio = toggles[clock_out] / toggles[clock_in] if toggles[clock_in] else None
            record["runs"][mode] = {"in": toggles[clock_in], "out": toggles[clock_out], "open": ratio,
                                    "signature": signatures[clock_out][1]}
        records[name] = record
    return records


def merge_groups(records, key, results):
    """Groups of two or more gates with one key, and the internal power of all but the busiest in each."""
    groups = collections.defaultdict(list)
    for record in records:
        value = key(record)
        if value is not None:
            groups[value].append(record)
    groups = [members for members in groups.values() if len(members) > 1]
    gates = sum(len(members) for members in groups)
    removed_mw = {}
    for mode in modes():
        rows = results[mode]["rows"]
        removed_mw[mode] = sum(sum(rows[record["name"]][0] for record in members)
                               - max(rows[record["name"]][0] for record in members) for members in groups) * 1e3
    return {
        "groups": len(groups),
        "gates": gates,
        "registers": sum(record["registers"] for members in groups for record in members),
        "removed": gates - len(groups),
        "removed_mw": removed_mw,
        "largest": max((len(members) for members in groups), default=0),
        "members": sorted(sorted(record["name"] for record in members) for members in groups),
    }


def signature_key(record):
    if all(record["runs"][mode]["out"] == 0 for mode in modes()):
        return None
    return (record["branch"],) + tuple((record["runs"][mode]["out"], record["runs"][mode]["signature"])
                                       for mode in modes())


def enable_key(record):
    return record["branch"], record["enable"]


# ---------------------------------------------------------------------------
# Analysis
# ---------------------------------------------------------------------------

def analyse(args):
    started = time.monotonic()
    power_dir = args.power_dir
    summary = read_summary(power_dir / "summary.json")

    # Parasitics of the power run
    spef = args.spef
    if spef is None:
        match = re.fullmatch(r"spef (\S+)", summary.get("parasitics", ""))
        if not match:
            fail(f"the power run in {power_dir} had no extraction ({summary.get('parasitics')}), "
                 "so its wires cannot be split off")
        spef = Path(match.group(1))
    if sha256_prefix(spef) != summary["parasitics_sha256"]:
        fail(f"{spef} is not the extraction of the power run (sha256 {summary['parasitics_sha256']})")

    # Libraries and tree
    library, voltage = read_liberty(args.liberty)
    tree = Tree(power_dir / "structure", library)
    clock = summary["clock"]["name"]
    if clock not in tree.ports:
        fail(f"clock {clock} of the power run is not a port")

    # Capacitances of the clock nets
    driven = {net for net, source in tree.sources.items() if source != "tied"}
    spef_nets, pin_cap_mode = read_spef(spef, driven)
    caps, wires = {}, {}
    extra = collections.Counter()
    for net in driven:
        kinds = collections.defaultdict(float)
        for load, pin in tree.loads[net]:
            kinds[tree.cells[load]["class"]] += pin_capacitance(library, tree.cells[load]["ref"], pin)
        unknown = set(kinds) - set(LOAD_KINDS)
        if unknown:
            fail(f"clock net {net} drives a {unknown.pop()} cell, which the load split does not know")
        pins = sum(kinds.values())
        expected = {(cell, pin) for cell, pin in tree.loads[net]}
        if net in tree.driver:
            expected.add(tree.driver[net])
        # Antenna diodes are in the extraction only, and the power tool leaves their pins out too
        known = {(cell, pin) for cell, pin in spef_nets[net]["pins"] if cell in tree.cells}
        if known != expected:
            odd = sorted(known ^ expected)[0]
            fail(f"clock net {net} connects {len(known)} pins of the netlist in {spef} and {len(expected)} in "
                 f"the structure, {odd[0]}/{odd[1]} among them")
        for cell, _ in spef_nets[net]["pins"] - known:
            extra[spef_nets[net]["types"].get(cell, "unknown")] += 1
        wire = spef_nets[net]["total"]
        if pin_cap_mode != "NONE":
            wire -= pins
        if wire < 0:
            fail(f"clock net {net} has {spef_nets[net]['total']} pF in {spef}, less than its pins")
        caps[net] = {"pins": pins, "kinds": dict(kinds)}
        wires[net] = wire

    # Clock pin energy of every flop kind
    energy = {}
    for name in tree.registers:
        key = (tree.cells[name]["ref"], tree.clock_pin[name])
        if key not in energy:
            energy[key] = clock_pin_energy(library, key[0], key[1], TYPICAL_SLEW_NS)
    energy_bounds = {f"{ref}/{pin}": [clock_pin_energy(library, ref, pin, slew)
                                      for slew in (0.0, TYPICAL_SLEW_NS, MAX_CLOCK_SLEW_NS)]
                     for ref, pin in energy}

    # Activity
    netlist_nets = {net for cell in tree.cells.values() for net in cell["inputs"] + cell["outputs"]}
    netlist_nets |= {net for _, net in tree.ports.values() if net}
    activity = {}
    for mode in modes():
        toggles = read_toggles(power_dir / mode / "net_toggles.tsv")
        missing = sorted(netlist_nets - set(toggles))
        if missing:
            fail(f"{mode}: {len(missing)} nets of the structure have no toggle count, {missing[0]} among them")
        signatures = read_signatures(power_dir / mode / "clock_nets.tsv")
        if set(signatures) != tree.clock_nets:
            odd = sorted(set(signatures) ^ tree.clock_nets)
            fail(f"{mode}: the clock net list and the structure differ in {len(odd)} nets, {odd[0]} among them")
        for net, (count, _) in signatures.items():
            if toggles[net] != count:
                fail(f"{mode}: clock net {net} toggles {count} times in the clock net list and {toggles[net]} "
                     "in the net toggle list")
            if tree.sources[net] == "tied" and count:
                fail(f"{mode}: clock net {net} is driven by {tree.driver[net][0]}, which is not a clock cell, "
                     f"and toggles {count} times")
        activity[mode] = (toggles, signatures)

    # Power of every run
    results = {}
    for mode in modes():
        toggles = activity[mode][0]
        run = summary["runs"][mode]
        window_s = (run["end_ns"] - run["start_ns"]) * 1e-9
        rows = {row[0]: row[1:4] for row in read_instances(power_dir / mode / "sta" / "instances.json")}
        missing = [name for name in tree.cells if name not in rows]
        if missing:
            fail(f"{mode}: {len(missing)} cells have no power row, {missing[0]} among them")
        power, loads, nets = level_power(tree, rows, toggles, caps, wires, energy, window_s, voltage)

        # The power run counts the spare gates with the clock gates
        spare_gates_mw = sum(sum(rows[name]) for name in tree.spares
                             if tree.cells[name]["class"] == "clock_gate") * 1e3
        port_nets = [net for net, source in tree.sources.items() if source == "port"]
        port_mw = sum(0.5 * (caps[net]["pins"] + wires[net]) * 1e-12 * voltage ** 2 * toggles[net] / window_s
                      for net in port_nets) * 1e3
        results[mode] = {
            "window_s": window_s,
            "cycles": run["cycles"],
            "rows": rows,
            "power": power,
            "loads": loads,
            "nets": nets,
            "ports_mw": port_mw,
            "quiet": quiet_registers(tree, rows, toggles, energy, window_s),
            "tool_clock_mw": summary["classes_mw"][mode]["clock tree"] + summary["classes_mw"][mode]["clock gates"]
                             - spare_gates_mw,
            "spare_gates_mw": spare_gates_mw,
        }

    records = gate_records(tree, activity)
    context = {
        "summary": summary,
        "spef": spef,
        "pin_cap_mode": pin_cap_mode,
        "voltage": voltage,
        "tree": tree,
        "clock": clock,
        "caps": caps,
        "wires": wires,
        "extra_pins": dict(extra),
        "activity": activity,
        "energy": energy,
        "energy_bounds": energy_bounds,
        "results": results,
        "records": records,
    }
    context["checks"] = checks(context)
    context["figures"] = figures(context)
    context["seconds"] = time.monotonic() - started
    return context


def checks(context):
    """Sums that must agree, and the switching model beside the tool's figures."""
    tree = context["tree"]
    rows = []
    cell_count = sum(1 for level in tree.level.values() if level in CELL_LEVELS)
    if cell_count != len(tree.gates) + len(tree.tree_cells):
        fail(f"the levels hold {cell_count} cells, and the tree {len(tree.gates) + len(tree.tree_cells)}")
    for mode in modes():
        result = context["results"][mode]
        power = result["power"]
        levels_mw = sum(sum(power[level].values()) for level in CELL_LEVELS + ["wires"]) * 1e3
        bound = 10.0 ** -POWER_DIGITS * result["tool_clock_mw"] + 10.0 ** -SUMMARY_DIGITS
        rows.append({"mode": mode, "name": "levels against tree and gates",
                     "left": levels_mw, "right": result["tool_clock_mw"], "bound": bound})
        tool = sum(item["tool"] for item in result["nets"].values()) * 1e3
        model = sum(item["model"] for item in result["nets"].values()) * 1e3
        rows.append({"mode": mode, "name": "switching against 0.5 C V^2 f",
                     "left": tool, "right": model, "bound": MODEL_TOLERANCE * max(tool, model)})
    for row in rows:
        row["difference"] = abs(row["left"] - row["right"])
        row["result"] = "PASS" if row["difference"] <= row["bound"] else "FAIL"
    return rows


def figures(context):
    """Counts, histograms and groups of the report, kept apart from their layout."""
    tree = context["tree"]
    records = context["records"]
    results = context["results"]
    register_gates = [record for record in records.values() if record["level"] == "register_gates"]

    # Cells per level
    counts = collections.Counter(tree.level.values())
    counts["register_pins"] = len(tree.registers)
    counts["wires"] = sum(1 for source in tree.sources.values() if source in ("clock_tree", "clock_gate"))

    # Depth of the clock to every register
    paths = collections.defaultdict(list)
    for name in tree.registers:
        port, buffers, gates = tree.path(name)
        paths[port].append((buffers + gates, buffers, gates))
    depth = {port: {"registers": len(items), "cells": spread([item[0] for item in items]),
                    "buffers": spread([item[1] for item in items]), "gates": spread([item[2] for item in items])}
             for port, items in paths.items()}

    # Gates by group size and by how often they are open
    def gate_mw(record, mode):
        return cell_mw(results[mode]["rows"], [record["name"]] + record["buffers"])

    sizes = collections.OrderedDict((size_bin(low), {"gates": 0, "registers": 0, "mw": dict.fromkeys(modes(), 0.0)})
                                    for low, _ in SIZE_BINS)
    for record in register_gates:
        entry = sizes[size_bin(max(1, record["registers"]))]
        entry["gates"] += 1
        entry["registers"] += record["registers"]
        for mode in modes():
            entry["mw"][mode] += gate_mw(record, mode)
    empty = [record["name"] for record in register_gates if record["registers"] == 0]

    opening = {mode: collections.OrderedDict((label, {"gates": 0, "registers": 0, "mw": 0.0}) for label in OPEN_BINS)
               for mode in modes()}
    for record in register_gates:
        for mode in modes():
            entry = opening[mode][open_bin(record["runs"][mode]["open"])]
            entry["gates"] += 1
            entry["registers"] += record["registers"]
            entry["mw"] += gate_mw(record, mode)

    units = collections.OrderedDict()
    for unit in UNITS:
        members = [record for record in register_gates if record["unit"] == unit]
        entry = {"gates": len(members), "registers": sum(record["registers"] for record in members), "runs": {}}
        for mode in modes():
            passed = sum(record["registers"] * record["runs"][mode]["out"] for record in members)
            offered = sum(record["registers"] * record["runs"][mode]["in"] for record in members)
            entry["runs"][mode] = {"open": passed / offered if offered else None,
                                   "mw": sum(gate_mw(record, mode) for record in members)}
        units[unit] = entry

    # Tree cells by the gate or port above them
    branches = collections.defaultdict(lambda: {"cells": 0, "mw": dict.fromkeys(modes(), 0.0)})
    for name in tree.tree_cells:
        entry = branches["register-level gates" if tree.level[name] == "gate_buffers" else tree.top(name)]
        entry["cells"] += 1
        for mode in modes():
            entry["mw"][mode] += cell_mw(results[mode]["rows"], [name])
    branches = dict(sorted(branches.items(), key=lambda pair: -pair[1]["mw"]["scanning"]))

    # Leaf buffers by fanout
    leaves = [name for name, level in tree.level.items() if level == "leaf_buffers"]
    fanout = collections.defaultdict(lambda: {"buffers": 0, "single_gate": 0, "mw": dict.fromkeys(modes(), 0.0)})
    few = {"buffers": 0, "single_gate": 0, "mw": dict.fromkeys(modes(), 0.0)}
    for name in leaves:
        sinks = tree.loads[tree.output(name)]
        entry = fanout[len(sinks)]
        entry["buffers"] += 1
        single_gate = len(sinks) == 1 and tree.cells[sinks[0][0]]["class"] == "clock_gate"
        entry["single_gate"] += single_gate
        for mode in modes():
            entry["mw"][mode] += cell_mw(results[mode]["rows"], [name])
        if len(sinks) < 4:
            few["buffers"] += 1
            few["single_gate"] += single_gate
            for mode in modes():
                few["mw"][mode] += cell_mw(results[mode]["rows"], [name])

    # Gates that could share one cell
    equal_enables = merge_groups(register_gates, enable_key, results)
    open_together = merge_groups(register_gates, signature_key, results)
    both = merge_groups(register_gates, lambda record: None if signature_key(record) is None
                        else signature_key(record) + (record["enable"],), results)
    rtl_groups = merge_groups([record for record in records.values() if record["level"] != "register_gates"],
                              enable_key, results)
    cross_branch = merge_groups(register_gates, lambda record: record["enable"], results)

    # Other waste
    waste = []

    def add_waste(label, names, registers=None):
        waste.append({"finding": label, "cells": len(names), "registers": registers,
                      "mw": {mode: cell_mw(results[mode]["rows"], names) for mode in modes()}})

    single_tree = [name for name in tree.tree_cells
                   if len(tree.loads[tree.output(name)]) == 1
                   and tree.cells[tree.loads[tree.output(name)][0][0]]["class"] == "clock_tree"]
    single_upper = [name for name in single_tree if tree.level[name] == "upper_tree"]
    short = [name for name in single_upper if context["wires"][tree.output(name)] < SHORT_WIRE_PF]
    add_waste(f"upper-tree cells whose only load is one tree cell, wire under {SHORT_WIRE_PF * 1e3:.0f} fF", short)
    repeaters = [name for name in single_upper if name not in short]
    repeaters = {"cells": len(repeaters), "mw": {mode: cell_mw(results[mode]["rows"], repeaters) for mode in modes()}}
    add_waste("cells behind register-level gates whose only load is one tree cell",
              [name for name in single_tree if tree.level[name] == "gate_buffers"])
    chains = chain_lengths(tree, set(single_upper))
    ran = {record["name"]: [mode for mode in modes() if record["runs"][mode]["in"]] for record in register_gates}
    always = [record for record in register_gates
              if ran[record["name"]] and all(record["runs"][mode]["open"] >= 0.99 for mode in ran[record["name"]])]
    add_waste("register-level gates open in at least 99% of cycles in every run",
              [record["name"] for record in always], sum(record["registers"] for record in always))
    stopped = [record for record in register_gates if not ran[record["name"]]]
    add_waste("register-level gates whose clock never runs", [record["name"] for record in stopped],
              sum(record["registers"] for record in stopped))
    single = [record for record in register_gates if record["registers"] == 1]
    add_waste("register-level gates that drive one register", [record["name"] for record in single], len(single))
    buffered = [record for record in register_gates if record["buffers"]]
    largest = max((record["registers"] for record in buffered), default=0)
    add_waste(f"buffers behind register-level gates, which feed {largest} registers or fewer",
              [name for record in buffered for name in record["buffers"]],
              sum(record["registers"] for record in buffered))
    one_sink = [name for name in leaves if len(tree.loads[tree.output(name)]) == 1]
    single_sink = collections.Counter()
    for name in one_sink:
        sink = tree.loads[tree.output(name)][0][0]
        single_sink[tree.level.get(sink, tree.cells[sink]["class"])] += 1
    single_sink["total"] = len(one_sink)
    add_waste("leaf buffers with one sink", one_sink)

    return {
        "counts": counts,
        "depth": depth,
        "branches": branches,
        "ahead_of_root": sum(1 for record in register_gates if record["branch"] == f"port {context['clock']}"),
        "sizes": sizes,
        "empty_gates": empty,
        "opening": opening,
        "units": units,
        "fanout": dict(sorted(fanout.items())),
        "few": few,
        "single_sink": single_sink,
        "leaves": len(leaves),
        "equal_enables": equal_enables,
        "open_together": open_together,
        "both": both,
        "cross_branch": cross_branch,
        "rtl_groups": rtl_groups,
        "never_any": sum(1 for record in register_gates if signature_key(record) is None),
        "waste": waste,
        "chains": chains,
        "repeaters": repeaters,
        "register_gates": len(register_gates),
        "gated_registers": sum(record["registers"] for record in register_gates),
    }


def chain_lengths(tree, single):
    """Lengths of the runs of tree cells that each drive exactly one tree cell."""
    lengths = []
    for name in single:
        above = tree.driver.get(tree.clock_input(name), (None,))[0]
        if above in single:
            continue
        length = 0
        while name in single:
            length += 1
            name = tree.loads[tree.output(name)][0][0]
        lengths.append(length)
    return collections.Counter(lengths)


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def mw(value_w):
    return f"{value_w * 1e3:.4f}"


def spread(values):
    return {"min": min(values), "mean": round(sum(values) / len(values), 2), "max": max(values)}


def per_run(values):
    texts = [f"{values[mode]:.4f} mW in {mode}" for mode in modes()]
    return ", ".join(texts[:-1]) + " and " + texts[-1]


def percent(ratio):
    return "--" if ratio is None else f"{100.0 * ratio:.1f}"


def write_rst(args, context, path):
    tree = context["tree"]
    results = context["results"]
    figure = context["figures"]
    summary = context["summary"]
    runs = modes()
    out = []

    def paragraph(text):
        out.extend(textwrap.wrap(text, width=80, break_long_words=False, break_on_hyphens=False))
        out.append("")

    def table(header, rows, align=None):
        out.extend(rst_table(header, rows, align))
        out.append("")

    def heading(text, mark):
        out.extend([text, mark * len(text), ""])

    def mw_columns():
        return [f"{mode.capitalize()} (mW)" for mode in runs]

    out.extend([
        "..",
        "   " + "-" * 75,
        f"   {path.name}    Generated by {args.made_by} with scripts/power/clock_power.py",
        "   " + "-" * 75,
        "",
    ])
    title = f"Clock power of {args.top}"
    out.extend(["=" * len(title), title, "=" * len(title), ""])

    # Tree
    heading("1 Clock tree", "=")
    tied = [net for net, source in tree.sources.items() if source == "tied"]
    ports = sum(1 for source in tree.sources.values() if source == "port")
    tie_cells = sorted({tree.cells[tree.driver[net][0]]["ref"] for net in tied})
    tie_pins = sorted({pin for net in tied for cell, pin in tree.loads[net] if (cell, pin) in tree.clock_flags})
    paragraph(f"The figures are of the power run in ``{args.power_dir}``, on the netlist ``{summary['netlist']}`` "
              f"with the extraction ``{context['spef']}``, at the typical corner ({context['voltage']:.2f} V, 25 C). "
              f"The tree has {len(tree.clock_nets):,} clock nets. Of these, {ports} come from clock ports, whose "
              "wires the power tool charges to no cell"
              + (f", and {len(tied)} are tied off by {', '.join(tie_cells)} at the clock pins "
                 f"{', '.join(tie_pins)} and never toggle. Both are" if tied else ". These are")
              + " left out of the levels.")
    paragraph(f"Every clock cell is placed in one tree level. The root gate is {ROOT_GATE}, and the branch gates "
              "are the other RTL gates of u_clock and the SRAM clock gates. The register-level gates are those "
              "that synthesis inferred (``clockgate$`` in the name), and "
              f"{figure['ahead_of_root']} of them take their clock ahead of the root gate. A tree buffer or "
              "inverter below a register-level gate belongs to that gate. Every other tree cell is in the upper "
              "tree where it drives another tree cell, and is a leaf buffer where it drives only registers, "
              "gates or SRAMs. The counts are given below.")
    rows = [[LEVELS[level], f"{figure['counts'][level]:,}"] for level in LEVELS]
    rows[-2][0] += " (registers)"
    rows[-1][0] += " (clock nets)"
    table(["Level", "Count"], rows)

    paragraph("The depth of the tree is counted in cells from the clock port to the clock pin of each "
              "register, gates included.")
    rows = []
    for port in sorted(figure["depth"], key=lambda name: name != context["clock"]):
        depth = figure["depth"][port]
        rows.append([port, f"{depth['registers']:,}"]
                    + [f"{depth[kind]['min']} / {depth[kind]['mean']:.1f} / {depth[kind]['max']}"
                       for kind in ("cells", "buffers", "gates")])
    table(["Clock", "Registers", "Cells (min / mean / max)", "Buffers and inverters", "Gates"], rows)

    # Power by level
    heading("2 Power by tree level", "=")
    bounds = context["energy_bounds"]
    energy_text = ", ".join(f"{name} {values[1] * 1e3:.2f} fJ" for name, values in sorted(bounds.items()))
    paragraph("Internal and leakage power of each cell are those of the power tool. The switching power of a "
              "clock net, which the tool charges to its driver, is split between the wire and the pins in the "
              "ratio of the net's wire capacitance in the extraction to the sum of the typical Liberty "
              "capacitances of its load pins. The wire part goes to the wires row and the pin part stays with "
              "the driving level. "
              + ("The extraction's net totals hold no pin capacitance (PIN_CAP NONE), so they are the wire."
                 if context["pin_cap_mode"] == "NONE" else
                 f"The pin capacitances are taken off the extraction's net totals (PIN_CAP "
                 f"{context['pin_cap_mode']}) to give the wire.")
              + (" The extraction also holds " + ", ".join(f"{count} pins of {kind}" for kind, count in
                                                            sorted(context["extra_pins"].items()))
                 + " on the clock nets, which are not in the netlist. Their pin capacitance is left out, as in "
                 "the power tool, and their wire is kept." if context["extra_pins"] else ""))
    paragraph("The internal power of the register clock pins is an estimate, because the tool gives each "
              "flop's internal power as one figure. It is the Liberty internal energy of the flop's clock pin "
              "times the toggles of its clock net. The energy is the mean of the rise and fall tables out of "
              f"reset and scan with D equal to Q, at a stated input slew of {TYPICAL_SLEW_NS} ns ({energy_text} "
              "per toggle). This figure is also held in the registers class of the power report and not in "
              "its clock tree, so the total row gives both.")
    for mode in runs:
        result = results[mode]
        power = result["power"]
        paragraph(f"The {mode} run ({result['cycles']:.0f} cycles) splits as follows (mW).")
        rows = []
        for level in LEVELS:
            item = power[level]
            shown = [mw(item[kind]) if (level, kind) not in NOT_APPLICABLE else "--"
                     for kind in ("internal", "switching", "leakage")]
            rows.append([LEVELS[level], f"{figure['counts'][level]:,}"] + shown + [mw(sum(item.values()))])
        tool = sum(sum(power[level].values()) for level in CELL_LEVELS + ["wires"])
        rows.append(["tree and gates", "", "", "", "", mw(tool)])
        rows.append(["with register clock pins", "", "", "", "", mw(tool + power["register_pins"]["internal"])])
        table(["Level", "Count", "Internal", "Switching", "Leakage", "Total"], rows)

    paragraph("The tree cells are grouped below by the gate or port above them, with the wires that they "
              "drive. A tree below a port runs in every mode.")
    rows = [[branch, f"{entry['cells']:,}"] + [f"{entry['mw'][mode]:.4f}" for mode in runs]
            for branch, entry in figure["branches"].items()]
    table(["Above", "Tree cells"] + mw_columns(), rows)

    paragraph("The switching power of the clock nets is split by load below, and the wire part by the level "
              "that drives the wire (mW).")
    rows = [[label] + [mw(results[mode]["loads"][kind]) for mode in runs] for kind, label in LOAD_KINDS.items()]
    for level in CELL_LEVELS:
        rows.append([f"wires of {LEVELS[level]}"] + [mw(results[mode]["nets"][level]["wire"]) for mode in runs])
    rows.append(["total"] + [mw(sum(results[mode]["loads"].values()) + results[mode]["power"]["wires"]["switching"])
                             for mode in runs])
    table(["Load"] + mw_columns(), rows)
    paragraph("The nets from the clock ports to the first tree cells would add "
              + per_run({mode: results[mode]["ports_mw"] for mode in runs})
              + " at 0.5 C V^2 per toggle, which neither the power report nor these tables hold.")

    # Register-level gates
    heading("3 Register-level gates", "=")
    gated = figure["gated_registers"]
    paragraph(f"The {figure['register_gates']:,} register-level gates feed {gated:,} registers, counted through "
              "the buffers behind each gate. Their power below holds the gate and its buffers, with the wires "
              "they drive.")
    heading("3.1 By group size", "-")
    rows = [[label, f"{entry['gates']:,}", f"{entry['registers']:,}"] + [f"{entry['mw'][mode]:.4f}" for mode in runs]
            for label, entry in figure["sizes"].items() if entry["gates"]]
    absent = [label for label, entry in figure["sizes"].items() if not entry["gates"]]
    spoken = ", ".join(absent[:-1]) + " or " + absent[-1] if len(absent) > 1 else "".join(absent)
    paragraph("The gates are counted below by the number of registers that each one feeds. No gate feeds "
              + spoken + " registers." if absent else
              "The gates are counted below by the number of registers that each one feeds.")
    table(["Registers per gate", "Gates", "Registers"] + mw_columns(), rows)
    if figure["empty_gates"]:
        paragraph(f"{len(figure['empty_gates'])} gates feed no register and are counted in the first row "
                  f"({', '.join(figure['empty_gates'][:3])}).")

    heading("3.2 By opening", "-")
    paragraph("A gate's opening is the toggles of its output over the toggles of its clock input, that is the "
              "share of its branch's cycles in which it is open. A gate whose clock input does not toggle in a "
              "run is counted as clock stopped. The gates and the registers behind them are counted below.")
    header = ["Open"]
    for mode in runs:
        header += [f"{mode.capitalize()} gates", "Registers"]
    rows = []
    for label in OPEN_BINS:
        row = [label]
        for mode in runs:
            entry = figure["opening"][mode][label]
            row += [f"{entry['gates']:,}", f"{entry['registers']:,}"]
        rows.append(row)
    table(header, rows)
    paragraph("The power of the gates in each bin, with their buffers, is given below.")
    rows = [[label] + [f"{figure['opening'][mode][label]['mw']:.4f}" for mode in runs] for label in OPEN_BINS]
    table(["Open"] + mw_columns(), rows)

    heading("3.3 By unit", "-")
    paragraph("The opening of a unit is weighted by registers, so it is the share of the branch's clock edges "
              "that reach the unit's gated registers.")
    rows = []
    for unit, entry in figure["units"].items():
        rows.append([unit, f"{entry['gates']:,}", f"{entry['registers']:,}"]
                    + [percent(entry["runs"][mode]["open"]) for mode in runs]
                    + [f"{entry['runs'][mode]['mw']:.4f}" for mode in runs])
    table(["Unit", "Gates", "Registers"] + [f"{mode.capitalize()} open (%)" for mode in runs] + mw_columns(), rows)

    # Leaf buffers
    heading("4 Leaf buffers", "=")
    few = figure["few"]
    single = figure["single_sink"]
    paragraph(f"Of the {figure['leaves']:,} leaf buffers, {few['buffers']:,} drive fewer than four sinks and "
              f"{few['single_gate']:,} drive a single gate. Those with fewer than four sinks take "
              + per_run(few["mw"]) + f". Of the {single['total']} with one sink, {single['register_gates']} drive a register-level gate, "
              f"{single['branch_gates']} a branch gate, {single['register']} a register and {single['macro']} an SRAM. "
              "The leaf buffers are counted below by their sinks.")
    rows = [[sinks, f"{entry['buffers']:,}", f"{entry['single_gate']:,}"]
            + [f"{entry['mw'][mode]:.4f}" for mode in runs]
            for sinks, entry in figure["fanout"].items()]
    table(["Sinks", "Buffers", "Driving one gate"] + mw_columns(), rows)

    # Merging gates
    heading("5 Gates that could be merged", "=")
    paragraph("Two register-level gates can share one cell where they sit on the same branch and their "
              "enables are equal. The enable is followed back through buffers to the first other driver. Gates "
              "that are open together have outputs that toggle at exactly the same times in all three runs "
              f"(the same hash of their toggle times). The {figure['never_any']:,} gates that never open in any "
              "run are left out of that grouping. Merging a group leaves one gate, and the power columns give "
              "the internal power of the gates it removes, keeping the busiest gate of each group.")
    rows = []
    for label, key in (("equal enables", "equal_enables"), ("open together", "open_together"),
                       ("open together, equal enables", "both")):
        entry = figure[key]
        rows.append([label, f"{entry['groups']:,}", f"{entry['gates']:,}", f"{entry['registers']:,}",
                     entry["largest"], f"{entry['removed']:,}"] + [f"{entry['removed_mw'][mode]:.4f}" for mode in runs])
    table(["Grouping", "Groups", "Gates", "Registers", "Largest", "Gates removed"] + mw_columns(), rows)
    cross = figure["cross_branch"]
    equal = figure["equal_enables"]
    if (cross["groups"], cross["gates"]) == (equal["groups"], equal["gates"]):
        paragraph("Every group of equal enables lies on one branch, so grouping by enable alone gives the same "
                  "groups.")
    else:
        paragraph(f"Grouped by enable alone, {cross['gates']:,} gates fall in {cross['groups']:,} groups.")
    paragraph("Gates that are open together but have different enables are equal only in these three runs, and "
              "merging them needs their enables to be proved equal first. A merged gate feeds the registers of "
              "the whole group, so the layout will put buffers behind it.")
    rtl = figure["rtl_groups"]["members"]
    if rtl:
        paragraph("Among the RTL gates, the following share an enable with another gate on the same branch.")
        table(["Gate", "Same enable"], [[members[0], ", ".join(members[1:])] for members in rtl], ["<", "<"])
    else:
        paragraph("No two RTL gates on one branch share an enable.")

    # Other waste
    heading("6 Other waste", "=")
    paragraph("Further cells that cost clock power without need are counted below, with their own power and "
              "that of the wires they drive. A cell can appear in more than one row.")
    rows = [[item["finding"], f"{item['cells']:,}", "--" if item["registers"] is None else f"{item['registers']:,}"]
            + [f"{item['mw'][mode]:.4f}" for mode in runs] for item in figure["waste"] if item["cells"]]
    table(["Finding", "Cells", "Registers"] + mw_columns(), rows, ["<", ">", ">", ">", ">", ">"])
    absent = [item["finding"] for item in figure["waste"] if not item["cells"]]
    if absent:
        paragraph("The netlist has none of the following: " + "; ".join(absent) + ".")
    repeaters = figure["repeaters"]
    paragraph(f"A further {repeaters['cells']} upper-tree cells also drive a single tree cell but over more wire, "
              f"and are taken as repeaters ({repeaters['mw']['scanning']:.4f} mW in scanning).")
    chains = figure["chains"]
    if chains:
        paragraph("The upper-tree cells whose only load is one tree cell, repeaters included, form runs of the "
                  "following lengths.")
        table(["Cells in run", "Runs"], [[length, count] for length, count in sorted(chains.items())])

    # Checks
    heading("7 Checks", "=")
    paragraph("The levels must add up to the clock tree and clock gates of the power run, within the rounding "
              "of the tool's digits. The tool's switching power of the clock nets must match 0.5 C V^2 per "
              f"toggle, with C from the extraction and Liberty, within {100 * MODEL_TOLERANCE:.0f}%. The run "
              "fails where either is off.")
    rows = [[row["mode"], row["name"], f"{row['left']:.6f}", f"{row['right']:.6f}", f"{row['difference']:.6f}",
             f"{row['bound']:.1e}", row["result"]] for row in context["checks"]]
    table(["Run", "Sums", "Left (mW)", "Right (mW)", "Difference", "Bound", "Result"], rows,
          ["<", "<", ">", ">", ">", ">", "<"])
    paragraph("The register estimate is set beside the tool below, for the flops whose only toggling pin is "
              "the clock. Their internal power is that of the clock pin alone, at the slew and state that the "
              "tool finds.")
    rows = []
    for mode in runs:
        quiet = results[mode]["quiet"]
        ratio = f"{quiet['estimate_mw'] / quiet['tool_mw']:.3f}" if quiet["tool_mw"] > 0 else "--"
        rows.append([mode, f"{quiet['registers']:,}", f"{quiet['tool_mw']:.4f}", f"{quiet['estimate_mw']:.4f}", ratio])
    table(["Run", "Flops", "Tool (mW)", "Estimate (mW)", "Estimate / tool"], rows)
    paragraph(f"The clock pin energy changes with slew as follows (fJ per toggle). {MAX_CLOCK_SLEW_NS} ns is the "
              "limit on clock transitions in the constraints.")
    rows = [[name] + [f"{value * 1e3:.2f}" for value in values] for name, values in sorted(bounds.items())]
    table(["Pin", "Table start", f"{TYPICAL_SLEW_NS} ns", f"{MAX_CLOCK_SLEW_NS} ns"], rows)
    paragraph(f"The run took {context['seconds']:.0f} s.")

    while out and not out[-1]:
        out.pop()
    path.write_text("\n".join(out) + "\n")


def write_json(context, path):
    figure = context["figures"]
    results = context["results"]

    def rounded(value):
        return round(value, 6)

    data = {
        "power_dir": str(context["args"].power_dir),
        "parasitics": str(context["spef"]),
        "pin_cap": context["pin_cap_mode"],
        "voltage": context["voltage"],
        "clock": context["clock"],
        "counts": {LEVELS[level]: figure["counts"][level] for level in LEVELS},
        "depth": figure["depth"],
        "clock_pin_energy_fj": {name: {"start": rounded(values[0] * 1e3), "typical": rounded(values[1] * 1e3),
                                       "limit": rounded(values[2] * 1e3)}
                                for name, values in context["energy_bounds"].items()},
        "typical_slew_ns": TYPICAL_SLEW_NS,
        "runs": {},
        "gate_sizes": {label: {"gates": entry["gates"], "registers": entry["registers"],
                               "mw": {mode: rounded(value) for mode, value in entry["mw"].items()}}
                       for label, entry in figure["sizes"].items()},
        "gate_opening": {mode: {label: {"gates": entry["gates"], "registers": entry["registers"],
                                        "mw": rounded(entry["mw"])} for label, entry in bins.items()}
                         for mode, bins in figure["opening"].items()},
        "gate_units": {unit: {"gates": entry["gates"], "registers": entry["registers"],
                              "open": {mode: None if item["open"] is None else rounded(item["open"])
                                       for mode, item in entry["runs"].items()},
                              "mw": {mode: rounded(item["mw"]) for mode, item in entry["runs"].items()}}
                       for unit, entry in figure["units"].items()},
        "leaf_fanout": {str(sinks): {"buffers": entry["buffers"], "single_gate": entry["single_gate"],
                                     "mw": {mode: rounded(value) for mode, value in entry["mw"].items()}}
                        for sinks, entry in figure["fanout"].items()},
        "leaf_few_sinks": {"buffers": figure["few"]["buffers"], "single_gate": figure["few"]["single_gate"],
                           "mw": {mode: rounded(value) for mode, value in figure["few"]["mw"].items()}},
        "merge": {key: figure[key] for key in ("equal_enables", "open_together", "both", "cross_branch", "rtl_groups")},
        "never_open_any_run": figure["never_any"],
        "waste": [dict(item, mw={mode: rounded(value) for mode, value in item["mw"].items()})
                  for item in figure["waste"]],
        "chains": {str(length): count for length, count in sorted(figure["chains"].items())},
        "checks": [{key: (round(value, 9) if isinstance(value, float) else value) for key, value in row.items()}
                   for row in context["checks"]],
        "seconds": round(context["seconds"], 1),
    }
    for mode, result in results.items():
        power = result["power"]
        data["runs"][mode] = {
            "levels_mw": {LEVELS[level]: {kind: rounded(value * 1e3) for kind, value in power[level].items()}
                          for level in LEVELS},
            "loads_mw": {LOAD_KINDS[kind]: rounded(value * 1e3) for kind, value in result["loads"].items()},
            "wires_by_level_mw": {LEVELS[level]: rounded(item["wire"] * 1e3) for level, item in result["nets"].items()},
            "switching_tool_mw": {LEVELS[level]: rounded(item["tool"] * 1e3) for level, item in result["nets"].items()},
            "switching_model_mw": {LEVELS[level]: rounded(item["model"] * 1e3)
                                   for level, item in result["nets"].items()},
            "ports_mw": rounded(result["ports_mw"]),
            "quiet_registers": {key: (rounded(value) if isinstance(value, float) else value)
                                for key, value in result["quiet"].items()},
            "tree_and_gates_mw": rounded(result["tool_clock_mw"]),
        }
    path.write_text(json.dumps(data, indent=2) + "\n")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def parse_arguments(argv=None):
    parser = argparse.ArgumentParser(description="Clock power of a power run by tree level")
    parser.add_argument("--power-dir", type=Path, required=True, help="folder of a power run")
    parser.add_argument("--spef", type=Path, help="extraction of the power run, by default the one it names")
    parser.add_argument("--liberty", nargs="+", type=Path, required=True, help="typical-corner Liberty files")
    parser.add_argument("--top", default="berm_sec")
    parser.add_argument("--rst", type=Path)
    parser.add_argument("--json", type=Path)
    parser.add_argument("--made-by", default="make clock-power", help="target named in the report")
    args = parser.parse_args(argv)
    args.rst = args.rst or args.power_dir / "clock_power.rst"
    args.json = args.json or args.power_dir / "clock_power.json"
    return args


def main(argv=None):
    args = parse_arguments(argv)
    context = analyse(args)
    context["args"] = args
    write_json(context, args.json)
    write_rst(args, context, args.rst)

    for mode in modes():
        power = context["results"][mode]["power"]
        line = "  ".join(f"{LEVELS[level]} {sum(power[level].values()) * 1e3:.3f}" for level in LEVELS)
        print(f"CLOCK {mode}: {line}")
    failures = [row for row in context["checks"] if row["result"] != "PASS"]
    if failures:
        fail("clock power checks failed, see section 7 of the report:\n  "
             + "\n  ".join(f"{row['mode']} {row['name']}: {row['left']:.6f} against {row['right']:.6f}"
                           for row in failures))
    print(f"CLOCK report {args.rst}")


if __name__ == "__main__":
    try:
        main()
    except PowerError as error:
        print(f"clock_power: error: {error}", file=sys.stderr)
        sys.exit(1)
