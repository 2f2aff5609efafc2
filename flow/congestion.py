#!/usr/bin/env python3
import argparse
import math
import struct
import zlib
from pathlib import Path

COLOURS = [(0.0, (20, 20, 60)), (0.4, (30, 90, 200)), (0.7, (40, 190, 90)),
           (0.9, (240, 220, 40)), (1.0, (240, 120, 30)), (1.2, (220, 20, 20))]


def read_layout(path):
    """Die, units, layers with their direction and pitch, and macro boxes with the layers they close."""
    layout = {"layers": {}, "blocks": []}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[0] == "units":
            layout["units"] = float(fields[1])
        elif fields[0] == "die":
            layout["die"] = [float(v) for v in fields[1:5]]
        elif fields[0] == "layer":
            layout["layers"][fields[1]] = (fields[2], float(fields[3]))
        elif fields[0] == "block":
            layout["blocks"].append(([float(v) for v in fields[1:5]], set(fields[5:])))
    return layout


def read_wires(path, units):
    """Wire segments of the global routes in microns, vias left out."""
    wires = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[2] == fields[5]:
            x0, y0, x1, y1 = (int(fields[i]) / units for i in (0, 1, 3, 4))
            if x0 != x1 or y0 != y1:
                wires.append((fields[2], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return wires


def colour(ratio):
    for (low, first), (high, second) in zip(COLOURS, COLOURS[1:]):
        if ratio <= high:
            t = max(0.0, (ratio - low) / (high - low))
            return tuple(round(a + t * (b - a)) for a, b in zip(first, second))
    return COLOURS[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(v for rgb in pixels[y * width:(y + 1) * width] for v in rgb)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(
        description="Map of global-route demand over track capacity, per direction, as a PNG.")
    parser.add_argument("--layout", required=True, help="die, layers and macro boxes written by the placement stage")
    parser.add_argument("--routes", required=True, help="segments of write_global_route_segments")
    parser.add_argument("--output", required=True)
    parser.add_argument("--bin", type=float, default=2.16, help="side of a map cell in microns")
    parser.add_argument("--scale", type=int, default=4, help="pixels per map cell")
    args = parser.parse_args()

    layout = read_layout(args.layout)
    wires = read_wires(args.routes, layout["units"])
    x0, y0, x1, y1 = layout["die"]
    columns = math.ceil((x1 - x0) / args.bin)
    rows = math.ceil((y1 - y0) / args.bin)
    demand = {d: [[0.0] * columns for _ in range(rows)] for d in ("HORIZONTAL", "VERTICAL")}
    capacity = {d: [[0.0] * columns for _ in range(rows)] for d in ("HORIZONTAL", "VERTICAL")}

    # Capacity: the tracks of each layer across a map cell, less the macros that close the layer.
    for r in range(rows):
        for c in range(columns):
            cx, cy = x0 + (c + 0.5) * args.bin, y0 + (r + 0.5) * args.bin
            for name, (direction, pitch) in layout["layers"].items():
                closed = any(bx0 <= cx <= bx1 and by0 <= cy <= by1 and name in layers
                             for (bx0, by0, bx1, by1), layers in layout["blocks"])
                if not closed:
                    capacity[direction][r][c] += args.bin / pitch

    # Demand: each wire takes one track over the length it runs in a map cell.
    for name, wx0, wy0, wx1, wy1 in wires:
        if name not in layout["layers"]:
            continue
        direction = "HORIZONTAL" if wy0 == wy1 else "VERTICAL"
        r0, c0 = int((wy0 - y0) / args.bin), int((wx0 - x0) / args.bin)
        if direction == "HORIZONTAL":
            r = min(rows - 1, r0)
            for c in range(c0, min(columns, int((wx1 - x0) / args.bin) + 1)):
                low, high = max(wx0, x0 + c * args.bin), min(wx1, x0 + (c + 1) * args.bin)
                demand[direction][r][c] += max(0.0, high - low) / args.bin
        else:
            c = min(columns - 1, c0)
            for r in range(r0, min(rows, int((wy1 - y0) / args.bin) + 1)):
                low, high = max(wy0, y0 + r * args.bin), min(wy1, y0 + (r + 1) * args.bin)
                demand[direction][r][c] += max(0.0, high - low) / args.bin

    ratios = []
    pixels = []
    highest = (0.0, 0, 0, "")
    for r in reversed(range(rows)):
        line = []
        for c in range(columns):
            ratio, direction = max((demand[d][r][c] / capacity[d][r][c] if capacity[d][r][c] else 0.0, d)
                                   for d in ("HORIZONTAL", "VERTICAL"))
            ratios.append(ratio)
            highest = max(highest, (ratio, c, r, direction))
            line.append(colour(ratio))
        for _ in range(args.scale):
            pixels += [rgb for rgb in line for _ in range(args.scale)]
    # Macro outlines in white
    width, height = columns * args.scale, rows * args.scale
    per_micron = args.scale / args.bin
    for (bx0, by0, bx1, by1), _ in layout["blocks"]:
        left, right = int((bx0 - x0) * per_micron), min(width - 1, int((bx1 - x0) * per_micron))
        top, bottom = max(0, height - 1 - int((by1 - y0) * per_micron)), height - 1 - int((by0 - y0) * per_micron)
        for x in range(left, right + 1):
            pixels[top * width + x] = pixels[bottom * width + x] = (255, 255, 255)
        for y in range(top, bottom + 1):
            pixels[y * width + left] = pixels[y * width + right] = (255, 255, 255)
    write_png(args.output, pixels, width, height)
    ratios.sort()
    print(f"congestion map: {columns} x {rows} cells of {args.bin} um, demand over tracks "
          f"median {ratios[len(ratios) // 2]:.2f}, 99th percentile {ratios[int(0.99 * len(ratios))]:.2f}, "
          f"highest {highest[0]:.2f} ({highest[3].lower()}) at ({x0 + highest[1] * args.bin:.1f}, "
          f"{y0 + highest[2] * args.bin:.1f}) um")


if __name__ == "__main__":
    main()
