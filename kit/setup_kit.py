#!/usr/bin/env python3
# ============================================================================
# setup_kit.py    Flow platform view without the withdrawn SRAM
# ============================================================================

import argparse
import hashlib
import os
import shutil
import sys
from pathlib import Path

PROJECT_ROOT = Path(__file__).resolve().parent.parent
WITHDRAWN = "256x256"
FINGERPRINT_NAME = ".source_fingerprint"
KLAYOUT_TECH = Path("KLayout") / "asap7.lyt"


def installed_platform():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return Path(flow_home) / "platforms" / "asap7"


def is_withdrawn(name):
    return WITHDRAWN in name.lower()


# ----------------------------------------------------------------------------
# Source scan
# ----------------------------------------------------------------------------

def source_entries(source):
    """Files below source, split into those linked and those left out."""
    kept = []
    left_out = []
    for directory, subdirectories, files in os.walk(source):
        relative_directory = Path(directory).relative_to(source)
        subdirectories.sort()
        for name in sorted(files):
            relative = relative_directory / name
            if is_withdrawn(str(relative)):
                left_out.append(relative)
            else:
                kept.append(relative)
    return kept, left_out


def fingerprint(source, kit):
    """Hash of the kit folder, this script and the installed files' paths,
    sizes, times and link targets."""
    if not (source / "config.mk").is_file():
        raise SystemExit(f"setup_kit: no ASAP7 platform at {source}")
    digest = hashlib.sha256()
    digest.update(f"{kit}\n".encode())
    digest.update(Path(__file__).read_bytes())
    for directory, subdirectories, files in os.walk(source):
        subdirectories.sort()
        for name in sorted(files):
            path = Path(directory) / name
            status = path.lstat()
            target = os.readlink(path) if path.is_symlink() else ""
            line = f"{path.relative_to(source)}\t{status.st_size}\t{status.st_mtime_ns}\t{target}\n"
            digest.update(line.encode())
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Kit build
# ----------------------------------------------------------------------------

def write_klayout_tech(source, staging, kit):
    # The stock file finds asap7.lyp through a base path that holds only when
    # KLayout runs in FLOW_HOME. It is pointed at the kit's own folder instead.
    text = (source / KLAYOUT_TECH).read_text()
    stock = "<base-path>./platforms/asap7/KLayout/</base-path>"
    if stock not in text:
        raise SystemExit(f"setup_kit: {source / KLAYOUT_TECH} has no stock base path")
    text = text.replace(stock, f"<base-path>{kit / 'KLayout'}/</base-path>")
    (staging / KLAYOUT_TECH).write_text(text)


def build(source, kit, stamp):
    kept, left_out = source_entries(source)
    staging = kit.with_name(kit.name + ".staging")
    if staging.exists():
        shutil.rmtree(staging)
    staging.mkdir(parents=True)

    for relative in kept:
        (staging / relative).parent.mkdir(parents=True, exist_ok=True)
        if relative == KLAYOUT_TECH:
            continue
        os.symlink(source / relative, staging / relative)
    write_klayout_tech(source, staging, kit)
    (staging / FINGERPRINT_NAME).write_text(stamp + "\n")

    # Two renames keep the gap short for a flow that is reading the old kit
    retired = kit.with_name(kit.name + ".retired")
    if retired.exists():
        shutil.rmtree(retired)
    if kit.exists():
        kit.rename(retired)
    staging.rename(kit)
    if retired.exists():
        shutil.rmtree(retired)
    return kept, left_out


def verify(source, kit):
    """Problems with an existing kit, as a list of messages."""
    problems = []
    kept, _ = source_entries(source)
    for relative in kept:
        path = kit / relative
        if relative == KLAYOUT_TECH:
            if not path.is_file() or path.is_symlink():
                problems.append(f"{relative} is not a written file")
            continue
        if not path.is_symlink() or Path(os.readlink(path)) != source / relative:
            problems.append(f"{relative} is not a link to the installed platform")
    for directory, _, files in os.walk(kit):
        for name in files:
            path = Path(directory) / name
            target = os.readlink(path) if path.is_symlink() else ""
            if is_withdrawn(str(path.relative_to(kit))) or is_withdrawn(target):
                problems.append(f"{path} names the withdrawn shape")
    return problems


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", type=Path, default=installed_platform())
    parser.add_argument("--kit", type=Path, default=PROJECT_ROOT / "build" / "kit" / "asap7")
    parser.add_argument("--fingerprint", action="store_true",
                        help="print the installed platform's fingerprint and stop")
    parser.add_argument("--force", action="store_true")
    arguments = parser.parse_args()

    source = arguments.source.resolve()
    kit = arguments.kit.absolute()
    stamp = fingerprint(source, kit)
    if arguments.fingerprint:
        print(stamp)
        return 0

    stamp_file = kit / FINGERPRINT_NAME
    current = stamp_file.is_file() and stamp_file.read_text().strip() == stamp
    if current and not arguments.force and not verify(source, kit):
        print(f"setup_kit: {kit} is up to date")
        return 0

    kept, left_out = build(source, kit, stamp)
    problems = verify(source, kit)
    if problems:
        for problem in problems:
            print(f"setup_kit: {problem}", file=sys.stderr)
        return 1
    print(f"setup_kit: {kit} holds {len(kept)} views of {source}")
    for relative in left_out:
        print(f"setup_kit: left out {relative}")
    if not left_out:
        print(f"setup_kit: the installed platform has no view named {WITHDRAWN}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
