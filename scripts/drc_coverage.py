#!/usr/bin/env python3
"""Which of the die's 10 um windows the sign-off drc draws have covered, and the draw that first covered each."""

import argparse
import glob
import hashlib
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

from eco_windows import drawn_window, read_def, window_grid

WINDOW_NOTE = re.compile(r"ran on (\d+) of the die's (\d+) windows")
EARLIER_DRAW = re.compile(r"draw (\S+): (\d+) windows, (\d+) new, (\d+) so far$")
EARLIER_WINDOW = re.compile(r"window (\d+),(\d+) at [\d.]+ [\d.]+ um: (?:first drawn by (\S+), in (\d+) draws?|not drawn)$")
EARLIER_TOTAL = re.compile(r"(\d+) of (\d+) windows drawn, (\d+) not drawn$")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_markers(path, step_x, step_y):
    """Windows of the markers of each rule in violations.txt."""
    markers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: not a rule and a box")
            left, bottom, right, top = (float(value) for value in fields[1:])
            square = (int((left + right) / 2 // step_x), int((bottom + top) / 2 // step_y))
            markers.setdefault(fields[0], set()).add(square)
    return markers


def check_draw(folder, grid, def_digest):
    """Windows that one drc folder cut, and what is wrong with the folder."""
    columns, lines, step_x, step_y = grid
    problems, squares = [], {}
    if not os.path.isdir(folder):
        return squares, [f"no folder {folder}"]
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        problems.append("no window*.gds")

    # Windows and their marker databases
    for path in paths:
        name = os.path.basename(path)
        try:
            square = drawn_window(path, step_x, step_y)
        except RuntimeError as error:
            problems.append(f"{name} unreadable: {error}")
            continue
        except ValueError as error:
            problems.append(str(error))
            continue
        if not (0 <= square[0] < columns and 0 <= square[1] < lines):
            problems.append(f"{name} lies off the die at {square[0]},{square[1]}")
        elif square in squares:
            problems.append(f"{name} and {squares[square]} are both window {square[0]},{square[1]}")
        else:
            squares[square] = name
        database = path[:-len(".gds")] + ".lyrdb"
        try:
            if ElementTree.parse(database).getroot().tag != "report-database":
                problems.append(f"{os.path.basename(database)} is no marker database")
        except (OSError, ElementTree.ParseError) as error:
            problems.append(f"{os.path.basename(database)} unreadable: {error}")

    # Verdict of the drc check
    report_path = os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        check = report["checks"]["drc"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        problems.append(f"no drc result in {report_path}: {error}")
        return squares, problems
    if def_digest not in inputs.values():
        problems.append("drawn from another layout than the DEF")
    notes = [WINDOW_NOTE.search(note) for note in check.get("notes", [])]
    counts = [(int(note.group(1)), int(note.group(2))) for note in notes if note]
    if not counts:
        problems.append("the drc result gives no window count")
    elif counts[0] != (len(paths), columns * lines):
        problems.append(f"the drc result counts {counts[0][0]} of {counts[0][1]} windows, "
                        f"the folder holds {len(paths)} of {columns * lines}")
    if check.get("status") != "pass":
        problems.append(f"drc check {check.get('status')}")

    # Failed rules and the windows that hold their markers
    try:
        markers = read_markers(os.path.join(folder, "violations.txt"), step_x, step_y)
    except (OSError, ValueError) as error:
        problems.append(f"violations unreadable: {error}")
        markers = {}
    for item in check.get("items", []):
        if item.get("status") == "pass":
            continue
        where = sorted(markers.get(item.get("name", "").removeprefix("rule/"), ()))
        windows = " ".join(f"{column},{row}" for column, row in where) or "none found"
        problems.append(f"{item.get('name')} {item.get('status')}: {item.get('text', '')}; windows {windows}")
    return squares, problems


def read_earlier(path, header):
    """Draw lines, first draws and draw counts of an earlier listing of this script on the same die."""
    draws, first, times, total = [], {}, {}, None
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    body = [line for line in lines if line and not line.startswith("#")]
    if not body or body[0] != header:
        raise ValueError(f"{path}: its die line is not '{header}'")
    for number, line in enumerate(body[1:], 2):
        draw, window, count = EARLIER_DRAW.match(line), EARLIER_WINDOW.match(line), EARLIER_TOTAL.match(line)
        if draw:
            draws.append(line)
        elif window:
            square = (int(window.group(1)), int(window.group(2)))
            if window.group(3):
                first[square] = window.group(3)
                times[square] = int(window.group(4))
        elif count and total is None:
            total = (int(count.group(1)), int(count.group(2)))
        else:
            raise ValueError(f"{path}: line {number} of its listing is not understood: {line}")
    if total is None or total[0] != len(first):
        raise ValueError(f"{path}: its total line does not match its {len(first)} drawn windows")
    return draws, first, times


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout that was drawn")
    parser.add_argument("--drc", action="append", required=True, metavar="[LABEL=]FOLDER",
                        help="drc folder of a sign-off run, in the order of the draws")
    parser.add_argument("--earlier", metavar="LISTING",
                        help="an earlier listing of this script on the same die, whose draws come first")
    args = parser.parse_args()

    units, die, _, _ = read_def(args.def_path)
    width, height, columns, lines, step_x, step_y = window_grid(units, die)
    def_digest = file_digest(args.def_path)
    header = f"die {width} x {height} um, {columns} x {lines} windows of {step_x:.3f} x {step_y:.3f} um"
    print(header)

    first, times, bad = {}, {}, 0
    if args.earlier:
        try:
            draws, first, times = read_earlier(args.earlier, header)
        except (OSError, ValueError) as error:
            print(f"earlier listing: FAILED: {error}")
            return 1
        for line in draws:
            print(line)
    for argument in args.drc:
        label, _, folder = argument.partition("=")
        if not folder or os.sep in label:
            label, folder = argument, argument
        squares, problems = check_draw(folder, (columns, lines, step_x, step_y), def_digest)
        new = 0
        for square in squares:
            times[square] = times.get(square, 0) + 1
            if square not in first:
                first[square] = label
                new += 1
        print(f"draw {label}: {len(squares)} windows, {new} new, {len(first)} so far")
        for problem in problems:
            print(f"draw {label}: FAILED: {problem}")
        bad += bool(problems)

    for column in range(columns):
        for row in range(lines):
            square = (column, row)
            place = f"window {column},{row} at {column * step_x:.2f} {row * step_y:.2f} um"
            if square in first:
                count = times[square]
                print(f"{place}: first drawn by {first[square]}, in {count} draw{'s' * (count > 1)}")
            else:
                print(f"{place}: not drawn")

    total = columns * lines
    print(f"{len(first)} of {total} windows drawn, {total - len(first)} not drawn")
    if bad:
        print(f"{bad} of {len(args.drc)} draws failed")
    return 1 if bad or len(first) < total else 0


if __name__ == "__main__":
    sys.exit(main())
