#!/usr/bin/env python3
"""Netlist against RTL equivalence"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

PLATFORM = os.environ.get("TXS_PLATFORM_DIR", "")
if not os.path.isdir(PLATFORM):
    raise SystemExit("equiv: TXS_PLATFORM_DIR does not name the ASAP7 platform folder")
KIT = f"{PLATFORM}/lib/NLDM"
GROUPS = ["SEQ_{}_SS_nldm_220123.lib", "INVBUF_{}_SS_nldm_220122.lib.gz", "SIMPLE_{}_SS_nldm_211120.lib.gz",
          "AO_{}_SS_nldm_211120.lib.gz", "OA_{}_SS_nldm_211120.lib.gz"]
LIBRARIES = [f"{KIT}/asap7sc7p5t_{group.format(flavour)}" for flavour in ("RVT", "LVT", "SLVT") for group in GROUPS]
LIBRARIES += [f"{KIT}/fakeram_256x128.lib", f"{KIT}/fakeregfile_128x64.lib"]
CLOCKS = ["tx64_clk", "tx32_clk", "scan_clk", "apb_clk"]
SCAN_OUTPUT = "scan_out"


def drop_output(text, port):
    """Make an output port of the netlist's top an inner wire."""
    head_end = text.index(";", text.index("module "))
    head = re.sub(rf"\s*\b{port}\b\s*,|,\s*\b{port}\b(?=\s*\))", "", text[:head_end])
    if head == text[:head_end]:
        raise SystemExit(f"equiv: the netlist has no port {port}")
    body = text[head_end:]
    declaration = re.compile(rf"^\s*output\s+(\[[^\]]*\]\s*)?{port}\s*;\s*$", re.M)
    if re.search(rf"^\s*wire\s+(\[[^\]]*\]\s*)?{port}\s*;", body, re.M):
        body = declaration.sub("", body, count=1)
    else:
        body = declaration.sub(lambda match: f" wire {match.group(1) or ''}{port};", body, count=1)
    return head + body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("work")
    parser.add_argument("--rtl", default="design.json")
    parser.add_argument("--stages", help="synthesis stages, as hints")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--budget", type=int, default=3000, help="wall-clock seconds")
    options = parser.parse_args()

    # The checker refuses linked paths and inputs in its own folder.
    work = os.path.realpath(options.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    design = json.load(open(options.rtl))
    top = design["top"]

    # write the reference without the scan outputs, naming arrays as synthesis does
    print(f"equiv: reference of {top} from {len(design['files'])} RTL files")
    command = ["gatesyn", "ref", "--top", top, "--names", "slang", "--remove-port", SCAN_OUTPUT, "-o", f"{inputs}/ref.v",
               "--findings", f"{inputs}/ref.found", "--threads", str(options.threads)]
    for library in LIBRARIES:
        command += ["--lib", library]
    for folder in design.get("inc") or []:
        command += ["-I", folder]
    result = subprocess.run(command + design["files"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    open(f"{work}/ref.log", "w").write(result.stdout)
    if result.returncode:
        print(result.stdout[-3000:])
        sys.exit(f"equiv: the reference failed with exit {result.returncode}")
    findings = open(f"{inputs}/ref.found").read().split("\n")
    loose = sorted({line.split()[0] for line in findings if line.split()[:1] in (["x"], ["undriven"], ["full_case"], ["parallel_case"])})

    # copy the netlist without its scan outputs
    print(f"equiv: candidate {options.netlist}")
    text = open(options.netlist).read()
    open(f"{inputs}/net.v", "w").write(drop_output(text, SCAN_OUTPUT))
    hints = []
    if options.stages and os.path.isdir(options.stages):
        shutil.copytree(options.stages, f"{inputs}/stages")
        hints = ["in/stages"]

    # Hold scan_en low, so that scan flops act as the RTL's flops. With
    # several clocks the control rule must be off, which leaves glitches and
    # crossings to the sign-off checks.
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in LIBRARIES) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in CLOCKS) + "]",
        "constants: {scan_en: 0}",
        "control_rule: off",
        "hints: [" + ", ".join(f"'{hint}'" for hint in hints) + "]",
        f"budget_wall_s: {options.budget}",
        f"threads: {options.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if loose:
        print(f"equiv: the RTL leaves values open ({', '.join(loose)}), so an x of the reference matches any value")
    open(f"{work}/job.yaml", "w").write("\n".join(job) + "\n")

    # prove
    print(f"equiv: proving, {options.threads} threads, at most {options.budget} s")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    open(f"{work}/run.log", "w").write(result.stdout)
    verdicts = [line for line in result.stdout.splitlines() if "Verdict" in line or "difference" in line]
    print("\n".join(verdicts[-3:]) if verdicts else result.stdout[-3000:])
    if result.returncode:
        sys.exit(f"equiv: FAIL, exit {result.returncode} (only 0 is a proof)")
    print("equiv: PASS")


if __name__ == "__main__":
    main()
