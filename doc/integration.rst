KOWARI-RAST integration notes
=============================

KOWARI-RAST is handed to the chip as one hardened block, ``rast_top``. It
holds the four raster engines (``rast_engine``), the twelve SRAM macros, its
own clock trees and its own power grid. The chip places it between the Gerber
parser to its west and the modulator formatter to its east, and connects two
clocks, two resets, one supply and one ground, and the test ports. The die is
2,595.28 um square with a core of 2,555.04 x 2,555.28 um, the outline of
release 1.1, which release 1.3 keeps. Each engine is 1,281.42 x 427.14 um.

This is release 1.4, commit abcb14e: release 1.3's top with a metal-only
fix, and release 1.3's engine. Release 1.4's figures come from its release
run, ``make signoff`` from a fresh clone of abcb14e (sign-off runs
engine-23 and metal-9, ``--release`` runs engine-24 and metal-10, and the
project's checks in that run), whose layouts equal those of the
development build at a96a8a6 (metal-7). Where the text gives a
figure of release 1.3, which is every figure that the fix leaves as it was,
it comes from release 1.3's development build at d0be637, whose layouts
release 1.3's release run rebuilt exactly and which HEAD's make rebuilds
equal to release 1.3's recorded digests. What each port shows cycle by
cycle is given in the KOWARI-RAST interface, and the design and its budgets
in the KOWARI-RAST specification; release 1.4's versions of both are the
patched copies that ``make metal-patched`` writes.

Release 1.4
-----------

Release 1.4 adds stop on error, CONTROL bit 1, to release 1.3's taped-out
top as a metal-only fix. Every cell, its place, fill, decap and the engines
are release 1.3's; only wires and vias change, and the block's abstract,
pins and timing budgets stay as they are. The fix uses 14 of the top's
spare cells. The engine is release 1.3's and keeps its sign-off.

For the chip's software
~~~~~~~~~~~~~~~~~~~~~~~

CONTROL bit 1 is read/write and resets to zero with ``ahb_rst_n``, like
bit 0 (hold). With bit 1 set, the block starts no band while any ERROR bit
is set in the core. The band in progress and its drains finish, the stream
is taken until both store buffers are full, and the formatter reads and
releases as usual. Bands start again once the errors are cleared, the core
is reset, or bit 1 is written zero. With bit 1 at zero the block behaves
exactly as release 1.3, and ID is unchanged, so firmware tells the releases
apart by writing bit 1 and reading it back (release 1.3 reads it as zero).

.. list-table:: Bounds of stop on error, from the KOWARI-RAST interface, section Hold and stop on error
   :header-rows: 1
   :widths: 40 60

   * - from
     - to
   * - a write of CONTROL
     - the core uses the new bit within three ``core_clk`` cycles, as for
       hold
   * - an error bit set in the core
     - no band starts, from the same cycle
   * - a clear that leaves no error bit set
     - a stopped band may start in the next cycle
   * - ``ahb_rst_n`` alone
     - bit 1 returns to zero and stopped bands start, the error bits stay
       set
   * - ``core_rst_n`` alone
     - every band held in the block is lost and the error bits are
       cleared; bit 1 stays set

A clear names bits, not errors, so a clear in flight also removes a new
error of the same bit, and the band that raised it may then start. A host
that must never paint an errored band clears ERROR only while no band is
pending, and changes bits 0 and 1 in two writes (0b11 first, then the
target), since each bit crosses in its own synchronizer. The interface
gives these cases in full.

For the chip's test program
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three spare flops that the fix uses join the scan chains of their
clocks, so three chains grow by one flop and the test patterns must be
generated again from release 1.4's final netlist. The longest load is
still an engine chain of 550 flops (22.0 us at 40 ns).

.. list-table:: Chains that change (scan shift check on the final netlist)
   :header-rows: 1
   :widths: 12 22 16 16 34

   * - chain
     - clock
     - release 1.3
     - release 1.4
     - flop added, between
   * - 18
     - ``core_clk``
     - 477
     - 478
     - ``spare_g08_sdfrbpq_0`` (second stage of the stop synchronizer),
       flop 7, between ``u_band_ctrl.band_count_gray[5]`` and
       ``u_sync_hold.first_stage``
   * - 19
     - ``core_clk``
     - 477
     - 478
     - ``spare_g42_sdfrbpq_0`` (first stage), flop 430, between
       ``u_prim_rx.index[2]`` and ``u_prim_rx.index[4]``
   * - 23
     - ``ahb_clk``
     - 97
     - 98
     - ``spare_g08_ahb_sdfrbpq_1`` (CONTROL bit 1), flop 50, between
       ``u_ahb_regs.u_sync_core.first_stage[16]`` and ``first_stage[18]``

Every other chain keeps its flops and order. The top's seven core chains
hold 476 to 478 flops (0.4% apart).

Spare cells
~~~~~~~~~~~

.. list-table:: Spare cells that the fix uses
   :header-rows: 1
   :widths: 14 56 30

   * - group
     - cells used
     - function
   * - g08
     - ``sdfrbpq`` on ``ahb_clk``, ``sdfrbpq`` on ``core_clk``, ``mux2``,
       ``nor2``, ``nand2``, ``a21oi``, ``inv``
     - CONTROL bit 1 and its write, second synchronizer stage, the band
       hold gate
   * - g42
     - ``sdfrbpq`` on ``core_clk``, ``nand2``, ``nor2``
     - first synchronizer stage, read-back and error OR terms
   * - g45
     - ``nor2``, ``a21oi``, ``inv``
     - read-back of bit 1 into ``ahb_hrdata[1]``
   * - g07
     - ``nor2``
     - read-back select

Of the top's 618 spare logic cells and flops, 604 are left: 66 core and 5
``ahb_clk`` flops, and 64 to 68 of each gate kind. The groups by the
register file keep five ``ahb_clk`` flops (one in g08, two each in g42 and
g45), so a later fix can still add register bits there, and every group but
these four is untouched.

Masks, views and figures
~~~~~~~~~~~~~~~~~~~~~~~~

The masks that change are Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4,
Via4 and Metal5; every base layer, TopVia1, TopMetal1, TopVia2, TopMetal2
and every pin and text layer is unchanged (``make check-masks``, a
layer-by-layer comparison with release 1.3's GDS). The new wires run on
Metal1 to Metal3; Via3 to Metal5 change because six touched nets lose old
segments there. The abstract LEF has release 1.3's pins and obstructions
(the file lists the pins in another order), so the chip's floorplan and
routing need no change. The hand-off views of the fixed top are written to
``build/handoff/rast_top_metal_eco/`` under the top module's name
(``rast_top.gds``, ``.lef``, ``.v``, Liberty, SPEF and SDC), beside the
engine's in ``build/handoff/rast_engine/``.

.. list-table:: The top at release 1.3 and 1.4 (release runs: top-50 and metal-9)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3
     - release 1.4
   * - setup slack, ``func``, slow corner
     - 0.321 ns
     - 0.321 ns
   * - hold slack, every mode, fast corner
     - 0.070 ns
     - 0.070 ns
   * - setup slack, ``shift`` and ``capture``, slow corner
     - 7.645 ns
     - 7.641 ns
   * - flat timing with the engines, every mode
     - 0.321 ns setup, 0.070 ns hold
     - 0.321 ns setup, 0.070 ns hold
   * - workload power with the engines, typical corner
     - 39.86 mW
     - 39.87 mW
   * - static drop, top alone; engine and top together
     - 0.189%; 0.094%
     - 0.189%; 0.094% (1.122 mV on ``VSS``)
   * - hand-off read-back, largest difference from sign-off
     - 0.094 ns
     - 0.094 ns (engine); 0.035 ns at the top

Release 1.3
-----------

Release 1.2 added the range error to release 1.1's routed top by a
functional ECO. Release 1.3 takes the range error into the RTL and lays out
both levels again from synthesis. The top's ``core_clk`` flops now run in
seven scan chains in place of four, so the scan ports grow by three bits
and six pins are added. The base layers of both levels carry spare cell
groups and decap, so that a fix after tape-out can be made in the metal
layers alone. The outline, release 1.1's 278 pins, the constraints and the
port budgets are unchanged. The hand-off views are written into
``build/handoff/LEVEL/`` as at release 1.1, and the top holds this
release's engine.

.. list-table:: What release 1.3 changes at the block's edge and in its base layers
   :header-rows: 1
   :widths: 22 42 36

   * - item
     - release 1.3
     - release 1.2
   * - scan ports
     - ``scan_in[23:0]``, ``scan_out[23:0]``, 24 chains
     - ``scan_in[20:0]``, ``scan_out[20:0]``, 21 chains
   * - engine chains
     - 0 to 15, four in each engine, as before
     - 0 to 15
   * - top ``core_clk`` chains
     - 16 to 22
     - 16 to 19
   * - register file's ``ahb_clk`` chain
     - 23, the last
     - 20
   * - ``scan_in[20]``, ``scan_out[20]``
     - a ``core_clk`` chain, budgeted against ``core_clk`` in ``func``
     - the ``ahb_clk`` chain
   * - new pins
     - ``scan_in[23:21]`` and ``scan_out[23:21]``, on the west edge just
       north of the other scan pins, 1,598.1 to 1,602.3 um (see Pins and
       floorplan)
     - none
   * - release 1.1's 278 pins
     - same layer, shape and place
     - same layer, shape and place
   * - chain lengths in flops, from the final netlists
     - engines 549, 550, 550 and 550 each, top 476 and six of 477,
       register file 97
     - engines as now, top 849, 851, 850 and 849, register file 97
   * - longest load at the 40 ns shift clock
     - 550 x 40 ns = 22.0 us, set by the engines' chains
     - 851 x 40 ns = 34.04 us, set by chain 17
   * - spare cells, base layers
     - 20 groups of 15 cells in each engine (300 cells) and 68 groups at
       the top (822 cells), off the scan chains (see Spare cells)
     - none
   * - decap, base layers
     - 10,063 cells and 118,408 um2 in each engine, 160,498 cells and
       2,017,421 um2 at the top, in the GDS and DEF but not in the netlist
       (see Decap and fill in the views)
     - none
   * - setup and hold slack of the top, slow and fast
     - 0.321 ns and 0.070 ns (top-49), the same in flat timing with the
       engines
     - 0.478 ns and 0.100 ns (eco-7)
   * - workload power with the engines
     - 39.86 mW at the typical corner (top-49)
     - 37.54 mW (eco-7)
   * - static drop, engine and top together
     - 1.122 mV, 0.094% of 1.2 V on ``VSS`` (``make check-ir-budget``, release run)
     - 1.164 mV, 0.097% of 1.2 V on ``VSS``

Every port of release 1.2 keeps its function, and no chain crosses between
the two clocks. A chip constraint that still times ``scan_in[20]`` or
``scan_out[20]`` against ``ahb_clk`` is wrong in ``func``. The hand-off SDC
of every corner budgets them against ``core_clk`` and ``scan_in[23]`` and
``scan_out[23]`` against ``ahb_clk``, as written by the development build.
The chain lengths are those of the project's scan shift check on the
final netlists (see Scan), and the stitching logs give the same.

Firmware written for release 1.2 runs unchanged on release 1.3. A test
program of release 1.2 does not: the chain map and every chain length of
the top have changed, so its patterns must be generated again from
release 1.3's final netlist with 24 chains. Every pattern then loads in
22.0 us, 301 shift cycles fewer than at release 1.2.

Functional changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These came with release 1.2 as an ECO and are now built from the RTL.

.. list-table:: Functional changes carried over from release 1.2
   :header-rows: 1
   :widths: 30 70

   * - item
     - since release 1.2
   * - ERROR (0x00C) bit 3
     - range error, sticky, set by a primitive outside the clipping window,
       cleared by a write of one through the same handshake as bits 0 to 2
       and by a core reset
   * - ``ahb_hwdata[3]``
     - now read: bit 3 of a write to ERROR names the range error in a
       clear. It has a port buffer like the other inputs.
   * - ``ahb_hrdata[3]``
     - carries ERROR bit 3 in a read of ERROR, and ID's bit 3 as before

Firmware that handled release 1.1 needs only to read and clear bit 3. A
primitive outside the window paints nothing, where release 1.1 left its
pixels unspecified, so a band with the bit set is missing those shapes and
should be treated as an exposure error.

Spare cells
~~~~~~~~~~~

Each spare group is a scan flop with reset (``sg13g2_sdfrbpq_1``) and
small logic gates with their tie cells, named ``spare_gNN_*``. An engine
group holds 15 cells (two each of NAND2, NOR2 and inverter, one each of
AND-OR, OR-AND, multiplexer, exclusive OR and buffer, three tie cells), a
top group 12 (one of each kind and three tie cells), and the three top
groups within 150 um of an ``ahb_clk`` register carry two more flops on
``ahb_clk``. Every logic cell has a group within 150 um, and the groups
keep clear of the SRAMs, the engines' edges and the fences. Every input is
tied low and every output drives a net of its own with no load. The spare
flops are clocked from a leaf of their level's clock tree and take reset
and scan enable from buffer trees of their own (see Reset distribution),
but they are on no scan chain.

.. list-table:: Spare cells of the development build (spare reports of the placement stage)
   :header-rows: 1

   * - level
     - groups
     - cells
     - of the level's logic cells
     - spare flops
     - where they stand
     - farthest logic cell
   * - engine, each instance
     - 20
     - 300
     - 1.56% of 19,271
     - 20 on ``core_clk``
     - spread over the engine, at least 80 um from its west and east edges
     - 132.1 um
   * - top
     - 68
     - 822
     - 3.87% of 21,247
     - 68 on ``core_clk``, 6 on ``ahb_clk``
     - 37 in the west column, 15 in the strips north and south of the
       engine stack, 16 in the east column
     - 148.6 um

The spares are part of the final netlist and of every hand-off view. They
need nothing from the chip. A fix after tape-out changes only Metal1 to
Metal5 and Via1 to Via4 of the block, and leaves its LEF, pins and base
layers as they are. The procedure is given in the KOWARI-RAST
specification, section Spare cells and decap.

Decap and fill in the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Decap (``sg13g2_decap_8`` and ``sg13g2_decap_4``) fills most free sites of
both levels, and the kit's fill cells fill the rest (see Fill and
density). The GDS and the final DEF hold both. The final netlist and the
hand-off netlist hold neither, as is usual for physical-only cells, and
that matters to two chip flows:

- A device-level LVS of the chip finds a MOS pair in every decap cell
  of the layout and none in the netlist, 10,063 cells in each engine and
  160,498 at the top. The chip's LVS netlist must therefore add them,
  for example from a netlist written from the block's final DEF with the
  decap kept and its ``VDD`` and ``VSS`` pins connected. Fill cells hold
  no devices and need nothing.
- A power or IR flow that reads the hand-off netlist misses the decap's
  leakage and, for dynamic drop, its charge. The leakage is small, about
  0.8 nW a ``sg13g2_decap_8`` at the typical corner, that is about
  0.13 mW at the top and 7 uW in each engine. A dynamic drop analysis
  should take the decap from the DEF.

The block's own LVS in sign-off extracts the GDS and compares it with the
layout database, which holds the decap and fill cells. It passed at the
engine with 45,474 instances compared, decap and fill included, no open
and no short (engine-20), and at the top it passed on the same layout in a
rerun of the decks on top-49's build (13 items).

Views
-----

``make handoff`` writes the views of each level into
``build/handoff/LEVEL/``, where LEVEL is ``rast_top`` or ``rast_engine``.
The chip needs those of the top. The engine's views are there for a chip
team that times or checks the hierarchy flat.

.. list-table:: Hand-off files of each level
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``LEVEL.gds``
     - the routed layout with its decap and fill cells, the kit's cell
       layouts, the SRAM layouts and, at the top, the engine's layout
       merged in
   * - ``LEVEL.lef``
     - abstract view: outline, signal pins, supply pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model of the routed level at each corner, made on that
       corner's parasitics with the cell Liberty that sign-off reads (at the
       top also the engine's hand-off Liberty), from the functional
       constraints without the driving cells
   * - ``LEVEL.v``
     - the final netlist, with the scan flops and chains and the spare
       cells and their trees, without decap and fill cells
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics of the routed layout at each corner
   * - ``LEVEL.MODE.CORNER.sdc``
     - constraints of each mode (``func``, ``shift``, ``capture``) at each
       corner, nine files, which stand alone in any timer
   * - ``LEVEL_clocks.txt``
     - clock insertion delay and skew at each corner

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The kit has no SRAM model at -40 C, so the fast views use
the SRAMs' fast models at -55 C with the cells at -40 C, as sign-off does.

The typical SPEF is the project's own extraction with the platform's rules,
the same rules that the layout stages use. Every cut layer takes its
resistance from the technology LEF (20 ohm for Via1 to Via4, 4 ohm for
TopVia1 and 2.2 ohm for TopVia2), as in sign-off's extraction. From
release 1.3 on, the layout stages set these values and the database keeps
them, so the flow's estimates before routing, its extraction after routing
and the hand-off all see the vias that sign-off sees. Before it extracts,
the hand-off compares the database's cut values with the LEF and stops on
any difference. Until release 1.2 the database held a tenth of these
values from the platform's wire model, and the hand-off had to set them
before it extracted. The layout stages and the hand-off Liberty also read
the same cell Liberty as sign-off, the platform's copy of the kit's.

The slow and fast files scale every capacitance of the typical one by the
kit's spread between its maximum, nominal and minimum wire rules, which is
1.1164 and 0.8806 for the engine and 1.1127 and 0.8879 for the top in the
development build. Sign-off extracts on its own and scales capacitance by
1.12 and 0.88 for its slow and fast corners.

The source constraints count every port budget from the mean clock arrival
at the level's registers, which they measure on the routed tree. The
hand-off SDC writes each of these delays as a plain number from the ideal
clock edge. The number counts in the clock arrival at the register nearest
the mean, as that corner's parasitics give it, so each corner has its own
file. Clocks, uncertainty, the 5% OCV derates, the driving cell, the output
load and every exception are kept as in the source. The files hold no
procedure and source nothing, and the first line of each says that it is
generated and by which script.

``LEVEL_clocks.txt`` gives the clock arrival without derates, on the
hand-off parasitics, at the registers, the SRAM clock pins and, at the top,
the engines' clock pins (see Clocks). Its register counts include the spare
flops.

Read-back
~~~~~~~~~

``make check-handoff`` reads each level's hand-off files back in a plain
OpenROAD timer session, one mode and corner at a time: the cell and SRAM
Liberty that sign-off reads, at the top the engine's hand-off Liberty, then
the netlist, the SPEF and the SDC. Any warning or error while loading fails
the check, since it names an object that the files do not share. The worst
slacks must then agree with sign-off's of the same mode and corner within
2% of the period (0.174 ns in every mode). When the check was written, it
was seen to fail on an SDC with one port name broken, on a SPEF with one net
renamed and on a missing netlist, and later on a capture SDC with its period
halved.

.. list-table:: Worst slack of the engine's hand-off views read back against sign-off (ns, engine-20)
   :header-rows: 1

   * - mode
     - corner
     - setup, read back
     - setup, sign-off
     - hold, read back
     - hold, sign-off
   * - ``func``
     - slow
     - 1.030
     - 1.124
     - 0.280
     - 0.304
   * - ``func``
     - typical
     - 3.287
     - 3.321
     - 0.156
     - 0.173
   * - ``func``
     - fast
     - 4.117
     - 4.178
     - 0.087
     - 0.100
   * - ``shift``
     - slow
     - 24.637
     - 24.685
     - 0.280
     - 0.304
   * - ``shift``
     - typical
     - 26.607
     - 26.641
     - 0.156
     - 0.173
   * - ``shift``
     - fast
     - 27.727
     - 27.746
     - 0.087
     - 0.100
   * - ``capture``
     - slow
     - 24.637
     - 24.685
     - 0.280
     - 0.304
   * - ``capture``
     - typical
     - 26.607
     - 26.641
     - 0.156
     - 0.173
   * - ``capture``
     - fast
     - 27.727
     - 27.746
     - 0.087
     - 0.100

All 36 comparisons passed, and every session loaded with no warning. These
are the read-back sessions of ``make check-handoff`` on the development
build's views against engine-20 and top-49. Netlist, cell Liberty and
constraints are the same on both sides, so the differences come from the
two extractions. At the engine every slack reads lower in the hand-off than
in sign-off, the largest difference being the setup in ``func`` at the slow
corner, 0.094 ns, and the hold slacks 0.012 to 0.024 ns. At the top the
hold slacks read 0.001 to 0.006 ns lower, and the setup at the slow corner
reads up to 0.029 ns higher (``func``, 0.350 ns against 0.321 ns), so a
chip that times the top on the hand-off parasitics should keep that much
setup margin in hand.

Pins and floorplan
------------------

All signal pins are on the west and east edges, on Metal3, each a
0.72 x 0.20 um shape at the die edge. The block routes its signals on
Metal2 to Metal5 and its power grid on TopMetal1 and TopMetal2 across its
whole area. Its LEF obstructs Metal1 to TopMetal2 over the whole die, so the
chip routes nothing over it. Positions are the pins' centres, measured from
the south edge in the hand-off LEF of the development build. The middle of
the edge is at 1,297.64 um.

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
     - 998 to 1,227
   * - west
     - ``prim_valid``, ``prim_ready``, ``prim_first``, ``prim_data[63:0]``
     - 67
     - 1,300 to 1,357
   * - west
     - ``core_rst_n``, ``core_clk``
     - 2
     - 1,358 and 1,359
   * - west
     - ``scan_mode``, ``scan_en``, ``scan_in[20:0]``, ``scan_out[20:0]``
     - 44
     - 1,388 to 1,597
   * - west
     - ``scan_in[23:21]``, ``scan_out[23:21]``, new in release 1.3
     - 6
     - 1,598.1 to 1,602.3
   * - east
     - ``fmt_*``
     - 77
     - 1,218 to 1,370

The first 278 pins keep release 1.1's places. The floorplan places each of
them from a table generated from release 1.1's DEF, and every one of them
has release 1.1's layer and box in the development build's LEF. The six new
ports are placed just north of the other scan pins, in chain order with
each chain's input below its output, 0.84 um apart: ``scan_in[21]`` at
1,598.1 um, ``scan_out[21]`` at 1,598.94 um, and so on to ``scan_out[23]``
at 1,602.3 um.

Inside, the engines stand in one column at x = 706.56 um, from y = 396.90 um
to 2,184.84 um, with plain channels of 26.46 um between them. The west
column holds the stream receiver, setup, the binner with its four bin SRAMs
and the dispatcher. There the logic band west of the bin SRAMs is 180 um
wide and the dispatcher's band east of them 270 um, because the dispatcher's
band carries the records from both store pairs, the setup's writes into them
and the engines' command buses. The store SRAMs are pairs north and south of
the engines. The bitmap SRAMs stand in the east column by the read port,
110 um east of the engines, so that the band writer's strip can carry the
engines' row buses, and each bitmap pair has a 60 um channel between its
pin edges. The stream and formatter budgets leave the chip about half a
cycle, so the parser's and the formatter's port registers should sit close
to these pins.

Clocks
------

``core_clk`` runs at 115.2 MHz (8.68 ns) and ``ahb_clk`` at 50 MHz (20 ns).
In the ``shift`` and ``capture`` modes both clock pins run at the tester's
25 MHz (40 ns). The block has no generated clock and drives no clock out.
The ``core_clk`` tree reaches the top's registers and clock gates, the
twelve SRAM clock pins, which hang on leaves of the register tree, and the
clock pins of the four engines, each of which has its own tree. The
``ahb_clk`` tree drives only the register file by the west pins and the
six ``ahb_clk`` spare flops. The spare flops hang on leaves of their
level's tree like every other register.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The first table gives sign-off's clock arrival at each level's own
registers, from its timing tables: from the clock pin driven by
``sg13g2_buf_2``, on sign-off's parasitics with 5% OCV, as the mean of the
early and late arrival at each register. Skew is the latest arrival less the
earliest. Clock gates and SRAMs are not counted as registers, and spare
flops are. The port budgets count from these means.

.. list-table:: Clock arrival at each level's registers, sign-off (top-49, engine-20)
   :header-rows: 1

   * - level
     - clock
     - corner
     - registers
     - mean (ns)
     - earliest (ns)
     - latest (ns)
     - skew (ns)
   * - top
     - ``core_clk``
     - slow
     - 3,406
     - 1.918
     - 1.817
     - 2.032
     - 0.215
   * - top
     - ``core_clk``
     - typical
     - 3,406
     - 1.229
     - 1.158
     - 1.307
     - 0.150
   * - top
     - ``core_clk``
     - fast
     - 3,406
     - 0.836
     - 0.779
     - 0.899
     - 0.120
   * - top
     - ``ahb_clk``
     - slow
     - 103
     - 0.563
     - 0.556
     - 0.574
     - 0.018
   * - top
     - ``ahb_clk``
     - typical
     - 103
     - 0.349
     - 0.342
     - 0.355
     - 0.013
   * - top
     - ``ahb_clk``
     - fast
     - 103
     - 0.229
     - 0.221
     - 0.236
     - 0.015
   * - engine
     - ``core_clk``
     - slow
     - 2,219
     - 1.316
     - 1.271
     - 1.347
     - 0.077
   * - engine
     - ``core_clk``
     - typical
     - 2,219
     - 0.822
     - 0.790
     - 0.843
     - 0.053
   * - engine
     - ``core_clk``
     - fast
     - 2,219
     - 0.537
     - 0.517
     - 0.555
     - 0.038

The registers are the top's 3,338 ``core_clk`` scan flops and 68 spare
flops, its 97 ``ahb_clk`` scan flops and 6 spare flops, and the engine's
2,199 scan flops and 20 spare flops. The limits on the registers at the
ports are 0.5 ns at the top's ``core_clk``, 0.6 ns at its ``ahb_clk`` and
0.3 ns in the engine, and the clock slew at a register must stay under
150 ps. At the top the registers on ports lie within 0.064 ns (slow),
0.057 ns (typical) and 0.048 ns (fast) of the ``core_clk`` mean and within
0.011 ns of the ``ahb_clk`` mean (top-49). In the engine they lie within
0.045, 0.032 and 0.020 ns of its mean (engine-20). The worst clock slew at
a register is 98 ps at the top and 62 ps in the engine, both at the
typical corner.

The second table is the engine's ``LEVEL_clocks.txt`` of the development
build. It reads the routed database on the hand-off parasitics and
constraints with the derates set to 1, so each figure is a single arrival,
counted from the engine's clock pin. With the via resistance of the
technology LEF in the database, the hand-off parasitics give the same
clock arrival as sign-off's: the mean at the engine's registers is within
0.002 ns of engine-20's at every corner (1.318 ns against 1.316 ns at the
slow corner), and the least and most arrivals within 0.005 ns. The
engine's tree is 0.126 ns longer at the slow corner than at release 1.1
(mean 1.318 ns against 1.192 ns).

.. list-table:: Clock insertion delay and skew at the engine's registers, hand-off clock figures (development build, d0be637)
   :header-rows: 1

   * - corner
     - registers
     - least (ns)
     - mean (ns)
     - most (ns)
     - skew (ns)
   * - slow
     - 2,219
     - 1.275
     - 1.318
     - 1.348
     - 0.073
   * - typical
     - 2,219
     - 0.793
     - 0.824
     - 0.844
     - 0.050
   * - fast
     - 2,219
     - 0.522
     - 0.539
     - 0.556
     - 0.035

The top's file of the same build gives the arrival at its own registers,
its SRAM clock pins and the engines' clock pins. Its mean at the top's
registers is within 0.010 ns of top-49's at every corner (1.928 ns against
1.918 ns for ``core_clk`` at the slow corner, 0.570 ns against 0.563 ns
for ``ahb_clk``). The top's ``core_clk`` tree is shorter than at release
1.1 (2.198 ns at the slow corner in the hand-off), and the engines' clock
pins are reached earlier to match.

.. list-table:: Clock insertion delay and skew at the top, hand-off clock figures (development build, d0be637)
   :header-rows: 1

   * - clock
     - pins
     - corner
     - least (ns)
     - mean (ns)
     - most (ns)
     - skew (ns)
   * - ``core_clk``
     - 3,406 registers
     - slow
     - 1.828
     - 1.928
     - 2.044
     - 0.216
   * - ``core_clk``
     - 3,406 registers
     - typical
     - 1.168
     - 1.238
     - 1.319
     - 0.151
   * - ``core_clk``
     - 3,406 registers
     - fast
     - 0.788
     - 0.844
     - 0.911
     - 0.124
   * - ``core_clk``
     - 4 engine clock pins
     - slow
     - 0.536
     - 0.593
     - 0.642
     - 0.106
   * - ``core_clk``
     - 4 engine clock pins
     - typical
     - 0.350
     - 0.387
     - 0.420
     - 0.070
   * - ``core_clk``
     - 4 engine clock pins
     - fast
     - 0.246
     - 0.271
     - 0.293
     - 0.047
   * - ``core_clk``
     - 12 SRAM clock pins
     - slow
     - 1.821
     - 1.921
     - 2.044
     - 0.223
   * - ``core_clk``
     - 12 SRAM clock pins
     - typical
     - 1.162
     - 1.229
     - 1.319
     - 0.157
   * - ``core_clk``
     - 12 SRAM clock pins
     - fast
     - 0.789
     - 0.832
     - 0.903
     - 0.114
   * - ``ahb_clk``
     - 103 registers
     - slow
     - 0.561
     - 0.570
     - 0.581
     - 0.020
   * - ``ahb_clk``
     - 103 registers
     - typical
     - 0.348
     - 0.353
     - 0.358
     - 0.011
   * - ``ahb_clk``
     - 103 registers
     - fast
     - 0.225
     - 0.231
     - 0.238
     - 0.014

The hand-off Liberty gives the earliest and latest internal clock path of
each pin. The chip should balance the parser's and formatter's registers
against the mean of the first table.

Engine clock pins
~~~~~~~~~~~~~~~~~

The tree builder balances each engine's clock pin against the latest
internal path of the engine's Liberty view, which leaves the engine's
registers early on average. After the tree, each engine pin is therefore
delayed by ``sg13g2_buf_2`` buffers until the engine's registers, at the
mean latency of the engine's layout views, arrive within half a buffer of
the top's mean at the slow corner. Those views put the mean at 1.220 ns
slow, 0.789 ns typical and 0.536 ns fast in the development build, and only
the slow corner's latency sets the buffers. One buffer on each engine did
it, and the clock tree stage put each engine's registers within 0.013 to
0.044 ns of the top's mean on placement parasitics. On the hand-off
parasitics the engines' registers arrive at about 0.593 + 1.318 = 1.911 ns
at the slow corner, 0.017 ns before the top's mean of 1.928 ns.

At release 1.1 a plain timer session that read sign-off's netlists and
extracted parasitics of both levels flat found the engines' 8,796 registers
arriving on average 0.02 to 0.06 ns after the top's, most at the slow
corner (top-45, engine-14). That table was not made again for release 1.3.

Timing by the block's Liberty view does not show such a spread. The
project's flat timing check across the hierarchy passed on this layout in
all three modes at the slow and fast corners. Its worst slacks equal
sign-off's of the top with the engine's Liberty view: 0.321 ns of setup in
``func`` at the slow corner and 0.070 ns of hold at the fast corner, and
7.645 ns of setup in ``shift`` and ``capture`` (the sessions of ``make
check-flat-timing`` on the netlists and parasitics of top-49 and
engine-20). At release 1.1 the same check gave 0.595 ns and 0.101 ns
(top-45 and engine-14).

Between the two clocks
~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` and ``ahb_clk`` are asynchronous. They meet only in the block's
own crossings, which carry control and status and no data path. Sign-off
found 31 crossings in the ``func`` mode (top-49), two more than release
1.1's 29, since the range error added a bit to the clear mask and one to
the error bits. Every one is listed with its scheme and reason in the
top's sign-off configuration. In the ``capture`` mode it also finds the
core reset reaching 831 registers without its synchronizer, which is the
test-mode bypass (see Resets).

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
     - 4
   * - ``core_clk`` to ``ahb_clk``
     - acknowledge level of the error clear
     - two-flop synchronizer
     - 1
   * - ``core_clk`` to ``ahb_clk``
     - sticky error bits and STATUS levels
     - two-flop synchronizer
     - 6
   * - ``core_clk`` to ``ahb_clk``
     - band count in Gray code
     - two-flop synchronizer
     - 16
   * - ``core_rst_n`` to ``core_clk``
     - core reset
     - reset synchronizer
     - 2

The spare flops make no crossing, since they have no data path. The
block's constraints bound every path between the two clocks to one
``core_clk`` period (8.68 ns, without clock latency) in both directions and
in all three modes, and take no hold check across them. The tester gives
the two clocks no fixed phase, so a capture across them is as asynchronous
as in functional operation. The bound keeps at most one Gray bit in flight
at a capture and lets the held clear bits settle before the request that
qualifies them. The chip must declare no phase or frequency relation
between the clocks. In flat timing it should keep these bounds as maximum
delays, since a declaration of asynchronous clock groups would remove them.
The interface's bounds in clock cycles (a clear shows in ERROR within 8
``ahb_clk`` cycles, a CONTROL write reaches the core within three
``core_clk`` cycles) were tested only with the two clocks at 8.68 ns and
20 ns, the periods that the testbench applies.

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
     - Low for at least one ``core_clk`` cycle. Asynchronous, and the chip
       needs no synchronizer of its own. The block's two-stage synchronizer
       releases the core at the second rising edge of ``core_clk`` after the
       pin rises (the third, if the pin rises
       within the setup window of the first). The stream is ready from the
       next edge. The block bounds the wire from the pin to its
       synchronizer to 3 ns.
     - Empties every buffer of the core, clears the engines' bitmaps, the
       error bits and the band count, and loses every band held in the
       block. CONTROL keeps its value and the register port goes on
       answering.
   * - ``ahb_rst_n``
     - Low for at least one ``ahb_clk`` cycle. Synchronous to ``ahb_clk``,
       as AHB-Lite's HRESETn is, because the register file takes it without
       a synchronizer. Its release is a
       recovery check within the register port's 11 ns input budget.
     - Returns CONTROL to zero and ends a clear in progress. The core keeps
       its error bits, goes on taking the stream and finishes its bands.

What every port shows during and after each reset alone, including the
outcome of a core reset that meets an error clear, is specified in the
KOWARI-RAST interface, section Resets at the ports, and the cases where a
reset meets a request in its section Where requests meet.

Reset distribution
~~~~~~~~~~~~~~~~~~

The two stages of the core reset synchronizer and its scan bypass
multiplexer are placed in a fence of their own at the west edge of the
core, x 20.16 to 40.16 um and y 1,349.46 to 1,364.58 um, beside the
``core_rst_n`` pin at y = 1,357.86 um. The multiplexer's output and
``ahb_rst_n`` each drive a balanced buffer tree, built after global
placement from groups of eight loads by location, and each engine's
``core_rst_n`` port drives a tree of the same kind inside the engine. Every
register of a tree is the same number of buffers from its root. The tree
buffers and their nets are marked don't-touch once built, so timing repair
leaves them exactly as built.

.. list-table:: Reset trees (hand-off netlists of the development build)
   :header-rows: 1

   * - net
     - loads
     - levels
     - buffers, leaves up
   * - top core reset, after the synchronizer
     - 757 registers and the 4 engine ``core_rst_n`` pins
     - 4
     - 96 ``buf_4``, 12 ``buf_8``, 2 and 1 ``buf_16``
   * - engine ``core_rst_n``, in each engine
     - 2,199 registers
     - 4
     - 275 ``buf_4``, 35 ``buf_8``, 5 and 1 ``buf_16``
   * - top ``ahb_rst_n``
     - 47 registers
     - 2
     - 6 ``buf_4``, 1 ``buf_8``

The spare flops take their reset and scan enable from trees of their own,
each fed by a root buffer beside the driver of the net that feeds the
level's own tree: ``spare_reset`` from the core reset (the engine's
``core_rst_n`` port, the top's synchronizer output), ``spare_ahb_reset``
from ``ahb_rst_n`` at the top, and ``spare_scan_enable`` from ``scan_en``.
These trees are fixed like the reset trees, and no net of them drives more
than 8 loads. The level's own trees therefore stay as they were, and a
metal-only fix that puts a spare flop to use needs no new reset or scan
enable connection.

.. list-table:: Spare trees (spare reports of the development build)
   :header-rows: 1

   * - level
     - tree
     - spare flops
     - buffers
   * - engine
     - ``spare_reset``
     - 20
     - 5
   * - engine
     - ``spare_scan_enable``
     - 20
     - 5
   * - top
     - ``spare_reset``
     - 68
     - 73
   * - top
     - ``spare_ahb_reset``
     - 6
     - 2
   * - top
     - ``spare_scan_enable``
     - 74
     - 43

At the top the spare trees span the die, so they hold repeaters as well as
their own buffers.

At the slow corner the path from the ``core_rst_n`` pin into the
synchronizer leaves 0.458 ns of recovery slack within its 3 ns bound
(top-49, release 1.1: 0.75 ns). At release 1.1 the release then reached the
last of the top's registers with 5.28 ns of recovery slack (top-45), and
the engine's own release from its ``core_rst_n`` port left 3.93 ns
(engine-14).

In test mode (``scan_mode`` high) the core reset bypasses its synchronizer
and reaches every ``core_clk`` flop directly, so the tester controls it
cycle by cycle. It is then timed in the ``shift`` and ``capture`` modes as a
recovery check against ``core_clk`` with 10 ns of the 40 ns period, and
it leaves 23.675 ns of slack at the slow corner in both modes (top-49).
In functional operation ``scan_mode`` must be tied low, because the release
of the core reset would otherwise be asynchronous to ``core_clk``.

Port timing
-----------

Each budget is the share of the period that the chip may use outside the
block, counted from the mean clock arrival at the block's registers (see
Insertion delay and skew). Every input is characterized as driven by
``sg13g2_buf_2`` and every output as loaded with 20 fF. Every output leaves
a register, and the stream and formatter inputs go straight into one. The
register port's address phase passes through its decode into the data-phase
registers. The minimum delay of 0 ns means that an input may change no
earlier than the mean clock arrival. The budgets are those of release 1.1,
and only the scan ports' split between the clocks has moved.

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
   * - ``scan_in[22:0]``, ``scan_out[22:0]`` (release 1.2: ``[19:0]``)
     - ``core_clk``
     - ``func``
     - 2.0 / 0
     - 2.0 / 0
   * - ``scan_in[23]``, ``scan_out[23]`` (release 1.2: ``[20]``)
     - ``ahb_clk``
     - ``func``
     - 2.0 / 0
     - 2.0 / 0
   * - ``core_rst_n``
     - none
     - ``func``
     - 3 ns at most from the pin to the synchronizer
     -
   * - ``ahb_*``, ``ahb_rst_n``, ``scan_in[23]``, ``scan_out[23]``
     - ``ahb_clk``
     - ``shift``, ``capture``
     - 10 / 0
     - 10 / 0
   * - every other port, ``core_rst_n`` included
     - ``core_clk``
     - ``shift``, ``capture``
     - 10 / 0
     - 10 / 0

``scan_mode`` and ``scan_en`` are held constant in all three modes (see
Scan). The formatter's read answers exactly 4 cycles after the request, and
the register port's reads take one wait state and its writes none. The
worst output leaves 3.204 ns of setup slack at the slow corner
(``fmt_rdata[47]``) and 0.150 ns of hold slack at the fast corner
(``scan_out[20]``) in ``func`` (top-49).

Power
-----

The block has one power domain with no switching and no retention. The
cells, the SRAMs' ``VDD!`` and ``VDDARRAY!`` pins and the engines all hang on
``VDD`` inside the block. The supply is 1.2 V nominal, and the slow corner
is signed off at 1.08 V.

.. list-table:: Supply pins (hand-off LEF of the development build)
   :header-rows: 1
   :widths: 10 90

   * - pin
     - shapes
   * - ``VDD``
     - 42 TopMetal2 straps, 4.0 um wide, every 60 um with lower edges from
       61.9 to 2,521.9 um, each running the whole width from the west edge
       to the east edge
   * - ``VSS``
     - 43 TopMetal2 straps of the same width and pitch, with lower edges from
       31.9 to 2,551.9 um, between the ``VDD`` straps

Each strap is a pin along its whole length. Inside, TopMetal1 straps every
60 um feed the Metal1 rails of the top's cells, Metal5 straps over the SRAMs
meet their Metal4 supply pins, and TopMetal1 meets each engine's Metal5
supply straps. The TopMetal1 pitch is twice release 1.0's, because each
strap's via stacks take Metal2 to Metal4 tracks that the dispatcher's band
needs. Inside each engine, pairs of Metal4 straps about 40 um apart carry
the supply from the Metal5 straps to the Metal1 rails. They stood 20 um
apart in release 1.0, but on the smaller engine their via stacks took
vertical tracks that its routing needed.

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
     - 0.674 mV, 0.056%
     - 0.626 mV, 0.052%
     - engine-20
   * - top, from the TopMetal2 pins, worst cell
     - 2%
     - 2.27 mV, 0.189%
     - 0.976 mV, 0.081%
     - top-49, power and drop rerun
   * - top and engine together, worst engine
     - 3%
     - 1.073 mV, 0.089%
     - 1.122 mV, 0.094%
     - top-49 and engine-20, ``make check-ir-budget``

By its budget the block takes the whole 3% of each rail, measured from its
pins. At release 1.1 it took at most 1.164 mV (0.097%) on either rail by
measurement (top-45, engine-14), so a chip that holds 3% from its supply to
every cell could give its own grid up to the block's pins about 34.8 mV
(2.90%) on each rail at that workload. The figure assumes every strap at
ideal supply along its whole length. A chip that feeds the straps only at
their west and east ends must count the drop along them, up to 1.30 mm
from an end, in its own share. No drop was computed at the slow corner or
for peak current.

Workload power
~~~~~~~~~~~~~~

The sustained workload (``test=workload``, 111.4 us at full rate) takes
39.86 mW at the typical corner (top-49), against 37.50 mW at release 1.1
(top-45) and 37.54 mW at release 1.2 (eco-7). The top counts each engine
with the power of its own random testbench run, 7.82 mW (engine-20,
release 1.1: 7.46 mW), not with the activity of the top's workload. At
release 1.1 the macros, that is the four engines and the twelve SRAMs,
took 30.60 mW and the top's clock tree 2.44 mW. The activity comes from a
simulation without cell delays, so glitch power is left out. The spare
flops are clocked and count in the clock power, and the spare outputs,
which hold their value, add nearly nothing. The decap's leakage is left
out (see Decap and fill in the views).

Fill and density
----------------

Both levels fill the free sites of their standard-cell rows. Decap
(``sg13g2_decap_8`` and ``sg13g2_decap_4``) is placed at the start of the
routing stage, before detailed routing, so that the router works around it.
The kit's decap cells placed after routing break its Metal1 spacing rule
beside some cells, which is why release 1.1 placed none. Two shares of the
free sites are kept free of decap for a later placement fix: a box 15 um
around each spare group and one decap in four along each row. What is left
after the ECO stage is filled with the kit's fill cells (``sg13g2_fill_1``,
``_2``, ``_4`` and ``_8``).

.. list-table:: Decap and fill cells (decap reports and final DEF of the development build)
   :header-rows: 1

   * - level
     - ``decap_8``
     - ``decap_4``
     - decap area (um2)
     - free sites taken by decap
     - kept by spare groups
     - kept along rows
     - fill cells
   * - engine, each instance
     - 8,336
     - 1,727
     - 118,408
     - 64.5%
     - 4.8%
     - 21.1%
     - 15,297
   * - top
     - 156,634
     - 3,864
     - 2,017,421
     - 72.0%
     - 3.0%
     - 23.9%
     - 168,244

The block draws no metal, Activ or GatPoly fill. The GDS is written from the
final DEF, which holds the decap and fill cells but no fill shapes, with the
layouts of the kit's cells, the SRAMs and the engines merged in.

Sign-off ran the kit's 862 DRC rules on the engine with its decap and found
no violation, the Metal1 spacing rule included, but density was not checked
(engine-20). The top's DRC found no violation either (top-50). At the top, DRC takes the
engines and the SRAMs as black boxes, and the engine is checked on its own.
Density on every layer is therefore the chip's to close, over the whole
block, the engines and the SRAMs included. Fill that the chip adds also
adds wire capacitance that the signed-off parasitics do not hold. The top's
setup slack at the slow corner and hold slack at the fast corner are the
margin for it, 0.321 ns and 0.070 ns (top-49).

Scan
----

The block has full scan with 24 chains, each in one clock domain and each
running from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 15 run through
the engines, 16 to 22 through the top's ``core_clk`` flops, and 23, the
last, through the register file on ``ahb_clk``. The flops are stitched by
location after global placement, so a chain needs no lock-up latch and no
chain ends on a synchronizer's first stage. Releases 1.1 and 1.2 had four
top ``core_clk`` chains (16 to 19) and the ``ahb_clk`` chain as chain 20.
Release 1.3 cuts the top's core flops into seven chains, so ``scan_in[20]``
and ``scan_out[20]`` now carry a ``core_clk`` chain, and the register
file's chain moves to 23.

.. list-table:: Scan chains (development build, d0be637)
   :header-rows: 1

   * - chains
     - where
     - clock
     - flops, release 1.3
     - flops, release 1.2
   * - 0 to 3
     - ``u_engine0``
     - ``core_clk``
     - 549, 550, 550, 550
     - 549, 550, 550, 550
   * - 4 to 7
     - ``u_engine1``
     - ``core_clk``
     - 549, 550, 550, 550
     - 549, 550, 550, 550
   * - 8 to 11
     - ``u_engine2``
     - ``core_clk``
     - 549, 550, 550, 550
     - 549, 550, 550, 550
   * - 12 to 15
     - ``u_engine3``
     - ``core_clk``
     - 549, 550, 550, 550
     - 549, 550, 550, 550
   * - 16 to 22
     - top
     - ``core_clk``
     - 476, 477, 477, 477, 477, 477, 477
     - 849, 851, 850, 849 (chains 16 to 19)
   * - 23
     - top, register file
     - ``ahb_clk``
     - 97
     - 97 (chain 20)

The chains hold 12,231 scan flops, 2,199 in each engine and 3,435 at the
top, of which 3,338 are on ``core_clk``, against 12,292 at release 1.2. The
top's seven core chains differ by one flop (0.2%), and every one is shorter
than an engine's, so the engines' chains of 550 flops now set the length of
a load: 550 x 40 ns = 22.0 us, against 851 x 40 ns = 34.04 us at release
1.2. That saves 301 shift cycles, 12.04 us or 35%, on every pattern, since
the tester unloads one pattern while it loads the next.

The 154 spare flops, 20 in each engine and 74 at the top, are on no chain.
Their ``SCE`` is on ``spare_scan_enable`` and their ``SCD`` and ``D`` are
tied low, so in shift and capture they load zero and pass nothing on. A
metal-only fix that uses one stitches it into the nearest chain of its
clock, so that chain grows by one flop and the test program follows.

The project's scan shift check simulates the top's netlist with the
engine's, shifts a random pattern into every chain and requires it to come
out unchanged after exactly its chain's length. It fails a chain that holds
a spare flop. On the final netlists of the development build (the hand-off
netlists of both levels) all 24 chains passed with the lengths of the
table, with the top's 74 spare flops off the chains. The engine's own run
passed its 4 chains with its 20 spare flops off them. The check passed
every chain of release 1.1's layout in its release run and of release 1.2's
ECO'd top (21 of 21).

To shift, the tester holds ``scan_mode`` and ``scan_en`` high and clocks
both clock pins at 25 MHz (40 ns). Every flop then takes its scan input,
every clock gate is open, since their test enable is ``scan_en``, and
``core_rst_n`` drives the core flops' resets directly, so the tester holds
it high while shifting. All chains shift together, and the engines' chains
set the length of a load. No chain crosses between the two clocks, so the
tester needs no fixed phase between them. For a capture cycle the tester
lowers ``scan_en`` with ``scan_mode`` still high. Every flop then takes its
functional input and every clock gate follows its enable, and the
functional paths, closed at 8.68 ns, run at the tester's 40 ns. Sign-off
times this as the ``capture`` mode, with both clocks at 40 ns and the
tester's budgets.

The tester's budgets are those of the ``shift`` and ``capture`` rows under
Port timing, 10 ns in and out of each 40 ns period. In ``shift`` and
``capture`` alike the engine leaves 24.685 ns of setup slack at the slow
corner and 0.100 ns of hold slack at the fast corner (engine-20), and the
top 7.645 ns and 0.070 ns (top-49). In functional operation the scan ports keep a budget of 2 ns, and
``scan_mode`` and ``scan_en`` must be tied low.

The SRAMs' BIST ports are tied off inside the block, so the chip has no
memory test access to them, and scan does not reach them.

Known limits
------------

- The range error is bounded at the ports only by "before its band becomes
  readable", and a read three ``ahb_clk`` cycles after ``fmt_band_valid``
  rises shows it.
- ``make check-handoff`` compares the views with a sign-off run but does not
  check that both come from one layout. The release run builds both from
  one clean build.
- Metal density was not checked by DRC and no metal fill is drawn, so
  density and the timing effect of fill are the chip's (see Fill and
  density).
- The hand-off netlist leaves out the decap, which a device-level LVS and a
  dynamic drop analysis of the chip must add (see Decap and fill in the
  views).
- The static drop assumes ideal supplies along every TopMetal2 strap and the
  typical corner's workload power (see Static drop).
- The top's sign-off times the engines by their Liberty views. Flat timing
  across the hierarchy is the project's own check, and it passed (see
  Engine clock pins).
- The hand-off SPEF is the project's own extraction, not sign-off's. Both
  take the via resistance of the technology LEF, which the layout database
  now holds. Its clock arrivals agree with sign-off's within 0.010 ns, and
  its slacks within 0.094 ns, the top's slow-corner setup reading up to
  0.029 ns high (see Views).
- ``scan_mode`` and ``scan_en`` are constants in all three signed-off modes,
  so their own paths, among them the change of ``scan_en`` between the last
  shift and the capture cycle, are not timed at sign-off.
- Global routing ends without overflow at both levels of the development
  build. At the top that took the band widths and strap pitches given
  above, a placement density of 0.45, its fences sized at 0.60, every
  Metal4 track and 10% of Metal2 held back, each setting run once with one
  placement seed.
- Two control mutants of the top survive: a stall of the dispatcher that
  never holds in the built design, and an acknowledge of the error clear
  without reset, whose outcomes the interface allows for some phase
  between the two clocks. Among all mutants the top's bench also misses
  one in the window check, which inverts a bit that the project's window
  check proof shows never changes the result. One mutant of the top is
  proved equivalent, and the engine's bench catches every mutant
  (engine-20, top-49).
- A register file whose merged error clear starts before the acknowledge
  of the clear in progress has fallen passes every testbench. With the two
  clocks at 115.2 MHz and 50 MHz it still works at the ports.
- BAND_COUNT's Gray bits 14 and 15 and its wrap are read only by the band
  count bench at 65,537 bands, which ``make signoff`` runs in its bench
  monitor check and sign-off's own bench list leaves out.
- The interface's cycle bounds across the two clocks were tested only at
  115.2 MHz and 50 MHz (see Between the two clocks).
- Sign-off's RTL comparison leaves some compare points to 20,000 cycles of
  random simulation, 1,116 of 6,642 in the engine and 157 of 13,130 at the
  top (engine-20, top-49). The project's own equivalence check proves both
  final netlists equal to the RTL in the release run.
- By the top's own bench alone, which binds at a release, line coverage
  is 100%, branch coverage 98.7%, and 93.3% of all mutants and 90% of
  control mutants are caught (top-49).
- The workload power leaves out glitch power and the decap's leakage, and
  counts each engine with its own testbench's activity (see Workload
  power).
