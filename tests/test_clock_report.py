import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
REPORT = ROOT / "scripts" / "clock_report.tcl"
FLOW = ROOT / "build" / "flow"
CTS_DEF = Path(os.environ.get("CLOCK_DEF", FLOW / "results/ihp-sg13g2/conc_core/base/cts.def"))
SETTINGS = Path(os.environ.get("CLOCK_SETTINGS", FLOW / "settings.txt"))
OPENROAD = os.environ.get("OPENROAD", "openroad")


def run(def_file, **limits):
    env = dict(os.environ, CLOCK_DEF=str(def_file), CLOCK_SETTINGS=str(SETTINGS))
    env.update({f"CLOCK_MAX_{name.upper()}": str(value) for name, value in limits.items()})
    result = subprocess.run([OPENROAD, "-no_init", "-exit", str(REPORT)], env=env,
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def measured():
    # The flow's cts target writes both files; without them this test fails.
    assert CTS_DEF.is_file(), f"no clock tree DEF at {CTS_DEF}: run the flow through the clock tree first"
    assert SETTINGS.is_file(), f"no flow settings at {SETTINGS}: run the flow through the clock tree first"
    code, output = run(CTS_DEF, insertion=100, skew=100)
    assert code == 0, output
    insertion = float(re.search(r"^insertion delay ([0-9.]+) ns at \S+", output, re.M).group(1))
    skew = float(re.search(r"^skew ([0-9.]+) ns", output, re.M).group(1))
    return output, insertion, skew


def test_every_sink_is_counted(measured):
    output, insertion, skew = measured
    sinks, macros = map(int, re.search(r"(\d+) sinks, (\d+) of them macro clock pins", output).groups())
    assert macros == 14, output
    assert sinks > 5000, output
    assert 0 < skew < insertion


def test_limits_above_measured_pass(measured):
    # The design's own limits are held by make clock-report, not here.
    output, insertion, skew = measured
    code, output = run(CTS_DEF, insertion=round(insertion + 0.01, 3), skew=round(skew + 0.01, 3))
    assert code == 0, output
    assert "CLOCK REPORT PASSED" in output


def test_insertion_limit_below_measured_fails(measured):
    output, insertion, skew = measured
    code, output = run(CTS_DEF, insertion=round(insertion - 0.01, 3), skew=100)
    assert code == 1, output
    assert "insertion delay over the limit" in output
    assert "CLOCK REPORT FAILED" in output


def test_skew_limit_below_measured_fails(measured):
    output, insertion, skew = measured
    code, output = run(CTS_DEF, insertion=100, skew=round(skew - 0.01, 3))
    assert code == 1, output
    assert "skew over the limit" in output


def test_unclocked_macro_fails(measured, tmp_path):
    # The first macro's clock pin is taken off its net, so one sink has no arrival.
    text = CTS_DEF.read_text()
    changed, count = re.subn(r" \( (\S+\.u_macro) A_CLK \)", "", text, count=1)
    assert count == 1
    path = tmp_path / "unclocked.def"
    path.write_text(changed)
    code, output = run(path, insertion=100, skew=100)
    assert code == 2, output
    assert "CLOCK REPORT ERROR" in output


def test_truncated_def_fails(measured, tmp_path):
    text = CTS_DEF.read_text()
    path = tmp_path / "truncated.def"
    path.write_text(text[: len(text) // 3])
    code, output = run(path)
    assert code == 2, output
    assert "CLOCK REPORT ERROR" in output


def test_missing_def_fails(tmp_path):
    code, output = run(tmp_path / "absent.def")
    assert code == 2, output
