#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py    Placed design against the floorplan and scan plan
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")

# Both SRAM masters draw NWell up to their edges, so abutting macros keep the
# kit's NW.b1 spacing between n-wells of different nets
NWELL_SPACE = 1.8

# Macro rows: wrapper path, side, row, direction the pins face
MACROS = [
    ("u_grid/u_map0", "west", "north", "south"),
    ("u_ilc/u_page0", "east", "north", "south"),
    ("u_grid/u_map1", "west", "second", "north"),
    ("u_ilc/u_page1", "east", "second", "north"),
    ("u_fusion/u_coef", "west", "coef", "south"),
    ("u_metrics/u_hist_x", "west", "south", "north"),
    ("u_metrics/u_hist_y", "east", "south", "north"),
]

# Pin groups: patterns, die side, span
PIN_GROUPS = [
    (["sns_*"], "west", "main_west"),
    (["srv_*"], "east", "main_east"),
    (["ff_*"], "east", "grid_east"),
    (["ahb_*", "met_*", "clk_fab", "rst_fab_n"], "south", "spine"),
    (["seq_*", "test_mode", "scan_en", "scan_in*", "scan_out*", "clk_comp", "rst_comp_n"],
     "north", "spine"),
]


class Result:
    def __init__(self):
        self.failures = 0

    def check(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<24} {detail}")
        if not ok:
            self.failures += 1


def clean(name):
    return name.replace("\\", "").strip()


def glob(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_config(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            pin_ys = []
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
                if not use or use.group(1) not in ("POWER", "GROUND"):
                    for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                        pin_ys.append((float(rect[1]) + float(rect[3])) / 2)
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "block": kind is not None and kind.group(1) == "BLOCK",
                "pins": pins,
                "pin_edge": None,
            }
            if pin_ys:
                middle = sum(pin_ys) / len(pin_ys)
                masters[match.group(1)]["pin_edge"] = "south" if middle < float(size.group(2)) / 2 else "north"
    return masters


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "rows": [], "special_layers": set(), "net_layers": set()}
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(float(v) / units for v in die.groups())

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = (float(v) for v in row.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
        design["components"][clean(match.group(1))] = {
            "master": match.group(2),
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
            "orient": place.group(3) if place else None,
            "halo": tuple(float(v) / units for v in halo.groups()) if halo else None,
        }

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match or "+ SPECIAL" in entry:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\w+)", entry)
        design["pins"][clean(match.group(1))] = {
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
            "layer": layer.group(1) if layer else None,
        }

    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        design["special_layers"] = set(re.findall(r"\b(Metal\d|TopMetal\d|TopVia\d)\b", special.group(1)))
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if nets:
        design["net_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", nets.group(1)))
    return design


def read_netlist(path, masters):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master = match.group(1)
        if master not in masters:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3), re.S):
            if net:
                pins[pin] = clean(net)
        instances[clean(match.group(2))] = (master, pins)
    return instances


# ---------------------------------------------------------------------------
# Netlist graph
# ---------------------------------------------------------------------------

def build_graph(instances, masters):
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if masters[master]["pins"].get(pin, "INPUT") == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def clock_root(net, instances, drivers, ports):
    for _ in range(64):
        if net in ports:
            return net
        if net not in drivers:
            return None
        name, _ = drivers[net]
        master, pins = instances[name]
        if PASS_THROUGH.match(master):
            net = pins.get("A")
        elif CLOCK_GATE.match(master):
            net = pins.get("CLK")
        else:
            return None
        if net is None:
            return None
    return None


def next_in_chain(net, instances, loads, scan_out):
    """Scan input or port reached from a net through buffers, inverters and delay cells."""
    found = []
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == scan_out:
            found.append(("port", current))
        for name, pin in loads.get(current, []):
            master, pins = instances[name]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", name))
            elif PASS_THROUGH.match(master) and pin == "A":
                output = pins.get("X", pins.get("Y"))
                if output:
                    queue.append(output)
    return found


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the placed design against the floorplan.")
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--start", required=True, help="netlist that placement starts with")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--move-pin", help="move this port to the opposite side first")
    args = parser.parse_args()

    config = read_config(args.config)
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    result = Result()

    halo = float(config["MACRO_HALO"])
    die_lx, die_ly, die_ux, die_uy = design["die"]
    core_lx = min(r[0] for r in design["rows"])
    core_ly = min(r[1] for r in design["rows"])
    core_ux = max(r[2] for r in design["rows"])
    row_height = min(m["height"] for m in masters.values() if not m["block"] and m["height"] > 0)
    core_uy = max(r[1] for r in design["rows"]) + row_height
    core_w = core_ux - core_lx
    core_h = core_uy - core_ly
    print(f"die   {die_ux - die_lx:9.2f} x {die_uy - die_ly:8.2f} um")
    print(f"core  {core_w:9.2f} x {core_h:8.2f} um at ({core_lx:.2f}, {core_ly:.2f})")

    # Outline and utilization
    aspect_target = float(config["CORE_ASPECT_RATIO_TARGET"])
    aspect = core_w / core_h
    result.check(abs(aspect - aspect_target) <= 0.02, "aspect", f"{aspect:.3f} (target {aspect_target}:1, wider than tall)")

    start = read_netlist(args.start, masters)
    macro_area = sum(masters[m]["width"] * masters[m]["height"] for m, _ in start.values() if masters[m]["block"])
    cell_area = sum(masters[m]["width"] * masters[m]["height"] for m, _ in start.values() if not masters[m]["block"])
    utilization = 100.0 * (cell_area + macro_area) / (core_w * core_h)
    target = float(config["CORE_UTILIZATION_TARGET"])
    result.check(abs(utilization - target) <= 1.5, "utilization", f"{utilization:.2f} % at placement start "
                 f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, target {target} +/- 1.5)")
    placed_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                      for c in design["components"].values()
                      if c["master"] in masters and not masters[c["master"]]["block"]
                      and not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    print(f"note  placed utilization {100.0 * (placed_area + macro_area) / (core_w * core_h):.2f} %")

    # Macros
    boxes = {}
    for path, side, row, facing in MACROS:
        name = path.replace("/", ".") + ".u_macro"
        component = design["components"].get(name) or design["components"].get(path + "/u_macro")
        if component is None or component["x"] is None:
            result.check(False, "macro " + path, "missing or unplaced")
            continue
        master = masters[component["master"]]
        lx, ly = component["x"], component["y"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            ux, uy = lx + master["height"], ly + master["width"]
        else:
            ux, uy = lx + master["width"], ly + master["height"]
        boxes[path] = (lx, ly, ux, uy, component)
        flipped = component["orient"] in ("S", "FS")
        faces = master["pin_edge"]
        if flipped:
            faces = "north" if faces == "south" else "south"
        result.check(faces == facing, "macro " + path, f"{component['orient']} at ({lx:.2f}, {ly:.2f}), pins face {faces}")
        if side == "west":
            result.check(abs(lx - core_lx) <= 1.0, "macro side " + path, f"west edge {lx - core_lx:.2f} um from the core")
        else:
            result.check(abs(core_ux - ux) <= 1.0, "macro side " + path, f"east edge {core_ux - ux:.2f} um from the core")
        result.check(component["halo"] is not None and min(component["halo"]) >= halo,
                     "halo " + path, f"{component['halo']} um (at least {halo})")

    if len(boxes) == len(MACROS):
        north_gap = core_uy - max(boxes["u_grid/u_map0"][3], boxes["u_ilc/u_page0"][3])
        result.check(0 <= north_gap <= row_height + 0.01, "north row", f"{north_gap:.2f} um below the core top")
        south_gap = min(boxes["u_metrics/u_hist_x"][1], boxes["u_metrics/u_hist_y"][1]) - core_ly
        result.check(abs(south_gap) <= 0.01, "south row", f"{south_gap:.2f} um above the core bottom")
        second = boxes["u_grid/u_map1"][1] == boxes["u_ilc/u_page1"][1]
        channel = boxes["u_grid/u_map0"][1] - boxes["u_grid/u_map1"][3]
        result.check(second and channel > 2 * halo, "second row", f"grid and ILC channel {channel:.2f} um high")
        gap = boxes["u_grid/u_map1"][1] - boxes["u_fusion/u_coef"][3]
        result.check(NWELL_SPACE - 0.01 <= gap <= NWELL_SPACE + 2.2, "coefficient macro",
                     f"{gap:.2f} um below u_map1 (n-well spacing {NWELL_SPACE} um)")
        spine = boxes["u_ilc/u_page0"][0] - boxes["u_grid/u_map0"][2]
        print(f"note  spine {spine:.2f} um between the macros, {spine - 2 * halo:.2f} um between halos")

        # Keep-outs: no row and no cell inside a macro's halo
        intruders = 0
        for path, (lx, ly, ux, uy, _) in boxes.items():
            keep = (lx - halo, ly - halo, ux + halo, uy + halo)
            for x0, y0, x1 in design["rows"]:
                if x0 < keep[2] and x1 > keep[0] and y0 < keep[3] and y0 + row_height > keep[1]:
                    intruders += 1
            for name, component in design["components"].items():
                master = masters.get(component["master"])
                if master is None or master["block"] or component["x"] is None:
                    continue
                x, y = component["x"], component["y"]
                if x < keep[2] and x + master["width"] > keep[0] and y < keep[3] and y + master["height"] > keep[1]:
                    intruders += 1
        result.check(intruders == 0, "keep-outs", f"{intruders} rows or cells inside a {halo:.0f} um halo")

        # Pins by side
        spans = {
            "main_west": (boxes["u_metrics/u_hist_x"][3], boxes["u_fusion/u_coef"][1]),
            "main_east": (boxes["u_metrics/u_hist_y"][3], boxes["u_ilc/u_page1"][1]),
            "grid_east": (boxes["u_ilc/u_page1"][3], boxes["u_ilc/u_page0"][1]),
            "spine": (boxes["u_grid/u_map0"][2], boxes["u_ilc/u_page0"][0]),
        }
        pins = design["pins"]
        if args.move_pin:
            pin = pins[args.move_pin]
            pin["x"] = die_ux + die_lx - pin["x"]
            pin["y"] = die_uy + die_ly - pin["y"]
            print(f"note  {args.move_pin} moved to ({pin['x']:.2f}, {pin['y']:.2f}) for a bad case")
        misplaced = []
        for name, pin in pins.items():
            group = next((g for g in PIN_GROUPS if any(glob(p, name) for p in g[0])), None)
            if group is None or pin["x"] is None:
                misplaced.append(name)
                continue
            _, side, span = group
            low, high = spans[span]
            if side == "west":
                ok = pin["x"] <= die_lx + 1 and low <= pin["y"] <= high
            elif side == "east":
                ok = pin["x"] >= die_ux - 1 and low <= pin["y"] <= high
            elif side == "south":
                ok = pin["y"] <= die_ly + 1 and low <= pin["x"] <= high
            else:
                ok = pin["y"] >= die_uy - 1 and low <= pin["x"] <= high
            if not ok:
                misplaced.append(name)
        result.check(not misplaced, "pin sides", f"{len(pins) - len(misplaced)} of {len(pins)} pins in place"
                     + (f", wrong: {' '.join(sorted(misplaced)[:8])}" if misplaced else ""))

    # Layers
    max_layer = config.get("MAX_ROUTING_LAYER")
    io_layers = [config.get("IO_PLACER_H"), config.get("IO_PLACER_V")]
    settings_ok = max_layer == "Metal5" and all(l in LAYERS[:5] for l in io_layers)
    result.check(settings_ok, "layer settings", f"signals up to {max_layer}, pins on {' '.join(map(str, io_layers))}")
    pin_layers = {pin["layer"] for pin in design["pins"].values()}
    used = pin_layers | design["net_layers"]
    high = sorted(l for l in used if l not in LAYERS[:5])
    result.check(not high, "signal layers", f"pins and wires on {' '.join(sorted(used))}")
    result.check(not any(l in ("TopMetal2", "TopVia2") for l in design["special_layers"]), "supply layers",
                 f"grid on {' '.join(sorted(design['special_layers']))}")

    # Scan chains
    instances = read_netlist(args.netlist, masters)
    drivers, loads = build_graph(instances, masters)
    ports = set(design["pins"])
    flops = {n for n, (m, _) in instances.items() if SCAN_FLOP.match(m)}
    chain_total = int(config["SCAN_CHAINS"])
    sync_stage = config["SCAN_SYNC_STAGE"]
    chains = []
    broken = []
    for index in range(chain_total):
        scan_out = f"scan_out[{index}]"
        members = []
        hops = next_in_chain(f"scan_in[{index}]", instances, loads, scan_out)
        while True:
            if len(hops) != 1:
                broken.append(f"{index} after {members[-1] if members else 'scan_in'} ({len(hops)} successors)")
                break
            kind, name = hops[0]
            if kind == "port":
                break
            if name in members or len(members) > len(flops):
                broken.append(f"{index} loops at {name}")
                break
            members.append(name)
            hops = next_in_chain(instances[name][1].get("Q", ""), instances, loads, scan_out)
        domains = {clock_root(instances[m][1].get("CLK"), instances, drivers, ports) for m in members}
        chains.append((index, members, domains))

    result.check(not broken, "chains stitched", f"{chain_total} chains" + (f", broken: {'; '.join(broken)}" if broken else ""))
    stitched = sum(len(members) for _, members, _ in chains)
    result.check(stitched == len(flops), "chain coverage", f"{stitched} of {len(flops)} scan registers on a chain")
    mixed = [index for index, _, domains in chains if len(domains) != 1 or None in domains]
    result.check(not mixed, "chain domains", "one clock domain each" + (f", mixed: {mixed}" if mixed else ""))
    by_domain = defaultdict(list)
    for index, members, domains in chains:
        if len(domains) == 1:
            by_domain[next(iter(domains))].append(len(members))
    for domain, lengths in sorted(by_domain.items(), key=lambda item: str(item[0])):
        result.check(max(lengths) - min(lengths) <= 1, f"balance {domain}",
                     f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} registers")
    tails = [f"{index}:{members[-1]}" for index, members, _ in chains if members and sync_stage in members[-1]]
    result.check(not tails, "chain tails", "no chain ends on a synchronizer's first stage"
                 + (f", but {' '.join(tails)}" if tails else ""))

    print(f"{'FAILED' if result.failures else 'PASSED'}: {result.failures} of the checks missed")
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
