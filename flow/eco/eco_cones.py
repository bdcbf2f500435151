#!/usr/bin/env python3
"""Find the logic that an ECO changes, and write it as edits of the layout.

Every input pin of a register, clock gate or macro and every output port of
the two synthesized netlists (base and ECO) is an end point. Synthesis
restructures logic far from the change, so the end points are compared by
function, not structure: both netlists are simulated on the same random
values of their register outputs, ports and macro outputs, and an end point
changes when its values differ. A difference that no pattern reaches goes
unseen here, and the equivalence proof of the routed ECO netlist fails on
it. The ECO netlist's cones of the changed end points and of the new
flip-flops are written as new cells, with their leaves named by the
layout's registers and ports, for flow/eco/eco_layout.tcl.
"""
import argparse
import gzip
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC_DFF)")
CLOCK_PINS = {"CLK"}
PATTERNS = 2048
MASK = (1 << PATTERNS) - 1
CELL_SUFFIX = re.compile(r"(x\d+(p\d+)?[a-z]*)?_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"eco_cones: {message}")
    sys.exit(1)


def read_lefs(paths):
    """Pin directions of every macro: {master: {pin: 'INPUT'|'OUTPUT'|...}}."""
    masters = {}
    for path in paths:
        master = pin = None
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    masters[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return masters


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=]")


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.ports = {}                # bit -> direction
        self.ranges = {}               # vector name -> (msb, lsb)
        self.cells = {}                # instance -> (master, {pin bit: net bit})
        self.alias = {}
        self.read(path, top)
        self.index()

    def read(self, path, top):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
        position = 0

        def expect(value):
            nonlocal position
            if tokens[position] != value:
                fail(f"{path}: '{value}' expected, '{tokens[position]}' found")
            position += 1

        while position < len(tokens) and not (tokens[position] == "module" and tokens[position + 1] == top):
            position += 1
        if position >= len(tokens):
            fail(f"{path}: no module {top}")
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1

        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                bounds = None
                if tokens[position] == "[":
                    bounds = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = tokens[position]
                    position += 1
                    if bounds:
                        self.ranges[name] = bounds
                    if word != "wire":
                        for bit in self.bits(name, bounds):
                            self.ports[bit] = word
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif word == "assign":
                position += 1
                left, position = self.expression(tokens, position)
                expect("=")
                right, position = self.expression(tokens, position)
                expect(";")
                if len(left) != len(right):
                    fail(f"{path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.alias[target] = source
            else:
                master, instance = word, tokens[position + 1]
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    if tokens[position] == ")":
                        bits = []
                    else:
                        bits, position = self.expression(tokens, position)
                    expect(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                if instance in self.cells:
                    fail(f"{path}: instance {instance} twice")
                self.cells[instance] = (master, pins)

    @staticmethod
    def bits(name, bounds):
        if not bounds:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self, tokens, position):
        if tokens[position] == "{":
            position += 1
            bits = []
            while True:
                part, position = self.expression(tokens, position)
                bits.extend(part)
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != "}":
                    fail(f"{self.path}: '}}' expected, '{tokens[position]}' found")
                return bits, position + 1
        token = tokens[position]
        position += 1
        constant = re.fullmatch(r"(\d+)'([bBhHdD])([0-9a-fA-F_]+)", token)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant.group(2).lower()])
            return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)], position
        if tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                return self.bits(token, (high, low)), position + 5
            return [f"{token}[{high}]"], position + 3
        return self.bits(token, self.ranges.get(token)), position

    def net(self, bit):
        seen = 0
        while bit in self.alias:
            bit = self.alias[bit]
            seen += 1
            if seen > 1000:
                fail(f"{self.path}: assign loop at {bit}")
        return bit

    def index(self):
        self.driver = {}
        for instance, (master, pins) in self.cells.items():
            for pin, bit in pins.items():
                bit = self.net(bit)
                pins[pin] = bit
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[self.net(bit)] = ("port", bit)


class Design:
    """A netlist with its cell kinds, simulated on random values of its leaves."""

    def __init__(self, netlist, lefs, functions):
        self.netlist = netlist
        self.kind = {}
        self.pins_in = {}
        self.function = {}
        for instance, (master, pins) in netlist.cells.items():
            if master not in lefs:
                fail(f"{netlist.path}: no LEF for {master} ({instance})")
            if master.startswith("TIEHI"):
                kind = "tie1"
            elif master.startswith("TIELO"):
                kind = "tie0"
            elif SEQUENTIAL.match(master) or not master.endswith(("_R", "_L", "_SL")):
                kind = "box"
            elif master.startswith("BUF"):
                kind = "buffer"
            else:
                kind = "logic"
            self.kind[instance] = kind
            directions = lefs[master]
            inputs = []
            for pin, bit in pins.items():
                direction = directions.get(pin, directions.get(pin.split("[")[0]))
                if direction is None:
                    fail(f"{netlist.path}: {master} has no pin {pin}")
                if direction == "OUTPUT" and not bit.startswith("1'b"):
                    if bit in netlist.driver:
                        fail(f"{netlist.path}: {bit} has two drivers")
                    netlist.driver[bit] = (instance, pin)
                elif direction == "INPUT":
                    inputs.append((pin, bit))
            self.pins_in[instance] = sorted(inputs)
            if kind in ("logic", "buffer"):
                if master not in functions:
                    fail(f"no Liberty function for {master}")
                self.function[instance] = functions[master]
        self.values = {}

    def inputs(self, instance):
        return self.pins_in[instance]

    def source(self, bit):
        """The net's leaf or driving cell, through buffers: (kind, ...)."""
        while True:
            if bit.startswith("1'b"):
                return ("const", bit[-1])
            driver = self.netlist.driver.get(bit)
            if driver is None:
                return ("undriven", bit)
            if driver[0] == "port":
                return ("port", driver[1])
            instance, pin = driver
            kind = self.kind[instance]
            if kind == "buffer":
                bit = self.pins_in[instance][0][1]
                continue
            if kind in ("tie0", "tie1"):
                return ("const", kind[-1])
            if kind == "box":
                return ("leaf", instance, pin)
            return ("cell", instance, pin)

    def value(self, bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            source = self.source(top)
            if source[0] != "cell":
                if source[0] == "const":
                    self.values[top] = MASK if source[1] == "1" else 0
                else:
                    self.values[top] = random.Random(repr(source)).getrandbits(PATTERNS)
                stack.pop()
                continue
            instance, pin = source[1], source[2]
            inputs = self.pins_in[instance]
            waiting = [net for _, net in inputs if net not in self.values]
            if waiting:
                if len(stack) > 200000:
                    fail(f"{self.netlist.path}: combinational loop near {instance}")
                stack.extend(waiting)
                continue
            known = {name: self.values[net] for name, net in inputs}
            self.values[top] = self.function[instance][pin](known) & MASK
            stack.pop()
        return self.values[bit]

    def leaves(self, bit, limit=5000):
        """Register outputs and ports in the fan-in cone of a net."""
        found = set()
        stack = [bit]
        seen = set()
        while stack and len(seen) < limit:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.source(net)
            if source[0] == "cell":
                stack.extend(bit for _, bit in self.pins_in[source[1]])
            elif source[0] in ("leaf", "port"):
                found.add(source[1])
        return found

    def partner(self, instance, added):
        """The register of the same clock whose data input shares most leaves
        with this one's, as a place in the clock tree and scan chain."""
        pins = self.netlist.cells[instance][1]
        clock = self.source(pins["CLK"])
        wanted = self.leaves(pins["D"]) - {instance}
        best, score = None, 0
        for other, kind in sorted(self.kind.items()):
            if kind != "box" or other in added or other == instance:
                continue
            master, other_pins = self.netlist.cells[other]
            if not master.startswith("DFF") or self.source(other_pins.get("CLK", "")) != clock:
                continue
            shared = len(wanted & (self.leaves(other_pins["D"]) - {other}))
            if shared > score:
                best, score = other, shared
        return best

    def end_points(self):
        points = {}
        for instance, kind in self.kind.items():
            if kind != "box":
                continue
            for pin, bit in self.pins_in[instance]:
                points[(instance, pin)] = self.value(bit)
        for bit, direction in self.netlist.ports.items():
            if direction == "output":
                points[("port", bit)] = self.value(self.netlist.net(bit))
        return points


def read_functions(paths):
    """Output functions of every cell: {master: {pin: function of a dict}}."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            master = cell.group(1)
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*direction\s*:\s*output\s*;"
                                   r"\s*function\s*:\s*\"([^\"]*)\"", body):
                expression = re.sub(r"[A-Za-z_]\w*", lambda name: f"v['{name.group(0)}']", pin.group(2))
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(master, {})[pin.group(1)] = eval(f"lambda v: {expression}")
    return functions


def tcl_word(text):
    if re.search(r"[{}\s\\]", text):
        fail(f"name not written safely to Tcl: {text}")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--base", required=True, help="synthesized base netlist")
    parser.add_argument("--eco", required=True, help="synthesized ECO netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[], help="Liberty of the standard cells")
    parser.add_argument("--edits", required=True, help="Tcl file of edits")
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit", type=int, default=300, help="most new cells")
    args = parser.parse_args()

    lefs = read_lefs(args.lef)
    functions = read_functions(args.lib)
    base = Design(Netlist(args.base, args.top), lefs, functions)
    eco = Design(Netlist(args.eco, args.top), lefs, functions)
    if base.netlist.ports != eco.netlist.ports:
        fail("the ECO netlist has other ports than the base")

    base_points = base.end_points()
    eco_points = eco.end_points()
    base_boxes = {name for name, kind in base.kind.items() if kind == "box"}
    eco_boxes = {name for name, kind in eco.kind.items() if kind == "box"}
    removed = sorted(base_boxes - eco_boxes)
    if removed:
        fail(f"registers or macros removed by the ECO, which this flow does not take out: {removed[:10]}")
    added = sorted(eco_boxes - base_boxes)
    for instance in added:
        master = eco.netlist.cells[instance][0]
        if not master.startswith("DFFHQN"):
            fail(f"new instance {instance} is a {master}; only new flip-flops are built")
    for instance in sorted(eco_boxes & base_boxes):
        if CELL_SUFFIX.sub("", base.netlist.cells[instance][0]) != CELL_SUFFIX.sub("", eco.netlist.cells[instance][0]):
            fail(f"{instance} changes its cell kind")

    changed = sorted(point for point, value in eco_points.items()
                     if point[0] not in added and base_points.get(point) != value)
    clock_changes = [point for point in changed if point[1] in CLOCK_PINS]
    if clock_changes:
        fail(f"clock pins change, which this flow does not build: {clock_changes[:10]}")

    # new cells: the fan-in cones of the changed end points and of the new
    # flip-flops' data inputs, back to registers, macros, ports and constants
    netlist = eco.netlist
    cells = {}
    nets = {}

    def net_name(bit):
        if bit not in nets:
            name = "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", bit)
            while name in nets.values():
                name += "_"
            nets[bit] = name
        return nets[bit]

    def reference(bit):
        source = eco.source(bit)
        if source[0] == "const":
            return f"{{const {source[1]}}}"
        if source[0] == "port":
            return f"{{port {tcl_word(source[1])}}}"
        if source[0] == "undriven":
            fail(f"undriven net {bit} in a changed cone")
        if source[0] == "leaf" and source[1] not in added:
            return f"{{pin {tcl_word(source[1])} {tcl_word(source[2])}}}"
        instance, pin = source[1], source[2]
        driven = netlist.cells[instance][1][pin]
        if source[0] == "cell":
            work.append(instance)
        return f"{{net {tcl_word(net_name(driven))}}}"

    work = []
    end_lines = []
    for point in changed:
        instance, pin = point
        if instance == "port":
            target = f"{{port {tcl_word(pin)}}}"
            bit = netlist.net(pin)
        else:
            target = f"{{pin {tcl_word(instance)} {tcl_word(pin)}}}"
            bit = netlist.cells[instance][1][pin]
        end_lines.append(f"  {{{target} {reference(bit)}}}")

    register_lines = []
    for instance in added:
        master, pins = netlist.cells[instance]
        connections = []
        for pin, bit in sorted(pins.items()):
            if pin in CLOCK_PINS:
                source = eco.source(bit)
                if source[0] == "port":
                    connections.append(f"{pin} {{clock port {tcl_word(source[1])}}}")
                elif source[0] == "leaf" and eco.kind[source[1]] == "box" and source[1] not in added:
                    connections.append(f"{pin} {{clock pin {tcl_word(source[1])} {tcl_word(source[2])}}}")
                else:
                    fail(f"new flip-flop {instance} has no clock from a port or a clock gate")
            elif lefs[master].get(pin) == "OUTPUT":
                connections.append(f"{pin} {{net {tcl_word(net_name(bit))}}}")
            else:
                connections.append(f"{pin} {reference(bit)}")
        partner = eco.partner(instance, added)
        register_lines.append(f"  {{{tcl_word(instance)} {master} {{{' '.join(connections)}}} "
                              f"{tcl_word(partner or '-')}}}")

    cell_lines = []
    while work:
        instance = work.pop()
        if instance in cells:
            continue
        master, pins = netlist.cells[instance]
        connections = []
        for pin, bit in sorted(pins.items()):
            if lefs[master].get(pin) == "OUTPUT":
                connections.append((pin, f"{{net {tcl_word(net_name(bit))}}}"))
        cells[instance] = connections
        for pin, bit in eco.inputs(instance):
            connections.append((pin, reference(bit)))
        words = " ".join(f"{pin} {ref}" for pin, ref in connections)
        cell_lines.append(f"  {{{tcl_word('eco_' + instance.replace('.', '_'))} {master} {{{words}}}}}")

    total = len(cells) + len(added)
    with open(args.report, "w") as report:
        report.write(f"changed end points: {len(changed)}\n")
        for point in changed:
            report.write(f"  {point[0]}/{point[1]}\n")
        report.write(f"new flip-flops: {len(added)}\n")
        for instance in added:
            report.write(f"  {instance}\n")
        report.write(f"new logic cells: {len(cells)}\n")
        report.write(f"new instances: {total}\n")
    if not changed and not added:
        fail("the ECO netlist changes no end point")
    if total > args.limit:
        fail(f"{total} new instances, over the limit of {args.limit}")

    with open(args.edits, "w") as out:
        out.write("# generated by flow/eco/eco_cones.py\n")
        out.write(f"# {args.base} -> {args.eco}\n")
        out.write("set eco_registers {\n" + "\n".join(register_lines) + "\n}\n")
        out.write("set eco_cells {\n" + "\n".join(cell_lines) + "\n}\n")
        out.write("set eco_end_points {\n" + "\n".join(end_lines) + "\n}\n")
    print(f"eco_cones: {len(changed)} end points change, {len(added)} new flip-flops, "
          f"{len(cells)} new logic cells")


if __name__ == "__main__":
    main()
