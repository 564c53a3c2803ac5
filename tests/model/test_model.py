import dataclasses
import math
import random

import numpy as np
import pytest

import geometry
import make_cases
import rast_model
from rast_model import (RANGE_ERROR, STORE_OVERFLOW, STREAM_FRAMING, Engine, Primitive, StreamReceiver,
                        clip_window, decode_beats, decode_record, encode_beats, in_window, read_words, receive,
                        record_runs, run_beats, run_primitives, setup, stream_beats, unit_direction)

DR2_FLASH = Primitive(256, 256, 256, 256, 80, 0, False, True, True)
LONG_TRACE = Primitive(5000, -16 * 3000, 5000, 16 * 500, 100, 0, False, True, True)


def flash_at_zero(dx, dy):
    """Unit direction without the zero-length rule, as before the fix of a round flash."""
    if dx == 0 and dy == 0:
        return 0, 0, 0
    return unit_direction(dx, dy)


def seed_only(dx, dy):
    """Unit direction from the table seed alone, without the Newton step."""
    q = dx * dx + dy * dy
    if q == 0:
        return unit_direction(dx, dy)
    k = (q.bit_length() + 1) // 2
    m = q << (34 - 2 * k)
    y0 = math.isqrt((1 << 27) // (2 * (m >> 26) + 1))
    y1 = y0 << 6
    return ((dx * y1 + (1 << k)) >> (k + 1), (dy * y1 + (1 << k)) >> (k + 1),
            (q * y1 + (1 << (k + 14))) >> (k + 15))


def whole_runs_only(xf, xl, tile, lanes):
    """Run span that drops a last run not filled to its end."""
    first = (max(xf, 32 * tile) - 32 * tile) // lanes
    return first, (min(xl, 32 * tile + 31) - 32 * tile + 1) // lanes - 1


def engine_rows(commands, engine):
    rows = []
    for command in commands:
        if command.drain:
            rows += engine.drain(command.tile, command.band)
        else:
            engine.paint(command.record, command.tile, command.gf, command.gl)
    return rows


def direction_error(unit, samples=20000):
    rng = random.Random(7)
    worst = 0.0
    for _ in range(samples):
        scale = rng.choice((40, 400, 4000, 24000))
        dx = rng.randint(-scale, scale)
        dy = rng.randint(-scale, scale)
        if dx == 0 and dy == 0:
            continue
        ux, uy, _ = unit(dx, dy)
        norm = math.hypot(dx, dy)
        worst = max(worst, math.hypot(ux / 16384 - dx / norm, uy / 16384 - dy / norm))
    return worst


def stale_files(folder, files):
    names = {path.name for path in folder.iterdir()} - {"README.rst"}
    stale = sorted(names ^ set(files))
    stale += sorted(name for name in set(files) & names if (folder / name).read_text() != files[name])
    return stale


def workload_misses(bands, runs_per_tile=256):
    return [(k, tile, runs) for k, band in enumerate(bands) for tile, runs in enumerate(band.tile_runs)
            if runs != runs_per_tile]


def unclipped_mismatches(primitive, bitmap):
    """Pixels where a bitmap differs from one primitive's geometry, whatever the window."""
    return [mismatch for tile in range(32)
            for mismatch in geometry.tile_mismatches(bitmap[:, 32 * tile:32 * tile + 32], [primitive], tile)]


def disc_count(x, y, radius):
    cx, cy = geometry.pixel_centers(np.arange(1024), np.arange(32))
    return int((np.hypot(cx - x, cy - y) <= radius).sum())


# Numbers and formats

def test_beats_round_trip():
    primitive = Primitive(-7, 300, 16400, -50, 4095, 17, True, False, True, False)
    assert decode_beats(*encode_beats(primitive)) == primitive


def test_unit_direction_steps():
    assert unit_direction(0, 0) == (16384, 0, 0)
    assert unit_direction(1, 0) == (16384, 0, 1)
    assert unit_direction(0, -5) == (0, -16384, 5)
    assert unit_direction(3, 4) == (9830, 13107, 5)


def test_direction_error_bound():
    assert direction_error(unit_direction) < 2 ** -13.5
    assert direction_error(seed_only) > 2 ** -13.5


def test_record_layout():
    record = setup(Primitive(100, 40, 260, 40, 30, 8, True, True))
    f = decode_record(record.word)
    assert (f.a, f.b, f.c, f.d, f.length) == (70, 32, 290, 48, 0)
    assert (f.hx, f.hy, f.rect, f.dark) == (30, 8, True, True)
    assert (f.xf, f.xl, record.yf, record.yl) == (4, 17, 2, 2)

    record = setup(Primitive(-40, 100, 80, 100, 24, 5, False, False))
    f = decode_record(record.word)
    assert (f.a, f.b, f.c, f.d, f.length, f.hx, f.hy) == (-40, 100, 16384, 0, 120, 24, 5)
    assert (record.xf, record.xl, record.gf, record.gl, record.tf, record.tl) == (0, 6, 1, 1, 0, 0)


def test_window():
    half = 100
    setup(Primitive(-half - 16, 0, 16384 + half + 16, 512 + half + 16, half))
    with pytest.raises(ValueError):
        setup(Primitive(-half - 17, 0, 0, 0, half))
    with pytest.raises(ValueError):
        setup(Primitive(0, 0, 0, 512 + half + 17, half))


def test_read_word_format():
    bitmap = np.zeros((32, 1024), dtype=bool)
    bitmap[5, 70] = True
    bitmap[5, 100] = True
    words = read_words(bitmap)
    assert words[32 + 5] == 1 << 6 | 1 << 36
    assert sum(1 for word in words if word) == 1


# Store, bins and bands

def test_null_pair_and_empty_primitive():
    empty = Primitive(300, 300, 300, 300, 2, 2, True, True)
    shape = Primitive(300, 300, 300, 300, 40, 40, True, True)
    bands = run_primitives([empty, shape, Primitive(last=True, null=True), Primitive(null=True, last=True)])
    assert len(bands) == 2
    assert len(bands[0].records) == 2
    assert bands[0].records[0].empty
    assert bands[0].bins[0] == [1 | 4 << 8 | 5 << 11]
    assert bands[0].errors == 0
    assert bands[1].records == [] and bands[1].errors == 0


def test_store_overflow():
    shapes = [Primitive(8 + 16 * n, 8, 8 + 16 * n, 8, 4, 4, True, True) for n in range(300)]
    shapes[-1] = Primitive(8, 8, 8, 8, 4, 4, True, True, last=True)
    band = run_primitives(shapes)[0]
    assert band.errors == rast_model.STORE_OVERFLOW
    assert len(band.records) == 256
    assert band.bitmap.sum() == 256


def test_bin_overflow():
    shapes = [Primitive(8 + 16 * (n % 32), 8 + 16 * (n // 32), 8 + 16 * (n % 32), 8 + 16 * (n // 32), 4, 4, True, True)
              for n in range(40)]
    shapes[-1] = Primitive(200, 8, 200, 8, 4, 4, True, True, last=True)
    band = run_primitives(shapes)[0]
    assert band.errors == rast_model.BIN_OVERFLOW
    assert len(band.bins[0]) == 32
    assert band.bitmap[:, :32].sum() == 32


def test_drain_clears():
    engine = Engine(8)
    word = setup(Primitive(0, 0, 0, 0, 600, 600, True, True)).word
    assert engine.paint(word, 0, 0, 7) == 128
    assert all(data == 0xFFFFFFFF for data, _, _, _ in engine.drain(0, 1))
    assert all(data == 0 for data, _, _, _ in engine.drain(0, 1))


# Stream framing

def shapes(count, y=8):
    return [Primitive(40 + 64 * n, y, 40 + 64 * n, y, 16, 16, True, True) for n in range(count)]


def framing_summary(beats):
    return [(len(pairs), framing) for pairs, framing in receive(beats)]


def with_first(beats, positions, first):
    beats = list(beats)
    for position in positions:
        beats[position] = (beats[position][0], first)
    return beats


def framing_case_problems(bands):
    """The framing case's bands against the receiver's view worked out by hand."""
    problems = []
    if [band.errors for band in bands] != [0, 4, 0, 4, 0, 0]:
        problems.append(("errors", [band.errors for band in bands]))
    if [len(band.records) for band in bands] != [3, 2, 2, 2, 3, 2]:
        problems.append(("records", [len(band.records) for band in bands]))
    if len(bands) > 3 and bands[2].primitives[:1] != [Primitive(300, 200, 0, 0, 64, 0, False, True)]:
        problems.append(("first pair out of step", bands[2].primitives[:1]))
    return problems


class KeepsBeatZero(StreamReceiver):
    """Completes the pair with a misplaced prim_first beat instead of dropping its beat 0."""

    def take(self, data, first):
        if first and self.beat0 is not None:
            self.framing = True
            self.pairs.append(decode_beats(self.beat0, data & 0xFFFFFFF))
            self.beat0 = None
            self.pairs.append(Primitive(last=True, null=True))
            self.close()
            return
        super().take(data, first)


class FlagsNextBand(StreamReceiver):
    """Puts the error of a band closed by prim_first on the band that the beat starts."""

    def take(self, data, first):
        closes = first and not self.band_start
        super().take(data, first)
        if closes:
            self.bands[-1] = (self.bands[-1][0], False)
            self.framing = True


def test_framing_in_step():
    bands = [shapes(3), [Primitive(last=True, null=True)], shapes(2)]
    bands = [make_cases.close(band) for band in bands]
    beats = stream_beats(bands)
    assert framing_summary(beats) == [(3, False), (1, False), (2, False)]
    assert [band.errors for band in run_beats(beats)] == [0, 0, 0]


def test_first_on_beat_1_drops_beat_0():
    beats = with_first(stream_beats([make_cases.close(shapes(3)), make_cases.close(shapes(2))]), [5], True)
    received = receive(beats)
    assert [(len(pairs), framing) for pairs, framing in received] == [(3, True), (1, True), (2, False)]
    assert received[0][0] == shapes(2) + [Primitive(last=True, null=True)]
    assert received[1][0] == [Primitive(last=True, null=True)]
    assert [band.errors for band in run_beats(beats)] == [rast_model.STREAM_FRAMING] * 2 + [0]


def test_first_on_beat_0_keeps_the_band():
    beats = with_first(stream_beats([make_cases.close(shapes(4)), make_cases.close(shapes(2))]), [4], True)
    received = receive(beats)
    assert [(len(pairs), framing) for pairs, framing in received] == [(3, True), (2, False), (2, False)]
    assert received[1][0] == make_cases.close(shapes(4))[2:]


def test_missing_first_is_taken():
    bands = [make_cases.close(shapes(2)), make_cases.close(shapes(3, y=200))]
    beats = with_first(stream_beats(bands), [4], False)
    received = receive(beats)
    assert received == [(bands[0], False), (bands[1], True)]
    assert [band.errors for band in run_beats(beats)] == [0, rast_model.STREAM_FRAMING]


def test_framing_error_joins_overflow():
    band = [Primitive(8 + 16 * n, 8, 8 + 16 * n, 8, 4, 4, True, True) for n in range(260)]
    beats = with_first(stream_beats([band, make_cases.close(shapes(1))]), [len(band) * 2], True)
    bands = run_beats(beats)
    assert [band.errors for band in bands] == [rast_model.STORE_OVERFLOW | rast_model.STREAM_FRAMING, 0]


def test_stream_starts_and_ends_in_step():
    beats = stream_beats([make_cases.close(shapes(2))])
    with pytest.raises(ValueError):
        receive(with_first(beats, [0], False))
    with pytest.raises(ValueError):
        receive(beats[:-1])
    with pytest.raises(ValueError):
        receive(beats[:-2])


def test_framing_case():
    assert framing_case_problems(run_beats(make_cases.top_framing())) == []


@pytest.mark.parametrize("variant", [KeepsBeatZero, FlagsNextBand])
def test_framing_case_finds_variant(monkeypatch, variant):
    monkeypatch.setattr(rast_model, "StreamReceiver", variant)
    assert framing_case_problems(run_beats(make_cases.top_framing()))


# Self-checks

@pytest.mark.parametrize("name", sorted(make_cases.ENGINE_CASES))
def test_engine_case_geometry(name):
    commands = make_cases.ENGINE_CASES[name]()
    rows = engine_rows(commands, Engine(8))
    assert geometry.check_engine([(c.primitive, c.tile, c.drain) for c in commands], rows) == []


@pytest.mark.parametrize("name", sorted(make_cases.TOP_CASES))
def test_top_case_geometry(name):
    for band in run_beats(make_cases.TOP_CASES[name]()):
        assert geometry.check_band(band.primitives, band.bitmap) == []


def test_geometry_check_finds_round_flash_box():
    band = run_beats(make_cases.top_flash(), unit=flash_at_zero)[0]
    assert geometry.check_band(band.primitives, band.bitmap)


def test_engine_geometry_check_finds_corrupt_row():
    commands = make_cases.engine_whole()
    rows = engine_rows(commands, Engine(8))
    data, row, tile, band = rows[16]
    rows[16] = (data ^ 1 << 16, row, tile, band)
    assert geometry.check_engine([(c.primitive, c.tile, c.drain) for c in commands], rows)


@pytest.mark.parametrize("name", sorted(make_cases.ENGINE_CASES))
def test_engine_lanes(name):
    commands = make_cases.ENGINE_CASES[name]()
    assert engine_rows(commands, Engine(4)) == engine_rows(commands, Engine(8))


@pytest.mark.parametrize("name", sorted(make_cases.TOP_CASES))
def test_top_lanes(name):
    beats = make_cases.TOP_CASES[name]()
    for band4, band8 in zip(run_beats(beats, 4), run_beats(beats, 8)):
        assert np.array_equal(band4.bitmap, band8.bitmap)


def test_lanes_check_finds_dropped_runs(monkeypatch):
    commands = make_cases.engine_random()
    monkeypatch.setattr(rast_model, "run_span", whole_runs_only)
    assert engine_rows(commands, Engine(4)) != engine_rows(commands, Engine(8))


def test_workload_runs():
    bands = run_beats(make_cases.top_workload(), 8)
    assert len(bands) >= 4
    assert workload_misses(bands) == []
    assert workload_misses(run_beats(make_cases.top_heavy_last(), 8))


def test_workload_whole_runs():
    beats = make_cases.top_workload_whole()
    bands = run_beats(beats, 8)
    assert len(bands) >= 4
    assert workload_misses(bands) == []
    assert workload_misses(run_beats(beats, 4), 512) == []
    # the workload's boxes end inside 8-pixel runs, so at 4 lanes its tiles hold fewer than 512 runs
    assert workload_misses(run_beats(make_cases.top_workload(), 4), 512)


def short_run_problems(commands):
    records = [command for command in commands if not command.drain]
    problems = []
    for command in records:
        f = decode_record(command.record)
        runs = record_runs(f.xf, f.xl, command.tile, command.gf, command.gl, 8)
        if not 4 <= runs <= 8:
            problems.append(("runs", runs))
    for first, second in zip(commands, commands[1:]):
        if first.drain or second.drain:
            continue
        one, two = decode_record(first.record), decode_record(second.record)
        if one.rect == two.rect or one.dark == two.dark:
            problems.append(("repeat", second.record))
    return problems


def test_backtoback_runs():
    assert short_run_problems(make_cases.engine_backtoback()) == []
    assert short_run_problems(make_cases.engine_random())


# Review findings

def test_round_flash_is_a_disc():
    band = run_primitives([DR2_FLASH])[0]
    assert band.bitmap.sum() == disc_count(256, 256, 80)
    assert 70 <= band.bitmap.sum() <= 90
    assert geometry.check_band([DR2_FLASH], band.bitmap) == []


def test_round_flash_box_is_seen():
    band = run_primitives([DR2_FLASH], unit=flash_at_zero)[0]
    assert band.bitmap[11:21, 11:21].all()
    assert geometry.check_band([DR2_FLASH], band.bitmap)


def test_clipped_trace_paints_unclipped_geometry():
    trace = make_cases.clipped(LONG_TRACE.sx, LONG_TRACE.sy, LONG_TRACE.ex, LONG_TRACE.ey, LONG_TRACE.hx)
    trace = Primitive(trace.sx, trace.sy, trace.ex, trace.ey, trace.hx, 0, False, True, True)
    band = run_beats(stream_beats([[trace]]))[0]
    assert band.bitmap.sum() > 0
    assert band.errors == 0
    assert unclipped_mismatches(LONG_TRACE, band.bitmap) == []


def test_unclipped_trace_sets_range_error():
    band = run_beats(stream_beats([[LONG_TRACE]]))[0]
    assert band.errors == RANGE_ERROR
    assert band.records == [rast_model.OUTSIDE_RECORD]
    assert band.bitmap.sum() == 0
    assert geometry.check_band(band.primitives, band.bitmap) == []


def test_wrapped_trace_fails_the_reference(monkeypatch):
    wrapped = decode_beats(*encode_beats(LONG_TRACE))
    monkeypatch.setattr(rast_model, "check_window", lambda primitive: None)
    monkeypatch.setattr(rast_model, "in_window", lambda primitive: True)
    band = run_primitives([wrapped])[0]
    assert band.errors == 0
    assert unclipped_mismatches(LONG_TRACE, band.bitmap)


# Clipping window edges

EDGE_KINDS = [(rect, coordinate, high) for rect in (False, True) for coordinate in ("sx", "ex", "sy", "ey")
              for high in (False, True)]
FLASH_KINDS = [(rect, coordinate, high) for rect in (False, True) for coordinate in ("x", "y") for high in (False, True)]


def one_shape(primitive):
    return run_primitives([dataclasses.replace(primitive, last=True)])[0]


@pytest.mark.parametrize("lane", [0, 1])
@pytest.mark.parametrize("rect, coordinate, high", EDGE_KINDS)
def test_move_on_edge_is_inside(rect, coordinate, high, lane):
    move = make_cases.edge_move(rect, coordinate, high, False, lane)
    xlow, xhigh, ylow, yhigh = clip_window(max(move.hx, move.hy))
    edge = {"sx": (xlow, xhigh), "ex": (xlow, xhigh), "sy": (ylow, yhigh), "ey": (ylow, yhigh)}[coordinate][high]
    assert getattr(move, coordinate) == edge
    band = one_shape(move)
    assert band.errors == 0
    assert band.bitmap.sum() > 0
    assert geometry.check_band([move], band.bitmap) == []


@pytest.mark.parametrize("lane", [0, 1])
@pytest.mark.parametrize("rect, coordinate, high", EDGE_KINDS)
def test_move_beyond_edge_is_outside(rect, coordinate, high, lane):
    move = make_cases.edge_move(rect, coordinate, high, True, lane)
    inside = make_cases.edge_move(rect, coordinate, high, False, lane)
    assert abs(getattr(move, coordinate) - getattr(inside, coordinate)) == 1
    band = one_shape(move)
    assert band.errors == RANGE_ERROR
    assert len(band.records) == 1 and band.records[0].empty
    assert all(entries == [] for entries in band.bins)
    assert band.bitmap.sum() == 0
    assert unclipped_mismatches(move, band.bitmap)


@pytest.mark.parametrize("rect, coordinate, high", FLASH_KINDS)
def test_flash_at_edge(rect, coordinate, high):
    on_edge = one_shape(make_cases.edge_flash(rect, coordinate, high, False))
    beyond = one_shape(make_cases.edge_flash(rect, coordinate, high, True))
    assert on_edge.errors == 0
    assert beyond.errors == RANGE_ERROR
    assert on_edge.records[0].empty and beyond.records[0].empty
    assert on_edge.bitmap.sum() == 0 and beyond.bitmap.sum() == 0


def test_window_takes_larger_half_size():
    round_move = Primitive(-16 - 120, 100, 2000, 100, 40, 120, False, True, True)
    rect_move = Primitive(1000, 512 + 16 + 60, 1000, 100, 60, 20, True, True, True)
    assert run_primitives([round_move])[0].errors == 0
    assert run_primitives([rect_move])[0].errors == 0
    assert run_primitives([Primitive(-16 - 121, 100, 2000, 100, 40, 120, False, True, True)])[0].errors == RANGE_ERROR
    assert run_primitives([Primitive(1000, 512 + 16 + 61, 1000, 100, 60, 20, True, True, True)])[0].errors == RANGE_ERROR


def test_window_at_16_bit_limits():
    for point in ((-32768, 100), (32767, 100), (100, -32768), (100, 32767)):
        primitive = Primitive(*point, 3000, 200, 4095, 4095, False, True, True)
        beats = stream_beats([[primitive]])
        assert run_beats(beats)[0].errors == RANGE_ERROR
    widest = Primitive(-4111, -4111, 16384 + 4111, 512 + 4111, 4095, 0, False, True, True)
    assert in_window(widest)
    assert run_primitives([widest])[0].errors == 0


# Range error with the other rules

INSIDE = Primitive(300, 300, 900, 300, 40, 40, True, True)
OUTSIDE = Primitive(-3000, 260, 2000, 260, 40, 0, False, True)


def stored_shapes(count):
    return [Primitive(8 + 16 * (n % 1024), 8 + 16 * (n // 1024), 8 + 16 * (n % 1024), 8 + 16 * (n // 1024), 4, 4,
                      True, True) for n in range(count)]


def test_outside_takes_its_index():
    band = run_primitives(make_cases.close([INSIDE, OUTSIDE, INSIDE]))[0]
    assert band.errors == RANGE_ERROR
    assert len(band.records) == 3 and band.records[1].empty
    assert [entry & 0xFF for entry in band.bins[0]] == [0, 2]
    assert band.bitmap.sum() == run_primitives(make_cases.close([INSIDE]))[0].bitmap.sum()


@pytest.mark.parametrize("position", [0, 1, 2])
def test_outside_anywhere_in_band(position):
    shapes = [INSIDE, Primitive(1000, 100, 1000, 400, 30, 0, False, True), INSIDE]
    shapes[position] = OUTSIDE
    bands = run_primitives(make_cases.close(shapes) + make_cases.close([INSIDE]))
    assert [band.errors for band in bands] == [RANGE_ERROR, 0]
    assert geometry.check_band(bands[0].primitives, bands[0].bitmap) == []


def test_outside_last_closes_band():
    bands = run_primitives([INSIDE, make_cases.close([OUTSIDE])[0], make_cases.close([INSIDE])[0]])
    assert len(bands) == 2
    assert [band.errors for band in bands] == [RANGE_ERROR, 0]
    assert [len(band.records) for band in bands] == [2, 1]


def test_outside_past_256_sets_store_overflow_only():
    band = run_primitives(make_cases.close(stored_shapes(256) + [OUTSIDE]))[0]
    assert band.errors == STORE_OVERFLOW
    assert len(band.records) == 256


def test_outside_256th_and_257th():
    band = run_primitives(make_cases.close(stored_shapes(255) + [OUTSIDE, OUTSIDE]))[0]
    assert band.errors == RANGE_ERROR | STORE_OVERFLOW
    assert len(band.records) == 256 and band.records[255].empty


def test_outside_counts_toward_256():
    band = run_primitives(make_cases.close([OUTSIDE] + stored_shapes(256)))[0]
    assert band.errors == RANGE_ERROR | STORE_OVERFLOW
    assert band.bitmap.sum() == 255


def test_outside_never_overflows_a_bin():
    shapes = [Primitive(8 + 16 * (n % 32), 8 + 16 * (n // 32), 8 + 16 * (n % 32), 8 + 16 * (n // 32), 4, 4, True, True)
              for n in range(32)]
    band = run_primitives(make_cases.close(shapes + [OUTSIDE, Primitive(200, -60, 200, -60, 40, 0, False, True)]))[0]
    assert band.errors == RANGE_ERROR
    assert len(band.bins[0]) == 32
    assert band.bitmap[:, :32].sum() == 32


def test_outside_empty_shape_sets_range_error():
    flash = Primitive(200, -57, 200, -57, 40, 0, False, True, True)
    band = run_primitives([flash])[0]
    assert band.errors == RANGE_ERROR
    assert band.records[0].empty


def test_null_pair_sets_no_range_error():
    null = Primitive(-32768, 32767, 32767, -32768, 4095, 4095, True, True, True, True)
    bands = run_beats(stream_beats([make_cases.close([INSIDE]), [null]]))
    assert [band.errors for band in bands] == [0, 0]
    assert bands[1].records == []


def test_framing_drop_sets_no_range_error():
    beats = stream_beats([[INSIDE, INSIDE, make_cases.close([OUTSIDE])[0]], make_cases.close([INSIDE])])
    del beats[5]
    received = receive(beats)
    assert [len(pairs) for pairs, _ in received] == [3, 1]
    assert [band.errors for band in run_beats(beats)] == [STREAM_FRAMING, 0]


def test_framing_and_range_error_join():
    beats = stream_beats([[INSIDE, OUTSIDE, INSIDE], make_cases.close([INSIDE])])
    beats = with_first(beats, [4], True)
    assert [band.errors for band in run_beats(beats)] == [STREAM_FRAMING | RANGE_ERROR, STREAM_FRAMING, 0]


def test_out_of_step_discards_set_no_range_error():
    beats = stream_beats([[OUTSIDE, OUTSIDE], make_cases.close([INSIDE])])
    beats = [(data, False) for data, _ in beats[:4]] + beats[4:]
    bands = run_beats(beats, in_step=False)
    assert [band.errors for band in bands] == [0]
    with pytest.raises(ValueError):
        run_beats(beats)


# Range cases

RANGE_ERRORS = {
    "range_edges": [0, 8, 8, 8, 8, 0],
    "range_positions": [8, 8, 8, 8, 8, 0],
    "range_257": [2, 2, 10, 0],
    "range_mixed": [10, 8, 0, 0],
}


def strict_window(primitive):
    xlow, xhigh, ylow, yhigh = clip_window(max(primitive.hx, primitive.hy))
    return all(xlow < x < xhigh for x in (primitive.sx, primitive.ex)) and \
        all(ylow < y < yhigh for y in (primitive.sy, primitive.ey))


def wide_window(primitive):
    xlow, xhigh, ylow, yhigh = clip_window(max(primitive.hx, primitive.hy) + 1)
    return all(xlow <= x <= xhigh for x in (primitive.sx, primitive.ex)) and \
        all(ylow <= y <= yhigh for y in (primitive.sy, primitive.ey))


def hx_window(primitive):
    xlow, xhigh, ylow, yhigh = clip_window(primitive.hx)
    return all(xlow <= x <= xhigh for x in (primitive.sx, primitive.ex)) and \
        all(ylow <= y <= yhigh for y in (primitive.sy, primitive.ey))


def start_only_window(primitive):
    xlow, xhigh, ylow, yhigh = clip_window(max(primitive.hx, primitive.hy))
    return xlow <= primitive.sx <= xhigh and ylow <= primitive.sy <= yhigh


def no_window(primitive):
    return True


def case_outcome(beats):
    return [(band.errors, read_words(band.bitmap)) for band in run_beats(beats)]


@pytest.mark.parametrize("name", sorted(make_cases.RANGE_CASES))
def test_range_case_errors(name):
    bands = run_beats(make_cases.RANGE_CASES[name]())
    assert [band.errors for band in bands] == RANGE_ERRORS[name]
    assert len(bands) <= 6


@pytest.mark.parametrize("name", sorted(make_cases.RANGE_CASES))
def test_range_case_geometry(name):
    for band in run_beats(make_cases.RANGE_CASES[name]()):
        assert geometry.check_band(band.primitives, band.bitmap) == []


@pytest.mark.parametrize("name", sorted(make_cases.RANGE_CASES))
def test_range_case_lanes(name):
    beats = make_cases.RANGE_CASES[name]()
    for band4, band8 in zip(run_beats(beats, 4), run_beats(beats, 8)):
        assert np.array_equal(band4.bitmap, band8.bitmap)


@pytest.mark.parametrize("variant", [strict_window, wide_window, hx_window, start_only_window])
def test_range_edges_find_window_variant(monkeypatch, variant):
    beats = make_cases.top_range_edges()
    expected = case_outcome(beats)
    monkeypatch.setattr(rast_model, "in_window", variant)
    monkeypatch.setattr(rast_model, "check_window", lambda primitive: None)
    assert case_outcome(beats) != expected


@pytest.mark.parametrize("name", sorted(make_cases.RANGE_CASES))
def test_range_case_finds_release_1_1(monkeypatch, name):
    beats = make_cases.RANGE_CASES[name]()
    expected = case_outcome(beats)
    monkeypatch.setattr(rast_model, "in_window", no_window)
    monkeypatch.setattr(rast_model, "check_window", lambda primitive: None)
    outcome = case_outcome(beats)
    assert [words for _, words in outcome] != [words for _, words in expected]


# Committed cases

def test_cases_are_fresh():
    assert stale_files(make_cases.CASES, {**make_cases.all_files(), **make_cases.range_files()}) == []


def test_stale_case_is_seen(tmp_path):
    files = make_cases.all_files()
    for name, text in files.items():
        (tmp_path / name).write_text(text)
    lines = files["engine_whole.rows.hex"].splitlines(keepends=True)
    lines[3] = "00000000001\n"
    (tmp_path / "engine_whole.rows.hex").write_text("".join(lines))
    assert stale_files(tmp_path, files) == ["engine_whole.rows.hex"]
