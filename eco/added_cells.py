# ============================================================================
# added_cells.py    Logic cells of the patched layout new or rewired since the start
# ============================================================================

import argparse
import sys

import odb

PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_TIEHIGH", "CORE_TIELOW",
                  "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"added_cells.py: error: no block in {path}")
    return chip.getBlock()


def logic_cells(block):
    return {instance.getName(): instance.getMaster().getName()
            for instance in block.getInsts()
            if instance.getMaster().getType() not in PHYSICAL_TYPES
            and not instance.getMaster().getName().startswith(("DECAP", "FILLER", "TAPCELL"))}


def connections(block):
    """Signal nets of each logic cell, by pin."""
    result = {}
    for instance in block.getInsts():
        if instance.getMaster().getType() in PHYSICAL_TYPES:
            continue
        pins = {}
        for term in instance.getITerms():
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            net = term.getNet()
            pins[term.getMTerm().getName()] = net.getName() if net is not None else None
        result[instance.getName()] = pins
    return result


def main():
    parser = argparse.ArgumentParser(prog="added_cells.py")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    start_block = read_block(arguments.start)
    final_block = read_block(arguments.final)
    start = logic_cells(start_block)
    final = logic_cells(final_block)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    # Start cells that kept their place but not every connection: gates that
    # the patch took over for its copied cones, and loads of nets that the
    # patch or the timing round split
    start_pins = connections(start_block)
    final_pins = connections(final_block)
    # (macros left out: the patch rewires the check-bit inputs of the ways)
    rewired = sorted(name for name in set(start) & set(final)
                     if start_pins[name] != final_pins[name]
                     and final_block.findInst(name).getMaster().getType() != "BLOCK")
    if not added:
        sys.exit("added_cells.py: error: the final layout has no cell that the start lacks")

    with open(arguments.output, "w") as handle:
        handle.write(f"# logic cells of {arguments.final} not in {arguments.start}, and those of "
                     f"both with a changed connection, written by eco/added_cells.py\n")
        handle.writelines(f"{name}\n" for name in added + rewired)
    print(f"added_cells.py: {len(added)} added, {len(rewired)} with a changed connection, {len(removed)} removed, "
          f"{len(final)} logic cells in the final layout, {len(start)} in the start")


if __name__ == "__main__":
    main()
