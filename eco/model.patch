--- a/model/geometry.py
+++ b/model/geometry.py
@@ -4,7 +4,7 @@
 
 import numpy as np
 
-from rast_model import BAND_COLUMNS, BAND_ROWS, BIN_DEPTH, RECORDS, TILE_SIZE, TILES
+from rast_model import BAND_COLUMNS, BAND_ROWS, BIN_DEPTH, RECORDS, TILE_SIZE, TILES, in_window
 
 # Edge tolerance, in sixteenths of a pixel.
 #
@@ -95,7 +95,8 @@
 def check_band(primitives, bitmap):
     """Pixels (row, column) where a band bitmap disagrees with the reference away from edges.
 
-    The reference keeps the store and bin limits, so that overflow cases are checked too."""
+    The reference keeps the store and bin limits and paints no primitive outside the clipping
+    window, so that overflow and range cases are checked too."""
     tile_lists = [[] for _ in range(TILES)]
     fill = [0] * TILES
     stored = 0
@@ -105,6 +106,8 @@
         if stored == RECORDS:
             continue
         stored += 1
+        if not in_window(primitive):
+            continue
         for tile in bounding_tiles(primitive):
             if fill[tile] < BIN_DEPTH:
                 fill[tile] += 1
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1,5 +1,6 @@
 """Writes the engine and top test cases into tests/cases/."""
 
+import argparse
 import functools
 import random
 import sys
@@ -9,8 +10,8 @@
 import numpy as np
 
 import geometry
-from rast_model import (BAND_COLUMNS, BAND_ROWS, BIN_DEPTH, TILE_SIZE, TILES, Engine, Primitive,
-                        check_window, clip_window, read_words, record_runs, run_beats, setup,
+from rast_model import (BAND_COLUMNS, BAND_ROWS, BIN_DEPTH, RECORDS, TILE_SIZE, TILES, Engine, Primitive,
+                        check_window, clip_window, in_window, read_words, record_runs, run_beats, setup,
                         stream_beats)
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
@@ -492,6 +493,171 @@
     return beats
 
 
+# Range cases
+
+def edge_move(rect, coordinate, high, beyond, lane):
+    """A move with one coordinate on a window edge, or one sixteenth beyond it, that crosses the band.
+
+    The larger half-size alternates between the two, so the window follows max(hx, hy)."""
+    if rect:
+        hx, hy = ((40, 24), (24, 56))[lane % 2]
+    else:
+        hx, hy = ((40, 0), (32, 120))[lane % 2]
+    xlow, xhigh, ylow, yhigh = clip_window(max(hx, hy))
+    step = 1 if beyond else 0
+    if coordinate in ("sx", "ex"):
+        outer = xhigh + step if high else xlow - step
+        inner = 16 * BAND_COLUMNS - 2400 if high else 2400
+        y = 72 + 96 * lane
+        points = (outer, y, inner, y if rect else y + 80)
+    else:
+        outer = yhigh + step if high else ylow - step
+        inner = 120 if high else 400
+        x = 1000 + 1900 * lane + (960 if high else 0)
+        points = (x, outer, x if rect else x + 160, inner)
+    if coordinate in ("ex", "ey"):
+        points = points[2:] + points[:2]
+    return Primitive(*points, hx, hy, rect, True)
+
+
+def edge_flash(rect, coordinate, high, beyond):
+    hx, hy = (40, 96) if rect else (56, 0)
+    xlow, xhigh, ylow, yhigh = clip_window(max(hx, hy))
+    step = 1 if beyond else 0
+    if coordinate == "x":
+        x, y = (xhigh + step if high else xlow - step), 256
+    else:
+        x, y = 6000 + (4000 if high else 0), (yhigh + step if high else ylow - step)
+    return Primitive(x, y, x, y, hx, hy, rect, True)
+
+
+def edge_moves(rect, beyond):
+    moves = []
+    for lane, (coordinate, high) in enumerate((c, h) for c in ("sx", "ex", "sy", "ey") for h in (False, True)):
+        moves.append(edge_move(rect, coordinate, high, beyond, lane))
+    return moves
+
+
+def outside_move(rng, rect, kind):
+    """An out-of-window move whose unclipped geometry would cross the band."""
+    x = rng.randint(200, 16 * BAND_COLUMNS - 200)
+    y = rng.randint(24, 16 * BAND_ROWS - 24)
+    hx, hy = rng.randint(16, 64), rng.randint(16, 64)
+    if kind == "west":
+        start = (rng.choice((-32768, -8000, -hx - hy - 200)), y)
+    elif kind == "east":
+        start = (rng.choice((32767, 24000, 16 * BAND_COLUMNS + hx + hy + 200)), y)
+    elif kind == "south":
+        start = (x, rng.choice((-32768, -3000, -hx - hy - 100)))
+    else:
+        start = (x, rng.choice((32767, 3000, 16 * BAND_ROWS + hx + hy + 100)))
+    if rect:
+        end = (start[0] if kind in ("south", "north") else x, start[1] if kind in ("west", "east") else y)
+    else:
+        end = (x, y)
+    if rng.random() < 0.5:
+        start, end = end, start
+    primitive = Primitive(*start, *end, hx, hy, rect, True)
+    if in_window(primitive):
+        raise ValueError("range case primitive inside the window")
+    return primitive
+
+
+def outside_moves(rng, count):
+    return [outside_move(rng, rng.random() < 0.5, rng.choice(("west", "east", "south", "north"))) for _ in range(count)]
+
+
+def top_range_edges():
+    rng = random.Random(301)
+    on_edge = edge_moves(False, False) + edge_moves(True, False)
+    round_beyond = edge_moves(False, True)
+    round_beyond.insert(4, random_primitive(rng, 4000, 12000, dark_share=1.0))
+    rect_beyond = edge_moves(True, True)
+    rect_beyond.insert(2, random_primitive(rng, 4000, 12000, dark_share=1.0))
+    round_flash = [random_primitive(rng, -200, 4000, dark_share=1.0), edge_flash(False, "x", False, True),
+                   random_primitive(rng, 12000, 16 * BAND_COLUMNS + 200, dark_share=1.0)]
+    rect_flash = [random_primitive(rng, -200, 4000, dark_share=1.0), edge_flash(True, "y", True, True)]
+    flashes = [edge_flash(rect, coordinate, high, False)
+               for rect in (False, True) for coordinate in ("x", "y") for high in (False, True)]
+    flashes.insert(3, random_primitive(rng, 4000, 12000, dark_share=1.0))
+    return stream_beats([close(band) for band in (on_edge, round_beyond, rect_beyond, round_flash, rect_flash,
+                                                  flashes)])
+
+
+def top_range_positions():
+    rng = random.Random(302)
+    bands = []
+    for layout in ("first", "middle", "last", "alone", "all"):
+        band = [random_primitive(rng, -200, 16 * BAND_COLUMNS + 200) for _ in range(9)]
+        if layout in ("first", "all"):
+            band.insert(0, outside_move(rng, False, "west"))
+        if layout in ("middle", "all"):
+            band.insert(len(band) // 2, outside_move(rng, True, "south"))
+        if layout in ("last", "all"):
+            band.append(outside_move(rng, False, "north"))
+        if layout == "alone":
+            band = [outside_move(rng, True, "east")]
+        bands.append(close(band))
+    bands.append(random_band(rng, 8))
+    return stream_beats(bands)
+
+
+def full_band(rng):
+    band = []
+    for tile in range(TILES):
+        band += tile_primitives(rng, tile, 8)
+    rng.shuffle(band)
+    return band
+
+
+def top_range_257():
+    rng = random.Random(303)
+    outside_last = full_band(rng) + [outside_move(rng, False, "west")]
+    inside_last = full_band(rng) + [random_primitive(rng, -200, 16 * BAND_COLUMNS + 200)]
+    both = full_band(rng)
+    both[-1] = outside_move(rng, True, "north")
+    both.append(outside_move(rng, False, "south"))
+    return stream_beats([close(outside_last), close(inside_last), close(both), random_band(rng, 10)])
+
+
+def top_range_mixed():
+    """Out-of-window primitives among full bands.
+
+    The first band holds 256 in-window primitives and 6 outside, so its last 6
+    shapes are dropped. The second holds 250 and 6, exactly 256, with tile 5's
+    bin filled to 32 by in-window primitives and crossed by every outside one."""
+    rng = random.Random(304)
+    over = full_band(rng)
+    for primitive in outside_moves(rng, 6):
+        over.insert(rng.randint(0, len(over)), primitive)
+
+    exact = tile_primitives(rng, 5, BIN_DEPTH)
+    for tile in range(TILES):
+        if tile != 5:
+            exact += tile_primitives(rng, tile, 8 if tile == 0 else 7)
+    tile_x = TILE_SPAN * 5 + TILE_SPAN // 2
+    crossing = [Primitive(tile_x, -3000, tile_x, 200, 40, 0, False, True),
+                Primitive(-20000, 300, 16 * BAND_COLUMNS - 200, 300, 24, 48, True, True),
+                Primitive(tile_x, 32767, tile_x, 100, 16, 16, True, False),
+                Primitive(tile_x - 100, 300, 32767, 100, 64, 0, False, True),
+                Primitive(tile_x - 200, 660, tile_x + 200, 100, 60, 0, False, False),
+                Primitive(-32768, -32768, tile_x, 256, 8, 0, False, True)]
+    rng.shuffle(exact)
+    for primitive in crossing:
+        exact.insert(rng.randint(0, len(exact) - 1), primitive)
+    if len(exact) != RECORDS or any(in_window(primitive) for primitive in crossing):
+        raise ValueError("mixed band is not 256 shapes with 6 outside")
+    return stream_beats([close(over), close(exact), random_band(rng, 12), random_band(rng, 6)])
+
+
+RANGE_CASES = {
+    "range_edges": top_range_edges,
+    "range_positions": top_range_positions,
+    "range_257": top_range_257,
+    "range_mixed": top_range_mixed,
+}
+
+
 TOP_CASES = {
     "small": top_small,
     "workload": top_workload,
@@ -552,10 +718,23 @@
     return files
 
 
+def range_files():
+    files = {}
+    for name, build in RANGE_CASES.items():
+        files.update(top_files(name, build()))
+    return files
+
+
 def main():
-    CASES.mkdir(parents=True, exist_ok=True)
-    for name, text in all_files().items():
-        (CASES / name).write_text(text)
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--range", action="store_true", help="write the range error cases of release 1.2 only")
+    parser.add_argument("--out", type=Path, default=CASES)
+    arguments = parser.parse_args()
+
+    arguments.out.mkdir(parents=True, exist_ok=True)
+    files = range_files() if arguments.range else all_files()
+    for name, text in files.items():
+        (arguments.out / name).write_text(text)
     return 0
 
 
--- a/model/rast_model.py
+++ b/model/rast_model.py
@@ -17,6 +17,7 @@
 BIN_OVERFLOW = 1
 STORE_OVERFLOW = 2
 STREAM_FRAMING = 4
+RANGE_ERROR = 8
 
 
 @dataclass(frozen=True)
@@ -89,12 +90,23 @@
     return (-half - 16, 16 * BAND_COLUMNS + half + 16, -half - 16, 16 * BAND_ROWS + half + 16)
 
 
-def check_window(primitive):
-    if primitive.null:
-        return
+def check_halves(primitive):
     for half in (primitive.hx, primitive.hy):
         if not 0 <= half <= HALF_MAX:
             raise ValueError(f"half-size {half} outside 12 bits")
+
+
+def in_window(primitive):
+    """Both end points inside the clipping window, edges included."""
+    xlow, xhigh, ylow, yhigh = clip_window(max(primitive.hx, primitive.hy))
+    return all(xlow <= x <= xhigh for x in (primitive.sx, primitive.ex)) and \
+        all(ylow <= y <= yhigh for y in (primitive.sy, primitive.ey))
+
+
+def check_window(primitive):
+    if primitive.null:
+        return
+    check_halves(primitive)
     xlow, xhigh, ylow, yhigh = clip_window(max(primitive.hx, primitive.hy))
     for x in (primitive.sx, primitive.ex):
         if not xlow <= x <= xhigh:
@@ -134,10 +146,11 @@
     xl: int
     yf: int
     yl: int
+    outside: bool = False
 
     @property
     def empty(self):
-        return self.xf > self.xl or self.yf > self.yl
+        return self.outside or self.xf > self.xl or self.yf > self.yl
 
     @property
     def gf(self):
@@ -303,6 +316,11 @@
     bitmap: np.ndarray = None
 
 
+# The store keeps whatever setup forms for a primitive outside the window,
+# which is not specified, and no bin entry ever names it.
+OUTSIDE_RECORD = Record(None, 0, 0, 0, 0, outside=True)
+
+
 def bin_entry(index, gf, gl):
     return index | gf << 8 | gl << 11
 
@@ -313,9 +331,12 @@
     for primitive in primitives:
         if not primitive.null:
             band.primitives.append(primitive)
+            check_halves(primitive)
             if len(band.records) == RECORDS:
-                check_window(primitive)
                 band.errors |= STORE_OVERFLOW
+            elif not in_window(primitive):
+                band.records.append(OUTSIDE_RECORD)
+                band.errors |= RANGE_ERROR
             else:
                 record = setup(primitive, unit)
                 index = len(band.records)
@@ -399,8 +420,12 @@
         self.framing = False
 
 
-def receive(beats):
-    """Closed bands (pairs, framing error) of a stream that starts in step."""
+def receive(beats, in_step=True):
+    """Closed bands (pairs, framing error) of a stream that starts in step.
+
+    Out of step, as after a core reset, the beats before the first prim_first are discarded."""
+    if not in_step:
+        beats = beats[next((n for n, (_, first) in enumerate(beats) if first), len(beats)):]
     if not beats or not beats[0][1]:
         raise ValueError("the stream must start with prim_first")
     receiver = StreamReceiver()
@@ -411,10 +436,10 @@
     return receiver.bands
 
 
-def run_beats(beats, lanes=8, unit=unit_direction):
+def run_beats(beats, lanes=8, unit=unit_direction, in_step=True):
     """Bands from stream beats (data, prim_first), as the receiver closes them."""
     bands = []
-    for pairs, framing in receive(beats):
+    for pairs, framing in receive(beats, in_step):
         band = input_band(pairs, unit)
         if framing:
             band.errors |= STREAM_FRAMING
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -1,3 +1,4 @@
+import dataclasses
 import math
 import random
 
@@ -7,9 +8,9 @@
 import geometry
 import make_cases
 import rast_model
-from rast_model import (Engine, Primitive, StreamReceiver, decode_beats, decode_record, encode_beats,
-                        read_words, receive, record_runs, run_beats, run_primitives, setup, stream_beats,
-                        unit_direction)
+from rast_model import (RANGE_ERROR, STORE_OVERFLOW, STREAM_FRAMING, Engine, Primitive, StreamReceiver,
+                        clip_window, decode_beats, decode_record, encode_beats, in_window, read_words, receive,
+                        record_runs, run_beats, run_primitives, setup, stream_beats, unit_direction)
 
 DR2_FLASH = Primitive(256, 256, 256, 256, 80, 0, False, True, True)
 LONG_TRACE = Primitive(5000, -16 * 3000, 5000, 16 * 500, 100, 0, False, True, True)
@@ -77,6 +78,12 @@
     return [(k, tile, runs) for k, band in enumerate(bands) for tile, runs in enumerate(band.tile_runs) if runs != 256]
 
 
+def unclipped_mismatches(primitive, bitmap):
+    """Pixels where a bitmap differs from one primitive's geometry, whatever the window."""
+    return [mismatch for tile in range(32)
+            for mismatch in geometry.tile_mismatches(bitmap[:, 32 * tile:32 * tile + 32], [primitive], tile)]
+
+
 def disc_count(x, y, radius):
     cx, cy = geometry.pixel_centers(np.arange(1024), np.arange(32))
     return int((np.hypot(cx - x, cy - y) <= radius).sum())
@@ -382,25 +389,277 @@
     trace = Primitive(trace.sx, trace.sy, trace.ex, trace.ey, trace.hx, 0, False, True, True)
     band = run_beats(stream_beats([[trace]]))[0]
     assert band.bitmap.sum() > 0
-    assert geometry.check_band([LONG_TRACE], band.bitmap) == []
+    assert band.errors == 0
+    assert unclipped_mismatches(LONG_TRACE, band.bitmap) == []
 
 
-def test_unclipped_trace_is_rejected():
-    with pytest.raises(ValueError):
-        run_beats(stream_beats([[LONG_TRACE]]))
+def test_unclipped_trace_sets_range_error():
+    band = run_beats(stream_beats([[LONG_TRACE]]))[0]
+    assert band.errors == RANGE_ERROR
+    assert band.records == [rast_model.OUTSIDE_RECORD]
+    assert band.bitmap.sum() == 0
+    assert geometry.check_band(band.primitives, band.bitmap) == []
 
 
 def test_wrapped_trace_fails_the_reference(monkeypatch):
     wrapped = decode_beats(*encode_beats(LONG_TRACE))
     monkeypatch.setattr(rast_model, "check_window", lambda primitive: None)
+    monkeypatch.setattr(rast_model, "in_window", lambda primitive: True)
     band = run_primitives([wrapped])[0]
-    assert geometry.check_band([LONG_TRACE], band.bitmap)
+    assert band.errors == 0
+    assert unclipped_mismatches(LONG_TRACE, band.bitmap)
+
+
+# Clipping window edges
+
+EDGE_KINDS = [(rect, coordinate, high) for rect in (False, True) for coordinate in ("sx", "ex", "sy", "ey")
+              for high in (False, True)]
+FLASH_KINDS = [(rect, coordinate, high) for rect in (False, True) for coordinate in ("x", "y") for high in (False, True)]
+
+
+def one_shape(primitive):
+    return run_primitives([dataclasses.replace(primitive, last=True)])[0]
+
+
+@pytest.mark.parametrize("lane", [0, 1])
+@pytest.mark.parametrize("rect, coordinate, high", EDGE_KINDS)
+def test_move_on_edge_is_inside(rect, coordinate, high, lane):
+    move = make_cases.edge_move(rect, coordinate, high, False, lane)
+    xlow, xhigh, ylow, yhigh = clip_window(max(move.hx, move.hy))
+    edge = {"sx": (xlow, xhigh), "ex": (xlow, xhigh), "sy": (ylow, yhigh), "ey": (ylow, yhigh)}[coordinate][high]
+    assert getattr(move, coordinate) == edge
+    band = one_shape(move)
+    assert band.errors == 0
+    assert band.bitmap.sum() > 0
+    assert geometry.check_band([move], band.bitmap) == []
+
+
+@pytest.mark.parametrize("lane", [0, 1])
+@pytest.mark.parametrize("rect, coordinate, high", EDGE_KINDS)
+def test_move_beyond_edge_is_outside(rect, coordinate, high, lane):
+    move = make_cases.edge_move(rect, coordinate, high, True, lane)
+    inside = make_cases.edge_move(rect, coordinate, high, False, lane)
+    assert abs(getattr(move, coordinate) - getattr(inside, coordinate)) == 1
+    band = one_shape(move)
+    assert band.errors == RANGE_ERROR
+    assert len(band.records) == 1 and band.records[0].empty
+    assert all(entries == [] for entries in band.bins)
+    assert band.bitmap.sum() == 0
+    assert unclipped_mismatches(move, band.bitmap)
+
+
+@pytest.mark.parametrize("rect, coordinate, high", FLASH_KINDS)
+def test_flash_at_edge(rect, coordinate, high):
+    on_edge = one_shape(make_cases.edge_flash(rect, coordinate, high, False))
+    beyond = one_shape(make_cases.edge_flash(rect, coordinate, high, True))
+    assert on_edge.errors == 0
+    assert beyond.errors == RANGE_ERROR
+    assert on_edge.records[0].empty and beyond.records[0].empty
+    assert on_edge.bitmap.sum() == 0 and beyond.bitmap.sum() == 0
+
+
+def test_window_takes_larger_half_size():
+    round_move = Primitive(-16 - 120, 100, 2000, 100, 40, 120, False, True, True)
+    rect_move = Primitive(1000, 512 + 16 + 60, 1000, 100, 60, 20, True, True, True)
+    assert run_primitives([round_move])[0].errors == 0
+    assert run_primitives([rect_move])[0].errors == 0
+    assert run_primitives([Primitive(-16 - 121, 100, 2000, 100, 40, 120, False, True, True)])[0].errors == RANGE_ERROR
+    assert run_primitives([Primitive(1000, 512 + 16 + 61, 1000, 100, 60, 20, True, True, True)])[0].errors == RANGE_ERROR
+
+
+def test_window_at_16_bit_limits():
+    for point in ((-32768, 100), (32767, 100), (100, -32768), (100, 32767)):
+        primitive = Primitive(*point, 3000, 200, 4095, 4095, False, True, True)
+        beats = stream_beats([[primitive]])
+        assert run_beats(beats)[0].errors == RANGE_ERROR
+    widest = Primitive(-4111, -4111, 16384 + 4111, 512 + 4111, 4095, 0, False, True, True)
+    assert in_window(widest)
+    assert run_primitives([widest])[0].errors == 0
+
+
+# Range error with the other rules
+
+INSIDE = Primitive(300, 300, 900, 300, 40, 40, True, True)
+OUTSIDE = Primitive(-3000, 260, 2000, 260, 40, 0, False, True)
+
+
+def stored_shapes(count):
+    return [Primitive(8 + 16 * (n % 1024), 8 + 16 * (n // 1024), 8 + 16 * (n % 1024), 8 + 16 * (n // 1024), 4, 4,
+                      True, True) for n in range(count)]
+
+
+def test_outside_takes_its_index():
+    band = run_primitives(make_cases.close([INSIDE, OUTSIDE, INSIDE]))[0]
+    assert band.errors == RANGE_ERROR
+    assert len(band.records) == 3 and band.records[1].empty
+    assert [entry & 0xFF for entry in band.bins[0]] == [0, 2]
+    assert band.bitmap.sum() == run_primitives(make_cases.close([INSIDE]))[0].bitmap.sum()
+
+
+@pytest.mark.parametrize("position", [0, 1, 2])
+def test_outside_anywhere_in_band(position):
+    shapes = [INSIDE, Primitive(1000, 100, 1000, 400, 30, 0, False, True), INSIDE]
+    shapes[position] = OUTSIDE
+    bands = run_primitives(make_cases.close(shapes) + make_cases.close([INSIDE]))
+    assert [band.errors for band in bands] == [RANGE_ERROR, 0]
+    assert geometry.check_band(bands[0].primitives, bands[0].bitmap) == []
+
+
+def test_outside_last_closes_band():
+    bands = run_primitives([INSIDE, make_cases.close([OUTSIDE])[0], make_cases.close([INSIDE])[0]])
+    assert len(bands) == 2
+    assert [band.errors for band in bands] == [RANGE_ERROR, 0]
+    assert [len(band.records) for band in bands] == [2, 1]
+
+
+def test_outside_past_256_sets_store_overflow_only():
+    band = run_primitives(make_cases.close(stored_shapes(256) + [OUTSIDE]))[0]
+    assert band.errors == STORE_OVERFLOW
+    assert len(band.records) == 256
+
+
+def test_outside_256th_and_257th():
+    band = run_primitives(make_cases.close(stored_shapes(255) + [OUTSIDE, OUTSIDE]))[0]
+    assert band.errors == RANGE_ERROR | STORE_OVERFLOW
+    assert len(band.records) == 256 and band.records[255].empty
+
+
+def test_outside_counts_toward_256():
+    band = run_primitives(make_cases.close([OUTSIDE] + stored_shapes(256)))[0]
+    assert band.errors == RANGE_ERROR | STORE_OVERFLOW
+    assert band.bitmap.sum() == 255
+
+
+def test_outside_never_overflows_a_bin():
+    shapes = [Primitive(8 + 16 * (n % 32), 8 + 16 * (n // 32), 8 + 16 * (n % 32), 8 + 16 * (n // 32), 4, 4, True, True)
+              for n in range(32)]
+    band = run_primitives(make_cases.close(shapes + [OUTSIDE, Primitive(200, -60, 200, -60, 40, 0, False, True)]))[0]
+    assert band.errors == RANGE_ERROR
+    assert len(band.bins[0]) == 32
+    assert band.bitmap[:, :32].sum() == 32
+
+
+def test_outside_empty_shape_sets_range_error():
+    flash = Primitive(200, -57, 200, -57, 40, 0, False, True, True)
+    band = run_primitives([flash])[0]
+    assert band.errors == RANGE_ERROR
+    assert band.records[0].empty
+
+
+def test_null_pair_sets_no_range_error():
+    null = Primitive(-32768, 32767, 32767, -32768, 4095, 4095, True, True, True, True)
+    bands = run_beats(stream_beats([make_cases.close([INSIDE]), [null]]))
+    assert [band.errors for band in bands] == [0, 0]
+    assert bands[1].records == []
+
+
+def test_framing_drop_sets_no_range_error():
+    beats = stream_beats([[INSIDE, INSIDE, make_cases.close([OUTSIDE])[0]], make_cases.close([INSIDE])])
+    del beats[5]
+    received = receive(beats)
+    assert [len(pairs) for pairs, _ in received] == [3, 1]
+    assert [band.errors for band in run_beats(beats)] == [STREAM_FRAMING, 0]
+
+
+def test_framing_and_range_error_join():
+    beats = stream_beats([[INSIDE, OUTSIDE, INSIDE], make_cases.close([INSIDE])])
+    beats = with_first(beats, [4], True)
+    assert [band.errors for band in run_beats(beats)] == [STREAM_FRAMING | RANGE_ERROR, STREAM_FRAMING, 0]
+
+
+def test_out_of_step_discards_set_no_range_error():
+    beats = stream_beats([[OUTSIDE, OUTSIDE], make_cases.close([INSIDE])])
+    beats = [(data, False) for data, _ in beats[:4]] + beats[4:]
+    bands = run_beats(beats, in_step=False)
+    assert [band.errors for band in bands] == [0]
+    with pytest.raises(ValueError):
+        run_beats(beats)
+
+
+# Range cases
+
+RANGE_ERRORS = {
+    "range_edges": [0, 8, 8, 8, 8, 0],
+    "range_positions": [8, 8, 8, 8, 8, 0],
+    "range_257": [2, 2, 10, 0],
+    "range_mixed": [10, 8, 0, 0],
+}
+
+
+def strict_window(primitive):
+    xlow, xhigh, ylow, yhigh = clip_window(max(primitive.hx, primitive.hy))
+    return all(xlow < x < xhigh for x in (primitive.sx, primitive.ex)) and \
+        all(ylow < y < yhigh for y in (primitive.sy, primitive.ey))
+
+
+def wide_window(primitive):
+    xlow, xhigh, ylow, yhigh = clip_window(max(primitive.hx, primitive.hy) + 1)
+    return all(xlow <= x <= xhigh for x in (primitive.sx, primitive.ex)) and \
+        all(ylow <= y <= yhigh for y in (primitive.sy, primitive.ey))
+
+
+def hx_window(primitive):
+    xlow, xhigh, ylow, yhigh = clip_window(primitive.hx)
+    return all(xlow <= x <= xhigh for x in (primitive.sx, primitive.ex)) and \
+        all(ylow <= y <= yhigh for y in (primitive.sy, primitive.ey))
+
+
+def start_only_window(primitive):
+    xlow, xhigh, ylow, yhigh = clip_window(max(primitive.hx, primitive.hy))
+    return xlow <= primitive.sx <= xhigh and ylow <= primitive.sy <= yhigh
+
+
+def no_window(primitive):
+    return True
+
+
+def case_outcome(beats):
+    return [(band.errors, read_words(band.bitmap)) for band in run_beats(beats)]
+
+
+@pytest.mark.parametrize("name", sorted(make_cases.RANGE_CASES))
+def test_range_case_errors(name):
+    bands = run_beats(make_cases.RANGE_CASES[name]())
+    assert [band.errors for band in bands] == RANGE_ERRORS[name]
+    assert len(bands) <= 6
+
+
+@pytest.mark.parametrize("name", sorted(make_cases.RANGE_CASES))
+def test_range_case_geometry(name):
+    for band in run_beats(make_cases.RANGE_CASES[name]()):
+        assert geometry.check_band(band.primitives, band.bitmap) == []
+
+
+@pytest.mark.parametrize("name", sorted(make_cases.RANGE_CASES))
+def test_range_case_lanes(name):
+    beats = make_cases.RANGE_CASES[name]()
+    for band4, band8 in zip(run_beats(beats, 4), run_beats(beats, 8)):
+        assert np.array_equal(band4.bitmap, band8.bitmap)
+
+
+@pytest.mark.parametrize("variant", [strict_window, wide_window, hx_window, start_only_window])
+def test_range_edges_find_window_variant(monkeypatch, variant):
+    beats = make_cases.top_range_edges()
+    expected = case_outcome(beats)
+    monkeypatch.setattr(rast_model, "in_window", variant)
+    monkeypatch.setattr(rast_model, "check_window", lambda primitive: None)
+    assert case_outcome(beats) != expected
+
+
+@pytest.mark.parametrize("name", sorted(make_cases.RANGE_CASES))
+def test_range_case_finds_release_1_1(monkeypatch, name):
+    beats = make_cases.RANGE_CASES[name]()
+    expected = case_outcome(beats)
+    monkeypatch.setattr(rast_model, "in_window", no_window)
+    monkeypatch.setattr(rast_model, "check_window", lambda primitive: None)
+    outcome = case_outcome(beats)
+    assert [words for _, words in outcome] != [words for _, words in expected]
 
 
 # Committed cases
 
 def test_cases_are_fresh():
-    assert stale_files(make_cases.CASES, make_cases.all_files()) == []
+    assert stale_files(make_cases.CASES, {**make_cases.all_files(), **make_cases.range_files()}) == []
 
 
 def test_stale_case_is_seen(tmp_path):
