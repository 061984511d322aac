import csv
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LIST = ROOT / "scripts/spare_list.py"
SITES = ROOT / "scripts/spare_sites.py"
LIBS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_LEF = LIBS / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"
HIT = "RM_IHPSG13_1P_512x32_c2_bm_bist"
HIT_LEF = LIBS / f"sg13g2_sram/lef/{HIT}.lef"

GATES = ["sg13g2_inv_2", "sg13g2_inv_2", "sg13g2_nand2_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_nor2_1",
         "sg13g2_a21oi_1", "sg13g2_a21o_1", "sg13g2_mux2_1", "sg13g2_xor2_1", "sg13g2_or2_1", "sg13g2_buf_4"]
GATE_INPUTS = {"sg13g2_inv_2": ["A"], "sg13g2_nand2_1": ["A", "B"], "sg13g2_nor2_1": ["A", "B"],
               "sg13g2_a21oi_1": ["A1", "A2", "B1"], "sg13g2_a21o_1": ["A1", "A2", "B1"],
               "sg13g2_mux2_1": ["A0", "A1", "S"], "sg13g2_xor2_1": ["A", "B"], "sg13g2_or2_1": ["A", "B"],
               "sg13g2_buf_4": ["A"]}


def write_def(path, components, nets, rows=()):
    text = "\n".join([
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN conc_core ;",
        "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;", *rows,
        f"COMPONENTS {len(components)} ;", *(f"    {line}" for line in components), "END COMPONENTS",
        f"NETS {len(nets)} ;", *(f"    {line}" for line in nets), "END NETS", "END DESIGN", ""])
    path.write_text(text)
    return path


def cluster(x, y):
    """One cluster of spares at (x, y) um with its four tie nets and a clock leaf."""
    components = []
    pins = []
    for index in range(2):
        name = f"spare_00_{index}"
        components.append(f"- {name} sg13g2_sdfrbpq_1 + PLACED ( {x * 1000 + index * 16800} {y * 1000} ) N ;")
        pins += [(name, pin) for pin in ("D", "SCD", "SCE", "RESET_B")]
    for index, master in enumerate(GATES, start=2):
        name = f"spare_00_{index}"
        components.append(f"- {name} {master} + PLACED ( {x * 1000 + (index - 2) * 4800} {y * 1000 + 3780} ) FS ;")
        pins += [(name, pin) for pin in GATE_INPUTS[master]]
    nets = []
    for tie in range(4):
        components.append(f"- spare_00_tie_{tie} sg13g2_tielo + PLACED ( {x * 1000 + tie * 1920} {y * 1000 + 7560} ) N ;")
        loads = " ".join(f"( {name} {pin} )" for name, pin in pins[tie * 8:tie * 8 + 8])
        nets.append(f"- spare_00_tie_{tie}_lo ( spare_00_tie_{tie} L_LO ) {loads} + USE SIGNAL ;")
    nets.append("- clknet_leaf_3_clk_main_root ( clkbuf_leaf_3_clk_main_root X ) ( spare_00_0 CLK ) "
                "( spare_00_1 CLK ) ( u_readout.state\\[0\\]$_DFF_PP0_ CLK ) + USE CLOCK ;")
    components.append("- clkbuf_leaf_3_clk_main_root sg13g2_buf_8 + PLACED ( 300000 300000 ) N ;")
    return components, nets


def registers(places):
    return [f"- {name} sg13g2_sdfrbpq_1 + PLACED ( {x * 1000} {y * 1000} ) N ;" for name, (x, y) in places.items()]


def run_list(path, tmp_path, *options):
    return subprocess.run([sys.executable, str(LIST), "--def", str(path), "--lef", str(CELL_LEF),
                           "--out", str(tmp_path / "spares.csv"), *options], capture_output=True, text=True)


NEAR = {"u_readout.state\\[0\\]$_DFF_PP0_": (250, 260), "u_ctl_regs.cfg_latency\\[2\\]$_DFF_PP1_": (420, 330),
        "u_fe_input.port_mask\\[1\\]$_DFFE_PP0P_": (220, 240)}


def test_lists_the_spares_and_passes_the_rule(tmp_path):
    components, nets = cluster(300, 300)
    path = write_def(tmp_path / "near.def", registers(NEAR) + components, nets)
    result = run_list(path, tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "registers checked: 3" in result.stdout
    assert "SPARES PASSED" in result.stdout

    with open(tmp_path / "spares.csv") as handle:
        rows = list(csv.DictReader(handle))
    assert len(rows) == 18
    kinds = [row["kind"] for row in rows]
    assert kinds.count("flip-flop") == 2 and kinds.count("tie") == 4 and kinds.count("inverter") == 2
    flip_flop = next(row for row in rows if row["name"] == "spare_00_0")
    assert flip_flop["cluster"] == "0" and flip_flop["x_um"] == "300.000" and flip_flop["orient"] == "N"
    assert "CLK=clknet_leaf_3_clk_main_root" in flip_flop["inputs"]
    assert "RESET_B=spare_00_tie_0_lo" in flip_flop["inputs"]
    assert all("=-" not in row["inputs"] for row in rows)


def test_fails_and_names_a_register_out_of_reach(tmp_path):
    components, nets = cluster(300, 300)
    far = dict(NEAR)
    far["u_frame_arb.word_count\\[4\\]$_DFF_PP0_"] = (700, 520)
    path = write_def(tmp_path / "far.def", registers(far) + components, nets)
    result = run_list(path, tmp_path)
    assert result.returncode == 1
    assert "SPARES FAILED" in result.stdout
    assert "u_frame_arb.word_count\\[4\\]$_DFF_PP0_" in result.stdout
    assert run_list(path, tmp_path, "--distance", "700").returncode == 0
    result = run_list(path, tmp_path, "--distance", "700", "--flip-flop-distance", "250")
    assert result.returncode == 1
    assert "2 spare flip-flops within 250 um and 12 spare gates within 700 um: 1" in result.stdout


def test_fails_without_spares(tmp_path):
    path = write_def(tmp_path / "bare.def", registers(NEAR), [])
    result = run_list(path, tmp_path)
    assert result.returncode == 1
    assert "no spare" in result.stderr


def test_fails_on_a_spare_line_it_cannot_read(tmp_path):
    components, nets = cluster(300, 300)
    nets[0] = nets[0].replace("( spare_00_0 D )", "( spare_00_0 D")
    path = write_def(tmp_path / "broken.def", registers(NEAR) + components, nets)
    assert run_list(path, tmp_path).returncode == 1


def channel_layout(tmp_path):
    """A pair of hit macros with the channel between them (y = 201.34 to 289.72 um) opening east at
    x = 426.64 um into a spine that runs to x = 700 um. One register stands at the channel's open
    end and one just outside it, 80 um apart, so that one site in the mouth would cover both."""
    rows = []
    y = 10000
    index = 0
    while y + 3780 <= 481060:
        in_channel = y >= 201340 and y + 3780 <= 289720
        x = 10000 if in_channel else 427600
        rows.append(f"ROW ROW_{index} CoreSite {x} {y} {'N' if index % 2 else 'FS'} "
                    f"DO {(700000 - x) // 480} BY 1 STEP 480 0 ;")
        y += 3780
        index += 1
    components = [
        f"- u_lat_store.g_hit_0_.u_sram.u_macro {HIT} + FIXED ( 10000 10000 ) FS ;",
        f"- u_lat_store.g_hit_2_.u_sram.u_macro {HIT} + FIXED ( 10000 289720 ) N ;",
        "- FILLER_0_1 sg13g2_fill_8 + SOURCE DIST + PLACED ( 440000 248140 ) N ;",
    ]
    places = {"u_lat_store.g_hit_0_.capture\\[3\\]$_DFF_PP0_": (400, 245),
              "u_readout.state\\[2\\]$_DFF_PP0_": (480, 245),
              "u_lat_store.g_hit_0_.address\\[1\\]$_DFF_PP0_": (200, 240),
              "u_ctl_regs.count\\[1\\]$_DFF_PP0_": (600, 50)}
    return write_def(tmp_path / "channel.def", registers(places) + components, [], rows), places


def run_sites(path, *options):
    command = [sys.executable, str(SITES), "--def", str(path), "--lef", str(CELL_LEF), "--lef", str(HIT_LEF),
               "--radius", "50", "--box", "40", *options]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    sites = []
    for number, line in enumerate(result.stdout.splitlines()):
        fields = line.split()
        assert int(fields[0]) == number
        sites.append((int(fields[1]) / 1000, int(fields[2]) / 1000, fields[3], int(fields[4])))
    return sites, result.stdout


def test_sites_cover_every_register_outside_macros_and_mouths(tmp_path):
    path, places = channel_layout(tmp_path)
    sites, text = run_sites(path)
    assert run_sites(path)[1] == text
    assert sum(site[3] for site in sites) == len(places)
    for x, y in places.values():
        assert min(abs(x + 8.4 - sx) + abs(y + 1.89 - sy) for sx, sy, unit, count in sites) <= 50

    blocked = [(10, 10, 426.64, 201.34), (10, 289.72, 426.64, 481.06), (426.64, 201.34, 446.64, 289.72)]
    for x, y, unit, count in sites:
        for left, bottom, right, top in blocked:
            assert not (x - 20 < right and x + 20 > left and y - 20 < top and y + 20 > bottom), (x, y)

    # without the mouth one site would take both registers at the open end
    assert len(run_sites(path, "--mouth-depth", "0")[0]) == len(sites) - 1
