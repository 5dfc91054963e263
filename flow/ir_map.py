#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_map.py : PNG map of the static drop of both rails
# ------------------------------------------------------------------

"""Draws the drop at every instance supply pin of a voltage file from
OpenROAD's analyze_power_grid, VDD on the left and VSS on the right, and
prints the worst pins.

Usage: ir_map.py VDD.csv VSS.csv OUT.png [SUPPLY_V] [LIMIT_PERCENT]
"""

import struct
import sys
import zlib

DIE = (189.972, 135.0)
SCALE = 2.2
GAP = 20
BAR = 24


def read_drop(path, supply, rail):
    points = []
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map: {path} has an unknown header {header}")
        for line in handle:
            fields = line.strip().rsplit(",", 3)
            name = fields[0].rsplit(",", 2)[0]
            x, y, voltage = (float(value) for value in fields[1:])
            drop = supply - voltage if rail == "VDD" else voltage
            points.append((drop, x, y, name))
    if not points:
        sys.exit(f"ir_map: no pins in {path}")
    return points


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = [(0.0, (40, 60, 170)), (0.33, (40, 170, 90)), (0.66, (240, 210, 40)), (1.0, (210, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, start), (high, end) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(start, end))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    supply = float(sys.argv[4]) if len(sys.argv) > 4 else 0.7
    limit = float(sys.argv[5]) if len(sys.argv) > 5 else 2.0
    rails = {"VDD": read_drop(sys.argv[1], supply, "VDD"), "VSS": read_drop(sys.argv[2], supply, "VSS")}
    full_scale = limit / 100 * supply

    panel_w, panel_h = int(DIE[0] * SCALE), int(DIE[1] * SCALE)
    width, height = 2 * panel_w + GAP, panel_h + GAP + BAR
    pixels = bytearray([255] * (width * height * 3))

    def put(px, py, rgb):
        if 0 <= px < width and 0 <= py < height:
            offset = (py * width + px) * 3
            pixels[offset:offset + 3] = bytes(rgb)

    # Each cell pin is a 2 x 2 block and each SRAM pin a 9 x 9 block,
    # worst drawn last
    for panel, rail in enumerate(("VDD", "VSS")):
        left = panel * (panel_w + GAP)
        for px in range(panel_w):
            put(left + px, 0, (0, 0, 0))
            put(left + px, panel_h - 1, (0, 0, 0))
        for py in range(panel_h):
            put(left, py, (0, 0, 0))
            put(left + panel_w - 1, py, (0, 0, 0))
        for drop, x, y, name in sorted(rails[rail]):
            rgb = colour(drop / full_scale)
            px, py = left + int(x * SCALE), panel_h - 1 - int(y * SCALE)
            size = range(-4, 5) if name.endswith("u_macro") else (0, 1)
            for dx in size:
                for dy in size:
                    put(px + dx, py + dy, rgb)

    # Scale bar from 0 to the limit
    for px in range(width):
        rgb = colour(px / (width - 1))
        for py in range(panel_h + GAP, height):
            put(px, py, rgb)

    write_png(sys.argv[3], width, height, pixels)
    print(f"ir_map: {sys.argv[3]}, {width} x {height}, colour scale 0 to {full_scale * 1e3:.1f} mV ({limit}% of {supply} V)")
    for rail, points in rails.items():
        points.sort(reverse=True)
        print(f"{rail}: worst {points[0][0] * 1e3:.2f} mV ({points[0][0] / supply * 100:.2f}%) over {len(points)} pins")
        for drop, x, y, name in points[:5]:
            print(f"  {drop * 1e3:6.2f} mV  {x:8.3f} {y:8.3f}  {name}")


if __name__ == "__main__":
    main()
