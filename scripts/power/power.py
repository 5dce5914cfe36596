#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power.py    Power ratios and clock-gate share from the bench
# ---------------------------------------------------------------------------

import argparse
import collections
import hashlib
import json
import math
import os
import re
import shlex
import subprocess
import sys
import textwrap
import time
from pathlib import Path

# ---------------------------------------------------------------------------
# Modes and limits
# ---------------------------------------------------------------------------

# Each mode is one bench run, measured between two of its FIGURE markers
MODES = [
    ("scanning", "workload", "activity"),
    ("stepping", "stepping", "activity"),
    ("idle",     "idle",     "idle"),
]

IDLE_LIMIT_PCT     = 15.0
STEPPING_LIMIT_PCT = 70.0
GATED_MIN_PCT      = 92.0

UNITS  = ["u_ingress", "u_fusion", "u_error", "u_grid", "u_metrics", "u_ilc", "u_regs", "u_clock"]
OTHER  = "other"
GROUPS = UNITS + [OTHER]

# Classes as the power tool script writes them, and as the report names them
CLASSES = {
    "clock_tree": "clock tree",
    "register":   "registers",
    "clock_gate": "clock gates",
    "logic":      "logic",
}
MACRO = "macro"

# Names of synthesized cells start with their unit, and the layout hooks name
# their own cells after the unit too (u_grid_u_map0_clock_buffer_1)
UNIT_PATTERN = re.compile(r"^\\?(u_[a-z]+)[./_]")
HIERARCHY_PATTERN = re.compile(r"^\\?([^./]+)[./]")

# Digits after the point of every figure that the power tool writes
POWER_DIGITS = 6


class PowerError(Exception):
    pass


def fail(message):
    raise PowerError(message)


def unit_of(name):
    match = UNIT_PATTERN.match(name)
    if match and match.group(1) in UNITS:
        return match.group(1)
    return None


def need_file(path, what):
    if not Path(path).is_file():
        fail(f"{what} not found: {path}")
    return Path(path)


def sha256_prefix(path):
    digest = hashlib.sha256()
    with open(need_file(path, "input"), "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def run_logged(command, log_path, cwd=None, env=None):
    started = time.monotonic()
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=cwd, env=env, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - started
    if result.returncode != 0:
        tail = Path(log_path).read_text(errors="replace").splitlines()[-15:]
        fail(f"{shlex.join(command)} exited with {result.returncode} (log {log_path}):\n  "
             + "\n  ".join(tail))
    return seconds


def number(text, what, path, line_number):
    try:
        value = float(text)
    except ValueError:
        fail(f"unparsed {what} '{text}' on line {line_number} of {path}")
    if not math.isfinite(value):
        fail(f"{what} '{text}' on line {line_number} of {path} is not a number")
    return value


# ---------------------------------------------------------------------------
# Netlist and bench
# ---------------------------------------------------------------------------

INSTANCE_PATTERN = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def netlist_instances(path):
    instances = {}
    with open(path) as stream:
        for line in stream:
            match = INSTANCE_PATTERN.match(line)
            if match and match.group(1) not in VERILOG_KEYWORDS:
                instances[match.group(2).lstrip("\\")] = match.group(1)
    if not instances:
        fail(f"no cell instances found in {path}")
    return instances


READMEM_PATTERN   = re.compile(r"\$readmem[hb]\s*\(\s*([^,]+?)\s*,")
STRING_PARAMETER  = re.compile(r"\b(?:localparam|parameter)\b[^;]*?\b(\w+)\s*=\s*\"([^\"]+)\"")
LANES_PATTERN     = re.compile(r"\blocalparam\b[^;]*?\bLANES\s*=\s*(\d+)\s*;")


def bench_matrix_files(bench_files, repo):
    """Files the bench loads with $readmemh or $readmemb, named directly or by a string parameter."""
    texts = {bench: need_file(bench, "bench source").read_text() for bench in bench_files}
    strings = {}
    for text in texts.values():
        strings.update(STRING_PARAMETER.findall(text))

    found = []
    for bench, text in texts.items():
        for argument in READMEM_PATTERN.findall(text):
            if argument.startswith('"') and argument.endswith('"'):
                name = argument[1:-1]
            elif argument in strings:
                name = strings[argument]
            else:
                fail(f"{bench} loads {argument} with $readmem, which is neither a string nor a string parameter")
            path = repo / name
            need_file(path, "matrix file of the bench")
            found.append((name, sha256_prefix(path)))
    if not found:
        fail("the bench loads no matrix file ($readmemh), so the report cannot name one")
    return found


def bench_lanes(bench_files):
    for bench in bench_files:
        match = LANES_PATTERN.search(Path(bench).read_text())
        if match:
            return int(match.group(1))
    return None


def netlist_lanes(cells):
    lanes = {match.group(1) for name in cells for match in [re.search(r"\.g_lane\[(\d+)\]\.", name)] if match}
    return len(lanes) or None


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

FIGURE_PATTERN = re.compile(r"^FIGURE\s+(\w+)\s+(-?\d+(?:\.\d+)?)\s*$")


def bench_figures(log_path):
    figures = {}
    verdict = None
    for line in Path(log_path).read_text(errors="replace").splitlines():
        match = FIGURE_PATTERN.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        if line.startswith("BENCH PASS"):
            verdict = verdict or "PASS"
        if line.startswith("BENCH FAIL") or "%Error" in line or "Assertion failed" in line:
            verdict = "FAIL"
    return figures, verdict


def simulate(args, mode, test, marker, repo, mode_dir):
    """Two runs of the same build: the first finds the window, the second dumps it."""
    command = shlex.split(args.sim_command)
    plusargs = [f"+test={test}"] + args.plusarg

    log_full = mode_dir / "bench.log"
    seconds_full = run_logged(command + plusargs, log_full, cwd=repo)
    figures, verdict = bench_figures(log_full)
    if verdict != "PASS":
        fail(f"bench run +test={test} did not pass on the netlist (log {log_full})")

    start_key, end_key = f"{marker}_start_ns", f"{marker}_end_ns"
    if start_key not in figures or end_key not in figures:
        fail(f"bench run +test={test} printed no FIGURE {start_key} / {end_key} (log {log_full})")
    start_ns, end_ns = int(figures[start_key]), int(figures[end_key])
    if end_ns - start_ns < args.min_window_ns:
        fail(f"{mode} window {start_ns}..{end_ns} ns is shorter than {args.min_window_ns} ns")

    vcd_path = mode_dir / "dump.vcd"
    vcd_path.unlink(missing_ok=True)
    dump_args = [f"+dump_file={vcd_path}", f"+dump_start_ns={start_ns}", f"+dump_stop_ns={end_ns + 1}"]
    seconds_dump = run_logged(command + plusargs + dump_args, mode_dir / "dump.log", cwd=repo)
    need_file(vcd_path, f"{mode} activity dump")

    return {
        "test": test,
        "plusargs": " ".join(plusargs),
        "start_ns": start_ns,
        "end_ns": end_ns,
        "bench": verdict,
        "seconds": round(seconds_full + seconds_dump, 1),
        "vcd": vcd_path,
    }


# ---------------------------------------------------------------------------
# Activity window
# ---------------------------------------------------------------------------

END_SLACK_NS = 100

TIMESCALE_UNITS = {"s": 1e15, "ms": 1e12, "us": 1e9, "ns": 1e6, "ps": 1e3, "fs": 1.0}


def liberty_pin_names(paths):
    names = set()
    for path in paths:
        text = need_file(path, "Liberty").read_text(errors="replace")
        names.update(re.findall(r"^\s*(?:pin|bus)\s*\(\s*\"?([A-Za-z_]\w*)", text, re.MULTILINE))
    if not names:
        fail("no pin names found in the Liberty files")
    return names


def vector_toggles(counts, old, new):
    """Adds the bits that went from 0 to 1 or back between two vector values, MSB first."""
    width = len(counts)
    old = old.rjust(width, old[0] if old and old[0] in "xXzZ" else "0")[-width:]
    new = new.rjust(width, new[0] if new and new[0] in "xXzZ" else "0")[-width:]
    for index, (before, after) in enumerate(zip(old, new)):
        if before != after and before in "01" and after in "01":
            counts[index] += 1


# Running hash of the window ticks at which a net toggles
SIGNATURE_FACTOR = 1000003
SIGNATURE_MASK   = (1 << 64) - 1


def trim_vcd(source, target, scope, pin_names, start_ns, end_ns, signature_nets=frozenset()):
    """Copy the cell pins below one scope between two times, with time rebased to zero.

    The power tool takes activity from pins only, so each cell scope keeps the
    variables named as a Liberty pin, and the cell models' own nodes are left out.
    The variables of the scope itself are the nets of the netlist, and their
    toggles in the window are counted on the way. Each net in signature_nets
    also gets a hash of its toggle times, so that nets which switch at exactly
    the same times can be found.
    """
    scope_path = scope.split("/")
    depth = len(scope_path)
    stack = []
    keep = set()
    header = []
    cell_lines = []
    timescale = None
    net_vars = {}

    with open(source, "r", errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if timescale is not None and not timescale.endswith("$end"):
                timescale += " " + " ".join(words)
                continue
            keyword = words[0]
            if keyword == "$timescale":
                timescale = " ".join(words)
            elif keyword == "$scope":
                stack.append(words[2])
                if stack == scope_path:
                    header.append(f"$scope module {words[2]} $end\n")
                elif len(stack) == depth + 1 and stack[:depth] == scope_path:
                    cell_lines = [f"$scope module {words[2]} $end\n"]
            elif keyword == "$upscope":
                if stack == scope_path:
                    header.append("$upscope $end\n")
                elif len(stack) == depth + 1 and stack[:depth] == scope_path and len(cell_lines) > 1:
                    header.extend(cell_lines)
                    header.append("$upscope $end\n")
                stack.pop()
            elif keyword == "$var":
                if len(words) < 6 or not words[2].isdigit():
                    fail(f"unparsed variable in {source}: {line.strip()}")
                in_cell = len(stack) == depth + 1 and stack[:depth] == scope_path
                if stack == scope_path:
                    net_vars.setdefault(words[3], []).append((words[4].lstrip("\\"), int(words[2]),
                                                              words[5] if words[5] != "$end" else ""))
                if stack == scope_path or (in_cell and words[4].lstrip("\\") in pin_names):
                    keep.add(words[3])
                    text = line if line.endswith("\n") else line + "\n"
                    if in_cell:
                        cell_lines.append(text)
                    else:
                        header.append(text)
            elif keyword == "$enddefinitions":
                break
        else:
            fail(f"{source} ends inside its header")

        if timescale is None:
            fail(f"{source} has no $timescale")
        number_match = re.fullmatch(r"\$timescale\s*(\d+)\s*(s|ms|us|ns|ps|fs)\s*\$end", timescale)
        if not number_match:
            fail(f"unparsed timescale in {source}: {timescale}")
        if not keep:
            fail(f"{source} has no variables in scope {scope}")
        if not net_vars:
            fail(f"{source} has no nets in scope {scope}")

        ticks_per_ns = 1e6 / (int(number_match.group(1)) * TIMESCALE_UNITS[number_match.group(2)])
        start_tick = round(start_ns * ticks_per_ns)
        end_tick = round(end_ns * ticks_per_ns)

        vectors = {identifier: [0] * entries[0][1] for identifier, entries in net_vars.items() if entries[0][1] > 1}
        signatures = {}
        signature_buses = {net.rsplit("[", 1)[0] for net in signature_nets if net.endswith("]")}
        for identifier, entries in net_vars.items():
            for name, width, bits in entries:
                if width == 1 and name + bits in signature_nets:
                    signatures[identifier] = 0
                elif width > 1 and name in signature_buses:
                    fail(f"vector {name} in {source} holds a net that needs a signature, which only scalars get")
        toggled = []
        values = {}
        changes = 0
        last_tick = None
        window_open = False

        with open(target, "w") as out:
            out.write(f"$timescale {number_match.group(1)} {number_match.group(2)} $end\n")
            out.writelines(header)
            out.write("$enddefinitions $end\n")

            def open_window():
                out.write("#0\n$dumpvars\n")
                for identifier, value in values.items():
                    out.write(f"{value}{identifier}\n" if len(value) == 1 else f"{value} {identifier}\n")
                out.write("$end\n")

            for line in stream:
                head = line[:1]
                if head == "#":
                    tick = int(line[1:])
                    last_tick = tick
                    if tick > end_tick:
                        break
                    if tick >= start_tick:
                        if not window_open:
                            open_window()
                            window_open = True
                        out.write(f"#{tick - start_tick}\n")
                    continue
                if head in "01xzXZ":
                    value, identifier = head, line[1:].strip()
                elif head in "brBR":
                    parts = line.split()
                    if len(parts) != 2:
                        fail(f"unparsed value change in {source}: {line.strip()}")
                    value, identifier = parts[0], parts[1]
                elif head == "$" or not line.strip():
                    continue
                else:
                    fail(f"unparsed line in {source}: {line.strip()}")
                if identifier not in keep:
                    continue
                if window_open:
                    changes += 1
                    out.write(line if line.endswith("\n") else line + "\n")
                    old = values.get(identifier)
                    if len(value) == 1:
                        if old != value and old is not None and old in "01" and value in "01":
                            toggled.append(identifier)
                            if identifier in signatures:
                                signatures[identifier] = (signatures[identifier] * SIGNATURE_FACTOR
                                                          + last_tick - start_tick) & SIGNATURE_MASK
                    elif identifier in vectors and old is not None:
                        vector_toggles(vectors[identifier], old.lstrip("bB"), value.lstrip("bB"))
                values[identifier] = value

            if last_tick is None or last_tick < start_tick:
                fail(f"{source} ends before the window starts at {start_ns} ns")

            # The clocks change every few ns, so a dump that stops well short
            # of the window end means the run ended early
            if last_tick < end_tick - round(END_SLACK_NS * ticks_per_ns):
                fail(f"{source} ends at {last_tick / ticks_per_ns:.0f} ns, before the window ends at {end_ns} ns")
            if not window_open:
                open_window()
            out.write(f"#{end_tick - start_tick}\n")

    if changes == 0:
        fail(f"no activity in {source} between {start_ns} and {end_ns} ns")

    # Net names as the power tool writes them, one per bit
    scalars = collections.Counter(toggled)
    net_toggles = {}
    for identifier, entries in net_vars.items():
        for name, width, bits in entries:
            if width == 1:
                net_toggles[name + bits] = scalars[identifier]
                continue
            match = re.fullmatch(r"\[(\d+):(\d+)\]", bits)
            if not match or abs(int(match.group(1)) - int(match.group(2))) + 1 != width:
                fail(f"unparsed range '{bits}' of {name} in {source}")
            high, low = int(match.group(1)), int(match.group(2))
            step = -1 if high >= low else 1
            for index, bit in enumerate(range(high, low + step, step)):
                net_toggles[f"{name}[{bit}]"] = vectors[identifier][index]
    net_signatures = {name + bits: signatures[identifier] for identifier, entries in net_vars.items()
                      if identifier in signatures for name, _, bits in entries if name + bits in signature_nets}
    return {"changes": changes, "variables": len(keep), "net_toggles": net_toggles, "signatures": net_signatures}


def activity_figures(net_toggles, clock_nets, netlist_nets, cycles):
    missing = sorted(net for net in clock_nets if net not in net_toggles)
    if missing:
        fail(f"{len(missing)} clock nets are not in the dump, {missing[0]} among them")
    absent = sorted(net for net in netlist_nets if net not in net_toggles)
    if absent:
        fail(f"{len(absent)} nets of the netlist are not in the dump, {absent[0]} among them")
    total = sum(net_toggles.values())
    clock = sum(net_toggles[net] for net in clock_nets)
    nets = len(net_toggles)
    data_nets = nets - len(clock_nets)
    return {
        "nets": nets,
        "netlist_nets": len(netlist_nets),
        "nets_toggling": sum(1 for value in net_toggles.values() if value > 0),
        "toggles": round(total),
        "toggle_rate": total / (nets * cycles),
        "clock_nets": len(clock_nets),
        "clock_toggles": round(clock),
        "clock_share_pct": 100.0 * clock / total if total else 0.0,
        "data_toggle_rate": (total - clock) / (data_nets * cycles) if data_nets else 0.0,
    }


def write_toggles(mode_dir, trimmed, clock_nets):
    """Toggles of every net bit, and of the clock nets with their signatures, for the clock power script."""
    toggles = trimmed["net_toggles"]
    with open(mode_dir / "net_toggles.tsv", "w") as stream:
        stream.writelines(f"{net}\t{toggles[net]}\n" for net in sorted(toggles))
    with open(mode_dir / "clock_nets.tsv", "w") as stream:
        stream.writelines(f"{net}\t{toggles[net]}\t{trimmed['signatures'][net]:016x}\n" for net in sorted(clock_nets))


# ---------------------------------------------------------------------------
# Power analysis
# ---------------------------------------------------------------------------

def power_tool(args, out_dir, vcd=None, structure=False):
    env = dict(os.environ)
    env.update({
        "POWER_OUT":         str(out_dir),
        "POWER_TOP":         args.top,
        "POWER_LIBERTY":     " ".join(args.liberty),
        "POWER_LEFS":        " ".join(args.lef),
        "POWER_NETLIST":     str(args.netlist),
        "POWER_DEF":         str(args.def_file or ""),
        "POWER_SPEF":        str(args.spef or ""),
        "POWER_RC":          str(args.rc or ""),
        "POWER_SDC":         str(args.sdc),
        "POWER_SCOPE":       args.scope.split("/")[-1],
        "POWER_VCD":         str(vcd or ""),
        "POWER_STRUCTURE":   "1" if structure else "",
        "POWER_CLOCK_GATES": " ".join(args.clock_gate),
    })
    command = shlex.split(args.sta_command) + [str(args.tcl)]
    out_dir.mkdir(parents=True, exist_ok=True)
    seconds = run_logged(command, out_dir / "sta.log", env=env)
    log = (out_dir / "sta.log").read_text(errors="replace")
    errors = [line for line in log.splitlines() if re.match(r"^\[?ERROR|^Error", line)]
    if errors:
        fail(f"power analysis reported errors (log {out_dir / 'sta.log'}):\n  " + "\n  ".join(errors[:10]))
    return seconds


def read_annotation(path):
    counts = {}
    for line in need_file(path, "activity annotation report").read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
    if "vcd" not in counts or "unannotated" not in counts:
        fail(f"unparsed activity annotation report {path}")
    return counts


# The tools escape bus brackets in names, and not always as JSON allows, so
# the report is read line by line and the escapes are dropped
INSTANCE_FIELDS = ("name", "internal", "switching", "leakage", "total")
FIELD_LINE = re.compile(r'^\s*"(\w+)":\s*(.*?)\s*(,?)\s*$')


def read_instances(path):
    """Rows of name, internal, switching, leakage and total power in W."""
    rows = []
    row = None
    text = need_file(path, "per-instance power").read_text()
    for line_number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if stripped in ("[", "]", ",", ""):
            if row is not None:
                fail(f"line {line_number} of {path} lies inside a row: {line}")
            continue
        if stripped == "{":
            if row is not None:
                fail(f"line {line_number} of {path} opens a row inside a row")
            row = {}
            continue
        if stripped == "}":
            if row is None or len(row) != len(INSTANCE_FIELDS):
                fail(f"incomplete row ending on line {line_number} of {path}")
            rows.append(tuple(row[field] for field in INSTANCE_FIELDS))
            row = None
            continue
        match = FIELD_LINE.match(line)
        if row is None or not match or match.group(1) not in INSTANCE_FIELDS or match.group(1) in row:
            fail(f"unparsed line {line_number} of {path}: {line}")
        field, value, comma = match.groups()
        if bool(comma) != (field != INSTANCE_FIELDS[-1]):
            fail(f"unparsed line {line_number} of {path}: {line}")
        if field == "name":
            if len(value) < 2 or not (value.startswith('"') and value.endswith('"')):
                fail(f"unparsed name on line {line_number} of {path}: {line}")
            row[field] = value[1:-1].replace("\\", "")
        else:
            row[field] = number(value, f"{field} power", path, line_number)
    if row is not None:
        fail(f"{path} ends inside a row")
    if not rows:
        fail(f"no rows in per-instance power {path}")
    return rows


GROUP_ROW = re.compile(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)%$")
GROUP_HEADER = (
    re.compile(r"^Group\s+Internal\s+Switching\s+Leakage\s+Total$"),
    re.compile(r"^\s+Power\s+Power\s+Power\s+Power \(Watts\)$"),
    re.compile(r"^-+$"),
    re.compile(r"^\s+\S+%\s+\S+%\s+\S+%$"),
)
TOOL_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def read_power_groups(path):
    """Total power in W of each group of the tool's summary report."""
    groups = {}
    for line_number, line in enumerate(need_file(path, "power summary").read_text().splitlines(), 1):
        if not line.strip() or any(pattern.match(line) for pattern in GROUP_HEADER):
            continue
        match = GROUP_ROW.match(line)
        if not match or match.group(1) not in TOOL_GROUPS or match.group(1) in groups:
            fail(f"unparsed line {line_number} of {path}: {line}")
        values = [number(text, f"{match.group(1)} power", path, line_number) for text in match.groups()[1:5]]
        groups[match.group(1)] = values[3]
    missing = [group for group in TOOL_GROUPS if group not in groups]
    if missing:
        fail(f"power summary {path} has no {', '.join(missing)} row")
    return groups


# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

def read_table(path, columns, what):
    rows = []
    for line_number, line in enumerate(need_file(path, what).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != columns or not fields[0]:
            fail(f"unparsed line {line_number} of {path}: {line}")
        rows.append([field.replace("\\", "") for field in fields])
    if not rows:
        fail(f"{what} {path} is empty")
    return rows


def read_structure(directory):
    cells = {}
    for name, reference, kind in read_table(directory / "cells.tsv", 3, "cell list"):
        if kind not in CLASSES and kind != MACRO:
            fail(f"unknown class {kind} of {name} in {directory / 'cells.tsv'}")
        cells[name] = {"ref": reference, "class": kind, "inputs": [], "outputs": []}

    clock_pins = []
    for cell, pin, direction, net, clock in read_table(directory / "pins.tsv", 5, "pin list"):
        if cell not in cells or direction not in ("input", "output") or clock not in ("0", "1"):
            fail(f"unparsed pin {cell}/{pin} ({direction}, clock {clock}) in {directory / 'pins.tsv'}")
        cells[cell]["inputs" if direction == "input" else "outputs"].append(net)
        if clock == "1":
            clock_pins.append(net)

    ports = {}
    for name, direction, net in read_table(directory / "ports.tsv", 3, "port list"):
        if direction not in ("input", "output"):
            fail(f"port {name} has direction {direction}, which the unit walk does not follow")
        if net:
            ports[name] = (direction, net)

    clocks = {}
    for line_number, (name, period) in enumerate(read_table(directory / "clocks.tsv", 2, "clock list"), 1):
        clocks[name] = number(period, f"period of {name}", directory / "clocks.tsv", line_number)

    # Clock nets: clock pins, and both sides of every clock tree cell and gate
    clock_nets = set(clock_pins)
    for cell in cells.values():
        if cell["class"] in ("clock_tree", "clock_gate"):
            clock_nets.update(cell["outputs"])
            if cell["class"] == "clock_tree":
                clock_nets.update(cell["inputs"])
    return cells, ports, clocks, clock_nets


def read_flops(path):
    flops = []
    for line_number, line in enumerate(need_file(path, "flop clock report").read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[2] not in ("0", "1"):
            fail(f"unparsed line {line_number} of {path}: {line}")
        flops.append({"name": fields[0].replace("\\", ""), "cell": fields[1], "gated": fields[2] == "1", "source": fields[3]})
    if not flops:
        fail(f"no flops in {path}")
    return flops


# ---------------------------------------------------------------------------
# Units of the cells
# ---------------------------------------------------------------------------

def assign_units(cells, ports):
    """Unit of each cell, and how it was found.

    A cell named after a unit belongs to it. A cell that placement, the clock
    tree or repair added serves the unit of the cells it drives, walking on
    through other added cells. Where those are in several units or none, it
    goes to the unit of its driver, walking back the same way. A cell left with
    several units or none on both sides is shared and goes to other.
    """
    for name in cells:
        hierarchy = HIERARCHY_PATTERN.match(name)
        if hierarchy and hierarchy.group(1) not in UNITS:
            fail(f"cell {name} lies in {hierarchy.group(1)}, which is not a unit of the report")

    named = {name: unit_of(name) for name in cells}
    driver = {}
    loads = {}
    for name, cell in cells.items():
        for net in cell["outputs"]:
            if net in driver:
                fail(f"net {net} has two drivers, {driver[net]} and {name}")
            driver[net] = name
        for net in cell["inputs"]:
            loads.setdefault(net, []).append(name)
    port_of = {}
    for port, (direction, net) in ports.items():
        if direction == "input":
            if net in driver:
                fail(f"net {net} is driven by port {port} and by {driver[net]}")
            port_of[net] = port

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 10000))
    sink_memo = {}
    source_memo = {}

    def sinks(name):
        if name not in sink_memo:
            sink_memo[name] = frozenset()
            found = set()
            for net in cells[name]["outputs"]:
                for load in loads.get(net, ()):
                    found |= {named[load]} if named[load] else sinks(load)
            sink_memo[name] = frozenset(found)
        return sink_memo[name]

    def sources(name):
        if name not in source_memo:
            source_memo[name] = (frozenset(), frozenset())
            found, from_ports = set(), set()
            for net in cells[name]["inputs"]:
                if net in port_of:
                    from_ports.add(port_of[net])
                elif net in driver:
                    cell = driver[net]
                    if named[cell]:
                        found.add(named[cell])
                    else:
                        units, reached = sources(cell)
                        found |= units
                        from_ports |= reached
            source_memo[name] = (frozenset(found), frozenset(from_ports))
        return source_memo[name]

    assignment = {}
    for name in cells:
        if named[name]:
            assignment[name] = {"unit": named[name], "how": "name"}
            continue
        served = sinks(name)
        if len(served) == 1:
            assignment[name] = {"unit": next(iter(served)), "how": "loads"}
            continue
        units, from_ports = sources(name)
        if len(units) == 1:
            assignment[name] = {"unit": next(iter(units)), "how": "driver"}
            continue
        if from_ports and not units:
            reason = "port " + ", ".join(sorted(from_ports))
        elif not served and not units:
            reason = "no unit"
        else:
            reason = "several units"
        assignment[name] = {"unit": OTHER, "how": "shared", "reason": reason, "serves": served}
    return assignment


NAME_FAMILY = re.compile(r"^([A-Za-z_]+?)_?\d")


def name_family(name):
    """Family of an added cell's name, such as rebuffer or clkbuf_leaf."""
    if re.fullmatch(r"_\d+_", name):
        return "_N_"
    if name.startswith("clkbuf_leaf"):
        return "clkbuf_leaf"
    match = NAME_FAMILY.match(name)
    return match.group(1) if match else name


# ---------------------------------------------------------------------------
# Split and checks
# ---------------------------------------------------------------------------

def split_power(rows, cells, assignment, macros):
    split = {group: dict.fromkeys(CLASSES, 0.0) for group in GROUPS}
    macro_power = {}
    seen = set()
    for name, _, _, _, total in rows:
        if name in seen:
            fail(f"{name} has two rows in the per-instance power")
        seen.add(name)
        if name in macros:
            macro_power[name] = total
            continue
        if name not in cells:
            fail(f"{name} of the per-instance power is not in the cell list")
        split[assignment[name]["unit"]][cells[name]["class"]] += total
    missing = [name for name in cells if name not in seen]
    if missing:
        fail(f"{len(missing)} cells have no power row, {missing[0]} among them")
    return split, macro_power


def check_split(mode, split, macro_power, rows, tool_groups):
    """Sums in mW that must agree, within the rounding that the tool's digits allow."""
    by_class = sum(sum(split[group][kind] for group in GROUPS) for kind in CLASSES) * 1e3
    by_unit = sum(sum(split[group].values()) for group in GROUPS) * 1e3
    macros = sum(macro_power.values()) * 1e3
    cell_rows = sum(row[4] for row in rows) * 1e3 - macros
    tool = (tool_groups["Total"] - tool_groups["Macro"]) * 1e3

    half_digit = 0.5 * 10.0 ** -POWER_DIGITS
    row_bound = half_digit * sum(abs(row[4]) for row in rows) * 1e3
    tool_bound = row_bound + half_digit * (abs(tool_groups["Total"]) + abs(tool_groups["Macro"])) * 1e3
    exact_bound = 1e-9 * max(1.0, abs(cell_rows))

    checks = []
    for name, left, right, bound in (
        ("classes against units", by_class, by_unit, exact_bound),
        ("units against rows", by_unit, cell_rows, exact_bound),
        ("rows against tool total", cell_rows, tool, tool_bound),
        ("macros against tool macro", macros, tool_groups["Macro"] * 1e3,
         half_digit * (macros + tool_groups["Macro"] * 1e3) + exact_bound),
    ):
        difference = abs(left - right)
        checks.append({"mode": mode, "name": name, "left": left, "right": right, "difference": difference,
                       "bound": bound, "result": "PASS" if difference <= bound else "FAIL"})
    return checks


TOOL_CLASSES = [
    ("registers", ("register",), ("Sequential",)),
    ("logic", ("logic",), ("Combinational",)),
    ("clock tree and gates", ("clock_tree", "clock_gate"), ("Clock",)),
]


def compare_classes(mode, classes_mw, tool_mw):
    """The classes set beside the tool's own groups, for the reader; no verdict."""
    rows = []
    for label, kinds, groups in TOOL_CLASSES:
        ours = sum(classes_mw[kind] for kind in kinds)
        tool = sum(tool_mw[group] for group in groups)
        rows.append({"mode": mode, "class": label, "group": " and ".join(groups), "ours": ours, "tool": tool,
                     "difference": round(ours - tool, 6) + 0.0})
    return rows


def check_line(check):
    return (f"{check['mode']:<10}{check['name']:<28}{check['left']:>12.6f}{check['right']:>12.6f}"
            f"{check['difference']:>12.6f}{check['bound']:>10.1e}   {check['result']}")


# ---------------------------------------------------------------------------
# Gated flops
# ---------------------------------------------------------------------------

def gated_share(flops, assignment):
    by_group = {}
    for flop in flops:
        group = assignment[flop["name"]]["unit"] if flop["name"] in assignment else OTHER
        entry = by_group.setdefault(group, {"flops": 0, "gated": 0, "ungated": []})
        entry["flops"] += 1
        if flop["gated"]:
            entry["gated"] += 1
        else:
            entry["ungated"].append((flop["name"], flop["source"]))
    total = len(flops)
    gated = sum(1 for flop in flops if flop["gated"])
    return total, gated, by_group


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def verdict(passed):
    return "PASS" if passed else "MISS"


def mode_names():
    return [mode for mode, _, _ in MODES]


def other_contents(context):
    """Shared cells grouped by reason and class, with the units they serve and their power per mode."""
    groups = {}
    for name, entry in context["assignment"].items():
        if entry["unit"] != OTHER:
            continue
        key = (entry["reason"], CLASSES[context["cells"][name]["class"]])
        item = groups.setdefault(key, {"cells": 0, "serves": set(), "mw": dict.fromkeys(mode_names(), 0.0)})
        item["cells"] += 1
        item["serves"] |= entry["serves"]
        for mode in mode_names():
            item["mw"][mode] += context["power"][mode]["instances"].get(name, 0.0) * 1e3
    for item in groups.values():
        item["serves"] = [unit for unit in UNITS if unit in item["serves"]]
    return sorted(groups.items(), key=lambda pair: (-pair[1]["mw"]["scanning"], -pair[1]["cells"]))


def serves_text(units):
    if len(units) == len(UNITS):
        return "every unit"
    return ", ".join(units) if units else "none"


def charged_cells(context):
    """Cells without a unit in their name, by name family and how they were charged."""
    families = {}
    for name, entry in context["assignment"].items():
        if entry["how"] == "name":
            continue
        item = families.setdefault(name_family(name), {"loads": 0, "driver": 0, "shared": 0, "mw": 0.0})
        item[entry["how"]] += 1
        item["mw"] += context["power"]["scanning"]["instances"].get(name, 0.0) * 1e3
    return sorted(families.items(), key=lambda pair: -(pair[1]["loads"] + pair[1]["driver"] + pair[1]["shared"]))


def write_report(args, context, path):
    lines = []
    add = lines.append
    rule = "-" * 78
    modes = mode_names()

    def title(text):
        add(rule)
        add(text)
        add(rule)
        add("")

    title(f"Power of {args.top}")
    add(f"{'netlist':<14}{args.netlist} ({context['instances']} instances, sha256 {context['digests']['netlist']})")
    add(f"{'layout':<14}{args.def_file or 'none'}"
        + (f" (sha256 {context['digests']['layout']})" if args.def_file else ""))
    add(f"{'parasitics':<14}{context['parasitics']}"
        + (f" (sha256 {context['digests']['parasitics']})" if args.spef else ""))
    add(f"{'liberty':<14}typical corner, typ_1p20V_25C")
    for lib in args.liberty:
        add(f"{'':<14}{lib}")
    add(f"{'constraints':<14}{args.sdc}")
    add(f"{'clock':<14}{args.clock}, {context['period_ns']:.3f} ns")
    add(f"{'simulator':<14}{args.sim_name}")
    add(f"{'power tool':<14}{args.sta_name}")
    for name, digest in context["matrix"]:
        add(f"{'matrix':<14}{name} (sha256 {digest})")
    add(f"{'lanes':<14}{context['lanes']['netlist'] or 'not found'} in the netlist, "
        f"{context['lanes']['bench'] or 'not found'} in the bench model")
    add("")

    title("Activity windows")
    add(f"{'mode':<10}{'plusargs':<18}{'start (ns)':>11}{'end (ns)':>10}{'cycles':>9}{'bench':>7}"
        f"{'pins':>9}{'nets':>8}{'toggles':>11}{'rate':>8}{'clock':>8}")
    for mode in modes:
        run = context["runs"][mode]
        activity = run["activity"]
        add(f"{mode:<10}{run['plusargs']:<18}{run['start_ns']:>11}{run['end_ns']:>10}{run['cycles']:>9.1f}"
            f"{run['bench']:>7}{run['annotated_pct']:>8.1f}%{activity['nets']:>8}{activity['toggles']:>11}"
            f"{activity['toggle_rate']:>8.4f}{activity['clock_share_pct']:>7.1f}%")
    add("")
    add(f"Cycles are of {args.clock}. Pins is the share of cell pins that took activity from the dump.")
    add("Rate is toggles per net and cycle over every net bit of the dump, and clock is the share of")
    add("toggles on clock nets (clock pins, clock tree and clock gate outputs).")
    add("")
    add(f"{'mode':<10}{'pins':>9}{'nets':>8}{'toggling':>10}{'clock nets':>12}{'clock tog.':>12}{'data rate':>11}{'changes':>12}")
    for mode in modes:
        run = context["runs"][mode]
        activity = run["activity"]
        add(f"{mode:<10}{run['annotated']:>9}{activity['nets']:>8}{activity['nets_toggling']:>10}"
            f"{activity['clock_nets']:>12}{activity['clock_toggles']:>12}{activity['data_toggle_rate']:>11.4f}"
            f"{run['changes']:>12}")
    add("")

    title("Standard-cell power by class (mW)")
    add(f"{'class':<14}" + "".join(f"{mode:>12}" for mode in modes) + f"{'idle/scan':>12}")
    for kind, label in CLASSES.items():
        values = [context["power"][mode]["classes_mw"][kind] for mode in modes]
        add(f"{label:<14}" + "".join(f"{value:>12.4f}" for value in values)
            + f"{100.0 * values[2] / values[0] if values[0] > 0 else 0.0:>11.1f}%")
    add(f"{'total':<14}" + "".join(f"{context['power'][mode]['cells_mw']:>12.4f}" for mode in modes))
    add("")

    title("Standard-cell power by unit (mW)")
    add(f"{'unit':<14}" + "".join(f"{mode:>12}" for mode in modes) + f"{'idle/scan':>12}")
    for group in GROUPS:
        values = [context["power"][mode]["units_mw"][group] for mode in modes]
        add(f"{group:<14}" + "".join(f"{value:>12.4f}" for value in values)
            + f"{100.0 * values[2] / values[0] if values[0] > 0 else 0.0:>11.1f}%")
    add(f"{'total':<14}" + "".join(f"{context['power'][mode]['cells_mw']:>12.4f}" for mode in modes))
    add("")

    for mode in modes:
        title(f"Standard-cell power of {mode} by unit and class (mW)")
        add(f"{'unit':<14}" + "".join(f"{label:>13}" for label in CLASSES.values()) + f"{'total':>13}")
        for group in GROUPS:
            row = context["power"][mode]["split_mw"][group]
            add(f"{group:<14}" + "".join(f"{row[kind]:>13.4f}" for kind in CLASSES) + f"{sum(row.values()):>13.4f}")
        add(f"{'total':<14}" + "".join(f"{context['power'][mode]['classes_mw'][kind]:>13.4f}" for kind in CLASSES)
            + f"{context['power'][mode]['cells_mw']:>13.4f}")
        add("")

    title("Cells charged by connectivity")
    add(f"{'name family':<22}{'cells':>8}{'to loads':>10}{'to driver':>11}{'shared':>8}{'scanning mW':>13}")
    for family, item in charged_cells(context):
        count = item["loads"] + item["driver"] + item["shared"]
        add(f"{family:<22}{count:>8}{item['loads']:>10}{item['driver']:>11}{item['shared']:>8}{item['mw']:>13.4f}")
    add("")

    title("Contents of other (mW)")
    other = context["other"]
    add(f"{'fed from':<30}{'class':<13}{'cells':>6}" + "".join(f"{mode:>10}" for mode in modes) + "   serves")
    for (reason, label), item in other:
        add(f"{reason[:29]:<30}{label:<13}{item['cells']:>6}" + "".join(f"{item['mw'][mode]:>10.4f}" for mode in modes)
            + f"   {serves_text(item['serves'])}")
    share = [100.0 * context["power"][mode]["units_mw"][OTHER] / context["power"][mode]["cells_mw"] for mode in modes]
    add(f"{'share of standard-cell power':<49}" + "".join(f"{value:>9.1f}%" for value in share))
    add("")

    title("SRAM macro power, left out of the ratios (mW)")
    add(f"{'macro':<32}" + "".join(f"{mode:>12}" for mode in modes))
    for macro in sorted(context["power"]["scanning"]["macros"]):
        add(f"{macro:<32}" + "".join(f"{context['power'][mode]['macros'].get(macro, 0.0) * 1e3:>12.4f}"
                                      for mode in modes))
    add(f"{'total':<32}" + "".join(f"{context['power'][mode]['macros_mw']:>12.4f}" for mode in modes))
    add("")

    title("Targets")
    add(f"{'figure':<24}{'value':>10}{'limit':>12}{'':>3}result")
    for item in context["targets"]:
        add(f"{item['name']:<24}{item['value']:>9.1f}%{item['limit_text']:>12}{'':>3}{item['result']}")
    add("")

    if context.get("budgets"):
        title("Budgets")
        for line in budget_lines(context["budgets"]):
            add(line)
        add("")

    title("Gated flops by unit")
    add(f"{'unit':<14}{'flops':>8}{'gated':>8}{'share':>9}")
    for group in GROUPS:
        entry = context["flops"].get(group)
        if entry:
            add(f"{group:<14}{entry['flops']:>8}{entry['gated']:>8}"
                f"{100.0 * entry['gated'] / entry['flops']:>8.1f}%")
    add(f"{'total':<14}{context['flop_total']:>8}{context['flop_gated']:>8}{context['gated_pct']:>8.1f}%")
    add("")

    title("Ungated flops")
    listed = False
    for group in GROUPS:
        entry = context["flops"].get(group)
        if not entry or not entry["ungated"]:
            continue
        listed = True
        add(f"{group} ({len(entry['ungated'])})")
        for name, source in sorted(entry["ungated"]):
            add(f"    {name:<60} clock from {source}")
    if not listed:
        add("none")
    add("")

    title("Sum checks (mW)")
    add(f"{'mode':<10}{'sums':<28}{'left':>12}{'right':>12}{'difference':>12}{'bound':>10}   result")
    lines.extend(check_line(check) for check in context["checks"])
    add("")

    title("Classes beside the power tool's groups (mW)")
    add(f"{'mode':<10}{'class':<22}{'tool group':<16}{'classes':>12}{'tool':>12}{'difference':>12}")
    for row in context["class_rows"]:
        add(f"{row['mode']:<10}{row['class']:<22}{row['group']:<16}{row['ours']:>12.6f}{row['tool']:>12.6f}"
            f"{row['difference']:>12.6f}")
    add("")

    path.write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Hand-off report
# ---------------------------------------------------------------------------

def rst_table(header, rows, align=None):
    """Simple reStructuredText table, numbers right-aligned."""
    columns = len(header)
    cells = [list(map(str, header))] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(columns)]
    align = align or ["<"] + [">"] * (columns - 1)
    border = "  ".join("=" * width for width in widths)
    out = [border]
    out.append("  ".join(f"{text:<{width}}" for text, width in zip(cells[0], widths)).rstrip())
    out.append(border)
    for row in cells[1:]:
        out.append("  ".join(f"{text:{side}{width}}" for text, width, side in zip(row, widths, align)).rstrip())
    out.append(border)
    return out


def write_rst(args, context, path):
    modes = mode_names()
    power = context["power"]
    scanning = power["scanning"]
    runs = context["runs"]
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
        return [f"{mode.capitalize()} (mW)" for mode in modes]

    out.extend([
        "..",
        "   " + "-" * 75,
        f"   {path.name}    Generated by {args.made_by} with scripts/power/power.py",
        "   " + "-" * 75,
        "",
    ])
    title = f"Power of {args.top}"
    out.extend(["=" * len(title), title, "=" * len(title), ""])

    # Netlist and activity
    heading("1 Netlist and activity", "=")
    if args.spef:
        loads = f"with the wire loads of the extraction ``{args.spef}``"
    elif args.def_file:
        loads = f"with wire loads estimated from the placement ``{args.def_file}``"
    else:
        loads = "without wire loads"
    lanes = context["lanes"]
    paragraph(f"The figures are of the netlist ``{args.netlist}``, which holds {context['instances']:,} "
              f"instances, {len(context['macro_names'])} of them SRAM macros. Power is taken at the typical "
              f"corner (1.20 V, 25 C) {loads}. Activity comes from a zero-delay gate-level simulation of the "
              f"netlist in the testbench, which loads the matrix file ``{context['matrix'][0][0]}``. The "
              f"netlist has {lanes['netlist'] or 'an unknown number of'} lanes and the testbench model "
              f"{lanes['bench'] or 'an unknown number'}.")
    paragraph("The inputs are listed below with the first twelve digits of their SHA-256.")
    inputs = [("netlist", f"``{args.netlist}``", context["digests"]["netlist"])]
    if args.def_file:
        inputs.append(("placement", f"``{args.def_file}``", context["digests"]["layout"]))
    if args.spef:
        inputs.append(("parasitics", f"``{args.spef}``", context["digests"]["parasitics"]))
    inputs.append(("constraints", f"``{args.sdc}``", context["digests"]["constraints"]))
    for matrix, digest in context["matrix"]:
        inputs.append(("matrix", f"``{matrix}``", digest))
    table(["Input", "Path", "SHA-256"], inputs, ["<", "<", "<"])

    paragraph(f"Each run is one testbench run with the plusargs given, measured between the window "
              f"markers that the testbench prints. Cycles are of ``{args.clock}`` "
              f"({context['period_ns']:.3f} ns).")
    rows = [[mode, f"``{runs[mode]['plusargs']}``", runs[mode]["start_ns"], runs[mode]["end_ns"],
             f"{runs[mode]['cycles']:.0f}", runs[mode]["bench"]] for mode in modes]
    table(["Run", "Plusargs", "Start (ns)", "End (ns)", "Cycles", "Testbench"], rows,
          ["<", "<", ">", ">", ">", "<"])

    lowest = min(runs[mode]["annotated_pct"] for mode in modes)
    annotated = ("Every cell pin took its activity from the dump in each run." if lowest >= 100.0 else
                 f"At least {lowest:.1f}% of cell pins took their activity from the dump in each run.")
    paragraph(f"The activity of each window is given below. {annotated} A toggle is a change between 0 and 1 "
              "on one net bit, and the rate is toggles per net bit and cycle. Clock nets are those on clock "
              "pins and on the outputs of the clock tree and the clock gates.")
    rows = []
    for mode in modes:
        activity = runs[mode]["activity"]
        rows.append([mode, f"{runs[mode]['annotated']:,}", f"{activity['nets']:,}", f"{activity['nets_toggling']:,}",
                     f"{activity['toggles']:,}", f"{activity['toggle_rate']:.4f}",
                     f"{activity['data_toggle_rate']:.4f}", f"{activity['clock_share_pct']:.1f}"])
    table(["Run", "Pins annotated", "Nets", "Nets toggling", "Toggles", "Rate", "Rate off clock",
           "Clock share (%)"], rows)

    # Standard-cell power
    heading("2 Standard-cell power", "=")
    heading("2.1 By class", "-")
    paragraph("Standard-cell power is split into four classes. The clock tree holds the buffers and inverters "
              "on clock nets. Registers hold the flip-flops and latches, with the internal power of their "
              "clock pins, and clock gates are the integrated clock gate cells "
              f"({', '.join(args.clock_gate)}). Logic holds every other cell. The switching power of a net is "
              "charged to the cell that drives it.")
    rows = [[label] + [f"{power[mode]['classes_mw'][kind]:.3f}" for mode in modes] for kind, label in CLASSES.items()]
    rows.append(["total"] + [f"{power[mode]['cells_mw']:.3f}" for mode in modes])
    table(["Class"] + mw_columns(), rows)

    heading("2.2 By unit", "-")
    paragraph("A cell whose name carries its unit is charged to that unit. Every other cell, such as the "
              "buffers of placement, repair and the clock tree, the hold buffers and the unnamed cells of "
              "synthesis, is charged by walking the netlist. It goes to the unit of the cells that it drives, "
              "passing through other such cells. Where these lie in several units or none, it goes to the "
              "unit of its driver, found the same way. Only a cell with several units or none on both sides "
              "is left in other.")
    rows = []
    for group in GROUPS:
        values = [power[mode]["units_mw"][group] for mode in modes]
        rows.append([group] + [f"{value:.3f}" for value in values]
                    + [f"{100.0 * values[2] / values[0]:.1f}" if values[0] > 0 else "--"])
    rows.append(["total"] + [f"{power[mode]['cells_mw']:.3f}" for mode in modes]
                + [f"{100.0 * power['idle']['cells_mw'] / scanning['cells_mw']:.1f}"])
    table(["Unit"] + mw_columns() + ["Idle / scanning (%)"], rows)

    paragraph("The charged cells are counted below by the family of their names (``_N_`` stands for the "
              "unnamed cells of synthesis).")
    rows = []
    for family, item in charged_cells(context):
        count = item["loads"] + item["driver"] + item["shared"]
        rows.append([f"``{family}``", count, item["loads"], item["driver"], item["shared"], f"{item['mw']:.3f}"])
    table(["Names", "Cells", "To loads", "To driver", "In other", "Scanning (mW)"], rows)

    heading("2.3 By unit and class", "-")
    for mode in modes:
        paragraph(f"The {mode} run splits as follows (mW).")
        rows = []
        for group in GROUPS:
            row = power[mode]["split_mw"][group]
            rows.append([group] + [f"{row[kind]:.3f}" for kind in CLASSES] + [f"{sum(row.values()):.3f}"])
        rows.append(["total"] + [f"{power[mode]['classes_mw'][kind]:.3f}" for kind in CLASSES]
                    + [f"{power[mode]['cells_mw']:.3f}"])
        table(["Unit"] + [label.capitalize() for label in CLASSES.values()] + ["Total"], rows)

    heading("2.4 Shared cells", "-")
    share = [100.0 * power[mode]["units_mw"][OTHER] / power[mode]["cells_mw"] for mode in modes]
    count = sum(item["cells"] for _, item in context["other"])
    paragraph(f"Other holds {count} cells, which take {share[0]:.1f}% of standard-cell power in scanning, "
              f"{share[1]:.1f}% in stepping and {share[2]:.1f}% in idle. Each is fed from a port or from "
              "several units and drives cells of several units, which are listed with it below.")
    rows = []
    for (reason, label), item in context["other"]:
        rows.append([reason, label, item["cells"]] + [f"{item['mw'][mode]:.4f}" for mode in modes]
                    + [serves_text(item["serves"])])
    table(["Fed from", "Class", "Cells"] + mw_columns() + ["Serves"], rows,
          ["<", "<", ">", ">", ">", ">", "<"])
    if context["other"]:
        (reason, label), item = context["other"][0]
        paragraph(f"The largest part is the {label} fed from {reason}, with {item['mw']['scanning']:.3f} mW in "
                  f"scanning and {item['mw']['idle']:.3f} mW in idle.")

    # SRAM macros
    heading("3 SRAM macros", "=")
    paragraph("The SRAM macros are left out of the ratios. Their power is given below.")
    rows = [[f"``{macro}``"] + [f"{power[mode]['macros'].get(macro, 0.0) * 1e3:.4f}" for mode in modes]
            for macro in sorted(scanning["macros"])]
    rows.append(["total"] + [f"{power[mode]['macros_mw']:.4f}" for mode in modes])
    table(["Macro"] + mw_columns(), rows)

    # Limits
    heading("4 Limits", "=")
    paragraph("The limits are those of the berm-sec Specification, section 10 (Power). The ratios are of "
              "standard-cell power, and the gated share counts the flip-flops whose clock comes through a "
              "clock gate.")
    rows = [[item["name"], f"{item['value']:.1f}", item["limit_text"], item["result"]] for item in context["targets"]]
    table(["Figure", "Value (%)", "Limit", "Result"], rows, ["<", ">", "<", "<"])
    paragraph(f"Of {context['flop_total']:,} flip-flops, {context['flop_gated']:,} sit behind a clock gate. "
              "The share of each unit is given below.")
    rows = []
    for group in GROUPS:
        entry = context["flops"].get(group)
        if entry:
            rows.append([group, entry["flops"], entry["gated"], f"{100.0 * entry['gated'] / entry['flops']:.1f}"])
    rows.append(["total", context["flop_total"], context["flop_gated"], f"{context['gated_pct']:.1f}"])
    table(["Unit", "Flip-flops", "Gated", "Share (%)"], rows)

    # Checks
    heading("5 Checks", "=")
    paragraph("The split by class and the split by unit must each add up to the per-instance rows, and these "
              "to the power tool's own total less the macros, within the rounding of its "
              f"{POWER_DIGITS} digits. The run fails where a sum is off.")
    rows = [[item["mode"], item["name"], f"{item['left']:.6f}", f"{item['right']:.6f}", f"{item['difference']:.6f}",
             f"{item['bound']:.1e}", item["result"]] for item in context["checks"]]
    table(["Run", "Sums", "Left (mW)", "Right (mW)", "Difference", "Bound", "Result"], rows,
          ["<", "<", ">", ">", ">", ">", "<"])
    paragraph("The classes are set beside the power tool's own groups below. These are not checked, because "
              "the tool places a cell in its clock group by the nets on its outputs and not by its kind.")
    rows = [[row["mode"], row["class"], row["group"], f"{row['ours']:.6f}", f"{row['tool']:.6f}",
             f"{row['difference']:+.6f}"] for row in context["class_rows"]]
    table(["Run", "Class", "Tool group", "Classes (mW)", "Tool (mW)", "Difference"], rows,
          ["<", "<", "<", ">", ">", ">"])
    paragraph(f"The whole run took {context['seconds']:.0f} s.")

    while out and not out[-1]:
        out.pop()
    path.write_text("\n".join(out) + "\n")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def parse_arguments(argv=None):
    parser = argparse.ArgumentParser(description="Power ratios and gated-flop share of the netlist")
    parser.add_argument("--top", default="berm_sec")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path)
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--rc", type=Path, help="layer and wire RC for the placement estimate")
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="typical-corner Liberty files")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--clock-gate", nargs="+", required=True, help="clock-gate cell names")
    parser.add_argument("--clock", default="clk_comp", help="clock whose cycles the windows are counted in")
    parser.add_argument("--bench", nargs="+", type=Path, required=True, help="bench sources, for the matrix file")
    parser.add_argument("--repo", type=Path, default=Path.cwd())
    parser.add_argument("--sim-command", required=True, help="command that runs the simulation build")
    parser.add_argument("--sim-name", default="simulator")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--scope", default="berm_power_dump/u_bench/dut")
    parser.add_argument("--sta-command", required=True)
    parser.add_argument("--sta-name", default="power tool")
    parser.add_argument("--tcl", type=Path, default=Path(__file__).with_name("power.tcl"))
    parser.add_argument("--min-window-ns", type=int, default=1000)
    parser.add_argument("--min-annotated-pct", type=float, default=90.0)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--rst", type=Path, help="hand-off report in reStructuredText")
    parser.add_argument("--made-by", default="make power", help="target named in the hand-off report")
    parser.add_argument("--budget", action="append", default=[], metavar="MODE=MW",
                        help="standard-cell power budget of a mode, in mW; a figure over it fails the run")
    return parser.parse_args(argv)


# ---------------------------------------------------------------------------
# Budgets
# ---------------------------------------------------------------------------

def parse_budgets(texts):
    budgets = {}
    for text in texts:
        mode, _, value = text.partition("=")
        if mode not in mode_names() or not value:
            fail(f"budget '{text}' is not MODE=MW with a mode of {', '.join(mode_names())}")
        try:
            budgets[mode] = float(value)
        except ValueError:
            fail(f"budget '{text}' has no number in mW")
    return budgets


def judge_budgets(cells_mw, budgets):
    items = []
    for mode, limit in budgets.items():
        if mode not in cells_mw:
            fail(f"no {mode} power to hold to its budget")
        value = cells_mw[mode]
        items.append({"name": f"{mode} power", "value": value, "limit": limit,
                      "limit_text": f"<= {limit:.3f} mW", "result": verdict(value <= limit)})
    return items


def budget_lines(items):
    lines = [f"{'figure':<24}{'value (mW)':>12}{'budget':>14}{'':>3}result"]
    lines.extend(f"{item['name']:<24}{item['value']:>12.3f}{item['limit_text']:>14}{'':>3}{item['result']}"
                 for item in items)
    return lines


def budget_failure(items):
    over = [f"{item['name']} {item['value']:.3f} mW over its budget of {item['limit']:.3f} mW"
            for item in items if item["result"] != "PASS"]
    if over:
        fail("; ".join(over))


# A summary that an earlier run wrote is held to the budgets again, without
# the simulations
def judge_summary(argv):
    parser = argparse.ArgumentParser(description="Hold a power summary to its budgets.")
    parser.add_argument("--judge", type=Path, required=True, help="summary.json of an earlier run")
    parser.add_argument("--budget", action="append", default=[], metavar="MODE=MW", required=True)
    args = parser.parse_args(argv)
    path = need_file(args.judge, "power summary")
    try:
        summary = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"unparsed power summary {path}: {error}")
    if not isinstance(summary.get("cells_mw"), dict):
        fail(f"power summary {path} has no cells_mw")
    items = judge_budgets(summary["cells_mw"], parse_budgets(args.budget))
    print("\n".join(budget_lines(items)))
    budget_failure(items)


def main():
    if "--judge" in sys.argv[1:]:
        judge_summary(sys.argv[1:])
        return
    args = parse_arguments()
    budgets = parse_budgets(args.budget)
    started = time.monotonic()
    args.out.mkdir(parents=True, exist_ok=True)
    repo = args.repo.resolve()

    # Inputs
    need_file(args.netlist, "netlist")
    need_file(args.sdc, "constraints")
    for path in args.liberty + args.lef:
        need_file(path, "library")
    if args.def_file:
        need_file(args.def_file, "placed layout")
        if not args.rc:
            fail("a placed layout needs --rc for the parasitic estimate")
        need_file(args.rc, "RC settings")
    if args.spef:
        need_file(args.spef, "parasitics")
    matrix = bench_matrix_files(args.bench, repo)
    instances = netlist_instances(args.netlist)
    pin_names = liberty_pin_names(args.liberty)
    digests = {
        "netlist":     sha256_prefix(args.netlist),
        "layout":      sha256_prefix(args.def_file) if args.def_file else None,
        "parasitics":  sha256_prefix(args.spef) if args.spef else None,
        "constraints": sha256_prefix(args.sdc),
    }

    # Structure: flops, clock tree, macros, connectivity
    structure_dir = args.out / "structure"
    power_tool(args, structure_dir, structure=True)
    design = dict(line.split(None, 1) for line in
                  need_file(structure_dir / "design.txt", "design summary").read_text().splitlines())
    if int(design["instances"]) != len(instances):
        fail(f"the power netlist has {design['instances']} instances and {args.netlist} has {len(instances)}")
    macros = set(need_file(structure_dir / "macros.txt", "macro list").read_text().replace("\\", "").split())
    cells, ports, clocks, clock_nets = read_structure(structure_dir)
    if len(cells) != len(instances):
        fail(f"the cell list has {len(cells)} cells and {args.netlist} has {len(instances)}")
    if args.clock not in clocks:
        fail(f"clock {args.clock} is not defined in {args.sdc}")
    period_ns = clocks[args.clock]
    netlist_nets = {net for cell in cells.values() for net in cell["inputs"] + cell["outputs"]}
    netlist_nets |= {net for _, net in ports.values() if net}
    lanes = {"netlist": netlist_lanes(cells), "bench": bench_lanes(args.bench)}
    if lanes["netlist"] and lanes["bench"] and lanes["netlist"] != lanes["bench"]:
        fail(f"the netlist has {lanes['netlist']} lanes and the bench model {lanes['bench']}")

    assignment = assign_units(cells, ports)
    flops = read_flops(structure_dir / "flops.tsv")
    flop_total, flop_gated, flop_groups = gated_share(flops, assignment)

    # Runs and power
    runs = {}
    power = {}
    check_rows = []
    class_rows = []
    for mode, test, marker in MODES:
        mode_dir = args.out / mode
        mode_dir.mkdir(exist_ok=True)
        run = simulate(args, mode, test, marker, repo, mode_dir)
        window_vcd = mode_dir / "window.vcd"
        trimmed = trim_vcd(run["vcd"], window_vcd, args.scope, pin_names, run["start_ns"], run["end_ns"],
                           clock_nets)
        run["vcd"].unlink()
        run["vcd"] = window_vcd
        run["changes"] = trimmed["changes"]
        run["variables"] = trimmed["variables"]
        run["cycles"] = (run["end_ns"] - run["start_ns"]) / period_ns
        run["activity"] = activity_figures(trimmed["net_toggles"], clock_nets, netlist_nets, run["cycles"])
        write_toggles(mode_dir, trimmed, clock_nets)

        run["sta_seconds"] = round(power_tool(args, mode_dir / "sta", vcd=window_vcd), 1)
        counts = read_annotation(mode_dir / "sta" / "annotation.txt")
        annotated = counts["vcd"]
        run["annotated"] = annotated
        run["annotated_pct"] = 100.0 * annotated / max(1, annotated + counts["unannotated"])
        if run["annotated_pct"] < args.min_annotated_pct:
            fail(f"{mode}: only {run['annotated_pct']:.1f}% of pins took activity from the dump "
                 f"(limit {args.min_annotated_pct}%), see {mode_dir / 'sta' / 'unannotated.txt'}")
        rows = read_instances(mode_dir / "sta" / "instances.json")
        if len(rows) != len(instances):
            fail(f"{mode}: per-instance power has {len(rows)} rows for {len(instances)} instances")
        tool_groups = read_power_groups(mode_dir / "sta" / "power.txt")
        split, macro_power = split_power(rows, cells, assignment, macros)
        checks = check_split(mode, split, macro_power, rows, tool_groups)
        for check in checks:
            print(f"POWER check {check_line(check)}")
        check_rows.extend(checks)
        window_vcd.unlink()
        runs[mode] = run

        split_mw = {group: {kind: value * 1e3 for kind, value in row.items()} for group, row in split.items()}
        power[mode] = {
            "split_mw": split_mw,
            "units_mw": {group: sum(row.values()) for group, row in split_mw.items()},
            "classes_mw": {kind: sum(split_mw[group][kind] for group in GROUPS) for kind in CLASSES},
            "macros": macro_power,
            "cells_mw": sum(sum(row.values()) for row in split_mw.values()),
            "macros_mw": sum(macro_power.values()) * 1e3,
            "tool_mw": {group: value * 1e3 for group, value in tool_groups.items()},
            "instances": {row[0]: row[4] for row in rows},
        }
        class_rows.extend(compare_classes(mode, power[mode]["classes_mw"], power[mode]["tool_mw"]))

    scanning = power["scanning"]["cells_mw"]
    if scanning <= 0:
        fail("scanning power is zero")
    idle_pct = 100.0 * power["idle"]["cells_mw"] / scanning
    stepping_pct = 100.0 * power["stepping"]["cells_mw"] / scanning
    gated_pct = 100.0 * flop_gated / flop_total

    targets = [
        {"name": "idle / scanning", "value": idle_pct, "limit": IDLE_LIMIT_PCT,
         "limit_text": f"< {IDLE_LIMIT_PCT:.0f}%", "result": verdict(idle_pct < IDLE_LIMIT_PCT)},
        {"name": "stepping / scanning", "value": stepping_pct, "limit": STEPPING_LIMIT_PCT,
         "limit_text": f"< {STEPPING_LIMIT_PCT:.0f}%", "result": verdict(stepping_pct < STEPPING_LIMIT_PCT)},
        {"name": "gated flops", "value": gated_pct, "limit": GATED_MIN_PCT,
         "limit_text": f">= {GATED_MIN_PCT:.0f}%", "result": verdict(gated_pct >= GATED_MIN_PCT)},
    ]
    budget_items = judge_budgets({mode: power[mode]["cells_mw"] for mode in power}, budgets)

    context = {
        "instances": len(instances),
        "parasitics": design.get("parasitics", "unknown"),
        "digests": digests,
        "matrix": matrix,
        "lanes": lanes,
        "period_ns": period_ns,
        "cells": cells,
        "assignment": assignment,
        "macro_names": macros,
        "runs": runs,
        "power": power,
        "budgets": budget_items,
        "targets": targets,
        "flops": flop_groups,
        "flop_total": flop_total,
        "flop_gated": flop_gated,
        "gated_pct": gated_pct,
        "checks": check_rows,
        "class_rows": class_rows,
    }
    context["other"] = other_contents(context)
    write_report(args, context, args.out / "report.txt")
    failures = [check for check in check_rows if check["result"] != "PASS"]
    if failures:
        fail("the power split does not add up, see the sum checks in the report:\n  "
             + "\n  ".join(check_line(check) for check in failures))

    run_keys = ("test", "plusargs", "start_ns", "end_ns", "cycles", "bench", "seconds", "changes", "variables",
                "sta_seconds", "annotated", "annotated_pct", "activity")
    summary = {
        "netlist": str(args.netlist),
        "netlist_sha256": digests["netlist"],
        "corner": "typ_1p20V_25C",
        "parasitics": context["parasitics"],
        "parasitics_sha256": digests["parasitics"],
        "matrix": [name for name, _ in matrix],
        "lanes": lanes,
        "clock": {"name": args.clock, "period_ns": period_ns},
        "runs": {mode: {key: run[key] for key in run_keys} for mode, run in runs.items()},
        "cells_mw": {mode: round(power[mode]["cells_mw"], 6) for mode in power},
        "macros_mw": {mode: round(power[mode]["macros_mw"], 6) for mode in power},
        "units_mw": {mode: {group: round(value, 6) for group, value in power[mode]["units_mw"].items()}
                     for mode in power},
        "classes_mw": {mode: {CLASSES[kind]: round(value, 6) for kind, value in power[mode]["classes_mw"].items()}
                       for mode in power},
        "unit_classes_mw": {mode: {group: {CLASSES[kind]: round(value, 6) for kind, value in row.items()}
                                   for group, row in power[mode]["split_mw"].items()} for mode in power},
        "macro_mw": {mode: {name: round(value * 1e3, 6) for name, value in power[mode]["macros"].items()}
                     for mode in power},
        "other": {
            "cells": sum(item["cells"] for _, item in context["other"]),
            "contents": [{"reason": reason, "class": label, "cells": item["cells"], "serves": item["serves"],
                          "mw": {mode: round(value, 6) for mode, value in item["mw"].items()}}
                         for (reason, label), item in context["other"]],
        },
        "idle_pct": round(idle_pct, 2),
        "stepping_pct": round(stepping_pct, 2),
        "gated_pct": round(gated_pct, 2),
        "flops": flop_total,
        "gated_flops": flop_gated,
        "results": {item["name"]: item["result"] for item in targets + budget_items},
        "checks": [{key: (round(value, 9) if isinstance(value, float) else value) for key, value in check.items()}
                   for check in check_rows],
        "seconds": round(time.monotonic() - started, 1),
    }
    context["seconds"] = summary["seconds"]
    (args.out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    if args.rst:
        write_rst(args, context, args.rst)

    print((args.out / "report.txt").read_text(), end="")
    for item in targets:
        print(f"POWER {item['name']}: {item['value']:.1f}% {item['result']}")
    for item in budget_items:
        print(f"POWER {item['name']}: {item['value']:.3f} mW {item['result']}")
    budget_failure(budget_items)


if __name__ == "__main__":
    try:
        main()
    except PowerError as error:
        print(f"power: error: {error}", file=sys.stderr)
        sys.exit(1)
