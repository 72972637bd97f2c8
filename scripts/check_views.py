#!/usr/bin/env python3
# =============================================================================
# check_views.py  load the hand-off views and compare their pins
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "htd"
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift", "mbist"]
CLOCKS = {"clk", "tck"}
TIMEOUT_S = 1800

# Supply pins and how each view that has them gives their kind
SUPPLY_KINDS = {
    "lef":     {"VDD": "power", "VSS": "ground"},
    "liberty": {"VDD": "power", "VSS": "ground"},
    "pg":      {"VDD": "inout", "VSS": "inout"},
    "gds":     {"VDD": "label", "VSS": "label"},
}
SUPPLIES = list(SUPPLY_KINDS["lef"])

# Ports a timing model may give without an arc: the clocks, test_mode,
# which every mode holds at one value, and scan_out, which test_mode gates
# and the func-mode model therefore holds low
UNTIMED = {"clk", "jtag_tck", "test_mode", *(f"scan_out[{bit}]" for bit in range(8))}
INPUT_ARCS = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")
OUTPUT_ARCS = ("rising_edge", "falling_edge", "combinational")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}", flush=True)


# -----------------------------------------------------------------------------
# Ports of the RTL top
# -----------------------------------------------------------------------------

# Kit cells that the RTL instantiates (the clock gate, the SRAMs) are read
# as black boxes from their Liberty.
def rtl_ports(design, work):
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
    srams = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    libraries = [kit / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [srams / f"{macro}_typ_1p20V_25C.lib" for macro in design["macros"]]
    listing = (work / "rtl_ports.txt").resolve()
    listing.unlink(missing_ok=True)
    script = (f"read_liberty -lib {' '.join(map(str, libraries))}; "
              f"read_slang -D SYNTHESIS --top {DESIGN} {' '.join(design['files'])}; "
              f"tee -q -o {listing} portlist {DESIGN}")
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, capture_output=True,
                            text=True, timeout=TIMEOUT_S)
    if result.returncode != 0 or not listing.exists():
        raise SystemExit(f"yosys could not list the ports of {DESIGN}:\n{result.stderr}")

    ports = {}
    for line in listing.read_text().splitlines():
        found = re.fullmatch(r"(input|output|inout) \[(\d+):(\d+)\] (\S+)", line.strip())
        if not found:
            if line.strip() != f"module {DESIGN}":
                raise SystemExit(f"{listing}: line not understood: {line}")
            continue
        direction, high, low, name = found.groups()
        high, low = int(high), int(low)
        if high == 0 and low == 0:
            ports[name] = direction
            continue
        for index in range(min(high, low), max(high, low) + 1):
            ports[f"{name}[{index}]"] = direction
    if not ports:
        raise SystemExit(f"{listing}: no ports")
    return ports


# -----------------------------------------------------------------------------
# OpenROAD sessions
# -----------------------------------------------------------------------------

def run_openroad(name, environment, work):
    log = work / f"{name}.log"
    command = ["openroad", "-no_splash", "-exit", "-threads", "1",
               str(ROOT / "scripts/check_views.tcl")]
    try:
        result = subprocess.run(command, env={**os.environ, **environment},
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired as error:
        output = error.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log.write_text(output)
        return name, None, log
    log.write_text(result.stdout)
    return name, result.returncode, log


def read_session(name, status, log, ports, clocks, annotation):
    if status is None:
        fail(f"{name}: openroad timed out after {TIMEOUT_S} s ({log})")
        return
    reading = None
    messages = {}
    unannotated = {}
    for line in log.read_text().splitlines():
        words = line.split()
        if line.startswith("view-begin "):
            reading = line[len("view-begin "):]
        elif line.startswith("view-end "):
            reading = None
        elif words[:1] == ["port"] and len(words) == 4:
            ports.setdefault(words[1], {})[words[2]] = words[3]
        elif words[:1] == ["clock"] and len(words) == 3:
            clocks.setdefault(words[1], set()).add(words[2])
        elif words[:1] == ["annotation"]:
            annotation.setdefault(words[1], {})[" ".join(words[2:-1])] = int(words[-1])
        elif words[:1] == ["unannotated"]:
            unannotated.setdefault(words[1], []).append(" ".join(words[2:]))
        elif reading and ("[WARNING" in line or "[ERROR" in line):
            messages.setdefault(reading, []).append(line.strip())
    for view, lines in messages.items():
        fail(f"{view}: {len(lines)} messages while read, the first: {lines[0]} ({log})")
    for view, drivers in unannotated.items():
        fail(f"{view}: {len(drivers)} loaded drivers without parasitics, the first: {drivers[0]}")
    if status != 0:
        last = [line for line in log.read_text().splitlines() if line.strip()][-1:]
        fail(f"{name}: openroad exited with {status} ({log}): {' '.join(last)}")
    if reading:
        fail(f"{reading}: not read to the end ({log})")


# -----------------------------------------------------------------------------
# Timing arcs of the models
# -----------------------------------------------------------------------------

def liberty_arcs(path):
    text = path.read_text()
    arcs = {}
    for found in re.finditer(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', text):
        depth, index = 1, found.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        if depth:
            raise RuntimeError(f"pin {found.group(1)} is not closed")
        body = text[found.end():index]
        arcs[found.group(1)] = set(re.findall(r'timing_type\s*:\s*"?(\w+)', body))
    if not arcs:
        raise RuntimeError("no pin groups")
    return arcs


def check_arcs(path, signals):
    try:
        arcs = liberty_arcs(path)
    except (OSError, RuntimeError) as error:
        fail(f"{path}: {error}")
        return
    timed = 0
    for name, direction in sorted(signals.items()):
        if name in UNTIMED or name not in arcs:
            continue
        wanted = INPUT_ARCS if direction == "input" else OUTPUT_ARCS
        if arcs[name] & set(wanted):
            timed += 1
        else:
            fail(f"{path}: {name} has no timing arc")
    print(f"{path}: {timed} signal pins with a timing arc", flush=True)


# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

def gds_labels(gds):
    layout = klayout.db.Layout()
    layout.read(str(gds))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        fail(f"{gds}: top cells {tops}, only {DESIGN} expected")
        return None
    top = layout.cell(DESIGN)
    labels = {}
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each(klayout.db.Shapes.STexts):
            labels[shape.text_string] = "label"
    return labels


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def compare(view, found, expected):
    for name in sorted(set(expected) - set(found)):
        fail(f"{view}: {name} missing")
    for name in sorted(set(found) - set(expected)):
        fail(f"{view}: {name} is not a port of {DESIGN}")
    for name in sorted(set(found) & set(expected)):
        if found[name] != expected[name]:
            fail(f"{view}: {name} is {found[name]}, {expected[name]} expected")


def main():
    parser = argparse.ArgumentParser(description="Load the hand-off views and compare their pins.")
    parser.add_argument("views", type=Path)
    parser.add_argument("--lef", type=Path, help="abstract to check in place of the folder's")
    parser.add_argument("--liberty", type=Path, action="append", default=[],
                        help="timing model to check in place of the folder's one of that name")
    parser.add_argument("--work", type=Path, help="folder for logs (default VIEWS/check)")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    work = args.work or args.views / "check"
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())

    lef = args.lef or args.views / f"{DESIGN}.lef"
    gds = args.views / f"{DESIGN}.gds"
    netlist = args.views / f"{DESIGN}.v"
    pg_netlist = args.views / f"{DESIGN}_pg.v"
    liberty = [args.views / f"{DESIGN}_{corner}.lib" for corner in CORNERS]
    for model in args.liberty:
        names = [path.name for path in liberty]
        if model.name not in names:
            raise SystemExit(f"{model}: not the name of a timing model")
        liberty[names.index(model.name)] = model
    spef = [args.views / f"{DESIGN}_{corner}.spef" for corner in CORNERS]
    sdc = {mode: args.views / f"{DESIGN}_{mode}.sdc" for mode in MODES}

    every = [gds, lef, netlist, pg_netlist, *liberty, *spef, *sdc.values()]
    missing = {path for path in every if not path.is_file() or path.stat().st_size == 0}
    for path in sorted(missing):
        fail(f"{path}: missing or empty")

    signals = rtl_ports(design, work)
    print(f"{len(signals)} port bits of {DESIGN} from the RTL top (yosys read_slang)", flush=True)

    # Sessions whose views are all present
    macros = " ".join(design["macros"])
    sessions = {
        "abstract": ({"CHECK_STEP": "abstract", "CHECK_LEF": str(lef),
                      "CHECK_LIBERTY": " ".join(map(str, liberty))}, [lef, *liberty]),
        "parasitics": ({"CHECK_STEP": "parasitics", "CHECK_NETLIST": str(pg_netlist),
                        "CHECK_SPEF": " ".join(map(str, spef))}, [pg_netlist, *spef]),
    }
    for mode, path in sdc.items():
        sessions[f"netlist_{mode}"] = ({"CHECK_STEP": "netlist", "CHECK_NETLIST": str(netlist),
                                        "CHECK_SDC": str(path)}, [netlist, path])
    runnable = {}
    for name, (environment, needs) in sessions.items():
        if missing & set(needs):
            fail(f"{name}: not run, since a view is missing")
        else:
            runnable[name] = {"CHECK_MACROS": macros, "CHECK_SUPPLIES": " ".join(SUPPLIES),
                              **environment}

    ports, clocks, annotation = {}, {}, {}
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda item: run_openroad(item[0], item[1], work),
                                runnable.items()))
    for name, status, log in results:
        read_session(name, status, log, ports, clocks, annotation)

    if gds not in missing:
        try:
            labels = gds_labels(gds)
            if labels is not None:
                ports[str(gds)] = labels
        except RuntimeError as error:
            fail(f"{gds}: {error}")

    # Pins of each view against the RTL top
    views = [(lef, "lef"), (netlist, None), (pg_netlist, "pg"), (gds, "gds")]
    views += [(path, "liberty") for path in liberty]
    for path, supplies in views:
        if path in missing:
            continue
        expected = dict(signals)
        if supplies == "gds":
            expected = {name: "label" for name in expected}
        if supplies:
            expected.update(SUPPLY_KINDS[supplies])
        if str(path) not in ports:
            fail(f"{path}: no pins listed")
            continue
        compare(path, ports[str(path)], expected)
        print(f"{path}: {len(ports[str(path)])} pins", flush=True)

    for path in liberty:
        if path not in missing:
            check_arcs(path, signals)

    for path in sdc.values():
        if path not in missing and clocks.get(str(path), set()) != CLOCKS:
            fail(f"{path}: clocks {sorted(clocks.get(str(path), []))}, {sorted(CLOCKS)} expected")
    for path in spef:
        if path not in missing:
            counts = annotation.get(str(path), {})
            if "unannotated" not in counts or "partially unannotated" not in counts:
                fail(f"{path}: no annotation report")
            elif counts["partially unannotated"]:
                fail(f"{path}: {counts['partially unannotated']} drivers partially unannotated")
            else:
                print(f"{path}: {counts['unannotated']} drivers unannotated, all without loads",
                      flush=True)

    if failures:
        print(f"check_views: {len(failures)} failures")
        return 1
    print(f"check_views: all {len(every)} views load and match the ports of {DESIGN}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
