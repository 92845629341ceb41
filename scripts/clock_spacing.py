#!/usr/bin/env python3
"""Spacing of the metal of every net with a non-default rule to the other metal on its layer, against that rule."""

import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict

import def_splice as layout

BUCKET = 1000
ACCESS_REACH_UM = 0.1

SPECIAL_SEGMENT = re.compile(r"^(?:\+ ROUTED|NEW) (\w+) (\d+)(?: \+ SHAPE (\w+))? \( (-?\d+) (-?\d+)(?: (\d+))? \) "
                             r"(?:\( (-?\d+|\*) (-?\d+|\*)(?: (\d+))? \)|(\S+))$")

# Where a place lies along the measured net, and what its neighbour is
WHERE = {
    "pin-metal": "over a cell pin of the net, and no closer to the neighbour than that pin's own metal on the layer",
    "pin-access": "within the access reach of a cell pin of the net, seen from above",
    "via": "the metal of a via of the net",
    "wire": "a wire or patch of the net away from its pins",
}
NEIGHBOURS = {
    "signal": "wiring of a net without the rule",
    "clock": "wiring of another net with the rule",
    "power-rail": "a supply rail or a cell's supply pin",
    "power-grid": "a stripe, via or fill of the supply grid",
    "cell-pin": "a signal pin of a cell, of another net or none",
    "obstruction": "an obstruction of a cell or memory",
    "block-pin": "a pin of the block",
}
KINDS = [f"{where}/{neighbour}" for where in WHERE for neighbour in NEIGHBOURS]


class InputError(Exception):
    pass


def read_inputs(def_file, lefs):
    """The layout's routing, rules and vias, through def_splice's readers."""
    for path in [def_file] + lefs:
        if not os.path.isfile(path):
            raise InputError(f"missing input {path}")
    try:
        lines, sections, widths, via_rects, rules = layout.read_routing(def_file, lefs)
        spacing_rules = layout.nondefault_widths(lines, sections, spacing=True)
    except SystemExit as error:
        raise InputError(str(error)) from None
    via_rects.update(rule_via_rects(lines, sections))
    return lines, sections, widths, via_rects, rules, spacing_rules


def rule_via_rects(lines, sections):
    """Metal of the vias that the DEF makes from a via rule, as the supply grid uses them."""
    found = {}
    if "VIAS" not in sections:
        return found
    first, last, _ = sections["VIAS"]
    for text in " ".join(lines[first + 1:last]).split(";"):
        name = re.match(r"\s*- (\S+)", text)
        if not name or "+ VIARULE" not in text:
            continue
        fields = dict(re.findall(r"\+ (\w+) ([^+]+)", text))
        unknown = set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN"}
        if unknown:
            raise InputError(f"via {name.group(1)}: {' '.join(sorted(unknown))} not read")
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"].split())
        bottom, _, top = fields["LAYERS"].split()
        space_x, space_y = (int(value) for value in fields["CUTSPACING"].split())
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"].split())
        rows, columns = (int(value) for value in fields["ROWCOL"].split())
        origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", "0 0").split())
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        rects = []
        for layer, reach_x, reach_y in ((bottom, bottom_x, bottom_y), (top, top_x, top_y)):
            full_x, full_y = width + 2 * reach_x, height + 2 * reach_y
            if full_x % 2 or full_y % 2:
                raise InputError(f"via {name.group(1)}: odd size on {layer}")
            rects.append((layer, origin_x - full_x // 2, origin_y - full_y // 2,
                          origin_x + full_x // 2, origin_y + full_y // 2))
        found[name.group(1)] = rects
    return found


def special_rects(routing, via_rects):
    """Metal of a special net's wiring, each as (layer, left, bottom, right, top, shape)."""
    rects = []
    for line in routing:
        text = layout.routing_text(line)
        if not text:
            continue
        match = SPECIAL_SEGMENT.match(text)
        if not match:
            raise InputError(f"special wiring not understood: {text}")
        layer, width, shape, x, y, extension, x2, y2, extension2, via = match.groups()
        x, y, width = int(x), int(y), int(width)
        if via:
            if via not in via_rects:
                raise InputError(f"no geometry for via {via}")
            rects += [(metal, x + left, y + bottom, x + right, y + top, shape)
                      for metal, left, bottom, right, top in via_rects[via] if metal.startswith("M")]
            continue
        # Special wiring ends flush with its points unless it gives an extension.
        x2 = x if x2 == "*" else int(x2)
        y2 = y if y2 == "*" else int(y2)
        if width % 2:
            raise InputError(f"odd special width {width} on {layer}")
        half = width // 2
        (x, y), (x2, y2) = sorted([(x, y), (x2, y2)])
        start, end = int(extension or 0), int(extension2 or 0)
        if y == y2:
            rects.append((layer, x - start, y - half, x2 + end, y + half, shape))
        elif x == x2:
            rects.append((layer, x - half, y - start, x + half, y2 + end, shape))
        else:
            raise InputError(f"diagonal special wire on {layer}")
    return rects


def read_obstructions(paths):
    """The obstructions of each macro, in the form that def_splice.pin_rects places."""
    found, macro, layer, inside = {}, None, None, False
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split("#")[0].replace(";", " ; ").split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro, inside = fields[1], False
                elif fields[0] == "OBS" and macro:
                    inside = True
                    found.setdefault(macro, [])
                elif inside and fields[0] == "END":
                    inside = False
                elif inside and fields[0] == "LAYER":
                    layer = fields[1]
                elif inside and fields[0] == "RECT":
                    values = [value for value in fields[1:] if value != ";"]
                    if values[0] == "MASK":
                        values = values[2:]
                    found[macro].append((layer,) + tuple(round(float(value) * 1000) for value in values[:4]))
                elif inside:
                    raise InputError(f"{path}:{number}: obstruction of {macro} not read: {line.strip()}")
    return found


def block_pins(lines, sections):
    """Metal of the block's pins as (pin, net, layer, left, bottom, right, top)."""
    rects = []
    if "PINS" not in sections:
        return rects
    first, last, _ = sections["PINS"]
    for text in " ".join(lines[first + 1:last]).split(";"):
        if not text.strip():
            continue
        name = re.match(r"\s*- (\S+) \+ NET (\S+)", text)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        boxes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not name:
            raise InputError(f"pin not read: {text.strip()[:80]}")
        if not boxes:
            continue
        if not place or place.group(3) != "N" or re.search(r"\+ (?:POLYGON|VIA|MASK)", text):
            raise InputError(f"pin {name.group(1)}: only rectangles placed N are read")
        x, y = int(place.group(1)), int(place.group(2))
        for layer, left, bottom, right, top in boxes:
            rects.append((name.group(1), name.group(2), layer, x + int(left), y + int(bottom),
                          x + int(right), y + int(top)))
    return rects


def cells(range_x, range_y):
    return [(column, line) for column in range(range_x[0] // BUCKET, range_x[1] // BUCKET + 1)
            for line in range(range_y[0] // BUCKET, range_y[1] // BUCKET + 1)]


def gap_box(one, other):
    """The box between two rectangles, from one's nearest edge to the other's."""
    box = []
    for low, high in ((1, 3), (2, 4)):
        if one[high] < other[low]:
            box.append((one[high], other[low]))
        elif other[high] < one[low]:
            box.append((other[high], one[low]))
        else:
            box.append((max(one[low], other[low]), min(one[high], other[high])))
    return (box[0][0], box[1][0], box[0][1], box[1][1])


def planar_gap(one, other):
    return layout.gap((None,) + tuple(one), (None,) + tuple(other))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--report", required=True)
    parser.add_argument("--access-reach-um", type=float, default=ACCESS_REACH_UM,
                        help="distance from a cell pin of the net within which its metal counts as the pin's access")
    parser.add_argument("--allow", nargs=2, action="append", default=[], metavar=("KIND", "REASON"),
                        help="a kind of place, or all kinds of one place on the net, that does not fail the check, and why")
    parser.add_argument("--worst", type=int, default=8, help="places listed for each kind")
    args = parser.parse_args()
    started = time.time()
    try:
        allowed = {}
        for kind, reason in args.allow:
            if kind not in KINDS and kind not in WHERE:
                raise InputError(f"--allow {kind}: no such kind, the kinds are {' '.join(WHERE)} or one of "
                                 f"{' '.join(KINDS)}")
            allowed[kind] = reason
        found = find_places(args.def_file, args.lef, round(args.access_reach_um * 1000))
        output, verdict = report(args, found, allowed, time.time() - started)
    except InputError as error:
        output, verdict = [f"FAIL clock_spacing: {error}"], 2
    with open(args.report, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(output[-1])
    return verdict


def find_places(def_file, lefs, access):
    """Every place where a net with a non-default rule comes closer to other metal than its rule allows."""
    lines, sections, widths, via_rects, rules, spacing_rules = read_inputs(def_file, lefs)
    try:
        macros = layout.read_macro_pins(lefs)
        nets, order = layout.split_nets(lines, *sections["NETS"][:2])
        special, special_order = layout.split_nets(lines, *sections["SPECIALNETS"][:2])
    except SystemExit as error:
        raise InputError(str(error)) from None
    obstructions = {name: {"size": macros[name]["size"], "pins": {"OBS": rects}}
                    for name, rects in read_obstructions(lefs).items() if name in macros}
    placed = layout.placements(lines, sections)
    if len(placed) != sections["COMPONENTS"][2]:
        raise InputError(f"{sections['COMPONENTS'][2] - len(placed)} components are not placed")
    if "FILLS" in sections:
        raise InputError("metal fill is not read")
    if not spacing_rules:
        raise InputError(f"{def_file} has no non-default rule")
    reach = {}
    for layers in spacing_rules.values():
        for layer, value in layers.items():
            reach[layer] = max(reach.get(layer, 0), value)

    # Ruled shapes, one a routing element's metal, with their grid
    ruled, unrouted, owner_pins = [], [], {}
    grid = defaultdict(list)
    occupied = set()
    for name in order:
        rule = layout.net_rule(nets[name]["head"])
        if not rule:
            continue
        if rule not in spacing_rules:
            raise InputError(f"net {name}: rule {rule} is not defined")
        if not nets[name]["routing"]:
            unrouted.append(name)
            continue
        width_of = layout.net_width(widths, rules, nets[name]["head"])
        pins = []
        for instance, pin in layout.connections(nets[name]["head"]):
            if instance != "PIN":
                try:
                    pins += layout.pin_rects(macros, placed, instance, pin)
                except SystemExit as error:
                    raise InputError(str(error)) from None
        owner_pins[name] = pins
        for line in nets[name]["routing"]:
            text = layout.routing_text(line)
            if not text:
                continue
            match = layout.SEGMENT.match(text)
            if not match:
                raise InputError(f"routing not understood: {text}")
            try:
                shape = layout.shapes([line], width_of)[0]
                rects = layout.metal_rects([shape], via_rects)
            except SystemExit as error:
                raise InputError(str(error)) from None
            for rect in rects:
                if rect[0] not in spacing_rules[rule]:
                    continue
                index = len(ruled)
                ruled.append({"rect": rect, "net": name, "rule": rule, "shape": shape[0],
                              "taper": match.group(2) is not None, "via": shape[1] if shape[0] == "via" else None})
                for cell in cells((rect[1] - reach[rect[0]], rect[3] + reach[rect[0]]),
                                  (rect[2] - reach[rect[0]], rect[4] + reach[rect[0]])):
                    grid[(rect[0],) + cell].append(index)
                    occupied.add(cell)
    if not ruled:
        raise InputError("no net with a non-default rule has wiring")

    pairs = {}
    checked = Counter()

    def against(rect, owner, neighbour, kind, detail):
        checked[kind] += 1
        layer = rect[0]
        if layer not in reach:
            return
        seen = set()
        for cell in cells((rect[1], rect[3]), (rect[2], rect[4])):
            for index in grid.get((layer,) + cell, ()):
                if index in seen:
                    continue
                seen.add(index)
                item = ruled[index]
                # Two ruled nets are measured once, from the net of the lower name.
                if item["net"] == owner or kind == "clock" and item["net"] > owner:
                    continue
                limit = spacing_rules[item["rule"]][layer]
                distance = layout.gap(item["rect"], rect)
                if distance < limit:
                    pairs.setdefault((index, neighbour, rect), (distance, limit, kind, detail))

    # Wiring of the other nets
    for name in order:
        net = nets[name]
        if not net["routing"]:
            continue
        try:
            rects = layout.metal_rects(layout.shapes(net["routing"], layout.net_width(widths, rules, net["head"])),
                                       via_rects)
        except SystemExit as error:
            raise InputError(str(error)) from None
        kind = "clock" if layout.net_rule(net["head"]) else "signal"
        for rect in rects:
            against(rect, name, name, kind, "wiring")

    # Supply wiring
    supply_pins = {}
    for name in special_order:
        supply_pins.update({pin: name for instance, pin in layout.connections(special[name]["head"])
                            if instance == "*"})
        for layer, left, bottom, right, top, shape in special_rects(special[name]["routing"], via_rects):
            against((layer, left, bottom, right, top), name, name,
                    "power-rail" if shape == "FOLLOWPIN" else "power-grid", (shape or "wiring").lower())

    # Cell pins and obstructions near the ruled shapes
    pin_net = {}
    for name in order:
        for instance, pin in layout.connections(nets[name]["head"]):
            pin_net[(instance, pin)] = name
    margin = max(reach.values())
    for instance, (master, x, y, orient) in placed.items():
        if master not in macros:
            raise InputError(f"no LEF macro {master} for {instance}")
        width, height = macros[master]["size"]
        if not any(cell in occupied for cell in cells((x - margin, x + width + margin),
                                                      (y - margin, y + height + margin))):
            continue
        try:
            for pin in macros[master]["pins"]:
                if pin in supply_pins:
                    net, kind = supply_pins[pin], "power-rail"
                else:
                    net, kind = pin_net.get((instance, pin)), "cell-pin"
                for rect in layout.pin_rects(macros, placed, instance, pin):
                    against(rect, net, net or f"{instance}/{pin}", kind, f"pin {instance}/{pin}")
            if master in obstructions:
                for rect in layout.pin_rects(obstructions, placed, instance, "OBS"):
                    against(rect, None, f"{instance} OBS", "obstruction", master)
        except SystemExit as error:
            raise InputError(str(error)) from None
    for pin, net, layer, left, bottom, right, top in block_pins(lines, sections):
        kind = "power-rail" if net in special else "block-pin"
        against((layer, left, bottom, right, top), net, net, kind, f"block pin {pin}")

    # Places: pairs of one net and one neighbour on a layer whose gaps touch
    groups = defaultdict(list)
    for (index, neighbour, rect), (distance, limit, kind, detail) in pairs.items():
        item = ruled[index]
        box = gap_box(item["rect"], rect)
        pins = owner_pins.get(item["net"], [])
        pin_distance = min((planar_gap(box, pin[1:]) for pin in pins), default=None)
        pin_gap = min((layout.gap(pin, rect) for pin in pins
                       if pin[0] == rect[0] and planar_gap(box, pin[1:]) <= access), default=None)
        if pin_distance is not None and pin_distance <= access:
            where = "pin-metal" if pin_gap is not None and distance >= pin_gap else "pin-access"
        elif item["shape"] == "via":
            where = "via"
        else:
            where = "wire"
        groups[(item["net"], neighbour, item["rect"][0])].append(
            {"box": box, "distance": distance, "limit": limit, "where": where, "neighbour_kind": kind,
             "detail": detail, "item": item, "other": rect, "pin_distance": pin_distance, "pin_gap": pin_gap})
    places = []
    for (net, neighbour, layer), members in groups.items():
        parent = list(range(len(members)))

        def root(number):
            while parent[number] != number:
                parent[number] = parent[parent[number]]
                number = parent[number]
            return number

        for one in range(len(members)):
            for other in range(one + 1, len(members)):
                if planar_gap(members[one]["box"], members[other]["box"]) == 0:
                    parent[root(one)] = root(other)
        joined = defaultdict(list)
        for number, member in enumerate(members):
            joined[root(number)].append(member)
        for part in joined.values():
            worst = min(part, key=lambda member: (member["distance"], list(NEIGHBOURS).index(member["neighbour_kind"]),
                                                  list(WHERE).index(member["where"]), member["box"]))
            where = min((member["where"] for member in part), key=list(WHERE).index)
            places.append(dict(worst, net=net, neighbour=neighbour, layer=layer, where=where,
                               kind=f"{where}/{worst['neighbour_kind']}", members=part,
                               taper=any(member["item"]["taper"] for member in part)))
    places.sort(key=lambda place: (place["distance"], layout.layer_order(place["layer"]), place["box"]))
    users = Counter(layout.net_rule(nets[name]["head"]) for name in order)
    return {"places": places, "ruled": ruled, "unrouted": unrouted, "checked": checked,
            "spacing_rules": spacing_rules, "users": users}


def is_allowed(kind, allowed):
    return kind in allowed or kind.split("/")[0] in allowed


def report(args, found, allowed, seconds):
    places, ruled, spacing_rules = found["places"], found["ruled"], found["spacing_rules"]
    output = [f"Clock spacing of {args.def_file}", ""]

    # Rules and what was measured
    rule_layers = sorted({layer for layers in spacing_rules.values() for layer in layers}, key=layout.layer_order)
    ruled_nets = sorted({item["net"] for item in ruled})
    output.append("Rules, spacing in um against the layer's default:")
    for rule, layers in sorted(spacing_rules.items()):
        output.append(f"  {rule} ({found['users'][rule]} nets): " + ", ".join(
            f"{layer} {layers[layer] / 1000:.3f}/{layout.SPACINGS[layer] / 1000:.3f}"
            for layer in rule_layers if layer in layers and layer in layout.SPACINGS))
    by_layer = Counter(item["rect"][0] for item in ruled)
    output.append(f"Measured: {len(ruled)} metal shapes of {len(ruled_nets)} nets with a rule ("
                  + ", ".join(f"{layer} {by_layer[layer]}" for layer in sorted(by_layer, key=layout.layer_order))
                  + f"), {sum(1 for item in ruled if item['taper'])} of them on tapered pieces")
    output.append("Neighbour shapes met: " + ", ".join(f"{kind} {found['checked'][kind]}" for kind in NEIGHBOURS))
    output.append(f"Access reach {args.access_reach_um:.3f} um, {seconds:.0f} s")
    if found["unrouted"]:
        output.append(f"Nets with a rule and no wiring: {len(found['unrouted'])}")
        output += [f"  {name}" for name in found["unrouted"]]
    output.append("")

    # Counts by kind and layer
    kinds = Counter(place["kind"] for place in places)
    tapered = Counter(place["kind"] for place in places if place["taper"])
    layers = sorted({place["layer"] for place in places}, key=layout.layer_order)
    output.append(f"Places below the rule: {len(places)}")
    if places:
        width = max(len(kind) for kind in kinds)
        output.append(f"  {'kind':<{width}} " + " ".join(f"{layer:>6}" for layer in layers)
                      + "   total  tapered  allowed")
        counts = Counter((place["kind"], place["layer"]) for place in places)
        for kind in sorted(kinds, key=KINDS.index):
            output.append(f"  {kind:<{width}} " + " ".join(f"{counts[(kind, layer)]:>6}" for layer in layers)
                          + f"  {kinds[kind]:>6}  {tapered[kind]:>7}  {'yes' if is_allowed(kind, allowed) else 'no'}")
        output.append(f"  {'all':<{width}} " + " ".join(
            f"{sum(counts[(kind, layer)] for kind in kinds):>6}" for layer in layers)
            + f"  {len(places):>6}  {sum(tapered.values()):>7}")
    output.append("")
    output.append("A kind is where the place lies on the net, then what its neighbour is:")
    output += [f"  {where}: {text}" for where, text in WHERE.items()]
    output += [f"  {neighbour}: {text}" for neighbour, text in NEIGHBOURS.items()]
    output.append("A place is tapered when a piece of it is one that the router marked TAPER and held to the "
                  "default rule.")
    if allowed:
        output.append("Allowed kinds:")
        output += [f"  {kind}: {reason}" for kind, reason in allowed.items()]
    output.append("")

    # Worst places of each kind
    for kind in sorted(kinds, key=KINDS.index):
        output.append(f"Worst places of {kind} ({kinds[kind]}), gap and rule in um, at the gap's centre:")
        for place in [place for place in places if place["kind"] == kind][:args.worst]:
            item, box = place["item"], place["box"]
            shape = item["shape"] + (f" {item['via']}" if item["via"] else "") + (" taper" if item["taper"] else "")
            pin = "" if place["pin_distance"] is None else f", own pin {place['pin_distance'] / 1000:.3f} um away"
            if place["pin_gap"] is not None:
                pin += f" and {place['pin_gap'] / 1000:.3f} um from the neighbour"
            output.append(f"  {place['layer']} {place['distance'] / 1000:.3f} < {place['limit'] / 1000:.3f} at "
                          f"({(box[0] + box[2]) / 2000:.4f}, {(box[1] + box[3]) / 2000:.4f}): {place['net']} {shape} "
                          f"to {place['neighbour']} ({place['detail']}){pin}")
        output.append("")

    # Verdict
    failing = Counter({kind: count for kind, count in kinds.items() if not is_allowed(kind, allowed)})
    summary = (f"{len(places)} places below the rule on {len(ruled_nets)} nets, "
               f"{sum(kinds[kind] for kind in kinds if is_allowed(kind, allowed))} of allowed kinds")
    if found["unrouted"]:
        output.append(f"FAIL clock_spacing: {len(found['unrouted'])} nets with a rule have no wiring, {summary}")
        return output, 1
    if failing:
        count = sum(failing.values())
        output.append(f"FAIL clock_spacing: {count} place{'' if count == 1 else 's'} of kinds not allowed ("
                      + ", ".join(f"{kind} {failing[kind]}" for kind in sorted(failing, key=KINDS.index))
                      + f"), {summary}")
        return output, 1
    output.append(f"PASS clock_spacing: {summary}")
    return output, 0


if __name__ == "__main__":
    sys.exit(main())
