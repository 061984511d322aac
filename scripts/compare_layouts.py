#!/usr/bin/env python3
import argparse
import re
import sys


class DefError(Exception):
    pass


def statements(text, section):
    match = re.search(r"^\s*%s\s+(\d+)\s*;(.*?)^\s*END\s+%s\b" % (section, section), text, re.S | re.M)
    if not match:
        raise DefError("no %s section" % section)
    body = match.group(2)
    items = [" ".join(item.split()) for item in body.split(";")]
    items = [item for item in items if item]
    if len(items) != int(match.group(1)):
        raise DefError("%s declares %s entries and holds %d" % (section, match.group(1), len(items)))
    return items


def item_name(item):
    fields = item.split()
    if len(fields) < 2 or fields[0] != "-":
        raise DefError("unreadable entry: %s" % item[:80])
    return fields[1]


def floorplan(path, macro_pattern):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise DefError("%s: %s" % (path, error.strerror))

    plan = {}
    for key in ("UNITS DISTANCE MICRONS", "DIEAREA"):
        lines = [" ".join(line.split()) for line in text.splitlines() if line.strip().startswith(key)]
        if len(lines) != 1:
            raise DefError("%s: %d %s lines" % (path, len(lines), key))
        plan[key] = {key: lines[0]}

    rows = [" ".join(line.split()) for line in text.splitlines() if line.startswith("ROW ")]
    if not rows:
        raise DefError("%s: no rows" % path)
    plan["rows"] = {row.split()[1]: row for row in rows}

    # macros by master name, with their fixed place and orientation
    macros = {}
    pattern = re.compile(macro_pattern)
    for item in statements(text, "COMPONENTS"):
        fields = item.split()
        if len(fields) < 3 or not pattern.search(fields[2]):
            continue
        place = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        if not place:
            raise DefError("%s: macro %s is not placed" % (path, fields[1]))
        macros[fields[1]] = "%s %s %s %s" % (fields[2], *place.groups()[1:])
    if not macros:
        raise DefError("%s: no component matches %s" % (path, macro_pattern))
    plan["macros"] = macros

    # a pin placed by the placer or fixed by a script is the same pin
    plan["pins"] = {item_name(item): re.sub(r"\+ (FIXED|PLACED) \(", "+ at (", item)
                    for item in statements(text, "PINS")}
    plan["grid"] = {item_name(item): item for item in statements(text, "SPECIALNETS")}
    return plan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macros", default="^RM_", help="regular expression for macro masters")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    try:
        reference = floorplan(args.reference, args.macros)
        candidate = floorplan(args.candidate, args.macros)
    except DefError as error:
        print("compare_layouts: FAIL: %s" % error)
        return 2

    failed = False
    for part in reference:
        ours = reference[part]
        theirs = candidate[part]
        missing = sorted(set(ours) - set(theirs))
        extra = sorted(set(theirs) - set(ours))
        changed = sorted(name for name in set(ours) & set(theirs) if ours[name] != theirs[name])
        if missing or extra or changed:
            failed = True
            print("%-22s DIFFER  %d missing, %d extra, %d changed" % (part, len(missing), len(extra), len(changed)))
            for name in missing[:args.show]:
                print("  missing %s" % name)
            for name in extra[:args.show]:
                print("  extra   %s" % name)
            for name in changed[:args.show]:
                print("  changed %s\n    %s\n    %s" % (name, ours[name][:160], theirs[name][:160]))
        else:
            print("%-22s same    %d entries" % (part, len(ours)))

    print("compare_layouts: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
