#!/usr/bin/env python3
"""Copy of a routed netlist with the scan_en gate of each scan output replaced by a buffer from its chain end."""

import argparse
import csv
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.:#=])
""", re.S | re.X)
DECLARATIONS = {"input", "output", "inout", "wire"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND_GATE = re.compile(r"^AND2x")
MAX_DEPTH = 64


def fail(message):
    sys.exit(f"ungate_scan_out: {message}")


# LEF pin directions
# Supply pins are left out, so that a cell's pins are its signal pins.
def read_lef(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                    cells[macro] = {}
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif macro and pin and words[0] == "DIRECTION" and len(words) > 1:
                    cells[macro][pin] = words[1].upper()
                elif macro and pin and words[0] == "USE" and words[1:2] in (["POWER"], ["GROUND"]):
                    cells[macro][pin] = "SUPPLY"
                elif macro and words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif macro and words[0] == "END" and words[1:] == [macro]:
                    macro = None
    if not cells:
        fail(f"no MACRO in {' '.join(paths)}")
    return {cell: {pin: kind for pin, kind in pins.items() if kind != "SUPPLY"} for cell, pins in cells.items()}


# Netlist
def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            yield kind, match.group(), match.start(), match.end()
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        fail(f"cannot read the netlist at line {line}: {text[position:position + 40]!r}")


def net_name(text):
    if text.startswith("\\") and re.fullmatch(r"\\[A-Za-z_][\w$]*", text):
        return text[1:]
    return text


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.path = path
        self.instances = {}
        self.connections = {}
        self.ports = {}
        self.widths = {}
        self.assigns = {}
        self.module = None
        self.parse()

    def parse(self):
        items = list(tokens(self.text))
        index = 0

        def expect(value):
            nonlocal index
            if index >= len(items) or items[index][1] != value:
                found = items[index][1] if index < len(items) else "the end"
                fail(f"{self.path}: expected {value!r}, found {found!r}")
            index += 1

        def statement():
            nonlocal index
            start = index
            while index < len(items) and items[index][1] != ";":
                index += 1
            if index == len(items):
                fail(f"{self.path}: statement without ';' from {items[start][1]!r}")
            index += 1
            return items[start:index - 1]

        modules = 0
        while index < len(items):
            expect("module")
            modules += 1
            if modules > 1:
                fail(f"{self.path}: more than one module, expected a flat netlist")
            self.module = items[index][1]
            statement()
            while index < len(items) and items[index][1] != "endmodule":
                first = items[index]
                body = statement()
                if first[1] in DECLARATIONS:
                    self.declare(first[1], body[1:])
                elif first[1] == "assign":
                    self.assign(body[1:])
                elif first[0] in ("name", "escaped"):
                    self.instance(body, first[2], items[index - 1][3])
                else:
                    fail(f"{self.path}: unexpected statement {' '.join(item[1] for item in body[:6])}")
            expect("endmodule")
        if not self.instances:
            fail(f"{self.path}: no cell instances")

    def declare(self, kind, body):
        width = None
        if body and body[0][1] == "[":
            if len(body) < 5 or body[2][1] != ":" or body[4][1] != "]":
                fail(f"{self.path}: cannot read the range of {kind} {' '.join(item[1] for item in body[:8])}")
            high, low = int(body[1][1]), int(body[3][1])
            width = (high, low)
            body = body[5:]
        for item in body:
            if item[1] == ",":
                continue
            name = net_name(item[1])
            if kind != "wire":
                self.ports[name] = kind
            self.widths[name] = width

    def assign(self, body):
        text = [item[1] for item in body]
        if "=" not in text:
            fail(f"{self.path}: cannot read assign {' '.join(text)}")
        split = text.index("=")
        left, right = self.bits(body[:split]), self.bits(body[split + 1:])
        if len(left) != 1 or len(right) != 1:
            fail(f"{self.path}: only single-bit assigns are read, found assign {' '.join(text)}")
        self.assigns[left[0]] = right[0]

    def bits(self, expression):
        """Nets of an expression, each as (name, bit), bit None for a scalar."""
        words = [item[1] for item in expression]
        if not words:
            return []
        if words[0] == "{" and words[-1] == "}":
            nets, part = [], []
            for item in expression[1:-1]:
                if item[1] == ",":
                    nets += self.bits(part)
                    part = []
                else:
                    part.append(item)
            return nets + self.bits(part)
        if expression[0][0] == "number" and len(words) == 1:
            return [("constant", words[0])]
        if expression[0][0] in ("name", "escaped"):
            name = net_name(words[0])
            if len(words) == 1:
                width = self.widths.get(name)
                if width is None:
                    return [(name, None)]
                high, low = width
                step = -1 if high >= low else 1
                return [(name, bit) for bit in range(high, low + step, step)]
            if len(words) == 4 and words[1] == "[" and words[3] == "]":
                return [(name, int(words[2]))]
        fail(f"{self.path}: cannot read the connection {' '.join(words)}")

    def instance(self, body, start, end):
        cell, name = body[0][1], body[1][1]
        if len(body) < 4 or body[2][1] != "(" or body[-1][1] != ")":
            fail(f"{self.path}: cannot read the instance {' '.join(item[1] for item in body[:6])}")
        name = net_name(name)
        if name in self.instances:
            fail(f"{self.path}: two instances named {name}")
        pins = {}
        inner = body[3:-1]
        index = 0
        while index < len(inner):
            if inner[index][1] == ",":
                index += 1
                continue
            if inner[index][1] != "." or index + 2 >= len(inner) or inner[index + 2][1] != "(":
                fail(f"{self.path}: {name}: connections must be by name")
            pin = inner[index + 1][1]
            depth, close = 0, index + 2
            while close < len(inner):
                if inner[close][1] == "(":
                    depth += 1
                elif inner[close][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
            if close == len(inner):
                fail(f"{self.path}: {name}: unbalanced connection of {pin}")
            expression = inner[index + 3:close]
            nets = self.bits(expression)
            pins[pin] = (nets, " ".join(item[1] + (" " if item[0] == "escaped" else "") for item in expression))
            for net in nets:
                if net[0] != "constant":
                    self.connections.setdefault(net, []).append((name, pin))
            index = close + 1
        self.instances[name] = {"cell": cell, "pins": pins, "start": start, "end": end}


# Chain table
# The layout's tables escape the brackets of flop names.
def read_chains(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or not {"chain", "last"} <= set(rows[0]):
        fail(f"{path}: no chain table with the columns chain and last")
    return {int(row["chain"]): row["last"].replace("\\", "") for row in rows}


def show(net):
    name, bit = net
    return name if bit is None else f"{name}[{bit}]"


class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells

    def direction(self, name, pin):
        cell = self.netlist.instances[name]["cell"]
        if cell not in self.cells:
            fail(f"{name} is a {cell}, which no LEF given describes")
        if pin not in self.cells[cell]:
            fail(f"{name} ({cell}) has no pin {pin} in its LEF")
        return self.cells[cell][pin]

    def driver(self, net):
        """The one source of a net: ('port', name), ('assign', net) or ('cell', instance, pin)."""
        sources = []
        if net[0] in self.netlist.ports and self.netlist.ports[net[0]] == "input":
            sources.append(("port", show(net)))
        if net in self.netlist.assigns:
            sources.append(("assign", self.netlist.assigns[net]))
        for name, pin in self.netlist.connections.get(net, []):
            direction = self.direction(name, pin)
            if direction in ("OUTPUT", "INOUT"):
                sources.append(("cell", name, pin))
        if len(sources) != 1:
            fail(f"{show(net)} has {len(sources)} drivers, expected one")
        return sources[0]

    def loads(self, net):
        readers = [("assign", show(left)) for left, right in self.netlist.assigns.items() if right == net]
        return readers + [(name, pin) for name, pin in self.netlist.connections.get(net, [])
                          if self.direction(name, pin) == "INPUT"]

    def back(self, net):
        """Follows a net back through buffers and inverters to the first other source."""
        path, inverters = [], 0
        for _ in range(MAX_DEPTH):
            if net[0] == "constant":
                return net, path, inverters
            source = self.driver(net)
            if source[0] == "port":
                return source, path, inverters
            if source[0] == "assign":
                net = source[1]
                continue
            name = source[1]
            cell = self.netlist.instances[name]["cell"]
            inverter = INVERTER.match(cell)
            if not (BUFFER.match(cell) or inverter):
                return source, path, inverters
            inputs = self.inputs(name)
            if len(inputs) != 1:
                fail(f"{name} ({cell}) has {len(inputs)} inputs, expected a buffer")
            path.append(name)
            inverters += 1 if inverter else 0
            net = inputs[0][1]
        fail(f"{show(net)}: more than {MAX_DEPTH} buffers")

    def inputs(self, name):
        result = []
        for pin, (nets, _) in self.netlist.instances[name]["pins"].items():
            if self.direction(name, pin) == "INPUT":
                if len(nets) != 1:
                    fail(f"{name} pin {pin} has {len(nets)} nets")
                result.append((pin, nets[0]))
        return result

    def output(self, name):
        outputs = [(pin, nets) for pin, (nets, _) in self.netlist.instances[name]["pins"].items()
                   if self.direction(name, pin) == "OUTPUT"]
        if len(outputs) != 1 or len(outputs[0][1]) != 1:
            fail(f"{name} has {len(outputs)} outputs, expected one")
        return outputs[0][0], outputs[0][1][0]


def describe(source):
    if source[0] == "port":
        return f"port {source[1]}"
    if source[0] == "constant":
        return f"constant {source[1]}"
    return f"{source[1]} pin {source[2]}"


def ungate(netlist, tracer, chain, port, enable, buffer):
    """Checks the gate of one scan output and gives its replacement: (gate, chain end, text, report)."""
    # Port back to the gate
    source, path, inverters = tracer.back((port, chain))
    if source[0] != "cell":
        fail(f"{port}[{chain}] comes from {describe(source)} through {len(path)} cells, not from a gate")
    gate = source[1]
    cell = netlist.instances[gate]["cell"]
    inputs = tracer.inputs(gate)
    if not AND_GATE.match(cell) or len(inputs) != 2:
        fail(f"{port}[{chain}] is driven through {len(path)} cells by {gate} ({cell}), "
             f"not by a two-input AND gate")
    if inverters % 2:
        fail(f"{port}[{chain}] is driven by {gate} through {inverters} inverters")

    # Only the port behind the gate
    output_pin, gated = tracer.output(gate)
    net = gated
    for name in reversed(path):
        loads = tracer.loads(net)
        if loads != [(name, tracer.inputs(name)[0][0])]:
            fail(f"{gate} output {show(gated)} also reaches {', '.join(load[0] for load in loads)}")
        net = tracer.output(name)[1]
    if tracer.loads(net):
        fail(f"{port}[{chain}] also feeds {', '.join(load[0] for load in tracer.loads(net))}")

    # One input from scan_en, the other from a scan flop
    sources = {pin: tracer.back(net) for pin, net in inputs}
    enable_pins = [pin for pin, (source, _, _) in sources.items() if source == ("port", enable)]
    if len(enable_pins) != 1:
        fail(f"{gate} ({cell}): inputs from {', '.join(describe(item[0]) for item in sources.values())}, "
             f"expected one from {enable}")
    _, enable_path, enable_inverters = sources[enable_pins[0]]
    if enable_inverters % 2:
        fail(f"{gate} pin {enable_pins[0]} sees {enable} through {enable_inverters} inverters")
    chain_pin = next(pin for pin, _ in inputs if pin != enable_pins[0])
    end, end_path, end_inverters = sources[chain_pin]
    if end[0] != "cell":
        fail(f"{gate} pin {chain_pin} comes from {describe(end)}, not from a flop")
    flop_cell = netlist.instances[end[1]]["cell"]
    if tracer.cells.get(flop_cell, {}).get("SI") != "INPUT":
        fail(f"{gate} pin {chain_pin} comes from {end[1]} ({flop_cell}), not from a scan flop")

    # Replacement
    if tracer.cells.get(buffer) != {"A": "INPUT", "Y": "OUTPUT"}:
        fail(f"{buffer} is no cell with input A and output Y in the LEFs given")
    name = f"scan_out_ungated_{chain}"
    if name in netlist.instances:
        fail(f"an instance named {name} already exists")
    pins = netlist.instances[gate]["pins"]
    text = f"{buffer} {name} (.A({pins[chain_pin][1]}),\n    .Y({pins[output_pin][1]}));"
    report = (f"{port}[{chain}]: {gate} ({cell}) replaced by {name} ({buffer}), {len(path)} cells from the port; "
              f"{chain_pin} from {end[1]} {end[2]} through {len(end_path)} cells ({end_inverters} inverting), "
              f"{enable_pins[0]} from {enable} through {len(enable_path)} cells")
    return gate, end[1], text, report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed flat Verilog netlist")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros, repeated")
    parser.add_argument("--chain", type=int, action="append", help="one chain to ungate, repeated; every chain without it")
    parser.add_argument("--port", default="scan_out")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R", help="cell that replaces each gate")
    parser.add_argument("--chains", help="chain table traced from the layout, whose last flops must be the chain ends")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ends = read_chains(args.chains) if args.chains else None
    if ends is None:
        print("ungate_scan_out: chain ends not compared with a chain table")

    cells = read_lef(args.lef)
    netlist = Netlist(args.netlist)
    tracer = Tracer(netlist, cells)
    if netlist.ports.get(args.port) != "output" or netlist.widths.get(args.port) is None:
        fail(f"{args.netlist}: no output bus {args.port} in module {netlist.module}")
    high, low = netlist.widths[args.port]
    bits = range(min(high, low), max(high, low) + 1)
    chains = args.chain if args.chain else list(bits)
    for chain in chains:
        if chain not in bits:
            fail(f"{args.port} has no bit {chain}")
    if netlist.ports.get(args.enable) != "input":
        fail(f"{args.netlist}: no input {args.enable}")

    edits = []
    for chain in sorted(set(chains)):
        gate, end, text, report = ungate(netlist, tracer, chain, args.port, args.enable, args.buffer)
        if ends is not None and end.lstrip("\\") != ends.get(chain):
            fail(f"{args.port}[{chain}] comes from {end}, but {args.chains} ends chain {chain} at {ends.get(chain)}")
        instance = netlist.instances[gate]
        edits.append((instance["start"], instance["end"], text))
        print(report)

    # Text outside the gates is copied as it is
    output, position = [], 0
    for start, end, text in sorted(edits):
        output += [netlist.text[position:start], text]
        position = end
    output.append(netlist.text[position:])
    with open(args.output, "w") as handle:
        handle.write("".join(output))
    print(f"ungate_scan_out: {len(edits)} of {len(bits)} scan outputs ungated, written to {args.output}")


if __name__ == "__main__":
    main()
