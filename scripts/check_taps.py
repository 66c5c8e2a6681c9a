#!/usr/bin/env python3
"""Hold the published chip taps to both levels' TopMetal1 straps and sign-off sources.

Run under OpenROAD's Python (openroad -python); plain python3 starts that itself. A tap that lies on
metal of another net, a fed tap off its own net's strap, a VDD tap without a ground tap beside it, or
a level's sign-off sources that differ from the taps it is fed at prints FAIL and gives exit status 1.
"""

import argparse
import os
import shutil
import subprocess
import sys
import tomllib

LAYER = "TopMetal1"
PITCHES = 60
SIGNOFF_SOURCES = {"camogli_eq": "signoff/camogli_eq.common.toml", "camogli_cmb": "signoff/camogli_cmb.toml"}
TOLERANCE = 0.01


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, check, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {check}: {detail}")
        if not ok:
            self.failures += 1


def read_block(odb, path, name):
    if not os.path.exists(path):
        raise RuntimeError(f"{path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block.getName() != name:
        raise RuntimeError(f"{path} holds {block.getName()}, not {name}")
    return block


def straps(block, dx=0.0):
    """TopMetal1 special wires of a block as (net, x0, y0, x1, y1) in um, shifted east by dx."""
    unit = block.getDbUnitsPerMicron()
    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != LAYER:
                    continue
                shapes.append((net.getName(), box.xMin() / unit + dx, box.yMin() / unit,
                               box.xMax() / unit + dx, box.yMax() / unit))
    return shapes


def nets_under(shapes, x, y):
    return sorted({net for net, x0, y0, x1, y1 in shapes if x0 <= x <= x1 and y0 <= y <= y1})


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--taps", default="flow/taps.toml")
    parser.add_argument("--eq-odb", required=True)
    parser.add_argument("--cmb-odb", required=True)
    args = parser.parse_args()

    try:
        import odb
    except ImportError:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("FAIL check_taps: openroad not found")
            return 1
        command = [openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        return subprocess.run(command).returncode

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    report = Report()
    with open(os.path.join(root, args.taps), "rb") as handle:
        taps = tomllib.load(handle)["tap"]
    if not taps:
        raise RuntimeError(f"{args.taps} lists no tap")

    # both levels' straps in the top's coordinates
    top = read_block(odb, os.path.join(root, args.eq_odb), "camogli_eq")
    partition = read_block(odb, os.path.join(root, args.cmb_odb), "camogli_cmb")
    unit = top.getDbUnitsPerMicron()
    instances = [inst for inst in top.getInsts() if inst.getMaster().getName() == "camogli_cmb"]
    if len(instances) != 1:
        raise RuntimeError(f"the top holds {len(instances)} instances of camogli_cmb")
    if instances[0].getOrient() != "R0":
        raise RuntimeError(f"the partition is placed {instances[0].getOrient()}, not R0")
    origin = instances[0].getLocation()[0] / unit
    shapes = straps(top) + straps(partition, origin)
    if not shapes:
        raise RuntimeError(f"no {LAYER} strap in either database")
    die = top.getDieArea()
    width = die.dx() / unit
    y = round(die.dy() / unit / 2, 2)
    print(f"die {width:.2f} x {die.dy() / unit:.2f} um, partition at x {origin:.2f} um, {len(shapes)} {LAYER} shapes")

    # each tap on its own net's strap, or over no metal when it feeds nothing
    points = []
    for tap in taps:
        x = round(tap["pitch"] * width / PITCHES, 2)
        points.append((tap["net"], x, tap["sources"]))
        under = nets_under(shapes, x, y)
        others = [net for net in under if net != tap["net"]]
        where = f"{tap['net']} tap at x {x:.2f} um"
        if others:
            report.result("tap metal", False, f"{where} lies on {', '.join(others)}")
        elif tap["sources"] and tap["net"] not in under:
            report.result("tap metal", False, f"{where} feeds {', '.join(tap['sources'])} but lies on no {tap['net']} strap")
        else:
            report.result("tap metal", True, f"{where} on {', '.join(under) or 'no metal'}")

    # a ground tap within half a pitch of every VDD tap
    half_pitch = width / PITCHES / 2
    grounds = [x for net, x, _ in points if net == "VSS"]
    for net, x, _ in points:
        if net == "VDD":
            nearest = min((abs(x - ground) for ground in grounds), default=None)
            ok = nearest is not None and nearest <= half_pitch + TOLERANCE
            detail = f"none" if nearest is None else f"{nearest:.2f} um"
            report.result("ground beside VDD", ok, f"VDD tap at x {x:.2f} um, nearest VSS tap {detail}")

    # each level's sign-off sources, in its own coordinates
    for level, path in SIGNOFF_SOURCES.items():
        with open(os.path.join(root, path), "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
        dx = origin if level == "camogli_cmb" else 0.0
        expected = sorted((net, round(x - dx, 2)) for net, x, levels in points if level in levels)
        listed = []
        for net, entries in sources.items():
            for layer, x, source_y in entries:
                if layer != LAYER or abs(source_y - y) > TOLERANCE:
                    report.result("sign-off sources", False, f"{level} {net} source {layer} ({x}, {source_y}) is off the taps' row")
                listed.append((net, round(x, 2)))
        listed.sort()
        report.result("sign-off sources", listed == expected,
                      f"{level} lists {len(listed)} sources, taps give {len(expected)}"
                      + ("" if listed == expected else f": missing {sorted(set(expected) - set(listed))}, extra {sorted(set(listed) - set(expected))}"))

    if report.failures:
        print(f"check_taps: {report.failures} failed")
        return 1
    print("check_taps: every tap met")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL check_taps: could not run ({type(error).__name__}: {error})")
        status = 1
    sys.stdout.flush()
    os._exit(status)
