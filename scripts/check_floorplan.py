#!/usr/bin/env python3
"""Hold a placed DEF of conc_core and the flow's settings to the floorplan and scan rules."""

import argparse
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

HIT = "RM_IHPSG13_1P_512x32_c2_bm_bist"
STUB = "RM_IHPSG13_1P_512x64_c2_bm_bist"
HALF = "RM_IHPSG13_1P_256x64_c2_bm_bist"
INDEX = {HIT: "g_hit", STUB: "g_stub", HALF: "g_half"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOLERANCE = 0.01
# The kit's NW.b1 width. The deck sees the macros without their well taps, so facing array
# n-wells count as different nets.
WELL_GAP = 1.8
SETTINGS = Path(__file__).resolve().parents[1] / "build" / "flow" / "settings.txt"


class ParseError(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as lines:
        for line in lines:
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = re.match(r"^([A-Z_]+)=(.*)$", line)
            if not match:
                raise ParseError(f"{path}: unreadable line: {line}")
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        master = pin = site = None
        skipping = False
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words or skipping and words != ["END", "PROPERTYDEFINITIONS"]:
                    continue
                if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                    skipping = words[0] == "PROPERTYDEFINITIONS"
                elif words[0] == "SITE" and master is None:
                    site = words[1]
                elif site is not None and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "MACRO":
                    master = masters.setdefault(words[1], {"class": "", "size": None, "pins": {}})
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = master["pins"].setdefault(words[1], {"direction": "", "use": "SIGNAL"})
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and pin is not None and len(words) > 1:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] in masters:
                    master = None
    for name, master in masters.items():
        if master["size"] is None:
            raise ParseError(f"LEF macro {name} has no SIZE")
    return masters, sites


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        found[name] = match.group(1) if match else None
    return found


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    found = sections(text)
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if found[name] is None:
            raise ParseError(f"{path}: no {name} section")
    design = {"scale": scale, "die": tuple(int(value) / scale for value in die.groups())}

    rows = [(match.group(1),) + tuple(int(value) for value in match.groups()[1:]) for match in re.finditer(
        r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)]
    if not rows:
        raise ParseError(f"{path}: no rows")
    design["rows"] = rows

    components = {}
    for statement in statements(found["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+)(.*)$", statement, re.S)
        if not match:
            raise ParseError(f"{path}: unreadable component: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "raw": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in statements(found["PINS"]):
        match = re.match(r"- (\S+) \+ NET (\S+)(.*)$", statement, re.S)
        if not match:
            raise ParseError(f"{path}: unreadable pin: {statement[:80]}")
        name, net, rest = match.groups()
        if "+ SPECIAL" in rest or re.search(r"\+ USE (POWER|GROUND)", rest):
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        pins[name] = {
            "net": net,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }
    design["pins"] = pins

    loads = defaultdict(list)
    net_of = {}
    wire_layers = set()
    for statement in statements(found["NETS"]):
        match = re.match(r"- (\S+)(.*)$", statement, re.S)
        if not match:
            raise ParseError(f"{path}: unreadable net: {statement[:80]}")
        net, rest = match.groups()
        head, _, routing = rest.partition("+")
        for first, second in re.findall(r"\( (\S+) (\S+) \)", head):
            loads[net].append((first, second))
            net_of[(first, second)] = net
        wire_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", routing))
    design["loads"] = loads
    design["net_of"] = net_of
    design["wire_layers"] = wire_layers

    supplied = set()
    for statement in statements(found["SPECIALNETS"]):
        head = statement.partition("+")[0]
        supplied.update(re.findall(r"\( (\S+) (\S+) \)", head))
    design["supplied"] = supplied

    blockages = []
    for statement in statements(found["BLOCKAGES"] or ""):
        if not statement.startswith("- PLACEMENT"):
            continue
        kind = "soft" if "+ SOFT" in statement else "partial" if "+ PARTIAL" in statement else "hard"
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            blockages.append((kind, tuple(int(value) / scale for value in box)))
    design["blockages"] = blockages
    return design


def overlaps(first, second):
    return (first[0] < second[2] - TOLERANCE and second[0] < first[2] - TOLERANCE
            and first[1] < second[3] - TOLERANCE and second[1] < first[3] - TOLERANCE)


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


class Check:
    def __init__(self):
        self.failures = []

    def fail(self, group, message):
        self.failures.append(f"{group}: {message}")

    def note(self, group, message):
        print(f"{group}: {message}")


def check_macros(design, masters, settings, core, check):
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    by_kind = defaultdict(dict)
    for name, macro in macros.items():
        if macro["master"] not in INDEX:
            check.fail("macros", f"{name} of {macro['master']} has no place in the floorplan")
            continue
        index = re.search(INDEX[macro["master"]] + r"[^0-9]{0,3}([0-9]+)", name)
        if not index:
            check.fail("macros", f"{name} carries no {INDEX[macro['master']]} index")
            continue
        by_kind[macro["master"]][int(index.group(1))] = macro
        if macro["status"] not in ("FIXED", "PLACED"):
            check.fail("macros", f"{name} is not placed")
            continue
        if macro["orient"] not in ("N", "FS"):
            check.fail("macros", f"{name} is turned {macro['orient']}; only R0 and MX are allowed")
        step = design["scale"] * 0.005
        if any(abs(value / step - round(value / step)) > 1e-6 for value in macro["raw"]):
            check.fail("macros", f"{name} is off the 0.005 um manufacturing grid")
        macro["box"] = box_of(macro, masters)
    for master, count in ((HIT, 8), (STUB, 4), (HALF, 2)):
        if sorted(by_kind[master]) != list(range(count)):
            check.fail("macros", f"expected {count} {master}, found indices {sorted(by_kind[master])}")
    if check.failures:
        return None

    left, bottom, right, top = core
    south = bottom + float(settings["FLOORPLAN_SOUTH_BAND"])
    channel = float(settings["FLOORPLAN_CHANNEL"])
    site = design["rows"][0][5] / design["scale"]
    hit, stub, half = by_kind[HIT], by_kind[STUB], by_kind[HALF]

    # hit block: chips 2r and 2r+1 in row r, west column at the core edge
    rows = sorted({round(macro["box"][1], 3) for macro in hit.values()})
    if len(rows) != 4:
        check.fail("macros", f"hit macros stand in {len(rows)} rows, not 4")
        return None
    for chip, macro in hit.items():
        row, column = divmod(chip, 2)
        if abs(macro["box"][1] - rows[row]) > TOLERANCE:
            check.fail("macros", f"hit macro of chip {chip} is not in row {row}")
        if column == 0 and abs(macro["box"][0] - left) > TOLERANCE:
            check.fail("macros", f"hit macro of chip {chip} is not at the west edge")
        if column == 1:
            gap = macro["box"][0] - hit[chip - 1]["box"][2]
            if gap < float(settings["FLOORPLAN_COLUMN_GAP"]) - TOLERANCE:
                check.fail("macros", f"hit columns of row {row} are {gap:.2f} um apart")
    stub_rows = [stub[index]["box"][1] for index in sorted(stub)]
    if stub_rows != sorted(stub_rows):
        check.fail("macros", "stub macros 0 to 3 do not stand in rows from south to north")
    for stub_row, macro in stub.items():
        if right - macro["box"][2] > site + TOLERANCE:
            check.fail("macros", f"stub macro {stub_row} is not at the east edge")
    if rows[0] < south - TOLERANCE:
        check.fail("macros", f"row 0 starts {rows[0] - bottom:.2f} um above the core, within the south band")
    stub_south = bottom + float(settings["FLOORPLAN_STUB_SOUTH_BAND"])
    if stub_rows[0] < stub_south - TOLERANCE:
        check.fail("macros", f"stub row 0 starts {stub_rows[0] - bottom:.2f} um above the core, within its band")
    for block, macros_of in (("hit", hit), ("stub", stub)):
        for index, macro in macros_of.items():
            row = index // 2 if block == "hit" else index
            wanted = "FS" if row % 2 == 0 else "N"
            if macro["orient"] != wanted:
                check.fail("macros", f"{block} macro {index} in row {row} is {macro['orient']}, not {wanted}")
    for lower in (0, 2):
        for block, macros_of, per_row in (("hit", hit, 2), ("stub", stub, 1)):
            below = macros_of[lower * per_row]["box"]
            above = macros_of[(lower + 1) * per_row]["box"]
            if above[1] - below[3] < channel - TOLERANCE:
                check.fail("macros", f"{block} channel above row {lower} is {above[1] - below[3]:.2f} um")

    # derandomizer: pins north, above each block
    block_top = max(macro["box"][3] for macro in list(hit.values()) + list(stub.values()))
    for index, macro in half.items():
        if macro["orient"] != "FS":
            check.fail("macros", f"derandomizer macro {index} faces {macro['orient']}, not north (MX)")
        if macro["box"][1] < block_top - TOLERANCE:
            check.fail("macros", f"derandomizer macro {index} is not above the macro blocks")
    # macros that stand close, such as back-to-back rows, keep their wells apart
    placed = sorted(macros.items())
    for index, (name, macro) in enumerate(placed):
        for other, neighbour in placed[index + 1:]:
            first, second = macro["box"], neighbour["box"]
            gap_x = max(first[0], second[0]) - min(first[2], second[2])
            gap_y = max(first[1], second[1]) - min(first[3], second[3])
            gap = max(gap_x, gap_y)
            if gap < WELL_GAP - TOLERANCE:
                check.fail("macros", f"{name} and {other} are {gap:.2f} um apart, under the n-well "
                           f"gap of {WELL_GAP} um")

    west = min(half.values(), key=lambda macro: macro["box"][0])["box"]
    east = max(half.values(), key=lambda macro: macro["box"][0])["box"]
    if west[2] > hit[1]["box"][2] + TOLERANCE or east[0] < stub[0]["box"][0] - TOLERANCE:
        check.fail("macros", "the derandomizer macros are not one above each block")
    return max(macro["box"][3] for macro in macros.values())


def check_cells(design, masters, settings, core, macro_top, check):
    halo_x, halo_y = (float(value) for value in settings["MACRO_HALO"].split())
    keepouts = []
    macro_area = 0.0
    cells = []
    unsupplied = []
    unplaced = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            check.fail("cells", f"{name} is of {component['master']}, which no LEF has")
            continue
        if component["status"] == "UNPLACED":
            unplaced.append(name)
            continue
        unconnected = [pin for pin, about in master["pins"].items()
                       if about["use"] in ("POWER", "GROUND") and (name, pin) not in design["supplied"]
                       and ("*", pin) not in design["supplied"] and (name, pin) not in design["net_of"]]
        if unconnected:
            unsupplied.append(f"{name} {'/'.join(unconnected)}")
        box = box_of(component, masters)
        if master["class"].startswith("BLOCK"):
            macro_area += (box[2] - box[0]) * (box[3] - box[1])
            keepouts.append((f"halo of {name}", (box[0] - halo_x, box[1] - halo_y,
                                                 box[2] + halo_x, box[3] + halo_y)))
        elif not master["class"].startswith(("CORE SPACER", "CORE WELLTAP")):
            cells.append((name, box))
    keepouts += [("placement blockage", box) for kind, box in design["blockages"] if kind == "hard"]
    if unplaced:
        check.fail("cells", f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    if unsupplied:
        check.fail("supplies", f"{len(unsupplied)} instances have unconnected supply pins, such as "
                   + ", ".join(unsupplied[:3]))

    # keep-outs
    grid = defaultdict(list)
    for name, box in cells:
        for column in range(int(box[0] // 50), int(box[2] // 50) + 1):
            grid[column].append((name, box))
    inside = 0
    for what, keepout in keepouts:
        seen = set()
        for column in range(int(keepout[0] // 50), int(keepout[2] // 50) + 1):
            for name, box in grid[column]:
                if name not in seen and overlaps(box, keepout):
                    seen.add(name)
                    inside += 1
                    if inside <= 10:
                        check.fail("keep-outs", f"{name} lies in the {what}")
    if inside > 10:
        check.fail("keep-outs", f"{inside - 10} more cells lie in halos or blockages")

    # utilization of the area that the macros leave free
    cell_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box in cells)
    free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    utilization = 100.0 * cell_area / free
    limit = float(settings["CHECK_MAX_UTILIZATION"])
    check.note("utilization", f"{len(cells)} cells, {cell_area / 1e6:.4f} mm2 in {free / 1e6:.4f} mm2 "
               f"free of macros: {utilization:.1f}% (limit {limit:g}%)")
    if utilization > limit:
        check.fail("utilization", f"{utilization:.1f}% is above {limit:g}%")

    # north band, above the macros, in tiles of about its own height
    if macro_top is not None:
        height = core[3] - macro_top
        tiles = max(1, round((core[2] - core[0]) / height))
        width = (core[2] - core[0]) / tiles
        used = [0.0] * tiles
        for _, box in cells:
            if box[1] >= macro_top - TOLERANCE:
                for tile in range(tiles):
                    low = core[0] + tile * width
                    used[tile] += max(0.0, min(box[2], low + width) - max(box[0], low)) * (box[3] - box[1])
        densities = [100.0 * area / (width * height) for area in used]
        limit = float(settings.get("CHECK_NORTH_DENSITY") or settings["FLOORPLAN_NORTH_DENSITY"])
        check.note("north band", "density by tile, west to east: "
                   + " ".join(f"{value:.0f}%" for value in densities) + f" (limit {limit:g}%)")
        if max(densities) > limit:
            check.fail("north band", f"a tile is at {max(densities):.1f}%, above {limit:g}%")


def check_pins(design, settings, macro_top, check):
    left, bottom, right, top = design["die"]
    corner = float(settings["CLOCK_PIN_CORNER"])
    front_end = []
    unplaced = [name for name, pin in design["pins"].items() if pin["x"] is None]
    if unplaced:
        check.fail("pins", f"{len(unplaced)} pins are not placed, such as {unplaced[0]}")
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            continue
        edges = [edge for edge, distance in (("west", pin["x"] - left), ("east", right - pin["x"]),
                                             ("south", pin["y"] - bottom), ("north", top - pin["y"]))
                 if distance <= 1.0]
        if len(edges) != 1:
            check.fail("pins", f"{name} is not on one edge of the die")
            continue
        edge = edges[0]
        if pin["layer"] not in ("Metal3", "Metal4"):
            check.fail("pins", f"{name} is on {pin['layer']}, not Metal3 or Metal4")
        bus = re.match(r"fe_data(\d+)\[(\d+)\]$", name)
        if name == "clk_main":
            distance = ((pin["x"] - left) ** 2 + (pin["y"] - bottom) ** 2) ** 0.5
            if edge not in ("south", "west") or distance > corner:
                check.fail("pins", f"clk_main is {distance:.1f} um from the southwest corner (limit {corner:g})")
        elif bus:
            front_end.append((int(bus.group(1)), int(bus.group(2)), pin["x"], name))
            if edge != "north":
                check.fail("pins", f"{name} is on the {edge} edge, not the north edge")
        elif name.startswith("up_"):
            if edge != "east":
                check.fail("pins", f"{name} is on the {edge} edge, not the east edge")
            elif macro_top is not None and pin["y"] < macro_top:
                check.fail("pins", f"{name} is beside the macros, not at the top of the east edge")
        elif edge != "south":
            check.fail("pins", f"{name} is on the {edge} edge, not the south edge")
    front_end.sort()
    for earlier, later in zip(front_end, front_end[1:]):
        if later[2] <= earlier[2]:
            check.fail("pins", f"{later[3]} is not east of {earlier[3]}")
    if len(front_end) != 128:
        check.fail("pins", f"found {len(front_end)} front-end pins, not 128")


def check_layers(design, settings, check):
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    if (low, high) != ("Metal2", "Metal5"):
        check.fail("layers", f"routing layers are {low} to {high}, not Metal2 to Metal5")
    above = sorted(layer for layer in design["wire_layers"]
                   if layer in LAYERS and LAYERS.index(layer) > LAYERS.index("Metal5"))
    if above:
        check.fail("layers", f"signal wires on {', '.join(above)}")


def check_scan(design, masters, settings, before_stitch, check):
    components, loads, net_of, pins = design["components"], design["loads"], design["net_of"], design["pins"]

    def pins_of(name, direction):
        master = masters[components[name]["master"]]
        return [pin for pin, about in master["pins"].items()
                if about["direction"] == direction and about["use"] not in ("POWER", "GROUND")]

    def passes(name):
        return len(pins_of(name, "INPUT")) == 1 and len(pins_of(name, "OUTPUT")) == 1

    def reached(net, wanted):
        """Pins named wanted, and ports, that a net reaches through buffers and inverters."""
        found, queue, seen = [], deque([net]), set()
        while queue:
            current = queue.popleft()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in loads.get(current, []):
                if owner == "PIN":
                    found.append(("PIN", pin))
                elif owner in components and pin == wanted:
                    found.append((owner, pin))
                elif owner in components and passes(owner) and pin in pins_of(owner, "INPUT"):
                    output = net_of.get((owner, pins_of(owner, "OUTPUT")[0]))
                    if output:
                        queue.append(output)
        return found

    def driver(net):
        for owner, pin in loads.get(net, []):
            if owner in components and pin in pins_of(owner, "OUTPUT"):
                return owner, pin
        return None

    flops = [name for name, component in components.items()
             if {"CLK", "D"} <= set(masters[component["master"]]["pins"])]
    plain = [name for name in flops if "SCD" not in masters[components[name]["master"]]["pins"]]
    if plain:
        check.fail("scan", f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    scan = [name for name in flops if name not in plain]
    flop_set = set(flops)

    # clock domains, traced from the clock ports through buffers and clock gates
    domain = {}
    for clock in ("clk_main", "clk_ctl"):
        if clock not in pins:
            check.fail("scan", f"no port {clock}")
            continue
        queue, seen = deque([pins[clock]["net"]]), set()
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in loads.get(net, []):
                if owner not in components or pin != "CLK" and not passes(owner):
                    continue
                if owner in flop_set:
                    domain[owner] = clock
                elif "GCLK" in masters[components[owner]["master"]]["pins"]:
                    queue.append(net_of.get((owner, "GCLK")))
                elif passes(owner):
                    queue.append(net_of.get((owner, pins_of(owner, "OUTPUT")[0])))
    own = set(settings["SCAN_OWN_CLOCKS"].split())

    def first_stage(name):
        net = net_of.get((name, "D"))
        for _ in range(20):
            source = driver(net) if net else None
            if source is None:
                return False
            owner = source[0]
            if not pins_of(owner, "INPUT"):
                return True
            if owner in domain:
                return domain[owner] != domain.get(name)
            if not passes(owner):
                return False
            net = net_of.get((owner, pins_of(owner, "INPUT")[0]))
        return False

    # chains, from each scan input to its scan output
    ports_in = sorted(int(match.group(1)) for name in pins
                      for match in [re.match(re.escape(settings["SCAN_IN_PORT"]) + r"\[(\d+)\]$", name)] if match)
    if not any((name, "SCD") in net_of for name in scan):
        if before_stitch:
            check.note("scan", f"{len(scan)} scan flops, not stitched yet")
        else:
            check.fail("scan", f"{len(scan)} scan flops, not stitched")
        return
    chains = []
    for index in ports_in:
        order, net = [], pins[f"{settings['SCAN_IN_PORT']}[{index}]"]["net"]
        while True:
            ends = reached(net, "SCD")
            flop_ends = [owner for owner, pin in ends if owner != "PIN"]
            out = f"{settings['SCAN_OUT_PORT']}[{index}]"
            if len(flop_ends) > 1:
                check.fail("scan", f"chain {index} forks after {len(order)} flops")
                break
            if flop_ends:
                if flop_ends[0] in order or len(order) > len(scan):
                    check.fail("scan", f"chain {index} runs in a loop")
                    break
                order.append(flop_ends[0])
                net = net_of.get((flop_ends[0], "Q"))
                if net is None:
                    check.fail("scan", f"chain {index} ends at {flop_ends[0]}, whose Q drives nothing")
                    break
                continue
            if ("PIN", out) not in ends:
                check.fail("scan", f"chain {index} does not reach {out}")
            break
        chains.append(order)

    if len(chains) != 8:
        check.fail("scan", f"{len(chains)} chains, not 8")
    stitched = [name for order in chains for name in order]
    if len(set(stitched)) != len(scan):
        check.fail("scan", f"{len(scan) - len(set(stitched))} of {len(scan)} scan flops are on no chain")
    lengths = []
    for index, order in enumerate(chains):
        clocks = {domain.get(name, "none") for name in order}
        if len(clocks & own) and len(clocks) > 1:
            check.fail("scan", f"chain {index} mixes {', '.join(sorted(clocks))}")
        if not clocks & own:
            lengths.append(len(order))
        if order and first_stage(order[-1]):
            check.fail("scan", f"chain {index} ends on a synchronizer's first stage, {order[-1]}")
    for clock in own:
        holders = {index for index, order in enumerate(chains) for name in order if domain.get(name) == clock}
        if len(holders) > 1:
            check.fail("scan", f"{clock} flops are spread over chains {sorted(holders)}")
    if lengths and max(lengths) - min(lengths) > max(2, 0.02 * max(lengths)):
        check.fail("scan", f"chain lengths {min(lengths)} to {max(lengths)} are not nearly equal")
    owners = ", ".join(f"{clock} on chain {index}" for index, order in enumerate(chains)
                       for clock in sorted({domain.get(name) for name in order} & own))
    hops = sum(abs(components[first]["x"] - components[second]["x"])
               + abs(components[first]["y"] - components[second]["y"])
               for order in chains for first, second in zip(order, order[1:]))
    check.note("scan", "chains of " + ", ".join(str(len(order)) for order in chains)
               + f" flops, {owners or 'no own-clock chain'}, {hops / max(1, len(stitched)):.1f} um"
               " from flop to flop on average")

    # scan enable buffer tree
    enable = pins.get(settings["SCAN_ENABLE_PORT"])
    if enable is None:
        check.fail("scan", f"no port {settings['SCAN_ENABLE_PORT']}")
        return
    fanout = len([load for load in loads.get(enable["net"], []) if load[0] != "PIN"])
    if fanout > int(settings["SCAN_MAX_FANOUT"]):
        check.fail("scan", f"{settings['SCAN_ENABLE_PORT']} drives {fanout} pins, not a buffer tree")
    reached_sce = {owner for owner, _ in reached(enable["net"], "SCE")}
    missing = [name for name in scan if name not in reached_sce]
    if missing:
        check.fail("scan", f"{len(missing)} scan flops, such as {missing[0]}, miss the scan enable")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed (or later) DEF of conc_core")
    parser.add_argument("--settings", default=str(SETTINGS),
                        help="the flow's settings, NAME=value lines (default: %(default)s)")
    parser.add_argument("--before-stitch", action="store_true",
                        help="pass a DEF whose scan flops are not stitched yet")
    parser.add_argument("--north-limit", type=float,
                        help="highest north band density by tile in percent (default: the flow's "
                        "FLOORPLAN_NORTH_DENSITY)")
    args = parser.parse_args()

    check = Check()
    try:
        settings = read_settings(args.settings)
        missing = [name for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MACRO_HALO",
                                     "FLOORPLAN_SOUTH_BAND", "FLOORPLAN_STUB_SOUTH_BAND",
                                     "FLOORPLAN_CHANNEL", "FLOORPLAN_COLUMN_GAP",
                                     "FLOORPLAN_NORTH_DENSITY", "CLOCK_PIN_CORNER", "CHECK_MAX_UTILIZATION",
                                     "SCAN_IN_PORT", "SCAN_OUT_PORT", "SCAN_ENABLE_PORT", "SCAN_OWN_CLOCKS",
                                     "SCAN_MAX_FANOUT", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS")
                   if not settings.get(name)]
        if missing:
            raise ParseError(f"settings lack {', '.join(missing)}")
        masters, sites = read_lefs([settings["TECH_LEF"], settings["SC_LEF"]]
                                   + settings["ADDITIONAL_LEFS"].split())
        design = read_def(args.def_file)
        rows, scale = design["rows"], design["scale"]
        core = (min(row[1] for row in rows) / scale, min(row[2] for row in rows) / scale,
                max(row[1] + row[3] * row[5] for row in rows) / scale,
                max(row[2] for row in rows) / scale + sites[rows[0][0]][1])
        macro_top = check_macros(design, masters, settings, core, check)
        if args.north_limit is not None:
            settings["CHECK_NORTH_DENSITY"] = str(args.north_limit)
        check_cells(design, masters, settings, core, macro_top, check)
        check_pins(design, settings, macro_top, check)
        check_layers(design, settings, check)
        check_scan(design, masters, settings, args.before_stitch, check)
    except (OSError, ParseError, KeyError, ValueError, IndexError) as error:
        print(f"FLOORPLAN CHECK ERROR: {error}")
        return 2

    for failure in check.failures:
        print(f"FAIL {failure}")
    if check.failures:
        print(f"FLOORPLAN CHECK FAILED: {len(check.failures)} faults")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
