#!/usr/bin/env python3
"""Compare the pins and outline of two LEF abstracts of one block.

The chip top places either abstract in the same site, so the macro's class,
origin, size, and every pin with its direction, use and shapes must match.
Obstructions may differ, and their layers and rectangle counts are listed.
With --order the candidate may have another outline and other pin places,
and each pin must keep its direction, use, layers, edge and place in the
order along that edge.
"""

import argparse
import re
import sys


def read_abstract(path):
    macro = None
    header = {}
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    in_properties = False
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.strip()
            words = line.rstrip(";").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                in_properties = True
            elif in_properties:
                in_properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO":
                if macro is not None:
                    sys.exit(f"FAIL abstract: {path}:{number}: a second macro {words[1]}")
                macro = words[1]
            elif macro is None:
                continue
            elif words[0] in ("CLASS", "ORIGIN", "SIZE", "FOREIGN", "SYMMETRY") and pin is None and not in_obs:
                header[words[0]] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"shapes": []}
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(round(float(value), 4) for value in words[1:5])
                if pin is not None:
                    pins[pin]["shapes"].append((layer, box))
                elif in_obs:
                    obstructions[layer] = obstructions.get(layer, 0) + 1
                else:
                    sys.exit(f"FAIL abstract: {path}:{number}: a rectangle outside any pin or obstruction")
            elif pin is not None and (words[0] in ("DIRECTION", "USE", "SHAPE") or words[0].startswith("ANTENNA")):
                pins[pin][words[0]] = " ".join(words[1:])
            elif words[0] in ("PORT", "END", "SITE", "PROPERTY", "VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS",
                              "DATABASE"):
                continue
            else:
                sys.exit(f"FAIL abstract: {path}:{number}: unparsed line: {line}")
    if macro is None or "SIZE" not in header:
        sys.exit(f"FAIL abstract: {path}: no macro with a size")
    if not obstructions:
        sys.exit(f"FAIL abstract: {path}: no obstruction")
    for shapes in pins.values():
        shapes["shapes"].sort()
    return macro, header, pins, obstructions


def edge_order(abstract):
    """Signal pins by edge, in order along it from its south or west end."""
    _, header, pins, _ = abstract
    width, height = (float(value) for value in header["SIZE"].split()[0::2])
    edges = {}
    for name, pin in pins.items():
        if pin.get("USE") in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            sys.exit(f"FAIL abstract: pin {name} has no shape")
        _, (lx, ly, ux, uy) = pin["shapes"][0]
        x, y = (lx + ux) / 2, (ly + uy) / 2
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > 1.0:
            sys.exit(f"FAIL abstract: pin {name} lies {distances[edge]:.3f} um inside the {edge} edge")
        edges.setdefault(edge, []).append((y if edge in ("west", "east") else x, name))
    return {edge: [name for _, name in sorted(places)] for edge, places in edges.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--order", action="store_true", help="compare pin edges and order, not shapes and outline")
    args = parser.parse_args()

    reference = read_abstract(args.reference)
    candidate = read_abstract(args.candidate)
    faults = []
    if reference[0] != candidate[0]:
        faults.append(f"macro {candidate[0]} against {reference[0]}")
    for key in ("CLASS", "ORIGIN") + (() if args.order else ("SIZE",)):
        if reference[1].get(key) != candidate[1].get(key):
            faults.append(f"{key} {candidate[1].get(key)} against {reference[1].get(key)}")
    for name in sorted(set(reference[2]) | set(candidate[2])):
        if name not in candidate[2]:
            faults.append(f"pin {name} missing")
        elif name not in reference[2]:
            faults.append(f"pin {name} added")
        elif args.order:
            for key in ("DIRECTION", "USE"):
                if reference[2][name].get(key) != candidate[2][name].get(key):
                    faults.append(f"pin {name} {key} {candidate[2][name].get(key)} against {reference[2][name].get(key)}")
            layers = [sorted({layer for layer, _ in abstract[2][name]["shapes"]}) for abstract in (reference, candidate)]
            if layers[0] != layers[1]:
                faults.append(f"pin {name} on {layers[1]} against {layers[0]}")
        elif reference[2][name] != candidate[2][name]:
            faults.append(f"pin {name} differs: {candidate[2][name]} against {reference[2][name]}")
    if args.order:
        orders = [edge_order(abstract) for abstract in (reference, candidate)]
        for edge in sorted(set(orders[0]) | set(orders[1])):
            wanted = [name for name in orders[0].get(edge, []) if name in candidate[2]]
            found = [name for name in orders[1].get(edge, []) if name in reference[2]]
            if wanted != found:
                moved = [name for name in sorted(set(wanted) ^ set(found))] or \
                    [a for a, b in zip(found, wanted) if a != b]
                faults.append(f"{edge} edge: {len(found)} pins against {len(wanted)}, order differs first at "
                              f"{moved[0] if moved else '?'}")

    for label, (_, _, _, obstructions) in (("reference", reference), ("candidate", candidate)):
        listing = ", ".join(f"{layer} {count}" for layer, count in sorted(obstructions.items()))
        print(f"obstructions of the {label}: {listing or 'none'}")
    for fault in faults[:20]:
        print(fault)
    if faults:
        print(f"FAIL abstract: {len(faults)} differences in pins or outline of {args.candidate}")
        return 1
    if args.order:
        counts = ", ".join(f"{edge} {len(names)}" for edge, names in sorted(edge_order(candidate).items()))
        print(f"PASS abstract: {len(candidate[2])} pins of {args.candidate} keep the directions, layers, edges and "
              f"order of {args.reference} ({counts})")
        return 0
    print(f"PASS abstract: {len(candidate[2])} pins and the outline of {args.candidate} equal {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
