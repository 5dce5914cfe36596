#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_pins.py    Pins and outline of an abstract against another
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


class Unparsed(Exception):
    pass


# ---------------------------------------------------------------------------
# Reader
# ---------------------------------------------------------------------------

def read_abstract(path):
    text = path.read_text()
    macros = re.findall(r"^MACRO\s+(\S+)\s*$", text, re.M)
    if len(macros) != 1:
        raise Unparsed(f"{path} holds {len(macros)} macros, not one")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    if not size:
        raise Unparsed(f"{path} has no SIZE")
    abstract = {
        "macro": macros[0],
        "outline": (size.group(1), size.group(2), origin.groups() if origin else ("0", "0")),
        "pins": {},
        "antennas": {},
        "obstructions": {},
    }

    for match in re.finditer(r"^  PIN\s+(\S+)\s*\n(.*?)^  END\s+\1\s*$", text, re.S | re.M):
        name, body = match.groups()
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", body, re.M)
        use = re.search(r"^\s*USE\s+(\S+)\s*;", body, re.M)
        shapes = []
        for port in re.findall(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", body, re.S | re.M):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer and len(words) == 5:
                    shapes.append((layer, tuple(round(float(word), 3) for word in words[1:])))
                else:
                    raise Unparsed(f"{path}: pin {name}: unparsed port line '{line.strip()}'")
        if not shapes:
            raise Unparsed(f"{path}: pin {name} has no shape")
        abstract["pins"][name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(set(shapes)),
        }
        abstract["antennas"][name] = sorted(line.strip() for line in body.splitlines()
                                            if line.strip().startswith("ANTENNA"))

    obstruction = re.search(r"^  OBS\s*\n(.*?)^  END\s*$", text, re.S | re.M)
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
                abstract["obstructions"].setdefault(layer, [])
            elif words[0] == "RECT" and layer:
                abstract["obstructions"][layer].append(tuple(words[1:]))
    if not abstract["pins"]:
        raise Unparsed(f"{path} has no pin")
    return abstract


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def compare(reference, candidate):
    faults = []
    notes = []
    if reference["macro"] != candidate["macro"]:
        faults.append(f"macro {candidate['macro']}, not {reference['macro']}")
    if reference["outline"] != candidate["outline"]:
        faults.append(f"outline {candidate['outline']}, not {reference['outline']}")

    names = sorted(set(reference["pins"]) | set(candidate["pins"]))
    for name in names:
        if name not in candidate["pins"]:
            faults.append(f"pin {name} is missing")
            continue
        if name not in reference["pins"]:
            faults.append(f"pin {name} is new")
            continue
        before, after = reference["pins"][name], candidate["pins"][name]
        for key in ("direction", "use"):
            if before[key] != after[key]:
                faults.append(f"pin {name}: {key} {after[key]}, not {before[key]}")
        if before["shapes"] != after["shapes"]:
            faults.append(f"pin {name}: shapes {after['shapes']}, not {before['shapes']}")
        if reference["antennas"][name] != candidate["antennas"][name]:
            notes.append(f"antenna figures of {name} differ")

    for layer in sorted(set(reference["obstructions"]) | set(candidate["obstructions"])):
        before = reference["obstructions"].get(layer)
        after = candidate["obstructions"].get(layer)
        if before is None or after is None:
            notes.append(f"obstruction layer {layer} only in the {'candidate' if before is None else 'reference'}")
        elif sorted(before) != sorted(after):
            notes.append(f"obstructions on {layer}: {len(after)} rectangles, {len(before)} in the reference")
    return names, faults, notes


def main():
    parser = argparse.ArgumentParser(description="Compare the pins and outline of two abstracts.")
    parser.add_argument("--reference", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        reference = read_abstract(args.reference)
        candidate = read_abstract(args.lef)
    except (OSError, Unparsed, ValueError) as error:
        print(f"compare_pins.py: {error}", file=sys.stderr)
        return 1

    names, faults, notes = compare(reference, candidate)
    supply = sum(1 for pin in candidate["pins"].values() if pin["use"] in ("POWER", "GROUND"))
    lines = [
        f"reference   {args.reference}",
        f"abstract    {args.lef}",
        f"pins        {len(candidate['pins'])} ({supply} supply), {len(reference['pins'])} in the reference",
        f"outline     {' x '.join(candidate['outline'][:2])} um",
        "",
        f"{len(faults)} differences in name, direction, use, layer, shape or outline:",
    ]
    lines += [f"  {fault}" for fault in faults] or ["  none"]
    lines += ["", f"{len(notes)} differences in antenna figures and obstructions (listed, not judged):"]
    lines += [f"  {note}" for note in notes] or ["  none"]
    lines += ["", "RESULT " + ("FAIL" if faults else "PASS")]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
