#!/usr/bin/env python3
# ============================================================================
# gds_compare.py    GDS streams equal but for their time stamps
# ============================================================================

import sys

# BGNLIB and BGNSTR carry the dates of writing and of last change
DATED = {0x0102, 0x0502}


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds_compare: {path} ends inside a record header at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_compare: {path} has a bad record length {length} at byte {position}")
        body = data[position + 4:position + length]
        yield kind, (b"\0" * len(body) if kind in DATED else body)
        position += length
        if kind == 0x0400:
            break


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_compare.py A.gds B.gds")
    first, second = (list(records(path)) for path in sys.argv[1:])
    dated = sum(1 for kind, body in first if kind in DATED)
    if first != second:
        for index, (a, b) in enumerate(zip(first, second)):
            if a != b:
                sys.exit(f"gds_compare: DIFFER at record {index} (type {a[0]:04x} against {b[0]:04x})")
        sys.exit(f"gds_compare: DIFFER in record count, {len(first)} against {len(second)}")
    print(f"gds_compare: SAME, {len(first)} records, of which {dated} dated records differ at most in their dates")


if __name__ == "__main__":
    main()
