import csv
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts/window_use.py"

LEF = """VERSION 5.7 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
PROPERTYDEFINITIONS
  LAYER routingPitch REAL ;
END PROPERTYDEFINITIONS
LAYER Metal1
  TYPE ROUTING ;
  WIDTH 0.16 ;
  SPACINGTABLE
  PARALLELRUNLENGTH 0.00 1.00
  WIDTH 0.00 0.18 0.18
  WIDTH 0.30 0.18 0.22 ;
END Metal1
LAYER Via1
  TYPE CUT ;
  WIDTH 0.19 ;
END Via1
LAYER Metal2
  TYPE ROUTING ;
  WIDTH 0.20 ;
END Metal2
LAYER Via2
  TYPE CUT ;
END Via2
LAYER Metal3
  TYPE ROUTING ;
  WIDTH 0.20 ;
END Metal3
Via Via1_XY DEFAULT
  LAYER Metal1 ;
    RECT -0.145 -0.105 0.145 0.105 ;
  LAYER Via1 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal2 ;
    RECT -0.1 -0.145 0.1 0.145 ;
END Via1_XY
Via Via2_YX DEFAULT
  LAYER Metal2 ;
  LAYER Via2 ;
  LAYER Metal3 ;
END Via2_YX
ViaRULE via1Array GENERATE
  LAYER Metal1 ;
    ENCLOSURE 0.05 0.01 ;
  LAYER Via1 ;
    SPACING 0.48 BY 0.48 ;
END via1Array
END LIBRARY
"""

NAMED = r"u_x.slot\[17\]\[8\]"

# Nets as released and after the ECO. The ECO side lists the unchanged net's statements in
# another order and spacing, which is still the same wire.
BEFORE = {
    "n_same": "( u1 A ) ( u2 Y ) + USE SIGNAL\n + ROUTED Metal2 ( 1000 1000 ) ( 5000 * )\n"
              " NEW Metal3 ( 5000 1000 ) ( * 3000 )\n NEW Metal2 ( 5000 1000 ) Via2_YX",
    "n_geo": "( u3 A ) ( u4 Y ) + USE SIGNAL + ROUTED Metal2 ( 20000 20000 ) ( 30000 * )"
             " NEW Metal2 ( 20000 20000 ) RECT ( -100 45 100 565 )",
    NAMED: "( u5 A ) ( u6 Y ) + USE SIGNAL + ROUTED Metal3 ( 200000 200000 ) ( 210000 * )",
    "n_via": "( u7 A ) ( u8 Y ) + USE SIGNAL + ROUTED Metal1 ( 60000 60000 ) ( 61000 * )"
             " NEW Metal1 ( 61000 60000 ) Via1_XY",
    "n_conn": "( u9 A ) ( u10 Y ) + USE SIGNAL + ROUTED Metal2 ( 500000 500000 ) ( 510000 * )",
    "n_out": "( u11 A ) ( u12 Y ) + USE SIGNAL + ROUTED Metal2 ( 700000 700000 ) ( 710000 * )",
}
AFTER = {
    "n_same": "( u2 Y ) ( u1 A ) + USE SIGNAL + ROUTED Metal3 ( 5000 1000 )   ( * 3000 )\n"
              " NEW Metal2 ( 5000 1000 ) Via2_YX NEW Metal2 ( 1000 1000 ) ( 5000 * )",
    "n_geo": "( u3 A ) ( u4 Y ) + USE SIGNAL + ROUTED Metal2 ( 20000 21000 ) ( 30000 * )",
    NAMED: "( u5 A ) ( u6 Y ) + USE SIGNAL + ROUTED Metal3 ( 200000 201000 ) ( 210000 * )",
    "n_via": "( u7 A ) ( u8 Y ) + USE SIGNAL + ROUTED Metal1 ( 60000 60000 ) ( 61000 * )"
             " NEW Metal1 ( 61000 60000 ) Via1_XY NEW Metal2 ( 61000 60000 ) ( * 62000 )",
    "n_conn": "( u9 A ) ( u10 Y ) ( u13 B ) + USE SIGNAL + ROUTED Metal2 ( 500000 501000 ) ( 510000 * )",
    "n_out": "( u11 A ) ( u12 Y ) + USE SIGNAL + ROUTED Metal2 ( 700000 700000 ) ( 720000 * )",
}

# window_1 meets n_geo only through the half width of its wire (the wire's axis is at y 20000),
# window_2 lies on n_geo's wire but only on Metal3, window_3 names the escaped net.
PATCH = ["window_1 {Metal1 Metal2} 25000 20050 26000 21000 {}",
         "window_2 Metal3 25000 19000 26000 21000 {}",
         "window_3 Metal2 0 0 100 100 {{%s}}" % NAMED]
# The via of n_via is a point on Metal2, where its Metal1 wire is not.
REPAIR_LOG = ["[INFO GRT-0001] something else",
              "[INFO FLW-0064] 3 nets routed round the held wires, of which 1 are released nets in 1 windows.",
              "[INFO FLW-0065] Window window_1 Metal2 60990 59990 61010 60010 {}",
              "[INFO FLW-0060] 10 released wires held."]


def write_def(path, nets):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN top ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;",
             f"NETS {len(nets)} ;", *(f"    - {name} {body} ;" for name, body in nets.items()),
             "END NETS", "END DESIGN", ""]
    path.write_text("\n".join(lines))
    return path


def run(tmp_path, before=BEFORE, after=AFTER, patch=PATCH, log=REPAIR_LOG, extra=()):
    lef = tmp_path / "tech.lef"
    lef.write_text(LEF)
    (tmp_path / "5_4_eco_patch_drc_held.windows").write_text("\n".join(patch) + "\n")
    (tmp_path / "5_4_eco_1.log").write_text("\n".join(log) + "\n")
    command = [sys.executable, str(SCRIPT), "--lef", str(lef),
               "--before", str(write_def(tmp_path / "release.def", before)),
               "--after", str(write_def(tmp_path / "eco.def", after)),
               "--windows", str(tmp_path / "5_4_eco_patch_drc_held.windows"),
               "--windows", str(tmp_path / "5_4_eco_1.log"), "--csv", str(tmp_path / "use.csv"), *extra]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def rows(tmp_path):
    with open(tmp_path / "use.csv") as handle:
        return list(csv.DictReader(handle))


def without_out(nets):
    return {name: body for name, body in nets.items() if name != "n_out"}


def test_every_new_wire_in_a_window(tmp_path):
    result = run(tmp_path, before=without_out(BEFORE), after=without_out(AFTER))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "4 released nets, 3 with a new wire" in result.stdout
    assert "3 of 4 windows used" in result.stdout
    assert "0 released nets with a new wire in no window" in result.stdout
    assert result.stdout.rstrip().endswith("WINDOWS PASSED")
    assert "n_conn" not in result.stdout
    counts = {(row["source"], row["window"]): int(row["released_new_wire"]) for row in rows(tmp_path)}
    assert counts == {("5_4_eco_patch_drc_held", "window_1"): 1, ("5_4_eco_patch_drc_held", "window_2"): 0,
                      ("5_4_eco_patch_drc_held", "window_3"): 1, ("5_4_eco_1", "window_1"): 1}
    named = [row for row in rows(tmp_path) if row["window"] == "window_3"]
    assert named[0]["named_nets"] == NAMED and named[0]["x2_um"] == "0.100"


def test_new_wire_outside_fails(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 1
    assert "5 released nets, 4 with a new wire" in result.stdout
    assert "1 released nets with a new wire in no window" in result.stdout
    assert "  n_out changed in (699.900 699.900) (720.100 700.100) on Metal2" in result.stdout
    assert result.stdout.rstrip().endswith("WINDOWS FAILED")
    outside = [row for row in rows(tmp_path) if not row["window"]]
    assert [(row["named_nets"], row["released_new_wire"]) for row in outside] == [("n_out", "1")]


def test_message_limit_fails(tmp_path):
    log = REPAIR_LOG + ["[INFO FLW-0065] message limit (1000) reached. This message will no longer print."]
    result = run(tmp_path, log=log)
    assert result.returncode == 1
    assert "message limit" in result.stderr and "WINDOWS FAILED" in result.stdout


def test_log_without_all_windows_fails(tmp_path):
    result = run(tmp_path, log=REPAIR_LOG[:2])
    assert result.returncode == 1
    assert "FLW-0064 counts 1 windows and the log lists 0" in result.stderr


def test_malformed_window_fails(tmp_path):
    for line in ["window_4 {Metal2 1 1 2 2 {}", "window_4 Metal2 1 1 2 {}", "window_4 Metal2 1 1 2 x {}",
                 "window_4 Via1 1 1 2 2 {}"]:
        result = run(tmp_path, patch=PATCH + [line])
        assert result.returncode == 1, line
        assert "window_use:" in result.stderr and "WINDOWS FAILED" in result.stdout


def test_missing_input_fails(tmp_path):
    result = run(tmp_path, extra=["--windows", str(tmp_path / "absent.windows")])
    assert result.returncode == 1 and "absent.windows" in result.stderr
    (tmp_path / "no_nets.def").write_text("VERSION 5.8 ;\nUNITS DISTANCE MICRONS 1000 ;\nEND DESIGN\n")
    result = run(tmp_path, extra=["--after", str(tmp_path / "no_nets.def")])
    assert result.returncode == 1 and "no NETS section" in result.stderr
