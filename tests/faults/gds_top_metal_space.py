#!/usr/bin/env python3
# =============================================================================
# gds_top_metal_space.py  planted case of the top-metal check
# =============================================================================
"""Copy a GDS with a TopMetal2 line 2 um beside the south VSS ring.

The line is 3 um wide and 100 um long, at x from 1,000 to 1,100 um, with
its lower edge 2 um above the inner ring's upper edge (the core's lower
edge less the ring's 2 um offset). It keeps the plain TopMetal2 spacing
(TM2.b, 2 um), and breaks the kit's 5 um beside a line wider than 5 um over
a run of more than 50 um (TM2.bR). Needs the klayout Python module.
"""

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--top", default="htd")
    parser.add_argument("--core-y", type=float, default=30.24, help="the core's lower edge, um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"ERROR: no cell {args.top} in {args.gds}")
        return 2
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        print(f"ERROR: no TopMetal2 in {args.gds}")
        return 2
    ring_top = args.core_y - 2.0
    line = db.DBox(1000.0, ring_top + 2.0, 1100.0, ring_top + 5.0)
    # The line must touch no other TopMetal2 shape, or it would join it.
    clear = db.Region(top.begin_shapes_rec(layer)) & db.Region(line.enlarged(1.0, 1.0).to_itype(layout.dbu))
    if not clear.is_empty():
        print(f"ERROR: TopMetal2 already lies within 1 um of the planted line {line}")
        return 2
    top.shapes(layer).insert(line)
    layout.write(args.output)
    print(f"TopMetal2 line {line} added to {args.top}, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
