#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import tkinter
import zlib
from pathlib import Path

import numpy as np

FLOW = Path(__file__).resolve().parent.parent
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")


# PNG AND PPM

def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def read_ppm(path):
    data = Path(path).read_bytes()
    found = re.match(rb"P6\s+(\d+)\s+(\d+)\s+255\s", data)
    if not found:
        sys.exit(f"pictures: {path} is no 8-bit binary PPM")
    width, height = int(found.group(1)), int(found.group(2))
    return np.frombuffer(data[found.end():found.end() + width * height * 3], np.uint8).reshape(height, width, 3)


def shrink(pixels, width):
    """Area average down to the given width."""
    height = max(1, round(pixels.shape[0] * width / pixels.shape[1]))
    rows = (np.arange(height) * pixels.shape[0] / height).astype(int)
    columns = (np.arange(width) * pixels.shape[1] / width).astype(int)
    total = np.add.reduceat(np.add.reduceat(pixels.astype(float), rows, axis=0), columns, axis=1)
    counts = np.outer(np.diff(np.append(rows, pixels.shape[0])), np.diff(np.append(columns, pixels.shape[1])))
    return (total / counts[:, :, None]).round().astype(np.uint8)


def placement(args):
    pixels = read_ppm(args.ppm)
    # Cells cover a small share of each pixel at this scale, so the average is brightened.
    small = shrink(pixels, args.width).astype(float)
    write_png(args.png, np.clip(255 * (small / 255) ** 0.6, 0, 255).astype(np.uint8))
    print(f"pictures: {args.png} {args.width} px wide")


# CONGESTION

def read_segments(path, units):
    """Wire segments of the global route on the signal layers, in microns, vias left out."""
    segments = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[2] == fields[5] and fields[2] in HORIZONTAL + VERTICAL:
            x0, y0, x1, y1 = (int(fields[i]) / units for i in (0, 1, 3, 4))
            if (x0, y0) != (x1, y1):
                segments.append((fields[2], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return segments


def load_settings():
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{FLOW / 'settings.tcl'}}}")
    tcl.eval(f"source {{{FLOW / 'crop_engine' / 'config.tcl'}}}")
    return tcl


def congestion(args):
    tcl = load_settings()
    features = json.loads(Path(args.features).read_text())
    # Tracks per micron of each layer across its direction, from the DEF's track grids
    text = Path(args.def_file).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    density = {}
    for axis, step, layer in re.findall(r"^TRACKS\s+([XY])\s+-?\d+\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        if (axis == "Y") == (layer in HORIZONTAL):
            density[layer] = density.get(layer, 0.0) + units / int(step)
    reserved, period = (int(v) for v in tcl.splitlist(tcl.eval("set m7_reservation")))
    pieces = read_segments(args.routes, units)
    if not pieces:
        sys.exit("pictures: the route holds no wire")
    cell = args.bin
    x_die, y_die = features["die"][2], features["die"][3]
    columns, rows = int(np.ceil(x_die / cell)), int(np.ceil(y_die / cell))

    # Demand: each wire takes one track over the length it runs in a map cell.
    demand = {direction: np.zeros((rows, columns)) for direction in ("h", "v")}
    for layer, x0, y0, x1, y1 in pieces:
        horizontal = layer in HORIZONTAL
        low, high, across = (x0, x1, y0) if horizontal else (y0, y1, x0)
        fixed = min(int(across / cell), (rows if horizontal else columns) - 1)
        for index in range(int(low / cell), min(int(high / cell) + 1, columns if horizontal else rows)):
            share = (min(high, (index + 1) * cell) - max(low, index * cell)) / cell
            if horizontal:
                demand["h"][fixed, index] += share
            else:
                demand["v"][index, fixed] += share

    # Capacity: drawn tracks, none below M7 over a partition, and M7 less the SoC's share.
    inside = np.zeros((rows, columns), bool)
    for x0, y0, x1, y1, _ in features["partitions"].values():
        inside[int(np.ceil(y0 / cell)):int(y1 / cell), int(np.ceil(x0 / cell)):int(x1 / cell)] = True
    capacity = {
        "h": np.where(inside, 0.0, sum(cell * density[layer] for layer in HORIZONTAL)),
        "v": np.where(inside, 0.0, sum(cell * density[layer] for layer in VERTICAL[:2]))
        + cell * density["M7"] * (period - reserved) / period,
    }
    usage = np.maximum(*(np.divide(demand[d], capacity[d], out=np.where(demand[d] > 0, 9.9, 0.0),
                                   where=capacity[d] > 0) for d in ("h", "v")))

    # Heat map: blue for idle, through green and yellow, to red at full use.
    scale = np.clip(usage, 0, 1)
    colour = np.stack([np.clip(2 * scale, 0, 1), np.clip(2 - 2 * scale, 0, 1) * np.clip(3 * scale, 0, 1),
                       np.clip(1 - 3 * scale, 0, 1)], axis=-1)
    colour[usage > 1] = (1.0, 0.0, 1.0)
    image = np.repeat(np.repeat(colour, args.scale, axis=0), args.scale, axis=1)
    for x0, y0, x1, y1, _ in features["partitions"].values():
        left, right = (min(int(v / cell * args.scale), image.shape[1] - 1) for v in (x0, x1))
        bottom, top = (min(int(v / cell * args.scale), image.shape[0] - 1) for v in (y0, y1))
        image[bottom:top + 1, [left, right]] = 1.0
        image[[bottom, top], left:right + 1] = 1.0
    write_png(args.png, (255 * image[::-1]).astype(np.uint8))

    # Cross-sections of the spine and of the dispatch partition's west edge
    spine = features["regions"]["spine"]
    dispatch = features["partitions"]["u_dispatch"]
    lines = [f"route {len(pieces)} wire segments, map cells of {cell} um, demand over drawn tracks"]
    height = spine[3] - spine[1]
    drawn = {layer: height * density[layer] for layer in HORIZONTAL}
    busiest = None
    for x in np.arange(5.0, spine[2], 5.0):
        count = {layer: 0 for layer in HORIZONTAL}
        for layer, x0, y0, x1, y1 in pieces:
            if layer in count and x0 < x < x1 and spine[1] <= y0 <= spine[3]:
                count[layer] += 1
        if busiest is None or sum(count.values()) > sum(busiest[1].values()):
            busiest = (x, count)
    x, count = busiest
    lines.append(f"spine busiest cross-section at x = {x:.0f} um: {sum(count.values())} routes in {height:.2f} um, "
                 + ", ".join(f"{layer} {count[layer]} of {drawn[layer]:.0f}" for layer in HORIZONTAL)
                 + f", {100 * sum(count.values()) / sum(drawn.values()):.0f} % of the drawn tracks")
    channel = (max(p[2] for n, p in features["partitions"].items() if p[2] <= dispatch[0] + 1e-6), dispatch[0])
    for name, y in (("below", spine[1]), ("above", spine[3])):
        count = sum(1 for layer, x0, y0, x1, y1 in pieces
                    if layer in VERTICAL and channel[0] <= x0 <= channel[1] and y0 < y < y1)
        tracks = (channel[1] - channel[0]) * (sum(density[layer] for layer in VERTICAL[:2])
                                              + density["M7"] * (period - reserved) / period)
        lines.append(f"channel west of u_dispatch, {name} the spine: {count} vertical routes of {tracks:.0f} tracks")
    column = usage[:, int(channel[0] / cell):int(channel[1] / cell) + 1]
    lines.append(f"channel west of u_dispatch: peak {100 * column.max():.0f} %")
    for name, box in features["regions"].items():
        part = usage[int(box[1] / cell):int(np.ceil(box[3] / cell)), int(box[0] / cell):int(np.ceil(box[2] / cell))]
        lines.append(f"region {name}: mean {100 * part.mean():.0f} %, peak {100 * part.max():.0f} %, "
                     f"{100 * (part > 1).mean():.2f} % of map cells over 100 %")
    lines.append(f"die: {100 * (usage > 1).mean():.2f} % of map cells over 100 %")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Pictures of the placed top level.")
    steps = parser.add_subparsers(dest="step", required=True)
    shrinking = steps.add_parser("placement", help="a small PNG from the viewer's large picture")
    shrinking.add_argument("--ppm", required=True)
    shrinking.add_argument("--png", required=True)
    shrinking.add_argument("--width", type=int, default=800)
    mapping = steps.add_parser("congestion", help="a map and a report of the global route's demand")
    mapping.add_argument("--routes", required=True, help="segments of the placement stage's global route")
    mapping.add_argument("--bin", type=float, default=2.16, help="side of a map cell in microns")
    mapping.add_argument("--scale", type=int, default=3, help="pixels per map cell")
    mapping.add_argument("--def", dest="def_file", required=True, help="the placed design, for its track grids")
    mapping.add_argument("--features", required=True)
    mapping.add_argument("--png", required=True)
    mapping.add_argument("--report", required=True)
    args = parser.parse_args()
    {"placement": placement, "congestion": congestion}[args.step](args)


if __name__ == "__main__":
    main()
