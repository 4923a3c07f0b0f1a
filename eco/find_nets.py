#!/usr/bin/env python3
"""Find the nets of a netlist that carry given functions"""

import argparse
import gzip
import random
import re
import sys


# Read the cell functions
def read_liberty(paths):
    functions = {}
    pins_of = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    pin = None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    pins_of.setdefault(cell, set()).add(pin)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions.setdefault(cell, {})[pin] = found.group(1)

    # Keep the combinational outputs, whose functions name only pins
    combinational = {}
    for cell, outputs in functions.items():
        for pin, text in outputs.items():
            if set(re.findall(r"[A-Za-z_]\w*", text)) <= pins_of.get(cell, set()):
                combinational.setdefault(cell, {})[pin] = text
    return combinational


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, text, "eval")


# Read the netlist
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    for found in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S):
        master, name, ports = found.groups()
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", ports)}
        instances[name.lstrip("\\")] = (master, pins)
    inputs = set()
    for found in re.finditer(r"\n\s*input\s+(\[[^\]]*\]\s*)?([^;]+);", body):
        for name in found.group(2).split(","):
            inputs.add(name.strip().lstrip("\\"))
    return instances, inputs


def glob_match(name, pattern):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def net_key(net):
    return net.lstrip("\\").strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--signals", required=True, help="file of name, cone roots and function")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--repeats", type=int, default=64, help="random values of the other leaves for each combination")
    args = parser.parse_args()

    functions = read_liberty(args.liberty)
    compiled = {}
    for cell, pins in functions.items():
        compiled[cell] = {pin: compile_function(text) for pin, text in pins.items()}
    instances, inputs = read_netlist(args.netlist)
    print(f"find_nets: {len(instances)} instances, {len(compiled)} cells with functions")

    # Index the drivers and loads
    driver = {}
    for name, (master, pins) in instances.items():
        outputs = compiled.get(master)
        for pin, net in pins.items():
            if outputs is not None and pin in outputs:
                driver[net_key(net)] = (name, pin)

    random.seed(1)
    lines = []
    failed = False
    for raw in open(args.signals):
        raw = raw.split("#")[0].strip()
        if not raw:
            continue
        name, roots, expression = raw.split(None, 2)

        # Collect the cone behind the root pins
        root_nets = []
        for pattern in roots.split(","):
            instance_pattern, pin = pattern.rsplit("/", 1)
            for inst_name, (master, pins) in instances.items():
                if glob_match(inst_name, instance_pattern) and pin in pins:
                    root_nets.append(net_key(pins[pin]))
        if not root_nets:
            print(f"find_nets: {name}: no root pin matches {roots}")
            failed = True
            continue
        cone = {}
        stack = list(root_nets)
        while stack:
            net = stack.pop()
            if net in cone:
                continue
            cone[net] = driver.get(net)
            if cone[net] is not None:
                inst_name, _ = cone[net]
                master, pins = instances[inst_name]
                for pin, other in pins.items():
                    if pin not in compiled[master]:
                        stack.append(net_key(other))

        # Name the function's terms as nets
        terms = {}
        for term in re.findall(r"\{([^}]*)\}", expression):
            inst_pattern, pin = term.rsplit("/", 1)
            matches = [net_key(pins[pin]) for inst_name, (master, pins) in instances.items()
                       if glob_match(inst_name, inst_pattern) and pin in pins]
            if len(matches) != 1:
                print(f"find_nets: {name}: {term} matches {len(matches)} pins, not one")
                failed = True
                break
            terms[term] = matches[0]
        else:
            pass
        if len(terms) != len(set(re.findall(r"\{([^}]*)\}", expression))):
            continue
        missing = [term for term, net in terms.items() if net not in cone]
        if missing:
            print(f"find_nets: {name}: {', '.join(missing)} outside the cone")
            failed = True
            continue

        # Enumerate the function's leaf terms, each combination with many
        # random values of the other leaves
        # A decode is 1 in one combination of its terms alone. A net that also
        # needs another leaf, such as the clear of another write data bit,
        # then differs from it only there, so every combination is repeated
        # with fresh random values of the other leaves.
        leaves = [net for net, source in cone.items() if source is None]
        exhaustive = sorted({net for net in terms.values() if cone[net] is None})
        combinations = 1 << len(exhaustive)
        repeats = max(args.repeats, -(-args.vectors // combinations))
        width = combinations * repeats
        mask = (1 << width) - 1
        values = {}
        for index, net in enumerate(exhaustive):
            pattern = 0
            for bit in range(combinations):
                if (bit >> index) & 1:
                    pattern |= 1 << bit
            span = combinations
            while span < width:
                pattern |= pattern << span
                span *= 2
            values[net] = pattern & mask
        for net in leaves:
            if net not in values:
                values[net] = random.getrandbits(width)

        # Evaluate the cone in order
        def evaluate(net):
            if net in values:
                return values[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                inst_name, out_pin = cone[current]
                master, pins = instances[inst_name]
                input_names, code = compiled[master][out_pin]
                pending = [net_key(pins[pin]) for pin in input_names if net_key(pins[pin]) not in values]
                if pending:
                    stack.extend(pending)
                    continue
                scope = {pin: values[net_key(pins[pin])] for pin in input_names}
                values[current] = eval(code, {}, scope) & mask
                stack.pop()
            return values[net]

        target_expression = expression
        for term, net in terms.items():
            target_expression = target_expression.replace("{" + term + "}", f"v[{net!r}]")
        target = eval(target_expression, {}, {"v": {net: evaluate(net) for net in terms.values()}}) & mask
        ones = bin(target).count("1")
        if ones == 0 or ones == width:
            print(f"find_nets: {name}: the function is constant over {width} vectors")
            failed = True
            continue

        # Keep every net that equals the function or its inverse
        found = []
        for net in cone:
            value = evaluate(net)
            if value == target:
                found.append((net, "+"))
            elif value == target ^ mask:
                found.append((net, "-"))
        print(f"find_nets: {name}: {len(cone)} nets in the cone, {len(exhaustive)} terms enumerated {repeats} times, "
              f"{len(found)} nets match ({sum(1 for _, sign in found if sign == '+')} true, "
              f"{sum(1 for _, sign in found if sign == '-')} inverted)")
        if not found:
            failed = True
        entries = " ".join("{" + net.replace("\\", "") + " " + sign + "}" for net, sign in sorted(found))
        lines.append(f"set eco_candidates({name}) {{{entries}}}")

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by eco/find_nets.py: nets that carry each signal, + true, - inverted\n")
        handle.write("\n".join(lines) + "\n")
    if failed:
        print("find_nets: FAIL")
        sys.exit(1)
    print(f"find_nets: wrote {args.tcl}")


if __name__ == "__main__":
    main()
