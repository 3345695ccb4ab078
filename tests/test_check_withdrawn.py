# ============================================================================
# test_check_withdrawn.py    Withdrawn-shape check fails on a tainted kit
# ============================================================================

import os
import subprocess
import sys
from pathlib import Path

import pytest

PROJECT_ROOT = Path(__file__).resolve().parent.parent
CHECK = PROJECT_ROOT / "tests" / "check_withdrawn.py"
INSTALLED = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def run_check(*arguments):
    return subprocess.run([sys.executable, str(CHECK), *arguments],
                          cwd=PROJECT_ROOT, capture_output=True, text=True)


def small_kit(folder):
    (folder / "lef").mkdir(parents=True)
    os.symlink(INSTALLED / "config.mk", folder / "config.mk")
    os.symlink(INSTALLED / "lef" / "fakeram_256x128.lef", folder / "lef" / "fakeram_256x128.lef")
    return folder


@pytest.fixture(scope="module")
def real_kit():
    result = subprocess.run([sys.executable, str(PROJECT_ROOT / "kit" / "setup_kit.py")],
                            cwd=PROJECT_ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return PROJECT_ROOT / "build" / "kit" / "asap7"


def test_link_named_after_withdrawn_shape_fails(tmp_path):
    kit = small_kit(tmp_path / "kit")
    os.symlink(INSTALLED / "lef" / "fakeram7_256x256.lef", kit / "lef" / "fakeram7_256x256.lef")
    result = run_check("--kit", str(kit), "--parts", "kit")
    assert result.returncode == 1
    assert "fakeram7_256x256.lef: the name" in result.stdout


def test_link_to_withdrawn_view_under_another_name_fails(tmp_path):
    kit = small_kit(tmp_path / "kit")
    os.symlink(INSTALLED / "lib" / "NLDM" / "fakeram7_256x256.lib", kit / "spare.lib")
    result = run_check("--kit", str(kit), "--parts", "kit")
    assert result.returncode == 1
    assert "spare.lib: the link target" in result.stdout


def test_clean_small_kit_passes(tmp_path):
    kit = small_kit(tmp_path / "kit")
    result = run_check("--kit", str(kit), "--parts", "kit")
    assert result.returncode == 0, result.stdout + result.stderr


def test_missing_kit_cannot_pass(tmp_path):
    result = run_check("--kit", str(tmp_path / "absent"), "--parts", "kit")
    assert result.returncode == 2
    assert "not a platform view" in result.stderr


def test_real_kit_and_flow_variables_pass(real_kit, tmp_path):
    result = run_check("--kit", str(real_kit), "--work", str(tmp_path / "flow"),
                       "--parts", "kit,variables")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS" in result.stdout


def test_run_without_logs_cannot_pass(real_kit, tmp_path):
    result = run_check("--kit", str(real_kit), "--work", str(tmp_path / "flow"), "--parts", "run")
    assert result.returncode == 2
    assert "no flow logs" in result.stderr
