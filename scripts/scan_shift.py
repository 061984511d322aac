#!/usr/bin/env python3
"""Trace the scan chains of a conc_core layout netlist and shift a pattern through each in the simulator."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

import gate_sim

ROOT = Path(__file__).resolve().parents[1]
TESTBENCH = ROOT / "tests" / "cases" / "scan_shift_tb.sv"
TOP = "scan_shift_tb"
CLOCKS = {"clk_main": 0, "clk_ctl": 1}
REPORT_CLOCKS = {"main": "clk_main"}

BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
FLOP = re.compile(r"^sg13g2_s?df\w*$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w*$")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<other>.)
""", re.DOTALL | re.VERBOSE)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


class CheckError(Exception):
    pass


class ParseError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise ParseError(f"line {line}: unexpected character {match.group()!r}")
        yield kind, match.group()


class Netlist:
    def __init__(self, text):
        self.ranges = {}
        self.outputs = set()
        self.inputs = set()
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.alias = {}
        self.items = list(tokens(text))
        self.position = 0
        self.parse()

    # reading
    def peek(self):
        if self.position >= len(self.items):
            return None, None
        return self.items[self.position]

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise ParseError("unexpected end of the netlist")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise ParseError(f"expected {expected!r}, found {value!r} after {self.context()}")
        self.position += 1
        return kind, value

    def context(self):
        return " ".join(value for _, value in self.items[max(0, self.position - 6):self.position])

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise ParseError(f"expected a name, found {value!r} after {self.context()}")
        return value

    def integer(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            raise ParseError(f"expected an index, found {value!r} after {self.context()}")
        return int(value)

    def parse(self):
        modules = 0
        while self.peek()[1] is not None:
            self.take("module")
            modules += 1
            if modules > 1:
                raise ParseError("more than one module: only flat netlists are traced")
            self.identifier()
            if self.peek()[1] == "(":
                self.take("(")
                while self.take()[1] != ")":
                    pass
            self.take(";")
            while self.peek()[1] != "endmodule":
                self.statement()
            self.take("endmodule")
        if modules == 0:
            raise ParseError("no module")

    def statement(self):
        kind, value = self.peek()
        if value is None:
            raise ParseError("no endmodule")
        if value in DECLARATIONS:
            self.declaration()
        elif value == "assign":
            self.assignment()
        elif kind in ("name", "escaped"):
            self.instance()
        else:
            raise ParseError(f"unexpected {value!r} after {self.context()}")

    def declaration(self):
        _, keyword = self.take()
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            self.take(":")
            low = self.integer()
            self.take("]")
            bits = (high, low)
        while True:
            name = self.identifier()
            if bits:
                self.ranges[name] = bits
            for bit in self.expand(name):
                if keyword == "output":
                    self.outputs.add(bit)
                elif keyword == "input":
                    self.inputs.add(bit)
            if self.take()[1] == ";":
                break

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise ParseError(f"assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.alias[target] = source

    def instance(self):
        cell = self.identifier()
        if self.peek()[1] == "#":
            raise ParseError(f"parameters on {cell} after {self.context()}")
        name = self.identifier()
        if name in self.cells:
            raise ParseError(f"instance {name} appears twice")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells[name] = cell
        self.pins[name] = pins

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            match = re.match(r"(\d*)\s*'", value)
            width = int(match.group(1) or 32) if match else 32
            return [None] * width
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.integer()
            self.take("]")
            step = 1 if low >= high else -1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return self.expand(name)

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = 1 if low >= high else -1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    # connectivity
    def connect(self, directions):
        for name, cell in self.cells.items():
            outputs = directions.get(cell)
            if outputs is None:
                raise ParseError(f"cell {cell} of {name} is not in the cell or macro models")
            for pin, net in self.pins[name].items():
                if net is None:
                    continue
                net = self.resolve(net)
                self.pins[name][pin] = net
                if pin.split("[")[0] in outputs:
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def cell_outputs(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.DOTALL)
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            outputs = set()
            for names in re.findall(r"\boutput\b(?:\s+(?:wire|reg))?\s*(?:\[[^\]]*\])?\s*([^;]+);", body):
                outputs.update(name.strip() for name in names.split(","))
            directions[module] = outputs
    return directions


class Tracer:
    def __init__(self, netlist, scan_in, scan_out, scan_enable, spares=()):
        self.netlist = netlist
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.scan_enable = scan_enable
        self.spares = spares
        self.spare_count = 0
        self.scan_flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
        self.flops = {name for name, cell in netlist.cells.items() if FLOP.match(cell)}
        self.sources = {}

    def output_net(self, inst, pin):
        net = self.netlist.pins[inst].get(pin)
        if net is None:
            raise CheckError(f"{inst} has no {pin} connection")
        return net

    def forward(self, net):
        """Scan inputs and output ports that a net reaches through buffers and inverters."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.netlist.outputs:
                found.append(("port", net, parity))
            for inst, pin in self.netlist.loads.get(net, ()):
                cell = self.netlist.cells[inst]
                if pin == "SCD" and inst in self.scan_flops:
                    found.append(("flop", inst, parity))
                elif BUFFER.match(cell) and pin == "A":
                    stack.append((self.netlist.pins[inst].get("X"), parity))
                elif INVERTER.match(cell) and pin == "A":
                    stack.append((self.netlist.pins[inst].get("Y"), parity ^ 1))
        return found

    def source(self, net, through_gates):
        """The input port behind a net, through buffers, inverters and (for clocks) clock gates."""
        key = (net, through_gates)
        if key in self.sources:
            return self.sources[key]
        start = net
        parity = 0
        for _ in range(256):
            if net in self.netlist.inputs:
                break
            drivers = self.netlist.drivers.get(net, [])
            if len(drivers) != 1:
                self.sources[key] = (None, parity)
                return self.sources[key]
            inst, _ = drivers[0]
            cell = self.netlist.cells[inst]
            if BUFFER.match(cell):
                net = self.netlist.pins[inst].get("A")
            elif INVERTER.match(cell):
                net = self.netlist.pins[inst].get("A")
                parity ^= 1
            elif through_gates and CLOCK_GATE.match(cell):
                net = self.netlist.pins[inst].get("CLK")
            else:
                self.sources[key] = (None, parity)
                return self.sources[key]
        else:
            raise CheckError(f"{start} is driven through a loop of buffers")
        self.sources[key] = (net, parity)
        return self.sources[key]

    def chain_count(self):
        count = 0
        while f"{self.scan_in}[{count}]" in self.netlist.inputs:
            count += 1
        if count == 0:
            raise CheckError(f"no input port {self.scan_in}")
        return count

    def trace(self, chain):
        net = f"{self.scan_in}[{chain}]"
        where = net
        order = []
        on_chain = set()
        parity = 0
        while True:
            found = self.forward(net)
            scan_ports = [item for item in found if item[0] == "port" and item[1].startswith(self.scan_out + "[")]
            targets = [item for item in found if item[0] == "flop"] + scan_ports
            if not targets:
                raise CheckError(f"chain {chain} is broken after {where}: it reaches no scan input and no "
                                 f"{self.scan_out} port ({len(order)} flip-flops traced)")
            if len(targets) > 1:
                names = ", ".join(item[1] for item in targets[:4])
                raise CheckError(f"chain {chain} forks after {where} into {len(targets)} scan paths ({names})")
            kind, target, step = targets[0]
            parity ^= step
            if kind == "port":
                if target != f"{self.scan_out}[{chain}]":
                    raise CheckError(f"chain {chain} ends at {target}")
                return order, parity
            if target in on_chain:
                raise CheckError(f"chain {chain} loops back to {target}")
            order.append(target)
            on_chain.add(target)
            where = target
            net = self.output_net(target, "Q")

    def check_flop(self, chain, flop):
        enable, parity = self.source(self.netlist.pins[flop].get("SCE"), False)
        if enable != self.scan_enable or parity:
            raise CheckError(f"chain {chain}: the scan enable of {flop} is not {self.scan_enable} through buffers")
        clock, parity = self.source(self.netlist.pins[flop].get("CLK"), True)
        if clock is None or parity:
            raise CheckError(f"chain {chain}: the clock of {flop} comes from no clock port through buffers and gates")
        return clock

    def run(self):
        chains = []
        stitched = set()
        for chain in range(self.chain_count()):
            order, parity = self.trace(chain)
            if not order:
                raise CheckError(f"chain {chain} holds no flip-flop")
            clocks = {self.check_flop(chain, flop) for flop in order}
            if len(clocks) != 1:
                raise CheckError(f"chain {chain} mixes the clocks {', '.join(sorted(clocks))}")
            chains.append({"length": len(order), "clock": clocks.pop(), "invert": parity,
                           "first": order[0], "last": order[-1]})
            stitched.update(order)
        left_out = sorted(self.scan_flops - stitched)
        tied = self.tied_nets()
        spare = [flop for flop in left_out if any(fnmatch.fnmatchcase(flop, pattern) for pattern in self.spares)
                 and self.netlist.pins[flop].get("SCE") in tied]
        self.spare_count = len(spare)
        left_out = [flop for flop in left_out if flop not in spare]
        if left_out:
            raise CheckError(f"{len(left_out)} scan flip-flops are on no chain, {left_out[0]} among them")
        plain = sorted(self.flops - self.scan_flops)
        if plain:
            raise CheckError(f"{len(plain)} flip-flops have no scan input, {plain[0]} among them")
        return chains


    def tied_nets(self):
        # nets driven by a tie cell, on which a spare flip-flop's scan enable stays off
        return {net for inst, cell in self.netlist.cells.items() if TIE.match(cell)
                for pin, net in self.netlist.pins[inst].items()}


def read_report(path):
    lines = [line.split() for line in Path(path).read_text().splitlines() if line.strip()]
    if not lines or lines[0] != ["chain", "clock", "flops", "first", "last"]:
        raise ParseError(f"{path}: no header 'chain clock flops first last'")
    chains = []
    for number, words in enumerate(lines[1:]):
        if len(words) != 5 or words[0] != str(number) or not words[2].isdigit():
            raise ParseError(f"{path}: unreadable line: {' '.join(words)}")
        clock = REPORT_CLOCKS.get(words[1], words[1])
        chains.append({"length": int(words[2]), "clock": clock, "invert": 0,
                       "first": plain_name(words[3]), "last": plain_name(words[4])})
    return chains


def plain_name(name):
    return name.replace("\\", "")


def compare(traced, reported):
    problems = []
    if len(traced) != len(reported):
        return [f"the netlist has {len(traced)} chains, the report {len(reported)}"]
    for chain, (netlist, report) in enumerate(zip(traced, reported)):
        for key in ("length", "clock", "first", "last"):
            ours = plain_name(str(netlist[key]))
            theirs = str(report[key])
            if ours != theirs:
                problems.append(f"chain {chain}: {key} is {ours} in the netlist, {theirs} in the report")
    return problems


def simulate(args, netlist_copy, text, chains):
    build = Path(args.build)
    file_list = gate_sim.write_file_list(build, netlist_copy, TESTBENCH, text)
    plusargs = [f"+chains={len(chains)}"]
    for chain, info in enumerate(chains):
        if info["clock"] not in CLOCKS:
            raise CheckError(f"chain {chain} is clocked by {info['clock']}, which the testbench does not drive")
        plusargs += [f"+length{chain}={info['length']}", f"+domain{chain}={CLOCKS[info['clock']]}",
                     f"+invert{chain}={info['invert']}"]
    plusargs += [f"+tail={args.tail}", f"+pattern_seed={args.seed}"]
    code, output = gate_sim.simulate(build, file_list, TOP, args.seed, plusargs, build / "sim.log", args.timeout)
    verdicts = re.findall(r"^SCAN SHIFT (PASSED|FAILED)", output, re.MULTILINE)
    for line in output.splitlines():
        if re.match(r"^chain \d+:", line):
            print(f"  {line}")
    if code == 0 and verdicts == ["PASSED"]:
        return True
    if "FAILED" in verdicts:
        return False
    tail = "\n".join(output.splitlines()[-15:])
    raise gate_sim.SimError(f"the simulation ended with code {code} and no verdict:\n{tail}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", help="the flow's scan_chains.rpt, compared with the netlist")
    parser.add_argument("--build", default=str(ROOT / "build" / "simchecks" / "scan_shift"))
    parser.add_argument("--lengths", choices=["netlist", "report"], default="netlist",
                        help="where the shift takes the chain lengths and clocks from")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tail", type=int, default=128, help="pattern bits checked after each chain is flushed")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--spare", action="append", default=None, metavar="PATTERN",
                        help="scan flip-flops that may stay off the chains with a tied scan enable, "
                             "as spare cells (default: spare_*)")
    args = parser.parse_args()

    build = Path(args.build)
    problems = []
    try:
        netlist_copy = gate_sim.stage(args.netlist, build)
        text = netlist_copy.read_text()
        reported = None
        if args.report:
            reported = read_report(gate_sim.stage(args.report, build, "scan_chains.rpt"))
        elif args.lengths == "report":
            raise ParseError("--lengths report needs --report")
        netlist = Netlist(text)
        netlist.connect(cell_outputs(gate_sim.cell_models() + gate_sim.macro_models(text)))
        spares = args.spare if args.spare is not None else ["spare_*"]
        tracer = Tracer(netlist, args.scan_in, args.scan_out, args.scan_enable, spares)
        try:
            chains = tracer.run()
        except CheckError as error:
            problems.append(str(error))
            chains = None
        if chains and reported:
            problems += compare(chains, reported)
        if chains:
            for chain, info in enumerate(chains):
                print(f"chain {chain}: {info['length']} flip-flops on {info['clock']}"
                      f"{', inverted' if info['invert'] else ''}, {info['first']} to {info['last']}")

        # A chain that does not trace is still shifted by the report's lengths, so that the
        # simulation shows what the break does.
        source = "report" if args.lengths == "report" or not chains else "netlist"
        lengths = reported if source == "report" else chains
        if lengths is None:
            for problem in problems:
                print(f"scan shift: FAIL, {problem}")
            return 1
        print(f"shifting {len(lengths)} chains by the {source}'s lengths")
        if not simulate(args, netlist_copy, text, lengths):
            problems.append(f"the shift failed (see {build / 'sim.log'})")
    except (ParseError, gate_sim.SimError, OSError) as error:
        print(f"scan shift: ERROR, {error}")
        return 2
    except CheckError as error:
        problems.append(str(error))

    if problems:
        for problem in problems:
            print(f"scan shift: FAIL, {problem}")
        return 1
    if tracer.spare_count:
        print(f"{tracer.spare_count} spare scan flip-flops off the chains, with the scan enable tied")
    print(f"scan shift: PASS, {len(chains)} chains of {', '.join(str(info['length']) for info in chains)} flip-flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
