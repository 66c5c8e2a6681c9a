#!/usr/bin/env python3
"""Picture of an ECO's new cells over the die, from scripts/eco_cells.tcl's CSV."""
import argparse
import csv
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="CSV of eco_cells.tcl")
    parser.add_argument("--caption", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.cells) as handle:
        rows = list(csv.DictReader(handle))
    dies = [row for row in rows if row["kind"] == "die"]
    new = [row for row in rows if row["kind"] == "new"]
    if len(dies) != 1 or not new:
        sys.exit(f"eco_cells_png: {args.cells} has {len(dies)} die rows and {len(new)} new cells")
    die = [float(dies[0][key]) for key in ("x0", "y0", "x1", "y1")]

    figure, (whole, close) = plt.subplots(2, 1, figsize=(12, 6.5), gridspec_kw={"height_ratios": [1, 1.4]})
    xs = [(float(row["x0"]) + float(row["x1"])) / 2 for row in new]
    ys = [(float(row["y0"]) + float(row["y1"])) / 2 for row in new]
    for axes in (whole, close):
        axes.add_patch(Rectangle(die[:2], die[2] - die[0], die[3] - die[1], fill=False, color="black"))
        for row in rows:
            if row["kind"] == "macro":
                x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
                axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, color="#d0d0d0"))
        axes.scatter(xs, ys, s=6, color="#c00000", zorder=3)
        axes.set_aspect("equal")
    whole.set_xlim(die[0], die[2])
    whole.set_ylim(die[1], die[3])
    margin = 40
    close.set_xlim(min(xs) - margin, max(xs) + margin)
    close.set_ylim(max(die[1], min(ys) - margin), min(die[3], max(ys) + margin))
    close.set_xlabel("um")
    whole.set_title(f"{args.caption}: {len(new)} new cells (red), macros grey")
    figure.tight_layout()
    figure.savefig(args.out, dpi=110)


if __name__ == "__main__":
    main()
