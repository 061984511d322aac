import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "compare_layouts.py"
REFERENCE = ROOT / "tests" / "cases" / "floorplan_small.def"


def compare(tmp_path, old=None, new=None):
    text = REFERENCE.read_text()
    if old is not None:
        assert old in text
        text = text.replace(old, new)
    candidate = tmp_path / "candidate.def"
    candidate.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(REFERENCE), str(candidate)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_same_floorplan_passes(tmp_path):
    code, output = compare(tmp_path)
    assert code == 0, output
    assert "compare_layouts: PASS" in output


def test_standard_cells_may_move(tmp_path):
    code, output = compare(tmp_path, "( 20160 15120 ) FS", "( 30240 11340 ) N")
    assert code == 0, output


@pytest.mark.parametrize("old, new, part", [
    ("( 60000 20000 ) FS", "( 60480 20000 ) FS", "macros"),
    ("( 60000 20000 ) FS", "( 60000 20000 ) N", "macros"),
    ("PLACED ( 15120 0 ) N", "PLACED ( 15600 0 ) N", "pins"),
    ("LAYER Metal3", "LAYER Metal2", "pins"),
    ("( 10080 40000 ) ( 190000 40000 )", "( 10080 44000 ) ( 190000 44000 )", "grid"),
    ("( 200000 100000 )", "( 200000 104000 )", "DIEAREA"),
    ("ROW ROW_1 CoreSite 10080 15120 FS DO 100", "ROW ROW_1 CoreSite 10080 15120 FS DO 90", "rows"),
])
def test_floorplan_change_fails(tmp_path, old, new, part):
    code, output = compare(tmp_path, old, new)
    assert code == 1, output
    assert any(line.startswith(part) and "DIFFER" in line for line in output.splitlines()), output


def test_unreadable_file_fails(tmp_path):
    code, output = compare(tmp_path, "SPECIALNETS 1 ;", "SPECIALNETS 2 ;")
    assert code == 2, output
    code, output = compare(tmp_path, "RM_IHPSG13_1P_512x32_c2_bm_bist", "sg13g2_fill_1")
    assert code == 2, output
