#!/usr/bin/env python3
"""Collect the block's hand-off views for chip integration and hold them to what integration needs.

Views of the top level camogli_eq, from the ECO stage of both levels: GDS (the partition merged in),
LEF abstract with every supply pin, Liberty at each corner (timed flat on both levels' sign-off
netlists and extraction, scripts/flat_views.tcl), one SDC a sign-off mode and the UPF. The
netlists and SPEF of both levels come from each level's whole sign-off run, one SPEF a corner as its
extraction wrote them, with the netlist that extraction read (it keeps the antenna diodes, which the
flow's netlist leaves out). The partition's own LEF and Liberty come along, since its netlist and
SPEF do. A MANIFEST lists each file with its SHA-256 and the commit it was built from.

Fails on a missing or empty file, a LEF without its supply pins, a Liberty that does not describe
the block at its corner, a SPEF of another design or the same SPEF at two corners, or a UPF whose
supply ports are not the LEF's supply pins.
"""
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "cmb_off", "shift"]
SUPPLIES = {"camogli_eq": {"VDD": "POWER", "VDD_CMB": "POWER", "VSS": "GROUND"},
            "camogli_cmb": {"VDD_CMB": "POWER", "VSS": "GROUND"}}


class Failure(Exception):
    pass


def results(level, variant="eco"):
    return f"build/flow/{level}/results/ihp-sg13g2/{level}/{variant}"


def views(args):
    """(source, destination) of every file handed off."""
    top = results("camogli_eq", args.variant)
    cmb = results("camogli_cmb", args.cmb_variant)
    files = [
        (f"{top}/6_final.gds", "gds/camogli_eq.gds"),
        (args.top_lef or f"{top}/camogli_eq.lef", "lef/camogli_eq.lef"),
        (f"{cmb}/camogli_cmb.lef", "lef/camogli_cmb.lef"),
        (args.upf, "upf/camogli_eq.upf"),
    ]
    for level, folder in (("camogli_eq", args.top_signoff), ("camogli_cmb", args.cmb_signoff)):
        files.append((f"{folder}/layout/final.v", f"netlist/{level}.v"))
        for corner in CORNERS.values():
            files.append((f"{folder}/parasitics/{corner}.spef", f"spef/{level}.{corner}.spef"))
    for corner in CORNERS:
        files.append((f"{top}/flat_views/camogli_eq_{corner}.lib", f"lib/camogli_eq_{corner}.lib"))
        files.append((f"{cmb}/camogli_cmb_{corner}.lib", f"lib/camogli_cmb_{corner}.lib"))
    for mode in MODES:
        files.append((f"{top}/handoff_{mode}.sdc", f"sdc/camogli_eq.{mode}.sdc"))
    return files


def check_lef(path, level):
    text = open(path).read()
    if not re.search(rf"^MACRO {level}\b", text, re.M):
        raise Failure(f"{path}: no MACRO {level}")
    for pin, use in SUPPLIES[level].items():
        block = re.search(rf"^\s*PIN {pin}\s*\n(.*?)^\s*END {pin}\b", text, re.M | re.S)
        if not block:
            raise Failure(f"{path}: no supply pin {pin}")
        if not re.search(rf"USE {use}\s*;", block.group(1)):
            raise Failure(f"{path}: pin {pin} is not USE {use}")
        if "PORT" not in block.group(1):
            raise Failure(f"{path}: pin {pin} has no shape")


def check_lib(path, level, corner):
    text = open(path).read()
    if not re.search(rf"\bcell\s*\(\s*\"?{level}\"?\s*\)", text):
        raise Failure(f"{path}: no cell {level}")
    if not re.search(r"\btiming\s*\(", text):
        raise Failure(f"{path}: no timing arc")
    voltage = {"slow": "1.08", "typ": "1.2", "fast": "1.32"}[corner]
    match = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    if not match or abs(float(match.group(1)) - float(voltage)) > 1e-6:
        raise Failure(f"{path}: nominal voltage {match.group(1) if match else 'missing'}, not {voltage} V")


def check_spef(folder, level):
    digests = {}
    for corner in CORNERS.values():
        path = os.path.join(folder, f"spef/{level}.{corner}.spef")
        with open(path, "rb") as spef:
            header = spef.read(4096).decode(errors="replace")
        if not re.search(rf'^\*DESIGN "{level}"', header, re.M):
            raise Failure(f"{path}: not the SPEF of {level}")
        digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
        if digest in digests:
            raise Failure(f"{path}: the same file as the {digests[digest]} SPEF, not extracted at {corner}")
        digests[digest] = corner


def check_upf(path, lef, netlist):
    text = open(path).read()
    ports = set(re.findall(r"^\s*create_supply_port\s+(\S+)", text, re.M))
    missing = sorted(set(SUPPLIES["camogli_eq"]) - ports)
    if missing:
        raise Failure(f"{path}: no supply port {missing[0]}, which the LEF has")
    lef_text = open(lef).read()
    for port in sorted(ports):
        if not re.search(rf"^\s*PIN {port}\s*$", lef_text, re.M):
            raise Failure(f"{path}: supply port {port} is no pin of the LEF")
    netlist_text = open(netlist).read()
    for elements in re.findall(r"create_power_domain\s+\S+\s+-elements\s+\{([^}]*)\}", text):
        for instance in elements.split():
            if instance != "." and not re.search(rf"^\s*\S+\s+{re.escape(instance)}\s*\(", netlist_text, re.M):
                raise Failure(f"{path}: power domain element {instance} is no instance of the netlist")


def check_sdc(path):
    text = open(path).read()
    for clock in ("clk", "aclk"):
        if not re.search(rf"create_clock .*-name {clock}\b", text):
            raise Failure(f"{path}: no clock {clock}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--top-lef", help="the top's LEF, in place of the flow's (to show the check failing)")
    parser.add_argument("--variant", default="eco", help="the top's flow variant")
    parser.add_argument("--cmb-variant", default="eco", help="the partition's flow variant")
    parser.add_argument("--top-signoff", default="build/signoff/camogli_eq", help="the top's whole sign-off run")
    parser.add_argument("--cmb-signoff", default="build/signoff/camogli_cmb", help="the partition's")
    parser.add_argument("--upf", default="upf/camogli_eq.upf",
                        help="the power intent, in place of the repository's (to show the check failing)")
    args = parser.parse_args()
    try:
        if os.path.exists(args.out):
            shutil.rmtree(args.out)
        rows = []
        for source, destination in views(args):
            if not os.path.isfile(source) or os.path.getsize(source) == 0:
                raise Failure(f"{source} is missing or empty")
            target = os.path.join(args.out, destination)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(source, target)
            digest = hashlib.sha256(open(target, "rb").read()).hexdigest()
            rows.append(f"{digest}  {destination}  (from {source})")
        check_lef(os.path.join(args.out, "lef/camogli_eq.lef"), "camogli_eq")
        check_lef(os.path.join(args.out, "lef/camogli_cmb.lef"), "camogli_cmb")
        for corner in CORNERS:
            check_lib(os.path.join(args.out, f"lib/camogli_eq_{corner}.lib"), "camogli_eq", corner)
            check_lib(os.path.join(args.out, f"lib/camogli_cmb_{corner}.lib"), "camogli_cmb", corner)
        for mode in MODES:
            check_sdc(os.path.join(args.out, f"sdc/camogli_eq.{mode}.sdc"))
        for level in SUPPLIES:
            check_spef(args.out, level)
        check_upf(os.path.join(args.out, "upf/camogli_eq.upf"), os.path.join(args.out, "lef/camogli_eq.lef"),
                  os.path.join(args.out, "netlist/camogli_eq.v"))
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True).stdout.strip()
        with open(os.path.join(args.out, "MANIFEST"), "w") as manifest:
            manifest.write("Camogli-EQ hand-off views, built by make handoff (scripts/handoff.py)\n")
            manifest.write(f"commit {commit or 'unknown'}{' with local changes' if dirty else ''}\n")
            manifest.write("corners: " + ", ".join(CORNERS.values()) + "; modes: " + ", ".join(MODES) + "\n")
            manifest.write("netlists and SPEF from the whole sign-off run of each level, one SPEF a corner\n\n")
            manifest.write("\n".join(rows) + "\n")
    except (Failure, OSError) as error:
        print(f"HANDOFF FAIL: {error}")
        return 1
    print(f"HANDOFF PASS: {len(rows)} files in {args.out}, listed in {args.out}/MANIFEST")
    return 0


if __name__ == "__main__":
    sys.exit(main())
