#!/usr/bin/env python3
# =============================================================================
# grid_budget.py  power-grid currents, layer drops and Metal5 track cost
# =============================================================================

import argparse
import collections
import csv
import heapq
import pathlib
import re
import subprocess
import sys

NETS = ("VDD", "VSS")
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
CUTS = {("Metal1", "Metal2"): "Via1", ("Metal2", "Metal3"): "Via2", ("Metal3", "Metal4"): "Via3",
        ("Metal4", "Metal5"): "Via4", ("Metal5", "TopMetal1"): "TopVia1",
        ("TopMetal1", "TopMetal2"): "TopVia2"}
LEVELS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")


def fail(message):
    raise SystemExit(f"grid_budget: {message}")


def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return path


def unparsed(path, number, line):
    fail(f"{path}:{number}: cannot parse: {line.strip()[:120]}")


# -----------------------------------------------------------------------------
# Kit and grid settings
# -----------------------------------------------------------------------------

def read_tech_lef(path):
    layers = {}
    current = None
    spacing_rows = None
    for line in open(need(path)):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "LAYER" and len(words) == 2 and current is None:
            current = layers.setdefault(words[1], {})
        elif words[0] == "END" and current is not None and len(words) == 2 and words[1] in layers:
            current = None
            spacing_rows = None
        elif current is None:
            continue
        elif words[:2] == ["RESISTANCE", "RPERSQ"]:
            current["rpersq"] = float(words[2])
        elif words[0] == "RESISTANCE":
            current["rcut"] = float(words[1])
        elif words[0] == "PITCH":
            current["pitch"] = float(words[1])
        elif words[0] == "WIDTH" and len(words) == 3 and words[2] == ";":
            current["width"] = float(words[1])
        elif words[0] == "PARALLELRUNLENGTH":
            spacing_rows = current.setdefault("spacing", [])
        elif words[0] == "WIDTH" and spacing_rows is not None:
            values = [float(value) for value in words[1:] if value != ";"]
            spacing_rows.append((values[0], values[1:]))
            if words[-1] == ";":
                spacing_rows = None
    for name in LAYERS:
        if "rpersq" not in layers.get(name, {}):
            fail(f"{path}: no RESISTANCE RPERSQ for {name}")
    for name in CUTS.values():
        if "rcut" not in layers.get(name, {}):
            fail(f"{path}: no RESISTANCE for {name}")
    return layers


def spacing(layer, width):
    rows = [row for row in layer["spacing"] if row[0] <= width]
    return rows[-1][1][-1]


def read_pdn(path):
    stripes = []
    rings = []
    for number, line in enumerate(open(need(path)), 1):
        words = line.split()
        if not words or words[0] not in ("add_pdn_stripe", "add_pdn_ring"):
            continue
        options = dict(re.findall(r"-(\w+)\s+(\{[^}]*\}|\S+)", line))
        options = {key: value.strip("{}").split() for key, value in options.items()}
        try:
            if words[0] == "add_pdn_ring":
                rings.append({"grid": options["grid"][0], "layers": options["layers"],
                              "width": float(options["widths"][0])})
            else:
                stripes.append({"grid": options["grid"][0], "layer": options["layer"][0],
                                "width": float(options["width"][0]),
                                "pitch": float(options["pitch"][0]) if "pitch" in options else None})
        except (KeyError, ValueError, IndexError):
            unparsed(path, number, line)
    if not stripes:
        fail(f"{path}: no add_pdn_stripe")
    return stripes, rings


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(need(path)):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no MACRO SIZE in the macro LEFs")
    return sizes


# -----------------------------------------------------------------------------
# Final DEF
# -----------------------------------------------------------------------------

COMPONENT = re.compile(r"^\s+- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;$")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$")
TRACKS = re.compile(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;$")
VIA = re.compile(r"^\s+- (\S+) .*\+ LAYERS (\S+) (\S+) (\S+) .*\+ ROWCOL (\d+) (\d+)\s+;$")
SWIRE = re.compile(r"^\s+(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) "
                   r"(?:\( (\S+) (\S+) \)|(\S+))\s*;?$")


def read_def(path):
    design = {"cells": {}, "rows": [], "tracks": {}, "vias": {}, "wires": collections.defaultdict(list),
              "via_use": collections.defaultdict(collections.Counter)}
    section = None
    net = None
    for number, line in enumerate(open(need(path)), 1):
        if line.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = int(line.split()[3])
            continue
        if line.startswith("ROW "):
            match = ROW.match(line)
            if not match:
                unparsed(path, number, line)
            design["rows"].append(int(match.group(2)))
            continue
        if line.startswith("TRACKS "):
            match = TRACKS.match(line)
            if not match:
                unparsed(path, number, line)
            axis, start, count, step, layer = match.groups()
            design["tracks"][(layer, axis)] = (int(start), int(count), int(step))
            continue
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == section:
            section = None
            continue
        if section == "VIAS":
            match = VIA.match(line)
            if not match:
                unparsed(path, number, line)
            name, bottom, cut, top, rows, columns = match.groups()
            design["vias"][name] = (bottom, cut, top, int(rows) * int(columns))
        elif section == "COMPONENTS":
            match = COMPONENT.match(line)
            if not match:
                unparsed(path, number, line)
            name, master, x, y, _ = match.groups()
            design["cells"][name.replace("\\", "")] = (master, int(x), int(y))
        elif section == "SPECIALNETS":
            if words[0] == "-":
                net = words[1]
                continue
            if words[0] == ";" or (words[0] == "+" and words[1] == "USE"):
                continue
            match = SWIRE.match(line)
            if not match:
                unparsed(path, number, line)
            layer, width, shape, x0, y0, x1, y1, via = match.groups()
            if via:
                design["via_use"][net][via] += 1
            else:
                design["wires"][(net, layer)].append((int(width), shape, int(x0), int(y0), int(x1), int(y1)))
    if "dbu" not in design:
        fail(f"{path}: no UNITS")
    if not design["cells"]:
        fail(f"{path}: no COMPONENTS")
    return design


# -----------------------------------------------------------------------------
# Regions from the macro rows
# -----------------------------------------------------------------------------

def regions(design, sizes, row_height):
    dbu = design["dbu"]
    macros = []
    for name, (master, x, y) in design["cells"].items():
        if master in sizes:
            width, height = sizes[master]
            macros.append((name, x / dbu, y / dbu, x / dbu + width, y / dbu + height))
    if not macros:
        fail("no macro of the macro LEFs is placed in the DEF")

    # Macro rows by overlap of height, rows that only touch kept apart
    rows = []
    for macro in sorted(macros, key=lambda item: item[2]):
        for row in rows:
            if macro[2] < row["y1"] - 1e-3 and macro[4] > row["y0"] + 1e-3:
                row["macros"].append(macro)
                row["y0"] = min(row["y0"], macro[2])
                row["y1"] = max(row["y1"], macro[4])
                break
        else:
            rows.append({"y0": macro[2], "y1": macro[4], "macros": [macro]})
    rows.sort(key=lambda row: -row["y1"])
    core_y0 = min([y / dbu for y in design["rows"]] + [row["y0"] for row in rows])
    core_y1 = max([y / dbu + row_height for y in design["rows"]] + [row["y1"] for row in rows])

    found = []
    top = core_y1
    bands = iter("ABCDEFGH")
    for index, row in enumerate(rows, 1):
        if row["y1"] < top - 1.0:
            found.append({"name": f"band {next(bands)}", "y0": row["y1"], "y1": top, "macros": []})
        found.append({"name": f"R{index}", "y0": row["y0"], "y1": row["y1"], "macros": row["macros"]})
        top = row["y0"]
    if top > core_y0 + 1.0:
        found.append({"name": f"band {next(bands)}", "y0": core_y0, "y1": top, "macros": []})
    return found


def region_of(found, y):
    for region in found:
        if region["y0"] - 1e-6 <= y < region["y1"] + 1e-6:
            return region["name"]
    return "outside"


# -----------------------------------------------------------------------------
# Sign-off power and IR output
# -----------------------------------------------------------------------------

def read_power(path):
    power = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            unparsed(path, 1, "\t".join(header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = (fields[1], float(fields[-1]))
            except (IndexError, ValueError):
                unparsed(path, number, line)
            if len(fields) != len(header):
                unparsed(path, number, line)
    return power


def read_ir_log(path):
    found = {}
    for line in open(need(path)):
        if ":" in line:
            key, value = (part.strip() for part in line.split(":", 1))
            found[key] = value
    try:
        return float(found["Supply voltage"].split()[0]), float(found["Worstcase IR drop"].split()[0])
    except (KeyError, ValueError):
        fail(f"{path}: no supply voltage or worst drop")


def read_pins(path):
    pins = []
    with open(need(path), newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            unparsed(path, 1, ",".join(header))
        for number, row in enumerate(reader, 2):
            try:
                instance, terminal, layer, x, y, value = row
                pins.append((instance.replace("\\", ""), f"iterm_{node_key(layer, x, y)}", float(x), float(y),
                             float(value)))
            except ValueError:
                unparsed(path, number, ",".join(row))
    return pins


def node_key(layer, x, y):
    return f"{layer.lower()}_{round(float(x) * 1000)}_{round(float(y) * 1000)}"


def node_layer(node):
    return LAYER_NAMES[node.split("_")[-3]]


LAYER_NAMES = {name.lower(): name for name in LAYERS}
NETWORK_LINE = re.compile(r"^R\d+ (ITerm|BPin)?Node_(\w+?_-?\d+_-?\d+) (ITerm|BPin)?Node_(\w+?_-?\d+_-?\d+) R=(\S+)$")


# Resistors of the network file, ITerm and BPin nodes marked by prefix
def read_network(path):
    resistors = []
    for number, line in enumerate(open(need(path)), 1):
        if line.startswith("R"):
            match = NETWORK_LINE.match(line.rstrip("\n"))
            if not match:
                unparsed(path, number, line)
            kind_a, a, kind_b, b, value = match.groups()
            a = (kind_a or "").lower() + ("_" if kind_a else "") + a.lower()
            b = (kind_b or "").lower() + ("_" if kind_b else "") + b.lower()
            resistors.append((a, b, float(value)))
        elif line.startswith("* Sinks"):
            return resistors
        elif line.strip() and not line.startswith("*"):
            unparsed(path, number, line)
    fail(f"{path}: no sinks header, so the resistor list may be cut short")


def read_raw(path):
    voltages = {}
    currents = {}
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("Variables:"):
                break
        names = []
        for number, line in enumerate(handle):
            if line.startswith("Values:"):
                break
            fields = line.split()
            if len(fields) != 3:
                unparsed(path, number, line)
            names.append(fields[1])
        values = []
        for number, line in enumerate(handle):
            if line.strip():
                values.append(float(line.split()[-1]))
    if len(values) != len(names) or not names:
        fail(f"{path}: {len(names)} variables but {len(values)} values")
    for name, value in zip(names, values):
        if name.startswith("v("):
            voltages[name[2:-1]] = value
        elif name.startswith("i("):
            currents[name[2:-1]] = value
    return voltages, currents


# -----------------------------------------------------------------------------
# Node voltages of each net
# -----------------------------------------------------------------------------

# The solver's own node voltages are not written, so the same network is
# solved again from the resistors that write_pg_spice gives, the instance
# currents (split evenly over an instance's pins on the net, at the power
# net's supply) and the supply pins' grid nodes held at the net's voltage.
def write_deck(net, run, output):
    supply, _ = read_ir_log(run / "ir" / "VDD.log")
    volts = 0.0 if net == "VSS" else supply
    power = read_power(run / "power" / "instances.tsv")
    pins = read_pins(run / "ir" / f"{net}.voltage.csv")
    resistors = read_network(output / f"{net}.sp")

    count = collections.Counter(pin[0] for pin in pins)
    feeds = []
    with open(output / f"{net}.deck.sp", "w") as deck:
        deck.write(f"* {net} grid of {run}\n")
        for index, (a, b, value) in enumerate(resistors):
            if b.startswith("bpin_"):
                feeds.append(a)
            elif a.startswith("bpin_"):
                feeds.append(b)
            else:
                deck.write(f"R{index} {a} {b} {value!r}\n")
        for index, (instance, node, x, y, value) in enumerate(pins):
            current = power.get(instance, ("", 0.0))[1] / supply / count[instance]
            if current > 0:
                ends = f"0 {node}" if net == "VSS" else f"{node} 0"
                deck.write(f"I{index} {ends} DC {current!r}\n")
        for index, node in enumerate(feeds):
            deck.write(f"V{index} {node} 0 DC {volts}\n")
        deck.write(".options klu\n.control\nset filetype=ascii\nop\n"
                   f"write {net}.raw all\nquit\n.endc\n.end\n")
    if not feeds:
        fail(f"{output}/{net}.sp: no supply pin")

    with open(output / f"{net}.deck.log", "w") as log:
        status = subprocess.run(["ngspice", "-b", f"{net}.deck.sp"], cwd=output, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    if status or not (output / f"{net}.raw").exists():
        fail(f"ngspice failed on {output}/{net}.deck.sp; see {net}.deck.log")


def category(a, b):
    layer_a = node_layer(a)
    layer_b = node_layer(b)
    if a.startswith("iterm_"):
        return layer_b
    if b.startswith("iterm_") or layer_a == layer_b:
        return layer_a
    return CUTS[tuple(sorted((layer_a, layer_b), key=LAYERS.index))]


def solve_net(net, run, network_folder):
    supply, worst_drop = read_ir_log(run / "ir" / f"{net}.log")
    ground = net == "VSS"
    voltages, sources = read_raw(network_folder / f"{net}.raw")
    drops = {node: (value if ground else supply - value) for node, value in voltages.items()}

    # Check against the sign-off's pin voltages and branch currents
    pins = read_pins(run / "ir" / f"{net}.voltage.csv")
    mismatch = max(abs(voltages[pin[1]] - pin[4]) for pin in pins)
    if mismatch > 5e-6:
        fail(f"{net}: pin voltages differ from the sign-off's by up to {1e6 * mismatch:.1f} uV")

    resistors = read_network(network_folder / f"{net}.sp")
    branch = {}
    for a, b, value in resistors:
        if not (a.startswith(("iterm_", "bpin_")) or b.startswith(("iterm_", "bpin_"))):
            branch[(a, b)] = abs(voltages[a] - voltages[b]) / value
    path = need(run / "ir" / f"{net}.current.csv")
    worst_error = 0.0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        next(reader)
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                unparsed(path, number, ",".join(row))
            key = (node_key(*row[0:3]), node_key(*row[3:6]))
            current = branch.get(key, branch.get(key[::-1]))
            if current is None:
                fail(f"{path}:{number}: branch not in the network")
            if float(row[6]) > 1e-6:
                worst_error = max(worst_error, abs(current - float(row[6])) / float(row[6]))
    del branch

    # Feeding branch of every node, taken in order of drop from the supply
    # pins: of the branches from nodes already taken, the one that carries
    # the most current. The order keeps the branches free of loops where
    # the solver's noise leaves neighbours at the same voltage.
    feeds = [a if b.startswith("bpin_") else b for a, b, value in resistors
             if a.startswith("bpin_") or b.startswith("bpin_")]
    adjacency = collections.defaultdict(list)
    for a, b, value in resistors:
        if not (a.startswith("bpin_") or b.startswith("bpin_")):
            adjacency[a].append((b, value))
            adjacency[b].append((a, value))
    del resistors
    parent = {}
    taken = set()
    heap = [(drops[node], node) for node in feeds]
    heapq.heapify(heap)
    while heap:
        drop, node = heapq.heappop(heap)
        if node in taken:
            continue
        taken.add(node)
        best = None
        for other, value in adjacency[node]:
            if other in taken:
                current = (drop - drops[other]) / value
                if best is None or current > best[1]:
                    best = (other, current)
            else:
                heapq.heappush(heap, (drops[other], other))
        if best and node not in feeds:
            parent[node] = (best[0], best[1], LEVELS.index(category(node, best[0])))
    del adjacency

    sources = {feeds[int(name[1:])]: value for name, value in sources.items() if name.startswith("v")}
    return {"supply": supply, "worst_drop": worst_drop, "drops": drops, "parent": parent, "pins": pins,
            "mismatch": mismatch, "branch_error": worst_error, "sources": sources}


def walk(solution, node):
    drops = solution["drops"]
    levels = [0.0] * len(LEVELS)
    seen = set()
    while node in solution["parent"]:
        if node in seen:
            fail(f"feeding branches loop at {node}")
        seen.add(node)
        upstream, current, level = solution["parent"][node]
        levels[level] += drops[node] - drops[upstream]
        node = upstream
    return levels


# Drop by level averaged over the pins by their current. Each branch counts
# with the weight of the pins that it feeds.
def mean_levels(solution, weights):
    drops = solution["drops"]
    parent = solution["parent"]
    waiting = collections.Counter(link[0] for link in parent.values())
    carried = collections.defaultdict(float, weights)
    queue = collections.deque(node for node in drops if waiting[node] == 0)
    levels = [0.0] * len(LEVELS)
    done = 0
    while queue:
        node = queue.popleft()
        done += 1
        if node not in parent:
            continue
        upstream, current, level = parent[node]
        levels[level] += carried[node] * (drops[node] - drops[upstream])
        carried[upstream] += carried[node]
        waiting[upstream] -= 1
        if waiting[upstream] == 0:
            queue.append(upstream)
    if done != len(drops):
        fail(f"{len(drops) - done} nodes lie on loops of feeding branches")
    total = sum(weights.values())
    return [value / total for value in levels]


# -----------------------------------------------------------------------------
# Metal5 tracks under the straps
# -----------------------------------------------------------------------------

def track_cost(design, layers, found, layer_name="Metal5"):
    dbu = design["dbu"]
    if (layer_name, "Y") not in design["tracks"]:
        fail(f"no {layer_name} Y tracks in the DEF")
    start, count, step = design["tracks"][(layer_name, "Y")]
    layer = layers[layer_name]
    tracks = [start + index * step for index in range(count)]
    straps = []
    for net in NETS:
        for width, shape, x0, y0, x1, y1 in design["wires"].get((net, layer_name), []):
            if y0 == y1 and shape == "STRIPE" and width > layer["width"] * dbu:
                reach = width / 2 + spacing(layer, width / dbu) * dbu + layer["width"] * dbu / 2
                straps.append((min(x0, x1), max(x0, x1), y0, reach, width))
    results = []
    for region in found:
        y0 = region["y0"] * dbu
        y1 = region["y1"] * dbu
        if region["macros"]:
            spans = [(macro[1] * dbu, macro[3] * dbu) for macro in region["macros"]]
        else:
            spans = [(min(strap[0] for strap in straps), max(strap[1] for strap in straps))]
        total = 0.0
        blocked = 0.0
        widths = collections.Counter()
        for x0, x1 in spans:
            middle = (x0 + x1) / 2
            inside = [strap for strap in straps if strap[0] <= middle <= strap[1] and y0 <= strap[2] <= y1]
            region_tracks = [track for track in tracks if y0 <= track < y1]
            lost = sum(1 for track in region_tracks if any(abs(track - strap[2]) < strap[3] for strap in inside))
            total += len(region_tracks) * (x1 - x0)
            blocked += lost * (x1 - x0)
            for strap in inside:
                widths[strap[4] / dbu] += 1
        results.append((region["name"], blocked / total if total else 0.0, dict(widths), len(spans)))
    return results


# -----------------------------------------------------------------------------
# Network files from the sign-off run's own IR scripts
# -----------------------------------------------------------------------------

def write_network(run, output):
    output.mkdir(parents=True, exist_ok=True)
    database = need(run / "layout" / "final.odb")
    for net in NETS:
        script = need(run / "ir" / f"{net}.tcl").read_text()
        if "analyze_power_grid" not in script:
            fail(f"{run}/ir/{net}.tcl has no analyze_power_grid")
        script = re.sub(r'(?m)^set ::so::odb .*$', f'set ::so::odb "{database}"', script)
        script = re.sub(r'(?m)^set ::so::here .*$', f'set ::so::here "{output}"', script)
        # write_pg_spice stops with an error while it lists the sinks, after
        # the resistors, so the sinks header marks a whole resistor list.
        script = re.sub(r"(?m)^analyze_power_grid .*$",
                        "analyze_power_grid -net $::so::net\nwrite_pg_spice -net $::so::net $::so::stem.sp", script)
        tcl = output / f"{net}.network.tcl"
        tcl.write_text(script)
        with open(output / f"{net}.network.log", "w") as log:
            subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(tcl)],
                           cwd=output, stdout=log, stderr=subprocess.STDOUT)
        if "Worstcase IR drop" not in (output / f"{net}.network.log").read_text():
            fail(f"no IR result in {output}/{net}.network.log")
        read_network(output / f"{net}.sp")

        write_deck(net, run, output)
        print(f"{output}/{net}.raw written")


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def report(args):
    run = pathlib.Path(args.run)
    ir_folder = run / "ir"
    layers = read_tech_lef(args.tech_lef)
    stripes, rings = read_pdn(args.pdn)
    sizes = read_macro_sizes(args.macro_lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    power = read_power(run / "power" / "instances.tsv")
    supply, _ = read_ir_log(ir_folder / "VDD.log")
    row_height = 3.78
    found = regions(design, sizes, row_height)

    missing = [name for name in power if name not in design["cells"]]
    if missing:
        fail(f"{len(missing)} powered instances are not in the DEF, first {missing[0]}")

    # Region currents
    print(f"Supply {supply:.2f} V (from {ir_folder}/VDD.log)")
    print(f"\n{'Region':8} {'y from':>8} {'y to':>8} {'cells mW':>9} {'macros mW':>9} {'mA':>7} {'share':>6}  macros")
    totals = collections.defaultdict(lambda: [0.0, 0.0])
    grand = sum(watts for _, watts in power.values())
    for name, (cell, watts) in power.items():
        master, x, y = design["cells"][name]
        if master in sizes:
            width, height = sizes[master]
            key = region_of(found, y / dbu + height / 2)
            totals[key][1] += watts
        else:
            key = region_of(found, y / dbu + row_height / 2)
            totals[key][0] += watts
    for region in found:
        cells, macros = totals[region["name"]]
        names = " ".join(sorted(macro[0].split(".")[0] for macro in region["macros"]))
        print(f"{region['name']:8} {region['y0']:8.2f} {region['y1']:8.2f} {1e3 * cells:9.2f} {1e3 * macros:9.2f} "
              f"{1e3 * (cells + macros) / supply:7.2f} {100 * (cells + macros) / grand:5.1f}%  {names}")
    print(f"{'total':8} {'':8} {'':8} {1e3 * sum(v[0] for v in totals.values()):9.2f} "
          f"{1e3 * sum(v[1] for v in totals.values()):9.2f} {1e3 * grand / supply:7.2f}")

    # Current by name prefix, for the named part of the netlist
    groups = collections.Counter()
    for name, (cell, watts) in power.items():
        head = re.split(r"[./]", name)[0]
        if re.fullmatch(r"_\d+_", head):
            head = "(unnamed)"
        elif not head.startswith("u_"):
            head = "(" + re.sub(r"[_\d]+$", "", re.sub(r"_\d.*$", "", head)) + ")"
        elif cell in sizes:
            head = "macro " + head
        groups[head] += watts
    print(f"\n{'Group':28} {'mW':>8} {'mA':>7}")
    for head, watts in groups.most_common():
        if watts > 0.002 * grand:
            print(f"{head:28} {1e3 * watts:8.2f} {1e3 * watts / supply:7.2f}")

    # Resistance of each grid level
    print("\nStraps and rails (pdn.tcl, technology LEF; straps of each net counted in the DEF)")
    print(f"{'Grid':6} {'Layer':10} {'Width':>6} {'Pitch':>7} {'ohm/sq':>7} {'ohm/um':>8} {'ohm/pitch':>10} "
          f"{'VDD':>5} {'VSS':>5}")
    for stripe in stripes:
        layer = layers[stripe["layer"]]
        per_um = layer["rpersq"] / stripe["width"]
        pitch = stripe["pitch"] or row_height
        counts = []
        shared = sum(1 for other in stripes if other["layer"] == stripe["layer"]) > 1
        for net in [] if shared else NETS:
            lines = set()
            for width, shape, x0, y0, x1, y1 in design["wires"].get((net, stripe["layer"]), []):
                if width == round(stripe["width"] * dbu) and shape in ("STRIPE", "FOLLOWPIN"):
                    lines.add(x0 if x0 == x1 else y0)
            counts.append(len(lines))
        print(f"{stripe['grid']:6} {stripe['layer']:10} {stripe['width']:6.2f} {pitch:7.2f} "
              f"{layer['rpersq']:7.4f} {per_um:8.5f} {per_um * pitch:10.4f} "
              + (f"{counts[0]:5d} {counts[1]:5d}" if counts else "  shared"))
    for ring in rings:
        for name in ring["layers"]:
            layer = layers[name]
            print(f"{'ring':6} {name:10} {ring['width']:6.2f} {'':7} {layer['rpersq']:7.4f} "
                  f"{layer['rpersq'] / ring['width']:8.5f}")
    print(f"\nGrid vias (DEF), {'cuts':>4} {'ohm/cut':>7} {'ohm':>7} {'uses VDD':>8} {'uses VSS':>8}")
    for name, (bottom, cut, top, cuts) in sorted(design["vias"].items(), key=lambda item: LEVELS.index(item[1][1])):
        rcut = layers[cut]["rcut"]
        uses = [design["via_use"][net][name] for net in NETS]
        print(f"{name:34} {cuts:4d} {rcut:7.2f} {rcut / cuts:7.3f} {uses[0]:8d} {uses[1]:8d}")

    # Metal5 tracks under the straps
    print("\nMetal5 tracks lost to the straps (width + spacing + half a signal wire each side)")
    for name, fraction, widths, spans in track_cost(design, layers, found):
        detail = ", ".join(f"{count} of {width:g} um" for width, count in sorted(widths.items()))
        print(f"{name:8} {100 * fraction:5.1f}%  over {spans} span(s), straps {detail}")

    # Current across the bands by layer, summed over cuts every 250 um
    print("\nHorizontal branch current across each band (sign-off current files, mean of the cuts)")
    cuts = [500.0 + 250.0 * index for index in range(9)]
    for net in NETS:
        path = need(ir_folder / f"{net}.current.csv")
        crossing = collections.defaultdict(float)
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            next(reader)
            for number, row in enumerate(reader, 2):
                if len(row) != 7:
                    unparsed(path, number, ",".join(row))
                if row[0] != row[3] or row[2] != row[5]:
                    continue
                x0, x1 = sorted((float(row[1]), float(row[4])))
                name = region_of(found, float(row[2]))
                crossing[(name, row[0])] += float(row[6]) * sum(1 for cut in cuts if x0 < cut <= x1) / len(cuts)
        for region in found:
            if region["macros"]:
                continue
            total = sum(value for (name, layer), value in crossing.items() if name == region["name"])
            shares = ", ".join(f"{layer} {1e3 * value:.2f} mA ({100 * value / total:.1f}%)"
                               for (name, layer), value in sorted(crossing.items(), key=lambda item: -item[1])
                               if name == region["name"] and value > 0.01 * total)
            print(f"{net} {region['name']}: {shares}")

    # Drop by level
    if not args.network:
        print("\nNo --network folder: drop by level left out")
        return 0
    for net in NETS:
        solution = solve_net(net, run, pathlib.Path(args.network))
        drops = solution["drops"]
        pins = [pin for pin in solution["pins"] if pin[1] in drops]
        worst = max(pins, key=lambda pin: drops[pin[1]])
        print(f"\n{net}: pin voltages within {1e6 * solution['mismatch']:.2f} uV of the sign-off's, "
              f"branch currents over 1 uA within {100 * solution['branch_error']:.3f}%; "
              f"worst {1e3 * drops[worst[1]]:.3f} mV at ({worst[2]:.1f}, {worst[3]:.1f}) {worst[0]}, "
              f"sign-off {1e3 * solution['worst_drop']:.2f} mV")
        feeds = sorted(solution["sources"].items())
        print("Supply pin currents: " + ", ".join(
            f"({int(name.split('_')[-2]) / 1000:g}, {int(name.split('_')[-1]) / 1000:g}) {1e3 * abs(value):.1f} mA"
            for name, value in feeds))

        table = [("worst", walk(solution, worst[1]))]
        for region in found:
            inside = [pin for pin in pins if region_of(found, pin[3]) == region["name"]]
            if inside:
                table.append((region["name"], walk(solution, max(inside, key=lambda pin: drops[pin[1]])[1])))
        weights = collections.defaultdict(float)
        for pin in pins:
            weights[pin[1]] += power.get(pin[0], ("", 0.0))[1]
        table.append(("mean", mean_levels(solution, weights)))
        del solution, drops, weights
        print(f"{'Level':10}" + "".join(f"{title:>10}" for title, _ in table) + "   (mV; mean weighted by current)")
        for index, level in enumerate(LEVELS):
            if any(values[index] > 5e-7 for _, values in table):
                print(f"{level:10}" + "".join(f"{1e3 * values[index]:10.3f}" for _, values in table))
        print(f"{'total':10}" + "".join(f"{1e3 * sum(values):10.3f}" for _, values in table))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Power-grid currents by region, drop by level and "
                                     "Metal5 track cost, from a sign-off run's power and IR output")
    commands = parser.add_subparsers(dest="command", required=True)

    network = commands.add_parser("network", help="write and solve each net's resistor network "
                                  "(OpenROAD, ngspice)")
    network.add_argument("run", help="sign-off run folder, for example build/signoff_r09/htd")
    network.add_argument("output", help="scratch folder for the networks and their solutions")

    budget = commands.add_parser("report", help="print the figures")
    budget.add_argument("run", help="sign-off run folder, for example build/signoff_r09/htd")
    budget.add_argument("--def", dest="def_file", required=True, help="final DEF of the same layout")
    budget.add_argument("--tech-lef", required=True, help="the platform's technology LEF")
    budget.add_argument("--macro-lef", action="append", required=True, help="SRAM LEF, once for each")
    budget.add_argument("--pdn", required=True, help="flow/pdn.tcl")
    budget.add_argument("--network", help="folder of the network files written by 'network'")

    args = parser.parse_args()
    if args.command == "network":
        write_network(pathlib.Path(args.run).resolve(), pathlib.Path(args.output).resolve())
        return 0
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
