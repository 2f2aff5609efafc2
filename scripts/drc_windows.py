#!/usr/bin/env python3
"""Windows that sign-off's DRC runs drew, and how much of the die they cover.

Each whole or --only drc run of sign-off leaves the GDS clip of every window
that its deck judged in its drc folder (windowN.gds), with the deck's log. This
script names each clip by the boxes of its layers, and counts
the distinct windows over the given run folders against the die's windows.
A folder without clips, or a window whose log does not end with the deck's
finish line, fails. With --near, it also lists the drawn windows that reach
into a given box of the die, each at the median of its layers' edges, which
stands for the window since most layers are clipped to it.
"""
import statistics
import argparse
import sys
from pathlib import Path

import klayout.db as db


def window_boxes(folder):
    drc = Path(folder) / "drc"
    clips = sorted(drc.glob("window*.gds"))
    if not clips:
        raise ValueError(f"{drc} holds no window clips")
    boxes = []
    for clip in clips:
        log = clip.with_suffix(".log")
        if not log.exists() or "DECK FINISHED" not in log.read_text():
            raise ValueError(f"{log} does not show the deck finished")
        layout = db.Layout()
        layout.read(str(clip))
        top = layout.top_cell()
        # A clip keeps the whole die's outline and every shape that reaches into
        # the window, so the window is named by the boxes of its layers.
        die = top.dbbox()
        signature = []
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if box.empty() or (box.width() >= die.width() - 1e-6 and box.height() >= die.height() - 1e-6):
                continue
            info = layout.get_info(index)
            signature.append((info.layer, info.datatype, round(box.left, 3), round(box.bottom, 3),
                              round(box.right, 3), round(box.top, 3)))
        if not signature:
            raise ValueError(f"{clip} holds no shape of its own")
        boxes.append(tuple(sorted(signature)))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Distinct DRC windows over several sign-off runs.")
    parser.add_argument("--windows", type=int, required=True, help="the die's number of windows")
    parser.add_argument("--near", action="append", default=[], metavar="X0,Y0,X1,Y1",
                        help="list the drawn windows that reach into this box (um); may be repeated")
    parser.add_argument("runs", nargs="+", help="sign-off output folders")
    args = parser.parse_args()
    regions = []
    for text in args.near:
        values = [float(value) for value in text.split(",")]
        if len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
            print(f"FAIL --near {text} is not a box X0,Y0,X1,Y1")
            return 1
        regions.append(values)

    seen = set()
    for folder in args.runs:
        try:
            boxes = window_boxes(folder)
        except ValueError as error:
            print(f"FAIL {error}")
            return 1
        new = set(boxes) - seen
        seen |= set(boxes)
        print(f"{folder}: {len(boxes)} windows, {len(new)} not drawn before")
    share = 100.0 * len(seen) / args.windows
    print(f"distinct windows: {len(seen)} of {args.windows} ({share:.1f} %)")
    for region in regions:
        x0, y0, x1, y1 = region
        hits = []
        for signature in seen:
            box = [statistics.median(shape[2 + k] for shape in signature) for k in range(4)]
            if box[0] < x1 and box[2] > x0 and box[1] < y1 and box[3] > y0:
                hits.append(box)
        print(f"near {x0:g},{y0:g},{x1:g},{y1:g}: {len(hits)} windows drawn")
        for box in sorted(hits):
            print(f"  window at {box[0]:.2f},{box[1]:.2f} to {box[2]:.2f},{box[3]:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
