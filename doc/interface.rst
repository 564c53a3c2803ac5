KOWARI-RAST interface
=====================

KOWARI-RAST has three functional ports at its top level. The parser sends
primitives on a valid/ready stream at the west edge, a host reaches the
registers through an AHB-Lite port beside it, and the modulator formatter
reads finished bands through a fixed-latency read port at the east edge.
Inside the top, each of the four engines takes commands from the dispatcher
on its west edge and hands drained rows to the band writer on its east edge.
This document gives what every one of these ports and every register shows,
cycle by cycle, and what happens wherever two requests meet on one address or
resource. The formats of beats, records and bitmap words and the arithmetic
are given in the KOWARI-RAST specification.

Every signal is sampled at the rising edge of its clock. Cycle ``n`` is the
clock period in which a signal is seen at the port, and a register loaded at
the edge that ends cycle ``n`` shows its value in cycle ``n + 1``. On a
valid/ready pair a transfer happens in every cycle in which both are high.
The sender holds valid and its data unchanged from the cycle it raises valid
until the transfer. Every output of the top leaves a register, so no ready at
the top depends on the valid of the same cycle.

Top-level ports
---------------

.. list-table:: Top-level ports
   :header-rows: 1
   :widths: 26 8 12 54

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - in
     -
     - core clock, 115.2 MHz
   * - ``core_rst_n``
     - in
     - none
     - core reset, active low, asserted asynchronously and released inside
       through a two-stage synchronizer
   * - ``ahb_clk``
     - in
     -
     - register port clock, 50 MHz, asynchronous to ``core_clk``
   * - ``ahb_rst_n``
     - in
     - ``ahb_clk``
     - register reset, active low, asserted asynchronously and released
       synchronously to ``ahb_clk`` by the fabric
   * - ``prim_valid``
     - in
     - ``core_clk``
     - a beat is offered
   * - ``prim_ready``
     - out
     - ``core_clk``
     - the receiver takes the beat offered in this cycle
   * - ``prim_data[63:0]``
     - in
     - ``core_clk``
     - beat 0 or beat 1 of a primitive
   * - ``prim_first``
     - in
     - ``core_clk``
     - high on beat 0 of the first primitive of every band, low on every
       other beat
   * - ``fmt_band_valid``
     - out
     - ``core_clk``
     - a finished band is readable
   * - ``fmt_band_release``
     - in
     - ``core_clk``
     - one-cycle pulse that ends the band being read
   * - ``fmt_req``
     - in
     - ``core_clk``
     - read request
   * - ``fmt_addr[8:0]``
     - in
     - ``core_clk``
     - word address of the request
   * - ``fmt_rvalid``
     - out
     - ``core_clk``
     - ``fmt_rdata`` holds the word of the request made four cycles before
   * - ``fmt_rdata[63:0]``
     - out
     - ``core_clk``
     - read data, zero in every cycle without ``fmt_rvalid``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hready``
     - in
     - ``ahb_clk``
     - AHB-Lite address phase, with the bus's HREADY as ``ahb_hready``
   * - ``ahb_hwdata[31:0]``
     - in
     - ``ahb_clk``
     - AHB-Lite write data
   * - ``ahb_hreadyout``
     - out
     - ``ahb_clk``
     - low in the wait state of a read, high otherwise
   * - ``ahb_hresp``
     - out
     - ``ahb_clk``
     - always low (OKAY)
   * - ``ahb_hrdata[31:0]``
     - out
     - ``ahb_clk``
     - read data, defined in the cycle in which a read completes
   * - ``scan_mode``
     - in
     - none
     - test mode, low in functional operation
   * - ``scan_en``
     - in
     - none
     - scan shift enable, low in functional operation
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - both
     - scan chains 0 to 15 pass through the engines (engine ``k`` has chains
       ``4k`` to ``4k + 3``), chains 16 to 22 are the top's ``core_clk``
       chains and chain 23 is its ``ahb_clk`` chain

Primitive stream
----------------

A primitive is two beats, beat 0 and then beat 1, and a band is a sequence
of pairs that ends with a pair whose beat 1 has last-in-band set. The parser
raises ``prim_first`` on beat 0 of the first pair of every band, even when
that pair is a null pair that closes an otherwise empty band. Beats may
follow each other in every cycle, and the receiver takes at most one beat a
cycle.

The parser clips every primitive to its clipping window,
``[-h - 16, 16,384 + h + 16]`` for x and ``[-h - 16, 512 + h + 16]`` for y in
sixteenths of a pixel, where ``h`` is the larger of ``hx`` and ``hy``, for a
round aperture as well. The block tests every shape against this window, and
both edges belong to it. A shape is out of window when any of ``sx``,
``ex``, ``sy`` and ``ey`` lies outside it, so with ``h = 40`` an x of -56 is
inside and -57 is out. Round and rectangular apertures, moves and flashes are
tested alike, and the test reads the coordinates and not the bounding box,
so an out-of-window flash that would paint nothing still counts. Such a shape
takes its store index and passes its last-in-band flag on like any other, but
it paints nothing, appends to no bin and sets the sticky range error (ERROR
bit 3).

``prim_ready`` is low while setup cannot take a primitive, while both store
buffers hold a closed band (the input side has closed band ``n + 1`` while
band ``n`` is still being dispatched), and while the core is in reset. It can
fall between the two beats of a primitive.

In step, the receiver counts beats in pairs and checks ``prim_first``. It
must be high on beat 0 of a band's first pair and low on every other beat. A
beat that breaks the rule sets the sticky framing error (ERROR bit 2). A beat
with ``prim_first`` low where it should be high is taken as usual. A beat
with ``prim_first`` high where it should be low drops a beat 0 already taken
for the current pair, closes the current band as a null pair with
last-in-band would, and is taken as beat 0 of the next band's first pair.
After every core reset the receiver is out of step. It then takes every beat
with ``prim_ready`` high and discards it, until a beat with ``prim_first``
high, which it takes as beat 0 and from which it is in step again. Beats
discarded while out of step set no error.

Within a band, each pair has the following outcome.

.. list-table:: Outcome of a pair in its band
   :header-rows: 1

   * - pair
     - store index
     - painted
     - error bits set
     - last-in-band
   * - 1st to 256th shape, inside the window
     - 0 to 255 in stream order
     - yes, unless empty or its bin was full
     - bin overflow (bit 0) if a bin was full
     - closes the band
   * - 1st to 256th shape, out of window
     - 0 to 255 in stream order
     - no, and it takes no bin entry
     - range (bit 3)
     - closes the band
   * - 257th and later shape, inside or out of window
     - none, dropped
     - no
     - store overflow (bit 1) only
     - closes the band
   * - null pair
     - none
     - no
     - none
     - closes the band

A null pair without last-in-band has no effect, and its coordinates are never
tested. An empty shape (``xf > xl`` or ``yf > yl``) takes its index and
appends nothing. A shape past the 256th is dropped before the window test, so
it never sets the range error. An out-of-window shape never appends to a bin,
so it cannot cause a bin overflow. A beat 0 that the framing rule drops and
the beats discarded while out of step are never tested, so they set no range
error whatever coordinates they carry. The next band starts at index 0
whatever the band before held, so a long band can never stall the stream.

Formatter port
--------------

A request in cycle ``n`` with address ``a`` is answered in cycle ``n + 4``
with ``fmt_rvalid`` high and the word ``a`` of the readable band on
``fmt_rdata``. Requests may come in every cycle, in any order of addresses
and with repeats, so the formatter can read a whole band of 512 words in 512
cycles. A request that is not served leaves ``fmt_rvalid`` low and
``fmt_rdata`` zero in cycle ``n + 4``.

``fmt_band_valid`` rises when a finished band becomes readable, and the
formatter ends the band with a one-cycle ``fmt_band_release`` in a cycle
``c`` in which ``fmt_band_valid`` is high. A request is served when
``fmt_band_valid`` is high in its cycle and no release was taken in the
cycle before. The cycles around a release run as follows, whether or not the
next band is already finished.

.. list-table:: Cycles around a release in cycle c
   :header-rows: 1

   * - cycle
     - ``fmt_band_valid``
     - a request in this cycle
     - a release in this cycle
   * - ``c``
     - high
     - served from the released band
     - taken
   * - ``c + 1``
     - high
     - not served
     - ignored
   * - ``c + 2``
     - low
     - not served
     - ignored
   * - ``c + 3`` and later
     - rises in ``c + 3`` when the next band is already finished, else low
       until the next band is readable, then high
     - served while ``fmt_band_valid`` is high
     - taken while ``fmt_band_valid`` is high

Requests made in cycles ``c - 3`` to ``c`` are still answered in cycles
``c + 1`` to ``c + 4``, after ``fmt_band_valid`` has fallen. Between any two
bands ``fmt_band_valid`` is low for at least one cycle, so a rising
``fmt_band_valid`` always marks a new band.

Register port
-------------

The register file is an AHB-Lite slave on ``ahb_clk`` with 32-bit data. It
takes a transfer in an address phase with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` high (NONSEQ or SEQ). Writes have no wait state and reads
have one.

.. list-table:: Transfer timing, address phase in cycle k
   :header-rows: 1

   * - transfer
     - data phase
     - ``ahb_hreadyout``
     - effect
   * - write
     - cycle ``k + 1``
     - high
     - the register is written at the edge that ends cycle ``k + 1``
   * - read
     - cycles ``k + 1`` and ``k + 2``
     - low in ``k + 1``, high in ``k + 2``
     - the value is sampled at the edge that ends cycle ``k + 1`` and shown
       on ``ahb_hrdata`` in ``k + 2``
   * - IDLE or BUSY, selected
     - cycle ``k + 1``
     - high
     - none

``ahb_hresp`` is OKAY for every transfer. Only 32-bit transfers
(``ahb_hsize`` = 2) at word addresses are defined. Any other size or
alignment is answered with the same timing and OKAY, and what it leaves in
the registers is not specified. The register file decodes
``ahb_haddr[11:2]``. An unmapped address reads zero and a write to it
changes nothing. Bits that the map below does not name read zero, and writes
to them and to read-only registers change nothing.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 14 36 16 24

   * - address
     - name
     - bits
     - access
     - reset value
   * - 0x000
     - ID
     - 7:0 lanes, 15:8 engines, 31:16 0x4B52
     - read
     - 0x4B52_0408
   * - 0x004
     - CONTROL
     - 0 hold, the dispatcher starts no new band
     - read/write
     - 0
   * - 0x008
     - STATUS
     - 0 a band is being painted, 1 a band is readable
     - read
     - 0
   * - 0x00C
     - ERROR
     - 0 bin overflow, 1 store overflow, 2 stream framing, 3 range
     - read, write 1 to clear
     - 0
   * - 0x010
     - BAND_COUNT
     - 15:0 bands made readable since the core reset
     - read
     - 0

The lanes field of ID is ``LANES`` of ``rast_pkg``, so ID reads 0x4B52_0404
in a build with 4 lanes. CONTROL is the only register held in the register
file. STATUS, ERROR and BAND_COUNT are held in the core and read through
synchronizers, and the reset values above are what they show after a core
reset.

STATUS bit 0 is high from the cycle in which the dispatcher starts a band
until the band is finished, and stays high while two bands overlap. Bit 1 is
``fmt_band_valid``. BAND_COUNT counts the rising edges of ``fmt_band_valid``
and wraps from 65,535 to 0. It crosses in Gray code, so a read always
returns a count that the core held.

A change in the core shows in every read that samples at least three
``ahb_clk`` cycles after it, and a read that samples earlier returns the old
or the new value of each STATUS and ERROR bit and the old or the new count.
The core sets the range error while the shape passes through setup, at
least three ``core_clk`` cycles after the shape's beat 1 was taken and always
before its band becomes readable. A read of ERROR that samples three or more
``ahb_clk`` cycles after ``fmt_band_valid`` rises for the band therefore
shows it, unless a clear has removed it since.
A write of CONTROL reaches the core within three ``core_clk`` cycles after
the edge that ends its data phase. The dispatcher samples hold only when it
is about to start a band. With hold set, the band in progress and its
drains finish, the stream is taken until both store buffers are full, and
the formatter reads and releases as usual.

The error bits are set in the core by the events given under Primitive
stream and stay set until a clear or a core reset. A write to ERROR starts a
clear of those of bits 0 to 3 written as one, and bits written as zero are
left alone. A write with bits 3:0 all zero starts no clear. The range error
is cleared like the others, through the same
handshake and within the same bounds. The register file raises a request
level with those bits held stable beside it, the core clears them in one
``core_clk`` cycle and raises an acknowledge, and both levels return to
zero. A write to ERROR while a clear is in progress is merged into the next
clear, which starts when the one in progress has returned to zero. Every
write that is merged adds its bits, so the next clear names the union of
them. No write is lost, and no bit is cleared that no write named. A clear
shows in ERROR within 8 ``ahb_clk`` cycles after the edge that ends its
write's data phase, and a merged clear within 24 cycles after its own
write, while the core is out of reset.

A core reset alone does not end a clear. From its assertion the core holds
its side of the handshake idle, and the register file goes on as it would
with a slow core: a clear in progress waits, a write during the reset
starts or merges as usual, and the core performs what is pending after its
release. The reset has cleared every error bit by then, so these clears
only meet errors raised after the release. We count from the first
``core_clk`` cycle in which ``prim_ready`` is high after the reset.

- A bit that none of these clears names is never cleared by them.
- An error raised 24 ``ahb_clk`` cycles or more after that cycle stays set
  until the next clear.
- An error raised earlier, whose bit one of these clears names, may be
  cleared or kept.

The last case cannot be narrowed at the ports. Whether the clear that was in
progress is performed once more after the release depends on whether its
acknowledge had crossed to the register file before the reset fell, which
is a matter of the phase between the two clocks and not of any port's
timing.

Engine ports
------------

.. list-table:: Engine ports
   :header-rows: 1
   :widths: 34 8 58

   * - port
     - dir
     - meaning
   * - ``core_clk``
     - in
     - core clock
   * - ``core_rst_n``
     - in
     - the top's synchronized core reset, asserted asynchronously and
       released synchronously to ``core_clk``
   * - ``rec_valid``, ``rec_ready``
     - in, out
     - command handshake
   * - ``rec_drain``
     - in
     - high for a drain command, whose record and group fields are ignored
   * - ``rec_data[127:0]``
     - in
     - record. The dispatcher sends ``hy`` (bits 104:93) and bit 127 as
       zero, and the engine reads neither.
   * - ``rec_tile[4:0]``
     - in
     - tile column of the command
   * - ``rec_group_first[2:0]``, ``rec_group_last[2:0]``
     - in
     - 4-row group span ``gf``, ``gl`` of a record
   * - ``rec_band``
     - in
     - band bit, returned with the drained rows
   * - ``row_valid``, ``row_ready``
     - out, in
     - row handshake
   * - ``row_data[31:0]``
     - out
     - bit ``i`` is pixel ``32 t + i`` of the row, for tile ``t``
   * - ``row_tile[4:0]``, ``row_index[4:0]``, ``row_band``
     - out
     - tile column and band bit of the drain, and the row's index
   * - ``scan_mode``, ``scan_en``
     - in
     - test mode and scan shift enable, low in functional operation
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - the engine's four ``core_clk`` scan chains

A record accepted in cycle ``a`` whose tile holds ``R`` of its runs (the
KOWARI-RAST specification, section Runs) has its run ``j`` written into the
bitmap in cycle ``a + RECORD_LATENCY + j``, for ``j`` from 0 to ``R - 1``.
The engine holds ``rec_ready`` low while it could not keep this schedule. A
record that is already waiting is accepted in cycle ``a + R``, so its first
run follows the last run of the record before with no gap, and a record that
covers the whole tile is followed by the next one after ``1,024 / LANES``
cycles.

A drain accepted in cycle ``d`` reads row ``r`` in cycle ``d + 1 + r`` while
``row_ready`` stays high, or later when the band writer holds it off, and
clears the row as it reads it. The read sees every write made before its
cycle. The rows leave in order 0 to 31, one a cycle while ``row_ready`` is
high, each with ``row_index`` set to its row and with the drain's tile and
band bit. The engine takes no command from cycle ``d`` until its last row
has been handed over, and its bitmap is clear again after a drain that was
accepted no earlier than ``a + RECORD_LATENCY + R - 1`` for the last record
``a``. This is how the dispatcher times every drain. For an earlier drain,
rows are read as above, and whether a run that is written at or after the
read of its row is left in the bitmap for the next drain is not specified.

While ``core_rst_n`` is low, ``rec_ready`` and ``row_valid`` are low and the
bitmap is cleared. ``rec_ready`` rises at the first or a later ``core_clk``
edge after ``core_rst_n`` rises, and the first command is taken like any
other, into a clear bitmap.

Resets at the ports
-------------------

A core reset and a register reset can each come alone, at any time. Each
reset stays low for at least one cycle of its own clock. The core's
synchronizer releases the core at the second rising edge of
``core_clk`` after ``core_rst_n`` rises (the third, if ``core_rst_n`` rises
within the synchronizer's setup window of the first edge). In ``scan_mode``
the synchronizer is bypassed.

.. list-table:: What each reset does at the ports
   :header-rows: 1
   :widths: 16 42 42

   * - port
     - core reset alone
     - register reset alone
   * - stream
     - ``prim_ready`` is low from the assertion until the core is released
       and rises at the next edge, the third after ``core_rst_n`` rises. The
       band being received is lost, and the receiver discards beats until a
       beat with ``prim_first``. A shape lost in setup raises no range error.
     - No effect. The core keeps taking beats and finishes its bands, and
       sets the error bits as usual.
   * - formatter
     - ``fmt_band_valid``, ``fmt_rvalid`` and ``fmt_rdata`` are low from the
       assertion. Requests still in flight, and requests made during the
       reset, are not answered. Every band held in the block is lost, and
       ``fmt_band_valid`` next rises for the first band that is received
       and painted after the reset. A release while it is low is ignored.
     - No effect.
   * - register port
     - No effect on transfers, and CONTROL keeps its value. STATUS, ERROR
       (bit 3 included) and BAND_COUNT read zero once the reset has crossed,
       three ``ahb_clk`` cycles after ``core_rst_n`` falls. A read that
       samples within those three cycles may return any BAND_COUNT value,
       and the old value or zero for each STATUS and ERROR bit. A clear that
       is in progress, or written during the reset, completes once the core
       is released, with the outcome given under Register port.
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY while
       ``ahb_rst_n`` is low, and a transfer in progress is dropped. CONTROL
       returns to zero. A clear in progress ends. The reset clears no error
       bit, the range error included, and each bit that the ended clear named
       is either cleared by the core or kept, depending on how far the
       request had crossed. A transfer in the first cycle after ``ahb_rst_n``
       rises is taken like any other, and a read then returns the core's
       STATUS, ERROR and BAND_COUNT, because the synchronizers on the
       register side are not reset and keep following the core.
   * - engines
     - ``rec_ready`` and ``row_valid`` are low, bitmaps are cleared.
     - No effect.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - An error clear and a new error of the same kind (an overflow, a
       framing break or a range error)
     - The core clears the bits in one ``core_clk`` cycle. An error set in
       that cycle or later leaves its bit set, and one set before it is
       cleared with it. The clear's cycle lies between the write and the
       bound given under Register port, so for an error set in that window
       either outcome is allowed. A range error is set some cycles after its
       shape's beats are taken (see Register port), so a shape taken just
       before the write may still leave bit 3 set after the clear.
   * - A write to ERROR while a clear is in progress
     - Merged into the next clear, as given under Register port. The bits of
       every merged write are cleared, and no other.
   * - A core reset during a clear, or a clear written during a core reset
     - The clear completes after the release. An error raised within 24
       ``ahb_clk`` cycles after ``prim_ready`` rises is cleared or kept if
       the clear names its bit, and kept otherwise. A later one is kept.
   * - A register reset during a clear
     - The clear ends. No bit is cleared by the reset, and each bit that the
       clear named is cleared or kept.
   * - A range error and a core reset
     - The reset clears bit 3 with the other bits. A shape that is still in
       the receiver or in setup when the reset is asserted is lost and sets
       no error after the release. A shape received after the release sets
       the bit as usual.
   * - A range error and a register reset
     - The core sets bit 3 as usual while ``ahb_rst_n`` is low, and the reset
       does not clear it. A read after the reset shows it, with the timing
       given under Register port.
   * - A register read during its update
     - Old or new value of each STATUS and ERROR bit, and the old or the new
       BAND_COUNT, never a mix of the two counts.
   * - A read right after a write to the same register
     - Transfers take effect in bus order. A read of CONTROL whose address
       phase is the write's data phase returns the written value. A clear
       of ERROR shows only after its handshake, within the bound given
       under Register port. A write whose
       address phase is held through a read's wait state does not change
       what the read returns.
   * - A write of CONTROL hold while the dispatcher is about to start a band
     - A band start decided three or more ``core_clk`` cycles after the
       write's data phase sees the new value. An earlier one may see either.
   * - A formatter request in the cycle of a release
     - Served from the released band.
   * - A formatter request in the cycle after a release
     - Not served, even though ``fmt_band_valid`` is still high.
   * - A second release in the cycle after a release, or a release while
       ``fmt_band_valid`` is low
     - Ignored.
   * - A release while the next band is already finished
     - ``fmt_band_valid`` is low in ``c + 2`` and rises in ``c + 3`` for
       the next band.
   * - A release and the next band's first write into the released buffer
     - Cannot meet. The read port's last access to the released buffer is in
       cycle ``c + 1``, and the band writer writes that buffer no earlier
       than ``c + 2``.
   * - A formatter request while the core is in reset
     - Not served.
   * - Two engines draining into one bitmap macro
     - The macro is granted for a whole 32-row drain. Among waiting engines,
       the lowest-numbered one that did not have the last grant of that
       macro wins, and the others hold their rows with ``row_ready`` low
       until it has written its 32 rows in consecutive cycles. The bitmaps
       do not depend on the order.
   * - Two engines draining into the even and the odd macro
     - Both are written in the same cycle.
   * - An append to a full bin
     - Dropped, and the sticky bin-overflow error is set. The record is still
       stored and its appends to other bins are kept, so only the tile whose
       bin was full is painted without it.
   * - A shape past the 256th of a band
     - Dropped with ``prim_ready`` high, and the store-overflow error is set.
       Its last-in-band flag still closes the band. It is dropped before the
       window test, so an out-of-window shape there sets no range error.
   * - An out-of-window shape and a full bin
     - Cannot meet. The shape appends to no bin, so it neither takes an entry
       nor sets the bin-overflow error.
   * - An out-of-window beat 0 dropped by the framing rule, or out-of-window
       beats discarded while out of step
     - No range error. The dropped beat 0 and the discarded beats are never
       tested against the window, and only the broken framing sets its own
       error.
   * - The input side and the dispatcher on the store and bins, the band
       writer and the read port on the bitmaps
     - Cannot meet. Each memory is double-buffered by band, and the two
       sides never hold the same buffer.
   * - A core reset between the two beats of a primitive
     - The primitive and the rest of its band are lost. The receiver
       discards beats until the next ``prim_first``, and the next band is
       taken from its first pair.
   * - A beat in the first cycle after the core reset ends
     - Waits with ``prim_valid`` high until ``prim_ready`` rises, and is then
       taken. It is discarded unless it carries ``prim_first``.
   * - A formatter request in the first cycle after the core reset ends
     - Not served, since no band is readable yet.
   * - A register transfer in the first cycle after ``ahb_rst_n`` rises
     - Taken like any other, with the timing above.
   * - A command in the first cycle after an engine's reset ends
     - Taken when ``rec_ready`` is high, like any other.
   * - A command offered to an engine during its drain
     - Waits with ``rec_valid`` high until the last row has been handed
       over.
   * - A drain offered before the last run of the tile's last record is
       written
     - Never sent by the dispatcher. At the engine's ports, the rows read
       show the writes made before each row's read, and what a later write
       leaves in the bitmap is not specified.
