#!/usr/bin/env python3
# ============================================================================
# ir_map.py : static IR drop map picture from sign-off voltages
# ============================================================================
import csv
import struct
import sys
import zlib

import numpy


def read_drops(path, supply, ground):
    points = []
    with open(path) as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"{path}: no voltages")
    return numpy.array(points)


def colour(value):
    # blue, green, yellow, red along the drop
    stops = numpy.array([[0.0, 0, 0, 160], [0.33, 0, 170, 0], [0.66, 240, 220, 0], [1.0, 220, 0, 0]])
    out = numpy.zeros(value.shape + (3,))
    for channel in range(3):
        out[..., channel] = numpy.interp(value, stops[:, 0], stops[:, channel + 1])
    return out.astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: ir_map.py VDD.voltage.csv VSS.voltage.csv SUPPLY_V LIMIT_PCT OUT.png")
    vdd_file, vss_file, supply, limit, out = sys.argv[1:]
    supply = float(supply)
    limit = float(limit)
    vdd = read_drops(vdd_file, supply, False)
    vss = read_drops(vss_file, supply, True)

    # Worst drop of either rail in 2 um bins, as a share of the limit
    step = 2.0
    both = numpy.vstack([vdd, vss])
    width = int(numpy.ceil(both[:, 0].max() / step)) + 1
    height = int(numpy.ceil(both[:, 1].max() / step)) + 1
    grid = numpy.full((height, width), -1.0)
    columns = (both[:, 0] / step).astype(int)
    rows = (both[:, 1] / step).astype(int)
    numpy.maximum.at(grid, (rows, columns), both[:, 2] / supply * 100.0)
    shade = colour(numpy.clip(grid / limit, 0.0, 1.0))
    shade[grid < 0] = (255, 255, 255)
    scale = 3
    picture = numpy.repeat(numpy.repeat(shade[::-1], scale, axis=0), scale, axis=1)
    write_png(out, numpy.ascontiguousarray(picture))

    for name, points in (("VDD", vdd), ("VSS", vss)):
        worst = points[points[:, 2].argmax()]
        print(f"{name}: worst drop {worst[2] * 1000:.2f} mV ({worst[2] / supply * 100:.3f}%) at "
              f"({worst[0]:.1f}, {worst[1]:.1f}) um")
    print(f"map: {out}, {width} x {height} bins of {step:g} um, red at {limit:g}% of {supply:g} V")


main()
