#!/usr/bin/env python3
"""Checks the GDS, the abstract and the pin-order file of a block against each other."""

import argparse
import csv
import re
import sys

import klayout.db as kdb


def lef_shapes(path):
    """Size and pin shapes of the one macro in a LEF file, as centres in um."""
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x1, y1, x2, y2 = map(float, words[1:5])
                shapes.append((layer, (x1 + x2) / 2, (y1 + y2) / 2))
        pins[match.group(1)] = shapes
    return (float(size.group(1)), float(size.group(2))), pins


def gds_labels(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    top = tops[0]
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.add(shape.text_string)
    box = top.dbbox()
    return [cell.name for cell in tops], (box.left, box.bottom, box.right, box.top), labels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--design", required=True)
    args = parser.parse_args()

    faults = []
    size, pins = lef_shapes(args.lef)
    rows = list(csv.DictReader(open(args.pins)))
    ports = {row["port"] for row in rows}

    # pin-order file against the abstract
    matched = 0
    for row in rows:
        x, y = float(row["x_um"]), float(row["y_um"])
        if any(layer == row["layer"] and abs(x - px) < 0.001 and abs(y - py) < 0.001
               for layer, px, py in pins.get(row["port"], [])):
            matched += 1
        else:
            faults.append(f"{row['port']} at {x}, {y} on {row['layer']} is no pin shape of the LEF")
    if ports != set(pins):
        faults.append(f"ports of the LEF only: {sorted(set(pins) - ports)}, "
                      f"of the pin file only: {sorted(ports - set(pins))}")

    # layout against the abstract
    tops, box, labels = gds_labels(args.gds)
    if tops != [args.design]:
        faults.append(f"top cells of the GDS: {tops}")
    if max(abs(box[0]), abs(box[1]), abs(box[2] - size[0]), abs(box[3] - size[1])) > 0.001:
        faults.append(f"GDS extent {box} against the LEF size {size}")
    unlabelled = sorted(ports - labels)
    if unlabelled:
        faults.append(f"{len(unlabelled)} ports without a label in the GDS: {unlabelled[:5]}")

    print(f"views: GDS top cell {tops[0]}, {box[2]:.2f} x {box[3]:.2f} um, "
          f"{len(ports & labels)} of {len(ports)} ports labelled")
    print(f"views: {len(rows)} pin shapes in the pin file, {matched} of them on the LEF's")
    for fault in faults:
        print(f"views: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
