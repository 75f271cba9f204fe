import json
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import scheduler  # noqa: E402

# DESIGN FILES OF THE RELEASES
DESIGNS = {"1.1": "design.json", "2.0": "design_g1250.json"}


def core_period_ns(design):
    clocks = json.loads((ROOT / design).read_text())["clocks"]
    return next(clock["period_ns"] for clock in clocks if clock["port"] == "core_clk")


@pytest.fixture(params=sorted(DESIGNS), ids=lambda release: f"release{release}")
def core_period_fs(request):
    return scheduler.period_fs(core_period_ns(DESIGNS[request.param]))
