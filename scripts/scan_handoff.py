#!/usr/bin/env python3
"""Write the scan DEF and the STIL test protocol of a level from its routed
netlist.

Every chain is traced from its scan_in bit through buffers, inverters,
lockup latches and scan flip-flops to its scan_out bit. At the top, a
partition is one segment of a chain, and its own chains are traced in the
partition's netlist. Exit code 1 on a broken, branching or looping chain, a
scan flip-flop on no chain or a missing port, 2 on an input that cannot be
read or parsed.
"""
import argparse
import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
FALLING_FLOP = re.compile(r"^SDFL")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")

# The clocks rise 9 ns into the 10 ns cycle. The inputs, applied at its
# start, then change 1 ns after the previous edge, and the outputs are
# strobed 1 ns before the next one, which is inside the windows that the
# shift SDC gives the scan ports at every corner.
PERIOD = 10
STROBE = 8
RISE = 9

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
  | (?P<bad>.)
""", re.X | re.S)


class Failure(Exception):
    def __init__(self, message, status=1):
        super().__init__(message)
        self.status = status


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = {}


class Parser:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.tokens = self.scan()
        self.advance()

    def scan(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "bad":
                self.position = match.start()
                self.fail(f"unexpected character {match.group()!r}")
            yield kind, match.group(), match.start()
        yield "end", "", len(self.text)

    def advance(self):
        self.kind, self.value, self.position = next(self.tokens)

    def fail(self, message):
        line = self.text.count("\n", 0, self.position) + 1
        raise Failure(f"cannot parse {self.path} line {line}: {message}", 2)

    def found(self):
        return repr(self.value) if self.kind != "end" else "the end of the file"

    def expect(self, value):
        if self.value != value or self.kind == "escaped":
            self.fail(f"{value!r} expected, {self.found()} found")
        self.advance()

    def identifier(self):
        if self.kind == "escaped":
            name = self.value[1:]
        elif self.kind == "name":
            name = self.value
        else:
            self.fail(f"name expected, {self.found()} found")
        self.advance()
        return name

    def number(self):
        if self.kind != "number":
            self.fail(f"number expected, {self.found()} found")
        value = int(self.value)
        self.advance()
        return value

    def modules(self):
        found = {}
        while self.kind != "end":
            if self.value != "module":
                self.fail(f"'module' expected, {self.found()} found")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.expect("module")
        module = Module(self.identifier())
        self.expect("(")
        while self.value != ")":
            module.ports.append(self.identifier())
            if self.value == ",":
                self.advance()
        self.advance()
        self.expect(";")
        while self.value != "endmodule":
            if self.kind == "end":
                self.fail("endmodule missing")
            if self.value in ("input", "output", "inout", "wire") and self.kind == "name":
                self.declaration(module)
            elif self.value == "assign" and self.kind == "name":
                self.advance()
                left = self.reference(module)
                self.expect("=")
                right = self.reference(module)
                self.expect(";")
                if len(left) != len(right):
                    self.fail(f"assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module)
        self.advance()
        return module

    def declaration(self, module):
        keyword = self.value
        self.advance()
        bounds = None
        if self.value == "[":
            self.advance()
            high = self.number()
            self.expect(":")
            low = self.number()
            self.expect("]")
            bounds = (high, low)
        while True:
            name = self.identifier()
            if bounds:
                module.ranges[name] = bounds
            if keyword != "wire":
                module.directions[name] = keyword
            if self.value != ",":
                break
            self.advance()
        self.expect(";")

    def reference(self, module):
        if self.value == "{":
            self.advance()
            bits = []
            while True:
                bits.extend(self.reference(module))
                if self.value != ",":
                    break
                self.advance()
            self.expect("}")
            return bits
        if self.kind == "constant":
            size, digits = self.value.split("'")
            self.advance()
            if digits[0] not in "bB" or not size:
                self.fail(f"constant {size}'{digits} not in sized binary")
            digits = digits[1:].replace("_", "")
            return [f"1'b{digit.lower()}" for digit in digits.rjust(int(size), "0")[-int(size):]]
        name = self.identifier()
        if self.value == "[":
            self.advance()
            high = self.number()
            low = high
            if self.value == ":":
                self.advance()
                low = self.number()
            self.expect("]")
            return bit_names(name, high, low)
        if name in module.ranges:
            return bit_names(name, *module.ranges[name])
        return [name]

    def instance(self, module):
        master = self.identifier()
        name = self.identifier()
        if name in module.instances:
            self.fail(f"instance {name} twice")
        self.expect("(")
        pins = {}
        while self.value != ")":
            self.expect(".")
            pin = self.identifier()
            self.expect("(")
            pins[pin] = [] if self.value == ")" else self.reference(module)
            self.expect(")")
            if self.value == ",":
                self.advance()
            elif self.value != ")":
                self.fail(f"',' or ')' expected, {self.found()} found")
        self.advance()
        self.expect(";")
        module.instances[name] = (master, pins)


def bit_names(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_module(path, name):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {getattr(error, 'strerror', None) or error}", 2)
    modules = Parser(path, text).modules()
    if name is None:
        if len(modules) != 1:
            raise Failure(f"{path} holds {len(modules)} modules, one expected", 2)
        return next(iter(modules.values()))
    if name not in modules:
        raise Failure(f"no module {name} in {path}", 2)
    return modules[name]


class Netlist:
    """Connectivity of one module, with nets joined across its assigns."""

    def __init__(self, module, partition=None):
        self.module = module
        self.partition = partition
        self.alias = {}
        for left, right in module.assigns:
            self.join(left, right)

        self.pins = {}
        self.loads = {}
        for name, (master, pins) in module.instances.items():
            bits = {}
            for pin, nets in pins.items():
                if partition and master == partition.module.name:
                    names = declared_bits(partition.module, pin)
                    if len(names) != len(nets):
                        raise Failure(f"pin {pin} of {name} has {len(nets)} bits, "
                                      f"{partition.module.name} has {len(names)}")
                elif len(nets) > 1:
                    names = bit_names(pin, len(nets) - 1, 0)
                else:
                    names = [pin]
                for bit, net in zip(names, nets):
                    net = self.find(net)
                    bits[bit] = net
                    self.loads.setdefault(net, []).append((name, bit))
            self.pins[name] = bits

        self.inputs = {}
        self.outputs = {}
        for port in module.ports:
            direction = module.directions.get(port)
            if direction not in ("input", "output"):
                raise Failure(f"port {port} of {module.name} is {direction or 'undeclared'}", 2)
            for bit in port_bits(module, port):
                table = self.inputs if direction == "input" else self.outputs
                table.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while root in self.alias:
            root = self.alias[root]
        while net != root:
            following = self.alias[net]
            self.alias[net] = root
            net = following
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def master(self, instance):
        return self.module.instances[instance][0]

    def driver(self, net):
        for instance, pin in self.loads.get(net, []):
            master = self.master(instance)
            if pin == "Y" and (BUFFER.match(master) or INVERTER.match(master)):
                return instance, "A", bool(INVERTER.match(master))
            if pin == "GCLK" and CLOCK_GATE.match(master):
                return instance, "CLK", False
        return None


def declared_bits(module, port):
    if port not in module.directions:
        raise Failure(f"no port {port} in {module.name}")
    if port in module.ranges:
        return bit_names(port, *module.ranges[port])
    return [port]


def port_bits(module, port):
    return sorted(declared_bits(module, port), key=lambda bit: bit_index(bit) if "[" in bit else 0)


def bit_index(bit):
    return int(bit[bit.rindex("[") + 1:-1])


class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []
        self.cells = []
        self.clocks = []
        self.tail = 0

    @property
    def length(self):
        return len(self.cells)

    @property
    def inverted(self):
        return (sum(flag for _, flag in self.cells) + self.tail) % 2


class Level:
    """The chains of one level, traced from scan_in to scan_out."""

    def __init__(self, netlist, scan_enable):
        self.netlist = netlist
        self.scan_enable = scan_enable
        module = netlist.module
        self.scan_in = port_bits(module, "scan_in")
        self.scan_out = port_bits(module, "scan_out")
        if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
            raise Failure(f"the scan ports of {module.name} are not buses")
        if len(self.scan_in) != len(self.scan_out):
            raise Failure(f"{module.name} has {len(self.scan_in)} scan inputs "
                          f"and {len(self.scan_out)} scan outputs")
        if bit_index(self.scan_in[0]) != 0 or bit_index(self.scan_out[0]) != 0:
            raise Failure(f"the scan ports of {module.name} do not count from 0")
        self.scan_outputs = set(self.scan_out)
        self.sources = {}
        self.owner = {}
        self.chains = [self.trace(index) for index in range(len(self.scan_in))]

        left = [name for name, (master, _) in module.instances.items()
                if SCAN_FLOP.match(master) and name not in self.owner]
        if left:
            raise Failure(f"scan flip-flops of {module.name} on no chain: {len(left)}, first {left[0]}")
        if netlist.partition:
            for name, (master, _) in module.instances.items():
                if master != netlist.partition.module.name:
                    continue
                for chain in netlist.partition.level.chains:
                    if (name, chain.index) not in self.owner:
                        raise Failure(f"chain {chain.index} of partition {name} on no chain of {module.name}")

    def trace(self, index):
        netlist = self.netlist
        chain = Chain(index)
        start = self.scan_in[index]
        net = netlist.find(start)
        parity = 0
        last = start
        latched = False
        while True:
            steps = self.continuations(net, set(), index, last)
            if not steps:
                raise Failure(f"chain {index} does not reach {self.scan_out[index]}: "
                              f"it stops after {last} at net {net}")
            if len(steps) > 1:
                names = ", ".join(sorted(describe(step) for step in steps))
                raise Failure(f"chain {index} branches after {last} to {names}")
            kind, name, pin, inversions, latches = steps[0]
            parity += inversions
            latched = latched or bool(latches)
            chain.elements.extend(("latch", latch, "D", "Q") for latch in latches)

            if kind == "port":
                if name != self.scan_out[index]:
                    raise Failure(f"chain {index} from {start} ends at {name}")
                chain.tail = parity % 2
                break

            if kind == "flop":
                owner = self.owner.get(name)
                if owner is not None:
                    where = "loops" if owner == index else f"meets chain {owner}"
                    raise Failure(f"chain {index} {where} at {name}")
                self.owner[name] = index
                master = netlist.master(name)
                if "QN" not in netlist.pins[name]:
                    raise Failure(f"scan flip-flop {name} on chain {index} has no QN")
                clock, inverted = self.source(name, "CLK")
                if inverted != bool(FALLING_FLOP.match(master)):
                    raise Failure(f"{name} on chain {index} takes the falling edge of {clock}")
                self.check_enable(name, "SE")
                self.add_clock(chain, clock, name, latched)
                latched = False
                chain.elements.append(("flop", name, "SI", "QN"))
                chain.cells.append((name, parity % 2))
                parity = 1
                last = name
                net = netlist.pins[name]["QN"]
                continue

            # partition segment
            inner = netlist.partition.level.chains[bit_index(pin)]
            if (name, inner.index) in self.owner:
                raise Failure(f"chain {index} meets chain {self.owner[(name, inner.index)]} "
                              f"at {name} {pin}")
            self.owner[(name, inner.index)] = index
            if len(inner.clocks) != 1:
                raise Failure(f"chain {inner.index} of partition {name} mixes clocks")
            clock, inverted = self.source(name, inner.clocks[0])
            if inverted:
                raise Failure(f"{name} on chain {index} takes the falling edge of {clock}")
            self.check_enable(name, netlist.partition.level.scan_enable)
            self.add_clock(chain, clock, name, latched)
            latched = False
            out = pin.replace("scan_in", "scan_out")
            chain.elements.append(("partition", name, pin, out, inner.length))
            first, flag = inner.cells[0]
            chain.cells.append((f"{name}/{first}", (parity + flag) % 2))
            chain.cells.extend((f"{name}/{cell}", flag) for cell, flag in inner.cells[1:])
            parity = inner.tail
            last = f"{name} {out}"
            net = netlist.pins[name].get(out)
            if net is None:
                raise Failure(f"{out} of partition {name} is not connected")

        if not chain.cells:
            raise Failure(f"chain {index} holds no scan flip-flop")
        return chain

    def add_clock(self, chain, clock, name, latched):
        if chain.clocks and chain.clocks[-1] != clock and not latched:
            raise Failure(f"chain {chain.index} changes from {chain.clocks[-1]} to {clock} "
                          f"at {name} without a lockup latch")
        if clock not in chain.clocks:
            chain.clocks.append(clock)

    def continuations(self, net, seen, index, last):
        """Every scan input reached from net through buffers, inverters and latches."""
        netlist = self.netlist
        found = [("port", bit, None, 0, []) for bit in netlist.outputs.get(net, []) if bit in self.scan_outputs]
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.master(instance)
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", instance, pin, 0, []))
            elif netlist.partition and master == netlist.partition.module.name and pin.startswith("scan_in["):
                found.append(("partition", instance, pin, 0, []))
            elif (pin == "A" and (BUFFER.match(master) or INVERTER.match(master))) or (pin == "D" and LATCH.match(master)):
                output = netlist.pins[instance].get("Q" if pin == "D" else "Y")
                if output is None:
                    continue
                if instance in seen:
                    raise Failure(f"chain {index} loops through {instance} after {last}")
                inversion = 1 if INVERTER.match(master) else 0
                latch = [instance] if pin == "D" else []
                for kind, name, end, inversions, latches in self.continuations(output, seen | {instance}, index, last):
                    found.append((kind, name, end, inversions + inversion, latch + latches))
        return found

    def check_enable(self, instance, pin):
        port, inverted = self.source(instance, pin)
        if port != self.scan_enable or inverted:
            raise Failure(f"{pin} of {instance} is driven by {'inverted ' if inverted else ''}{port}, "
                          f"not by {self.scan_enable}")

    def source(self, instance, pin):
        """The input port that drives a pin through buffers, inverters and clock gates."""
        netlist = self.netlist
        net = netlist.pins[instance].get(pin)
        if net is None:
            raise Failure(f"{pin} of {instance} is not connected")
        path = []
        inverted = False
        while True:
            if net in self.sources:
                port, tail = self.sources[net]
                inverted ^= tail
                break
            if net in netlist.inputs:
                port = netlist.inputs[net][0]
                break
            driver = netlist.driver(net)
            if driver is None or len(path) > 1000:
                raise Failure(f"{pin} of {instance} cannot be traced to a port past net {net}")
            path.append((net, inverted))
            source, source_pin, inverting = driver
            inverted ^= inverting
            net = netlist.pins[source].get(source_pin)
            if net is None:
                raise Failure(f"{pin} of {instance} stops at {source}, whose {source_pin} is open")
        for passed, before in path:
            self.sources[passed] = (port, inverted ^ before)
        return port, inverted


def describe(step):
    kind, name, pin = step[:3]
    return f"{name} {pin}" if kind == "partition" else name


def read_level(path, partition_path, top, scan_enable):
    partition = None
    if partition_path:
        partition = Netlist(read_module(partition_path, None))
        partition.level = Level(partition, scan_enable)
    netlist = Netlist(read_module(path, top), partition)
    return netlist, Level(netlist, scan_enable)


def compare_lengths(path, level):
    try:
        with open(path) as handle:
            rows = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}", 2)
    try:
        stitched = [int(row, 16) for row in rows]
    except ValueError:
        raise Failure(f"cannot parse the chain lengths in {path}", 2)
    if len(stitched) != len(level.chains):
        raise Failure(f"{path} gives {len(stitched)} chains, the netlist has {len(level.chains)}")
    for chain, count in zip(level.chains, stitched):
        if chain.length != count:
            raise Failure(f"chain {chain.index} traced with {chain.length} flops, the stitch step gave {count}")


def def_name(name):
    return re.sub(r"([\[\]/\\])", r"\\\1", name)


def stil_name(name):
    if '"' in name:
        raise Failure(f"name {name} cannot be written in STIL")
    return f'"{name}"'


def write_scandef(path, module, level):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {module.name} ;", "",
             f"SCANCHAINS {len(level.chains)} ;"]
    for chain in level.chains:
        lines.append(f"  - chain_{chain.index}")
        lines.append(f"    + PARTITION {'_'.join(chain.clocks)}")
        lines.append(f"    + START PIN {level.scan_in[chain.index]}")
        lines.append("    + ORDERED")
        for element in chain.elements:
            kind, name, pin_in, pin_out = element[:4]
            bits = ""
            if kind == "partition":
                bits = f" ( BITS {element[4]} )"
            elif kind == "latch":
                bits = " ( BITS 0 )"
            lines.append(f"      {def_name(name)} ( IN {pin_in} ) ( OUT {pin_out} ){bits}")
        lines.append(f"    + STOP PIN {level.scan_out[chain.index]} ;")
    lines += ["END SCANCHAINS", "", "END DESIGN"]
    write(path, lines)


def group(names, indent):
    lines = []
    line = ""
    for name in names:
        if line and len(line) + len(name) > 90:
            lines.append(line.rstrip())
            line = ""
        line += name + " + "
    lines.append(line[:-3])
    return ("\n" + " " * indent).join(lines)


def write_stil(path, module, level, args):
    inputs = [bit for port in module.ports if module.directions[port] == "input"
              for bit in port_bits(module, port)]
    outputs = [bit for port in module.ports if module.directions[port] == "output"
               for bit in port_bits(module, port)]
    clocks = []
    for chain in level.chains:
        clocks += [clock for clock in chain.clocks if clock not in clocks]
    held = {args.scan_enable: 1, args.test_mode: 1}
    for reset in args.reset:
        held[reset] = 1
    for port in list(held) + clocks:
        port_bits(module, port)
    count_in, count_out, count_scan = len(inputs), len(outputs), len(level.chains)
    quoted = {bit: stil_name(bit) for bit in inputs + outputs}

    # ScanEnable in a ScanChain is an extension of IEEE 1450.1, so the file declares it
    lines = ["STIL 1.0 { Design 2005; }", "", "Header {", f'  Title "{module.name} scan test protocol";', "}", "", "Signals {"]
    scan_in, scan_out = set(level.scan_in), set(level.scan_out)
    for bit in inputs:
        lines.append(f"  {quoted[bit]} In" + (" { ScanIn; }" if bit in scan_in else ";"))
    for bit in outputs:
        lines.append(f"  {quoted[bit]} Out" + (" { ScanOut; }" if bit in scan_out else ";"))
    lines += ["}", "", "SignalGroups {",
              f"  \"_pi\" = '{group([quoted[bit] for bit in inputs], 4)}';",
              f"  \"_po\" = '{group([quoted[bit] for bit in outputs], 4)}';",
              f"  \"_si\" = '{group([quoted[bit] for bit in level.scan_in], 4)}' {{ ScanIn; }}",
              f"  \"_so\" = '{group([quoted[bit] for bit in level.scan_out], 4)}' {{ ScanOut; }}",
              "}", ""]

    lines += ["Timing {", '  WaveformTable "_default_WFT_" {', f"    Period '{PERIOD}ns';", "    Waveforms {",
              "      \"_pi\" { 01N { '0ns' D/U/N; } }",
              f"      \"_po\" {{ XHL {{ '0ns' X; '{STROBE}ns' X/H/L; }} }}"]
    for clock in clocks:
        lines.append(f"      {stil_name(clock)} {{ P {{ '0ns' D; '{RISE}ns' U; }} }}")
    lines += ["    }", "  }", "}", ""]

    lines += ["ScanStructures {"]
    for chain in level.chains:
        lines += [f'  ScanChain "chain_{chain.index}" {{',
                  f"    ScanLength {chain.length};",
                  f"    ScanIn {quoted[level.scan_in[chain.index]]};",
                  f"    ScanOut {quoted[level.scan_out[chain.index]]};",
                  f"    ScanEnable {stil_name(args.scan_enable)};",
                  f"    ScanMasterClock {' '.join(stil_name(clock) for clock in chain.clocks)};",
                  f"    ScanInversion {chain.inverted};",
                  "    ScanCells"]
        for cell, flag in chain.cells:
            lines.append(f"      {'! ' if flag else ''}{stil_name(cell)}")
        lines[-1] += ";"
        lines.append("  }")
    lines += ["}", ""]

    off = " ".join(f"{stil_name(clock)} = 0;" for clock in clocks)
    hold = " ".join(f"{stil_name(port)} = {value};" for port, value in held.items())
    idle = f'C {{ "_pi" = \\r{count_in} N; "_po" = \\r{count_out} X; }}'
    pulse = " ".join(f"{stil_name(clock)} = P;" for clock in clocks)
    lines += ["Procedures {",
              '  "load_unload" {', '    W "_default_WFT_";', f"    {idle}", f"    V {{ {off} {hold} }}",
              "    Shift {", f'      V {{ "_si" = \\r{count_scan} #; "_so" = \\r{count_scan} #; {pulse} }}', "    }",
              "  }",
              '  "capture" {', '    W "_default_WFT_";', f'    C {{ "_po" = \\r{count_out} X; }}',
              f"    F {{ {stil_name(args.test_mode)} = 1; }}",
              f'    V {{ "_pi" = \\r{count_in} #; "_po" = \\r{count_out} #; }}', "  }"]
    # one capture clock at a time, since the crossings between the clocks have no hold relation
    for clock in clocks:
        lines += [f'  "capture_{clock}" {{', '    W "_default_WFT_";', f'    C {{ "_po" = \\r{count_out} X; }}',
                  f"    F {{ {stil_name(args.test_mode)} = 1; }}",
                  f'    V {{ "_pi" = \\r{count_in} #; }}',
                  f'    V {{ "_po" = \\r{count_out} #; }}',
                  f"    V {{ {stil_name(clock)} = P; }}", "  }"]
    lines += ["}", "",
              "MacroDefs {", '  "test_setup" {', '    W "_default_WFT_";', f"    {idle}",
              f"    V {{ {off} {' '.join(f'{stil_name(port)} = 1;' for port in [args.test_mode] + args.reset)} }}",
              "  }", "}"]
    write(path, lines)


def write(path, lines):
    partial = path + ".partial"
    try:
        with open(partial, "w") as out:
            out.write("\n".join(lines) + "\n")
    except OSError as error:
        raise Failure(f"cannot write {path}: {error.strerror}", 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--partition", help="routed netlist of the partition that the level instantiates")
    parser.add_argument("--scandef", required=True)
    parser.add_argument("--stil", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--reset", action="append", default=[], help="active-low reset, held high in test")
    parser.add_argument("--lengths", help="chain lengths of the stitch step, one hex line a chain")
    args = parser.parse_args()

    try:
        netlist, level = read_level(args.netlist, args.partition, args.top, args.scan_enable)
        if args.lengths:
            compare_lengths(args.lengths, level)
        write_scandef(args.scandef, netlist.module, level)
        write_stil(args.stil, netlist.module, level, args)
    except Failure as failure:
        for path in (args.scandef, args.stil):
            if os.path.exists(path + ".partial"):
                os.remove(path + ".partial")
        print(f"scan handoff: {failure}")
        sys.exit(failure.status)
    for path in (args.scandef, args.stil):
        os.replace(path + ".partial", path)

    lengths = sorted(chain.length for chain in level.chains)
    flops = sum(lengths)
    clocks = {}
    for chain in level.chains:
        for clock in chain.clocks:
            clocks[clock] = clocks.get(clock, 0) + 1
    inside = ""
    if netlist.partition:
        count = sum(1 for master, _ in netlist.module.instances.values()
                    if master == netlist.partition.module.name)
        inside = f", {count * sum(c.length for c in netlist.partition.level.chains)} of them in {count} partitions"
    print(f"scan handoff: {netlist.module.name}: {len(lengths)} chains, {flops} flops{inside}, "
          f"{lengths[0]} to {lengths[-1]} a chain, {sum(c.inverted for c in level.chains)} inverted, "
          + ", ".join(f"{clock} {count}" for clock, count in clocks.items()))


if __name__ == "__main__":
    main()
