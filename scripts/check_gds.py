#!/usr/bin/env python3
"""Check a block's GDS against the DEF it was merged from: top cell, outline and pin labels."""

import argparse
import re
import sys

import klayout.db as kdb


def read_def(path):
    """Units, die area and pins (name, layer, rectangles in um) from a DEF's header and PINS section."""
    units = None
    die = None
    pins = {}
    name = None
    shapes = []
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
                continue
            if die is None:
                found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    die = [int(value) / units for value in found.groups()]
                continue
            if line.startswith("END PINS"):
                break
            found = re.match(r"\s*- (\S+) \+ NET", line)
            if found:
                name = found.group(1).replace("\\", "")
                shapes = []
                continue
            found = re.match(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and name:
                shapes.append((found.group(1), [int(value) for value in found.groups()[1:]]))
                continue
            found = re.match(r"\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
            if found and name:
                x, y, orientation = int(found.group(1)), int(found.group(2)), found.group(3)
                if orientation != "N":
                    sys.exit(f"check_gds: pin {name} has orientation {orientation}, which is not handled")
                pins[name] = [(layer, [(x + xl) / units, (y + yl) / units, (x + xh) / units, (y + yh) / units])
                              for layer, (xl, yl, xh, yh) in shapes]
                name = None
    if units is None or die is None or not pins:
        sys.exit(f"check_gds: {path}: no units, die area or pins")
    return die, pins


def label_layers(technology):
    """GDS layer and datatype of each metal's labels, from the layer map of the KLayout technology."""
    with open(technology) as handle:
        text = handle.read()
    layers = {}
    for metal, layer, datatype in re.findall(r"'(\w+)\.LABEL : (\d+)/(\d+)'", text):
        layers[metal] = (int(layer), int(datatype))
    if not layers:
        sys.exit(f"check_gds: {technology}: no label layers in its layer map")
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    die, pins = read_def(args.def_file)
    labels_of = label_layers(args.technology)
    layout = kdb.Layout()
    layout.read(args.gds)
    failed = 0

    def verdict(passed, text):
        nonlocal failed
        failed += 0 if passed else 1
        print(("PASS " if passed else "FAIL ") + text)

    # Top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    verdict(tops == [args.top], f"top cell: {', '.join(tops)}")
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL gds {args.gds}: no cell {args.top}")
        return 1
    box = top.dbbox()
    outline = [box.left, box.bottom, box.right, box.top]
    verdict(all(abs(a - b) < 1e-3 for a, b in zip(outline, die)),
            "outline: GDS {:g} {:g} {:g} {:g} um, DEF {:g} {:g} {:g} {:g} um".format(*outline, *die))

    # Pin labels
    found = {}
    for metal, (layer, datatype) in labels_of.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            text = shape.dtext
            found.setdefault(text.string, []).append((metal, text.x, text.y))
    missing = []
    misplaced = []
    for name, shapes in pins.items():
        if name not in found:
            missing.append(name)
            continue
        inside = any(metal == layer and xl <= x <= xh and yl <= y <= yh
                     for metal, x, y in found[name] for layer, (xl, yl, xh, yh) in shapes)
        if not inside:
            misplaced.append(name)
    extra = sorted(set(found) - set(pins))
    examples = (missing + misplaced + extra)[:5]
    verdict(not missing and not misplaced and not extra,
            f"pin labels: {len(pins) - len(missing) - len(misplaced)} of {len(pins)} DEF pins labelled on their layer"
            f" inside their shape, {len(missing)} missing, {len(misplaced)} misplaced, {len(extra)} extra"
            + (f" ({', '.join(examples)})" if examples else ""))

    if failed:
        print(f"FAIL gds {args.gds}: {failed} checks failed")
        return 1
    print(f"PASS gds {args.gds} against {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
