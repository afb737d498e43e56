#!/usr/bin/env python3
"""Worst timing paths of sign-off and flat timing runs."""

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "mbist")
CORNERS = ("SS", "TT", "FF")
NEEDED_CORNERS = ("SS", "FF")
ITEM = re.compile(r"^(?P<slack>-?\d+(?:\.\d+)?(?:e-?\d+)?) ns \(at least -?[\d.]+\), (?P<start>\S+) to (?P<end>\S+)$")
PIN_LINE = re.compile(r"^(?:\s*-?\d+(?:\.\d+)?)+\s+[\^v]\s+(?P<pin>\S+)\s+\((?P<cell>[^)]*)\)\s*$")
ARRIVAL = re.compile(r"^\s*(?P<time>-?\d+\.\d+)\s+data arrival time\s*$")
SLACK = re.compile(r"^\s*(?P<slack>-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
OTHER_LINE = re.compile(r"^\s*$|^-+$|^\s*(Fanout|Delay)\s.*Description$|^(Path Group|Path Type|Startpoint|Endpoint):|^\s+\(.*\)$"
                        r"|^(?:\s*-?\d+\.\d+)+\s+(?:[\^v]\s+)?(clock \S+ \((rise|fall) edge\)|clock source latency"
                        r"|clock network delay \(\w+\)|(input|output) external delay|clock uncertainty"
                        r"|clock reconvergence pessimism|library (setup|hold|recovery|removal) time|data required time"
                        r"|max_delay|min_delay)\s*$")
RECORD_PATH = re.compile(r"^path (setup|hold) 1 (-?\d+\.\d+) \S+ (\S+) (\S+) \S+$")

# Rounding of the two sources: the reports give 0.1 ps, report.json five figures
TOLERANCE_PS = 0.11


class ReportError(Exception):
    pass


def progress(message):
    print(message, file=sys.stderr, flush=True)


class TimingPath:
    """One path of a full report."""

    def __init__(self, report, first, lines, unit):
        self.where = where = f"{report}:{first}"

        # Read the head of the path
        header = {}
        for index, line in enumerate(lines[:8]):
            match = re.match(r"^(Startpoint|Endpoint|Path Type):\s*(\S+)(.*)$", line)
            if match:
                kind = match.group(3).strip() or (lines[index + 1].strip() if index + 1 < len(lines) else "")
                header[match.group(1)] = (match.group(2), kind)
        if set(header) != {"Startpoint", "Endpoint", "Path Type"}:
            raise ReportError(f"{where}: no Startpoint, Endpoint and Path Type at the head of the path")
        self.start, self.start_kind = header["Startpoint"]
        self.end, self.end_kind = header["Endpoint"]
        self.side = header["Path Type"][0]
        if self.side not in ("max", "min"):
            raise ReportError(f"{where}: path type {self.side} is neither max nor min")

        # Collect the pins up to the data arrival time, refusing any line of an unknown form
        pins, arrival, slack = [], None, None
        for number, line in enumerate(lines, first):
            if not (PIN_LINE.match(line) or ARRIVAL.match(line) or SLACK.match(line) or OTHER_LINE.match(line)):
                raise ReportError(f"{report}:{number}: cannot read \"{line.strip()}\"")
            if arrival is None:
                match = ARRIVAL.match(line)
                if match:
                    arrival = float(match.group("time")) * unit
                    continue
                match = PIN_LINE.match(line)
                if match:
                    pins.append((match.group("pin"), match.group("cell")))
            match = SLACK.match(line)
            if match:
                slack = float(match.group("slack")) * unit
        if arrival is None or slack is None:
            raise ReportError(f"{where}: path {self.start} to {self.end} has no data arrival time or no slack")

        # Count the cells after the launch pin, which is the clock pin of a register or the input port itself
        launch = next((index for index, (pin, _) in enumerate(pins)
                       if pin == self.start or pin.startswith(self.start + "/")), None)
        if launch is None or launch == len(pins) - 1:
            raise ReportError(f"{where}: start point {self.start} is not among the path's pins")
        data = pins[launch + 1:]
        self.start_pin = self.start if pins[launch][1] == "in" else data[0][0]
        self.end_pin = data[-1][0]
        if not (self.end_pin == self.end or self.end_pin.startswith(self.end + "/")):
            raise ReportError(f"{where}: last data pin {self.end_pin} is not on end point {self.end}")
        self.cells = len(data) - 1
        self.arrival = arrival
        self.slack = slack


def read_paths(report, unit, text=None, offset=0):
    try:
        text = report.read_text() if text is None else text
    except OSError as error:
        raise ReportError(str(error))
    lines = text.splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]

    # Only warnings and blank lines may come ahead of the first path
    for index, line in enumerate(lines[:starts[0] if starts else len(lines)]):
        if line.strip() and not line.startswith("[WARNING"):
            raise ReportError(f"{report}:{offset + index + 1}: cannot read \"{line.strip()}\"")

    paths = []
    for number, first in enumerate(starts):
        last = starts[number + 1] if number + 1 < len(starts) else len(lines)
        paths.append(TimingPath(report, offset + first + 1, lines[first:last], unit))
    return paths


class Row:
    def __init__(self, level, mode, corner, check, slack, start, end, cells=None, arrival=None):
        self.level, self.mode, self.corner, self.check = level, mode, corner, check
        self.slack, self.start, self.end = slack, start, end
        self.cells, self.arrival = cells, arrival

    def add_detail(self, paths):
        """Take the cell count and arrival from the report's copy of this path, if it holds one."""
        for path in paths:
            if path.start_pin == self.start and path.end_pin == self.end:
                if abs(path.slack - self.slack) > TOLERANCE_PS:
                    raise ReportError(f"{path.where}: slack {path.slack:.1f} ps, but {self.slack:.1f} ps in the summary")
                self.cells, self.arrival = path.cells, path.arrival
                return


def close(first, second):
    return abs(first - second) <= TOLERANCE_PS + 5e-5 * abs(second)


# Sign-off folders

def read_items(folder):
    report = folder / "report.json"
    progress(f"reading {report}")
    try:
        data = json.loads(report.read_text())
        name = data["name"]
        items = data["checks"]["slack"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ReportError(f"{report}: cannot read the slack items ({error})")
    found = {}
    for item in items:
        key = item.get("name", "")
        if key.split("/")[0] not in ("setup", "hold", "output_setup", "output_hold"):
            continue
        match = ITEM.match(item.get("text", ""))
        if not match:
            raise ReportError(f"{report}: item {key} reads \"{item.get('text')}\", not SLACK ns (at least L), START to END")
        found[key] = (float(match.group("slack")) * 1000, match.group("start"), match.group("end"))
    return name, found


def read_facts(path):
    """Ports, every endpoint's slack and the worst slacks from the sign-off's record file."""
    progress(f"reading {path}")
    ports, slacks, worst = set(), [], {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "port":
            ports.add(fields[1])
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise ReportError(f"{path}:{number}: slack record with {len(fields)} fields")
            try:
                slacks.append((fields[1], fields[2], float(fields[4]) * 1000, fields[6], fields[5]))
            except ValueError:
                raise ReportError(f"{path}:{number}: slack {fields[4]} is not a number")
        elif fields[0] == "worst":
            try:
                worst[fields[1]] = float(fields[2]) * 1000
            except (IndexError, ValueError):
                raise ReportError(f"{path}:{number}: cannot read the worst slack record")
    for side in ("max", "min"):
        if side not in worst:
            raise ReportError(f"{path}: no worst {side} slack record")
        mine = min((slack for kind, _, slack, _, _ in slacks if kind == side), default=None)
        if mine is None or not close(mine, worst[side]):
            raise ReportError(f"{path}: the endpoint slacks do not reach the worst {side} slack {worst[side]:.1f} ps")
    return ports, slacks


def signoff_rows(folder, label):
    name, items = read_items(folder)
    label = label or name
    rows = []
    corners = [corner for corner in CORNERS if any(key.endswith("/" + corner) for key in items)]
    for corner in NEEDED_CORNERS:
        if corner not in corners:
            raise ReportError(f"{folder}/report.json: no slack items at {corner}")
    for mode in MODES:
        for corner in corners:
            here = folder / "timing" / mode / corner
            ports, slacks = read_facts(here / "sta.tsv")
            paths = {}
            for side, word in (("max", "setup"), ("min", "hold")):
                progress(f"reading {here / word}.rpt")
                paths[side] = read_paths(here / f"{word}.rpt", 1000)
                if not paths[side]:
                    raise ReportError(f"{here / word}.rpt: no paths")
                if any(path.side != side for path in paths[side]):
                    raise ReportError(f"{here / word}.rpt: holds a path of the other type")

            for side, word in (("max", "setup"), ("min", "hold")):
                for check in (word, "output_" + word):
                    key = f"{check}/{mode}/{corner}"
                    if key not in items:
                        raise ReportError(f"{folder}/report.json: no item {key}")
                    slack, start, end = items[key]
                    ends_at_port = check.startswith("output_")

                    # Check the record file and the full report against the summary
                    recorded = [entry for entry in slacks if entry[0] == side and (entry[1] != word) == ends_at_port]
                    if not recorded or not close(min(entry[2] for entry in recorded), slack):
                        raise ReportError(f"{here}/sta.tsv: worst {check.replace('_', ' ')} slack differs from "
                                          f"report.json's {slack:.1f} ps")
                    for path in paths[side]:
                        if ("output port" in path.end_kind) == ends_at_port and path.slack < slack - TOLERANCE_PS:
                            raise ReportError(f"{path.where}: slack {path.slack:.1f} ps is below report.json's "
                                              f"worst {slack:.1f} ps for {key}")

                    row = Row(label, mode, corner, check.replace("output_", "") + (", output port" if ends_at_port else ""),
                              slack, start, end)
                    row.add_detail(paths[side])
                    rows.append(row)

                    # Add the worst path that starts inside the block, where the worst one starts at a port
                    if ends_at_port or start not in ports:
                        continue
                    inner = [entry for entry in recorded if entry[3] not in ports]
                    if not inner:
                        raise ReportError(f"{here}/sta.tsv: no {word} path starts inside the block")
                    best = min(inner, key=lambda entry: entry[2])
                    row = Row(label, mode, corner, word + ", no port", best[2], best[3], best[4])
                    row.add_detail(paths[side])
                    rows.append(row)
    return rows


# Flat timing folder

def flat_rows(folder):
    summary = folder / "summary.txt"
    progress(f"reading {summary}")
    try:
        title = summary.read_text().splitlines()[0]
    except (OSError, IndexError) as error:
        raise ReportError(f"{summary}: {error}")
    match = re.match(r"^Flat timing of (\S+)", title)
    if not match:
        raise ReportError(f"{summary}: first line \"{title}\" does not name the block")
    label = f"{match.group(1)}, flat"

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            report = folder / f"{mode}_{corner.lower()}.rpt"
            records = folder / f"{mode}_{corner.lower()}.records"
            if not report.exists() and corner not in NEEDED_CORNERS:
                continue
            progress(f"reading {report}")
            try:
                text = report.read_text()
                firsts = {}
                for line in records.read_text().splitlines():
                    found = RECORD_PATH.match(line)
                    if found:
                        firsts[found.group(1)] = (float(found.group(2)), found.group(3), found.group(4))
            except OSError as error:
                raise ReportError(str(error))
            # Split the report into its sections, keeping each one's line offset
            sections = {}
            for found in re.finditer(r"^== (.+?)\n(.*?)(?=^== |\Z)", text, re.M | re.S):
                sections[found.group(1)] = (found.group(2), text.count("\n", 0, found.start(2)))
            for word in ("setup", "hold"):
                title = f"Worst {word} paths"
                if title not in sections:
                    raise ReportError(f"{report}: no section \"{title}\"")
                paths = read_paths(report, 1.0, *sections[title])
                if not paths:
                    raise ReportError(f"{report}: section \"{title}\" holds no path")
                if any(path.side != ("max" if word == "setup" else "min") for path in paths):
                    raise ReportError(f"{report}: section \"{title}\" holds a path of the other type")
                worst = min(paths, key=lambda path: path.slack)

                # Check the worst path against the session's own records
                if word not in firsts:
                    raise ReportError(f"{records}: no worst {word} path record")
                slack, start, end = firsts[word]
                if (worst.start_pin, worst.end_pin) != (start, end) or not close(worst.slack, slack):
                    raise ReportError(f"{report}: worst {word} path {worst.start_pin} to {worst.end_pin} "
                                      f"({worst.slack:.1f} ps) is not the one in {records.name}")
                rows.append(Row(label, mode, corner, word, worst.slack, worst.start_pin, worst.end_pin,
                                worst.cells, worst.arrival))
    return rows


# Output

HEADINGS = ("Level", "Mode", "Corner", "Check", "Slack (ps)", "Start", "End", "Cells", "Arrival (ps)")


def cells_of(row):
    keys = (row.level, row.mode, row.corner, row.check, f"{row.slack:.1f}")
    if row.cells is None:
        return keys + (row.start, row.end, "not in report", "not in report")
    return keys + (row.start, row.end, str(row.cells), f"{row.arrival:.1f}")


def rst_table(rows):
    lines = [".. list-table:: Worst paths", "   :header-rows: 1", ""]
    for values in [HEADINGS] + [cells_of(row) for row in rows]:
        for column, value in enumerate(values):
            literal = f"``{value}``" if column in (5, 6) and values is not HEADINGS else value
            lines.append(("   * - " if column == 0 else "     - ") + literal)
    return "\n".join(lines)


def text_table(rows):
    table = [HEADINGS] + [cells_of(row) for row in rows]
    widths = [max(len(values[column]) for values in table) for column in range(len(HEADINGS))]
    return "\n".join("  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()
                     for values in table)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", action="append", default=[], metavar="[LABEL=]DIR",
                        help="sign-off output folder with report.json; LABEL names the level in place of report.json's name")
    parser.add_argument("--flat", metavar="DIR", help="flat timing folder with summary.txt and MODE_CORNER.rpt")
    parser.add_argument("--text", action="store_true", help="plain table in place of a list-table")
    args = parser.parse_args()
    if not args.signoff and not args.flat:
        parser.error("give at least one --signoff or --flat folder")

    rows = []
    try:
        seen = set()
        for given in args.signoff:
            label, folder = given.split("=", 1) if "=" in given else ("", given)
            level_rows = signoff_rows(Path(folder), label or None)
            if level_rows[0].level in seen:
                raise ReportError(f"two folders are named {level_rows[0].level}; label one as LABEL=DIR")
            seen.add(level_rows[0].level)
            rows += level_rows
        if args.flat:
            rows += flat_rows(Path(args.flat))
    except ReportError as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 1

    print(text_table(rows) if args.text else rst_table(rows))
    progress(f"{len(rows)} paths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
