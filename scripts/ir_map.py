#!/usr/bin/env python3
# =============================================================================
# ir_map.py  IR drop map and hot-spot regions from a sign-off run
# =============================================================================

import argparse
import csv
import math
import pathlib
import struct
import sys
import zlib

import numpy

# Drop from white (none) through yellow to red (top of the scale) and black (over)
COLORS = [(0.0, (255, 255, 255)), (0.5, (255, 220, 0)), (1.0, (220, 0, 0))]
OVER = (0, 0, 0)
EMPTY = (200, 200, 200)
HOTSPOT = (0, 90, 255)
INK = (0, 0, 0)
FRAME = (90, 90, 90)

# Picture layout in pixels
TILE_PIXELS = 3
MARGIN = 20
AXIS = 44
TITLE = 16
TEXT = 14
SMALL = 12

# The built-in font draws V like a U and gives % pin-prick dots, so both get
# outlines of their own, in the font's 500 x 700 cell
SHAPES = {
    "V": [[(0, 700), (100, 700), (250, 175), (400, 700), (500, 700), (300, 0), (200, 0)]],
    "%": [[(0, 0), (110, 0), (500, 700), (390, 700)],
          [(0, 540), (160, 540), (160, 700), (0, 700)],
          [(340, 0), (500, 0), (500, 160), (340, 160)]],
}


def paint(fractions):
    stops = [stop for stop, _ in COLORS]
    channels = [numpy.interp(fractions, stops, [rgb[i] for _, rgb in COLORS]) for i in range(3)]
    pixels = numpy.rint(numpy.stack(channels, axis=-1))
    pixels[fractions > 1.0] = OVER
    pixels[numpy.isnan(fractions)] = EMPTY
    return pixels.astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + row.tobytes() for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    pathlib.Path(path).write_bytes(png)


def load_klayout():
    try:
        import klayout.db
    except ImportError:
        raise SystemExit("ir_map: the picture's lettering needs the klayout Python module, "
                         "which this interpreter lacks; run the script with $PYTHON_EXE")
    return klayout.db


class Canvas:
    def __init__(self, width, height, db):
        self.pixels = numpy.full((height, width, 3), 255, numpy.uint8)
        self.db = db
        self.font = db.TextGenerator.default_generator()
        self.cap = self.font.glyph(ord("A")).bbox().height()

    def fill(self, left, top, width, height, rgb):
        self.pixels[max(top, 0):top + height, max(left, 0):left + width] = rgb

    def outline(self, left, top, width, height, rgb, thickness=1):
        self.fill(left, top, width, thickness, rgb)
        self.fill(left, top + height - thickness, width, thickness, rgb)
        self.fill(left, top, thickness, height, rgb)
        self.fill(left + width - thickness, top, thickness, height, rgb)

    # The built-in font has capitals only. Lower case is set as smaller
    # capitals, so that mV and um do not read as MV and UM.
    def glyphs(self, text):
        region = self.db.Region()
        advance = 0
        for char in text:
            scale = 0.8 if char.islower() else 1.0
            if char.upper() in SHAPES:
                glyph = self.db.Region([self.db.Polygon([self.db.Point(x, y) for x, y in outline])
                                        for outline in SHAPES[char.upper()]])
            else:
                glyph = self.font.glyph(ord(char.upper()))
            region += glyph.transformed(self.db.ICplxTrans(scale, 0, False, advance, 0))
            advance += round(self.font.width() * scale)
        region.merge()
        return region

    def text_width(self, text, size):
        return math.ceil(self.glyphs(text).bbox().right * size / self.cap)

    def text(self, text, left, top, size, rgb=INK, anchor="left"):
        region = self.glyphs(text)
        pitch = max(1, round(self.cap / size))
        columns = region.bbox().right // pitch + 2
        rows = size + 3
        if anchor == "center":
            left -= columns // 2
        elif anchor == "right":
            left -= columns

        # Coverage of each pixel, rows from the top
        step = self.db.Vector(pitch, pitch)
        area = region.rasterize(self.db.Point(0, -2 * pitch), step, step, columns, rows)
        coverage = numpy.clip(numpy.array(area)[::-1] / pitch ** 2, 0.0, 1.0)[..., None]

        top -= 1
        clip_top, clip_left = max(0, -top), max(0, -left)
        target = self.pixels[top + clip_top:top + rows, left + clip_left:left + columns]
        coverage = coverage[clip_top:clip_top + target.shape[0], clip_left:clip_left + target.shape[1]]
        target[...] = numpy.rint(target * (1.0 - coverage) + numpy.array(rgb) * coverage)


def step_for(span, steps, most):
    return next((step for step in steps if span / step <= most), steps[-1])


def trimmed(value):
    return f"{value:.2f}".rstrip("0").rstrip(".")


# Worst drop of each tile over the instance pins of one net, in volts
def read_drops(path, ground, supply):
    count = 0
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise SystemExit(f"ir_map: {path} lacks the columns {sorted(needed)}")
        for row in reader:
            voltage = float(row["Voltage"])
            drop = voltage if ground else supply - voltage
            yield float(row["X location"]), float(row["Y location"]), drop
            count += 1
    if count == 0:
        raise SystemExit(f"ir_map: {path} holds no pins")


def draw_picture(path, db, args, maps, summary, regions, columns, rows_count, limit, full):
    panel_width, panel_height = columns * TILE_PIXELS, rows_count * TILE_PIXELS
    panel_top = MARGIN + TITLE + 14 + TITLE + 12
    lefts = [MARGIN + AXIS, MARGIN + 2 * AXIS + 20 + panel_width]
    legend_top = panel_top + panel_height + 46
    width = lefts[1] + panel_width + MARGIN + 10
    height = legend_top + 50 + 3 * TEXT + MARGIN
    canvas = Canvas(width, height, db)

    # Header
    run = f", run {args.run}" if args.run else ""
    canvas.text(f"IR drop, worst pin of each {args.tile:g} um tile{run}, supply {args.supply:.2f} V",
                MARGIN, MARGIN, TITLE)
    canvas.text(f"axes in um, x right, y up, {columns} x {rows_count} tiles of {args.tile:g} um a net",
                width - MARGIN, MARGIN, TEXT, anchor="right")

    # Panels
    span = max(columns, rows_count) * args.tile
    tick = step_for(span, [10, 20, 50, 100, 200, 250, 500, 1000, 2000, 5000], 7)
    for left, (net, (drop, x, y)) in zip(lefts, summary):
        canvas.text(f"{net}   worst drop {1000 * drop:.2f} mV ({100 * drop / args.supply:.2f} % of "
                    f"{args.supply:.2f} V) at ({x:.1f}, {y:.1f}) um", left, panel_top - TITLE - 10, TITLE)

        tiles = numpy.full((rows_count, columns), numpy.nan)
        for (column, row), value in maps[net].items():
            if 0 <= column < columns and 0 <= row < rows_count:
                tiles[row, column] = value
        block = numpy.kron(paint(tiles / full)[::-1], numpy.ones((TILE_PIXELS, TILE_PIXELS, 1), numpy.uint8))
        canvas.pixels[panel_top:panel_top + panel_height, left:left + panel_width] = block

        for x0, y0, x1, y1 in regions[net]:
            box_left = left + round(x0 / args.tile * TILE_PIXELS)
            box_right = min(left + round(x1 / args.tile * TILE_PIXELS), left + panel_width)
            box_top = max(panel_top + panel_height - round(y1 / args.tile * TILE_PIXELS), panel_top)
            box_bottom = panel_top + panel_height - round(y0 / args.tile * TILE_PIXELS)
            canvas.outline(box_left, box_top, box_right - box_left, box_bottom - box_top, HOTSPOT, 2)
        canvas.outline(left - 1, panel_top - 1, panel_width + 2, panel_height + 2, FRAME)

        # Axes
        for index in range(int(columns * args.tile // tick) + 1):
            position = left + round(index * tick / args.tile * TILE_PIXELS)
            canvas.fill(position, panel_top + panel_height + 1, 1, 5, FRAME)
            canvas.text(f"{index * tick:g}", position, panel_top + panel_height + 9, SMALL, anchor="center")
        for index in range(int(rows_count * args.tile // tick) + 1):
            position = panel_top + panel_height - round(index * tick / args.tile * TILE_PIXELS)
            canvas.fill(left - 6, position, 5, 1, FRAME)
            canvas.text(f"{index * tick:g}", left - 9, position - SMALL // 2, SMALL, anchor="right")

    # Colour scale
    label = "drop in mV"
    canvas.text(label, MARGIN, legend_top + 3, TEXT)
    bar_left = MARGIN + canvas.text_width(label, TEXT) + 16
    bar_width = 560
    fractions = (numpy.arange(bar_width) + 0.5) / bar_width
    canvas.pixels[legend_top:legend_top + 18, bar_left:bar_left + bar_width] = paint(fractions)[None]
    canvas.outline(bar_left - 1, legend_top - 1, bar_width + 2, 20, FRAME)
    full_mv = 1000 * full
    step = step_for(full_mv, [0.1, 0.2, 0.5, 1, 2, 5, 10, 20, 50, 100], 10)
    marks = [index * step for index in range(int(full_mv / step + 1e-9) + 1)]
    if full_mv - marks[-1] > 0.4 * step:
        marks.append(full_mv)
    for value in marks:
        position = bar_left + round(value / full_mv * bar_width)
        canvas.fill(position, legend_top + 19, 1, 5, FRAME)
        canvas.text(trimmed(value), position, legend_top + 27, SMALL, anchor="center")
    if limit <= full:
        position = bar_left + round(limit / full * bar_width)
        canvas.fill(position - 1, legend_top - 6, 3, 30, HOTSPOT)
        canvas.text("hot spot", position, legend_top - 20, SMALL, HOTSPOT, anchor="center")

    # Swatches
    left = bar_left + bar_width + 40
    for rgb, text in ((OVER, f"over {trimmed(full_mv)} mV, the top of the scale"),
                      (EMPTY, "no pin in the tile"),
                      (None, f"hot-spot region, {args.region:g} um")):
        if rgb:
            canvas.fill(left, legend_top, 18, 18, rgb)
            canvas.outline(left - 1, legend_top - 1, 20, 20, FRAME)
        else:
            canvas.outline(left, legend_top, 18, 18, HOTSPOT, 2)
        canvas.text(text, left + 26, legend_top + 3, TEXT)
        left += 26 + canvas.text_width(text, TEXT) + 36

    # Hot-spot criterion and count
    union = regions["VDD"] | regions["VSS"]
    canvas.text(f"hot spot: drop over {trimmed(1000 * limit)} mV ({args.limit_pct:g} % of {args.supply:.2f} V) "
                f"in a {args.tile:g} um tile, marked by its {args.region:g} um square", MARGIN, legend_top + 50, TEXT)
    shared = len(regions["VDD"] & regions["VSS"])
    canvas.text(f"hot-spot regions found: {len(union)} (VDD {len(regions['VDD'])}, VSS {len(regions['VSS'])}, "
                f"{shared} on both)", MARGIN, legend_top + 50 + 2 * TEXT, TEXT, HOTSPOT if union else INK)

    write_png(path, canvas.pixels)
    return width, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_folder", help="the ir folder of a sign-off run")
    parser.add_argument("--supply", type=float, help="supply voltage, default the one in VDD.log")
    parser.add_argument("--limit-pct", type=float, default=1.6, help="drop limit at the workload's power")
    parser.add_argument("--tile", type=float, default=10.0, help="map tile in um")
    parser.add_argument("--scale-mv", type=float, help="drop at full red, default the limit")
    parser.add_argument("--png", help="picture of both nets side by side")
    parser.add_argument("--hotspots", help="Tcl file of regions over the limit, for the hot-spot stage")
    parser.add_argument("--region", type=float, default=150.0, help="hot-spot region in um")
    parser.add_argument("--run", default="", help="name of the run, for the Tcl file and the picture")
    parser.add_argument("--box", action="append", default=[], metavar="X0,Y0,X1,Y1",
                        help="print the worst drop inside this box in um, once for each box")
    args = parser.parse_args()
    db = load_klayout() if args.png else None

    folder = pathlib.Path(args.ir_folder)
    if args.supply is None:
        log = folder / "VDD.log"
        found = [line.split(":")[1].split()[0] for line in log.read_text().splitlines()
                 if line.startswith("Supply voltage")] if log.exists() else []
        if not found:
            raise SystemExit(f"ir_map: no supply voltage in {log}")
        args.supply = float(found[0])
    limit = args.supply * args.limit_pct / 100.0
    try:
        boxes = [tuple(float(value) for value in box.split(",")) for box in args.box]
    except ValueError:
        raise SystemExit(f"ir_map: a box is not X0,Y0,X1,Y1: {args.box}")
    if any(len(box) != 4 for box in boxes):
        raise SystemExit(f"ir_map: a box is not X0,Y0,X1,Y1: {args.box}")
    maps = {}
    extent = [0.0, 0.0]
    summary = []
    for net, ground in (("VDD", False), ("VSS", True)):
        path = folder / f"{net}.voltage.csv"
        if not path.exists():
            raise SystemExit(f"ir_map: {path} is missing")
        tiles = {}
        worst = (-math.inf, 0.0, 0.0)
        box_worst = [(-math.inf, 0.0, 0.0)] * len(boxes)
        for x, y, drop in read_drops(path, ground, args.supply):
            for index, (x0, y0, x1, y1) in enumerate(boxes):
                if x0 <= x <= x1 and y0 <= y <= y1 and drop > box_worst[index][0]:
                    box_worst[index] = (drop, x, y)
            key = (int(x // args.tile), int(y // args.tile))
            if drop > tiles.get(key, -math.inf):
                tiles[key] = drop
            if drop > worst[0]:
                worst = (drop, x, y)
            extent[0] = max(extent[0], x)
            extent[1] = max(extent[1], y)
        maps[net] = tiles
        summary.append((net, worst))
        print(f"{net}: worst drop {1000 * worst[0]:.2f} mV ({100 * worst[0] / args.supply:.3f}%) "
              f"at ({worst[1]:.1f}, {worst[2]:.1f}) um, limit {1000 * limit:.2f} mV")
        for box, (drop, x, y) in zip(boxes, box_worst):
            if drop == -math.inf:
                raise SystemExit(f"ir_map: no {net} pin inside the box {box}")
            print(f"{net}: worst drop inside ({box[0]:g}, {box[1]:g}) to ({box[2]:g}, {box[3]:g}) um "
                  f"{1000 * drop:.2f} mV at ({x:.1f}, {y:.1f}) um")

    columns = int(extent[0] // args.tile) + 1
    rows_count = int(extent[1] // args.tile) + 1

    # Hot-spot regions of each net
    regions = {}
    for net in ("VDD", "VSS"):
        regions[net] = set()
        for (column, row), drop in maps[net].items():
            if drop > limit:
                x = (column * args.tile) // args.region * args.region
                y = (row * args.tile) // args.region * args.region
                regions[net].add((x, y, x + args.region, y + args.region))

    if args.png:
        full = args.scale_mv / 1000.0 if args.scale_mv else limit
        width, height = draw_picture(args.png, db, args, maps, summary, regions, columns, rows_count, limit, full)
        print(f"picture {args.png}: {width} x {height} pixels, VDD left, VSS right, each {columns} x {rows_count} "
              f"tiles of {args.tile:g} um, white 0 to red at {1000 * full:.2f} mV, black over")

    if args.hotspots:
        union = regions["VDD"] | regions["VSS"]
        lines = [
            "# " + "=" * 77,
            "# hotspots.tcl  IR hot-spot regions, written by scripts/ir_map.py",
            "# " + "=" * 77,
            "",
            f"# Generated file: regions in um as {{x0 y0 x1 y1}} where the drop of the",
            f"# sign-off IR run {args.run or 'named on the command line'} exceeded {1000 * limit:.2f} mV.",
            "# Edit by rerunning the generator, not by hand.",
            "set hotspot_regions {" + " ".join("{%g %g %g %g}" % region for region in sorted(union)) + "}",
        ]
        pathlib.Path(args.hotspots).write_text("\n".join(lines) + "\n")
        print(f"{len(union)} hot-spot regions written to {args.hotspots}")

    over = [net for net, worst in summary if worst[0] > limit]
    print("IR " + ("FAIL " + " ".join(over) + " over the limit" if over else "PASS both nets within the limit"))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
