#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# plan.py    Spare-cell plan of release 1.3 from the routed 1.2 layout
# ---------------------------------------------------------------------------

import argparse
import collections
import math
import re
import sys

import numpy as np

# Group contents
STANDARD_A = [
    ("inv_1", "sg13g2_inv_1"),
    ("buf_8", "sg13g2_buf_8"),
    ("nand2_1", "sg13g2_nand2_1"),
    ("nor2_1", "sg13g2_nor2_1"),
    ("a21oi_1", "sg13g2_a21oi_1"),
    ("xnor2_1", "sg13g2_xnor2_1"),
    ("sdfrbp_1", "sg13g2_sdfrbp_1"),
]
# Variant B gives the block's most common complex gate and a delay cell for
# hold in place of the strong buffer, NOR and XNOR of its neighbours
STANDARD_B = [
    ("inv_1", "sg13g2_inv_1"),
    ("dlygate4sd3_1", "sg13g2_dlygate4sd3_1"),
    ("nand2_1", "sg13g2_nand2_1"),
    ("o21ai_1", "sg13g2_o21ai_1"),
    ("a22oi_1", "sg13g2_a22oi_1"),
    ("sdfrbp_1", "sg13g2_sdfrbp_1"),
]
DENSE_EXTRA_A = [
    ("o21ai_1", "sg13g2_o21ai_1"),
    ("sdfrbp_1", "sg13g2_sdfrbp_1"),
    ("slgcp_1", "sg13g2_slgcp_1"),
    ("mux2_1", "sg13g2_mux2_1"),
]
DENSE_EXTRA_B = [
    ("a21oi_1", "sg13g2_a21oi_1"),
    ("sdfrbp_1", "sg13g2_sdfrbp_1"),
    ("slgcp_1", "sg13g2_slgcp_1"),
    ("mux2_1", "sg13g2_mux2_1"),
]
TIE_MASTER = "sg13g2_tielo"
TIE_LOADS = 8          # the tie rule of release 1.1
FLOP_MASTERS = ("sg13g2_sdfrbp_1",)
GATE_MASTERS = ("sg13g2_slgcp_1",)

NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna)|^RM_IHPSG13_")


def read_lef_cells(paths):
    """Size and signal input pins of every cell in the LEFs."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        direction = None
        use = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "inputs": []}
            elif name and words[0] == "SIZE" and pin is None:
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words[0] == "USE":
                use = words[1].rstrip(";")
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                if direction == "INPUT" and use in ("SIGNAL", "CLOCK"):
                    cells[name]["inputs"].append(pin)
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, count, step = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    comps = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(2), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        if not place:
            sys.exit(f"plan.py: component {name} is not placed")
        comps.append({
            "name": name.replace("\\", ""), "master": master,
            "x": int(place.group(2)) / units, "y": int(place.group(3)) / units,
            "orient": place.group(4),
            "halo": [int(v) / units for v in halo.groups()] if halo else None,
        })
    if len(comps) != int(section.group(1)):
        sys.exit(f"plan.py: {path} declares {section.group(1)} components and lists {len(comps)}")
    return die, rows, comps


def rows_detail(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, orient, count, step = match.groups()
        rows.append({"x": int(x) / units, "y": int(y) / units, "orient": orient, "count": int(count)})
    return rows


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def main():
    parser = argparse.ArgumentParser(description="Plan the spare cells of a routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of release 1.2")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--reach", type=float, default=200.0, help="Manhattan reach to a complete group, um")
    parser.add_argument("--spread", type=float, default=15.0, help="allowance for a group's own extent, um")
    parser.add_argument("--pin-channel", type=float, default=30.0,
                        help="keep-out in front of a macro pin edge, past the halo, um")
    parser.add_argument("--edge", type=float, default=12.0, help="keep-out from core and macro edges, um")
    parser.add_argument("--grid", type=float, default=20.0, help="pitch of candidate centres, um")
    parser.add_argument("--merge-pairs", action="store_true",
                        help="replace two cover groups by one candidate that serves both")
    parser.add_argument("--reach-margin", type=float, default=0.0,
                        help="margin below the reach that placed groups are held to, um")
    parser.add_argument("--window", type=float, default=20.0, help="half side of the free-area window, um")
    parser.add_argument("--free-share", type=float, default=0.30, help="least free share of the window")
    parser.add_argument("--hot", nargs="+", default=["u_regs", "u_error", "u_metrics", "u_ilc", "u_ingress"],
                        help="units where a fix is likeliest")
    parser.add_argument("--hot-share", type=float, default=0.85,
                        help="share of each hot unit's cells with a dense group within reach")
    parser.add_argument("--fix-gates", type=int, default=20, help="logic spares for a fix")
    parser.add_argument("--fix-flops", type=int, default=2, help="spare flops for a fix")
    parser.add_argument("--fix-reach", type=float, default=400.0, help="reach of a fix's spares, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef = read_lef_cells(args.lef)
    die, rows, comps = read_def(args.def_path)
    rows_full = rows_detail(args.def_path)
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + 3.78)

    # Keep-outs: macro, halo, and the channel in front of the pin edge (the
    # SRAMs' pins are on the bottom edge, so on top for FS)
    keepouts = []
    for comp in comps:
        if not comp["master"].startswith("RM_IHPSG13_"):
            continue
        w, h = lef[comp["master"]]["size"]
        hl, hb, hr, ht = comp["halo"] or (0, 0, 0, 0)
        lx, ly, ux, uy = comp["x"] - hl, comp["y"] - hb, comp["x"] + w + hr, comp["y"] + h + ht
        if comp["orient"] in ("N", "FN"):
            ly -= args.pin_channel
        else:
            uy += args.pin_channel
        keepouts.append((lx - args.edge, ly - args.edge, ux + args.edge, uy + args.edge))

    logic = [c for c in comps if not NOT_LOGIC.match(c["master"])]
    pts = np.array([(c["x"] + lef[c["master"]]["size"][0] / 2, c["y"] + 1.89) for c in logic])
    hot_mask = np.array([unit_of(c["name"]) in args.hot for c in logic])

    # Used area per 4 um bin, for the free share of each window
    used = collections.Counter()
    for c in comps:
        if re.match(r"^sg13g2_(fill|decap)", c["master"]) or c["master"].startswith("RM_IHPSG13_"):
            continue
        w, _ = lef[c["master"]]["size"]
        used[(int(c["x"] // 4), int(c["y"] // 4))] += w * 3.78

    def free_share(x, y):
        total = 0.0
        area = (2 * args.window) ** 2
        for bx in range(int((x - args.window) // 4), int((x + args.window) // 4)):
            for by in range(int((y - args.window) // 4), int((y + args.window) // 4)):
                total += used.get((bx, by), 0.0)
        return 1.0 - total / area

    candidates = []
    margin = args.spread + args.edge
    x = core[0] + margin
    while x <= core[2] - margin:
        y = core[1] + margin
        while y <= core[3] - margin:
            inside = any(k[0] - args.spread <= x <= k[2] + args.spread and
                         k[1] - args.spread <= y <= k[3] + args.spread for k in keepouts)
            if not inside and free_share(x, y) >= args.free_share:
                candidates.append((round(x, 2), round(y, 2)))
            y += args.grid
        x += args.grid
    cand = np.array(candidates)
    radius = args.reach - args.spread

    # Manhattan distance from every logic cell to every candidate, in blocks
    def within(centres, points=pts):
        return (np.abs(points[:, None, 0] - centres[None, :, 0]) +
                np.abs(points[:, None, 1] - centres[None, :, 1])) <= radius

    cover = np.zeros((len(pts), len(cand)), dtype=bool)
    for start in range(0, len(cand), 256):
        cover[:, start:start + 256] = within(cand[start:start + 256])
    if not cover.any(axis=1).all():
        missing = np.where(~cover.any(axis=1))[0]
        sys.exit(f"plan.py: {len(missing)} logic cells have no candidate within {radius} um, "
                 f"such as {logic[missing[0]]['name']}")

    # Greedy cover; ties go to the candidate with more free area
    chosen = []
    uncovered = np.ones(len(pts), dtype=bool)
    while uncovered.any():
        gain = cover[uncovered].sum(axis=0)
        best = int(np.argmax(gain))
        chosen.append(best)
        uncovered &= ~cover[:, best]
    # Groups whose cells all have another group within reach are dropped,
    # the last picked first
    for index in list(reversed(chosen)):
        others = [other for other in chosen if other != index]
        if cover[:, others].any(axis=1).all():
            chosen = others

    # Two groups whose cells one candidate can serve alone are replaced by
    # it, since the greedy pick leaves such pairs where it started from
    # the densest areas
    improved = args.merge_pairs
    while improved:
        improved = False
        counts = cover[:, chosen].sum(axis=1)
        for a in range(len(chosen)):
            for b in range(a + 1, len(chosen)):
                first, second = chosen[a], chosen[b]
                if np.abs(cand[first] - cand[second]).sum() > 2 * radius:
                    continue
                need = (cover[:, first] | cover[:, second]) & \
                    (counts - cover[:, first] - cover[:, second] == 0)
                if not need.any():
                    continue
                fits = cover[need].all(axis=0)
                if not fits.any():
                    continue
                best = int(np.argmax(np.where(fits, cover.sum(axis=0), -1)))
                chosen = [index for index in chosen if index not in (first, second)] + [best]
                improved = True
                break
            if improved:
                break
    kinds = {index: "standard" for index in chosen}
    print(f"Cover: {len(chosen)} groups")

    # Dense groups: the cover's groups that serve most cells of the hot units
    # are upgraded, one at a time, until the planned share of each hot unit's
    # cells has a dense group (two flops and a clock gate) within reach
    units = np.array([unit_of(c["name"]) for c in logic])
    while True:
        served = np.zeros(len(pts), dtype=bool)
        for index, kind in kinds.items():
            if kind == "dense":
                served |= cover[:, index]
        short_units = [u for u in args.hot if served[units == u].mean() < args.hot_share]
        if not short_units:
            break
        need = np.isin(units, short_units) & ~served
        gain = cover[need].sum(axis=0)
        upgradable = [index for index, kind in kinds.items() if kind == "standard"]
        best = max(upgradable, key=lambda index: gain[index]) if upgradable else None
        if best is None or gain[best] == 0:
            best = int(np.argmax(gain))
            if gain[best] == 0:
                sys.exit("plan.py: no candidate serves the hot units' cells that lack a dense group")
        kinds[best] = "dense"

    # Free sites of each row: sites that only fill covers
    site = 0.48
    row_list = sorted(rows_full, key=lambda r: r["y"])
    row_height = 3.78
    occupied = {}
    for row in row_list:
        occupied[(row["y"], row["x"])] = np.zeros(row["count"], dtype=bool)
    row_ys = np.array([row["y"] for row in row_list])
    for comp in comps:
        if re.match(r"^sg13g2_(fill|decap)", comp["master"]):
            continue
        w, h = lef[comp["master"]]["size"]
        if comp["master"].startswith("RM_IHPSG13_"):
            hl, hb, hr, ht = comp["halo"] or (0, 0, 0, 0)
            lx, ly, ux, uy = comp["x"] - hl, comp["y"] - hb, comp["x"] + w + hr, comp["y"] + h + ht
        else:
            lx, ly, ux, uy = comp["x"], comp["y"], comp["x"] + w, comp["y"] + h
        for row in row_list:
            if row["y"] + row_height <= ly + 1e-6 or row["y"] >= uy - 1e-6:
                continue
            first = max(0, int(math.floor((lx - row["x"]) / site + 1e-6)))
            last = min(row["count"], int(math.ceil((ux - row["x"]) / site - 1e-6)))
            if last > first:
                occupied[(row["y"], row["x"])][first:last] = True
    for k in keepouts:
        for row in row_list:
            if row["y"] + row_height <= k[1] or row["y"] >= k[3]:
                continue
            first = max(0, int(math.floor((k[0] - row["x"]) / site)))
            last = min(row["count"], int(math.ceil((k[2] - row["x"]) / site)))
            if last > first:
                occupied[(row["y"], row["x"])][first:last] = True

    def place_group(cx, cy, cells):
        """Cells on free sites nearest the centre, widest first, one site apart."""
        placed = []
        for name, master in sorted(cells, key=lambda c: -lef[c[1]]["size"][0]):
            width = int(round(lef[master]["size"][0] / site))
            best = None
            for row in row_list:
                if abs(row["y"] + row_height / 2 - cy) > 30:
                    continue
                used = occupied[(row["y"], row["x"])]
                centre = int(round((cx - row["x"]) / site))
                for offset in range(0, 160):
                    for first in (centre - offset - width // 2, centre + offset - width // 2):
                        if first < 1 or first + width + 1 > row["count"]:
                            continue
                        if used[first - 1:first + width + 1].any():
                            continue
                        x = row["x"] + first * site
                        cost = abs(x + width * site / 2 - cx) + abs(row["y"] + row_height / 2 - cy)
                        if best is None or cost < best[0]:
                            best = (cost, row, first)
                        break
                    else:
                        continue
                    break
            if best is None:
                sys.exit(f"plan.py: no free sites for {name} near ({cx}, {cy})")
            _, row, first = best
            occupied[(row["y"], row["x"])][first:first + width] = True
            placed.append((name, master, round(row["x"] + first * site, 2), row["y"], row["orient"],
                           ((row["y"], row["x"]), first, width)))
        return placed

    def make_group(number, index, kind):
        group = f"g{number:02d}"
        cx, cy = cand[index]
        variant_a = number % 2 == 0
        cells = list(STANDARD_A if variant_a else STANDARD_B)
        if kind == "dense":
            cells += DENSE_EXTRA_A if variant_a else DENSE_EXTRA_B
        # Names by kind with a running number within the group
        seen = collections.Counter()
        named = []
        for tag, master in cells:
            named.append((f"spare_{group}_{tag}_{seen[tag]}", master))
            seen[tag] += 1
        pins = [(name, pin) for name, master in named for pin in lef[master]["inputs"]]
        ties = math.ceil(len(pins) / TIE_LOADS)
        tie_cells = [(f"spare_{group}_tie_{tie}", TIE_MASTER) for tie in range(ties)]
        placed = place_group(cx, cy, named + tie_cells)
        where = {name: (x, y, orient) for name, master, x, y, orient, _ in placed}
        sites = [used for *_, used in placed]
        xy = []
        lines = []
        for name, master in named + tie_cells:
            x, y, orient = where[name]
            w = lef[master]["size"][0]
            xy.append((x + w / 2, y + 1.89))
            lines.append((group, kind, name, master, x, y, orient, "", ""))
        for tie in range(ties):
            tie_name, _ = tie_cells[tie]
            net = f"{tie_name}_lo"
            lines.append((group, kind, tie_name, TIE_MASTER, "", "", "", "L", net))
            for name, pin in pins[tie * TIE_LOADS:(tie + 1) * TIE_LOADS]:
                lines.append((group, kind, name, "", "", "", "", pin, net))
        masters = [master for name, master in named + tie_cells]
        return {"index": index, "kind": kind, "lines": lines, "xy": np.array(xy), "sites": sites,
                "masters": masters}

    def farthest(xy):
        return np.max(np.abs(pts[:, None, 0] - xy[None, :, 0]) + np.abs(pts[:, None, 1] - xy[None, :, 1]), axis=1)

    # Groups numbered bottom to top, left to right
    order = sorted(kinds, key=lambda index: (cand[index][1], cand[index][0]))
    groups = [make_group(number, index, kinds[index]) for number, index in enumerate(order)]

    # Once placed, a group reaches a cell if its farthest member is within
    # the reach. Where a group spread too far, a standard group is added for
    # the cells left beyond the reach, and where a hot unit falls short of
    # its share, the standard group that serves most of its cells is made
    # dense and placed again.
    # A fix of the size that the plan is made for needs this many logic
    # spares and flops within the fix reach of the cell that it changes
    def fix_supply(groups):
        gates = np.zeros(len(pts), dtype=int)
        flops = np.zeros(len(pts), dtype=int)
        for group in groups:
            for (x, y), master in zip(group["xy"], group["masters"]):
                near = (np.abs(pts[:, 0] - x) + np.abs(pts[:, 1] - y)) <= args.fix_reach
                if master in FLOP_MASTERS:
                    flops += near
                elif master not in GATE_MASTERS and master != TIE_MASTER:
                    gates += near
        return (gates < args.fix_gates) | (flops < args.fix_flops)

    added = 0
    added_fix = 0
    upgraded = 0
    while True:
        far = np.array([farthest(group["xy"]) for group in groups])
        worst = far.min(axis=0)
        if worst.max() > args.reach - args.reach_margin:
            beyond = worst > args.reach - args.reach_margin
            gain = cover[beyond].sum(axis=0)
            for group in groups:
                gain[group["index"]] = -1
            best = int(np.argmax(gain))
            if gain[best] <= 0:
                sys.exit("plan.py: no candidate serves the cells beyond the reach")
            groups.append(make_group(len(groups), best, "standard"))
            added += 1
            continue
        supply = fix_supply(groups)
        if supply.any():
            gain = cover[supply].sum(axis=0)
            for group in groups:
                gain[group["index"]] = -1
            best = int(np.argmax(gain))
            if gain[best] <= 0:
                sys.exit("plan.py: no candidate serves the cells short of spares for a fix")
            groups.append(make_group(len(groups), best, "standard"))
            added_fix += 1
            continue
        dense = np.array([group["kind"] == "dense" for group in groups])
        served = (far[dense] <= args.reach).any(axis=0)
        short_units = [u for u in args.hot if served[units == u].mean() < args.hot_share]
        if not short_units:
            break
        need = np.isin(units, short_units) & ~served
        choices = [number for number, group in enumerate(groups) if group["kind"] == "standard"]
        if not choices:
            sys.exit("plan.py: no standard group is left to make dense")
        best = max(choices, key=lambda number: int((need & (far[number] <= args.reach)).sum()))
        for key, first, width in groups[best]["sites"]:
            occupied[key][first:first + width] = False
        groups[best] = make_group(best, groups[best]["index"], "dense")
        upgraded += 1

    lines = [line for group in groups for line in group["lines"]]
    dense = np.array([group["kind"] == "dense" for group in groups])
    served = (far[dense] <= args.reach).any(axis=0)
    for u in args.hot:
        print(f"Hot unit {u}: {served[units == u].mean() * 100:.1f}% of its cells have a placed dense group"
              f" within {args.reach:.0f} um")
    kinds = {group["index"]: group["kind"] for group in groups}
    totals = collections.Counter(line[3] for line in lines if line[4] != "")
    print(f"Placed: {added} groups added for spread, {added_fix} for the supply of a fix,"
          f" {upgraded} made dense for the hot units; every logic cell has a complete group within"
          f" {worst.max():.1f} um (cell {logic[int(np.argmax(worst))]['name']})")

    with open(args.out, "w") as out:
        out.write("# Generated by make spare-plan (scripts/spares/plan.py) from the routed DEF of\n")
        out.write("# release 1.2. One line per spare cell or tie (master and place given) and one\n")
        out.write("# per tied input (pin given, L for a tie's output) with the tie net it is on.\n")
        out.write(f"# reach {args.reach:g} um, spread {args.spread:g} um, pin channel {args.pin_channel:g} um,"
                  f" edge {args.edge:g} um, grid {args.grid:g} um, free share {args.free_share:g} within"
                  f" {args.window:g} um\n")
        if args.merge_pairs or args.reach_margin:
            out.write(f"# pairs merged {'yes' if args.merge_pairs else 'no'}, placed groups held to"
                      f" {args.reach - args.reach_margin:g} um\n")
        out.write(f"# fix {args.fix_gates} logic spares and {args.fix_flops} flops within {args.fix_reach:g} um,"
                  f" hot units {' '.join(args.hot)} at {args.hot_share:g}\n")
        out.write("group\tkind\tinstance\tmaster\tx_um\ty_um\torient\tpin\tnet\n")
        for line in lines:
            out.write("\t".join(str(v) for v in line) + "\n")

    groups = collections.Counter(kinds.values())
    total = sum(totals.values())
    print(f"Candidates {len(cand)}, groups {len(kinds)} ({groups['standard']} standard, {groups['dense']} dense)")
    print(f"Logic cells {len(pts)}, hot {int(hot_mask.sum())}, spare cells {total}"
          f" ({total - totals[TIE_MASTER]} spares and {totals[TIE_MASTER]} ties)")
    for master, count in sorted(totals.items()):
        print(f"  {master:20s} {count}")


if __name__ == "__main__":
    main()
