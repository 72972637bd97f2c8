#!/usr/bin/env python3
"""Compare two DEF files of one block as a metal-only ECO must leave them.

The die, rows, tracks, components (every cell with its master, place and
orientation), pins and special nets (the supply grid) must be equal. Among
the regular nets, only those named with --nets may change their
connections. The script lists the nets whose routing changed and the
routing and cut layers on which any of their shapes changed, which are the
masks that the change needs.

Exit status 0 when the layouts differ as a metal-only ECO may, 1 when they
do not, 2 when a file cannot be read.
"""

import argparse
import collections
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "VIAS")
HEADER_KEYS = ("DIEAREA", "ROW", "TRACKS", "GCELLGRID", "UNITS", "DESIGN")


def read_def(path):
    """Header statements, and each section's entries by name."""
    header = []
    sections = {}
    current = None
    entries = None
    entry = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if current is None:
                word = text.split()[0]
                if word in SECTIONS:
                    current = word
                    entries = collections.OrderedDict()
                    entry = None
                elif word in HEADER_KEYS:
                    header.append(text)
                continue
            if text == "END " + current:
                if entry is not None:
                    raise ValueError(f"{path}: entry {entry[0]} of {current} has no ';'")
                sections[current] = entries
                current = None
                continue
            if text.startswith("- "):
                if entry is not None:
                    raise ValueError(f"{path}: entry {entry[0]} of {current} has no ';'")
                entry = [text.split()[1], [text]]
            elif entry is None:
                raise ValueError(f"{path}: line outside an entry in {current}: {text[:60]}")
            else:
                entry[1].append(text)
            if text.endswith(";"):
                whole = " ".join(entry[1])
                if current == "BLOCKAGES":
                    # Blockages have no names: each is keyed by its text.
                    entries[whole] = entries.get(whole, 0) + 1
                elif entry[0] in entries:
                    raise ValueError(f"{path}: {current} entry {entry[0]} twice")
                else:
                    entries[entry[0]] = whole
                entry = None
    if current is not None:
        raise ValueError(f"{path}: section {current} has no END")
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in sections:
            raise ValueError(f"{path}: no {name} section")
    return header, sections


def split_net(text):
    """Connections and routing elements of one NETS entry."""
    body = text[:-1] if text.endswith(";") else text
    parts = re.split(r"\s\+\s", body)
    connections = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[0]))
    routing = []
    for part in parts[1:]:
        if part.startswith(("ROUTED", "FIXED", "COVER", "NOSHIELD")):
            for element in re.split(r"\s(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\s", " " + part + " "):
                element = " ".join(element.split())
                if element:
                    routing.append(element)
    return connections, collections.Counter(routing)


def element_layer(element):
    """Routing or cut layer of one routing element."""
    words = element.split()
    layer = words[0]
    if "RECT" in words:
        return layer
    last = words[-1]
    if last != ")" and not last.isdigit() and last != "*":
        match = re.match(r"(?i)^(top)?via(\d)", last)
        if not match:
            raise ValueError(f"via of unknown cut layer: {last}")
        return ("TopVia" if match.group(1) else "Via") + match.group(2)
    return layer


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--nets", default="", help="nets that may change connections, with commas")
    args = parser.parse_args()
    allowed = {name for name in args.nets.split(",") if name}

    try:
        header_a, before = read_def(args.before)
        header_b, after = read_def(args.after)
    except (OSError, ValueError) as error:
        print(f"ERROR: {error}")
        return 2

    problems = []
    if header_a != header_b:
        problems.append("die, rows or tracks differ")
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
        a = before.get(section, {})
        b = after.get(section, {})
        added = sorted(set(b) - set(a))
        removed = sorted(set(a) - set(b))
        changed = sorted(name for name in set(a) & set(b) if a[name] != b[name])
        for label, names in (("added", added), ("removed", removed), ("changed", changed)):
            if names:
                problems.append(f"{section}: {len(names)} {label}, first {names[0][:80]}")
        print(f"{section.lower():12s} {len(a)} before, {len(b)} after, "
              f"{len(added)} added, {len(removed)} removed, {len(changed)} changed")

    nets_a = before["NETS"]
    nets_b = after["NETS"]
    if set(nets_a) != set(nets_b):
        problems.append(f"NETS: {len(set(nets_a) ^ set(nets_b))} nets added or removed")
    reconnected = []
    rerouted = []
    layers = collections.Counter()
    length_change = 0
    try:
        for name in sorted(set(nets_a) & set(nets_b)):
            if nets_a[name] == nets_b[name]:
                continue
            conn_a, route_a = split_net(nets_a[name])
            conn_b, route_b = split_net(nets_b[name])
            if conn_a != conn_b:
                reconnected.append(name)
                if name not in allowed:
                    problems.append(f"NETS: {name} changed its connections")
            if route_a != route_b:
                changed = (route_a - route_b) + (route_b - route_a)
                rerouted.append((name, sum(changed.values()), sum(route_a.values())))
                for element in changed:
                    layers[element_layer(element)] += changed[element]
    except ValueError as error:
        print(f"ERROR: {error}")
        return 2
    missing = sorted(allowed - set(reconnected))
    if missing:
        problems.append(f"NETS: {', '.join(missing)} kept their connections")

    print(f"nets         {len(nets_a)}, {len(reconnected)} reconnected: {', '.join(reconnected) or 'none'}")
    print(f"rerouted     {len(rerouted)} nets, shapes removed or added against the net's shapes before:")
    rerouted.sort(key=lambda item: (-item[1], item[0]))
    for name, count, total in rerouted[:40]:
        print(f"  {name:32s} {count:6d} of {total}")
    if len(rerouted) > 40:
        print(f"  and {len(rerouted) - 40} more")
    order = sorted(layers, key=lambda n: (n.startswith(("Via", "TopVia")), n))
    print("changed shapes by layer: " + (", ".join(f"{n} {layers[n]}" for n in order) or "none"))
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        return 1
    print("compare_metal_eco: only metal and via shapes of signal nets changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
