#!/usr/bin/env python3
# =============================================================================
# current_density.py  supply-grid DC current density against the kit
# =============================================================================

import argparse
import collections
import csv
import math
import pathlib
import re
import sys

from grid_budget import CUTS, LAYERS, NETS

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# Node positions in the current files have four decimals; shapes in the DEF
# lie on a 5 nm grid, so a node on a shape's edge counts as inside.
TOLERANCE = 0.001
BUCKET = 20.0


def fail(message):
    raise SystemExit(f"current_density: FAIL: {message}")


def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return path


def unparsed(path, number, line):
    fail(f"{path}:{number}: cannot parse: {line.strip()[:120]}")


# -----------------------------------------------------------------------------
# Technology LEF limits
# -----------------------------------------------------------------------------

# A LEF without a CURRENT unit states currents in mA, and DCCURRENTDENSITY
# then reads mA per um of width on a routing layer. On a cut layer the value
# is taken per cut, so a via array's limit is the value times its cuts.
def read_limits(path):
    limits = {}
    kinds = {}
    layer = None
    in_units = False
    database = None
    for number, line in enumerate(open(need(path)), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words == ["UNITS"]:
            in_units = True
        elif in_units and words[:2] == ["END", "UNITS"]:
            in_units = False
        elif in_units and words[0] == "CURRENT":
            if words[1:4] != ["MILLIAMPS", "1", ";"]:
                fail(f"{path}:{number}: current unit {' '.join(words[1:])} is not mA")
        elif in_units and words[:2] == ["DATABASE", "MICRONS"]:
            database = int(words[2])
        elif words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer = words[1]
        elif layer and words[:2] == ["END", layer]:
            layer = None
        elif layer and words[0] == "TYPE":
            kinds[layer] = words[1]
        elif layer and words[0] == "DCCURRENTDENSITY":
            if words[1] != "AVERAGE" or words[-1] != ";" or len(words) != 4:
                fail(f"{path}:{number}: DCCURRENTDENSITY form not read: {line.strip()}")
            try:
                limits[layer] = float(words[2])
            except ValueError:
                unparsed(path, number, line)
    if database is None:
        fail(f"{path}: no DATABASE MICRONS in UNITS")
    for name in LAYERS:
        if kinds.get(name) != "ROUTING":
            fail(f"{path}: {name} is not a routing layer")
        if name not in limits:
            fail(f"{path}: no DCCURRENTDENSITY for {name}")
    for name in CUTS.values():
        if kinds.get(name) != "CUT":
            fail(f"{path}: {name} is not a cut layer")
        if name not in limits:
            fail(f"{path}: no DCCURRENTDENSITY for {name}")
    return limits, database


# -----------------------------------------------------------------------------
# Supply shapes
# -----------------------------------------------------------------------------

class Shapes:
    def __init__(self):
        self.rects = collections.defaultdict(list)
        self.grid = collections.defaultdict(list)

    def add(self, net, layer, x0, y0, x1, y1, kind, owner=None):
        rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), kind, owner)
        index = len(self.rects[(net, layer)])
        self.rects[(net, layer)].append(rect)
        for bx in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
            for by in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
                self.grid[(net, layer, bx, by)].append(index)

    def containing(self, net, layer, points):
        x, y = points[0]
        found = []
        for index in self.grid.get((net, layer, int(x // BUCKET), int(y // BUCKET)), ()):
            rect = self.rects[(net, layer)][index]
            if all(rect[0] - TOLERANCE <= px <= rect[2] + TOLERANCE and
                   rect[1] - TOLERANCE <= py <= rect[3] + TOLERANCE for px, py in points):
                found.append(rect)
        return found


TRANSFORMS = {
    "N": lambda x, y, w, h: (x, y), "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y), "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x), "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x), "FE": lambda x, y, w, h: (h - y, w - x),
}


def read_macro_pins(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        for number, line in enumerate(open(need(path)), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"pins": collections.defaultdict(list)})
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                layer = None
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                try:
                    macro["pins"][pin].append((layer, *map(float, words[1:5])))
                except ValueError:
                    unparsed(path, number, line)
    for name, macro in macros.items():
        if "size" not in macro:
            fail(f"macro {name}: no SIZE")
    return macros


def via_boxes(definition, x, y):
    rows, columns = definition["rowcol"]
    cut_w, cut_h = definition["cutsize"]
    space_x, space_y = definition["spacing"]
    half_w = (columns * cut_w + (columns - 1) * space_x) / 2
    half_h = (rows * cut_h + (rows - 1) * space_y) / 2
    bottom_x, bottom_y, top_x, top_y = definition["enclosure"]
    return ((x - half_w - bottom_x, y - half_h - bottom_y, x + half_w + bottom_x, y + half_h + bottom_y),
            (x - half_w - top_x, y - half_h - top_y, x + half_w + top_x, y + half_h + top_y),
            (x - half_w, y - half_h, x + half_w, y + half_h))


VIA_DEF = re.compile(r"^\s+- (\S+) \+ VIARULE \S+ \+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+"
                     r"\+ CUTSPACING (\d+) (\d+)\s+\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)\s+\+ ROWCOL (\d+) (\d+)\s+;$")
COMPONENT = re.compile(r"^\s+- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;$")
SWIRE = re.compile(r"^\s+(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) "
                   r"(?:\( (\S+) (\S+) \)|(\S+))\s*;?$")
PIN_LAYER = re.compile(r"^\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
PIN_PLACE = re.compile(r"^\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)$")


def read_def(path, macros, database):
    shapes = Shapes()
    vias = {}
    placed_vias = []
    macro_pins = {}
    pin_nets = {}
    section = None
    net = None
    scale = None
    pin_net = None
    pin_box = None
    for number, line in enumerate(open(need(path)), 1):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = int(line.split()[3])
            if scale != database:
                fail(f"{path}: {scale} units a micron, the technology LEF {database}")
            continue
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS", "PINS") and section is None:
            section = words[0]
            if scale is None:
                fail(f"{path}: no UNITS before {section}")
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == section:
            section = None
            continue
        if section == "VIAS":
            match = VIA_DEF.match(line)
            if not match:
                unparsed(path, number, line)
            values = match.groups()
            vias[values[0]] = {"cutsize": (int(values[1]) / scale, int(values[2]) / scale),
                               "layers": values[3:6],
                               "spacing": (int(values[6]) / scale, int(values[7]) / scale),
                               "enclosure": tuple(int(value) / scale for value in values[8:12]),
                               "rowcol": (int(values[12]), int(values[13]))}
        elif section == "COMPONENTS":
            if not words[0] == "-":
                continue
            match = COMPONENT.match(line)
            if not match:
                unparsed(path, number, line)
            name, master, x, y, orient = match.groups()
            if master in macros:
                macro_pins[name] = (master, int(x) / scale, int(y) / scale, orient)
        elif section == "PINS":
            if words[0] == "-":
                pin_net = words[4] if words[2:4] == ["+", "NET"] and words[4] in NETS else None
                continue
            if pin_net is None:
                continue
            match = PIN_LAYER.match(line)
            if match:
                pin_box = (match.group(1), *(int(value) / scale for value in match.groups()[1:]))
                continue
            match = PIN_PLACE.match(line)
            if match and pin_box:
                if match.group(3) != "N":
                    fail(f"{path}:{number}: supply pin orientation {match.group(3)} not read")
                x, y = int(match.group(1)) / scale, int(match.group(2)) / scale
                layer, x0, y0, x1, y1 = pin_box
                shapes.add(pin_net, layer, x + x0, y + y0, x + x1, y + y1, "pin", f"pin ({x:g}, {y:g})")
                pin_box = None
        elif section == "SPECIALNETS":
            if words[0] == "-":
                net = words[1]
                if net not in NETS:
                    fail(f"{path}:{number}: special net {net} not expected")
                for pin in re.findall(r"\( \* (\S+) \)", line):
                    pin_nets[pin] = net
                continue
            if words[0] == ";" or (words[0] == "+" and words[1] == "USE"):
                continue
            match = SWIRE.match(line)
            if not match:
                unparsed(path, number, line)
            layer, width, kind, x0, y0, x1, y1, via = match.groups()
            x0, y0 = int(x0) / scale, int(y0) / scale
            if via:
                if via not in vias:
                    fail(f"{path}:{number}: via {via} not defined")
                bottom, top, _ = via_boxes(vias[via], x0, y0)
                bottom_layer, cut_layer, top_layer = vias[via]["layers"]
                owner = len(placed_vias)
                rows, columns = vias[via]["rowcol"]
                cut_area = vias[via]["cutsize"][0] * vias[via]["cutsize"][1]
                placed_vias.append((net, via, cut_layer, x0, y0, rows * columns, cut_area))
                shapes.add(net, bottom_layer, *bottom, "via pad", owner)
                shapes.add(net, top_layer, *top, "via pad", owner)
                continue
            x1 = x0 if x1 == "*" else int(x1) / scale
            y1 = y0 if y1 == "*" else int(y1) / scale
            half = int(width) / scale / 2
            if x0 != x1 and y0 != y1:
                fail(f"{path}:{number}: diagonal supply wire")
            shapes.add(net, layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half,
                       max(y0, y1) + half, kind.lower())
    if scale is None:
        fail(f"{path}: no UNITS")
    if not placed_vias:
        fail(f"{path}: no supply vias")

    # Macro supply pins, on the nets that the DEF connects them to
    for name, (master, x, y, orient) in macro_pins.items():
        macro = macros[master]
        width, height = macro["size"]
        if orient not in TRANSFORMS:
            fail(f"{name}: orientation {orient} not read")
        for pin, rects in macro["pins"].items():
            if pin not in pin_nets:
                continue
            for layer, x0, y0, x1, y1 in rects:
                ax, ay = TRANSFORMS[orient](x0, y0, width, height)
                bx, by = TRANSFORMS[orient](x1, y1, width, height)
                shapes.add(pin_nets[pin], layer, x + ax, y + ay, x + bx, y + by, "cell pin" if master.startswith("sg13g2_") else "macro pin", name)
    return shapes, placed_vias


# -----------------------------------------------------------------------------
# Sign-off IR results
# -----------------------------------------------------------------------------

def read_ir_log(path):
    found = {}
    for line in open(need(path)):
        if ":" in line:
            key, value = (part.strip() for part in line.split(":", 1))
            found[key] = value
    try:
        power = found["Total power"].split()
        supply = found["Supply voltage"].split()
        if power[1] != "W" or supply[1] != "V":
            fail(f"{path}: units {power[1]} and {supply[1]} not W and V")
        return float(power[0]), float(supply[0])
    except (KeyError, ValueError, IndexError):
        fail(f"{path}: no total power or supply voltage")


def read_currents(path):
    branches = []
    with open(need(path), newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != CURRENT_HEADER:
            fail(f"{path}: header {header} not read")
        for number, row in enumerate(reader, 2):
            try:
                layer_a, xa, ya, layer_b, xb, yb, current = row
                branches.append((layer_a, float(xa), float(ya), layer_b, float(xb), float(yb), float(current)))
            except ValueError:
                unparsed(path, number, ",".join(row))
            if layer_a not in LAYERS or layer_b not in LAYERS:
                unparsed(path, number, ",".join(row))
    if not branches:
        fail(f"{path}: no branches")
    return branches


def read_sources(path):
    text = need(path).read_text()
    match = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not match:
        fail(f"{path}: no source list")
    sources = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', match.group(1))
    if not sources:
        fail(f"{path}: source list not read")
    return sources


# Vias by centre, for branches whose ends both lie off the via's pads, as
# at the macros' Metal4 stripes
class Centres:
    def __init__(self, placed_vias):
        self.grid = collections.defaultdict(list)
        for index, (net, _, cut_layer, x, y, _, _) in enumerate(placed_vias):
            self.grid[(net, cut_layer, int(x // BUCKET), int(y // BUCKET))].append((x, y, index))

    def near(self, net, cut_layer, point, reach=5.0):
        x, y = point
        for bx in (int(x // BUCKET) - 1, int(x // BUCKET), int(x // BUCKET) + 1):
            for by in (int(y // BUCKET) - 1, int(y // BUCKET), int(y // BUCKET) + 1):
                for vx, vy, index in self.grid.get((net, cut_layer, bx, by), ()):
                    if math.hypot(vx - x, vy - y) <= reach:
                        yield index


def touching(first, second):
    return (first[0] <= second[2] + TOLERANCE and second[0] <= first[2] + TOLERANCE and
            first[1] <= second[3] + TOLERANCE and second[1] <= first[3] + TOLERANCE)


# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------

def judge_net(net, run, shapes, placed_vias, limits, database, scale_factor):
    power, _ = read_ir_log(run / "ir" / f"{net}.log")
    _, supply = read_ir_log(run / "ir" / "VDD.log")
    branches = read_currents(run / "ir" / f"{net}.current.csv")
    sources = read_sources(run / "ir" / f"{net}.tcl")
    worst = {}
    counts = collections.Counter()
    via_current = collections.defaultdict(float)
    no_width = []

    via_centres = Centres(placed_vias)
    area_reading = {}

    def keep(key, ratio, detail):
        counts[key] += 1
        if key not in worst or ratio > worst[key][0]:
            worst[key] = (ratio, detail)

    for layer_a, xa, ya, layer_b, xb, yb, current in branches:
        amps = current * scale_factor
        if layer_a == layer_b:
            found = shapes.containing(net, layer_a, [(xa, ya), (xb, yb)])
            if found:
                widest = max(found, key=lambda rect: min(rect[2] - rect[0], rect[3] - rect[1]))
                width = min(widest[2] - widest[0], widest[3] - widest[1])
                kind = widest[4]
            else:
                # A branch between two touching shapes, such as a cell's
                # supply finger and its rail, takes the narrower of them.
                pairs = [(rect_a, rect_b) for rect_a in shapes.containing(net, layer_a, [(xa, ya)])
                         for rect_b in shapes.containing(net, layer_a, [(xb, yb)]) if touching(rect_a, rect_b)]
                if not pairs:
                    no_width.append((layer_a, xa, ya, xb, yb))
                    continue
                width, kind = max(min((min(rect[2] - rect[0], rect[3] - rect[1]), rect[4]) for rect in pair)
                                  for pair in pairs)
            ratio = 1e3 * amps / (limits[layer_a] * width)
            keep((layer_a, kind), ratio, f"{1e3 * amps:.3f} mA in {width:g} um from "
                 f"({xa:.2f}, {ya:.2f}) to ({xb:.2f}, {yb:.2f})")
        else:
            pair = tuple(sorted((layer_a, layer_b), key=LAYERS.index))
            if pair not in CUTS:
                fail(f"{net}: branch from {layer_a} to {layer_b} skips a layer at ({xa}, {ya})")
            # The solver may tie a via to a rail node just beyond its pad,
            # so one end inside a pad of the right cut layer is enough.
            owners = {rect[5] for rect in shapes.containing(net, layer_a, [(xa, ya)]) +
                      shapes.containing(net, layer_b, [(xb, yb)])
                      if rect[4] == "via pad" and placed_vias[rect[5]][2] == CUTS[pair]}
            middle = ((xa + xb) / 2, (ya + yb) / 2)
            if not owners:
                owners = set(via_centres.near(net, CUTS[pair], middle))
            if not owners:
                no_width.append((CUTS[pair], xa, ya, xb, yb))
                continue
            owner = min(owners, key=lambda index: math.hypot(placed_vias[index][3] - middle[0],
                                                               placed_vias[index][4] - middle[1]))
            via_current[owner] += amps

    for owner, amps in via_current.items():
        _, via, cut_layer, x, y, cuts, area = placed_vias[owner]
        ratio = 1e3 * amps / (limits[cut_layer] * cuts)
        kind = "array"
        if any(rect[4] == "macro pin" for rect in shapes.containing(net, "Metal4", [(x, y)])):
            kind = "to macro" if cut_layer == "Via4" else "over macro"
        keep((cut_layer, kind), ratio, f"{1e3 * amps:.3f} mA in {cuts} cuts of {via} at ({x:.2f}, {y:.2f})")
        per_area = 1e3 * amps / (limits[cut_layer] * cuts * area)
        if per_area > area_reading.get(cut_layer, (0.0,))[0]:
            area_reading[cut_layer] = (per_area, f"{via} at ({x:.2f}, {y:.2f})")

    if no_width:
        sample = "; ".join(f"{item[0]} ({item[1]:.3f}, {item[2]:.3f})-({item[3]:.3f}, {item[4]:.3f})"
                           for item in no_width[:5])
        fail(f"{net}: {len(no_width)} branches lie on no supply shape of the DEF, first {sample}")

    # Supply pins: the current that leaves each source box
    pins = []
    for layer, *box in sources:
        x0, y0, x1, y1 = (int(value) / database for value in box)
        inside = lambda x, y: x0 - TOLERANCE <= x <= x1 + TOLERANCE and y0 - TOLERANCE <= y <= y1 + TOLERANCE
        leaving = sum(current for layer_a, xa, ya, layer_b, xb, yb, current in branches
                      if (inside(xa, ya) and layer_a == layer) != (inside(xb, yb) and layer_b == layer))
        width = min(x1 - x0, y1 - y0)
        amps = leaving * scale_factor
        ratio = 1e3 * amps / (limits[layer] * width)
        pins.append(((x0 + x1) / 2, (y0 + y1) / 2, leaving))
        keep((layer, "pin"), ratio, f"{1e3 * amps:.2f} mA in a {width:g} um {layer} pin at "
             f"({(x0 + x1) / 2:.2f}, {(y0 + y1) / 2:.2f})")

    # The pins must carry the net's whole current, which confirms the unit
    expected = power / supply
    total = sum(pin[2] for pin in pins)
    if abs(total - expected) > 0.02 * expected:
        fail(f"{net}: pins carry {1e3 * total:.2f} mA, the IR run's power gives {1e3 * expected:.2f} mA")
    return worst, counts, pins, total, expected, area_reading


def main():
    parser = argparse.ArgumentParser(description="DC current density of the supply grid against the "
                                     "technology LEF, from a sign-off IR run")
    parser.add_argument("run", help="sign-off run folder, for example build/signoff/htd")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the same layout")
    parser.add_argument("--tech-lef", required=True, help="the platform's technology LEF")
    parser.add_argument("--cell-lef", required=True, help="the platform's standard-cell LEF")
    parser.add_argument("--macro-lef", action="append", required=True, help="SRAM LEF, once for each")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the IR run's currents")
    args = parser.parse_args()

    run = pathlib.Path(args.run)
    limits, database = read_limits(args.tech_lef)
    macros = read_macro_pins([args.cell_lef] + args.macro_lef)
    shapes, placed_vias = read_def(args.def_file, macros, database)

    print(f"Currents of {run}/ir times {args.scale:g}; limits from {args.tech_lef}")
    print(f"{'Net':4} {'Layer':10} {'Shape':10} {'Limit':>12} {'Judged':>8} {'Worst':>7}  Place")
    failed = []
    order = {name: index for index, name in enumerate(LAYERS + tuple(CUTS.values()))}
    for net in NETS:
        worst, counts, pins, total, expected, area_reading = judge_net(net, run, shapes, placed_vias, limits,
                                                                       database, args.scale)
        for layer in order:
            if not any(key[0] == layer for key in worst):
                failed.append(f"{net} {layer}: nothing judged")
        for key in sorted(worst, key=lambda key: (order[key[0]], key[1])):
            ratio, detail = worst[key]
            unit = "mA/cut" if key[0] in CUTS.values() else "mA/um"
            print(f"{net:4} {key[0]:10} {key[1]:10} {limits[key[0]]:5g} {unit:6} {counts[key]:8d} {ratio:7.3f}  "
                  f"{detail}")
            if ratio > 1.0:
                failed.append(f"{net} {key[0]} {key[1]}: {ratio:.3f} of the limit, {detail}")
        print(f"{net:4} pins carry {1e3 * total:.2f} mA in the IR run, its power gives {1e3 * expected:.2f} mA: "
              + ", ".join(f"({x:g}, {y:g}) {1e3 * current:.2f} mA" for x, y, current in pins))
        print(f"{net:4} note: read per um2 of cut area instead of per cut, the worst vias would be "
              + ", ".join(f"{layer} {ratio:.3f} ({place})" for layer, (ratio, place) in
                          sorted(area_reading.items(), key=lambda item: order[item[0]])))
    if failed:
        for item in failed:
            print(f"FAIL {item}")
        print("current density: FAIL")
        return 1
    print("current density: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
