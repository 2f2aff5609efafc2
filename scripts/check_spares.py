#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_floorplan import Design, load_settings
from utilization import read_lef_sizes

KINDS = {"g": ("group", "spare_group_mix"), "f": ("field", "spare_field_mix")}
SPARE_NAME = re.compile(r"spare_([a-z])(\d+)_([a-z0-9]+)_(\d+)")


def read_lef_pins(paths):
    """Direction and use of every pin of every macro in the LEF files."""
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            pins[name] = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\S+)", pin_body)
                use = re.search(r"USE\s+(\S+)", pin_body)
                pins[name][pin] = (direction.group(1) if direction else "INOUT", use.group(1) if use else "SIGNAL")
    return pins


def words(tcl, name):
    return list(tcl.splitlist(tcl.eval(f"set {name}")))


def matches(tcl, patterns, name):
    return any(tcl.call("string", "match", pattern, name) for pattern in patterns)


def centre(masters, master, location):
    width, height, _ = masters[master]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


class Group:
    def __init__(self, name):
        self.name = name
        self.cells = []   # (instance, role, master, location)
        self.faults = []

    def box(self, masters):
        xs, ys = [], []
        for _, _, master, (x, y, _) in self.cells:
            width, height, _ = masters[master]
            xs += [x, x + width]
            ys += [y, y + height]
        return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


# CHECKS

def judge_groups(tcl, design, masters, pins):
    """Every group's cells against its mix, its ties and their fanout. A group is complete when
    every cell of its mix is there with its master, every tied input sits on a tie net of the
    group and no output is used."""
    mixes = {}
    for letter, (_, setting) in KINDS.items():
        if int(tcl.eval(f"info exists {setting}")):
            spec = words(tcl, setting)
            mixes[letter] = {spec[i]: (spec[i + 1], int(spec[i + 2])) for i in range(0, len(spec), 3)}
    tie_master = tcl.eval("set spare_tie_cell")
    fanout = int(tcl.eval("set spare_tie_fanout"))
    flop_pattern = tcl.eval("set scan_flop_pattern")

    groups = {}
    faults = []
    for name, master, location in design.components:
        found = SPARE_NAME.fullmatch(name)
        if not name.startswith("spare_"):
            continue
        if not found or location is None:
            faults.append(f"spare {name} has no group name or no place")
            continue
        letter, index, role, _ = found.groups()
        group = groups.setdefault(f"spare_{letter}{index}", Group(f"spare_{letter}{index}"))
        group.kind = letter
        group.cells.append((name, role, master, location))

    nets_of = defaultdict(dict)
    loads = defaultdict(int)
    for net, (connections, _) in design.nets.items():
        for inst, pin in connections:
            nets_of[inst][pin] = net
            loads[net] += 1

    for group in groups.values():
        mix = mixes.get(group.kind)
        if mix is None:
            group.faults.append(f"its kind '{group.kind}' has no mix at this level")
            continue
        present = defaultdict(int)
        ties = set()
        for name, role, master, _ in group.cells:
            if role == "tie" and master == tie_master:
                ties.add(name)
            elif role in mix and master == mix[role][0]:
                present[role] += 1
            else:
                group.faults.append(f"{name} is {master}, not a cell of its mix")
        for role, (master, count) in mix.items():
            if present[role] < count:
                group.faults.append(f"{count - present[role]} of {count} {role} ({master}) missing")
        tie_nets = {net for tie in ties for net in nets_of[tie].values()}
        for net in tie_nets:
            count = loads[net] - 1
            if count > fanout:
                faults.append(f"tie net {net} of {group.name} has {count} loads, over {fanout}")
        for name, role, master, _ in group.cells:
            if role == "tie":
                continue
            scan = tcl.call("string", "match", flop_pattern, master)
            for pin, (direction, use) in pins.get(master, {}).items():
                net = nets_of[name].get(pin)
                if direction == "INPUT" and use == "SIGNAL" and not (scan and pin in ("SE", "SI")):
                    if net not in tie_nets:
                        group.faults.append(f"{name}/{pin} is not on a tie of the group")
                elif direction == "OUTPUT" and not scan and net and loads[net] > 1:
                    group.faults.append(f"{name}/{pin} drives {loads[net] - 1} loads")
    return groups, faults


def check_distance(tcl, design, masters, complete):
    """The largest distance from any register that is not a spare to the nearest complete group."""
    limit = float(tcl.eval("set spare_register_distance"))
    patterns = words(tcl, "spare_register_masters")
    centres = [(group.name, group.box(masters)) for group in complete]
    worst = (-1.0, None, None)
    beyond = 0
    registers = 0
    for name, master, location in design.components:
        if name.startswith("spare_") or location is None or not matches(tcl, patterns, master):
            continue
        registers += 1
        x, y = centre(masters, master, location)
        distance, group = min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in centres)
        if distance > limit:
            beyond += 1
        if distance > worst[0]:
            worst = (distance, name, group)
    if registers == 0:
        return ["the DEF holds no registers"]
    print(f"registers {registers}, the farthest {worst[1]} at {worst[0]:.1f} um from {worst[2]} (limit {limit} um)")
    if beyond:
        return [f"{beyond} registers lie over {limit} um from every complete group, the farthest {worst[1]} "
                f"at {worst[0]:.1f} um"]
    return []


def check_change(tcl, design, masters, complete):
    """The spares that the change of each error counter needs, within reach of all of its flops
    and of its clock gate; each counter takes the nearest of those left by the one before."""
    counters = words(tcl, "spare_change_counters")
    needed = words(tcl, "spare_change_cells")
    reach = float(tcl.eval("set spare_change_reach"))
    free = []
    for group in complete:
        for name, role, master, location in group.cells:
            free.append((name, role, centre(masters, master, location)))
    faults = []
    for counter in counters:
        points = [centre(masters, master, location) for name, master, location in design.components
                  if name.startswith(counter + ".") and location and re.match(r"(SDF|DFF|ICG)", master)]
        if not points:
            faults.append(f"no flop or clock gate of {counter} is placed")
            continue
        far = {name: max(abs(x - px) + abs(y - py) for px, py in points) for name, _, (x, y) in free}
        taken = []
        summary = []
        for role, count in zip(needed[0::2], needed[1::2]):
            near = sorted((far[name], name) for name, cell_role, _ in free if cell_role == role and far[name] <= reach)
            taken += near[:int(count)]
            summary.append(f"{role} {min(len(near), int(count))}/{count}")
            if len(near) < int(count):
                faults.append(f"{counter} has {len(near)} {role} spares within {reach} um, needs {count}")
        used = {name for _, name in taken}
        free = [cell for cell in free if cell[0] not in used]
        farthest = max((distance for distance, _ in taken), default=0.0)
        print(f"change at {counter}: {', '.join(summary)} within {reach} um of its {len(points)} flops and "
              f"gate, the farthest {farthest:.1f} um")
    return faults


def main():
    parser = argparse.ArgumentParser(
        description="Finds the complete spare groups of a placed or routed level and holds every register "
                    "to the distance limit from the nearest one.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    tcl = load_settings(args.level)
    lefs = words(tcl, "all_lefs")
    masters, _ = read_lef_sizes(lefs)
    pins = read_lef_pins(lefs)
    try:
        design = Design(args.def_file)
    except (AttributeError, ValueError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL {args.def_file} cannot be read as a DEF ({type(error).__name__})")
        print(f"{args.level}: FAIL, 1 fault")
        return 1
    faults = []
    if not design.components:
        faults.append("the DEF holds no components that this script could read")
    unknown = sorted({master for _, master, _ in design.components} - set(masters))
    if unknown:
        faults.append(f"masters missing from the LEF files: {' '.join(unknown[:5])}")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"{args.level}: FAIL, {len(faults)} faults")
        return 1

    groups, faults = judge_groups(tcl, design, masters, pins)
    complete = [group for group in groups.values() if not group.faults]
    cells = sum(len(group.cells) for group in groups.values())
    area = sum(masters[master][0] * masters[master][1] for group in groups.values() for _, _, master, _ in group.cells)
    kinds = defaultdict(int)
    for group in complete:
        kinds[group.kind] += 1
    print(f"spare groups {len(groups)}, complete {len(complete)} "
          f"({', '.join(f'{count} {KINDS[kind][0]}' for kind, count in sorted(kinds.items()))}), "
          f"{cells} cells, {area:.1f} um2")
    for group in sorted(groups.values(), key=lambda group: group.name):
        if group.faults:
            print(f"incomplete {group.name}: {'; '.join(group.faults[:3])}")
    if not complete:
        faults.append("the DEF holds no complete spare group")
    else:
        faults += check_distance(tcl, design, masters, complete)
        if int(tcl.eval("info exists spare_change_counters")):
            faults += check_change(tcl, design, masters, complete)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{args.level}: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
