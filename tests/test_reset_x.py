import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "reset_x.py"
NETLIST = Path(os.environ.get("RESET_X_NETLIST", ROOT / "build/synth/conc_core.v"))


def run(build, netlist):
    result = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(netlist), "--build", str(build)],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    assert NETLIST.is_file(), f"no netlist at {NETLIST}: run synthesis first"
    copy = tmp_path_factory.mktemp("synth") / "netlist.v"
    shutil.copyfile(NETLIST, copy)
    return copy


def test_netlist_passes(netlist, tmp_path):
    code, output = run(tmp_path / "build", netlist)
    assert code == 0, output
    assert "reset x: PASS" in output
    assert re.search(r"\b[1-9]\d* control transfers, 0 samples with X", output), output


def test_crossing_counter_without_reset_fails(netlist, tmp_path):
    # The crossing number counts up from itself and goes into every frame header and the
    # CROSSING register, so with its reset cut its low bit stays X.
    pattern = r"(sg13g2_dfrbpq_\d \\u_fc_decode\.crossing\[0\]\S*\s*\([^;]*?)\.RESET_B\([^()]*\)"
    damaged, count = re.subn(pattern, r"\1.RESET_B(1'b1)", netlist.read_text(), count=1, flags=re.DOTALL)
    assert count == 1, "no flip-flop u_fc_decode.crossing[0] in the netlist"
    path = tmp_path / "netlist.v"
    path.write_text(damaged)
    code, output = run(tmp_path / "build", path)
    assert code == 1, output
    assert "reset x: FAIL" in output
    assert re.search(r"X on up_frame \S+ up_data", output), output
    assert re.search(r"X on ctl_ack \S+ ctl_rdata", output), output


def test_unknown_cell_fails(netlist, tmp_path):
    path = tmp_path / "netlist.v"
    path.write_text(re.sub(r"\bsg13g2_nand2_1\b", "sg13g2_nand2_9", netlist.read_text(), count=1))
    code, output = run(tmp_path / "build", path)
    assert code == 2, output
    assert "reset x: ERROR" in output


def test_missing_netlist_fails(tmp_path):
    code, output = run(tmp_path / "build", tmp_path / "none.v")
    assert code == 2, output
    assert "no netlist at" in output
