#!/usr/bin/env python3
"""Port traces of two builds of the bench, as tb/port_trace.sv writes them."""
import argparse
import json
import re
import sys
from collections import namedtuple
from pathlib import Path

VERILATOR_FINISH = re.compile(r"^- .*Verilog \$finish")
BENCH_FAILURES = ("BENCH FAIL", "%Error", "Assertion failed")


class TraceError(Exception):
    pass


def top_ports(source):
    """Direction, range and name of each port of the top, from its ANSI header."""
    design = json.loads((source / "design.json").read_text())
    top = design["top"]
    header = re.compile(r"\bmodule\s+%s\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;" % re.escape(top), re.S)
    for name in design["files"]:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", (source / name).read_text(), flags=re.S)
        found = header.search(text)
        if found:
            break
    else:
        raise TraceError(f"no module {top} in the file list of {source}")

    ports = []
    direction = None
    for entry in found.group(1).split(","):
        words = entry.split()
        if not words:
            raise TraceError(f"empty port entry in {top}")
        if words[0] in ("input", "output", "inout"):
            direction = words[0]
        if direction is None or not re.fullmatch(r"[A-Za-z_]\w*", words[-1]):
            raise TraceError(f"cannot read the port entry '{entry.strip()}' of {top}")
        width = "".join(re.findall(r"\[[^\]]*\]", entry)).replace(" ", "")
        ports.append((direction, width, words[-1]))
    return ports


def trace_columns(bench_source):
    """Port columns of the trace, as port_trace.sv writes them in its header."""
    text = Path(bench_source).read_text()
    found = re.search(r"localparam string HEADER = \{(.*?)\};", text, re.S)
    if not found:
        raise TraceError(f"no HEADER in {bench_source}")
    words = "".join(re.findall(r'"([^"]*)"', found.group(1))).split()
    if words[:2] != ["time", "edge"]:
        raise TraceError(f"HEADER of {bench_source} does not begin with time and edge")
    return words[2:]


def report_difference(first, second, names):
    """Print each item that only one of the lists holds; true if there is any."""
    extra = sorted(set(first) ^ set(second))
    for item in extra:
        print(f"only in {names[0] if item in first else names[1]}: {item}")
    return bool(extra)


def check_ports(args):
    reference = top_ports(Path(args.reference))
    new = top_ports(Path(args.new))
    if report_difference([" ".join(filter(None, port)) for port in reference],
                         [" ".join(filter(None, port)) for port in new], ("the reference RTL", "the new RTL")):
        return 1

    expected = [("out:" if direction == "output" else "in:") + name for direction, _, name in new]
    if report_difference(expected, trace_columns(args.trace_module), ("the top's ports", "the trace's columns")):
        return 1
    print(f"{len(new)} ports, all traced")
    return 0


def bench_verdict(log):
    """The bench's last line before Verilator's $finish report, as tb/run_bench.sh judges it."""
    if not log.is_file():
        return "no log"
    lines = log.read_text(errors="replace").splitlines()
    for position, line in enumerate(lines):
        if VERILATOR_FINISH.match(line):
            lines = lines[:position]
            break
    else:
        return "no $finish"
    lines = [line for line in lines if not line.startswith("FIGURE ")]
    if not lines:
        return "empty log"
    if any(failure in line for line in lines for failure in BENCH_FAILURES):
        return next(line for line in lines if any(failure in line for failure in BENCH_FAILURES))
    return lines[-1]


def read_end(trace, line, path, edges):
    """Check the end mark against the edges read, and that nothing follows it."""
    words = line.decode().split()
    if len(words) != 3 or not words[2].isdigit():
        raise TraceError(f"unreadable end mark in {path}")
    if int(words[2]) != edges:
        raise TraceError(f"{path} has {edges} edges, its end mark says {words[2]}")
    if trace.read(1):
        raise TraceError(f"{path} goes on after its end mark")


class Cut:
    """AXI4-Lite reads and writes of given word addresses (addr[11:2]), after which traces may differ,
    and with shift set, the first change of CONTROL.soft_shift once a burst beat has been taken."""

    def __init__(self, reads, writes, shift=False):
        self.channels = [(kind, words) for kind, words in (("read", reads), ("write", writes)) if words]
        self.shift = shift

    def watch(self, columns):
        """A function of a trace line and its clock that names the event of the cut at that edge, if any."""
        channels = []
        for kind, words in self.channels:
            prefix = "s_axil_ar" if kind == "read" else "s_axil_aw"
            try:
                found = [columns.index(name) for name in (f"in:{prefix}addr", f"in:{prefix}valid", f"out:{prefix}ready")]
            except ValueError:
                raise TraceError(f"no {prefix}addr, {prefix}valid or {prefix}ready column in the trace") from None
            channels.append((kind, words, *found))
        shift = self.shift_watch(columns) if self.shift else None

        def access(line, clock):
            values = line.decode().split()
            if shift:
                found = shift(values, clock)
                if found:
                    return found
            if clock == "clk":
                return None
            for kind, words, address, valid, ready in channels:
                handshake = {values[valid], values[ready]}
                if "0" in handshake:
                    continue
                # an unknown valid or address could hide the access, so it stops the comparison
                if handshake != {"1"} or not re.fullmatch(r"[0-9a-f]+", values[address]):
                    raise TraceError(f"unknown {kind} handshake at {values[0]}: address {values[address]}, "
                                     f"valid {values[valid]}, ready {values[ready]}")
                if int(values[address], 16) >> 2 in words:
                    return f"{kind} 0x{int(values[address], 16) & ~3:03x}"
            return None

        return access

    @staticmethod
    def shift_watch(columns):
        """CONTROL.soft_shift (word 1, bits 11:8, reset value 2) as the port's writes and aresetn leave
        it, and the aclk edge that changes it after the first beat that s_axis accepts."""
        names = ["in:s_axis_tvalid", "out:s_axis_tready", "in:aresetn", "in:s_axil_awaddr", "in:s_axil_awvalid",
                 "out:s_axil_awready", "in:s_axil_wdata", "in:s_axil_wstrb", "in:s_axil_wvalid", "out:s_axil_wready"]
        missing = [name for name in names if name not in columns]
        if missing:
            raise TraceError(f"no {', '.join(missing)} column in the trace")
        index = {name: columns.index(name) for name in names}
        state = {"beat": False, "shift": 2, "address": None, "data": None}

        def bit(values, name):
            value = values[index[name]]
            if value not in ("0", "1"):
                raise TraceError(f"unknown {name} at {values[0]}: {value}")
            return value == "1"

        def change(values, clock):
            if clock == "clk":
                if bit(values, "in:s_axis_tvalid") and bit(values, "out:s_axis_tready"):
                    state["beat"] = True
                return None
            old = state["shift"]
            if not bit(values, "in:aresetn"):
                state.update(shift=2, address=None, data=None)
            else:
                if bit(values, "in:s_axil_awvalid") and bit(values, "out:s_axil_awready"):
                    state["address"] = int(values[index["in:s_axil_awaddr"]], 16) >> 2
                if bit(values, "in:s_axil_wvalid") and bit(values, "out:s_axil_wready"):
                    state["data"] = (int(values[index["in:s_axil_wdata"]], 16), int(values[index["in:s_axil_wstrb"]], 16))
                if state["address"] is not None and state["data"] is not None:
                    data, strobe = state["data"]
                    if state["address"] == 1 and strobe & 2:
                        state["shift"] = (data >> 8) & 15
                    state.update(address=None, data=None)
            if state["beat"] and state["shift"] != old:
                return f"soft_shift {old} to {state['shift']}"
            return None

        return change


class Walk:
    """Edges of one trace as it is read, and the first access of a cut among them."""

    def __init__(self, path, spaces, access=None):
        self.path = path
        self.spaces = spaces
        self.access = access
        self.edges = 0
        self.clk_edges = 0
        self.cut = None

    def step(self, line):
        if line.count(b" ") != self.spaces:
            raise TraceError(f"unparsed line {self.edges + 2} of {self.path}")
        self.edges += 1
        time, clock, _ = line.split(b" ", 2)
        if clock == b"clk":
            self.clk_edges += 1
        if self.access and not self.cut:
            found = self.access(line, clock.decode())
            if found:
                self.cut = (self.edges, self.clk_edges, time.decode(), found)

    def finish(self, trace, line):
        """Read on from line to the end mark."""
        while not line.startswith(b"end "):
            if not line.endswith(b"\n"):
                raise TraceError(f"{self.path} cut short after {self.edges} edges")
            self.step(line)
            line = trace.readline()
        read_end(trace, line, self.path, self.edges)


Outcome = namedtuple("Outcome", "clk_edges difference edge cycle cut opened")


def compare_traces(reference_path, new_path, cut=None):
    """Edges of clk read and the first difference, if any.

    With a cut, both traces are read to their end marks, clk_edges counts the whole reference,
    edge and cycle place the first difference and cut is the reference's first access of the cut
    (edge, clk cycle, time, access). opened tells that the access came before the difference.
    """
    with open(reference_path, "rb") as reference, open(new_path, "rb") as new:
        header = reference.readline()
        if not header.startswith(b"time edge "):
            raise TraceError(f"{reference_path} is empty or has no header")
        if new.readline() != header:
            raise TraceError(f"{new_path} has another header than {reference_path}")
        columns = header.decode().split()
        walk = Walk(reference_path, len(columns) - 1, cut.watch(columns) if cut else None)

        while True:
            old_line = reference.readline()
            new_line = new.readline()
            for path, line in ((reference_path, old_line), (new_path, new_line)):
                if not line.endswith(b"\n"):
                    raise TraceError(f"{path} cut short after {walk.edges} edges")
            if old_line != new_line:
                break
            if old_line.startswith(b"end "):
                read_end(reference, old_line, reference_path, walk.edges)
                read_end(new, new_line, new_path, walk.edges)
                return Outcome(walk.clk_edges, None, None, None, walk.cut, walk.cut is not None)
            walk.step(old_line)

        difference = first_difference(columns, (reference, old_line, reference_path),
                                      (new, new_line, new_path), walk.edges)
        edge = walk.edges + 1
        cycle = walk.clk_edges + (b" clk " in (new_line if old_line.startswith(b"end ") else old_line))
        if not cut:
            return Outcome(walk.clk_edges, difference, edge, cycle, None, False)

        # the rest of both traces, the reference's watched for the cut if it has not come yet
        opened = walk.cut is not None
        new_walk = Walk(new_path, walk.spaces)
        new_walk.edges = walk.edges
        walk.finish(reference, old_line)
        new_walk.finish(new, new_line)
        return Outcome(walk.clk_edges, difference, edge, cycle, walk.cut, opened)


def first_difference(columns, reference, new, edges):
    """Time, port and both values of the first column in which two lines differ."""
    words = []
    for trace, line, path in (reference, new):
        words.append(line.decode().split())
        if words[-1][:1] == ["end"]:
            read_end(trace, line, path, edges)
        elif len(words[-1]) != len(columns):
            raise TraceError(f"unparsed line {edges + 2} of {path}")

    # a trace that ends before the other, at the first edge it lacks, or both at other times
    ends = [text[0] == "end" for text in words]
    if all(ends):
        return f"{min(words[0][1], words[1][1], key=float)} trace_end ref={words[0][1]} new={words[1][1]}"
    if any(ends):
        edge = words[ends.index(False)]
        shown = ["end" if end else edge[1] for end in ends]
        return f"{edge[0]} trace_end ref={shown[0]} new={shown[1]}"

    old_words, new_words = words
    time = min(old_words[0], new_words[0], key=float)
    for column, old_value, new_value in zip(columns, old_words, new_words):
        if old_value != new_value:
            return f"{time} {column.split(':')[-1]} ref={old_value} new={new_value}"
    raise TraceError(f"line {edges + 2} differs only in its spacing")


def check_run(args):
    name = args.name
    verdicts = {side: bench_verdict(Path(folder) / f"{name}.log")
                for side, folder in (("ref", args.reference), ("new", args.new))}
    cut = Cut(args.cut_read, args.cut_write, args.cut_shift) if args.cut_read or args.cut_write or args.cut_shift else None
    try:
        outcome = compare_traces(Path(args.reference) / f"{name}.trace", Path(args.new) / f"{name}.trace", cut)
    except (OSError, ValueError, TraceError) as error:
        print(f"{name:<28} FAIL {error}")
        return 1

    failed_benches = "".join(f"  (bench {side}: {verdict})" for side, verdict in verdicts.items() if verdict != "BENCH PASS")
    if cut:
        return report_cut(name, outcome, failed_benches)
    if outcome.difference:
        print(f"{name:<28} DIFFER at {outcome.difference}" + failed_benches)
        return 1
    print(f"{name:<28} {outcome.clk_edges:>8}  SAME" + failed_benches)
    return 1 if failed_benches else 0


def report_cut(name, outcome, failed_benches):
    """One line a run: SAME, CUT with the first difference after the cut, or FAIL."""
    difference = ""
    if outcome.difference:
        time, port = outcome.difference.split(" ", 1)
        difference = f"difference at clk {outcome.cycle} ({time} ns) {port}"
    access = ""
    if outcome.cut:
        cut_edge, cycle, time, kind = outcome.cut
        access = f"clk {cycle} ({time} ns, {kind})"

    if not outcome.cut and not outcome.difference:
        verdict, text = "SAME", ""
    elif outcome.opened:
        verdict, text = "CUT", f"at {access}, " + (f"first {difference}" if difference else "no difference after it")
    elif outcome.cut:
        place = "on" if cut_edge == outcome.edge else "before"
        verdict, text = "FAIL", f"{difference}, {place} the cut at {access}"
    else:
        verdict, text = "FAIL", f"{difference}, no cut"
    if failed_benches and verdict != "FAIL":
        verdict, text = "FAIL", f"{verdict} {text}".strip()
    print(f"{name:<28} {outcome.clk_edges:>8}  {verdict:<4}  {text}{failed_benches}".rstrip())
    return 0 if verdict != "FAIL" else 1


def check_bench(args):
    verdict = bench_verdict(Path(args.folder) / f"{args.name}.log")
    print(f"{args.name:<28} {'':>8}  {'NEW' if verdict == 'BENCH PASS' else 'FAIL'}  no reference run, bench: {verdict}")
    return 0 if verdict == "BENCH PASS" else 1


def word_set(text):
    """Word addresses from a list such as 0,4-11."""
    words = set()
    for part in text.split(","):
        low, _, high = part.partition("-")
        words.update(range(int(low, 0), int(high or low, 0) + 1))
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    ports = commands.add_parser("ports", help="the top's ports in both trees and the trace's columns")
    ports.add_argument("reference", help="source tree with design.json")
    ports.add_argument("new", help="source tree with design.json")
    ports.add_argument("trace_module", help="tb/port_trace.sv")
    ports.set_defaults(function=check_ports)

    run = commands.add_parser("run", help="traces and bench verdicts of one run on both builds")
    run.add_argument("name", help="run name, the stem of its .log and .trace")
    run.add_argument("reference", help="folder of the reference build's runs")
    run.add_argument("new", help="folder of the new build's runs")
    run.add_argument("--cut-read", type=word_set, default=set(),
                     help="word addresses (araddr[11:2], such as 0,4-11) whose first accepted read is the "
                          "last edge at which the traces must agree")
    run.add_argument("--cut-write", type=word_set, default=set(),
                     help="the same for accepted write addresses (awaddr[11:2])")
    run.add_argument("--cut-shift", action="store_true",
                     help="also cut at the first aclk edge that changes CONTROL.soft_shift, by a write or "
                          "by aresetn, after s_axis has taken a beat")
    run.set_defaults(function=check_run)

    bench = commands.add_parser("bench", help="bench verdict of a run that only the new build has")
    bench.add_argument("name", help="run name, the stem of its .log")
    bench.add_argument("folder", help="folder of the build's runs")
    bench.set_defaults(function=check_bench)

    args = parser.parse_args()
    try:
        return args.function(args)
    except (OSError, KeyError, ValueError, TraceError) as error:
        print(f"cannot check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
