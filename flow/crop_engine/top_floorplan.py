#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tkinter
from pathlib import Path

FLOW = Path(__file__).resolve().parent.parent


def load_settings():
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{FLOW / 'settings.tcl'}}}")
    tcl.eval(f"source {{{FLOW / 'crop_engine' / 'config.tcl'}}}")
    return tcl


def number(tcl, name):
    return float(tcl.eval(f"set {name}"))


def words(tcl, text):
    return list(tcl.splitlist(text))


def settings_dict(tcl, name):
    items = words(tcl, tcl.eval(f"set {name}"))
    return dict(zip(items[0::2], items[1::2]))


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
    inventory = {"partitions": [], "ports": [], "tracks": {}}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "partition":
            inventory["partitions"].append((fields[1], fields[2], float(fields[3]), float(fields[4])))
        elif kind == "site":
            inventory["site"] = (float(fields[1]), float(fields[2]))
        elif kind == "port":
            inventory["ports"].append(fields[1])
        elif kind == "die":
            inventory["die"] = tuple(float(f) for f in fields[1:5])
        elif kind == "track":
            inventory["tracks"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
    return inventory


# OUTLINE

def partition_levels(tcl, partitions):
    """Slices by the level in their instance name, and the one dispatch partition."""
    slices = {}
    dispatch = []
    for name, master, width, height in partitions:
        if master == "level_slice":
            found = re.search(r"(\d+)$", name)
            if not found:
                sys.exit(f"outline: slice {name} has no level number")
            slices[int(found.group(1))] = (name, width, height)
        elif master == "dispatch_reorder":
            dispatch.append((name, width, height))
    places = {int(level): words(tcl, place) for level, place in settings_dict(tcl, "slice_places").items()}
    if sorted(slices) != sorted(places):
        sys.exit(f"outline: slices of levels {sorted(slices)}, the settings place levels {sorted(places)}")
    if len(dispatch) != 1:
        sys.exit(f"outline: {len(dispatch)} dispatch partitions, one expected")
    sizes = {(w, h) for _, w, h in slices.values()}
    if len(sizes) != 1:
        sys.exit("outline: the slices differ in size")
    return slices, places, dispatch[0]


def outline(args):
    tcl = load_settings()
    inventory = read_inventory(args.inventory)
    row_height = inventory["site"][1]
    site_width = inventory["site"][0]
    grid = number(tcl, "partition_grid")
    channel = number(tcl, "channel_max")
    band = snap(number(tcl, "south_band"), row_height, "up")
    slices, places, (dispatch_name, dispatch_width, dispatch_height) = partition_levels(tcl, inventory["partitions"])
    slice_width, slice_height = next(iter(slices.values()))[1:]

    # Columns from the west edge: two slices, then the dispatch strip, each
    # channel as wide as it may be and no wider, on the partition grid.
    west_x = number(tcl, "west_column_x")
    if abs(west_x - snap(west_x, grid, "down")) > 1e-6 or west_x < 0:
        sys.exit(f"outline: west_column_x {west_x} is not on the partition grid")
    east_x = snap(slice_width + channel, grid, "down")
    if east_x - west_x - slice_width <= 0:
        sys.exit("outline: the slice columns overlap")
    dispatch_x = snap(east_x + slice_width + channel, grid, "down")

    # The die ends on the site grid, so the core that holds the rows is the die.
    width = snap(dispatch_x + dispatch_width, site_width, "up")
    height = snap(width / number(tcl, "aspect_ratio"), row_height)
    north_y = snap(height - slice_height, row_height, "down")
    south_y = band
    spine = (south_y + slice_height, north_y)
    if spine[1] - spine[0] <= 0:
        sys.exit("outline: the slice rows overlap")
    dispatch_y = snap(height - number(tcl, "pocket_height") - dispatch_height, grid, "down")
    if dispatch_y < 0:
        sys.exit("outline: the dispatch partition and the pocket do not fit the height")

    column_x = {"west": west_x, "east": east_x}
    row_y = {"north": north_y, "south": south_y}
    partitions = {}
    for level, (name, w, h) in sorted(slices.items()):
        row, column, orient = places[level]
        partitions[name] = (column_x[column], row_y[row], orient, w, h, row, column)
    partitions[dispatch_name] = (dispatch_x, dispatch_y, tcl.eval("set dispatch_orientation"),
                                 dispatch_width, dispatch_height, "east", "east")

    # Top regions: the spine from the west edge to the dispatch strip, and the
    # pocket above that strip. The south band under the slices holds no rows;
    # it only gives the south pins room beside the channel that they feed.
    south_names = sorted((p[0], n) for n, p in partitions.items() if p[5] == "south")
    channel_span = (south_names[0][0] + slice_width, south_names[1][0])

    # Rows keep the halo from every partition edge and one row from the north
    # edge, so that no rail touches a partition or leaves the die.
    halo = number(tcl, "macro_halo")
    regions = {
        "spine": (0.0, snap(spine[0] + halo, row_height, "up"),
                  snap(dispatch_x - halo, site_width, "down"), snap(spine[1] - halo, row_height, "down")),
        "pocket": (snap(dispatch_x + halo, site_width, "up"), snap(dispatch_y + dispatch_height + halo, row_height, "up"),
                   width, height - row_height),
    }
    for name, (x0, y0, x1, y1) in regions.items():
        if x1 - x0 <= 0 or y1 - y0 < row_height - 1e-6:
            sys.exit(f"outline: region {name} holds no row")

    features = {
        "die": (0.0, 0.0, width, height),
        "partitions": {n: (p[0], p[1], p[0] + p[3], p[1] + p[4], p[2]) for n, p in partitions.items()},
        "regions": regions,
        "south_channel": channel_span,
    }
    Path(args.features).write_text(json.dumps(features, indent=1) + "\n")

    with open(args.output, "w") as out:
        out.write(f"set plan_die {{0 0 {width:.3f} {height:.3f}}}\n")
        out.write("set plan_partitions {\n")
        for name, (x, y, orient, *_) in partitions.items():
            out.write(f"    {{{name} {x:.3f} {y:.3f} {orient}}}\n")
        out.write("}\nset plan_rows {\n")
        for name, box in regions.items():
            out.write(f"    {{{name} {' '.join(f'{v:.3f}' for v in box)}}}\n")
        out.write("}\n")

    gaps = [east_x - west_x - slice_width, dispatch_x - east_x - slice_width]
    pocket = regions["pocket"]
    print(f"outline: die {width:.3f} x {height:.3f} um (ratio {width / height:.4f}), "
          f"channels {gaps[0]:.3f} and {gaps[1]:.3f} um, spine {spine[1] - spine[0]:.2f} um high, "
          f"pocket {pocket[2] - pocket[0]:.2f} x {pocket[3] - pocket[1]:.2f} um")


# PINS AND RESERVED TRACKS

def port_bits(ports, pattern):
    regex = re.compile(re.escape(pattern).replace(r"\*", ".*"))
    found = [p for p in ports if regex.fullmatch(p.split("[")[0]) or regex.fullmatch(p)]

    def key(port):
        match = re.fullmatch(r"(.*)\[(\d+)\]", port)
        return (match.group(1), int(match.group(2))) if match else (port, -1)
    return sorted(found, key=key)


def track_slots(low, high, layers, tracks, spacing):
    slots = []
    for layer in layers:
        _, offset, pitch = tracks[layer]
        step = spacing * pitch
        position = offset + math.ceil((low - offset) / step - 1e-9) * step
        while position <= high + 1e-9:
            slots.append((round(position, 4), layer))
            position += step
    return sorted(slots)


def group_slots(edge, span, begin, end, count, layers, tracks, spacing, widen):
    """Track positions between two fractions of a span; a span that may widen grows about its centre until the pins fit."""
    low = span[0] + min(begin, end) * (span[1] - span[0])
    high = span[0] + max(begin, end) * (span[1] - span[0])
    if count == 1:
        middle = (low + high) / 2
        slots = track_slots(middle - 0.2, middle + 0.2, layers, tracks, spacing)
        return [min(slots, key=lambda slot: abs(slot[0] - middle))]
    slots = track_slots(low, high, layers, tracks, spacing)
    while len(slots) < count and widen:
        low -= 0.1
        high += 0.1
        slots = track_slots(low, high, layers, tracks, spacing)
    if len(slots) < count:
        sys.exit(f"pins: {count} pins do not fit on the {edge} edge between {low:.2f} and {high:.2f} um")
    chosen = [slots[round(i * (len(slots) - 1) / (count - 1))] for i in range(count)]
    return chosen if begin <= end else chosen[::-1]


def reserved_tracks(tcl, tracks, die):
    """M7 routing blockages over whole groups of reserved tracks, across the die."""
    reserved, period = (int(v) for v in words(tcl, tcl.eval("set m7_reservation")))
    _, offset, pitch = tracks["M7"]
    x0, y0, x1, y1 = die
    blockages = []
    first = 0
    while offset + first * pitch - pitch / 2 < x1:
        left = max(x0, offset + first * pitch - pitch / 2)
        right = min(x1, offset + (first + reserved - 1) * pitch + pitch / 2)
        blockages.append((round(left, 4), y0, round(right, 4), y1))
        first += period
    return blockages, reserved, period, offset, pitch


def pins(args):
    tcl = load_settings()
    inventory = read_inventory(args.inventory)
    features = json.loads(Path(args.features).read_text())
    die = inventory["die"]
    tracks = inventory["tracks"]
    layers = dict(zip(*[iter(words(tcl, tcl.eval("set pin_layers")))] * 2))
    spacing = int(tcl.eval("set pin_spacing_tracks"))
    regions = features["regions"]
    spans = {
        ("west", "spine"): (regions["spine"][1], regions["spine"][3]),
        ("east", "pocket"): (features["partitions"]["u_dispatch"][3], die[3]),
        ("south", "channel"): tuple(features["south_channel"]),
    }
    ports = inventory["ports"]
    placed = {}
    lines = []
    for group in words(tcl, tcl.eval("set pin_groups")):
        edge, feature, begin, end, patterns = words(tcl, group)
        if (edge, feature) not in spans:
            sys.exit(f"pins: no {feature} on the {edge} edge")
        members = []
        for pattern in words(tcl, patterns):
            members += [p for p in port_bits(ports, pattern) if p not in placed and p not in members]
        if not members:
            sys.exit(f"pins: no port matches {patterns}")
        positions = group_slots(edge, spans[(edge, feature)], float(begin), float(end), len(members),
                                words(tcl, layers[edge]), tracks, spacing, widen=(edge == "south"))
        for port, (position, layer) in zip(members, positions):
            x, y = {"north": (position, die[3]), "south": (position, die[1]),
                    "west": (die[0], position), "east": (die[2], position)}[edge]
            placed[port] = edge
            lines.append(f"{{{{{port}}} {layer} {x:.3f} {y:.3f} {edge}}}")
        along = [p for p, _ in positions]
        print(f"pins: {len(members)} on the {edge} edge from {min(along):.3f} to {max(along):.3f} um ({patterns})")
    unplaced = [p for p in ports if p not in placed]
    if unplaced:
        sys.exit(f"pins: ports in no group: {' '.join(unplaced[:20])}")

    blockages, reserved, period, offset, pitch = reserved_tracks(tcl, tracks, die)

    # M7 straps in pairs, centred in the free tracks after every given number of
    # reserved groups.
    strap = settings_dict(tcl, "m7_strap")
    pair = 2 * float(strap["width"]) + float(strap["spacing"])
    free_left = offset + (reserved - 1) * pitch + pitch / 2
    free_width = (period - reserved) * pitch
    strap_offset = free_left + (free_width - pair) / 2

    with open(args.output, "w") as out:
        out.write("set plan_pins {\n    " + "\n    ".join(lines) + "\n}\n")
        out.write("set plan_reserved {\n")
        for box in blockages:
            out.write(f"    {{{' '.join(f'{v:.3f}' for v in box)}}}\n")
        out.write("}\n")
        out.write(f"set plan_m7_offset {strap_offset:.3f}\n")
        out.write(f"set plan_m7_pitch {int(strap['groups']) * period * pitch:.3f}\n")
    print(f"pins: {len(lines)} placed, {len(blockages)} M7 blockages of {reserved} tracks every {period}")


def main():
    parser = argparse.ArgumentParser(
        description="Outline, partition places, regions, pins and reserved M7 tracks of the top level.")
    parser.add_argument("step", choices=["outline", "pins"])
    parser.add_argument("--inventory", required=True)
    parser.add_argument("--features", required=True, help="geometry written by the outline step")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    {"outline": outline, "pins": pins}[args.step](args)


if __name__ == "__main__":
    main()
