#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# xcheck.py    Four-state run for unknown outputs after reset
# ---------------------------------------------------------------------------

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

SIM_TIMEOUT     = 1800
CONTROL_OUTPUTS = ["sns_ready", "srv_valid", "ff_valid", "met_valid", "ahb_hreadyout", "ahb_hresp"]

OUTPUT_LINE = re.compile(r"^XCHECK output (\S+) samples (\d+) unknown (\d+)\s*$")
FIRST_LINE  = re.compile(r"^XCHECK (\S+) unknown at ([\d.]+) ns\s*$")


def fail(message):
    print(f"xcheck: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Design sources
# ---------------------------------------------------------------------------

def rtl_files(design_path):
    design = json.loads(Path(design_path).read_text())
    root = Path(design_path).resolve().parent
    return [root / name for name in design["files"]]


def drop_reset(files, target, work):
    """Copy the RTL and delete the reset value of one register in the copy."""
    file_name, signal = target.split(":")
    copy_dir = work / "rtl"
    shutil.rmtree(copy_dir, ignore_errors=True)
    copy_dir.mkdir(parents=True)
    copies = []
    changed = None
    for source in files:
        copy = copy_dir / source.name
        shutil.copyfile(source, copy)
        copies.append(copy)
        if source.name != file_name:
            continue
        lines = copy.read_text().splitlines(keepends=True)
        in_reset = False
        for number, line in enumerate(lines):
            if re.search(r"if\s*\(\s*!\s*rst\w*\s*\)", line):
                in_reset = True
            elif in_reset and re.match(rf"\s*{re.escape(signal)}\s*<=", line):
                changed = (number + 1, line.strip())
                del lines[number]
                break
        copy.write_text("".join(lines))
    if changed is None:
        fail(f"no reset assignment of {signal} found in {file_name}")
    print(f"Bad input: {file_name} line {changed[0]} removed ({changed[1]})")
    return copies


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check that no output is unknown after reset.")
    parser.add_argument("--design", required=True, help="design.json, for the RTL file list")
    parser.add_argument("--netlist", help="run this netlist instead of the RTL")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", required=True, help="testbench")
    parser.add_argument("--sim-command", required=True, help="simulation command, files.f prepared")
    parser.add_argument("--files", required=True, help="file list that the command reads")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--drop-reset", metavar="FILE:SIGNAL",
                        help="remove the reset value of SIGNAL in a copy of FILE; the run must then fail")
    args = parser.parse_args()

    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)

    # Sources
    if args.netlist:
        design = [Path(args.netlist)]
        label = f"netlist {args.netlist}"
    else:
        design = rtl_files(args.design)
        label = "RTL"
    if args.drop_reset:
        if args.netlist:
            fail("--drop-reset works on the RTL only")
        design = drop_reset(design, args.drop_reset, work)
        label = "RTL with one reset removed"
    sources = [Path(source).resolve() for source in args.models] + \
              [source.resolve() for source in design] + [Path(args.bench).resolve()]
    for source in sources:
        if not source.is_file():
            fail(f"simulation source {source} not found")
    Path(args.files).write_text("".join(f"{source}\n" for source in sources))

    # Run
    log_path = work / "sim.log"
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(shlex.split(args.sim_command), stdout=log,
                                    stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"simulation did not run: {error}")
    seconds = time.monotonic() - start

    # Results
    outputs = {}
    first = {}
    verdict = None
    notes = []
    for line in log_path.read_text(errors="replace").splitlines():
        match = OUTPUT_LINE.match(line)
        if match:
            outputs[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        match = FIRST_LINE.match(line)
        if match:
            first[match.group(1)] = float(match.group(2))
        if line.startswith("XCHECK PASS"):
            verdict = verdict or "PASS"
        if line.startswith("XCHECK FAIL"):
            verdict = "FAIL"
        if line.startswith("XCHECK") and not OUTPUT_LINE.match(line) and not FIRST_LINE.match(line):
            notes.append(line)

    print(f"Four-state run of the {label}")
    for note in notes:
        print(f"  {note}")
    print()
    print(f"{'Output':<18} {'Samples':>8} {'Unknown':>8}  First unknown")
    for name, (samples, unknown) in outputs.items():
        when = f"{first[name]:.1f} ns" if name in first else "-"
        print(f"{name:<18} {samples:>8} {unknown:>8}  {when}")
    print()
    print(f"Simulation {seconds:.1f} s, exit {status}, log {log_path}")

    control_unknown = [name for name in CONTROL_OUTPUTS if outputs.get(name, (0, 0))[1] > 0]
    missing = [name for name in CONTROL_OUTPUTS if outputs.get(name, (0, 0))[0] == 0]
    passed = status == 0 and verdict == "PASS" and not missing

    if args.drop_reset:
        # The bad input passes only if the run fails on an unknown control output
        if passed or not control_unknown:
            fail(f"the run with {args.drop_reset} removed did not fail on an unknown control output")
        print(f"xcheck-bad: PASS: the run failed as it must, unknown {', '.join(control_unknown)}")
        return

    if missing:
        fail(f"no samples of {', '.join(missing)}")
    if not passed:
        fail("outputs unknown after reset, or the run did not finish")
    print("xcheck: PASS")


if __name__ == "__main__":
    main()
