#!/usr/bin/env python3
"""Static IR drop map of one supply net, from a voltage CSV of analyze_power_grid."""

import argparse
import csv
import math
import os
import sys
import tomllib

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np
from matplotlib.patches import Patch

COLUMNS = ("Instance", "X location", "Y location", "Voltage")
DPI = 100
EMPTY = "#d0d0d0"


def fail(message):
    sys.exit(f"ir_png: {message}")


def read_voltages(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            fail(f"{path} lacks the columns {', '.join(missing)} (header: {','.join(header)})")
        index = [header.index(name) for name in COLUMNS]

        instances, xs, ys, volts = [], [], [], []
        for row in reader:
            if len(row) != len(header):
                fail(f"line {reader.line_num} of {path} has {len(row)} fields, the header {len(header)}")
            try:
                x, y, voltage = (float(row[column]) for column in index[1:])
            except ValueError:
                fail(f"unreadable number on line {reader.line_num} of {path}")
            if not all(math.isfinite(value) for value in (x, y, voltage)):
                fail(f"line {reader.line_num} of {path} is not finite")
            instances.append(row[index[0]])
            xs.append(x)
            ys.append(y)
            volts.append(voltage)

    if not volts:
        fail(f"no voltages in {path}")
    return instances, np.array(xs), np.array(ys), np.array(volts)


def read_sources(path, seen=()):
    """[power] sources of a sign-off TOML and of the files it includes (paths from the project's root,
    as sign-off reads them). Included files add up; a net given twice is an error, as in sign-off."""
    if path in seen:
        fail(f"{path} includes itself ({' -> '.join(seen + (path,))})")
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} is not TOML: {error}")

    power = config.get("power")
    own = power.get("sources") if isinstance(power, dict) else None
    if own is not None and not isinstance(own, dict):
        fail(f"[power] sources of {path} is not a table")
    found = [(path, own)] if own is not None else []
    includes = config.get("include", [])
    for included in [includes] if isinstance(includes, str) else includes:
        found += read_sources(included, seen + (path,))
    return found


def read_taps(path, net):
    found = read_sources(path)
    if not found:
        fail(f"{path} has no [power] sources table")
    sources, origin = {}, {}
    for where, table in found:
        for name, taps in table.items():
            if name in origin:
                fail(f"taps of {name} are given twice, in {origin[name]} and {where}")
            sources[name], origin[name] = taps, where
    taps = sources.get(net)
    if not taps:
        fail(f"{path} has no taps for {net} in [power] sources (nets: {', '.join(sorted(sources)) or 'none'})")

    for tap in taps:
        if (not isinstance(tap, list) or len(tap) != 3 or not isinstance(tap[0], str)
                or not all(isinstance(value, (int, float)) for value in tap[1:])):
            fail(f"tap {tap!r} of {net} in {origin[net]} is not [layer, x, y]")
    return taps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="CSV with the columns " + ", ".join(COLUMNS))
    parser.add_argument("--toml", required=True, help="the level's sign-off TOML, whose [power] sources (its own or an included file's) are the taps")
    parser.add_argument("--net", required=True)
    parser.add_argument("--supply", type=float, required=True, help="supply voltage, the base of the percentage")
    parser.add_argument("--nominal", type=float, help="the net's own voltage, 0 for a ground net (default: --supply)")
    parser.add_argument("--caption", required=True, help="the run that made the CSV")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600, help="pixels")
    parser.add_argument("--bin", type=float, default=8.0, help="um, each bin shows its worst drop")
    args = parser.parse_args()
    if args.supply <= 0:
        fail("--supply must be above 0")
    nominal = args.supply if args.nominal is None else args.nominal

    instances, xs, ys, volts = read_voltages(args.voltages)
    taps = read_taps(args.toml, args.net)
    level = os.path.splitext(os.path.basename(args.toml))[0]

    drops = np.abs(nominal - volts) * 1000.0
    peak = drops.max()

    # The CSV gives volts to 1 uV, so many pins share the worst value, most of them fillers. Name the
    # first cell that draws current.
    ties = np.flatnonzero(drops == peak)
    worst = next((int(row) for row in ties if not instances[row].startswith("FILLER_")), int(ties[0]))
    tied = f" (one of {len(ties)} pins at this drop)" if len(ties) > 1 else ""
    percent = peak / (args.supply * 1000.0) * 100.0

    # A drop of this size means the wrong --nominal, not a weak grid
    if percent > 50.0:
        fail(f"worst drop {peak:.1f} mV is {percent:.0f}% of the supply; is --nominal right for {args.net}?")

    # Worst drop in each bin
    tap_xs = np.array([tap[1] for tap in taps], dtype=float)
    tap_ys = np.array([tap[2] for tap in taps], dtype=float)
    x_low = min(xs.min(), tap_xs.min()) - args.bin
    x_high = max(xs.max(), tap_xs.max()) + args.bin
    y_low = min(ys.min(), tap_ys.min()) - args.bin
    y_high = max(ys.max(), tap_ys.max()) + args.bin
    columns = max(1, math.ceil((x_high - x_low) / args.bin))
    rows = max(1, math.ceil((y_high - y_low) / args.bin))
    grid = np.full((rows, columns), -np.inf)
    column_of = np.minimum(((xs - x_low) / args.bin).astype(int), columns - 1)
    row_of = np.minimum(((ys - y_low) / args.bin).astype(int), rows - 1)
    np.maximum.at(grid, (row_of, column_of), drops)
    grid = np.ma.masked_invalid(grid)

    # Taps beyond the measured area
    outside = [tap for tap in taps
               if not (xs.min() <= tap[1] <= xs.max() and ys.min() <= tap[2] <= ys.max())]
    for tap in outside:
        print(f"ir_png: note: tap {tap[0]} ({tap[1]}, {tap[2]}) of {args.net} lies outside the cells in {args.voltages}")

    # Fixed margins in inches, so the map keeps its aspect and the colour bar its height at any width
    plt.rcParams.update({"font.size": 13})
    left, right, top, bottom = 0.9, 1.5, 1.2, 1.25
    map_width = args.width / DPI - left - right
    map_height = map_width * (y_high - y_low) / (x_high - x_low)
    width, height = args.width / DPI, map_height + top + bottom
    figure = plt.figure(figsize=(width, height), dpi=DPI)
    axes = figure.add_axes((left / width, bottom / height, map_width / width, map_height / height))
    bar_axes = figure.add_axes(((left + map_width + 0.15) / width, bottom / height, 0.25 / width, map_height / height))

    palette = plt.get_cmap("turbo").copy()
    palette.set_bad(EMPTY)
    image = axes.imshow(grid, origin="lower", extent=(x_low, x_low + columns * args.bin, y_low, y_low + rows * args.bin),
                        cmap=palette, vmin=0.0, vmax=peak, interpolation="nearest", aspect="auto")
    bar = figure.colorbar(image, cax=bar_axes)
    bar.set_label("IR drop (mV)")

    layers = ", ".join(sorted({tap[0] for tap in taps}))
    axes.plot(tap_xs, tap_ys, linestyle="none", marker="s", markersize=11, markerfacecolor="white",
              markeredgecolor="black", markeredgewidth=2, label=f"{args.net} taps on {layers} ({len(taps)})")
    axes.plot(xs[worst], ys[worst], linestyle="none", marker="o", markersize=20, markerfacecolor="none",
              markeredgecolor="magenta", markeredgewidth=3, label=f"worst point, {peak:.2f} mV")
    handles, _ = axes.get_legend_handles_labels()
    handles.append(Patch(facecolor=EMPTY, edgecolor="black", label=f"no {args.net} pin in the bin"))
    axes.legend(handles=handles, loc="upper left", bbox_to_anchor=(0.0, -0.65 / map_height), ncols=3,
                frameon=False, borderaxespad=0.0)

    axes.set_xlim(x_low, x_high)
    axes.set_ylim(y_low, y_high)
    axes.set_xlabel(f"x (um, {level} coordinates), worst drop in each {args.bin:g} um bin")
    axes.set_ylabel("y (um)")
    axes.set_title(f"{args.net} static IR drop of {level}\n"
                   f"worst {peak:.2f} mV ({percent:.2f}% of {args.supply:g} V) at x {xs[worst]:.1f} um, "
                   f"y {ys[worst]:.1f} um, {instances[worst]}{tied}\n{args.caption}", loc="left")

    try:
        figure.savefig(args.out, dpi=DPI)
    except OSError as error:
        fail(f"cannot write {args.out}: {error.strerror}")
    plt.close(figure)
    if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
        fail(f"{args.out} was not written")
    print(f"{args.out}: {args.net}, {len(volts)} points, worst drop {peak:.3f} mV ({percent:.3f}% of {args.supply:g} V) "
          f"at ({xs[worst]:.3f}, {ys[worst]:.3f}) um on {instances[worst]}{tied}, {len(taps)} taps")


if __name__ == "__main__":
    main()
