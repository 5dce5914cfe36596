#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_spares.py    Spare cells of the layout against the plan
# ---------------------------------------------------------------------------

import argparse
import collections
import json
import os
import re
import sys

import numpy as np

NOT_LOGIC  = re.compile(r"^sg13g2_(fill_|decap_|antenna)|^RM_IHPSG13_")
SPARE      = re.compile(r"^spare_(g\d+)_(\w+)_(\d+)$")
TIE_MASTER = "sg13g2_tielo"
TIE_OUTPUT = "L_LO"
SCAN_PINS  = ("SCD", "SCE")
KINDS      = ("inv", "buf", "nand2", "nor2", "a21oi", "o21ai", "xnor2", "mux2", "sdfrbp", "slgcp", "tielo")
ORIENTS    = ("N", "S", "FN", "FS", "E", "W", "FE", "FW")


class Unreadable(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def kind_of(master):
    return re.sub(r"_\d+$", "", master.removeprefix("sg13g2_"))


def role_of(master):
    kind = kind_of(master)
    if kind.startswith("sdf"):
        return "flop"
    if kind.endswith("lgcp"):
        return "gate"
    if kind.startswith("tie"):
        return "tie"
    return "logic"


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_lef(paths):
    cells = {}
    for path in paths:
        name = pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": None, "inputs": [], "outputs": [], "pins": {}}
                elif name and pin is None and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    cells[name]["pins"][pin] = ["", "SIGNAL"]
                elif pin and words[0] in ("DIRECTION", "USE"):
                    cells[name]["pins"][pin][0 if words[0] == "DIRECTION" else 1] = words[1].rstrip(";")
                elif pin and words[0] == "END" and words[1:2] == [pin]:
                    direction, use = cells[name]["pins"][pin]
                    if use not in ("POWER", "GROUND"):
                        if direction == "INPUT":
                            cells[name]["inputs"].append(pin)
                        elif direction in ("OUTPUT", "INOUT"):
                            cells[name]["outputs"].append(pin)
                    pin = None
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return cells


COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+) .*;\s*$")


def read_def(path, problems):
    layout = {"units": None, "components": {}, "ports": {}, "nets": {}, "clock_nets": set(), "declared": {}}
    comps = layout["components"]
    nets = layout["nets"]

    def problem(number, text):
        if len(problems) < 200:
            problems.append(f"{path}:{number}: {text}")
        else:
            problems[-1] = "more unparsed lines follow"

    with open_text(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["units"] = int(words[3])

            elif words[0] == "COMPONENTS":
                layout["declared"]["components"] = int(words[1])
                for number, line in lines:
                    if line.startswith("END COMPONENTS"):
                        break
                    match = COMPONENT.match(line)
                    if not match or match.group(5) not in ORIENTS:
                        problem(number, f"component not understood: {line.strip()[:120]}")
                        continue
                    name, master, x, y, orient = match.groups()
                    comps[unescape(name)] = (master, int(x), int(y), orient)

            elif words[0] == "PINS":
                layout["declared"]["pins"] = int(words[1])
                port = None
                for number, line in lines:
                    if line.startswith("END PINS"):
                        break
                    words = line.split()
                    if words[:1] == ["-"] and port is None:
                        port = unescape(words[1])
                        layout["ports"][port] = None
                        if "NET" in words:
                            layout["ports"][port] = unescape(words[words.index("NET") + 1])
                    elif words[:1] == ["+"] and port is not None:
                        pass
                    else:
                        problem(number, f"pin not understood: {line.strip()[:120]}")
                    if words and words[-1] == ";":
                        port = None

            elif words[0] == "NETS":
                layout["declared"]["nets"] = int(words[1])
                net = None
                state = "between"
                # Wiring is not read, but each of its lines must start with
                # NEW or +, so a stray line inside a net is still reported.
                for number, line in lines:
                    if state == "route":
                        stripped = line.lstrip()
                        if stripped.startswith("+ USE CLOCK"):
                            layout["clock_nets"].add(net)
                        elif not stripped.startswith(("NEW ", "+ ")):
                            problem(number, f"net {net}: wire not understood: {stripped[:120]}")
                        if stripped.rstrip().endswith(";"):
                            state = "between"
                        continue
                    if line.startswith("END NETS"):
                        if state != "between":
                            problem(number, f"net {net} is not closed")
                        break
                    words = line.split()
                    if state == "between":
                        if words[:1] != ["-"] or len(words) < 2:
                            problem(number, f"net not understood: {line.strip()[:120]}")
                            continue
                        net = unescape(words[1])
                        if net in nets:
                            problem(number, f"net {net} is listed twice")
                        nets[net] = []
                        words = words[2:]
                        state = "header"
                    index = 0
                    while index < len(words):
                        word = words[index]
                        if word == "(" and words[index + 3:index + 4] == [")"]:
                            inst, pin = words[index + 1], words[index + 2]
                            if inst == "PIN":
                                nets[net].append((None, unescape(pin)))
                            else:
                                nets[net].append((unescape(inst), pin))
                            index += 4
                        elif word == "+":
                            if words[index + 1:index + 3] == ["USE", "CLOCK"]:
                                layout["clock_nets"].add(net)
                            state = "route"
                            break
                        elif word == ";":
                            state = "between"
                            break
                        else:
                            problem(number, f"net {net}: connection not understood: {' '.join(words[index:])[:120]}")
                            break
                    if state == "route" and words[-1] == ";":
                        state = "between"

    for section, found in (("components", len(comps)), ("pins", len(layout["ports"])), ("nets", len(nets))):
        declared = layout["declared"].get(section)
        if declared is None:
            problems.append(f"{path}: no {section.upper()} section")
        elif declared != found:
            problems.append(f"{path}: declares {declared} {section} and lists {found}")
    if layout["units"] is None:
        problems.append(f"{path}: no UNITS DISTANCE MICRONS")
    return layout


def read_plan(path, problems):
    cells = {}
    links = {}
    kinds = {}
    header = "group kind instance master x_um y_um orient pin net".split()
    seen_header = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields == header:
                seen_header = True
                continue
            if len(fields) != 9 or not seen_header:
                problems.append(f"{path}:{number}: plan line not understood: {line[:120]}")
                continue
            group, kind, name, master, x, y, orient, pin, net = fields
            kinds[group] = kind
            if pin:
                links[(name, TIE_OUTPUT if pin == "L" else pin)] = net
            elif master:
                try:
                    cells[name] = {"group": group, "kind": kind, "master": master,
                                   "x": float(x), "y": float(y), "orient": orient}
                except ValueError:
                    problems.append(f"{path}:{number}: place not understood: {line[:120]}")
            else:
                problems.append(f"{path}:{number}: neither master nor pin: {line[:120]}")
    if not cells:
        problems.append(f"{path}: the plan lists no cell")
    return cells, links, kinds


def read_toggles(path):
    counts = {}
    bad = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if not line.strip():
                continue
            try:
                counts[unescape(fields[0])] = int(fields[1])
            except (IndexError, ValueError):
                bad.append(number)
    return counts, bad


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.items = []
        self.lines = []

    def item(self, name, passed, figure, details=None, data=None):
        self.items.append({"item": name, "status": "PASS" if passed else "FAIL",
                           "figure": figure, **(data or {})})
        self.lines.append("")
        self.lines.append(f"{name:<20}{'PASS' if passed else 'FAIL'}  {figure}")
        for line in details or []:
            self.lines.append(f"    {line}")

    def passed(self):
        return bool(self.items) and all(item["status"] == "PASS" for item in self.items)


def listed(entries, limit=12):
    lines = entries[:limit]
    if len(entries) > limit:
        lines.append(f"... and {len(entries) - limit} more")
    return lines


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a routed DEF against the spare plan.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF with the spares")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--plan", required=True, help="spare plan (flow/spare_plan.tsv)")
    parser.add_argument("--toggles", nargs="+", required=True, help="net_toggles.tsv of each power run")
    parser.add_argument("--clock-nets", required=True, help="clock_nets.tsv of a power run")
    parser.add_argument("--reach", type=float, default=200.0, help="Manhattan reach to a complete group, um")
    parser.add_argument("--count-min", type=int, default=550, help="fewest spares and ties")
    parser.add_argument("--count-max", type=int, default=750, help="most spares and ties")
    parser.add_argument("--tie-loads", type=int, default=8, help="most inputs on one tie")
    parser.add_argument("--fix-gates", type=int, default=20, help="logic spares that a fix needs")
    parser.add_argument("--fix-flops", type=int, default=2, help="spare flops that a fix needs")
    parser.add_argument("--fix-reach", type=float, default=450.0, help="reach of a fix's spares, um")
    parser.add_argument("--hot", nargs="+", default=["u_regs", "u_error", "u_metrics", "u_ilc", "u_ingress"],
                        help="units where a fix is likeliest")
    parser.add_argument("--change", help="change table of a metal-only change (flow/metal_change.tsv)")
    parser.add_argument("--out", required=True, help="directory of report.txt and summary.json")
    args = parser.parse_args()

    report = Report()
    os.makedirs(args.out, exist_ok=True)

    def finish(code=None):
        result = "PASS" if report.passed() and code is None else "FAIL"
        text = "\n".join(["Spare cells against the plan", ""] + [f"{key:<12}{value}" for key, value in inputs]
                         + report.lines + ["", f"Result: {result}"]) + "\n"
        with open(os.path.join(args.out, "report.txt"), "w") as out:
            out.write(text)
        with open(os.path.join(args.out, "summary.json"), "w") as out:
            json.dump({"result": result, "inputs": dict(inputs), "items": report.items}, out, indent=1)
        print(text, end="")
        return code if code is not None else (0 if result == "PASS" else 1)

    inputs = [("layout", args.def_path), ("plan", args.plan), ("LEF", " ".join(args.lef)),
              ("toggles", " ".join(args.toggles)), ("clock nets", args.clock_nets)]
    if args.change:
        inputs.append(("change", args.change))

    # Inputs
    problems = []
    try:
        lef = read_lef(args.lef)
        plan_cells, plan_links, plan_kinds = read_plan(args.plan, problems)
        layout = read_def(args.def_path, problems)
    except Unreadable as error:
        report.item("inputs", False, str(error))
        return finish(2)
    comps = layout["components"]
    nets = layout["nets"]
    units = layout["units"] or 1000
    for master in sorted({master for master, _, _, _ in comps.values()} - set(lef)):
        problems.append(f"master {master} is in no LEF")
    report.item("inputs", not problems,
                f"{len(comps):,} components, {len(layout['ports'])} ports, {len(nets):,} nets read,"
                f" {len(plan_cells)} planned cells, {len(problems)} problems", listed(problems, 20))

    def centre(master, x, y, orient):
        width, height = lef.get(master, {}).get("size") or (0.0, 0.0)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units + width / 2, y / units + height / 2

    # Spares of the layout and their connections. The spares that a
    # metal-only change uses are counted with the plan, and left out of the
    # rules for idle spares.
    changes = []
    if args.change:
        try:
            with open_text(args.change) as handle:
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    if not line.strip() or line.startswith("#") or fields[0] == "instance":
                        continue
                    if len(fields) < 3:
                        raise Unreadable(f"{args.change}: line not understood: {line.strip()[:120]}")
                    changes.append((fields[0], fields[1], fields[2]))
        except Unreadable as error:
            report.item("inputs", False, str(error))
            return finish(2)
    used = {name for name, _, _ in changes if name.startswith("spare_")}
    changed_pins = {(name, pin) for name, pin, _ in changes}
    spares_all = {name: comp for name, comp in comps.items() if name.startswith("spare_")}
    spares = {name: comp for name, comp in spares_all.items() if name not in used}
    group_of = {}
    for name in spares_all:
        match = SPARE.match(name)
        group_of[name] = match.group(1) if match else None
    pin_net = {}
    doubled = []
    for net, members in nets.items():
        for inst, pin in members:
            if inst in spares:
                if (inst, pin) in pin_net:
                    doubled.append(f"{inst}/{pin}")
                pin_net[(inst, pin)] = net

    def is_tie(name):
        return name in spares and spares[name][0] == TIE_MASTER and group_of[name] is not None \
            and SPARE.match(name).group(2) == "tie"

    # -----------------------------------------------------------------------
    # Count
    # -----------------------------------------------------------------------
    by_master = collections.Counter(comp[0] for comp in spares_all.values())
    plan_by_master = collections.Counter(cell["master"] for cell in plan_cells.values())
    by_kind = collections.Counter(plan_kinds.get(group_of[name], "unplanned") for name in spares_all)
    plan_by_kind = collections.Counter(cell["kind"] for cell in plan_cells.values())
    ties = sum(1 for name in spares_all if is_tie(name))
    missing = sorted(set(plan_cells) - set(spares_all))
    extra = sorted(set(spares_all) - set(plan_cells))
    misplaced = []
    for name in sorted(set(plan_cells) & set(spares_all)):
        cell = plan_cells[name]
        master, x, y, orient = spares_all[name]
        if master != cell["master"]:
            misplaced.append(f"{name}: master {master}, plan {cell['master']}")
        elif abs(x - cell["x"] * units) > 0.5 or abs(y - cell["y"] * units) > 0.5 or orient != cell["orient"]:
            misplaced.append(f"{name}: ({x / units:g}, {y / units:g}) {orient},"
                             f" plan ({cell['x']:g}, {cell['y']:g}) {cell['orient']}")
    details = [f"{'master':<20}{'layout':>8}{'plan':>8}"]
    for master in sorted(set(by_master) | set(plan_by_master)):
        details.append(f"{master:<20}{by_master[master]:>8}{plan_by_master[master]:>8}")
    details.append(f"{'group kind':<20}{'layout':>8}{'plan':>8}")
    for kind in sorted(set(by_kind) | set(plan_by_kind)):
        details.append(f"{kind:<20}{by_kind[kind]:>8}{plan_by_kind[kind]:>8}")
    details += [f"missing from the layout: {name}" for name in missing[:8]]
    details += [f"not in the plan: {name}" for name in extra[:8]]
    details += [f"unlike the plan: {entry}" for entry in misplaced[:8]]
    in_range = args.count_min <= len(spares_all) <= args.count_max
    report.item("count", in_range and len(spares_all) == len(plan_cells) and not (missing or extra or misplaced),
                f"{len(spares_all)} cells ({len(spares_all) - ties} spares, {ties} ties), plan {len(plan_cells)},"
                f" range {args.count_min}..{args.count_max}, {len(missing)} missing, {len(extra)} unplanned,"
                f" {len(misplaced)} unlike the plan", details,
                {"cells": len(spares_all), "spares": len(spares_all) - ties, "ties": ties, "plan": len(plan_cells),
                 "missing": len(missing), "unplanned": len(extra), "unlike_plan": len(misplaced),
                 "by_master": dict(by_master), "by_group_kind": dict(by_kind)})

    # -----------------------------------------------------------------------
    # Kinds
    # -----------------------------------------------------------------------
    layout_kinds = collections.Counter(kind_of(comp[0]) for comp in spares_all.values())
    planned_kinds = collections.Counter(kind_of(cell["master"]) for cell in plan_cells.values())
    absent = [kind for kind in KINDS if not layout_kinds[kind] or not planned_kinds[kind]
              or layout_kinds[kind] != planned_kinds[kind]]
    others = sorted((set(layout_kinds) | set(planned_kinds)) - set(KINDS))
    details = [f"{kind:<20}{layout_kinds[kind]:>8}{planned_kinds[kind]:>8}" for kind in list(KINDS) + others]
    report.item("kinds", not absent,
                f"{sum(1 for kind in KINDS if layout_kinds[kind])} of {len(KINDS)} kinds in the layout,"
                f" {len(absent)} absent or unlike the plan" + (f" ({' '.join(absent)})" if absent else ""),
                [f"{'kind':<20}{'layout':>8}{'plan':>8}"] + details,
                {"layout": dict(layout_kinds), "plan": dict(planned_kinds), "absent": absent})

    # -----------------------------------------------------------------------
    # Groups
    # -----------------------------------------------------------------------
    plan_members = collections.defaultdict(set)
    for name, cell in plan_cells.items():
        plan_members[cell["group"]].add(name)
    members = collections.defaultdict(list)
    for name, comp in spares_all.items():
        if group_of[name]:
            members[group_of[name]].append(name)
    groups = {}
    for group in sorted(set(plan_members) | set(members)):
        names = sorted(members.get(group, []))
        present = bool(names) and set(names) == plan_members.get(group, set()) and all(
            spares_all[name][0] == plan_cells[name]["master"] for name in names)
        in_use = sorted(name for name in names if name in used)
        complete = present and not in_use
        xy = np.array([centre(*spares_all[name]) for name in names]).reshape(-1, 2)
        spread = float(np.max(np.abs(xy - xy.mean(axis=0)).sum(axis=1))) if len(names) else None
        groups[group] = {"kind": plan_kinds.get(group, "unplanned"), "names": names, "xy": xy,
                         "complete": complete, "present": present, "in_use": in_use, "spread": spread,
                         "planned": len(plan_members.get(group, ()))}
    incomplete = [group for group, entry in groups.items() if not entry["present"]]
    complete_groups = [group for group, entry in groups.items() if entry["complete"]]
    details = [f"{'group':<8}{'kind':<10}{'cells':>6}{'plan':>6}{'spread um':>11}  complete"]
    for group, entry in groups.items():
        spread = "-" if entry["spread"] is None else f"{entry['spread']:.1f}"
        state = "yes" if entry["complete"] else f"in use ({len(entry['in_use'])})" if entry["present"] else "no"
        details.append(f"{group:<8}{entry['kind']:<10}{len(entry['names']):>6}{entry['planned']:>6}"
                       f"{spread:>11}  {state}")
    spreads = [entry["spread"] for entry in groups.values() if entry["spread"] is not None]
    report.item("groups", bool(groups) and not incomplete,
                f"{len(complete_groups)} of {len(groups)} groups complete"
                f" ({sum(1 for group in complete_groups if groups[group]['kind'] == 'dense')} dense),"
                f" {sum(1 for entry in groups.values() if entry['in_use'])} in use by a change, "
                + (f"largest spread {max(spreads):.1f} um from the centroid" if spreads else "no group placed"),
                details,
                {"groups": {group: {"kind": entry["kind"], "cells": len(entry["names"]),
                                    "complete": entry["complete"],
                                    "spread_um": None if entry["spread"] is None else round(entry["spread"], 2)}
                            for group, entry in groups.items()}})

    # -----------------------------------------------------------------------
    # Reach
    # -----------------------------------------------------------------------
    logic = [(name, comp) for name, comp in comps.items()
             if not NOT_LOGIC.match(comp[0]) and not name.startswith("spare_")]
    names = [name for name, _ in logic]
    points = np.array([centre(*comp) for _, comp in logic]).reshape(-1, 2)
    distance = np.full((len(points), max(1, len(complete_groups))), np.inf)
    for column, group in enumerate(complete_groups):
        xy = groups[group]["xy"]
        for start in range(0, len(points), 8192):
            chunk = points[start:start + 8192]
            distance[start:start + 8192, column] = (np.abs(chunk[:, None, 0] - xy[None, :, 0]) +
                                                    np.abs(chunk[:, None, 1] - xy[None, :, 1])).max(axis=1)
    nearest = distance.min(axis=1) if len(points) else np.zeros(0)
    if not complete_groups:
        worst_reach, beyond = float("inf"), len(points)
        figure = f"no complete group in the layout, {len(points):,} logic cells unserved"
    elif len(points):
        worst = int(np.argmax(nearest))
        worst_reach = float(nearest[worst])
        worst_group = complete_groups[int(np.argmin(distance[worst]))]
        beyond = int((nearest > args.reach).sum())
        figure = (f"{worst_reach:.1f} um at most (limit {args.reach:g}), cell {names[worst]}"
                  f" at ({points[worst][0]:.1f}, {points[worst][1]:.1f}) to {worst_group},"
                  f" {beyond} of {len(points):,} logic cells beyond")
    else:
        worst_reach, beyond, figure = float("inf"), 0, "no logic cells found"
    report.item("reach", len(points) > 0 and bool(complete_groups) and (worst_reach <= args.reach or bool(used)),
                figure + (", reported only, since the change uses spares" if used else ""),
                [f"{len(complete_groups)} complete groups, {len(points):,} logic cells"
                 " (all but fill, decap, antenna diodes, macros and spares)"],
                {"worst_um": None if np.isinf(worst_reach) else round(worst_reach, 2),
                 "cell": names[worst] if complete_groups and len(points) else None, "beyond": beyond,
                 "logic_cells": len(points)})

    # -----------------------------------------------------------------------
    # Units
    # -----------------------------------------------------------------------
    spare_names = sorted(spares)
    spare_xy = np.array([centre(*spares[name]) for name in spare_names]).reshape(-1, 2)
    spare_role = np.array([role_of(spares[name][0]) for name in spare_names])
    dense_columns = [column for column, group in enumerate(complete_groups) if groups[group]["kind"] == "dense"]
    dense_near = (distance[:, dense_columns] <= args.reach).any(axis=1) if dense_columns \
        else np.zeros(len(points), dtype=bool)
    cell_units = np.array([unit_of(name) for name in names])
    unit_names = [unit for unit in args.hot] + sorted(set(cell_units) - set(args.hot))
    details = [f"{'unit':<22}{'cells':>7}{'reach um':>10}{'logic':>7}{'flops':>7}{'gates':>7}{'dense':>8}"]
    unit_data = {}
    failed_units = []
    for unit in unit_names:
        mask = cell_units == unit
        count = int(mask.sum())
        if not count:
            details.append(f"{unit + ' *':<22}{0:>7}  no cells")
            failed_units.append(unit)
            continue
        index = np.where(mask)[0][int(np.argmax(nearest[mask]))]
        unit_reach = float(nearest[index])
        within = (np.abs(spare_xy[:, 0] - points[index][0]) + np.abs(spare_xy[:, 1] - points[index][1])) <= args.reach
        near = {role: int((within & (spare_role == role)).sum()) for role in ("logic", "flop", "gate")}
        share = float(dense_near[mask].mean())
        if not unit_reach <= args.reach:
            failed_units.append(unit)
        label = unit + (" *" if unit in args.hot else "")
        shown = "none" if np.isinf(unit_reach) else f"{unit_reach:.1f}"
        details.append(f"{label:<22}{count:>7}{shown:>10}{near['logic']:>7}{near['flop']:>7}"
                       f"{near['gate']:>7}{share * 100:>7.1f}%")
        unit_data[unit] = {"cells": count, "worst_um": None if np.isinf(unit_reach) else round(unit_reach, 2),
                           "worst_cell": names[index], "logic_near": near["logic"], "flops_near": near["flop"],
                           "gates_near": near["gate"], "dense_share": round(share, 4)}
    details.append(f"* hot unit. Logic, flops and gates are the spares within {args.reach:g} um of the unit's"
                   " worst-served cell, dense the share of its cells with a dense group within reach.")
    report.item("units", len(points) > 0 and (not failed_units or bool(used)),
                f"{len(unit_names)} units, {len(failed_units)} with a cell beyond {args.reach:g} um"
                + (f" or no cells ({' '.join(failed_units[:6])})" if failed_units else ""),
                details, {"units": unit_data})

    # -----------------------------------------------------------------------
    # Supply for a fix
    # -----------------------------------------------------------------------
    logic_xy = spare_xy[spare_role == "logic"]
    flop_xy = spare_xy[spare_role == "flop"]
    radii = sorted({200.0, 300.0, 400.0, args.fix_reach})
    enough = {radius: np.zeros(len(points), dtype=bool) for radius in radii}
    for start in range(0, len(points), 4096):
        chunk = points[start:start + 4096]
        to_logic = np.abs(chunk[:, None, 0] - logic_xy[None, :, 0]) + np.abs(chunk[:, None, 1] - logic_xy[None, :, 1])
        to_flop = np.abs(chunk[:, None, 0] - flop_xy[None, :, 0]) + np.abs(chunk[:, None, 1] - flop_xy[None, :, 1])
        for radius in radii:
            enough[radius][start:start + 4096] = (((to_logic <= radius).sum(axis=1) >= args.fix_gates) &
                                                  ((to_flop <= radius).sum(axis=1) >= args.fix_flops))
    short = np.where(~enough[args.fix_reach])[0]
    details = [f"within {radius:g} um: {enough[radius].mean() * 100:.1f}% of the logic cells" for radius in radii]
    details += [f"short: {names[index]} at ({points[index][0]:.1f}, {points[index][1]:.1f})" for index in short[:8]]
    report.item("supply", len(points) > 0 and len(short) == 0,
                f"{args.fix_gates} logic spares and {args.fix_flops} flops within {args.fix_reach:g} um of"
                f" {len(points) - len(short):,} of {len(points):,} logic cells", details,
                {"fix_reach_um": args.fix_reach, "short": len(short),
                 "share_within": {f"{radius:g}": round(float(enough[radius].mean()), 4) for radius in radii}})

    # -----------------------------------------------------------------------
    # Ties
    # -----------------------------------------------------------------------
    faults = [f"{entry} is on two nets" for entry in doubled]
    input_pins = 0
    tie_nets = {}
    for name in spare_names:
        master = spares[name][0]
        for pin in lef.get(master, {}).get("inputs", []):
            input_pins += 1
            net = pin_net.get((name, pin))
            if net is None:
                faults.append(f"{name}/{pin} is open")
                continue
            tie_nets.setdefault(net, []).append((name, pin))
    loads = {}
    for net in sorted(tie_nets):
        drivers = []
        for inst, pin in nets[net]:
            if inst is None:
                faults.append(f"{net}: port {pin}")
            elif inst in used and pin in lef.get(spares_all[inst][0], {}).get("inputs", []) \
                    and (inst, pin) not in changed_pins:
                pass
            elif inst not in spares:
                faults.append(f"{net}: start cell pin {inst}/{pin}")
            elif is_tie(inst) and pin == TIE_OUTPUT:
                drivers.append(inst)
            elif pin not in lef.get(spares[inst][0], {}).get("inputs", []):
                faults.append(f"{net}: spare output {inst}/{pin}")
        if len(drivers) != 1:
            faults.append(f"{net}: driven by {len(drivers)} ties")
            continue
        tie = drivers[0]
        loads[tie] = len(tie_nets[net])
        if loads[tie] > args.tie_loads:
            faults.append(f"{net}: {tie} drives {loads[tie]} inputs")
        for inst, pin in tie_nets[net]:
            if group_of[inst] != group_of[tie]:
                faults.append(f"{inst}/{pin} is tied by {tie} of another group")
    unlike = []
    for (inst, pin), net in sorted(plan_links.items()):
        if inst in used:
            continue
        if pin_net.get((inst, pin)) != net:
            unlike.append(f"{inst}/{pin} on {pin_net.get((inst, pin)) or 'no net'}, plan {net}")
    planned_pins = set(plan_links)
    for name, pin in sorted((entry for entries in tie_nets.values() for entry in entries)):
        if (name, pin) not in planned_pins:
            unlike.append(f"{name}/{pin} on {pin_net[(name, pin)]}, not in the plan")
    report.item("ties", input_pins > 0 and bool(loads) and not faults and not unlike,
                f"{input_pins} spare inputs on {len(tie_nets)} nets, {len(loads)} ties,"
                f" at most {max(loads.values()) if loads else 0} inputs a tie (limit {args.tie_loads}),"
                f" {len(faults)} faults, {len(unlike)} connections unlike the plan",
                listed(faults) + listed(unlike, 6),
                {"inputs": input_pins, "tie_nets": len(tie_nets), "ties": len(loads),
                 "most_loads": max(loads.values()) if loads else 0, "faults": faults[:50],
                 "unlike_plan": unlike[:50]})

    # -----------------------------------------------------------------------
    # Outputs
    # -----------------------------------------------------------------------
    output_pins = unconnected = 0
    loaded = []
    for name in spare_names:
        for pin in lef.get(spares[name][0], {}).get("outputs", []):
            output_pins += 1
            net = pin_net.get((name, pin))
            if net is None:
                unconnected += 1
            elif is_tie(name) and pin == TIE_OUTPUT:
                own = plan_links.get((name, TIE_OUTPUT), f"{name}_lo")
                if net != own:
                    loaded.append(f"{name}/{pin} on {net}, its tie net is {own}")
            elif len(nets[net]) > 1:
                others = [f"{inst}/{other}" if inst else f"port {other}"
                          for inst, other in nets[net] if (inst, other) != (name, pin)]
                loaded.append(f"{name}/{pin} on {net} with {len(others)} other pins ({' '.join(others[:3])})")
    report.item("outputs", output_pins > 0 and not loaded,
                f"{output_pins} spare outputs, {unconnected} unconnected, {len(loaded)} loaded",
                listed(loaded), {"outputs": output_pins, "unconnected": unconnected, "loaded": loaded[:50]})

    # -----------------------------------------------------------------------
    # Chains and clock
    # -----------------------------------------------------------------------
    details = []
    clock_nets = set()
    clock_problem = None
    try:
        with open_text(args.clock_nets) as handle:
            for line in handle:
                if line.strip():
                    clock_nets.add(unescape(line.split("\t")[0].strip()))
    except Unreadable as error:
        clock_problem = str(error)
    matched = len(clock_nets & set(nets))
    tie_driven = {net for net, entries in nets.items()
                  if any(inst and is_tie(inst) and pin == TIE_OUTPUT for inst, pin in entries)}

    # The power run lists every net with a clock pin, so a tie net that holds
    # a spare's tied clock pin is listed too. Such a net is no clock net when
    # its only cells are its tie and spares, which the ties item checks.
    tied_clocks = {net for net in clock_nets & tie_driven
                   if all(inst in spares_all for inst, pin in nets[net] if inst)}
    clock_all = ((clock_nets & set(nets)) | layout["clock_nets"]) - tied_clocks
    scan_nets = {net for net, entries in nets.items()
                 if any(inst and inst not in spares and pin in SCAN_PINS for inst, pin in entries)}
    on_clock = sorted(f"{inst}/{pin} on {net}" for (inst, pin), net in pin_net.items() if net in clock_all)
    on_scan = sorted(f"{inst}/{pin} on {net}" for (inst, pin), net in pin_net.items() if net in scan_nets)
    flop_pins = 0
    joined = []
    for name in spare_names:
        if role_of(spares[name][0]) != "flop":
            continue
        for pin in ("SCD", "SCE", "Q", "Q_N"):
            if pin not in lef.get(spares[name][0], {}).get("pins", {}):
                continue
            flop_pins += 1
            net = pin_net.get((name, pin))
            if pin in SCAN_PINS and net not in tie_driven:
                joined.append(f"{name}/{pin} on {net or 'no net'}")
            elif pin not in SCAN_PINS and net is not None and len(nets[net]) > 1:
                joined.append(f"{name}/{pin} on {net}")
    if clock_problem:
        details.append(clock_problem)
    details += [f"on a clock net: {entry}" for entry in on_clock[:8]]
    details += [f"on a scan net: {entry}" for entry in on_scan[:8]]
    details += [f"joins a start net: {entry}" for entry in joined[:8]]
    details.append(f"{len(tied_clocks)} tie nets listed as clock nets for the spares' tied clock pins alone")
    details.append(f"{len(clock_nets)} clock nets read, {matched} of them in the layout,"
                   f" {len(layout['clock_nets'])} nets of the layout marked clock, {len(scan_nets)} nets"
                   " with a start cell's SCD or SCE")
    report.item("chains and clock",
                not clock_problem and matched > 0 and len(pin_net) > 0 and flop_pins > 0
                and not on_clock and not on_scan and not joined,
                f"{len(on_clock)} spare pins on a clock net, {len(on_scan)} on a scan net,"
                f" {len(joined)} of {flop_pins} spare flop SCD/SCE/Q/Q_N pins off their tie net or loaded",
                details, {"clock_nets_read": len(clock_nets), "clock_nets_in_layout": matched,
                          "scan_nets": len(scan_nets), "on_clock": on_clock[:50], "on_scan": on_scan[:50],
                          "flop_pins_joined": joined[:50]})

    # -----------------------------------------------------------------------
    # Toggles
    # -----------------------------------------------------------------------
    checked = sorted(set(plan_links[key] for key in plan_links if key[1] == TIE_OUTPUT) | tie_driven)
    details = []
    runs = {}
    failed = not checked
    for path in args.toggles:
        run = os.path.basename(os.path.dirname(os.path.abspath(path))) or path
        try:
            counts, bad = read_toggles(path)
        except Unreadable as error:
            failed = True
            details.append(f"{run:<10}missing file: {error}")
            runs[run] = {"file": path, "missing_file": True}
            continue
        missing_nets = [net for net in checked if net not in counts]
        toggling = [f"{net} ({counts[net]})" for net in checked if counts.get(net, 0) != 0]
        absent = len(set(nets) - set(counts))
        if missing_nets or toggling or bad or not counts:
            failed = True
        details.append(f"{run:<10}{len(checked) - len(missing_nets)} of {len(checked)} tie nets found,"
                       f" {len(missing_nets)} missing, {len(toggling)} toggling, {len(bad)} lines not understood,"
                       f" {absent} nets of the layout absent ({path})")
        details += [f"{'':<10}missing: {net}" for net in missing_nets[:3]]
        details += [f"{'':<10}toggling: {entry}" for entry in toggling[:3]]
        runs[run] = {"file": path, "missing": len(missing_nets), "toggling": len(toggling),
                     "unparsed": len(bad), "layout_nets_absent": absent}
    if len(args.toggles) != 3:
        failed = True
        details.append(f"{len(args.toggles)} runs given, three expected (idle, stepping, scanning)")
    worst_missing = sum(run.get("missing", 0) for run in runs.values())
    files_missing = sum(1 for run in runs.values() if run.get("missing_file"))
    report.item("toggles", not failed,
                f"{len(checked)} tie nets in {len(args.toggles)} runs, {files_missing} files missing,"
                f" {worst_missing} nets missing, {sum(run.get('toggling', 0) for run in runs.values())} toggling",
                details, {"tie_nets": len(checked), "runs": runs})

    # -----------------------------------------------------------------------
    # Change
    # -----------------------------------------------------------------------
    if args.change:
        on_net = {}
        for net, members in nets.items():
            for inst, pin in members:
                on_net[(inst, pin)] = net
        unlike = [f"{name}/{pin} on {on_net.get((name, pin)) or 'no net'}, table {net}"
                  for name, pin, net in changes if on_net.get((name, pin)) != net]
        by_kind = collections.Counter(spares_all[name][0] for name in used if name in spares_all)
        absent = sorted(name for name in used if name not in spares_all)
        details = [f"{'master':<24}{'used':>6}"] + [f"{master:<24}{count:>6}" for master, count in sorted(by_kind.items())]
        details.append(f"{'group':<8}{'kind':<10}used")
        for group, entry in groups.items():
            if entry["in_use"]:
                details.append(f"{group:<8}{entry['kind']:<10}{' '.join(name[len('spare_' + group) + 1:] for name in entry['in_use'])}")
        details += [f"unlike the table: {entry}" for entry in unlike[:8]]
        details += [f"not in the layout: {name}" for name in absent[:8]]
        report.item("change", bool(changes) and not unlike and not absent,
                    f"{len(changes)} connections of the table, {len(unlike)} unlike the layout;"
                    f" {len(used)} spares used in {sum(1 for entry in groups.values() if entry['in_use'])} groups",
                    details, {"connections": len(changes), "unlike": unlike[:50], "used": sorted(used),
                              "by_master": dict(sorted(by_kind.items()))})

    return finish()


if __name__ == "__main__":
    sys.exit(main())
