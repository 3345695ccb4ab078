# ============================================================================
# test_targets.py    Target and macro power checks on good and bad inputs
# ============================================================================

import importlib.util
import os
import pathlib
import re
import subprocess
import sys

import pytest

PROJECT_ROOT = pathlib.Path(__file__).resolve().parents[1]
TARGETS      = PROJECT_ROOT / "tests" / "targets" / "check_targets.py"
MACRO_POWER  = PROJECT_ROOT / "tests" / "targets" / "check_macro_power.py"
BUILD_SMALL  = PROJECT_ROOT / "tests" / "cases" / "build_small.tcl"
SMALL_SDC    = PROJECT_ROOT / "tests" / "cases" / "targets" / "small.sdc"
POWER_CASES  = PROJECT_ROOT / "tests" / "cases" / "macro_power"
KIT          = PROJECT_ROOT / "build" / "kit" / "asap7"
FLOW_WORK    = pathlib.Path(os.environ.get("FLOW_WORK", PROJECT_ROOT / "build" / "flow"))
POWER_REPORT = PROJECT_ROOT / "build" / "signoff" / "atikokan_cat" / "power" / "instances.tsv"

AREA_TARGETS  = ("SLVT share of standard cells", "utilization at floorplan", "outline width to height",
                 "outline unchanged since floorplan")
CLOCK_TARGETS = tuple(f"{name} at {corner}" for corner in ("SS", "FF")
                      for name in ("axi_clk skew", "clk skew", "axi_clk to clk at crossings"))


def run(script, *arguments, timeout=600):
    return subprocess.run([sys.executable, str(script), *map(str, arguments)],
                          capture_output=True, text=True, timeout=timeout)


def verdicts(result):
    rows = {}
    for line in result.stdout.splitlines():
        fields = re.split(r"\s{2,}", line.strip())
        if len(fields) == 4 and fields[3] in ("pass", "FAIL", "info"):
            rows[fields[0]] = fields[3]
    return rows


def failing(result):
    return sorted(target for target, verdict in verdicts(result).items() if verdict == "FAIL")


# ----------------------------------------------------------------------------
# Small databases
# ----------------------------------------------------------------------------

# Clock trees are written into the netlist by hand: a root and two leaf
# buffers on clk, a root and a leaf on axi_clk, and delay chains where a
# case needs a late leaf or a slow tree.
def small_netlist(axi_delay=0, late_leaf=0, unbuilt=False, flop_flavour="L"):
    buffer = "BUFx4_ASAP7_75t_L"
    delay = "BUFx2_ASAP7_75t_L"
    flop = f"DFFHQNx1_ASAP7_75t_{flop_flavour}"
    cells = []

    def chain(name, source, count):
        for index in range(count):
            cells.append(f"  {delay} {name}_{index} (.A({source}), .Y({name}_{index}_y));")
            source = f"{name}_{index}_y"
        return source

    if unbuilt:
        clocks = {"a": "clk", "b": "clk", "x": "axi_clk"}
    else:
        cells.append(f"  {buffer} clk_root (.A(clk), .Y(clk_trunk));")
        cells.append(f"  {buffer} clk_leaf_a (.A(clk_trunk), .Y(clk_a));")
        cells.append(f"  {buffer} clk_leaf_b (.A({chain('clk_late', 'clk_trunk', late_leaf)}), .Y(clk_b));")
        cells.append(f"  {buffer} axi_root (.A(axi_clk), .Y(axi_trunk));")
        cells.append(f"  {buffer} axi_leaf (.A({chain('axi_late', 'axi_trunk', axi_delay)}), .Y(axi_x));")
        clocks = {"a": "clk_a", "b": "clk_b", "x": "axi_x"}

    # Data runs through eight clk flops, four axi_clk flops and eight clk flops
    data = "data_in"
    for group, count in (("a", 8), ("x", 4), ("b", 8)):
        for index in range(count):
            cells.append(f"  {flop} flop_{group}_{index} (.CLK({clocks[group]}), .D({data}), "
                         f".QN(q_{group}_{index}));")
            data = f"q_{group}_{index}"
    cells.append(f"  {buffer} output_buffer (.A({data}), .Y(data_out));")

    ports = {"clk", "axi_clk", "data_in", "data_out"}
    wires = sorted({net for cell in cells for net in re.findall(r"\.\w+\((\w+)\)", cell)} - ports)
    lines = ["module small_block (clk, axi_clk, data_in, data_out);",
             "  input clk;", "  input axi_clk;", "  input data_in;", "  output data_out;"]
    lines += [f"  wire {wire};" for wire in wires] + cells + ["endmodule"]
    return "\n".join(lines) + "\n"


SMALL_CASES = {
    "balanced":   ({}, 0.53, 1.6),
    "imbalanced": ({"axi_delay": 4}, 0.53, 1.6),
    "skewed":     ({"late_leaf": 10}, 0.53, 1.6),
    "unbuilt":    ({"unbuilt": True}, 0.53, 1.6),
    "slvt":       ({"flop_flavour": "SL"}, 0.53, 1.6),
    "sparse":     ({}, 0.45, 1.6),
    "wide":       ({}, 0.53, 2.0),
}


@pytest.fixture(scope="module")
def small(tmp_path_factory):
    folder = tmp_path_factory.mktemp("small_targets")
    databases = {}
    for name, (options, utilization, aspect) in SMALL_CASES.items():
        netlist = folder / f"{name}.v"
        netlist.write_text(small_netlist(**options))
        database = folder / f"{name}.odb"
        environment = dict(os.environ, SMALL_KIT=str(KIT), SMALL_NETLIST=str(netlist), SMALL_TOP="small_block",
                           SMALL_ODB=str(database), SMALL_UTILIZATION=str(utilization),
                           SMALL_ASPECT=str(aspect))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(BUILD_SMALL)],
                                env=environment, capture_output=True, text=True, timeout=120)
        assert result.returncode == 0 and database.is_file(), result.stdout + result.stderr
        databases[name] = database
    return databases


def check_small(small, name, work, stage="cts", floorplan=None):
    return run(TARGETS, "--odb", small[name], "--floorplan", small[floorplan or name], "--stage", stage,
               "--sdc", SMALL_SDC, "--kit", KIT, "--work", work)


def test_small_balanced_tree_passes(small, tmp_path):
    result = check_small(small, "balanced", tmp_path)

    assert result.returncode == 0, result.stdout + result.stderr
    rows = verdicts(result)
    for target in AREA_TARGETS + CLOCK_TARGETS:
        assert rows.get(target) == "pass", result.stdout


def test_unbuilt_tree(small, tmp_path):
    result = check_small(small, "unbuilt", tmp_path)

    assert result.returncode == 1, result.stdout + result.stderr
    assert failing(result) == sorted(f"{clock} skew at {corner}" for clock in ("clk", "axi_clk")
                                     for corner in ("SS", "FF")), result.stdout
    assert "no tree (16 of 16 pins unbuffered)" in result.stdout


def test_register_skew_apart_from_macros(small, tmp_path):
    result = check_small(small, "skewed", tmp_path)

    rows = verdicts(result)
    for corner in ("SS", "FF"):
        for clock in ("clk", "axi_clk"):
            assert rows.get(f"{clock} register skew at {corner}") == "info", result.stdout
        assert f"clk SRAM clock offset at {corner}" not in rows, result.stdout
    held = re.search(r"^clk skew at SS\s+(\S+) ps", result.stdout, re.MULTILINE)
    registers = re.search(r"^clk register skew at SS\s+(\S+) ps", result.stdout, re.MULTILINE)
    assert held and registers and held.group(1) == registers.group(1), result.stdout


def test_imbalanced_trees(small, tmp_path):
    result = check_small(small, "imbalanced", tmp_path)

    assert result.returncode == 1, result.stdout + result.stderr
    assert failing(result) == ["axi_clk to clk at crossings at FF", "axi_clk to clk at crossings at SS"], \
        result.stdout


def test_late_leaf(small, tmp_path):
    result = check_small(small, "skewed", tmp_path)

    assert result.returncode == 1, result.stdout + result.stderr
    assert "clk skew at SS" in failing(result), result.stdout
    assert verdicts(result)["axi_clk skew at SS"] == "pass", result.stdout


def test_slvt_share(small, tmp_path):
    result = check_small(small, "slvt", tmp_path)

    assert result.returncode == 1, result.stdout + result.stderr
    assert failing(result) == ["SLVT share of standard cells"], result.stdout


def test_outline_and_utilization(small, tmp_path):
    result = check_small(small, "wide", tmp_path, stage="place", floorplan="sparse")

    assert result.returncode == 1, result.stdout + result.stderr
    assert failing(result) == ["outline unchanged since floorplan", "outline width to height",
                               "utilization at floorplan"], result.stdout
    assert not any("skew" in target for target in verdicts(result))
    assert "held from the cts stage on" in result.stdout


def test_unrouted_database_as_final(small, tmp_path):
    result = check_small(small, "balanced", tmp_path, stage="final")

    assert result.returncode == 2, result.stdout + result.stderr
    assert "has no routing to extract" in result.stderr


def test_missing_database(small, tmp_path):
    result = run(TARGETS, "--odb", tmp_path / "absent.odb", "--floorplan", small["balanced"], "--stage", "place",
                 "--work", tmp_path)

    assert result.returncode == 2, result.stdout + result.stderr
    assert "no database" in result.stderr


# ----------------------------------------------------------------------------
# Macro clock offset
# ----------------------------------------------------------------------------

def load_targets():
    spec = importlib.util.spec_from_file_location("check_targets", TARGETS)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


class FinishedProcess:
    def wait(self, timeout=None):
        return 0


MEASURED_LINES = """MEASURE die_um 100 62.5
MEASURE core_um2 5000
MEASURE cell_area 2000
MEASURE tap_area 10
MEASURE macro_area 600
MEASURE cells 400
MEASURE slvt_cells 20
MEASURE clock axi_clk 40 0 250.0 260.0 270.0
MEASURE registers axi_clk 40 250.0 260.0 270.0
MEASURE macros axi_clk 0 0 0
MEASURE clock clk 409 0 220.0 252.0 300.0
MEASURE registers clk 400 220.0 250.0 290.0
MEASURE macros clk 9 230.0 300.0
MEASURE crossing axi_clk 10 258.0
MEASURE crossing clk 12 254.0
"""


def test_macro_offset_from_register_mean(tmp_path):
    targets = load_targets()
    log = tmp_path / "measure.log"
    log.write_text(MEASURED_LINES)
    figures = targets.finish_measure(FinishedProcess(), log, 10, True)
    table = targets.Table()
    targets.clock_rows(table, figures, "SS")

    rows = {row[0]: row for row in table.rows}
    assert rows["clk skew at SS"][1:] == ("80.0 ps (409 clock pins)", "<= 100 ps", "pass")
    assert rows["clk register skew at SS"][1:] == ("70.0 ps (400 registers)", "recorded", "info")
    assert rows["clk SRAM clock offset at SS"][1:] == ("-20.0 to +50.0 ps (9 macros)", "recorded", "info")
    assert "axi_clk SRAM clock offset at SS" not in rows


def test_macro_figures_missing(tmp_path):
    targets = load_targets()
    log = tmp_path / "measure.log"
    log.write_text("".join(line + "\n" for line in MEASURED_LINES.splitlines() if "macros clk" not in line))

    with pytest.raises(targets.CannotCheck, match="gives no macros clk"):
        targets.finish_measure(FinishedProcess(), log, 10, True)


# ----------------------------------------------------------------------------
# Flow databases
# ----------------------------------------------------------------------------

def test_placed_targets(tmp_path):
    database = FLOW_WORK / "placed.odb"
    floorplan = FLOW_WORK / "floorplan.odb"
    for path in (database, floorplan):
        assert path.is_file(), f"{path} is missing; the flow must run through placement first"

    result = run(TARGETS, "--odb", database, "--floorplan", floorplan, "--stage", "place", "--work", tmp_path)

    assert result.returncode == 0, result.stdout + result.stderr
    rows = verdicts(result)
    for target in AREA_TARGETS:
        assert rows.get(target) == "pass", result.stdout


@pytest.mark.signoff_stage
@pytest.mark.parametrize("stage", ["cts", "final"])
def test_later_stage_targets(stage, later_stage_file, tmp_path):
    # The signed-off block is the second round's, timed on the sign-off run's SPEF
    if stage == "final":
        database = later_stage_file(FLOW_WORK / "round.odb", "make round")
        spef = later_stage_file(PROJECT_ROOT / "build" / "signoff" / "atikokan_cat" / "parasitics" / "SS.spef",
                                "the sign-off run")
        extra = ["--spef", spef.parent]
    else:
        database = later_stage_file(FLOW_WORK / "cts.odb", "make cts")
        extra = []

    result = run(TARGETS, "--odb", database, "--floorplan", FLOW_WORK / "floorplan.odb", "--stage", stage,
                 "--work", tmp_path, *extra, timeout=1800)

    assert result.returncode == 0, result.stdout + result.stderr


# ----------------------------------------------------------------------------
# Macro power
# ----------------------------------------------------------------------------

def test_macro_power_above_limits():
    result = run(MACRO_POWER, POWER_CASES / "instances_pass.tsv")

    assert result.returncode == 0, result.stdout + result.stderr
    assert sum(line.endswith(" pass") for line in result.stdout.splitlines()) == 11, result.stdout


def test_macro_power_below_limit():
    result = run(MACRO_POWER, POWER_CASES / "instances_low.tsv")

    assert result.returncode == 1, result.stdout + result.stderr
    failing_rows = [line.split()[0] for line in result.stdout.splitlines()
                    if line.rstrip().endswith("FAIL") and not line.startswith("MACRO POWER")]
    assert failing_rows == ["u_table.u_bank1_way1.u_macro"], result.stdout


def test_macro_row_missing(tmp_path):
    lines = (POWER_CASES / "instances_pass.tsv").read_text().splitlines(keepends=True)
    report = tmp_path / "instances.tsv"
    report.write_text("".join(line for line in lines if "u_tunnel" not in line))

    result = run(MACRO_POWER, report)

    assert result.returncode == 1, result.stdout + result.stderr
    assert re.search(r"^fakeram_256x64 copies\s+0\s+1\s+FAIL$", result.stdout, re.MULTILINE), result.stdout


def test_power_report_missing(tmp_path):
    result = run(MACRO_POWER, tmp_path / "instances.tsv")

    assert result.returncode == 2, result.stdout + result.stderr
    assert "no power report" in result.stderr


def test_power_report_other_header(tmp_path):
    lines = (POWER_CASES / "instances_pass.tsv").read_text().splitlines(keepends=True)
    report = tmp_path / "instances.tsv"
    report.write_text(lines[0].replace("total_w", "total_mw") + "".join(lines[1:]))

    result = run(MACRO_POWER, report)

    assert result.returncode == 2, result.stdout + result.stderr
    assert "header" in result.stderr


def test_power_report_unparsed_line(tmp_path):
    report = tmp_path / "instances.tsv"
    report.write_text((POWER_CASES / "instances_pass.tsv").read_text() + "u_extra\tBUFx2_ASAP7_75t_L\tn/a\n")

    result = run(MACRO_POWER, report)

    assert result.returncode == 2, result.stdout + result.stderr
    assert "not an instance row" in result.stderr


@pytest.mark.signoff_stage
def test_macro_power_in_signoff_run(later_stage_file):
    report = later_stage_file(POWER_REPORT, "make signoff")

    result = run(MACRO_POWER, report)

    assert result.returncode == 0, result.stdout + result.stderr
