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
them and is fixed, never left. What each port and register shows, cycle by
cycle, and the outcome wherever two requests meet, are given in the
KOWARI-RAST interface.

Numbers
-------

Coordinates are band-relative, in sixteenths of a pixel, two's complement.
Pixel column ``X`` (0 to 1,023) and row ``Y`` (0 to 31) have their center at
``cx = 16 X + 8`` and ``cy = 16 Y + 8``.

Arithmetic truncates. ``a >>> n`` below is an arithmetic shift right, which
rounds toward minus infinity. Only the final unit direction and the length
round, half up, as ``(v + 2^(n-1)) >>> n``, which takes a tie toward plus
infinity for either sign. Every intermediate value below is exact. The
widths given hold it for a primitive inside the parser's clipping window
(see Primitive stream), and the RTL leaves out low bits that are known to be
zero where the text says so.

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
     - start x ``sx``, start y ``sy``, end x ``ex`` and end y ``ey``, signed
       16-bit
   * - 1
     - 11:0, 23:12
     - half-size x ``hx`` and half-size y ``hy``, unsigned 12-bit
   * - 1
     - 24
     - shape, 0 round and 1 rectangle
   * - 1
     - 25
     - polarity, 1 dark (sets pixels) and 0 clear (clears them)
   * - 1
     - 26
     - last in band
   * - 1
     - 27
     - null, the pair carries no primitive and only closes the band
   * - 1
     - 63:28
     - zero

The parser clips every primitive to the band widened by its half-size plus
one pixel on each side, so every coordinate lies in
``[-h - 16, 16,384 + h + 16]`` for x and ``[-h - 16, 512 + h + 16]`` for y,
where ``h`` is the larger of ``hx`` and ``hy``, for either aperture. Setup's
arithmetic is sized to this window. (Release 1.0 sized setup for any 16-bit
input.)

Setup also tests every stored shape against the window. Both edges belong
to it, so with ``h = 40`` an x of -56 is inside and -57 is out. A shape with
any of ``sx``, ``ex``, ``sy`` and ``ey`` outside is out of window, whether it
is a move or a flash and whatever it would paint. It still takes its store
index and passes its last-in-band flag on like any other, but setup marks it
empty. The binner then appends it to no bin, it paints nothing, and it sets
the sticky range error. Its stored record holds values that are not
specified, and no engine reads it. Release 1.1 left the record and the
pixels of such a primitive unspecified.

A round aperture has radius ``hx``, and its ``hy`` is ignored. A rectangular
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

No engine reads ``hy`` or bit 127. Setup uses ``hy`` only for the box in S1
and writes zero into bits 104:93 and 127 of the record it sends to the
store, and the store's capture registers and the dispatcher's output
registers leave these bits out, so a record reaches an engine with both
fields zero. The model's record keeps ``hy`` in its field, and the engine's
case files carry it in their commands, which shows that the engine ignores
it. The setup bench expects zero there.

Unit direction and length
~~~~~~~~~~~~~~~~~~~~~~~~~

For a round aperture:

1. ``dx = ex - sx`` and ``dy = ey - sy``, and ``q = dx^2 + dy^2``. Inside
   the window ``|dx| < 2^15`` and ``|dy| < 2^14``, so ``dx`` is 16-bit
   signed, ``dy`` 15-bit signed and ``q`` at most 30 bits.
2. A zero-length primitive (``q = 0``, a flash) gets ``ux = 16,384`` (1.0),
   ``uy = 0`` and ``len = 0``. Its test then reduces to the disc
   ``|rel|^2 <= hx^2``.
3. Otherwise let ``n`` be the bit length of ``q`` (1 to 30) and
   ``k = ceil(n / 2)``. The normalized square is ``m = q << (34 - 2k)``, a
   34-bit value in ``[2^32, 2^34)``, and ``q = (m / 2^32) 4^(k-1)``.
4. The seed comes from the top eight bits, ``i = m >> 26`` (64 to 255), as
   ``y0 = isqrt(2^27 div (2i + 1))``, where ``isqrt`` is the integer square
   root (rounded down) and ``div`` divides rounding down. This is
   ``1/sqrt`` of the interval's midpoint with 10 fraction bits, 512 to 1,020.
5. One Newton step follows. ``t = (m y0^2) >> 38`` (about 2^14),
   ``h = 3 * 2^14 - t``, and ``y1 = (y0 h) >> 9``, which is
   ``1/sqrt(m / 2^32)`` with 16 fraction bits.
6. ``ux = (dx y1 + 2^k) >>> (k + 1)``, ``uy = (dy y1 + 2^k) >>> (k + 1)``
   and ``len = (q y1 + 2^(k+14)) >> (k + 15)``.

The seed's relative error is at most 2^-8, and after the Newton step at
most about 2^-14.6 in ``y1`` and 2^-13.7 in the rounded unit direction. For
``dx = 1, dy = 0`` the result is exactly ``ux = 16,384``, while
``dx = 63, dy = 0`` gives 16,383, one LSB short of 1.0. The model's
geometric check allows for errors of this size.

Setup forms the same values with fewer bits. Since ``k`` is at most 15, the
low four bits of ``m`` are zero, so setup holds ``m / 16 = q << (30 - 2k)``
in 30 bits and takes ``t`` as ``((m / 16) y0^2) >> 34``. Every seed has its
top bit set, so the seed table holds ``y0 - 512`` in 9 bits and the products
put the top bit back. The Newton step is one signed product,
``y1 = (y0 (3 * 2^14 - t)) >>> 9``, of which 17 bits are kept. For the last
products setup scales ``dx``, ``dy`` and ``q`` by ``2^(15 - k)``, which
gives fixed shifts. ``ux = (dx' y1 + 2^15) >>> 16`` with
``dx' = dx 2^(15 - k)`` in 16 bits, the same for ``uy``, and
``len = (q' y1 + 2^29) >> 30`` with ``q' = q 2^(15 - k)`` in 30 bits.

Bounding box
~~~~~~~~~~~~

A round aperture takes ``r = hx`` for both axes, and a rectangle takes its
box:

* For a round aperture ``xmin = min(sx, ex) - r`` and
  ``xmax = max(sx, ex) + r``, and the same for y. For a rectangle
  ``xmin = x0``, ``xmax = x1``, ``ymin = y0`` and ``ymax = y1``.
* ``xf = max((xmin + 7) >>> 4, 0)``, ``xl = min((xmax - 8) >>> 4, 1023)``,
  ``yf = max((ymin + 7) >>> 4, 0)``, ``yl = min((ymax - 8) >>> 4, 31)``.
  These are the first and last pixel whose center lies inside the box.
* The primitive is empty when ``xf > xl`` or ``yf > yl``, or when it is out
  of window (see Primitive stream). An empty record is still stored and
  still takes an index, and the binner appends it to no bin. The record
  keeps ``xf`` and ``xl`` as computed, in their low 10 bits, except that an
  out-of-window record's fields are not specified.
* The 4-row groups are ``gf = yf >> 2`` and ``gl = yl >> 2``, and the tile
  columns ``tf = xf >> 5`` and ``tl = xl >> 5``.

Pixel test
----------

For a pixel center ``(cx, cy)`` and a round aperture, with ``rx = cx - sx``
and ``ry = cy - sy``, the engine forms

* ``along = (rx ux + ry uy) >>> 14`` and ``across = (rx uy - ry ux) >>> 14``,
  where both sums are formed exactly before the shift,
* ``t = along`` if ``along < 0``, ``t = along - len`` if ``along > len``,
  and ``t = 0`` otherwise,

and the pixel is inside when ``t^2 + across^2 <= hx^2``. Because ``hx`` is at
most 4,095, a pixel with ``|t|`` or ``|across|`` of 4,096 or more is outside,
so the RTL squares 12-bit magnitudes and the result is the same.

For a rectangle the pixel is inside when ``x0 <= cx <= x1`` and
``y0 <= cy <= y1``.

An inside pixel is set for dark polarity and cleared for clear polarity, and
any other pixel keeps its value. A pixel is tested only when its column lies
in ``[xf, xl]`` and its row lies in the rows of the command's group span
(``4 gf`` to ``4 gl + 3``), so the result does not depend on ``LANES``.
Primitives are applied in bin order, which is stream order.

Lane arithmetic
~~~~~~~~~~~~~~~

The engine multiplies only once a record, and per run and per lane it
adds. Its E1 stage forms the exact sums at the first pixel of the record's
first run in the tile, column ``32 t + LANES r0`` and row ``4 gf`` for the
first run ``r0``, since the port register already holds the start point
less that pixel's center. From there every run and every lane moves by a
step that is formed once a record, where ``s`` is the record's last run
less its first run in the tile.

.. list-table:: Steps of the exact sums
   :header-rows: 1

   * - from
     - to
     - along
     - across
   * - a run
     - the next run of the row
     - ``16 LANES ux``
     - ``16 LANES uy``
   * - the last run of a row
     - the first run of the next row
     - ``16 uy - 16 LANES s ux``
     - ``-16 ux - 16 LANES s uy``
   * - a run's first pixel
     - lane ``j``
     - ``16 j ux``
     - ``16 j uy``

The engine holds each sum divided by 16 and rounded down. Every step is a
multiple of 16, so nothing is lost that the shift by 14 keeps, and the
result is bit-exact with the direct form above. Along less length, the along
sum less ``2^14 len``, has the same low ten held bits as the along sum, so
only its upper bits are held and stepped. Odd lanes hold their own steps,
and an even lane takes the step of half its lane shifted by one. A lane
step is held with a bias of 2^18, which the held sums carry the other way,
so it is positive and below 2^19. A lane adds it to the low 22 held bits
alone, the bits above take at most the carry out of bit 21, and the sign and
the test for 4,096 or more are decided from the run's upper bits and that
carry.

Memories and double buffering
-----------------------------

.. list-table:: SRAMs
   :header-rows: 1

   * - memory
     - macro
     - count
     - size (um)
     - contents of one band buffer
   * - primitive store
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 4
     - 784.48 x 118.78
     - record ``i`` at address ``i``, bits 63:0 in one macro and 127:64 in
       the other
   * - bins
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 4
     - 236.80 x 191.34
     - even tiles in one macro and odd tiles in the other, entry ``e`` of
       tile ``t`` at address ``(t >> 1) 32 + e``
   * - band bitmaps
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 4
     - 416.64 x 191.34
     - even tile columns in one macro and odd in the other, row ``y`` of
       tile ``t`` at address ``(t >> 1) 32 + y``, bit ``i`` is pixel
       ``32 t + i``

A bin entry holds the record index in bits 7:0, ``gf`` in 10:8 and ``gl`` in
13:11, and bits 15:14 are zero. Each bin holds 32 entries. Every memory is
double-buffered by band, so the binner and the dispatcher never use the same
store or bin macros, and the band writer and the read port never use the
same bitmap macros. The BIST ports are tied off and ``A_DLY`` is tied high.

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
and drained row names the bitmap buffer. A band is finished when all 32
tiles have been drained and written, and it then becomes readable as soon as
the formatter has released the band before it.

Stream receiver
~~~~~~~~~~~~~~~

``prim_rx`` takes two beats a primitive and holds ``prim_ready`` low while
setup cannot take a primitive, while both store buffers are full, and while
the core is in reset. After every core reset it is out of step with the
parser. It then accepts beats and discards them, with ``prim_ready`` high,
until a beat with ``prim_first`` high, which it takes as beat 0.

In step, it checks the framing. ``prim_first`` must be high on beat 0 of the
first pair of a band, that is the pair after one with last-in-band set, and
low on every other beat. A beat that breaks this rule sets the sticky
framing error. A beat with ``prim_first`` low where it should be high is
otherwise taken as usual. A beat with ``prim_first`` high where it should be
low starts a new band. A beat 0 already taken for the current pair is
dropped, the current band is closed as if a null pair with last-in-band had
arrived, and the beat is taken as beat 0 of the new band's first pair. So a
stream that lost its step, for example one whose ``prim_first`` came on a
beat 1, is back in step at the next band's first beat. A band received out
of step can look well formed and set no error of its own, so the error only
tells that some band since the last clear is suspect. A host that clears the
bit after every band also treats the bands next to a flagged one as
suspect. A ``prim_first`` on beat 1 of a band's first
pair closes a band with no primitives, so the formatter sees an extra empty
band, flagged like any other.

The first 256 primitives of a band that are not null take store indices 0
to 255. A later one is dropped, sets the sticky store-overflow error, and
still passes its last-in-band flag on. It is dropped before the window test,
so it never sets the range error. A null pair takes no index, is never
dropped and never sets an error. So a band always closes, and the next band
starts at index 0. Beats that the receiver drops by the framing rule or
discards out of step never reach setup and are not tested against the
window.

Setup
~~~~~

Setup forms the record as above in nine stages, S0 to S8, and an output
register. A primitive enters only when S0 is empty, so it arrives at most
every second cycle and no two neighbouring stages hold primitives at once.
Each multiplier therefore serves a pair of stages, and the fields that pass
through are registered once every second stage. The whole pipeline stops
while the output register waits.

.. list-table:: Setup stages
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work
   * - S0
     - input register, and the differences ``dx`` and ``dy``
   * - S1
     - bounding box, ``xf``, ``xl``, ``yf``, ``yl``, the window test and the
       empty flag, and ``dx^2`` on the squarer
   * - S2
     - ``q = dy^2 + dx^2`` on the same squarer
   * - S3
     - normalization, seed, flash (``q = 0``), and the scaled ``dx'``,
       ``dy'`` and ``q'``
   * - S4
     - ``(m / 16) y0`` on the Newton multiplier
   * - S5
     - ``(m / 16) y0^2`` on the same multiplier, which gives ``t``
   * - S6
     - the Newton step ``y1`` on a multiplier of its own
   * - S7
     - ``ux`` on the direction multiplier, and the high half of ``q' y1``
       with its rounding on the length multiplier
   * - S8
     - ``uy`` and the low half of ``q' y1`` on the same two, and the record
       assembled

Setup has five multipliers. The squarer, the Newton multiplier and the
direction and length multipliers each serve a stage pair, and only the
Newton step runs in one stage. The length product is split at bit 15 of
``q'``. The high half takes the rounding ``2^29`` as ``2^14`` in S7, and S8
adds the low half's product to it.

The arithmetic holds the clipping window and no more: ``dx`` in 16 bits,
``dy`` in 15, ``q`` and ``q'`` in 30 and the box in 16. The coordinates are
taken at their full 16 bits, since the record's ``sx`` and ``sy`` and the
box are formed from them.

The window test compares the S0 coordinates with the window in 17-bit sums,
so no coordinate can wrap. Its result is registered with S1, beside the
differences, so the test has a whole cycle, and the register is ORed into
the empty flag. For a
stored shape out of window, setup raises the range error for one cycle as
the shape's S2 loads, at least three cycles after its beat 1 was taken, and
the error bit is set at the end of that cycle. The shape then leaves setup
as an empty record.

A rectangle needs none of the arithmetic. Its corner ``x0``, ``y0`` travels
in the field that holds a round aperture's start point, and its corner
``x1``, ``y1`` in the difference registers from S2 on, unscaled, into bits
47:32 and 63:48 of the record.

Binner
~~~~~~

The binner appends ``(index, gf, gl)`` to the bin of every tile column from
``tf`` to ``tl``, two appends a cycle, one even and one odd tile. Each bin
has a fill counter, 0 to 32, cleared when its buffer is handed to the input
side. An append to a full bin is dropped and sets the sticky bin-overflow
error. Each fill counter loads through a clock gate of its own, which opens
only for that clear and for an append to its bin. Entry bits 15:14 are
written as zero, and the capture registers of a bin read leave them out.

Dispatcher
~~~~~~~~~~

For tile ``t`` the dispatcher waits for a free engine, reads the bin entries
in order, reads each record and sends it with ``t``, ``gf``, ``gl`` and the
band bit, then sends the drain command. An empty bin still gets its drain,
so every row of every band is written. The store has one read port for all
engines, so at most one record a cycle leaves it. Its four output registers
sit by the west edge of their engine (see Floorplan). Like the store's
capture registers they leave out ``hy`` and bit 127, and they send both as
zero.

The dispatcher times each drain by count. The engine's runs of a record
accepted in cycle ``a`` are written in cycles ``a + RECORD_LATENCY`` to
``a + RECORD_LATENCY + R - 1``, where ``R`` is the record's run count in that
tile (see Engine). The drain for a tile is offered no earlier than
``a + RECORD_LATENCY + R - 1`` after its last record.

The wait, drain and run counts have ``log2(1,024 / LANES) + 1`` bits, 8 at
8 lanes and 9 at 4. A record has at most ``1,024 / LANES`` runs in a tile,
and it is fetched at a predicted wait of six cycles or less and lands while
the wait is below ``1,024 / LANES``, so a wait stays below
``2,048 / LANES``. Each engine's entry count, record count and drain count,
and the head and second entry of its queue, load through clock gates of
their own. The fetch pipeline's fields move on one gate that follows the
stall.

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

Each of these four cycles is set by a budget. The request goes into an input
register at the end of cycle ``n``, as every input does. In cycle ``n + 1``
the address runs from that register to the pins of both macros, which clock
it in at the end of the cycle. Their 6.45 ns access leaves room for nothing
but the capture registers beside them, which load at the end of cycle
``n + 2``. In cycle ``n + 3`` the data crosses to the output register by the
east pins, because the 4.3 ns output budget allows no logic after it, and
``fmt_rdata`` leaves that register in cycle ``n + 4``. The read latency is
therefore exactly 4 cycles, within the limit of 5.

``fmt_band_valid`` is high while a finished band is readable. The formatter
ends a band with a one-cycle ``fmt_band_release`` in cycle ``c``.
``fmt_band_valid`` is low in cycle ``c + 2``, and rises in ``c + 3`` when
the next band is already finished, later when it is not. A request in
cycle ``c`` is served. A request from cycle ``c + 1``
until ``fmt_band_valid`` rises again, or while it is low, gets no
``fmt_rvalid``. A release while ``fmt_band_valid`` is low is ignored.

Register file
~~~~~~~~~~~~~

``ahb_regs`` is an AHB-Lite slave on ``ahb_clk``. It decodes the address
phase before its data-phase registers, so it can hold ``ahb_hreadyout`` low
in the first data-phase cycle of a read. Writes have no wait state and reads
have one, and a selected IDLE or BUSY transfer gets a zero-wait OKAY. Only
32-bit transfers at word addresses are defined. An access to an unmapped
address reads zero and writes nothing, with an OKAY response, and
``ahb_hresp`` is always OKAY. The read data register loads through a clock
gate that opens only in the first data-phase cycle of a read.

The registers are ID, CONTROL, STATUS, ERROR and BAND_COUNT, and their map
and reset values are given in the KOWARI-RAST interface, section Register
port. CONTROL bit 0 (hold) stops the dispatcher from starting a new band,
STATUS shows whether a band is being painted and whether one is readable,
ERROR holds the sticky bin-overflow, store-overflow, stream framing and range
bits (write one to clear), and BAND_COUNT counts the bands made readable since
the core reset. The core samples CONTROL only when the dispatcher is about to
start a band.

Clock crossings
~~~~~~~~~~~~~~~

Every crossing between ``ahb_clk`` and ``core_clk`` carries control or
status only. CONTROL and STATUS levels cross through ``sync_2ff``. The error
bits are held in the core. Their values cross to the register file through
``sync_2ff``, the range bit in a synchronizer of its own. A clear is a
four-phase handshake. The register file raises a request level with the bits
to clear held stable beside it, the core clears those bits and raises an
acknowledge, and both return to zero. A write to ERROR while a clear is in
progress is merged into the next one. The band count crosses in Gray code.

Engine
------

An engine takes a tile, paints each command's record in bin order into its
32 x 32 flop bitmap and then drains the 32 rows. For a record it walks the
rows of its group span and the runs of its bounding box, one run of
``LANES`` pixels a cycle (``LANES`` is 8, set in ``rast_pkg``). Its ports are
given in the KOWARI-RAST interface, section Engine ports.

Pipeline
~~~~~~~~

A record accepted at the west port in cycle ``a`` passes the stages below.
The run sequencer in E2 issues one run a cycle, so run ``j`` of the record is
in E2 to E4 in cycles ``a + 5 + j`` to ``a + 7 + j``.

.. list-table:: Engine stages
   :header-rows: 1
   :widths: 8 16 76

   * - stage
     - cycle
     - work
   * - E0
     - ``a``
     - west port register, loaded at the end of the cycle, which takes a
       round aperture's start point less the center of the first pixel of
       its first run in the tile
   * - E1
     - ``a + 1`` to ``a + 4``
     - per-record constants: the exact sums at that pixel from one shared
       multiply-accumulate over four cycles, along less length, the radius
       squared, the row step, the column mask, the box rows and the run
       range
   * - E2
     - ``a + 5 + j``
     - run sequencer, and the run's sums by one addition each, shared by
       the lanes, and the rectangle's row test. The lane steps load with
       the record's first run.
   * - E3
     - ``a + 6 + j``
     - per lane, add the lane step, shift, clamp against the length, and form
       the magnitudes and the flags for 4,096 or more
   * - E4
     - ``a + 7 + j``
     - per lane, the squares, their sum, the compare with the radius
       squared, polarity, and the bitmap write at the end of the cycle

The record latency is therefore 7 cycles, and ``RECORD_LATENCY`` in
``rast_pkg`` is 7, within the limit of 10. The dispatcher times its drains
from ``RECORD_LATENCY``.

Every stage from E1 to E4 counts as arithmetic, and its worst slow-corner
path must reach at least 60% of the period (see Clocks and timing budgets),
so short stages are merged and never padded. The per-record multiplies sit
in E1, where four cycles share one multiplier, because every record walks at
least four runs and so holds the port register that long. The per-run work
in E2 is one addition for each sum, with a column step or a row step
selected into it, which replaces the plan's full run products. The clamp
and the squarer do not fit in one stage, and the clamp alone is too short
for one, so the stage is cut after the clamp, where the magnitudes are
formed.

Every stage loads the record's coefficients as the record's first run enters
it, and they travel with the runs, so a new record loads while the last runs
of the previous one are still in flight and no run sees another record's
coefficients. Primitives then follow each other with no gap. This replaces
the two coefficient banks of the plan, which needed an interlock for short
records. Two registers keep to a looser rule. The along sum loads as soon
as the multiply-accumulate has formed it, ahead of the other constants, and
only the record's first run reads it. The E3 copies of the radius squared
load straight from the E1 register, with no copy in E2, as the first run
enters E3. The next record is accepted in cycle ``a + 4`` or later, since
every record walks at least four runs, so neither E1 register changes before
the end of cycle ``a + 7``, after the first run has taken both.

The run sums are formed once a run and shared by the lanes, and each lane
adds its own step. The coefficients still fan out to every lane, and no
flop may drive more than 24 sinks after placement, counted through buffers
and inverters to the first logic input. A coefficient that needs more is
copied, and the copies carry keep attributes so that synthesis does not merge
them. The run sums have one copy for every four lanes, the sign extension of
the column steps comes from copies of the direction signs, and each select
register of the step adders steers at most ten bits.

The bitmap rows, the lane pipeline and the coefficient registers are clock
gated. The drain reads one row a cycle and clears it as it goes. A run
written in the same cycle as its row is drained is lost, since the clear
wins. The dispatcher's drain timing never lets the two meet.

Runs
~~~~

With ``LANES`` pixels a run, a row of a tile has ``32 / LANES`` runs. For
tile ``t`` a record covers columns ``c0 = max(xf, 32 t)`` to
``c1 = min(xl, 32 t + 31)``, so runs ``(c0 - 32 t) / LANES`` to
``(c1 - 32 t) / LANES``, in rows ``4 gf`` to ``4 gl + 3``. The engine walks
the rows upward and, in each row, the runs left to right, one run a cycle,
so ``R = 4 (gl - gf + 1)`` times the number of runs in a row. A record that
covers the whole tile costs ``1,024 / LANES`` cycles, 128 at 8 lanes. A
record always covers at least four runs.

Timing
~~~~~~

``RECORD_LATENCY`` is the engine's record latency. A record accepted in
cycle ``a`` has its ``j``-th run written into the bitmap in cycle
``a + RECORD_LATENCY + j``. It is at most 10. The engine holds ``rec_ready``
low while it could not keep this schedule, so records follow each other with
no gap whenever the previous record has left no run to walk. A drain
accepted in cycle ``d`` reads row ``r`` no earlier than cycle ``d + 1 + r``,
exactly then while ``row_ready`` stays high, and sees every write made
before that cycle. It clears the row as it reads it. The engine takes no
command from the cycle a drain is accepted until its last row has been
handed over, which follows ``row_ready`` and not a count. So the earliest
drain after a record that still shows the record's first run comes
``RECORD_LATENCY`` cycles after the record. That holds for a record whose
first run lies in row 0 and which has no more than ``RECORD_LATENCY`` runs,
since the engine takes no drain before the record's last run has been
issued. The record latency figure is measured on such a record (one run in
each of rows 0 to 3).

A record whose group span is empty (``gl < gf``) or whose columns miss the
tile lies outside the engine's contract, since the dispatcher never sends
one. The engine still walks at least one run in each of four rows for it and
paints nothing, so it never breaks the schedule of the records around it.

The per-record multiply-accumulate of E1 takes four cycles on one
multiplier, with the accumulate folded into the multiplier's adder tree.
Every record walks at least four runs, so the next record reaches E1 only
after the four cycles.

Reset clears the bitmap. After a drain that comes after the last write the
bitmap is clear again.

Throughput
----------

Four engines share 32 tiles, 8 each. The throughput workload has 256 runs in
every tile at 8 lanes, so an engine paints for 8 x 256 = 2,048 cycles a band.
Each tile adds 32 drain cycles and about 10 of turnaround, in which the
drain waits out the record latency of 7 and the next tile's first record is
handed over, 336 in all. The first round of tiles collides once on a bitmap
macro (32) and starts after about 10 cycles of bin and store reads. This
gives about 2,426 cycles a band against 2,600 allowed, a margin of 7%. The
top bench measures 2,386 on its workload. It needs
primitives with no gap between them and the band writer's whole-drain grant,
without which two engines on even tiles stay in step and share the macro
row by row.

.. list-table:: Band budget
   :header-rows: 1

   * - ``LANES``
     - painting
     - drain and turnaround
     - first round
     - cycles a band
     - allowed, ``20,800 / LANES``
   * - 8
     - 2,048
     - 336
     - 42
     - about 2,426
     - 2,600
   * - 4
     - 4,096
     - 336
     - 42
     - about 4,474
     - 5,200

Only 4 and 8 lanes fit. At 16 lanes the drain and turnaround do not shrink,
and 8 x (128 + 32 + 10) = 1,360 cycles already exceed the 1,300 allowed
before the first round is counted. A move to 16 needs a drain that overlaps
painting. At the first synthesis ``LANES`` was set to the value of 4 or 8
whose engine came nearest 18,000 cells. The engine synthesized to 19,765
cells at 8 lanes and about 15,000 at 4, so ``LANES`` stays 8 and the planned
engine size of 18,000 stands. The top synthesized to about 16,900 cells
against the planned 13,000, most of it the five multipliers of setup, so the
top's planned size is corrected to 17,000. Release 1.1 recovered area in the
RTL and synthesizes to 17,898 engine cells at 8 lanes and 15,195 top cells.

The throughput figure is the mean cycles per band over a sustained run in
which the formatter reads at full rate, and it must stay within
``20,800 / LANES``. The store gives at most one record a cycle to all
engines, so tiles made of primitives of few runs are slower than this.

Clocks and timing budgets
-------------------------

The exposure head takes at most 7.3728 Gpixel/s and the read port gives the
formatter 64 pixels a cycle, so the core clock is 7.3728 G / 64 =
115.2 MHz, a period of 8.68 ns. The register port runs on the fabric's
50 MHz clock.

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - uncertainty (setup, hold)
     - what it clocks
   * - ``core_clk``
     - 8.68 ns
     - 0.26 ns, 0.05 ns
     - everything but the register file
   * - ``ahb_clk``
     - 20 ns
     - 0.26 ns, 0.05 ns
     - the AHB-Lite register file, asynchronous to ``core_clk``

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - both clock ports at 40 ns (25 MHz)

Every path is closed at the slow corner with 5% OCV, early and late, on
cells and nets. After the setup uncertainty a core cycle has 8.42 ns, and a
register's clock to output and setup take about 0.85 ns of it at the slow
corner, which leaves about 7.6 ns for logic. The engine's multiply and
squarer stages need about 6.8 ns, so the clamp (about 1.9 ns) cannot share a
stage with the squarer (9.55 ns). The 60% rule asks every engine arithmetic
stage for a worst path of at least 0.6 x 8.68 = 5.21 ns, so that no cycle of
the fixed latency is spent on a stage that its neighbour could absorb.

A macro's clock to data out is about 6.45 ns at the slow corner. Once
uncertainty, OCV and setup are taken, about 1.2 ns is left before the
capture register, so every read is captured in a register placed beside the
macro's pins, and nothing else sits on that path. Address and data inputs
need about 0.85 ns of hold at the slow corner, which the hold repair must
meet.

.. list-table:: Port budgets
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
     - left inside, in and out
   * - primitive stream
     - ``core_clk``
     - 3.9 ns
     - 3.9 ns
     - 4.52 ns and 4.52 ns
   * - formatter
     - ``core_clk``
     - 3.5 ns
     - 4.3 ns
     - 4.92 ns and 4.12 ns
   * - register port
     - ``ahb_clk``
     - 11 ns
     - 10 ns
     - 8.74 ns and 9.74 ns
   * - every port in ``shift``
     - both, at 40 ns
     - 10 ns
     - 10 ns
     - 29.74 ns and 29.74 ns

Port budgets count from the mean clock arrival at the registers, and what is
left inside is the period less the budget and the setup uncertainty. Every
input is driven by ``sg13g2_buf_2`` and every output carries 20 fF. The
stream and formatter inputs go straight into a register, the register port's
address phase passes through its decode into the data-phase registers, and
every output leaves a register. ``core_rst_n`` is asynchronous.
``ahb_rst_n`` is released synchronously to ``ahb_clk``, and its release is
timed as a recovery check within the register port's input budget.

Floorplan
---------

Data flows west to east. The stream and register port enter at the west
edge, records flow from the primitive store to the engines' west edges, and
rows flow from the engines' east edges to the bitmap SRAMs and out at the
east edge. The outlines below are estimates from the planned cell counts.
The floorplan scripts compute both outlines again from the synthesized
netlist by the same rules, and the first synthesis corrected them. At RTL
freeze the die areas joined the locked limits as goals. Release 1.1's
netlists give an engine die of 1,281.42 x 427.14 um and a top die of
2,595.28 um square, with a core of 2,555.04 x 2,555.28 um that the top's
floorplan keeps, since a later synthesis a few cells larger would round the
core up by one row.

Engine outline
~~~~~~~~~~~~~~

The engine outline is a 3:1 rectangle whose area is its cell area at the
starting utilization of 58%. That area counts every flop as a scan flop
(``sg13g2_sdfrbpq_1`` is 63.5 um2 against 49.0 um2 without scan), since the
swap comes after the floorplan. With about 20 um2 a cell, 18,000 cells take
360,000 um2, and the outline 360,000 / 0.58, about 620,000 um2. A 3:1
rectangle of that area is about 1,365 x 455 um. Records enter on the west
edge and rows leave on the east edge, and the engine routes Metal1 to
Metal5.

Top outline
~~~~~~~~~~~

The top is square. Its utilization counts the top's cells, the twelve SRAMs
and the four engine outlines against the core area, and starts at 52%.

.. list-table:: Top area
   :header-rows: 1

   * - part
     - area (um2)
   * - 13,000 top cells at about 20 um2
     - 260,000
   * - four store macros at 784.48 x 118.78
     - 372,700
   * - four bin macros at 236.80 x 191.34
     - 181,200
   * - four bitmap macros at 416.64 x 191.34
     - 318,900
   * - four engine outlines
     - 2,480,000
   * - sum
     - 3,613,000
   * - core at 52%
     - about 6,950,000, a side of about 2,640 um

The four engines are stacked in one column in the middle of the top, 30 um
apart, with their west edges toward the dispatcher. The stack is
4 x 455 + 3 x 30 = 1,910 um tall. That leaves 365 um north and south of it,
and after a halo of about 10 um at the stack and at the core edge, strips of
about 345 um.

The store macros are 784 um wide and do not fit in a west column. There the
width would add up to 784.48 + 30 + 1,364.6 + 416.64 + 30 = 2,625.7 um and
leave 11 um for the dispatcher, the record trunk and the band writer. Each
store buffer is therefore a facing pair in the north or south strip at the
west end of the stack. The pair is 2 x 118.78 um of macro with an 80 um
channel between them, about 318 um, which fits the strip. The store's
channel is the widest, since the 128-bit record, its write data and the
capture registers' outputs all leave it at its west end, and 60 um left the
global router short of tracks at that mouth.

The west column, about 690 um wide, holds the stream and register ports,
setup, the binner, the four bin macros (236.8 um wide) and the dispatcher.
The binner's band west of the bins is 180 um and the dispatcher's band east
of them 270 um. The bands are sized by routing, not by cell area: the
engines' command wires and the records run up and down the column, and with
110 um bands global routing overflowed there by about 6,000 tracks. The
dispatcher's band is the wider one because the records from both store
pairs, the setup's writes to both and the engines' command buses all pass
the bins on that side. The top's cells fill about a fifth of the column, so
they are placed at a target density of 0.45, which spreads their pins
among the buses. The dispatcher's four output registers
sit by the west edge of their engine, since its 128-bit record bus runs up
to 1.9 mm up the column. The east column holds the four bitmap macros
(416.64 um wide) as two facing pairs, with the band writer in a 110 um band
by the engines' east edges, where the four engines' row buses meet, and the
read port by the east pins.

SRAM pins are on the macro's bottom edge. The macros of one band buffer face
each other (MX below and R0 above) across a channel that holds their
capture registers, write multiplexers and the unit that uses them, 40 um
for the bins, 60 um for the bitmaps, whose channel carries buses at both
ends, and 80 um for the stores.

The top routes signals on Metal1 to Metal5 and keeps TopMetal1 and
TopMetal2 for power. Top signals cannot cross an engine, since both use
Metal1 to Metal5, so west-to-east traffic runs through the strips and the
channels between engines. The channels are plain, for routing only, and at
most 30 um wide. The stream, register port, clocks, resets and test pins sit
on the west edge around its middle, where the receiver and the register file
are, and the formatter pins on the east edge beside the read port. The chip
is wired to the pins of release 1.1, so every port that release 1.1 had
keeps its place exactly, from a table of that floorplan's pins. The ports of
the scan chains added since (``scan_in[23:21]`` and ``scan_out[23:21]``)
sit just north of the other scan pins, in chain order.

Clock tree, scan and power
--------------------------

The ``core_clk`` port is on the west edge, and its tree reaches the top's
registers, the 12 SRAM clock pins and the four engine clock pins, whose own
trees are allowed for from the engine's timing views. The tree builder
balances an engine pin against the latest path inside the engine, which
leaves the engine's registers about 0.24 ns ahead of the top's at the slow
corner. After the tree each engine pin is therefore delayed by buffers (one
in the current layout) until the engine's registers, at its mean register
latency of 1.27 ns slow and 0.54 ns fast, arrive within half a buffer of
the top's own mean, so that the block's registers arrive together on average and the port budgets count
from the same mean in flat timing as at the top. SRAM clock pins hang on the
register tree. ``ahb_clk`` drives only the register file near the
west edge. Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate``
wrapper, with their test enable on ``scan_en``, so every gate is open during
shift.

Flops become scan flops after the floorplan and are stitched by location
after global placement, one clock domain a chain, so no chain needs a
lock-up latch. Each engine has 4 chains of about 550 flops, which take
550 x 40 ns = 22 us to load in ``shift``. All chains shift together, so the
longest sets the tester's time per pattern, and the top's own chains are
made no longer than the engine's. The top has about 3,340 ``core_clk``
flops, and 3,340 / 550 = 6.1, so they are cut into seven chains of equal
count (about 477 flops each). The top's ``ahb_clk`` flops, about 100, form
one chain of their own. The top passes the engines' sixteen chains to its
ports first, then its seven ``core_clk`` chains and last its ``ahb_clk``
chain, 24 in all (chains 0 to 15, 16 to 22 and 23). With the four top core
chains of releases 1.1 and 1.2 (about 850 flops each) a load took
34 us. No chain ends on a synchronizer's first stage. ``scan_mode``
bypasses the core's reset synchronizer so that the tester drives reset
directly.

The core reset synchronizer sits in a fence by the ``core_rst_n`` pin.
Every reset net that clears more than eight registers gets a buffer tree
of its own after global placement, built like the ``scan_en`` tree: groups
of eight loads by location, a buffer at each group's centre, and so on up
to one buffer beside the driver, so that every register is the same number
of buffers from the root. The engine's ``core_rst_n`` tree has 4 levels for
2,199 registers, the top's core reset tree 4 levels for 756 registers and
the four engine pins, and ``ahb_rst_n`` 2 levels for 46 registers. Repair
leaves the trees as built. The SRAMs' BIST ports are tied off, so the
macros are not reached by scan.

The supply is 1.2 V nominal, and static IR drop may be at most 3% on each
rail. Because the drops of the two levels add, the budget is split as 1%
(12 mV) inside an engine and 2% (24 mV) at the top. The engine grid has
Metal1 rails, Metal4 strap pairs every 40 um and Metal5 straps every 40 um
that are its supply pins. The top has TopMetal1 straps every 60 um and
TopMetal2 straps every 60 um over everything, with vias down to the
engines' Metal5 pins, and Metal5 straps across the SRAMs' Metal4 supply
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). The strap pitches are set by the
drop that sign-off measured at release 1.0 (0.032% in the engine with pairs
every 20 um, 0.037% at the top with TopMetal1 every 30 um): each via stack
down to the rails takes vertical signal tracks, and the wider pitches keep
the drop within a tenth of each level's share. Sign-off read 0.058% in the
engine and 0.061% at the top with the release 1.1 pitches.

Spare cells and decap
---------------------

Both levels carry spare cells, so that a fix after tape-out can be made in
the metal layers alone, and decap in the free sites. Spares and decap are
added by the layout flow and count in no cell goal. The cell counts of this
document and of the limits are synthesis counts.

Spare groups
~~~~~~~~~~~~

The spares stand in groups, taken from the kinds that release 1.2's range
error ECO was built from: a register of the design's own kind, two-input
gates, inverters, the AND-OR and OR-AND gates that the window compare came
out as, a multiplexer for a hold or select term, an exclusive OR for a
compare, and a buffer for a net that is already at its fanout limit. The
make-up of a group is a setting of each level.

.. list-table:: One spare group
   :header-rows: 1

   * - cell
     - engine
     - top
     - inputs
   * - ``sg13g2_sdfrbpq_1`` (scan flop with reset)
     - 1
     - 1
     - ``D`` and ``SCD`` low, ``CLK`` on a ``core_clk`` leaf, ``RESET_B``
       and ``SCE`` on the spare trees
   * - ``sg13g2_sdfrbpq_1`` on ``ahb_clk``
     - none
     - 2 in a group within 150 um of an ``ahb_clk`` register
     - as above, on an ``ahb_clk`` leaf and the ``ahb_rst_n`` spare tree
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - 1 each
     - low
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
       ``sg13g2_xor2_1``, ``sg13g2_buf_1``
     - 1 each
     - 1 each
     - low
   * - ``sg13g2_tielo``
     - 3
     - 3
     - drive the low inputs (24 at the engine, 19 or 23 at the top), at
       most 8 each

An engine group is 15 cells on two rows, about 28 um wide, and a top group
12 cells, about 26 um wide (14 cells and 42 um with the ``ahb_clk``
flops). Every input other than a flop's clock, reset and scan enable is
tied through the group's own tie cells, so that freeing an input is a cut
in a routed wire and never a change inside a cell. Every output drives a
net of its own, named after the cell with ``_out`` appended and without
loads, so that the workload simulation records activity on it. Cells are
named ``spare_gNN_KIND_K`` and ``spare_gNN_tie_lo_K``
(``spare_g07_nand2_1``, ``spare_g06_ahb_sdfrbpq_0``), so that a sign-off
table can list them all as ``spare_*``.

The groups are placed in the placement stage, after global placement and
scan stitching, once the first repair has buffered the long wires and every
cell is legalized, and before timing repair and the clock tree. Every logic
cell must have a group within 150 um of it after placement. The groups are
found by a greedy cover of the legalized cells on 10 um bins: each group
goes to the bin that reaches the most bins of logic that no group reaches
yet, until every bin is reached, and a group that only reaches bins that
others reach too is dropped. Any bin may hold a group, with or without logic
of its own, since a fence can hold logic whose nearest free rows are empty.
The cover reaches 130 um at the engine and 140 um at the top, and what is
left to 150 um covers the bin (up to 7 um), a shift of up to two rows where
a narrow channel needs it, and the cells that timing repair adds and
legalization moves later. Cells that still end up out of reach after timing
repair (at the top, buffers in the strips that held no logic before) are
covered by further groups in the same way, after which timing is repaired
again, for up to three rounds.

A group keeps 3 um from every SRAM, 80 um from an engine's west and east
edges and 20 um from its other edges, and 20 um east and west of every
fence. This keeps the groups off the buses that enter the engines and run
beside the dispatcher's fences, where global routing is tightest. It stays
out of the fences and hard blockages. Soft blockages do not keep it out,
because repair places logic there that needs a group too. The spares are
fixed once placed, so that no later stage moves them. Repair must leave the
combinational spares, the tie cells and the tie nets as built, so they are
marked dont_touch. The spare flops are not, since the tree builder stops on
a dont_touch register that it must connect. The placement stage checks all
of this, the spare trees below and the 150 um rule, and stops if one fails.

Our aim was about 2% of each level's cells, and at 130 um the engine's
groups come to 1.7% of its synthesized cells. The top misses 2% because of
where its logic stands. It is spread at a density of 0.45 over its 690 um
west column, and the SRAM channels and the strips beside the engines hold
logic and the buffers of long wires, so the 150 um rule needs about 70
groups there. 2% of the top's cells (about 310) would pay for only about 25
groups of 12 cells, which would leave much of its logic far beyond 150 um.
We keep the rule, since a fix can only use spares that its logic reaches
without long wires, and give the top the smaller group of one cell of each
kind. That brings its share from 8.0% (73 groups of 17 cells in the first
trial) to 5.3%.

.. list-table:: Spare groups of release 1.3 (development build at d0be637, rebuilt exactly by the release run)
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - share of the placed cells
     - farthest logic cell from a group
   * - engine
     - 20
     - 300
     - 1.56% of 19,271 (1.68% of the 17,898 synthesized)
     - 132.1 um
   * - top
     - 68
     - 822
     - 3.87% of 21,247 (5.32% of the 15,442 synthesized)
     - 148.6 um

Spare flops
~~~~~~~~~~~

A spare flop is a register of its clock from the start. Its ``CLK`` is
connected to the root net before the tree is built, so the tree builder
gives it a place on a leaf like any other register, within the leaf size
that the kit's fanout limit of 8 sets. A flop hung on a leaf later would
break that limit on a full leaf and the leaf's balance, and sign-off times
every register, so the spare flops are clocked now.

Its reset and scan enable cannot be added later either, because the reset
and ``scan_en`` trees are also built with eight loads a leaf, and nearly
all of their leaves are full. The spare flops therefore get buffer trees of
their own in the placement stage, built like the reset trees: one on the
level's core reset, one on ``ahb_rst_n`` at the top, and one on
``scan_en`` for every spare flop of both clocks. The core reset is the one
that clears the most ``core_clk`` registers, the engine's ``core_rst_n``
input and the top's reset synchronizer output. Each tree starts with a
root buffer beside the driver of the net that feeds the level's own tree,
which then has two loads. The leaves are ``sg13g2_buf_8``, since a leaf
gathers flops from groups some hundred um apart, and the levels above are
``sg13g2_buf_16``. The trees are rebuilt whenever a round adds groups, and
are fixed (dont_touch) like the reset trees. At the top the levels above
the leaves span the die, and as built they left up to 0.79 ns of slew at
the buffers' inputs against the limit of 0.6 ns. The placement stage there
repairs the trees' wires before it fixes them, with every other net held
for that call, and the repeaters take the tree's name. Every net of a tree
stays within 8 loads, and the top's core reset and scan enable trees hold
more repeaters (49 and 25) than buffers of their own.

.. list-table:: Spare trees of release 1.3
   :header-rows: 1

   * - level
     - tree
     - flops
     - buffers
   * - engine
     - ``spare_reset`` (``core_rst_n``)
     - 20
     - 5
   * - engine
     - ``spare_scan_enable``
     - 20
     - 5
   * - top
     - ``spare_reset`` (reset synchronizer output)
     - 68
     - 73
   * - top
     - ``spare_scan_enable``
     - 74
     - 43
   * - top
     - ``spare_ahb_reset`` (``ahb_rst_n``)
     - 6
     - 2

A spare flop is cleared by its reset like every other register, loads the
low ``D`` in functional mode and shifts the low ``SCD`` in scan shift, and
its output drives nothing. It is on no scan chain, so the chain lengths stay
as planned. The project's own checks name ``spare_*`` flops: the floorplan
check requires them off the chains and on ``scan_en``, the fanout check
requires them unloaded and leaves them out of the design's counts, the
stage balance check gives them no stage, and the scan shift check fails a
chain that holds one. A spare flop has no data path, so it makes no clock
domain crossing, and the ``ahb_clk`` spares share the ``scan_en`` tree that
the register file's chain already uses.

Decap
~~~~~

Decap (``sg13g2_decap_8`` and ``sg13g2_decap_4``) is placed into the free
sites at the start of the routing stage, before detailed routing. The kit's
decap cells placed after routing break its Metal1 spacing rule beside some
cells, and placed before, the router works around them. Two shares of the
free sites are left empty. A box 15 um around each spare group holds no
decap, so a fix that uses a group can also place new cells beside it. That
leaves about 500 um2 of free sites a group, room for about 40 small cells
of 12 um2, so that each level's groups together have room for more than
release 1.2's ECO of 402 cells. Along each row one decap in four is left
out, so that the ECO stage's repair and a later placement fix find free
sites near every cell. The rest is filled with plain fill cells, as before.
The final netlist leaves decap out, as it leaves out fill.

.. list-table:: Decap of release 1.3
   :header-rows: 1

   * - level
     - ``decap_8``
     - ``decap_4``
     - decap area (um2)
     - free sites with decap
     - left empty by spares
     - left empty along rows
     - utilization without and with decap
   * - engine
     - 8,336
     - 1,727
     - 118,408
     - 64.5%
     - 4.8%
     - 21.1%
     - 63.0%, 86.9%
   * - top
     - 156,634
     - 3,864
     - 2,017,421
     - 72.0%
     - 3.0%
     - 23.9%
     - 13.2%, 75.7%

The utilization counts the placed standard cells (spares, tree and repair
buffers included, decap as stated) against the rows, without the macros and
engines, so the top's figure is far below its starting utilization of 52%.
Decap leaks little: at the typical corner a
``sg13g2_decap_8`` leaks 0.8 nW, about 0.13 mW for all of the top's decap.

Metal-only ECO on spares
~~~~~~~~~~~~~~~~~~~~~~~~

A fix after tape-out starts from a copy of the released final layout,
fill included, and changes only routed wires. Cells, their places and every
layer below Metal1 (Activ, GatPoly, Cont) stay as they are. The layers that
change are Metal1 to Metal5 and the vias between them (Via1 to Via4). The
router's signal layers are Metal2 to Metal5, and Metal1 changes only where
the router reaches a pin, since a spare's inputs are freed by cutting a
routed tie wire and not inside the cell. The top's TopMetal1 and TopMetal2
carry only power and do not change.

1. The logic of the fix is mapped onto spares of the nearest groups, with
   the spare buffer where a net is already at 8 loads.
2. Each spare input that the fix uses is taken off its tie net, whose wire
   to that pin is removed, and joins its new net. The tie cell keeps its
   other pins. A spare output joins the net it now drives.
3. A spare flop already has its clock leaf, its reset and its scan enable
   from the spare trees, so none of these change. Its ``D`` is cut from the
   tie and joins the fix's logic.
4. The spare flop joins the nearest chain of its clock (chain 23 for an
   ``ahb_clk`` flop): its ``SCD`` is cut from the tie and takes the
   previous flop's ``Q``, and its ``Q`` goes to the ``SCD`` of the next.
   That chain grows by one flop, and the chain table and the scan shift
   check follow.
5. The touched nets are routed again incrementally and checked, and fill
   stays where it is.

The fix has a sign-off configuration of its own, with the level's limits and
a ``[frozen]`` table that holds everything but those metal layers:

.. code-block:: toml

   [frozen]
   start = "build/rast_engine_eco/start.def"  # the released final DEF
   keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
   layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]

``base_layers`` holds the cells and their places, fill included, and
``clock_tree`` holds the tree's cells, places and sinks, which a fix on
spares leaves as they are because the spare flops are sinks already. A
spare keeps its name, so no ``except`` entry is needed. The script of the
fix comes with the fix.

The figures of this section come from the development build at d0be637,
whose layouts the release run rebuilt exactly. Both levels route without
global routing overflow or router violation (``runs/respin_1_3.rst``).

Resets
------

Both resets are active low and asserted asynchronously.

``core_rst_n`` is released through ``reset_sync`` in ``core_clk``, and
``scan_mode`` bypasses the synchronizer. A core reset alone empties every
buffer, clears the error bits, the band count and every engine bitmap, drops
``fmt_band_valid``, and holds ``prim_ready`` and ``fmt_rvalid`` low until the
synchronizer releases. A formatter request while the core is in reset gets
no data. The register file keeps its contents. In the first cycle after
release the stream is ready, and the receiver waits for ``prim_first`` as
above. The engines take the synchronizer's output as their ``core_rst_n``.

``ahb_rst_n`` is released by the fabric synchronously to ``ahb_clk``, as
AHB-Lite's HRESETn is, so the register file takes it directly and its
release is timed as a recovery check. A register reset alone returns
CONTROL to zero and itself clears no error bit. A clear that the core has
already taken completes, and one it has not taken is dropped, so each bit
named in a clear that meets a register reset is either cleared or kept. The
clear mask is held by flops outside the register reset, so it stays stable
while its request is still crossing.
The core keeps its error bits and finishes the band it is on. A transfer in
the first cycle after ``ahb_rst_n`` rises is taken like any other.

.. list-table:: A reset of one clock domain alone
   :header-rows: 1

   * - part
     - core reset
     - register reset
   * - stream receiver, setup, store, binner
     - emptied, the band being received is lost
     - keep running
   * - dispatcher, engines, band writer
     - emptied, bitmaps cleared
     - keep running, the band in progress is finished
   * - read port and finished bands
     - emptied, ``fmt_band_valid`` low
     - keep running
   * - error bits and band count
     - cleared
     - kept
   * - CONTROL
     - kept
     - cleared
   * - clear handshake
     - waits for the core's release
     - ended

Verification figures
--------------------

The benches print these figures as ``FIGURE`` lines, which sign-off holds
to their limits. The record latency, the whole-tile cost and the read latency
are also checked exactly by the benches themselves.

.. list-table::
   :header-rows: 1

   * - figure
     - bench
     - measured as
     - required
   * - ``record_latency``
     - engine
     - cycles from a record's acceptance to the earliest drain that still
       shows its first run
     - ``RECORD_LATENCY``, at most 10
   * - ``tile_cycles``
     - engine
     - cycles from the acceptance of a record that covers the whole tile to
       the acceptance of the record waiting behind it
     - ``1,024 / LANES``
   * - ``lanes``
     - engine and top
     - ``LANES``
     - 4 or 8
   * - ``read_latency``
     - top
     - cycles from ``fmt_req`` to ``fmt_rvalid``
     - 4, at most 5
   * - ``band_cycles``
     - top
     - mean cycles per band over the sustained run, formatter at full rate
     - at most ``20,800 / LANES``
