#!/usr/bin/env python3
"""Print the folder that holds a design.json's bench (tb) and cases (tests/cases)."""

import json
import os
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bench_tree.py DESIGN_JSON")
    path = sys.argv[1]
    try:
        with open(path) as handle:
            bench = json.load(handle)["bench"]
        cases = os.path.normpath(bench["data"][0])
        first = bench["files"][0]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        sys.exit(f"bench_tree: no bench in {path}: {error}")

    # The benches open tests/cases/... from their working folder, so the cases must sit there
    if cases.split(os.sep)[-2:] != ["tests", "cases"]:
        sys.exit(f"bench_tree: {path} keeps its cases in {cases}, not in a tests/cases folder")
    tree = os.path.dirname(os.path.dirname(cases)) or "."
    if os.path.normpath(os.path.dirname(first)) != os.path.normpath(os.path.join(tree, "tb")):
        sys.exit(f"bench_tree: {path} has its bench at {first}, not in {tree}/tb")
    if not os.path.isdir(cases):
        sys.exit(f"bench_tree: no folder {cases}")
    print(tree)


if __name__ == "__main__":
    main()
