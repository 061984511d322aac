import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_floorplan.py"
PLACED = Path(os.environ.get("FLOORPLAN_DEF", ROOT / "build/flow/results/ihp-sg13g2/conc_core/base/placed.def"))
SETTINGS = Path(os.environ.get("FLOORPLAN_SETTINGS", ROOT / "build/flow/settings.txt"))


def run(def_file, *options):
    result = subprocess.run([sys.executable, str(CHECK), "--settings", str(SETTINGS), str(def_file), *options],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def placed():
    # The flow's place target writes both files; without them this test fails.
    assert PLACED.is_file(), f"no placed DEF at {PLACED}: run the flow through placement first"
    assert SETTINGS.is_file(), f"no flow settings at {SETTINGS}: run the flow through placement first"
    return PLACED.read_text()


def edited(tmp_path, text, pattern, replacement, count=1):
    changed, made = re.subn(pattern, replacement, text, count=count, flags=re.M)
    assert made == count or count == 0 and made, f"the pattern {pattern!r} matched {made} times"
    path = tmp_path / "edited.def"
    path.write_text(changed)
    return path


def test_placed_design_passes(placed):
    code, output = run(PLACED)
    assert code == 0, output
    assert "FLOORPLAN CHECK PASSED" in output


def test_rotated_macro_fails(placed, tmp_path):
    path = edited(tmp_path, placed, r"^(\s+- u_lat_store\.g_hit\\?\[0\\?\]\.u_sram\.u_macro \S+ \+ FIXED \( \d+ \d+ \)) FS ;",
                  r"\1 S ;")
    code, output = run(path)
    assert code == 1, output
    assert "only R0 and MX are allowed" in output


def test_back_to_back_macros_too_close_fail(placed, tmp_path):
    path = edited(tmp_path, placed, r"^(\s+- u_derand\.g_half\\?\[0\\?\]\.u_sram\.u_macro \S+ \+ FIXED \( \d+) (\d+) \)",
                  lambda match: f"{match.group(1)} {int(match.group(2)) - 420} )")
    code, output = run(path)
    assert code == 1, output
    assert re.search(r"g_half\\?\[0\\?\].* and .*g_hit\\?\[6\\?\].* are 1\.44 um apart", output)


def test_pin_on_wrong_edge_fails(placed, tmp_path):
    path = edited(tmp_path, placed, r"^(\s+- fe_data3\[5\] \+ NET[^;]*\+ FIXED \( \d+) \d+ \) (\S+) ;", r"\1 0 ) \2 ;")
    code, output = run(path)
    assert code == 1, output
    assert "fe_data3[5] is on the south edge, not the north edge" in output


def test_broken_chain_fails(placed, tmp_path):
    path = edited(tmp_path, placed, r"^(\s+- \S+ .*?)\( \S+ SCD \)", r"\1")
    code, output = run(path)
    assert code == 1, output
    assert re.search(r"chain \d+ does not reach scan_out", output)


def test_unconnected_supply_fails(placed, tmp_path):
    special = placed.index("\nSPECIALNETS")
    name = re.search(r"\( (?!PIN )(\S+) VDD \)", placed[special:]).group(1)
    path = tmp_path / "unsupplied.def"
    path.write_text(placed[:special] + placed[special:].replace(f"( {name} VDD )", "", 1))
    code, output = run(path)
    assert code == 1, output
    assert "have unconnected supply pins" in output


def test_unstitched_design_needs_flag(placed, tmp_path):
    path = edited(tmp_path, placed, r"\( \S+ SCD \)\s?", "", count=0)
    code, output = run(path)
    assert code == 1, output
    assert "not stitched" in output
    code, output = run(path, "--before-stitch")
    assert code == 0, output


def test_unreadable_def_fails(placed, tmp_path):
    path = tmp_path / "cut.def"
    path.write_text(placed[: placed.index("END COMPONENTS") // 2])
    code, output = run(path)
    assert code == 2, output
    assert "FLOORPLAN CHECK ERROR" in output
