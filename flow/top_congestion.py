#!/usr/bin/env python3
"""Congestion map of the top's strip from the router's global routes"""

import argparse
import re
import struct
import zlib

import numpy

GCELL = 7.2
LAYERS = {"Metal1": ("H", 0.42), "Metal2": ("V", 0.48), "Metal3": ("H", 0.42), "Metal4": ("V", 0.48),
          "Metal5": ("H", 0.42), "TopMetal1": ("V", 3.28)}


# Read macro sizes and the layers that each macro's obstructions cover
def read_lef(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            obs = body[body.find("\n  OBS"):] if "\n  OBS" in body else ""
            macros[name] = (float(size.group(1)), float(size.group(2)), set(re.findall(r"LAYER (\S+) ;", obs)))
    return macros


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = re.findall(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                            text[text.find("\nCOMPONENTS"):text.find("END COMPONENTS")])
    blockages = re.findall(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                           text[text.find("\nBLOCKAGES"):text.find("END BLOCKAGES")], re.S)
    special = re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)",
                         text[text.find("\nSPECIALNETS"):text.find("END SPECIALNETS")])
    return scale, die, components, blockages, special


def main():
    parser = argparse.ArgumentParser(description="Draw the strip's global route congestion as a PNG.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--segments", required=True)
    parser.add_argument("--log", required=True, help="global route log with the layers' resources")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--partition", required=True, help="master of the partitions below the strip")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print("congestion: reading", args.def_file)
    macros = read_lef(args.lef)
    scale, die, components, blockages, special = read_def(args.def_file)
    columns = int(numpy.ceil(die[2] / GCELL))
    rows = int(numpy.ceil(die[3] / GCELL))

    # Free share of each gcell on each layer, painted at a tenth of a gcell
    fine = 10
    free = {layer: numpy.ones((rows * fine, columns * fine)) for layer in LAYERS}
    for layer in LAYERS:
        free[layer][int(round(die[3] / GCELL * fine)):, :] = 0.0
        free[layer][:, int(round(die[2] / GCELL * fine)):] = 0.0

    def paint(layer, x0, y0, x1, y1, value=0.0):
        step = GCELL / fine
        area = free[layer][int(y0 / step):int(numpy.ceil(y1 / step)), int(x0 / step):int(numpy.ceil(x1 / step))]
        area *= value

    for name, master, x, y, orient in components:
        if master not in macros or not macros[master][2]:
            continue
        width, height, layers = macros[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / scale, int(y) / scale
        for layer in layers & set(LAYERS):
            paint(layer, x, y, x + width, y + height)
    for layer, x0, y0, x1, y1 in blockages:
        if layer in LAYERS:
            paint(layer, *(int(v) / scale for v in (x0, y0, x1, y1)))
    for layer, width, x0, y0, x1, y1 in special:
        if layer not in LAYERS:
            continue
        half = int(width) / scale / 2
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        x0, y0, x1, y1 = (int(v) / scale for v in (x0, y0, x1, y1))
        paint(layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)

    # Tracks a gcell offers on each layer, scaled to the resources that the router reported
    resources = {m.group(1): float(m.group(2)) for m in
                 re.finditer(r"^(\S+)\s+(\d+)\s+\d+\s+[\d.]+%", open(args.log).read(), re.M) if m.group(1) in LAYERS}
    capacity = {}
    for layer, (direction, pitch) in LAYERS.items():
        share = free[layer].reshape(rows, fine, columns, fine).mean(axis=(1, 3))
        tracks = share * GCELL / pitch
        if resources.get(layer):
            tracks *= resources[layer] / tracks.sum()
        capacity[layer] = tracks

    # Count the wires of the global routes across each gcell's east edge (H) and north edge (V)
    demand = {layer: numpy.zeros((rows, columns)) for layer in LAYERS}
    pattern = re.compile(r"^(\d+) (\d+) (\S+) (\d+) (\d+) (\S+)$")
    for line in open(args.segments):
        match = pattern.match(line.strip())
        if not match or match.group(3) != match.group(6) or match.group(3) not in LAYERS:
            continue
        x0, y0, x1, y1 = (int(match.group(i)) / scale for i in (1, 2, 4, 5))
        column0, column1 = sorted((int(x0 / GCELL), int(x1 / GCELL)))
        row0, row1 = sorted((int(y0 / GCELL), int(y1 / GCELL)))
        if column1 > column0:
            demand[match.group(3)][row0, column0:column1] += 1
        elif row1 > row0:
            demand[match.group(3)][row0:row1, column0] += 1

    # Usage of each edge against the tracks of the two gcells beside it, the worse direction drawn
    usage = numpy.zeros((rows, columns))
    for direction in ("H", "V"):
        layers = [layer for layer, (d, _) in LAYERS.items() if d == direction]
        wanted = sum(demand[layer] for layer in layers)
        offered = sum(capacity[layer] for layer in layers)
        if direction == "H":
            offered = numpy.minimum(offered, numpy.roll(offered, -1, axis=1))
        else:
            offered = numpy.minimum(offered, numpy.roll(offered, -1, axis=0))
        share = numpy.where(offered > 0.5, wanted / numpy.maximum(offered, 0.5), 0.0)
        usage = numpy.maximum(usage, share)
    strip_bottom = max(int(y) / scale + macros[master][1] for _, master, _, y, _ in components
                       if master == args.partition)
    low = int(numpy.ceil(strip_bottom / GCELL))
    strip = usage[low:rows][::-1]
    print("congestion: strip usage peak %.0f%%, %d gcells above 90%%, %d above 100%%" % (
        100 * strip.max(), (strip > 0.9).sum(), (strip > 1.0).sum()))

    # Colour from blue through green and yellow to red at full use, and magenta above it
    stops = numpy.array([[0.0, 20, 30, 120], [0.5, 40, 170, 60], [0.8, 240, 220, 40], [1.0, 220, 30, 30],
                         [1.01, 230, 0, 230], [10.0, 230, 0, 230]])
    colour = numpy.stack([numpy.interp(strip, stops[:, 0], stops[:, channel]) for channel in (1, 2, 3)], axis=-1)

    # Stack the west and east halves of the strip, each gcell 3 pixels square, with a gap and a scale below
    zoom = 3
    half = (columns + 1) // 2
    west = colour[:, :half]
    east = numpy.zeros_like(west)
    east[:, :columns - half] = colour[:, half:]
    gap = numpy.full((4, half, 3), 255.0)
    scale_bar = numpy.stack([numpy.interp(numpy.linspace(0, 1.2, half), stops[:, 0], stops[:, channel])
                             for channel in (1, 2, 3)], axis=-1)[None].repeat(4, axis=0)
    picture = numpy.concatenate([west, gap, east, gap, scale_bar]).repeat(zoom, axis=0).repeat(zoom, axis=1)
    picture = picture.astype(numpy.uint8)

    height, width, _ = picture.shape
    raw = b"".join(b"\x00" + picture[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(args.out, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))
    print("congestion: wrote %s, %d x %d" % (args.out, width, height))


if __name__ == "__main__":
    main()
