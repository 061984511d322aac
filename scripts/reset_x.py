#!/usr/bin/env python3
"""Run a conc_core netlist from X through both resets and check that no control output stays unknown."""

import argparse
import re
import sys
from pathlib import Path

import gate_sim

ROOT = Path(__file__).resolve().parents[1]
TESTBENCH = ROOT / "tests" / "cases" / "reset_x_tb.sv"
TOP = "reset_x_tb"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", default=str(ROOT / "build" / "simchecks" / "reset_x"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=600, help="clk_main cycles sampled after reset")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    build = Path(args.build)
    try:
        netlist = gate_sim.stage(args.netlist, build)
        file_list = gate_sim.write_file_list(build, netlist, TESTBENCH, netlist.read_text())
        code, output = gate_sim.simulate(build, file_list, TOP, args.seed, [f"+cycles={args.cycles}"],
                                         build / "sim.log", args.timeout)
    except (gate_sim.SimError, OSError) as error:
        print(f"reset x: ERROR, {error}")
        return 2

    verdicts = re.findall(r"^RESET X (PASSED|FAILED)", output, re.MULTILINE)
    for line in output.splitlines():
        if re.search(r"X on |cycles sampled|ctl_ack", line):
            print(f"  {line.strip()}")
    if code == 0 and verdicts == ["PASSED"]:
        print(f"reset x: PASS, {args.netlist}")
        return 0
    if "FAILED" in verdicts:
        print(f"reset x: FAIL, see {build / 'sim.log'}")
        return 1
    tail = "\n".join(output.splitlines()[-15:])
    print(f"reset x: ERROR, the simulation ended with code {code} and no verdict:\n{tail}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
