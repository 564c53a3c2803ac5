"""Writes the engine and top test cases into tests/cases/."""

import argparse
import functools
import random
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import geometry
from rast_model import (BAND_COLUMNS, BAND_ROWS, BIN_DEPTH, RECORDS, TILE_SIZE, TILES, Engine, Primitive,
                        check_window, clip_window, in_window, read_words, record_runs, run_beats, setup,
                        stream_beats)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
TILE_SPAN = 16 * TILE_SIZE


@dataclass(frozen=True)
class Command:
    primitive: Primitive = None
    record: int = 0
    tile: int = 0
    gf: int = 0
    gl: int = 0
    band: int = 0
    drain: bool = False

    @property
    def word(self):
        value = self.record
        value |= self.tile << 128
        value |= self.gf << 133
        value |= self.gl << 136
        value |= self.band << 139
        value |= int(self.drain) << 140
        return value


# Primitive shapes

def primitive_in_box(rng, rect, columns, rows, dark):
    """A primitive whose bounding box covers exactly the pixel centers of columns x rows."""
    c0, c1 = columns
    r0, r1 = rows
    while True:
        xmin = rng.randint(16 * c0 - 7, 16 * c0 + 8)
        xmax = rng.randint(16 * c1 + 8, 16 * c1 + 23)
        ymin = rng.randint(16 * r0 - 7, 16 * r0 + 8)
        ymax = rng.randint(16 * r1 + 8, 16 * r1 + 23)
        width = xmax - xmin
        height = ymax - ymin
        if rect:
            if rng.random() < 0.5:
                if height % 2:
                    continue
                hy = height // 2
                hx = rng.randint(1, width // 2) if width >= 2 else 0
                primitive = Primitive(xmin + hx, ymin + hy, xmax - hx, ymin + hy, hx, hy, True, dark)
            else:
                if width % 2:
                    continue
                hx = width // 2
                hy = rng.randint(1, height // 2) if height >= 2 else 0
                primitive = Primitive(xmin + hx, ymin + hy, xmin + hx, ymax - hy, hx, hy, True, dark)
        else:
            smaller = min(width, height) // 2
            if smaller < 1:
                continue
            r = rng.randint(max(1, smaller // 3), smaller)
            sx, ex = xmin + r, xmax - r
            sy, ey = ymin + r, ymax - r
            if rng.random() < 0.5:
                sy, ey = ey, sy
            if rng.random() < 0.5:
                sx, ex, sy, ey = ex, sx, ey, sy
            primitive = Primitive(sx, sy, ex, ey, r, rng.randint(0, r), False, dark)
        record = setup(primitive)
        if (record.xf, record.xl, record.yf, record.yl) == (c0, c1, r0, r1):
            return primitive


def random_primitive(rng, xlow, xhigh, ylow=-96, yhigh=16 * BAND_ROWS + 96, dark_share=0.6):
    while True:
        rect = rng.random() < 0.4
        dark = rng.random() < dark_share
        sx = rng.randint(xlow, xhigh)
        sy = rng.randint(ylow, yhigh)
        if rect:
            hx = rng.randint(4, 160)
            hy = rng.randint(4, 160)
            move = rng.choice(("flash", "x", "y"))
            ex = sx + rng.randint(-480, 480) if move == "x" else sx
            ey = sy + rng.randint(-480, 480) if move == "y" else sy
            primitive = Primitive(sx, sy, ex, ey, hx, hy, True, dark)
        else:
            hx = rng.randint(6, 200)
            if rng.random() < 0.25:
                ex, ey = sx, sy
            else:
                ex = sx + rng.randint(-640, 640)
                ey = sy + rng.randint(-640, 640)
            primitive = Primitive(sx, sy, ex, ey, hx, rng.randint(0, hx), False, dark)
        try:
            check_window(primitive)
        except ValueError:
            continue
        return primitive


def random_flash(rng, xlow, xhigh, dark_share=0.6):
    while True:
        rect = rng.random() < 0.5
        sx = rng.randint(xlow, xhigh)
        sy = rng.randint(-24, 16 * BAND_ROWS + 24)
        if rect:
            primitive = Primitive(sx, sy, sx, sy, rng.randint(2, 64), rng.randint(2, 64), True,
                                  rng.random() < dark_share)
        else:
            primitive = Primitive(sx, sy, sx, sy, rng.randint(6, 96), 0, False, rng.random() < dark_share)
        if not setup(primitive).empty:
            return primitive


def clipped(sx, sy, ex, ey, hx, hy=0, rect=False, dark=True):
    """The part of a long segment inside the parser's clipping window, endpoints on the grid."""
    xlow, xhigh, ylow, yhigh = clip_window(max(hx, hy))
    low, high = 0.0, 1.0
    for start, delta, lower, upper in ((sx, ex - sx, xlow, xhigh), (sy, ey - sy, ylow, yhigh)):
        if delta == 0:
            if not lower <= start <= upper:
                raise ValueError("segment misses the window")
            continue
        a = (lower - start) / delta
        b = (upper - start) / delta
        low = max(low, min(a, b))
        high = min(high, max(a, b))
    if low > high:
        raise ValueError("segment misses the window")

    def point(s):
        x = min(max(round(sx + s * (ex - sx)), xlow), xhigh)
        y = min(max(round(sy + s * (ey - sy)), ylow), yhigh)
        return x, y

    (csx, csy), (cex, cey) = point(low), point(high)
    return Primitive(csx, csy, cex, cey, hx, hy, rect, dark)


def tile_box(tile, first_column=0, last_column=TILE_SIZE - 1):
    return TILE_SIZE * tile + first_column, TILE_SIZE * tile + last_column


# Engine cases

def tile_commands(primitives, tiles, bands):
    """Each tile's bin as records, then its drain, in the given tile order."""
    records = [setup(primitive) for primitive in primitives]
    commands = []
    for tile, band in zip(tiles, bands):
        count = 0
        for primitive, record in zip(primitives, records):
            if record.empty or not record.tf <= tile <= record.tl:
                continue
            commands.append(Command(primitive, record.word, tile, record.gf, record.gl, band))
            count += 1
        if count > BIN_DEPTH:
            raise ValueError(f"tile {tile} has {count} records")
        commands.append(Command(tile=tile, band=band, drain=True))
    return commands


def engine_random():
    rng = random.Random(101)
    tiles = [0, 1, 2, 9, 30, 31]
    primitives = []
    for _ in range(5):
        for tile in tiles:
            xlow = max(TILE_SPAN * tile - 200, -200)
            xhigh = min(TILE_SPAN * (tile + 1) + 200, 16 * BAND_COLUMNS + 200)
            primitives.append(random_primitive(rng, xlow, xhigh))
    return tile_commands(primitives, tiles, [index % 2 for index in range(len(tiles))])


def engine_flash():
    rng = random.Random(102)
    primitives = [Primitive(256, 256, 256, 256, 80, 0, False, True)]
    commands = tile_commands(primitives, [0], [0])

    discs = []
    for n in range(4):
        x = TILE_SPAN + 96 + 160 * (n % 2) + rng.randint(0, 15)
        y = 96 + 160 * (n // 2) + rng.randint(0, 15)
        discs.append(Primitive(x, y, x, y, 80, 0, False, True))
    discs.append(Primitive(TILE_SPAN + 256, 256, TILE_SPAN + 256, 256, 40, 0, False, False))
    commands += tile_commands(discs, [1], [1])

    for tile, band in ((2, 0), (3, 1), (20, 0)):
        flashes = [random_flash(rng, TILE_SPAN * tile - 40, TILE_SPAN * (tile + 1) + 40) for _ in range(12)]
        commands += tile_commands(flashes, [tile], [band])
    return commands


def short_primitive(rng, tile, rect, dark):
    """A primitive of 4 to 8 runs at 8 lanes inside one tile."""
    while True:
        group = rng.randint(0, 7)
        groups = rng.choice((1, 1, 2)) if group < 7 else 1
        rows = (4 * group + rng.randint(0, 3), 4 * (group + groups - 1) + rng.randint(0, 3))
        if rows[0] > rows[1]:
            continue
        run = rng.randint(0, 7)
        width = rng.randint(1, 4)
        start = 4 * run + rng.randint(0, 4 - width)
        if rng.random() < 0.3 and groups == 1:
            start = rng.randint(0, 30)
            width = rng.randint(2, min(9, 32 - start))
        columns = tile_box(tile, start, start + width - 1)
        primitive = primitive_in_box(rng, rect, columns, rows, dark)
        record = setup(primitive)
        runs = record_runs(record.xf, record.xl, tile, record.gf, record.gl, 8)
        if 4 <= runs <= 8:
            return primitive


def engine_backtoback():
    rng = random.Random(103)
    tile = 13
    commands = []
    for batch in range(3):
        primitives = []
        for index in range(16):
            rect = index % 2 == 0
            dark = (index % 2 == 0) != (batch == 1)
            primitives.append(short_primitive(rng, tile, rect, dark))
        commands += tile_commands(primitives, [tile], [batch % 2])
    return commands


def engine_diagonal():
    rng = random.Random(104)
    primitives = []
    for _ in range(6):
        x0 = rng.randint(-100, 16 * BAND_COLUMNS - 3000)
        x1 = x0 + rng.randint(1500, 3000)
        radius = rng.randint(8, 64)
        y0 = rng.randint(-radius - 16, 40)
        y1 = rng.randint(470, 16 * BAND_ROWS + radius + 16)
        if rng.random() < 0.5:
            y0, y1 = y1, y0
        primitives.append(Primitive(x0, y0, x1, y1, radius, 0, False, rng.random() < 0.7))
    primitives.append(Primitive(-30, -30, 16 * BAND_COLUMNS + 30, 16 * BAND_ROWS + 30, 24, 0, False, True))
    tiles = sorted({tile for primitive in primitives
                    for tile in range(setup(primitive).tf, setup(primitive).tl + 1)})
    return tile_commands(primitives, tiles, [tile % 2 for tile in tiles])


def engine_whole():
    tile = 9
    left = TILE_SPAN * tile
    center = left + TILE_SPAN // 2
    primitives = [
        Primitive(center, 256, center, 256, 260, 262, True, True),
        Primitive(center, 256, center, 256, 256, 0, False, False),
        Primitive(left - 40, -40, left + TILE_SPAN + 40, 552, 40, 0, False, True),
        Primitive(left - 8, 520, left + TILE_SPAN + 8, -8, 20, 0, False, False),
        Primitive(left - 100, 200, left + TILE_SPAN + 100, 200, 100, 300, True, False),
        Primitive(center + 37, 251, center + 37, 251, 300, 0, False, True),
    ]
    for primitive in primitives:
        record = setup(primitive)
        if record_runs(record.xf, record.xl, tile, record.gf, record.gl, 8) != 128:
            raise ValueError("whole-tile record does not cover the tile")
    return tile_commands(primitives, [tile], [1])


def engine_latency():
    tile = 4
    left = TILE_SPAN * tile
    primitive = Primitive(left + 8 * 16 + 1, 8, left + 11 * 16 + 15, 8, 0, 6, True, True)
    record = setup(primitive)
    if record_runs(record.xf, record.xl, tile, record.gf, record.gl, 8) != 4 or record.yl != 0:
        raise ValueError("latency record is not 4 runs in row 0")
    return tile_commands([primitive], [tile], [0])


ENGINE_CASES = {
    "random": engine_random,
    "flash": engine_flash,
    "backtoback": engine_backtoback,
    "diagonal": engine_diagonal,
    "whole": engine_whole,
    "latency": engine_latency,
}


def run_engine(commands, lanes):
    engine = Engine(lanes)
    rows = []
    for command in commands:
        if command.drain:
            rows += engine.drain(command.tile, command.band)
        else:
            engine.paint(command.record, command.tile, command.gf, command.gl)
    return rows


def engine_rows(name, commands):
    rows = run_engine(commands, 8)
    if run_engine(commands, 4) != rows:
        raise ValueError(f"engine case {name} differs between 4 and 8 lanes")
    mismatches = geometry.check_engine([(c.primitive, c.tile, c.drain) for c in commands], rows)
    if mismatches:
        raise ValueError(f"engine case {name} fails the geometric check at {mismatches[:5]}")
    return rows


# Top cases

def random_band(rng, count, dark_share=0.6):
    band = [random_primitive(rng, -200, 16 * BAND_COLUMNS + 200, dark_share=dark_share) for _ in range(count)]
    return close(band)


def close(band):
    last = band[-1]
    band[-1] = Primitive(last.sx, last.sy, last.ex, last.ey, last.hx, last.hy, last.rect, last.dark, True, last.null)
    return band


def tile_primitives(rng, tile, count):
    """Small primitives inside one tile."""
    primitives = []
    for _ in range(count):
        c0 = rng.randint(0, 28)
        c1 = min(c0 + rng.randint(0, 6), 31)
        r0 = rng.randint(0, 28)
        r1 = min(r0 + rng.randint(0, 6), 31)
        primitives.append(primitive_in_box(rng, rng.random() < 0.4, tile_box(tile, c0, c1), (r0, r1),
                                           rng.random() < 0.7))
    return primitives


def top_small():
    rng = random.Random(201)
    return stream_beats([random_band(rng, 10), random_band(rng, 24), random_band(rng, 6)])


RUN_SIZES = sorted({4 * groups * runs for groups in range(1, 9) for runs in range(1, 5)})


@functools.cache
def reachable(total, parts):
    if total == 0:
        return True
    return parts > 0 and any(reachable(total - size, parts - 1) for size in RUN_SIZES if size <= total)


def partition_runs(rng, total, parts):
    sizes = []
    while total:
        left = parts - len(sizes) - 1
        size = rng.choice([size for size in RUN_SIZES if size <= total and reachable(total - size, left)])
        sizes.append(size)
        total -= size
    return sizes


def runs_primitive(rng, tile, size, whole=False):
    """A primitive inside one tile that costs exactly size runs at 8 lanes. With whole, its columns are
    whole 8-pixel runs, so that it also costs exactly 2 x size runs at 4 lanes."""
    shapes = [(groups, runs) for groups in range(1, 9) for runs in range(1, 5) if 4 * groups * runs == size]
    groups, runs = rng.choice(shapes)
    group = rng.randint(0, 8 - groups)
    run = rng.randint(0, 4 - runs)
    rows = (4 * group + rng.randint(0, 3), 4 * (group + groups - 1) + rng.randint(0, 3))
    if rows[0] > rows[1]:
        rows = (rows[1], rows[0]) if groups == 1 else rows
    if whole:
        columns = (8 * run, 8 * (run + runs - 1) + 7)
    else:
        columns = (8 * run + rng.randint(0, 7), 8 * (run + runs - 1) + rng.randint(0, 7))
    if columns[0] > columns[1]:
        columns = (columns[1], columns[0])
    return primitive_in_box(rng, rng.random() < 0.4, tile_box(tile, *columns), rows, rng.random() < 0.75)


def top_workload():
    rng = random.Random(202)
    bands = []
    for _ in range(4):
        band = []
        for tile in range(TILES):
            for size in partition_runs(rng, 256, 8):
                band.append(runs_primitive(rng, tile, size))
        rng.shuffle(band)
        bands.append(close(band))
    return stream_beats(bands)


def top_workload_whole():
    """The workload with every box on whole 8-pixel runs: 256 runs in every tile at 8 lanes and 512 at 4,
    the band of the exit criterion at either lane count."""
    rng = random.Random(210)
    bands = []
    for _ in range(4):
        band = []
        for tile in range(TILES):
            for size in partition_runs(rng, 256, 8):
                band.append(runs_primitive(rng, tile, size, whole=True))
        rng.shuffle(band)
        bands.append(close(band))
    return stream_beats(bands)


def top_heavy_last():
    rng = random.Random(203)
    band = []
    for tile in range(TILES - 1):
        band += tile_primitives(rng, tile, rng.randint(0, 2))
    for _ in range(24):
        band.append(primitive_in_box(rng, rng.random() < 0.3, tile_box(TILES - 1), (0, 31), rng.random() < 0.6))
    return stream_beats([close(band), random_band(rng, 20), random_band(rng, 12)])


def top_store_overflow():
    rng = random.Random(204)
    band = []
    for tile in range(TILES):
        band += tile_primitives(rng, tile, 8)
    rng.shuffle(band)
    band += [random_primitive(rng, -200, 16 * BAND_COLUMNS + 200) for _ in range(44)]
    return stream_beats([close(band), random_band(rng, 16)])


def top_bin_overflow():
    rng = random.Random(205)
    band = tile_primitives(rng, 5, 40)
    band += [random_primitive(rng, 16 * TILE_SPAN, 16 * BAND_COLUMNS) for _ in range(10)]
    rng.shuffle(band)
    return stream_beats([close(band), random_band(rng, 16)])


def top_full256():
    rng = random.Random(206)
    first = []
    for tile in range(TILES):
        first += tile_primitives(rng, tile, 8)
    rng.shuffle(first)
    first.append(Primitive(last=True, null=True))
    second = []
    for tile in range(TILES):
        second += tile_primitives(rng, tile, 8)
    rng.shuffle(second)
    second.append(primitive_in_box(rng, False, tile_box(3), (0, 31), True))
    return stream_beats([first, close(second), random_band(rng, 12)])


def top_flash():
    rng = random.Random(207)
    band = [Primitive(256, 256, 256, 256, 80, 0, False, True)]
    band += [random_flash(rng, TILE_SPAN, 16 * BAND_COLUMNS + 40) for _ in range(40)]
    second = [random_flash(rng, -40, 16 * BAND_COLUMNS + 40) for _ in range(30)]
    return stream_beats([close(band), close(second)])


def top_clipped():
    rng = random.Random(208)
    band = [
        clipped(5000, -16 * 1000, 5000, 16 * 5000, 100),
        clipped(9000, 16 * 3000, 9010, -16 * 3000, 48, dark=True),
        clipped(12000, -16 * 6000, 12000, 16 * 2000, 160, 64, True, True),
        clipped(-16 * 4000, 200, 16 * 6000, 260, 40),
        clipped(-16 * 2000, 16 * 2000, 16 * 3000, -16 * 3000, 60),
        clipped(-16 * 2000, -16 * 100, 16 * 3000, 16 * 100, 50),
        clipped(3000, 16 * 4000, 3000, -16 * 4000, 30, dark=False),
    ]
    return stream_beats([close(band), random_band(rng, 10)])


def top_framing():
    """Framing broken in bands B and C of the parser's bands A to E.

    The receiver closes B1 and B2 as a band at B3's beat 1, which carries
    prim_first, and drops B3's beat 0. Out of step, it then pairs each beat 1
    with the next beat 0. (B3.1, B4.0) and (B4.1, C1.0) form a band, closed by
    C1's y bit 10, which reads as last-in-band. (C1.1, C2.0) and (C2.1, C3.0)
    start the next band without prim_first (C1.0 lacks it too, but arrives as
    a beat 1), and D1's prim_first on a beat 1 drops C3.1 and closes that
    band. D and E are in step. So six bands come out, with the framing error
    in the second and fourth. Every beat 0 from B4 to C3 ends at the origin
    with y below 4,096, so it also reads as a valid beat 1.
    """
    rng = random.Random(209)
    first = random_band(rng, 3)
    second = [random_primitive(rng, -200, 16 * BAND_COLUMNS + 200) for _ in range(2)]
    second += [
        Primitive(3000, 256, 3000, 256, 300, 200 << 4, False, False),
        Primitive(64, 512, 0, 0, 1200, 0, False, False, True),
    ]
    third = [
        Primitive(520, 1536, 0, 0, 1024, 0, False, True),
        Primitive(96, 512, 0, 0, 700, 100 << 4, False, False),
        Primitive(40, 0, 0, 0, 24, 0, False, True, True),
    ]
    beats = stream_beats([first, second])
    beats[-3] = (beats[-3][0], True)
    beats += [(data, False) for data, _ in stream_beats([third])]
    beats += stream_beats([random_band(rng, 3), random_band(rng, 2)])
    return beats


# Range cases

def edge_move(rect, coordinate, high, beyond, lane):
    """A move with one coordinate on a window edge, or one sixteenth beyond it, that crosses the band.

    The larger half-size alternates between the two, so the window follows max(hx, hy)."""
    if rect:
        hx, hy = ((40, 24), (24, 56))[lane % 2]
    else:
        hx, hy = ((40, 0), (32, 120))[lane % 2]
    xlow, xhigh, ylow, yhigh = clip_window(max(hx, hy))
    step = 1 if beyond else 0
    if coordinate in ("sx", "ex"):
        outer = xhigh + step if high else xlow - step
        inner = 16 * BAND_COLUMNS - 2400 if high else 2400
        y = 72 + 96 * lane
        points = (outer, y, inner, y if rect else y + 80)
    else:
        outer = yhigh + step if high else ylow - step
        inner = 120 if high else 400
        x = 1000 + 1900 * lane + (960 if high else 0)
        points = (x, outer, x if rect else x + 160, inner)
    if coordinate in ("ex", "ey"):
        points = points[2:] + points[:2]
    return Primitive(*points, hx, hy, rect, True)


def edge_flash(rect, coordinate, high, beyond):
    hx, hy = (40, 96) if rect else (56, 0)
    xlow, xhigh, ylow, yhigh = clip_window(max(hx, hy))
    step = 1 if beyond else 0
    if coordinate == "x":
        x, y = (xhigh + step if high else xlow - step), 256
    else:
        x, y = 6000 + (4000 if high else 0), (yhigh + step if high else ylow - step)
    return Primitive(x, y, x, y, hx, hy, rect, True)


def edge_moves(rect, beyond):
    moves = []
    for lane, (coordinate, high) in enumerate((c, h) for c in ("sx", "ex", "sy", "ey") for h in (False, True)):
        moves.append(edge_move(rect, coordinate, high, beyond, lane))
    return moves


def outside_move(rng, rect, kind):
    """An out-of-window move whose unclipped geometry would cross the band."""
    x = rng.randint(200, 16 * BAND_COLUMNS - 200)
    y = rng.randint(24, 16 * BAND_ROWS - 24)
    hx, hy = rng.randint(16, 64), rng.randint(16, 64)
    if kind == "west":
        start = (rng.choice((-32768, -8000, -hx - hy - 200)), y)
    elif kind == "east":
        start = (rng.choice((32767, 24000, 16 * BAND_COLUMNS + hx + hy + 200)), y)
    elif kind == "south":
        start = (x, rng.choice((-32768, -3000, -hx - hy - 100)))
    else:
        start = (x, rng.choice((32767, 3000, 16 * BAND_ROWS + hx + hy + 100)))
    if rect:
        end = (start[0] if kind in ("south", "north") else x, start[1] if kind in ("west", "east") else y)
    else:
        end = (x, y)
    if rng.random() < 0.5:
        start, end = end, start
    primitive = Primitive(*start, *end, hx, hy, rect, True)
    if in_window(primitive):
        raise ValueError("range case primitive inside the window")
    return primitive


def outside_moves(rng, count):
    return [outside_move(rng, rng.random() < 0.5, rng.choice(("west", "east", "south", "north"))) for _ in range(count)]


def top_range_edges():
    rng = random.Random(301)
    on_edge = edge_moves(False, False) + edge_moves(True, False)
    round_beyond = edge_moves(False, True)
    round_beyond.insert(4, random_primitive(rng, 4000, 12000, dark_share=1.0))
    rect_beyond = edge_moves(True, True)
    rect_beyond.insert(2, random_primitive(rng, 4000, 12000, dark_share=1.0))
    round_flash = [random_primitive(rng, -200, 4000, dark_share=1.0), edge_flash(False, "x", False, True),
                   random_primitive(rng, 12000, 16 * BAND_COLUMNS + 200, dark_share=1.0)]
    rect_flash = [random_primitive(rng, -200, 4000, dark_share=1.0), edge_flash(True, "y", True, True)]
    flashes = [edge_flash(rect, coordinate, high, False)
               for rect in (False, True) for coordinate in ("x", "y") for high in (False, True)]
    flashes.insert(3, random_primitive(rng, 4000, 12000, dark_share=1.0))
    return stream_beats([close(band) for band in (on_edge, round_beyond, rect_beyond, round_flash, rect_flash,
                                                  flashes)])


def top_range_positions():
    rng = random.Random(302)
    bands = []
    for layout in ("first", "middle", "last", "alone", "all"):
        band = [random_primitive(rng, -200, 16 * BAND_COLUMNS + 200) for _ in range(9)]
        if layout in ("first", "all"):
            band.insert(0, outside_move(rng, False, "west"))
        if layout in ("middle", "all"):
            band.insert(len(band) // 2, outside_move(rng, True, "south"))
        if layout in ("last", "all"):
            band.append(outside_move(rng, False, "north"))
        if layout == "alone":
            band = [outside_move(rng, True, "east")]
        bands.append(close(band))
    bands.append(random_band(rng, 8))
    return stream_beats(bands)


def full_band(rng):
    band = []
    for tile in range(TILES):
        band += tile_primitives(rng, tile, 8)
    rng.shuffle(band)
    return band


def top_range_257():
    rng = random.Random(303)
    outside_last = full_band(rng) + [outside_move(rng, False, "west")]
    inside_last = full_band(rng) + [random_primitive(rng, -200, 16 * BAND_COLUMNS + 200)]
    both = full_band(rng)
    both[-1] = outside_move(rng, True, "north")
    both.append(outside_move(rng, False, "south"))
    return stream_beats([close(outside_last), close(inside_last), close(both), random_band(rng, 10)])


def top_range_mixed():
    """Out-of-window primitives among full bands.

    The first band holds 256 in-window primitives and 6 outside, so its last 6
    shapes are dropped. The second holds 250 and 6, exactly 256, with tile 5's
    bin filled to 32 by in-window primitives and crossed by every outside one."""
    rng = random.Random(304)
    over = full_band(rng)
    for primitive in outside_moves(rng, 6):
        over.insert(rng.randint(0, len(over)), primitive)

    exact = tile_primitives(rng, 5, BIN_DEPTH)
    for tile in range(TILES):
        if tile != 5:
            exact += tile_primitives(rng, tile, 8 if tile == 0 else 7)
    tile_x = TILE_SPAN * 5 + TILE_SPAN // 2
    crossing = [Primitive(tile_x, -3000, tile_x, 200, 40, 0, False, True),
                Primitive(-20000, 300, 16 * BAND_COLUMNS - 200, 300, 24, 48, True, True),
                Primitive(tile_x, 32767, tile_x, 100, 16, 16, True, False),
                Primitive(tile_x - 100, 300, 32767, 100, 64, 0, False, True),
                Primitive(tile_x - 200, 660, tile_x + 200, 100, 60, 0, False, False),
                Primitive(-32768, -32768, tile_x, 256, 8, 0, False, True)]
    rng.shuffle(exact)
    for primitive in crossing:
        exact.insert(rng.randint(0, len(exact) - 1), primitive)
    if len(exact) != RECORDS or any(in_window(primitive) for primitive in crossing):
        raise ValueError("mixed band is not 256 shapes with 6 outside")
    return stream_beats([close(over), close(exact), random_band(rng, 12), random_band(rng, 6)])


RANGE_CASES = {
    "range_edges": top_range_edges,
    "range_positions": top_range_positions,
    "range_257": top_range_257,
    "range_mixed": top_range_mixed,
}


TOP_CASES = {
    "small": top_small,
    "workload": top_workload,
    "workload_whole": top_workload_whole,
    "heavy_last": top_heavy_last,
    "store_overflow": top_store_overflow,
    "bin_overflow": top_bin_overflow,
    "full256": top_full256,
    "flash": top_flash,
    "clipped": top_clipped,
    "framing": top_framing,
}


def top_bands(name, beats):
    bands = run_beats(beats, 8)
    other = run_beats(beats, 4)
    for band, band4 in zip(bands, other):
        if not np.array_equal(band.bitmap, band4.bitmap):
            raise ValueError(f"top case {name} differs between 4 and 8 lanes")
        mismatches = geometry.check_band(band.primitives, band.bitmap)
        if mismatches:
            raise ValueError(f"top case {name} fails the geometric check at {mismatches[:5]}")
    return bands


# Files

def hex_lines(values, digits):
    values = list(values)
    return "".join(f"{value:0{digits}x}\n" for value in [len(values)] + values)


def engine_files(name, commands):
    rows = engine_rows(name, commands)
    return {
        f"engine_{name}.cmd.hex": hex_lines((command.word for command in commands), 36),
        f"engine_{name}.rows.hex": hex_lines((data | row << 32 | tile << 37 | band << 42
                                              for data, row, tile, band in rows), 11),
    }


def top_files(name, beats):
    bands = top_bands(name, beats)
    words = [word for band in bands for word in read_words(band.bitmap)]
    return {
        f"top_{name}.beats.hex": hex_lines((data | int(first) << 64 for data, first in beats), 17),
        f"top_{name}.bands.hex": "".join(f"{value:016x}\n" for value in [len(bands)] + words),
        f"top_{name}.errors.hex": hex_lines((band.errors for band in bands), 2),
    }


def all_files():
    files = {}
    for name, build in ENGINE_CASES.items():
        files.update(engine_files(name, build()))
    for name, build in TOP_CASES.items():
        files.update(top_files(name, build()))
    return files


def range_files():
    files = {}
    for name, build in RANGE_CASES.items():
        files.update(top_files(name, build()))
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--range", action="store_true", help="write the range error cases of release 1.2 only")
    parser.add_argument("--out", type=Path, default=CASES)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    files = range_files() if arguments.range else all_files()
    for name, text in files.items():
        (arguments.out / name).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
