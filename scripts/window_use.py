#!/usr/bin/env python3
"""Checks that every released net whose wire the mask ECO changed lies in one of the ECO's windows."""

import argparse
import collections
import csv
import os
import re
import sys
from pathlib import Path

DEFAULT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
# Half the wire width in um on a layer that no LEF gives a width for.
FALLBACK_HALF_WIDTH = 0.2
METAL = re.compile(r"(?:Top)?Metal\d+$")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

Net = collections.namedtuple("Net", "head rule wire")
Window = collections.namedtuple("Window", "source name layers x1 y1 x2 y2 nets")


class InputError(Exception):
    pass


# technology

def read_lef(path):
    """Type and width in um of each layer, the layers of each via in the LEF's order, and the box
    in um of each via on each of its layers."""
    types, widths, vias, via_boxes = {}, {}, {}, {}
    block = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0].upper()
            if block is None:
                if key == "LAYER" and len(words) == 2:
                    block = ("layer", words[1])
                elif key == "VIA" and len(words) >= 2:
                    block = ("via", words[1])
                    vias[words[1]] = []
                elif key in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    block = ("skip", words[0])
                elif key in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) >= 2:
                    block = ("skip", words[1])
            elif key == "END" and len(words) == 2 and words[1] == block[1]:
                block = None
            elif block[0] == "layer" and key == "TYPE" and len(words) == 2:
                types[block[1]] = words[1].upper()
            elif block[0] == "layer" and key == "WIDTH" and len(words) == 2 and block[1] not in widths:
                widths[block[1]] = float(words[1])
            elif block[0] == "via" and key == "LAYER" and len(words) == 2:
                vias[block[1]].append(words[1])
            elif block[0] == "via" and key == "RECT" and vias[block[1]]:
                box = [float(value) for value in words[-4:]]
                layer = vias[block[1]][-1]
                old_box = via_boxes.setdefault(block[1], {}).get(layer, box)
                via_boxes[block[1]][layer] = [min(old_box[0], box[0]), min(old_box[1], box[1]),
                                              max(old_box[2], box[2]), max(old_box[3], box[3])]
    if block is not None:
        raise InputError(f"{path}: {block[1]} has no END")
    return types, widths, vias, via_boxes


def is_metal(layer, types):
    return types.get(layer) == "ROUTING" if types else bool(METAL.match(layer))


# DEF

def section(text, name, path, required=True):
    match = re.search(r"^\s*%s\s+(\d+)\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
    if not match:
        if required:
            raise InputError(f"{path} has no {name} section")
        return []
    items = [" ".join(part.split()) for part in match.group(2).split(";")]
    items = [item for item in items if item]
    if len(items) != int(match.group(1)):
        raise InputError(f"{path}: {name} declares {match.group(1)} entries and holds {len(items)}")
    return items


def read_def(path):
    """Units, via layers, non-default rule widths and the nets of a DEF. A net keeps its
    connections as text and its regular wiring as text, to be read further only when needed."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not match:
        raise InputError(f"{path} has no UNITS line")
    units = int(match.group(1))

    vias = {}
    for item in section(text, "VIAS", path, required=False):
        words = item.split()
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", item)
        vias[words[1]] = list(layers.groups()) if layers else re.findall(r"\+ (?:RECT|POLYGON) (\S+)", item)

    rules = {}
    for item in section(text, "NONDEFAULTRULES", path, required=False):
        rules[item.split()[1]] = {layer: int(width) for layer, width in
                                  re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", item)}

    nets = {}
    for item in section(text, "NETS", path):
        match = re.match(r"- (\S+)((?: \( [^()]* \))*)(.*)$", item)
        if not match or (match.group(3) and not match.group(3).startswith(" + ")):
            raise InputError(f"{path}: cannot read net '{item[:100]}'")
        name = match.group(1)
        if name in nets:
            raise InputError(f"{path}: net {name} twice")
        rule = ""
        wire = []
        for option in match.group(3).split(" + ")[1:]:
            key = option.split(" ", 1)[0]
            if key in WIRING:
                wire.append(option)
            elif key == "NONDEFAULTRULE":
                rule = option.split()[1]
        nets[name] = Net(match.group(2), rule, " + ".join(wire))
    return units, vias, rules, nets


def connections(head):
    return frozenset(tuple(group.split()[:2]) for group in re.findall(r"\( ([^()]*) \)", head))


def statements(wire):
    """The wiring as (status, statement) pairs, one a NEW statement."""
    pairs = []
    for option in wire.split(" + ") if wire else []:
        status, rest = option.split(" ", 1)
        pairs += [(status, statement) for statement in rest.split(" NEW ")]
    return pairs


def wire_key(net):
    return net.rule, sorted(statements(net.wire))


class Geometry:
    """Shapes of wiring statements: a path segment widened by half its width on every side, a
    via as its box on each of its metal layers (a point where only the DEF defines the via), a
    RECT patch as it stands."""

    def __init__(self, units, types, widths, lef_vias, def_vias, rules, via_boxes=None):
        self.units = units
        self.via_boxes = via_boxes or {}
        self.widths = widths
        self.rules = rules
        self.vias = {}
        for name, layers in list(lef_vias.items()) + list(def_vias.items()):
            self.vias[name] = [layer for layer in layers if is_metal(layer, types)]

    def width(self, layer, rule):
        if rule and layer in self.rules.get(rule, {}):
            return self.rules[rule][layer]
        if layer in self.widths:
            return round(self.widths[layer] * self.units)
        return round(2 * FALLBACK_HALF_WIDTH * self.units)

    def shapes(self, statement, rule):
        words = statement.split()
        layer = words[0]
        shapes = []
        last = None
        after_via = False
        index = 1
        try:
            while index < len(words):
                word = words[index]
                if word == "TAPER":
                    rule = ""
                    index += 1
                elif word == "TAPERRULE":
                    rule = words[index + 1]
                    index += 2
                elif word in ("STYLE", "MASK"):
                    index += 2
                elif word == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    if len(values) not in (2, 3) or ("*" in values[:2] and last is None):
                        raise ValueError
                    point = tuple(last[axis] if values[axis] == "*" else int(values[axis]) for axis in (0, 1))
                    if last is not None:
                        half = self.width(layer, rule) / 2
                        shapes.append((layer, min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                                       max(last[0], point[0]) + half, max(last[1], point[1]) + half))
                    last = point
                    index = end + 1
                elif word == "RECT":
                    if words[index + 1] != "(" or words[index + 6] != ")" or last is None:
                        raise ValueError
                    dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                    shapes.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                    index += 7
                elif word == "VIRTUAL":
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise ValueError
                    last = (int(words[index + 2]), int(words[index + 3]))
                    index += 5
                elif word in ORIENTS and after_via:
                    index += 1
                else:
                    metals = self.vias.get(word)
                    if metals is None:
                        raise InputError(f"via {word} is defined neither in the DEF VIAS nor in the LEF")
                    if len(metals) != 2 or layer not in metals or last is None:
                        raise InputError(f"via {word} (metal layers {' '.join(metals)}) does not fit "
                                         f"'{statement[:100]}'")
                    for metal in metals:
                        box = [round(value * self.units) for value in self.via_boxes.get(word, {}).get(metal, [0, 0, 0, 0])]
                        shapes.append((metal, last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]))
                    layer = metals[1] if layer == metals[0] else metals[0]
                    index += 1
                after_via = word in self.vias
        except (ValueError, IndexError):
            raise InputError(f"cannot read wiring '{statement[:100]}'")
        return shapes

    def net_shapes(self, net):
        return [shape for _, statement in statements(net.wire) for shape in self.shapes(statement, net.rule)]


# windows

def tcl_list(text):
    """Elements of a Tcl list: braces keep their contents as they are, a bare or quoted element
    loses its backslashes as Tcl would take them."""
    items = []
    index = 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index == len(text):
            return items
        if text[index] == "{":
            depth = 1
            end = index + 1
            while end < len(text) and depth:
                if text[end] == "\\":
                    end += 1
                elif text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                end += 1
            if depth:
                raise ValueError("unbalanced braces")
            items.append(text[index + 1:end - 1])
        else:
            quoted = text[index] == '"'
            end = index + 1 if quoted else index
            word = []
            while end < len(text) and (text[end] != '"' if quoted else not text[end].isspace()):
                if text[end] == "\\" and end + 1 < len(text):
                    end += 1
                    word.append({"n": "\n", "t": "\t"}.get(text[end], text[end]))
                else:
                    word.append(text[end])
                end += 1
            if quoted:
                if end == len(text):
                    raise ValueError("unbalanced quotes")
                end += 1
            items.append("".join(word))
        if end < len(text) and not text[end].isspace():
            raise ValueError("characters after a closing brace or quote")
        index = end


def window_record(source, record):
    items = tcl_list(record)
    if len(items) != 7:
        raise ValueError(f"{len(items)} fields, not 7")
    layers = tcl_list(items[1])
    x1, y1, x2, y2 = (int(value) for value in items[2:6])
    if not layers or x1 > x2 or y1 > y2:
        raise ValueError("no layer or an empty box")
    return Window(source, items[0], tuple(layers), x1, y1, x2, y2, tuple(tcl_list(items[6])))


def read_windows(path):
    """Windows of a .windows file, each line a record, or of a log, whose FLW-0065 lines are the
    records. A log must also hold the FLW-0064 lines that count them."""
    path = Path(path)
    log = path.suffix == ".log"
    windows = []
    claims = []
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, start=1):
            line = line.strip()
            if "FLW-0064" in line:
                claim = re.search(r"of which (\d+) are released nets in (\d+) windows", line)
                if not claim:
                    raise InputError(f"{path}:{number}: cannot read '{line[:100]}'")
                claims.append((int(claim.group(1)), int(claim.group(2))))
                continue
            if "FLW-0065" in line:
                if "message limit" in line:
                    raise InputError(f"{path}:{number}: the log stopped printing windows "
                                     f"(message limit of FLW-0065), so its windows are incomplete")
                match = re.match(r"\[INFO FLW-0065\] Window (.*)$", line)
                if not match:
                    raise InputError(f"{path}:{number}: cannot read '{line[:100]}'")
                record = match.group(1)
            elif log or not line:
                continue
            else:
                record = line
            try:
                windows.append(window_record(path.stem, record))
            except ValueError as error:
                raise InputError(f"{path}:{number}: cannot read window '{record[:100]}': {error}")
    if log:
        if not claims and not windows:
            raise InputError(f"{path} holds no held route (no FLW-0064 or FLW-0065 line)")
        if sum(count for _, count in claims) != len(windows):
            raise InputError(f"{path}: FLW-0064 counts {sum(count for _, count in claims)} windows "
                             f"and the log lists {len(windows)}")
    names = collections.Counter(window.name for window in windows)
    twice = [name for name, count in names.items() if count > 1]
    if twice:
        raise InputError(f"{path}: {', '.join(twice[:5])} more than once")
    return windows, claims


def window_order(window):
    number = re.search(r"(\d+)$", window.name)
    return window.source, int(number.group(1)) if number else float("inf"), window.name


def overlaps(window, shape):
    # closed boxes, as the ECO's held route tests them
    layer, x1, y1, x2, y2 = shape
    return (layer in window.layers and x2 >= window.x1 and x1 <= window.x2
            and y2 >= window.y1 and y1 <= window.y2)


def bounds(shapes):
    if not shapes:
        return None
    return (min(shape[1] for shape in shapes), min(shape[2] for shape in shapes),
            max(shape[3] for shape in shapes), max(shape[4] for shape in shapes),
            sorted({shape[0] for shape in shapes}))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF as released, before the ECO")
    parser.add_argument("--after", required=True, help="DEF after the ECO")
    parser.add_argument("--windows", action="append", required=True,
                        help="a .windows file or an ECO log with FLW-0065 lines, as often as needed")
    parser.add_argument("--lef", help=f"technology LEF for layer widths and vias (default {DEFAULT_LEF} "
                                      "if it exists; without one, vias come from the DEF VIAS only)")
    parser.add_argument("--csv", help="file for one row per window and per net outside all windows")
    args = parser.parse_args()

    try:
        types, widths, lef_vias, via_boxes = {}, {}, {}, {}
        lef = args.lef or (DEFAULT_LEF if DEFAULT_LEF.exists() else None)
        if lef:
            types, widths, lef_vias, via_boxes = read_lef(lef)

        sources = {}
        claims = {}
        for path in args.windows:
            stem = Path(path).stem
            if stem in sources:
                raise InputError(f"two window sources are named {stem}")
            sources[stem], claims[stem] = read_windows(path)
        windows = sorted((window for found in sources.values() for window in found), key=window_order)
        for window in windows:
            wrong = [layer for layer in window.layers if not is_metal(layer, types)]
            if wrong:
                raise InputError(f"{window.source} {window.name}: {' '.join(wrong)} is not a metal layer")

        units, before_vias, before_rules, before = read_def(args.before)
        after_units, after_vias, after_rules, after = read_def(args.after)
        if units != after_units:
            raise InputError(f"the DEFs have {units} and {after_units} units per um")

        # released nets, and those of them whose wire the ECO changed
        released = [name for name, net in before.items() if name in after and
                    (net.head == after[name].head or connections(net.head) == connections(after[name].head))]
        changed = sorted(name for name in released if before[name].wire != after[name].wire
                         and wire_key(before[name]) != wire_key(after[name]))

        geometry = Geometry(units, types, widths, lef_vias, before_vias, before_rules, via_boxes)
        after_geometry = Geometry(units, types, widths, lef_vias, after_vias, after_rules, via_boxes)
        holders = collections.defaultdict(list)
        outside = []
        for name in changed:
            shapes = geometry.net_shapes(before[name])
            found = False
            for index, window in enumerate(windows):
                if window.nets:
                    inside = name in window.nets
                else:
                    inside = any(overlaps(window, shape) for shape in shapes)
                if inside:
                    holders[index].append(name)
                    found = True
            if not found:
                # where the wire changed: the statements that only one of the DEFs holds
                old = collections.Counter(statements(before[name].wire))
                new = collections.Counter(statements(after[name].wire))
                moved = [shape for _, statement in (old - new).elements()
                         for shape in geometry.shapes(statement, before[name].rule)]
                moved += [shape for _, statement in (new - old).elements()
                          for shape in after_geometry.shapes(statement, after[name].rule)]
                outside.append((name, bounds(moved)))
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"window_use: {error}", file=sys.stderr)
        print("WINDOWS FAILED")
        return 1

    def um(value):
        return f"{value / units:.3f}"

    print(f"window_use: {len(after) - len(set(after) & set(before))} new nets, "
          f"{len(set(before) & set(after)) - len(released)} with changed pins, "
          f"{len(before) - len(set(after) & set(before))} removed")
    print(f"window_use: {len(released)} released nets, {len(changed)} with a new wire")
    for stem, found in sources.items():
        said = "".join(f"; the log: {nets} released nets with a new wire in {count} windows"
                       for nets, count in claims[stem])
        print(f"window_use: {stem}: {len(found)} windows{said}")
    print("window_use: released nets with a new wire per window (a net counts in each window it lies in):")
    for index, window in enumerate(windows):
        if holders[index]:
            named = f" names {len(window.nets)} nets" if window.nets else ""
            print(f"  {window.source} {window.name} {' '.join(window.layers)} ({um(window.x1)} {um(window.y1)}) "
                  f"({um(window.x2)} {um(window.y2)}){named}: {len(holders[index])}")
    held = len({name for names in holders.values() for name in names})
    print(f"window_use: {sum(1 for names in holders.values() if names)} of {len(windows)} windows used, "
          f"holding {held} released nets with a new wire")
    print(f"window_use: {len(outside)} released nets with a new wire in no window")
    for name, box in outside:
        where = (f" changed in ({um(box[0])} {um(box[1])}) ({um(box[2])} {um(box[3])}) on {' '.join(box[4])}"
                 if box else "")
        print(f"  {name}{where}")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["source", "window", "layers", "x1_um", "y1_um", "x2_um", "y2_um", "named_nets",
                             "released_new_wire"])
            for index, window in enumerate(windows):
                writer.writerow([window.source, window.name, " ".join(window.layers), um(window.x1), um(window.y1),
                                 um(window.x2), um(window.y2), " ".join(window.nets), len(holders[index])])
            # a net in no window: the box and layers where its wire changed, its name in named_nets
            for name, box in outside:
                place = [" ".join(box[4]), *(um(value) for value in box[:4])] if box else [""] * 5
                writer.writerow(["", "", *place, name, 1])

    print("WINDOWS FAILED" if outside else "WINDOWS PASSED")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
