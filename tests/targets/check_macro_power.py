#!/usr/bin/env python3
# ============================================================================
# check_macro_power.py    Macro power in the sign-off power run
# ============================================================================

import argparse
import math
import sys
from pathlib import Path

PROJECT_ROOT = Path(__file__).resolve().parent.parent.parent
REPORT       = PROJECT_ROOT / "build" / "signoff" / "atikokan_cat" / "power" / "instances.tsv"

# Any other header stops the check, so that a change in the sign-off report
# cannot shift a column unseen
HEADER       = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Macro, copies and least power in mW, as the IR run must see them
MACROS = {
    "fakeram_256x128": (8, 2.5),
    "fakeram_256x64":  (1, 1.5),
}


class CannotCheck(Exception):
    pass


def read_instances(path):
    if not path.is_file():
        raise CannotCheck(f"no power report at {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        found = lines[0].split("\t") if lines else []
        raise CannotCheck(f"{path} has the header {' '.join(found) or '(none)'}, expected {' '.join(HEADER)}")

    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError
            watts = [float(value) for value in fields[2:]]
            if not all(math.isfinite(value) for value in watts):
                raise ValueError
        except ValueError:
            raise CannotCheck(f"{path} line {number} is not an instance row: {line[:100]}")
        if fields[0] in rows:
            raise CannotCheck(f"{path} line {number} repeats instance {fields[0]}")
        rows[fields[0]] = (fields[1], watts[-1])
    if not rows:
        raise CannotCheck(f"{path} has no instance rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Confirm each macro's power in the sign-off power run")
    parser.add_argument("report", nargs="?", type=Path, default=REPORT)
    arguments = parser.parse_args()

    try:
        rows = read_instances(arguments.report)
    except CannotCheck as problem:
        print(f"MACRO POWER CANNOT CHECK: {problem}", file=sys.stderr)
        return 2

    print(f"report  {arguments.report}")
    print()
    print(f"{'instance':36} {'cell':18} {'power (mW)':>10} {'least (mW)':>10}  result")
    failed = False
    counts = []
    for cell, (copies, least) in MACROS.items():
        found = sorted((name, watts) for name, (master, watts) in rows.items() if master == cell)
        for name, watts in found:
            good = watts * 1e3 >= least
            failed |= not good
            print(f"{name:36} {cell:18} {watts * 1e3:>10.3f} {least:>10.1f}  {'pass' if good else 'FAIL'}")
        counts.append((cell, len(found), copies))

    print()
    print(f"{'macro':22} {'rows':>6} {'copies':>6}  result")
    for cell, found, copies in counts:
        failed |= found != copies
        print(f"{cell + ' copies':22} {found:>6} {copies:>6}  {'pass' if found == copies else 'FAIL'}")
    print()
    print(f"MACRO POWER {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
