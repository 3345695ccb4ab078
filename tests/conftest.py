# ============================================================================
# conftest.py    Marker for tests of later flow stages
# ============================================================================

import os

import pytest


def pytest_configure(config):
    config.addinivalue_line(
        "markers", "signoff_stage: reads a database or report from after placement; run by make signoff")


# A missing file skips with its reason, except where SIGNOFF_STAGES_REQUIRED=1
# makes it a failure, as in the full sign-off run.
@pytest.fixture
def later_stage_file():
    def find(path, producer):
        if path.is_file():
            return path
        if os.environ.get("SIGNOFF_STAGES_REQUIRED") == "1":
            pytest.fail(f"{path} is missing; {producer} must run first")
        pytest.skip(f"{path} does not exist yet; {producer} writes it")
    return find
