#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# measure.py    Outline, clock arrivals and power ratios of the routed block
# ---------------------------------------------------------------------------

import argparse
import collections
import json
import os
import re
import shlex
import statistics
import subprocess
import sys
from pathlib import Path

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------

OUTLINE_RATIO       = 1.6
OUTLINE_TOLERANCE   = 0.01
EARLY_CLOCK_NS      = 0.9
IDLE_LIMIT_PCT      = 15.0
STEPPING_LIMIT_PCT  = 70.0

# Arrivals beyond this are the timer's infinity, not a clock edge
ARRIVAL_BOUND_NS    = 1000.0

ITEMS = ["parasitics", "outline", "utilization", "insertion_delay", "macro_early_clock", "clock_tree",
         "power_ratios"]


class MeasureError(Exception):
    pass


def fail(message):
    raise MeasureError(message)


def need_file(path, what):
    if path is None or not Path(path).is_file():
        fail(f"{what} not found: {path}")
    return Path(path)


def number(text, what):
    try:
        value = float(text)
    except (TypeError, ValueError):
        fail(f"unparsed {what}: {text!r}")
    if value != value or abs(value) > 1e12:
        fail(f"{what} is not a number: {text!r}")
    return value


# A check gives FAIL where it could not measure or its inputs disagree, and
# MISS where a good figure is beyond its limit. Only a MISS can stand open.
def verdict(faults, misses=()):
    return "FAIL" if faults else "MISS" if misses else "PASS"


def read_table(path, what, columns):
    rows = []
    for index, line in enumerate(need_file(path, what).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) not in columns:
            fail(f"unparsed line {index} of {path}: {line!r}")
        rows.append(fields)
    return rows


# ---------------------------------------------------------------------------
# Timing tool run
# ---------------------------------------------------------------------------

def run_tool(args, work):
    env = dict(os.environ)
    env.update({
        "MEASURE_OUT":     str(work),
        "MEASURE_LIBERTY": " ".join(str(path) for path in args.liberty),
        "MEASURE_DB":      str(args.db or ""),
        "MEASURE_DEF":     str(args.def_file or ""),
        "MEASURE_LEFS":    " ".join(str(path) for path in args.lef),
        "MEASURE_SPEF":    str(args.spef),
        "MEASURE_SDC":     str(args.sdc),
        "MEASURE_MACROS":  " ".join(args.macro),
        "MEASURE_ROOT_GATE":   args.root_gate,
        "MEASURE_CLOCK_GATES": " ".join(args.clock_gate),
    })
    for path in work.glob("*.tsv"):
        path.unlink()
    log_path = work / "sta.log"
    command = shlex.split(args.sta_command) + [str(args.tcl)]
    with open(log_path, "w") as log:
        result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT)
    text = log_path.read_text(errors="replace")
    if result.returncode != 0 or "MEASURE DONE" not in text:
        tail = "\n  ".join(text.splitlines()[-10:])
        fail(f"{shlex.join(command)} exited with {result.returncode} (log {log_path}):\n  {tail}")
    errors = [line for line in text.splitlines() if re.match(r"^\[?ERROR|^Error", line)]
    if errors:
        fail(f"the timing run reported errors (log {log_path}):\n  " + "\n  ".join(errors[:10]))
    return text


# ---------------------------------------------------------------------------
# Items
# ---------------------------------------------------------------------------

def check_parasitics(args, log_text, work):
    spef = str(args.spef)
    layout = args.def_file or args.db
    warnings = [line for line in log_text.splitlines() if line.startswith("[WARNING") and spef in line]
    lines = [f"{'layout':<26}{layout}", f"{'parasitics':<26}{spef}"]

    annotation = need_file(work / "annotation.txt", "annotation report").read_text()
    unannotated = re.search(r"Found (\d+) unannotated drivers", annotation)
    partial = re.search(r"Found (\d+) partially unannotated drivers", annotation)
    if not unannotated or not partial:
        fail(f"unparsed annotation report {work / 'annotation.txt'}")
    lines.append(f"{'unannotated drivers':<26}{unannotated.group(1)}")
    lines.append(f"{'partly annotated drivers':<26}{partial.group(1)}")
    lines.append(f"{'warnings on the SPEF':<26}{len(warnings)}")
    lines.extend(f"    {line}" for line in warnings[:10])

    # Another layout in the same build folder can leave parasitics behind
    # that no longer match it, and the timer only warns about that
    problems = []
    if warnings:
        problems.append(f"{len(warnings)} warnings on reading the SPEF, which is not of this layout")
    if Path(spef).stat().st_mtime < Path(layout).stat().st_mtime:
        problems.append("the SPEF is older than the layout")
    figure = "; ".join(problems) or "matches the layout"
    return lines, verdict(problems), figure


def check_outline(design):
    die_width = design["die_ux"] - design["die_lx"]
    die_height = design["die_uy"] - design["die_ly"]
    core_width = design["core_ux"] - design["core_lx"]
    core_height = design["core_uy"] - design["core_ly"]
    if min(die_width, die_height, core_width, core_height) <= 0:
        fail("the die or core outline is empty")
    ratio = core_width / core_height
    lines = [
        f"{'':<12}{'x0 (um)':>10}{'y0 (um)':>10}{'x1 (um)':>10}{'y1 (um)':>10}"
        f"{'W (um)':>10}{'H (um)':>10}{'area (um2)':>14}{'W:H':>8}",
    ]
    for name, w, h in (("die", die_width, die_height), ("core", core_width, core_height)):
        lines.append(f"{name:<12}{design[name + '_lx']:>10.2f}{design[name + '_ly']:>10.2f}"
                     f"{design[name + '_ux']:>10.2f}{design[name + '_uy']:>10.2f}"
                     f"{w:>10.2f}{h:>10.2f}{w * h:>14,.0f}{w / h:>8.3f}")
    missed = abs(ratio / OUTLINE_RATIO - 1.0) > OUTLINE_TOLERANCE
    figure = f"core {ratio:.3f}:1 (limit {OUTLINE_RATIO}:1 within {100 * OUTLINE_TOLERANCE:.0f}%)"
    return lines, verdict([], [figure] if missed else []), figure, core_width * core_height


def check_utilization(design, core_area):
    cells, fill, macros = design["cells_area"], design["fill_area"], design["macros_area"]
    if cells <= 0 or macros <= 0 or design["cells_count"] <= 0:
        fail("no standard cells or no macros in the layout")
    free = core_area - macros
    figures = [
        ("cells and macros over core", 100.0 * (cells + macros) / core_area),
        ("cells over core", 100.0 * cells / core_area),
        ("cells over core less macros", 100.0 * cells / free),
        ("with fill, over core", 100.0 * (cells + fill + macros) / core_area),
    ]
    lines = [f"{'':<30}{'count':>10}{'area (um2)':>14}"]
    for name, key in (("standard cells, no fill", "cells"), ("fill and decap", "fill"), ("macros", "macros")):
        lines.append(f"{name:<30}{int(design[key + '_count']):>10}{design[key + '_area']:>14,.0f}")
    lines.append("")
    for name, value in figures:
        lines.append(f"{name:<30}{value:>23.2f}%")
    faults = [name for name, value in figures if not 0.0 < value <= 100.0]
    figure = f"{figures[0][1]:.2f}% with macros, {figures[2][1]:.2f}% of the core outside them"
    if faults:
        figure += "; out of range: " + ", ".join(faults)
    return lines, verdict(faults), figure


def read_registers(path):
    clocks = {}
    arrivals = {}
    for clock, register, arrival in read_table(path, "register arrivals", (3,)):
        value = number(arrival, f"clock arrival of {register}")
        if abs(value) > ARRIVAL_BOUND_NS:
            fail(f"{register} has no clock arrival on {clock} ({arrival})")
        clocks.setdefault(clock, []).append(value)
        arrivals[(clock, register)] = value
    return clocks, arrivals


def check_insertion(clocks, expected):
    lines = [f"{'clock':<12}{'registers':>10}{'min (ns)':>10}{'mean (ns)':>11}{'max (ns)':>10}{'skew (ns)':>11}"]
    means = {}
    problems = []
    for clock in expected:
        values = clocks.get(clock)
        if not values:
            problems.append(f"no register on {clock}")
            lines.append(f"{clock:<12}{0:>10}{'-':>10}{'-':>11}{'-':>10}{'-':>11}")
            continue
        low, mean, high = min(values), statistics.fmean(values), max(values)
        means[clock] = mean
        lines.append(f"{clock:<12}{len(values):>10}{low:>10.3f}{mean:>11.3f}{high:>10.3f}{high - low:>11.3f}")
    for clock in sorted(set(clocks) - set(expected)):
        problems.append(f"registers on {clock}, which is not measured")
    figure = ", ".join(f"{clock} mean {means[clock]:.3f} ns" for clock in expected if clock in means)
    return lines, verdict(problems), "; ".join(problems) or figure, means


def check_early_clock(args, work, arrivals):
    memories = set()
    missing = []
    macro_clocks = {}
    for fields in read_table(work / "macros.tsv", "macro list", (2, 4)):
        if fields[0] == "memory" and len(fields) == 2:
            memories.add(fields[1])
        elif fields[0] == "missing" and len(fields) == 2:
            missing.append(fields[1])
        elif fields[0] == "clock" and len(fields) == 4:
            macro_clocks[fields[1]] = (fields[2], number(fields[3], f"A_CLK arrival of {fields[1]}"))
        else:
            fail(f"unparsed macro line: {fields}")

    captures = {}
    for macro, register in read_table(work / "captures.tsv", "capture registers", (2,)):
        captures.setdefault(macro, set()).add(register)

    problems = []
    misses = []
    if missing:
        problems.append("not in the layout: " + ", ".join(missing))
    unlisted = memories - set(args.macro)
    if unlisted:
        problems.append("macros not measured: " + ", ".join(sorted(unlisted)))

    lines = [f"{'macro':<28}{'clock':<10}{'A_CLK (ns)':>11}{'captures':>10}{'capture mean':>14}"
             f"{'lead (ns)':>11}{'target':>9}  result"]
    leads = []
    for macro in args.macro:
        if macro not in macro_clocks:
            continue
        clock, clock_arrival = macro_clocks[macro]
        if "," in clock or not clock:
            problems.append(f"{macro} A_CLK has clocks '{clock}'")
            continue
        registers = captures.get(macro, set())
        values = [arrivals[(clock, register)] for register in registers if (clock, register) in arrivals]
        if not values:
            problems.append(f"no {clock} register captures the read data of {macro}")
            lines.append(f"{macro:<28}{clock:<10}{clock_arrival:>11.3f}{0:>10}{'-':>14}{'-':>11}"
                         f"{EARLY_CLOCK_NS:>9.2f}  FAIL")
            continue
        if len(values) != len(registers):
            problems.append(f"{len(registers) - len(values)} capture registers of {macro} are on another clock")
        mean = statistics.fmean(values)
        lead = mean - clock_arrival
        leads.append(lead)
        result = "PASS" if lead >= EARLY_CLOCK_NS else "MISS"
        if result == "MISS":
            misses.append(f"{macro} leads by {lead:.3f} ns")
        lines.append(f"{macro:<28}{clock:<10}{clock_arrival:>11.3f}{len(values):>10}{mean:>14.3f}"
                     f"{lead:>11.3f}{EARLY_CLOCK_NS:>9.2f}  {result}")
    if len(leads) != len(args.macro) and not problems:
        problems.append("a macro was not measured")
    figure = (f"lead {min(leads):.3f} to {max(leads):.3f} ns, target {EARLY_CLOCK_NS} ns" if leads else "no lead measured")
    if problems or misses:
        figure += "; " + "; ".join((problems + misses)[:3])
    return lines, verdict(problems, misses), figure


def check_clock_tree(work, expected):
    trees = {clock: {"buffer": collections.Counter(), "gate": 0, "levels": [], "slews": [], "macros": 0}
             for clock in expected}
    root = None
    for fields in read_table(work / "clock_tree.tsv", "clock trees", (3, 5)):
        kind = fields[0]
        if kind == "root" and len(fields) == 3:
            root = (fields[1], number(fields[2], f"setup slack of {fields[1]}"))
            continue
        if kind not in ("buffer", "gate", "sink", "macro") or len(fields) != 5:
            fail(f"unparsed clock tree line: {fields}")
        clock = fields[1]
        if clock not in trees:
            fail(f"clock tree of {clock}, which is not measured")
        tree = trees[clock]
        if kind == "buffer":
            tree["buffer"][fields[4]] += 1
        elif kind == "gate":
            tree["gate"] += 1
        elif kind == "macro":
            tree["macros"] += 1
        else:
            tree["levels"].append(int(number(fields[3], f"level of {fields[2]}")))
            tree["slews"].append(number(fields[4], f"clock slew of {fields[2]}"))
    if root is None:
        fail("no root gate enable in the clock trees")

    problems = []
    lines = [f"{'clock':<12}{'buffers':>9}{'gates':>7}{'registers':>11}{'macros':>8}{'levels':>10}"
             f"{'slew max (ps)':>15}"]
    for clock, tree in trees.items():
        if not tree["levels"]:
            problems.append(f"no sink on the tree of {clock}")
            continue
        levels = f"{min(tree['levels'])} to {max(tree['levels'])}"
        lines.append(f"{clock:<12}{sum(tree['buffer'].values()):>9}{tree['gate']:>7}{len(tree['levels']):>11}"
                     f"{tree['macros']:>8}{levels:>10}{1000 * max(tree['slews']):>15.0f}")
    lines.append("")
    lines.append("Tree buffers and inverters by cell")
    for clock, tree in trees.items():
        for reference, count in sorted(tree["buffer"].items()):
            lines.append(f"  {clock:<12}{reference:<20}{count:>6}")
    lines.append("")
    lines.append(f"{'root gate enable':<20}{root[0]}")
    lines.append(f"{'setup slack (ns)':<20}{root[1]:+.3f}")
    if root[1] < 0:
        problems.append(f"the root gate enable misses setup by {-root[1]:.3f} ns")
    figure = ", ".join(f"{clock} {sum(tree['buffer'].values())} buffers and {tree['gate']} gates, "
                       f"levels up to {max(tree['levels'])}" for clock, tree in trees.items() if tree["levels"])
    figure += f"; root enable {root[1]:+.3f} ns"
    return lines, verdict(problems), "; ".join(problems) or figure


def check_power(args):
    path = need_file(args.power_summary, "power summary")
    try:
        summary = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"unparsed power summary {path}: {error}")
    for key in ("idle_pct", "stepping_pct", "cells_mw", "netlist", "parasitics", "corner"):
        if key not in summary:
            fail(f"power summary {path} has no {key}")
    idle = number(summary["idle_pct"], "idle ratio")
    stepping = number(summary["stepping_pct"], "stepping ratio")
    cells = {mode: number(summary["cells_mw"].get(mode), f"{mode} power") for mode in ("scanning", "stepping", "idle")}
    if cells["scanning"] <= 0:
        fail(f"scanning power in {path} is not positive")

    problems = []
    misses = []
    if args.power_netlist:
        if Path(summary["netlist"]).resolve() != Path(args.power_netlist).resolve():
            problems.append(f"the summary is of {summary['netlist']}, not {args.power_netlist}")
        elif path.stat().st_mtime < need_file(args.power_netlist, "power netlist").stat().st_mtime:
            problems.append("the summary is older than its netlist")
    if not str(summary["parasitics"]).startswith("spef"):
        problems.append(f"the summary has parasitics '{summary['parasitics']}', not extracted ones")

    lines = [
        f"{'summary':<26}{path}",
        f"{'netlist':<26}{summary['netlist']}",
        f"{'parasitics':<26}{summary['parasitics']}",
        f"{'corner':<26}{summary['corner']}",
        "",
        f"{'mode':<14}{'cells (mW)':>12}",
    ]
    lines.extend(f"{mode:<14}{value:>12.3f}" for mode, value in cells.items())
    lines.append("")
    lines.append(f"{'ratio':<26}{'value':>8}{'limit':>10}  result")
    for name, value, limit in (("idle / scanning", idle, IDLE_LIMIT_PCT),
                               ("stepping / scanning", stepping, STEPPING_LIMIT_PCT)):
        result = "PASS" if value < limit else "MISS"
        if result == "MISS":
            misses.append(f"{name} {value:.1f}% against {limit:.0f}%")
        lines.append(f"{name:<26}{value:>7.1f}%{'< ' + format(limit, '.0f') + '%':>10}  {result}")
    figure = f"idle {idle:.1f}%, stepping {stepping:.1f}%"
    if problems or misses:
        figure += "; " + "; ".join(problems + misses)
    return lines, verdict(problems, misses), figure


# ---------------------------------------------------------------------------
# Pending list
# ---------------------------------------------------------------------------

def pending_items(path):
    if path is None:
        return {}
    rows = {}
    for line in need_file(path, "pending list").read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0] in ITEMS:
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def parse_arguments():
    parser = argparse.ArgumentParser(description="Outline, clock arrivals and power ratios of the routed block")
    parser.add_argument("--top", default="berm_sec")
    parser.add_argument("--db", type=Path, help="routed layout database")
    parser.add_argument("--def", dest="def_file", type=Path, help="routed layout as DEF, in place of --db")
    parser.add_argument("--lef", nargs="*", type=Path, default=[], help="LEF files for --def")
    parser.add_argument("--spef", type=Path, required=True, help="slow-corner parasitics of the layout")
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--liberty", nargs="+", type=Path, required=True, help="slow-corner Liberty files")
    parser.add_argument("--macro", nargs="+", required=True, help="SRAM instance names")
    parser.add_argument("--clock", nargs="+", required=True, help="clocks whose registers are measured")
    parser.add_argument("--root-gate", required=True, help="instance of the root clock gate")
    parser.add_argument("--clock-gate", nargs="+", required=True, help="clock-gate cell names")
    parser.add_argument("--power-summary", type=Path, required=True)
    parser.add_argument("--power-netlist", type=Path, help="netlist that the power summary must be of")
    parser.add_argument("--pending", type=Path, help="list of open items")
    parser.add_argument("--sta-command", required=True)
    parser.add_argument("--sta-name", default="timing tool")
    parser.add_argument("--tcl", type=Path, default=Path(__file__).with_name("measure.tcl"))
    parser.add_argument("--out", type=Path, required=True)
    return parser.parse_args()


def main():
    args = parse_arguments()
    args.out.mkdir(parents=True, exist_ok=True)
    work = args.out / "sta"
    work.mkdir(exist_ok=True)
    report_path = args.out / "report.txt"
    report_path.unlink(missing_ok=True)

    sections = []
    results = {}

    # Whatever stops an item, a crash included, fails it and is written down
    def measure_item(item, title, body):
        try:
            outcome = body()
        except MeasureError as error:
            sections.append((title, [f"not measured: {error}"]))
            results[item] = ("FAIL", str(error).splitlines()[0])
            return None
        except Exception as error:
            sections.append((title, [f"not measured: {type(error).__name__}: {error}"]))
            results[item] = ("FAIL", f"{type(error).__name__}: {error}")
            return None
        lines, result, figure = outcome[:3]
        sections.append((title, lines))
        results[item] = (result, figure)
        return outcome[3:]

    # Timing run
    log_text = None
    tool_error = None
    try:
        if bool(args.db) == bool(args.def_file):
            fail("give exactly one of --db and --def")
        need_file(args.def_file or args.db, "routed layout")
        need_file(args.spef, "slow-corner parasitics")
        need_file(args.sdc, "constraints")
        for path in list(args.liberty) + list(args.lef):
            need_file(path, "library")
        log_text = run_tool(args, work)
    except (MeasureError, OSError) as error:
        tool_error = str(error)

    def tool_output():
        if tool_error:
            fail(tool_error)
        return log_text

    measure_item("parasitics", "Parasitics", lambda: check_parasitics(args, tool_output(), work))

    design = {}

    def read_design():
        tool_output()
        for key, value in read_table(work / "design.tsv", "design figures", (2,)):
            design[key] = number(value, key)
        for key in ("die_lx", "die_ly", "die_ux", "die_uy", "core_lx", "core_ly", "core_ux", "core_uy",
                    "cells_count", "cells_area", "fill_count", "fill_area", "macros_count", "macros_area"):
            if key not in design:
                fail(f"design figures have no {key}")
        return design

    core = measure_item("outline", "Die and core outline", lambda: check_outline(read_design()))
    measure_item("utilization", "Utilization",
                 lambda: check_utilization(design, core[0]) if core else fail("no core outline"))

    arrivals = {}

    def insertion():
        tool_output()
        clocks, found = read_registers(work / "registers.tsv")
        arrivals.update(found)
        return check_insertion(clocks, args.clock)

    measure_item("insertion_delay", "Clock insertion delay (late arrival, rising edge, with derates)", insertion)
    def early_clock():
        tool_output()
        if not arrivals:
            fail("no register arrivals")
        return check_early_clock(args, work, arrivals)

    measure_item("macro_early_clock", "SRAM early clock (lead over the registers that capture A_DOUT)",
                 early_clock)
    def clock_tree():
        tool_output()
        return check_clock_tree(work, args.clock)

    measure_item("clock_tree", "Clock trees (slow corner; levels count buffers, inverters and gates)", clock_tree)
    measure_item("power_ratios", "Power ratios", lambda: check_power(args))

    # Open items
    try:
        pending = pending_items(args.pending)
    except MeasureError as error:
        pending = {}
        results["pending"] = ("FAIL", str(error))
    for item, (result, figure) in results.items():
        if result == "MISS":
            results[item] = ("OPEN" if item in pending else "FAIL", figure)

    verdicts = [result for result, _ in results.values()]
    if "FAIL" in verdicts:
        overall = "FAIL"
    elif "OPEN" in verdicts:
        overall = "OPEN"
    else:
        overall = "PASS"

    rule = "-" * 78
    lines = [rule, f"Measurements of {args.top}", rule, ""]
    lines.append(f"{'layout':<14}{args.def_file or args.db}")
    lines.append(f"{'parasitics':<14}{args.spef}")
    lines.append(f"{'constraints':<14}{args.sdc}")
    lines.append(f"{'liberty':<14}slow corner, slow_1p08V_125C")
    lines.extend(f"{'':<14}{path}" for path in args.liberty)
    lines.append(f"{'timing tool':<14}{args.sta_name}")
    lines.append(f"{'power':<14}{args.power_summary}")
    lines.append("")
    for index, (title, body) in enumerate(sections, 1):
        lines.append(f"{index} {title}")
        lines.append("")
        lines.extend(body)
        lines.append("")
    if pending:
        lines.append("Open items from the pending list")
        lines.append("")
        for item, reason in pending.items():
            lines.append(f"{item:<20}{reason}")
            if results.get(item, ("FAIL",))[0] == "PASS":
                lines.append(f"{'':<20}(passes now, so the row can be removed)")
        lines.append("")
    lines.append("Results")
    lines.append("")
    for item, (result, figure) in results.items():
        lines.append(f"{item:<20}{result:<6}{figure}")
    lines.append(f"MEASURE {overall}")
    report_path.write_text("\n".join(lines) + "\n")
    print(report_path.read_text(), end="")
    return 1 if overall == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
