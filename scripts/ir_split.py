#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

PARTITIONS = ("level_slice", "dispatch_reorder")
TOP = "crop_engine"
# The 3% static drop is shared out between the levels, since a partition's
# drop adds to the top's at its pins.
LEVEL_LIMIT = 1.5
TOTAL_LIMIT = 3.0
DROP_ITEM = re.compile(r"^drop/(\S+)$")
DROP_TEXT = re.compile(r"^\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*%")


def level_drops(level, path):
    """Static drop in percent of the supply for each supply net, from the ir check of a sign-off report."""
    if not path.exists():
        raise ValueError(f"{level}: {path} is missing")
    try:
        report = json.loads(path.read_text())
        check = report["checks"]["ir"]
    except (ValueError, KeyError, TypeError):
        raise ValueError(f"{level}: {path} holds no ir check")
    drops = {}
    tolerance = 1e-6
    for item in check.get("items", []):
        found = DROP_ITEM.match(item.get("name", ""))
        if not found:
            continue
        value = DROP_TEXT.match(item.get("text", ""))
        if item.get("status") == "error" or not value:
            raise ValueError(f"{level}: {path} has no figure for {found[1]}: {item.get('text', '')}")
        drops[found[1]] = float(value[1])
        # The item text rounds the figure: half a unit of its last printed place
        decimals = len(value[1].split(".")[1]) if "." in value[1] and "e" not in value[1].lower() else 6
        tolerance = max(tolerance, 0.5 * 10 ** -decimals)
    if not drops:
        items = "; ".join(item.get("text", "") for item in check.get("items", [])) or "no items"
        raise ValueError(f"{level}: the ir check of {path} gives no drop per supply net ({items})")
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is not None and abs(figure - max(drops.values())) > tolerance + 1e-9:
        raise ValueError(f"{level}: ir_drop_pct {figure} is not the worst net's {max(drops.values())}")
    return drops


def main():
    parser = argparse.ArgumentParser(
        description="Holds each level's static IR drop, and a partition's plus the top's, to their shares.")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH",
                        help="a level's sign-off report; default build/signoff_LEVEL/report.json")
    args = parser.parse_args()

    paths = {level: Path(f"build/signoff_{level}/report.json") for level in PARTITIONS + (TOP,)}
    for entry in args.report:
        level, _, path = entry.partition("=")
        if level not in paths or not path:
            parser.error(f"--report takes LEVEL=PATH with LEVEL one of {', '.join(paths)}")
        paths[level] = Path(path)

    faults = []
    drops = {}
    for level, path in paths.items():
        try:
            drops[level] = level_drops(level, path)
        except ValueError as error:
            faults.append(str(error))
            continue
        for net, drop in sorted(drops[level].items()):
            print(f"{level} {net} {drop:.3f} % (at most {LEVEL_LIMIT})")
            if drop > LEVEL_LIMIT:
                faults.append(f"{level} {net} drops {drop:.3f} %, over {LEVEL_LIMIT} %")

    if TOP in drops:
        for net, top_drop in sorted(drops[TOP].items()):
            for level in PARTITIONS:
                if level in drops and net not in drops[level]:
                    faults.append(f"{level} has no drop for the top's net {net}")
            known = [(drops[level][net], level) for level in PARTITIONS if net in drops.get(level, {})]
            if len(known) < len(PARTITIONS):
                continue
            worst, level = max(known)
            total = worst + top_drop
            print(f"{net} {level} {worst:.3f} % and top {top_drop:.3f} %: {total:.3f} % (at most {TOTAL_LIMIT})")
            if total > TOTAL_LIMIT:
                faults.append(f"{net} drops {total:.3f} % through {level} and the top, over {TOTAL_LIMIT} %")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"IR split: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
