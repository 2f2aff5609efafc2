import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import crop_model as cm  # noqa: E402


def flat_tile(value=0):
    return np.full((32, 32, cm.CHANNELS), value, dtype=np.int8)


def column_tile():
    tile = flat_tile()
    for column in range(32):
        tile[:, column, :] = column - 16
    return tile


def level0_box(x0, y0, x1, y1, seq=0, tag=7):
    return cm.Box(x0, y0, x1, y1, tag=tag, seq=seq)


HEADER0 = cm.TileHeader(level=0, buffer=0, tag=7, origin_x=0, origin_y=0)


# ROUNDING

@pytest.mark.parametrize("total, expected", [
    (0x8000, 0),
    (0x18000, 2),
    (0x28000, 2),
    (-0x8000, 0),
    (-0x18000, -2),
    (0x8001, 1),
    (0x17FFF, 1),
    (-0x8001, -1),
])
def test_round_half_even(total, expected):
    assert cm.round_half_even(total) == expected


# LEVEL ASSIGNMENT

@pytest.mark.parametrize("box, illegal, level", [
    (cm.Box(0, 0, 112, 111), False, 0),
    (cm.Box(0, 0, 112, 112), False, 1),
    (cm.Box(0, 0, 224, 224), False, 2),
    (cm.Box(0, 0, 448, 448), False, 3),
    (cm.Box(0, 0, 124, 10), False, 0),
    (cm.Box(0, 0, 125, 10), True, 0),
    (cm.Box(5, 0, 5, 10), True, 0),
    (cm.Box(0, 9, 10, 8), True, 0),
])
def test_level_and_illegal(box, illegal, level):
    assignment = cm.assign(box)
    assert assignment.illegal == illegal
    if box.x1 > box.x0 and box.y1 > box.y0:
        assert assignment.level == level


def test_scaling_to_fraction_bits():
    assignment = cm.assign(cm.Box(3, 5, 40, 50))
    assert (assignment.fx0, assignment.fy0, assignment.fx1, assignment.fy1) == (3072, 5120, 40960, 51200)


def test_containment_edges():
    inside = cm.assign(level0_box(0, 0, 124, 124))
    outside = cm.assign(level0_box(1, 0, 125, 4))
    assert cm.contains(HEADER0, inside)
    assert not cm.contains(HEADER0, outside)


# WEIGHTS AND SAMPLE POINTS

@pytest.mark.parametrize("ax, ay, expected", [
    (0, 0, 163840),
    (127, 0, 326400),
    (64, 64, 409600),
    (0, 127, 488960),
])
def test_bilinear_weights(ax, ay, expected):
    tile = flat_tile()
    tile[0, 0, :] = 10
    tile[0, 1, :] = 20
    tile[1, 0, :] = 30
    tile[1, 1, :] = 40
    assert int(cm.bilinear(tile, 0, 0, ay, ax)[0]) == expected


def test_sample_points_full_tile():
    positions = cm.sample_positions(0, 31 << 12)
    assert positions[0][0] == (1, 13)
    assert positions[6][1] == (29, 113)


def test_sample_points_last_column():
    positions = cm.sample_positions(30 << 12, 31 << 12)
    assert positions[0][0] == (30, 4)
    assert positions[6][1] == (30, 123)


# WHOLE CROPS

def test_crop_on_integer_positions():
    box = level0_box(0, 0, 112, 56)
    result = cm.crop(cm.assign(box), HEADER0, column_tile())
    assert result.shape == (49, cm.CHANNELS)
    for by in range(7):
        assert list(result[7 * by:7 * by + 7, 0]) == [-14, -10, -6, -2, 2, 6, 10]


@pytest.mark.parametrize("left, right, expected", [
    (1, 2, 2),
    (2, 3, 2),
    (-1, -2, -2),
    (-2, -3, -2),
    (0, 1, 0),
    (127, 127, 127),
    (-128, -128, -128),
])
def test_crop_rounding(left, right, expected):
    tile = flat_tile()
    tile[:, 1, :] = left
    tile[:, 3, :] = right
    result = cm.crop(cm.assign(level0_box(0, 0, 112, 56)), HEADER0, tile)
    assert int(result[0, 0]) == expected


def test_crop_bottom_right_corner():
    tile = flat_tile()
    tile[31, 31, :] = 127
    result = cm.crop(cm.assign(level0_box(120, 120, 124, 124)), HEADER0, tile)
    assert int(result[48, 0]) == 109
    assert int(result[0, 0]) == 1


# PACKETS AND FORMATS

def test_legal_packet():
    box = cm.Box(0, 0, 112, 56, tag=0x1234, seq=0x0042)
    beats = cm.packet(box, cm.crop(cm.assign(box), cm.TileHeader(0, 0, 0x1234, 0, 0), column_tile()))
    assert len(beats) == 49
    assert [beat.last for beat in beats].index(1) == 48
    assert beats[0].user == (1 << 32) | (0x1234 << 16) | 0x0042
    assert beats[1].user == (0x1234 << 16) | 0x0042
    assert beats[0].data & 0xFF == 0xF2


def test_illegal_packet():
    box = cm.Box(9, 0, 3, 4, tag=0x00AB, seq=0x0005)
    beats = cm.packet(box, None)
    assert len(beats) == 1
    assert beats[0].word() == (((3 << 32) | (0x00AB << 16) | 5) << 129) | (1 << 128)


def test_descriptor_fields():
    box = cm.Box(1, 2, 3, 4, tag=5, seq=6)
    assert box.to_desc() == 0x0006_0005_0004_0003_0002_0001
    assert cm.Box.from_desc(box.to_desc()) == box


def test_fill_user_fields():
    header = cm.TileHeader(level=2, buffer=1, tag=0xABCD, origin_x=3, origin_y=5)
    assert header.to_user() == 0x0005_0003_ABCD_D
    assert cm.TileHeader.from_user(header.to_user()) == header
    assert header.index == 5


def test_fill_beat_layout():
    rng = np.random.default_rng(1)
    tile = rng.integers(-128, 128, size=(32, 32, cm.CHANNELS), dtype=np.int8)
    beats = cm.tile_beats(tile)
    assert len(beats) == 512
    assert beats[17] & 0xFF == int(tile[1, 2, 0]) & 0xFF
    assert (beats[17] >> 128) & 0xFF == int(tile[1, 3, 0]) & 0xFF
    assert (beats[17] >> 120) & 0xFF == int(tile[1, 2, 15]) & 0xFF
    assert np.array_equal(cm.tile_from_beats(beats), tile)


# DIRECTORY AND QUEUE

def tile_header(level, buffer=0, origin_x=0, origin_y=0, tag=7):
    return cm.TileHeader(level=level, buffer=buffer, tag=tag, origin_x=origin_x, origin_y=origin_y)


def level1_box(seq):
    return cm.Box(0, 0, 150, 150, tag=7, seq=seq)


def test_release_in_arrival_order():
    engine = cm.Engine()
    engine.send_tile(tile_header(0), column_tile())
    engine.send_tile(tile_header(1), column_tile())
    engine.send_box(level1_box(0))
    engine.send_box(level0_box(0, 0, 100, 100, seq=1))
    engine.send_box(cm.Box(7, 0, 3, 9, tag=7, seq=2))
    engine.send_box(level1_box(3))
    assert [box.seq for box, _ in engine.released] == [0, 1, 2, 3]
    assert [len(beats) for _, beats in engine.released] == [49, 49, 1, 49]
    assert engine.illegal_count == 1


def test_missing_tile_stops_every_level():
    engine = cm.Engine()
    engine.send_tile(tile_header(0), column_tile())
    engine.send_box(level1_box(0))
    engine.send_box(level0_box(0, 0, 100, 100, seq=1))
    assert engine.released == []
    assert [box.seq for box in engine.stuck()] == [0, 1]
    engine.send_tile(tile_header(1), column_tile())
    assert [box.seq for box, _ in engine.released] == [0, 1]


def test_held_fill_blocks_the_tile_the_oldest_box_needs():
    engine = cm.Engine()
    engine.send_tile(tile_header(0), column_tile())
    engine.send_box(level1_box(0))
    for seq in range(1, 7):
        engine.send_box(level0_box(0, 0, 100, 100, seq=seq))
    engine.send_tile(tile_header(0, origin_x=40), flat_tile())
    engine.send_tile(tile_header(1), column_tile())
    assert engine.fill_held()
    assert engine.released == []


def test_close_bit_protocol_avoids_the_held_fill():
    engine = cm.Engine()
    engine.send_tile(tile_header(0), column_tile())
    engine.send_box(level1_box(0))
    for seq in range(1, 7):
        engine.send_box(level0_box(0, 0, 100, 100, seq=seq))
    engine.write_close(1 << 0)
    assert engine.buffers[0].references == 1
    engine.send_tile(tile_header(1), column_tile())
    assert engine.buffers[0].references == 0
    engine.send_tile(tile_header(0, origin_x=40), flat_tile())
    engine.write_close(0)
    assert len(engine.released) == 7
    assert not engine.fill_held()


def test_box_after_first_beat_binds_to_new_tile():
    engine = cm.Engine()
    engine.send_tile(tile_header(0), column_tile())
    engine.send_tile(tile_header(1), column_tile())
    engine.write_close(1 << 2)
    engine.send_box(level1_box(0))
    for seq in range(1, 7):
        engine.send_box(level0_box(0, 0, 100, 100, seq=seq))
    engine.send_tile(tile_header(0), flat_tile(5))
    engine.send_box(level0_box(0, 0, 100, 100, seq=7))
    assert engine.fill_held()
    engine.write_close(0)
    assert [box.seq for box, _ in engine.released] == list(range(8))
    assert engine.released[6][1][0].data & 0xFF == 0xF2
    assert engine.released[7][1][0].data == cm.pack_word([5] * cm.CHANNELS)


def test_binding_prefers_buffer_zero():
    engine = cm.Engine()
    engine.send_tile(tile_header(0, buffer=1), flat_tile(4))
    engine.send_tile(tile_header(0, buffer=0), flat_tile(3))
    engine.send_box(level0_box(0, 0, 100, 100))
    assert engine.released[0][1][0].data == cm.pack_word([3] * cm.CHANNELS)


def test_queue_holds_thirty_two_boxes():
    engine = cm.Engine()
    for seq in range(33):
        engine.send_box(level0_box(0, 0, 100, 100, seq=seq))
    assert engine.accepted == 32
    assert len(engine.waiting_boxes) == 1


def exact_crop(box, header, tile):
    """The same crop in rational arithmetic, with Python's own rounding to even."""
    from fractions import Fraction
    shift = (cm.DEFAULT_LEVEL_SHIFT >> (4 * cm.assign(box).level)) & 7
    scale = Fraction(1 << 12 >> shift, 4096)
    left = box.x0 * scale - header.origin_x
    top = box.y0 * scale - header.origin_y
    step_x = Fraction(int((box.x1 - box.x0) * scale * 4096) // 28, 4096)
    step_y = Fraction(int((box.y1 - box.y0) * scale * 4096) // 28, 4096)
    words = []
    for by in range(7):
        for bx in range(7):
            total = np.zeros(cm.CHANNELS, dtype=object)
            for sy in range(2):
                for sx in range(2):
                    y = top + (4 * by + 2 * sy + 1) * step_y
                    x = left + (4 * bx + 2 * sx + 1) * step_x
                    iy, ix = int(y), int(x)
                    fy = Fraction(int((y - iy) * 128), 128)
                    fx = Fraction(int((x - ix) * 128), 128)
                    for k in range(cm.CHANNELS):
                        total[k] += ((1 - fx) * (1 - fy) * int(tile[iy, ix, k]) + fx * (1 - fy) * int(tile[iy, ix + 1, k])
                                     + (1 - fx) * fy * int(tile[iy + 1, ix, k]) + fx * fy * int(tile[iy + 1, ix + 1, k]))
            words.append([round(value / 4) for value in total])
    return np.array(words)


@pytest.mark.parametrize("seed", range(6))
def test_crop_matches_rational_arithmetic(seed):
    rng = np.random.default_rng(seed)
    tile = rng.integers(-128, 128, size=(32, 32, cm.CHANNELS), dtype=np.int8)
    level = seed % 4
    shift = 2 + level
    header = cm.TileHeader(level=level, buffer=0, tag=1, origin_x=int(rng.integers(0, 500)), origin_y=int(rng.integers(0, 500)))
    low = 1 if level == 0 else cm.DEFAULT_THRESHOLDS[level - 1]
    high = cm.DEFAULT_THRESHOLDS[level] if level < 3 else 1 << 32
    while True:
        width, height = (int(v) for v in rng.integers(1, (31 << shift) + 1, size=2))
        if low <= width * height < high:
            break
    x0 = (header.origin_x << shift) + int(rng.integers(0, (31 << shift) - width + 1))
    y0 = (header.origin_y << shift) + int(rng.integers(0, (31 << shift) - height + 1))
    box = cm.Box(x0, y0, x0 + width, y0 + height)
    assert np.array_equal(cm.crop(cm.assign(box), header, tile), exact_crop(box, header, tile))


def test_golden_vectors_are_current(tmp_path):
    import subprocess
    root = Path(__file__).resolve().parents[1]
    subprocess.run([sys.executable, str(root / "model" / "gen_golden.py"), str(tmp_path)], check=True, capture_output=True)
    for name in ("tiles.hex", "tiles_user.hex", "boxes.hex", "results.hex", "count.hex"):
        assert (tmp_path / name).read_text() == (root / "tests" / "cases" / "golden" / name).read_text(), name
