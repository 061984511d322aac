#!/usr/bin/env python3
"""Spare cells of a routed DEF: the hand-off list for metal-only changes, and the distance rule
between the function's registers and the spares."""

import argparse
import csv
import sys

from spare_sites import SPARE_NAME, DefError, centre, is_register, read_def, read_lef

def kind_of(master):
    base = master.removeprefix("sg13g2_")
    if base.startswith(("sdf", "df")):
        return "flip-flop"
    if base.startswith("tie"):
        return "tie"
    if base.startswith("inv"):
        return "inverter"
    if base.startswith(("buf", "clkbuf", "dlygate")):
        return "buffer"
    return "gate"


def ordinal(number):
    if number == 1:
        return "nearest"
    suffix = "th" if 10 <= number % 100 <= 20 else {1: "st", 2: "nd", 3: "rd"}.get(number % 10, "th")
    return f"{number}{suffix} nearest"


def spares_of(components, macros, nets):
    connected = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance.startswith("spare_"):
                connected[(instance, pin)] = net

    spares = []
    for component in components.values():
        if not component.name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(component.name)
        if not match:
            raise DefError(f"{component.name} follows neither spare_<cluster>_<index> "
                           "nor spare_<cluster>_tie_<index>")
        if component.master not in macros:
            raise DefError(f"no LEF for {component.master} ({component.name})")
        kind = kind_of(component.master)
        if (kind == "tie") != bool(match.group(2)):
            raise DefError(f"{component.name} is a {component.master}")
        inputs = [(pin, connected.get((component.name, pin), ""))
                  for pin, (direction, use) in sorted(macros[component.master].pins.items())
                  if direction == "INPUT" and use not in ("POWER", "GROUND")]
        spares.append((component, kind, int(match.group(1)), inputs, int(match.group(3))))
    spares.sort(key=lambda spare: (spare[2], spare[1] == "tie", spare[4]))
    return [spare[:4] for spare in spares]


def write_list(path, spares, units):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["name", "master", "kind", "cluster", "x_um", "y_um", "orient", "inputs"])
        for component, kind, cluster, inputs in spares:
            writer.writerow([component.name, component.master, kind, cluster,
                             f"{component.x / units:.3f}", f"{component.y / units:.3f}", component.orient,
                             " ".join(f"{pin}={net or '-'}" for pin, net in inputs)])


def kth_distances(registers, points, rank):
    """Distance from each register to its rank-th nearest point, None when there are fewer."""
    if len(points) < rank:
        return [None] * len(registers)
    found = []
    for name, x, y in registers:
        distances = sorted(abs(x - px) + abs(y - py) for px, py in points)
        found.append(distances[rank - 1])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True,
                        help="cell LEF (and any other LEF), as often as needed")
    parser.add_argument("--out", required=True, help="CSV file for the list of spares")
    parser.add_argument("--flip-flops", type=int, default=2,
                        help="spare flip-flops each register needs within reach (default 2)")
    parser.add_argument("--gates", type=int, default=12,
                        help="spare gates each register needs within reach (default 12)")
    parser.add_argument("--distance", type=float, default=250.0,
                        help="reach of the spare gates in um, Manhattan between cell centres (default 250)")
    parser.add_argument("--flip-flop-distance", type=float, default=None,
                        help="reach of the spare flip-flops in um (default: --distance)")
    args = parser.parse_args()

    try:
        macros, _ = read_lef(args.lef)
        units, rows, components, unplaced, nets = read_def(args.def_file, with_nets=True)
        lost = [component.name for component in unplaced if is_register(component)]
        if lost:
            raise DefError(f"unplaced registers: {', '.join(lost[:5])}")
        spares = spares_of(components, macros, nets)
        registers = sorted((component.name, *centre(component, macros, units))
                           for component in components.values() if is_register(component))
    except (DefError, OSError) as error:
        print(f"spare_list: {error}", file=sys.stderr)
        return 1
    write_list(args.out, spares, units)
    if not spares:
        print(f"spare_list: {args.def_file} holds no spare cell", file=sys.stderr)
        return 1

    kinds = {}
    for component, kind, cluster, inputs in spares:
        kinds[kind] = kinds.get(kind, 0) + 1
    floating = sum(1 for spare in spares for pin, net in spare[3] if not net)
    print(f"registers checked: {len(registers)}")
    print(f"clusters: {len({spare[2] for spare in spares})}")
    print(f"spare cells: {len(spares)} (" + ", ".join(
        f"{kind} {kinds.get(kind, 0)}" for kind in ("flip-flop", "gate", "buffer", "inverter", "tie")) + ")")
    if floating:
        print(f"spare inputs on no net: {floating}")

    flip_flops = [centre(spare[0], macros, units) for spare in spares if spare[1] == "flip-flop"]
    gates = [centre(spare[0], macros, units) for spare in spares if spare[1] not in ("flip-flop", "tie")]
    reach = args.distance * units
    flip_flop_distance = args.distance if args.flip_flop_distance is None else args.flip_flop_distance
    flip_flop_reach = flip_flop_distance * units
    to_flip_flop = kth_distances(registers, flip_flops, args.flip_flops)
    to_gate = kth_distances(registers, gates, args.gates)
    for label, points, rank, found in (("flip-flop", flip_flops, args.flip_flops, to_flip_flop),
                                       ("gate", gates, args.gates, to_gate)):
        if len(points) < rank:
            print(f"largest distance to the {ordinal(rank)} spare {label}: none, the DEF has {len(points)}")
        elif found:
            worst = max(range(len(found)), key=lambda index: (found[index], registers[index][0]))
            print(f"largest distance to the {ordinal(rank)} spare {label}: {found[worst] / units:.1f} um "
                  f"({registers[worst][0]})")

    failing = [registers[index][0] for index in range(len(registers))
               if to_flip_flop[index] is None or to_flip_flop[index] > flip_flop_reach
               or to_gate[index] is None or to_gate[index] > reach]
    print(f"registers without {args.flip_flops} spare flip-flops within {flip_flop_distance:g} um "
          f"and {args.gates} spare gates within {args.distance:g} um: {len(failing)}")
    for name in failing[:10]:
        print(f"  {name}")
    if len(failing) > 10:
        print(f"  and {len(failing) - 10} more")
    print("SPARES PASSED" if not failing else "SPARES FAILED")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
