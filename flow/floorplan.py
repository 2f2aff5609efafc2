#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tkinter
from pathlib import Path

FLOW = Path(__file__).resolve().parent


def load_settings(level):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{FLOW / 'settings.tcl'}}}")
    tcl.eval(f"source {{{FLOW / level / 'config.tcl'}}}")
    return tcl


def value(tcl, name, default=None):
    if default is not None and not int(tcl.eval(f"info exists {name}")):
        return default
    return tcl.eval(f"set {name}")


def number(tcl, name, default=None):
    return float(value(tcl, name, default))


def words(tcl, text):
    return list(tcl.splitlist(text))


def snap(x, step, mode="near"):
    steps = x / step
    if mode == "down":
        steps = math.floor(steps + 1e-9)
    elif mode == "up":
        steps = math.ceil(steps - 1e-9)
    else:
        steps = round(steps)
    return round(steps * step, 4)


def read_inventory(path):
    inventory = {"cells": [], "macros": [], "masters": {}, "ports": []}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "cell":
            inventory["cells"].append((fields[1], int(fields[2]), float(fields[3]), float(fields[4])))
        elif kind == "macro":
            inventory["macros"].append((fields[1], fields[2], float(fields[3]), float(fields[4])))
        elif kind == "master":
            inventory["masters"][fields[1]] = (float(fields[2]), float(fields[3]))
        elif kind == "site":
            inventory["site"] = (float(fields[1]), float(fields[2]))
        elif kind == "port":
            inventory["ports"].append(fields[1])
        elif kind == "die":
            inventory["die"] = tuple(float(f) for f in fields[1:5])
        elif kind == "track":
            inventory.setdefault("tracks", {})[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
    return inventory


# MACRO BLOCKS

def block_members(tcl, macros):
    blocks = []
    taken = set()
    spec = words(tcl, value(tcl, "macro_blocks"))
    for name, pattern in zip(spec[0::2], spec[1::2]):
        members = []
        for inst, master, width, height in macros:
            plain = inst.replace("\\", "")
            if inst not in taken and tcl.call("string", "match", pattern, plain):
                members.append((inst, master, width, height))
                taken.add(inst)
        if not members:
            sys.exit(f"floorplan: block {name} matches no macro")
        blocks.append((name, sorted(members)))
    missing = [m[0] for m in macros if m[0] not in taken]
    if missing:
        sys.exit(f"floorplan: macros in no block: {' '.join(missing)}")
    return blocks


def block_size(members, channel, site_width, pitch):
    """A 2x2 block of facing columns, or a single column of smaller macros."""
    width, height = members[0][2], members[0][3]
    if len(members) == 4:
        return snap(width + channel, site_width, "up") + width, pitch + height
    return width, pitch * (len(members) - 1) + height


def block_places(members, x, y, channel, slots, site_width, pitch):
    """Macro origins and orientations for a block whose lower left corner is (x, y)."""
    places = []
    if len(members) == 4:
        width, height = members[0][2], members[0][3]
        right = x + snap(width + channel, site_width, "up")
        upper = y + pitch
        corner = {"lower_left": (x, y, "MY"), "lower_right": (right, y, "R0"),
                  "upper_left": (x, upper, "MY"), "upper_right": (right, upper, "R0")}
        for (inst, *_), slot in zip(members, slots):
            places.append((inst,) + corner[slot])
    else:
        top = y
        for inst, master, width, height in members:
            places.append((inst, x, top, "R0"))
            top += pitch
    return places


def row_pitch(tcl, members, grid):
    """Macros of a column stand a gap apart, each base on the macro grid."""
    return snap(members[0][3] + number(tcl, "macro_row_gap"), grid, "up")


def edge_row(tcl, blocks, core, site, channel, grid):
    """Blocks side by side along one edge, flush with both ends of the core."""
    x0, y0, x1, y1 = core
    pitches = [row_pitch(tcl, members, grid) for _, members in blocks]
    sizes = [block_size(members, channel, site[0], pitch) for (_, members), pitch in zip(blocks, pitches)]
    spacing = (x1 - x0 - sum(w for w, _ in sizes)) / max(1, len(blocks) - 1)
    slots = words(tcl, value(tcl, "block_slots"))
    edge = value(tcl, "macro_edge")
    places = []
    x = x0
    for (name, members), (width, height), pitch in zip(blocks, sizes, pitches):
        bx = snap(x, site[0], "down") if x > x0 else x0
        by = y0 if edge == "south" else snap(y1 - height, grid, "down")
        places += block_places(members, bx, by, channel, slots, site[0], pitch)
        x += width + spacing
    return places


def east_column(tcl, blocks, core, site, channel, grid):
    """Blocks against the east edge: the first at the north end, the last at the south end, the rest centred."""
    x0, y0, x1, y1 = core
    slots = words(tcl, value(tcl, "block_slots"))
    inset = number(tcl, "north_inset", 0.0)
    places = []
    for index, (name, members) in enumerate(blocks):
        pitch = row_pitch(tcl, members, grid)
        width, height = block_size(members, channel, site[0], pitch)
        bx = snap(x1 - width, site[0], "down")
        if index == 0:
            by = snap(y1 - inset - height, grid, "down")
        elif index == len(blocks) - 1:
            by = y0
        else:
            by = snap((y0 + y1 - height) / 2, grid, "near")
        places += block_places(members, bx, by, channel, slots, site[0], pitch)
    return places


ARRANGEMENTS = {"edge_row": edge_row, "east_column": east_column}


# ROWS

def row_pieces(core, places, macros, site, halo, min_width):
    """Row pieces left after cutting rows around macros and their halos, as cut_rows does."""
    size = {inst: (w, h) for inst, _, w, h in macros}
    boxes = []
    for inst, x, y, orient in places:
        w, h = size[inst]
        boxes.append((x - halo, y - halo, x + w + halo, y + h + halo))
    x0, y0, x1, y1 = core
    rows = round((y1 - y0) / site[1])
    kept = []
    for r in range(rows):
        bottom = y0 + r * site[1]
        top = bottom + site[1]
        cuts = sorted((bx0, bx1) for bx0, by0, bx1, by1 in boxes if by0 < top - 1e-6 and by1 > bottom + 1e-6)
        start = x0
        pieces = []
        for bx0, bx1 in cuts:
            end = x0 + math.floor((bx0 - x0) / site[0] + 1e-6) * site[0]
            if end > start:
                pieces.append((start, min(end, x1)))
            start = max(start, x0 + math.ceil((bx1 - x0) / site[0] - 1e-6) * site[0])
        if start < x1:
            pieces.append((start, x1))
        kept += [b - a for a, b in pieces if b - a >= min_width - 1e-6]
    return kept


def tap_area(pieces, tap, distance):
    """An end cap at both ends of each row piece, and taps in a checkerboard between them."""
    count = sum(2 + math.floor(length / (2 * distance)) for length in pieces)
    return count * tap[0] * tap[1]


# OUTLINE

def outline(args):
    tcl = load_settings(args.level)
    inventory = read_inventory(args.inventory)
    site = inventory["site"]
    masters = inventory["masters"]
    plain_prefix, scan_prefix = words(tcl, value(tcl, "scan_swap"))
    cell_area = 0.0
    scan_area = 0.0
    for master, count, width, height in inventory["cells"]:
        cell_area += count * width * height
        if master.startswith(plain_prefix):
            new_width, new_height = masters[scan_prefix + master[len(plain_prefix):]]
            scan_area += count * (new_width * new_height - width * height)
    tap = masters[value(tcl, "tap_cell")]
    target = number(tcl, "utilization") / 100
    margin = number(tcl, "core_margin")
    halo = number(tcl, "macro_halo")
    channel = number(tcl, "pin_channel")
    min_width = number(tcl, "row_min_width")
    blocks = block_members(tcl, inventory["macros"])
    arrange = ARRANGEMENTS[value(tcl, "macro_arrangement")]

    # One side is set (die_width or die_height) or follows from the aspect ratio, and
    # the other grows until the rows hold the cells at the target utilization.
    def layout(size):
        if int(tcl.eval("info exists die_height")):
            rows = round((number(tcl, "die_height") - 2 * margin) / site[1])
            sites = size
        elif int(tcl.eval("info exists die_width")):
            rows = size
            sites = int((number(tcl, "die_width") - 2 * margin) / site[0] + 1e-6)
        else:
            rows = size
            sites = int((number(tcl, "aspect_ratio") * (rows * site[1] + 2 * margin) - 2 * margin) / site[0])
        core = (margin, margin, margin + sites * site[0], margin + rows * site[1])
        places = arrange(tcl, blocks, core, site, channel, number(tcl, "macro_y_grid"))
        pieces = row_pieces(core, places, inventory["macros"], site, halo, min_width)
        row_area = sum(pieces) * site[1]
        taps = tap_area(pieces, tap, number(tcl, "tap_distance"))
        used = (cell_area + scan_area + taps) / row_area if row_area > 0 else 9.9
        return rows, sites, core, places, row_area, taps, used

    low, high = 40, 20000
    while high - low > 1:
        middle = (low + high) // 2
        if layout(middle)[6] > target:
            low = middle
        else:
            high = middle
    best = min((low, high), key=lambda n: abs(layout(n)[6] - target))
    rows_count, sites, core, places, rows, taps, used = layout(best)
    die = (0.0, 0.0, core[2] + margin, core[3] + margin)
    with open(args.output, "w") as out:
        out.write(f"set plan_rows {rows_count}\n")
        out.write(f"set plan_sites {sites}\n")
        out.write(f"set plan_core_space {margin}\n")
        out.write(f"set plan_die {{{' '.join(f'{v:.3f}' for v in die)}}}\n")
        out.write("set plan_macros {\n")
        for inst, x, y, orient in places:
            out.write(f"    {{{{{inst}}} {x:.3f} {y:.3f} {orient}}}\n")
        out.write("}\n")
        out.write(f"set plan_cell_area {cell_area:.1f}\n")
        out.write(f"set plan_scan_area {scan_area:.1f}\n")
        out.write(f"set plan_tap_area {taps:.1f}\n")
        out.write(f"set plan_row_area {rows:.1f}\n")
        out.write(f"set plan_utilization {100 * used:.2f}\n")
    print(f"floorplan: die {die[2]:.2f} x {die[3]:.2f} um, rows {rows:.0f} um2, "
          f"cells {cell_area:.0f} + scan {scan_area:.0f} + taps {taps:.0f} um2, "
          f"utilization {100 * used:.2f} %")


# PINS

def port_bits(ports, pattern):
    """Port bits that a group pattern names: a glob, or NAME[LOW:HIGH] for a range of one bus."""
    ranged = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
    if ranged:
        base, low, high = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
        wanted = {f"{base}[{i}]" for i in range(low, high + 1)}
        found = [p for p in ports if p in wanted]
    else:
        regex = re.compile(re.escape(pattern).replace(r"\*", ".*"))
        found = [p for p in ports if regex.fullmatch(p.split("[")[0]) or regex.fullmatch(p)]

    def key(port):
        match = re.fullmatch(r"(.*)\[(\d+)\]", port)
        return (match.group(1), int(match.group(2))) if match else (port, -1)
    return sorted(found, key=key)


def slots(edge, begin, end, layers, tracks, die, spacing, count):
    """Track positions along an edge between two fractions of its length, over its pin layers.
    A group of one pin takes the track nearest the middle of its stretch."""
    x0, y0, x1, y1 = die
    along = (x0, x1) if edge in ("north", "south") else (y0, y1)
    low = along[0] + min(begin, end) * (along[1] - along[0])
    high = along[0] + max(begin, end) * (along[1] - along[0])
    places = []
    for layer in layers:
        _, offset, pitch = tracks[layer]
        if count == 1:
            middle = (low + high) / 2
            places.append((abs(offset + round((middle - offset) / pitch) * pitch - middle),
                           offset + round((middle - offset) / pitch) * pitch, layer))
            continue
        step = spacing * pitch
        position = offset + math.ceil((low - offset) / step - 1e-9) * step
        while position <= high + 1e-9:
            places.append((0.0, position, layer))
            position += step
    if count == 1:
        return [min(places)[1:]]
    places = sorted(place[1:] for place in places)
    if len(places) < count:
        sys.exit(f"pins: {count} pins do not fit on the {edge} edge between {begin} and {end}")
    chosen = [places[round(i * (len(places) - 1) / (count - 1))] for i in range(count)]
    if begin > end:
        chosen.reverse()
    return chosen


def pins(args):
    tcl = load_settings(args.level)
    inventory = read_inventory(args.inventory)
    die = inventory["die"]
    tracks = inventory["tracks"]
    layers = dict(zip(*[iter(words(tcl, value(tcl, "pin_layers")))] * 2))
    spacing = int(value(tcl, "pin_spacing_tracks"))
    ports = inventory["ports"]
    placed = {}
    lines = []
    for group in words(tcl, value(tcl, "pin_groups")):
        edge, begin, end, patterns = words(tcl, group)
        members = []
        for pattern in words(tcl, patterns):
            members += [p for p in port_bits(ports, pattern) if p not in placed and p not in members]
        if not members:
            sys.exit(f"pins: no port matches {patterns}")
        positions = slots(edge, float(begin), float(end), words(tcl, layers[edge]), tracks, die, spacing, len(members))
        for port, (position, layer) in zip(members, positions):
            x, y = {"north": (position, die[3]), "south": (position, die[1]),
                    "west": (die[0], position), "east": (die[2], position)}[edge]
            placed[port] = edge
            lines.append(f"{{{{{port}}} {layer} {x:.3f} {y:.3f} {edge}}}")
    unplaced = [p for p in ports if p not in placed]
    if unplaced:
        sys.exit(f"pins: ports in no group: {' '.join(unplaced[:20])}")
    Path(args.output).write_text("set plan_pins {\n    " + "\n    ".join(lines) + "\n}\n")
    print(f"pins: {len(lines)} placed")


def main():
    parser = argparse.ArgumentParser(
        description="Outline, macro places and pin places of a partition, from its settings and cells.")
    parser.add_argument("step", choices=["outline", "pins"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--inventory", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    {"outline": outline, "pins": pins}[args.step](args)


if __name__ == "__main__":
    main()
