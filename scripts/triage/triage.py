#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# triage.py    Groups the worst timing paths of path reports
# ---------------------------------------------------------------------------

import argparse
import re
import statistics
import sys
import textwrap
from dataclasses import dataclass, field
from pathlib import Path

MACRO_PREFIX = "RM_IHPSG13_1P"

NUMBER = re.compile(r"^-?(\d+\.\d*|\.\d+|\d+|inf)$")
COLUMN_NAMES = {"Fanout", "Cap", "Slew", "Delay", "Incr", "Time", "Path", "Description"}
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
PIN_ROW = re.compile(r"^([\^v]) (\S+) \((\S+)\)$")
NET_ROW = re.compile(r"^(\S+) \(net\)$")
SLACK = re.compile(r"^slack \((MET|VIOLATED)\)$")
CLOCK_NOTE = re.compile(r"(?:clocked by|clock) ([^\s()]+)\)")
LABELS = {
    "clock source latency",
    "clock network delay (ideal)",
    "clock network delay (propagated)",
    "clock uncertainty",
    "clock reconvergence pessimism",
    "input external delay",
    "output external delay",
    "max_delay",
    "min_delay",
    "library setup time",
    "library hold time",
    "library recovery time",
    "library removal time",
    "clock gating setup time",
    "clock gating hold time",
    "data check setup time",
    "data check hold time",
    "time borrowed from endpoint",
    "time given to startpoint",
    "data arrival time",
    "data required time",
}

WIRE_METHOD = (
    "Wire share is the net delay of the data path over the whole data path delay, "
    "from the arrival at the startpoint pin to the arrival at the endpoint pin. "
    "The report holds no net delay column, so the net delay of each net is taken as "
    "the arrival at the cell input pin less the arrival at the driver output pin. "
    "Clock network and external delays are left out. A report written without "
    "input pins gives no such split, and its wire share is shown as n/a."
)
DEPTH_METHOD = (
    "Depth is the number of cells on the data path between the startpoint and "
    "the endpoint, buffers included."
)


class ReportError(Exception):
    pass


@dataclass
class Row:
    time: float
    pin: str
    cell: str

    @property
    def instance(self):
        if self.cell in ("in", "out"):
            return self.pin
        return self.pin.rsplit("/", 1)[0]


@dataclass
class TimingPath:
    source: str
    line: int
    startpoint: str = ""
    start_note: str = ""
    endpoint: str = ""
    end_note: str = ""
    group: str = ""
    side: str = ""
    corner: str = ""
    launch: str = ""
    capture: str = ""
    slack: float = None
    rows: list = field(default_factory=list)
    depth: int = 0
    data_delay: float = 0.0
    wire_delay: float = None
    start_unit: str = ""
    end_unit: str = ""
    macro: str = "none"

    @property
    def check(self):
        return {"max": "setup", "min": "hold"}.get(self.side, self.side)

    @property
    def clocks(self):
        return f"{self.launch or 'none'} > {self.capture or 'none'}"

    @property
    def wire_share(self):
        if self.wire_delay is None or self.data_delay <= 0:
            return None
        return self.wire_delay / self.data_delay


def unit_of(name, is_port):
    if is_port:
        return "port"
    bare = name.lstrip("\\")
    parts = re.split(r"[./]", bare, maxsplit=1)
    return parts[0] if len(parts) > 1 else "top"


# ---------------------------------------------------------------------------
# Report reading
# ---------------------------------------------------------------------------

class ReportReader:
    def __init__(self, source, macro_prefix=MACRO_PREFIX):
        self.source = source
        self.macro_prefix = macro_prefix
        self.paths = []
        self.path = None
        self.state = "outside"
        self.columns = []
        self.section = None
        self.last_note = None

    def fail(self, number, message, text=None):
        where = f"{self.source}:{number}"
        if text is not None:
            message += f": {text.rstrip()!r}"
        raise ReportError(f"{where}: {message}")

    def read(self, lines):
        number = 0
        for number, text in enumerate(lines, 1):
            text = text.rstrip("\n")
            if self.state == "outside":
                self.outside(number, text)
            elif self.state == "head":
                self.head(number, text)
            else:
                self.table(number, text)
        if self.state != "outside":
            self.fail(number, f"report ends inside the path that starts on line {self.path.line}")
        if not self.paths:
            raise ReportError(f"{self.source}: no timing paths found")
        return self.paths

    # Path header
    def outside(self, number, text):
        stripped = text.strip()
        if stripped.startswith("Startpoint:"):
            self.path = TimingPath(self.source, number)
            self.path.startpoint, self.path.start_note = self.point(number, text, "Startpoint:")
            self.last_note = "start"
            self.state = "head"
        elif re.match(r"^(Endpoint|Path Group|Path Type):", stripped) or SLACK.search(stripped) \
                or stripped.endswith("data arrival time"):
            self.fail(number, "path line outside a path, the Startpoint line above it is missing or damaged", text)

    def point(self, number, text, key):
        rest = text.strip()[len(key):].strip()
        match = re.match(r"^(\S+)(?:\s+(\(.*\)))?$", rest)
        if not match:
            self.fail(number, f"unparsed {key} line", text)
        return match.group(1), match.group(2) or ""

    def head(self, number, text):
        stripped = text.strip()
        path = self.path
        if not stripped:
            self.last_note = None
        elif stripped.startswith("Endpoint:"):
            path.endpoint, path.end_note = self.point(number, text, "Endpoint:")
            self.last_note = "end"
        elif stripped.startswith("(") and stripped.endswith(")") and self.last_note:
            if self.last_note == "start" and not path.start_note:
                path.start_note = stripped
            elif self.last_note == "end" and not path.end_note:
                path.end_note = stripped
            else:
                self.fail(number, "second description of a start or end point", text)
            self.last_note = None
        elif stripped.startswith("Path Group:"):
            path.group = stripped.split(":", 1)[1].strip()
            self.last_note = None
        elif stripped.startswith("Path Type:"):
            path.side = stripped.split(":", 1)[1].strip()
            if path.side not in ("max", "min"):
                self.fail(number, "path type is neither max nor min", text)
            self.last_note = None
        elif stripped.startswith("Corner:"):
            path.corner = stripped.split(":", 1)[1].strip()
            self.last_note = None
        elif stripped.split()[-1] == "Description" and set(stripped.split()) <= COLUMN_NAMES:
            if not (path.startpoint and path.endpoint and path.side):
                self.fail(number, "column header before the Startpoint, Endpoint and Path Type lines", text)
            self.columns = []
            for match in re.finditer(r"\S+", text):
                if match.group() != "Description":
                    self.columns.append((match.group(), match.end()))
            if not any(name in ("Time", "Path") for name, _ in self.columns):
                self.fail(number, "column header without a Time column", text)
            self.section = "arrival"
            self.state = "table"
        else:
            self.fail(number, "unparsed line in a path header", text)

    # Path table
    def values(self, number, text):
        numbers = {}
        description = ""
        for match in re.finditer(r"\S+", text):
            if not NUMBER.match(match.group()):
                description = text[match.start():].strip()
                break
            column = min(self.columns, key=lambda entry: abs(entry[1] - match.end()))
            if column[0] in numbers:
                self.fail(number, "two numbers in one column", text)
            numbers[column[0]] = float(match.group())
        return numbers, description

    def table(self, number, text):
        stripped = text.strip()
        path = self.path
        if not stripped or re.fullmatch(r"-+", stripped):
            return
        numbers, description = self.values(number, text)
        time = numbers.get("Time", numbers.get("Path"))

        pin = PIN_ROW.match(description)
        edge = CLOCK_EDGE.match(description)
        label = re.sub(r"^[\^v] ", "", description)
        if pin:
            if time is None:
                self.fail(number, "pin line without a time", text)
            if self.section == "arrival":
                path.rows.append(Row(time, pin.group(2), pin.group(3)))
        elif NET_ROW.match(description):
            if numbers:
                self.fail(number, "net line with numbers", text)
        elif edge:
            if self.section == "arrival" and not path.launch:
                path.launch = edge.group(1)
            elif self.section == "required" and not path.capture:
                path.capture = edge.group(1)
        elif SLACK.match(description):
            if time is None:
                self.fail(number, "slack line without a value", text)
            path.slack = time
            self.finish(number)
        elif description == "(Path is unconstrained)":
            self.finish(number)
        elif label in LABELS:
            if time is None:
                self.fail(number, "line without a time", text)
            if label == "data arrival time" and self.section == "arrival":
                self.section = "required"
            elif label == "data required time" and self.section == "required":
                self.section = "summary"
        else:
            self.fail(number, "unparsed line in a path", text)

    # Path measures
    def finish(self, number):
        path = self.path
        if self.section == "arrival":
            self.fail(number, "path ends before its data arrival time")
        self.measure()
        self.paths.append(path)
        self.path = None
        self.state = "outside"

    def measure(self):
        path = self.path
        if not path.launch:
            match = CLOCK_NOTE.search(path.start_note)
            path.launch = match.group(1) if match else ""
        if not path.capture:
            match = CLOCK_NOTE.search(path.end_note)
            path.capture = match.group(1) if match else ""

        start = None
        for index, row in enumerate(path.rows):
            if row.pin == path.startpoint or row.instance == path.startpoint:
                start = index
                break
        if start is None:
            self.fail(path.line, f"startpoint {path.startpoint} not found among the pins of the path")
        rows = path.rows[start:]

        # One group per cell, in path order
        groups = []
        for row in rows:
            if groups and groups[-1][0].instance == row.instance and row.cell not in ("in", "out"):
                groups[-1].append(row)
            else:
                groups.append([row])
        path.depth = max(len(groups) - 2, 0)
        path.data_delay = rows[-1].time - rows[0].time

        inner = groups[1:-1]
        if all(len(group) == 2 for group in inner) and len(groups) > 1:
            wire = 0.0
            previous = groups[0][-1].time
            for group in groups[1:]:
                wire += group[0].time - previous
                previous = group[-1].time
            path.wire_delay = max(wire, 0.0)

        first, last = rows[0], rows[-1]
        path.start_unit = unit_of(first.instance, first.cell == "in")
        path.end_unit = unit_of(last.instance, last.cell == "out")
        from_macro = first.cell.startswith(self.macro_prefix)
        to_macro = last.cell.startswith(self.macro_prefix)
        path.macro = {(True, True): "both", (True, False): "start", (False, True): "end"}.get((from_macro, to_macro), "none")


def read_report(name, macro_prefix=MACRO_PREFIX):
    path = Path(name)
    if not path.is_file():
        raise ReportError(f"{name}: no such file")
    with open(path, errors="replace") as stream:
        return ReportReader(name, macro_prefix).read(stream)


# ---------------------------------------------------------------------------
# Grouping
# ---------------------------------------------------------------------------

def share_band(share):
    if share is None:
        return "n/a"
    low = min(int(share * 10), 9) * 10
    return f"{low}-{low + 10}%"


KEYS = {
    "check": ("Check", lambda path: path.check),
    "group": ("Path group", lambda path: path.group),
    "clock": ("Clocks", lambda path: path.clocks),
    "unit":  ("Units", lambda path: f"{path.start_unit} > {path.end_unit}"),
    "macro": ("SRAM", lambda path: path.macro),
    "depth": ("Depth", lambda path: str(path.depth)),
    "wire":  ("Wire band", lambda path: share_band(path.wire_share)),
}
DEFAULT_KEYS = "check,group,clock,unit,macro"


# The flow's reports print the worst path again with other fields, so a
# repeat is known by its ends and times alone. The copy with net delays wins.
def drop_repeats(paths):
    kept = {}
    for path in paths:
        key = (path.side, path.corner, path.group, path.startpoint, path.endpoint,
               path.launch, path.capture, path.slack, path.rows[-1].time)
        if key not in kept or kept[key].wire_delay is None and path.wire_delay is not None:
            kept[key] = path
    return list(kept.values()), len(paths) - len(kept)


def group_paths(paths, keys):
    groups = {}
    for path in paths:
        groups.setdefault(tuple(KEYS[key][1](path) for key in keys), []).append(path)
    rows = []
    for key, members in groups.items():
        slacks = [path.slack for path in members if path.slack is not None]
        shares = [path.wire_share for path in members if path.wire_share is not None]
        rows.append({
            "key": key,
            "count": len(members),
            "worst": min(slacks) if slacks else None,
            "depth": statistics.fmean(path.depth for path in members),
            "wire": statistics.fmean(shares) if shares else None,
        })
    place = keys.index("check") if "check" in keys else None
    rows.sort(key=lambda row: (row["key"][place] if place is not None else "",
                               row["worst"] if row["worst"] is not None else float("inf")))
    return rows


def slack_text(value):
    return "none" if value is None else f"{value:+.3f}"


def share_text(value):
    return "n/a" if value is None else f"{100 * value:.0f}%"


def group_table(paths, keys):
    header = [KEYS[key][0] for key in keys] + ["Paths", "Worst slack", "Mean depth", "Mean wire"]
    body = []
    for row in group_paths(paths, keys):
        body.append(list(row["key"]) + [str(row["count"]), slack_text(row["worst"]),
                                        f"{row['depth']:.1f}", share_text(row["wire"])])
    return header, body


def worst_table(paths, count):
    header = ["Check", "Slack", "Path group", "Clocks", "Depth", "Data ns", "Wire",
              "Startpoint", "Endpoint", "Source"]
    body = []
    for side in ("max", "min"):
        chosen = [path for path in paths if path.side == side and path.slack is not None]
        chosen.sort(key=lambda path: path.slack)
        for path in chosen[:count]:
            body.append([path.check, slack_text(path.slack), path.group, path.clocks,
                         str(path.depth), f"{path.data_delay:.3f}", share_text(path.wire_share),
                         path.startpoint, path.endpoint, f"{Path(*Path(path.source).parts[-2:])}:{path.line}"])
    return header, body


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

def plain_table(header, body):
    widths = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in body:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def rst_table(header, body, literal=()):
    cells = [list(header)]
    for row in body:
        cells.append([f"``{cell}``" if index in literal and cell else cell or "n/a" for index, cell in enumerate(row)])
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def source_lines(sources):
    lines = []
    for name, paths in sources:
        checks = sorted({path.check for path in paths})
        corners = sorted({path.corner for path in paths if path.corner})
        text = f"{name}: {len(paths)} paths, {' and '.join(checks)}"
        if corners:
            text += f", corner {', '.join(corners)}"
        lines.append(text)
    return lines


def plain_report(sources, paths, repeats, keys, worst):
    lines = ["Reports"]
    lines.extend(f"  {line}" for line in source_lines(sources))
    if repeats:
        lines.append(f"  {repeats} repeated paths dropped")
    lines.append("")
    lines.append(f"Groups by {', '.join(keys)}")
    lines.extend(f"  {line}" for line in plain_table(*group_table(paths, keys)))
    lines.append("")
    lines.append(f"Worst {worst} paths of each check")
    lines.extend(f"  {line}" for line in plain_table(*worst_table(paths, worst)))
    lines.append("")
    lines.extend(textwrap.wrap(DEPTH_METHOD, 79))
    lines.extend(textwrap.wrap(WIRE_METHOD, 79))
    return "\n".join(lines) + "\n"


def rst_report(name, sources, paths, repeats, keys, worst):
    rule = "   " + "-" * 75
    title = "Timing triage of the worst paths"
    lines = ["..", rule, f"   {name}    Worst timing paths by group", rule, "",
             "=" * len(title), title, "=" * len(title), "",
             "1 Reports", "=========", "",
             "The paths were read from the path reports below."]
    lines.append("")
    lines.extend(rst_table(["Report", "Paths", "Checks", "Corner"], [
        [f"``{source}``", str(len(members)),
         ", ".join(sorted({path.check for path in members})),
         ", ".join(sorted({path.corner for path in members if path.corner})) or "n/a"]
        for source, members in sources]))
    lines.append("")
    if repeats:
        lines.extend(textwrap.wrap(f"{repeats} paths that were repeated within or across the reports "
                                   "were counted once.", 79) + [""])
    lines.extend(textwrap.wrap(f"{DEPTH_METHOD} {WIRE_METHOD}", 79) + [""])

    titles = [KEYS[key][0] if KEYS[key][0].isupper() else KEYS[key][0].lower() for key in keys]
    named = ", ".join(titles[:-1]) + " and " + titles[-1] if len(titles) > 1 else titles[0]
    lines.extend(["2 Groups", "========", ""])
    lines.extend(textwrap.wrap(f"The table gives each group of paths by {named}, with the worst slack "
                               "first within each check. Slacks are in ns.", 79) + [""])
    lines.extend(rst_table(*group_table(paths, keys)))
    lines.append("")

    lines.extend(["3 Worst paths", "=============", "",
                  f"The table gives the {worst} worst paths of each check.", ""])
    lines.extend(rst_table(*worst_table(paths, worst), literal=(7, 8, 9)))
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Group the worst paths of OpenSTA path reports.")
    parser.add_argument("reports", nargs="+", help="report_checks text output")
    parser.add_argument("--by", default=DEFAULT_KEYS,
                        help=f"comma list of group keys from {', '.join(KEYS)} (default {DEFAULT_KEYS})")
    parser.add_argument("--worst", type=int, default=10, help="worst paths listed for each check")
    parser.add_argument("--rst", type=Path, help="also write the tables as reStructuredText")
    parser.add_argument("--macro-prefix", default=MACRO_PREFIX, help="master name prefix of the SRAM macros")
    parser.add_argument("--corner", action="append", default=[],
                        help="corner of each report, in their order, for reports written with one corner loaded")
    args = parser.parse_args(argv)

    if args.worst < 1:
        parser.error("--worst must be at least 1")
    keys = [key.strip() for key in args.by.split(",") if key.strip()]
    unknown = [key for key in keys if key not in KEYS]
    if unknown or not keys:
        parser.error(f"unknown group key {', '.join(unknown)}; choose from {', '.join(KEYS)}")

    if args.corner and len(args.corner) != len(args.reports):
        parser.error(f"{len(args.corner)} corners given for {len(args.reports)} reports")

    # A report of one loaded corner names none, so its paths take the given one
    sources = []
    try:
        for index, name in enumerate(args.reports):
            members = read_report(name, args.macro_prefix)
            if args.corner:
                for path in members:
                    if path.corner and path.corner != args.corner[index]:
                        raise ReportError(f"{name}: a path of corner {path.corner} in a report "
                                          f"given as {args.corner[index]}")
                    path.corner = args.corner[index]
            sources.append((name, members))
    except ReportError as error:
        print(f"triage.py: error: {error}", file=sys.stderr)
        return 1

    paths, repeats = drop_repeats([path for _, members in sources for path in members])
    sys.stdout.write(plain_report(sources, paths, repeats, keys, args.worst))
    if args.rst:
        args.rst.parent.mkdir(parents=True, exist_ok=True)
        args.rst.write_text(rst_report(args.rst.name, sources, paths, repeats, keys, args.worst))
        print(f"Wrote {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
