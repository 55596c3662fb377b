#!/usr/bin/env python3
"""Static IR drop maps."""

import argparse
import csv
import math
import os
import re
import struct
import sys
import zlib

import klayout.db as kdb
import numpy

REPO_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD_DIR = os.environ.get("BUILD_DIR", os.path.join(REPO_DIR, "build"))
LEVEL_NETS = {"tcc_top": ["VDD", "VDD_SW", "VSS"], "tcc_slice": ["VDD_SW", "VSS"]}
RAMP = [(0.0, (48, 18, 59)), (0.25, (40, 120, 220)), (0.5, (30, 200, 120)),
        (0.75, (240, 200, 40)), (1.0, (200, 20, 20))]
MAP_WIDTH = 1200
MAP_HEIGHT = 600
MARGIN = 16
TITLE_HEIGHT = 44
SCALE_WIDTH = 130
AXIS_HEIGHT = 44
TEXT_HEIGHT = 13


def read_nodes(path):
    """Return x, y (um) and voltage of every row, found by the header's names."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ValueError(f"missing or empty file {path}")
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, [])
        keys = [re.sub(r"[^a-z]", "", name.lower()) for name in header]
        columns = {}
        for index, key in enumerate(keys):
            if key in ("x", "xlocation", "xum") and "x" not in columns:
                columns["x"] = index
            elif key in ("y", "ylocation", "yum") and "y" not in columns:
                columns["y"] = index
            elif key.startswith("volt") and "v" not in columns:
                columns["v"] = index
        if len(columns) != 3:
            raise ValueError(f"{path}: no x, y and voltage columns in the header {header}")
        values = [(float(row[columns["x"]]), float(row[columns["y"]]), float(row[columns["v"]]))
                  for row in rows if row]
    if not values:
        raise ValueError(f"{path} has a header and no nodes")
    return numpy.array(values)


def colours(fraction):
    """Map 0..1 onto the colour ramp."""
    points = [point for point, _ in RAMP]
    channels = [numpy.interp(fraction, points, [colour[channel] for _, colour in RAMP]) for channel in range(3)]
    return numpy.stack(channels, axis=-1).astype(numpy.uint8)


def draw_text(image, text, left, top, height=TEXT_HEIGHT, colour=(0, 0, 0)):
    """Draw text in KLayout's built-in font, anti-aliased by pixel coverage."""
    region = kdb.TextGenerator.default_generator().text(text, 0.001, 1.0)
    box = region.bbox()
    if box.empty():
        return
    pixel = max(1, int(round(box.height() / height)))
    columns = box.width() // pixel + 1
    coverage = numpy.array(region.rasterize(kdb.Point(box.left, box.bottom), kdb.Vector(pixel, pixel),
                                            kdb.Vector(pixel, pixel), columns, height), dtype=float)
    alpha = numpy.clip(coverage[::-1] / (pixel * pixel), 0.0, 1.0)
    rows, columns = alpha.shape
    rows = min(rows, image.shape[0] - top)
    columns = min(columns, image.shape[1] - left)
    if rows <= 0 or columns <= 0:
        return
    window = image[top:top + rows, left:left + columns].astype(float)
    alpha = alpha[:rows, :columns, None]
    window = window * (1.0 - alpha) + numpy.array(colour, dtype=float) * alpha
    image[top:top + rows, left:left + columns] = window.astype(numpy.uint8)


def write_png(path, image):
    """Write an RGB image as PNG."""
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        stream.write(chunk(b"IEND", b""))


def draw_map(level, net, nodes, supply, path):
    """Draw the worst drop of each pixel and return the figures."""
    ground = net.upper().startswith(("VSS", "GND"))
    drop = nodes[:, 2] * 1000.0 if ground else (supply - nodes[:, 2]) * 1000.0
    # Pad a flat extent, such as a row of block pins, to a fifth of the other side
    x_low, y_low = nodes[:, 0].min(), nodes[:, 1].min()
    x_span = nodes[:, 0].max() - x_low
    y_span = nodes[:, 1].max() - y_low
    x_padded = max(x_span, 0.2 * y_span, 1.0)
    y_padded = max(y_span, 0.2 * x_span, 1.0)
    x_low -= (x_padded - x_span) / 2
    y_low -= (y_padded - y_span) / 2
    x_span, y_span = x_padded, y_padded
    scale = min(MAP_WIDTH / x_span, MAP_HEIGHT / y_span)
    map_width = int(math.ceil(x_span * scale)) + 1
    map_height = int(math.ceil(y_span * scale)) + 1

    # Spread each node over a square as wide as the mean spacing, worst drop on top
    spacing = math.sqrt(map_width * map_height / len(nodes))
    radius = int(min(max(math.ceil(spacing / 2), 1), 40))
    worst_map = numpy.full((map_height, map_width), -numpy.inf)
    columns = numpy.round((nodes[:, 0] - x_low) * scale).astype(int)
    rows = map_height - 1 - numpy.round((nodes[:, 1] - y_low) * scale).astype(int)
    for row_offset in range(-radius, radius + 1):
        for column_offset in range(-radius, radius + 1):
            row = numpy.clip(rows + row_offset, 0, map_height - 1)
            column = numpy.clip(columns + column_offset, 0, map_width - 1)
            numpy.maximum.at(worst_map, (row, column), drop)

    # Compose the map, its colour scale and the labels on a white canvas
    top_drop = max(drop.max(), 1e-6)
    bar_height = max(map_height, 80)
    width = MARGIN + map_width + SCALE_WIDTH
    height = TITLE_HEIGHT + bar_height + AXIS_HEIGHT
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    covered = numpy.isfinite(worst_map)
    tile = numpy.full((map_height, map_width, 3), 235, dtype=numpy.uint8)
    tile[covered] = colours(numpy.clip(worst_map[covered] / top_drop, 0.0, 1.0))
    image[TITLE_HEIGHT:TITLE_HEIGHT + map_height, MARGIN:MARGIN + map_width] = tile

    worst = int(numpy.argmax(drop))
    marker_row = TITLE_HEIGHT + rows[worst]
    marker_column = MARGIN + columns[worst]
    # Mark the worst node with a cross whose centre stays open
    for offset in [step for step in range(-12, 13) if abs(step) > 4]:
        for thickness in (-1, 0, 1):
            for row, column in ((marker_row + offset, marker_column + thickness),
                                (marker_row + thickness, marker_column + offset)):
                if TITLE_HEIGHT <= row < TITLE_HEIGHT + map_height and MARGIN <= column < MARGIN + map_width:
                    image[row, column] = (0, 0, 0)

    bar_left = MARGIN + map_width + 14
    ramp = colours(numpy.linspace(1.0, 0.0, bar_height))
    image[TITLE_HEIGHT:TITLE_HEIGHT + bar_height, bar_left:bar_left + 18] = ramp[:, None, :]
    # Label the scale in percent of the supply, because the font has capitals only
    percent = 100.0 * drop.max() / (1000.0 * supply)
    for fraction in (1.0, 0.5, 0.0):
        label_row = TITLE_HEIGHT + int((1.0 - fraction) * (bar_height - TEXT_HEIGHT))
        draw_text(image, f"{fraction * percent:.2f} %", bar_left + 24, label_row)

    draw_text(image, f"{level} {net}: static IR drop, worst {drop.max():.2f} mV ({percent:.2f} % of {supply:.3f} V)",
              MARGIN, 6, 15)
    draw_text(image, f"mean {drop.mean():.2f} mV over {len(nodes)} nodes, worst at ({nodes[worst, 0]:.1f}, "
              f"{nodes[worst, 1]:.1f}) um (black cross)", MARGIN, 26)
    axis_row = TITLE_HEIGHT + bar_height + 6
    draw_text(image, f"x {x_low:.1f} um, y {y_low:.1f} um", MARGIN, axis_row)
    draw_text(image, f"x {x_low + x_span:.1f} um, y {y_low + y_span:.1f} um", max(MARGIN, MARGIN + map_width - 200),
              axis_row)
    draw_text(image, "written by scripts/ir_maps.py", MARGIN, axis_row + 19)
    write_png(path, image)
    return drop.max(), drop.mean(), percent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output_dir", help="folder for the PNG maps")
    parser.add_argument("--level", choices=sorted(LEVEL_NETS), default="tcc_top")
    parser.add_argument("--run", help="sign-off run folder; default build/signoff/LEVEL")
    parser.add_argument("--input", action="append", default=[], metavar="NET=CSV",
                        help="a net's voltage file in place of the run's")
    parser.add_argument("--supply", type=float, help="supply in volts; default the highest node rounded up to 10 mV")
    args = parser.parse_args()

    run_dir = args.run or os.path.join(BUILD_DIR, "signoff", args.level)
    inputs = {net: os.path.join(run_dir, "ir", f"{net}.voltage.csv") for net in LEVEL_NETS[args.level]}
    for item in args.input:
        net, _, path = item.partition("=")
        inputs[net] = path
    os.makedirs(args.output_dir, exist_ok=True)

    # Read every net first, so that a missing file stops before any map is written
    failed = False
    nets = {}
    for net, path in inputs.items():
        try:
            nets[net] = read_nodes(path)
            print(f"read {len(nets[net])} nodes of {net} from {path}")
        except (ValueError, IndexError) as error:
            print(f"FAIL {net}: {error}")
            failed = True
    if failed:
        return 1

    supply = args.supply
    if supply is None:
        powered = [nodes[:, 2].max() for net, nodes in nets.items() if not net.upper().startswith(("VSS", "GND"))]
        if not powered:
            print("FAIL give --supply, because no power net was read")
            return 1
        supply = math.ceil(max(powered) * 100.0 - 1e-6) / 100.0
        print(f"supply {supply:.3f} V, from the highest node")

    for net, nodes in nets.items():
        path = os.path.join(args.output_dir, f"{args.level}_{net}.png")
        worst, mean, percent = draw_map(args.level, net, nodes, supply, path)
        print(f"{args.level} {net:<7} worst {worst:7.2f} mV  {percent:5.2f} %  mean {mean:6.2f} mV  {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
