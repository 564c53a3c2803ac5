ECO scripts
===========

Release 1.4 adds stop on error (CONTROL bit 1) to release 1.3's top as a
metal-only ECO on the spare cells that release 1.3 placed. Release 1.3's
RTL, benches, test cases and layout scripts stay as they are, so ``make``
builds release 1.3's routed top unchanged (``make check-release-1-3``
compares it with the digests in ``runs/``), and the fix is made on a copy
of its final DEF in ``build/rast_top_metal_eco``.

Patches
-------

``rtl.patch``, ``tb.patch`` and ``doc.patch`` hold the change against
release 1.3's RTL, top bench and test cases, and interface and
specification. Make applies them to copies in the ECO's build folder, and
sign-off (``signoff/rast_top_metal_eco.toml``) reads the copies. The model
covers no register and no band start, so it has no patch.

Netlist edits
-------------

No tool computes a functional patch, so the changed logic is written down
at its cut points in ``stop_on_error_cones.sv``: each input is a net that
release 1.3's routed top carries, and each output drives a spare flop's
``D`` or takes over the loads of a release 1.3 net. The cut points and the
new registers are listed in ``stop_on_error_cuts.json``. Synthesis maps the
cones onto the spare kinds alone (11 gates), and ``spare_map.py`` then

1. puts each new register on a spare flop of its clock near the register
   it sits beside (``ahb_clk`` spares exist only in the groups by the
   register file),
2. puts each gate on a free spare of its kind, starting from the nearest
   and improving by moves and swaps until the half-perimeter wire length
   of the joined signals stops falling,
3. stitches each new flop into a chain of its own clock between the two
   flops where the detour is shortest, never at a chain's end, and
4. writes the pin connections, the new nets and the list of touched nets.

The equivalence checks prove the result equal to the patched RTL, so the
cut points need no separate proof.

Layout
------

``metal_edit.tcl`` makes the connections on release 1.3's final DEF and
removes the wires of every touched net. The router also reroutes the
neighbours of the nets it routes, and marking wires fixed does not stop
it, so ``metal_route.tcl`` holds every other signal net as special wiring
with its shapes, the router's patches included, and routes the touched nets
alone. ``splice_def.py`` copies their new wires into the edited DEF, and
``metal_finish.tcl`` reads the result, checks placement, antennas, router
rules and wiring, and writes the fixed top's database, DEF, netlist and
parasitics. The GDS is merged as in the base flow. Fill and decap stay, and
no cell is added, moved or resized.

Touched nets are routed whole. Keeping the wires of nets that only gain a
pin, and routing the new pins as branches, was tried and left router
violations where the branches met the old wires
(``runs/metal_eco_1_4.rst``).

Release 1.2
-----------

Release 1.2's range error ECO on release 1.1's routed top added cells in
free sites, with its netlist edits taken from the difference of two
synthesized netlists. A metal-only fix adds no cell and takes its logic
from a cone file, so release 1.4 reuses none of those scripts, and they are
no longer in HEAD. They, release 1.2's patches and its sign-off
configuration are at commit 6688d22.
