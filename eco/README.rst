Range error ECO
===============

Release 1.2 of the top catches a primitive that lies outside the parser's
clipping window. Such a primitive paints nothing and sets a sticky range
error, ERROR bit 3. Release 1.1 left its record and pixels unspecified. The
change is made as a functional ECO on release 1.1's routed top. The RTL and
the layout scripts of release 1.1 stay as they are, so make still rebuilds
that layout exactly, and this folder holds the change.

Function
--------

A primitive is out of window when any coordinate of its start or end point
lies outside the window, x in ``[-h - 16, 16,384 + h + 16]`` and y in
``[-h - 16, 512 + h + 16]`` in sixteenths of a pixel, with ``h`` the larger
of its two half-sizes. Both edges belong to the window, so a coordinate
exactly on an edge is inside. Round and rectangular apertures, moves and
flashes are tested alike.

.. list-table:: Outcome of a pair, with the window test
   :header-rows: 1

   * - pair
     - store index
     - painted
     - error bits set
   * - 1st to 256th shape, inside the window
     - 0 to 255 in stream order
     - as in release 1.1
     - bin overflow if a bin was full
   * - 1st to 256th shape, out of window
     - 0 to 255 in stream order
     - no, and it takes no bin entry
     - range (bit 3)
   * - 257th and later shape, inside or out of window
     - none, dropped
     - no
     - store overflow (bit 1) only
   * - null pair
     - none
     - no
     - none
   * - beat 0 dropped by the framing rule, and the null pair that closes
       the band
     - none
     - no
     - framing (bit 2) only
   * - beats discarded while out of step after a core reset
     - none
     - no
     - none

The last-in-band flag of an out-of-window pair closes the band as before.
An out-of-window shape never appends to a bin, so it can cause no bin
overflow. An empty shape that is out of window sets the range error too,
since the test reads the coordinates and not the box.

Bit 3 is set in the core as the shape moves from setup's second stage into
its third (S1 into S2), three or more ``core_clk`` cycles after its beat 1
was taken and always before its band becomes readable. It is sticky like
bits 0 to 2. A write of one to bit 3 of ERROR clears it through the same
four-phase handshake and with the same bounds, a core reset clears it, and a
register reset leaves it as it leaves the other bits. Every rule that the
interface gives for a clear meeting a new error, and for a core reset during
a clear, holds for bit 3 as for the others. A read of ERROR that samples three
or more ``ahb_clk`` cycles after ``fmt_band_valid`` rises for the band shows
it, unless such a clear has removed it. Every primitive inside the window
keeps release 1.1's record, pixels and cycle timing: record latency 7, read
latency 4, 128 cycles for a whole tile and the band time at 8 and 4 lanes.
The interface and the specification give these rules for release 1.2, and
the model and its cases follow them (``model.patch``, ``cases.rst``).

RTL change
----------

``rtl.patch`` applies to a copy of ``rtl/``.

- ``top/window_check.sv`` (new) compares the four coordinates with the
  window in 17-bit sums.
- ``top/setup.sv`` registers the result beside the differences
  (``outside_s1``, loaded with S1), so the test has a whole cycle. The
  register is ORed into the empty flag of S1, so the token leaves setup as an
  empty box, and raises ``range_error`` for one cycle in the cycle in which
  S2 loads, for a stored primitive only.
- ``top/error_flags.sv`` widens the sticky bits and the clear mask to four.
- ``top/ahb_regs.sv`` widens the pending clear, the clear mask and the read
  data to four bits. The new bit crosses in a synchronizer of its own
  (``u_sync_range``), so the 22 bits of ``u_sync_core`` keep their names.
- ``rast_top.sv`` connects them.

The register set grows by seven flops. Three are on ``core_clk``
(``u_setup.outside_s1``, ``u_error_flags.errors[3]`` and
``u_error_flags.mask[3]``) and four on ``ahb_clk`` (the two stages of
``u_ahb_regs.u_sync_range``, ``u_ahb_regs.clear_pending[3]`` and
``u_ahb_regs.clear_mask[3]``). The next state changes for
``u_setup.pass_s2`` bit 10 (the empty flag), ``u_ahb_regs.clear_pending[2:0]``,
``u_ahb_regs.clear_request``, ``u_ahb_regs.clear_mask[2:0]`` (their load
enable is the clear start, which now looks at four pending bits) and
``u_ahb_regs.ahb_hrdata[3]``. No other register changes, which the
equivalence proof of the final netlist shows.

Netlist edits
-------------

Synthesis does not change a netlist locally. The patched RTL synthesized
whole gives a netlist whose gates differ from release 1.1's almost
everywhere (8,780 gates have no match), although only 16 registers change.
The edits are therefore taken register by register (``difference.py``).

1. The patched RTL is synthesized with the script and settings of release
   1.1 (``synth.v``, which sign-off compares the final netlist with), once
   more with ``window_check`` left as a box, and the window check alone
   against its own budget (``window_check.sdc``). Synthesized with the top
   it came out as a ripple structure of 11 ns, and alone with 3.5 ns of the
   cycle held back for wires it takes about 4 ns.
2. Both the box netlist and the routed database are reduced to signals. A
   net stands for its source through buffers and delay cells, an inverter
   for its negated input, and gates of one function on the same signals are
   one signal. Registers and macro pins are named signals.
3. The next state of every register that the change does not touch, and the
   enable of every clock gate, is taken to be the database's (2,822
   anchors). The equivalence proof stands behind this.
4. For each changed or new register the fan-in cone in the box netlist is
   walked back to signals that the database already has, and what is left is
   new cells. The empty flag keeps its old cone and takes ``outside_s1``
   through a new OR gate, because its cone in the new netlist matches
   nothing. The window check's own cells come in from its netlist, on the
   signals at the box's pins.
5. A negated signal that no database net carries gets an inverter.

Gates of the old cones that no longer drive anything stay in place with
their outputs unloaded, because no cell of the start database may move or be
removed. An input port that nothing read in release 1.1 (``ahb_hwdata[3]``)
gets a port buffer as the base flow gives every input.

New flops are the scan twins that release 1.1's scan replacement uses, and
each joins the scan chain of its own clock right after its sibling, the flop
of the same register or synchronizer next to it (before it, where the
sibling ends its chain), so no chain starts or ends on a new flop. Clock,
reset and scan enable come from the sibling's nets. The cell library allows
8 sinks on a net, and most leaves of the clock, reset and scan enable trees
already have 8. Where the sibling's leaf is full, the flop takes the nearest
leaf of the same tree at the same depth with room, within 200 um, and where
there is none, a branch of the same buffers grows from the lowest net on the
sibling's path that has room. A flop without reset gets a tie cell of its
own. New loads of a start net go to the buffered copy of its signal with the
fewest sinks, and where every copy is full, a buffer takes up to seven of the
new loads, so no net passes the limit.

Size of the change
------------------

.. list-table:: Cells added by the edits (``make rast_top_eco``)
   :header-rows: 1

   * - cells
     - count
   * - window check
     - 322
   * - other new gates (OR into the empty flag, range error, bit 3 of the
       error flags, clear start and clear logic, read data bit 3)
     - 44
   * - inverter for a negated signal
     - 1
   * - new flops
     - 7
   * - buffers that take new loads off start nets already at 8 sinks
     - 19
   * - port buffer of ``ahb_hwdata[3]``
     - 1
   * - reset branch for ``errors[3]``
     - 3
   * - tie cells of flops without reset
     - 5
   * - total
     - 402

The edits touch 572 nets (new nets and start nets that gain or lose a pin).
The sign-off configuration allows 10% more cells, for hold and repair
buffers, and 25% more rerouted nets, for neighbours that the router moves.

Placement and routing
---------------------

New cells are placed in free sites near the pins that they connect, with
every start cell locked, and legalized without moving any start cell. The
router then takes the touched nets incrementally, global first, with the
wires of each net whose pins changed removed. Timing and hold are repaired
only on new cells and touched nets. Fill and GDS are made as in the base
flow. Where the router fails at a step, the step is taken by the open tool
alone, passing the layout as DEF, and the record in ``runs/`` says what was
seen.

Checks
------

The sign-off configuration ``signoff/rast_top_eco.toml`` includes the top's
locked limits unchanged, holds ``pins``, ``pin_order``, ``outline`` and
``placement`` frozen against the routed database of release 1.1, and adds
goals on ``cells_added`` and ``nets_rerouted``. Its bench is the locked
bench patched in a copy, with new tests of the range error. The project's
own checks run on the ECO'd top as on release 1.1's, and the unpatched
locked benches run on it to show that traffic inside the window is
unchanged.
