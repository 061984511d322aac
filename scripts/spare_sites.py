#!/usr/bin/env python3
"""Sites of the spare-cell clusters: a greedy cover of the function's registers from a routed DEF."""

import argparse
import bisect
import collections
import fnmatch
import heapq
import itertools
import re
import sys

CLUSTER = {
    "sg13g2_sdfrbpq_1": 2, "sg13g2_inv_2": 2, "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2,
    "sg13g2_a21oi_1": 1, "sg13g2_a21o_1": 1, "sg13g2_mux2_1": 1, "sg13g2_xor2_1": 1,
    "sg13g2_or2_1": 1, "sg13g2_buf_4": 1, "sg13g2_tielo": 5,
}
CHANNEL_BLOCKS = (("u_lat_store.g_hit*", "east"), ("u_lat_store.g_stub*", "west"))
SPARE_NAME = re.compile(r"spare_(\d{2,})_(tie_)?(\d+)$")

Macro = collections.namedtuple("Macro", "width height kind pins")
Component = collections.namedtuple("Component", "name master x y orient")
Row = collections.namedtuple("Row", "site x y orient count step")


class DefError(Exception):
    pass


def read_lef(paths):
    """Cell and macro sizes in um, their class and pins (direction, use), and site sizes."""
    macros = {}
    sites = {}
    for path in paths:
        with open(path) as lef:
            macro = pin = site = None
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) == 2:
                    macro, pin = words[1], None
                    macros[macro] = {"width": 0.0, "height": 0.0, "kind": "", "pins": {}}
                elif key == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif key == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif macro and words[1] == macro:
                        macro = None
                    elif site and words[1] == site:
                        site = None
                elif key == "SIZE" and len(words) >= 4 and pin is None:
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        macros[macro]["width"], macros[macro]["height"] = size
                    elif site:
                        sites[site] = size
                elif macro and key == "CLASS" and pin is None:
                    macros[macro]["kind"] = " ".join(words[1:])
                elif macro and key == "PIN" and len(words) > 1:
                    pin = words[1]
                    macros[macro]["pins"][pin] = ["", "SIGNAL"]
                elif macro and pin and key == "DIRECTION":
                    macros[macro]["pins"][pin][0] = words[1]
                elif macro and pin and key == "USE":
                    macros[macro]["pins"][pin][1] = words[1]
    return {name: Macro(entry["width"], entry["height"], entry["kind"], entry["pins"])
            for name, entry in macros.items()}, sites


def section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise DefError(f"no {name} section")
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip()]


def read_def(path, with_nets=False):
    """Units, rows, placed components and, on request, each net's pins. Statements whose names
    start with spare_ must read whole, and so must the function's registers."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise DefError(f"{path} has no UNITS line")
    units = int(match.group(1))

    rows = []
    for line in re.findall(r"^ROW .*$", text, re.M):
        words = line.split()
        try:
            rows.append(Row(words[2], int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
        except (IndexError, ValueError):
            raise DefError(f"cannot read '{line.strip()}'")

    components = {}
    unplaced = []
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise DefError(f"cannot read component '{statement[:100]}'")
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) ([NSEWF]{1,2})\b", statement)
        if not place:
            if re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER)\b", statement) or words[1].startswith("spare_"):
                raise DefError(f"cannot read the place of component '{statement[:100]}'")
            unplaced.append(Component(words[1], words[2], None, None, None))
            continue
        components[words[1]] = Component(words[1], words[2], int(place.group(1)), int(place.group(2)),
                                         place.group(3))

    nets = {}
    if with_nets:
        for statement in section(text, "NETS"):
            head = statement.split(" + ")[0]
            match = re.fullmatch(r"- (\S+)((?: \( \S+ \S+ \))*)", head.strip())
            if not match:
                if "spare_" in head:
                    raise DefError(f"cannot read net '{head[:100]}'")
                continue
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return units, rows, components, unplaced, nets


def is_register(component):
    master = component.master
    return (master.startswith("sg13g2_sdfrbpq_") or "dfrbp" in master) and not component.name.startswith("spare_")


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def footprint(component, macros, units):
    """Width and height in DEF units, turned for the east and west orientations."""
    macro = macros.get(component.master)
    if macro is None:
        raise DefError(f"no LEF for {component.master} ({component.name})")
    width, height = round(macro.width * units), round(macro.height * units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return width, height


def centre(component, macros, units):
    width, height = footprint(component, macros, units)
    return component.x + width / 2, component.y + height / 2


def channel_mouths(components, macros, units, depth):
    """Channels between paired macro rows, as channel_boxes finds them in the ECO, and the mouth of
    each: the strip from the open end of the channel to depth um into the spine."""
    channels = []
    mouths = []
    for pattern, side in CHANNEL_BLOCKS:
        boxes = []
        for component in components.values():
            macro = macros.get(component.master)
            if macro and macro.kind.startswith("BLOCK") and fnmatch.fnmatchcase(component.name, pattern):
                width, height = footprint(component, macros, units)
                boxes.append((component.x, component.y, component.x + width, component.y + height))
        if not boxes:
            continue
        left = min(box[0] for box in boxes)
        right = max(box[2] for box in boxes)
        rows = sorted({box[1] for box in boxes})
        for lower, upper in zip(rows, rows[1:]):
            top = max(box[3] for box in boxes if box[1] == lower)
            if upper - top > 10 * units:
                channels.append((left, top, right, upper, side))
                if side == "east":
                    mouths.append((right, top, right + round(depth * units), upper))
                else:
                    mouths.append((left - round(depth * units), top, left, upper))
    return channels, mouths


class FreeSites:
    """Free sites of every row (no placed cell other than fill on them), with running counts
    for quick sums over a box."""

    def __init__(self, rows, components, macros, sites, units):
        self.rows = sorted(rows, key=lambda row: (row.y, row.x))
        self.heights = {}
        for row in self.rows:
            if row.site not in sites:
                raise DefError(f"no LEF for site {row.site}")
            self.heights[row.site] = round(sites[row.site][1] * units)
        self.area = {row.site: sites[row.site][0] * sites[row.site][1] for row in self.rows}
        self.starts = [row.y for row in self.rows]
        self.tallest = max(self.heights.values())
        taken = [bytearray(row.count) for row in self.rows]

        for component in components.values():
            macro = macros.get(component.master)
            if macro is None:
                raise DefError(f"no LEF for {component.master} ({component.name})")
            if "SPACER" in macro.kind:
                continue
            width, height = footprint(component, macros, units)
            first = bisect.bisect_right(self.starts, component.y - self.tallest)
            last = bisect.bisect_left(self.starts, component.y + height)
            for index in range(first, last):
                row = self.rows[index]
                if row.y + self.heights[row.site] <= component.y:
                    continue
                low = max(0, (component.x - row.x) // row.step)
                high = min(row.count, -(-(component.x + width - row.x) // row.step))
                for site in range(low, high):
                    taken[index][site] = 1

        self.counts = [list(itertools.accumulate((1 - flag for flag in flags), initial=0)) for flags in taken]

    def area_in(self, x1, y1, x2, y2):
        """Free area in um² of the sites whose centres lie in the box."""
        total = 0.0
        first = bisect.bisect_left(self.starts, y1 - self.tallest)
        last = bisect.bisect_left(self.starts, y2)
        for index in range(first, last):
            row = self.rows[index]
            middle = row.y + self.heights[row.site] / 2
            if not y1 <= middle < y2:
                continue
            low = max(0, -(-(x1 - row.x - row.step / 2) // row.step))
            high = min(row.count, -(-(x2 - row.x - row.step / 2) // row.step))
            if high > low:
                counts = self.counts[index]
                total += (counts[int(high)] - counts[int(low)]) * self.area[row.site]
        return total


def overlaps(box, rect):
    return box[0] < rect[2] and box[2] > rect[0] and box[1] < rect[3] and box[3] > rect[1]


def candidates(rows, free, blocked, units, grid, box, need):
    """Points of the grid from the core origin whose box is clear of every blocked rectangle and
    holds the free area needed."""
    x0 = min(row.x for row in rows)
    y0 = min(row.y for row in rows)
    x1 = max(row.x + row.count * row.step for row in rows)
    y1 = max(row.y + free.heights[row.site] for row in rows)
    step = round(grid * units)
    half = round(box * units / 2)
    points = []
    for y in range(y0, y1 + 1, step):
        for x in range(x0, x1 + 1, step):
            square = (x - half, y - half, x + half, y + half)
            if any(overlaps(square, rect) for rect in blocked):
                continue
            if free.area_in(*square) >= need:
                points.append((x, y))
    return points


def cover(points, registers, radius, grid):
    """Greedy cover. Each step takes the point that covers the most registers still open, the
    lowest y and then the lowest x on a tie. Gains only fall, so a point whose stored gain is
    still true when it comes to the top of the heap is the best.

    A register with no point within the radius lies in rows without room for a cluster. Such
    registers take a second radius, the smallest multiple of the grid that reaches a point from
    every one of them, so the rest keep the first."""
    columns = collections.defaultdict(list)
    for x, y in points:
        columns[x].append(y)
    xs = sorted(columns)

    def within(x, y, reach):
        for column in xs[bisect.bisect_left(xs, x - reach):bisect.bisect_right(xs, x + reach)]:
            rest = reach - abs(column - x)
            ys = columns[column]
            for row in ys[bisect.bisect_left(ys, y - rest):bisect.bisect_right(ys, y + rest)]:
                yield column, row

    reach = collections.defaultdict(list)
    far = []
    for index, (name, x, y) in enumerate(registers):
        found = list(within(x, y, radius))
        if not found:
            far.append(index)
        for point in found:
            reach[point].append(index)

    far_radius = radius
    if far:
        if not points:
            raise DefError("no site has room for a cluster")
        nearest = max(min(abs(px - registers[index][1]) + abs(py - registers[index][2]) for px, py in points)
                      for index in far)
        far_radius = max(radius, -(-nearest // grid) * grid)
        for index in far:
            for point in within(registers[index][1], registers[index][2], far_radius):
                reach[point].append(index)

    heap = [(-len(found), y, x) for (x, y), found in reach.items()]
    heapq.heapify(heap)
    open_registers = set(range(len(registers)))
    clusters = []
    while open_registers:
        gain, y, x = heapq.heappop(heap)
        fresh = [index for index in reach[(x, y)] if index in open_registers]
        if len(fresh) < -gain:
            if fresh:
                heapq.heappush(heap, (-len(fresh), y, x))
            continue
        units = collections.Counter(unit_of(registers[index][0]) for index in fresh)
        unit = min(units, key=lambda name: (-units[name], name))
        clusters.append((x, y, unit, len(fresh)))
        open_registers.difference_update(fresh)
    return clusters, len(far), far_radius


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology, cell and macro LEF, as often as needed")
    parser.add_argument("--radius", type=float, default=180.0,
                        help="Manhattan reach in um from a site to the registers it covers (default 180)")
    parser.add_argument("--mouth-depth", type=float, default=20.0,
                        help="FLOORPLAN_MOUTH_DEPTH, um of each mouth in the spine (default 20)")
    parser.add_argument("--grid", type=float, default=10.0, help="pitch of the candidate sites in um (default 10)")
    parser.add_argument("--box", type=float, default=70.0,
                        help="side in um of the square round a site that must be clear of macros and mouths "
                             "and hold twice a cluster's area in free sites (default 70)")
    parser.add_argument("--out", help="file for the cluster list (default standard output)")
    args = parser.parse_args()

    try:
        macros, sites = read_lef(args.lef)
        units, rows, components, unplaced, nets = read_def(args.def_file)
        if not rows:
            raise DefError(f"{args.def_file} has no rows")
        missing = [master for master in CLUSTER if master not in macros]
        if missing:
            raise DefError(f"the cell LEF lacks {', '.join(missing)}")
        cluster_area = sum(count * macros[master].width * macros[master].height for master, count in CLUSTER.items())

        registers = [(component.name, *centre(component, macros, units))
                     for component in components.values() if is_register(component)]
        registers.sort(key=lambda register: register[0])
        if not registers:
            raise DefError(f"{args.def_file} holds no register")
        lost = [component.name for component in unplaced if is_register(component)]
        if lost:
            raise DefError(f"unplaced registers: {', '.join(lost[:5])}")

        free = FreeSites(rows, components, macros, sites, units)
        channels, mouths = channel_mouths(components, macros, units, args.mouth_depth)
        blocked = list(mouths)
        for component in components.values():
            if macros[component.master].kind.startswith("BLOCK"):
                width, height = footprint(component, macros, units)
                blocked.append((component.x, component.y, component.x + width, component.y + height))
        points = candidates(rows, free, blocked, units, args.grid, args.box, 2 * cluster_area)
        clusters, far, far_radius = cover(points, registers, round(args.radius * units), round(args.grid * units))
    except (DefError, OSError) as error:
        print(f"spare_sites: {error}", file=sys.stderr)
        return 1

    lines = [f"{number} {int(x)} {int(y)} {unit} {count}" for number, (x, y, unit, count) in enumerate(clusters)]
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    else:
        print("\n".join(lines))
    print(f"spare_sites: {len(clusters)} clusters cover {len(registers)} registers within {args.radius:g} um "
          f"({len(points)} candidate sites, {len(channels)} channels, cluster {cluster_area:.1f} um²)",
          file=sys.stderr)
    if far:
        print(f"spare_sites: {far} registers have no site within {args.radius:g} um and are covered within "
              f"{far_radius / units:g} um", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
