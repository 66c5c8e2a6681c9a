#!/usr/bin/env python3
"""Scan flush of one level's gate netlist in Verilator, with every chain checked bit by bit."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STDCELL_LIB = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBS = "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
PERIOD_NS = 40

# Chains of each level by clock port, and the top's chains that run through a hardened block
PLANS = {
    "camogli_eq": {"chains": {"clk": [0, 1, 2, 3, 4, 5, 6], "aclk": [7]},
                   "blocks": {"camogli_cmb": [8, 9, 10, 11]}},
    "camogli_cmb": {"chains": {"clk": [0, 1, 2, 3]}, "blocks": {}},
}
SHIFT_CLOCKS = {"clk", "aclk"}
HELD_HIGH = {"test_mode", "scan_en", "rst_n", "aresetn"}

# read_liberty leaves out cells described by a state table
CLOCK_GATE_MODELS = """
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (CLK, GATE, GCLK);
  input CLK;
  input GATE;
  output GCLK;
  reg enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE = re.compile(r"^\s*module\s+(" + IDENTIFIER + r")\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)


class Failure(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


def statements(body):
    # Escaped names end at white space and may hold any other character, so split outside them
    result, current, index = [], [], 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            result.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    return result


def read_modules(path, modules):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for match in MODULE.finditer(text):
        name = net_name(match.group(1))
        ports, cells, aliases = {}, [], {}
        for statement in statements(match.group(3)):
            declaration = DECLARATION.match(statement)
            if declaration:
                direction, _, high, low, names = declaration.groups()
                for port in names.split(","):
                    port = net_name(port)
                    if port:
                        ports[port] = (direction, int(high) if high else None, int(low) if low else None)
                continue
            assign = ASSIGN.match(statement)
            if assign:
                aliases[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            instance = INSTANCE.match(statement)
            if instance and instance.group(1) not in ("wire", "reg"):
                pins = {pin: net_name(net) for pin, net in CONNECTION.findall(instance.group(3))}
                cells.append((net_name(instance.group(1)), net_name(instance.group(2)), pins))
        modules[name] = {"ports": ports, "cells": cells, "aliases": aliases, "path": path}


def cell_ports(models):
    ports = {}
    for name, module in models.items():
        ports[name] = {port: kind[0] for port, kind in module["ports"].items()}
    return ports


def flop_clocks(module, library):
    """Clock port of every scan flop of a module, traced through buffers, delay cells and clock gates."""
    drivers = {}
    for cell, instance, pins in module["cells"]:
        for pin, net in pins.items():
            if library.get(cell, {}).get(pin) == "output":
                drivers[net] = (cell, instance, pins)
    clocks = {}
    for cell, instance, pins in module["cells"]:
        if "SCD" not in library.get(cell, {}):
            continue
        for pin in ("CLK", "SCD", "SCE", "D"):
            if not pins.get(pin):
                raise Failure(f"{instance}: pin {pin} is not connected (an X in the chain)")
        net = pins["CLK"]
        for _ in range(1000):
            net = module["aliases"].get(net, net)
            if net in module["ports"]:
                break
            if net not in drivers:
                raise Failure(f"{instance}: clock net {net} has no driver")
            driver, name, driver_pins = drivers[net]
            if driver.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                # buffers and the clock tree's delay cells pass the clock on unchanged
                net = driver_pins["A"]
            elif "lgcp" in driver:
                net = driver_pins["CLK"]
            else:
                raise Failure(f"{instance}: clock comes from {name} ({driver})")
        clocks[instance] = net
    return clocks


def expected_lengths(level, modules, library):
    """Allowed lengths of each chain: a clock's flops split into its chains, balanced to one flop."""
    plan = PLANS[level]
    clocks = flop_clocks(modules[level], library)
    expected = {}
    for clock, chains in plan["chains"].items():
        count = sum(1 for root in clocks.values() if root == clock)
        for chain in chains:
            expected[chain] = (count // len(chains), -(-count // len(chains)), count, tuple(chains))
    unplanned = set(clocks.values()) - set(plan["chains"])
    if unplanned:
        raise Failure(f"scan flops on {', '.join(sorted(unplanned))}, which has no chain in the plan")
    for block, chains in plan["blocks"].items():
        if block not in modules:
            raise Failure(f"netlist of {block} missing (give it with --block)")
        inner = expected_lengths(block, modules, library)
        for index, chain in enumerate(chains):
            shortest, longest, count, _ = inner[index]
            expected[chain] = (shortest, longest, count, tuple(chains))
    return expected


def stimulus(chain, cycle, flush):
    """Zeros to flush, a marker, the chain's number in four bits, then 0011 repeated."""
    step = cycle - flush
    if step < 0:
        return 0
    if step == 0:
        return 1
    if step <= 4:
        return (chain >> (step - 1)) & 1
    if step == 5:
        return 0
    return 1 if (step - 6 + chain) % 4 >= 2 else 0


def testbench(level, ports, chains, flush, cycles):
    lines = ["module scan_flush_tb;"]
    for port, (direction, high, low) in ports.items():
        width = f"[{high}:{low}] " if high is not None else ""
        lines.append(f"  logic {width}{port};")
    clocks = [port for port in ports if port in SHIFT_CLOCKS]
    if not clocks:
        raise Failure("the netlist has no shift clock port")
    lines += [
        "  logic shift_clock = 1'b0;",
        "  int cycle = 0;",
        f"  always #{PERIOD_NS // 2} shift_clock = ~shift_clock;",
    ]
    for clock in clocks:
        lines.append(f"  assign {clock} = shift_clock;")
    lines += [
        "  function automatic logic stimulus(int chain, int cycle);",
        f"    int step = cycle - {flush};",
        "    if (step < 0) return 1'b0;",
        "    if (step == 0) return 1'b1;",
        "    if (step <= 4) return 1'(chain >> (step - 1));",
        "    if (step == 5) return 1'b0;",
        "    return 1'((step - 6 + chain) % 4 >= 2);",
        "  endfunction",
        "  initial begin",
    ]
    for port, (direction, high, low) in ports.items():
        if direction == "input" and port not in clocks and port != "scan_in":
            value = "'1" if port in HELD_HIGH else "'0"
            lines.append(f"    {port} = {value};")
    lines += ["    scan_in = '0;", "  end", "  always @(negedge shift_clock) begin"]
    lines.append(f'    $display("SO %b", scan_out);')
    for chain in chains:
        lines.append(f"    scan_in[{chain}] = stimulus({chain}, cycle);")
    lines += [
        "    cycle = cycle + 1;",
        f"    if (cycle == {cycles}) $finish;",
        "  end",
        f"  {level} dut (",
        ",\n".join(f"    .{port}({port})" for port in ports),
        "  );",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def run(command, timeout, log, cwd):
    try:
        result = subprocess.run(command, cwd=cwd, timeout=timeout, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
    except subprocess.TimeoutExpired:
        raise Failure(f"time-out after {timeout} s: {' '.join(command[:3])}")
    with open(log, "a") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise Failure(f"{command[0]} failed (status {result.returncode}), see {log}:\n{tail}")
    return result.stdout


def check_stream(chain, outputs, flush, cycles):
    """Chain length from the marker's arrival, then every bit against the stimulus."""
    arrival = next((cycle for cycle in range(flush, cycles) if outputs[cycle] == "1"), None)
    if arrival is None:
        return None, "no marker came out (chain missing, cut or stuck)"
    length = arrival - flush
    for cycle in range(length, cycles):
        bit = outputs[cycle]
        if bit not in "01":
            return length, f"value {bit} at cycle {cycle}"
        if int(bit) != stimulus(chain, cycle - length, flush):
            return length, f"mismatch at cycle {cycle} (bit {cycle - length - flush} of the pattern)"
    return length, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(PLANS))
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="netlist of a hardened block that the level instantiates")
    parser.add_argument("--work", help="build folder (default: a temporary one)")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2],
                        help="random start states, so that an unknown value shows as a mismatch")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=600)
    args = parser.parse_args()

    work = os.path.abspath(args.work or tempfile.mkdtemp(prefix="scan_flush_"))
    os.makedirs(work, exist_ok=True)
    log = os.path.join(work, "scan_flush.log")
    open(log, "w").close()
    try:
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} not found")
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
        stdcell_lib = os.path.join(flow_home, STDCELL_LIB)
        if not os.path.isfile(stdcell_lib):
            raise Failure(f"{stdcell_lib} not found")

        # design netlists and cell models
        modules = {}
        netlists = [args.netlist] + args.block
        for path in netlists:
            if not os.path.isfile(path):
                raise Failure(f"{path} not found")
            read_modules(path, modules)
        if args.level not in modules:
            raise Failure(f"module {args.level} not in {args.netlist}")
        cells_path = os.path.join(work, "cells.v")
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {stdcell_lib}; write_verilog -noattr {cells_path}"],
            300, log, work)
        gates_path = os.path.join(work, "clock_gates.v")
        with open(gates_path, "w") as handle:
            handle.write(CLOCK_GATE_MODELS)
        models = {}
        read_modules(cells_path, models)
        read_modules(gates_path, models)

        # memories are stubbed from their Liberty: their outputs only reach functional inputs of scan flops
        used = {cell for module in modules.values() for cell, _, _ in module["cells"]}
        stubs = sorted(cell for cell in used if cell not in models and cell not in modules)
        stub_path = os.path.join(work, "macros.v")
        open(stub_path, "w").close()
        if stubs:
            libs = []
            for cell in stubs:
                lib = os.path.join(pdk_root, SRAM_LIBS, f"{cell}_typ_1p20V_25C.lib")
                if not os.path.isfile(lib):
                    raise Failure(f"no model for cell {cell}")
                libs.append(lib)
            script = "; ".join(f"read_liberty -lib {lib}" for lib in libs)
            run(["yosys", "-q", "-p", f"{script}; write_verilog -noattr -blackboxes {stub_path}"], 300, log, work)
        read_modules(stub_path, models)

        library = cell_ports(models)
        for name, module in modules.items():
            library[name] = {port: kind[0] for port, kind in module["ports"].items()}
        expected = expected_lengths(args.level, modules, library)

        ports = modules[args.level]["ports"]
        for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
            if port not in ports:
                raise Failure(f"port {port} missing")
        width = ports["scan_out"][1] + 1
        chains = list(range(width))
        missing = [chain for chain in chains if chain not in expected]
        if missing:
            raise Failure(f"scan_out bits {missing} belong to no chain of the plan")
        flush = sum(entry[1] for entry in expected.values()) + 8
        cycles = 2 * flush + 6

        # build
        tb_path = os.path.join(work, "scan_flush_tb.sv")
        with open(tb_path, "w") as handle:
            handle.write(testbench(args.level, ports, chains, flush, cycles))
        sources = [tb_path] + [os.path.abspath(path) for path in netlists] + [cells_path, gates_path, stub_path]
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ns/1ps", "-j", str(args.jobs),
             "--top-module", "scan_flush_tb", "-Mdir", "obj", "-o", "scan_flush_sim"] + sources,
            args.build_timeout, log, work)

        # shift from each random start
        failures = []
        lengths = {}
        for seed in args.seeds:
            output = run([os.path.join(work, "obj", "scan_flush_sim"), "+verilator+rand+reset+2",
                          f"+verilator+seed+{seed}"], args.run_timeout, log, work)
            vectors = [line.split()[1] for line in output.splitlines() if line.startswith("SO ")]
            if len(vectors) != cycles:
                raise Failure(f"seed {seed}: {len(vectors)} of {cycles} cycles simulated")
            for chain in chains:
                outputs = [vector[width - 1 - chain] for vector in vectors]
                length, problem = check_stream(chain, outputs, flush, cycles)
                if length is not None:
                    lengths.setdefault(chain, set()).add(length)
                if problem:
                    failures.append(f"chain {chain}, seed {seed}: {problem}")

        # lengths against the plan
        print(f"Scan flush of {args.level} ({args.netlist}), {cycles} shift cycles at {PERIOD_NS} ns, "
              f"seeds {' '.join(map(str, args.seeds))}")
        print(f"{'chain':>5} {'length':>7} {'expected':>9}  result")
        for chain in chains:
            shortest, longest, count, group = expected[chain]
            found = sorted(lengths.get(chain, []))
            text = "/".join(map(str, found)) or "-"
            problems = [failure for failure in failures if failure.startswith(f"chain {chain},")]
            if found and not all(shortest <= length <= longest for length in found):
                problems.append(f"chain {chain}: length {text}, expected {shortest} to {longest}")
            result = "ok" if not problems else "FAIL"
            print(f"{chain:>5} {text:>7} {shortest:>4}-{longest:<4}  {result}")
            failures += [problem for problem in problems if problem not in failures]
        groups = {entry[3]: entry[2] for entry in expected.values()}
        for group, count in groups.items():
            total = sum(max(lengths.get(chain, {0})) for chain in group)
            if total != count:
                failures.append(f"chains {list(group)} hold {total} flops, the netlist has {count}")
        for failure in dict.fromkeys(failures):
            print(f"  {failure}")
        print("SCAN FLUSH " + ("FAIL" if failures else "PASS"))
        return 1 if failures else 0
    except Failure as failure:
        print(f"SCAN FLUSH FAIL: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
