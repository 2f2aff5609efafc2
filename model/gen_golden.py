import argparse
import sys
from pathlib import Path

import numpy as np

import crop_model as cm

SEED = 20240611
BOXES_PER_LEVEL = 10


def area_range(level):
    low = 1 if level == 0 else cm.DEFAULT_THRESHOLDS[level - 1]
    high = cm.DEFAULT_THRESHOLDS[level] if level < 3 else 1 << 32
    return low, high


def random_box(rng, header):
    shift = cm.level_shift(cm.DEFAULT_LEVEL_SHIFT, header.level)
    limit = (cm.TILE_SIDE - 1) << shift
    low, high = area_range(header.level)
    while True:
        width = int(rng.integers(1, limit + 1))
        height = int(rng.integers(1, limit + 1))
        if low <= width * height < high:
            break
    left = header.origin_x << shift
    top = header.origin_y << shift
    x0 = left + int(rng.integers(0, limit - width + 1))
    y0 = top + int(rng.integers(0, limit - height + 1))
    return (x0, y0, x0 + width, y0 + height)


def edge_boxes(header):
    """Boxes on the tile's edges and on the area thresholds."""
    shift = cm.level_shift(cm.DEFAULT_LEVEL_SHIFT, header.level)
    limit = (cm.TILE_SIDE - 1) << shift
    left = header.origin_x << shift
    top = header.origin_y << shift
    right = left + limit
    bottom = top + limit
    low, high = area_range(header.level)
    if header.level == 0:
        return [(left, top, left + 1, top + 1),
                (right - 112, bottom - 111, right, bottom)]
    if header.level == 3:
        return [(left, top, right, bottom),
                (right - 448, top, right, top + 448)]
    side = int(np.sqrt(low))
    return [(left, top, left + side, top + low // side),
            (right - limit, bottom - (high - 1) // limit, right, bottom)]


def illegal_boxes(header0):
    left = header0.origin_x << 2
    top = header0.origin_y << 2
    return [(left + 10, top + 10, left + 10, top + 40),
            (left + 10, top + 40, left + 30, top + 20),
            (left, top, left + 125, top + 10)]


def build(rng):
    tag = int(rng.integers(1, 1 << 16))
    headers = []
    tiles = []
    for level in range(cm.LEVELS):
        shift = cm.level_shift(cm.DEFAULT_LEVEL_SHIFT, level)
        span = min((0xFFFF >> shift) - cm.TILE_SIDE, 1500)
        headers.append(cm.TileHeader(level=level, buffer=0, tag=tag,
                                     origin_x=int(rng.integers(0, span)),
                                     origin_y=int(rng.integers(0, span))))
        tiles.append(rng.integers(-128, 128, size=(cm.TILE_SIDE, cm.TILE_SIDE, cm.CHANNELS), dtype=np.int8))

    corners = []
    for header in headers:
        corners += edge_boxes(header)
        corners += [random_box(rng, header) for _ in range(BOXES_PER_LEVEL - 2)]
    corners += illegal_boxes(headers[0])
    order = rng.permutation(len(corners))
    seq_base = int(rng.integers(0, 1 << 16))
    boxes = [cm.Box(*corners[k], tag=tag, seq=(seq_base + i) & 0xFFFF) for i, k in enumerate(order)]
    return headers, tiles, boxes


def run(headers, tiles, boxes):
    engine = cm.Engine()
    for header, tile in zip(headers, tiles):
        engine.send_tile(header, tile)
    for box in boxes:
        engine.send_box(box)
    if engine.stuck():
        sys.exit("gen_golden: %d boxes did not complete" % len(engine.stuck()))
    return engine


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    rng = np.random.default_rng(SEED)
    headers, tiles, boxes = build(rng)
    engine = run(headers, tiles, boxes)
    beats = engine.beats()

    levels = [cm.assign(box) for box in boxes]
    illegal = sum(1 for assignment in levels if assignment.illegal)
    per_level = [sum(1 for a in levels if not a.illegal and a.level == level) for level in range(cm.LEVELS)]

    args.out.mkdir(parents=True, exist_ok=True)
    write_lines(args.out / "tiles.hex", ["%064x" % beat for tile in tiles for beat in cm.tile_beats(tile)])
    write_lines(args.out / "tiles_user.hex", ["%013x" % header.to_user() for header in headers])
    write_lines(args.out / "boxes.hex", ["%024x" % box.to_desc() for box in boxes])
    write_lines(args.out / "results.hex", ["%041x" % beat.word() for beat in beats])
    write_lines(args.out / "count.hex", ["%08x" % len(boxes), "%08x" % len(beats)])
    print("golden: %d boxes (levels %s, %d illegal), %d result beats"
          % (len(boxes), per_level, illegal, len(beats)))


if __name__ == "__main__":
    main()
