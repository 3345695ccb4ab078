#!/usr/bin/env python3
# ============================================================================
# undecided_cones.py    Size of the cones that equiv leaves undecided
# ============================================================================
# Counts the gates in the fan-in cones of the points that sign-off's equiv
# check leaves undecided, in release 1.0's synthesized netlist and in the
# resynthesized netlist of the changed RTL. The second figure is what a patch
# would have to copy, and the first what it would remove, for the layout to
# take the resynthesized structure of those cones. Cones stop at flops, SRAM
# macros and ports; a gate shared by several points is counted once.

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import check_points  # noqa: E402
import cones  # noqa: E402


def group_of(point):
    """The register or macro pin without bit indices or generate indices."""
    return re.sub(r"\[\d+\]", "", point.split("/")[-1] if "/" in point else point)


def cone_gates(netlist, points):
    gates = set()
    for point in points:
        cell, pin = check_points.register_pin(netlist, point)
        for net in netlist.cone(netlist.cells[cell][1][pin]):
            gates.add(netlist.driver[net][0])
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", required=True, help="points.txt of sign-off's equiv check")
    parser.add_argument("--old", required=True, help="release 1.0's synthesized netlist")
    parser.add_argument("--new", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--kit", required=True)
    arguments = parser.parse_args()

    points = []
    for line in open(arguments.points):
        match = re.match(r"undecided (registers|macros) (\S+)$", line.strip())
        if not match:
            sys.exit(f"undecided_cones: unparsed line in {arguments.points}: {line.rstrip()}")
        points.append(match.group(2))
    if not points:
        sys.exit(f"undecided_cones: {arguments.points} lists no point")

    try:
        masters = check_points.masters_of(arguments.old) | check_points.masters_of(arguments.new)
        liberty = check_points.read_liberty(arguments.kit, masters)
        old = cones.Netlist(arguments.old, liberty)
        new = cones.Netlist(arguments.new, liberty)
        groups = collections.defaultdict(list)
        for point in points:
            groups[group_of(point)].append(point)
        print(f"{'points':<40} {'count':>6} {'old gates':>10} {'new gates':>10}")
        for name in sorted(groups, key=lambda g: -len(groups[g])):
            print(f"{name:<40} {len(groups[name]):>6} {len(cone_gates(old, groups[name])):>10} "
                  f"{len(cone_gates(new, groups[name])):>10}")
        print(f"{'all':<40} {len(points):>6} {len(cone_gates(old, points)):>10} "
              f"{len(cone_gates(new, points)):>10}")
        print(f"netlists: old {len(old.cells)} cells, new {len(new.cells)} cells")
    except cones.PatchError as error:
        sys.exit(f"undecided_cones: {error}")


if __name__ == "__main__":
    main()
