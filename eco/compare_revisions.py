#!/usr/bin/env python3
"""Change count and clock-cell comparison of two routed revisions of the top.

Counts the instances that the later revision adds, removes, moves (place or
orientation) and resizes (master) against the earlier one, and holds the added
and moved ones to a share of the cells of the top and of the partitions named
with --partition, fill, decap and tap cells left out of that base (the change
order's budget). Compares every clock cell,
that is every instance that drives a clock net: its master, place, orientation
and the sinks that it drives must be the same in both. Registers that moved
must keep the clock net at their clock pin. Any difference fails.
"""
import argparse
import re
import sys
import tkinter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def words(tcl, text):
    return list(tcl.splitlist(text))


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not found:
        sys.exit(f"compare: no {name} section")
    return found.group(1)


def read_def(path):
    """Components (master, place, orientation) and nets (terminals, clock use) of a DEF."""
    text = Path(path).read_text()
    components = {}
    for body in section(text, "COMPONENTS").split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", body, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[name.replace("\\", "")] = (master, (int(place.group(2)), int(place.group(3))) if place else None,
                                              place.group(4) if place else None)
    nets = {}
    for body in section(text, "NETS").split(";\n"):
        found = re.match(r"\s*-\s+(\S+)(.*)", body, re.S)
        if not found:
            continue
        head = found.group(2).split("+")[0]
        terminals = [(inst.replace("\\", ""), pin.replace("\\", ""))
                     for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[found.group(1).replace("\\", "")] = (terminals, bool(re.search(r"\+\s+USE\s+CLOCK", found.group(2))))
    return components, nets


def lef_masters(paths):
    """Output pins of every macro in the LEF files, and the macros that are physical only (fill, decaps, taps)."""
    outputs = {}
    physical = set()
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
                outputs.setdefault(macro, set())
            elif fields[0] == "CLASS" and macro and pin is None and " ".join(fields[1:3]).rstrip(" ;") in (
                    "CORE SPACER", "CORE WELLTAP"):
                physical.add(macro)
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and macro and pin and fields[1].rstrip(";") == "OUTPUT":
                outputs[macro].add(pin)
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                macro = pin = None
    return outputs, physical


def clock_cells(components, nets, outputs):
    """Each instance that drives a clock net, with the sinks of the clock nets that it drives."""
    cells = {}
    leaves = {}
    for net, (terminals, clock) in nets.items():
        if not clock:
            continue
        drivers = [inst for inst, pin in terminals
                   if inst != "PIN" and inst in components and pin in outputs.get(components[inst][0], ())]
        sinks = sorted(f"{inst}/{pin}" for inst, pin in terminals if inst not in drivers)
        for inst in drivers:
            cells.setdefault(inst, []).append((net, tuple(sinks)))
        for inst, pin in terminals:
            if inst not in drivers:
                leaves[inst] = net
    return cells, leaves


def main():
    parser = argparse.ArgumentParser(description="Change count and clock-cell comparison of two revisions of the top.")
    parser.add_argument("--before", required=True, help="DEF of the earlier revision")
    parser.add_argument("--after", required=True, help="DEF of the later revision")
    parser.add_argument("--partition", action="append", default=[], help="DEF of a partition whose instances count "
                        "in the budget and which the change leaves as it is")
    parser.add_argument("--budget", type=float, default=2.0, help="added and moved instances, in percent")
    parser.add_argument("--metal-only", action="store_true", help="no instance may be added, removed, moved or "
                        "resized, as in a change on the same base masks")
    args = parser.parse_args()

    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{ROOT / 'flow' / 'settings.tcl'}}}")
    tcl.eval(f"source {{{ROOT / 'flow' / 'crop_engine' / 'config.tcl'}}}")
    outputs, physical = lef_masters(words(tcl, tcl.eval("set all_lefs")))
    if not physical:
        sys.exit("compare: the LEF files name no fill or tap cell")

    before, before_nets = read_def(args.before)
    after, after_nets = read_def(args.after)
    faults = []

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    common = set(before) & set(after)
    moved = sorted(n for n in common if before[n][1:] != after[n][1:])
    resized = sorted(n for n in common if before[n][0] != after[n][0])
    # The budget counts against the cells that carry logic, buffers and clock
    # cells included; fill, decaps and taps are left out of the base, which
    # is the stricter reading, and counted among the changes if they change.
    def logic(components):
        return sum(1 for master, _, _ in components.values() if master not in physical)
    partition_cells = 0
    for path in args.partition:
        components, _ = read_def(path)
        partition_cells += logic(components)
    total = logic(before) + partition_cells
    changed = len(added) + len(moved)
    share = 100.0 * changed / total
    print(f"instances: top {len(before)} before, {len(after)} after; cells other than fill and taps: top "
          f"{logic(before)}, partitions counted {partition_cells}; budget base {total}")
    print(f"added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}")
    for kind, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        for name in names[:20]:
            print(f"  {kind} {name} {before.get(name, after.get(name))[0]}")
    print(f"added and moved: {changed} of {total} cells, {share:.3f} % (budget {args.budget} %)")
    if share > args.budget:
        faults.append(f"{changed} added and moved instances are {share:.3f} %, over the budget of {args.budget} %")
    if args.metal_only:
        for kind, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
            if names:
                faults.append(f"{len(names)} instances {kind} in a metal-only change, such as {names[0]}")

    # CLOCK CELLS
    cells_before, leaves_before = clock_cells(before, before_nets, outputs)
    cells_after, leaves_after = clock_cells(after, after_nets, outputs)
    if not cells_before:
        faults.append("the earlier revision has no clock cell: no net is marked as a clock")
    for name in sorted(set(cells_before) | set(cells_after)):
        if name not in cells_after:
            faults.append(f"clock cell {name} is gone")
            continue
        if name not in cells_before:
            faults.append(f"clock cell {name} is new")
            continue
        a, b = before[name], after.get(name)
        if b is None:
            faults.append(f"clock cell {name} is gone")
            continue
        if a[0] != b[0]:
            faults.append(f"clock cell {name} changed from {a[0]} to {b[0]}")
        if a[1] != b[1] or a[2] != b[2]:
            faults.append(f"clock cell {name} moved from {a[1]} {a[2]} to {b[1]} {b[2]}")
        if sorted(cells_before[name]) != sorted(cells_after[name]):
            faults.append(f"clock cell {name} drives other sinks")
    sinks = sum(len(s) for drives in cells_before.values() for _, s in drives)
    print(f"clock cells: {len(cells_before)} before, {len(cells_after)} after, driving {sinks} sinks before")

    # PORT REGISTERS AND OTHER MOVED CELLS ON A CLOCK LEAF
    for name in moved:
        if name in leaves_before and leaves_before[name] != leaves_after.get(name):
            faults.append(f"{name} moved from clock net {leaves_before[name]} to {leaves_after.get(name)}")
    print(f"moved cells on clock leaves: {sum(1 for n in moved if n in leaves_before)}, each on its leaf "
          f"unless listed below")

    for fault in faults[:50]:
        print(f"FAIL {fault}")
    print(f"revisions: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
