import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts/mouth_budget.py"
LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
HIT = "RM_IHPSG13_1P_512x32_c2_bm_bist"
STUB = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def layout(tmp_path, crossing):
    """Four rows of each block, the hit block's lower channel at y = 206.46 to 294.84 um."""
    rows = [15120, 294840, 488040, 767760]
    stub_rows = [0, 287280, 480480, 767760]
    components = []
    for chip in range(8):
        x = 0 if chip % 2 == 0 else 426360
        components.append(f"- u_lat_store.g_hit_{chip}_.u_sram.u_macro {HIT} + FIRM ( {x} {rows[chip // 2]} ) N ;")
    for index in range(4):
        components.append(f"- u_lat_store.g_stub_{index}_.u_sram.u_macro {STUB} + FIRM ( 1199520 {stub_rows[index]} ) N ;")
    components.append("- capture sg13g2_sdfrbpq_1 + PLACED ( 100000 250000 ) N ;")
    components.append(f"- reader sg13g2_nand2_1 + PLACED ( {1000000 if crossing else 200000} 250000 ) N ;")
    nets = [
        "- read_data ( u_lat_store.g_hit_0_.u_sram.u_macro A_DOUT[0] ) ( capture D ) ;",
        "- captured ( capture Q ) ( reader A ) ;",
    ]
    text = "\n".join([
        "VERSION 5.8 ;", "DESIGN conc_core ;", "UNITS DISTANCE MICRONS 1000 ;",
        "TRACKS Y 0 DO 3000 STEP 420 LAYER Metal3 ;", "TRACKS Y 0 DO 3000 STEP 420 LAYER Metal5 ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""])
    path = tmp_path / "layout.def"
    path.write_text(text)
    return path


def congestion(tmp_path, at_mouth):
    x = 842400 if at_mouth else 400000
    text = ("violation type: Horizontal congestion\n"
            "\tsrcs: net:captured\n"
            "\tcomment: capacity:20 usage:24 congestion:4\n"
            f"\tbbox = ({x / 1000:.4f}, 252.0000) - ({x / 1000 + 7.2:.4f}, 259.2000) on Layer -\n")
    path = tmp_path / "congestion.rpt"
    path.write_text(text)
    return path


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *arguments, "--lef", str(LEF / f"{HIT}.lef"),
                           "--lef", str(LEF / f"{STUB}.lef")], capture_output=True, text=True)


def test_counts_a_register_net_that_leaves_the_channel(tmp_path):
    result = run(str(layout(tmp_path, crossing=True)))
    assert result.returncode == 0, result.stderr
    line = next(line for line in result.stdout.splitlines() if line.startswith("lower hit channel"))
    assert line.split()[-1] == "1"


def test_counts_nothing_for_a_net_inside_the_channel(tmp_path):
    result = run(str(layout(tmp_path, crossing=False)))
    line = next(line for line in result.stdout.splitlines() if line.startswith("lower hit channel"))
    assert line.split()[-1] == "0"


def test_fails_on_an_edge_over_capacity_at_a_mouth(tmp_path):
    result = run(str(layout(tmp_path, crossing=True)), "--congestion", str(congestion(tmp_path, True)))
    assert result.returncode == 1
    assert "MOUTHS FAILED" in result.stdout


def test_passes_with_congestion_away_from_the_mouths(tmp_path):
    result = run(str(layout(tmp_path, crossing=True)), "--congestion", str(congestion(tmp_path, False)))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "MOUTHS PASSED" in result.stdout


def test_fails_on_a_file_that_is_no_def(tmp_path):
    path = tmp_path / "empty.def"
    path.write_text("nothing\n")
    result = run(str(path))
    assert result.returncode == 2


def guides(tmp_path, wires):
    """Wires across the lower hit channel's mouth (x = 842.4 um) in the gcell row at 252 um."""
    lines = []
    for index in range(wires):
        lines += [f"net{index}", "(", "835200 252000 856800 259200 Metal3", ")"]
    path = tmp_path / "route.guide"
    path.write_text("\n".join(lines) + "\n")
    return path


def test_passes_a_mouth_edge_within_its_share(tmp_path):
    result = run(str(layout(tmp_path, crossing=True)), "--guides", str(guides(tmp_path, 10)))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "MOUTHS PASSED" in result.stdout


def test_fails_a_mouth_edge_above_its_share(tmp_path):
    result = run(str(layout(tmp_path, crossing=True)), "--guides", str(guides(tmp_path, 22)))
    assert result.returncode == 1
    assert "MOUTHS FAILED" in result.stdout
