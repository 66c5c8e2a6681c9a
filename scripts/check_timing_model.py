#!/usr/bin/env python3
"""Hold the top's hand-off Liberty views to flat timing of both levels, arc by arc at each corner."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
VOLTAGES = {"slow": 1.08, "typ": 1.20, "fast": 1.32}

# The flow's hold repair and the ECO's setup repair leave 50 ps on every path (HOLD_SLACK_MARGIN and
# ECO_SETUP_MARGIN), so a view that is off by more than that can hide a violation at the chip level.
TOLERANCE = 0.050

# write_timing_model gives the supplies as plain input pins without arcs; the netlists have no such ports
SUPPLY_PINS = {"VDD", "VDD_CMB", "VSS"}

KINDS = {"setup": "setup", "hold": "hold", "clock_to_output": "clock to output",
         "combinational": "combinational", "clock_tree": "clock tree"}

class Failure(Exception):
    pass


# Liberty reading

class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attributes, self.groups = {}, []

    def name(self):
        return self.args.strip().strip('"')

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


GROUP = re.compile(r"^(\w+)\s*\(([^()]*)\)\s*\{$")
SIMPLE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?$")
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;?$")


def read_liberty(path):
    """The library group, every line accounted for."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"{path} is missing or empty")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), open(path).read(), flags=re.S)
    stack, library, pending, start = [], None, "", 0
    for number, raw in enumerate(text.split("\n"), 1):
        line = raw.strip()
        if line.endswith("\\"):
            pending, start = pending + line[:-1], start or number
            continue
        line, start = (pending + line).strip(), start or number
        pending = ""
        where = f"{path}:{start}"
        start = 0
        if not line:
            continue
        if match := GROUP.match(line):
            group = Group(match.group(1), match.group(2), where)
            if stack:
                stack[-1].groups.append(group)
            elif library is None and group.kind == "library":
                library = group
            else:
                raise Failure(f"{where}: a second top-level group")
            stack.append(group)
        elif line in ("}", "};"):
            if not stack:
                raise Failure(f"{where}: unbalanced closing brace")
            stack.pop()
        elif not stack:
            raise Failure(f"{where}: unparsed line outside the library: {line}")
        elif match := COMPLEX.match(line):
            stack[-1].attributes.setdefault(match.group(1), []).append(match.group(2))
        elif match := SIMPLE.match(line):
            stack[-1].attributes.setdefault(match.group(1), []).append(match.group(2).strip('"'))
        else:
            raise Failure(f"{where}: unparsed line: {line}")
    if stack or library is None:
        raise Failure(f"{path}: no complete library group")
    return library


def numbers(text, where):
    try:
        return [float(value) for value in text.replace('"', "").replace("\\", "").split(",") if value.strip()]
    except ValueError:
        raise Failure(f"{where}: unparsed numbers {text}")


# Pins, timing groups and tables that the comparison understands; anything else fails the view
PIN_ATTRIBUTES = {"direction", "capacitance", "clock"}
BUS_ATTRIBUTES = {"bus_type", "direction", "capacitance"}
TIMING_ATTRIBUTES = {"related_pin", "timing_type", "timing_sense"}
DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
CHECK_TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
SLEW_TABLES = {"rise_transition", "fall_transition"}


def table_value(table, templates, load):
    where = table.line
    unknown = set(table.attributes) - {"index_1", "values"}
    if unknown or table.groups:
        raise Failure(f"{where}: table {table.kind} holds {sorted(unknown)} not understood")
    if "values" not in table.attributes:
        raise Failure(f"{where}: table {table.kind} has no values")
    values = numbers(table.attributes["values"][0], where)
    if table.name() == "scalar":
        if len(values) != 1:
            raise Failure(f"{where}: scalar table with {len(values)} values")
        return values[0]
    template = templates.get(table.name())
    if template is None:
        raise Failure(f"{where}: no lu_table_template {table.name()}")
    if template.attributes.get("variable_1") != ["total_output_net_capacitance"] or "variable_2" in template.attributes:
        raise Failure(f"{where}: template {table.name()} is not a table over the output load")
    index = numbers((table.attributes.get("index_1") or template.attributes.get("index_1") or [""])[0], where)
    if len(index) != len(values) or len(index) < 2 or index != sorted(index):
        raise Failure(f"{where}: {len(values)} values against {len(index)} load points")
    if load is None:
        raise Failure(f"{where}: a load table on an arc that has no output load")
    upper = next((point for point in range(1, len(index)) if index[point] >= load), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (load - low) / (high - low)


def view_arcs(path, corner, load):
    """{(kind, pin, related, transition): ns} and {pin: direction} of the top's view at one corner."""
    library = read_liberty(path)
    voltage = library.attributes.get("nom_voltage", ["missing"])[0]
    if voltage == "missing" or abs(float(voltage) - VOLTAGES[corner]) > 1e-6:
        raise Failure(f"{path}: nominal voltage {voltage}, not the {corner} corner's {VOLTAGES[corner]} V")
    if library.attributes.get("time_unit") != ["1ns"] or library.attributes.get("capacitive_load_unit") != ["1,pF"]:
        raise Failure(f"{path}: units other than 1ns and 1pF")
    templates = {group.name(): group for group in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell") if cell.name() == "camogli_eq"]
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells camogli_eq")
    cell = cells[0]
    pins = list(cell.children("pin"))
    for bus in cell.children("bus"):
        if set(bus.attributes) - BUS_ATTRIBUTES or set(group.kind for group in bus.groups) - {"pin"}:
            raise Failure(f"{bus.line}: bus {bus.name()} holds more than pins")
        pins += bus.children("pin")
    for group in cell.groups:
        if group.kind not in ("pin", "bus"):
            raise Failure(f"{group.line}: group {group.kind} in the cell not understood")

    arcs, directions = {}, {}
    for pin in pins:
        name = pin.name()
        if set(pin.attributes) - PIN_ATTRIBUTES or set(group.kind for group in pin.groups) - {"timing"}:
            raise Failure(f"{pin.line}: pin {name} holds attributes or groups not understood")
        directions[name] = pin.attributes.get("direction", ["none"])[0]
        own_load = float(pin.attributes.get("capacitance", ["0"])[0])
        for timing in pin.children("timing"):
            if set(timing.attributes) - TIMING_ATTRIBUTES:
                raise Failure(f"{timing.line}: timing attributes {sorted(set(timing.attributes) - TIMING_ATTRIBUTES)}")
            kind = timing.attributes.get("timing_type", ["combinational"])[0]
            related = timing.attributes.get("related_pin", [name])[0]
            sense = timing.attributes.get("timing_sense", ["positive_unate"])[0]
            tables = {group.kind: group for group in timing.groups}
            if set(tables) - set(DELAY_TABLES) - set(CHECK_TABLES) - SLEW_TABLES or len(tables) != len(timing.groups):
                raise Failure(f"{timing.line}: tables {sorted(tables)} not understood")
            if kind in ("setup_rising", "setup_falling", "hold_rising", "hold_falling"):
                key, used, at_load = kind, CHECK_TABLES, None
            elif kind in ("rising_edge", "falling_edge", "combinational"):
                key, used, at_load = kind, DELAY_TABLES, own_load + load
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                key, used, at_load = f"{kind}/{sense}", DELAY_TABLES, None
            else:
                raise Failure(f"{timing.line}: timing_type {kind} has no flat counterpart in this check")
            found = False
            for table, transition in used.items():
                if table in tables:
                    arc = (key, name, related, transition)
                    if arc in arcs:
                        raise Failure(f"{timing.line}: arc {' '.join(arc)} given twice")
                    arcs[arc] = table_value(tables[table], templates, at_load)
                    found = True
            if not found:
                raise Failure(f"{timing.line}: {kind} arc of {name} without its tables")
    return arcs, directions


# Flat timing

ARC = re.compile(r"^ARC (\S+) (\S+) (\S+) (rise|fall) (-?[0-9.]+)$")
PORT = re.compile(r"^PORT (input|output) (\S+)$")


def measure(corner, work, top_signoff, cmb_signoff):
    """Run the flat session of one corner; its arcs and ports, or a Failure."""
    arcs_file, log = os.path.join(work, f"{corner}.arcs"), os.path.join(work, f"{corner}.log")
    for stale in (arcs_file, log):
        if os.path.exists(stale):
            os.remove(stale)
    environment = dict(os.environ, CORNER=corner, ARCS=arcs_file, TOP_SIGNOFF=top_signoff, CMB_SIGNOFF=cmb_signoff)
    try:
        with open(log, "w") as output:
            result = subprocess.run(["sta", "-exit", "-no_init", "scripts/check_timing_model.tcl"], env=environment,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"{corner}: sta did not finish: {error}")
    lines = open(log).read().splitlines()
    errors = [line for line in lines if line.startswith("MODEL CHECK ERROR")]
    if result.returncode != 0 or errors or "MODEL CHECK MEASURED: " + corner not in lines:
        raise Failure(f"{corner}: flat session failed ({errors[0] if errors else f'exit {result.returncode}'}), see {log}")
    warnings = [line for line in lines if re.match(r"^(Warning|Error)", line)]
    if warnings:
        raise Failure(f"{corner}: {len(warnings)} warnings in {log}, first: {warnings[0]}")
    arcs, ports, ended = {}, {}, False
    for number, line in enumerate(open(arcs_file).read().splitlines(), 1):
        if match := ARC.match(line):
            if match.group(1, 2, 3, 4) in arcs:
                raise Failure(f"{arcs_file}:{number}: arc measured twice: {line}")
            arcs[match.group(1, 2, 3, 4)] = float(match.group(5))
        elif match := PORT.match(line):
            ports[match.group(2)] = match.group(1)
        elif line == f"END {CORNERS[corner]}" and not ended:
            ended = True
        else:
            raise Failure(f"{arcs_file}:{number}: unparsed line: {line}")
    if not ended:
        raise Failure(f"{arcs_file}: cut short, no END line")
    return arcs, ports


# Comparison

def kind_of(arc):
    kind = arc[0]
    if kind.endswith("_edge"):
        return "clock_to_output"
    if "clock_tree_path" in kind:
        return "clock_tree"
    return kind.split("_")[0]


def label(arc):
    kind, pin, related, transition = arc
    if "clock_tree_path" in kind:
        return f"{kind.split('/')[0]} {pin} {transition}"
    if kind == "combinational":
        return f"{related} -> {pin} {transition}"
    if kind.endswith("_edge"):
        return f"{related} {kind.split('_')[0]} -> {pin} {transition}"
    check, edge = kind.split("_")
    return f"{check} {pin} {transition} at {related} {edge}"


def compare(corner, view, directions, flat, ports, tolerance):
    """The corner's summary line and its list of faults."""
    faults = []
    for port, direction in sorted(ports.items()):
        if directions.get(port) != direction:
            faults.append(f"port {port} ({direction}) is {directions.get(port, 'missing')} in the view")
    for pin in sorted(set(directions) - set(ports) - SUPPLY_PINS):
        faults.append(f"pin {pin} of the view is no port of the flat netlist")
    for pin in sorted(SUPPLY_PINS & set(directions)):
        if any(pin in arc[1:3] for arc in view):
            faults.append(f"supply pin {pin} has timing arcs in the view")
    worst = {}
    for arc in sorted(set(view) | set(flat)):
        if arc not in flat:
            faults.append(f"{label(arc)}: in the view, not found flat")
            continue
        if arc not in view:
            faults.append(f"{label(arc)}: found flat ({flat[arc]:.3f} ns), not in the view")
            continue
        difference = view[arc] - flat[arc]
        kind = kind_of(arc)
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, arc)
        if abs(difference) > tolerance + 5e-6:
            faults.append(f"{label(arc)}: view {view[arc]:.3f} ns, flat {flat[arc]:.3f} ns ({difference:+.3f})")
    figures = ", ".join(f"{KINDS[kind]} {worst[kind][0]:+.3f} ({label(worst[kind][1])})"
                        for kind in KINDS if kind in worst)
    matched = len(set(view) & set(flat))
    summary = (f"MODEL {CORNERS[corner]}: {matched} of {len(set(view) | set(flat))} arcs matched; "
               f"worst view - flat in ns: {figures or 'none'}; {len(faults)} faults")
    return summary, faults


def sdc_load(path):
    match = re.search(r"^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]", open(path).read(), re.M)
    if not match:
        raise Failure(f"{path}: no set_load on all outputs")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/handoff/lib", help="folder of camogli_eq_CORNER.lib")
    parser.add_argument("--view", action="append", default=[], metavar="CORNER=LIB",
                        help="one corner's view in place of the folder's (to show the check failing)")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--top-signoff", default="build/signoff/camogli_eq")
    parser.add_argument("--cmb-signoff", default="build/signoff/camogli_cmb")
    parser.add_argument("--work", default="build/model_check")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="ns")
    args = parser.parse_args()

    views = {corner: os.path.join(args.views, f"camogli_eq_{corner}.lib") for corner in args.corners}
    failed = []
    try:
        load = sdc_load("constraints/camogli_eq.sdc")
        for override in args.view:
            corner, _, path = override.partition("=")
            if corner not in views or not path:
                raise Failure(f"--view {override}: not CORNER=LIB for one of {', '.join(args.corners)}")
            views[corner] = path
        os.makedirs(args.work, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
            runs = {corner: pool.submit(measure, corner, args.work, args.top_signoff, args.cmb_signoff)
                    for corner in args.corners}
            parsed = {}
            for corner in args.corners:
                try:
                    parsed[corner] = view_arcs(views[corner], corner, load)
                except (Failure, OSError) as error:
                    failed.append(corner)
                    print(f"MODEL {CORNERS[corner]}: view not read: {error}")
            # Views written in one session with several corners share their clock-to-output figures
            for first in parsed:
                for second in parsed:
                    if first < second:
                        outputs = [arc for arc in parsed[first][0] if kind_of(arc) == "clock_to_output"]
                        if outputs and all(parsed[first][0][arc] == parsed[second][0].get(arc) for arc in outputs):
                            print(f"MODEL {first} and {second}: the same clock-to-output figures, views not written one corner a session")
                            failed += [first, second]
            for corner in args.corners:
                try:
                    flat, ports = runs[corner].result()
                except (Failure, OSError) as error:
                    failed.append(corner)
                    print(f"MODEL {CORNERS[corner]}: flat timing not measured: {error}")
                    continue
                if corner not in parsed:
                    continue
                summary, faults = compare(corner, *parsed[corner], flat, ports, args.tolerance)
                print(summary)
                with open(os.path.join(args.work, f"{corner}.faults"), "w") as listing:
                    listing.write("".join(fault + "\n" for fault in faults))
                for fault in faults[:8]:
                    print(f"  {fault}")
                if len(faults) > 8:
                    print(f"  ... {len(faults) - 8} more in {args.work}/{corner}.faults")
                if faults:
                    failed.append(corner)
    except (Failure, OSError) as error:
        print(f"MODEL FAIL: {error}")
        return 1
    if failed:
        print(f"MODEL FAIL: {', '.join(sorted(set(failed)))} beyond {args.tolerance:.3f} ns or not matched")
        return 1
    print(f"MODEL PASS: {', '.join(args.corners)} within {args.tolerance:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
