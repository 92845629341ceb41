#!/usr/bin/env python3
"""Held-net DEF for a metal-only routing session, the splice of its routed nets, and the comparison of two DEFs."""

import argparse
import re
import sys
from collections import Counter

SEGMENT = re.compile(r"^(?:\+ ROUTED|NEW) (\w+)( TAPER)? \( (-?\d+) (-?\d+)(?: (\d+))? \) "
                     r"(?:\( (-?\d+|\*) (-?\d+|\*)(?: (\d+))? \)|RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)|(\w+))$")


def fail(message):
    sys.exit(f"def_splice: {message}")


def read_sections(path):
    """The DEF as a list of lines, with the line ranges of its sections."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    sections = {}
    for number, line in enumerate(lines):
        match = re.match(r"^(\w+) (\d+) ;$", line)
        if match:
            sections[match.group(1)] = [number, None, int(match.group(2))]
        match = re.match(r"^END (\w+)$", line)
        if match and match.group(1) in sections:
            sections[match.group(1)][1] = number
    for name in ("NETS", "SPECIALNETS", "COMPONENTS"):
        if name not in sections or sections[name][1] is None:
            fail(f"{path}: no {name} section")
    return lines, sections


def split_nets(lines, first, last):
    """Each net of a NETS or SPECIALNETS section as its name, head lines and routing lines."""
    nets, order, name = {}, [], None
    for line in lines[first + 1:last]:
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
            if name in nets:
                fail(f"net {name} appears twice")
            nets[name] = {"head": [line], "routing": []}
            order.append(name)
            routing = False
        elif name is None:
            fail(f"line outside a net: {text}")
        else:
            routing = routing or text.startswith(("+ ROUTED", "+ FIXED", "+ COVER", "+ SHIELD", "+ RECT"))
            nets[name]["routing" if routing else "head"].append(line)
    for net in nets.values():
        tail = net["routing"] if net["routing"] else net["head"]
        if not tail[-1].rstrip().endswith(";"):
            fail(f"a net does not end with ';': {tail[-1]}")
    return nets, order


def read_lef_layers(paths, via_rects=None):
    """Default wire widths and the layers of each via, from the LEF files.

    Given a dictionary, it also fills in the rectangles of each via, in DEF
    units of 1/1000 um.
    """
    widths, vias, layer, via, via_layer = {}, {}, None, None, None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                fields = line.split("#")[0].split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    break
                if fields[0] == "LAYER" and len(fields) == 2 and via is None:
                    layer = fields[1]
                elif fields[0] == "VIA" and len(fields) >= 2:
                    via, layer = fields[1], None
                    vias[via] = []
                elif fields[0] == "END" and len(fields) == 2 and fields[1] in (layer, via):
                    layer = via = None
                elif layer and fields[0] == "WIDTH" and layer not in widths:
                    widths[layer] = round(float(fields[1]) * 1000)
                elif layer and fields[0] == "SPACING" and len(fields) == 3 and layer not in SPACINGS:
                    SPACINGS[layer] = round(float(fields[1]) * 1000)
                elif via and fields[0] == "LAYER":
                    via_layer = fields[1].rstrip(";")
                    vias[via].append(via_layer)
                elif via and fields[0] == "RECT" and via_rects is not None:
                    corners = [round(float(value) * 1000) for value in fields[1:5]]
                    via_rects.setdefault(via, []).append((via_layer,) + tuple(corners))
    return widths, vias


def design_vias(lines, sections):
    """The layers of each via that the DEF itself defines."""
    vias = {}
    if "VIAS" not in sections:
        return vias
    first, last, _ = sections["VIAS"]
    name = None
    for line in lines[first + 1:last]:
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
            vias[name] = []
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if match:
            vias[name] = list(match.groups())
        vias[name] += re.findall(r"\+ RECT (\S+)", text)
    return {name: sorted(set(layers)) for name, layers in vias.items()}


def nondefault_widths(lines, sections, spacing=False):
    """Each non-default rule's wire width by layer, or its spacing."""
    rules, name = {}, None
    if "NONDEFAULTRULES" not in sections:
        return rules
    first, last, _ = sections["NONDEFAULTRULES"]
    for line in lines[first + 1:last]:
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
            rules[name] = {}
        match = re.match(r"\+ LAYER (\w+) WIDTH (\d+)(?: SPACING (\d+))?", text)
        if match:
            value = match.group(3) if spacing else match.group(2)
            if value is None:
                fail(f"rule {name} gives no spacing on {match.group(1)}")
            rules[name][match.group(1)] = int(value)
    return rules


def net_rule(head):
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", " ".join(head))
    return rule.group(1) if rule else None


def shapes(routing, width_of):
    """The wires, patches and vias of a net's regular routing as (layer, geometry) tuples."""
    found = []
    for line in routing:
        text = line.strip().rstrip(";").rstrip()
        if not text:
            continue
        match = SEGMENT.match(text)
        if not match:
            fail(f"routing not understood: {text}")
        layer, taper, x, y, extension, x2, y2, extension2, left, bottom, right, top, via = match.groups()
        x, y = int(x), int(y)
        if via:
            found.append(("via", via, x, y))
        elif left is not None:
            found.append(("rect", layer, x + int(left), y + int(bottom), x + int(right), y + int(top)))
        else:
            # A regular wire extends half its width past an end without an
            # extension of its own.
            width = width_of(layer, taper)
            if width % 2:
                fail(f"odd width {width} on {layer}")
            start = (x, y, width // 2 if extension is None else int(extension))
            end = (x if x2 == "*" else int(x2), y if y2 == "*" else int(y2),
                   width // 2 if extension2 is None else int(extension2))
            found.append(("wire", layer, width) + tuple(sorted([start, end])))
    return found


def net_width(widths, rules, head):
    layers = rules.get(net_rule(head), {})

    def width_of(layer, taper):
        if not taper and layer in layers:
            return layers[layer]
        if layer not in widths:
            fail(f"no width for layer {layer}")
        return widths[layer]
    return width_of


def special_routing(found):
    """Special wiring of exactly the shapes of a regular route."""
    paths, rects = [], []
    for shape in found:
        if shape[0] == "wire":
            # A special path has no extension unless its points give one.
            _, layer, width, (x, y, extension), (x2, y2, extension2) = shape
            paths.append(f"{layer} {width} ( {x} {y} {extension} ) ( {x2} {y2} {extension2} )")
        elif shape[0] == "rect":
            _, layer, left, bottom, right, top = shape
            rects.append(f"      + RECT {layer} ( {left} {bottom} ) ( {right} {top} )")
        else:
            _, via, x, y = shape
            paths.append(f"{shape_layer(via)} 0 ( {x} {y} ) {via}")
    lines = []
    for number, path in enumerate(paths):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + path)
    return lines + rects


VIA_LAYERS = {}
# Default spacing of each routing layer, read with the widths
SPACINGS = {}


def shape_layer(via):
    layers = [layer for layer in VIA_LAYERS.get(via, []) if layer.startswith("M")]
    if not layers:
        fail(f"no metal layers known for via {via}")
    return sorted(layers, key=lambda layer: int(layer[1:]))[0]


def read_names(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        fail(f"{path}: no nets")
    return names


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def command_hold(args):
    """Every net but the changed ones goes to SPECIALNETS with its shapes as special wires.

    With --changes, a changed net keeps the wiring that it has. Its new pins
    are routed to that wiring, which the session sees as one pin of the net
    on the layers given, and a changed net with no new pin is held.
    """
    lines, sections, widths, via_rects, rules = read_routing(args.def_file, args.lef)
    changed = set(read_names(args.nets))
    changes = read_changes(args.changes) if args.changes else {}
    if changes:
        macros = read_macro_pins(args.lef)
        placed = placements(lines, sections)
    if changes and set(changes) != changed:
        fail(f"the pin changes and the changed nets differ: {sorted(set(changes) ^ changed)}")
    nets, order = split_nets(lines, *sections["NETS"][:2])
    missing = changed - set(nets)
    if missing:
        fail(f"changed nets not in {args.def_file}: {sorted(missing)}")
    kept, held, pins, routed = [], [], [], []

    def hold(name, net):
        head = [re.sub(r" \+ NONDEFAULTRULE \S+", "", line) for line in net["head"]]
        head[-1] = head[-1].rstrip().rstrip(";").rstrip()
        found = shapes(net["routing"], net_width(widths, rules, net["head"]))
        return head + special_routing(found)

    for name in order:
        net = nets[name]
        if name not in changed:
            held += hold(name, net)
            held[-1] += " ;"
        elif not net["routing"]:
            kept += net["head"]
            routed.append(name)
        elif not changes:
            fail(f"changed net {name} still has wiring")
        elif not changes[name]["added"]:
            held += hold(name, net)
            held[-1] += " ;"
        else:
            # The wiring stays, held under another name, and the wire of it on
            # the session's layers that lies nearest to the new pins becomes a
            # pin of the net, which the new pins are routed to.
            found = shapes(net["routing"], net_width(widths, rules, net["head"]))
            wires = [rect for rect in metal_rects([shape for shape in found if shape[0] == "wire"], via_rects)
                     if rect[0] in args.branch_layers]
            if not wires:
                fail(f"net {name} has no wire on {' '.join(args.branch_layers)}")
            targets = [rect for instance, pin in changes[name]["added"]
                       for rect in pin_rects(macros, placed, instance, pin)]
            landing = min(wires, key=lambda wire: (min(gap(wire[:1] + target[1:], wire) for target in targets), wire))
            number = len(pins)
            layer, left, bottom, right, top = landing
            pins += [f"    - branch_{number} + NET {name} + DIRECTION INOUT + USE SIGNAL",
                     f"      + LAYER {layer} ( {left} {bottom} ) ( {right} {top} ) + FIXED ( 0 0 ) N ;"]
            held += [f"    - {name}"] + special_routing(found)
            held[-1] += " ;"
            added = " ".join(f"( {instance} {pin} )" for instance, pin in changes[name]["added"])
            kept.append(f"    - {name} {added} ( PIN branch_{number} ) + USE SIGNAL ;")
            routed.append(name)
    # A held net loses its non-default rule in the session, so its wider
    # spacing is kept by blockages that reach the difference out from its
    # shapes on the layers given.
    blockages = []
    if args.rule_spacing_layers:
        spacing_rules = nondefault_widths(lines, sections, spacing=True)
        for name in order:
            rule = net_rule(nets[name]["head"])
            if name in changed or not rule:
                continue
            found = shapes(nets[name]["routing"], net_width(widths, rules, nets[name]["head"]))
            for layer, left, bottom, right, top in metal_rects(found, via_rects):
                if layer not in args.rule_spacing_layers:
                    continue
                if layer not in SPACINGS or layer not in spacing_rules[rule]:
                    fail(f"no spacing for {layer}")
                extra = spacing_rules[rule][layer] - SPACINGS[layer]
                if extra > 0:
                    blockages.append(f"    - LAYER {layer} RECT ( {left - extra} {bottom - extra} ) "
                                     f"( {right + extra} {top + extra} ) ;")
    held_count = sum(1 for line in held if line.startswith("    - "))
    first, last, count = sections["SPECIALNETS"]
    net_first, net_last, _ = sections["NETS"]
    if not net_first > last:
        fail("NETS must follow SPECIALNETS")
    result = (lines[:first] + [f"SPECIALNETS {count + held_count} ;"] + lines[first + 1:last]
              + held + lines[last:net_first] + [f"NETS {len(routed)} ;"] + kept + lines[net_last:])
    if blockages:
        if "BLOCKAGES" in sections:
            first, last, count = sections["BLOCKAGES"]
            result = (result[:first] + [f"BLOCKAGES {count + len(blockages)} ;"] + result[first + 1:last]
                      + blockages + result[last:])
        else:
            last = sections["PINS"][1]
            result = result[:last + 1] + [f"BLOCKAGES {len(blockages)} ;"] + blockages + ["END BLOCKAGES"] \
                + result[last + 1:]
    if pins:
        pin_first, pin_last, pin_count = sections["PINS"]
        if not pin_last < first:
            fail("PINS must come before SPECIALNETS")
        result = (result[:pin_first] + [f"PINS {pin_count + sum(line.startswith('    - ') for line in pins)} ;"]
                  + result[pin_first + 1:pin_last] + pins + result[pin_last:])
    write(args.out, result)
    if args.route_nets:
        write(args.route_nets, routed + [""])
    if args.rule_spacing_layers:
        print(f"def_splice: {len(blockages)} blockages keep the spacing rules of held nets on "
              f"{' '.join(args.rule_spacing_layers)}")
    print(f"def_splice: {held_count} nets held as special nets, {len(routed)} left to route, "
          f"{sum(line.startswith('    - ') for line in pins)} of them to the wiring that they keep")


def command_splice(args):
    """The changed nets' wiring from the routed session's DEF, put into the patched DEF.

    With --append, a net that has wiring in the patched DEF keeps it and
    gains the session's.
    """
    lines, sections = read_sections(args.def_file)
    routed_lines, routed_sections = read_sections(args.routed)
    changed = read_names(args.nets)
    nets, order = split_nets(lines, *sections["NETS"][:2])
    routed, routed_order = split_nets(routed_lines, *routed_sections["NETS"][:2])
    if args.append and not args.lef:
        fail("--append needs the LEF of the vias")
    widths, vias = read_lef_layers(args.lef or [])
    VIA_LAYERS.update(vias)
    VIA_LAYERS.update(design_vias(lines, sections))
    rules = nondefault_widths(lines, sections)
    if sorted(routed_order) != sorted(changed):
        fail(f"{args.routed}: its regular nets are not the changed nets: {sorted(set(routed_order) ^ set(changed))}")
    for name in changed:
        if nets[name]["routing"] and not args.append:
            fail(f"{args.def_file}: changed net {name} has wiring")
        if not routed[name]["routing"]:
            fail(f"{args.routed}: net {name} is not routed")
        session = [pin for pin in connections(routed[name]["head"]) if pin[0] != "PIN"]
        if nets[name]["routing"]:
            if not set(session) <= set(connections(nets[name]["head"])):
                fail(f"net {name} has other pins in {args.routed}")
        elif connections(nets[name]["head"]) != session:
            fail(f"net {name} has other pins in {args.routed}")
        head = nets[name]["head"][:]
        head[-1] = head[-1].rstrip().rstrip(";").rstrip()
        kept, new = nets[name]["routing"], routed[name]["routing"]
        if kept:
            kept, new = join(kept, new, net_width(widths, rules, nets[name]["head"]))
        nets[name] = {"head": head, "routing": rejoin(kept + new)}
    first, last, _ = sections["NETS"]
    body = [line for name in order for line in nets[name]["head"] + nets[name]["routing"]]
    write(args.out, lines[:first + 1] + body + lines[last:])
    print(f"def_splice: {len(changed)} nets spliced into {args.out}")


def join(kept, new, width_of):
    """Kept wires split where a new wire or via meets them inside, and new wires that repeat a kept one dropped.

    Wiring is read as paths that meet at their ends, so a branch that lands
    inside a kept wire would otherwise stay a piece of its own.
    """
    points = set()
    for line in new:
        match = SEGMENT.match(routing_text(line))
        if not match:
            fail(f"routing not understood: {routing_text(line)}")
        layer, _, x, y, _, x2, y2, _, left, _, _, _, via = match.groups()
        if via:
            points |= {(metal, int(x), int(y)) for metal in VIA_LAYERS.get(via, []) if metal.startswith("M")}
        elif left is None:
            points.add((layer, int(x), int(y)))
            points.add((layer, int(x) if x2 == "*" else int(x2), int(y) if y2 == "*" else int(y2)))
    split = []
    for line in kept:
        match = SEGMENT.match(routing_text(line))
        layer, taper, x, y, extension, x2, y2, extension2, left, _, _, _, via = match.groups()
        if via or left is not None:
            split.append(line)
            continue
        start = (int(x), int(y))
        end = (int(x) if x2 == "*" else int(x2), int(y) if y2 == "*" else int(y2))
        inside = sorted(point[1:] for point in points if point[0] == layer and point[1:] not in (start, end)
                        and min(start[0], end[0]) <= point[1] <= max(start[0], end[0])
                        and min(start[1], end[1]) <= point[2] <= max(start[1], end[1]))
        if not inside:
            split.append(line)
            continue
        if start > end:
            start, end, extension, extension2 = end, start, extension2, extension
        corners = [start] + inside + [end]
        ends = [extension] + [None] * len(inside) + [extension2]
        for number in range(len(corners) - 1):
            (ax, ay), (bx, by) = corners[number], corners[number + 1]
            first = f"( {ax} {ay}{'' if ends[number] is None else ' ' + ends[number]} )"
            second = f"( {bx} {by}{'' if ends[number + 1] is None else ' ' + ends[number + 1]} )"
            split.append(f"      NEW {layer}{taper or ''} {first} {second}")
    have = Counter(shapes(split, width_of))
    kept_new = [line for line in new if not (SEGMENT.match(routing_text(line)).group(13) is None
                                            and SEGMENT.match(routing_text(line)).group(9) is None
                                            and all(have[shape] for shape in shapes([line], width_of)))]
    return split, kept_new


def connections(head):
    text = " ".join(line.strip() for line in head)
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text))


def components(lines, sections):
    first, last, _ = sections["COMPONENTS"]
    return sorted(line.strip() for line in lines[first + 1:last])


def command_compare(args):
    """Nets whose pins or wiring differ, and the layers of the shapes that changed."""
    via_rects = {}
    widths, vias = read_lef_layers(args.lef, via_rects)
    start_lines, start_sections = read_sections(args.start)
    end_lines, end_sections = read_sections(args.end)
    via_rects.update(def_via_rects(end_lines, end_sections))
    new_shapes = []
    via_layers = dict(vias)
    via_layers.update(design_vias(start_lines, start_sections))
    via_layers.update(design_vias(end_lines, end_sections))
    rules = nondefault_widths(start_lines, start_sections)
    start, _ = split_nets(start_lines, *start_sections["NETS"][:2])
    end, _ = split_nets(end_lines, *end_sections["NETS"][:2])
    problems = []
    rewired, rerouted, layers, via_shapes = [], [], Counter(), Counter()

    expected = set(read_names(args.nets)) if args.nets else set()
    if (set(start) ^ set(end)) - (set(end) & expected):
        problems.append(f"nets added or removed: {sorted((set(start) ^ set(end)) - (set(end) & expected))}")
    added = sorted((set(end) - set(start)) & expected)
    for name in added:
        if end[name]["routing"]:
            found = shapes(end[name]["routing"], net_width(widths, rules, end[name]["head"]))
            new_shapes += metal_rects(found, via_rects)
            for shape in found:
                if shape[0] == "via":
                    for layer in via_layers[shape[1]]:
                        via_shapes[layer] += 1
                else:
                    layers[shape[1]] += 1
        else:
            problems.append(f"new net {name} is not routed")
    for name in sorted(set(start) & set(end)):
        before, after = start[name], end[name]
        if connections(before["head"]) != connections(after["head"]):
            rewired.append(name)
        old = Counter(shapes(before["routing"], net_width(widths, rules, before["head"])))
        new = Counter(shapes(after["routing"], net_width(widths, rules, after["head"])))
        if old != new:
            rerouted.append(name)
            new_shapes += metal_rects(list(new - old), via_rects)
            for shape in (old - new) + (new - old):
                if shape[0] == "via":
                    if shape[1] not in via_layers:
                        fail(f"via {shape[1]} is not defined")
                    for layer in via_layers[shape[1]]:
                        via_shapes[layer] += 1
                else:
                    layers[shape[1]] += 1

    if components(start_lines, start_sections) != components(end_lines, end_sections):
        problems.append("the components differ")
    for section in ("SPECIALNETS", "PINS", "VIAS", "BLOCKAGES", "REGIONS", "NONDEFAULTRULES"):
        if section in start_sections or section in end_sections:
            if (section in start_sections) != (section in end_sections):
                problems.append(f"section {section} is in one DEF only")
                continue
            first, last, _ = start_sections[section]
            end_first, end_last, _ = end_sections[section]
            if start_lines[first:last] != end_lines[end_first:end_last]:
                problems.append(f"section {section} differs")
    header = [line for line in start_lines[:start_sections["COMPONENTS"][0]] if not line.startswith("#")]
    end_header = [line for line in end_lines[:end_sections["COMPONENTS"][0]] if not line.startswith("#")]
    if header != end_header:
        problems.append("the header, rows or tracks differ")

    # The writer lists group members in its own order, so groups compare as sets.
    if "GROUPS" in start_sections and "GROUPS" in end_sections:
        first, last, _ = start_sections["GROUPS"]
        end_first, end_last, _ = end_sections["GROUPS"]
        if Counter(" ".join(start_lines[first:last]).split()) != Counter(" ".join(end_lines[end_first:end_last]).split()):
            problems.append("section GROUPS differs")
    elif "GROUPS" in start_sections or "GROUPS" in end_sections:
        problems.append("section GROUPS is in one DEF only")

    print(f"nets with other pins: {len(rewired)}")
    for name in rewired:
        print(f"  {name}")
    print(f"nets with other wiring: {len(rerouted)}")
    for name in rerouted:
        print(f"  {name}")
    print(f"new nets: {len(added)}")
    for name in added:
        print(f"  {name}")
    print("shapes changed by layer, as wires and as parts of vias:")
    for layer in sorted(set(layers) | set(via_shapes), key=layer_order):
        print(f"  {layer}: {layers[layer]} wires, {via_shapes[layer]} via shapes")
    every = set(widths) | {layer for names in via_layers.values() for layer in names}
    unchanged = sorted(every - set(layers) - set(via_shapes), key=layer_order)
    print("layers without a change: " + ", ".join(unchanged))
    if args.layers:
        for layer in sorted((set(layers) | set(via_shapes)) - set(args.layers), key=layer_order):
            problems.append(f"shapes changed on {layer}, outside {' '.join(args.layers)}")
    if args.nets:
        for name in sorted(set(rerouted) - expected):
            problems.append(f"net {name} was rerouted but is not a changed net")
        for name in sorted(set(rewired) - expected):
            problems.append(f"net {name} has other pins but is not a changed net")
        for name in sorted(expected - set(rerouted) - set(rewired) - set(added)):
            problems.append(f"changed net {name} is the same in both DEFs")
    if args.new_shapes:
        write(args.new_shapes, [" ".join(str(value) for value in rect) for rect in new_shapes] + [""])
    for problem in problems:
        print(f"problem: {problem}")
    print(f"def_splice: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


# Metal geometry

def read_macro_pins(paths):
    """Each macro's size and the rectangles of its pins, in DEF units, from the cell LEFs."""
    macros, macro, pin, layer = {}, None, None, None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                fields = line.replace(";", " ; ").split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro, pin = fields[1], None
                    macros[macro] = {"size": None, "pins": {}}
                elif macro is None:
                    continue
                elif fields[0] == "SIZE":
                    macros[macro]["size"] = (round(float(fields[1]) * 1000), round(float(fields[3]) * 1000))
                elif fields[0] == "PIN":
                    pin = fields[1]
                    macros[macro]["pins"][pin] = []
                elif fields[0] == "OBS":
                    pin = None
                elif fields[0] == "END" and len(fields) > 1 and fields[1] in (pin, macro):
                    if fields[1] == macro:
                        macro = None
                    pin = None
                elif pin and fields[0] == "LAYER":
                    layer = fields[1]
                elif pin and fields[0] == "RECT":
                    values = [value for value in fields[1:] if value not in ("MASK", ";")]
                    if fields[1] == "MASK":
                        values = values[1:]
                    corners = [round(float(value) * 1000) for value in values[:4]]
                    macros[macro]["pins"][pin].append((layer,) + tuple(corners))
                elif pin and fields[0] == "POLYGON":
                    fail(f"{path}: polygon pin {macro}/{pin} is not read")
    return macros


def placements(lines, sections):
    first, last, _ = sections["COMPONENTS"]
    found = {}
    for text in " ".join(lines[first + 1:last]).split(";"):
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if match:
            name, master, x, y, orient = match.groups()
            found[name] = (master, int(x), int(y), orient)
    return found


def pin_rects(macros, placed, instance, pin):
    """The metal of one instance pin in the die, as (layer, left, bottom, right, top)."""
    if instance not in placed:
        fail(f"instance {instance} is not placed")
    master, x, y, orient = placed[instance]
    if master not in macros or pin not in macros[master]["pins"]:
        fail(f"no pin {pin} of {master} in the LEFs")
    width, height = macros[master]["size"]
    flip_x = {"N": False, "FS": False, "S": True, "FN": True}
    flip_y = {"N": False, "FS": True, "S": True, "FN": False}
    if orient not in flip_x:
        fail(f"{instance} is turned ({orient})")
    rects = []
    for layer, left, bottom, right, top in macros[master]["pins"][pin]:
        if flip_x[orient]:
            left, right = width - right, width - left
        if flip_y[orient]:
            bottom, top = height - top, height - bottom
        rects.append((layer, x + left, y + bottom, x + right, y + top))
    return rects


def touch(one, other):
    return one[0] == other[0] and one[1] <= other[3] and other[1] <= one[3] and one[2] <= other[4] and other[2] <= one[4]


def routing_text(line):
    return line.strip().rstrip(";").rstrip()


def rejoin(routing):
    """Routing lines with '+ ROUTED' on the first and 'NEW' on the rest, the last ending the net."""
    texts = [re.sub(r"^(\+ ROUTED|NEW) ", "", routing_text(line)) for line in routing if routing_text(line)]
    lines = [("      + ROUTED " if number == 0 else "      NEW ") + text for number, text in enumerate(texts)]
    if lines:
        lines[-1] += " ;"
    return lines


def read_changes(path):
    """Pin changes as net -> {'added': [(instance, pin)], 'removed': [...]}."""
    changes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in ("added", "removed"):
                fail(f"{path}:{number}: not a net, added or removed, an instance and a pin")
            net = changes.setdefault(fields[0], {"added": [], "removed": []})
            net[fields[1]].append((fields[2], fields[3]))
    if not changes:
        fail(f"{path}: no pin changes")
    return changes


def read_routing(def_file, lef):
    """The DEF with the widths, via shapes and non-default widths that its routing needs."""
    lines, sections = read_sections(def_file)
    via_rects = {}
    widths, vias = read_lef_layers(lef, via_rects)
    via_rects.update(def_via_rects(lines, sections))
    VIA_LAYERS.update(vias)
    VIA_LAYERS.update(design_vias(lines, sections))
    return lines, sections, widths, via_rects, nondefault_widths(lines, sections)


def command_prune(args):
    """Remove the wiring of existing nets that served only the pins they lost, and check what stays."""
    lines, sections, widths, via_rects, rules = read_routing(args.def_file, args.lef)
    macros = read_macro_pins(args.lef)
    placed = placements(lines, sections)
    changes = read_changes(args.changes)
    nets, order = split_nets(lines, *sections["NETS"][:2])
    for name, change in sorted(changes.items()):
        net = nets.get(name)
        if net is None:
            fail(f"changed net {name} is not in {args.def_file}")
        if not net["routing"]:
            continue
        width_of = net_width(widths, rules, net["head"])
        elements = [line for line in net["routing"] if routing_text(line)]
        metal = [metal_rects(shapes([line], width_of), via_rects) for line in elements]

        # A net that lost a pin and lies wholly on the layers given is routed
        # again in full, since what stays of it can shut in the pins that it
        # gave up.
        if change["removed"] and all(rect[0] in args.layers for rects in metal for rect in rects):
            print(f"prune: {name}: all {len(elements)} wiring pieces removed, to be routed again")
            head = net["head"][:]
            head[-1] = head[-1].rstrip().rstrip(";").rstrip() + " ;"
            nets[name] = {"head": head, "routing": []}
            continue
        kept_pins = [rect for instance, pin in connections(net["head"]) if instance != "PIN"
                     for rect in pin_rects(macros, placed, instance, pin)]
        lost_pins = [rect for instance, pin in change["removed"] for rect in pin_rects(macros, placed, instance, pin)]
        neighbours = [set() for _ in elements]
        for one in range(len(elements)):
            for other in range(one + 1, len(elements)):
                if any(touch(a, b) for a in metal[one] for b in metal[other]):
                    neighbours[one].add(other)
                    neighbours[other].add(one)
        on_kept = [any(touch(a, b) for a in rects for b in kept_pins) for rects in metal]
        on_lost = [any(touch(a, b) for a in rects for b in lost_pins) for rects in metal]

        # From each lost pin back to the first junction or kept pin. A piece
        # is a loose end when everything that still touches it touches it in
        # one place, on one layer.
        def loose(index):
            contacts = [(a[0], max(a[1], b[1]), max(a[2], b[2]), min(a[3], b[3]), min(a[4], b[4]))
                        for other in neighbours[index] - dead for a in metal[index] for b in metal[other]
                        if touch(a, b)]
            return all(touch(a, b) for a in contacts for b in contacts)

        # Only pieces on the layers given go, and none that holds up a kept
        # piece above them, so that the other masks stay as they are.
        upper = {index for index in range(len(elements)) if any(rect[0] not in args.layers for rect in metal[index])}
        is_via = [SEGMENT.match(routing_text(line)).group(13) is not None for line in elements]
        fixed = upper | {index for index in range(len(elements)) if neighbours[index] & upper and not is_via[index]}
        dead = {index for index in range(len(elements)) if on_lost[index] and not on_kept[index]}
        if dead & fixed:
            fail(f"net {name}: a piece on a lost pin reaches above {args.layers[-1]}")
        wave = set(dead)
        while wave:
            after = set()
            for index in wave:
                for other in neighbours[index] - dead - fixed:
                    if not on_kept[other] and loose(other):
                        after.add(other)
            dead |= after
            wave = after
        # A via left with a pad that touches nothing else would break the
        # layer's minimum area, so it goes too.
        def bare_pad(index):
            for layer in {rect[0] for rect in metal[index]}:
                own = [rect for rect in metal[index] if rect[0] == layer]
                if not any(touch(a, b) for other in neighbours[index] - dead for a in own for b in metal[other]) \
                        and not any(touch(a, b) for a in own for b in kept_pins):
                    return True
            return False

        again = True
        while again:
            bare = {index for index in range(len(elements)) if index not in dead and is_via[index] and bare_pad(index)}
            if bare & fixed:
                fail(f"net {name}: a via that holds up a piece above {args.layers[-1]} is left with a bare pad")
            dead |= bare
            again = bool(bare)
        alive = [index for index in range(len(elements)) if index not in dead]
        if any(on_lost[index] for index in alive):
            fail(f"net {name}: kept wiring still touches a pin that the net lost")

        # What stays must be one piece that reaches every kept pin it reached before
        if alive:
            reached, pending = {alive[0]}, [alive[0]]
            while pending:
                for other in neighbours[pending.pop()] - dead - reached:
                    reached.add(other)
                    pending.append(other)
            if len(reached) != len(alive):
                fail(f"net {name}: the kept wiring falls apart into pieces")
        before = {rect for index in range(len(elements)) if on_kept[index] for rect in kept_pins
                  if any(touch(a, rect) for a in metal[index])}
        after = {rect for index in alive for rect in kept_pins if any(touch(a, rect) for a in metal[index])}
        if before - after:
            fail(f"net {name}: pruning cut a kept pin off")
        layers = Counter(rect[0] for index in dead for rect in metal[index])
        print(f"prune: {name}: {len(dead)} of {len(elements)} wiring pieces removed"
              + (f" ({', '.join(f'{layer} {count}' for layer, count in sorted(layers.items()))})" if dead else ""))
        head = net["head"][:]
        kept = [elements[index] for index in alive]
        if kept:
            head[-1] = head[-1].rstrip().rstrip(";").rstrip()
            nets[name] = {"head": head, "routing": rejoin(kept)}
        else:
            nets[name] = {"head": head if head[-1].rstrip().endswith(";") else head[:-1] + [head[-1] + " ;"],
                          "routing": []}
    first, last, _ = sections["NETS"]
    body = [line for name in order for line in nets[name]["head"] + nets[name]["routing"]]
    write(args.out, lines[:first + 1] + body + lines[last:])
    print(f"def_splice: {len(changes)} changed nets, pruned DEF in {args.out}")


def def_via_rects(lines, sections):
    """Vias that the DEF draws as rectangles. Those made from a via rule belong to
    the supply grid, and a net that uses one fails in metal_rects."""
    found = {}
    if "VIAS" not in sections:
        return found
    first, last, _ = sections["VIAS"]
    for text in " ".join(lines[first + 1:last]).split(";"):
        name = re.match(r"\s*- (\S+)", text)
        if name and "+ RECT" in text:
            found[name.group(1)] = [
                (layer, int(left), int(bottom), int(right), int(top)) for layer, left, bottom, right, top in
                re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    return found


def metal_rects(found, via_rects):
    """The metal of a net's shapes as (layer, left, bottom, right, top)."""
    rects = []
    for shape in found:
        if shape[0] == "wire":
            _, layer, width, (x, y, extension), (x2, y2, extension2) = shape
            half = width // 2
            if y == y2:
                rects.append((layer, x - extension, y - half, x2 + extension2, y + half))
            elif x == x2:
                rects.append((layer, x - half, y - extension, x + half, y2 + extension2))
            else:
                fail(f"diagonal wire on {layer}")
        elif shape[0] == "rect":
            rects.append(shape[1:])
        else:
            _, via, x, y = shape
            if via not in via_rects:
                fail(f"no geometry for via {via}")
            rects += [(layer, x + left, y + bottom, x + right, y + top)
                      for layer, left, bottom, right, top in via_rects[via] if layer.startswith("M")]
    return rects


def gap(one, other):
    """Edge distance of two rectangles on a layer, 0 where they touch or overlap."""
    dx = max(0, other[1] - one[3], one[1] - other[3])
    dy = max(0, other[2] - one[4], one[2] - other[4])
    return (dx * dx + dy * dy) ** 0.5 if dx and dy else max(dx, dy)


def command_spacing(args):
    """The spacing of the named nets' metal to every net with a non-default spacing rule, against that rule."""
    lines, sections, widths, via_rects, rules = read_routing(args.def_file, args.lef)
    spacing_rules = nondefault_widths(lines, sections, spacing=True)
    nets, _ = split_nets(lines, *sections["NETS"][:2])
    checked_nets = read_names(args.nets)
    bucket = 2000
    ruled = {}
    for name, net in nets.items():
        rule = net_rule(net["head"])
        if rule and name not in checked_nets:
            for rect in metal_rects(shapes(net["routing"], net_width(widths, rules, net["head"])), via_rects):
                for column in range(rect[1] // bucket, rect[3] // bucket + 1):
                    for line in range(rect[2] // bucket, rect[4] // bucket + 1):
                        ruled.setdefault((rect[0], column, line), []).append((name, rule, rect))
    if not ruled:
        fail("no net with a non-default rule has wiring")
    # With a start DEF, shapes that a net had there are not new and are
    # counted apart.
    before = {}
    if args.start:
        start_lines, start_sections = read_sections(args.start)
        start_nets, _ = split_nets(start_lines, *start_sections["NETS"][:2])
        for name in checked_nets:
            if name in start_nets:
                before[name] = set(shapes(start_nets[name]["routing"], net_width(widths, rules, start_nets[name]["head"])))
    close, checked, old = {}, 0, 0
    for name in checked_nets:
        net = nets.get(name)
        if net is None or not net["routing"]:
            fail(f"net {name} is not routed in {args.def_file}")
        found = shapes(net["routing"], net_width(widths, rules, net["head"]))
        new = [shape for shape in found if shape not in before.get(name, set())]
        old += len(found) - len(new)
        for rect in metal_rects(new, via_rects):
            checked += 1
            reach = max(layers.get(rect[0], 0) for layers in spacing_rules.values())
            for column in range((rect[1] - reach) // bucket, (rect[3] + reach) // bucket + 1):
                for line in range((rect[2] - reach) // bucket, (rect[4] + reach) // bucket + 1):
                    for other, rule, other_rect in ruled.get((rect[0], column, line), []):
                        limit = spacing_rules[rule].get(rect[0])
                        distance = gap(rect, other_rect)
                        key = (name, other, rect[0])
                        if limit and distance < limit and (key not in close or distance < close[key][0]):
                            close[key] = (distance, limit, rect)
    if args.start:
        print(f"spacing: {old} shapes of these nets lie as in {args.start} and are left out")
    print(f"spacing: {checked} metal shapes of {len(checked_nets)} nets against "
          f"{len({item[0] for items in ruled.values() for item in items})} nets with a spacing rule")
    for (name, other, layer), (distance, limit, rect) in sorted(close.items()):
        print(f"  below the rule: {name} to {other} on {layer}: {distance / 1000:.3f} um, rule {limit / 1000:.3f} um, "
              f"at ({rect[1] / 1000:.3f}, {rect[2] / 1000:.3f})")
    print(f"def_splice: {'FAIL' if close else 'PASS'} spacing, {len(close)} places below a net's spacing rule")
    return 1 if close else 0


def layer_order(layer):
    match = re.match(r"^([A-Za-z]+)(\d+)$", layer)
    return (0, int(match.group(2)), match.group(1)) if match else (1, 0, layer)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    hold = commands.add_parser("hold", help=command_hold.__doc__)
    hold.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    hold.add_argument("--nets", required=True, help="file with the changed nets, one a line")
    hold.add_argument("--lef", action="append", required=True, help="LEF with layers and vias")
    hold.add_argument("--out", required=True)
    hold.add_argument("--changes", help="pin changes, one 'net added|removed instance pin' a line")
    hold.add_argument("--branch-layers", nargs="+", default=["M1", "M2", "M3", "M4"], metavar="LAYER",
                      help="layers of the kept wiring that new pins may join")
    hold.add_argument("--route-nets", help="file to list the nets that the session routes")
    hold.add_argument("--rule-spacing-layers", nargs="+", default=[], metavar="LAYER",
                      help="layers on which held nets keep the spacing of their non-default rule")
    splice = commands.add_parser("splice", help=command_splice.__doc__)
    splice.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    splice.add_argument("--routed", required=True, help="DEF of the routing session")
    splice.add_argument("--nets", required=True)
    splice.add_argument("--out", required=True)
    splice.add_argument("--append", action="store_true", help="keep the patched DEF's wiring of the changed nets")
    splice.add_argument("--lef", action="append", help="LEF of the vias, for --append")
    prune = commands.add_parser("prune", help=command_prune.__doc__)
    prune.add_argument("--def", dest="def_file", required=True, help="patched DEF with the old wiring")
    prune.add_argument("--changes", required=True, help="pin changes, one 'net added|removed instance pin' a line")
    prune.add_argument("--lef", action="append", required=True, help="technology and cell LEFs")
    prune.add_argument("--layers", nargs="+", default=["M1", "M2", "M3", "M4"], metavar="LAYER",
                       help="layers whose pieces may go")
    prune.add_argument("--out", required=True)
    spacing = commands.add_parser("spacing", help=command_spacing.__doc__)
    spacing.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    spacing.add_argument("--lef", action="append", required=True)
    spacing.add_argument("--nets", required=True, help="the nets to measure")
    spacing.add_argument("--start", help="DEF whose shapes of these nets are not measured")
    compare = commands.add_parser("compare", help=command_compare.__doc__)
    compare.add_argument("--start", required=True)
    compare.add_argument("--end", required=True)
    compare.add_argument("--lef", action="append", required=True)
    compare.add_argument("--nets", help="the changed nets, which alone may differ")
    compare.add_argument("--layers", nargs="+", metavar="LAYER", help="the layers that alone may change")
    compare.add_argument("--new-shapes", help="file to list the metal of new shapes, one 'layer box' a line")
    args = parser.parse_args()
    if args.command == "hold":
        command_hold(args)
    elif args.command == "splice":
        command_splice(args)
    elif args.command == "prune":
        command_prune(args)
    elif args.command == "spacing":
        return command_spacing(args)
    else:
        return command_compare(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
