#!/usr/bin/env python3
# =============================================================================
# gds_no_diodes.py  planted case of the strict antenna check
# =============================================================================
"""Copy a GDS without its antenna diodes.

Every instance of the antenna diode cell is taken out of the top cell, so
that the nets that the diodes protected are left as the router made them.
The strict antenna check must then report markers. Needs the klayout
Python module ($PYTHON_EXE).
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--top", default="htd")
    parser.add_argument("--cell", default="sg13g2_antennanp")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    diode = layout.cell(args.cell)
    if top is None or diode is None:
        print(f"ERROR: no cell {args.top if top is None else args.cell} in {args.gds}")
        return 2
    removed = [inst for inst in top.each_inst() if inst.cell_index == diode.cell_index()]
    if not removed:
        print(f"ERROR: {args.top} holds no {args.cell}")
        return 2
    for inst in removed:
        inst.delete()
    layout.write(args.output)
    print(f"{len(removed)} instances of {args.cell} taken out of {args.top}, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
