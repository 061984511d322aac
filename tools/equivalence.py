#!/usr/bin/env python3
"""Prove a gate netlist of conc_core equal to the RTL with eqcheck."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

TOP = "conc_core"
CLOCKS = ["clk_main", "clk_ctl"]
SCAN_OUTPUTS = ["scan_out"]
MACROS = [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
]
PHYSICAL_CELLS = re.compile(r"^\s*(sg13g2_(?:fill|decap)_\d+|sg13g2_antennanp)\s", re.MULTILINE)
UNKNOWN_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}

EXIT_MEANING = {
    1: "not equivalent",
    2: "no answer",
    3: "netlist refused",
    4: "job, library or reference refused",
    5: "eqcheck could not run",
}


def views():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    cells = os.path.join(platform, "sg13g2_stdcell_slow_1p08V_125C.lib")
    macros = []
    for macro in MACROS:
        name = f"{macro}_slow_1p08V_125C.lib"
        path = os.path.join(platform, name)
        macros.append(path if os.path.exists(path) else os.path.join(kit, name))
    return os.path.realpath(cells), [os.path.realpath(path) for path in macros]


def without_ports(text, ports):
    """Turn output ports of the top module into plain wires, keeping their drivers."""
    header = re.search(r"\bmodule\s+" + TOP + r"\s*\((.*?)\)\s*;", text, re.DOTALL)
    if not header or "output" in header.group(1):
        raise ValueError(f"no module {TOP} with a plain port list")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"no port {', '.join(missing)}")
    body = text[header.end():]
    for port in ports:
        declaration = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)"
        body, count = re.subn(declaration, r"\1wire\2", body, count=1, flags=re.MULTILINE)
        if count != 1:
            raise ValueError(f"no output declaration of {port}")
    kept = ", ".join(name for name in names if name not in ports)
    return text[:header.start()] + f"module {TOP}({kept});" + body


def main():
    try:
        return check()
    except OSError as error:
        print(f"equivalence: FAIL, {error}")
        return 5


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--name", default="synth")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--stages", default="build/synth/stages")
    parser.add_argument("--root", default="build/eq")
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--synth-exe", default="gatesyn")
    parser.add_argument("--equiv-exe", default="eqcheck")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    sources = design["files"]
    includes = design.get("inc") or []
    defines = design.get("defines") or []
    if isinstance(defines, dict):
        defines = [f"{key}={value}" for key, value in defines.items()]

    # eqcheck refuses paths through a symbolic link, so work in the real folder
    work = os.path.join(os.path.realpath(args.root), args.name)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    cells, macros = views()

    # reference from the RTL
    command = [args.synth_exe, "ref", "--top", TOP, "--threads", str(args.threads), "--lib", cells]
    for path in macros:
        command += ["--lib", path]
    for port in SCAN_OUTPUTS:
        command += ["--remove-port", port]
    for folder in includes:
        command += ["-I", folder]
    for define in defines:
        command += ["-D", define]
    command += ["-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "ref.findings")]
    command += sources
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            print(f"equivalence {args.name}: FAIL, the reference could not be written (see {work}/ref.log)")
            return 5
    with open(os.path.join(inputs, "ref.findings")) as handle:
        unknowns = [line.strip() for line in handle if line.split() and line.split()[0] in UNKNOWN_FINDINGS]

    # netlist without the scan outputs, which the RTL ties low
    with open(args.netlist) as handle:
        netlist = handle.read()
    try:
        netlist_copy = without_ports(netlist, SCAN_OUTPUTS)
    except ValueError as error:
        print(f"equivalence {args.name}: FAIL, {args.netlist} has {error}")
        return 3
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist_copy)
    physical = sorted(set(PHYSICAL_CELLS.findall(netlist)))

    hints = []
    if os.path.isdir(args.stages):
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    # job
    def quote(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    def run(golden_x):
        lines = [
            "input_paths:",
            "  - ['in/ref.v', 'in/ref.v.boxes']",
            "  - ['in/net.v', 'in/ref.v.boxes']",
            f"verilog_design1_top: '{TOP}'",
            f"verilog_design2_top: '{TOP}'",
            f"liberty_files: {quote([cells] + macros)}",
            "mode: replace",
            f"golden_x: {golden_x}",
            "coarse_cells: true",
            f"clock: {quote(CLOCKS)}",
            "control_rule: off",
            "constants: {scan_en: 0}",
            f"hints: {quote(hints)}",
            f"budget_wall_s: {args.wall}",
            f"threads: {args.threads}",
            "report_json: 'report.json'",
            "log_file: 'eqcheck.log'",
        ]
        if physical:
            lines.append(f"ignored_cells: {quote(physical)}")
        with open(os.path.join(work, "job.yaml"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        with open(os.path.join(work, "run.log"), "w") as log:
            return subprocess.run([args.equiv_exe, "--config", "job.yaml"], cwd=work,
                                  stdout=log, stderr=subprocess.STDOUT).returncode

    # An x of the RTL is first held to one value. Only where that fails is it let take any value, as
    # synthesis may have chosen.
    notes = []
    status = run("free")
    if status == 1 and unknowns:
        status = run("dont_care")
        notes.append(f"golden_x dont_care for {len(unknowns)} x findings of the reference")
    if physical:
        notes.append("ignored " + " ".join(physical))
    note = f" ({'; '.join(notes)})" if notes else ""
    if status == 0:
        print(f"equivalence {args.name}: PASS, {args.netlist} equals the RTL{note}")
    else:
        meaning = EXIT_MEANING.get(status, "unexpected exit")
        print(f"equivalence {args.name}: FAIL, eqcheck exit {status} ({meaning}); see {work}/run.log{note}")
    return status

if __name__ == "__main__":
    sys.exit(main())
