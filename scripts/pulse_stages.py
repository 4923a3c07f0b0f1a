#!/usr/bin/env python3
"""Rise and fall along the clock mux"""

import argparse
import re
import sys
from pathlib import Path

# side of the SDF triplet that each corner's run takes
CORNERS = [("ss", 2), ("ff", 0)]


def value(triplet, side):
    return float(triplet.split(":")[side])


def find(pattern, text, what):
    match = re.search(pattern, text, re.S)
    if not match:
        sys.exit(f"pulse_stages: no {what} in the SDF")
    return match


def stages(text, side):
    rows = []

    # port wire and port buffer
    port = find(r"\(INTERCONNECT tx64_clk (\S+)/A \(([^)]*)\) \(([^)]*)\)\)", text, "wire from tx64_clk")
    buffer = port.group(1)
    rows.append(("port wire", port.group(2), port.group(3)))
    arc = find(r"\(INSTANCE " + re.escape(buffer) + r"\)\s*\(DELAY\s+\(ABSOLUTE\s+\(IOPATH A Y \(([^)]*)\) \(([^)]*)\)\)",
               text, f"arc of {buffer}")
    rows.append((f"port buffer {buffer}", arc.group(1), arc.group(2)))

    # branch gate, enabled
    wire = find(r"\(INTERCONNECT " + re.escape(buffer) + r"/Y u_clock_mux\\\.u_gate64/CLK \(([^)]*)\) \(([^)]*)\)\)",
                text, "wire to the branch gate")
    rows.append(("wire to the branch gate", wire.group(1), wire.group(2)))
    rise = find(r"\(INSTANCE u_clock_mux\\\.u_gate64\)\s*\(DELAY\s+\(ABSOLUTE\s+\(IOPATH CLK GCLK \(([^)]*)\)",
                text, "rising arc of the branch gate")
    fall = find(r"\(INSTANCE u_clock_mux\\\.u_gate64\).*?\(COND \(ENA\) \| \(~ENA & SE\)\s+\(IOPATH CLK GCLK \(\) \(([^)]*)\)\)",
                text, "falling arc of the enabled branch gate")
    rows.append(("branch gate, enabled", rise.group(1), fall.group(1)))

    # combining gate, with the 32 and scan branches low
    wire = find(r"\(INTERCONNECT u_clock_mux\\\.u_gate64/GCLK u_clock_mux\\\.u_combine/A2 \(([^)]*)\) \(([^)]*)\)\)",
                text, "wire to the combining gate")
    rows.append(("wire to the combining gate", wire.group(1), wire.group(2)))
    arc = find(r"\(INSTANCE u_clock_mux\\\.u_combine\).*?\(COND \(A1 & ~B1 & B2 & ~C\)\s+\(IOPATH A2 Y \(([^)]*)\) \(([^)]*)\)\)",
               text, "arc A2 to Y of the combining gate")
    rows.append(("combining gate, A2 to Y", arc.group(1), arc.group(2)))
    return [(name, value(r, side), value(f, side)) for name, r, f in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf_dir", type=Path)
    parser.add_argument("--top", default="txsched")
    parser.add_argument("--corner", choices=[corner for corner, _ in CORNERS], help="read only this corner's SDF")
    args = parser.parse_args()

    for corner, side in CORNERS:
        if args.corner and corner != args.corner:
            continue
        path = args.sdf_dir / f"{args.top}_{corner}.sdf"
        print(f"pulse_stages: reading {path}")
        if not path.is_file():
            sys.exit(f"pulse_stages: no SDF {path}")
        total = 0.0
        for name, rise, fall in stages(path.read_text(), side):
            total += fall - rise
            print(f"  {corner} {name:40s} rise {rise:8.3f} fall {fall:8.3f} fall-rise {fall - rise:+.3f} ps")
        print(f"  {corner} high phase of the 1 GHz clock {500.0 + total:.3f} ps, low {500.0 - total:.3f} ps")


if __name__ == "__main__":
    main()
