#!/usr/bin/env python3
# =============================================================================
# drc_report.py  markers of a KLayout DRC report database, by rule
# =============================================================================
"""List the markers of a KLayout report database (.lyrdb) by rule.

Each marker is given by its centre and extent in um, with any value that
the deck attached to it, and with the SRAM that holds its centre when the
layout's DEF and the SRAMs' LEFs are given. Exit status: 0 when no rule has
a marker, 1 when one has, 2 when the report can't be read: a missing file,
an unparsed value, or a rule named by --expect that the report doesn't
declare (a deck that stopped early, or a rule left out).
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET


def fatal(message):
    print(f"ERROR: {message}")
    sys.exit(2)


NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


def value_points(text):
    """Points of a marker value, in um, or None for a value with no shape.
    A value may carry a tag, as '[#m2_ratio] float: 12.5'."""
    tagged = re.match(r"^\[#\w+\]\s*(.*)$", text.strip())
    if tagged:
        text = tagged.group(1)
    kind, _, body = text.partition(":")
    kind = kind.strip()
    if kind in ("edge-pair", "edge", "polygon", "box", "path"):
        pairs = re.findall(rf"({NUMBER}),({NUMBER})", body)
        if not pairs:
            fatal(f"unparsed marker value: {text}")
        return [(float(x), float(y)) for x, y in pairs]
    if kind in ("float", "text", "int", "string"):
        return None
    fatal(f"unparsed marker value: {text}")


# The antenna deck's markers carry each layer's ratio and the cumulative
# ones as tagged values; the one that a rule judges is named here.
RULE_RATIO = {
    "Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2", "Ant.d_Via1": "sum_v1", "Ant.d_Via2": "sum_v1_v2",
    "Ant.d_Via3": "sum_v1_v3", "Ant.d_Via4": "sum_v1_v4", "Ant.d_TopVia1": "sum_v1_tv1",
    "Ant.d_TopVia2": "sum_v1_tv2",
}


def tagged_values(extras):
    """{tag: value} of a marker's tagged float values"""
    found = {}
    for text in extras:
        match = re.match(rf"^\[#(\w+)\]\s*float:\s*({NUMBER})$", text)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def read_def_macros(def_path, lef_paths):
    """Boxes of the DEF's placed SRAMs, {name: (x0, y0, x1, y1)} in um"""
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        fatal("no MACRO SIZE in the LEFs given")
    units = None
    boxes = {}
    text = open(def_path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fatal(f"{def_path}: no UNITS DISTANCE MICRONS")
    units = float(match.group(1))
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             text):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        boxes[name.replace("\\", "")] = (x0, y0, x0 + width, y0 + height)
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lyrdb")
    parser.add_argument("--expect", action="append", default=[],
                        help="a rule that the report must declare (repeatable)")
    parser.add_argument("--def", dest="def_path", help="the layout's DEF, to name the SRAM under a marker")
    parser.add_argument("--lef", action="append", default=[], help="an SRAM LEF (repeatable)")
    parser.add_argument("--list", type=int, default=20, help="markers listed for each rule")
    args = parser.parse_args()

    try:
        root = ET.parse(args.lyrdb).getroot()
    except (OSError, ET.ParseError) as error:
        fatal(f"{args.lyrdb}: {error}")

    categories = root.find("categories")
    if categories is None:
        fatal(f"{args.lyrdb}: no categories section")
    declared = []
    for category in categories.iter("category"):
        name = category.findtext("name")
        if name is None:
            fatal(f"{args.lyrdb}: a category without a name")
        declared.append(name)
    missing = [rule for rule in args.expect if rule not in declared]
    if missing:
        fatal(f"{args.lyrdb}: rules not in the report: {', '.join(missing)}")

    macros = read_def_macros(args.def_path, args.lef) if args.def_path else {}

    items = root.find("items")
    if items is None:
        fatal(f"{args.lyrdb}: no items section")
    markers = {name: [] for name in declared}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        if category not in markers:
            fatal(f"{args.lyrdb}: a marker of an undeclared rule '{category}'")
        points = []
        extras = []
        values = item.find("values")
        for value in (values.findall("value") if values is not None else []):
            found = value_points(value.text or "")
            if found is None:
                extras.append((value.text or "").strip())
            else:
                points.extend(found)
        if not points:
            fatal(f"{args.lyrdb}: a marker of {category} without a shape")
        markers[category].append((points, extras))

    total = sum(len(found) for found in markers.values())
    print(f"{args.lyrdb}: {len(declared)} rules, {total} markers")
    for name in declared:
        found = markers[name]
        print(f"{name}: {len(found)}")
        for points, extras in found[:args.list]:
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            cx, cy = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
            where = ""
            for macro, (x0, y0, x1, y1) in sorted(macros.items()):
                if x0 <= cx <= x1 and y0 <= cy <= y1:
                    where = f" in {macro}"
                    break
            tags = tagged_values(extras)
            if name in RULE_RATIO and RULE_RATIO[name] in tags:
                extra = f", ratio {tags[RULE_RATIO[name]]:.1f}"
            elif extras and not tags:
                extra = f" [{'; '.join(extras)}]"
            else:
                extra = ""
            print(f"  at ({cx:.2f}, {cy:.2f}), {max(xs) - min(xs):.2f} x {max(ys) - min(ys):.2f} um{where}{extra}")
        if len(found) > args.list:
            print(f"  and {len(found) - args.list} more")
    if total:
        print(f"FAIL: {total} markers")
        return 1
    print("PASS: no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
