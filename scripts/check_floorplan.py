#!/usr/bin/env python3
import argparse
import re
import sys
import tkinter
from pathlib import Path

from utilization import read_def as read_def_area, read_lef_sizes

ROOT = Path(__file__).resolve().parent.parent
LEGAL_ORIENTATIONS = {"N", "FN"}
DEF_ORIENTATIONS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270", "FN": "MY", "FW": "MXR90", "FS": "MX", "FE": "MYR90"}


class Design:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.units for v in die.groups())
        self.rows = [(int(x) / self.units, int(y) / self.units, int(nx), int(ny), site)
                     for site, x, y, nx, ny in re.findall(
                         r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)", text, re.M)]
        self.components = []
        for body in self.section(text, "COMPONENTS").split(";"):
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", body, re.S)
            if not found:
                continue
            name, master, rest = found.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4)) if place else None
            self.components.append((name.replace("\\", ""), master, location))
        self.pins = []
        for body in self.section(text, "PINS").split(";"):
            found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", body, re.S)
            if not found:
                continue
            name, net, rest = found.groups()
            use = re.search(r"\+\s+USE\s+(\S+)", rest)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", rest)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None
            self.pins.append((name.replace("\\", ""), use.group(1) if use else "SIGNAL", layers, location))
        self.nets = {}
        for body in self.section(text, "NETS").split(";\n"):
            found = re.match(r"\s*-\s+(\S+)(.*)", body, re.S)
            if not found:
                continue
            name, rest = found.groups()
            connections = [(inst.replace("\\", ""), pin.replace("\\", ""))
                           for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])]
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest))
            self.nets[name.replace("\\", "")] = (connections, layers)
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", self.section(text, "SPECIALNETS")))
        self.blockages = [(layer, tuple(int(v) / self.units for v in box))
                          for layer, *box in re.findall(
                              r"-\s+LAYER\s+(\S+)[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              self.section(text, "BLOCKAGES"))]

    @staticmethod
    def section(text, name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""


def load_settings(level):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{ROOT / 'flow' / 'settings.tcl'}}}")
    tcl.eval(f"source {{{ROOT / 'flow' / level / 'config.tcl'}}}")
    return tcl


def layer_number(layer):
    found = re.fullmatch(r"M(\d+)", layer)
    return int(found.group(1)) if found else 0


# CHECKS

def check_utilization(tcl, start_def, lefs):
    masters, sites = read_lef_sizes(lefs)
    area, _, row_area, _ = read_def_area(start_def, masters, sites)
    used = 100 * (area["cells"] + area["taps"]) / row_area
    target = float(tcl.eval("set utilization"))
    if abs(used - target) > 0.5:
        return [f"utilization {used:.2f} % at the floorplan, target {target} % within 0.5 points"]
    print(f"utilization {used:.2f} % (target {target} %)")
    return []


def check_macros(tcl, design, masters, sites):
    faults = []
    halo = float(tcl.eval("set macro_halo"))
    boxes = []
    for name, master, location in design.components:
        if masters.get(master, (0, 0, ""))[2] != "BLOCK":
            continue
        if location is None:
            faults.append(f"macro {name} is not placed")
            continue
        x, y, orient = location
        if orient not in LEGAL_ORIENTATIONS:
            faults.append(f"macro {name} is {DEF_ORIENTATIONS.get(orient, orient)}, only R0 or MY are allowed")
        width, height, _ = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0, x1, y1 = design.die
        if x < x0 or y < y0 or x + width > x1 + 1e-6 or y + height > y1 + 1e-6:
            faults.append(f"macro {name} lies outside the die")
        boxes.append((name, x - halo, y - halo, x + width + halo, y + height + halo))

    # KEEP-OUTS
    intruders = []
    for name, master, location in design.components:
        if location is None or masters.get(master, (0, 0, "BLOCK"))[2] == "BLOCK":
            continue
        width, height, _ = masters[master]
        x, y, _ = location
        for macro, bx0, by0, bx1, by1 in boxes:
            if x < bx1 - 1e-6 and x + width > bx0 + 1e-6 and y < by1 - 1e-6 and y + height > by0 + 1e-6:
                intruders.append(f"{name} in the halo of {macro}")
                break
    if intruders:
        faults.append(f"{len(intruders)} cells inside macro halos, the first {intruders[0]}")
    rows_in_halo = 0
    for x, y, count_x, count_y, site in design.rows:
        width, height = count_x * sites[site][0], count_y * sites[site][1]
        for macro, bx0, by0, bx1, by1 in boxes:
            if x < bx1 - 1e-6 and x + width > bx0 + 1e-6 and y < by1 - 1e-6 and y + height > by0 + 1e-6:
                rows_in_halo += 1
                break
    if rows_in_halo:
        faults.append(f"{rows_in_halo} placement rows enter a macro halo")
    print(f"macros {len(boxes)}, halo {halo} um")
    return faults


def check_pins(tcl, design):
    faults = []
    groups = tcl.splitlist(tcl.eval("set pin_groups"))
    layers = dict(zip(*[iter(tcl.splitlist(tcl.eval("set pin_layers")))] * 2))
    sides = {}
    for group in groups:
        edge, _, _, patterns = tcl.splitlist(group)
        for pattern in tcl.splitlist(patterns):
            ranged = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
            for name, use, _, _ in design.pins:
                if name in sides or use in ("POWER", "GROUND"):
                    continue
                base = name.split("[")[0]
                if ranged:
                    bit = re.fullmatch(rf"{ranged.group(1)}\[(\d+)\]", name)
                    if bit and int(ranged.group(2)) <= int(bit.group(1)) <= int(ranged.group(3)):
                        sides[name] = edge
                elif tcl.call("string", "match", pattern, base) or tcl.call("string", "match", pattern, name):
                    sides[name] = edge
    x0, y0, x1, y1 = design.die
    top = layer_number(tcl.eval("set top_routing_layer"))
    for name, use, pin_layers, location in design.pins:
        if use in ("POWER", "GROUND"):
            if any(layer_number(layer) > top for layer in pin_layers):
                faults.append(f"supply pin {name} on {' '.join(pin_layers)}, above {tcl.eval('set top_routing_layer')}")
            continue
        if location is None:
            faults.append(f"pin {name} is not placed")
            continue
        x, y = location
        edge = ("north" if abs(y - y1) < 0.5 else "south" if abs(y - y0) < 0.5
                else "west" if abs(x - x0) < 0.5 else "east" if abs(x - x1) < 0.5 else "inside")
        wanted = sides.get(name)
        if wanted is None:
            faults.append(f"pin {name} belongs to no pin group")
        elif edge != wanted:
            faults.append(f"pin {name} is on the {edge} edge, its group is on the {wanted} edge")
        elif any(layer not in tcl.splitlist(layers[edge]) for layer in pin_layers):
            faults.append(f"pin {name} on {' '.join(pin_layers)}, the {edge} edge takes {layers[edge]}")
    print(f"pins {len(design.pins)}")
    return faults


def check_layers(tcl, design):
    top_name = tcl.eval("set top_routing_layer")
    top = layer_number(top_name)
    faults = []
    high = sorted({layer for connections, layers in design.nets.values() for layer in layers if layer_number(layer) > top})
    if high:
        faults.append(f"signal wires on {' '.join(high)}, above {top_name}")
    high = sorted(layer for layer in design.special_layers if layer_number(layer) > top)
    if high:
        faults.append(f"supply wires on {' '.join(high)}, above {top_name}")
    print(f"routing layers up to {top_name}")
    return faults


def check_chains(tcl, design):
    """Each scan_in[k] reaches scan_out[k] through SI and QN, across buffers, inverters,
    lockup latches and the same chain of any hardened partition."""
    pattern = tcl.eval("set scan_flop_pattern")
    chains = int(tcl.eval("set scan_chains"))
    not_last = tcl.splitlist(tcl.eval("set scan_not_last"))
    masters = {name: master for name, master, _ in design.components}
    loads = {}
    for net, (connections, _) in design.nets.items():
        drivers = [(inst, pin) for inst, pin in connections
                   if (inst == "PIN") == pin.startswith("scan_in") and (pin in ("QN", "Q", "Y") or pin.startswith("scan_"))]
        for driver in drivers:
            loads[driver] = [c for c in connections if c != driver]
    flops = {name for name, master in masters.items() if tcl.call("string", "match", pattern, master)}
    seen = set()
    faults = []
    def stops(node):
        """Scan inputs and scan output pins that a driver reaches through buffers and inverters."""
        found = []
        frontier = [node]
        while frontier:
            for inst, pin in loads.get(frontier.pop(), []):
                if pin == "SI" or (inst == "PIN" and pin.startswith("scan_out")):
                    found.append((inst, pin))
                elif pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", masters.get(inst, "")):
                    frontier.append((inst, "Y"))
                elif pin == "D" and re.match(r"(DLL|DHL)", masters.get(inst, "")):
                    frontier.append((inst, "Q"))
                elif inst != "PIN" and re.fullmatch(r"scan_in\[\d+\]", pin):
                    frontier.append((inst, pin.replace("scan_in", "scan_out")))
        return found

    for k in range(chains):
        node = ("PIN", f"scan_in[{k}]")
        length = 0
        last = None
        while True:
            following = stops(node)
            flops_next = [c for c in following if c[1] == "SI"]
            ends = [c for c in following if c[0] == "PIN"]
            if len(flops_next) > 1:
                faults.append(f"chain {k} forks after {length} flops")
                break
            if flops_next:
                inst = flops_next[0][0]
                if inst in seen:
                    faults.append(f"chain {k} meets {inst} a second time")
                    break
                seen.add(inst)
                length += 1
                last = inst
                node = (inst, "QN")
                continue
            if ends != [("PIN", f"scan_out[{k}]")]:
                faults.append(f"chain {k} ends after {length} flops at {[pin for _, pin in ends] or 'nothing'}")
            break
        if last and any(tcl.call("string", "match", pattern, last) for pattern in not_last):
            faults.append(f"chain {k} ends on the synchronizer stage {last}")
    missing = flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    print(f"scan chains {chains} over {len(seen)} of {len(flops)} flops")
    return faults


def check_channels(tcl, design, masters):
    """Plain channels between hardened partitions are no wider than the limit."""
    partitions = set(tcl.splitlist(tcl.eval("set partition_masters")))
    limit = float(tcl.eval("set channel_max"))
    boxes = []
    for name, master, location in design.components:
        if master in partitions and location:
            width, height, _ = masters[master]
            boxes.append((name, location[0], location[1], location[0] + width, location[1] + height))
    faults = []
    for name, x0, y0, x1, y1 in boxes:
        east = [bx0 - x1 for _, bx0, by0, bx1, by1 in boxes if bx0 >= x1 - 1e-6 and by0 < y1 and by1 > y0]
        north = [by0 - y1 for _, bx0, by0, bx1, by1 in boxes if by0 >= y1 - 1e-6 and bx0 < x1 and bx1 > x0]
        for direction, gaps in (("east", east), ("north", north)):
            if gaps and min(gaps) > limit + 1e-6:
                faults.append(f"channel {direction} of {name} is {min(gaps):.2f} um, over {limit} um")
    print(f"partitions {len(boxes)}, channels up to {limit} um")
    return faults


def check_reservation(tcl, design):
    """M7 blockages hold the reserved tracks in every group of tracks across the die."""
    reserved, period = (int(v) for v in tcl.splitlist(tcl.eval("set m7_reservation")))
    tech = Path(tcl.eval("set tech_lef")).read_text()
    pitch = float(re.search(r"^LAYER M7\b.*?^\s*PITCH\s+([\d.]+)", tech, re.M | re.S).group(1))
    x0, y0, x1, y1 = design.die
    spans = sorted((bx0, bx1) for layer, (bx0, by0, bx1, by1) in design.blockages
                   if layer == "M7" and by0 <= y0 + 1e-6 and by1 >= y1 - 1e-6)
    faults = []
    window = period * pitch
    start = x0
    while start + window <= x1 + 1e-6:
        covered = sum(max(0.0, min(b, start + window) - max(a, start)) for a, b in spans)
        if covered < reserved * pitch - 1e-6:
            faults.append(f"M7 tracks {start:.2f} to {start + window:.2f} um hold {covered / pitch:.0f} reserved tracks, not {reserved}")
            break
        start += window
    print(f"M7 reservation {reserved} of {period} tracks")
    return faults


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed partition to its floorplan, pin, macro, layer and scan targets.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the placed design")
    parser.add_argument("--start-def", help="the design at the floorplan, after the scan swap, for utilization")
    args = parser.parse_args()

    tcl = load_settings(args.level)
    lefs = tcl.splitlist(tcl.eval("set all_lefs"))
    masters, sites = read_lef_sizes(lefs)
    design = Design(args.def_file)
    faults = []
    if not design.components or not design.pins or not design.rows:
        faults.append("the DEF holds no components, pins or rows that this script could read")
    if args.start_def:
        faults += check_utilization(tcl, args.start_def, lefs)
    faults += check_macros(tcl, design, masters, sites)
    faults += check_pins(tcl, design)
    faults += check_layers(tcl, design)
    faults += check_chains(tcl, design)
    if int(tcl.eval("info exists channel_max")):
        faults += check_channels(tcl, design, masters)
    if int(tcl.eval("info exists m7_reservation")):
        faults += check_reservation(tcl, design)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{args.level}: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
