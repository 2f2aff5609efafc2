#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

LEVELS = ["level_slice", "dispatch_reorder", "crop_engine"]
SLACK_LINE = re.compile(r"^worst slack (max|min) (-?[0-9.]+)$")
MARKER_LINE = re.compile(r"^violation type", re.IGNORECASE)


def pending_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def listed(keys, level, check):
    return f"{level}:{check}" in keys or f"{level}:{check}:*" in keys or f"{level}:*" in keys


def read_slacks(build, level):
    files = sorted(glob.glob(os.path.join(build, level, "timing", "*timing.txt")))
    if not files:
        raise ValueError(f"no timing report under {build}/{level}/timing")
    slacks = {}
    for name in files:
        found = {}
        with open(name) as report:
            for line in report:
                match = SLACK_LINE.match(line.strip())
                if match:
                    found[match.group(1)] = float(match.group(2))
        if set(found) != {"max", "min"}:
            raise ValueError(f"{name}: setup or hold slack line missing")
        slacks[os.path.basename(name)] = found
    return slacks


def count_markers(build, level):
    name = os.path.join(build, level, "route", "drc_final.rpt")
    if not os.path.exists(name):
        raise ValueError(f"{name} is missing")
    with open(name) as report:
        lines = [line for line in report if line.strip()]
    markers = sum(1 for line in lines if MARKER_LINE.search(line))
    if lines and not markers:
        raise ValueError(f"{name}: no violation found in a report that is not empty")
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("levels", nargs="*", default=LEVELS)
    arguments = parser.parse_args()

    keys = pending_keys(arguments.pending)
    faults = 0
    for level in arguments.levels:
        try:
            slacks = read_slacks(arguments.build, level)
            markers = count_markers(arguments.build, level)
        except (OSError, ValueError) as error:
            print(f"FAIL {level}: {error}")
            faults += 1
            continue

        for report, found in slacks.items():
            for kind, value in sorted(found.items()):
                state = "ok"
                if value < 0:
                    state = "listed" if listed(keys, level, "slack") else "FAIL"
                    faults += state == "FAIL"
                print(f"{state:6} {level} {report} {kind} slack {value:.2f} ps")

        state = "ok"
        if markers:
            state = "listed" if listed(keys, level, "routing") else "FAIL"
            faults += state == "FAIL"
        print(f"{state:6} {level} router violations {markers}")

    print("flow results: " + ("pass" if faults == 0 else f"{faults} misses not listed"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
