#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# floorplan.py    Die and core from the synthesized netlist
# ---------------------------------------------------------------------------

import argparse
import math
import re
import sys

SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_lgcp_1": "sg13g2_slgcp_1",
}

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def read_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)', text):
            areas.setdefault(match.group(1), float(match.group(2)))
    return areas


def read_macro_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            areas[match.group(1)] = float(match.group(2)) * float(match.group(3))
    return areas


def count_cells(path, known):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) in known:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def count_tie_loads(path):
    """Load pins on tie-cell nets; the flow gives every such load its own tie."""
    with open(path) as handle:
        text = handle.read()
    ties = re.findall(r"sg13g2_tie(?:hi|lo)\s+\S+\s*\(\s*\.L_(?:HI|LO)\(\s*(\\\S+|[\w$\[\]]+)\s*\)", text)
    loads = 0
    for net in set(ties):
        loads += len(re.findall(r"[({,]\s*" + re.escape(net) + r"\s*[)},]", text)) - 1
    return len(ties), loads


def read_targets(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+(CORE_UTILIZATION_TARGET|CORE_ASPECT_RATIO_TARGET|CORE_OUTLINE)\s*=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    outline = None
    if values.get("CORE_OUTLINE"):
        words = values["CORE_OUTLINE"].split()
        if len(words) != 2:
            sys.exit(f"floorplan.py: CORE_OUTLINE needs a width and a height, got '{values['CORE_OUTLINE']}'")
        outline = tuple(float(word) for word in words)
    return float(values["CORE_UTILIZATION_TARGET"]), float(values["CORE_ASPECT_RATIO_TARGET"]), outline


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description="Die and core from the synthesized netlist.")
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--margin-sites", type=int, default=21)
    parser.add_argument("--margin-rows", type=int, default=3)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    utilization_target, aspect, outline = read_targets(args.config)

    areas = read_areas(args.liberty)
    macro_areas = read_macro_areas(args.macro_lef)
    counts = count_cells(args.netlist, set(areas) | set(macro_areas))
    if not counts:
        sys.exit(f"floorplan.py: no library cells found in {args.netlist}")

    # Areas
    macro_area = sum(n * macro_areas[c] for c, n in counts.items() if c in macro_areas)
    cell_area = sum(n * areas[c] for c, n in counts.items() if c not in macro_areas)
    scan_area = sum(n * (areas[SCAN_TWIN[c]] - areas[c]) for c, n in counts.items() if c in SCAN_TWIN)
    ties, tie_loads = count_tie_loads(args.netlist)
    tie_area = max(0, tie_loads - ties) * areas["sg13g2_tiehi"]
    registers = sum(n for c, n in counts.items() if c in SCAN_TWIN and "df" in c)
    macros = sum(n for c, n in counts.items() if c in macro_areas)

    # Core of the target utilization and aspect, on whole sites and rows
    start_area = cell_area + scan_area + tie_area
    core_target = (start_area + macro_area) / (utilization_target / 100.0)
    width = snap_up(math.sqrt(core_target * aspect), SITE_WIDTH)
    height = snap_up(core_target / width, ROW_HEIGHT)

    # A frozen outline stands as long as the netlist fits it at the target
    if outline:
        width = snap_up(outline[0], SITE_WIDTH)
        height = snap_up(outline[1], ROW_HEIGHT)
        if width * height < core_target:
            sys.exit(f"floorplan.py: the netlist needs {core_target:.0f} um2 of core at "
                     f"{utilization_target}%, more than the frozen {width:.2f} x {height:.2f} um")
    utilization = 100.0 * (start_area + macro_area) / (width * height)

    margin_x = args.margin_sites * SITE_WIDTH
    margin_y = args.margin_rows * ROW_HEIGHT
    die = (0.0, 0.0, width + 2 * margin_x, height + 2 * margin_y)
    core = (margin_x, margin_y, margin_x + width, margin_y + height)

    lines = [
        "# Written by flow/floorplan.py from " + args.netlist,
        f"# cells          {sum(n for c, n in counts.items() if c not in macro_areas):8d}",
        f"# registers      {registers:8d}",
        f"# macros         {macros:8d}",
        f"# cell area      {cell_area:12.1f} um2",
        f"# scan increase  {scan_area:12.1f} um2",
        f"# tie cells      {tie_area:12.1f} um2 ({tie_loads} loads on {ties} ties)",
        f"# macro area     {macro_area:12.1f} um2",
        f"# core           {width:.2f} x {height:.2f} um, aspect {width / height:.3f}",
        f"# utilization    {utilization:.2f} %",
        "export DIE_AREA  = " + " ".join(f"{v:.2f}" for v in die),
        "export CORE_AREA = " + " ".join(f"{v:.2f}" for v in core),
        "",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines[1:10]))


if __name__ == "__main__":
    main()
