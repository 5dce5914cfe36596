#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# finish_view.py    Generated header on a hand-off view
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

COMMENTS = {
    "#":  ("# ", ""),
    "//": ("// ", ""),
    "/*": ("/* ", " */"),
}


def main():
    parser = argparse.ArgumentParser(description="Replace the writer's stamp lines of a view by a constant header.")
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--header", required=True, help="text of the first line")
    parser.add_argument("--comment", required=True, choices=sorted(COMMENTS))
    parser.add_argument("--drop", nargs="*", action="extend", default=[], metavar="REGEX", help="lines to leave out")
    parser.add_argument("--forbid-text", nargs="*", action="extend", default=[], metavar="TEXT",
                        help="text that must not remain, such as the build folder")
    parser.add_argument("--forbid-line", nargs="*", action="extend", default=[], metavar="REGEX",
                        help="lines that must not remain, such as a source command")
    args = parser.parse_args()

    if not args.source.is_file():
        sys.exit(f"finish_view.py: {args.source} not found")
    lines = args.source.read_text().splitlines(keepends=True)
    if not lines:
        sys.exit(f"finish_view.py: {args.source} is empty")

    drops = [re.compile(pattern) for pattern in args.drop]
    kept = [line for line in lines if not any(pattern.search(line) for pattern in drops)]

    # Dates, folders and helper calls would make the view differ between
    # builds or depend on this machine
    faults = []
    for number, line in enumerate(kept, 1):
        for text in args.forbid_text:
            if text and text in line:
                faults.append(f"line {number} holds {text}: {line.strip()[:100]}")
        for pattern in args.forbid_line:
            if re.search(pattern, line):
                faults.append(f"line {number} matches {pattern}: {line.strip()[:100]}")
    if faults:
        sys.exit(f"finish_view.py: {args.source}\n  " + "\n  ".join(faults[:10]))

    opening, closing = COMMENTS[args.comment]
    args.target.parent.mkdir(parents=True, exist_ok=True)
    staged = args.target.with_name(args.target.name + ".new")
    staged.write_text(f"{opening}{args.header}{closing}\n" + "".join(kept))
    staged.replace(args.target)
    print(f"{args.target}: {len(lines) - len(kept)} stamp lines dropped")


if __name__ == "__main__":
    main()
