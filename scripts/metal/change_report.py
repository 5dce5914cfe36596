#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# change_report.py    Spares, start pins and wire reach of a metal change
# ---------------------------------------------------------------------------
"""Reads the change table and the start DEF and writes, for every connection,
the cell, its group, the net and the Manhattan distance from the cell's
centre to the nearest other cell centre on that net after the change. It
also gives the fan-out of each start net before and after, against the
limit."""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "spares"))
import check_spares  # noqa: E402


def read_table(path):
    rows = []
    for line in open(path):
        line = line.rstrip("\n")
        if not line or line.startswith("#") or line.startswith("instance\t"):
            continue
        fields = line.split("\t")
        if len(fields) < 3:
            sys.exit(f"{path}: line not understood: {line}")
        rows.append((fields[0], fields[1], fields[2], fields[3] if len(fields) > 3 else ""))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--fanout-limit", type=int, default=8)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    problems = []
    layout = check_spares.read_def(arguments.def_path, problems)
    if problems:
        sys.exit("\n".join(problems[:20]))
    cells = check_spares.read_lef(arguments.lef)
    units = layout["units"]
    components = layout["components"]
    rows = read_table(arguments.table)

    def centre(name):
        master, x, y, _ = components[name]
        width, height = cells[master]["size"]
        return x / units + width / 2, y / units + height / 2

    # Nets after the change: start pins less the moved ones, plus the table
    moved = {(name, pin) for name, pin, _, _ in rows}
    after = defaultdict(set)
    before = defaultdict(set)
    for net, pins in layout["nets"].items():
        for name, pin in pins:
            before[net].add((name, pin))
            if (name, pin) not in moved:
                after[net].add((name, pin))
    for name, pin, net, _ in rows:
        if name not in components:
            sys.exit(f"change table: no cell {name} in {arguments.def_path}")
        after[net].add((name, pin))

    def is_output(name, pin):
        return pin in cells[components[name][0]]["outputs"]

    failures = []
    with open(arguments.out, "w") as out:
        out.write("instance\tgroup\tmaster\tpin\tnet\tnearest_um\tfunction\n")
        for name, pin, net, function in rows:
            x, y = centre(name)
            others = [centre(other) for other, _ in after[net] if other is not None and other != name]
            nearest = min((abs(x - ox) + abs(y - oy) for ox, oy in others), default=float("nan"))
            group = name.split("_")[1] if name.startswith("spare_g") else "start"
            out.write(f"{name}\t{group}\t{components[name][0]}\t{pin}\t{net}\t{nearest:.1f}\t{function}\n")

        out.write("\nnet\tloads_before\tloads_after\n")
        for net in sorted({net for _, _, net, _ in rows} | {n for n, pins in before.items() if pins & moved}):
            loads_before = sum(1 for name, pin in before[net] if name is None or not is_output(name, pin))
            loads_after = sum(1 for name, pin in after[net] if name is None or not is_output(name, pin))
            drivers = sum(1 for name, pin in after[net] if name is not None and is_output(name, pin))
            if loads_after > arguments.fanout_limit and not net.startswith("spare_g"):
                failures.append(f"{net} has {loads_after} loads, over the limit of {arguments.fanout_limit}")
            if drivers != 1:
                failures.append(f"{net} has {drivers} drivers after the change")
            out.write(f"{net}\t{loads_before if net in before else '-'}\t{loads_after}\n")

        used = sorted({name for name, _, _, _ in rows if name.startswith("spare_g")})
        kinds = defaultdict(int)
        for name in used:
            kinds[components[name][0]] += 1
        out.write(f"\nspares used\t{len(used)}\n")
        for master, count in sorted(kinds.items()):
            out.write(f"{master}\t{count}\n")
    for failure in failures:
        print(f"change_report: {failure}")
    print(f"{len(rows)} connections, {len(used)} spares; written to {arguments.out}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
