#!/usr/bin/env python3
"""Reads the strict antenna deck's report (scripts/antenna_strict.sh) and gives the verdict."""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

# Cumulative ratio that each metal and via step of the deck reports, by layer
METAL_RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
                "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
                "TopMetal2": "sum_m1_tm2"}
VIA_RATIOS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


class Failure(Exception):
    pass


def ratio_key(category):
    match = re.fullmatch(r"Ant\.([bdef])_(\w+)", category)
    if not match:
        return None
    rule, layer = match.groups()
    table = METAL_RATIOS if rule in "be" else VIA_RATIOS
    if layer not in table:
        raise Failure(f"category {category} names no known layer")
    return layer, table[layer]


def centre(text):
    match = re.fullmatch(r"(polygon|box): \(([^)]*)\)", text)
    if not match:
        raise Failure(f"shape not understood: {text[:80]}")
    points = [tuple(float(value) for value in point.split(",")) for point in match.group(2).split(";")]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_items(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        raise Failure(f"report {path} not readable: {error}")
    if root.tag != "report-database":
        raise Failure(f"{path} is not a KLayout report")

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        if name is None:
            continue
        match = re.search(r"[=:] *([0-9]+(?:\.[0-9]+)?)\.?$", description)
        limits[name] = float(match.group(1)) if match else None
    missing = [f"Ant.b_{layer}" for layer in METAL_RATIOS if f"Ant.b_{layer}" not in limits]
    if missing:
        raise Failure(f"report lacks the deck's categories {', '.join(missing)}, so the deck did not finish")

    items = []
    listed = root.find("items")
    for item in [] if listed is None else listed:
        category = (item.findtext("category") or "").strip("'")
        if category not in limits:
            raise Failure(f"item of unknown category {category!r}")
        found = item.find("values")
        values = [] if found is None else [value.text or "" for value in found]
        shapes = [value for value in values if not value.startswith("[#")]
        if len(shapes) != 1:
            raise Failure(f"{category} item with {len(shapes)} shapes")
        properties = {}
        for value in values:
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", value)
            if match:
                properties[match.group(1)] = float(match.group(2))
            elif value.startswith("[#"):
                raise Failure(f"{category} item value not understood: {value[:80]}")
        layer, ratio = None, None
        key = ratio_key(category)
        if key:
            layer, name = key
            if name not in properties:
                raise Failure(f"{category} item without its ratio {name}")
            ratio = properties[name]
        items.append({"category": category, "limit": limits[category], "layer": layer,
                      "ratio": ratio, "at": centre(shapes[0]), "cell": item.findtext("cell")})
    return root.findtext("top-cell"), items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--bar", type=float, default=220.0,
                        help="highest cumulative metal ratio (Ant.b) that may stand")
    parser.add_argument("--list", type=int, default=10, help="gates listed, worst first")
    args = parser.parse_args()

    try:
        top, items = read_items(args.report)
    except Failure as error:
        print(f"ANTENNA FAIL: {error}")
        return 1

    # One line a gate, at its worst layer
    gates = {}
    for item in items:
        where = (item["cell"], item["at"])
        worst = gates.get(where)
        if worst is None or (item["ratio"] or 0) > (worst["ratio"] or 0):
            gates[where] = item
    ranked = sorted(gates.values(), key=lambda item: -(item["ratio"] or 0))

    print(f"top cell {top}: {len(items)} items on {len(gates)} gates")
    for category in sorted({item["category"] for item in items}):
        print(f"  {category:<18} {sum(item['category'] == category for item in items)}")
    for item in ranked[:args.list]:
        x, y = item["at"]
        ratio = "no ratio" if item["ratio"] is None else f"ratio {item['ratio']:.1f}"
        place = "" if item["cell"] == top else f" in cell {item['cell']}"
        limit = "" if item["limit"] is None else f", limit {item['limit']:g}"
        print(f"  gate at ({x:.3f}, {y:.3f}) um{place}: {ratio} on {item['layer'] or '-'} ({item['category']}{limit})")

    beyond = [item for item in items
              if not (item["category"].startswith("Ant.b_") and item["ratio"] <= args.bar)]
    if ranked and ranked[0]["ratio"] is not None:
        x, y = ranked[0]["at"]
        print(f"worst ratio {ranked[0]['ratio']:.1f} on {ranked[0]['layer']} at ({x:.3f}, {y:.3f}) um")
    else:
        print("worst ratio: none reported")
    if beyond:
        categories = sorted({item["category"] for item in beyond})
        print(f"ANTENNA FAIL: {len(beyond)} items over the bar of {args.bar:g} or under a rule that has "
              f"no allowance ({', '.join(categories)})")
        return 1
    print(f"ANTENNA PASS: {len(items)} items, every ratio within {args.bar:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
