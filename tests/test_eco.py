# ============================================================================
# test_eco.py    ECO stage checks against bad inputs
# ============================================================================

import pathlib
import subprocess

import pytest

PROJECT_ROOT = pathlib.Path(__file__).resolve().parents[1]
CHECKS       = PROJECT_ROOT / "flow" / "eco" / "checks.tcl"

ANNOTATION = """Found 3 unannotated drivers.
 _518_/SN
 clkload0/Y
 clkload1/Y
Found 0 partially unannotated drivers.
"""

DRC_REPORT = """violation type: Short
	srcs: net1 net2
	bbox = ( 10.1, 20.2 ) - ( 10.3, 20.4 ) on Layer M2
violation type: Metal Spacing
	srcs: net3 PIN/VSS
	bbox = ( 11.1, 21.2 ) - ( 11.3, 21.4 ) on Layer M3
"""


def run_tcl(tmp_path, body):
    script = tmp_path / "run.tcl"
    script.write_text(f"source {CHECKS}\n{body}\n")
    return subprocess.run(["tclsh", str(script)], capture_output=True, text=True, timeout=60)


# ----------------------------------------------------------------------------
# Router report
# ----------------------------------------------------------------------------

def test_violations_are_counted(tmp_path):
    report = tmp_path / "drc.rpt"
    report.write_text(DRC_REPORT)
    result = run_tcl(tmp_path, f"puts [count_violations {report}]")
    assert result.returncode == 0, result.stderr
    assert result.stdout.strip() == "2"


def test_clean_report_counts_none(tmp_path):
    report = tmp_path / "drc.rpt"
    report.write_text("")
    result = run_tcl(tmp_path, f"puts [count_violations {report}]")
    assert result.returncode == 0, result.stderr
    assert result.stdout.strip() == "0"


def test_missing_report_fails(tmp_path):
    result = run_tcl(tmp_path, f"puts [count_violations {tmp_path / 'absent.rpt'}]")
    assert result.returncode != 0
    assert "wrote no" in result.stderr


# ----------------------------------------------------------------------------
# Parasitic annotation
# ----------------------------------------------------------------------------

def test_unannotated_drivers_are_listed(tmp_path):
    report = tmp_path / "annotation.txt"
    report.write_text(ANNOTATION)
    result = run_tcl(tmp_path, f"set channel [open {report}]\n"
                               "puts [unannotated_drivers [read $channel]]")
    assert result.returncode == 0, result.stderr
    assert result.stdout.split() == ["_518_/SN", "clkload0/Y", "clkload1/Y"]


@pytest.mark.parametrize("text", [
    "",
    "Found 3 unannotated drivers.\n _518_/SN\nFound 0 partially unannotated drivers.\n",
    "3 drivers without parasitics\n",
])
def test_unreadable_annotation_fails(tmp_path, text):
    report = tmp_path / "annotation.txt"
    report.write_text(text)
    result = run_tcl(tmp_path, f"set channel [open {report}]\n"
                               "puts [unannotated_drivers [read $channel]]")
    assert result.returncode != 0
    assert "annotation report" in result.stderr


# ----------------------------------------------------------------------------
# Stage verdict
# ----------------------------------------------------------------------------

# With the stages before it up to date and the flow stubbed out, eco.tcl
# leaves no verdict, and the stage must stop without a stamp or an output.
def test_stage_without_verdict_fails(tmp_path):
    work   = tmp_path / "flow"
    stamps = work / "stamps"
    make   = ["make", "--no-print-directory", "-f", "flow/flow.mk", "-f", "flow/eco.mk",
              f"FLOW_WORK={work}", "ORFS=true", f"ECO_PARASITICS={tmp_path / 'parasitics'}"]
    stages = ["synth", "floorplan", "place", "cts", "route", "finish"]
    printed = " ".join(f"$({stage.upper()}_HASH)" for stage in stages)
    hashes = subprocess.run(make + ["--eval", f"eco-test-hashes: ; @echo {printed}", "eco-test-hashes"],
                            cwd=PROJECT_ROOT, capture_output=True, text=True, timeout=300)
    assert hashes.returncode == 0, hashes.stderr
    stamps.mkdir(parents=True)
    for stage, value in zip(stages, hashes.stdout.split(), strict=True):
        (stamps / stage).write_text(value + "\n")
    (stamps / "eco-parasitics").write_text(hashes.stdout.split()[-1] + "\n")

    result = subprocess.run(make + ["eco"], cwd=PROJECT_ROOT, capture_output=True, text=True,
                            timeout=300)
    assert "finish: up to date" in result.stdout
    assert result.returncode != 0
    assert "eco.state" in result.stderr
    assert not (stamps / "eco").exists()
    assert not (work / "eco.odb").exists()
