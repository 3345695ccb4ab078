# ============================================================================
# added_cells.py    Logic cells of the patched layout new since the start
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


def main():
    parser = argparse.ArgumentParser(prog="added_cells.py")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    start = logic_cells(read_block(arguments.start))
    final = logic_cells(read_block(arguments.final))
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    if not added:
        sys.exit("added_cells.py: error: the final layout has no cell that the start lacks")

    with open(arguments.output, "w") as handle:
        handle.write(f"# logic cells of {arguments.final} not in {arguments.start}, "
                     f"written by eco/added_cells.py\n")
        handle.writelines(f"{name}\n" for name in added)
    print(f"added_cells.py: {len(added)} added, {len(removed)} removed, "
          f"{len(final)} logic cells in the final layout, {len(start)} in the start")


if __name__ == "__main__":
    main()
