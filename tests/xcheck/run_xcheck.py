#!/usr/bin/env python3
# ============================================================================
# run_xcheck.py    Build and run the four-state reset check
# ============================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT_ROOT   = Path(__file__).resolve().parent.parent.parent
BENCH          = PROJECT_ROOT / "tests" / "xcheck" / "xcheck_tb.sv"
MODEL_FOLDER   = PROJECT_ROOT / "tests" / "models"
BENCH_TOP      = "xcheck_tb"
MODEL_MODULES  = ("fakeram_256x128", "fakeram_256x64", "ICGx1_ASAP7_75t_L")
PHASES         = ("even", "odd")
PASS_LINE      = "XCHECK PASS"
SHOWN_ERRORS   = 10

# Icarus reports each constant select in an always_comb and then makes the
# process sensitive to the whole vector, which gives the same result here.
HARMLESS_WARNING = re.compile(r"sorry: constant selects in always_\* processes are not fully supported")
MODULE_LINE      = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


class CannotCheck(Exception):
    pass


def modules_in(path):
    if not path.is_file():
        raise CannotCheck(f"model file {path} does not exist")
    names = MODULE_LINE.findall(path.read_text())
    if not names:
        raise CannotCheck(f"model file {path} defines no module")
    return names


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def design_files(description):
    if not description.is_file():
        raise CannotCheck(f"{description} is missing")
    files = [PROJECT_ROOT / name for name in json.loads(description.read_text()).get("files", [])]
    if not files:
        raise CannotCheck(f"{description} lists no RTL files")
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CannotCheck("RTL files missing: " + ", ".join(missing))
    return files


def model_files(replacements):
    chosen = {}
    for path in sorted(MODEL_FOLDER.glob("*.sv")):
        for name in modules_in(path):
            chosen[name] = path
    for path in replacements:
        for name in modules_in(path):
            chosen[name] = path
    absent = [name for name in MODEL_MODULES if name not in chosen]
    if absent:
        raise CannotCheck("no model for " + ", ".join(absent))
    return sorted(set(chosen[name] for name in MODEL_MODULES), key=str)


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def find_tools():
    tools = {}
    for name in ("iverilog", "vvp"):
        tools[name] = shutil.which(name)
        if tools[name] is None:
            raise CannotCheck(f"{name} is not on PATH")
    return tools


def compile_bench(tools, sources, work):
    image = work / "xcheck.vvp"
    log = work / "compile.log"
    image.unlink(missing_ok=True)
    command = [tools["iverilog"], "-g2012", "-gsupported-assertions", "-s", BENCH_TOP,
               "-o", str(image)] + [str(path) for path in sources]
    result = subprocess.run(command, cwd=PROJECT_ROOT, capture_output=True, text=True)
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if line.strip() and not HARMLESS_WARNING.search(line)]
    if result.returncode != 0 or not image.is_file():
        shown = "\n".join(messages[:20])
        raise CannotCheck(f"compile failed (exit {result.returncode}), see {log}\n{shown}")
    return image, messages


def run_phase(tools, image, phase, work, timeout):
    log = work / f"run-{phase}.log"
    command = [tools["vvp"], "-n", str(image), f"+axi_phase={phase}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotCheck(f"phase {phase}: simulation did not end within {timeout} s")
    seconds = time.monotonic() - start
    output = result.stdout + result.stderr
    log.write_text(output)

    lines = [line.strip() for line in output.splitlines() if line.strip()]
    bench_lines = [line for line in lines if line.startswith("XCHECK")]
    errors = [line for line in bench_lines if line.startswith("XCHECK ERROR")]
    notes = [line for line in bench_lines if line.startswith("XCHECK NOTE")]
    final = bench_lines[-1] if bench_lines else ""
    return {
        "phase":   phase,
        "seconds": seconds,
        "exit":    result.returncode,
        "errors":  errors,
        "notes":   notes,
        "final":   final,
        "log":     log,
        "tail":    lines[-5:],
    }


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of atikokan_cat under Icarus")
    parser.add_argument("--macro-model", action="append", type=Path, default=[],
                        help="file whose modules replace the project's models of the same name")
    parser.add_argument("--phase", choices=PHASES + ("both",), default="both",
                        help="clk edges that carry the axi_clk rising edge")
    parser.add_argument("--design", type=Path, default=PROJECT_ROOT / "design.json",
                        help="design description whose RTL files are checked, named from the project root")
    parser.add_argument("--work", type=Path, default=PROJECT_ROOT / "build" / "xcheck")
    parser.add_argument("--timeout", type=float, default=120.0)
    arguments = parser.parse_args()

    try:
        tools = find_tools()
        models = model_files([path.resolve() for path in arguments.macro_model])
        sources = [BENCH] + models + design_files(arguments.design.resolve())
        arguments.work = arguments.work.resolve()
        arguments.work.mkdir(parents=True, exist_ok=True)
        start = time.monotonic()
        image, messages = compile_bench(tools, sources, arguments.work)
        compile_seconds = time.monotonic() - start
        phases = PHASES if arguments.phase == "both" else (arguments.phase,)
        runs = [run_phase(tools, image, phase, arguments.work, arguments.timeout) for phase in phases]
    except CannotCheck as problem:
        print(f"XCHECK CANNOT CHECK: {problem}", file=sys.stderr)
        return 2

    print(f"design   {arguments.design}")
    print(f"compile  {compile_seconds:6.2f} s  {len(messages)} other compiler messages")
    for path in models:
        print(f"model    {path}")

    status = 0
    for run in runs:
        if run["errors"]:
            verdict = "FAIL"
            status = max(status, 1)
        elif run["final"] != PASS_LINE or run["exit"] != 0:
            verdict = "NO PASS LINE"
            status = 2
        else:
            verdict = "pass"
        print(f"{verdict:<12} phase {run['phase']:<4} {run['seconds']:6.2f} s  {run['final'] or 'no result line'}"
              f"  {run['log']}")
        for note in run["notes"]:
            print(f"    {note}")
        for line in run["errors"][:SHOWN_ERRORS]:
            print(f"    {line}")
        if verdict == "NO PASS LINE":
            print(f"    exit {run['exit']}, last lines:")
            for line in run["tail"]:
                print(f"    | {line}")

    print("XCHECK PASS" if status == 0 else "XCHECK FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
