#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power.py    Power ratios and clock-gate share from the bench
# ---------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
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

UNITS = ["u_ingress", "u_fusion", "u_error", "u_grid", "u_metrics", "u_ilc", "u_regs", "u_clock"]
CLOCK_TREE = "clock tree"
OTHER      = "other"
GROUPS     = UNITS + [CLOCK_TREE, OTHER]

UNIT_PATTERN = re.compile(r"^\\?(u_[a-z]+)[./]")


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


# ---------------------------------------------------------------------------
# Netlist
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


def bench_matrix_files(bench_files, repo):
    """Files the bench loads with $readmemh or $readmemb."""
    found = []
    for bench in bench_files:
        text = need_file(bench, "bench source").read_text()
        for name in re.findall(r"\$readmem[hb]\s*\(\s*\"([^\"]+)\"", text):
            path = repo / name
            need_file(path, "matrix file of the bench")
            digest = hashlib.sha256(path.read_bytes()).hexdigest()[:12]
            found.append((name, digest))
    if not found:
        fail("the bench loads no matrix file ($readmemh), so the report cannot name one")
    return found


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

    log_full = mode_dir / "bench.log"
    seconds_full = run_logged(command + [f"+test={test}"] + args.plusarg, log_full, cwd=repo)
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
    seconds_dump = run_logged(command + [f"+test={test}"] + args.plusarg + dump_args,
                              mode_dir / "dump.log", cwd=repo)
    need_file(vcd_path, f"{mode} activity dump")

    return {
        "test": test,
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


def trim_vcd(source, target, scope, pin_names, start_ns, end_ns):
    """Copy the cell pins below one scope between two times, with time rebased to zero.

    The power tool takes activity from pins only, so each cell scope keeps the
    variables named as a Liberty pin, and the cell models' own nodes are left out.
    """
    scope_path = scope.split("/")
    depth = len(scope_path)
    stack = []
    keep = set()
    header = []
    cell_lines = []
    timescale = None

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
                in_cell = len(stack) == depth + 1 and stack[:depth] == scope_path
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
        number = re.fullmatch(r"\$timescale\s*(\d+)\s*(s|ms|us|ns|ps|fs)\s*\$end", timescale)
        if not number:
            fail(f"unparsed timescale in {source}: {timescale}")
        if not keep:
            fail(f"{source} has no variables in scope {scope}")

        ticks_per_ns = 1e6 / (int(number.group(1)) * TIMESCALE_UNITS[number.group(2)])
        start_tick = round(start_ns * ticks_per_ns)
        end_tick = round(end_ns * ticks_per_ns)

        values = {}
        changes = 0
        last_tick = None
        window_open = False

        with open(target, "w") as out:
            out.write(f"$timescale {number.group(1)} {number.group(2)} $end\n")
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
    return {"changes": changes, "variables": len(keep)}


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
# the rows are read by pattern and the escapes are dropped.
INSTANCE_ROW = re.compile(
    r'"name":\s*"([^"]*)",\s*"internal":\s*(\S+?),\s*"switching":\s*(\S+?),'
    r'\s*"leakage":\s*(\S+?),\s*"total":\s*([^\s,}]+)')


def read_instances(path, macros, clock_tree):
    text = need_file(path, "per-instance power").read_text()
    rows = INSTANCE_ROW.findall(text)
    if len(rows) != text.count('"name"'):
        fail(f"unparsed rows in per-instance power {path}")
    groups = {group: 0.0 for group in GROUPS}
    macro_power = {}
    for name, _, _, _, total in rows:
        name = name.replace("\\", "")
        try:
            total = float(total)
        except ValueError:
            fail(f"unparsed power value {total} for {name} in {path}")
        if name in macros:
            macro_power[name] = total
            continue
        group = unit_of(name) or (CLOCK_TREE if name in clock_tree else OTHER)
        groups[group] += total
    return groups, macro_power, len(rows)


# ---------------------------------------------------------------------------
# Gated flops
# ---------------------------------------------------------------------------

def read_flops(path):
    flops = []
    for number, line in enumerate(need_file(path, "flop clock report").read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[2] not in ("0", "1"):
            fail(f"unparsed line {number} of {path}: {line}")
        flops.append({"name": fields[0].replace("\\", ""), "cell": fields[1], "gated": fields[2] == "1", "source": fields[3]})
    if not flops:
        fail(f"no flops in {path}")
    return flops


def gated_share(flops):
    by_group = {}
    for flop in flops:
        group = unit_of(flop["name"]) or OTHER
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


def write_report(args, context, path):
    lines = []
    add = lines.append
    rule = "-" * 78

    add(rule)
    add(f"Power of {args.top}")
    add(rule)
    add("")
    add(f"{'netlist':<14}{args.netlist} ({context['instances']} instances)")
    add(f"{'layout':<14}{args.def_file or 'none'}")
    add(f"{'parasitics':<14}{context['parasitics']}")
    add(f"{'liberty':<14}typical corner, typ_1p20V_25C")
    for lib in args.liberty:
        add(f"{'':<14}{lib}")
    add(f"{'constraints':<14}{args.sdc}")
    add(f"{'simulator':<14}{args.sim_name}")
    add(f"{'power tool':<14}{args.sta_name}")
    for name, digest in context["matrix"]:
        add(f"{'matrix':<14}{name} (sha256 {digest})")
    add("")

    add("Activity windows")
    add("")
    add(f"{'mode':<10}{'run':<18}{'start (ns)':>12}{'end (ns)':>12}{'length (ns)':>13}"
        f"{'bench':>7}{'annotated':>11}{'changes':>12}")
    for mode, _, _ in MODES:
        run = context["runs"][mode]
        add(f"{mode:<10}{'+test=' + run['test']:<18}{run['start_ns']:>12}{run['end_ns']:>12}"
            f"{run['end_ns'] - run['start_ns']:>13}{run['bench']:>7}{run['annotated_pct']:>10.1f}%"
            f"{run['changes']:>12}")
    add("")

    add("Standard-cell power by unit (mW)")
    add("")
    add(f"{'unit':<14}" + "".join(f"{mode:>12}" for mode, _, _ in MODES) + f"{'idle/scan':>12}")
    for group in GROUPS:
        values = [context["power"][mode]["groups"][group] * 1e3 for mode, _, _ in MODES]
        share = 100.0 * values[2] / values[0] if values[0] > 0 else 0.0
        add(f"{group:<14}" + "".join(f"{value:>12.4f}" for value in values) + f"{share:>11.1f}%")
    totals = [context["power"][mode]["cells_mw"] for mode, _, _ in MODES]
    add(f"{'total':<14}" + "".join(f"{value:>12.4f}" for value in totals))
    add("")

    add("SRAM macro power, left out of the ratios (mW)")
    add("")
    add(f"{'macro':<32}" + "".join(f"{mode:>12}" for mode, _, _ in MODES))
    for macro in sorted(context["power"]["scanning"]["macros"]):
        add(f"{macro:<32}" + "".join(f"{context['power'][mode]['macros'].get(macro, 0.0) * 1e3:>12.4f}"
                                      for mode, _, _ in MODES))
    add(f"{'total':<32}" + "".join(f"{context['power'][mode]['macros_mw']:>12.4f}" for mode, _, _ in MODES))
    add("")

    add("Targets")
    add("")
    add(f"{'figure':<24}{'value':>10}{'limit':>12}{'':>3}result")
    for item in context["targets"]:
        add(f"{item['name']:<24}{item['value']:>9.1f}%{item['limit_text']:>12}{'':>3}{item['result']}")
    add("")

    add("Gated flops by unit")
    add("")
    add(f"{'unit':<14}{'flops':>8}{'gated':>8}{'share':>9}")
    for group in GROUPS:
        entry = context["flops"].get(group)
        if entry:
            add(f"{group:<14}{entry['flops']:>8}{entry['gated']:>8}"
                f"{100.0 * entry['gated'] / entry['flops']:>8.1f}%")
    add(f"{'total':<14}{context['flop_total']:>8}{context['flop_gated']:>8}{context['gated_pct']:>8.1f}%")
    add("")

    add("Ungated flops")
    add("")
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

    path.write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def parse_arguments():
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
    return parser.parse_args()


def main():
    args = parse_arguments()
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

    # Structure: flops, clock tree, macros
    structure_dir = args.out / "structure"
    power_tool(args, structure_dir, structure=True)
    design = dict(line.split(None, 1) for line in
                  need_file(structure_dir / "design.txt", "design summary").read_text().splitlines())
    if int(design["instances"]) != len(instances):
        fail(f"the power netlist has {design['instances']} instances and {args.netlist} has {len(instances)}")
    macros = set(need_file(structure_dir / "macros.txt", "macro list").read_text().replace("\\", "").split())
    clock_tree = set(need_file(structure_dir / "clock_tree.txt", "clock tree list").read_text().replace("\\", "").split())
    flops = read_flops(structure_dir / "flops.tsv")
    flop_total, flop_gated, flop_groups = gated_share(flops)

    # Runs and power
    runs = {}
    power = {}
    for mode, test, marker in MODES:
        mode_dir = args.out / mode
        mode_dir.mkdir(exist_ok=True)
        run = simulate(args, mode, test, marker, repo, mode_dir)
        window_vcd = mode_dir / "window.vcd"
        run.update(trim_vcd(run["vcd"], window_vcd, args.scope, pin_names, run["start_ns"], run["end_ns"]))
        run["vcd"].unlink()
        run["vcd"] = window_vcd

        run["sta_seconds"] = round(power_tool(args, mode_dir / "sta", vcd=window_vcd), 1)
        counts = read_annotation(mode_dir / "sta" / "annotation.txt")
        annotated = counts["vcd"]
        run["annotated_pct"] = 100.0 * annotated / max(1, annotated + counts["unannotated"])
        if run["annotated_pct"] < args.min_annotated_pct:
            fail(f"{mode}: only {run['annotated_pct']:.1f}% of pins took activity from the dump "
                 f"(limit {args.min_annotated_pct}%), see {mode_dir / 'sta' / 'unannotated.txt'}")
        groups, macro_power, rows = read_instances(mode_dir / "sta" / "instances.json", macros, clock_tree)
        if rows != len(instances):
            fail(f"{mode}: per-instance power has {rows} rows for {len(instances)} instances")
        window_vcd.unlink()
        runs[mode] = run
        power[mode] = {
            "groups": groups,
            "macros": macro_power,
            "cells_mw": sum(groups.values()) * 1e3,
            "macros_mw": sum(macro_power.values()) * 1e3,
        }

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

    context = {
        "instances": len(instances),
        "parasitics": design.get("parasitics", "unknown"),
        "matrix": matrix,
        "runs": runs,
        "power": power,
        "targets": targets,
        "flops": flop_groups,
        "flop_total": flop_total,
        "flop_gated": flop_gated,
        "gated_pct": gated_pct,
    }
    write_report(args, context, args.out / "report.txt")

    summary = {
        "netlist": str(args.netlist),
        "corner": "typ_1p20V_25C",
        "parasitics": context["parasitics"],
        "matrix": [name for name, _ in matrix],
        "runs": {mode: {key: (str(value) if isinstance(value, Path) else value)
                        for key, value in run.items() if key != "vcd"} for mode, run in runs.items()},
        "cells_mw": {mode: round(power[mode]["cells_mw"], 6) for mode in power},
        "macros_mw": {mode: round(power[mode]["macros_mw"], 6) for mode in power},
        "units_mw": {mode: {group: round(value * 1e3, 6) for group, value in power[mode]["groups"].items()}
                     for mode in power},
        "idle_pct": round(idle_pct, 2),
        "stepping_pct": round(stepping_pct, 2),
        "gated_pct": round(gated_pct, 2),
        "flops": flop_total,
        "gated_flops": flop_gated,
        "results": {item["name"]: item["result"] for item in targets},
        "seconds": round(time.monotonic() - started, 1),
    }
    (args.out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")

    print((args.out / "report.txt").read_text(), end="")
    for item in targets:
        print(f"POWER {item['name']}: {item['value']:.1f}% {item['result']}")


if __name__ == "__main__":
    try:
        main()
    except PowerError as error:
        print(f"power: error: {error}", file=sys.stderr)
        sys.exit(1)
