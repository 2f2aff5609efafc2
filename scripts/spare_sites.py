#!/usr/bin/env python3
import argparse
import heapq
import math
import sys
import tkinter
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# Candidate centres stand this far apart along a band of rows.
CANDIDATE_STEP = 1.0
# Places along the rows that the row cover reaches stand this far apart.
ROW_STEP = 2.0
# Room kept clear between two groups in one band
GROUP_GAP = 1.0
# A row of a group may run this much longer than planned where it steps over taps.
ROW_SLACK = 1.0
KINDS = {"g": ("group", "spare_group_mix"), "f": ("field", "spare_field_mix")}


def load_settings(level):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{ROOT / 'flow' / 'settings.tcl'}}}")
    tcl.eval(f"source {{{ROOT / 'flow' / level / 'config.tcl'}}}")
    return tcl


def words(tcl, name):
    return list(tcl.splitlist(tcl.eval(f"set {name}")))


def has(tcl, name):
    return int(tcl.eval(f"info exists {name}"))


def read_inventory(path):
    inventory = {"rows": [], "obstacles": [], "registers": [], "anchors": defaultdict(list), "masters": {}}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "site":
            inventory["site"] = (float(fields[1]), float(fields[2]))
        elif kind == "row":
            inventory["rows"].append((float(fields[1]), float(fields[2]), float(fields[3]), fields[4]))
        elif kind == "obstacle":
            inventory["obstacles"].append(tuple(float(f) for f in fields[1:5]))
        elif kind == "register":
            inventory["registers"].append((fields[1], float(fields[2]), float(fields[3])))
        elif kind == "anchor":
            inventory["anchors"][int(fields[1])].append((float(fields[2]), float(fields[3])))
        elif kind == "cells":
            inventory["cells"] = int(fields[1])
            inventory["area"] = float(fields[2])
        elif kind == "master":
            inventory["masters"][fields[1]] = (float(fields[2]), fields[3:])
    return inventory


# GROUP LAYOUT

def group_cells(mix, masters, tie, fanout, index, letter):
    """Instance names, masters and ties of one group. A cell's tied inputs all go to one
    tie, and a tie takes loads until the next cell would pass the fanout limit."""
    cells = []
    ties = []
    load = fanout
    for role, master, count in mix:
        if master not in masters:
            sys.exit(f"spare sites: {master} is missing from the inventory")
        pins = len(masters[master][1])
        if pins > fanout:
            sys.exit(f"spare sites: {master} has {pins} tied inputs, over the tie fanout of {fanout}")
        for k in range(count):
            if pins and load + pins > fanout:
                ties.append(f"spare_{letter}{index:03d}_tie_{len(ties)}")
                load = 0
            load += pins
            cells.append((f"spare_{letter}{index:03d}_{role}_{k}", master, ties[-1] if pins else ""))
    return [(name, tie, "") for name in ties] + cells


def row_layout(cells, masters, rows):
    """Cells dealt over the group's rows, widest first onto the shortest row."""
    lengths = [0.0] * rows
    layout = [[] for _ in range(rows)]
    for cell in sorted(cells, key=lambda cell: -masters[cell[1]][0]):
        row = lengths.index(min(lengths))
        layout[row].append(cell)
        lengths[row] += masters[cell[1]][0]
    return layout, max(lengths)


class Rows:
    """Row pieces and fixed obstacles by row height, and bands of rows that can hold a group."""

    def __init__(self, inventory, band_rows):
        self.site, self.height = inventory["site"]
        self.pieces = defaultdict(list)
        self.orient = {}
        for x0, y0, x1, orient in inventory["rows"]:
            level = round(y0 / self.height)
            self.pieces[level].append((x0, x1))
            self.orient[level] = orient
        self.blocked = defaultdict(list)
        for x0, y0, x1, y1 in inventory["obstacles"]:
            for level in range(math.floor(y0 / self.height + 1e-6), math.ceil(y1 / self.height - 1e-6)):
                if level in self.pieces:
                    self.blocked[level].append((x0, x1))
        for level in self.blocked:
            self.blocked[level].sort()
        levels = sorted(self.pieces)
        self.bands = []
        start = 0
        while start + band_rows <= len(levels):
            run = levels[start:start + band_rows]
            if run[-1] - run[0] == band_rows - 1:
                self.bands.append(run)
                start += band_rows
            else:
                start += 1

    def piece(self, level, x0, x1):
        for a, b in self.pieces[level]:
            if a - 1e-6 <= x0 and x1 <= b + 1e-6:
                return a, b
        return None

    def pack(self, level, cells, masters, start, end):
        """Places cells side by side from start, stepping over fixed obstacles, on the site grid
        of the row piece. Returns their lower left corners, or None if the row runs past end."""
        piece = self.piece(level, start, start)
        if piece is None:
            return None
        origin = piece[0]
        position = origin + math.ceil((start - origin) / self.site - 1e-6) * self.site
        places = []
        for cell in cells:
            width = masters[cell[1]][0]
            moved = True
            while moved:
                moved = False
                for a, b in self.blocked[level]:
                    if a < position + width - 1e-6 and b > position + 1e-6:
                        position = origin + math.ceil((b - origin) / self.site - 1e-6) * self.site
                        moved = True
            places.append((cell, round(position, 4), round(level * self.height, 4)))
            position += width
        if position > min(end, piece[1]) + 1e-6:
            return None
        return places


class Candidate:
    def __init__(self, band, x, y, places):
        self.band = band
        self.x = x
        self.y = y
        self.places = places   # by kind of group, None where that kind does not fit


def candidates(rows, layouts, masters, spacing):
    """Every band and centre at which the rows of some kind of group fit on their row pieces."""
    found = []
    for band_index, band in enumerate(rows.bands):
        low = max(min(a for a, _ in rows.pieces[level]) for level in band)
        high = min(max(b for _, b in rows.pieces[level]) for level in band)
        y = (band[0] + len(band) / 2) * rows.height
        x = low + spacing / 2
        while x + spacing / 2 <= high + 1e-6:
            places = {}
            for letter, (layout, width) in layouts.items():
                places[letter] = []
                for level, cells in zip(band, layout):
                    packed = rows.pack(level, cells, masters, x - width / 2, x + width / 2 + ROW_SLACK)
                    if packed is None:
                        places[letter] = None
                        break
                    places[letter] += packed
            if any(places.values()):
                found.append(Candidate(band_index, round(x, 4), round(y, 4), places))
            x += CANDIDATE_STEP
    return found


# CHOICE OF SITES

class Sites:
    """Chosen group centres; a choice takes the band around it from other candidates."""

    def __init__(self, pool, width):
        self.pool = pool
        self.width = width
        self.taken = defaultdict(list)
        self.chosen = []

    def free(self, candidate):
        return all(abs(candidate.x - x) >= self.width + GROUP_GAP for x in self.taken[candidate.band])

    def choose(self, candidate, letter):
        self.taken[candidate.band].append(candidate.x)
        self.chosen.append((letter, candidate))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def reach(registers, pool, radius):
    """For each candidate, the registers within the radius of its centre."""
    grid = defaultdict(list)
    for index, (_, x, y) in enumerate(registers):
        grid[(int(x // radius), int(y // radius))].append(index)
    covered = []
    for candidate in pool:
        gx, gy = int(candidate.x // radius), int(candidate.y // radius)
        near = []
        for i in (gx - 1, gx, gx + 1):
            for j in (gy - 1, gy, gy + 1):
                for index in grid.get((i, j), ()):
                    _, x, y = registers[index]
                    if abs(x - candidate.x) + abs(y - candidate.y) <= radius:
                        near.append(index)
        covered.append(set(near))
    return covered


def row_places(rows):
    """Places along the middle row of every band, a step apart."""
    places = []
    for band in rows.bands:
        level = band[len(band) // 2]
        for a, b in rows.pieces[level]:
            x = a + ROW_STEP / 2
            while x < b:
                places.append((f"row {x:.1f} {level * rows.height:.2f}", x, level * rows.height))
                x += ROW_STEP
    return places


def cover(points, pool, radius, sites):
    """Greedy cover: the free site that reaches the most points not yet within the radius of a
    chosen centre is taken, until every point is. A point that no free site reaches gets the
    nearest one. Returns the number of such points."""
    reached = reach(points, pool, radius)
    uncovered = set(range(len(points)))
    for _, chosen in sites.chosen:
        uncovered -= reach(points, [chosen], radius)[0]
    heap = [(-len(reached[i] & uncovered), i) for i in range(len(pool))]
    heapq.heapify(heap)
    while uncovered and heap:
        gain, index = heapq.heappop(heap)
        if not sites.free(pool[index]):
            continue
        now = len(reached[index] & uncovered)
        if now == 0:
            continue
        if now < -gain:
            heapq.heappush(heap, (-now, index))
            continue
        sites.choose(pool[index], "g")
        uncovered -= reached[index]
    beyond = len(uncovered)
    while uncovered:
        target = min(uncovered)
        _, x, y = points[target]
        free = [c for c in pool if sites.free(c)]
        if not free:
            sys.exit(f"spare sites: no free site is left for {len(uncovered)} places")
        nearest = min(free, key=lambda c: distance((c.x, c.y), (x, y)))
        sites.choose(nearest, "g")
        uncovered -= reach(points, [nearest], radius)[0]
        uncovered.discard(target)
    return beyond


def main():
    parser = argparse.ArgumentParser(description="Chooses the sites of a level's spare cell groups.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--inventory", required=True, help="rows, obstacles, registers and masters of the level")
    parser.add_argument("--output", required=True, help="Tcl file with the groups and their cells")
    args = parser.parse_args()

    tcl = load_settings(args.level)
    inventory = read_inventory(args.inventory)
    masters = inventory["masters"]
    fanout = int(tcl.eval("set spare_tie_fanout"))
    tie = tcl.eval("set spare_tie_cell")
    band_rows = int(tcl.eval("set spare_group_rows"))
    radius = float(tcl.eval("set spare_cover_radius"))
    share = float(tcl.eval("set spare_share"))
    mixes = {}
    for letter, (_, name) in KINDS.items():
        if has(tcl, name):
            spec = words(tcl, name)
            mixes[letter] = [(spec[i], spec[i + 1], int(spec[i + 2])) for i in range(0, len(spec), 3)]
    masters[tie] = (masters[tie][0], [])

    rows = Rows(inventory, band_rows)
    layouts = {}
    for letter, mix in mixes.items():
        cells = group_cells(mix, masters, tie, fanout, 0, letter)
        layouts[letter] = row_layout(cells, masters, band_rows)
    # Groups of every kind keep the widest kind's width apart, so that none overlap.
    width = max(w for _, w in layouts.values())
    found = candidates(rows, layouts, masters, width)
    pools = {letter: [c for c in found if c.places[letter]] for letter in layouts}
    pool = pools["g"]
    if not pool:
        sys.exit("spare sites: no band of rows can hold a group")
    sites = Sites(pool, width)
    registers = inventory["registers"]

    # FIELD
    # The field's groups take the free sites nearest the middle of the instances that each
    # anchor names.
    if "f" in mixes:
        anchors = words(tcl, "spare_field_anchors")
        for index in range(len(anchors) // 2):
            points = inventory["anchors"].get(index)
            if not points:
                sys.exit(f"spare sites: the field anchor {anchors[2 * index]} matches no instance")
            middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            for _ in range(int(anchors[2 * index + 1])):
                free = [c for c in pools["f"] if sites.free(c)]
                if not free:
                    sys.exit("spare sites: no free site is left for the field")
                sites.choose(min(free, key=lambda c: distance((c.x, c.y), middle)), "f")

    # COVER
    # Every register of this placement lies within the cover radius of a centre. Later
    # placements move registers, so every place on the rows then lies within the row
    # radius of one too, which holds a register that lands anywhere to the check's distance.
    beyond = cover(registers, pool, radius, sites)
    if beyond:
        print(f"spare sites: {beyond} registers lie beyond {radius} um of every free site and take the nearest")
    register_groups = len(sites.chosen)
    row_radius = float(tcl.eval("set spare_row_radius"))
    beyond = cover(row_places(rows), pool, row_radius, sites)
    if beyond:
        print(f"spare sites: {beyond} row places lie beyond {row_radius} um of every free site and take the nearest")
    row_groups = len(sites.chosen) - register_groups

    # SHARE
    # Further groups go where the logic is, each as far as possible from every chosen centre,
    # until the spares reach their share of the area of the level's standard cells.
    areas = {letter: rows.height * sum(masters[cell[1]][0] for cells in layout for cell in cells)
             for letter, (layout, _) in layouts.items()}
    target = share / 100 * inventory["area"]
    logic = [c for c, near in zip(pool, reach(registers, pool, radius)) if near]
    while sum(areas[letter] for letter, _ in sites.chosen) < target:
        free = [c for c in logic if sites.free(c)]
        if not free:
            break
        centres = [(c.x, c.y) for _, c in sites.chosen]
        sites.choose(max(free, key=lambda c: min(distance((c.x, c.y), p) for p in centres)), "g")

    # RESULT
    # Each group's cells keep the candidate's packing, renamed for the group.
    lines = [f"set spare_level_cells {{{inventory['cells']} {inventory['area']:.3f}}}", "set spare_groups {"]
    cell_lines = ["set spare_cells {"]
    counts = defaultdict(int)
    cells_total = 0
    area = 0.0
    for letter, candidate in sites.chosen:
        index = counts[letter]
        counts[letter] += 1
        name = f"spare_{letter}{index:03d}"
        lines.append(f"    {{{name} {KINDS[letter][0]} {candidate.x:.4f} {candidate.y:.4f}}}")
        # Ties come first, so that their nets exist when the other cells are connected.
        for (cell, master, cell_tie), x, y in sorted(candidate.places[letter], key=lambda place: place[0][2] != ""):
            cell = cell.replace(f"spare_{letter}000_", f"{name}_")
            cell_tie = cell_tie.replace(f"spare_{letter}000_", f"{name}_")
            level = round(y / rows.height)
            cell_lines.append(f"    {{{cell} {master} {x:.4f} {y:.4f} {rows.orient[level]} {{{cell_tie}}}}}")
            cells_total += 1
            area += masters[master][0] * rows.height
    lines.append("}")
    cell_lines.append("}")
    Path(args.output).write_text("\n".join(lines + cell_lines) + "\n")

    farthest = max((min(distance((x, y), (c.x, c.y)) for _, c in sites.chosen), name)
                   for name, x, y in registers) if registers else (0.0, "none")
    print(f"spare sites: {counts['g']} groups ({register_groups - counts['f']} for the registers, {row_groups} for "
          f"the rows) and {counts['f']} field groups, "
          f"{cells_total} cells ({100 * cells_total / inventory['cells']:.2f} % of {inventory['cells']} standard "
          f"cells), {area:.1f} um2 ({100 * area / inventory['area']:.2f} % of their {inventory['area']:.1f} um2)")
    print(f"spare sites: farthest register {farthest[1]} at {farthest[0]:.1f} um from a centre, "
          f"cover radius {radius} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
