#!/usr/bin/env python3

import argparse
import csv
import json
import os
import struct
import sys
import zlib

import numpy
import klayout.db as db

# PICTURE
MAP_PIXELS = 1000  # longest side of the die
BINS = 200  # heat-map tiles along the longest side
MARGIN = 24
TITLE_BAND = 56
SCALE_BAND = 130
TEXT_PIXELS = 14
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
NO_DATA = (215, 215, 215)
OUTLINE = (60, 60, 60)

# Viridis at five stops, so that the scale reads the same in grey.
PALETTE = numpy.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], dtype=float)

COLUMNS = ("Instance", "X location", "Y location", "Voltage")


def colour(fraction):
    fraction = numpy.clip(numpy.asarray(fraction, dtype=float), 0.0, 1.0) * (len(PALETTE) - 1)
    low = numpy.minimum(fraction.astype(int), len(PALETTE) - 2)
    step = (fraction - low)[..., None]
    return PALETTE[low] * (1 - step) + PALETTE[low + 1] * step


def text(image, string, x, y, rgb=BLACK, pixels=TEXT_PIXELS, anchor="left"):
    region = db.TextGenerator.default_generator().text(string, 0.01, pixels / 0.7)
    box = region.bbox()
    columns, rows = (box.width() + 99) // 100, (box.height() + 99) // 100
    cover = numpy.array(region.rasterize(db.Point(box.left, box.bottom), db.Vector(100, 100), db.Vector(100, 100),
                                         columns, rows))[::-1] / 10000.0
    if anchor == "centre":
        x -= columns // 2
    elif anchor == "right":
        x -= columns
    height, width = image.shape[:2]
    top, left = max(y, 0), max(x, 0)
    bottom, right = min(y + rows, height), min(x + columns, width)
    if bottom <= top or right <= left:
        return
    cover = cover[top - y:bottom - y, left - x:right - x, None]
    patch = image[top:bottom, left:right]
    image[top:bottom, left:right] = patch * (1 - cover) + numpy.array(rgb) * cover


def frame(image, x0, y0, x1, y1, rgb, width=1):
    image[y0:y0 + width, x0:x1] = rgb
    image[y1 - width:y1, x0:x1] = rgb
    image[y0:y1, x0:x0 + width] = rgb
    image[y0:y1, x1 - width:x1] = rgb


def write_png(path, image):
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + row.tobytes() for row in numpy.clip(image, 0, 255).astype(numpy.uint8))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def read_nodes(path, supply):
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = [name for name in COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            raise ValueError(f"{path} has no column {', '.join(missing)}")
        nodes = [(row["Instance"], float(row["X location"]), float(row["Y location"]),
                  1000.0 * abs(supply - float(row["Voltage"]))) for row in reader]
    if not nodes:
        raise ValueError(f"{path} holds no node")
    return nodes


def main():
    parser = argparse.ArgumentParser(description="Heat map of the static IR drop of one supply net")
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off ir check")
    parser.add_argument("layout", help="the layout's facts from flow/targets.tcl (die and block outlines)")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--supply", type=float, required=True, help="the net's supply in volts (0 for a ground)")
    parser.add_argument("--rail", type=float, help="the supply that the drop is a share of; default --supply")
    parser.add_argument("--net", help="net name for the title; default from the file name")
    arguments = parser.parse_args()
    net = arguments.net or os.path.basename(arguments.voltages).split(".")[0]

    try:
        nodes = read_nodes(arguments.voltages, arguments.supply)
        with open(arguments.layout) as stream:
            layout = json.load(stream)
        die = layout["die"]
        blocks = {name.replace("\\", ""): box for name, master, kind, *box in layout["instances"] if kind == "block"}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"ir_map: {error}", file=sys.stderr)
        return 1

    # GEOMETRY
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    scale = MAP_PIXELS / max(die_width, die_height)
    map_width, map_height = round(die_width * scale), round(die_height * scale)
    left, top = MARGIN, TITLE_BAND
    image = numpy.full((top + map_height + MARGIN + 12, left + map_width + SCALE_BAND, 3), WHITE, dtype=float)

    def pixel(x, y):
        return left + round((x - die[0]) * scale), top + map_height - round((y - die[1]) * scale)

    worst = max(nodes, key=lambda node: node[3])
    full_scale = worst[3] if worst[3] > 0 else 1.0

    # TILES
    # Each tile shows the worst node in it. A block draws its current through its own pins, which the solver
    # reports as one node, so its outline is filled with that node's drop instead.
    tile = max(die_width, die_height) / BINS
    columns, rows = int(die_width / tile) + 1, int(die_height / tile) + 1
    tiles = numpy.full((rows, columns), numpy.nan)
    block_drops = {}
    for name, x, y, drop in nodes:
        if name.replace("\\", "") in blocks:
            block_drops[name.replace("\\", "")] = drop
            continue
        column = min(max(int((x - die[0]) / tile), 0), columns - 1)
        row = min(max(int((y - die[1]) / tile), 0), rows - 1)
        tiles[row, column] = numpy.fmax(tiles[row, column], drop)

    # Small gaps between cells take the mean of their known neighbours, in two passes, so that the field
    # reads as one. Open areas stay grey.
    for _ in range(2):
        padded = numpy.pad(tiles, 1, constant_values=numpy.nan)
        around = numpy.stack([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                              for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dy or dx])
        known = ~numpy.isnan(around)
        holes = numpy.isnan(tiles) & (known.sum(axis=0) >= 5)
        tiles[holes] = (numpy.nansum(around, axis=0)[holes] / known.sum(axis=0)[holes])

    area = image[top:top + map_height, left:left + map_width]
    area[:] = NO_DATA
    for name, drop in block_drops.items():
        x0, y1 = pixel(blocks[name][0], blocks[name][1])
        x1, y0 = pixel(blocks[name][2], blocks[name][3])
        image[y0:y1, x0:x1] = colour(drop / full_scale)
    ys = numpy.minimum(((map_height - 1 - numpy.arange(map_height)) / scale / tile).astype(int), rows - 1)
    xs = numpy.minimum((numpy.arange(map_width) / scale / tile).astype(int), columns - 1)
    values = tiles[ys[:, None], xs[None, :]]
    shown = ~numpy.isnan(values)
    area[shown] = colour(values[shown] / full_scale)

    # OUTLINES
    for name, box in blocks.items():
        x0, y1 = pixel(box[0], box[1])
        x1, y0 = pixel(box[2], box[3])
        frame(image, x0, y0, x1 + 1, y1 + 1, OUTLINE)
        label = name if name not in block_drops else f"{name} {block_drops[name]:.1f}"
        fill = image[(y0 + y1) // 2, (x0 + x1) // 2]
        ink = BLACK if fill @ (0.3, 0.6, 0.1) > 128 else WHITE
        if len(label) * TEXT_PIXELS < x1 - x0:
            text(image, label, (x0 + x1) // 2, y0 + (y1 - y0) // 3, ink, anchor="centre")
    frame(image, left - 2, top - 2, left + map_width + 2, top + map_height + 2, BLACK, 2)
    x, y = pixel(worst[1], worst[2])
    image[max(y - 6, 0):y + 7, max(x - 1, 0):x + 2] = (220, 0, 0)
    image[max(y - 1, 0):y + 2, max(x - 6, 0):x + 7] = (220, 0, 0)

    # TITLE AND SCALE
    share = ""
    rail = arguments.rail or arguments.supply
    if rail:
        share = f" ({worst[3] / 10 / rail:.2f}% of {rail:.2f} V)"
    # The font has capitals only, so the unit is spelled out rather than read as MV.
    text(image, f"{layout['design']} {net} static IR drop: worst {worst[3]:.2f} millivolts{share}", left, 12, pixels=16)
    text(image, f"worst at the red cross ({worst[1]:.1f}, {worst[2]:.1f} um); die {die_width:.2f} x "
         f"{die_height:.2f} um; {len(nodes)} nodes in tiles of {tile:.2f} um; grey holds no node", left, 36, pixels=11)
    bar_left = left + map_width + 24
    for row in range(map_height):
        image[top + row, bar_left:bar_left + 20] = colour(1 - row / max(map_height - 1, 1))
    frame(image, bar_left - 1, top - 1, bar_left + 21, top + map_height + 1, BLACK)
    for step in range(5):
        row = top + round((map_height - 1) * (1 - step / 4))
        image[row, bar_left + 20:bar_left + 26] = BLACK
        text(image, f"{full_scale * step / 4:.1f}", bar_left + 30, row - 6, pixels=12)
    text(image, "millivolts", bar_left + 10, top + map_height + 12, pixels=11, anchor="centre")

    write_png(arguments.picture, image)
    print(f"ir_map: {layout['design']} {net} worst {worst[3]:.2f} mV at ({worst[1]:.1f}, {worst[2]:.1f}) um, "
          f"{len(nodes)} nodes, written to {arguments.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
