#!/usr/bin/env python3
"""Hold the placed (or floorplanned) databases of both levels to the floorplan targets.

Run under OpenROAD's Python (openroad -python); plain python3 starts that itself. Any target that is
missed, or that can't be checked, prints FAIL and gives exit status 1.
"""

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import tomllib

LEVELS = ("camogli_cmb", "camogli_eq")
STAGE_FILES = {"floorplan": "2_floorplan.odb", "gp": "3_3_place_gp.odb", "place": "3_place.odb"}
PLACED = ("PLACED", "FIRM", "LOCKED", "COVER")
FLOW_KEYS = ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "CORE_AREA", "DIE_AREA")


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, level, check, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {level} {check}: {detail}")
        if not ok:
            self.failures += 1

    def note(self, level, check, detail):
        print(f"NOTE {level} {check}: {detail}")


def flow_settings(root):
    """Variables of flow/common.mk and outline.mk as make sees them, for the partition's config."""
    settings = {}
    for level in LEVELS:
        command = ["make", "--no-print-directory", "-f", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "Makefile"),
                   f"DESIGN_CONFIG={root}/flow/{level}.mk", f"WORK_HOME={root}/build/flow/{level}"]
        command += [f"print-{key}" for key in FLOW_KEYS]
        output = subprocess.run(command, capture_output=True, text=True, cwd=root, check=True).stdout
        values = {}
        for line in output.splitlines():
            match = re.fullmatch(r"(\w+): (.*)", line.strip())
            if match and match.group(1) in FLOW_KEYS:
                values[match.group(1)] = match.group(2).strip()
        missing = [key for key in FLOW_KEYS if key not in values]
        if missing:
            raise RuntimeError(f"flow settings of {level} lack {', '.join(missing)}")
        settings[level] = values
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def edge_of(box, core, tolerance):
    touches = {
        "north": box.yMax() >= core.yMax() - tolerance,
        "south": box.yMin() <= core.yMin() + tolerance,
    }
    if touches["north"] and touches["south"]:
        return "full"
    for name, flag in touches.items():
        if flag:
            return name
    return "middle"


def check_utilization(report, level, block, targets):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    percent = 100.0 * used / core_area
    target = targets["utilization_pct"]
    tolerance = targets["utilization_tolerance_pct"]
    report.result(level, "utilization", abs(percent - target) <= tolerance,
                  f"{percent:.1f}% of the core (target {target}% +/- {tolerance})")


def check_outline(report, level, block, targets):
    die = block.getDieArea()
    core = block.getCoreArea()
    margin = max(microns(block, core.xMin() - die.xMin()), microns(block, core.yMin() - die.yMin()),
                 microns(block, die.xMax() - core.xMax()), microns(block, die.yMax() - core.yMax()))
    expected = targets.get("core_margin_um")
    if expected is not None:
        report.result(level, "core margin", margin <= expected, f"{margin:.2f} um (at most {expected})")
    report.result(level, "outline", True,
                  f"die {microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um, "
                  f"core {microns(block, core.dx()):.2f} x {microns(block, core.dy()):.2f} um")


def keepout_of(block, inst):
    """Widths of the placement blockage that holds the macro, by edge; None where there is none."""
    box = inst.getBBox()
    for blockage in block.getBlockages():
        area = blockage.getBBox()
        if area.xMin() <= box.xMin() and area.yMin() <= box.yMin() and area.xMax() >= box.xMax() and area.yMax() >= box.yMax():
            return {
                "west": microns(block, box.xMin() - area.xMin()),
                "east": microns(block, area.xMax() - box.xMax()),
                "south": microns(block, box.yMin() - area.yMin()),
                "north": microns(block, area.yMax() - box.yMax()),
            }
    return None


def pin_edge_of(inst):
    box = inst.getBBox()
    count = {"west": 0, "east": 0, "south": 0, "north": 0}
    near = 1000
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = iterm.getBBox()
        count["west"] += shape.xMin() - box.xMin() < near
        count["east"] += box.xMax() - shape.xMax() < near
        count["south"] += shape.yMin() - box.yMin() < near
        count["north"] += box.yMax() - shape.yMax() < near
    return max(count, key=count.get)


def check_macros(report, level, block, targets, stage):
    core = block.getCoreArea()
    tolerance = block.getDbUnitsPerMicron() // 100
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for rule in targets.get("macro", []):
        found = [inst for inst in macros if fnmatch.fnmatch(inst.getMaster().getName(), rule["master"])]
        report.result(level, f"macros {rule['master']}", len(found) == rule["count"],
                      f"{len(found)} found, {rule['count']} planned")
        for inst in found:
            box = inst.getBBox()
            row = edge_of(box, core, tolerance)
            expected = rule["rows"].get(row)
            orientation = inst.getOrient()
            name = inst.getName()
            report.result(level, f"orientation {name}", expected == orientation,
                          f"{orientation} in the {row} row (plan: {expected or 'no macro of this kind there'}), "
                          f"signal pins face {pin_edge_of(inst)}")
            if "x_range" in rule:
                low, high = rule["x_range"]
                x0, x1 = microns(block, box.xMin()), microns(block, box.xMax())
                report.result(level, f"position {name}", low <= x0 and x1 <= high,
                              f"x {x0:.2f} to {x1:.2f} um (plan: within {low} to {high})")
    east = [inst for inst in macros if inst.getBBox().xMax() >= core.xMax() - tolerance]
    column_gap = targets.get("column_gap_um")
    if column_gap is not None:
        gaps = set()
        for inst in macros:
            for other in macros:
                a, b = inst.getBBox(), other.getBBox()
                overlap_y = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
                if other is not inst and overlap_y > 0 and b.xMin() >= a.xMax():
                    nearest = min((o.getBBox().xMin() for o in macros
                                   if o.getBBox().xMin() >= a.xMax()
                                   and min(a.yMax(), o.getBBox().yMax()) - max(a.yMin(), o.getBBox().yMin()) > 0))
                    gaps.add(round(microns(block, nearest - a.xMax()), 2))
        report.result(level, "column gap", gaps == {float(column_gap)},
                      f"{sorted(gaps)} um between columns (plan: {column_gap})")
    if any(rule.get("flush_east") for rule in targets.get("macro", [])):
        report.result(level, "east column", len(east) >= 3, f"{len(east)} macros flush with the east edge")

    for inst in macros:
        halo = keepout_of(block, inst)
        name = inst.getName()
        if halo is None:
            report.result(level, f"keep-out {name}", False, "no placement blockage around the macro")
            continue
        pin_edge = pin_edge_of(inst)
        box = inst.getBBox()
        outer = {
            "west": box.xMin() <= core.xMin() + tolerance, "east": box.xMax() >= core.xMax() - tolerance,
            "south": box.yMin() <= core.yMin() + tolerance, "north": box.yMax() >= core.yMax() - tolerance,
        }
        misses = []
        for edge, width in halo.items():
            if outer[edge]:
                target, kind = 0.0, "outer"
            elif edge == pin_edge:
                target, kind = targets["pin_halo_um"], "pin"
            else:
                target, kind = targets["back_halo_um"], "back"
            if abs(width - target) > 0.01:
                misses.append(f"{edge} ({kind}) {width:.2f} {'>' if width > target else '<'} {target}")
        text = ", ".join(f"{edge} {width:.1f}" for edge, width in halo.items())
        report.result(level, f"keep-out {name}", not misses, "; ".join(misses) if misses else f"{text} um")

    if stage == "floorplan":
        report.note(level, "keep-outs clear", "cells are placed only from global placement on")
        return
    if stage == "gp":
        report.note(level, "keep-outs clear", "global placement may overlap a keep-out's edge; judged once cells are legalized")
        return
    placed_inside = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getPlacementStatus() not in PLACED:
            continue
        box = inst.getBBox()
        for blockage in block.getBlockages():
            area = blockage.getBBox()
            if box.xMin() < area.xMax() and area.xMin() < box.xMax() and box.yMin() < area.yMax() and area.yMin() < box.yMax():
                placed_inside += 1
                break
    report.result(level, "keep-outs clear", placed_inside == 0, f"{placed_inside} cells placed in a keep-out")


def bterm_box(bterm):
    box = None
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            box = shape if box is None else box
    return box


def check_pins(report, level, block, targets):
    die = block.getDieArea()
    rules = targets.get("pins", [])
    if not rules:
        report.result(level, "pins", False, "no pin targets")
        return
    for rule in rules:
        patterns = rule["ports"].split()
        bterms = [bterm for bterm in block.getBTerms()
                  if bterm.getSigType() not in ("POWER", "GROUND")
                  and any(fnmatch.fnmatch(bterm.getName(), pattern) for pattern in patterns)]
        misplaced = []
        for bterm in bterms:
            box = bterm_box(bterm)
            if box is None or bterm.getFirstPinPlacementStatus() not in PLACED:
                misplaced.append(f"{bterm.getName()} unplaced")
                continue
            sides = {"west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
                     "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax()}
            if not sides[rule["edge"]]:
                misplaced.append(f"{bterm.getName()} off the {rule['edge']} edge")
                continue
            if "span" in rule:
                low, high = rule["span"]
                along = box.xMin() if rule["edge"] in ("north", "south") else box.yMin()
                if not low <= microns(block, along) <= high:
                    misplaced.append(f"{bterm.getName()} at {microns(block, along):.1f} um")
        ok = bool(bterms) and not misplaced
        detail = f"{len(bterms)} pins on the {rule['edge']} edge" if ok else \
            (", ".join(misplaced[:5]) + (" ..." if len(misplaced) > 5 else "") if bterms else "no port matches")
        report.result(level, f"pins {rule['ports']}", ok, detail)


def check_supply_pins(report, level, block, targets):
    layer = targets.get("supply_pin_layer")
    if layer is None:
        return
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        layers = {shape.getTechLayer().getName() for bpin in bterm.getBPins() for shape in bpin.getBoxes()}
        report.result(level, f"supply pin {bterm.getName()}", layer in layers,
                      f"on {', '.join(sorted(layers)) or 'no layer'} (plan: {layer})")


def check_layers(report, level, block, flow, settings):
    import odb

    tech = block.getDataBase().getTech()
    order = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    top_signal = order.index(flow["max_signal_layer"])
    top_supply = order.index(flow["max_supply_layer"])
    report.result(level, "signal layers", settings["MAX_ROUTING_LAYER"] == flow["max_signal_layer"]
                  and order.index(settings["MIN_ROUTING_LAYER"]) >= order.index(flow["min_signal_layer"]),
                  f"flow routes {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']} "
                  f"(plan: {flow['min_signal_layer']} to {flow['max_signal_layer']})")
    high_supply = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    name = via.getTopLayer().getName()
                else:
                    name = box.getTechLayer().getName()
                if order.index(name) > top_supply:
                    high_supply.add(name)
    report.result(level, "supply layers", not high_supply,
                  f"supply wires above {flow['max_supply_layer']}: {', '.join(sorted(high_supply))}" if high_supply
                  else f"no supply wire above {flow['max_supply_layer']}")
    high_signal = set()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == decoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and order.index(layer.getName()) > top_signal:
                high_signal.add(layer.getName())
    report.result(level, "routed signal layers", not high_signal,
                  f"signal wires on {', '.join(sorted(high_signal))}" if high_signal else
                  f"no signal wire above {flow['max_signal_layer']}")


def chain_loads(net, through_logic=False):
    """Scan inputs, block scan inputs and ports that a net reaches, through the buffers and delay cells
    that repair adds. Behind a hardened block's scan output, through its clamp gates as well."""
    scan_inputs, blocks, ports, seen = [], [], [], set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        ports += [bterm.getName() for bterm in net.getBTerms()]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock():
                if re.fullmatch(r"scan_in\[\d+\]", iterm.getMTerm().getName()):
                    blocks.append(iterm)
            elif iterm.getMTerm().getName() == "SCD":
                scan_inputs.append(inst)
            elif re.fullmatch(r"sg13g2_(buf_\d+|dlygate\w+)", master.getName()) or \
                    (through_logic and inst.findITerm("CLK") is None):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
    return scan_inputs, blocks, ports


def check_chains(report, level, block):
    """Each scan_in port reaches its scan_out port through scan flops only, and every scan flop is on a chain.
    A chain may pass through a hardened block, between its own scan ports."""
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SCD") is not None}
    if not scan_flops:
        report.result(level, "scan chains", False, "not yet inserted: the database has no scan flop")
        return
    on_chain = set()
    chains = [bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName())]
    if not chains:
        report.result(level, "scan chains", False, "no scan_in port")
    for bterm in chains:
        index = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName()).group(1)
        net = bterm.getNet()
        length = 0
        through = []
        through_logic = False
        while True:
            scan_inputs, blocks, ports = chain_loads(net, through_logic)
            through_logic = False
            if f"scan_out[{index}]" in ports and not scan_inputs and not blocks:
                break
            if len(blocks) == 1 and not scan_inputs:
                hop = blocks[0]
                exit_name = hop.getMTerm().getName().replace("scan_in", "scan_out")
                exit_pin = hop.getInst().findITerm(exit_name)
                net = exit_pin.getNet() if exit_pin is not None else None
                through.append(f"{hop.getInst().getName()} {hop.getMTerm().getName()}")
                through_logic = True
                if net is None:
                    report.result(level, f"scan chain {index}", False, f"{exit_name} of {hop.getInst().getName()} is open")
                    length = -1
                    break
                continue
            if len(scan_inputs) != 1 or scan_inputs[0].getName() in on_chain:
                report.result(level, f"scan chain {index}", False,
                              f"broken after {length} flops at net {net.getName()}: "
                              f"{len(scan_inputs)} scan inputs, {len(blocks)} block scan inputs, ports {ports or 'none'}")
                length = -1
                break
            flop = scan_inputs[0]
            on_chain.add(flop.getName())
            length += 1
            q = flop.findITerm("Q")
            net = q.getNet() if q is not None else None
            if net is None:
                report.result(level, f"scan chain {index}", False, f"ends at {flop.getName()} with no Q net")
                length = -1
                break
        if length >= 0:
            report.result(level, f"scan chain {index}", length > 0 or bool(through),
                          f"{length} flops from scan_in to scan_out" + (f", through {', '.join(through)}" if through else ""))
    left = scan_flops - on_chain
    report.result(level, "scan flops on chains", not left, f"{len(left)} scan flops on no chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stage", choices=sorted(STAGE_FILES), default="place")
    parser.add_argument("--targets", default="flow/floorplan_targets.toml")
    parser.add_argument("--cmb-odb")
    parser.add_argument("--eq-odb")
    parser.add_argument("--level", choices=LEVELS, action="append")
    args = parser.parse_args()

    try:
        import odb
    except ImportError:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("FAIL check_floorplan: openroad not found")
            return 1
        command = [openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        return subprocess.run(command).returncode

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    report = Report()
    with open(os.path.join(root, args.targets), "rb") as handle:
        targets = tomllib.load(handle)
    settings = flow_settings(root)
    databases = {
        "camogli_cmb": args.cmb_odb or f"build/flow/camogli_cmb/results/ihp-sg13g2/camogli_cmb/base/{STAGE_FILES[args.stage]}",
        "camogli_eq": args.eq_odb or f"build/flow/camogli_eq/results/ihp-sg13g2/camogli_eq/base/{STAGE_FILES[args.stage]}",
    }
    for level in args.level or LEVELS:
        path = os.path.join(root, databases[level])
        if not os.path.exists(path):
            report.result(level, "database", False, f"{databases[level]} is missing")
            continue
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        block = db.getChip().getBlock()
        if block.getName() != level:
            report.result(level, "database", False, f"{databases[level]} holds {block.getName()}")
            continue
        level_targets = targets[level]
        check_outline(report, level, block, level_targets)
        check_utilization(report, level, block, level_targets)
        check_macros(report, level, block, level_targets, args.stage)
        check_pins(report, level, block, level_targets)
        check_supply_pins(report, level, block, level_targets)
        check_layers(report, level, block, targets["flow"], settings[level])
        if args.stage == "place":
            check_chains(report, level, block)
        else:
            report.note(level, "scan chains", "stitched ahead of repair_design, so checked from detailed placement on")

    if report.failures:
        print(f"check_floorplan: {report.failures} targets missed")
        return 1
    print("check_floorplan: all targets met")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL check_floorplan: could not run ({type(error).__name__}: {error})")
        status = 1
    sys.stdout.flush()
    os._exit(status)
