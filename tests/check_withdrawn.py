#!/usr/bin/env python3
# ============================================================================
# check_withdrawn.py    No build input names the withdrawn SRAM shape
# ============================================================================

import argparse
import mmap
import os
import shlex
import subprocess
import sys
from pathlib import Path

PROJECT_ROOT = Path(__file__).resolve().parent.parent
WITHDRAWN = "256x256"
PARTS = ("kit", "variables", "run")
REQUIRED_VARIABLES = ("PLATFORM_DIR", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "ADDITIONAL_LIBS",
                      "LIB_FILES", "WC_LIB_FILES", "BC_LIB_FILES", "GDS_FILES", "CORNERS")
RUN_FOLDERS = ("logs", "objects", "reports", "results")
PROJECT_SCRIPTS = ("flow", "constraints")


class CannotCheck(Exception):
    pass


def names_withdrawn(text):
    return WITHDRAWN in text.lower()


def file_names_withdrawn(path):
    if path.stat().st_size == 0:
        return False
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        return data.find(WITHDRAWN.encode()) >= 0 or data.find(WITHDRAWN.upper().encode()) >= 0


# ----------------------------------------------------------------------------
# Kit folder
# ----------------------------------------------------------------------------

def check_kit(kit):
    if not (kit / "config.mk").exists():
        raise CannotCheck(f"{kit} is not a platform view (no config.mk); run kit/setup_kit.py")
    findings = []
    entries = 0
    for directory, subdirectories, files in os.walk(kit):
        for name in subdirectories + files:
            path = Path(directory) / name
            entries += 1
            if names_withdrawn(name):
                findings.append(f"{path}: the name")
            if path.is_symlink():
                target = os.readlink(path)
                if names_withdrawn(target) or names_withdrawn(os.path.realpath(path)):
                    findings.append(f"{path}: the link target {target}")
                if not path.exists():
                    raise CannotCheck(f"{path} is a broken link to {target}")
            elif path.is_file() and file_names_withdrawn(path):
                findings.append(f"{path}: the content")
    return findings, f"kit {kit}: {entries} entries"


# ----------------------------------------------------------------------------
# Resolved flow variables
# ----------------------------------------------------------------------------

def flow_variables(kit, work):
    command = ["make", "--no-print-directory", "-f", str(PROJECT_ROOT / "flow" / "flow.mk"),
               f"KIT_DIR={kit}", f"FLOW_WORK={work}", "flow-variables"]
    result = subprocess.run(command, cwd=PROJECT_ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotCheck(f"{' '.join(command)} failed:\n{result.stdout}{result.stderr}")
    listing = work / "objects" / "asap7" / "atikokan_cat" / "base" / "vars.sh"
    if not listing.is_file():
        raise CannotCheck(f"the flow wrote no variable listing at {listing}")

    values = {}
    for number, line in enumerate(listing.read_text().splitlines(), start=1):
        if not line.strip():
            continue
        words = shlex.split(line)
        if len(words) != 2 or words[0] != "export" or "=" not in words[1]:
            raise CannotCheck(f"{listing}:{number}: unparsed line: {line}")
        name, value = words[1].split("=", 1)
        values[name] = value
    return values, listing


def check_variables(kit, work):
    values, listing = flow_variables(kit, work)
    missing = [name for name in REQUIRED_VARIABLES if not values.get(name)]
    if missing:
        raise CannotCheck(f"{listing} lacks {', '.join(missing)}")

    findings = []
    if os.path.realpath(values["PLATFORM_DIR"]) != os.path.realpath(kit):
        findings.append(f"PLATFORM_DIR is {values['PLATFORM_DIR']}, not the kit {kit}")
    installed = os.path.realpath(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    for name, value in sorted(values.items()):
        if names_withdrawn(value):
            findings.append(f"{name} names the withdrawn shape: {value}")
        if installed in value:
            findings.append(f"{name} reads the installed platform past the kit: {value}")
    return findings, f"variables {listing}: {len(values)} resolved"


# ----------------------------------------------------------------------------
# Run logs, results and project scripts
# ----------------------------------------------------------------------------

def check_run(work):
    run_files = []
    for folder in RUN_FOLDERS:
        for directory, _, files in os.walk(work / folder):
            run_files += [Path(directory) / name for name in files]
    logs = [path for path in run_files if path.suffix == ".log"]
    if not logs:
        raise CannotCheck(f"no flow logs under {work / 'logs'}; run the flow first")
    saved = [path for path in work.iterdir() if path.is_file()]
    scripts = []
    for folder in PROJECT_SCRIPTS:
        for directory, _, files in os.walk(PROJECT_ROOT / folder):
            scripts += [Path(directory) / name for name in files]

    findings = []
    for path in run_files + saved + scripts:
        if names_withdrawn(str(path)) or file_names_withdrawn(path):
            findings.append(f"{path}: the name or the content")
    return findings, (f"run {work}: {len(logs)} logs, {len(run_files) + len(saved)} files, "
                      f"{len(scripts)} project scripts")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", type=Path, default=PROJECT_ROOT / "build" / "kit" / "asap7")
    parser.add_argument("--work", type=Path, default=PROJECT_ROOT / "build" / "flow")
    parser.add_argument("--parts", default=",".join(PARTS),
                        help="comma-separated subset of " + ", ".join(PARTS))
    arguments = parser.parse_args()

    parts = arguments.parts.split(",")
    unknown = [part for part in parts if part not in PARTS]
    if unknown:
        parser.error(f"unknown part {', '.join(unknown)}")
    kit = arguments.kit.absolute()
    work = arguments.work.absolute()

    findings = []
    try:
        for part in parts:
            if part == "kit":
                found, summary = check_kit(kit)
            elif part == "variables":
                found, summary = check_variables(kit, work)
            else:
                found, summary = check_run(work)
            findings += found
            print(f"check_withdrawn: {summary}, {len(found)} naming {WITHDRAWN}")
    except CannotCheck as error:
        print(f"check_withdrawn: ERROR: {error}", file=sys.stderr)
        return 2

    for finding in findings:
        print(f"check_withdrawn: FAIL: {finding}")
    if findings:
        print(f"check_withdrawn: FAIL: {len(findings)} paths name the withdrawn shape {WITHDRAWN}")
        return 1
    print(f"check_withdrawn: PASS ({', '.join(parts)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
