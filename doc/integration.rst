KOWARI-RAST integration notes
=============================

KOWARI-RAST is handed to the chip as one hardened block, ``rast_top``. It
holds the four raster engines (``rast_engine``), the twelve SRAM macros, its
own clock trees and its own power grid. The chip places it between the Gerber
parser to its west and the modulator formatter to its east, and connects two
clocks, two resets, one supply and one ground, and the test ports. The die is
2,693.92 um square with a core of 2,653.92 x 2,653.56 um (top-19).

Both levels are signed off. The engine passed in ``make signoff`` at commit
87bde6c (engine-7), and the top passed a whole sign-off run at commit 461e91d
on the layout that this ``make signoff`` built (top-19). Every figure below
names the run it comes from, and the records of those runs are in ``runs/``.
What each port shows cycle by cycle is given in the KOWARI-RAST interface,
and the design and its budgets in the KOWARI-RAST specification.

Views
-----

``make handoff`` writes the views of each level, ``rast_engine`` and
``rast_top``, into ``build/handoff/LEVEL/``. The chip needs those of the top.
The engine's views are there for a chip team that times or checks the
hierarchy flat.

.. list-table:: Hand-off views of each level
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - the routed and filled layout, with the kit's cells, the SRAM layouts
       and, at the top, the engine's GDS merged in
   * - abstract LEF
     - outline, signal pins, supply pins and obstructions
   * - Liberty
     - timing models at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
       fast (1.32 V, -40 C), with the block's internal clock latency
   * - netlist
     - the final Verilog netlist with the scan flops and chains, without
       fill cells
   * - SPEF
     - parasitics of the routed layout, one file for each of the slow,
       typical and fast corners
   * - SDC
     - the constraints of each mode (``func`` and ``shift``) with every value
       resolved, so that they stand alone in any timer
   * - SDC read-back
     - each SDC read back in a plain timer with the level's netlist, as a
       check that it stands alone

The kit has no SRAM model at -40 C, so the fast views of the top use the
SRAMs' fast models at -55 C with the cells at -40 C, as sign-off does.

Pins and floorplan
------------------

All signal pins are on the west and east edges, on Metal3, each a
0.72 x 0.20 um shape at the die edge. The block routes its signals on
Metal2 to Metal5 and its power grid on TopMetal1 and TopMetal2 across its
whole area. Its LEF obstructs Metal1 to TopMetal2 over the whole die, so the
chip routes nothing over it. Positions are the pins' centres, measured from
the south edge in the top-19 LEF. The middle of the edge is at 1,346.96 um.

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 10 50 10 30

   * - edge
     - ports
     - pins
     - position (um)
   * - west
     - ``ahb_*`` with ``ahb_clk`` and ``ahb_rst_n``
     - 88
     - 1,047 to 1,276
   * - west
     - ``prim_valid``, ``prim_ready``, ``prim_first``, ``prim_data[63:0]``
     - 67
     - 1,350 to 1,407
   * - west
     - ``core_rst_n``, ``core_clk``
     - 2
     - 1,407 and 1,408
   * - west
     - ``scan_mode``, ``scan_en``, ``scan_in[20:0]``, ``scan_out[20:0]``
     - 44
     - 1,438 to 1,647
   * - east
     - ``fmt_*``
     - 77
     - 1,267 to 1,426

The stream and formatter budgets leave the chip about half a cycle, so the
parser's and the formatter's port registers should sit close to these pins.

Clocks
------

``core_clk`` runs at 115.2 MHz (8.68 ns) and ``ahb_clk`` at 50 MHz (20 ns).
In the ``shift`` mode both clock pins run at 25 MHz (40 ns). The block has no
generated clock and drives no clock out. The ``core_clk`` tree reaches the
top's registers and clock gates, the twelve SRAM clock pins, which hang on
leaves of the register tree, and the clock pins of the four engines, each of
which has its own tree. The ``ahb_clk`` tree drives only the register file
by the west pins.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the clock arrival at the top's own registers, from the
clock pin driven by ``sg13g2_buf_2``, with 5% OCV and the mean of the early
and late arrival at each register. Skew is the latest arrival less the
earliest. The figures are sign-off's own, from the timing tables of top-19
(clock gates are not counted as registers).

.. list-table:: Clock arrival at the top's registers (top-19)
   :header-rows: 1

   * - clock
     - corner
     - registers
     - mean (ns)
     - earliest (ns)
     - latest (ns)
     - skew (ns)
   * - ``core_clk``
     - slow
     - 3,653
     - 2.594
     - 2.500
     - 2.776
     - 0.276
   * - ``core_clk``
     - typical
     - 3,653
     - 1.677
     - 1.601
     - 1.788
     - 0.187
   * - ``core_clk``
     - fast
     - 3,653
     - 1.152
     - 1.085
     - 1.230
     - 0.146
   * - ``ahb_clk``
     - slow
     - 93
     - 0.440
     - 0.439
     - 0.443
     - 0.005
   * - ``ahb_clk``
     - typical
     - 93
     - 0.278
     - 0.277
     - 0.280
     - 0.003
   * - ``ahb_clk``
     - fast
     - 93
     - 0.188
     - 0.187
     - 0.189
     - 0.002

The port budgets below count from these means. The registers on ports lie
within 0.094 ns (slow), 0.075 ns (typical) and 0.068 ns (fast) of the
``core_clk`` mean and within 0.002 ns of the ``ahb_clk`` mean, against
limits of 0.5 ns and 0.6 ns (top-19). The worst clock slew at a register is
88 ps at the typical corner. The Liberty views give the earliest and
latest internal clock path of each pin. The flow's views put the mean
latency, without the driving cell, at 2.284 ns slow, 1.501 ns typical and
1.054 ns fast for ``core_clk``, and at 0.345, 0.221 and 0.153 ns for
``ahb_clk`` (views of the layout that top-19 signed off). The chip should
balance the parser's and formatter's registers against the mean.

Engine clock pins
~~~~~~~~~~~~~~~~~

The tree builder balances each engine's clock pin against the latest
internal path of the engine's Liberty view, which leaves the engine's
registers early on average. After the tree, each engine pin is therefore
delayed by ``sg13g2_buf_2`` buffers until the engine's registers, at the
mean latency from the engine's views (1.270 ns slow, 0.812 ns typical and
0.541 ns fast, engine-7), arrive within half a buffer of the top's mean at
the slow corner. Only the slow corner's latency sets the buffers. One
buffer on each engine did it, and the clock tree stage
put the engines' registers at -0.026 to +0.015 ns from the top's mean on
placement parasitics (top-18 layout). The engine's own tree adds a skew of
0.140 ns slow, 0.091 ns typical and 0.069 ns fast among its 2,477 registers
(engine-7).

On the routed layout the engines' 9,908 registers arrive on average within
0.06 ns of the top's 3,653 at every corner. The table comes from a plain
timer that read the sign-off netlists and extracted parasitics of top-19
and engine-7 flat, with sign-off's driving cell and 5% OCV. Its figures for
the top's registers are the same as sign-off's.

.. list-table:: Clock arrival of every register, flat (top-19 and engine-7 parasitics)
   :header-rows: 1

   * - corner
     - top registers, mean (ns)
     - engine registers, mean (ns)
     - engines against the top (ns)
     - all 13,561 ``core_clk`` registers, skew (ns)
   * - slow
     - 2.594
     - 2.621
     - +0.027
     - 0.276
   * - typical
     - 1.677
     - 1.649
     - -0.028
     - 0.197
   * - fast
     - 1.152
     - 1.094
     - -0.058
     - 0.188

Timing by the block's Liberty view does not show this spread. The
project's flat timing check across the hierarchy passed on this layout in
both modes at the slow and fast corners, with at worst 0.327 ns of setup and
0.113 ns of hold slack (top-18 and engine-7, ``make signoff`` at 87bde6c).

Between the two clocks
~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` and ``ahb_clk`` are asynchronous. They meet only in the block's
own crossings, which carry control and status and no data path. Sign-off
found 29 crossings, and every one is listed with its scheme and reason in
the top's sign-off configuration (top-19).

.. list-table:: Clock crossings
   :header-rows: 1
   :widths: 22 46 20 12

   * - direction
     - what crosses
     - scheme
     - crossings
   * - ``ahb_clk`` to ``core_clk``
     - CONTROL hold level
     - two-flop synchronizer
     - 1
   * - ``ahb_clk`` to ``core_clk``
     - request level of the four-phase error clear
     - two-flop synchronizer
     - 1
   * - ``ahb_clk`` to ``core_clk``
     - bits to clear, held stable from before the request rises until the
       acknowledge returns, used only while the synchronized request is high
     - qualified by the request
     - 3
   * - ``core_clk`` to ``ahb_clk``
     - acknowledge level of the error clear
     - two-flop synchronizer
     - 1
   * - ``core_clk`` to ``ahb_clk``
     - sticky error bits and STATUS levels
     - two-flop synchronizer
     - 5
   * - ``core_clk`` to ``ahb_clk``
     - band count in Gray code
     - two-flop synchronizer
     - 16
   * - ``core_rst_n`` to ``core_clk``
     - core reset
     - reset synchronizer
     - 2

The block's constraints bound every path between the two clocks to one
``core_clk`` period (8.68 ns, without clock latency) in both directions and
in both modes, and take no hold check across them. The bound keeps at most
one Gray bit in flight at a capture and lets the held clear bits settle
before the request that qualifies them. The chip must declare no phase or
frequency relation between the clocks. In flat timing it should keep these
bounds as maximum delays, since a declaration of asynchronous clock groups
would remove them. The interface's bounds in clock cycles (a clear shows in
ERROR within 8 ``ahb_clk`` cycles, a CONTROL write reaches the core within
three ``core_clk`` cycles) were tested only with the two clocks at 8.68 ns
and 20 ns, the periods that the testbench applies (top-19).

Resets
------

Both resets are active low and asserted asynchronously. The interface sets
no order between them: each can come alone at any time, and they can be
released in either order. At power-up the chip asserts both.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 43 43

   * - pin
     - release
     - a reset of this domain alone
   * - ``core_rst_n``
     - Asynchronous, and the chip needs no synchronizer of its own. The
       block's two-stage synchronizer releases the core at the second rising
       edge of ``core_clk`` after the pin rises (the third, if the pin rises
       within the setup window of the first). The stream is ready from the
       next edge. The block bounds the wire from the pin to its
       synchronizer to 3 ns.
     - Empties every buffer of the core, clears the engines' bitmaps, the
       error bits and the band count, and loses every band held in the
       block. CONTROL keeps its value and the register port goes on
       answering.
   * - ``ahb_rst_n``
     - Synchronous to ``ahb_clk``, as AHB-Lite's HRESETn is, because the
       register file takes it without a synchronizer. Its release is a
       recovery check within the register port's 11 ns input budget.
     - Returns CONTROL to zero and ends a clear in progress. The core keeps
       its error bits, goes on taking the stream and finishes its bands.

What every port shows during and after each reset alone, including the
outcome of a core reset that meets an error clear, is specified in the
KOWARI-RAST interface, section Resets at the ports, and the cases where a
reset meets a request in its section Where requests meet.

In test mode (``scan_mode`` high) the core reset bypasses its synchronizer
and reaches every ``core_clk`` flop directly, so the tester controls it
cycle by cycle. It is then timed as a recovery check against ``core_clk``
with 10 ns of the 40 ns period (20.7 ns of slack at the slow corner,
top-19). In functional operation ``scan_mode`` must be tied low, because the
release of the core reset would otherwise be asynchronous to ``core_clk``.

Port timing
-----------

Each budget is the share of the period that the chip may use outside the
block, counted from the mean clock arrival at the block's registers (see
Insertion delay and skew). Every input is characterized as driven by
``sg13g2_buf_2`` and every output as loaded with 20 fF. Every output leaves
a register, and the stream and formatter inputs go straight into one. The
register port's address phase passes through its decode into the data-phase
registers. The minimum delay of 0 ns means that an input may change no
earlier than the mean clock arrival.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 36 12 10 21 21

   * - ports
     - clock
     - mode
     - input delay, max / min (ns)
     - output delay, max / min (ns)
   * - ``prim_*``
     - ``core_clk``
     - ``func``
     - 3.9 / 0
     - 3.9 / 0
   * - ``fmt_*``
     - ``core_clk``
     - ``func``
     - 3.5 / 0
     - 4.3 / 0
   * - ``ahb_*`` and ``ahb_rst_n``
     - ``ahb_clk``
     - ``func``
     - 11 / 0
     - 10 / 0
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``core_clk``
     - ``func``
     - 2.0 / 0
     - 2.0 / 0
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``ahb_clk``
     - ``func``
     - 2.0 / 0
     - 2.0 / 0
   * - ``core_rst_n``
     - none
     - ``func``
     - 3 ns at most from the pin to the synchronizer
     -
   * - ``ahb_*``, ``ahb_rst_n``, ``scan_in[20]``, ``scan_out[20]``
     - ``ahb_clk``
     - ``shift``
     - 10 / 0
     - 10 / 0
   * - every other port, ``core_rst_n`` included
     - ``core_clk``
     - ``shift``
     - 10 / 0
     - 10 / 0

``scan_mode`` and ``scan_en`` are held constant in both modes (see Scan).
The formatter's read answers exactly 4 cycles after the request, and the
register port's reads take one wait state and its writes none. At top-19
the worst output left 2.61 ns of setup slack at the slow corner
(``fmt_band_valid``) and 0.161 ns of hold slack at the fast corner
(``ahb_hrdata[22]``).

Power
-----

The block has one power domain with no switching and no retention. The
cells, the SRAMs' ``VDD!`` and ``VDDARRAY!`` pins and the engines all hang on
``VDD`` inside the block. The supply is 1.2 V nominal, and the slow corner
is signed off at 1.08 V.

.. list-table:: Supply pins (top-19 LEF)
   :header-rows: 1
   :widths: 10 90

   * - pin
     - shapes
   * - ``VDD``
     - 44 TopMetal2 straps, 4.0 um wide, every 60 um with lower edges from
       61.9 to 2,641.9 um, each running the whole width from the west edge
       to the east edge
   * - ``VSS``
     - 44 TopMetal2 straps of the same width and pitch, with lower edges from
       31.9 to 2,611.9 um, between the ``VDD`` straps

Each strap is a pin along its whole length. Inside, TopMetal1 straps every
30 um feed the Metal1 rails of the top's cells, Metal5 straps over the SRAMs
meet their Metal4 supply pins, and TopMetal1 meets each engine's Metal5
supply straps.

Static drop
~~~~~~~~~~~

The static drop is computed from the sustained workload's power at the
typical corner, with ideal supplies on the block's TopMetal2 pin shapes.
The 3% limit of each rail is shared out as 1% inside an engine and 2% at the
top, since the drops of the two levels add.

.. list-table:: Static IR drop
   :header-rows: 1

   * - where
     - limit
     - ``VDD``
     - ``VSS``
     - run
   * - inside an engine, from its Metal5 pins
     - 1%
     - 0.246 mV, 0.021%
     - 0.273 mV, 0.023%
     - engine-7
   * - top, from the TopMetal2 pins, worst cell
     - 2%
     - 0.586 mV, 0.049%
     - 0.401 mV, 0.033%
     - top-19
   * - top and engine together, worst engine
     - 3%
     - 0.556 mV, 0.046%
     - 0.583 mV, 0.049%
     - top-18 and engine-7, IR budget check of ``make signoff`` at 87bde6c

By its budget the block takes the whole 3% of each rail, measured from its
pins. By measurement it takes at most 0.586 mV (0.049%) on either rail, so a
chip that holds 3% from its supply to every cell can give its own grid up to
the block's pins about 35.4 mV (2.95%) on each rail at this workload. The
figure assumes every strap at ideal supply along its whole length. A chip
that feeds the straps only at their west and east ends must count the drop
along them, up to 1.35 mm from an end, in its own share. No drop was
computed at the slow corner or for peak current.

Workload power
~~~~~~~~~~~~~~

The sustained workload (``test=workload``, 111.4 us of four bands at full
rate) takes 39.6 mW at the typical corner, about 33 mA from ``VDD``
(top-19). Of that, 31.8 mW is in the macros, that is the four engines at
7.77 mW each and the twelve SRAMs, and 2.69 mW in the top's clock tree. Each
engine is counted with the power of its own random testbench run
(engine-7), not with the activity of the top's workload. The activity comes
from a simulation without cell delays, so glitch power is left out.

Fill and density
----------------

The block fills the gaps in its standard-cell rows with the kit's fill
cells (``sg13g2_fill_1``, ``_2``, ``_4`` and ``_8``) at both levels. It
places no decap cells, because the kit's decap cells break its Metal1
spacing rule beside some cells. It draws no metal, Activ or GatPoly fill.
The GDS is written from the final DEF, which holds no fill shapes, with the
layouts of the kit's cells, the SRAMs and the engines merged in.

Sign-off ran 862 DRC rules at both levels with no violation, but density was
not checked (engine-7, top-19). Density on every layer is therefore the
chip's to close, over the whole block, the engines and the SRAMs included.
Fill that the chip adds also adds wire capacitance that the signed-off
parasitics do not hold. The top's slack of 0.327 ns for setup at the slow
corner and 0.129 ns for hold at the fast corner (top-19) is the margin for
it.

Scan
----

The block has full scan with 21 chains, each in one clock domain and each
running from ``scan_in[i]`` to ``scan_out[i]``. The flops are stitched by
location after global placement, so a chain needs no lock-up latch and no
chain ends on a synchronizer's first stage. The lengths below come from the
scan stitch logs of both levels in the build that top-19 signed off, and the
project's scan shift check passed a pattern unchanged through all 21 chains
(``make signoff`` at 87bde6c).

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - where
     - clock
     - flops
   * - 0 to 3
     - ``u_engine0``
     - ``core_clk``
     - 619, 619, 619, 620
   * - 4 to 7
     - ``u_engine1``
     - ``core_clk``
     - 619, 619, 619, 620
   * - 8 to 11
     - ``u_engine2``
     - ``core_clk``
     - 619, 619, 619, 620
   * - 12 to 15
     - ``u_engine3``
     - ``core_clk``
     - 619, 619, 619, 620
   * - 16 to 18
     - top
     - ``core_clk``
     - 913 each
   * - 19
     - top
     - ``core_clk``
     - 914
   * - 20
     - top, register file
     - ``ahb_clk``
     - 93

That is 13,654 scan flops, 2,477 in each engine and 3,746 at the top.

To shift, the tester holds ``scan_mode`` and ``scan_en`` high and clocks
both clock pins at 25 MHz (40 ns). Every flop then takes its scan input,
every clock gate is open, since their test enable is ``scan_en``, and
``core_rst_n`` drives the core flops' resets directly, so the tester holds
it high while shifting. All chains shift together, and chain 19 sets the
length of a load at 914 x 40 ns = 36.6 us. No chain crosses between the two
clocks, so the tester needs no fixed phase between them. For a capture
cycle the tester lowers ``scan_en`` with ``scan_mode`` still high, and the
functional paths, closed at 8.68 ns, run at the tester's 40 ns.

The tester's budgets are those of the ``shift`` rows under Port timing,
10 ns in and out of each 40 ns period. In ``shift`` top-19 left 7.34 ns of
setup slack at the slow corner and 0.129 ns of hold slack at the fast
corner. In functional operation the scan ports keep a budget of 2 ns, and
``scan_mode`` and ``scan_en`` must be tied low.

The SRAMs' BIST ports are tied off inside the block, so the chip has no
memory test access to them, and scan does not reach them.

Known limits
------------

- Metal density was not checked by DRC and no fill is drawn, so density and
  the timing effect of fill are the chip's (see Fill and density).
- The static drop assumes ideal supplies along every TopMetal2 strap and the
  typical corner's power (see Static drop).
- The top's sign-off times the engines by their Liberty views. Flat timing
  across the hierarchy is the project's own check, and it passed (see
  Engine clock pins).
- ``scan_mode`` and ``scan_en`` are constants in both signed-off modes, so
  their own paths, and capture with ``scan_mode`` high and ``scan_en`` low,
  were not timed at sign-off. The layout's timing repair gave ``scan_en``
  a buffer tree of four levels, timed with 2 ns of input delay at the
  functional period (top-18 layout).
- The release of the core reset is the top's worst setup path, 0.327 ns at
  the slow corner (top-18 and top-19), after a chain of up to 28 repair
  buffers.
- No testbench writes a second error clear while one is in flight, and no
  testbench sets the band count's Gray bits 14 and 15, so BAND_COUNT above
  16,383 bands is untested.
- The interface's cycle bounds across the two clocks were tested only at
  115.2 MHz and 50 MHz (see Between the two clocks).
- The equivalence of the routed netlists with the RTL is proved except for
  166 compare points at the top and 1,279 in the engine, which rest on
  20,000 cycles of random simulation (top-19, engine-7).
- The workload power leaves out glitch power, and counts each engine with
  its own testbench's activity (see Workload power).
