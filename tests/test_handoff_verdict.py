# ============================================================================
# test_handoff_verdict.py    Hand-off stops without a sign-off pass
# ============================================================================

import hashlib
import json
import subprocess
import sys
from pathlib import Path

PROJECT_ROOT = Path(__file__).resolve().parent.parent
VERDICT = PROJECT_ROOT / "flow" / "handoff" / "verdict.py"


def make_layout(root):
    database = root / "build" / "flow" / "eco.odb"
    database.parent.mkdir(parents=True)
    database.write_bytes(b"layout database")
    return database


def write_report(root, verdict, inputs):
    report = root / "report.json"
    report.write_text(json.dumps({"verdict": verdict, "inputs": inputs}))
    return report


def run_verdict(root, report, database, *extra):
    output = root / "signoff.txt"
    result = subprocess.run([sys.executable, str(VERDICT), "--report", str(report), "--odb", str(database),
                             "--root", str(root), "--stage", "eco", "--output", str(output), *extra],
                            capture_output=True, text=True, timeout=60)
    return result, output.read_text() if output.is_file() else ""


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

def test_pass_of_this_database_is_handed_over(tmp_path):
    database = make_layout(tmp_path)
    report = write_report(tmp_path, "PASS", {"build/flow/eco.odb": digest(database)})
    result, line = run_verdict(tmp_path, report, database)
    assert result.returncode == 0, result.stderr
    assert line.startswith("SIGNOFF PASS of build/flow/eco.odb")


def test_failed_sign_off_stops(tmp_path):
    database = make_layout(tmp_path)
    report = write_report(tmp_path, "FAIL", {"build/flow/eco.odb": digest(database)})
    result, line = run_verdict(tmp_path, report, database)
    assert result.returncode == 1
    assert "has no SIGNOFF PASS" in result.stderr
    assert line.startswith("SIGNOFF FAIL")


def test_partial_run_stops(tmp_path):
    database = make_layout(tmp_path)
    report = write_report(tmp_path, "PARTIAL", {"build/flow/eco.odb": digest(database)})
    result, _ = run_verdict(tmp_path, report, database)
    assert result.returncode == 1


def test_pass_of_another_database_stops(tmp_path):
    database = make_layout(tmp_path)
    report = write_report(tmp_path, "PASS", {"build/flow/eco.odb": "0" * 64})
    result, line = run_verdict(tmp_path, report, database)
    assert result.returncode == 1
    assert "is of another build/flow/eco.odb" in line


def test_report_without_the_database_stops(tmp_path):
    database = make_layout(tmp_path)
    report = write_report(tmp_path, "PASS", {"design.json": "0" * 64})
    result, line = run_verdict(tmp_path, report, database)
    assert result.returncode == 1
    assert "does not name build/flow/eco.odb" in line


def test_missing_report_stops(tmp_path):
    database = make_layout(tmp_path)
    result, line = run_verdict(tmp_path, tmp_path / "absent.json", database)
    assert result.returncode == 1
    assert line.startswith("no sign-off report")


def test_stage_named_on_the_command_line_is_handed_over_with_a_warning(tmp_path):
    database = make_layout(tmp_path)
    report = write_report(tmp_path, "FAIL", {"build/flow/eco.odb": digest(database)})
    result, line = run_verdict(tmp_path, report, database, "--named")
    assert result.returncode == 0
    assert "without SIGNOFF PASS" in result.stderr
    assert line.startswith("SIGNOFF FAIL")
