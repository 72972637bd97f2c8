#!/usr/bin/env python3
# =============================================================================
# unit_cells.py  synthesized cells and area by unit
# =============================================================================

import argparse
import json
import re
import sys

UNITS = [
    ("ingest", ["htd_ingest"]),
    ("corr", ["htd_corr", "htd_corr_lane"]),
    ("inv", ["htd_inv", "htd_fma", "htd_inv_*"]),
    ("library", ["htd_library"]),
    ("score", ["htd_score", "htd_score_*"]),
    ("egress", ["htd_egress"]),
    ("regs", ["htd_regs"]),
    ("mbist", ["htd_mbist", "htd_mbist_*"]),
    ("tap", ["htd_tap", "htd_tap_*"]),
    ("wrappers", ["htd_sram_*", "htd_clock_gate", "htd_sync", "htd_reset_sync"]),
]

# Wrappers are counted where they stand, even inside a unit, so that the
# unit figures compare with the planned estimates.
WRAPPERS = re.compile(r"^(htd_sram_.*|htd_clock_gate|htd_sync|htd_reset_sync)$")


def base_name(module):
    return module.lstrip("\\").split("$")[0]


def unit_of(module):
    name = base_name(module)
    for unit, patterns in UNITS:
        for pattern in patterns:
            if re.fullmatch(pattern.replace("*", ".*"), name):
                return unit
    return None


def liberty_areas(paths):
    areas = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{(.*?)\barea\s*:\s*([\d.eE+-]+)', text, re.S):
            areas[match.group(1)] = float(match.group(3))
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat_json")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--top", default="htd")
    parser.add_argument("--flat", help="stat -json of the flat netlist")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    modules = {name.lstrip("\\"): body for name, body in json.load(open(args.stat_json))["modules"].items()}
    areas = liberty_areas(args.liberty)
    if args.top not in modules:
        sys.exit(f"unit_cells: top module {args.top} not in {args.stat_json}")

    totals = {}

    def add(unit, field, value):
        totals.setdefault(unit, {"cells": 0, "buffers": 0, "flops": 0, "area": 0.0, "buffer_area": 0.0, "macros": 0})
        totals[unit][field] += value

    def walk(module, inherited, multiplier):
        own = unit_of(module)
        if own == "wrappers" or (own is not None and inherited in (None, "top")):
            unit = own
        else:
            unit = inherited if inherited else "top"
        for cell, count in modules[module]["num_cells_by_type"].items():
            count *= multiplier
            child = cell.lstrip("\\")
            if child in modules:
                walk(child, unit, count)
                continue
            if cell not in areas:
                sys.exit(f"unit_cells: no Liberty area for {cell}")
            if cell.startswith("RM_IHPSG13_"):
                add(unit, "macros", count)
                continue
            add(unit, "cells", count)
            add(unit, "area", count * areas[cell])
            if re.match(r"sg13g2_buf_\d+$", cell):
                add(unit, "buffers", count)
                add(unit, "buffer_area", count * areas[cell])
            if re.match(r"sg13g2_(s?df|dll)", cell):
                add(unit, "flops", count)

    walk(args.top, None, 1)

    order = [unit for unit, _ in UNITS] + ["top"]
    rows = []
    for unit in order:
        if unit not in totals:
            continue
        t = totals[unit]
        rows.append((unit, t["cells"] - t["buffers"], t["flops"], t["buffers"], t["area"] - t["buffer_area"], t["macros"]))
    total = tuple(sum(row[i] for row in rows) for i in range(1, 6))

    lines = [("total",) + total]
    if args.flat:
        flat = {}
        for body in json.load(open(args.flat))["modules"].values():
            for cell, count in body["num_cells_by_type"].items():
                flat[cell] = flat.get(cell, 0) + count
        cells = sum(c for name, c in flat.items() if not name.startswith("RM_IHPSG13_"))
        buffers = sum(c for name, c in flat.items() if re.match(r"sg13g2_buf_\d+$", name))
        flops = sum(c for name, c in flat.items() if re.match(r"sg13g2_(s?df|dll)", name))
        area = sum(c * areas[name] for name, c in flat.items()
                   if not name.startswith("RM_IHPSG13_") and not re.match(r"sg13g2_buf_\d+$", name))
        macros = sum(c for name, c in flat.items() if name.startswith("RM_IHPSG13_"))
        lines.append(("flat", cells - buffers, flops, buffers, area, macros))

    with open(args.output, "w") as out:
        out.write("Cells by unit after synthesis (ABC buffers excluded)\n\n")
        out.write("Units are mapped one module at a time. The flat row is the netlist\n")
        out.write("that the flow places, optimized across unit boundaries.\n\n")
        out.write(f"{'unit':<10} {'cells':>8} {'flops':>7} {'abc_bufs':>9} {'area_um2':>11} {'macros':>7}\n")
        for row in rows + lines:
            out.write(f"{row[0]:<10} {row[1]:>8} {row[2]:>7} {row[3]:>9} {row[4]:>11.0f} {row[5]:>7}\n")
    print(open(args.output).read(), end="")


if __name__ == "__main__":
    main()
