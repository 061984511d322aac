#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
MACRO_LIBERTY = KIT / "sg13g2_sram" / "lib"


class TraceError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return LIBERTY_TOKEN.findall(text)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    tokens = liberty_tokens(text)
    root = Group("root", [])
    stack = [root]
    i = 0
    count = len(tokens)
    while i < count:
        token = tokens[i]
        if token == "}":
            stack.pop()
            if not stack:
                raise TraceError("unbalanced braces in Liberty")
            i += 1
            continue
        if token == ";":
            i += 1
            continue
        if i + 1 < count and tokens[i + 1] == ":":
            value = tokens[i + 2] if i + 2 < count else ""
            stack[-1].attributes[token] = unquote(value)
            i += 3
            continue
        if i + 1 < count and tokens[i + 1] == "(":
            j = i + 2
            args = []
            while j < count and tokens[j] != ")":
                if tokens[j] != ",":
                    args.append(unquote(tokens[j]))
                j += 1
            j += 1
            if j < count and tokens[j] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                j += 1
            i = j
            continue
        i += 1
    if len(stack) != 1:
        raise TraceError("unbalanced braces in Liberty")
    return root


IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


def expression_pins(expression):
    return set(IDENTIFIER.findall(expression))


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.bus_width = {}
        self.clock_pins = set()
        self.async_pins = set()
        self.gate_clock_pin = None
        self.flop = False
        self.sequential = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    def follower_input(self):
        # the one input of a buffer or an inverter, else None
        outputs = [pin for pin, direction in self.direction.items() if direction == "output"]
        if len(self.inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", self.function.get(outputs[0], ""))
        pin = self.inputs[0]
        if function in (pin, "!" + pin, pin + "'"):
            return pin
        return None


def read_cells(path):
    root = parse_liberty(Path(path).read_text(errors="replace"))
    cells = {}
    for library in root.children("library"):
        widths = {}
        for bus_type in library.children("type"):
            widths[bus_type.args[0]] = int(bus_type.attributes.get("bit_width", "1"))
        for group in library.children("cell"):
            cell = Cell(group.args[0])
            for pin in group.children("pin"):
                for name in pin.args:
                    direction = pin.attributes.get("direction", "")
                    if direction in ("input", "output", "inout"):
                        cell.direction[name] = direction
                    if "function" in pin.attributes:
                        cell.function[name] = pin.attributes["function"]
                    if pin.attributes.get("clock") == "true":
                        cell.clock_pins.add(name)
                    if pin.attributes.get("clock_gate_clock_pin") == "true":
                        cell.gate_clock_pin = name
            for bus in group.children("bus"):
                name = bus.args[0]
                cell.direction[name] = bus.attributes.get("direction", "")
                cell.bus_width[name] = widths.get(bus.attributes.get("bus_type"), 1)
                if bus.attributes.get("clock") == "true":
                    cell.clock_pins.add(name)
            for storage in group.children("ff") + group.children("latch"):
                cell.sequential = True
                cell.flop = cell.flop or storage.kind == "ff"
                for key in ("clocked_on", "enable"):
                    cell.clock_pins |= expression_pins(storage.attributes.get(key, ""))
                for key in ("clear", "preset"):
                    cell.async_pins |= expression_pins(storage.attributes.get(key, ""))
            if group.children("memory") or group.children("statetable") or cell.clock_pins:
                cell.sequential = True
            if "clock_gating_integrated_cell" in group.attributes:
                cell.gate_clock_pin = cell.gate_clock_pin or "CLK"
            cells[cell.name] = cell
    return cells


# netlist

VERILOG_TOKEN = re.compile(r"\\\S+|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[\[\](){},;:.=#]")


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return VERILOG_TOKEN.findall(text)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if "x" in digits.lower() or "z" in digits.lower():
        raise TraceError(f"unknown constant {token}")
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(size)
    return ["1'b1" if (number >> bit) & 1 else "1'b0" for bit in reversed(range(width))]


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.i = 0

    def peek(self, offset=0):
        index = self.i + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise TraceError("netlist ends early")
        if expected is not None and token != expected:
            raise TraceError(f"netlist: expected '{expected}', found '{token}' at token {self.i}")
        self.i += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise TraceError(f"netlist: expected a number, found '{token}'")
        return int(token)


def read_netlist(path):
    reader = Reader(verilog_tokens(Path(path).read_text(errors="replace")))
    netlist = Netlist()
    while reader.peek() is not None:
        if reader.take() != "module":
            continue
        if netlist.module is not None:
            raise TraceError("netlist holds more than one module; a flat netlist is needed")
        netlist.module = net_name(reader.take())
        reader.skip_to(";")
        read_module(reader, netlist)
    if netlist.module is None:
        raise TraceError("no module in the netlist")
    return netlist


def read_range(reader):
    if reader.peek() != "[":
        return None
    reader.take("[")
    msb = reader.number()
    reader.take(":")
    lsb = reader.number()
    reader.take("]")
    return msb, lsb


def read_module(reader, netlist):
    while True:
        token = reader.take()
        if token == "endmodule":
            return
        if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            if reader.peek() in ("wire", "reg"):
                reader.take()
            bits = read_range(reader)
            while True:
                name = net_name(reader.take())
                if bits is not None:
                    netlist.ranges[name] = bits
                if token in ("input", "output", "inout"):
                    netlist.ports[name] = token
                separator = reader.take()
                if separator == ";":
                    break
                if separator != ",":
                    raise TraceError(f"netlist: expected ',' or ';' after {name}, found '{separator}'")
        elif token == "assign":
            left = read_expression(reader, netlist)
            reader.take("=")
            right = read_expression(reader, netlist)
            reader.take(";")
            if len(left) != len(right):
                raise TraceError(f"assign of {len(right)} bits to {len(left)} bits")
            netlist.assigns.extend(zip(left, right))
        elif IDENTIFIER.fullmatch(token) or token.startswith("\\"):
            cell = net_name(token)
            if reader.peek() == "#":
                raise TraceError(f"parameters on instance of {cell} are not read")
            name = net_name(reader.take())
            reader.take("(")
            pins = {}
            while reader.peek() != ")":
                if reader.peek() == ",":
                    reader.take()
                    continue
                reader.take(".")
                pin = net_name(reader.take())
                reader.take("(")
                pins[pin] = [] if reader.peek() == ")" else read_expression(reader, netlist)
                reader.take(")")
            reader.take(")")
            reader.take(";")
            if name in netlist.instances:
                raise TraceError(f"instance {name} appears twice")
            netlist.instances[name] = (cell, pins)
        else:
            raise TraceError(f"netlist: cannot read statement at '{token}'")


def read_expression(reader, netlist):
    token = reader.take()
    if token == "{":
        bits = []
        while True:
            bits.extend(read_expression(reader, netlist))
            separator = reader.take()
            if separator == "}":
                return bits
            if separator != ",":
                raise TraceError(f"netlist: '{separator}' inside a concatenation")
    if "'" in token:
        return constant_bits(token)
    name = net_name(token)
    if reader.peek() == "[":
        reader.take("[")
        msb = reader.number()
        if reader.peek() == ":":
            reader.take(":")
            lsb = reader.number()
            reader.take("]")
            return bit_names(name, msb, lsb)
        reader.take("]")
        return [f"{name}[{msb}]"]
    if name in netlist.ranges:
        return bit_names(name, *netlist.ranges[name])
    return [name]


def bit_names(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# tracing

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.port_of = {}
        for port, direction in netlist.ports.items():
            bits = bit_names(port, *netlist.ranges[port]) if port in netlist.ranges else [port]
            for bit in bits:
                self.port_of[bit] = port
                if direction == "input":
                    self.set_driver(bit, ("port", port))
        for left, right in netlist.assigns:
            self.set_driver(left, ("assign", right))
        missing = sorted({cell for cell, _ in netlist.instances.values() if cell not in cells})
        if missing:
            raise TraceError("cells not found in the Liberty files: " + ", ".join(missing))
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells[cell_name]
            for pin, bits in pins.items():
                if pin not in cell.direction:
                    raise TraceError(f"{name}: {cell_name} has no pin {pin}")
                if cell.direction[pin] == "output":
                    for bit in bits:
                        self.set_driver(bit, ("cell", name, pin))
        self.clock_memo = {}
        self.cone_memo = {}

    def set_driver(self, bit, source):
        if bit.startswith("1'b"):
            raise TraceError(f"constant {bit} is driven")
        if bit in self.driver and self.driver[bit] != source:
            raise TraceError(f"net {bit} has two drivers")
        self.driver[bit] = source

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def pin_bits(self, instance, pin):
        return self.netlist.instances[instance][1].get(pin, [])

    def single_bit(self, instance, pin):
        bits = self.pin_bits(instance, pin)
        if len(bits) != 1:
            raise TraceError(f"{instance}: pin {pin} is not connected to one net")
        return bits[0]

    def clock_port(self, bit, path=()):
        if bit in self.clock_memo:
            return self.clock_memo[bit]
        if bit.startswith("1'b"):
            raise TraceError(f"clock tied to {bit} ({' <- '.join(path)})")
        if bit not in self.driver:
            raise TraceError(f"clock net {bit} has no driver")
        source = self.driver[bit]
        if source[0] == "port":
            port = source[1]
        elif source[0] == "assign":
            port = self.clock_port(source[1], path + (bit,))
        else:
            instance = source[1]
            cell = self.cell(instance)
            through = cell.gate_clock_pin or cell.follower_input()
            if through is None:
                raise TraceError(f"clock net {bit} is driven by {instance} ({cell.name}), "
                                 "which is neither a buffer, an inverter nor a clock gate")
            port = self.clock_port(self.single_bit(instance, through), path + (bit,))
        self.clock_memo[bit] = port
        return port

    def tied(self, bit):
        # a constant, or the output of a cell without inputs such as a tie cell
        if bit.startswith("1'b"):
            return True
        source = self.driver.get(bit)
        return source is not None and source[0] == "cell" and not self.cell(source[1]).inputs

    def domain(self, instance):
        cell = self.cell(instance)
        pins = sorted(cell.gate_clock_pin and {cell.gate_clock_pin} or cell.clock_pins)
        if not pins:
            raise TraceError(f"{instance} ({cell.name}) has no clock pin")
        bits = [bit for pin in pins for bit in self.pin_bits(instance, pin)]
        if bits and all(self.tied(bit) for bit in bits):
            return None
        ports = {self.clock_port(bit) for pin in pins for bit in self.pin_bits(instance, pin)}
        if len(ports) != 1:
            raise TraceError(f"{instance} ({cell.name}) is clocked from {', '.join(sorted(ports)) or 'no net'}")
        return ports.pop()

    def cone(self, bit):
        # ports and storage instances that reach the net through combinational cells
        if bit in self.cone_memo:
            return self.cone_memo[bit]
        sources = set()
        stack = [bit]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            if net in self.cone_memo:
                sources |= self.cone_memo[net]
                continue
            if net not in self.driver:
                raise TraceError(f"net {net} in a reset cone has no driver")
            source = self.driver[net]
            if source[0] == "port":
                sources.add(("port", source[1]))
            elif source[0] == "assign":
                stack.append(source[1])
            else:
                instance = source[1]
                cell = self.cell(instance)
                if cell.sequential or cell.gate_clock_pin:
                    sources.add(("storage", instance))
                else:
                    for pin in cell.inputs:
                        stack.extend(self.pin_bits(instance, pin))
        result = frozenset(sources)
        self.cone_memo[bit] = result
        return result


def check(design, domains, allowed, spares):
    clock_of = {}
    reset_of = {}
    for clock, reset in domains:
        clock_of[reset] = clock
        reset_of[clock] = reset
    flops = defaultdict(int)
    resets = defaultdict(int)
    violations = []
    for instance in sorted(design.netlist.instances):
        cell = design.cell(instance)
        if not cell.flop:
            continue
        domain = design.domain(instance)
        if domain is None:
            if not any(fnmatch.fnmatchcase(instance, pattern) for pattern in spares):
                raise TraceError(f"{instance} ({cell.name}) has its clock tied and is no spare cell")
            flops[None] += 1
            continue
        if domain not in reset_of:
            raise TraceError(f"{instance} is clocked from {domain}, which no --domain names")
        flops[domain] += 1
        cones = [(pin, design.cone(bit)) for pin in sorted(cell.async_pins) for bit in design.pin_bits(instance, pin)]
        if any(cone for _, cone in cones):
            resets[domain] += 1
        for pin, cone in cones:
            for kind, name in sorted(cone):
                if kind == "port":
                    if name == reset_of[domain] or name in allowed:
                        continue
                    owner = clock_of.get(name)
                    what = f"port {name}" + (f" (reset of {owner})" if owner else "")
                else:
                    source_domain = design.domain(name)
                    if source_domain is None:
                        violations.append(f"{instance} [{domain}] pin {pin}: spare {name} with a tied clock")
                        continue
                    if source_domain == domain:
                        continue
                    what = f"{name} ({design.cell(name).name}, clocked by {source_domain})"
                violations.append(f"{instance} [{domain}] pin {pin}: {what}")
    return flops, resets, violations


def liberty_files(arguments, netlist):
    paths = [Path(path) for path in arguments] or [STDCELL_LIBERTY]
    if not arguments:
        for cell in sorted({cell for cell, _ in netlist.instances.values()}):
            if cell.startswith("RM_IHPSG13"):
                paths.append(MACRO_LIBERTY / f"{cell}_typ_1p20V_25C.lib")
    return paths


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Check that the asynchronous reset and set pins of every flip-flop in a gate-level "
                    "netlist are reached only from its own domain's reset port, the allowed ports and "
                    "flip-flops of its own clock domain.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--domain", action="append", required=True, metavar="CLOCK=RESET",
                        help="clock port and reset port of a domain, once for each domain")
    parser.add_argument("--allow", action="append", default=None, metavar="PORT",
                        help="port allowed in every reset cone (default: scan_mode)")
    parser.add_argument("--spare", action="append", default=None, metavar="PATTERN",
                        help="instances whose clock may be tied, as spare cells (default: spare_*)")
    parser.add_argument("--liberty", action="append", default=[], metavar="FILE",
                        help="Liberty file (default: the kit's typical standard cells and the macros used)")
    args = parser.parse_args(argv)

    try:
        domains = []
        for text in args.domain:
            clock, separator, reset = text.partition("=")
            if not separator or not clock or not reset:
                raise TraceError(f"--domain {text}: expected CLOCK=RESET")
            domains.append((clock, reset))
        allowed = set(args.allow if args.allow is not None else ["scan_mode"])
        netlist = read_netlist(args.netlist)
        for clock, reset in domains:
            for port in (clock, reset):
                if netlist.ports.get(port) != "input":
                    raise TraceError(f"{port} is not an input of {netlist.module}")
        cells = {}
        for path in liberty_files(args.liberty, netlist):
            if not path.is_file():
                raise TraceError(f"no Liberty file {path}")
            cells.update(read_cells(path))
        design = Design(netlist, cells)
        spares = args.spare if args.spare is not None else ["spare_*"]
        flops, resets, violations = check(design, domains, allowed, spares)
    except TraceError as error:
        print(f"reset_domains: cannot check {args.netlist}: {error}", file=sys.stderr)
        return 2

    for clock, reset in domains:
        print(f"{clock}: {flops[clock]} flip-flops, {resets[clock]} with a driven reset or set pin, allowed: "
              f"{', '.join([reset] + sorted(allowed))} and {clock} flip-flops")
    if flops[None]:
        print(f"{flops[None]} spare flip-flops with a tied clock, in no domain")
    if not sum(count for domain, count in flops.items() if domain is not None):
        print("reset_domains: no flip-flop found", file=sys.stderr)
        return 2
    if violations:
        print(f"{len(violations)} reset pins reached from outside their domain:")
        for line in violations:
            print("  " + line)
        return 1
    print("every reset cone stays in its own domain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
