#!/usr/bin/env python3
"""Wires across the channel mouths of the latency store, by class, from a placed or routed DEF."""

import argparse
import collections
import math
import re
import sys

HIT_MASTER = "RM_IHPSG13_1P_512x32_c2_bm_bist"
STUB_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CLASSES = ("macro pins", "macro registers", "tree buffers", "repair buffers", "clock gates", "other logic")


class DefError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, start, end):
    body = text[text.index(start):text.index(end)]
    return [part.strip() for part in body.split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match or "\nCOMPONENTS" not in text or "\nNETS" not in text:
        raise DefError(f"{path} is no DEF with components and nets")
    units = int(match.group(1))
    components = {}
    for statement in statements(text, "\nCOMPONENTS", "END COMPONENTS"):
        words = statement.split()
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            raise DefError(f"unplaced component: {statement[:80]}")
        components[words[1]] = (words[2], int(match.group(1)) / units, int(match.group(2)) / units,
                                match.group(3))
    pins = {}
    if "\nPINS" in text:
        for statement in statements(text, "\nPINS", "END PINS"):
            words = statement.split()
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if match:
                pins[words[1]] = (int(match.group(1)) / units, int(match.group(2)) / units)
    nets = {}
    for statement in statements(text, "\nNETS", "END NETS"):
        name = statement.split()[1]
        use = re.search(r"\+ USE (\w+)", statement)
        head = statement.split("+")[0]
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = (terminals, use.group(1) if use else "SIGNAL")
    tracks = {layer: (int(start) / units, int(count), int(step) / units)
              for start, count, step, layer in re.findall(r"TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text)}
    straps = collections.defaultdict(list)
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")] if "\nSPECIALNETS" in text else ""
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(?:NEW|ROUTED) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)",
            special):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        if y1 == y2:
            half = int(width) / units / 2
            straps[layer].append((min(int(x1), int(x2)) / units, int(y1) / units - half,
                                  max(int(x1), int(x2)) / units, int(y1) / units + half))
    return units, components, pins, nets, tracks, straps


def channels(components, sizes):
    """Each block's channels, as rectangles between the paired macro rows, with the mouth's x."""
    found = []
    for block, master, mouth_side in (("hit", HIT_MASTER, "east"), ("stub", STUB_MASTER, "west")):
        macros = [(name, x, y, orient) for name, (m, x, y, orient) in components.items() if m == master]
        if not macros:
            raise DefError(f"no {master} in the DEF")
        width, height = sizes[master]
        rows = sorted({y for _, _, y, _ in macros})
        if len(rows) != 4:
            raise DefError(f"{block} macros stand in {len(rows)} rows, not 4")
        left = min(x for _, x, _, _ in macros)
        right = max(x for _, x, _, _ in macros) + width
        for index, (lower, upper) in enumerate(((rows[0], rows[1]), (rows[2], rows[3]))):
            rect = (left, lower + height, right, upper)
            members = {name for name, _, y, _ in macros if y in (lower, upper)}
            mouth = right if mouth_side == "east" else left
            found.append({"name": f"{'lower' if index == 0 else 'upper'} {block} channel", "rect": rect,
                          "macros": members, "mouth": mouth, "side": mouth_side})
    return found


def inside(rect, x, y, tolerance=0.01):
    return rect[0] - tolerance <= x <= rect[2] + tolerance and rect[1] - tolerance <= y <= rect[3] + tolerance


def is_flop(master):
    return master.startswith("sg13g2_sdf") or master.startswith("sg13g2_df")


def is_buffer(master):
    return re.match(r"sg13g2_(buf|dly|inv|clkbuf)", master) is not None


def macro_registers(components, nets):
    """Flops whose D or Q reaches a macro pin directly or through buffers and delay cells."""
    by_instance = collections.defaultdict(list)
    for name, (terminals, use) in nets.items():
        for instance, pin in terminals:
            by_instance[instance].append(name)
    macro_nets = {name for name, (terminals, use) in nets.items() if use != "CLOCK"
                  and any(components.get(inst, ("",))[0] in (HIT_MASTER, STUB_MASTER) for inst, _ in terminals)}
    registers = set()
    frontier = set(macro_nets)
    seen = set(frontier)
    for _ in range(12):
        following = set()
        for net in frontier:
            for instance, pin in nets[net][0]:
                master = components.get(instance, ("",))[0]
                if is_flop(master) and pin in ("D", "Q"):
                    registers.add(instance)
                elif is_buffer(master):
                    for other in by_instance[instance]:
                        if other not in seen and nets[other][1] != "CLOCK":
                            seen.add(other)
                            following.add(other)
        frontier = following
    return registers


def classify(terminal, components, registers, use):
    instance = terminal[0]
    master = components[instance][0]
    if master in (HIT_MASTER, STUB_MASTER):
        return "macro pins"
    if instance in registers:
        return "macro registers"
    if "slgcp" in master or "lgcp" in master:
        return "clock gates"
    if is_buffer(master):
        return "tree buffers" if use == "CLOCK" or "clkbuf" in instance or "clkload" in instance else "repair buffers"
    return "other logic"


def budget(components, pins, nets, channel, registers):
    rect = channel["rect"]
    counts = collections.Counter()
    for name, (terminals, use) in nets.items():
        if use in ("POWER", "GROUND"):
            continue
        inner = []
        outer = 0
        for instance, pin in terminals:
            if instance == "PIN":
                x, y = pins.get(pin, (None, None))
                if x is None:
                    raise DefError(f"pin {pin} is not placed")
                outer += not inside(rect, x, y)
                continue
            master, x, y, orient = components[instance]
            if master in (HIT_MASTER, STUB_MASTER):
                if instance in channel["macros"]:
                    inner.append((instance, pin))
                else:
                    outer += 1
            elif inside(rect, x, y):
                inner.append((instance, pin))
            else:
                outer += 1
        if inner and outer:
            order = {label: index for index, label in enumerate(CLASSES)}
            label = min((classify(t, components, registers, use) for t in inner), key=order.get)
            counts[label] += 1
    return counts


def read_congestion(path):
    """Horizontal gcell edges over capacity, from the router's congestion report."""
    text = open(path).read()
    entries = re.findall(r"violation type: (\w+) congestion\n\tsrcs:.*\n\tcomment: capacity:(\d+) usage:(\d+) "
                         r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if text.count("violation type:") != len(entries):
        raise DefError(f"{path}: {text.count('violation type:') - len(entries)} entries could not be read")
    return [(int(capacity), int(usage), float(x1), float(y1), float(x2), float(y2))
            for direction, capacity, usage, over, x1, y1, x2, y2 in entries if direction == "Horizontal"]


def mouth_overflow(entries, channel, reach):
    """Edges over capacity within reach um of a channel's mouth and within its height."""
    rect = channel["rect"]
    mouth = channel["mouth"]
    return [entry for entry in entries
            if entry[2] <= mouth + reach and entry[4] >= mouth - reach and entry[5] > rect[1] and entry[3] < rect[3]]


def read_guides(path, units):
    """Metal3 and Metal5 boxes of the route guides, in um, by layer."""
    guides = collections.defaultdict(list)
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5 and words[4] in ("Metal3", "Metal5"):
                x1, y1, x2, y2 = (int(value) / units for value in words[:4])
                guides[words[4]].append((net, x1, y1, x2, y2))
            elif words and words[0] not in "()" and len(words) != 5:
                raise DefError(f"{path}: cannot read '{line.strip()}'")
    if not guides:
        raise DefError(f"{path} holds no Metal3 or Metal5 guide")
    return guides


def mouth_usage(guides, tracks, straps, channel, adjustment):
    """Wires and counted tracks on each gcell edge of the mouth, over the gcell rows that lie
    wholly inside the channel. The edge is the gcell boundary at the mouth or just inside it."""
    heights = collections.Counter(round(box[4] - box[2], 3) for boxes in guides.values() for box in boxes)
    gcell = heights.most_common(1)[0][0]
    rect = channel["rect"]
    if channel["side"] == "east":
        boundary = math.floor(channel["mouth"] / gcell + 1e-6) * gcell
    else:
        boundary = math.ceil(channel["mouth"] / gcell - 1e-6) * gcell
    first = math.ceil(rect[1] / gcell - 1e-6)
    last = math.floor(rect[3] / gcell + 1e-6)
    edges = []
    for row in range(first, last):
        bottom, top = row * gcell, (row + 1) * gcell
        used = 0
        capacity = 0
        for layer in ("Metal3", "Metal5"):
            crossing = {box[0] for box in guides[layer]
                        if box[1] < boundary - 1e-6 and box[3] > boundary + 1e-6
                        and abs(box[2] - bottom) < 1e-3 and abs(box[4] - top) < 1e-3}
            used += len(crossing)
            start, count, step = tracks[layer]
            free = sum(1 for index in range(count)
                       if bottom <= start + index * step < top
                       and not any(strap[0] <= boundary <= strap[2]
                                   and strap[1] - step / 2 < start + index * step < strap[3] + step / 2
                                   for strap in straps.get(layer, [])))
            capacity += int(free * (1 - adjustment))
        edges.append((bottom, used, capacity))
    return boundary, edges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the macros' sizes")
    parser.add_argument("--congestion", help="the global router's congestion report of the same layout; "
                        "with it, any edge over capacity at a mouth fails")
    parser.add_argument("--reach", type=float, default=14.4, help="um on either side of a mouth (default 14.4)")
    parser.add_argument("--guides", help="the global router's guides of the same layout; with them, the wires on "
                        "each gcell edge of a mouth against its tracks")
    parser.add_argument("--adjustment", type=float, default=0.3, help="the router's layer adjustment (default 0.3)")
    parser.add_argument("--limit", type=float, default=85.0,
                        help="highest share of a mouth edge's tracks in percent (default 85)")
    args = parser.parse_args()
    try:
        sizes = read_lef_sizes(args.lef)
        units, components, pins, nets, tracks, straps = read_def(args.def_file)
        found = channels(components, sizes)
        registers = macro_registers(components, nets)
        congestion = read_congestion(args.congestion) if args.congestion else None
        guides = read_guides(args.guides, units) if args.guides else None
        for layer in ("Metal3", "Metal5"):
            if guides is not None and layer not in tracks:
                raise DefError(f"the DEF has no {layer} tracks")
    except (DefError, OSError, KeyError, ValueError) as error:
        print(f"mouth_budget: {error}", file=sys.stderr)
        return 2
    print(f"{'channel':22} " + " ".join(f"{label:>15}" for label in CLASSES) + f" {'total':>6}")
    for channel in found:
        counts = budget(components, pins, nets, channel, registers)
        print(f"{channel['name']:22} " + " ".join(f"{counts[label]:15d}" for label in CLASSES)
              + f" {sum(counts.values()):6d}")
    status = 0
    if guides is not None:
        print()
        for channel in found:
            boundary, edges = mouth_usage(guides, tracks, straps, channel, args.adjustment)
            worst = max(edges, key=lambda edge: edge[1] / edge[2])
            share = 100.0 * worst[1] / worst[2]
            status |= share > args.limit
            print(f"{channel['name']:22} edge x = {boundary:.2f} um, {len(edges)} gcells:"
                  f" {sum(edge[1] for edge in edges)} wires on {sum(edge[2] for edge in edges)} tracks,"
                  f" worst {worst[1]} on {worst[2]} ({share:.0f}%) at y = {worst[0]:.1f} um"
                  f" {'over ' if share > args.limit else 'within '}{args.limit:g}%")
    if congestion is None:
        if guides is not None:
            print("MOUTHS PASSED" if status == 0 else "MOUTHS FAILED")
        return status
    print()
    for channel in found:
        over = mouth_overflow(congestion, channel, args.reach)
        if over:
            status = 1
            worst = max(over, key=lambda entry: entry[1] - entry[0])
            print(f"{channel['name']:22} {len(over)} gcell edges over capacity, worst {worst[1]} wires on "
                  f"{worst[0]} tracks at ({worst[2]:.1f}, {worst[3]:.1f}) um")
        else:
            print(f"{channel['name']:22} no gcell edge over capacity")
    print("MOUTHS PASSED" if status == 0 else "MOUTHS FAILED")
    return status


if __name__ == "__main__":
    sys.exit(main())
