#!/usr/bin/env python3
import argparse
import os
import re
import sys


class ReportError(Exception):
    pass


# REPORT LINES
COLUMNS = ("Fanout", "Cap", "Slew", "Delay", "Time")
NUMBER = re.compile(r"-?\d+(\.\d+)?$")
PIN = re.compile(r"(\S+) \((\S+)\)$")
CLOCK_EDGE = re.compile(r"clock (\S+|\(input port clock\)) \((rise|fall) edge\)$")
LABELS = [re.compile(pattern + "$") for pattern in (
    r"clock network delay \((ideal|propagated)\)",
    r"clock source latency",
    r"(input|output) external delay",
    r"(inter-clock|clock) uncertainty",
    r"clock reconvergence pessimism",
    r"library \w+ time",
    r"clock gating (setup|hold)( time)?",
    r"data check (setup|hold)( time)?",
    r"(max|min)_delay",
    r"time (borrowed from|given to) (startpoint|endpoint)",
)]
BORROWING = re.compile(r"\S.*\S\s+-?\d+\.\d+$")
SIDES = {"setup": "max", "hold": "min", "port setup": "max", "port hold": "min"}


# Every printed figure is rounded on its own, and a sum may be off by one and a half units of the last digit.
def near(value, expected, decimals):
    return abs(value - expected) <= 1.5 * 10 ** -max(decimals, 1) + 1e-9


class Row:
    def __init__(self, number, line, values, edge, text):
        self.number = number
        self.line = line
        self.fanout, self.cap, self.slew, self.delay, self.time = (values.get(name) for name in COLUMNS)
        self.edge = edge
        self.text = text
        pin = PIN.match(text)
        self.pin = pin.group(1) if pin and edge else None


class Path:
    pass


class Reader:
    def __init__(self, file):
        self.file = file
        try:
            with open(file) as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise ReportError(f"{file}: cannot read: {error}")
        if not text.strip():
            raise ReportError(f"{file}: empty report")
        if not text.endswith("\n"):
            raise ReportError(f"{file}: the last line has no end, so the report is cut short")
        self.lines = text.split("\n")[:-1]
        self.index = 0
        self.path_start = None

    def fail(self, message):
        raise ReportError(f"{self.file}:{self.index + 1}: {message}")

    def take(self):
        if self.index >= len(self.lines):
            raise ReportError(f"{self.file}: the report ends inside the path of line {self.path_start},"
                              " so it is cut short")
        line = self.lines[self.index]
        self.index += 1
        return line

    def peek(self):
        return self.lines[self.index] if self.index < len(self.lines) else None

    def expect(self, pattern, what):
        line = self.take()
        match = re.match(pattern, line)
        if match is None:
            self.index -= 1
            self.fail(f"no {what} line, found '{line.strip()}'")
        return match

    # Start and end points, whose description may wrap onto the next line
    def point(self, keyword):
        match = self.expect(rf"{keyword}: (\S+)(?: \((.*)\))?$", keyword)
        name, description = match.group(1), match.group(2)
        if description is None and self.peek() is not None:
            wrapped = re.match(r"\s+\((.*)\)$", self.peek())
            if wrapped:
                description = wrapped.group(1)
                self.index += 1
        return name, description

    # COLUMNS
    # Numbers are right-aligned under their heading, so each field ends where its heading ends.
    def layout(self):
        header = self.take()
        words = [(match.group(), match.start(), match.end()) for match in re.finditer(r"\S+", header)]
        names = [word[0] for word in words]
        if not names or names[-1] != "Description" or "Delay" not in names or "Time" not in names[-2:] \
                or any(name not in COLUMNS for name in names[:-1]) \
                or names[:-1] != [name for name in COLUMNS if name in names]:
            self.index -= 1
            self.fail(f"no column heading, found '{header.strip()}'")
        self.ends = [(name, end) for name, _, end in words[:-1]]
        self.text_start = words[-1][1]
        if self.text_start - self.ends[-1][1] != 3:
            self.index -= 1
            self.fail("the column heading leaves no room for the edge")
        self.expect(r"-+$", "rule")

    def row(self):
        line = self.take()
        values = {}
        start = 0
        for name, end in self.ends:
            field = line[start:end].strip()
            start = end
            if not field:
                continue
            if not NUMBER.match(field) or (name == "Fanout" and "." in field):
                self.index -= 1
                self.fail(f"unparsed line '{line.strip()}'")
            values[name] = (float(field), len(field.partition(".")[2]))
        gap = line[start:self.text_start]
        text = line[self.text_start:]
        if not re.match(r" [\^v ] $", gap) or not text or text[0] == " ":
            self.index -= 1
            self.fail(f"unparsed line '{line.strip()}'")
        row = Row(self.index, line, {name: value[0] for name, value in values.items()}, gap.strip(), text)
        row.decimals = max([value[1] for value in values.values()] or [0])
        return row

    def kind(self, row):
        if row.pin:
            return "pin" if row.delay is not None and row.time is not None else None
        if row.text in ("data arrival time", "data required time") or row.text.startswith("slack ("):
            if row.time is None or row.edge or any(value is not None for value in
                                                   (row.fanout, row.cap, row.slew, row.delay)):
                return None
            if row.text.startswith("slack (") and row.text not in ("slack (MET)", "slack (VIOLATED)"):
                return None
            return row.text.split(" (")[0]
        if row.time is None or row.delay is None or any(value is not None for value in (row.fanout, row.cap, row.slew)):
            return None
        if CLOCK_EDGE.match(row.text):
            return "edge"
        if any(label.match(row.text) for label in LABELS):
            return "label"
        return None

    # One section of rows, whose times must add up, closed by its arrival or required line
    def section(self, closing):
        rows = []
        time = 0.0
        while True:
            row = self.row()
            kind = self.kind(row)
            if kind is None:
                self.index -= 1
                self.fail(f"unparsed line '{row.line.strip()}'")
            row.kind = kind
            if kind == closing:
                if not near(row.time, time, row.decimals):
                    self.index -= 1
                    self.fail(f"{closing} {row.time} is not the last time {time}")
                return rows, row
            if kind in ("data arrival time", "data required time", "slack"):
                self.index -= 1
                self.fail(f"'{row.text}' where the {closing} line belongs")
            if row.delay is not None:
                if not near(time + row.delay, row.time, row.decimals):
                    self.index -= 1
                    self.fail(f"time {row.time} is not the time before, {time}, plus the increment {row.delay}")
                time = row.time
            rows.append(row)

    def total(self, closing, sign, expected):
        row = self.row()
        if self.kind(row) != closing or not near(sign * row.time, expected, row.decimals):
            self.index -= 1
            self.fail(f"no {closing} line that repeats {expected}, found '{row.line.strip()}'")

    def path(self):
        path = Path()
        self.path_start = self.index + 1
        if self.peek().startswith("Endpoint:"):
            self.fail("path without a Startpoint line")
        path.start, path.start_description = self.point("Startpoint")
        if self.peek() is not None and self.peek().startswith("Path Group:"):
            self.fail("path without an Endpoint line")
        path.end, path.end_description = self.point("Endpoint")
        path.group = self.expect(r"Path Group: (.+)$", "Path Group").group(1)
        path.side = self.expect(r"Path Type: (max|min)$", "Path Type").group(1)
        self.expect(r"$", "blank")
        self.layout()
        path.arrival_rows, arrival = self.section("data arrival time")
        self.expect(r"$", "blank")
        path.required_rows, required = self.section("data required time")
        path.arrival, path.required = arrival, required
        self.expect(r"-+$", "rule")
        self.total("data required time", 1, required.time)
        self.total("data arrival time", -1, arrival.time)
        self.expect(r"-+$", "rule")
        if self.peek() is None or not re.search(r" slack \(", self.peek()):
            self.fail("path without a slack line")
        slack = self.row()
        if self.kind(slack) != "slack":
            self.index -= 1
            self.fail(f"unparsed line '{slack.line.strip()}'")
        path.slack = slack
        margin = required.time - arrival.time if path.side == "max" else arrival.time - required.time
        if not near(margin, slack.time, slack.decimals):
            self.index -= 1
            self.fail(f"slack {slack.time} does not follow from required time {required.time}"
                      f" and arrival {arrival.time}")
        if (slack.time < 0) != (slack.text == "slack (VIOLATED)"):
            self.index -= 1
            self.fail(f"slack {slack.time} marked {slack.text}")

        # Latch paths end with the borrowing figures
        while self.peek() == "":
            self.index += 1
        if self.peek() == "Time Borrowing Information":
            self.index += 1
            while self.peek():
                line = self.take()
                if not (re.match(r"-+$", line) or BORROWING.match(line)):
                    self.index -= 1
                    self.fail(f"unparsed line '{line.strip()}'")
        return path

    def paths(self):
        paths = []
        while self.index < len(self.lines):
            line = self.peek()
            if line == "":
                self.index += 1
            elif line == "No paths found.":
                self.fail("the report holds no path")
            elif line.startswith(("Startpoint:", "Endpoint:")):
                paths.append(self.path())
            else:
                self.fail(f"unparsed line '{line.strip()}'")
        if not paths:
            raise ReportError(f"{self.file}: the report holds no path")
        return paths


# LAUNCH AND CAPTURE
def belongs(row, point):
    return row.kind == "pin" and (row.pin == point or row.pin.startswith(point + "/"))


def launch_index(path, reader):
    rows = path.arrival_rows
    if path.start_description and path.start_description.startswith("input port"):
        found = [index for index, row in enumerate(rows[:-1])
                 if row.text == "input external delay" and rows[index + 1].pin == path.start]
    else:
        found = [index for index, row in enumerate(rows) if belongs(row, path.start)]
    if not found:
        raise ReportError(f"{reader.file}:{path.arrival_rows[0].number}: no launch row for startpoint {path.start}")
    return found[0]


def capture_index(path):
    if path.end_description and path.end_description.startswith("output port"):
        return None
    found = [index for index, row in enumerate(path.required_rows) if belongs(row, path.end)]
    return found[-1] if found else None


# EXCERPT
def picked(rows, indices, scale):
    lines = []
    last = None
    for index in sorted(set(indices)):
        if last is not None and index != last + 1:
            lines.append(f"{'...':>9}")
        row = rows[index]
        delay = "" if row.delay is None else f"{row.delay * scale:.1f}"
        lines.append(f"{delay:>9} {row.time * scale:>9.1f} {row.edge or ' '} {row.text}")
        last = index
    return lines


def excerpt(path, reader, scale):
    arrival_rows = path.arrival_rows + [path.arrival]
    launch = launch_index(path, reader)
    data = range(launch + 1, len(path.arrival_rows))
    pins = [index for index in data if path.arrival_rows[index].kind == "pin"]
    largest = sorted(pins, key=lambda index: -path.arrival_rows[index].delay)[:3]
    shown = [launch, len(arrival_rows) - 1] + largest
    if path.arrival_rows[0].kind == "edge":
        shown.append(0)
    if path.arrival_rows[launch].text == "input external delay" and launch > 0:
        shown.append(launch - 1)
    if pins:
        shown += [pins[0], pins[-1]]

    required_rows = path.required_rows + [path.required]
    capture = capture_index(path)
    after = capture if capture is not None else 0
    kept = [0, len(required_rows) - 1]
    if capture is not None:
        kept.append(capture)
    kept += [index for index in range(after + 1, len(path.required_rows)) if path.required_rows[index].kind != "pin"]

    launch_time = path.arrival_rows[launch].time
    stages = sum(1 for index in data if path.arrival_rows[index].fanout is not None)
    summary = f"launch {launch_time * scale:.1f} ps, data path {(path.arrival.time - launch_time) * scale:.1f} ps" \
        f" over {stages} {'stage' if stages == 1 else 'stages'}"
    if capture is not None:
        summary += f", capture clock {path.required_rows[capture].time * scale:.1f} ps"
    lines = [summary, f"{'Delay':>9} {'Time':>9}   Description"]
    lines += picked(arrival_rows, shown, scale)
    lines.append("")
    lines += picked(required_rows, kept, scale)
    lines.append(f"{'':>9} {path.slack.time * scale:>9.1f}   {path.slack.text}")
    return lines


# LEVELS
class Entry:
    pass


def read_worst(check, mode, corner, file, scale, folder=None):
    reader = Reader(file)
    paths = reader.paths()
    for path in paths:
        if path.side != SIDES[check]:
            raise ReportError(f"{file}: Path Type {path.side} in a {check} report, which needs {SIDES[check]}")
        launch_index(path, reader)
    worst = min(paths, key=lambda path: path.slack.time)
    entry = Entry()
    entry.check, entry.mode, entry.corner, entry.file, entry.path = check, mode, corner, file, worst
    entry.count = len(paths)
    entry.scale = scale
    entry.source = os.path.relpath(file, folder) if folder else file
    entry.lines = excerpt(worst, reader, scale)
    return entry


def ordered_modes(modes, found):
    return list(modes) + sorted(set(found) - set(modes))


def signoff_reports(folder, modes, setup_corner, hold_corner):
    timing = os.path.join(folder, "timing")
    try:
        found = [name for name in os.listdir(timing) if os.path.isdir(os.path.join(timing, name))]
    except OSError as error:
        raise ReportError(f"{timing}: cannot read: {error}")
    reports = []
    for mode in ordered_modes(modes, found):
        reports.append(("setup", mode, setup_corner, os.path.join(timing, mode, setup_corner, "setup.rpt")))
        reports.append(("hold", mode, hold_corner, os.path.join(timing, mode, hold_corner, "hold.rpt")))
    return reports


def flat_reports(folder, modes, port_modes, setup_corner, hold_corner):
    try:
        names = [name for name in os.listdir(folder) if os.path.isdir(os.path.join(folder, name))]
    except OSError as error:
        raise ReportError(f"{folder}: cannot read: {error}")
    found = [match.group(1) for match in (re.match(r"(.+)_[A-Z]+$", name) for name in names) if match]
    reports = []
    for mode in ordered_modes(modes, found):
        reports.append(("setup", mode, setup_corner, os.path.join(folder, f"{mode}_{setup_corner}", "setup.rpt")))
        reports.append(("hold", mode, hold_corner, os.path.join(folder, f"{mode}_{hold_corner}", "hold.rpt")))
    for mode in port_modes:
        reports.append(("port setup", mode, setup_corner,
                        os.path.join(folder, f"{mode}_{setup_corner}", "port_setup.rpt")))
        reports.append(("port hold", mode, hold_corner,
                        os.path.join(folder, f"{mode}_{hold_corner}", "port_hold.rpt")))
    return reports


# OUTPUT
# Names go into inline literals, because reStructuredText takes a name that ends in an underscore
# (a flop's $_DFF_P_) for a link.
def table(levels):
    heads = ["Level", "Check", "Mode", "Corner", "Slack (ps)", "Startpoint", "Endpoint"]
    rows = []
    for level, entries in levels:
        for entry in entries:
            rows.append([level, entry.check, entry.mode, entry.corner, f"{entry.path.slack.time * entry.scale:.1f}",
                         f"``{entry.path.start}``", f"``{entry.path.end}``"])
    widths = [max(len(cell) for cell in column) for column in zip(heads, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    for row in rows:
        cells = [cell.rjust(width) if index == 4 else cell.ljust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return lines


def details(level, entries):
    lines = []
    for entry in entries:
        path = entry.path
        slack = path.slack.time * entry.scale
        lines.append(f"    {level} {entry.check} {entry.mode} {entry.corner}: slack {slack:.1f} ps"
                     f" in group {path.group}, the worst of {entry.count} paths in {entry.source}")
        lines.append(f"    start {path.start}" + (f" ({path.start_description})" if path.start_description else ""))
        lines.append(f"    end   {path.end}" + (f" ({path.end_description})" if path.end_description else ""))
        lines += [f"    {line}".rstrip() for line in entry.lines]
        lines.append("")
    return lines


def document(levels, folders):
    lines = ["Worst setup and hold paths, times in ps", ""]
    lines += table(levels)
    if folders:
        lines += ["", "Reports read from:", ""]
        lines += [f"- {level}: ``{folder}``" for level, folder in folders]
    lines += ["", "Report lines of each path::", ""]
    for level, entries in levels:
        lines += details(level, entries)
    return "\n".join(lines).rstrip() + "\n"


def write(file, text):
    with open(file + ".new", "w") as handle:
        handle.write(text)
    os.replace(file + ".new", file)


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", action="append", default=[], metavar="FOLDER", help="sign-off run folder")
    parser.add_argument("--flat", action="append", default=[], metavar="FOLDER", help="flat timing folder of a level")
    parser.add_argument("--modes", nargs="+", default=[], help="modes that every folder must hold")
    parser.add_argument("--port-modes", nargs="*", default=[], help="flat modes with port reports")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--unit", choices=("ns", "ps"), default="ns", help="time unit of the reports")
    parser.add_argument("--report", nargs=2, action="append", default=[], metavar=("CHECK", "FILE"),
                        help="one report alone (CHECK is setup, hold, port setup or port hold), printed")
    parser.add_argument("--out", help="folder for worst_paths.txt and one file for each level")
    arguments = parser.parse_args()
    scale = 1000.0 if arguments.unit == "ns" else 1.0

    levels = [(os.path.basename(os.path.normpath(folder)), "signoff", folder) for folder in arguments.signoff]
    levels += [("flat " + os.path.basename(os.path.normpath(folder)), "flat", folder) for folder in arguments.flat]
    names = [level for level, _, _ in levels]
    if levels and (not arguments.modes or not arguments.out):
        parser.error("--signoff and --flat need --modes and --out")
    if not levels and not arguments.report:
        parser.error("give --signoff, --flat or --report")
    if len(set(names)) != len(names):
        parser.error(f"two folders of one name among {' '.join(names)}")
    if any(check not in SIDES for check, _ in arguments.report):
        parser.error(f"a check is one of {', '.join(SIDES)}")

    # Outputs of an earlier run must not outlive a failed one
    if arguments.out:
        os.makedirs(arguments.out, exist_ok=True)
        for name in ["worst_paths"] + [level.replace(" ", "_") for level in names]:
            if os.path.exists(os.path.join(arguments.out, name + ".txt")):
                os.remove(os.path.join(arguments.out, name + ".txt"))

    errors = []
    results = []
    for check, file in arguments.report:
        try:
            entry = read_worst(check, "-", "-", file, scale)
            results.append(("report", [entry]))
        except ReportError as error:
            errors.append(str(error))
    for level, kind, folder in levels:
        try:
            if kind == "signoff":
                reports = signoff_reports(folder, arguments.modes, arguments.setup_corner, arguments.hold_corner)
            else:
                reports = flat_reports(folder, arguments.modes, arguments.port_modes,
                                       arguments.setup_corner, arguments.hold_corner)
        except ReportError as error:
            errors.append(str(error))
            continue
        entries = []
        for check, mode, corner, file in reports:
            try:
                entry = read_worst(check, mode, corner, file, scale, folder)
                entries.append(entry)
            except ReportError as error:
                errors.append(str(error))
        results.append((level, entries))

    if errors:
        for error in errors:
            print(f"worst paths: {error}", file=sys.stderr)
        print(f"worst paths: FAIL, {len(errors)} inputs unread", file=sys.stderr)
        return 1

    if arguments.report:
        sys.stdout.write(document(results, []))
    if levels:
        for level, entries in results:
            folder = [(name, folder) for name, _, folder in levels if name == level]
            file = os.path.join(arguments.out, level.replace(" ", "_") + ".txt")
            write(file, document([(level, entries)], folder))
        text = document(results, [(level, folder) for level, _, folder in levels])
        write(os.path.join(arguments.out, "worst_paths.txt"), text)
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
