KOWARI-RAST specification
=========================

KOWARI-RAST turns the flattened primitives of a Gerber parser into band
bitmaps for the modulator formatter of a laser direct imaging chip. A band is
32 lines of 1,024 pixels, cut into 32 tiles of 32 x 32 pixels. The top level
(``rast_top``) forms a 128-bit record for each primitive, stores it, bins it
by tile and hands whole tiles to four raster engines (``rast_engine``). An
engine paints one tile at a time into a flop bitmap and drains it row by row
into the band bitmap SRAMs, from which the formatter reads 64 pixels at a
time with a fixed latency.

The design is built in IHP SG13G2 with the kit's standard cells and
single-port SRAM macros, and closed at 115.2 MHz (8.68 ns) at the slow corner,
1.08 V and 125 C. The reference model in ``model/`` is the executable form of
this document. Where the two disagree, the disagreement is a bug in one of
them and is fixed, never left.

Numbers
-------

Coordinates are band-relative, in sixteenths of a pixel, two's complement.
Pixel column ``X`` (0 to 1,023) and row ``Y`` (0 to 31) have their center at
``cx = 16 X + 8`` and ``cy = 16 Y + 8``.

Arithmetic truncates. ``a >>> n`` below is an arithmetic shift right, which
rounds toward minus infinity. Only the final unit direction and the length
round, half up, that is ``(v + 2^(n-1)) >>> n``, which takes a tie toward
plus infinity for either sign. Every intermediate value below is exact; the
widths given are the widths the RTL needs to hold it.

Primitive stream
----------------

The parser sends each primitive as two 64-bit beats on a valid/ready stream
(``prim_valid``, ``prim_ready``, ``prim_data``). A third input,
``prim_first``, is high on beat 0 of the first primitive of every band and
low on every other beat.

.. list-table:: Stream beats
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 15:0, 31:16, 47:32, 63:48
     - start x ``sx``, start y ``sy``, end x ``ex``, end y ``ey``; signed 16-bit
   * - 1
     - 11:0, 23:12
     - half-size x ``hx``, half-size y ``hy``; unsigned 12-bit
   * - 1
     - 24
     - shape: 0 round, 1 rectangle
   * - 1
     - 25
     - polarity: 1 dark (sets pixels), 0 clear (clears them)
   * - 1
     - 26
     - last in band
   * - 1
     - 27
     - null: the pair carries no primitive and only closes the band
   * - 1
     - 63:28
     - zero

The parser clips every primitive to the band widened by its half-size plus
one pixel on each side, so every coordinate lies in
``[-h - 16, 16,384 + h + 16]`` for x and ``[-h - 16, 512 + h + 16]`` for y,
where ``h`` is the larger half-size. The model rejects a case outside this
window. The RTL's widths hold any 16-bit input, but its result is specified
only inside the window.

A round aperture has radius ``hx``; its ``hy`` is ignored. A rectangular
aperture only flashes or moves parallel to an axis, so the area it sweeps is
a box. A rectangle whose move is diagonal breaks the parser's contract and is
painted as the bounding box of its sweep.

Record
------

Setup forms one 128-bit record for each primitive that is not null.

.. list-table:: Record fields
   :header-rows: 1

   * - bits
     - round aperture
     - rectangle
   * - 15:0
     - start x ``sx``
     - box left ``x0``
   * - 31:16
     - start y ``sy``
     - box bottom ``y0``
   * - 47:32
     - unit direction x ``ux``, signed, 14 fraction bits
     - box right ``x1``
   * - 63:48
     - unit direction y ``uy``, signed, 14 fraction bits
     - box top ``y1``
   * - 80:64
     - length ``len``, unsigned sixteenths
     - zero
   * - 92:81
     - ``hx``
     - ``hx``
   * - 104:93
     - ``hy``
     - ``hy``
   * - 105
     - 0
     - 1
   * - 106
     - polarity
     - polarity
   * - 116:107
     - first pixel column ``xf``
     - first pixel column ``xf``
   * - 126:117
     - last pixel column ``xl``
     - last pixel column ``xl``
   * - 127
     - zero
     - zero

The box of a rectangle is ``x0 = min(sx, ex) - hx``, ``x1 = max(sx, ex) +
hx``, ``y0 = min(sy, ey) - hy``, ``y1 = max(sy, ey) + hy``. Inside the
clipping window all four fit in 16 bits.

Unit direction and length
~~~~~~~~~~~~~~~~~~~~~~~~~

For a round aperture:

1. ``dx = ex - sx`` and ``dy = ey - sy`` (17-bit signed), and
   ``q = dx^2 + dy^2`` (34-bit unsigned).
2. A zero-length primitive (``q = 0``, a flash) gets ``ux = 16,384`` (1.0),
   ``uy = 0`` and ``len = 0``. Its test then reduces to the disc
   ``|rel|^2 <= hx^2``.
3. Otherwise let ``n`` be the bit length of ``q`` (1 to 34) and
   ``k = ceil(n / 2)``. The normalized square is ``m = q << (34 - 2k)``, a
   34-bit value in ``[2^32, 2^34)``, and ``q = (m / 2^32) 4^(k-1)``.
4. The seed comes from the top eight bits, ``i = m >> 26`` (64 to 255):
   ``y0 = isqrt(2^27 div (2i + 1))``, where ``isqrt`` is the integer square
   root (rounded down) and ``div`` divides rounding down. This is
   ``1/sqrt`` of the interval's midpoint with 10 fraction bits, 512 to 1,020.
5. One Newton step: ``t = (m y0^2) >> 38`` (about 2^14),
   ``h = 3 * 2^14 - t``, and ``y1 = (y0 h) >> 9``, which is
   ``1/sqrt(m / 2^32)`` with 16 fraction bits.
6. ``ux = (dx y1 + 2^k) >>> (k + 1)``, ``uy = (dy y1 + 2^k) >>> (k + 1)``
   and ``len = (q y1 + 2^(k+14)) >> (k + 15)``.

The seed's relative error is at most 2^-8, and after the Newton step about
2^-15. For ``dx = 1, dy = 0`` the result is ``ux = 16,385``, one LSB above
1.0, which is the kind of error the model's geometric check allows for.

Bounding box
~~~~~~~~~~~~

With ``r = hx`` for both axes of a round aperture, and the box for a
rectangle:

* round: ``xmin = min(sx, ex) - r``, ``xmax = max(sx, ex) + r``, and the
  same for y; rectangle: ``xmin = x0``, ``xmax = x1``, ``ymin = y0``,
  ``ymax = y1``.
* ``xf = max((xmin + 7) >>> 4, 0)``, ``xl = min((xmax - 8) >>> 4, 1023)``,
  ``yf = max((ymin + 7) >>> 4, 0)``, ``yl = min((ymax - 8) >>> 4, 31)``.
  These are the first and last pixel whose center lies inside the box.
* The primitive is empty when ``xf > xl`` or ``yf > yl``. An empty record is
  still stored and still takes an index, and the binner appends it to no
  bin. The record keeps ``xf`` and ``xl`` as computed, in their low 10 bits.
* The 4-row groups are ``gf = yf >> 2`` and ``gl = yl >> 2``, and the tile
  columns ``tf = xf >> 5`` and ``tl = xl >> 5``.

Pixel test
----------

For a pixel center ``(cx, cy)`` and a round aperture:

* ``rx = cx - sx``, ``ry = cy - sy``;
* ``along = (rx ux + ry uy) >>> 14`` and ``across = (rx uy - ry ux) >>> 14``,
  where both sums are formed exactly before the shift;
* ``t = along`` if ``along < 0``, ``t = along - len`` if ``along > len``,
  else ``t = 0``;
* the pixel is inside when ``t^2 + across^2 <= hx^2``.

Because ``hx`` is at most 4,095, a pixel with ``|t|`` or ``|across|`` of
4,096 or more is outside, so the RTL squares 12-bit magnitudes and the result
is the same.

For a rectangle the pixel is inside when ``x0 <= cx <= x1`` and
``y0 <= cy <= y1``.

An inside pixel is set for dark polarity and cleared for clear polarity;
any other pixel keeps its value. A pixel is tested only when its column lies
in ``[xf, xl]`` and its row lies in the rows of the command's group span
(``4 gf`` to ``4 gl + 3``), so the result does not depend on ``LANES``.
Primitives are applied in bin order, which is stream order.

Lane arithmetic
~~~~~~~~~~~~~~~

Lane ``j`` of a run tests the pixel ``16 j`` sixteenths to the right of the
run's first pixel, so its exact sums are those of the first pixel plus
``16 j ux`` (along) and ``16 j uy`` (across). The engine forms the first
pixel's two sums once a run and adds each lane's per-primitive offset before
the shift. The result is bit-exact with the direct form above.

Memories and double buffering
-----------------------------

.. list-table:: SRAMs
   :header-rows: 1

   * - memory
     - macro
     - count
     - contents of one band buffer
   * - primitive store
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 4
     - record ``i`` at address ``i``: bits 63:0 in one macro, 127:64 in the other
   * - bins
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 4
     - even tiles in one macro, odd tiles in the other; entry ``e`` of tile
       ``t`` at address ``(t >> 1) 32 + e``
   * - band bitmaps
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 4
     - even tile columns in one macro, odd in the other; row ``y`` of tile
       ``t`` at address ``(t >> 1) 32 + y``, bit ``i`` is pixel
       ``32 t + i``

A bin entry holds the record index in bits 7:0, ``gf`` in 10:8 and ``gl`` in
13:11; bits 15:14 are zero. Each bin holds 32 entries. Every memory is
double-buffered by band: the binner and the dispatcher never use the same
store or bin macros, and the band writer and the read port never use the same
bitmap macros. The BIST ports are tied off and ``A_DLY`` is tied high.

Top level
---------

Band flow
~~~~~~~~~

A band passes through three owners, each with a buffer of its own:

1. Input. ``prim_rx`` takes the beats, ``setup`` forms records, the store
   keeps them and the ``binner`` appends entries. The band closes when a
   pair with last-in-band set has been binned.
2. Painting. The ``dispatcher`` takes tiles 0 to 31 in order, gives each to
   a free engine, reads its bin and the records, sends them and then the
   drain command. The ``band_writer`` writes the drained rows.
3. Reading. The formatter reads the band through ``read_port`` until it
   releases it.

``band_ctrl`` flips the store and bins when the input side has closed band
``n+1`` and the dispatcher has finished band ``n``. It lets the dispatcher
start band ``n+1`` only when band ``n+1``'s bitmap buffer is free, that is
once the formatter has released band ``n-1``. The band bit of every command
and drained row names the bitmap buffer. A band is finished when all 32 tiles
have been drained and written; it then becomes readable as soon as the
formatter has released the band before it.

Stream receiver
~~~~~~~~~~~~~~~

``prim_rx`` takes two beats a primitive and holds ``prim_ready`` low while
setup cannot take a primitive, while both store buffers are full, and while
the core is in reset. After every core reset it is out of step with the
parser: it accepts beats and discards them, with ``prim_ready`` high, until
a beat with ``prim_first`` high, which it takes as beat 0. In step, it
ignores ``prim_first``.

The first 256 primitives of a band that are not null take store indices 0
to 255. A later one is dropped, sets the sticky store-overflow error, and
still passes its last-in-band flag on. A null pair takes no index, is never
dropped and never sets the error. So a band always closes, and the next band
starts at index 0.

Setup
~~~~~

Setup forms the record as above. A primitive arrives at most every second
cycle, so each multiplier serves two cycles.

Binner
~~~~~~

The binner appends ``(index, gf, gl)`` to the bin of every tile column from
``tf`` to ``tl``, two appends a cycle, one even and one odd tile. Each bin
has a fill counter, 0 to 32, cleared when its buffer is handed to the input
side. An append to a full bin is dropped and sets the sticky bin-overflow
error.

Dispatcher
~~~~~~~~~~

For tile ``t`` the dispatcher waits for a free engine, reads the bin entries
in order, reads each record and sends it with ``t``, ``gf``, ``gl`` and the
band bit, then sends the drain command. An empty bin still gets its drain,
so every row of every band is written. The store has one read port for all
engines, so at most one record a cycle leaves it.

The dispatcher times each drain by count. The engine's runs of a record
accepted in cycle ``a`` are written in cycles ``a + RECORD_LATENCY`` to
``a + RECORD_LATENCY + R - 1``, where ``R`` is the record's run count in that
tile (below). The drain for a tile is offered no earlier than
``a + RECORD_LATENCY + R - 1`` after its last record.

Band writer
~~~~~~~~~~~

The band writer takes drained rows from four engines and writes each to the
even or odd macro of the buffer that its band bit names, two writes a cycle.
A macro is granted to one engine for its whole 32-row drain, so the rows of
one drain are written in 32 consecutive cycles. Two engines that collide once
fall 32 cycles apart. Among waiting engines the lowest-numbered engine that
did not have the last grant of that macro wins.

Read port
~~~~~~~~~

A formatter request in cycle ``n`` with address ``a`` (``fmt_addr``, 9 bits)
returns ``fmt_rvalid`` high and ``fmt_rdata`` in cycle ``n + 4``. Bits 31:0
are the even macro's word ``a`` and bits 63:32 the odd macro's, so the word
holds pixels ``64 (a >> 5)`` to ``64 (a >> 5) + 63`` of row ``a mod 32``.
The address reaches both macros in cycle ``n + 1``, their data is captured
beside them in cycle ``n + 3``, and ``fmt_rdata`` leaves a register in cycle
``n + 4``. ``fmt_rdata`` is zero in a cycle without ``fmt_rvalid``.

``fmt_band_valid`` is high while a finished band is readable. The formatter
ends a band with a one-cycle ``fmt_band_release`` in cycle ``c``.
``fmt_band_valid`` is low in cycle ``c + 2`` for at least one cycle, even
when the next band is already finished, and rises again no earlier than
``c + 3``. A request in cycle ``c`` is served. A request from cycle ``c + 1``
until ``fmt_band_valid`` rises again, or while it is low, gets no
``fmt_rvalid``. A release while ``fmt_band_valid`` is low is ignored.

Register file
~~~~~~~~~~~~~

``ahb_regs`` is an AHB-Lite slave on ``ahb_clk``. Writes have no wait
state; reads have one. Only 32-bit transfers at word addresses are defined;
an access to an unmapped address reads zero and writes nothing, with an OKAY
response. ``ahb_hresp`` is always OKAY.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
   * - 0x000
     - ID
     - 7:0 lanes, 15:8 engines, 31:16 0x4B52
     - read
     - 0x4B52_0408
   * - 0x004
     - CONTROL
     - 0 hold: the dispatcher starts no new band
     - read/write
     - 0
   * - 0x008
     - STATUS
     - 0 a band is being painted, 1 a band is readable
     - read
     - 0
   * - 0x00C
     - ERROR
     - 0 bin overflow, 1 store overflow; write one to clear
     - read, write 1 to clear
     - 0
   * - 0x010
     - BAND_COUNT
     - 15:0 bands made readable since the core reset
     - read
     - 0

The core samples CONTROL only when the dispatcher is about to start a band.

Clock crossings
~~~~~~~~~~~~~~~

Every crossing between ``ahb_clk`` and ``core_clk`` carries control or
status only. CONTROL and STATUS levels cross through ``sync_2ff``. The error
bits are held in the core. Their values cross to the register file through
``sync_2ff``. A clear is a four-phase handshake: the register file raises a
request level with the bits to clear held stable beside it, the core clears
those bits and raises an acknowledge, and both return to zero. A write to
ERROR while a clear is in progress is merged into the next one. The band
count crosses in Gray code.

Resets
~~~~~~

``core_rst_n`` is asserted asynchronously and released through
``reset_sync`` in ``core_clk``; ``scan_mode`` bypasses the synchronizer.
A core reset alone empties every buffer, clears the error bits, the band
count and every engine bitmap, drops ``fmt_band_valid``, and holds
``prim_ready`` and ``fmt_rvalid`` low until the synchronizer releases. A
formatter request while the core is in reset gets no data. The register
file keeps its contents. In the first cycle after release the stream is
ready, and the receiver waits for ``prim_first`` as above.

``ahb_rst_n`` is released by the fabric synchronously to ``ahb_clk``, as
AHB-Lite's HRESETn is, so the register file takes it directly and its
release is timed as a recovery check. A register reset alone returns
CONTROL to zero and ends any clear in progress without clearing anything.
The core keeps its error bits and finishes the band it is on. A transfer in
the first cycle after ``ahb_rst_n`` rises is taken like any other.

Engine
------

Ports
~~~~~

.. list-table:: Engine ports
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``rec_valid``, ``rec_ready``
     - in, out
     - command handshake
   * - ``rec_drain``
     - in
     - 1: drain command, the record fields are ignored
   * - ``rec_data[127:0]``
     - in
     - record
   * - ``rec_tile[4:0]``
     - in
     - tile column
   * - ``rec_group_first[2:0]``, ``rec_group_last[2:0]``
     - in
     - 4-row group span ``gf``, ``gl``
   * - ``rec_band``
     - in
     - band bit, returned with the drained rows
   * - ``row_valid``, ``row_ready``
     - out, in
     - row handshake
   * - ``row_data[31:0]``
     - out
     - bit ``i`` is pixel ``32 t + i`` of the row
   * - ``row_tile[4:0]``, ``row_index[4:0]``, ``row_band``
     - out
     - tile column, row, band bit of the drain

Runs
~~~~

With ``LANES`` pixels a run (8), a row of a tile has ``32 / LANES`` runs. For
tile ``t`` a record covers columns ``c0 = max(xf, 32 t)`` to
``c1 = min(xl, 32 t + 31)``, so runs ``(c0 - 32 t) / LANES`` to
``(c1 - 32 t) / LANES``, in rows ``4 gf`` to ``4 gl + 3``. The engine walks
the rows upward and, in each row, the runs left to right, one run a cycle,
so ``R = 4 (gl - gf + 1)`` times the number of runs in a row. A record that
covers the whole tile costs ``1,024 / LANES`` cycles. A record always covers
at least four runs.

Timing
~~~~~~

``RECORD_LATENCY`` (in ``rast_pkg``) is the engine's record latency: a
record accepted in cycle ``a`` has its ``j``-th run written into the bitmap
in cycle ``a + RECORD_LATENCY + j``. It is at most 10. The engine holds
``rec_ready`` low while it could not keep this schedule, so records follow
each other with no gap whenever the previous record has left no run to
walk. A drain accepted in cycle ``d`` reads row ``r`` no earlier than cycle
``d + 1 + r``, exactly then while ``row_ready`` stays high, and sees every
write made before that cycle. It clears the row as it reads it. The engine
takes no command from the cycle a drain is accepted until its last row has
been handed over. So the earliest drain after a record that still shows the
record's first run comes ``RECORD_LATENCY`` cycles after the record.

Reset clears the bitmap. After a drain the bitmap is clear again.

Throughput
----------

Four engines share 32 tiles, 8 each. At 8 lanes and 256 runs a tile an
engine paints for 2,048 cycles a band. Each tile adds 32 drain cycles and
about 8 of turnaround, 320 in all, and the first round of tiles collides once
on a bitmap macro (32) and starts after about 10 cycles of bin and store
reads, which gives about 2,410 cycles a band against 2,600 allowed. The
throughput figure is the mean cycles per band over a sustained run in which
the formatter reads at full rate, and it must stay within ``20,800 / LANES``.
The store gives at most one record a cycle to all engines, so tiles made of
primitives of few runs are slower than this.
