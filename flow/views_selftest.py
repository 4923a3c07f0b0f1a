# txsched hand-off check on bad inputs

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import klayout.db as db

import views_layout


def def_header_copy(source, target, edit):
    """Copy a DEF up to its pins, which is all the checks read, through edit."""
    lines = []
    with open(source) as handle:
        for line in handle:
            lines.append(line)
            if line.startswith("END PINS"):
                break
    lines.append("END DESIGN\n")
    text = edit("".join(lines))
    Path(target).write_text(text)
    return target


def views_copy(views, folder, replaced):
    """A views folder of links to the real views, with some files replaced."""
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for view in Path(views).iterdir():
        if view.name not in replaced:
            (folder / view.name).symlink_to(view.resolve())
    return folder


def expect_failure(label, command, names):
    print(f"Case {label}")
    done = subprocess.run(command, capture_output=True, text=True)
    failed = set(re.findall(r"^FAIL (\S+?):? ", done.stdout, re.M))
    for line in done.stdout.splitlines():
        if line.startswith("FAIL"):
            print(f"  {line[:160]}")
    missing = [name for name in names if name not in failed]
    if done.returncode == 0 or missing:
        print(f"  NOT CAUGHT: exit {done.returncode}, expected failures {missing} not reported")
        if done.stderr:
            print(done.stderr[-2000:])
        return False
    print(f"  caught: exit {done.returncode}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--raw-lef", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--grades", nargs=2, required=True, metavar=("STANDARD", "FAST"),
                        help="the grade whose views carry no grade in their names, and a faster one")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the check's command line, after --")
    args = parser.parse_args()
    check = [word for word in args.check if word != "--"]
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    views = Path(args.views)
    top = args.top
    caught = []

    # Move one east pin a track up
    def move_pin(text):
        return re.sub(r"(- ll_tx_data\[0\] .*?PLACED \( \d+ )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 48), text, count=1, flags=re.S)
    moved = def_header_copy(args.def_file, work / "moved_pin.def", move_pin)
    caught.append(expect_failure("moved pin", check + ["--views", str(views), "--def", str(moved), "--only", "gds", "--only", "lef"],
                                 ["gds_pin_shapes", "gds_pin_labels", "lef_pins"]))

    # Make the die one site wider
    def widen(text):
        return re.sub(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)",
                      lambda m: f"DIEAREA ( {m.group(1)} {m.group(2)} ) ( {int(m.group(3)) + 54} {m.group(4)} )", text, count=1)
    wider = def_header_copy(args.def_file, work / "other_die.def", widen)
    caught.append(expect_failure("other die", check + ["--views", str(views), "--def", str(wider), "--only", "gds", "--only", "lef"],
                                 ["gds_die", "lef_size"]))

    # Close the second reserved track in the abstract
    folder = views_copy(views, work / "closed_track", {f"{top}.lef"})
    text = (views / f"{top}.lef").read_text()
    stripe = re.search(r"^(\s*RECT\s+)(\S+) 0 (\S+) (\S+) ;$", text.split("DESIGNRULEWIDTH", 1)[1], re.M)
    wider_stripe = f"{stripe.group(1)}{stripe.group(2)} 0 {float(stripe.group(3)) + 0.064:.3f} {stripe.group(4)} ;"
    (folder / f"{top}.lef").write_text(text.replace(stripe.group(0), wider_stripe, 1))
    caught.append(expect_failure("closed track", check + ["--views", str(folder), "--def", args.def_file, "--only", "lef"],
                                 ["lef_reserved_tracks"]))

    # Give the fast model the slow model's delays
    folder = views_copy(views, work / "slow_fast_model", {f"{top}_r64_ff.lib"})
    slow = (views / f"{top}_r64_ss.lib").read_text()
    (folder / f"{top}_r64_ff.lib").write_text(slow.replace(f"library ({top}_r64_ss)", f"library ({top}_r64_ff)", 1))
    caught.append(expect_failure("fast model with slow delays", check + ["--views", str(folder), "--def", args.def_file, "--only", "liberty"],
                                 ["liberty_corners_r64_tx64_clk"]))

    # Give the fast grade the 1.0 GHz grade's constraints
    fast = args.grades[1]
    folder = views_copy(views, work / "fast_at_standard_period", {f"{top}_{fast}_r64.sdc"})
    shutil.copyfile(views / f"{top}_r64.sdc", folder / f"{top}_{fast}_r64.sdc")
    caught.append(expect_failure("fast constraints at the 1.0 GHz period", check + ["--views", str(folder), "--def", args.def_file, "--only", "files"],
                                 [f"sdc_{fast}_r64", f"sdc_grades_{fast}_r64"]))

    # Move one input budget of the fast grade by a picosecond
    folder = views_copy(views, work / "fast_other_budget", {f"{top}_{fast}_r64.sdc"})
    text = (views / f"{top}_{fast}_r64.sdc").read_text()
    budget = re.search(r"^(set_input_delay )([0-9.]+)( .*)$", text, re.M)
    if budget is None:
        sys.exit(f"Error: {top}_{fast}_r64.sdc has no set_input_delay line to move")
    moved_budget = f"{budget.group(1)}{float(budget.group(2)) + 1:.3f}{budget.group(3)}"
    (folder / f"{top}_{fast}_r64.sdc").write_text(text.replace(budget.group(0), moved_budget, 1))
    caught.append(expect_failure("fast constraints with another input budget", check + ["--views", str(folder), "--def", args.def_file, "--only", "files"],
                                 [f"sdc_grades_{fast}_r64"]))

    # Draw a wire of the block on a reserved track
    settings = json.loads(Path(args.settings).read_text())
    header = views_layout.read_def_header(args.def_file)
    rules = views_layout.layer_rules(settings["tech_lef"], settings["reserved_layer"])
    _, _, positions = views_layout.reserved_tracks(header, settings["reserved_layer"], rules, settings["reserved_step"], settings["reserved_phase"])
    layout = db.Layout()
    layout.read(str(views / f"{top}.gds"))
    scale = round(1.0 / (header.dbu * layout.dbu))
    layer, datatype = views_layout.layer_map(settings["klayout_tech"])[settings["reserved_layer"]]
    x = positions[len(positions) // 2] * scale
    half = round(rules["width"] / layout.dbu / 2)
    layout.top_cell().shapes(layout.layer(layer, datatype)).insert(db.Box(x - half, 400000, x + half, 440000))
    layout.write(str(work / "metal_on_track.gds"))
    caught.append(expect_failure("metal on a reserved track",
                                 [sys.executable, str(Path(__file__).with_name("views_abstract.py")), "--raw", args.raw_lef, "--def", args.def_file,
                                  "--gds", str(work / "metal_on_track.gds"), "--settings", args.settings, "--out", str(work / "unused.lef")],
                                 ["reserved_clearance"]))

    print(f"{sum(caught)} of {len(caught)} bad inputs caught")
    return 0 if all(caught) else 1


if __name__ == "__main__":
    sys.exit(main())
