import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "reset_domains.py"
CASES = ROOT / "tests" / "cases"
LIBERTY = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
DOMAINS = ["--domain", "clk_main=rst_main_n", "--domain", "clk_ctl=rst_ctl_n"]

pytestmark = pytest.mark.skipif(not LIBERTY.is_file(), reason="the kit's standard-cell Liberty is missing")


def run(netlist, *extra):
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist), *extra],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def edited(tmp_path, old, new):
    text = (CASES / "reset_domains_good.v").read_text()
    assert old in text
    path = tmp_path / "netlist.v"
    path.write_text(text.replace(old, new))
    return path


def test_good_netlist_passes():
    code, output = run(CASES / "reset_domains_good.v", *DOMAINS)
    assert code == 0, output
    assert "clk_main: 4 flip-flops, 4 with a driven reset or set pin" in output
    assert "clk_ctl: 3 flip-flops, 2 with a driven reset or set pin" in output


def test_bad_netlist_lists_every_crossing_reset():
    code, output = run(CASES / "reset_domains_bad.v", *DOMAINS)
    assert code == 1, output
    assert "3 reset pins reached from outside their domain" in output
    assert "u_ctl_stage [clk_ctl] pin RESET_B: port rst_main_n (reset of clk_main)" in output
    assert "u_main_enable [clk_main] pin RESET_B: u_ctl_flop (sg13g2_dfrbpq_1, clocked by clk_ctl)" in output


def test_scan_mode_is_only_allowed_when_named():
    code, output = run(CASES / "reset_domains_good.v", *DOMAINS, "--allow", "scan_en")
    assert code == 1, output
    assert "u_main_enable [clk_main] pin RESET_B: port scan_mode" in output


@pytest.mark.parametrize("old, new, message", [
    ("sg13g2_inv_1 u_ctl_inv1 (.A(ctl_clk_n), .Y(ctl_clk));",
     "sg13g2_nand2_1 u_ctl_inv1 (.A(ctl_clk_n), .B(d[1]), .Y(ctl_clk));",
     "neither a buffer, an inverter nor a clock gate"),
    ("sg13g2_buf_1 u_main_buf", "sg13g2_buf_99 u_main_buf", "not found in the Liberty files"),
    ("sg13g2_buf_1 u_main_buf (.A(main_rst_n), .X(main_rst_buf));", "", "has no driver"),
    (".RESET_B(rst_ctl_n), .Q(ctl_stage)", ".RESET_B(rst_ctl_n), .Q(ctl_stage), .Z(q[0])", "has no pin Z"),
    ("assign ctl_rst_n = ctl_stage;", "assign ctl_rst_n = ctl_stage;\n  assign q[0] = d[1];", "two drivers"),
    ("  wire enable;", "  wire enable", "expected"),
])
def test_netlist_that_cannot_be_traced_fails(tmp_path, old, new, message):
    code, output = run(edited(tmp_path, old, new), *DOMAINS)
    assert code == 2, output
    assert message in output


def test_clock_of_an_unnamed_domain_fails():
    code, output = run(CASES / "reset_domains_good.v", "--domain", "clk_main=rst_main_n")
    assert code == 2
    assert "clocked from clk_ctl, which no --domain names" in output


def test_unknown_domain_port_fails():
    code, output = run(CASES / "reset_domains_good.v", *DOMAINS, "--domain", "clk_fast=rst_fast_n")
    assert code == 2
    assert "clk_fast is not an input" in output


SPARE = """  sg13g2_tielo {tie} (.L_LO(low));
  sg13g2_sdfrbpq_1 {flop} (.CLK(low), .D(low), .SCD(low), .SCE(low), .RESET_B(low), .Q(spare_q));
endmodule"""


def test_spare_with_a_tied_clock_is_in_no_domain(tmp_path):
    netlist = edited(tmp_path, "endmodule", SPARE.format(tie="spare_00_tie_0", flop="spare_00_0"))
    code, output = run(netlist, *DOMAINS)
    assert code == 0, output
    assert "1 spare flip-flops with a tied clock, in no domain" in output


def test_tied_clock_outside_the_spares_fails(tmp_path):
    netlist = edited(tmp_path, "endmodule", SPARE.format(tie="u_tie", flop="u_stuck"))
    code, output = run(netlist, *DOMAINS)
    assert code == 2, output
    assert "u_stuck (sg13g2_sdfrbpq_1) has its clock tied and is no spare cell" in output
