#!/usr/bin/env python3
"""Put the routed nets of the ECO's routing session into the rewired DEF"""

import argparse
import re
import sys


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if re.match(rf"^{name}\s+\d+\s*;", line))
    end = next(i for i in range(start, len(lines)) if re.match(rf"^END {name}\b", lines[i]))
    return start, end


def entries(lines, start, end):
    found = {}
    order = []
    current = None
    for index in range(start + 1, end):
        match = re.match(r"^\s*- (\S+)", lines[index])
        if match:
            current = match.group(1).replace("\\", "")
            found[current] = [index, index + 1]
            order.append(current)
        elif current is not None:
            found[current][1] = index + 1
    return found, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True, help="names of the changed nets")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("rewired")
    parser.add_argument("output")
    args = parser.parse_args()

    changed = [name.strip() for name in open(args.nets) if name.strip()]
    rewired = open(args.rewired).read().split("\n")
    routed = open(args.routed).read().split("\n")

    # Take each changed net's entry from the routing session
    start, end = section(rewired, "NETS")
    rewired_nets, _ = entries(rewired, start, end)
    routed_start, routed_end = section(routed, "NETS")
    routed_nets, _ = entries(routed, routed_start, routed_end)
    missing = [name for name in changed if name not in rewired_nets or name not in routed_nets]
    if missing:
        print(f"splice_def: {len(missing)} changed nets missing: {' '.join(missing[:5])}")
        sys.exit(1)
    # A net left with one pin, such as the output of a bypassed cell, has no route
    def pins(lines):
        return len(re.findall(r"\(\s*\S+\s+\S+\s*\)", " ".join(lines).split("+")[0]))

    unrouted = [name for name in changed
                if not any("ROUTED" in line for line in routed[slice(*routed_nets[name])])
                and pins(rewired[slice(*rewired_nets[name])]) > 1]
    if unrouted:
        print(f"splice_def: {len(unrouted)} changed nets without a route: {' '.join(unrouted[:5])}")
        sys.exit(1)
    # The held nets list their pins there, but their wires are special
    others = [name for name in set(routed_nets) - set(changed)
              if any("ROUTED" in line for line in routed[slice(*routed_nets[name])])]
    if others:
        print(f"splice_def: the routing session routed {len(others)} nets besides the changed ones")
        sys.exit(1)

    # Add vias that the routing session made
    via_start, via_end = section(rewired, "VIAS")
    rewired_vias, _ = entries(rewired, via_start, via_end)
    routed_via_start, routed_via_end = section(routed, "VIAS")
    routed_vias, routed_via_order = entries(routed, routed_via_start, routed_via_end)
    new_vias = [name for name in routed_via_order if name not in rewired_vias]

    replacement = {}
    for name in changed:
        first, last = rewired_nets[name]
        replacement[first] = (last, routed[slice(*routed_nets[name])])
    output = []
    index = 0
    while index < len(rewired):
        if index == via_end and new_vias:
            for name in new_vias:
                output.extend(routed[slice(*routed_vias[name])])
        if index == via_start and new_vias:
            count = int(re.match(r"^VIAS\s+(\d+)", rewired[index]).group(1)) + len(new_vias)
            output.append(f"VIAS {count} ;")
            index += 1
            continue
        if index in replacement:
            last, lines = replacement[index]
            output.extend(lines)
            index = last
            continue
        output.append(rewired[index])
        index += 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"splice_def: {len(changed)} nets routed again, {len(new_vias)} vias added, written to {args.output}")


if __name__ == "__main__":
    main()
