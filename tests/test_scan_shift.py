import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "scan_shift.py"
FLOW = ROOT / "build/flow"
NETLIST = Path(os.environ.get("SCAN_NETLIST", FLOW / "results/ihp-sg13g2/conc_core/base/placed.v"))
REPORT = Path(os.environ.get("SCAN_REPORT", FLOW / "reports/ihp-sg13g2/conc_core/base/scan_chains.rpt"))


def run(build, netlist, report, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(netlist), "--report", str(report),
                             "--build", str(build), *options], capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def layout(tmp_path_factory):
    # Both come from the flow's place target. They are copied together because the flow may
    # be rerun while the tests go on.
    assert NETLIST.is_file(), f"no layout netlist at {NETLIST}: run the flow through placement first"
    assert REPORT.is_file(), f"no chain report at {REPORT}: run the flow through placement first"
    folder = tmp_path_factory.mktemp("layout")
    shutil.copyfile(NETLIST, folder / "netlist.v")
    shutil.copyfile(REPORT, folder / "scan_chains.rpt")
    return folder / "netlist.v", folder / "scan_chains.rpt"


def edited(tmp_path, path, pattern, replacement, index=0):
    text = path.read_text()
    matches = list(re.finditer(pattern, text, flags=re.DOTALL))
    assert len(matches) > index, f"the pattern {pattern!r} matched {len(matches)} times"
    match = matches[index]
    copy = tmp_path / path.name
    copy.write_text(text[:match.start()] + match.expand(replacement) + text[match.end():])
    return copy


def test_layout_passes(layout, tmp_path):
    netlist, report = layout
    code, output = run(tmp_path / "build", netlist, report)
    assert code == 0, output
    assert "scan shift: PASS" in output
    lengths = [int(length) for length in re.findall(r"^chain \d+: (\d+) flip-flops", output, re.M)]
    assert len(lengths) == 8 and all(length > 0 for length in lengths), output


def test_cut_scan_input_fails(layout, tmp_path):
    netlist, report = layout
    count = len(re.findall(r"\.SCD\(", netlist.read_text()))
    damaged = edited(tmp_path, netlist, r"\.SCD\([^()]*\)", ".SCD()", index=count // 3)
    code, output = run(tmp_path / "build", damaged, report)
    assert code == 1, output
    assert re.search(r"chain \d+ is broken after", output), output
    assert "shifting 8 chains by the report's lengths" in output
    assert re.search(r"chain \d+: length \d+ on clk_\w+, first known bit never, 0 of \d+ bits wrong, [1-9]\d* unknown",
                     output), output


def test_flop_held_in_reset_fails(layout, tmp_path):
    netlist, report = layout
    damaged = edited(tmp_path, netlist, r"(sg13g2_sdfrbpq_\d \S+\s*\([^;]*?)\.RESET_B\([^()]*\)", r"\1.RESET_B(1'b0)",
                     index=1000)
    code, output = run(tmp_path / "build", damaged, report)
    assert code == 1, output
    assert "shifting 8 chains by the netlist's lengths" in output
    assert re.search(r"chain \d+: length \d+ on clk_\w+, first known bit after \d+ edges, [1-9]\d* of", output), output


def test_length_off_by_one_fails(layout, tmp_path):
    netlist, report = layout
    lines = report.read_text().splitlines()
    words = lines[3].split()
    length = int(words[2])
    words[2] = str(length + 1)
    lines[3] = " ".join(words)
    longer = tmp_path / "scan_chains.rpt"
    longer.write_text("\n".join(lines) + "\n")
    code, output = run(tmp_path / "build", netlist, longer, "--lengths", "report")
    assert code == 1, output
    assert f"chain 2: length is {length} in the netlist, {length + 1} in the report" in output
    assert re.search(rf"chain 2: length {length + 1} on clk_main, first known bit after {length} edges, "
                     r"[1-9]\d* of \d+ bits wrong", output), output
    assert "the shift failed" in output


def test_unreadable_netlist_fails(layout, tmp_path):
    netlist, report = layout
    text = netlist.read_text()
    cut = tmp_path / "cut.v"
    cut.write_text(text[: len(text) // 2])
    code, output = run(tmp_path / "build", cut, report)
    assert code == 2, output
    assert "scan shift: ERROR" in output


def test_missing_netlist_fails(layout, tmp_path):
    _, report = layout
    code, output = run(tmp_path / "build", tmp_path / "none.v", report)
    assert code == 2, output
    assert "no netlist at" in output


def with_spare(tmp_path, netlist, name, enable):
    spare = (f"  wire spare_low;\n  wire spare_q;\n  sg13g2_tielo {name}_tie (.L_LO(spare_low));\n"
             f"  sg13g2_sdfrbpq_1 {name} (.CLK(spare_low), .D(spare_low), .RESET_B(spare_low), "
             f".SCD(spare_low), .SCE({enable}), .Q(spare_q));\nendmodule")
    return edited(tmp_path, netlist, r"endmodule", spare)


def test_spare_off_the_chains_passes(layout, tmp_path):
    netlist, report = layout
    code, output = run(tmp_path / "build", with_spare(tmp_path, netlist, "spare_00_0", "spare_low"), report)
    assert code == 0, output
    assert "1 spare scan flip-flops off the chains, with the scan enable tied" in output


@pytest.mark.parametrize("name, enable", [("u_stray", "spare_low"), ("spare_00_0", "scan_en")])
def test_flop_off_the_chains_fails_unless_a_tied_spare(layout, tmp_path, name, enable):
    netlist, report = layout
    code, output = run(tmp_path / "build", with_spare(tmp_path, netlist, name, enable), report)
    assert code == 1, output
    assert f"1 scan flip-flops are on no chain, {name} among them" in output
