#!/usr/bin/env python3
# =============================================================================
# splice.py  reference module from RTL and an earlier block
# =============================================================================

import argparse
import pathlib
import re
import sys

# The fragment's first and last lines are lines that the earlier and the
# current RTL share. Each must occur exactly once in the RTL, so an edit near
# the block stops the proof instead of splicing at the wrong place.


def fail(message):
    sys.exit(f"splice: {message}")


def main():
    parser = argparse.ArgumentParser(description="replace a marked block and rename the module")
    parser.add_argument("rtl", type=pathlib.Path, help="current RTL file")
    parser.add_argument("fragment", type=pathlib.Path, help="earlier block, banner first")
    parser.add_argument("module", help="name of the reference module")
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    lines = args.rtl.read_text().splitlines(keepends=True)
    block = args.fragment.read_text().splitlines(keepends=True)

    # Fragment without its banner
    while block and block[0].startswith("//"):
        block.pop(0)
    while block and not block[0].strip():
        block.pop(0)
    if len(block) < 2:
        fail(f"{args.fragment}: no block after the banner")

    # Block in the RTL
    positions = []
    for marker in (block[0], block[-1]):
        found = [number for number, line in enumerate(lines) if line == marker]
        if len(found) != 1:
            fail(f"{args.rtl}: {len(found)} lines equal to {marker.strip()!r}, 1 expected")
        positions.append(found[0])
    first, last = positions
    if first >= last:
        fail(f"{args.rtl}: {block[-1].strip()!r} comes before {block[0].strip()!r}")
    if lines[first:last + 1] == block:
        fail(f"{args.rtl}: the block already equals {args.fragment}")
    lines[first:last + 1] = block

    # Module name
    headers = [number for number, line in enumerate(lines) if re.match(r"module \w+\b", line)]
    if len(headers) != 1:
        fail(f"{args.rtl}: {len(headers)} module headers, 1 expected")
    lines[headers[0]] = re.sub(r"module \w+", f"module {args.module}", lines[headers[0]], count=1)

    args.output.write_text("".join(lines))
    print(f"splice: {args.output}, {last - first + 1} lines replaced by {len(block)}")


if __name__ == "__main__":
    main()
