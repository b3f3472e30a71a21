"""Model test setup"""

import os
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# Point MODEL_DIR at another copy of model/ to run the tests against it
MODEL_DIR = os.path.abspath(os.environ.get("MODEL_DIR", os.path.join(ROOT, "model")))
BUILD_DIR = os.path.join(ROOT, "build", "modeltest")
CASES_DIR = os.path.join(ROOT, "tests", "cases")

sys.path.insert(0, MODEL_DIR)
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

_outcomes = {"passed": 0, "failed": 0, "xfailed": 0}


@pytest.fixture(scope="session")
def build_dir():
    os.makedirs(BUILD_DIR, exist_ok=True)
    return BUILD_DIR


def pytest_report_header(config):
    return f"model under test: {MODEL_DIR}"


def pytest_runtest_logreport(report):
    if report.when == "call" or report.outcome != "passed":
        if hasattr(report, "wasxfail") and report.outcome == "skipped":
            _outcomes["xfailed"] += 1
        elif report.outcome == "passed":
            _outcomes["passed"] += 1
        elif report.outcome == "failed":
            _outcomes["failed"] += 1


def pytest_collectreport(report):
    if report.failed:
        _outcomes["failed"] += 1


def pytest_unconfigure(config):
    # Print the count line last, after pytest's own summary
    if _outcomes["xfailed"]:
        print(f"{_outcomes['xfailed']} expected failures (model right, specification text wrong)")
    print(f"{_outcomes['passed']} passed, {_outcomes['failed']} failed")
