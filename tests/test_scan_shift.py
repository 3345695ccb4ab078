# ============================================================================
# test_scan_shift.py    Scan shift simulation on good and broken chains
# ============================================================================

import json
import os
import pathlib
import subprocess
import sys

import pytest

PROJECT_ROOT  = pathlib.Path(__file__).resolve().parents[1]
SHIFT         = PROJECT_ROOT / "tests" / "scan" / "scan_shift.py"
BUILD_SMALL   = PROJECT_ROOT / "tests" / "cases" / "build_small.tcl"
KIT           = PROJECT_ROOT / "build" / "kit" / "asap7"
FLOW_WORK     = pathlib.Path(os.environ.get("FLOW_WORK", PROJECT_ROOT / "build" / "flow"))
CHAIN_LENGTHS = (3, 4, 5, 6, 3, 4, 5, 6)
SWAPPED_CHAIN = 3
CUT_CHAIN     = 2


def run_shift(database, chains, work, timeout=600):
    return subprocess.run([sys.executable, str(SHIFT), "--odb", str(database), "--chains", str(chains),
                           "--kit", str(KIT), "--work", str(work), "--threads", "4"],
                          capture_output=True, text=True, timeout=timeout)


def chain_results(result):
    rows = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0].isdigit() and fields[5] in ("pass", "FAIL"):
            rows[int(fields[0])] = fields[5]
    return rows


def others_pass(rows, broken):
    return sorted(rows) == list(range(8)) and all(verdict == "pass" for index, verdict in rows.items()
                                                  if index != broken)


# ----------------------------------------------------------------------------
# Small database
# ----------------------------------------------------------------------------

def flop_name(chain, position):
    return f"chain{chain}_flop{position}"


def small_netlist():
    cells = []
    wires = []
    for chain, length in enumerate(CHAIN_LENGTHS):
        clock = "axi_clk" if chain == 7 else "clk"
        source = f"scan_in[{chain}]"
        for position in range(length):
            name = flop_name(chain, position)
            cells.append(f"  SDFHx1_ASAP7_75t_L {name} (.CLK({clock}), .D(rst_n), .SE(scan_en), "
                         f".SI({source}), .QN({name}_qn));")
            wires.append(f"  wire {name}_qn;")
            source = f"{name}_qn"
        cells.append(f"  BUFx2_ASAP7_75t_L scan_output_{chain} (.A({source}), .Y(scan_out[{chain}]));")
    header = ["module atikokan_cat (clk, axi_clk, rst_n, s_axi_aresetn, scan_en, scan_in, scan_out);",
              "  input clk;", "  input axi_clk;", "  input rst_n;", "  input s_axi_aresetn;",
              "  input scan_en;", "  input [7:0] scan_in;", "  output [7:0] scan_out;"]
    return "\n".join(header + wires + cells + ["endmodule"]) + "\n"


def small_chains():
    return {"chains": [{"chain": chain, "clock": "axi_clk" if chain == 7 else "clk",
                        "scan_in": f"scan_in[{chain}]", "scan_out": f"scan_out[{chain}]", "length": length,
                        "flops": [flop_name(chain, position) for position in range(length)]}
                       for chain, length in enumerate(CHAIN_LENGTHS)]}


@pytest.fixture(scope="module")
def small_design(tmp_path_factory):
    folder = tmp_path_factory.mktemp("small_scan")
    netlist = folder / "small.v"
    netlist.write_text(small_netlist())
    chains = folder / "scan_chains.json"
    chains.write_text(json.dumps(small_chains()))
    database = folder / "small.odb"
    environment = dict(os.environ, SMALL_KIT=str(KIT), SMALL_NETLIST=str(netlist), SMALL_TOP="atikokan_cat",
                       SMALL_ODB=str(database), SMALL_UTILIZATION="0.53", SMALL_ASPECT="1.6")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(BUILD_SMALL)],
                            env=environment, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0 and database.is_file(), result.stdout + result.stderr
    return database, chains


@pytest.fixture(scope="module")
def simulator_folder(tmp_path_factory):
    return tmp_path_factory.mktemp("scan")


def test_small_chains_shift(small_design, simulator_folder):
    result = run_shift(*small_design, simulator_folder)

    assert result.returncode == 0, result.stdout + result.stderr
    assert chain_results(result) == {index: "pass" for index in range(8)}, result.stdout


def test_swapped_flops_in_chain_list(small_design, simulator_folder, tmp_path):
    database, chains = small_design
    listed = json.loads(chains.read_text())
    flops = listed["chains"][SWAPPED_CHAIN]["flops"]
    flops[1], flops[2] = flops[2], flops[1]
    swapped = tmp_path / "scan_chains.json"
    swapped.write_text(json.dumps(listed))

    result = run_shift(database, swapped, simulator_folder)

    assert result.returncode == 1, result.stdout + result.stderr
    rows = chain_results(result)
    assert rows[SWAPPED_CHAIN] == "FAIL", result.stdout
    assert others_pass(rows, SWAPPED_CHAIN), result.stdout


def test_cut_link(small_design, tmp_path):
    database, chains = small_design
    cut = tmp_path / "cut.odb"
    script = tmp_path / "cut.py"
    script.write_text(
        "import odb\n"
        "database = odb.dbDatabase.create()\n"
        f"odb.read_db(database, {str(database)!r})\n"
        "block = database.getChip().getBlock()\n"
        f"block.findInst({flop_name(CUT_CHAIN, 2)!r}).findITerm('SI').disconnect()\n"
        f"odb.write_db(database, {str(cut)!r})\n")
    subprocess.run(["openroad", "-python", "-exit", str(script)], check=True, capture_output=True, timeout=120)

    result = run_shift(cut, chains, tmp_path / "scan")

    assert result.returncode == 1, result.stdout + result.stderr
    rows = chain_results(result)
    assert rows[CUT_CHAIN] == "FAIL", result.stdout
    assert others_pass(rows, CUT_CHAIN), result.stdout


def test_flop_left_out_of_chain_list(small_design, simulator_folder, tmp_path):
    database, chains = small_design
    listed = json.loads(chains.read_text())
    del listed["chains"][5]["flops"][-1]
    listed["chains"][5]["length"] -= 1
    shortened = tmp_path / "scan_chains.json"
    shortened.write_text(json.dumps(listed))

    result = run_shift(database, shortened, simulator_folder)

    assert result.returncode == 1, result.stdout + result.stderr
    unchained = [line.split() for line in result.stdout.splitlines() if line.startswith("scan flops in no chain")]
    assert unchained and unchained[0][-2:] == ["1", "FAIL"], result.stdout


def test_unknown_flop_in_chain_list(small_design, tmp_path):
    database, chains = small_design
    listed = json.loads(chains.read_text())
    listed["chains"][0]["flops"][0] = "no_such_flop"
    renamed = tmp_path / "scan_chains.json"
    renamed.write_text(json.dumps(listed))

    result = run_shift(database, renamed, tmp_path / "scan")

    assert result.returncode == 2, result.stdout + result.stderr
    assert "not SDFH cells of the netlist" in result.stderr


def test_missing_database(small_design, tmp_path):
    result = run_shift(tmp_path / "absent.odb", small_design[1], tmp_path / "scan")

    assert result.returncode == 2, result.stdout + result.stderr
    assert "no database" in result.stderr


# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------

def test_every_chain_shifts_on_placed_database(tmp_path):
    database = FLOW_WORK / "placed.odb"
    chains = FLOW_WORK / "scan_chains.json"
    for path in (database, chains):
        assert path.is_file(), f"{path} is missing; the flow must run through placement first"

    result = run_shift(database, chains, tmp_path / "scan", timeout=1200)

    assert result.returncode == 0, result.stdout + result.stderr
    assert chain_results(result) == {index: "pass" for index in range(8)}, result.stdout
