# ============================================================================
# verdict.py    Sign-off verdict of the layout to hand over
# ============================================================================

import argparse
import hashlib
import json
import os
import sys


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_verdict(report, database, root):
    if not os.path.isfile(report):
        return None, f"no sign-off report {report}"
    try:
        with open(report) as handle:
            content = json.load(handle)
    except (OSError, ValueError) as problem:
        return None, f"sign-off report {report} cannot be read ({problem})"

    verdict = content.get("verdict")
    if not isinstance(verdict, str):
        return None, f"sign-off report {report} has no verdict"

    # The report must be of this database, not of an earlier one
    named = os.path.relpath(database, root)
    recorded = content.get("inputs", {}).get(named)
    if recorded is None:
        return None, f"sign-off report {report} (SIGNOFF {verdict}) does not name {named} among its inputs"
    if recorded != checksum(database):
        return None, f"sign-off report {report} (SIGNOFF {verdict}) is of another {named}"
    return verdict, f"SIGNOFF {verdict} of {named} in {report}"


def main():
    parser = argparse.ArgumentParser(prog="verdict.py")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--odb", required=True, help="database to hand over")
    parser.add_argument("--root", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--named", action="store_true", help="the stage was asked for by name")
    parser.add_argument("--output", required=True, help="file that takes the verdict line")
    arguments = parser.parse_args()

    verdict, line = read_verdict(arguments.report, arguments.odb, arguments.root)
    with open(arguments.output, "w") as handle:
        handle.write(line + "\n")

    if verdict == "PASS":
        print(f"handoff: {line}")
        return 0
    if arguments.named:
        print(f"handoff: warning: stage {arguments.stage} was asked for by name and is handed over "
              f"without SIGNOFF PASS: {line}", file=sys.stderr)
        return 0
    print(f"handoff: stage {arguments.stage} has no SIGNOFF PASS: {line}; "
          f"name it with HANDOFF_STAGE={arguments.stage} to hand it over all the same", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
