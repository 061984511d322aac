#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def read_netlist(path):
    text = open(path).read()
    drivers = {}
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        pins = dict(CONNECTION.findall(body))
        cells[name.lstrip("\\")] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS or master.startswith("RM_") and pin.startswith("A_DOUT"):
                drivers[net.lstrip("\\")] = name.lstrip("\\")
    return cells, drivers


def is_register(master):
    return "dfrbp" in master or master.startswith("RM_") or "slgcp" in master


def cone(cells, drivers, roots):
    seen = set()
    stack = []
    for root in roots:
        master, pins = cells[root]
        stack += [net.lstrip("\\") for pin, net in pins.items() if pin not in OUTPUTS and pin != "CLK"]
    while stack:
        net = stack.pop()
        name = drivers.get(net)
        if name is None or name in seen:
            continue
        master, pins = cells[name]
        if is_register(master):
            continue
        seen.add(name)
        stack += [other.lstrip("\\") for pin, other in pins.items() if pin not in OUTPUTS]
    return seen


def main():
    parser = argparse.ArgumentParser(description="cells that a patch adds in the input cones of the registers it touches")
    parser.add_argument("--released", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--register", action="append", required=True,
                        help="register name prefix whose input cone the patch changes")
    args = parser.parse_args()

    rows = []
    totals = [0, 0]
    for index, path in enumerate((args.released, args.patched)):
        cells, drivers = read_netlist(path)
        roots = [name for name, (master, pins) in cells.items()
                 if "dfrbp" in master and any(name.startswith(prefix) for prefix in args.register)]
        logic = cone(cells, drivers, roots)
        totals[index] = (len(roots), len(logic))
    print("netlist   registers  cone_cells")
    print(f"released  {totals[0][0]:9d}  {totals[0][1]:10d}")
    print(f"patched   {totals[1][0]:9d}  {totals[1][1]:10d}")
    added = totals[1][0] - totals[0][0] + totals[1][1] - totals[0][1]
    print(f"added     {added:21d}")
    if added <= 0:
        print("the patch adds no cells to these cones", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
