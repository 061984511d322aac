#!/usr/bin/env python3
"""Power around the worst node of a static IR-drop run, to compare the drops of two layouts."""

import argparse
import csv
import math
import re
import sys


def read_power(tcl_path):
    text = open(tcl_path).read()
    match = re.search(r"set ::so::watts \[list (.*?)\]\n", text, re.S)
    if not match:
        raise SystemExit(f"{tcl_path}: no instance powers")
    words = re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(1))
    if len(words) % 2:
        raise SystemExit(f"{tcl_path}: odd power list")
    return {words[i].replace("\\", ""): float(words[i + 1]) for i in range(0, len(words), 2)}


def read_sources(tcl_path):
    text = open(tcl_path).read()
    boxes = re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', text)
    if not boxes:
        raise SystemExit(f"{tcl_path}: no supply sources")
    return [tuple(int(value) / 1000 for value in box[1:]) for box in boxes]


def read_nodes(csv_path):
    nodes = []
    with open(csv_path) as handle:
        for row in csv.DictReader(handle):
            nodes.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                          float(row["Y location"]), float(row["Voltage"])))
    if not nodes:
        raise SystemExit(f"{csv_path}: no nodes")
    return nodes


def rail_stacks(csv_path, y, x):
    """Via stacks to TopMetal1 on the rail through (x, y), nearest first, with their currents."""
    stacks = []
    with open(csv_path) as handle:
        for row in csv.DictReader(handle):
            if row["Node0 Layer"] == "Metal5" and row["Node1 Layer"] == "TopMetal1":
                stack_y = float(row["Node0 Y location"])
                if abs(stack_y - y) < 0.5:
                    stacks.append((float(row["Node0 X location"]), float(row["Current"])))
    return sorted(stacks, key=lambda stack: abs(stack[0] - x))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_folder", help="the sign-off run's ir folder")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--radius", type=float, default=40.0, help="um around the worst node")
    parser.add_argument("--rail", type=float, action="append", default=[],
                        help="also give the via stacks on the rail at this height in um")
    args = parser.parse_args()

    power = read_power(f"{args.ir_folder}/{args.net}.tcl")
    sources = read_sources(f"{args.ir_folder}/{args.net}.tcl")
    nodes = read_nodes(f"{args.ir_folder}/{args.net}.voltage.csv")
    worst = min(nodes, key=lambda node: node[3]) if args.net != "VSS" else max(nodes, key=lambda node: node[3])
    name, x, y, volts = worst
    drop_mv = abs(args.volts - volts) * 1000 if args.net != "VSS" else volts * 1000
    near = [node for node in nodes if math.hypot(node[1] - x, node[2] - y) <= args.radius]
    near_mw = sum(power.get(node[0], 0.0) for node in near) * 1000
    total_mw = sum(power.values()) * 1000
    area = math.pi * args.radius ** 2
    print(f"{args.net}: worst node {name} at ({x:.1f}, {y:.1f}) um, {drop_mv:.2f} mV")
    print(f"  total power {total_mw:.2f} mW over the core, {total_mw / 2534.6:.4f} mW per 1000 um2 on average")
    print(f"  within {args.radius:.0f} um: {len(near)} cells, {near_mw:.3f} mW, "
          f"{near_mw / area * 1000:.4f} mW per 1000 um2")
    print(f"  fed over {len(sources)} supply stripes")
    stacks = rail_stacks(f"{args.ir_folder}/{args.net}.current.csv", y, x)
    if not stacks:
        raise SystemExit(f"no via stack to TopMetal1 on the rail at y = {y:.2f} um")
    print("  via stacks to TopMetal1 on its rail: " + ", ".join(
        f"x = {stack_x:.2f} um {current * 1e6:.1f} uA" for stack_x, current in stacks[:3]))
    for height in args.rail:
        stacks = rail_stacks(f"{args.ir_folder}/{args.net}.current.csv", height, x)
        if not stacks:
            raise SystemExit(f"no via stack to TopMetal1 on the rail at y = {height:.2f} um")
        print(f"  via stacks on the rail at y = {height:.2f} um: " + ", ".join(
            f"x = {stack_x:.2f} um {current * 1e6:.1f} uA" for stack_x, current in stacks[:3]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
