#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_kinds.py    Placed instances counted by kind
# ---------------------------------------------------------------------------

import argparse
import re
import sys

SYNTHESIZED = re.compile(r"(^|\.)_\d+_$|\$|^([A-Za-z]\w*(\\\[\d+\\\])?\.)+u_\w+$")

# First match wins. Each rule tests the master, the instance name or both.
RULES = [
    ("fill", "master sg13g2_fill_* or sg13g2_decap_*",
     lambda name, master: re.match(r"sg13g2_(fill|decap)_", master)),
    ("spares and ties", "name spare_gN_* (release 1.3)",
     lambda name, master: re.match(r"spare_g\d+_", name)),
    ("antenna diodes", "master sg13g2_antenna*",
     lambda name, master: master.startswith("sg13g2_antenna")),
    ("taps", "master *tap* or *endcap* (the kit has none)",
     lambda name, master: re.search(r"tap|endcap", master, re.IGNORECASE)),
    ("ties", "master sg13g2_tiehi or sg13g2_tielo",
     lambda name, master: master in ("sg13g2_tiehi", "sg13g2_tielo")),
    ("macros", "master RM_IHPSG13_*",
     lambda name, master: master.startswith("RM_IHPSG13_")),
    ("clock tree", "name clkbuf_*, clkload*, clkinv*, *_clock_buffer_N, *_clock_gate "
     "or macro_clock_feed_buffer",
     lambda name, master: re.search(r"^(clkbuf_|clkload|clkinv)|_clock_buffer_\d+$|_clock_gate$"
                                    r"|^macro_clock_feed_buffer$", name)),
    ("hold buffers", "name holdN",
     lambda name, master: re.fullmatch(r"hold\d+", name)),
    ("port buffers", "name inputN, outputN or scan_out_buffer_N",
     lambda name, master: re.fullmatch(r"(input|output)\d+|scan_out_buffer_\d+", name)),
    ("timing repair", "name rebufferN, splitN, fanoutN, load_slewN, max_capN, max_lengthN, "
     "wireN, cloneN or remapN",
     lambda name, master: re.fullmatch(
         r"(rebuffer|split|fanout|load_slew|max_cap|max_length|wire|clone|remap)\d+", name)),
    ("ECO logic", "name ecoN or *.eco_N_, cells that the 1.2 ECO brought in",
     lambda name, master: re.fullmatch(r"eco\d+|(.+\.)?eco_\d+_", name)),
    ("scan flops", "master sg13g2_sdf* under a synthesized name",
     lambda name, master: master.startswith("sg13g2_sdf") and SYNTHESIZED.search(name)),
    ("clock gates", "master sg13g2_slgcp_* or sg13g2_lgcp_* under a synthesized name",
     lambda name, master: re.match(r"sg13g2_s?lgcp_", master) and SYNTHESIZED.search(name)),
    ("synthesized logic", "other masters under a synthesized name: _N_, a register or gate "
     "with $, or an RTL path ending in u_*",
     lambda name, master: SYNTHESIZED.search(name)),
]


def read_components(path):
    declared = None
    components = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "COMPONENTS":
                    declared = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            if words[0] == "-":
                components.append((words[1], words[2]))
    if declared is None:
        sys.exit(f"cell_kinds.py: {path} has no COMPONENTS section")
    if len(components) != declared:
        sys.exit(f"cell_kinds.py: {path} declares {declared} components and lists {len(components)}")
    return components


def classify(components):
    counts = {kind: 0 for kind, _, _ in RULES}
    unknown = []
    for name, master in components:
        for kind, _, test in RULES:
            if test(name, master):
                counts[kind] += 1
                break
        else:
            unknown.append(f"{name} ({master})")
    return counts, unknown


def main():
    parser = argparse.ArgumentParser(description="Count the instances of placed DEF files by kind.")
    parser.add_argument("layouts", nargs="+", metavar="[LABEL=]DEF",
                        help="placed or routed DEF, with an optional column label")
    args = parser.parse_args()

    columns = []
    failed = False
    for entry in args.layouts:
        label, _, path = entry.rpartition("=")
        counts, unknown = classify(read_components(path))
        if unknown:
            failed = True
            print(f"cell_kinds.py: no rule fits {len(unknown)} of the instances in {path}:", file=sys.stderr)
            for item in unknown[:20]:
                print(f"  {item}", file=sys.stderr)
        columns.append((label or path.rsplit("/", 1)[-1], counts))

    width = max(12, *(len(label) for label, _ in columns))
    print("Placed instances by kind")
    print()
    print(f"{'kind':<20}" + "".join(f"{label:>{width + 2}}" for label, _ in columns))
    for kind, _, _ in RULES:
        print(f"{kind:<20}" + "".join(f"{counts[kind]:>{width + 2},}" for _, counts in columns))
    print(f"{'total':<20}" + "".join(f"{sum(counts.values()):>{width + 2},}" for _, counts in columns))
    print()
    print("Rules, tried in this order")
    print()
    for kind, rule, _ in RULES:
        print(f"{kind:<20}{rule}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
