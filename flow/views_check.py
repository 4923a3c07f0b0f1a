# txsched hand-off view check

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

import views_layout

results = {"passed": 0, "failed": 0}


def result(name, ok, detail):
    results["passed" if ok else "failed"] += 1
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    return ok


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(title)
    for row in [header] + rows:
        print("  " + "  ".join(str(value).ljust(width) for value, width in zip(row, widths)))


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.\-+\[\]!$]+|[(){}:;,]', text)


def liberty_group(tokens, position):
    """Parse the statements of one group body from position to its '}'."""
    group = {"attributes": {}, "groups": []}
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            end = tokens.index(";", position)
            group["attributes"][name] = " ".join(token.strip('"') for token in tokens[position + 1:end])
            position = end + 1
        elif tokens[position] == "(":
            end = tokens.index(")", position)
            arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
            position = end + 1
            if tokens[position] == "{":
                child, position = liberty_group(tokens, position + 1)
                child["name"] = name
                child["arguments"] = arguments
                group["groups"].append(child)
                position += 1
            else:
                group["attributes"].setdefault(name, " ".join(arguments))
                if tokens[position] == ";":
                    position += 1
        else:
            raise ValueError(f"unexpected token {tokens[position]!r} after {name!r}")
    return group, position


def read_liberty(path):
    tokens = liberty_tokens(Path(path).read_text())
    group, position = liberty_group(tokens, 0)
    libraries = [child for child in group["groups"] if child["name"] == "library"]
    if len(libraries) != 1:
        raise ValueError("no single library group")
    return libraries[0]


def children(group, name):
    return [child for child in group["groups"] if child["name"] == name]


def liberty_pins(cell):
    """Every pin of a cell by name, bus members included."""
    pins = {}
    for pin in children(cell, "pin"):
        pins[pin["arguments"][0]] = pin
    for bus in children(cell, "bus"):
        for pin in children(bus, "pin"):
            pins[pin["arguments"][0]] = pin
    return pins


def first_value(group):
    values = group["attributes"].get("values", "")
    return float(values.replace(",", " ").split()[0])


def insertion_delays(library, cell):
    """{clock pin: (min, max)} of the rising clock tree path at the first table index."""
    templates = {template["arguments"][0]: template for template in children(library, "lu_table_template")}
    delays = {}
    slews = set()
    for name, pin in liberty_pins(cell).items():
        for timing in children(pin, "timing"):
            kind = timing["attributes"].get("timing_type", "")
            if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            rise = children(timing, "cell_rise")
            if not rise:
                continue
            template = templates.get(rise[0]["arguments"][0])
            if template is not None:
                slews.add(template["attributes"].get("index_1", "").replace(",", " ").split()[0])
            low, high = delays.get(name, (None, None))
            if kind == "min_clock_tree_path":
                low = first_value(rise[0])
            else:
                high = first_value(rise[0])
            delays[name] = (low, high)
    return delays, slews


# LEF

def read_lef_macro(path, name):
    text = Path(path).read_text()
    match = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if match is None:
        raise ValueError(f"no MACRO {name}")
    body = match.group(1)
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    macro = {"units": int(units.group(1)) if units else 0, "pins": {}, "obstructions": defaultdict(list)}
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    macro["size"] = (float(size.group(1)), float(size.group(2))) if size else None
    klass = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
    macro["class"] = klass.group(1) if klass else ""
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        macro["pins"][pin.group(1)] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": lef_rectangles(pin.group(2)),
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obstruction:
        for layer, *box in lef_rectangles(obstruction.group(1)):
            macro["obstructions"][layer].append(tuple(box))
    return macro


def lef_rectangles(text):
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, *(float(word) for word in words[1:5])))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the views must match")
    parser.add_argument("--settings", required=True, help="JSON with the kit files and the reserved layer, step and phase")
    parser.add_argument("--modes", nargs="+", required=True, help="modes with Liberty views")
    parser.add_argument("--corners", nargs="+", required=True, help="corners, slowest first")
    parser.add_argument("--sdc-modes", nargs="+", required=True)
    parser.add_argument("--grade", nargs=2, action="append", required=True, metavar=("NAME", "PERIOD"),
                        help="speed grade and its tx64_clk period in ps; the first one's SDC views carry no grade in their names")
    parser.add_argument("--only", choices=["gds", "lef", "liberty", "files"], action="append")
    args = parser.parse_args()
    views = Path(args.views)
    top = args.top
    args.grades = [(name, float(period)) for name, period in args.grade]
    parts = set(args.only or ["gds", "lef", "liberty", "files"])

    header = views_layout.read_def_header(args.def_file)
    dbu = header.dbu
    die_x0, die_y0, die_x1, die_y1 = header.die
    print(f"Checking {views} against {args.def_file}: die {(die_x1 - die_x0) / dbu:.3f} x {(die_y1 - die_y0) / dbu:.3f} um, {len(header.pins)} pins")
    with open(args.settings) as handle:
        args.layout = json.load(handle)
    mapping = views_layout.layer_map(args.layout["klayout_tech"])

    if "gds" in parts:
        check_gds(views / f"{top}.gds", top, header, mapping)
    if "lef" in parts:
        check_lef(views / f"{top}.lef", top, header, args)
    if "liberty" in parts:
        check_liberty(views, top, header, args)
    if "files" in parts:
        check_files(views, top, args)

    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] or not results["passed"] else 0


def check_gds(path, top, header, mapping):
    if not result("gds_read", path.is_file() and path.stat().st_size > 0, str(path)):
        return
    layout = db.Layout()
    layout.read(str(path))
    scale = round(1.0 / (header.dbu * layout.dbu))
    tops = [cell.name for cell in layout.top_cells()]
    if not result("gds_top", tops == [top], f"top cells {tops}"):
        return
    cell = layout.cell(top)

    # Outline
    die = db.Box(*(value * scale for value in header.die))
    outline_layer = layout.find_layer(*mapping["DIEAREA"])
    outline = db.Region(cell.shapes(outline_layer)) if outline_layer is not None else db.Region()
    result("gds_die", outline.count() == 1 and outline.bbox() == die,
           f"outline {outline.bbox().to_dtype(layout.dbu)}, DEF die {die.to_dtype(layout.dbu)}")
    result("gds_extent", die.contains(cell.bbox().p1) and die.contains(cell.bbox().p2),
           f"layout {cell.bbox().to_dtype(layout.dbu)} inside the die")

    # Pins: a pin shape over each DEF rectangle and a label inside one of them
    pin_regions = {}
    labels = defaultdict(list)
    for name, (layer, datatype) in mapping.items():
        if name.endswith(".PIN"):
            index = layout.find_layer(layer, datatype)
            pin_regions[name[:-4]] = db.Region(cell.shapes(index)) if index is not None else db.Region()
        elif name.endswith(".LABEL"):
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                labels[shape.text.string].append((name[:-6], shape.text.x, shape.text.y))
    uncovered = []
    unlabelled = []
    for pin in header.pins.values():
        labelled = False
        for layer, x0, y0, x1, y1 in pin.shapes:
            box = db.Box(x0 * scale, y0 * scale, x1 * scale, y1 * scale)
            if not (db.Region(box) - pin_regions.get(layer, db.Region())).is_empty():
                uncovered.append(f"{pin.name} {layer}")
            for label_layer, x, y in labels.get(pin.name, []):
                if label_layer == layer and box.contains(db.Point(x, y)):
                    labelled = True
        if not labelled:
            unlabelled.append(pin.name)
    strangers = sorted(set(labels) - set(header.pins))
    result("gds_pin_shapes", not uncovered, f"{len(uncovered)} DEF pin rectangles without a pin shape on their layer {uncovered[:4]}")
    result("gds_pin_labels", not unlabelled and not strangers,
           f"{len(header.pins) - len(unlabelled)} of {len(header.pins)} pins labelled inside their shape on their layer, "
           f"{len(strangers)} labels of no DEF pin {unlabelled[:4]} {strangers[:4]}")

    # Report the cells that the merge left empty
    placed = Counter()
    for instance in cell.each_inst():
        placed[layout.cell(instance.cell_index).name] += instance.size()
    empty = sorted(child.name for child in layout.each_cell() if child.is_empty() and placed[child.name])
    print(f"INFO gds_empty_cells: {', '.join(f'{name} ({placed[name]} placed)' for name in empty) or 'none'}")


def check_lef(path, top, header, args):
    if not result("lef_read", path.is_file() and path.stat().st_size > 0, str(path)):
        return
    macro = read_lef_macro(path, top)
    dbu = header.dbu
    die_x0, die_y0, die_x1, die_y1 = header.die
    width, height = (die_x1 - die_x0) / dbu, (die_y1 - die_y0) / dbu
    result("lef_size", macro["size"] is not None and abs(macro["size"][0] - width) < 0.5 / dbu
           and abs(macro["size"][1] - height) < 0.5 / dbu and macro["class"] == "BLOCK",
           f"CLASS {macro['class']} SIZE {macro['size']}, DEF die {width:.3f} x {height:.3f}")

    # Pins against the DEF, relative to the die's corner
    def rounded(shapes):
        return sorted((layer, *(round(value * dbu) for value in box)) for layer, *box in shapes)

    missing = sorted(set(header.pins) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(header.pins))
    moved = []
    wrong_direction = []
    for name, pin in header.pins.items():
        if name not in macro["pins"]:
            continue
        expected = sorted((layer, x0 - die_x0, y0 - die_y0, x1 - die_x0, y1 - die_y0) for layer, x0, y0, x1, y1 in pin.shapes)
        if rounded(macro["pins"][name]["shapes"]) != expected:
            moved.append(name)
        if macro["pins"][name]["direction"] != pin.direction:
            wrong_direction.append(name)
    result("lef_pins", not missing and not extra and not moved and not wrong_direction,
           f"{len(header.pins)} DEF pins, {len(missing)} missing, {len(extra)} extra, {len(moved)} with other shapes, "
           f"{len(wrong_direction)} with another direction {(missing + extra + moved + wrong_direction)[:4]}")

    # Sides and layers of the signal pins
    sides = Counter()
    inside = []
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        edge = ("west" if x0 <= 0 else "east" if x1 >= width - 0.5 / dbu else
                "south" if y0 <= 0 else "north" if y1 >= height - 0.5 / dbu else None)
        if edge is None:
            inside.append(name)
        else:
            sides[(edge, layer)] += 1
    result("lef_pin_edges", not inside, f"{sum(sides.values())} signal pins on an edge, {len(inside)} inside {inside[:4]}")
    table("Signal pins by edge and layer", ["edge", "layer", "pins"],
          [[edge, layer, count] for (edge, layer), count in sorted(sides.items())])
    supplies = {name: Counter(shape[0] for shape in pin["shapes"]) for name, pin in macro["pins"].items()
                if pin["use"] in ("POWER", "GROUND")}
    print(f"Supply pins: {', '.join(f'{name} ({dict(layers)})' for name, layers in sorted(supplies.items()))}")

    # Reserved tracks open, everything else of the layer obstructed
    layer = args.layout["reserved_layer"]
    step = args.layout["reserved_step"]
    rules = views_layout.layer_rules(args.layout["tech_lef"], layer)
    _, pitch, positions = views_layout.reserved_tracks(header, layer, rules, step, args.layout["reserved_phase"])
    half = round(rules["width"] * dbu / 2)
    tracks = [x - die_x0 for x in positions if die_x0 + half <= x <= die_x1 - half]
    zones = views_layout.keep_open_zones(tracks, rules, dbu, rules["spacing"][0][1])
    blocked = sorted((round(x0 * dbu), round(x1 * dbu)) for x0, y0, x1, y1 in macro["obstructions"].get(layer, [])
                     if y0 <= 0 and y1 >= height - 0.5 / dbu)
    shapes = [tuple(round(value * dbu) for value in box) for box in macro["obstructions"].get(layer, [])]
    shapes += [tuple(round(value * dbu) for value in shape[1:]) for pin in macro["pins"].values()
               for shape in pin["shapes"] if shape[0] == layer]
    closed = [index for index, (z0, z1) in enumerate(zones)
              if any(x0 < z1 and x1 > z0 for x0, y0, x1, y1 in shapes)]
    gaps = []
    cursor = 0
    for x0, x1 in sorted(blocked + zones):
        if x0 > cursor:
            gaps.append((cursor / dbu, x0 / dbu))
        cursor = max(cursor, x1)
    if cursor < round(width * dbu):
        gaps.append((cursor / dbu, width))
    result("lef_reserved_tracks", tracks and not closed,
           f"{len(tracks) - len(closed)} of {len(tracks)} reserved {layer} tracks open at a pitch of "
           f"{pitch * step / dbu:.3f} um, first at x {tracks[0] / dbu if tracks else 0:.3f} um {closed[:4]}")
    result("lef_layer_blocked", not gaps, f"{layer} obstructed over the whole die but the reserved tracks, {len(gaps)} gaps {gaps[:4]}")

    # Every other routing layer of the block obstructed over the die
    routing = re.findall(r"^LAYER (\S+)\s*$\s*TYPE ROUTING", Path(args.layout["tech_lef"]).read_text(), re.M)
    routing = routing[:routing.index(args.layout["top_layer"]) + 1]
    open_layers = [name for name in routing if name != layer and not any(
        x0 <= 0 and y0 <= 0 and x1 >= width - 0.5 / dbu and y1 >= height - 0.5 / dbu
        for x0, y0, x1, y1 in macro["obstructions"].get(name, []))]
    result("lef_other_layers", not open_layers, f"routing layers not obstructed over the whole die: {open_layers}")


def check_liberty(views, top, header, args):
    signal_pins = {name: pin for name, pin in header.pins.items() if pin.use not in ("POWER", "GROUND")}
    insertion = {}
    for mode in args.modes:
        for corner in args.corners:
            path = views / f"{top}_{mode}_{corner}.lib"
            label = f"liberty_{mode}_{corner}"
            if not path.is_file() or path.stat().st_size == 0:
                result(label, False, f"no {path}")
                continue
            try:
                library = read_liberty(path)
            except (ValueError, IndexError) as error:
                result(label, False, f"{path} does not parse: {error}")
                continue
            cells = children(library, "cell")
            pins = liberty_pins(cells[0]) if len(cells) == 1 else {}
            missing = sorted(set(signal_pins) - set(pins))
            extra = sorted(set(pins) - set(signal_pins))
            directions = sorted(name for name in set(pins) & set(signal_pins)
                                if pins[name]["attributes"].get("direction", "").upper() != signal_pins[name].direction)
            checks = Counter(timing["attributes"].get("timing_type", "") for pin in pins.values() for timing in children(pin, "timing"))
            delays, slews = insertion_delays(library, cells[0]) if cells else ({}, set())
            insertion[(mode, corner)] = delays
            area = float(cells[0]["attributes"].get("area", 0)) if cells else 0.0
            footprint = (header.die[2] - header.die[0]) * (header.die[3] - header.die[1]) / header.dbu ** 2
            ok = (library["arguments"] == [path.stem] and len(cells) == 1 and cells[0]["arguments"] == [top]
                  and abs(area - footprint) < 0.01
                  and library["attributes"].get("time_unit") == "1ps" and not missing and not extra and not directions
                  and checks["setup_rising"] > 0 and checks["hold_rising"] > 0 and checks["rising_edge"] > 0 and delays)
            result(label, ok,
                   f"library {library['arguments']}, cell {[cell['arguments'][0] for cell in cells]} of {area:.1f} um2, "
                   f"{library['attributes'].get('nom_voltage')} V {library['attributes'].get('nom_temperature')} C, "
                   f"{len(pins)} pins ({len(missing)} missing, {len(extra)} extra, {len(directions)} other direction), "
                   f"{checks['setup_rising']} setup, {checks['hold_rising']} hold, {checks['rising_edge']} output arcs, "
                   f"tree delays on {sorted(delays)} at input slew {sorted(slews)} ps")

    # Insertion delays fall from the slow corner to the fast one in every mode
    # Equal figures would mean the fast view took the slow corner's delays.
    rows = []
    for mode in args.modes:
        clocks = sorted(set().union(*(insertion.get((mode, corner), {}) for corner in args.corners)))
        for clock in clocks:
            figures = [insertion.get((mode, corner), {}).get(clock, (None, None)) for corner in args.corners]
            rows.append([mode, clock] + [f"{low:.1f} / {high:.1f}" if low is not None and high is not None else "none"
                                         for low, high in figures])
            highs = [high for low, high in figures]
            ordered = all(value is not None for value in highs) and all(a > b for a, b in zip(highs, highs[1:]))
            result(f"liberty_corners_{mode}_{clock}", ordered,
                   f"latest tree delay {' > '.join(f'{value}' for value in highs)} ps from {args.corners[0]} to {args.corners[-1]}")
    table("Clock insertion delay, min / max rise at the first slew index (ps)", ["mode", "clock"] + args.corners, rows)


# SDC

def sdc_statements(path):
    """The statements of a written SDC, comments dropped and continuations joined."""
    text = path.read_text() if path.is_file() else ""
    text = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def clock_periods(statements, clock):
    periods = []
    for line in statements:
        if line.startswith("create_clock") and re.search(rf"-name\s+{re.escape(clock)}(\s|$)", line):
            period = re.search(r"-period\s+([0-9.]+)", line)
            periods.append(float(period.group(1)) if period else None)
    return periods


NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def grade_differences(base, other, step):
    """Statements of two grades' views that differ, or a reason they differ otherwise.

    Every number that differs must differ by exactly the step between the two
    periods, and nothing but numbers may differ."""
    if len(base) != len(other):
        return None, f"{len(base)} against {len(other)} statements"
    changed = []
    for number, (line, twin) in enumerate(zip(base, other), 1):
        if line == twin:
            continue
        if NUMBER.sub("#", line) != NUMBER.sub("#", twin):
            return None, f"statement {number} differs in more than its numbers: {twin[:120]}"
        pairs = [(float(a), float(b)) for a, b in zip(NUMBER.findall(line), NUMBER.findall(twin)) if a != b]
        wrong = [(a, b) for a, b in pairs if abs(a - b - step) > 0.0005]
        if wrong:
            return None, f"statement {number} has {wrong[0][1]:g} for {wrong[0][0]:g}, not {step:g} ps less: {twin[:120]}"
        changed.append(line.split()[0])
    return changed, ""


def check_files(views, top, args):
    base_period = args.grades[0][1]
    for mode in args.sdc_modes:
        base_statements = None
        for index, (grade, period) in enumerate(args.grades):
            stem = f"{top}_{mode}" if index == 0 else f"{top}_{grade}_{mode}"
            path = views / f"{stem}.sdc"
            statements = sdc_statements(path)
            clocks = sum(line.startswith("create_clock") for line in statements)
            sourced = sum(bool(re.match(r"source\b", line)) for line in statements)
            periods = clock_periods(statements, "tx64_clk")
            result(stem.replace(f"{top}_", "sdc_", 1),
                   clocks > 0 and not sourced and len(periods) == 1 and periods[0] is not None and abs(periods[0] - period) < 0.0005,
                   f"{path.name}: {clocks} clocks, {sourced} source lines, "
                   f"tx64_clk period {periods} ps for the {grade} grade's {period:g} ps")
            if index == 0:
                base_statements = statements
                continue

            # The grades differ in the period and in the bounds that follow it
            changed, reason = grade_differences(base_statements, statements, base_period - period)
            ok = changed is not None and "create_clock" in changed and bool(base_statements)
            if changed is not None and not changed:
                reason = f"{path.name} is {top}_{mode}.sdc over again, period and all"
            elif changed is not None and "create_clock" not in changed:
                reason = f"{path.name} has the create_clock lines of {top}_{mode}.sdc"
            counts = Counter(changed or [])
            result(stem.replace(f"{top}_", "sdc_grades_", 1), ok,
                   reason or f"{path.name} against {top}_{mode}.sdc: {len(changed)} of {len(statements)} statements differ, "
                   f"each number by {base_period - period:g} ps ({', '.join(f'{count} {name}' for name, count in sorted(counts.items()))})")

    logical = views / f"{top}.v"
    physical = views / f"{top}_physical.v"
    for path, want_physical in ((logical, False), (physical, True)):
        text = path.read_text() if path.is_file() else ""
        physical_cells = len(re.findall(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s", text, re.M))
        ok = bool(re.search(rf"^module {re.escape(top)}\b", text, re.M)) and (physical_cells > 0) == want_physical
        result(f"netlist_{'physical' if want_physical else 'logical'}", ok, f"{path.name}: {physical_cells} taps, fillers and decaps")
    spef = views / f"{top}.spef"
    head = spef.open().read(2000) if spef.is_file() else ""
    result("spef", head.startswith("*SPEF") and f'*DESIGN "{top}"' in head, f"{spef.name}: header of {top}")


if __name__ == "__main__":
    sys.exit(main())
