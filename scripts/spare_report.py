#!/usr/bin/env python3
"""Spare cells by kind, used and free, and the distance from every placed cell to the nearest free spare of each kind."""

import argparse
import gzip
import re
import sys
import time

import eco_windows
from eco_windows import master_sizes, window_grid

# Group contents, as flow_1.3/spares.tcl names them
SPARES = {
    "nand2_0": ("nand2", "NAND2x1_ASAP7_75t_R"),
    "nand2_1": ("nand2", "NAND2x1_ASAP7_75t_R"),
    "nor2_0": ("nor2", "NOR2x1_ASAP7_75t_R"),
    "nor2_1": ("nor2", "NOR2x1_ASAP7_75t_R"),
    "aoi22": ("aoi22", "AOI22x1_ASAP7_75t_R"),
    "oai22": ("oai22", "OAI22x1_ASAP7_75t_R"),
    "xor2": ("xor2", "XOR2x2_ASAP7_75t_R"),
    "inv_1": ("inv_1", "INVx1_ASAP7_75t_R"),
    "inv_4": ("inv_4", "INVx4_ASAP7_75t_R"),
    "buf_2": ("buf_2", "BUFx2_ASAP7_75t_R"),
    "buf_6": ("buf_6", "BUFx6f_ASAP7_75t_R"),
    "flop": ("flop", "SDFHx1_ASAP7_75t_R"),
    "gate": ("gate", "ICGx3_ASAP7_75t_R"),
}
TIES = {
    "tielo_a": ("tielo", "TIELOx1_ASAP7_75t_R"),
    "tielo_b": ("tielo", "TIELOx1_ASAP7_75t_R"),
    "tiehi": ("tiehi", "TIEHIx1_ASAP7_75t_R"),
}
KINDS = list(dict.fromkeys(kind for kind, _ in SPARES.values()))
# A spare is used once its output pin is on a net.
OUTPUT_PINS = {kind: "Y" for kind in KINDS} | {"flop": "QN", "gate": "GCLK"}
TIE_KINDS = list(dict.fromkeys(kind for kind, _ in TIES.values()))
LEFT_OUT = ("FILLER", "DECAP", "TAPCELL", "fakeram")
CELL = re.compile(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{")
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)$")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*);$", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b")
# Cells turned by a quarter have their width along y.
TURNED = {"E", "W", "FE", "FW"}
# Spare search buckets, in um. Half the group pitch keeps a bucket's list of
# candidate spares short.
BUCKET_UM = 8.0
LISTED_CELLS = 50


class InputError(Exception):
    pass


def read_components(path):
    """Units, die and every component as name, master, x, y and orientation, from the DEF up to its COMPONENTS end."""
    units, die, expected, components = None, None, None, []
    statement, inside = "", False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", text)][:4]
                elif text.startswith("COMPONENTS "):
                    expected = int(text.split()[1])
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            statement = f"{statement} {text}".strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                raise InputError(f"{path}:{number}: unparsed component: {statement[:120]}")
            name, master, rest = match.groups()
            place = PLACEMENT.search(rest)
            if place:
                components.append((name, master, int(place.group(2)), int(place.group(3)), place.group(4)))
            elif "UNPLACED" in rest or "+" not in rest:
                components.append((name, master, None, None, None))
            else:
                raise InputError(f"{path}:{number}: unparsed placement of {name}: {rest.strip()[:120]}")
            statement = ""
    if units is None or die is None or len(die) != 4:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    if expected is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if statement:
        raise InputError(f"{path}: unterminated component: {statement[:120]}")
    with open(path, "rb") as handle:
        handle.seek(max(0, handle.seek(0, 2) - 200))
        if b"END DESIGN" not in handle.read():
            raise InputError(f"{path}: no END DESIGN, the file is cut short")
    if len(components) != expected:
        raise InputError(f"{path}: COMPONENTS {expected} declared, {len(components)} read")
    return units, die, components


def net_pins(tokens):
    """Pins at the start of a net statement, and the index of its first option, or None while the list goes on."""
    pins, index = [], 0
    while index < len(tokens):
        if tokens[index] in ("+", ";"):
            return pins, index
        if tokens[index] != "(":
            raise ValueError(f"{tokens[index]} where a pin should start")
        try:
            close = tokens.index(")", index)
        except ValueError:
            return pins, None
        inside = tokens[index + 1:close]
        if len(inside) == 4 and inside[2:] == ["+", "SYNTHESIZED"]:
            inside = inside[:2]
        if len(inside) != 2:
            raise ValueError(f"pin ( {' '.join(inside)[:120]} )")
        pins.append((inside[0], inside[1]))
        index = close + 1
    return pins, None


def read_nets(path, components, outputs):
    """Net of each pin in outputs, given as (component, pin), from the DEF's NETS section."""
    known = {component[0] for component in components}
    found, expected, count = {}, None, 0
    net, header, routing = None, None, False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if expected is None:
                if text.startswith("NETS "):
                    expected = int(text.split()[1])
                continue

            # Wiring and options up to the statement's end
            if routing:
                if text.startswith(("- ", "END NETS")):
                    raise InputError(f"{path}:{number}: net {net} has no closing semicolon")
                if text.endswith(";"):
                    routing = False
                continue

            if header is None:
                if not text:
                    continue
                if text.startswith("END NETS"):
                    break
                if not text.startswith("- ") or len(text.split()) < 2:
                    raise InputError(f"{path}:{number}: unparsed net line: {text[:120]}")
                tokens = text.split()
                net, header = tokens[1], tokens[2:]
                count += 1
            else:
                if text.startswith(("- ", "END NETS")):
                    raise InputError(f"{path}:{number}: pin list of net {net} not closed")
                header.extend(text.split())
            try:
                pins, options = net_pins(header)
            except ValueError as error:
                raise InputError(f"{path}:{number}: unparsed pin list of net {net}: {error}")
            if options is None:
                continue

            for instance, pin in pins:
                if instance == "PIN":
                    continue
                if instance not in known:
                    raise InputError(f"{path}:{number}: net {net} has a pin of {instance}, which is no component")
                if (instance, pin) in outputs:
                    if (instance, pin) in found:
                        raise InputError(f"{path}:{number}: {instance} {pin} is on nets "
                                         f"{found[instance, pin]} and {net}")
                    found[instance, pin] = net
            routing = not text.endswith(";")
            header = None
        else:
            if expected is None:
                raise InputError(f"{path}: no NETS section")
            raise InputError(f"{path}: no END NETS")
    if count != expected:
        raise InputError(f"{path}: NETS {expected} declared, {count} read")
    return found


def power_in_nw(text, path):
    match = re.fullmatch(r'"?\s*([\d.]+)\s*([munpf]?)W\s*"?', text.strip())
    if not match:
        raise InputError(f"{path}: unparsed leakage_power_unit {text.strip()}")
    scale = {"": 1e9, "m": 1e6, "u": 1e3, "n": 1.0, "p": 1e-3, "f": 1e-6}
    return float(match.group(1)) * scale[match.group(2)]


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for brace in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return brace.end()
    raise InputError("unbalanced braces")


def read_leakage(liberty_files, masters):
    """Leakage of each master in nW, and where the figure came from."""
    leakage = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r"\bleakage_power_unit\s*:\s*([^;]+);", text)
        if not unit:
            raise InputError(f"{path}: no leakage_power_unit")
        scale = power_in_nw(unit.group(1), path)
        for header in CELL.finditer(text):
            master = header.group(1)
            if master not in masters:
                continue
            try:
                body = text[header.end() - 1:group_end(text, header.end() - 1)]
            except InputError as error:
                raise InputError(f"{path}: cell {master}: {error}")
            total = re.search(r"\bcell_leakage_power\s*:\s*([-\d.eE+]+)\s*;", body)
            if total:
                value, source = float(total.group(1)), "cell_leakage_power"
            else:
                # The ASAP7 libraries give no cell_leakage_power. Their
                # leakage_power group without a when condition holds the
                # average over the input states, so we take that one.
                values = []
                for group in re.finditer(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}", body):
                    if re.search(r"\bwhen\s*:", group.group(1)):
                        continue
                    figure = re.search(r"\bvalue\s*:\s*([-\d.eE+]+)\s*;", group.group(1))
                    if not figure:
                        raise InputError(f"{path}: cell {master}: leakage_power without a value")
                    values.append(float(figure.group(1)))
                if not values:
                    raise InputError(f"{path}: cell {master}: no cell_leakage_power and no leakage_power without when")
                value, source = sum(values), "leakage_power without when"
            if master in leakage and abs(leakage[master][0] - value * scale) > 1e-9:
                raise InputError(f"{path}: cell {master} is also in {leakage[master][2]} with another leakage")
            leakage[master] = (value * scale, source, path)
    missing = sorted(set(masters) - set(leakage))
    if missing:
        raise InputError(f"no Liberty cell for {', '.join(missing)}")
    return leakage


def find_spares(components):
    """Spares and ties by group, and every other component."""
    groups, others = {}, []
    for component in components:
        name, master = component[0], component[1]
        if not name.startswith("spare_"):
            others.append(component)
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in SPARES and match.group(2) not in TIES:
            raise InputError(f"{name}: a spare name of no known kind")
        role = match.group(2)
        expected = (SPARES.get(role) or TIES[role])[1]
        if master != expected:
            raise InputError(f"{name} is a {master}, not a {expected}")
        if component[2] is None:
            raise InputError(f"{name} is not placed")
        cells = groups.setdefault(match.group(1), {})
        if role in cells:
            raise InputError(f"{name} is in its group twice")
        cells[role] = component
    return groups, others


def nearest(cells, spares, bucket):
    """Distance from each cell centre to the nearest spare, and the spare's index."""
    buckets = {}
    for index, (x, y) in enumerate(spares):
        buckets.setdefault((int(x // bucket), int(y // bucket)), []).append(index)

    by_bucket = {}
    for index, (x, y) in enumerate(cells):
        by_bucket.setdefault((int(x // bucket), int(y // bucket)), []).append(index)
    result = [None] * len(cells)
    for (column, row), members in by_bucket.items():
        left = min(cells[i][0] for i in members)
        right = max(cells[i][0] for i in members)
        bottom = min(cells[i][1] for i in members)
        top = max(cells[i][1] for i in members)

        # Widen the ring until the nearest of its spares for the worst placed
        # cell of the bucket is closer than anything outside the ring.
        limit = max(max(abs(i - column), abs(j - row)) for i, j in buckets)
        candidates, ring = [], 0
        while True:
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) == ring:
                        candidates.extend(buckets.get((i, j), ()))
            if candidates:
                reach = min(max(abs(spares[s][0] - left), abs(spares[s][0] - right))
                            + max(abs(spares[s][1] - bottom), abs(spares[s][1] - top)) for s in candidates)
                if reach <= ring * bucket:
                    break
            if ring >= limit:
                break
            ring += 1
        candidates = [s for s in candidates
                      if max(left - spares[s][0], 0, spares[s][0] - right)
                      + max(bottom - spares[s][1], 0, spares[s][1] - top) <= reach]
        points = [(spares[s][0], spares[s][1], s) for s in candidates]
        for i in members:
            x, y = cells[i]
            result[i] = min((abs(x - a) + abs(y - b), s) for a, b, s in points)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the masters' sizes")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file at TT, .lib or .lib.gz")
    parser.add_argument("--radius", type=float, required=True, help="largest distance to a spare of each kind, um")
    parser.add_argument("--window", type=float, default=10.0, help="window size, um")
    parser.add_argument("--list-used-gaps", action="store_true",
                        help="list, rather than fail, cells beyond R only since spares were used")
    args = parser.parse_args()
    started = time.monotonic()

    try:
        units, die, components = read_components(args.def_path)
        sizes = master_sizes(args.lef)
        unknown = sorted({master for _, master, *_ in components} - set(sizes))
        if unknown:
            raise InputError(f"no LEF size for {', '.join(unknown[:5])}")
        groups, others = find_spares(components)
        outputs = {(component[0], OUTPUT_PINS[SPARES[role][0]]): component[0]
                   for members in groups.values() for role, component in members.items() if role in SPARES}
        used = {outputs[pin]: net for pin, net in read_nets(args.def_path, components, set(outputs)).items()}
        leakage = read_leakage(args.liberty, sorted({master for _, master in [*SPARES.values(), *TIES.values()]}))
    except (InputError, OSError, ValueError) as error:
        print(f"FAIL spare_report unparsed input: {error}")
        return 1
    eco_windows.WINDOW_UM = args.window
    width, height, columns, lines, step_x, step_y = window_grid(units, die)
    print(f"die {width} x {height} um, {columns} x {lines} windows of {step_x:.3f} x {step_y:.3f} um")
    print(f"{len(components)} components, {len(groups)} spare groups")

    def centre(component):
        _, master, x, y, orientation = component
        cell_width, cell_height = sizes[master]
        if orientation in TURNED:
            cell_width, cell_height = cell_height, cell_width
        return x / units + cell_width / 2, y / units + cell_height / 2

    # Spares by kind
    print()
    print(f"{'kind':<8} {'master':<22} {'count':>6} {'area um2':>10} {'leakage nW':>11}")
    totals = {}
    for kinds, roles, label in ((KINDS, SPARES, "spares"), (TIE_KINDS, TIES, "ties")):
        count_sum, area_sum, leakage_sum = 0, 0.0, 0.0
        for kind in kinds:
            master = next(master for role_kind, master in roles.values() if role_kind == kind)
            count = sum(1 for members in groups.values() for role in members if roles.get(role, ("",))[0] == kind)
            area = count * sizes[master][0] * sizes[master][1]
            power = count * leakage[master][0]
            print(f"{kind:<8} {master:<22} {count:>6} {area:>10.3f} {power:>11.3f}")
            count_sum, area_sum, leakage_sum = count_sum + count, area_sum + area, leakage_sum + power
        totals[label] = (count_sum, area_sum, leakage_sum)
    for label, (count, area, power) in totals.items():
        print(f"{'all ' + label:<31} {count:>6} {area:>10.3f} {power:>11.3f}")
    sources = sorted({source for _, source, _ in leakage.values()})
    print(f"leakage at TT from {', '.join(sources)}, {totals['spares'][2] / 1000:.4f} uW of spares "
          f"and {totals['ties'][2] / 1000:.4f} uW of ties")

    # Used and free spares
    kind_of = {component[0]: SPARES[role][0] for members in groups.values()
               for role, component in members.items() if role in SPARES}
    print()
    print(f"{'kind':<8} {'output':<6} {'spares':>6} {'used':>6} {'free':>6}")
    for kind in KINDS:
        count = sum(1 for name in kind_of.values() if name == kind)
        taken = sum(1 for name in used if kind_of[name] == kind)
        print(f"{kind:<8} {OUTPUT_PINS[kind]:<6} {count:>6} {taken:>6} {count - taken:>6}")
    print(f"{'all spares':<15} {len(kind_of):>6} {len(used):>6} {len(kind_of) - len(used):>6}")
    print(f"{len(used)} of {len(kind_of)} spares used, their output on a net of the DEF")
    for name in sorted(used):
        print(f"used {name} {kind_of[name]} on net {used[name]}")

    # Groups
    print()
    problems = []
    full = len(SPARES) + len(TIES)
    for group in sorted(groups):
        members = groups[group]
        points = [centre(component) for component in members.values()]
        middle_x = sorted(x for x, _ in points)[len(points) // 2]
        middle_y = sorted(y for _, y in points)[len(points) // 2]
        spread = max(abs(x - middle_x) + abs(y - middle_y) for x, y in points)
        missing = sorted((set(SPARES) | set(TIES)) - set(members))
        note = f", missing {' '.join(missing)}" if missing else ""
        print(f"group spare_{group} at {middle_x:.2f} {middle_y:.2f} um, {len(members)} cells "
              f"within {spread:.2f} um of its median{note}")
        if missing:
            problems.append(f"spare_{group} lacks {' '.join(missing)}")
    if not groups:
        print("FAIL spare_groups the layout holds no spare cells")
    elif problems:
        print(f"FAIL spare_groups {len(problems)} of {len(groups)} groups incomplete: {'; '.join(problems[:5])}")
    else:
        print(f"PASS spare_groups {len(groups)} groups of {full} cells")

    # Cells of the block
    cells = [component for component in others
             if not component[1].startswith(LEFT_OUT) and component[2] is not None]
    unplaced = [component[0] for component in others
                if not component[1].startswith(LEFT_OUT) and component[2] is None]
    if unplaced:
        print(f"{len(unplaced)} cells unplaced, {unplaced[0]} first")
    points = [centre(component) for component in cells]
    squares = [(min(columns - 1, max(0, int(x // step_x))), min(lines - 1, max(0, int(y // step_y))))
               for x, y in points]
    print(f"{len(cells)} placed cells of the block, left out: spares, ties, {', '.join(LEFT_OUT)}")

    # Distances by kind
    print()
    worst_by_window = {}
    verdicts = []
    lost = {}
    for column_index, kind in enumerate(KINDS):
        spares = [(component, centre(component)) for members in groups.values()
                  for role, component in members.items() if SPARES.get(role, ("",))[0] == kind]
        if not spares:
            verdicts.append(f"FAIL spare_radius {kind} no spare of this kind, R {args.radius:g} um")
            continue
        free = [(component, point) for component, point in spares if component[0] not in used]
        taken = len(spares) - len(free)
        if not free:
            before = nearest(points, [point for _, point in spares], BUCKET_UM)
            count = sum(1 for value, _ in before if value <= args.radius)
            print(f"{kind}: all {taken} spares used, {count} cells beyond R {args.radius:g} um since spares were used")
            verdicts.append(f"FAIL spare_radius {kind} beyond R since spares were used: no free spare, "
                            f"all {taken} used, R {args.radius:g} um")
            lost[kind] = (count, None)
            continue
        found = nearest(points, [point for _, point in free], BUCKET_UM)
        for square, (distance, _) in zip(squares, found):
            row = worst_by_window.setdefault(square, [None] * len(KINDS))
            if row[column_index] is None or distance > row[column_index]:
                row[column_index] = distance
        worst = max(range(len(found)), key=lambda i: found[i][0])
        distance, spare = found[worst]
        note = f", {taken} of {len(spares)} used" if taken else ""
        print(f"{kind}: worst {distance:.2f} um at {cells[worst][0]} ({points[worst][0]:.2f} {points[worst][1]:.2f} um) "
              f"in window {squares[worst][0]},{squares[worst][1]}, nearest {free[spare][0][0]}{note}")

        # Cells that only a used spare kept within R
        beyond = [i for i, (value, _) in enumerate(found) if value > args.radius]
        since_used = []
        if taken and beyond:
            before = nearest(points, [point for _, point in spares], BUCKET_UM)
            since_used = [i for i in beyond if before[i][0] <= args.radius]
        if since_used:
            since_used.sort(key=lambda i: (-found[i][0], cells[i][0]))
            first = since_used[0]
            excess = found[first][0] - args.radius
            lost[kind] = (len(since_used), found[first][0])
            print(f"{kind}: {len(since_used)} cells beyond R {args.radius:g} um since spares were used, "
                  f"worst {found[first][0]:.2f} um ({excess:.2f} um over)")
            for i in since_used[:LISTED_CELLS]:
                print(f"  {cells[i][0]} {found[i][0]:.2f} um ({points[i][0]:.2f} {points[i][1]:.2f} um) "
                      f"from {free[found[i][1]][0][0]}, {before[i][0]:.2f} um from used {spares[before[i][1]][0][0]}")
            if len(since_used) > LISTED_CELLS:
                print(f"  and {len(since_used) - LISTED_CELLS} more")
            others_beyond = len(beyond) - len(since_used)
            # After a fix the lost cells are listed, not failed, with --list-used-gaps
            listed = args.list_used_gaps and not len(beyond) - len(since_used)
            verdict = (f"{'LISTED' if listed else 'FAIL'} spare_radius {kind} beyond R since spares were used: "
                       f"{len(since_used)} of {len(found)} "
                       f"cells, worst {found[first][0]:.2f} um ({excess:.2f} um over R {args.radius:g} um) "
                       f"at {cells[first][0]} from {free[found[first][1]][0][0]}")
            if others_beyond:
                verdict += f", and {others_beyond} cells beyond R with the used spares counted as free"
            verdicts.append(verdict)
        elif beyond:
            verdicts.append(f"FAIL spare_radius {kind} worst {distance:.2f} um at {cells[worst][0]} "
                            f"in window {squares[worst][0]},{squares[worst][1]} from {free[spare][0][0]}, "
                            f"{len(beyond)} of {len(found)} cells beyond R {args.radius:g} um")
        else:
            source = f" from {len(free)} free spares" if taken else ""
            verdicts.append(f"PASS spare_radius {kind} worst {distance:.2f} um over {len(found)} cells{source}, "
                            f"R {args.radius:g} um")

    # Windows
    if worst_by_window:
        print()
        print(f"{'window':<8} {'cells':>5} " + " ".join(f"{kind:>6}" for kind in KINDS) + "  worst")
        counts = {}
        for square in squares:
            counts[square] = counts.get(square, 0) + 1
        for square in sorted(worst_by_window):
            row = worst_by_window[square]
            figures = " ".join(f"{value:>6.2f}" if value is not None else f"{'-':>6}" for value in row)
            known = [(value, kind) for value, kind in zip(row, KINDS) if value is not None]
            value, kind = max(known)
            print(f"{square[0]:>3},{square[1]:<4} {counts[square]:>5} {figures}  {kind} {value:.2f}")

    print()
    for line in verdicts:
        print(line)
    seconds = time.monotonic() - started
    reasons = []
    if not groups:
        reasons.append("no spare cells")
    if problems:
        reasons.append(f"{len(problems)} groups incomplete")
    if unplaced:
        reasons.append(f"{len(unplaced)} cells unplaced")
    listed = [line for line in verdicts if line.startswith("LISTED ")]
    if lost and not listed:
        figures = "; ".join(f"{kind} {count} cells, worst {worst:.2f} um, {worst - args.radius:.2f} um over"
                            if worst is not None else f"{kind} {count} cells, no free spare left"
                            for kind, (count, worst) in lost.items())
        reasons.append(f"R {args.radius:g} um no longer holds everywhere since {len(used)} spares were used "
                       f"({figures})")
    failing = sum(line.startswith("FAIL ") for line in verdicts)
    if failing:
        reasons.append(f"{failing} of {len(KINDS)} kinds fail")
    if reasons:
        print(f"FAIL spare_report {', '.join(reasons)}, {len(groups)} groups, R {args.radius:g} um, in {seconds:.1f} s")
        return 1
    source = f" from {len(kind_of) - len(used)} free spares with {len(used)} used" if used else ""
    if listed:
        figures = "; ".join(f"{kind} {count} cells, worst {worst:.2f} um" for kind, (count, worst) in lost.items())
        print(f"PASS spare_report {len(groups)} groups, {len(KINDS) - len(listed)} kinds within R {args.radius:g} um "
              f"of {len(cells)} cells{source}; {len(listed)} kinds beyond R since spares were used, listed "
              f"({figures}), in {seconds:.1f} s")
        return 0
    print(f"PASS spare_report {len(groups)} groups, {len(KINDS)} kinds within R {args.radius:g} um "
          f"of {len(cells)} cells{source}, in {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
