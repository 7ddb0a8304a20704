#!/usr/bin/env python3
"""Picture of a rail's static drop from the sign-off's pin voltages, one pixel a square micron

    drop_map.py VOLTAGE_CSV SUPPLY_VOLTS WIDTH_UM HEIGHT_UM OUTPUT_PNG [SCALE_MV]
"""

import csv
import struct
import sys
import zlib


def colour(fraction):
    if fraction > 1.0:
        return (120, 0, 0)
    stops = [(0.0, (30, 60, 200)), (0.35, (40, 170, 90)), (0.7, (240, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (6, 7):
        sys.exit(__doc__)
    source, supply, width, height, output = sys.argv[1:6]
    supply = float(supply)
    width = int(round(float(width)))
    height = int(round(float(height)))
    scale = float(sys.argv[6]) if len(sys.argv) == 7 else 14.0

    # Ground rails read their rise above 0 V, supply rails their fall below the supply. Blue is no
    # drop, red is SCALE_MV (the 14 mV limit by default), dark red is more, grey has no pin.
    worst = {}
    count = 0
    with open(source, newline="") as handle:
        for row in csv.DictReader(handle):
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = (supply - volts if supply > 0 else volts) * 1000.0
            cell = (min(max(int(x), 0), width - 1), min(max(int(y), 0), height - 1))
            worst[cell] = max(worst.get(cell, drop), drop)
            count += 1
    if count == 0:
        sys.exit(f"drop_map: no pin voltages in {source}")

    rows = []
    for y in range(height - 1, -1, -1):
        rows.append([colour(worst[(x, y)] / scale) if (x, y) in worst else (200, 200, 200)
                     for x in range(width)])
    write_png(output, width, height, rows)
    print(f"drop_map: {count} pins, worst {max(worst.values()):.1f} mV, scale {scale:.0f} mV, {output}")


if __name__ == "__main__":
    main()
