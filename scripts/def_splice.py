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


def read_lef_layers(paths):
    """Default wire widths and the layers of each via, from the LEF files."""
    widths, vias, layer, via = {}, {}, None, None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "LAYER" and len(fields) == 2 and via is None:
                    layer = fields[1]
                elif fields[0] == "VIA" and len(fields) >= 2:
                    via, layer = fields[1], None
                    vias[via] = []
                elif fields[0] == "END" and len(fields) == 2 and fields[1] in (layer, via):
                    layer = via = None
                elif layer and fields[0] == "WIDTH" and layer not in widths:
                    widths[layer] = round(float(fields[1]) * 1000)
                elif via and fields[0] == "LAYER":
                    vias[via].append(fields[1].rstrip(";"))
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


def nondefault_widths(lines, sections):
    rules, name = {}, None
    if "NONDEFAULTRULES" not in sections:
        return rules
    first, last, _ = sections["NONDEFAULTRULES"]
    for line in lines[first + 1:last]:
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
            rules[name] = {}
        match = re.match(r"\+ LAYER (\w+) WIDTH (\d+)", text)
        if match:
            rules[name][match.group(1)] = int(match.group(2))
    return rules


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
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", " ".join(head))
    layers = rules.get(rule.group(1), {}) if rule else {}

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
    """Every net but the changed ones goes to SPECIALNETS with its shapes as special wires."""
    lines, sections = read_sections(args.def_file)
    changed = set(read_names(args.nets))
    widths, vias = read_lef_layers(args.lef)
    VIA_LAYERS.update(vias)
    VIA_LAYERS.update(design_vias(lines, sections))
    rules = nondefault_widths(lines, sections)
    nets, order = split_nets(lines, *sections["NETS"][:2])
    missing = changed - set(nets)
    if missing:
        fail(f"changed nets not in {args.def_file}: {sorted(missing)}")
    kept, held = [], []
    for name in order:
        net = nets[name]
        if name in changed:
            if net["routing"]:
                fail(f"changed net {name} still has wiring")
            kept += net["head"]
            continue
        head = [re.sub(r" \+ NONDEFAULTRULE \S+", "", line) for line in net["head"]]
        head[-1] = head[-1].rstrip().rstrip(";").rstrip()
        routing = special_routing(shapes(net["routing"], net_width(widths, rules, net["head"])))
        held += head + routing
        held[-1] += " ;"
    first, last, count = sections["SPECIALNETS"]
    net_first, net_last, _ = sections["NETS"]
    if not net_first > last:
        fail("NETS must follow SPECIALNETS")
    result = (lines[:first] + [f"SPECIALNETS {count + len(order) - len(changed)} ;"] + lines[first + 1:last]
              + held + lines[last:net_first] + [f"NETS {len(changed)} ;"] + kept + lines[net_last:])
    write(args.out, result)
    print(f"def_splice: {len(order) - len(changed)} nets held as special nets, {len(changed)} left to route")


def command_splice(args):
    """The changed nets' wiring from the routed session's DEF, put into the patched DEF."""
    lines, sections = read_sections(args.def_file)
    routed_lines, routed_sections = read_sections(args.routed)
    changed = read_names(args.nets)
    nets, order = split_nets(lines, *sections["NETS"][:2])
    routed, routed_order = split_nets(routed_lines, *routed_sections["NETS"][:2])
    if sorted(routed_order) != sorted(changed):
        fail(f"{args.routed}: its regular nets are not the changed nets: {sorted(set(routed_order) ^ set(changed))}")
    for name in changed:
        if nets[name]["routing"]:
            fail(f"{args.def_file}: changed net {name} has wiring")
        if not routed[name]["routing"]:
            fail(f"{args.routed}: net {name} is not routed")
        if connections(nets[name]["head"]) != connections(routed[name]["head"]):
            fail(f"net {name} has other pins in {args.routed}")
        head = nets[name]["head"][:]
        head[-1] = head[-1].rstrip().rstrip(";").rstrip()
        nets[name] = {"head": head, "routing": routed[name]["routing"]}
    first, last, _ = sections["NETS"]
    body = [line for name in order for line in nets[name]["head"] + nets[name]["routing"]]
    write(args.out, lines[:first + 1] + body + lines[last:])
    print(f"def_splice: {len(changed)} nets spliced into {args.out}")


def connections(head):
    text = " ".join(line.strip() for line in head)
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text))


def components(lines, sections):
    first, last, _ = sections["COMPONENTS"]
    return sorted(line.strip() for line in lines[first + 1:last])


def command_compare(args):
    """Nets whose pins or wiring differ, and the layers of the shapes that changed."""
    widths, vias = read_lef_layers(args.lef)
    start_lines, start_sections = read_sections(args.start)
    end_lines, end_sections = read_sections(args.end)
    via_layers = dict(vias)
    via_layers.update(design_vias(start_lines, start_sections))
    via_layers.update(design_vias(end_lines, end_sections))
    rules = nondefault_widths(start_lines, start_sections)
    start, _ = split_nets(start_lines, *start_sections["NETS"][:2])
    end, _ = split_nets(end_lines, *end_sections["NETS"][:2])
    problems = []

    if set(start) != set(end):
        problems.append(f"nets added or removed: {sorted(set(start) ^ set(end))}")
    rewired, rerouted, layers, via_shapes = [], [], Counter(), Counter()
    for name in sorted(set(start) & set(end)):
        before, after = start[name], end[name]
        if connections(before["head"]) != connections(after["head"]):
            rewired.append(name)
        old = Counter(shapes(before["routing"], net_width(widths, rules, before["head"])))
        new = Counter(shapes(after["routing"], net_width(widths, rules, after["head"])))
        if old != new:
            rerouted.append(name)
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
    print("shapes changed by layer, as wires and as parts of vias:")
    for layer in sorted(set(layers) | set(via_shapes), key=layer_order):
        print(f"  {layer}: {layers[layer]} wires, {via_shapes[layer]} via shapes")
    every = set(widths) | {layer for names in via_layers.values() for layer in names}
    unchanged = sorted(every - set(layers) - set(via_shapes), key=layer_order)
    print("layers without a change: " + ", ".join(unchanged))
    if args.nets:
        expected = set(read_names(args.nets))
        for name in sorted(set(rerouted) - expected):
            problems.append(f"net {name} was rerouted but is not a changed net")
        for name in sorted(set(rewired) - expected):
            problems.append(f"net {name} has other pins but is not a changed net")
        for name in sorted(expected - set(rerouted) - set(rewired)):
            problems.append(f"changed net {name} is the same in both DEFs")
    for problem in problems:
        print(f"problem: {problem}")
    print(f"def_splice: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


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
    splice = commands.add_parser("splice", help=command_splice.__doc__)
    splice.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    splice.add_argument("--routed", required=True, help="DEF of the routing session")
    splice.add_argument("--nets", required=True)
    splice.add_argument("--out", required=True)
    compare = commands.add_parser("compare", help=command_compare.__doc__)
    compare.add_argument("--start", required=True)
    compare.add_argument("--end", required=True)
    compare.add_argument("--lef", action="append", required=True)
    compare.add_argument("--nets", help="the changed nets, which alone may differ")
    args = parser.parse_args()
    if args.command == "hold":
        command_hold(args)
    elif args.command == "splice":
        command_splice(args)
    else:
        return command_compare(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
