#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py    Scan chain trace and shift simulation driver
# ---------------------------------------------------------------------------

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

# ---------------------------------------------------------------------------
# Cell classes
# ---------------------------------------------------------------------------

SCAN_FLOP   = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
BUFFER      = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER    = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE  = re.compile(r"^sg13g2_s?lgcp_\d+$")
SPARE       = re.compile(r"^spare_g\d+_")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


def fail(message):
    print(f"scan-shift: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

NAME       = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
HEADER     = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({NAME})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({NAME})?\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.driver = {}
        self.loads = {}
        text = Path(path).read_text()
        body = text.split(";")
        for statement in body:
            match = HEADER.match(statement)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            master, name, pins = match.group(1), plain(match.group(2)), match.group(3)
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                if net:
                    connections[pin] = plain(net)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            fail(f"no cells read from {path}")

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1].get(pin)

    def scan_flops(self):
        return [name for name, (master, _) in self.cells.items() if SCAN_FLOP.match(master)]

    def clock_root(self, net):
        for _ in range(64):
            if net not in self.driver:
                return net
            cell, _pin = self.driver[net]
            master = self.master(cell)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pin(cell, "A")
            elif CLOCK_GATE.match(master):
                net = self.pin(cell, "CLK")
            else:
                return None
            if net is None:
                return None
        return None


# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------

def trace_chain(netlist, index, flop_limit):
    """Walk back from scan_out[index] through Q and SCD to scan_in[index]."""
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    steps = 0
    while True:
        steps += 1
        if steps > 4 * flop_limit + 64:
            return None, f"chain {index} loops"
        if net is None:
            where = f"the scan data pin of {flops[-1]}" if flops else f"the driver of scan_out[{index}]"
            return None, f"chain {index} is open at {where}, {len(flops)} registers from scan_out"
        if net.startswith("scan_in["):
            if net != f"scan_in[{index}]":
                return None, f"chain {index} starts at {net}"
            break
        if net not in netlist.driver:
            where = f"the scan data of {flops[-1]}" if flops else f"scan_out[{index}]"
            return None, f"chain {index} is open at {where}: net {net} has no driver"
        cell, pin = netlist.driver[net]
        master = netlist.master(cell)
        if SCAN_FLOP.match(master) and pin == "Q":
            flops.append(cell)
            net = netlist.pin(cell, "SCD")
        elif BUFFER.match(master):
            net = netlist.pin(cell, "A")
        elif INVERTER.match(master):
            inversions += 1
            net = netlist.pin(cell, "A")
        else:
            return None, f"chain {index} passes through {master} {cell} (pin {pin})"
    flops.reverse()
    return {"index": index, "flops": flops, "invert": inversions % 2}, None


def trace_all(netlist, count):
    flops = netlist.scan_flops()
    chains = []
    for index in range(count):
        chain, error = trace_chain(netlist, index, len(flops))
        if error:
            fail(error)
        roots = {netlist.clock_root(netlist.pin(flop, "CLK")) for flop in chain["flops"]}
        if len(roots) != 1 or None in roots:
            fail(f"chain {index} is clocked from {sorted(str(root) for root in roots)}")
        chain["clock"] = roots.pop()
        chains.append(chain)

    seen = {}
    for chain in chains:
        for flop in chain["flops"]:
            if flop in seen:
                fail(f"{flop} is on chains {seen[flop]} and {chain['index']}")
            seen[flop] = chain["index"]

    # A spare flop that a metal-only change took into use is on a chain like
    # any register. Every other spare flop joins no chain and takes no clock.
    spares = [flop for flop in flops if SPARE.match(flop)]
    used = [flop for flop in spares if flop in seen]
    idle = [flop for flop in spares if flop not in seen]
    clocked = [flop for flop in idle if netlist.clock_root(netlist.pin(flop, "CLK")) is not None]
    if clocked:
        fail(f"{len(clocked)} spare flops on no chain are clocked, first {clocked[0]}")
    if spares:
        print(f"{len(used)} spare flops on the chains, {len(idle)} left out of them, none of those clocked")
    flops = [flop for flop in flops if flop in seen or not SPARE.match(flop)]
    missing = sorted(set(flops) - set(seen))
    if missing:
        fail(f"{len(missing)} scan registers are on no chain, first {missing[0]}")
    return chains


# ---------------------------------------------------------------------------
# Cut link for the bad-input run
# ---------------------------------------------------------------------------

def cut_link(source, target, chains, index):
    """Leave the scan data pin of the middle register of one chain open."""
    chain = chains[index]["flops"]
    victim = chain[len(chain) // 2]
    text = Path(source).read_text()
    escaped = re.escape("\\" + victim + " ") if not re.fullmatch(r"[A-Za-z_][\w$]*", victim) \
        else re.escape(victim) + r"\s"
    match = re.search(escaped + r"\s*\(", text)
    if not match:
        fail(f"register {victim} not found in {source}")
    end = text.index(";", match.end())
    statement = text[match.end():end]
    cut, count = re.subn(r"\.SCD\s*\(\s*" + NAME + r"\s*\)", ".SCD()", statement)
    if count != 1:
        fail(f"no scan data pin on {victim}")
    Path(target).write_text(text[:match.end()] + cut + text[end:])
    return victim, len(chain) // 2


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

SIM_TIMEOUT = 1800

RESULT = re.compile(r"^SCAN chain (\d+) length (\d+) bits (\d+) mismatches (\d+) unknown (\d+) "
                    r"first (-?\d+) (PASS|FAIL)\s*$")


def simulate(args, chains, work):
    plusargs = [f"+seed={args.seed}", f"+chains={len(chains)}"]
    for chain in chains:
        plusargs.append(f"+length_{chain['index']}={len(chain['flops'])}")
        plusargs.append(f"+invert_{chain['index']}={chain['invert']}")

    command = shlex.split(args.sim_command) + plusargs
    log_path = work / "sim.log"
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SIM_TIMEOUT).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"simulation did not run: {error}")
    seconds = time.monotonic() - start

    results = {}
    verdict = None
    for line in log_path.read_text(errors="replace").splitlines():
        match = RESULT.match(line)
        if match:
            results[int(match.group(1))] = {
                "bits": int(match.group(3)),
                "mismatches": int(match.group(4)),
                "unknown": int(match.group(5)),
                "first": int(match.group(6)),
                "verdict": match.group(7),
            }
        if line.startswith("SCAN PASS"):
            verdict = verdict or "PASS"
        if line.startswith("SCAN FAIL"):
            verdict = "FAIL"
    return status, verdict, results, seconds, log_path


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains and shift a pattern through them.")
    parser.add_argument("--netlist", required=True, help="placed, stitched netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--sim-command", required=True, help="simulation command, files.f prepared")
    parser.add_argument("--files", required=True, help="file list that the command reads")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", required=True, help="shift testbench")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--cut-chain", type=int, help="cut one link of this chain in a copy and run that")
    args = parser.parse_args()

    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    netlist_path = Path(args.netlist).resolve()
    if not netlist_path.is_file():
        fail(f"netlist {netlist_path} not found")

    start = time.monotonic()
    netlist = Netlist(netlist_path)
    chains = trace_all(netlist, args.chains)
    print(f"Traced {len(chains)} chains, {sum(len(c['flops']) for c in chains)} registers, "
          f"in {time.monotonic() - start:.1f} s")

    # Bad input: the chain lengths of the intact netlist are kept, and the
    # copy is traced again only to show that the trace finds the cut too.
    simulated = netlist_path
    trace_error = None
    if args.cut_chain is not None:
        simulated = work / "cut.v"
        victim, position = cut_link(netlist_path, simulated, chains, args.cut_chain)
        print(f"Cut chain {args.cut_chain} at register {position}: SCD of {victim} left open")
        _, trace_error = trace_chain(Netlist(simulated), args.cut_chain, len(netlist.scan_flops()))
        print(f"Trace of the cut netlist: {trace_error or 'no fault found'}")

    sources = [Path(source).resolve() for source in args.models + [simulated, args.bench]]
    for source in sources:
        if not source.is_file():
            fail(f"simulation source {source} not found")
    Path(args.files).write_text("".join(f"{source}\n" for source in sources))

    status, verdict, results, seconds, log_path = simulate(args, chains, work)

    # Result table
    print()
    print(f"{'Chain':<6} {'Clock':<9} {'Length':>6} {'Invert':>6} {'Bits':>5} {'Wrong':>6} "
          f"{'X':>6}  Result")
    failed = status != 0 or verdict != "PASS"
    for chain in chains:
        index = chain["index"]
        result = results.get(index)
        if result is None:
            print(f"{index:<6} {chain['clock']:<9} {len(chain['flops']):>6} {chain['invert']:>6} "
                  f"{'-':>5} {'-':>6} {'-':>6}  no result")
            failed = True
            continue
        note = "" if result["first"] < 0 else f" (first at bit {result['first']})"
        print(f"{index:<6} {chain['clock']:<9} {len(chain['flops']):>6} {chain['invert']:>6} "
              f"{result['bits']:>5} {result['mismatches']:>6} {result['unknown']:>6}  "
              f"{result['verdict']}{note}")
        failed |= result["verdict"] != "PASS"
    print()
    print(f"Simulation {seconds:.1f} s, exit {status}, log {log_path}")

    # The bad input passes only if both the trace and the shift find the cut
    if args.cut_chain is not None:
        result = results.get(args.cut_chain)
        if trace_error is None or result is None or result["verdict"] != "FAIL" or status == 0:
            fail(f"the cut in chain {args.cut_chain} was not found by both the trace and the shift")
        print(f"scan-shift-bad: PASS: the cut was found, chain {args.cut_chain} shifted "
              f"{result['unknown']} unknown and {result['mismatches']} wrong bits")
        return

    if failed:
        fail("shift through the chains did not return the pattern")
    print("scan-shift: PASS")


if __name__ == "__main__":
    main()
