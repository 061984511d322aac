#!/usr/bin/env python3
"""Pin-order file of a block from its final DEF."""

import argparse
import csv
import re
import sys

NUMBER = r"(-?\d+(?:\.\d+)?)"
POINT = re.compile(rf"\(\s*{NUMBER}\s+{NUMBER}\s*\)")
SIDES = ("south", "east", "north", "west")


def transform(rect, origin, orient):
    """Rectangle of a pin shape in die coordinates, for DEF's eight orientations."""
    (x1, y1), (x2, y2) = rect
    turn = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (-y, -x),
    }[orient]
    corners = [turn(x1, y1), turn(x2, y2)]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    units = 1000.0
    die = None
    pins = []
    pin = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = [(float(x), float(y)) for x, y in POINT.findall(line)]
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                pin = parse_pin_line(line, words, pin, pins)
    if die is None or not pins:
        sys.exit(f"pin_order: {path} has no die area or no pins")
    return units, die, pins


def parse_pin_line(line, words, pin, pins):
    """Adds the statements of one DEF line to the current pin and returns it."""
    if words[0] == "-":
        pin = {"name": words[1], "direction": "", "use": "SIGNAL", "ports": []}
        pins.append(pin)
    for key in ("DIRECTION", "USE"):
        if key in words:
            pin[key.lower()] = words[words.index(key) + 1]
    if "PORT" in words or (not pin["ports"] and "LAYER" in words):
        pin["ports"].append({"shapes": [], "origin": None, "orient": "N"})
    if "LAYER" in words:
        layer = words[words.index("LAYER") + 1]
        points = [(float(x), float(y)) for x, y in POINT.findall(line)]
        pin["ports"][-1]["shapes"].append((layer, points[:2]))
    for key in ("PLACED", "FIXED", "COVER"):
        if key in words:
            point = POINT.search(line)
            pin["ports"][-1]["origin"] = (float(point.group(1)), float(point.group(2)))
            after = line[point.end():].split()
            pin["ports"][-1]["orient"] = after[0].rstrip(";") if after else "N"
    return pin


def side_of(box, die):
    x1, y1, x2, y2 = box
    gaps = (y1 - die[1], die[2] - x2, die[3] - y2, x1 - die[0])
    return SIDES[gaps.index(min(gaps))]


def rows(units, die, pins):
    found = []
    for pin in pins:
        for port in pin["ports"]:
            if port["origin"] is None:
                sys.exit(f"pin_order: pin {pin['name']} is not placed")
            for layer, rect in port["shapes"]:
                box = transform(rect, port["origin"], port["orient"])
                supply = pin["use"] in ("POWER", "GROUND")
                found.append({
                    "port": pin["name"],
                    "direction": pin["direction"].lower(),
                    "side": "area" if supply else side_of(box, die),
                    "layer": layer,
                    "x": (box[0] + box[2]) / 2 / units,
                    "y": (box[1] + box[3]) / 2 / units,
                })

    # north and south count from west to east, east and west from south to north
    for side in SIDES + ("area",):
        along = "y" if side in ("east", "west") else "x"
        on_side = sorted((row for row in found if row["side"] == side),
                         key=lambda row: (row[along], row["port"]))
        for number, row in enumerate(on_side, 1):
            row["order"] = number
    order = {side: rank for rank, side in enumerate(SIDES + ("area",))}
    return sorted(found, key=lambda row: (order[row["side"]], row["order"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    units, die, pins = read_def(args.def_file)
    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["port", "direction", "side", "order", "layer", "x_um", "y_um"])
        for row in rows(units, die, pins):
            writer.writerow([row["port"], row["direction"], row["side"], row["order"],
                             row["layer"], f"{row['x']:.3f}", f"{row['y']:.3f}"])

    signals = sum(1 for pin in pins if pin["use"] not in ("POWER", "GROUND"))
    print(f"pin_order: {signals} signal ports and {len(pins) - signals} supply ports "
          f"written to {args.output}")


if __name__ == "__main__":
    main()
