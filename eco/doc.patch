diff --git a/doc/interface.rst b/doc/interface.rst
index de5cf6e..9a885b7 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -306,7 +306,7 @@ to them and to read-only registers change nothing.
      - 0x4B52_0408
    * - 0x004
      - CONTROL
-     - 0 hold, the dispatcher starts no new band
+     - 0 hold, 1 stop on error
      - read/write
      - 0
    * - 0x008
@@ -326,10 +326,12 @@ to them and to read-only registers change nothing.
      - 0
 
 The lanes field of ID is ``LANES`` of ``rast_pkg``, so ID reads 0x4B52_0404
-in a build with 4 lanes. CONTROL is the only register held in the register
-file. STATUS, ERROR and BAND_COUNT are held in the core and read through
-synchronizers, and the reset values above are what they show after a core
-reset.
+in a build with 4 lanes. ID does not change with CONTROL bit 1, which release
+1.4 added. Software that needs the bit writes it and reads CONTROL back, and
+release 1.3 reads it as zero. CONTROL is the only register held in the
+register file, and ``ahb_rst_n`` resets both of its bits. STATUS, ERROR and
+BAND_COUNT are held in the core and read through synchronizers, and the
+reset values above are what they show after a core reset.
 
 STATUS bit 0 is high from the cycle in which the dispatcher starts a band
 until the band is finished, and stays high while two bands overlap. Bit 1 is
@@ -345,12 +347,6 @@ least three ``core_clk`` cycles after the shape's beat 1 was taken and always
 before its band becomes readable. A read of ERROR that samples three or more
 ``ahb_clk`` cycles after ``fmt_band_valid`` rises for the band therefore
 shows it, unless a clear has removed it since.
-A write of CONTROL reaches the core within three ``core_clk`` cycles after
-the edge that ends its data phase. The dispatcher samples hold only when it
-is about to start a band. With hold set, the band in progress and its
-drains finish, the stream is taken until both store buffers are full, and
-the formatter reads and releases as usual.
-
 The error bits are set in the core by the events given under Primitive
 stream and stay set until a clear or a core reset. A write to ERROR starts a
 clear of those of bits 0 to 3 written as one, and bits written as zero are
@@ -387,6 +383,100 @@ acknowledge had crossed to the register file before the reset fell, which
 is a matter of the phase between the two clocks and not of any port's
 timing.
 
+Hold and stop on error
+----------------------
+
+Both CONTROL bits keep the dispatcher from starting bands. Hold (bit 0)
+stops it outright, and stop on error (bit 1) stops it while any of ERROR
+bits 0 to 3 is set in the core. The bits act only on the start of a band.
+While the dispatcher is stopped, the band in progress and its drains finish,
+the stream is taken until both store buffers are full, and the formatter
+reads and releases as usual. No STATUS bit marks a stopped band, so a host
+sees the stop as CONTROL bit 1 with a nonzero ERROR. With bit 1 at zero the
+block behaves exactly as release 1.3.
+
+Bit 1 is there to keep a band whose primitives raised an error from being
+painted. With bit 1 set, no band starts in a cycle in which an error bit is
+set in the core. Every error sets its bit before the band that raised it can
+first start, whichever of the four errors it is and however late in the
+band's stream, as the KOWARI-RAST specification shows from the pipeline in
+its section Stop on error. Such a band therefore waits, provided bit 1 has
+reached the core by the cycle in which the band could first start. The error
+bits are sticky, so it does not matter whether the error or the write of
+bit 1 came first. A band whose error is cleared, by any clear including one
+already in progress when the error was raised, may start.
+
+The stop holds every band, since the error bits do not say which band raised
+them. Bands received before the error wait as well, a clean band that was
+only waiting for its bitmap buffer included, and so do clean bands received
+after it.
+
+The stop ends in one of four ways:
+
+- A clear leaves no error bit set in the core.
+- Bit 1 is written as zero.
+- A register reset returns CONTROL to zero, and the error bits stay set.
+- A core reset loses every band held in the block and clears the error
+  bits. Bit 1 stays set.
+
+In the first three cases the waiting bands start in order, the one that
+raised the error included. The first of them starts as soon as the core sees
+the stop end, within the bounds in the table below. A core reset is the only
+way to discard a stopped band, and it also loses a finished band that the
+formatter has not read. So a host that wants to drop the stopped bands
+resets the core, and one that wants them painted anyway clears the errors or
+writes bit 1 as zero.
+
+A clear in progress is the case to watch. A clear names bits and not
+errors, so a clear that the host wrote for an older error, and that the core
+performs after a new error has set the same bit, removes the new error too.
+The band that raised it can then start, and no read of ERROR shows the
+error. Any error that the host had not read before writing the clear can be
+removed this way, up to the clear showing in ERROR, and so can one raised
+after a core reset while a clear pending across the reset may still be
+performed (see Register port).
+
+To keep every band with an error from starting, a host should clear ERROR
+only while no band is pending, that is while BAND_COUNT shows every band sent
+on the stream as readable, and hold the parser from then until the clear
+shows in ERROR and bit 1 is set. Stopped bands are first dropped by a core
+reset, which needs no clear, or let start by writing bit 1 as zero with the
+parser already held.
+
+After a framing break, the bands that follow can be received out of step
+with the parser and raise no error of their own. They are stopped only while
+the framing bit is still set.
+
+.. list-table:: Bounds of hold and stop on error, in ``core_clk`` cycles
+   :header-rows: 1
+   :widths: 34 22 44
+
+   * - from
+     - to
+     - bound
+   * - the edge that ends the data phase of a write of CONTROL, or the
+       fall of ``ahb_rst_n``
+     - the core uses the new value of each bit
+     - The cycle that begins at the third rising ``core_clk`` edge after it
+       and every later cycle see the new value. The cycle that begins at the
+       second edge sees the old or the new value, and earlier cycles see the
+       old one.
+   * - an error bit set in the core, at the end of the cycle of its event
+     - no band starts
+     - From the first cycle in which the bit is set. A band may still start
+       in the cycle of the event itself.
+   * - the cycle in which the core performs a clear that leaves no error bit
+       set
+     - the stopped band starts
+     - In the next cycle, the first in which no error bit is set, unless hold
+       or a busy bitmap buffer still keeps it. The core performs the clear
+       before it shows in ERROR, within the bounds given under Register
+       port.
+   * - the release of the core after a core reset
+     - the core uses bit 1 again
+     - From the cycle after ``prim_ready`` first rises, before any error
+       can be set or any band started.
+
 Engine ports
 ------------
 
@@ -513,6 +603,14 @@ the synchronizer is bypassed.
        rises is taken like any other, and a read then returns the core's
        STATUS, ERROR and BAND_COUNT, because the synchronizers on the
        register side are not reset and keep following the core.
+   * - band start
+     - Every band held in the block is lost, the stopped ones included.
+       CONTROL keeps both bits, and the core uses them again within the
+       bound given under Hold and stop on error.
+     - CONTROL returns to zero while the error bits stay set, so the stopped
+       bands start in order, the one that raised the error included. The
+       first starts once the zero has reached the core, within the bound
+       given under Hold and stop on error.
    * - engines
      - ``rec_ready`` and ``row_valid`` are low, bitmaps are cleared.
      - No effect.
@@ -534,7 +632,9 @@ Where requests meet
        bound given under Register port, so for an error set in that window
        either outcome is allowed. A range error is set some cycles after its
        shape's beats are taken (see Register port), so a shape taken just
-       before the write may still leave bit 3 set after the clear.
+       before the write may still leave bit 3 set after the clear. With
+       CONTROL bit 1 set, a band whose error the clear removes may start, as
+       given under Hold and stop on error.
    * - A write to ERROR while a clear is in progress
      - Merged into the next clear, as given under Register port. The bits of
        every merged write are cleared, and no other.
@@ -564,9 +664,39 @@ Where requests meet
        under Register port. A write whose
        address phase is held through a read's wait state does not change
        what the read returns.
-   * - A write of CONTROL hold while the dispatcher is about to start a band
-     - A band start decided three or more ``core_clk`` cycles after the
-       write's data phase sees the new value. An earlier one may see either.
+   * - A write of CONTROL while the dispatcher is about to start a band
+     - The start sees the old or the new value of each bit, as the bound
+       given under Hold and stop on error allows.
+   * - Hold and stop on error both set
+     - Either one stops the dispatcher. Writing one of them as zero starts
+       no band while the other still stops it.
+   * - A write that changes both CONTROL bits
+     - Each bit crosses to the core in a synchronizer of its own, so for at
+       most one cycle the core may use the new value of one bit and the old
+       value of the other. A write that swaps the bits (0b01 to 0b10, or
+       0b10 to 0b01) may therefore show both at zero for that cycle, and a
+       band may start in it although hold or an error would stop it. A host
+       avoids this by writing 0b11 first and the target value after it. Two
+       writes reach the core in bus order, because they are at least one
+       ``ahb_clk`` cycle apart, which is longer than a ``core_clk`` cycle.
+   * - An error event in the cycle in which a band starts, with bit 1 set
+     - The band starts, and the error bit stops the bands after it. The
+       band that starts is never one whose primitives raised the error.
+   * - A clear merged into one in progress while bands are stopped
+     - The bands stay stopped until a clear leaves no error bit set in the
+       core. A bit that only the merged write names is cleared by the next
+       clear, within the bound given under Register port, and the stopped
+       band starts as given under Hold and stop on error.
+   * - A core reset while bands are stopped
+     - The stopped bands are lost, as given under Resets at the ports.
+       Bit 1 stays set, and the core uses it again before any new error can
+       be set, so a band received after the release is stopped by its own
+       error, unless a clear pending across the reset removes that error
+       (see Hold and stop on error).
+   * - A register reset while bands are stopped
+     - The stopped bands start, as given under Resets at the ports. A write
+       of bit 1 after the reset stops only the bands that have not started
+       by the time it reaches the core.
    * - A formatter request in the cycle of a release
      - Served from the released band.
    * - A formatter request in the cycle after a release
diff --git a/doc/specification.rst b/doc/specification.rst
index 6638322..eadd5ad 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -337,7 +337,8 @@ A band passes through three owners, each with a buffer of its own:
 ``band_ctrl`` flips the store and bins when the input side has closed band
 ``n+1`` and the dispatcher has finished band ``n``. It lets the dispatcher
 start band ``n+1`` only when band ``n+1``'s bitmap buffer is free, that is
-once the formatter has released band ``n-1``. The band bit of every command
+once the formatter has released band ``n-1``, and when neither hold nor stop
+on error holds it (see Stop on error). The band bit of every command
 and drained row names the bitmap buffer. A band is finished when all 32
 tiles have been drained and written, and it then becomes readable as soon as
 the formatter has released the band before it.
@@ -533,6 +534,7 @@ gate that opens only in the first data-phase cycle of a read.
 The registers are ID, CONTROL, STATUS, ERROR and BAND_COUNT, and their map
 and reset values are given in the KOWARI-RAST interface, section Register
 port. CONTROL bit 0 (hold) stops the dispatcher from starting a new band,
+and bit 1 (stop on error) does so while an error bit is set in the core.
 STATUS shows whether a band is being painted and whether one is readable,
 ERROR holds the sticky bin-overflow, store-overflow, stream framing and range
 bits (write one to clear), and BAND_COUNT counts the bands made readable since
@@ -542,14 +544,131 @@ start a band.
 Clock crossings
 ~~~~~~~~~~~~~~~
 
-Every crossing between ``ahb_clk`` and ``core_clk`` carries control or
-status only. CONTROL and STATUS levels cross through ``sync_2ff``. The error
-bits are held in the core. Their values cross to the register file through
-``sync_2ff``, the range bit in a synchronizer of its own. A clear is a
-four-phase handshake. The register file raises a request level with the bits
-to clear held stable beside it, the core clears those bits and raises an
-acknowledge, and both return to zero. A write to ERROR while a clear is in
-progress is merged into the next one. The band count crosses in Gray code.
+Every crossing between ``ahb_clk`` and ``core_clk`` carries control or status
+only. Each CONTROL bit crosses in a ``sync_2ff`` of its own (``u_sync_hold``
+and ``u_sync_stop``), reset with the core, so a write that changes both bits
+can reach the core one cycle apart. STATUS crosses through ``sync_2ff`` as
+well. The error bits are held in the core. Their values cross to the register
+file through ``sync_2ff``, the range bit in a synchronizer of its own. A
+clear is a four-phase handshake. The register file raises a request level
+with the bits to clear held stable beside it, the core clears those bits and
+raises an acknowledge, and both return to zero. A write to ERROR while a
+clear is in progress is merged into the next one. The band count crosses in
+Gray code.
+
+Stop on error
+~~~~~~~~~~~~~
+
+With CONTROL bit 1 set, the dispatcher starts no band while an error bit is
+set in the core. We want this to keep a band whose primitives raised an
+error from being painted. The register file holds the bit as
+``stop_on_error`` beside ``hold``, and ``u_sync_stop`` brings it into the
+core as ``stop_sync``. ``band_ctrl`` takes ``band_hold`` as its hold input.
+
+.. code-block:: systemverilog
+
+   assign band_hold = hold_sync || (stop_sync && |core_errors);
+
+Here ``core_errors`` are the sticky bits of ``u_error_flags`` themselves, not
+a copy. So ``band_start`` is ``dispatch_ready && !bitmap_busy[band_bit] &&
+!band_hold``, and no register lies between an error bit and the start. A band
+may start in the cycle of an error's event, but in no cycle in which its bit
+is set. ``band_ctrl``, the dispatcher and ``error_flags`` are those of
+release 1.3, and with bit 1 at zero ``band_hold`` is release 1.3's hold.
+Release 1.4 builds the register, its synchronizer and the gate from release
+1.3's spare cells in the metal layers alone (see Metal-only ECO on spares),
+so these cells keep their spare names.
+
+We now show that every error sets its bit in the core before the band that
+raised it can first start. With bit 1 in the core by then, that band cannot
+start while the bit stays set. A band starts only after ``band_ctrl`` has
+flipped it to the dispatcher. Let ``i`` be the cycle in which setup takes
+the band's last pair, which is the pair with last-in-band or the null pair
+by which the framing rule closes a band. Its record needs nine stages and
+the output register, so it reaches the binner in ``i + 10`` at the earliest.
+The binner closes the band (``band_closed``) in a cycle ``c``, as it takes
+that record if the record appends nothing, or else in the last cycle of its
+appends. The binner takes a record only when no appends are left, or in the
+last cycle of the appends of the record before it, so every append of the
+band falls in ``c`` or earlier. ``input_closed`` is set at the end of ``c``,
+``flip`` is raised in ``c + 1`` at the earliest, and ``dispatch_ready`` is
+set at its end, so the band can start in ``c + 2`` at the earliest, with
+``c >= i + 10``. A stall in setup or the binner, a busy dispatcher or bitmap
+buffer, or hold only moves the start later.
+
+Each error is raised on its own input of ``error_flags``, and its bit is set
+at the end of the first cycle in which that input is high. The margin below
+is the earliest start less the first cycle in which the bit is set. The gate
+needs a margin of zero or more. Each row gives the worst case, an error on
+the last primitive of a band.
+
+.. list-table:: Error against the earliest start of its band
+   :header-rows: 1
+   :widths: 16 40 12 12 10
+
+   * - error
+     - raised
+     - bit set from
+     - earliest start
+     - margin
+   * - bin overflow
+     - in the cycle of a dropped append, ``c`` at the latest
+     - ``c + 1``
+     - ``c + 2``
+     - 1
+   * - store overflow
+     - when the dropped shape's pair leaves the receiver, ``i`` at the
+       latest, since a dropped last pair leaves as setup takes it
+     - ``i + 1``
+     - ``i + 12``
+     - 11
+   * - framing
+     - when a beat that breaks the rule leaves the receiver, or as setup
+       takes the null pair that closes the band, ``i`` at the latest
+     - ``i + 1``
+     - ``i + 12``
+     - 11
+   * - range
+     - as the shape's S2 loads, two setup steps after setup took it,
+       ``i + 2`` at the latest
+     - ``i + 3``
+     - ``i + 12``
+     - 9
+
+The bin overflow is the tight case. The last shape of the band meets a full
+bin in its last tile pair, in ``c``. The close then passes two registers
+(``input_closed`` and ``dispatch_ready``) before the start, and the error
+one, which leaves one cycle of margin. A register added on the gate's path
+would take that cycle, and a second one would let the band start, so the path
+from the error bits through ``band_hold`` to the dispatcher is timed as one
+cycle, with no multicycle exception. The range error moves with setup, so a
+stall there delays the error and the pair alike, and the pair still needs
+seven more steps after it. For a framing break that closes a band, the error
+also comes before the band that begins with the offending beat takes that
+beat. The bits are sticky, so a later start only widens the margins.
+
+A band received out of step after a framing break can raise no error of its
+own (see Stream receiver), so it is stopped only while the framing bit is
+set. After a core reset, ``u_sync_stop`` is released with the core and takes
+bit 1 in its first two cycles, so the core uses it from the cycle after
+``prim_ready`` first rises. The receiver cannot pop a second beat before the
+cycle after that, so no error can be set and no band started without the bit.
+
+That is all the proof gives. With bit 1 set, no band starts in a cycle in
+which an error bit is set, and no band can start before its own errors have
+set their bits. It does not show that the bits stay set for as long as the
+band waits, and a band whose error is cleared, by any clear including one
+already in progress when the error was raised, may start. A clear carries a
+mask of bits and not of errors, and ``error_flags`` performs it in one cycle
+as ``errors <= (errors & ~mask) | new``. A clear written for an older error
+and performed after a new error has set the same bit therefore removes the
+new one too. The band that raised it starts in the next cycle if nothing else
+holds it, and no read of ERROR shows the error. This covers a clear in flight
+when the error is raised and one pending across a core reset, within the
+windows that the interface gives under Register port. The interface gives the
+host's rule for keeping such a band from starting under Hold and stop on
+error. A write of bit 1 as zero and a register reset also let every stopped
+band start, the one that raised the error included.
 
 Engine
 ------
@@ -1185,6 +1304,12 @@ chain that holds one. A spare flop has no data path, so it makes no clock
 domain crossing, and the ``ahb_clk`` spares share the ``scan_en`` tree that
 the register file's chain already uses.
 
+Release 1.4 uses three spare flops and eleven spare gates for stop on error.
+The used flops are registers of the design from then on: they sit on their
+chains, the checks take them from the ECO's list of used spares as design
+flops, and ``spare_g08_ahb_sdfrbpq_1`` (CONTROL bit 1) feeds the new
+synchronizer into the core. Every other spare stays as described here.
+
 Decap
 ~~~~~
 
@@ -1264,20 +1389,22 @@ carry only power and do not change.
    stays where it is.
 
 The fix has a sign-off configuration of its own, with the level's limits and
-a ``[frozen]`` table that holds everything but those metal layers:
+a ``[frozen]`` table that holds everything but those metal layers. Its
+``layers`` names the layers whose wires and vias must not change:
 
 .. code-block:: toml
 
    [frozen]
-   start = "build/rast_engine_eco/start.def"  # the released final DEF
+   start = "build/rast_top/final.def"  # the released final DEF
    keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
-   layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
+   layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
 
 ``base_layers`` holds the cells and their places, fill included, and
 ``clock_tree`` holds the tree's cells, places and sinks, which a fix on
 spares leaves as they are because the spare flops are sinks already. A
-spare keeps its name, so no ``except`` entry is needed. The script of the
-fix comes with the fix.
+spare keeps its name, so no ``except`` entry is needed. Release 1.4's
+scripts are in ``eco/``, and its sign-off configuration is
+``signoff/rast_top_metal_eco.toml``.
 
 The figures of this section come from the development build at d0be637,
 whose layouts the release run rebuilt exactly. Both levels route without
@@ -1293,16 +1420,20 @@ Both resets are active low and asserted asynchronously.
 buffer, clears the error bits, the band count and every engine bitmap, drops
 ``fmt_band_valid``, and holds ``prim_ready`` and ``fmt_rvalid`` low until the
 synchronizer releases. A formatter request while the core is in reset gets
-no data. The register file keeps its contents. In the first cycle after
+no data. Bands stopped by CONTROL are lost with the rest. The register file
+keeps its contents, and ``u_sync_hold`` and ``u_sync_stop`` take CONTROL
+again after the release (see Stop on error). In the first cycle after
 release the stream is ready, and the receiver waits for ``prim_first`` as
 above. The engines take the synchronizer's output as their ``core_rst_n``.
 
 ``ahb_rst_n`` is released by the fabric synchronously to ``ahb_clk``, as
 AHB-Lite's HRESETn is, so the register file takes it directly and its
 release is timed as a recovery check. A register reset alone returns
-CONTROL to zero and itself clears no error bit. A clear that the core has
-already taken completes, and one it has not taken is dropped, so each bit
-named in a clear that meets a register reset is either cleared or kept. The
+CONTROL to zero and itself clears no error bit. Hold and stop on error end
+as soon as the zero has crossed, so a stopped band starts with its error
+bits still set. A clear that the core has already taken completes, and one
+it has not taken is dropped, so each bit named in a clear that meets a
+register reset is either cleared or kept. The
 clear mask is held by flops outside the register reset, so it stays stable
 while its request is still crossing.
 The core keeps its error bits and finishes the band it is on. A transfer in
@@ -1327,8 +1458,11 @@ the first cycle after ``ahb_rst_n`` rises is taken like any other.
      - cleared
      - kept
    * - CONTROL
-     - kept
+     - kept, and taken again by the core after the release
      - cleared
+   * - bands stopped by CONTROL
+     - lost
+     - started, error bits kept
    * - clear handshake
      - waits for the core's release
      - ended
