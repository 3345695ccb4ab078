#!/usr/bin/env python3
# ============================================================================
# rtl_equiv.py    Register equivalence of release 1.0's RTL and the ECO's
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys


def design_files(path):
    with open(path) as handle:
        return json.load(handle)["files"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="design.json of release 1.0")
    parser.add_argument("--new", required=True, help="design.json of the ECO")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--points", required=True, help="points.txt of sign-off's equiv check")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    # Both designs are read as RTL, flattened with their macro and clock gate
    # models, and matched by register and net names. equiv_simple proves each
    # match on its own cone, cut at the other matches.
    script = []
    for name, design in (("gold", arguments.old), ("gate", arguments.new)):
        files = " ".join(arguments.models + design_files(design))
        script += [
            f"read_slang --top atikokan_cat {files}",
            "hierarchy -top atikokan_cat",
            "proc",
            "flatten",
            "memory",
            "async2sync",
            "opt_clean",
            f"rename atikokan_cat {name}",
            f"design -stash {name}",
        ]
    # The points' wires: a register's, or the flattened port wire of a macro
    wires = set()
    for line in open(arguments.points):
        name = line.split()[-1]
        if "/" in name:
            instance, pin = name.split("/", 1)
            name = f"{instance}.{pin}"
        wires.add(re.sub(r"\[\d+\]$", "", name))
    if not wires:
        sys.exit(f"rtl_equiv: {arguments.points} lists no point")
    patterns = [f"w:{wire}" for wire in sorted(wires)]
    selection = " ".join(patterns[:1] + [f"{pattern} %u" for pattern in patterns[1:]])
    script += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        f"select -set points {selection} %ci1 t:$equiv %i",
        "select -count @points",
        "equiv_simple @points",
        "equiv_status @points",
    ]
    os.makedirs(arguments.work, exist_ok=True)
    script_file = os.path.join(arguments.work, "equiv.ys")
    with open(script_file, "w") as handle:
        handle.write("\n".join(script) + "\n")
    log = os.path.join(arguments.work, "equiv.log")
    result = subprocess.run(["yosys", "-q", "-l", log, script_file],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        sys.exit(f"rtl_equiv: yosys failed ({result.returncode}), see {log}: {result.stderr[-300:]}")
    print(f"rtl_equiv: equiv_status written to {log}")


if __name__ == "__main__":
    main()
