#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Copies a placed or routed DEF without the spare cells near one register, "
                    "an input that the spare check must fail.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--register", help="instance name; default the register nearest the middle of the die")
    parser.add_argument("--radius", type=float, default=40.0, help="Manhattan distance in um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    entries = re.findall(r"^\s*-\s.*?;\s*$\n?", section.group(2), re.M | re.S)
    places = {}
    for entry in entries:
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if found:
            places[found.group(1)] = (found.group(2), int(found.group(3)) / units, int(found.group(4)) / units)

    if args.register:
        register = args.register
    else:
        middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
        register = min((name for name, (master, _, _) in places.items()
                        if re.match(r"(DFF|SDF)", master) and not name.startswith("spare_")),
                       key=lambda name: abs(places[name][1] - middle[0]) + abs(places[name][2] - middle[1]))
    if register not in places:
        sys.exit(f"clear_spares: no instance {register}")
    _, rx, ry = places[register]

    kept = []
    removed = set()
    for entry in entries:
        name = re.match(r"\s*-\s+(\S+)", entry).group(1)
        if name.startswith("spare_") and abs(places[name][1] - rx) + abs(places[name][2] - ry) <= args.radius:
            removed.add(re.match(r"(spare_[a-z]\d+)_", name).group(1))
            continue
        kept.append(entry)
    body = f"COMPONENTS {len(kept)} ;\n{''.join(kept)}END COMPONENTS"
    Path(args.output).write_text(text[:section.start()] + body + text[section.end():])
    print(f"clear_spares: {len(entries) - len(kept)} spare cells of {len(removed)} groups within {args.radius} um "
          f"of {register} left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
