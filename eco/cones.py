#!/usr/bin/env python3
"""Functional patch from two synthesized netlists"""

import argparse
import fnmatch
import gzip
import hashlib
import re
import subprocess
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path, directions):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:]
        self.inputs = set()
        self.outputs = set()
        for kind, _, msb, lsb, names in DECLARATION.findall(body):
            for name in names.split(","):
                name = plain(name)
                bits = [name] if not msb else [f"{name}[{i}]" for i in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            name = plain(name)
            if master not in directions:
                raise SystemExit(f"error: no LEF view of {master} ({name}) in {path}")
            connections = {}
            for pin, net in PIN.findall(pins):
                if net == "":
                    continue
                if net.startswith("{"):
                    # a bus, most significant bit first
                    bits = [bit for bit in net.strip("{} \n").split(",")]
                    for index, bit in enumerate(bits):
                        bit_pin = f"{pin}[{len(bits) - 1 - index}]"
                        if bit_pin not in directions[master]:
                            raise SystemExit(f"error: {master} has no pin {bit_pin}")
                        if bit.strip():
                            connections[bit_pin] = plain(bit)
                    continue
                if pin not in directions[master]:
                    raise SystemExit(f"error: {master} has no pin {pin}")
                connections[pin] = plain(net)
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                direction = directions[master][pin]
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"error: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))
        if not self.instances:
            raise SystemExit(f"error: no instances read from {path}")

    def is_anchor(self, name):
        master = self.instances[name][0]
        return bool(SEQUENTIAL.match(master)) or master.startswith("fake")

    def endpoints(self, directions):
        """Input pins of registers, clock gates and macros, and output ports."""
        points = {}
        for name, (master, connections) in self.instances.items():
            if not self.is_anchor(name):
                continue
            for pin, net in connections.items():
                if directions[master].get(pin) == "INPUT":
                    points[f"{name}/{pin}"] = net
        for port in self.outputs:
            points[port] = port
        return points


def read_liberty_functions(paths):
    """Output functions of every cell, as Python expressions over its pins."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[family(cell)][pin] = expression
    return functions


class Values:
    """Bit-parallel random simulation of the logic behind each net.

    Every register output, macro output and input port gets random bits drawn
    from its own name, so equal logic in two netlists gets equal values.
    """

    def __init__(self, netlist, functions, width, constants):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.memo = dict((port, self.mask if value else 0) for port, value in constants.items())

    def source(self, *parts):
        seed = "|".join(parts).encode()
        value = 0
        counter = 0
        while value.bit_length() < self.width:
            value = (value << 512) | int.from_bytes(hashlib.sha512(seed + bytes([counter])).digest(), "big")
            counter += 1
        return value & self.mask

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                if current not in self.netlist.inputs:
                    raise SystemExit(f"error: net {current} has no driver")
                self.memo[current] = self.source("port", current)
                stack.pop()
                continue
            name, out_pin = driver
            master, connections = self.netlist.instances[name]
            if self.netlist.is_anchor(name):
                self.memo[current] = self.source("anchor", name, out_pin)
                stack.pop()
                continue
            expression = self.functions[family(master)].get(out_pin)
            if expression is None:
                raise SystemExit(f"error: no function for {master}/{out_pin}")
            pins = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression))
            pending = [connections[pin] for pin in pins if connections[pin] not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            scope = dict((pin, self.memo[connections[pin]]) for pin in pins)
            if expression in ("0", "1"):
                self.memo[current] = self.mask if expression == "1" else 0
            else:
                self.memo[current] = eval(expression, {}, scope) & self.mask
            stack.pop()
        return self.memo[net]


def liberty_to_smt(expression, scope):
    """Liberty boolean expression as an SMT-LIB term over the pins' terms."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+&|~^01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    def parse_and():
        terms = [parse_xor()]
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def parse_xor():
        terms = [parse_not()]
        while peek() == "^":
            take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else "(xor " + " ".join(terms) + ")"

    def parse_not():
        if peek() in ("!", "~"):
            take()
            return "(not " + parse_not() + ")"
        token = take()
        if token == "(":
            term = parse_or()
            take()
            return term
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return scope[token]

    return parse_or()


class Proof:
    """Equivalence of endpoint pairs by an SMT solver, register outputs cut."""

    def __init__(self, functions, constants):
        self.functions = functions
        self.constants = constants
        self.lines = []
        self.defined = set()

    def symbol(self, side, net):
        return "|" + side + ":" + net + "|"

    def define(self, side, netlist, net):
        stack = [net]
        while stack:
            current = stack[-1]
            key = (side, current)
            if key in self.defined:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if current in self.constants:
                term = "true" if self.constants[current] else "false"
            elif driver is None:
                term = None
                source = "|port:" + current + "|"
            elif netlist.is_anchor(driver[0]):
                term = None
                source = "|anchor:" + driver[0] + "/" + driver[1] + "|"
            else:
                name, out_pin = driver
                master, connections = netlist.instances[name]
                expression = self.functions[family(master)][out_pin]
                pins = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression))
                pending = [connections[pin] for pin in pins if (side, connections[pin]) not in self.defined]
                if pending:
                    stack.extend(pending)
                    continue
                scope = dict((pin, self.symbol(side, connections[pin])) for pin in pins)
                term = liberty_to_smt(expression, scope)
            if term is None:
                if source not in self.defined:
                    self.lines.append(f"(declare-const {source} Bool)")
                    self.defined.add(source)
                term = source
            self.lines.append(f"(define-fun {self.symbol(side, current)} () Bool {term})")
            self.defined.add(key)
            stack.pop()

    def differ(self, pairs):
        """For each (patched net, routed net) pair, True where they can differ."""
        script = ["(set-logic QF_UF)"] + self.lines
        for patched_net, routed_net in pairs:
            script.append("(push 1)")
            script.append(f"(assert (distinct {self.symbol('p', patched_net)} {self.symbol('r', routed_net)}))")
            script.append("(check-sat)")
            script.append("(pop 1)")
        result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(script) + "\n", text=True,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        answers = result.stdout.split()
        if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
            raise SystemExit(f"error: the solver gave no answer for every endpoint: {result.stdout[-2000:]}")
        return [answer == "sat" for answer in answers]


def family(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def tcl_quote(text):
    return "{" + text + "}"


# Registers, macros and ports keep their names in both netlists, so they
# anchor the comparison. A cone of the patched netlist is cut wherever one of
# its nets carries the same values as a net of the routed database, which is
# then reused instead of copied. The equivalence checks that follow the patch
# prove what the simulation only suggests.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patched", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--width", type=int, default=2048, help="random patterns")
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE in both netlists")
    parser.add_argument("--scope", action="append", required=True,
                        help="registers and macro pins that the patch may change, as patterns")
    parser.add_argument("--ignore-port", action="append", default=[], help="output ports left out of the comparison")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True, help="patch script to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    functions = read_liberty_functions(args.liberty)
    constants = dict((item.split("=")[0], int(item.split("=")[1])) for item in args.constant)
    print(f"cones: reading {args.patched} and {args.routed}", flush=True)
    patched = Netlist(args.patched, directions)
    routed = Netlist(args.routed, directions)
    patched_values = Values(patched, functions, args.width, constants)
    routed_values = Values(routed, functions, args.width, constants)

    # Compare every endpoint of the patched netlist with the routed one by
    # simulation. Inside the patch's scope an endpoint that simulation finds
    # equal is also given to the solver, since a decode that the patch adds
    # may be too narrow for random patterns to reach.
    changed = []
    compared = 0
    proof = Proof(functions, dict((port, value) for port, value in constants.items()))
    to_prove = []
    for point, net in sorted(patched.endpoints(directions).items()):
        if any(fnmatch.fnmatchcase(point, pattern) for pattern in args.ignore_port):
            continue
        if "/" in point:
            name, pin = point.rsplit("/", 1)
            if name not in routed.instances or not routed.is_anchor(name):
                raise SystemExit(f"error: register or macro {name} is not in the routed netlist")
            routed_net = routed.instances[name][1].get(pin)
            if routed_net is None:
                raise SystemExit(f"error: {point} is not connected in the routed netlist")
        else:
            routed_net = point
        compared += 1
        in_scope = any(fnmatch.fnmatchcase(point, pattern) for pattern in args.scope)
        if patched_values.of(net) != routed_values.of(routed_net):
            if not in_scope:
                raise SystemExit(f"error: {point} changed outside the patch's scope")
            changed.append(point)
        elif in_scope:
            proof.define("p", patched, net)
            proof.define("r", routed, routed_net)
            to_prove.append((point, net, routed_net))
    print(f"cones: {len(changed)} of {compared} endpoints differ in simulation; "
          f"{len(to_prove)} more in scope go to the solver", flush=True)
    if to_prove:
        verdicts = proof.differ([(net, routed_net) for _, net, routed_net in to_prove])
        changed += [point for (point, _, _), differs in zip(to_prove, verdicts) if differs]
        changed.sort()
    print(f"cones: {len(changed)} endpoints changed", flush=True)
    if not changed:
        raise SystemExit("error: no endpoint changed, so there is nothing to patch")
    for point in changed:
        if "/" not in point:
            raise SystemExit(f"error: output port {point} changed; only register and macro inputs are patched")

    # Index the routed nets by value. A net driven by logic is preferred to
    # one behind a buffer, a hold delay cell or a port, since it is nearest to
    # the source.
    def rank(net):
        driver = routed.driver.get(net)
        if driver is None:
            return 2
        master = routed.instances[driver[0]][0]
        return 1 if re.match(r"^(BUF|HB)", master) else 0

    by_value = {}
    for net in sorted(set(routed.driver) | routed.inputs, key=lambda item: (rank(item), item)):
        driver = routed.driver.get(net)
        if driver is not None and not routed.is_anchor(driver[0]) and driver[0] not in routed.instances:
            continue
        if driver is not None and routed.instances[driver[0]][0].startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        value = routed_values.of(net)
        by_value.setdefault(value, net)

    # Collect the gates to copy, level by level from the registers back,
    # stopping at nets of the database that the solver proves equal.
    copied = {}
    net_map = {}
    endpoints = patched.endpoints(directions)
    frontier = sorted(set(endpoints[point] for point in changed))
    proved = 0
    while frontier:
        level = [net for net in frontier if net not in net_map]
        candidates = []
        for net in level:
            match = by_value.get(patched_values.of(net))
            if match is not None:
                proof.define("p", patched, net)
                proof.define("r", routed, match)
                candidates.append((net, match))
        verdicts = proof.differ(candidates) if candidates else []
        equal = dict((net, match) for (net, match), differs in zip(candidates, verdicts) if not differs)
        proved += len(equal)
        frontier = []
        for net in level:
            if net in net_map:
                continue
            if net in equal:
                net_map[net] = equal[net]
                continue
            driver = patched.driver.get(net)
            if driver is None:
                raise SystemExit(f"error: input {net} has no counterpart in the routed netlist")
            name, _ = driver
            if patched.is_anchor(name):
                raise SystemExit(f"error: output {net} of {name} has no counterpart in the routed netlist")
            net_map[net] = f"{args.prefix}net{net.strip('_')}"
            if name not in copied:
                copied[name] = patched.instances[name]
                master, connections = copied[name]
                for pin, input_net in connections.items():
                    if directions[master][pin] == "INPUT" and input_net not in net_map:
                        frontier.append(input_net)
        frontier = sorted(set(frontier))
    print(f"cones: {proved} nets of the database proved equal and reused", flush=True)

    # the register inputs that move onto the new cones
    rewired = []
    for point in changed:
        name, pin = point.rsplit("/", 1)
        old_net = routed.instances[name][1].get(pin)
        rewired.append((name, pin, old_net, net_map[patched.endpoints(directions)[point]]))

    # write the patch script
    def cell_name(name):
        return args.prefix + name.strip("_")

    new_nets = sorted(set(value for value in net_map.values() if value.startswith(args.prefix)))
    with open(args.tcl, "w") as tcl:
        tcl.write("# Functional patch, written by eco/cones.py\n\n")
        tcl.write("# create the copied cells and nets\n")
        for name in sorted(copied):
            tcl.write(f"eco_add_cell {tcl_quote(cell_name(name))} {copied[name][0]}\n")
        for net in new_nets:
            tcl.write(f"eco_add_net {tcl_quote(net)}\n")
        tcl.write("\n# connect the copied cells\n")
        for name in sorted(copied):
            master, connections = copied[name]
            for pin in sorted(connections):
                target = net_map.get(connections[pin], "")
                direction = directions[master][pin]
                if direction == "OUTPUT" and not target.startswith(args.prefix):
                    continue
                if direction not in ("INPUT", "OUTPUT"):
                    continue
                kind = "port" if target in routed.inputs else "net"
                tcl.write(f"eco_connect {tcl_quote(cell_name(name))} {pin} {kind} {tcl_quote(target)}\n")
        tcl.write("\n# move the register inputs onto the new cones\n")
        for name, pin, old_net, new_net in rewired:
            kind = "port" if new_net in routed.inputs else "net"
            tcl.write(f"eco_rewire {tcl_quote(name)} {pin} {tcl_quote(old_net or '')} {kind} {tcl_quote(new_net)}\n")

    # Size the full cones of the changed registers, down to registers and
    # ports, in the patched synthesis and in the routed database. These bound
    # what the patch can add, remove and route.
    def cone(netlist, nets):
        cells = set()
        cone_nets = set()
        work = list(nets)
        while work:
            net = work.pop()
            if net in cone_nets:
                continue
            cone_nets.add(net)
            driver = netlist.driver.get(net)
            if driver is None or netlist.is_anchor(driver[0]) or driver[0] in cells:
                continue
            cells.add(driver[0])
            master, connections = netlist.instances[driver[0]]
            work.extend(net for pin, net in connections.items() if directions[master][pin] == "INPUT")
        return cells, cone_nets

    patched_cone = cone(patched, [endpoints[point] for point in changed])
    routed_cone = cone(routed, [routed.instances[name][1][pin] for name, pin, _, _ in rewired])

    # report the patch
    registers = sorted(set(point.rsplit("/", 1)[0] for point in changed))
    reused = sorted(set(value for value in net_map.values() if not value.startswith(args.prefix)))
    masters = defaultdict(int)
    for master, _ in copied.values():
        masters[master] += 1
    patched_cells = sum(1 for name in patched.instances if not patched.is_anchor(name))
    with open(args.report, "w") as report:
        report.write(f"endpoints compared: {compared}\n")
        report.write(f"endpoints changed: {len(changed)}\n")
        report.write(f"registers changed: {len(registers)}\n")
        report.write(f"cells copied: {len(copied)} of the patched synthesis's {patched_cells} logic cells\n")
        report.write(f"nets created: {len(new_nets)}\n")
        report.write(f"nets of the database reused: {len(reused)}\n")
        report.write(f"cone cells of the patched synthesis: {len(patched_cone[0])}\n")
        report.write(f"cone nets of the patched synthesis: {len(patched_cone[1])}\n")
        report.write(f"cone cells of the routed database: {len(routed_cone[0])}\n")
        report.write(f"cone nets of the routed database: {len(routed_cone[1])}\n")
        report.write("\n# endpoints changed\n")
        for point in changed:
            report.write(point + "\n")
        report.write("\n# cells copied by master\n")
        for master in sorted(masters):
            report.write(f"{master} {masters[master]}\n")
        report.write("\n# nets of the database reused\n")
        for net in reused:
            report.write(net + "\n")
    print(f"cones: {len(registers)} registers changed, {len(copied)} cells to copy, {len(reused)} nets reused; {args.tcl}", flush=True)


if __name__ == "__main__":
    main()
