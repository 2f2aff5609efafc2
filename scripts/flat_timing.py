#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
TOP = "crop_engine"
LEVELS = ("level_slice", "dispatch_reorder", TOP)
CHECKS = ("setup", "hold")
PORT_GROUPS = ("inputs", "outputs")
TOTAL_LINES = {
    "setup": re.compile(r"^worst slack max (\S+)$", re.M),
    "setup_tns": re.compile(r"^tns max (\S+)$", re.M),
    "hold": re.compile(r"^worst slack min (\S+)$", re.M),
    "hold_tns": re.compile(r"^tns min (\S+)$", re.M),
    "loaded": re.compile(r"^unannotated loaded drivers (\d+)$", re.M),
}


class Missing(Exception):
    pass


def picoseconds(seconds):
    return float(seconds) * 1e12


def read_json(path):
    if not path.exists():
        raise Missing(f"{path} is missing")
    try:
        return json.loads(path.read_text())["checks"]
    except (ValueError, KeyError) as error:
        raise Missing(f"{path} cannot be read: {error}")


class Session:
    """The reports of one design in one mode at one corner."""

    def __init__(self, build, design, mode, corner):
        self.name = f"{design}_{mode}_{corner}"
        self.folder = build / self.name
        totals = self.folder / "totals.txt"
        if not totals.exists():
            raise Missing(f"{totals} is missing")
        text = totals.read_text()
        self.totals = {}
        for key, pattern in TOTAL_LINES.items():
            found = pattern.search(text)
            if not found:
                raise Missing(f"{totals} has no line for {key}")
            self.totals[key] = float(found[1])
        self.groups = {}
        for check in CHECKS:
            self.groups[check] = {}
            for path in read_json(self.folder / f"{check}_groups.json"):
                self.groups[check][path["path_group"]] = path
        self.inputs = (self.folder / "inputs.txt").read_text().splitlines() if (self.folder / "inputs.txt").exists() else []

    def cross(self, check):
        return read_json(self.folder / f"{check}_cross.json")

    def worst(self, check, groups):
        slacks = [picoseconds(path["slack"]) for name, path in self.groups[check].items() if name in groups]
        return min(slacks) if slacks else None

    def instances(self):
        """Partition instances of the flat design and their masters, from the SPEF files it read."""
        found = {}
        for line in self.inputs:
            words = line.split()
            if words[0] == "spef" and "-path" in words:
                found[words[words.index("-path") + 1]] = words[1].split("/")[1]
        return found


def scope_of(instance, partitions):
    head = instance.split("/", 1)[0]
    return head if "/" in instance and head in partitions else "top"


def segments(path, partitions):
    """Data delay by the level it runs in, from launch to capture."""
    clock = path.get("source_clock_path") or []
    last = picoseconds(clock[-1]["arrival"]) if clock else 0.0
    parts = []
    for point in path["source_path"]:
        scope = scope_of(point.get("instance", ""), partitions)
        arrival = picoseconds(point["arrival"])
        if parts and parts[-1][0] == scope:
            parts[-1][1] += arrival - last
        else:
            parts.append([scope, arrival - last])
        last = arrival
    return parts


def latency(points):
    """Clock arrival at the register from the clock's own pin, which leaves out the pin's driver."""
    if not points:
        return None
    return picoseconds(points[-1]["arrival"]) - picoseconds(points[0]["arrival"])


def describe(path, partitions):
    slack = picoseconds(path["slack"])
    route = ", ".join(f"{scope} {delay:.1f}" for scope, delay in segments(path, partitions))
    launch = latency(path.get("source_clock_path"))
    capture = latency(path.get("target_clock_path"))
    clocks = ""
    if launch is not None and capture is not None:
        clocks = (f"; clock from its pin {launch:.1f} at launch ({path['source_clock']}), "
                  f"{capture:.1f} at capture ({path['target_clock']})")
    return f"{slack:8.2f}  {path['startpoint']} -> {path['endpoint']}\n{'':10}data {route}{clocks}"


def figure(value):
    return f"{value:8.2f}" if value is not None else "       -"


def report_corner(build, mode, corner, lines):
    flat = Session(build, "flat", mode, corner)
    alone = {level: Session(build, level, mode, corner) for level in LEVELS}
    instances = flat.instances()
    if not instances:
        raise Missing(f"{flat.folder}/inputs.txt names no partition SPEF read with -path")
    faults = []

    lines.append(f"{mode} {corner}")
    for line in flat.inputs:
        lines.append(f"  read {line}")
    lines.append(f"  flat setup WNS {flat.totals['setup']:.2f} TNS {flat.totals['setup_tns']:.2f}, "
                 f"hold WNS {flat.totals['hold']:.2f} TNS {flat.totals['hold_tns']:.2f} ps, port paths included")
    if flat.totals["loaded"]:
        faults.append(f"{mode} {corner}: {flat.totals['loaded']:.0f} loaded drivers have no parasitics")

    # Register paths inside each level and across partition pins are judged. Port
    # paths count from the flat design's mean register arrival, which is not the
    # top's, so they are listed for information only.
    register_groups = {check: [name for name in flat.groups[check] if name not in PORT_GROUPS] for check in CHECKS}
    for check in CHECKS:
        worst = flat.worst(check, register_groups[check])
        if worst is None:
            faults.append(f"{mode} {corner}: no register {check} path was timed")
        elif worst < 0:
            faults.append(f"{mode} {corner}: flat register {check} WNS {worst:.2f} ps")
        lines.append(f"  flat register paths {check} WNS {figure(worst).strip()} ps")

    lines.append(f"  {'scope':<12} {'setup flat':>10} {'alone':>8} {'hold flat':>10} {'alone':>8}")
    top_groups = [name for check in CHECKS for name in flat.groups[check]
                  if name not in instances and name != "cross" and name not in PORT_GROUPS]
    rows = [(instance, [instance], master, ["internal"]) for instance, master in sorted(instances.items())]
    rows.append(("top's own", top_groups, TOP, top_groups))
    rows.append(("cross", ["cross"], TOP, ["cross"]))
    rows.append(("inputs", ["inputs"], TOP, ["inputs"]))
    rows.append(("outputs", ["outputs"], TOP, ["outputs"]))
    for label, flat_groups, level, alone_groups in rows:
        if label == "inputs":
            lines.append("  port paths, for information (sign-off and the port budget check judge them on the top alone):")
        cells = []
        for check in CHECKS:
            worst = flat.worst(check, flat_groups)
            if worst is None and label in instances:
                faults.append(f"{mode} {corner}: no {check} path was timed inside {label}")
            cells.append(figure(worst))
            cells.append(figure(alone[level].worst(check, alone_groups)))
        lines.append(f"  {label:<12} {cells[0]:>10} {cells[1]:>8} {cells[2]:>10} {cells[3]:>8}")

    for check in CHECKS:
        paths = flat.cross(check)
        lines.append(f"  worst {check} paths across partition pins:")
        for path in paths[:5]:
            lines.append("    " + describe(path, instances))
        if not paths:
            lines.append("    none")
            continue
        # The worst path of each direction among the endpoints listed
        directions = {}
        for path in paths:
            start = scope_of(path["source_path"][0].get("instance", ""), instances)
            end = scope_of(path["source_path"][-1].get("instance", ""), instances)
            directions.setdefault(f"{start} to {end}", []).append(picoseconds(path["slack"]))
        lines.append(f"  {check} by direction, over the {len(paths)} worst endpoints "
                     f"(up to {picoseconds(paths[-1]['slack']):.2f} ps):")
        for direction, slacks in sorted(directions.items(), key=lambda item: min(item[1])):
            lines.append(f"    {direction:<26} {min(slacks):8.2f}  {len(slacks)} endpoints")
    lines.append("")
    return faults


def main():
    parser = argparse.ArgumentParser(
        description="Flat timing of the top with its partitions' routed netlists, against each level alone.")
    parser.add_argument("--build", type=Path, default=Path("build/flat_timing"), help="folder of the timing sessions")
    parser.add_argument("--output", type=Path, help="also write the summary here")
    args = parser.parse_args()

    lines = []
    faults = []
    for mode in MODES:
        for corner in CORNERS:
            try:
                faults += report_corner(args.build, mode, corner, lines)
            except Missing as error:
                faults.append(f"{mode} {corner}: {error}")
    for fault in faults:
        lines.append(f"FAIL {fault}")
    lines.append(f"flat timing: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        args.output.write_text(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
