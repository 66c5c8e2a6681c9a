#!/usr/bin/env python3
"""TopMetal2 of a GDS: its shapes and density, and the space of wide TopMetal2 lines (the kit's TM2.bR)."""
import argparse
import glob
import json
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

TOPMETAL2 = 134
TOPVIA2 = (133, 0)
DRAWING, PIN, FILLER, SLIT = 0, 2, 22, 24
BOUNDARIES = [(189, 4), (189, 0)]
KIT_RULES = ["TM2.a", "TM2.b", "TM2.bR"]
DRC = "ihp-sg13g2/libs.tech/klayout/tech/drc"


class Failure(Exception):
    pass


def kit_values():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), DRC, "rule_decks/sg13g2_tech_default.json")
    try:
        rules = json.load(open(path))["drc_rules"]
        return {key: float(rules[key]) for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr", "TM2_c", "TM2_d")}
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"no TopMetal2 rule values in {path} ({error})")


def load(path, top_name, cells):
    try:
        import klayout.db as db
    except ImportError:
        raise Failure("no klayout module in this Python (run it with $PYTHON_EXE)")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"no GDS at {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{path}: no cell {top_name}")
    for name in cells:
        cell = layout.cell(name)
        if cell is None or cell.bbox().empty():
            raise Failure(f"{path}: cell {name} is missing or empty, so the layout is not the whole block")
    return db, layout, top


def region(db, layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region(), 0
    shapes = db.Region(top.begin_shapes_rec(index))
    return shapes, shapes.count()


def measure(db, layout, top):
    microns = layout.dbu
    die = None
    for layer, datatype in BOUNDARIES:
        boundary, count = region(db, layout, top, layer, datatype)
        if count:
            die = boundary.bbox()
            break
    if die is None:
        raise Failure(f"no placement boundary on {' or '.join(f'{l}/{d}' for l, d in BOUNDARIES)}")

    drawing, drawing_count = region(db, layout, top, TOPMETAL2, DRAWING)
    filler, filler_count = region(db, layout, top, TOPMETAL2, FILLER)
    slit, _ = region(db, layout, top, TOPMETAL2, SLIT)
    _, pin_count = region(db, layout, top, TOPMETAL2, PIN)
    _, via_count = region(db, layout, top, *TOPVIA2)
    others = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == TOPMETAL2 and info.datatype not in (DRAWING, PIN, FILLER, SLIT):
            others += sum(1 for _ in top.begin_shapes_rec(index))

    metal = (drawing + filler).merged() - slit
    die_area = die.width() * die.height() * microns * microns
    metal_area = metal.area() * microns * microns
    return {
        "die": (die.width() * microns, die.height() * microns),
        "die_area": die_area,
        "drawing": drawing_count,
        "pin": pin_count,
        "filler": filler_count,
        "other": others,
        "vias": via_count,
        "area": metal_area,
        "density": 100.0 * metal_area / die_area,
        "lines": drawing.merged(),
    }


def wide_line_spaces(db, layout, lines, values):
    """Spaces under TM2_bR between lines that run side by side over more than TM2_bR_cr, one of them
    wider than TM2_bR_w."""
    microns = layout.dbu
    space = round(values["TM2_bR"] / microns)
    half_width = round(values["TM2_bR_w"] / 2 / microns)
    run = round(values["TM2_bR_cr"] / microns) + 1
    wide = lines.sized(-half_width).sized(half_width)

    # The kit's own check measures the lines against their wide parts with shielding, and a line's
    # copy among the wide parts then hides every space it has. The spaces are therefore taken on the
    # lines alone, and kept where either edge bounds a wide part.
    spaces = lines.space_check(space, False, db.Metrics.Euclidian, None, run, None)
    found = []
    for pair in spaces.each():
        for edge in (pair.first, pair.second):
            # polygon edges run with the metal on their right
            dx, dy = edge.dx(), edge.dy()
            length = max(abs(dx), abs(dy))
            x = (edge.p1.x + edge.p2.x) // 2 + (dy // length if length else 0)
            y = (edge.p1.y + edge.p2.y) // 2 - (dx // length if length else 0)
            if not wide.interacting(db.Region(db.Box(x - 1, y - 1, x + 1, y + 1))).is_empty():
                box = pair.bbox()
                found.append((box.left * microns, box.bottom * microns, box.right * microns, box.top * microns,
                              pair.distance() * microns))
                break
    return found


def kit_deck(gds, top_name, out, timeout):
    """Items of the kit's TopMetal2 table, from its own runner."""
    runner = os.path.join(os.environ.get("PDK_ROOT", ""), DRC, "run_drc.py")
    if not os.path.isfile(runner):
        raise Failure(f"no kit DRC runner at {runner}")
    run_dir = os.path.abspath(os.path.join(out, "kit_drc"))
    os.makedirs(run_dir, exist_ok=True)
    for stale in glob.glob(os.path.join(run_dir, "*")):
        if os.path.isfile(stale):
            os.remove(stale)
    command = [sys.executable, runner, f"--path={os.path.abspath(gds)}", "--table=topmetal2",
               f"--run_dir={run_dir}", f"--topcell={top_name}", "--no_density", "--no_offgrid", "--no_angle"]
    with open(os.path.join(out, "kit_drc.log"), "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"the kit's TopMetal2 rules did not finish within {timeout} s")

    # The runner's status is not 0 when it finds items too, so its log and report decide
    logs = glob.glob(os.path.join(run_dir, "*_topmetal2.log"))
    reports = glob.glob(os.path.join(run_dir, "*_topmetal2.lyrdb"))
    if len(logs) != 1 or len(reports) != 1:
        raise Failure(f"the kit's runner (status {status}) left no single log and report in {run_dir}")
    text = open(logs[0]).read()
    for rule in KIT_RULES:
        if f"Executing rule {rule}\n" not in text:
            raise Failure(f"the kit's deck did not run {rule} ({logs[0]})")
    items = {rule: 0 for rule in KIT_RULES}
    try:
        root = ElementTree.parse(reports[0]).getroot()
    except ElementTree.ParseError as error:
        raise Failure(f"{reports[0]}: {error}")
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        if category not in items:
            raise Failure(f"{reports[0]}: item of an unexpected rule {category}")
        items[category] += 1
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="camogli_eq")
    parser.add_argument("--cell", action="append", default=[],
                        help="a cell that must be in the layout with shapes (the merged partition)")
    parser.add_argument("--out", default="build/topmetal2")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        os.makedirs(args.out, exist_ok=True)
        values = kit_values()
        db, layout, top = load(args.gds, args.top, args.cell)
        figures = measure(db, layout, top)
        spaces = wide_line_spaces(db, layout, figures["lines"], values)
        del layout
        kit_items = kit_deck(args.gds, args.top, args.out, args.timeout)
    except Failure as error:
        print(f"TOPMETAL2 FAIL: {error}")
        return 1

    width, height = figures["die"]
    print(f"TopMetal2 of {args.gds} (cell {args.top}, {width:.2f} x {height:.2f} um)")
    print(f"  TopMetal2 shapes: {figures['drawing']} drawn, {figures['pin']} pin, {figures['filler']} fill, "
          f"{figures['other']} other; TopVia2 shapes: {figures['vias']}")
    print(f"  TopMetal2 area {figures['area']:.1f} um2 of {figures['die_area']:.0f} um2, density "
          f"{figures['density']:.3f}% (TM2.c and TM2.d: {100 * values['TM2_c']:.0f}% to "
          f"{100 * values['TM2_d']:.0f}% over the chip)")
    print(f"  TM2.bR, space under {values['TM2_bR']} um beside a line wider than {values['TM2_bR_w']} um "
          f"over more than {values['TM2_bR_cr']} um: {len(spaces)}")
    for x0, y0, x1, y1, distance in spaces:
        print(f"    TM2.bR space {distance:.3f} um at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um")
    print("  kit deck: " + ", ".join(f"{rule} {count}" for rule, count in kit_items.items()))

    faults = []
    shapes = figures["drawing"] + figures["pin"] + figures["filler"] + figures["other"] + figures["vias"]
    if shapes:
        faults.append(f"{shapes} TopMetal2 or TopVia2 shapes, where the chip owns TopMetal2")
    if spaces:
        faults.append(f"{len(spaces)} TM2.bR spaces")
    for rule, count in kit_items.items():
        if count:
            faults.append(f"{count} {rule} items of the kit's deck")
    if faults:
        print("TOPMETAL2 FAIL: " + ", ".join(faults))
        return 1
    print("TOPMETAL2 PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
