#!/usr/bin/env python3
# ============================================================================
# check_points.py    Points that equiv leaves undecided, by release 1.0
# ============================================================================

import argparse
import glob
import gzip
import os
import re
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cones  # noqa: E402

# Repair and hold cells that pass their input unchanged
PASS_THROUGH = re.compile(r"^(BUFx|HB\dx)")


def base_function(master):
    return re.sub(r"x(p?\d+(p\d+)?)f?_ASAP7_75t_\w+$", "", master)


def read_liberty(kit, masters):
    """Pins of the cells of every flavour; cells without Liberty (taps, fill)
    get no pins. The patch's reader takes the LVT files of a kit folder, so it
    reads a scratch folder that links each slow-corner file under such a name."""
    scratch = tempfile.mkdtemp(prefix="check_points_")
    os.makedirs(os.path.join(scratch, "lib", "NLDM"))
    files = glob.glob(os.path.join(kit, "lib", "NLDM", "*VT_SS_*.lib*"))
    for index, path in enumerate(files):
        suffix = ".lib.gz" if path.endswith(".gz") else ".lib"
        os.symlink(os.path.abspath(path), os.path.join(scratch, "lib", "NLDM", f"flavour{index}_LVT_SS_{suffix}"))
    for path in glob.glob(os.path.join(kit, "lib", "NLDM", "fakeram_*.lib")):
        os.symlink(os.path.abspath(path), os.path.join(scratch, "lib", "NLDM", os.path.basename(path)))
    try:
        liberty = cones.read_liberty(scratch)
    finally:
        shutil.rmtree(scratch)
    for master in masters:
        liberty.setdefault(master, {})
    return liberty


class LayoutNetlist(cones.Netlist):
    """A layout netlist whose signatures ignore sizes, flavours and buffers."""

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            key = self.boundary_key(current)
            if key is not None:
                self.signatures[current] = cones.intern(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master = self.cells[name][0]
            inputs = self.inputs(name)
            waiting = [n for p, n in inputs if n not in self.signatures]
            if waiting:
                stack.extend(waiting)
                continue
            if PASS_THROUGH.match(master):
                value = self.signatures[inputs[0][1]]
            else:
                value = cones.intern((base_function(master), pin)
                                     + tuple((p, self.signatures[n]) for p, n in inputs))
            self.signatures[current] = value
            stack.pop()
        return self.signatures[net]


def without_port_aliases(path, scratch):
    """A copy of a layout netlist without its assigns, each of which must only
    name an output port after an internal net (the scan outputs)."""
    text = open(path).read()
    outputs = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?(\S+?);", text, re.M))
    for left in re.findall(r"^\s*assign\s+(\S+?)(?:\[\d+\])?\s*=", text, re.M):
        if left not in outputs:
            raise cones.PatchError(f"{path}: assign to {left}, which is not an output port")
    copy = scratch + os.path.basename(path)
    with open(copy, "w") as handle:
        handle.write(re.sub(r"^\s*assign\s[^;]*;\s*$", "", text, flags=re.M))
    return copy


def masters_of(path):
    return set(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+|fakeram_\w+)\s", open(path).read(), re.M))


def register_pin(netlist, name):
    """The layout flop of an RTL register bit, and its data pin."""
    if "/" in name:
        instance, pin = name.split("/", 1)
        if instance not in netlist.cells:
            raise cones.PatchError(f"macro {instance} is not in {netlist.path}")
        return instance, pin
    found = [cell for cell in netlist.cells if cell.startswith(name + "$")]
    if len(found) != 1:
        raise cones.PatchError(f"register {name} matches {len(found)} cells in {netlist.path}")
    return found[0], "D"


def proven_rtl(log):
    """Wire bits whose RTL equivalence equiv_simple proved, from its log."""
    text = open(log, errors="replace").read()
    summary = re.search(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven "
                        r"and (\d+) are unproven", text)
    if not summary:
        raise cones.PatchError(f"{log}: the equiv_status summary is missing")
    proven = set()
    for name, bit, result in re.findall(r"Trying to prove \$equiv for \\?(\S+?)(?: \[(\d+)\])?:\S*\s*\n?\s*(success|failed)",
                                        text):
        if result == "success":
            proven.add(f"{name}[{bit}]" if bit else name)
    return int(summary.group(1)), int(summary.group(3)), proven


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", required=True, help="points.txt of sign-off's equiv check")
    parser.add_argument("--start", required=True, help="release 1.0's signed-off netlist")
    parser.add_argument("--final", required=True, help="the patched layout's netlist")
    parser.add_argument("--rtl-log", required=True, help="log of the RTL equivalence run")
    parser.add_argument("--kit", required=True)
    arguments = parser.parse_args()

    points = []
    for line in open(arguments.points):
        match = re.match(r"undecided (registers|macros) (\S+)$", line.strip())
        if not match:
            sys.exit(f"check_points: unparsed line in {arguments.points}: {line.rstrip()}")
        points.append(match.group(2))
    if not points:
        sys.exit(f"check_points: {arguments.points} lists no point")

    try:
        masters = masters_of(arguments.start) | masters_of(arguments.final)
        liberty = read_liberty(arguments.kit, masters)
        scratch = tempfile.mkdtemp(prefix="check_points_netlists_")
        start = LayoutNetlist(without_port_aliases(arguments.start, os.path.join(scratch, "start") + "_"), liberty)
        final = LayoutNetlist(without_port_aliases(arguments.final, os.path.join(scratch, "final") + "_"), liberty)
        shutil.rmtree(scratch)
        total, unproven, proven = proven_rtl(arguments.rtl_log)
    except cones.PatchError as error:
        sys.exit(f"check_points: {error}")

    failures = []
    for point in points:
        try:
            start_cell, pin = register_pin(start, point)
            final_cell, _ = register_pin(final, point)
        except cones.PatchError as error:
            failures.append(str(error))
            continue
        start_value = start.signature(start.cells[start_cell][1][pin])
        final_value = final.signature(final.cells[final_cell][1][pin])
        if start_value != final_value:
            failures.append(f"{point}: its cone differs from release 1.0's")
        wire_bit = point.replace("/", ".")
        if wire_bit not in proven:
            failures.append(f"{point}: its RTL equivalence is not proven")

    print(f"points: {len(points)} undecided by equiv")
    print(f"layout cones equal to release 1.0's: {len(points) - sum('cone' in f for f in failures)}")
    print(f"RTL equivalence: {total} equiv cells selected, {unproven} unproven, "
          f"{len(points) - sum('RTL' in f for f in failures)} points proven")
    for failure in failures:
        print("FAIL " + failure)
    print("check_points: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
