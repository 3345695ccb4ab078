# ============================================================================
# test_xcheck.py    Four-state reset check passes and catches bad models
# ============================================================================

import json
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT_ROOT = Path(__file__).resolve().parent.parent
RUNNER = PROJECT_ROOT / "tests" / "xcheck" / "run_xcheck.py"

# ----------------------------------------------------------------------------
# Faulty table macro models
# ----------------------------------------------------------------------------

MODEL_HEAD = """module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output reg  [127:0] rd_out;
    input       [7:0]   addr_in;
    input               we_in;
    input       [127:0] wd_in;
    input               clk;
    input               ce_in;

    reg         [127:0] mem [0:255];

    always @(posedge clk) begin
"""

MODEL_TAIL = """    end
endmodule
"""

# Like the kit's model, a write is ORed into the old word, so memory that
# starts unknown stays unknown through the clear.
ORING_BODY = """        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in | mem[addr_in];
            rd_out <= mem[addr_in];
        end
        else begin
            rd_out <= {128{1'bx}};
        end
"""

UNKNOWN_READ_BODY = """        if (ce_in && we_in)
            mem[addr_in] <= wd_in;
        rd_out <= {128{1'bx}};
"""


def write_model(folder, body):
    path = folder / "fakeram_256x128.sv"
    path.write_text(MODEL_HEAD + body + MODEL_TAIL)
    return path


def run_check(work, *arguments, environment=None):
    return subprocess.run([sys.executable, str(RUNNER), "--work", str(work), *arguments],
                          cwd=PROJECT_ROOT, capture_output=True, text=True, timeout=120,
                          env=environment)


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

def test_design_has_no_unknown_outputs_after_reset(tmp_path):
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert lines[-1] == "XCHECK PASS"
    assert any(line.startswith("pass") and "phase even" in line for line in lines)
    assert any(line.startswith("pass") and "phase odd" in line for line in lines)


def test_oring_macro_model_leaves_table_unknown(tmp_path):
    model = write_model(tmp_path, ORING_BODY)
    result = run_check(tmp_path / "work", "--macro-model", str(model), "--phase", "even")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "res_data is" in result.stdout
    assert result.stdout.rstrip().endswith("XCHECK FAIL")


def test_unknown_read_data_is_found(tmp_path):
    model = write_model(tmp_path, UNKNOWN_READ_BODY)
    result = run_check(tmp_path / "work", "--macro-model", str(model), "--phase", "even")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "with res_valid high" in result.stdout


def test_model_that_does_not_compile_cannot_pass(tmp_path):
    model = write_model(tmp_path, "        rd_out <= ;\n")
    result = run_check(tmp_path / "work", "--macro-model", str(model))
    assert result.returncode == 2
    assert "compile failed" in result.stderr


def test_missing_model_file_cannot_pass(tmp_path):
    result = run_check(tmp_path, "--macro-model", str(tmp_path / "absent.sv"))
    assert result.returncode == 2
    assert "does not exist" in result.stderr


def test_missing_simulator_cannot_pass(tmp_path):
    environment = dict(os.environ, PATH=str(tmp_path))
    result = run_check(tmp_path, environment=environment)
    assert result.returncode == 2
    assert "iverilog is not on PATH" in result.stderr


# ----------------------------------------------------------------------------
# Design descriptions
# ----------------------------------------------------------------------------

def write_design(folder, files):
    path = folder / "design.json"
    path.write_text(json.dumps({"top": "atikokan_cat", "files": [str(name) for name in files]}))
    return path


def test_design_with_unknown_ready_fails(tmp_path):
    original = json.loads((PROJECT_ROOT / "design.json").read_text())["files"]
    copies = []
    for name in original:
        text = (PROJECT_ROOT / name).read_text()
        if name.endswith("cat_update_engine.sv"):
            marked = re.sub(r"cmd_ready <= [^;]*;", "cmd_ready <= 1'bx;", text, count=1)
            assert marked != text, "no cmd_ready assignment to replace"
            text = marked
        copy = tmp_path / "rtl" / Path(name).name
        copy.parent.mkdir(exist_ok=True)
        copy.write_text(text)
        copies.append(copy)
    design = write_design(tmp_path, copies)
    result = run_check(tmp_path / "work", "--design", str(design), "--phase", "even")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "cmd_ready" in result.stdout
    assert result.stdout.rstrip().endswith("XCHECK FAIL")


def test_design_with_missing_file_cannot_pass(tmp_path):
    design = write_design(tmp_path, [tmp_path / "absent.sv"])
    result = run_check(tmp_path / "work", "--design", str(design))
    assert result.returncode == 2
    assert "RTL files missing" in result.stderr
