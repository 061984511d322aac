#!/usr/bin/env python3
"""Wires across the channel mouths of the latency store, by class, from a placed or routed DEF."""

import argparse
import collections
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
    return components, pins, nets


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the macros' sizes")
    parser.add_argument("--congestion", help="the global router's congestion report of the same layout; "
                        "with it, any edge over capacity at a mouth fails")
    parser.add_argument("--reach", type=float, default=14.4, help="um on either side of a mouth (default 14.4)")
    args = parser.parse_args()
    try:
        sizes = read_lef_sizes(args.lef)
        components, pins, nets = read_def(args.def_file)
        found = channels(components, sizes)
        registers = macro_registers(components, nets)
        congestion = read_congestion(args.congestion) if args.congestion else None
    except (DefError, OSError, KeyError, ValueError) as error:
        print(f"mouth_budget: {error}", file=sys.stderr)
        return 2
    print(f"{'channel':22} " + " ".join(f"{label:>15}" for label in CLASSES) + f" {'total':>6}")
    for channel in found:
        counts = budget(components, pins, nets, channel, registers)
        print(f"{channel['name']:22} " + " ".join(f"{counts[label]:15d}" for label in CLASSES)
              + f" {sum(counts.values()):6d}")
    if congestion is None:
        return 0
    status = 0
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
