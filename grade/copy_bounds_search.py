#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# copy_bounds_search.py    Search of chained tail copies for the ILC's bounds
# ---------------------------------------------------------------------------
"""Depth-first search of an abstract model of the ILC's tail copy.

The model follows the copy of ``berm_ilc`` in the grade's RTL
(``grade/rtl.patch``) at the level of entries and cycles, not its RTL:

* A learning scan of ``B`` one-frame bins with lead 0 ends with tail ``B``.
  One more kind of scan is tried: one frame with lead 1, whose tail is 0.
  Its lead is written while the scan before it runs, which is legal
  (interface, section 4: a write during a scan acts from the next scan).
* Swaps follow each other at least ``48 * B - slack`` cycles apart, 48 being
  the least spacing of window frames at the ILC (specification, section 7.1).
* The copy moves one entry every ``rate`` cycles. The specification gives
  four cycles where playback and learning leave the macros free; a larger
  rate stands for a copy slowed by them.
* At a swap with the copy running and the new tail below the copy's first
  entry, a bound is pushed when the copy's target is the ending scan's
  playback page, and the target becomes the other page of that scan. A
  bound is dropped and the target flipped when the copy reaches it.

The search tries every chain of up to ``--scans`` scans and prints the
largest number of bounds in use at once and a chain that needs it. It is a
search of this model and not a proof about the RTL: the RTL keeps more
bounds than the search needs, and an assertion in it flags a push onto a
full set in simulation.
"""

import argparse
import sys

PAGE_ENTRIES = 512
FRAME_SPACING = 48


def advance(state, cycles, rate):
    """The copy after the given cycles without a swap."""
    entry, first, target, bounds, busy = state
    bounds = list(bounds)
    steps = cycles / rate
    while busy and steps > 0:
        if bounds and bounds[0] <= entry:
            bounds.pop(0)
            target ^= 1
            continue
        entry += 1
        steps -= 1
        if entry >= PAGE_ENTRIES:
            busy = False
    return entry, first, target, tuple(bounds), busy


def swap(state, tail, source):
    """The copy after the swap of a scan that played page source."""
    entry, first, target, bounds, busy = state
    bounds = list(bounds)
    if busy and tail < first:
        if target == source:
            bounds.insert(0, first)
        target = 1 - source
    elif not busy:
        target = 1 - source
        bounds = []
    return tail, tail, target, tuple(bounds), tail < PAGE_ENTRIES


def search(rate, slack, scans, stop):
    best = [0, None]
    seen = set()

    def visit(state, source, left, chain):
        used = len(state[3])
        if used > best[0]:
            best[0], best[1] = used, list(chain)
        if used >= stop or left == 0:
            return
        key = (state, source, left)
        if key in seen:
            return
        seen.add(key)
        first = state[1]
        kinds = [(frames, frames) for frames in range(1, first)] + [(1, 0)]
        for frames, tail in kinds:
            after = advance(state, FRAME_SPACING * frames - slack, rate)
            if not after[4]:
                continue
            visit(swap(after, tail, source), 1 - source, left - 1, chain + [(frames, tail)])

    for first_tail in range(2, PAGE_ENTRIES):
        # The first scan of the chain swaps with no copy running
        start = (first_tail, first_tail, 1, (), True)
        visit(start, 1, scans - 1, [(first_tail, first_tail)])
        if best[0] >= stop:
            break
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rate", type=float, default=4.0, help="cycles per copied entry")
    parser.add_argument("--slack", type=float, default=0.0, help="cycles taken off each scan")
    parser.add_argument("--scans", type=int, default=7, help="longest chain tried")
    parser.add_argument("--stop", type=int, default=6, help="stop at this many bounds")
    args = parser.parse_args()
    used, chain = search(args.rate, args.slack, args.scans, args.stop)
    text = ", ".join(f"{frames} frames tail {tail}" for frames, tail in chain or [])
    print(f"rate {args.rate} cycles/entry, slack {args.slack} cycles, up to {args.scans} scans: "
          f"at most {used} bounds in use, first chain needing them: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
