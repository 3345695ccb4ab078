#!/usr/bin/env python3
# ============================================================================
# scan_shift.py    Scan shift simulation through every chain
# ============================================================================

import argparse
import hashlib
import json
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT_ROOT = Path(__file__).resolve().parent.parent.parent
MODEL_FOLDER = PROJECT_ROOT / "tests" / "models"
TOP          = "atikokan_cat"
BENCH_TOP    = "scan_shift_tb"
CHAIN_COUNT  = 8
SNAPSHOTS    = 32
WALK_LENGTH  = 16
PERIOD_NS    = 10
SCAN_FLOP    = re.compile(r"^SDFH\w+_ASAP7_75t_(L|SL|R)$")
CELL_LINE    = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")

# Liberty groups of the kit, by threshold flavour of the cell names
LIBRARY_GROUPS  = ("AO_{vt}_TT_nldm_211120.lib.gz",
                   "OA_{vt}_TT_nldm_211120.lib.gz",
                   "INVBUF_{vt}_TT_nldm_220122.lib.gz",
                   "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
                   "SEQ_{vt}_TT_nldm_220123.lib")
FLAVOURS        = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


class CannotCheck(Exception):
    pass


def run_tool(command, log, cwd=None, timeout=None):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CannotCheck(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        raise CannotCheck(f"{command[0]} did not end within {timeout} s")
    log.write_text(" ".join(str(part) for part in command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-20:])
        raise CannotCheck(f"{command[0]} failed (exit {result.returncode}), see {log}\n{tail}")
    return result


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def verilog_reference(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def write_netlist(database, work):
    if not database.is_file():
        raise CannotCheck(f"no database at {database}")
    netlist = work / "netlist.v"
    netlist.unlink(missing_ok=True)
    script = work / "write_netlist.tcl"

    # Taps, fill and decap have no signal pins and no Liberty model
    script.write_text(
        f"read_db {{{database}}}\n"
        "set physical {}\n"
        "foreach library [[ord::get_db] getLibs] {\n"
        "    foreach master [$library getMasters] {\n"
        "        set signals 0\n"
        "        foreach mterm [$master getMTerms] {\n"
        "            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }\n"
        "        }\n"
        "        if {!$signals} { lappend physical [$master getName] }\n"
        "    }\n"
        "}\n"
        f"write_verilog -remove_cells $physical {{{netlist}}}\n")
    run_tool(["openroad", "-no_init", "-no_splash", "-exit", str(script)], work / "write_netlist.log",
             timeout=600)
    if not netlist.is_file():
        raise CannotCheck(f"openroad wrote no netlist from {database}")
    return netlist


def read_netlist(netlist):
    masters = {}
    flops = {}
    for line in netlist.read_text().splitlines():
        match = CELL_LINE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master, instance = match.groups()
        instance = instance[1:] if instance.startswith("\\") else instance
        masters[master] = masters.get(master, 0) + 1
        if SCAN_FLOP.match(master):
            flops[instance] = master
    if not flops:
        raise CannotCheck(f"{netlist} holds no SDFH scan flop")
    return masters, flops


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def project_models():
    models = {}
    for path in sorted(MODEL_FOLDER.glob("*.sv")):
        for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.MULTILINE):
            models[name] = path
    if not models:
        raise CannotCheck(f"no models in {MODEL_FOLDER}")
    return models


def cell_models(masters, kit, work):
    flavours = sorted({match.group(1) for master in masters
                       for match in [re.search(r"_ASAP7_75t_(L|SL|R)$", master)] if match})
    if not flavours:
        raise CannotCheck("the netlist has no ASAP7 standard cell")
    libraries = []
    for flavour in flavours:
        for group in LIBRARY_GROUPS:
            path = kit / "lib" / "NLDM" / f"asap7sc7p5t_{group.format(vt=FLAVOURS[flavour])}"
            if not path.is_file():
                raise CannotCheck(f"Liberty file {path} is missing")
            libraries.append(path)

    # Yosys reads the Liberty functions and leaves out the clock gate, whose
    # model is the project's own.
    unpacked = []
    for path in libraries:
        target = work / "liberty" / path.name.replace(".gz", "")
        target.parent.mkdir(exist_ok=True)
        if not target.is_file():
            with open(target, "w") as handle:
                subprocess.run(["zcat", "-f", str(path)], stdout=handle, check=True)
        unpacked.append(target)
    models = work / "cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path};" for path in unpacked)
    run_tool(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"], work / "cells.log",
             timeout=600)
    return models


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def write_bench(flop_order, work):
    state = ",\n".join(f"        dut.{verilog_reference(name)}.QN" for name in reversed(flop_order))
    bench = work / f"{BENCH_TOP}.sv"
    bench.write_text(f"""// generated by tests/scan/scan_shift.py
module {BENCH_TOP};

    logic                         test_clock = 1'b0;
    logic [{CHAIN_COUNT - 1}:0]                 scan_in    = '0;
    wire  [{CHAIN_COUNT - 1}:0]                 scan_out;
    logic [{CHAIN_COUNT - 1}:0]                 stimulus [0:65535];
    wire  [{len(flop_order) - 1}:0]            flop_state;
    string                        stimulus_file;
    int                           cycles;
    int                           snapshot_from;

    {TOP} dut (
        .clk           (test_clock),
        .axi_clk       (test_clock),
        .rst_n         (1'b0),
        .s_axi_aresetn (1'b0),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    assign flop_state = {{
{state}
    }};

    always #{PERIOD_NS // 2} test_clock = ~test_clock;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file)
            || !$value$plusargs("cycles=%d", cycles)
            || !$value$plusargs("snapshot_from=%d", snapshot_from)) begin
            $display("SHIFT ERROR missing plusargs");
            $finish;
        end
        $readmemb(stimulus_file, stimulus, 0, cycles - 1);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            scan_in = stimulus[cycle];
            @(posedge test_clock);
            @(negedge test_clock);
            $display("OUT %0d %b", cycle, scan_out);
            if (cycle >= snapshot_from && cycle < snapshot_from + {SNAPSHOTS})
                $display("STATE %0d %b", cycle, flop_state);
        end
        $display("SHIFT DONE");
        $finish;
    end

endmodule
""")
    return bench


def build_simulator(sources, work, threads):
    digest = hashlib.sha256()
    for path in sources:
        digest.update(path.read_bytes())
    key = digest.hexdigest()[:16]
    binary = work / "obj" / f"V{BENCH_TOP}"
    stamp = work / "obj" / "sources.sha"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == key:
        return binary, False
    shutil.rmtree(work / "obj", ignore_errors=True)

    # The run is a few thousand cycles, so the C++ is compiled without
    # optimization, which takes a third off the build
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0",
               "--timescale", "1ns/1ps", "-j", str(threads), "--top-module", BENCH_TOP,
               "--Mdir", str(work / "obj"), "-o", f"V{BENCH_TOP}"] + [str(path) for path in sources]
    run_tool(command, work / "verilator.log", timeout=3600)
    if not binary.is_file():
        raise CannotCheck(f"Verilator built no simulator, see {work / 'verilator.log'}")
    stamp.write_text(key)
    return binary, True


# ----------------------------------------------------------------------------
# Chains and stimulus
# ----------------------------------------------------------------------------

def read_chains(path, flops):
    if not path.is_file():
        raise CannotCheck(f"no scan chain list at {path}")
    try:
        chains = json.loads(path.read_text())["chains"]
    except (ValueError, KeyError) as error:
        raise CannotCheck(f"{path} is not a chain list: {error}")
    indices = sorted(chain.get("chain") for chain in chains)
    if indices != list(range(CHAIN_COUNT)):
        raise CannotCheck(f"{path} lists chains {indices}, expected 0 to {CHAIN_COUNT - 1}")
    result = []
    for chain in sorted(chains, key=lambda item: item["chain"]):
        index = chain["chain"]
        if chain.get("scan_in") != f"scan_in[{index}]" or chain.get("scan_out") != f"scan_out[{index}]":
            raise CannotCheck(f"chain {index} names ports {chain.get('scan_in')} and {chain.get('scan_out')}")
        names = [unescape(name) for name in chain.get("flops", [])]
        if not names or len(names) != chain.get("length"):
            raise CannotCheck(f"chain {index} lists {len(names)} flops against a length of {chain.get('length')}")
        missing = [name for name in names if name not in flops]
        if missing:
            raise CannotCheck(f"chain {index}: {len(missing)} listed flops are not SDFH cells of the netlist,"
                              f" first {missing[0]}")
        result.append({"index": index, "clock": chain.get("clock", "?"), "flops": names})

    listed = [name for chain in result for name in chain["flops"]]
    if len(set(listed)) != len(listed):
        raise CannotCheck(f"{path} lists {len(listed) - len(set(listed))} flops in more than one place")
    return result


def make_stimulus(chains, margin, seed):
    longest = max(len(chain["flops"]) for chain in chains)
    pattern = longest + margin
    generator = random.Random(seed)
    streams = []
    for chain in chains:
        walk = [1 if (cycle + chain["index"]) % (CHAIN_COUNT) == 0 else 0 for cycle in range(WALK_LENGTH)]
        rest = [generator.getrandbits(1) for _ in range(pattern - WALK_LENGTH + longest)]
        streams.append(walk + rest)
    return pattern, pattern + longest, streams


# ----------------------------------------------------------------------------
# Run and compare
# ----------------------------------------------------------------------------

def simulate(binary, stimulus_file, cycles, snapshot_from, width, work, timeout):
    command = [str(binary), f"+stimulus={stimulus_file}", f"+cycles={cycles}",
               f"+snapshot_from={snapshot_from}"]
    result = run_tool(command, work / "simulation.log", cwd=work, timeout=timeout)
    outputs = {}
    states = {}
    done = False
    for line in result.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "OUT" and len(fields) == 3:
            outputs[int(fields[1])] = fields[2]
        elif fields[0] == "STATE" and len(fields) == 3 and len(fields[2]) == width:
            states[int(fields[1])] = fields[2][::-1]
        elif fields[0] == "SHIFT" and fields[1:] == ["DONE"]:
            done = True
        elif done and line.startswith("- "):
            continue
        else:
            raise CannotCheck(f"unparsed simulator line: {line[:120]}")
    if not done or len(outputs) != cycles:
        raise CannotCheck(f"simulation ended after {len(outputs)} of {cycles} cycles")
    return outputs, states


def judge(chain, stream, pattern, outputs, states, positions):
    length = len(chain["flops"])
    inverted = length % 2
    wrong_out = 0
    for cycle in range(length - 1, pattern + length - 1):
        seen = outputs[cycle][CHAIN_COUNT - 1 - chain["index"]]
        if seen not in "01" or int(seen) != stream[cycle - length + 1] ^ inverted:
            wrong_out += 1
    misplaced = set()
    for cycle, state in states.items():
        for position, name in enumerate(chain["flops"]):
            expected = stream[cycle - position] ^ ((position + 1) % 2)
            if state[positions[name]] != str(expected):
                misplaced.add(position)
    return wrong_out, sorted(misplaced)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a database")
    parser.add_argument("--odb", type=Path, default=PROJECT_ROOT / "build" / "flow" / "placed.odb")
    parser.add_argument("--chains", type=Path, default=PROJECT_ROOT / "build" / "flow" / "scan_chains.json")
    parser.add_argument("--kit", type=Path, default=PROJECT_ROOT / "build" / "kit" / "asap7")
    parser.add_argument("--work", type=Path, default=PROJECT_ROOT / "build" / "checks" / "scan")
    parser.add_argument("--margin", type=int, default=64, help="pattern bits beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600.0)
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        work = arguments.work.resolve()
        work.mkdir(parents=True, exist_ok=True)
        netlist = write_netlist(arguments.odb.resolve(), work)
        masters, flops = read_netlist(netlist)
        chains = read_chains(arguments.chains.resolve(), flops)

        models = project_models()
        gates = sorted(master for master in masters if master.startswith("ICG"))
        absent = [master for master in gates if master not in models]
        if absent:
            raise CannotCheck("no project model for " + ", ".join(absent))
        libraries = cell_models([master for master in masters if not master.startswith("ICG")],
                                arguments.kit.resolve(), work)

        flop_order = sorted(flops)
        positions = {name: index for index, name in enumerate(flop_order)}
        bench = write_bench(flop_order, work)
        sources = [bench, netlist, libraries] + sorted(set(models.values()))
        binary, built = build_simulator(sources, work, arguments.threads)
        build_seconds = time.monotonic() - start

        pattern, cycles, streams = make_stimulus(chains, arguments.margin, arguments.seed)
        stimulus_file = work / "stimulus.txt"
        stimulus_file.write_text("".join(
            "".join(str(streams[index][cycle]) for index in reversed(range(CHAIN_COUNT))) + "\n"
            for cycle in range(cycles)))
        outputs, states = simulate(binary, stimulus_file, cycles, pattern - SNAPSHOTS, len(flop_order), work,
                                   arguments.timeout)
        if len(states) != SNAPSHOTS:
            raise CannotCheck(f"simulation gave {len(states)} state snapshots, expected {SNAPSHOTS}")
    except CannotCheck as problem:
        print(f"SCAN SHIFT CANNOT CHECK: {problem}", file=sys.stderr)
        return 2

    print(f"database   {arguments.odb}")
    print(f"chains     {arguments.chains}")
    print(f"netlist    {netlist} ({len(flops)} scan flops)")
    print(f"simulator  {'built' if built else 'reused'}, ready after {build_seconds:.0f} s, "
          f"{cycles} shift cycles, {pattern} pattern bits a chain")
    print()
    print(f"{'chain':>5}  {'clock':8} {'length':>6}  {'scan_out errors':>15}  {'flops out of order':>18}  result")
    failed = 0
    for chain, stream in zip(chains, streams):
        wrong_out, misplaced = judge(chain, stream, pattern, outputs, states, positions)
        good = wrong_out == 0 and not misplaced
        failed += not good
        print(f"{chain['index']:>5}  {chain['clock']:8} {len(chain['flops']):>6}  {wrong_out:>15}  "
              f"{len(misplaced):>18}  {'pass' if good else 'FAIL'}")
        if misplaced:
            names = ", ".join(f"{position}:{chain['flops'][position]}" for position in misplaced[:4])
            print(f"       first positions that hold another flop's bit: {names}")

    unchained = sorted(set(flops) - {name for chain in chains for name in chain["flops"]})
    failed += bool(unchained)
    print()
    print(f"scan flops in no chain  {len(unchained):>6}  {'FAIL' if unchained else 'pass'}")
    if unchained:
        print(f"       first: {', '.join(unchained[:4])}")

    print()
    print(f"SCAN SHIFT {'PASS' if not failed else 'FAIL'} ({time.monotonic() - start:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
