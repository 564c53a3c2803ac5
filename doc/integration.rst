KOWARI-RAST integration notes
=============================

KOWARI-RAST is handed over as one hardened block, ``rast_top``, that holds
the four raster engines, the twelve SRAM macros, its clock trees and its own
power grid. The chip places it between the Gerber parser, which sits to its
west, and the modulator formatter, which sits to its east. The chip connects
two clocks, two resets, one supply and one ground, and drives the test ports
from its scan controller. The block is about 2,680 um square in the plan's
estimate (a core of about 2,640 um with a 20 um margin), and its LEF view
gives the real outline.

The behaviour at every port, cycle by cycle, is given in the KOWARI-RAST
interface, and the design and its derivations in the KOWARI-RAST
specification.

Views
-----

``make`` builds every view from a clean checkout with the installed tools,
from the routed database of each level.

.. list-table:: Views
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the whole block with the engines, the SRAM layouts and the standard
       cells merged in
   * - LEF
     - outline, pins, supply pins and routing obstructions
   * - Liberty
     - timing and power of the block at the slow (1.08 V, 125 C), typical
       (1.20 V, 25 C) and fast (1.32 V, -55 C) corners
   * - netlist
     - the final Verilog netlist with scan chains, two levels deep (top and
       engine)
   * - SPEF
     - parasitics of each level for the slow and fast corners
   * - SDC
     - the block's own constraints for ``func`` and ``shift``, which state
       the port budgets below

Clocks
------

``core_clk`` must run at 115.2 MHz (8.68 ns) for the throughput that the
exposure head needs, and the block is closed at that period at the slow
corner. ``ahb_clk`` is the fabric's 50 MHz clock and is asynchronous to
``core_clk``. The two clocks meet only in the block's own synchronizers, so
the chip declares them asynchronous to each other and needs no exception of
its own. The block has no generated clock and drives no clock out. Its
Liberty view gives the insertion delay of each clock pin, which the chip
balances against the parser's and formatter's registers, since the port
budgets below count from the mean clock arrival at the block's registers.

In ``shift`` both clock pins run at 25 MHz (40 ns).

Resets
------

Both resets are active low and may be asserted asynchronously at any time,
each without the other.

``core_rst_n`` needs no synchronization by the chip. The block releases its
core two ``core_clk`` edges after the pin rises, and takes the stream from
the next edge on. The parser does not need to be reset with the block. After
a core reset the block discards beats until ``prim_first`` marks the start
of a band, so the parser goes on sending and the block joins at the next
band. Bands that were inside the block are lost, and the formatter sees
``fmt_band_valid`` low until the first band received after the reset has
been painted.

``ahb_rst_n`` must be released synchronously to ``ahb_clk``, as AHB-Lite's
HRESETn is, because the register file takes it without a synchronizer. Its
release is timed as a recovery check within the register port's 11 ns input
budget. A register reset returns CONTROL to zero and leaves the core, its
error bits and the band in progress alone.

Power
-----

.. list-table:: Supply pins
   :header-rows: 1

   * - pin
     - voltage
     - layer
   * - ``VDD``
     - 1.2 V
     - TopMetal2 straps
   * - ``VSS``
     - 0 V
     - TopMetal2 straps

The cells, the SRAMs' ``VDD!`` and ``VDDARRAY!`` pins and the engines all
hang on ``VDD`` inside the block, and there is one power domain with no
switching and no retention. The block's static IR drop is at most 3% on each
rail from its pins, 1% inside an engine and 2% at the top. The drop of the
chip's grid up to the block's pins adds to this and is the chip's to budget.
Power is reported at sign-off from the activity of the sustained throughput
run.

Port budgets
------------

Every input is characterized with an ``sg13g2_buf_2`` driving it, and every
output with a 20 fF load. The budget is the share of the cycle that the chip
may use outside the block, counted from the mean clock arrival at the
block's registers. Every output leaves a register placed by its pin, and
every input goes straight into one, except the AHB address phase, which is
decoded first.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``prim_*``
     - ``core_clk``
     - 3.9 ns
     - 3.9 ns
   * - ``fmt_*``
     - ``core_clk``
     - 3.5 ns
     - 4.3 ns
   * - ``ahb_*``
     - ``ahb_clk``
     - 11 ns
     - 10 ns
   * - every port in ``shift``
     - both, at 40 ns
     - 10 ns
     - 10 ns

The formatter's read answers exactly 4 cycles after the request, and the
register port's reads take one wait state and its writes none.

Floorplan pins
--------------

All pins are on the west and east edges, on Metal5, and none on the north or
south edge. The block routes signals on Metal1 to Metal5 and its power grid
on TopMetal1 and TopMetal2 across its whole area, so the chip routes nothing
over it.

.. list-table:: Pin sides
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west, middle
     - ``prim_valid``, ``prim_ready``, ``prim_first``, ``prim_data[63:0]``
     - 67
   * - west, just above the stream
     - ``core_clk``, ``core_rst_n``
     - 2
   * - west, below the stream
     - ``ahb_*`` with ``ahb_clk`` and ``ahb_rst_n``
     - 88
   * - west, above the clocks
     - ``scan_mode``, ``scan_en``, ``scan_in[20:0]``, ``scan_out[20:0]``
     - 44
   * - east, middle
     - ``fmt_*``
     - 78

The parser's and formatter's port registers should sit close to these pins,
since the stream and formatter budgets leave the chip about half a cycle.

Test
----

The block has full scan with 21 chains, each in one clock domain.
``scan_in[15:0]`` and ``scan_out[15:0]`` pass through the engines (engine
``k`` has chains ``4k`` to ``4k + 3``, of about 750 flops each), chains 16 to
19 are the top's ``core_clk`` chains and chain 20 is its ``ahb_clk`` chain.
For shift the tester holds ``scan_mode`` and ``scan_en`` high and clocks
both clock pins at 25 MHz. ``scan_mode`` also bypasses the core's reset
synchronizer, so the tester drives ``core_rst_n`` directly, and every clock
gate is open while ``scan_en`` is high. Capture cycles with ``scan_en`` low
run at the shift rate on the functional paths, which are closed at the far
shorter functional period. In functional operation ``scan_mode`` and
``scan_en`` must be tied low.

The SRAMs' BIST ports are tied off inside the block, so the chip has no
memory test access to them, and scan does not reach them.
