#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def read_lef_sizes(paths):
    """Size and class of every macro and the size of every site in the LEF files."""
    masters = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for kind, name, body in re.findall(r"^(MACRO|SITE)\s+(\S+)(.*?)^END\s+\2", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
            else:
                found = re.search(r"CLASS\s+([^;]+);", body)
                masters[name] = (width, height, found.group(1).strip() if found else "CORE")
    return masters, sites


def read_def(path, masters, sites):
    """Standard-cell area by kind and row area, from a DEF."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    row_area = 0.0
    for site, count_x, count_y in re.findall(r"^ROW\s+\S+\s+(\S+)\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)", text, re.M):
        width, height = sites[site]
        row_area += int(count_x) * int(count_y) * width * height
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    area = {"cells": 0.0, "taps": 0.0, "fill": 0.0, "macros": 0.0}
    count = {key: 0 for key in area}
    unknown = set()
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1) if section else "", re.M):
        if master not in masters:
            unknown.add(master)
            continue
        width, height, cell_class = masters[master]
        if cell_class.startswith("BLOCK"):
            kind = "macros"
        elif "WELLTAP" in cell_class or "ENDCAP" in cell_class:
            kind = "taps"
        elif "SPACER" in cell_class or master.startswith(("FILLER", "DECAP")):
            kind = "fill"
        else:
            kind = "cells"
        area[kind] += width * height
        count[kind] += 1
    if unknown:
        sys.exit(f"utilization: masters missing from the LEF files: {' '.join(sorted(unknown))}")
    return area, count, row_area, units


def main():
    parser = argparse.ArgumentParser(
        description="Standard cells and taps over the area of the placement rows, from a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--target", type=float, help="utilization in percent that the DEF must meet")
    parser.add_argument("--tolerance", type=float, default=0.5, help="points either side of the target")
    args = parser.parse_args()

    masters, sites = read_lef_sizes(args.lef)
    area, count, row_area, _ = read_def(args.def_file, masters, sites)
    if row_area <= 0:
        sys.exit("utilization: the DEF has no rows")
    used = 100 * (area["cells"] + area["taps"]) / row_area
    print(f"cells {count['cells']} ({area['cells']:.1f} um2), taps {count['taps']} ({area['taps']:.1f} um2), "
          f"macros {count['macros']} ({area['macros']:.1f} um2), rows {row_area:.1f} um2")
    print(f"utilization {used:.2f} %")
    if args.target is not None and abs(used - args.target) > args.tolerance:
        print(f"utilization: {used:.2f} % is more than {args.tolerance} points from the target {args.target} %")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
