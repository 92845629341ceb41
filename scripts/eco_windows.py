#!/usr/bin/env python3
"""The 10 um windows of the die that an ECO's new cells and rewired nets touch, and which design-rule runs drew them."""

import argparse
import glob
import math
import os
import re
import sys

WINDOW_UM = 10.0
# A runner-up window covered this much of the best one's share leaves the cut
# unclear. In the release 1.1 draws it reached 0.57 at the most.
RUNNER_UP = 0.8
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    """Units, die, placed components and the routing text of each net."""
    units, die, components, nets = None, None, {}, {}
    section, name, lines = None, None, []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = numbers[:4]
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END "):
                section = None
            elif section == "components" and text.startswith("- "):
                fields = text.split()
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if place:
                    components[fields[1]] = (fields[2], int(place.group(1)), int(place.group(2)))
            elif section == "nets":
                if text.startswith("- "):
                    name = text.split()[1]
                    lines = [text]
                    nets[name] = lines
                elif name is not None:
                    lines.append(text)
    if units is None or die is None:
        sys.exit(f"eco_windows: {path}: no UNITS or DIEAREA")
    return units, die, components, {net: "\n".join(text) for net, text in nets.items()}


def window_grid(units, die):
    """Die size, window columns and rows, and window pitch, in um."""
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    columns, lines = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    return width, height, columns, lines, width / columns, height / lines


def drawn_window(path, step_x, step_y):
    """Column and row of the window that a drc run cut into one GDS."""
    import klayout.db as db

    # A window is cut with every shape that touches it and its margin, so the
    # extent of a layer reaches into the windows around it, by a whole strap
    # or, beside a memory, by most of a row. Taking the largest small extent
    # put windows at a memory's edge one row off. We add up how much of each
    # window the extents of all layers cover instead, since every layer
    # covers the cut window and few layers cover any other.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    cover = {}
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        for column in range(max(0, int(box.left // step_x)), int(box.right // step_x) + 1):
            for row in range(max(0, int(box.bottom // step_y)), int(box.top // step_y) + 1):
                width = min(box.right, (column + 1) * step_x) - max(box.left, column * step_x)
                height = min(box.top, (row + 1) * step_y) - max(box.bottom, row * step_y)
                if width > 0 and height > 0:
                    cover[(column, row)] = cover.get((column, row), 0) + width * height
    ranked = sorted(cover, key=cover.get, reverse=True)
    if not ranked:
        raise ValueError(f"{path}: no shapes")
    if len(ranked) > 1 and cover[ranked[1]] > RUNNER_UP * cover[ranked[0]]:
        raise ValueError(f"{path}: windows {ranked[0][0]},{ranked[0][1]} and {ranked[1][0]},{ranked[1][1]} "
                         "are covered alike")
    return ranked[0]


def master_sizes(lef_files):
    sizes, master = {}, None
    for path in lef_files:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    master = fields[1]
                elif master and fields[:1] == ["SIZE"]:
                    sizes[master] = (float(fields[1]), float(fields[3]))
    return sizes


def route_boxes(text, units):
    """Boxes of the wires of one net, in um, point to point along each path."""
    boxes = []
    for path in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        points, last = [], None
        for x, y in POINT.findall(path):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        for start, end in zip(points, points[1:] or points):
            boxes.append((min(start[0], end[0]) / units, min(start[1], end[1]) / units,
                          max(start[0], end[0]) / units, max(start[1], end[1]) / units))
    return boxes


def pieces(text):
    """The routing statements of one net, each without its keyword."""
    return [" ".join(piece.replace(";", " ").split()) for piece in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the start layout")
    parser.add_argument("--after", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the masters' sizes")
    parser.add_argument("--drc", action="append", default=[], help="drc folder of a sign-off run")
    args = parser.parse_args()

    units, die, before_cells, before_nets = read_def(args.before)
    _, _, after_cells, after_nets = read_def(args.after)
    width, height, columns, lines, step_x, step_y = window_grid(units, die)

    def squares(box):
        left, bottom, right, top = box
        return {(i, j)
                for i in range(max(0, int(left // step_x)), min(columns - 1, int(right // step_x)) + 1)
                for j in range(max(0, int(bottom // step_y)), min(lines - 1, int(top // step_y)) + 1)}

    sizes = master_sizes(args.lef)
    touched = {}
    for name, (master, x, y) in after_cells.items():
        if name in before_cells or master.startswith(("FILLER", "DECAP")):
            continue
        cell_width, cell_height = sizes[master]
        for square in squares((x / units, y / units, x / units + cell_width, y / units + cell_height)):
            touched.setdefault(square, set()).add(f"cell {name}")
    # Of a net that both layouts hold, only the pieces of routing that differ
    for name in set(after_nets) | set(before_nets):
        before = set(pieces(before_nets.get(name, "")))
        after = set(pieces(after_nets.get(name, "")))
        for piece in before ^ after:
            for box in route_boxes("NEW " + piece, units):
                for square in squares(box):
                    touched.setdefault(square, set()).add(f"net {name}")

    drawn = {}
    for folder in args.drc:
        for path in sorted(glob.glob(os.path.join(folder, "window*.gds"))):
            try:
                square = drawn_window(path, step_x, step_y)
            except ValueError as error:
                sys.exit(f"eco_windows: {error}")
            drawn.setdefault(square, []).append(folder)

    print(f"die {width} x {height} um, {columns} x {lines} windows of {step_x:.3f} x {step_y:.3f} um")
    missing = 0
    for square in sorted(touched):
        runs = drawn.get(square, [])
        missing += not runs
        left, bottom = square[0] * step_x, square[1] * step_y
        what = ", ".join(sorted(touched[square]))
        print(f"window {square[0]},{square[1]} at {left:.2f} {bottom:.2f} um: {what}; "
              f"drawn by {', '.join(runs) if runs else 'no run'}")
    print(f"{len(touched)} windows hold the change, {len(touched) - missing} drawn, {missing} not drawn")
    return 1 if args.drc and missing else 0


if __name__ == "__main__":
    sys.exit(main())
